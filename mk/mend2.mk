# Release 1.3, H8 release 1.2 and G13 release 1.2: release 1.2, H8 release 1.1
# and G13 release 1.1 with the slip check's falling-edge rule of mend2/, built
# beside them as the mended grades of mk/mend.mk are built beside theirs.
# Each grade applies its mended grade's patches, then mend2/rtl.patch, then its
# mended grade's testbench patch and its own (mend2/GRADE/tb.patch where a grade
# has one, else mend2/tb.patch), under build/NAME/src. make r13-TARGET,
# h8r12-TARGET or g13r12-TARGET runs TARGET for one of them, and make
# signoff-mend2 RUN=NAME builds all three and signs them off one grade at a time.

MEND2_GRADES := r13 h8r12 g13r12
MEND2_RTL_PATCH := mend2/rtl.patch

# the mended grade that each one follows, and its names
mend2_from.r13 := r12
mend2_from.h8r12 := h8r11
mend2_from.g13r12 := g13r11
mend2_name.r13 := r13
mend2_name.h8r12 := h8_r12
mend2_name.g13r12 := g13_r12
mend2_tb.r13 := $(wildcard mend2/tb.patch)
mend2_tb.h8r12 := $(or $(wildcard mend2/h8/tb.patch),$(wildcard mend2/tb.patch))
mend2_tb.g13r12 := $(or $(wildcard mend2/g13/tb.patch),$(wildcard mend2/tb.patch))
mend2_release.r13 := 1.3
mend2_release.h8r12 := H8-1.2
mend2_release.g13r12 := G13-1.2

# $(1) grade: its level names
mend2_lane = $(mend_lane.$(mend2_from.$(1)))
mend2_top = $(mend_top.$(mend2_from.$(1)))

# The routed rounds and views of the mended grades, in this grade's folders
mend2_routed.r13 := LANE_ROUTED_STAGE=hold-lane LANE_ROUTED_DB=build/r13/acq_lane/5_hold.odb \
	LANE_ROUTED_SPEF=build/r13/acq_lane/5_hold.spef TOP_ROUTED_STAGE=hold-top \
	TOP_ROUTED_DB=build/r13/acq_top/5_hold.odb TOP_ROUTED_SPEF=build/r13/acq_top/5_hold.spef \
	HOLD_TOP_DB=build/r13/acq_top/5_hold.odb HOLD_TOP_FINAL=build/r13/acq_top/final \
	HOLD_TOP_STAGE=final-top HANDOFF_TOP_DB=build/r13/acq_top/5_hold.odb \
	HANDOFF_TOP_SPEF=build/r13/acq_top/5_hold.spef HANDOFF_TOP_FINAL=build/r13/acq_top/final \
	HANDOFF_TOP_STAGE=final-top
mend2_routed.h8r12 := TOP_CTS_SCRIPT=flow/mend/h8_top_cts.tcl TOP_FLOW="$(H8_TOP_FLOW) flow/mend/h8_top_cts.tcl" \
	LANE_ROUTED_STAGE=hold-lane LANE_ROUTED_DB=build/h8r12/$(H8_LANE)/5_hold.odb \
	LANE_ROUTED_SPEF=build/h8r12/$(H8_LANE)/5_hold.spef TOP_ROUTED_DB=build/h8r12/$(H8_TOP)/5_hold.odb \
	TOP_ROUTED_SPEF=build/h8r12/$(H8_TOP)/5_hold.spef
# G13 release 1.2's top starts each chain's part in the top at the flop
# nearest the lane's scan output (flow/mend2).
MEND2_G13_TOP_FLOW := flow/mend2/g13_top_place.tcl flow/mend2/scan_entry.tcl
# Its lane's routed round holds the port buffers (flow/mend2/g13_lane_round.tcl).
mend2_routed.g13r12 := TOP_PLACE_SCRIPT=flow/mend2/g13_top_place.tcl TOP_FLOW="$(G13_TOP_FLOW) $(MEND2_G13_TOP_FLOW)" \
	G13_ROUND_SETUP.acq_lane_g13=flow/mend2/g13_lane_round.tcl \
	G13_HOLD_FLOW="flow/g13/hold.tcl flow/g13/hold_check.tcl flow/mend2/g13_lane_round.tcl" \
	TOP_ROUTED_DB=build/g13r12/$(G13_TOP)/5_hold.odb TOP_ROUTED_SPEF=build/g13r12/$(G13_TOP)/5_hold.spef \
	LANE_ROUTED_DB=build/g13r12/$(G13_LANE)/5_hold.odb LANE_ROUTED_SPEF=build/g13r12/$(G13_LANE)/5_hold.spef \
	MARGIN_TOOL_READING=build/g13r12/{level}/reports/5_hold_check_after_{mode}_FF_endpoints.tsv \
	MARGIN_SIGNOFF_READING=build/signoff/{level}_r12/timing/{mode}/FF/sta.tsv

# $(1) grade
mend2_make_settings = $(mend_settings.$(mend2_from.$(1))) MEND=$(1) MEND2=$(1) \
	LANE=$(call mend2_lane,$(1)) TOP=$(call mend2_top,$(1)) \
	LANE_DIR=build/$(1)/$(call mend2_lane,$(1)) TOP_DIR=build/$(1)/$(call mend2_top,$(1)) \
	LANE_DESIGN=designs/acq_lane_$(mend2_name.$(1)).json TOP_DESIGN=designs/acq_top_$(mend2_name.$(1)).json \
	LANE_SIGNOFF=signoff/acq_lane_$(mend2_name.$(1)).toml TOP_SIGNOFF=signoff/acq_top_$(mend2_name.$(1)).toml \
	LANE_CONSTRAINT_STEM=$(mend_lane_stem.$(mend2_from.$(1))) TOP_CONSTRAINT_STEM=$(mend_top_stem.$(mend2_from.$(1))) \
	FLAT_DIR=build/$(1)/flat PICTURE_DIR=build/$(1)/pictures SCAN_DIR=build/$(1)/scan RESET_DIR=build/$(1)/reset \
	HANDOFF_DIR=build/$(1)/handoff HOLD_DIR=build/$(1)/hold_report HOLD_DOC=doc/hold_report_$(1).rst \
	HOLD_RELEASE=$(mend2_release.$(1)) RESET_SCENARIOS="both sample bus power" \
	LANE_SCAN_REPORT=build/$(1)/$(call mend2_lane,$(1))/reports/2_place_scan.rpt \
	TOP_SCAN_REPORT=build/$(1)/$(call mend2_top,$(1))/reports/2_place_scan.rpt \
	$(mend2_routed.$(1))

ifeq ($(MEND),)

.PHONY: $(addprefix sources-,$(MEND2_GRADES))

# $(1) grade
define mend2_sources
sources-$(1):
	$$(call by_content,build/$(1)/stamps/sources,$$(mend_base.$(mend2_from.$(1))) $(MEND_RTL_PATCH) \
	$(MEND2_RTL_PATCH) $$(mend_tb.$(mend2_from.$(1))) $$(mend2_tb.$(1)) $$(ECO_SOURCES),,\
	rm -rf build/$(1)/src && mkdir -p build/$(1)/src && cp -r rtl tb models build/$(1)/src/ \
	&& for patch in $$(mend_base.$(mend2_from.$(1))) $(MEND_RTL_PATCH) $(MEND2_RTL_PATCH) \
	  $$(mend_tb.$(mend2_from.$(1))) $$(mend2_tb.$(1)); do \
	  echo "applying $$$$patch"; \
	  patch -d build/$(1)/src -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$$$patch || exit 1; \
	done,\
	build/$(1)/src/rtl/top/acq_top.sv,build/$(1)/logs/sources.log)

$(1)-%: sources-$(1)
	$$(MAKE) --no-print-directory $$(call mend2_make_settings,$(1)) $$*
endef

$(foreach grade,$(MEND2_GRADES),$(eval $(call mend2_sources,$(grade))))

# The mended grades' steps, G13's with its stream check
mend2_steps.r13 := $(MEND_SIGNOFF_STEPS)
mend2_steps.h8r12 := $(MEND_SIGNOFF_STEPS)
mend2_steps.g13r12 := $(MEND_SIGNOFF_STEPS) stream-control-g13

# $(1) grade
define mend2_signoff
.PHONY: signoff-$(1) release-$(1) build-$(1)
build-$(1): sources-$(1)
	$$(MAKE) --no-print-directory -j 1 $$(call mend2_make_settings,$(1)) final-top abstract-lane

signoff-$(1): sources-$(1)
	@test -n "$$(RUN)" || { echo "RUN is not set: name this run, such as make signoff-$(1) RUN=r24"; exit 1; }
	@STEPS="$$(mend2_steps.$(1))" scripts/step_list.sh $(1) $$(MAKE) --no-print-directory $$(call mend2_make_settings,$(1))

release-$(1): $(1)-final-top $(1)-abstract-lane
	@failed=0; \
	$$(SIGNOFF) signoff/acq_lane_$(mend2_name.$(1)).toml --release || failed=1; \
	$$(SIGNOFF) signoff/acq_top_$(mend2_name.$(1)).toml --release || failed=1; \
	test $$$$failed -eq 0
endef

$(foreach grade,$(MEND2_GRADES),$(eval $(call mend2_signoff,$(grade))))

# The three grades' layouts may be built side by side (make -j 3), each in a
# serial make of its own, since the top's synthesis reads the lane's view once
# the lane's abstract stage has written it. Their sign-off runs one grade after
# another, since a top's whole sign-off takes most of the machine's memory.
# Every grade runs, and the target fails if one failed.
.PHONY: signoff-mend2 release-mend2
signoff-mend2: $(addprefix build-,$(MEND2_GRADES))
	@test -n "$(RUN)" || { echo "RUN is not set: name this run, such as make signoff-mend2 RUN=r24"; exit 1; }
	@STEPS="$(addprefix signoff-,$(MEND2_GRADES))" scripts/step_list.sh mend2 $(MAKE) --no-print-directory -j 1

release-mend2:
	@failed=""; \
	for grade in $(MEND2_GRADES); do \
	  $(MAKE) --no-print-directory -j 1 release-$$grade || failed="$$failed $$grade"; \
	done; \
	echo "mend2 release bars: failed:$${failed:- none}"; \
	test -z "$$failed"

SIGNOFF_STEPS += $(addprefix signoff-,$(MEND2_GRADES))

else ifneq ($(MEND2),)

# The routed lane's hold round of release 1.3 and H8 release 1.2, and the
# routed top's of release 1.3, as their mended grades have them
ifneq ($(filter r13 h8r12,$(MEND2)),)
mend2_hold_env = $(lane_env) LEVEL_SETUP=flow/mend/lane_setup.tcl GRADE_SETUP=flow/$(LANE)/setup.tcl

.PHONY: hold-lane
hold-lane: route-lane
	$(call by_content,$(LANE_DIR)/stamps/hold,$(LANE_DIR)/4_route.odb $(LANE_DIR)/4_route.spef $(LANE_CONSTRAINTS) \
	$(LANE_FLOW) flow/g13/hold.tcl flow/mend/lane_setup.tcl,\
	$(tool_versions),\
	$(mend2_hold_env) LABEL=shift REPAIR=hold IN_DB=$(LANE_DIR)/4_route.odb IN_SPEF=$(LANE_DIR)/4_route.spef \
	  MODE_SDC=$(LANE_CONSTRAINT_STEM)_shift.sdc OUT_DB=$(LANE_DIR)/5_1_hold.odb OUT_SPEF=$(LANE_DIR)/5_1_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(mend2_hold_env) LABEL=func REPAIR=hold IN_DB=$(LANE_DIR)/5_1_hold.odb IN_SPEF=$(LANE_DIR)/5_1_hold.spef \
	  MODE_SDC=$(LANE_CONSTRAINT_STEM)_func.sdc OUT_DB=$(LANE_DIR)/5_hold.odb OUT_SPEF=$(LANE_DIR)/5_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl),\
	$(LANE_DIR)/5_hold.odb $(LANE_DIR)/5_hold.spef,$(LANE_DIR)/logs/hold.log)
	@grep -E "^hold:" $(LANE_DIR)/logs/hold.log

abstract-lane: hold-lane
endif

ifeq ($(MEND2),r13)
mend2_top_hold_env = $(top_env) LEVEL_SETUP=flow/mend/top_setup.tcl GRADE_SETUP=flow/$(TOP)/setup.tcl \
	LANE_ABSTRACT=$(LANE_DIR)/abstract

.PHONY: hold-top
hold-top: route-top
	$(call by_content,$(TOP_DIR)/stamps/hold,$(TOP_DIR)/4_route.odb $(TOP_DIR)/4_route.spef $(TOP_CONSTRAINTS) \
	$(TOP_FLOW) flow/g13/hold.tcl flow/mend/top_setup.tcl,\
	$(tool_versions),\
	$(mend2_top_hold_env) LABEL=func REPAIR=hold IN_DB=$(TOP_DIR)/4_route.odb IN_SPEF=$(TOP_DIR)/4_route.spef \
	  MODE_SDC=$(TOP_CONSTRAINT_STEM)_func.sdc OUT_DB=$(TOP_DIR)/5_1_hold.odb OUT_SPEF=$(TOP_DIR)/5_1_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl) \
	&& $(mend2_top_hold_env) LABEL=shift REPAIR=hold IN_DB=$(TOP_DIR)/5_1_hold.odb IN_SPEF=$(TOP_DIR)/5_1_hold.spef \
	  MODE_SDC=$(TOP_CONSTRAINT_STEM)_shift.sdc OUT_DB=$(TOP_DIR)/5_hold.odb OUT_SPEF=$(TOP_DIR)/5_hold.spef \
	  $(call run_layout,flow/g13/hold.tcl),\
	$(TOP_DIR)/5_hold.odb $(TOP_DIR)/5_hold.spef,$(TOP_DIR)/logs/hold.log)
	@grep -E "^hold:" $(TOP_DIR)/logs/hold.log
endif

endif
