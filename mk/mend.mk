# Release 1.2, H8 release 1.1 and G13 release 1.1: each grade of release 1.1, H8
# and G13 with the mends of the elastic buffer, the clk_half reset, the abort
# and the bus assertion (mend/), built beside the grade's own release.
# Each mended grade applies its grade's patches and then mend/rtl.patch and the
# testbench patch (mend/GRADE/tb.patch where a grade has its own, else
# mend/tb.patch) to a copy of the sources under build/NAME/src. Its levels keep
# the grade's names and flow, and run through this Makefile's stages in a make
# of their own with build folders, descriptions, sign-off configurations,
# constraints and reports of their own: make r12-TARGET, h8r11-TARGET or
# g13r11-TARGET runs TARGET for release 1.2, H8 release 1.1 or G13 release 1.1.

MEND_GRADES := r12 h8r11 g13r11
MEND_RTL_PATCH := mend/rtl.patch

# grade patches, level names, grade settings and constraint stems
# Layout results repeat at a fixed thread count, so each mended grade pins its
# own: H8 release 1.1's tree and G13 release 1.1's scan links were taken at 8.
mend_base.r12 := $(ECO_PATCHES)
mend_base.h8r11 := $(ECO_PATCHES) $(sort $(wildcard h8/*.patch))
mend_base.g13r11 := $(ECO_PATCHES) $(sort $(wildcard g13/*.patch))
mend_tb.r12 := $(wildcard mend/tb.patch)
mend_tb.h8r11 := $(or $(wildcard mend/h8/tb.patch),$(wildcard mend/tb.patch))
mend_tb.g13r11 := $(or $(wildcard mend/g13/tb.patch),$(wildcard mend/tb.patch))
mend_lane.r12 := acq_lane
mend_lane.h8r11 := $(H8_LANE)
mend_lane.g13r11 := $(G13_LANE)
mend_top.r12 := acq_top
mend_top.h8r11 := $(H8_TOP)
mend_top.g13r11 := $(G13_TOP)
mend_settings.r12 := RESET_ID=54414351 THREADS=4
mend_settings.h8r11 := $(H8_SETTINGS) THREADS=8
mend_settings.g13r11 := $(G13_SETTINGS) THREADS=8
mend_lane_stem.r12 := constraints/mend/acq_lane
mend_lane_stem.h8r11 := constraints/mend/acq_lane
mend_lane_stem.g13r11 := constraints/mend/g13/acq_lane_g13
mend_top_stem.r12 := constraints/acq_top
mend_top_stem.h8r11 := constraints/acq_top
mend_top_stem.g13r11 := constraints/g13/acq_top_g13
mend_release.r12 := 1.2
mend_release.h8r11 := H8-1.1
mend_release.g13r11 := G13-1.1

# Where the grade's own settings name a routed stage, the mended grade's
# databases of that stage lie in its own folders.
mend_routed.r12 := LANE_ROUTED_STAGE=hold-lane LANE_ROUTED_DB=build/r12/acq_lane/5_hold.odb \
	LANE_ROUTED_SPEF=build/r12/acq_lane/5_hold.spef TOP_ROUTED_STAGE=hold-top \
	TOP_ROUTED_DB=build/r12/acq_top/5_hold.odb TOP_ROUTED_SPEF=build/r12/acq_top/5_hold.spef
mend_routed.h8r11 := TOP_CTS_SCRIPT=flow/mend/h8_top_cts.tcl TOP_FLOW="$(H8_TOP_FLOW) flow/mend/h8_top_cts.tcl" \
	LANE_ROUTED_STAGE=hold-lane LANE_ROUTED_DB=build/h8r11/$(H8_LANE)/5_hold.odb \
	LANE_ROUTED_SPEF=build/h8r11/$(H8_LANE)/5_hold.spef TOP_ROUTED_DB=build/h8r11/$(H8_TOP)/5_hold.odb TOP_ROUTED_SPEF=build/h8r11/$(H8_TOP)/5_hold.spef
mend_routed.g13r11 := TOP_ROUTED_DB=build/g13r11/$(G13_TOP)/5_hold.odb TOP_ROUTED_SPEF=build/g13r11/$(G13_TOP)/5_hold.spef \
	LANE_ROUTED_DB=build/g13r11/$(G13_LANE)/5_hold.odb LANE_ROUTED_SPEF=build/g13r11/$(G13_LANE)/5_hold.spef \
	MARGIN_TOOL_READING=build/g13r11/{level}/reports/5_hold_check_after_{mode}_FF_endpoints.tsv \
	MARGIN_SIGNOFF_READING=build/signoff/{level}_r11/timing/{mode}/FF/sta.tsv

# Release 1.2's routed top comes from release 1.0's flow and the hold round
# below, so its views and hold report read that round's database.
mend_views.r12 := HOLD_TOP_DB=build/r12/acq_top/5_hold.odb HOLD_TOP_FINAL=build/r12/acq_top/final \
	HOLD_TOP_STAGE=final-top HANDOFF_TOP_DB=build/r12/acq_top/5_hold.odb \
	HANDOFF_TOP_SPEF=build/r12/acq_top/5_hold.spef HANDOFF_TOP_FINAL=build/r12/acq_top/final \
	HANDOFF_TOP_STAGE=final-top
mend_views.h8r11 :=
mend_views.g13r11 :=

# $(1) mended grade
mend_make_settings = $(mend_settings.$(1)) MEND=$(1) \
	LANE=$(mend_lane.$(1)) TOP=$(mend_top.$(1)) \
	LANE_DIR=build/$(1)/$(mend_lane.$(1)) TOP_DIR=build/$(1)/$(mend_top.$(1)) \
	LANE_DESIGN=designs/$(mend_lane.$(1))_$(1:%r11=r11).json TOP_DESIGN=designs/$(mend_top.$(1))_$(1:%r11=r11).json \
	LANE_SIGNOFF=signoff/$(mend_lane.$(1))_$(1:%r11=r11).toml TOP_SIGNOFF=signoff/$(mend_top.$(1))_$(1:%r11=r11).toml \
	LANE_CONSTRAINT_STEM=$(mend_lane_stem.$(1)) TOP_CONSTRAINT_STEM=$(mend_top_stem.$(1)) \
	FLAT_DIR=build/$(1)/flat PICTURE_DIR=build/$(1)/pictures SCAN_DIR=build/$(1)/scan RESET_DIR=build/$(1)/reset \
	HANDOFF_DIR=build/$(1)/handoff HOLD_DIR=build/$(1)/hold_report HOLD_DOC=doc/hold_report_$(1).rst \
	HOLD_RELEASE=$(mend_release.$(1)) RESET_SCENARIOS="both sample bus power" \
	LANE_SCAN_REPORT=build/$(1)/$(mend_lane.$(1))/reports/2_place_scan.rpt \
	TOP_SCAN_REPORT=build/$(1)/$(mend_top.$(1))/reports/2_place_scan.rpt \
	$(mend_routed.$(1)) $(mend_views.$(1))

ifeq ($(MEND),)

.PHONY: $(addprefix sources-,$(MEND_GRADES))

# rtl/, tb/ and models/ with the grade's patches and then the mends; a patch
# that does not apply exactly stops the stage.
# $(1) mended grade
define mend_sources
sources-$(1):
	$$(call by_content,build/$(1)/stamps/sources,$$(mend_base.$(1)) $(MEND_RTL_PATCH) $$(mend_tb.$(1)) $$(ECO_SOURCES),,\
	rm -rf build/$(1)/src && mkdir -p build/$(1)/src && cp -r rtl tb models build/$(1)/src/ \
	&& for patch in $$(mend_base.$(1)) $(MEND_RTL_PATCH) $$(mend_tb.$(1)); do \
	  echo "applying $$$$patch"; \
	  patch -d build/$(1)/src -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$$$patch || exit 1; \
	done,\
	build/$(1)/src/rtl/top/acq_top.sv,build/$(1)/logs/sources.log)

$(1)-%: sources-$(1)
	$$(MAKE) --no-print-directory $$(call mend_make_settings,$(1)) $$*
endef

$(foreach grade,$(MEND_GRADES),$(eval $(call mend_sources,$(grade))))

# Each mended grade's whole sign-off and own checks on its routed levels, as
# its grade's own list has them. Every step runs, and the target fails if one
# failed or ends open if its misses are listed, as make signoff's list does.
MEND_SIGNOFF_STEPS := signoff-lane signoff-top check-floorplan check-floorplan-top-negative check-scan check-reset \
	flat-timing report-clocks-lane-all report-clocks-top-all report-hold-lane report-hold-top report-vt \
	check-ebuf-read ebuf-margin hold-report handoff check-handoff pictures-mend \
	check-floorplan-negative check-reports-negative check-flat-negative check-hold-report-negative \
	check-handoff-negative ebuf-margin-negative check-ebuf-read-negative
mend_steps.r12 := $(MEND_SIGNOFF_STEPS)
mend_steps.h8r11 := $(MEND_SIGNOFF_STEPS)
mend_steps.g13r11 := $(MEND_SIGNOFF_STEPS) stream-control-g13

# $(1) mended grade
define mend_signoff
.PHONY: signoff-$(1) release-$(1)
signoff-$(1): sources-$(1)
	@test -n "$$(RUN)" || { echo "RUN is not set: name this run, such as make signoff-$(1) RUN=r22"; exit 1; }
	@STEPS="$$(mend_steps.$(1))" scripts/step_list.sh $(1) $$(MAKE) --no-print-directory $$(call mend_make_settings,$(1))

# the levels under the sign-off's release bars, on the build that its sign-off recorded
release-$(1): $(1)-final-top $(1)-abstract-lane
	@failed=0; \
	$$(SIGNOFF) signoff/$$(mend_lane.$(1))_$(1:%r11=r11).toml --release || failed=1; \
	$$(SIGNOFF) signoff/$$(mend_top.$(1))_$(1:%r11=r11).toml --release || failed=1; \
	test $$$$failed -eq 0

SIGNOFF_STEPS += signoff-$(1)
endef

$(foreach grade,$(MEND_GRADES),$(eval $(call mend_signoff,$(grade))))

else

# The routed lane's hold round of release 1.2 and H8 release 1.1 (G13 has its
# own): hold at FF in shift mode, then in functional mode, with G13's round
# script and the grade's lane settings. The lane's views are written from it.
ifneq ($(filter r12 h8r11,$(MEND)),)
MEND_HOLD_FLOW := flow/g13/hold.tcl flow/mend/lane_setup.tcl
mend_hold_env = $(lane_env) LEVEL_SETUP=flow/mend/lane_setup.tcl GRADE_SETUP=flow/$(LANE)/setup.tcl

.PHONY: hold-lane
hold-lane: route-lane
	$(call by_content,$(LANE_DIR)/stamps/hold,$(LANE_DIR)/4_route.odb $(LANE_DIR)/4_route.spef $(LANE_CONSTRAINTS) \
	$(LANE_FLOW) $(MEND_HOLD_FLOW),\
	$(tool_versions),\
	$(mend_hold_env) LABEL=shift REPAIR=hold IN_DB=$(LANE_DIR)/4_route.odb IN_SPEF=$(LANE_DIR)/4_route.spef \
	  MODE_SDC=$(LANE_CONSTRAINT_STEM)_shift.sdc OUT_DB=$(LANE_DIR)/5_1_hold.odb OUT_SPEF=$(LANE_DIR)/5_1_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(mend_hold_env) LABEL=func REPAIR=hold IN_DB=$(LANE_DIR)/5_1_hold.odb IN_SPEF=$(LANE_DIR)/5_1_hold.spef \
	  MODE_SDC=$(LANE_CONSTRAINT_STEM)_func.sdc OUT_DB=$(LANE_DIR)/5_hold.odb OUT_SPEF=$(LANE_DIR)/5_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl),\
	$(LANE_DIR)/5_hold.odb $(LANE_DIR)/5_hold.spef,$(LANE_DIR)/logs/hold.log)
	@grep -E "^hold:" $(LANE_DIR)/logs/hold.log

abstract-lane: hold-lane
endif

# Release 1.2's routed top gets the same round, on both modes at FF.
ifeq ($(MEND),r12)
mend_top_hold_env = $(top_env) LEVEL_SETUP=flow/mend/top_setup.tcl GRADE_SETUP=flow/$(TOP)/setup.tcl \
	LANE_ABSTRACT=$(LANE_DIR)/abstract

.PHONY: hold-top
hold-top: route-top
	$(call by_content,$(TOP_DIR)/stamps/hold,$(TOP_DIR)/4_route.odb $(TOP_DIR)/4_route.spef $(TOP_CONSTRAINTS) \
	$(TOP_FLOW) flow/g13/hold.tcl flow/mend/top_setup.tcl,\
	$(tool_versions),\
	$(mend_top_hold_env) LABEL=func REPAIR=hold IN_DB=$(TOP_DIR)/4_route.odb IN_SPEF=$(TOP_DIR)/4_route.spef \
	  MODE_SDC=$(TOP_CONSTRAINT_STEM)_func.sdc OUT_DB=$(TOP_DIR)/5_1_hold.odb OUT_SPEF=$(TOP_DIR)/5_1_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(mend_top_hold_env) LABEL=shift REPAIR=hold IN_DB=$(TOP_DIR)/5_1_hold.odb IN_SPEF=$(TOP_DIR)/5_1_hold.spef \
	  MODE_SDC=$(TOP_CONSTRAINT_STEM)_shift.sdc OUT_DB=$(TOP_DIR)/5_hold.odb OUT_SPEF=$(TOP_DIR)/5_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl),\
	$(TOP_DIR)/5_hold.odb $(TOP_DIR)/5_hold.spef,$(TOP_DIR)/logs/hold.log)
	@grep -E "^hold:" $(TOP_DIR)/logs/hold.log
endif

# Read margin of the elastic buffer in the RTL at ADC phases across the
# clk_smp period, on the mended grade's sources, at its period. It fails on the
# released buffer, which its negative case shows.
EBUF_READ_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(LANE_DESIGN))

.PHONY: check-ebuf-read check-ebuf-read-negative
check-ebuf-read:
	BUILD_DIR=build/$(MEND)/ebuf_read PERIOD_NS=$(EBUF_READ_PERIOD) THREADS=$(THREADS) \
	  tests/unit/ebuf/run.sh build/$(MEND)/src

check-ebuf-read-negative:
	BUILD_DIR=build/$(MEND)/ebuf_read_negative PERIOD_NS=$(EBUF_READ_PERIOD) THREADS=$(THREADS) \
	  tests/unit/ebuf/negative.sh

# Pictures of the mended levels: each routed level's wires, and its placed and
# routed cells
mend_draw = env QT_QPA_PLATFORM=offscreen $(1) openroad -no_init -no_splash -exit flow/picture.tcl
MEND_TOP_LEFS = $(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef

.PHONY: pictures-mend
pictures-mend: place-lane final-lane place-top final-top
	@mkdir -p $(PICTURE_DIR)
	$(call mend_draw,DEF=$(LANE_DIR)/final/$(LANE).def LEFS="$(LANE_MACRO_LEFS)" PNG=$(PICTURE_DIR)/$(LANE)_route.png \
	  RESOLUTION=0.1)
	$(call mend_draw,CELLS=1 DEF=$(LANE_DIR)/2_place.def LEFS="$(LANE_MACRO_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(LANE)_place_cells.png RESOLUTION=0.1)
	$(call mend_draw,DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(MEND_TOP_LEFS)" PNG=$(PICTURE_DIR)/$(TOP)_route.png \
	  RESOLUTION=0.45)
	$(call mend_draw,CELLS=1 DEF=$(TOP_DIR)/2_place.def LEFS="$(MEND_TOP_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(TOP)_place_cells.png RESOLUTION=0.45)
	$(call mend_draw,CELLS=1 DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(MEND_TOP_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(TOP)_route_cells.png RESOLUTION=0.45)

endif
