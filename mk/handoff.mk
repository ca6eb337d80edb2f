# Hand-off views of the lane and the top, and their check in a fresh timer session

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_TIMER := sta -no_init -exit
HANDOFF_SCRIPTS := flow/lib/kit.tcl scripts/report_common.tcl

# The routed top that the top's views come from: the ECO's, which is release
# 1.1. Release 1.0's views come from its own routed top with
# HANDOFF_TOP_DB=build/acq_top/4_route.odb HANDOFF_TOP_SPEF=build/acq_top/4_route.spef
# HANDOFF_TOP_FINAL=build/acq_top/final HANDOFF_TOP_STAGE=final-top, and a HANDOFF_DIR of its own.
# H8's settings are in h8_views.mk.
HANDOFF_TOP_DB ?= $(ECO_DIR)/5_eco.odb
HANDOFF_TOP_SPEF ?= $(ECO_DIR)/5_eco.spef
HANDOFF_TOP_FINAL ?= $(ECO_DIR)/final
HANDOFF_TOP_STAGE ?= final-eco
HANDOFF_TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)/$(TOP)_$(corner).lib \
	$(HANDOFF_DIR)/$(TOP)/$(TOP)_shift_$(corner).lib)

.PHONY: handoff handoff-lane handoff-top handoff-sdc check-handoff check-handoff-negative

handoff: handoff-lane handoff-top handoff-sdc

# The lane's views come from its final and abstract stages as they are.
handoff-lane: final-lane abstract-lane
	@mkdir -p $(HANDOFF_DIR)/$(LANE)
	cp $(LANE_DIR)/final/$(LANE).gds $(LANE_DIR)/final/$(LANE).v $(LANE_DIR)/abstract/$(LANE).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_DIR)/abstract/$(LANE)_$(corner).lib) $(HANDOFF_DIR)/$(LANE)/
	cp $(LANE_ROUTED_SPEF) $(HANDOFF_DIR)/$(LANE)/$(LANE).spef

# The top's LEF and timing views are written from its routed database, one
# session a mode and corner, as the lane's abstract stage does. The shift
# views take the lanes flat, from their routed netlist and parasitics.
handoff-top: $(HANDOFF_TOP_STAGE) final-lane abstract-lane
	$(call by_content,$(HANDOFF_DIR)/stamps/top_views,$(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) \
	$(HANDOFF_TOP_FINAL)/$(TOP).v $(TOP_SDC) $(TOP_CONSTRAINT_STEM)_shift.sdc $(LANE_DIR)/final/$(LANE).v \
	$(LANE_ROUTED_SPEF) $(LANE_DIR)/abstract/$(LANE).lef $(wildcard $(LANE_DIR)/abstract/$(LANE)_*.lib) \
	$(HANDOFF_SCRIPTS) scripts/handoff_views.tcl tools/report_timer.tcl,\
	$(tool_versions) $(HANDOFF_CORNERS) $(TOP_MACROS) $(LANE_MACROS),\
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift; do \
	    sdc=$(TOP_SDC); if [ $$mode = shift ]; then sdc=$(TOP_CONSTRAINT_STEM)_shift.sdc; fi; \
	    env MODE=$$mode CORNER=$$corner ODB=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF_TOP_SPEF) SDC=$$sdc \
	      MACROS="$(TOP_MACROS)" LANE_MACROS="$(LANE_MACROS)" LANE_ABSTRACT=$(LANE_DIR)/abstract \
	      TOP_NETLIST=$(HANDOFF_TOP_FINAL)/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	      LANE_SPEF=$(LANE_ROUTED_SPEF) OUT_DIR=$(HANDOFF_DIR)/$(TOP) WORK_DIR=$(HANDOFF_WORK) \
	      $(call run_layout,scripts/handoff_views.tcl) || exit 1; \
	  done; \
	done,\
	$(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(HANDOFF_TOP_VIEWS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(TOP)_shift_$(corner)_untimed_ports.txt),\
	$(HANDOFF_DIR)/logs/top_views.log)
	@grep -h "^handoff views: .*\(untimed\|clk_half\)" $(HANDOFF_DIR)/logs/top_views.log || true
	cp $(HANDOFF_TOP_FINAL)/$(TOP).gds $(HANDOFF_TOP_FINAL)/$(TOP).v $(HANDOFF_DIR)/$(TOP)/
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF_DIR)/$(TOP)/$(TOP).spef

# Stand-alone constraints
# Each mode's constraints are read with the helpers on the routed layout and
# written out with the helper calls expanded. The result is then read alone,
# and both sessions must write back the same constraints.
# $(1) level, $(2) its constraints' stem, $(3) its routed database, $(4) its parasitics, $(5) its memories,
# $(6) more settings
define handoff_constraints
	for mode in $(HANDOFF_MODES); do \
	  env LEVEL=$(1) ODB=$(3) SPEF=$(4) SDC=$(2)_$$mode.sdc MACROS="$(5)" $(6) \
	    WRITTEN=$(HANDOFF_WORK)/$(1)_$$mode.original.sdc STANDALONE=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
	    $(call run_layout,scripts/handoff_sdc.tcl) || exit 1; \
	  env LEVEL=$(1) ODB=$(3) SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc MACROS="$(5)" $(6) \
	    WRITTEN=$(HANDOFF_WORK)/$(1)_$$mode.standalone.sdc $(call run_layout,scripts/handoff_sdc.tcl) || exit 1; \
	  cmp $(HANDOFF_WORK)/$(1)_$$mode.original.sdc $(HANDOFF_WORK)/$(1)_$$mode.standalone.sdc || exit 1; \
	  echo "handoff sdc: $(1) $$mode reads the same alone"; \
	done
endef

handoff-sdc: final-lane $(HANDOFF_TOP_STAGE) abstract-lane
	$(call by_content,$(HANDOFF_DIR)/stamps/sdc,$(LANE_CONSTRAINTS) $(TOP_CONSTRAINTS) $(LANE_ROUTED_DB) \
	$(LANE_ROUTED_SPEF) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(LANE_DIR)/abstract/$(LANE).lef \
	$(wildcard $(LANE_DIR)/abstract/$(LANE)_*.lib) $(HANDOFF_SCRIPTS) scripts/handoff_sdc.tcl,\
	$(tool_versions) $(HANDOFF_MODES) $(LANE_MACROS) $(TOP_MACROS),\
	mkdir -p $(HANDOFF_WORK) \
	&& $(call handoff_constraints,$(LANE),$(LANE_CONSTRAINT_STEM),$(LANE_ROUTED_DB),$(LANE_ROUTED_SPEF),$(LANE_MACROS)) \
	&& $(call handoff_constraints,$(TOP),$(TOP_CONSTRAINT_STEM),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SPEF),$(TOP_MACROS),LANE_ABSTRACT=$(LANE_DIR)/abstract),\
	$(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc)),\
	$(HANDOFF_DIR)/logs/sdc.log)
	@grep -h "^handoff sdc: .* count from\|reads the same" $(HANDOFF_DIR)/logs/sdc.log || true

# Check
# The lane is read by itself, and the top in functional mode with the lane's
# timing view, each with its own parasitics and the stand-alone constraints of
# each mode. The lane's views are of the functional mode, so the top's shift
# mode reads the lanes flat from the lane's netlist and parasitics. The three
# corners of a mode run side by side.
# $(1) level, $(2) mode, $(3) corner, $(4) memories, $(5) log
handoff_check = env LEVEL=$(1) MODE=$(2) CORNER=$(3) MACROS="$(4)" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	LANE_LIBERTY=$(HANDOFF_DIR)/$(LANE)/$(LANE)_$(3).lib LANE_NETLIST=$(HANDOFF_DIR)/$(LANE)/$(LANE).v \
	LANE_SPEF=$(HANDOFF_DIR)/$(LANE)/$(LANE).spef $(HANDOFF_TIMER) scripts/check_handoff.tcl > $(5) 2>&1

# The top's shift views are read as the block in a parent of one instance,
# whose constraints set the shift mode's port budgets at the parent's ports.
# A session that runs past the time limit is stopped and gives no result.
# $(1) corner, $(2) view, $(3) list of untimed ports, $(4) log
HANDOFF_VIEW_SECONDS := 600
handoff_view_check = env CORNER=$(1) VIEW=$(2) UNTIMED=$(3) NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v \
	PARENT=$(HANDOFF_DIR)/check/$(TOP)_shift_view_$(1)_parent.v timeout $(HANDOFF_VIEW_SECONDS) $(HANDOFF_TIMER) \
	scripts/check_handoff_view.tcl > $(4) 2>&1

check-handoff: handoff
	@mkdir -p $(HANDOFF_DIR)/check; failed=0; \
	for level in $(LANE) $(TOP); do \
	  macros="$(LANE_MACROS)"; \
	  if [ $$level = $(TOP) ]; then macros="$(TOP_MACROS)"; fi; \
	  for mode in $(HANDOFF_MODES); do \
	    sessions=""; \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF_DIR)/check/$${level}_$${mode}_$$corner.log; \
	      $(call handoff_check,$${level},$${mode},$${corner},$${macros},$${log}) & sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || failed=1; done; \
	    for corner in $(HANDOFF_CORNERS); do \
	      log=$(HANDOFF_DIR)/check/$${level}_$${mode}_$$corner.log; \
	      grep -h -E "^(handoff |FAIL |  unconstrained: )" $$log || { echo "$$level $$mode $$corner: no result"; tail -n 3 $$log; failed=1; }; \
	    done; \
	  done; \
	done; \
	sessions=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/check/$(TOP)_shift_view_$$corner.log; \
	  $(call handoff_view_check,$${corner},$(HANDOFF_DIR)/$(TOP)/$(TOP)_shift_$${corner}.lib,$(HANDOFF_WORK)/$(TOP)_shift_$${corner}_untimed_ports.txt,$${log}) \
	    & sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/check/$(TOP)_shift_view_$$corner.log; \
	  grep -h -E "^(handoff |FAIL |  unconstrained: )" $$log || { echo "$(TOP) shift view $$corner: no result"; tail -n 3 $$log; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check handoff: FAIL"; exit 1; fi; \
	echo "check handoff: PASS"

# The check must fail on each spoiled input below and name the fault.
check-handoff-negative: handoff
	env HANDOFF_DIR=$(HANDOFF_DIR) NEGATIVE_DIR=$(HANDOFF_DIR)/negative LANE=$(LANE) TOP=$(TOP) \
	  LANE_MACROS="$(LANE_MACROS)" TOP_MACROS="$(TOP_MACROS)" TIMER="$(HANDOFF_TIMER)" \
	  RUN_LAYOUT="$(call run_layout,)" TOP_DB=$(HANDOFF_TOP_DB) LANE_ABSTRACT=$(LANE_DIR)/abstract \
	  scripts/check_handoff_negative.sh
