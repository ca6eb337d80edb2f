# Release 1.1: the detection floor NOISE_MIN, an ECO on the routed top of release 1.0
# Release 1.0's sources and scripts stay as they are. The patches in eco/ are
# applied to a copy of the sources under build/, the patched top is synthesized
# there, and the ECO stages edit a copy of release 1.0's routed top.

ECO := acq_top_eco
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(call design_value,designs/$(ECO).json,files)
ECO_SOURCES := $(sort $(shell find rtl tb models -type f 2>/dev/null))

.PHONY: eco-sources synth-eco

# The copy holds rtl/, tb/ and models/ with every patch applied; a patch that
# does not apply exactly stops the stage.
eco-sources:
	$(call by_content,$(ECO_DIR)/stamps/sources,$(ECO_PATCHES) $(ECO_SOURCES),,\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb models $(ECO_SRC)/ \
	&& for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done,\
	$(ECO_SRC)/rtl/top/acq_top.sv,$(ECO_DIR)/logs/sources.log)

synth-eco: eco-sources $(LANE_VIEWS)
	$(call require,ECO_RTL,$(ECO_RTL))
	$(call by_content,$(ECO_DIR)/stamps/synth,$(ECO_RTL) $(TOP_SDC) $(TOP_CONSTRAINTS) tools/synth.tcl $(LANE_SLOW_LIB),\
	$(tool_versions) $(TOP_MACRO_LIBS),\
	env BLOCK=$(TOP) SYNTH_DIR=$(ECO_DIR)/synth SDC=$(TOP_SDC) SDC_DIR=$(SDC_DIR) RTL_FILES="$(ECO_RTL)" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(LANE_SLOW_LIB)" BLACKBOXES=$(LANE) RESETS="$(TOP_RESETS)" \
	THREADS=$(THREADS) $(run_synthesis),\
	$(ECO_DIR)/synth/$(TOP).v,$(ECO_DIR)/logs/synth.log)
	@cat $(ECO_DIR)/synth/cells.rpt

# ECO stages
# cones: the patch of cells and connections, from the patched synthesis and
# release 1.0's routed netlist. eco: the patch applied to release 1.0's routed
# top, placed, repaired and routed. shift: a hold round in shift mode. The last
# saved database is 5_eco.odb with its parasitics 5_eco.spef.
ECO_FLOW = $(sort $(wildcard flow/acq_top_eco/*)) $(TOP_FLOW)
eco_env = env BLOCK=$(TOP) BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) LANE_ABSTRACT=$(LANE_DIR)/abstract

.PHONY: eco-cones eco-route eco-shift final-eco

eco-cones: synth-eco final-top
	$(call by_content,$(ECO_DIR)/stamps/cones,$(ECO_DIR)/synth/$(TOP).v $(TOP_DIR)/final/$(TOP).v $(ECO_FLOW),\
	$(tool_versions),\
	$(eco_env) NETLIST=$(ECO_DIR)/synth/$(TOP).v RELEASE_NETLIST=$(TOP_DIR)/final/$(TOP).v \
	PATCH=$(ECO_DIR)/patch.tcl $(call run_layout,flow/acq_top_eco/cones.tcl),\
	$(ECO_DIR)/patch.tcl,$(ECO_DIR)/logs/cones.log)
	@grep "^eco:" $(ECO_DIR)/logs/cones.log

eco-route: eco-cones
	$(call by_content,$(ECO_DIR)/stamps/eco,$(ECO_DIR)/patch.tcl $(TOP_DIR)/4_route.odb $(TOP_SDC) $(TOP_CONSTRAINTS) $(ECO_FLOW),\
	$(tool_versions),\
	$(eco_env) RELEASE_DB=$(TOP_DIR)/4_route.odb PATCH=$(ECO_DIR)/patch.tcl SDC=$(TOP_SDC) \
	$(call run_layout,flow/acq_top_eco/eco.tcl),\
	$(ECO_DIR)/5_1_eco.odb $(ECO_DIR)/5_1_eco.spef $(ECO_DIR)/5_1_eco_added.txt,$(ECO_DIR)/logs/eco.log)
	@grep "^eco:" $(ECO_DIR)/logs/eco.log | grep -v " on clknet"

eco-shift: eco-route
	$(call by_content,$(ECO_DIR)/stamps/shift,$(ECO_DIR)/5_1_eco.odb $(ECO_DIR)/5_1_eco.spef $(TOP_CONSTRAINTS) $(ECO_FLOW),\
	$(tool_versions),\
	$(eco_env) IN_DB=$(ECO_DIR)/5_1_eco.odb IN_SPEF=$(ECO_DIR)/5_1_eco.spef ADDED=$(ECO_DIR)/5_1_eco_added.txt \
	OUT_DB=$(ECO_DIR)/5_eco.odb OUT_SPEF=$(ECO_DIR)/5_eco.spef OUT_ADDED=$(ECO_DIR)/5_eco_added.txt STEP=5_2_shift \
	SDC=constraints/$(TOP)_shift.sdc $(call run_layout,flow/acq_top_eco/fix.tcl),\
	$(ECO_DIR)/5_eco.odb $(ECO_DIR)/5_eco.spef $(ECO_DIR)/5_eco_added.txt,$(ECO_DIR)/logs/shift.log)
	@grep "^eco:" $(ECO_DIR)/logs/shift.log

# The lane's GDS goes in whole, as in release 1.0's final stage.
final-eco: eco-shift final-lane
	$(call by_content,$(ECO_DIR)/stamps/final,$(ECO_DIR)/5_eco.odb $(LANE_DIR)/final/$(LANE).gds \
	$(LANE_DIR)/abstract/$(LANE).lef scripts/merge_gds.py,\
	$(tool_versions) $(KIT_GDS),\
	mkdir -p $(ECO_DIR)/final \
	&& env ODB=$(ECO_DIR)/5_eco.odb DEF=$(ECO_DIR)/final/$(TOP).def VERILOG=$(ECO_DIR)/final/$(TOP).v $(run_export) \
	&& $(PYTHON) scripts/merge_gds.py --def $(ECO_DIR)/final/$(TOP).def --out $(ECO_DIR)/final/$(TOP).gds \
	  --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef \
	  --gds $(KIT_GDS) $(LANE_DIR)/final/$(LANE).gds --empty '$(EMPTY_CELLS)',\
	$(ECO_DIR)/final/$(TOP).def $(ECO_DIR)/final/$(TOP).v $(ECO_DIR)/final/$(TOP).gds,$(ECO_DIR)/logs/final.log)

# Frozen table
# The sign-off's frozen table lists what the ECO removed and added by name. It is
# generated from the ECO stage's reports and committed; this target fails while
# the committed table differs from a fresh one.
ECO_FROZEN := signoff/$(ECO)_frozen.toml

.PHONY: eco-frozen check-eco-frozen
eco-frozen: final-eco
	$(PYTHON) scripts/eco_frozen.py --removed $(ECO_DIR)/reports/5_eco_removed.txt --patch $(ECO_DIR)/patch.tcl \
	  --start $(TOP_DIR)/final/$(TOP).def --out $(ECO_FROZEN)

check-eco-frozen: final-eco
	@mkdir -p $(ECO_DIR)/check
	@$(PYTHON) scripts/eco_frozen.py --removed $(ECO_DIR)/reports/5_eco_removed.txt --patch $(ECO_DIR)/patch.tcl \
	  --start $(TOP_DIR)/final/$(TOP).def --out $(ECO_DIR)/check/frozen.toml
	@diff -u $(ECO_FROZEN) $(ECO_DIR)/check/frozen.toml \
	  || { echo "check-eco-frozen: $(ECO_FROZEN) is not the ECO's; run make eco-frozen and commit it"; exit 1; }
	@echo "check-eco-frozen: $(ECO_FROZEN) lists what this ECO removed and added"

# Own checks of the ECO's top
# The same scripts as release 1.0's, on the ECO's final database and parasitics.
eco_report_env = env LEVEL=$(TOP) ODB=$(ECO_DIR)/5_eco.odb SPEF=$(ECO_DIR)/5_eco.spef REPORT_DIR=$(ECO_DIR)/reports \
	LANE_ABSTRACT=$(LANE_DIR)/abstract
ECO_FLAT_DIR := $(ECO_DIR)/flat

.PHONY: check-floorplan-eco check-scan-eco check-reset-eco flat-timing-eco report-clocks-eco report-clocks-eco-all \
	report-hold-eco report-vt-eco

check-floorplan-eco: final-eco
	$(call check_level,$(TOP),eco,$(ECO_DIR)/final/$(TOP).def)

check-scan-eco: final-eco final-lane
	BUILD_DIR=build/scan/eco TOP_SCAN_REPORT=$(ECO_DIR)/reports/5_2_shift_scan.rpt THREADS=$(THREADS) \
	  tests/scan/run.sh top $(ECO_DIR)/final/$(TOP).v $(SCAN_LANE_NETLIST)

check-reset-eco: eco-sources
	BUILD_DIR=build/reset/eco THREADS=$(THREADS) tests/reset/run.sh $(ECO_SRC)

flat-timing-eco: final-lane final-eco
	@mkdir -p $(ECO_FLAT_DIR); failed=0; \
	for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    $(call flat_references,$(eco_report_env),$$mode,$$corner,$(ECO_FLAT_DIR)/references_$${mode}_$$corner.txt) \
	      || { failed=1; continue; }; \
	    env CORNER=$$corner MODE=$$mode TOP_NETLIST=$(ECO_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	      TOP_SPEF=$(ECO_DIR)/5_eco.spef LANE_SPEF=$(LANE_DIR)/4_route.spef SDC=constraints/$(TOP)_$$mode.sdc \
	      REFERENCES=$(ECO_FLAT_DIR)/references_$${mode}_$$corner.txt \
	      REPORT=$(ECO_FLAT_DIR)/flat_$${mode}_$$corner.rpt $(call run_layout,scripts/flat_timing.tcl) \
	      > $(ECO_FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h "^flat " $(ECO_FLAT_DIR)/flat_$${mode}_$$corner.rpt 2>/dev/null \
	      || { echo "flat $$mode $$corner: no result"; tail -n 3 $(ECO_FLAT_DIR)/flat_$${mode}_$$corner.log; failed=1; }; \
	    loose=$$(sed -n '/unconstrained endpoint/,/^[^ ]/{/^  /p}' $(ECO_FLAT_DIR)/flat_$${mode}_$$corner.log \
	      | grep -v -x -F $(foreach port,$(FLAT_UNREAD),-e '  $(port)') || true); \
	    if [ -n "$$loose" ]; then \
	      echo "flat $$mode $$corner: FAIL, endpoints without a constraint:" $$loose; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

report-clocks-eco: final-eco report-clocks-lane
	@rm -f $(ECO_DIR)/reports/clock_tree_$(CORNER).json $(ECO_DIR)/reports/clock_tree_$(CORNER).rpt
	status=0; $(eco_report_env) CORNER=$(CORNER) LANE_REPORT=$(LANE_DIR)/reports/clock_tree_$(CORNER).json \
	$(call run_layout,scripts/clock_tree_report.tcl) || status=$$?; \
	$(call own_pending,$$status,$(ECO_DIR)/reports/clock_tree_$(CORNER),signoff/$(ECO).toml)

report-clocks-eco-all:
	@failed=0; for corner in $(REPORT_CORNERS); do \
	  $(MAKE) --no-print-directory report-clocks-eco CORNER=$$corner || failed=1; \
	done; test $$failed -eq 0

report-hold-eco: final-eco
	$(call hold_reports,$(eco_report_env),$(ECO_DIR))

report-vt-eco: final-eco
	@failed=0; \
	$(eco_report_env) $(call run_layout,scripts/vt_share.tcl) > $(ECO_DIR)/logs/vt_share.log 2>&1 || failed=1; \
	grep -E "^(ok|FAIL|SLVT)" $(ECO_DIR)/logs/vt_share.log || tail -n 5 $(ECO_DIR)/logs/vt_share.log; \
	test $$failed -eq 0

# Sign-off of the ECO's top. CI runs its lock, design and bench checks; mutants
# and coverage of the patched design run in make signoff.
ECO_BENCH_CHECKS ?= lock,design,bench

.PHONY: bench-eco early-eco signoff-eco
bench-eco: eco-sources
	$(SIGNOFF) signoff/$(ECO).toml --only $(ECO_BENCH_CHECKS)

early-eco: synth-eco
	$(SIGNOFF) signoff/$(ECO).toml --early $(ECO_DIR)/synth/$(TOP).v

signoff-eco: final-eco eco-sources
	$(SIGNOFF) signoff/$(ECO).toml --record

# Pictures of the ECO: its added cells alone over the die, and the routed top
.PHONY: pictures-eco
pictures-eco: final-eco
	@mkdir -p $(PICTURE_DIR)
	env QT_QPA_PLATFORM=offscreen CELLS=1 ONLY=$(ECO_DIR)/5_eco_added.txt DEF=$(ECO_DIR)/final/$(TOP).def \
	  LEFS="$(TOP_PICTURE_LEFS)" PNG=$(PICTURE_DIR)/$(ECO)_cells.png RESOLUTION=0.45 \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(ECO_DIR)/final/$(TOP).def LEFS="$(TOP_PICTURE_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(ECO)_route.png RESOLUTION=0.4 openroad -no_init -no_splash -exit flow/picture.tcl
