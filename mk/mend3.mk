# Release 1.4 and G13 release 1.3: release 1.3 and G13 release 1.2, whose
# sources, constraints and stages they take as they are, with the top's clock
# tree of flow/mend3/top_cts.tcl. That script runs the released grade's own top
# tree script with leaves of a set cluster size and a leaf of its own for each
# lane's clock pin. Each grade builds under build/NAME from its own copy of the
# sources: make r14-TARGET or g13r13-TARGET runs TARGET for one of them, and
# make signoff-mend3 RUN=NAME builds both and signs them off one grade at a time.

MEND3_GRADES := r14 g13r13
MEND3_TOP_FLOW := flow/mend3/top_cts.tcl

# the grade that each one follows, and its names
mend3_from.r14 := r13
mend3_from.g13r13 := g13r12
mend3_name.r14 := r14
mend3_name.g13r13 := g13_r13
mend3_release.r14 := 1.4
mend3_release.g13r13 := G13-1.3

# The top's stages read the tree script, so it joins each top's flow files.
mend3_top_flow.r14 := TOP_FLOW="$(sort $(wildcard flow/lib/* flow/acq_top/*)) $(MEND3_TOP_FLOW)"
mend3_top_flow.g13r13 := TOP_FLOW="$(G13_TOP_FLOW) $(MEND2_G13_TOP_FLOW) $(MEND3_TOP_FLOW)" \
	MARGIN_SIGNOFF_READING=build/signoff/{level}_r13/timing/{mode}/FF/sta.tsv

# $(1) grade: the settings of the grade that it follows, in its own folders and
# under its own names. Later settings on a make command line take the place of
# earlier ones. MEND2 keeps the followed grade's name, which chooses its routed
# rounds in mk/mend2.mk.
mend3_make_settings = $(subst build/$(mend3_from.$(1))/,build/$(1)/,$(call mend2_make_settings,$(mend3_from.$(1)))) \
	MEND=$(1) MEND3=$(1) \
	LANE_DESIGN=designs/acq_lane_$(mend3_name.$(1)).json TOP_DESIGN=designs/acq_top_$(mend3_name.$(1)).json \
	LANE_SIGNOFF=signoff/acq_lane_$(mend3_name.$(1)).toml TOP_SIGNOFF=signoff/acq_top_$(mend3_name.$(1)).toml \
	HOLD_DOC=doc/hold_report_$(1).rst HOLD_RELEASE=$(mend3_release.$(1)) \
	TOP_CTS_SCRIPT=flow/mend3/top_cts.tcl $(mend3_top_flow.$(1))

ifeq ($(MEND),)

.PHONY: $(addprefix sources-,$(MEND3_GRADES))

# $(1) grade: the sources of the grade that it follows, patched in its own folder
define mend3_sources
sources-$(1):
	$$(call by_content,build/$(1)/stamps/sources,$$(mend_base.$(mend2_from.$(mend3_from.$(1)))) $(MEND_RTL_PATCH) \
	$(MEND2_RTL_PATCH) $$(mend_tb.$(mend2_from.$(mend3_from.$(1)))) $$(mend2_tb.$(mend3_from.$(1))) $$(ECO_SOURCES),,\
	rm -rf build/$(1)/src && mkdir -p build/$(1)/src && cp -r rtl tb models build/$(1)/src/ \
	&& for patch in $$(mend_base.$(mend2_from.$(mend3_from.$(1)))) $(MEND_RTL_PATCH) $(MEND2_RTL_PATCH) \
	  $$(mend_tb.$(mend2_from.$(mend3_from.$(1)))) $$(mend2_tb.$(mend3_from.$(1))); do \
	  echo "applying $$$$patch"; \
	  patch -d build/$(1)/src -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$$$patch || exit 1; \
	done,\
	build/$(1)/src/rtl/top/acq_top.sv,build/$(1)/logs/sources.log)

$(1)-%: sources-$(1)
	$$(MAKE) --no-print-directory $$(call mend3_make_settings,$(1)) $$*
endef

$(foreach grade,$(MEND3_GRADES),$(eval $(call mend3_sources,$(grade))))

# $(1) grade: the sign-off steps of the grade that it follows
define mend3_signoff
.PHONY: signoff-$(1) release-$(1) build-$(1)
build-$(1): sources-$(1)
	$$(MAKE) --no-print-directory -j 1 $$(call mend3_make_settings,$(1)) final-top abstract-lane

signoff-$(1): sources-$(1)
	@test -n "$$(RUN)" || { echo "RUN is not set: name this run, such as make signoff-$(1) RUN=r25"; exit 1; }
	@STEPS="$$(mend2_steps.$(mend3_from.$(1)))" scripts/step_list.sh $(1) $$(MAKE) --no-print-directory $$(call mend3_make_settings,$(1))

release-$(1): $(1)-final-top $(1)-abstract-lane
	@failed=0; \
	$$(SIGNOFF) signoff/acq_lane_$(mend3_name.$(1)).toml --release || failed=1; \
	$$(SIGNOFF) signoff/acq_top_$(mend3_name.$(1)).toml --release || failed=1; \
	test $$$$failed -eq 0
endef

$(foreach grade,$(MEND3_GRADES),$(eval $(call mend3_signoff,$(grade))))

# Both grades' layouts may be built side by side (make -j 2), and their
# sign-off runs one grade after the other, as for mk/mend2.mk.
.PHONY: signoff-mend3 release-mend3
signoff-mend3: $(addprefix build-,$(MEND3_GRADES))
	@test -n "$(RUN)" || { echo "RUN is not set: name this run, such as make signoff-mend3 RUN=r25"; exit 1; }
	@STEPS="$(addprefix signoff-,$(MEND3_GRADES))" scripts/step_list.sh mend3 $(MAKE) --no-print-directory -j 1

release-mend3:
	@failed=""; \
	for grade in $(MEND3_GRADES); do \
	  $(MAKE) --no-print-directory -j 1 release-$$grade || failed="$$failed $$grade"; \
	done; \
	echo "mend3 release bars: failed:$${failed:- none}"; \
	test -z "$$failed"

SIGNOFF_STEPS += $(addprefix signoff-,$(MEND3_GRADES))

else ifneq ($(MEND3),)

# The top's tree script sets each lane's leaf by the lead of its capture flops,
# which counts the lane's launch behind its clock pin. That offset comes from
# the project's clock tree report on the routed lane at SS, run into a folder
# of the top's own before the tree is built. Its checks are the sign-off's
# business: here a report that misses a limit still gives the offset, and one
# that writes no figures stops the tree.
export LANE_LAUNCH_REPORT := $(TOP_DIR)/lane_launch/clock_tree_SS.json

.PHONY: lane-launch
lane-launch: abstract-lane
	$(call by_content,$(TOP_DIR)/stamps/lane_launch,$(call report_db,$(LANE_DIR)) $(call report_spef,$(LANE_DIR)) \
	scripts/clock_tree_report.tcl,\
	$(tool_versions),\
	rm -f $(LANE_LAUNCH_REPORT) && mkdir -p $(dir $(LANE_LAUNCH_REPORT)); \
	env LEVEL=$(LANE) ODB=$(call report_db,$(LANE_DIR)) SPEF=$(call report_spef,$(LANE_DIR)) \
	  REPORT_DIR=$(dir $(LANE_LAUNCH_REPORT)) CORNER=SS $(call run_layout,scripts/clock_tree_report.tcl) \
	  || echo "lane clock tree report: not every check passed"; \
	grep -q pin_launch_mid_mean $(LANE_LAUNCH_REPORT),\
	$(LANE_LAUNCH_REPORT),$(TOP_DIR)/logs/lane_launch.log)

cts-top: lane-launch

endif
