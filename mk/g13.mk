# Speed grade G13: release 1.1's design at 1.3 GHz (clk_smp and every clk_adc
# at 769 ps, clk_half at 1538 ps), a grade of its own beside releases 1.0 and
# 1.1 and H8, whose builds it leaves as they are.
# The patch in g13/ is applied after release 1.1's in eco/ to a copy of the
# sources under build/g13/src, and the G13 levels acq_lane_g13 and acq_top_g13
# run through this Makefile's own stages in a make of their own (GRADE=g13),
# with G13's constraints (constraints/g13, a folder of its own, so that the
# releases' and H8's constraints/acq_lane_* and acq_top_* match none of them) and
# G13's flow settings in flow/acq_lane_g13 and flow/acq_top_g13. Any target of
# this Makefile runs for G13 as g13-TARGET, such as make g13-place-lane; the
# G13 build lives in build/acq_lane_g13, build/acq_top_g13 and build/g13.

G13_LANE := acq_lane_g13
G13_TOP := acq_top_g13
G13_DIR := build/g13
G13_SRC := $(G13_DIR)/src

# G13's stage scripts run release 1.0's where the step is the same, so those
# count among their inputs. The hold round and the outline in flow/g13 count
# only for their own stages.
G13_LANE_FLOW := $(sort $(wildcard flow/lib/* flow/h8/* flow/acq_lane/* flow/$(G13_LANE)/*))
G13_TOP_FLOW := $(sort $(wildcard flow/lib/* flow/h8/* flow/acq_top/* flow/$(G13_TOP)/*))
G13_HOLD_FLOW := flow/g13/hold.tcl flow/g13/hold_check.tcl

# The settings of G13's own make. Own checks that write outside a level's
# folder write under build/g13.
G13_SETTINGS := GRADE=g13 LANE=$(G13_LANE) TOP=$(G13_TOP) \
	LANE_CONSTRAINT_STEM=constraints/g13/$(G13_LANE) TOP_CONSTRAINT_STEM=constraints/g13/$(G13_TOP) \
	FLAT_DIR=$(G13_DIR)/flat PICTURE_DIR=$(G13_DIR)/pictures SCAN_DIR=$(G13_DIR)/scan RESET_DIR=$(G13_DIR)/reset \
	RESET_ID=54413133 \
	LANE_FLOW="$(G13_LANE_FLOW)" TOP_FLOW="$(G13_TOP_FLOW)" \
	TOP_ROUTED_STAGE=hold-top TOP_ROUTED_DB=build/$(G13_TOP)/5_hold.odb TOP_ROUTED_SPEF=build/$(G13_TOP)/5_hold.spef \
	LANE_ROUTED_STAGE=hold-lane LANE_ROUTED_DB=build/$(G13_LANE)/5_hold.odb LANE_ROUTED_SPEF=build/$(G13_LANE)/5_hold.spef


ifneq ($(GRADE),g13)

G13_PATCHES := $(ECO_PATCHES) $(sort $(wildcard g13/*.patch))

.PHONY: sources-g13

# rtl/, tb/ and models/ with release 1.1's patches and then G13's; a patch that
# does not apply exactly stops the stage.
sources-g13:
	$(call by_content,$(G13_DIR)/stamps/sources,$(G13_PATCHES) $(ECO_SOURCES),,\
	rm -rf $(G13_SRC) && mkdir -p $(G13_SRC) && cp -r rtl tb models $(G13_SRC)/ \
	&& for patch in $(G13_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(G13_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done,\
	$(G13_SRC)/rtl/top/acq_top.sv,$(G13_DIR)/logs/sources.log)

g13-%: sources-g13
	$(MAKE) --no-print-directory $(G13_SETTINGS) $*

# G13's whole sign-off and own checks, on its routed levels. Every step runs,
# and the target fails if one failed or ends open if its misses are listed, as
# make signoff's list does. make signoff runs it after releases 1.0 and
# 1.1 and before the other grades.
G13_SIGNOFF_STEPS := signoff-lane signoff-top check-floorplan check-floorplan-top-negative check-scan check-reset \
	flat-timing report-clocks-lane-all report-clocks-top-all report-hold-lane report-hold-top report-vt \
	hold-report handoff check-handoff stream-control-g13 pictures-g13 \
	check-floorplan-negative check-reports-negative check-flat-negative check-hold-report-negative check-handoff-negative

.PHONY: signoff-g13
signoff-g13: sources-g13
	@test -n "$(RUN)" || { echo "RUN is not set: name this run, such as make signoff-g13 RUN=r20"; exit 1; }
	@STEPS="$(G13_SIGNOFF_STEPS)" scripts/step_list.sh g13 $(MAKE) --no-print-directory $(G13_SETTINGS)

# make signoff builds G13 at the thread count of its recorded runs.
G13_SIGNOFF_THREADS := 4

.PHONY: signoff-g13-recorded
signoff-g13-recorded:
	@$(MAKE) --no-print-directory THREADS=$(G13_SIGNOFF_THREADS) signoff-g13

SIGNOFF_STEPS += signoff-g13-recorded

# G13's levels under the sign-off's release bars, on the build that make
# signoff-g13 recorded
.PHONY: release-g13
release-g13: g13-final-top g13-abstract-lane
	@failed=0; \
	$(SIGNOFF) signoff/$(G13_LANE).toml --release || failed=1; \
	$(SIGNOFF) signoff/$(G13_TOP).toml --release || failed=1; \
	test $$failed -eq 0

else

# The routed levels' round on their extracted wires (flow/g13/hold.tcl): the
# lane clock pins' leaf buffers chosen over SS, TT and FF where a level has
# lane pins, setup at SS in functional mode where a level asks for it, then
# hold at FF in functional mode and then in shift mode. Both modes are timed
# before and after it at every corner, one corner a session, and the stage
# fails if the round leaves hold missed in either mode or setup missed at SS.
G13_HOLD_CORNERS := SS TT FF

# $(1) level settings, $(2) level, $(3) label, $(4) database, $(5) parasitics, $(6) constraint stem
define g13_hold_checks
	for mode in func shift; do \
	  for corner in $(G13_HOLD_CORNERS); do \
	    $(1) CORNER=$$corner MODE=$$mode LABEL=$(3) CHECK_DB=$(4) CHECK_SPEF=$(5) \
	      SDC=$(6)_$$mode.sdc LEVEL_SETUP=flow/$(2)/setup.tcl $(call run_layout,flow/g13/hold_check.tcl) || exit 1; \
	  done; \
	done
endef

# The round's steps read the level's settings, or those that
# G13_ROUND_SETUP.LEVEL names.
g13_round_setup = $(or $(G13_ROUND_SETUP.$(1)),flow/$(1)/setup.tcl)

# $(1) level settings, $(2) level, $(3) build folder, $(4) constraint stem
define g13_hold_round
	$(call g13_hold_checks,$(1),$(2),before,$(3)/4_route.odb,$(3)/4_route.spef,$(4)) \
	&& $(1) LABEL=pins REPAIR=pins IN_DB=$(3)/4_route.odb IN_SPEF=$(3)/4_route.spef MODE_SDC=$(4)_func.sdc \
	  OUT_DB=$(3)/5_0_pins.odb OUT_SPEF=$(3)/5_0_pins.spef LEVEL_SETUP=$(call g13_round_setup,$(2)) \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(1) LABEL=setup REPAIR=setup IN_DB=$(3)/5_0_pins.odb IN_SPEF=$(3)/5_0_pins.spef MODE_SDC=$(4)_func.sdc \
	  OUT_DB=$(3)/5_0_setup.odb OUT_SPEF=$(3)/5_0_setup.spef LEVEL_SETUP=$(call g13_round_setup,$(2)) \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(1) LABEL=func REPAIR=hold IN_DB=$(3)/5_0_setup.odb IN_SPEF=$(3)/5_0_setup.spef MODE_SDC=$(4)_func.sdc \
	  OUT_DB=$(3)/5_1_hold.odb OUT_SPEF=$(3)/5_1_hold.spef LEVEL_SETUP=$(call g13_round_setup,$(2)) \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(1) LABEL=shift REPAIR=hold IN_DB=$(3)/5_1_hold.odb IN_SPEF=$(3)/5_1_hold.spef MODE_SDC=$(4)_shift.sdc \
	  OUT_DB=$(3)/5_hold.odb OUT_SPEF=$(3)/5_hold.spef LEVEL_SETUP=$(call g13_round_setup,$(2)) \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(call g13_hold_checks,$(1),$(2),after,$(3)/5_hold.odb,$(3)/5_hold.spef,$(4))
endef

.PHONY: hold-top hold-lane
hold-top: route-top
	$(call by_content,$(TOP_DIR)/stamps/hold,$(TOP_DIR)/4_route.odb $(TOP_DIR)/4_route.spef $(TOP_CONSTRAINTS) \
	$(TOP_FLOW) $(G13_HOLD_FLOW),\
	$(tool_versions) $(G13_HOLD_CORNERS),\
	$(call g13_hold_round,$(top_env),$(TOP),$(TOP_DIR),$(TOP_CONSTRAINT_STEM)),\
	$(TOP_DIR)/5_hold.odb $(TOP_DIR)/5_hold.spef,$(TOP_DIR)/logs/hold.log)
	@grep -E "^(hold|check):" $(TOP_DIR)/logs/hold.log

hold-lane: route-lane
	$(call by_content,$(LANE_DIR)/stamps/hold,$(LANE_DIR)/4_route.odb $(LANE_DIR)/4_route.spef $(LANE_CONSTRAINTS) \
	$(LANE_FLOW) $(G13_HOLD_FLOW),\
	$(tool_versions) $(G13_HOLD_CORNERS),\
	$(call g13_hold_round,$(lane_env),$(LANE),$(LANE_DIR),$(LANE_CONSTRAINT_STEM)),\
	$(LANE_DIR)/5_hold.odb $(LANE_DIR)/5_hold.spef,$(LANE_DIR)/logs/hold.log)
	@grep -E "^(hold|check):" $(LANE_DIR)/logs/hold.log

# The lane's views are written from its last stage.
abstract-lane: hold-lane

# The outline of both levels from their synthesized netlists: H8's outline
# script with G13's names and memories
.PHONY: outline-g13
outline-g13: synth-lane synth-top
	@mkdir -p $(G13_DIR)
	env LANE_NETLIST=$(LANE_DIR)/synth/$(LANE).v TOP_NETLIST=$(TOP_DIR)/synth/$(TOP).v \
	  $(call run_layout,flow/g13/outline.tcl) > $(G13_DIR)/outline.log 2>&1 \
	  || { tail -n 5 $(G13_DIR)/outline.log; exit 1; }
	@grep -E "^(lane|top|die|release stage: .*occurrences)" $(G13_DIR)/outline.log

# The bump map of G13's die into its sign-off configuration, from the routed
# top's straps
.PHONY: bump-map-g13
bump-map-g13: final-top
	$(PYTHON) scripts/bump_map.py --def $(TOP_DIR)/final/$(TOP).def --level $(TOP) \
	  --settings flow/$(TOP)/setup.tcl --toml signoff/$(TOP).toml

# R26: the stream and the control bits of each lane, setup and hold in the flat
# netlist at SS and FF in functional mode, against the measured lead of each
# strip leaf group
.PHONY: stream-control-g13
stream-control-g13: final-lane final-top
	@mkdir -p $(FLAT_DIR)
	@failed=0; for corner in SS FF; do \
	  env CORNER=$$corner MODE=func TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	    TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(TOP_CONSTRAINT_STEM)_func.sdc \
	    REFERENCES=$(FLAT_DIR)/references_func_$$corner.txt \
	    REPORT=$(FLAT_DIR)/stream_control_$$corner.rpt $(call run_layout,scripts/stream_control.tcl) \
	    > $(FLAT_DIR)/stream_control_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(lane|group|stream|control|FAIL)" $(FLAT_DIR)/stream_control_$$corner.rpt 2>/dev/null \
	    || { echo "stream-control $$corner: no result"; tail -n 3 $(FLAT_DIR)/stream_control_$$corner.log; failed=1; }; \
	done; test $$failed -eq 0

# Pictures of G13's levels: each routed level's wires, and its placed and
# routed cells
G13_LANE_LEFS = $(LANE_MACRO_LEFS)
G13_TOP_LEFS = $(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef
g13_draw = env QT_QPA_PLATFORM=offscreen $(1) openroad -no_init -no_splash -exit flow/picture.tcl

.PHONY: pictures-g13
pictures-g13: place-lane final-lane place-top final-top
	@mkdir -p $(PICTURE_DIR)
	$(call g13_draw,DEF=$(LANE_DIR)/final/$(LANE).def LEFS="$(G13_LANE_LEFS)" PNG=$(PICTURE_DIR)/$(LANE)_route.png RESOLUTION=0.1)
	$(call g13_draw,CELLS=1 DEF=$(LANE_DIR)/2_place.def LEFS="$(G13_LANE_LEFS)" PNG=$(PICTURE_DIR)/$(LANE)_place_cells.png \
	  RESOLUTION=0.1)
	$(call g13_draw,DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(G13_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_route.png RESOLUTION=0.45)
	$(call g13_draw,CELLS=1 DEF=$(TOP_DIR)/2_place.def LEFS="$(G13_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_place_cells.png \
	  RESOLUTION=0.45)
	$(call g13_draw,CELLS=1 DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(G13_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_route_cells.png \
	  RESOLUTION=0.45)

endif
