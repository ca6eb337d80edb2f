# Derivative H8: release 1.1's design at 8 hypotheses a cycle, a grade of its
# own beside releases 1.0 and 1.1, whose builds it leaves as they are.
# The patches in h8/ are applied after release 1.1's in eco/ to a copy of the
# sources under build/h8/src, and the H8 levels acq_lane_h8 and acq_top_h8 run
# through this Makefile's own stages in a make of their own (GRADE=h8), with
# release 1.0's constraints and H8's flow settings in flow/acq_lane_h8 and
# flow/acq_top_h8. Any target of this Makefile runs for H8 as h8-TARGET, such
# as make h8-place-lane; the H8 build lives in build/acq_lane_h8,
# build/acq_top_h8 and build/h8.

H8_LANE := acq_lane_h8
H8_TOP := acq_top_h8
H8_DIR := build/h8
H8_SRC := $(H8_DIR)/src

# H8's stage scripts run release 1.0's where the step is the same, so those
# count among their inputs.
H8_LANE_FLOW := $(sort $(wildcard flow/lib/* flow/h8/* flow/acq_lane/* flow/$(H8_LANE)/*))
H8_TOP_FLOW := $(sort $(wildcard flow/lib/* flow/h8/* flow/acq_top/* flow/$(H8_TOP)/*))

# The settings of H8's own make. Own checks that write outside a level's folder
# write under build/h8.
H8_SETTINGS := GRADE=h8 LANE=$(H8_LANE) TOP=$(H8_TOP) \
	LANE_CONSTRAINT_STEM=constraints/acq_lane TOP_CONSTRAINT_STEM=constraints/acq_top \
	FLAT_DIR=$(H8_DIR)/flat PICTURE_DIR=$(H8_DIR)/pictures SCAN_DIR=$(H8_DIR)/scan RESET_DIR=$(H8_DIR)/reset \
	RESET_ID=54414338 \
	LANE_FLOW="$(H8_LANE_FLOW)" TOP_FLOW="$(H8_TOP_FLOW)" \
	TOP_ROUTED_STAGE=hold-top TOP_ROUTED_DB=build/$(H8_TOP)/5_hold.odb TOP_ROUTED_SPEF=build/$(H8_TOP)/5_hold.spef


ifneq ($(GRADE),h8)

H8_PATCHES := $(ECO_PATCHES) $(sort $(wildcard h8/*.patch))

.PHONY: sources-h8

# rtl/, tb/ and models/ with release 1.1's patches and then H8's; a patch that
# does not apply exactly stops the stage.
sources-h8:
	$(call by_content,$(H8_DIR)/stamps/sources,$(H8_PATCHES) $(ECO_SOURCES),,\
	rm -rf $(H8_SRC) && mkdir -p $(H8_SRC) && cp -r rtl tb models $(H8_SRC)/ \
	&& for patch in $(H8_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(H8_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done,\
	$(H8_SRC)/rtl/top/acq_top.sv,$(H8_DIR)/logs/sources.log)

h8-%: sources-h8
	$(MAKE) --no-print-directory $(H8_SETTINGS) $*

# H8's whole sign-off and own checks, on its routed levels. Every step runs,
# and the target fails if one failed or ends open if its misses are listed, as
# make signoff's list does. make signoff runs it after release 1.0's and
# 1.1's steps.
H8_SIGNOFF_STEPS := signoff-lane signoff-top check-floorplan check-floorplan-top-negative check-scan check-reset \
	flat-timing report-clocks-lane-all report-clocks-top-all report-hold-lane report-hold-top report-vt \
	hold-report handoff check-handoff pictures-h8 \
	check-floorplan-negative check-reports-negative check-flat-negative check-hold-report-negative check-handoff-negative

.PHONY: signoff-h8
signoff-h8: sources-h8
	@STEPS="$(H8_SIGNOFF_STEPS)" scripts/step_list.sh h8 $(MAKE) --no-print-directory $(H8_SETTINGS)

SIGNOFF_STEPS += signoff-h8

# H8's levels under the sign-off's release bars, on the build that make signoff
# recorded
.PHONY: release-h8
release-h8: h8-final-top h8-abstract-lane
	@failed=0; \
	$(SIGNOFF) signoff/$(H8_LANE).toml --release || failed=1; \
	$(SIGNOFF) signoff/$(H8_TOP).toml --release || failed=1; \
	test $$failed -eq 0

else

# The routed top's hold round in shift mode, on its extracted wires. Both modes
# are timed before and after it at every corner, one corner a session, and the
# stage fails if the round leaves either mode missed.
HOLD_CHECK_CORNERS := SS TT FF

# $(1) label, $(2) database, $(3) parasitics, $(4) modes
define hold_checks
	for mode in $(4); do \
	  for corner in $(HOLD_CHECK_CORNERS); do \
	    $(top_env) CORNER=$$corner MODE=$$mode LABEL=$(1) CHECK_DB=$(2) CHECK_SPEF=$(3) \
	      SDC=$(TOP_CONSTRAINT_STEM)_$$mode.sdc $(call run_layout,flow/$(TOP)/hold_check.tcl) || exit 1; \
	  done; \
	done
endef

.PHONY: hold-top
hold-top: route-top
	$(call by_content,$(TOP_DIR)/stamps/hold,$(TOP_DIR)/4_route.odb $(TOP_DIR)/4_route.spef $(TOP_CONSTRAINTS) \
	$(TOP_FLOW),\
	$(tool_versions) $(HOLD_CHECK_CORNERS),\
	$(call hold_checks,before,$(TOP_DIR)/4_route.odb,$(TOP_DIR)/4_route.spef,func) \
	&& $(top_env) IN_DB=$(TOP_DIR)/4_route.odb IN_SPEF=$(TOP_DIR)/4_route.spef SHIFT_SDC=$(TOP_CONSTRAINT_STEM)_shift.sdc \
	  $(call run_layout,flow/$(TOP)/hold.tcl) \
	&& $(call hold_checks,after,$(TOP_DIR)/5_hold.odb,$(TOP_DIR)/5_hold.spef,func shift),\
	$(TOP_DIR)/5_hold.odb $(TOP_DIR)/5_hold.spef,$(TOP_DIR)/logs/hold.log)
	@grep -E "^(hold|check):" $(TOP_DIR)/logs/hold.log

# Pictures of H8's levels: each routed level's wires, and its placed and
# routed cells
H8_LANE_LEFS = $(LANE_MACRO_LEFS)
H8_TOP_LEFS = $(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef
draw = env QT_QPA_PLATFORM=offscreen $(1) openroad -no_init -no_splash -exit flow/picture.tcl

# The bump map of H8's die into its sign-off configuration and the table of
# the integration notes, from the routed top's straps
.PHONY: bump-map-h8
bump-map-h8: final-top
	$(PYTHON) scripts/bump_map.py --def $(TOP_DIR)/final/$(TOP).def --level $(TOP) \
	  --settings flow/$(TOP)/setup.tcl --toml signoff/$(TOP).toml --table doc/bump_map_h8.rst

# The pin map of H8's die for the integration notes, from the routed top
.PHONY: pin-map-h8
pin-map-h8: final-top abstract-lane
	@test -n "$(RUN)" || { echo "RUN is not set: name the run that the pin map is read from"; exit 1; }
	$(PYTHON) scripts/pin_map.py --def $(TOP_DIR)/final/$(TOP).def --lane-lef $(LANE_DIR)/abstract/$(LANE).lef \
	  --lane $(LANE) --top $(TOP) --run $(RUN) --out doc/pin_map_h8.rst

# The outline of both levels from their synthesized netlists
.PHONY: outline-h8
outline-h8: synth-lane synth-top
	@mkdir -p $(H8_DIR)
	env LANE_NETLIST=$(LANE_DIR)/synth/$(LANE).v TOP_NETLIST=$(TOP_DIR)/synth/$(TOP).v \
	  $(call run_layout,scripts/h8_outline.tcl) > $(H8_DIR)/outline.log 2>&1 \
	  || { tail -n 5 $(H8_DIR)/outline.log; exit 1; }
	@grep -E "^(lane|top|die)" $(H8_DIR)/outline.log

.PHONY: pictures-h8
pictures-h8: place-lane final-lane place-top final-top
	@mkdir -p $(PICTURE_DIR)
	$(call draw,DEF=$(LANE_DIR)/final/$(LANE).def LEFS="$(H8_LANE_LEFS)" PNG=$(PICTURE_DIR)/$(LANE)_route.png RESOLUTION=0.1)
	$(call draw,CELLS=1 DEF=$(LANE_DIR)/2_place.def LEFS="$(H8_LANE_LEFS)" PNG=$(PICTURE_DIR)/$(LANE)_place_cells.png \
	  RESOLUTION=0.1)
	$(call draw,DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(H8_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_route.png RESOLUTION=0.4)
	$(call draw,CELLS=1 DEF=$(TOP_DIR)/2_place.def LEFS="$(H8_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_place_cells.png \
	  RESOLUTION=0.4)
	$(call draw,CELLS=1 DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(H8_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_route_cells.png \
	  RESOLUTION=0.4)

endif
