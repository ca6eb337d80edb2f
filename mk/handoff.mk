# Hand-off views of the lane and the top, and their check in a fresh timer session

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_TIMER := sta -no_init -exit
HANDOFF_SCRIPTS := flow/lib/kit.tcl scripts/report_common.tcl

.PHONY: handoff handoff-lane handoff-top handoff-sdc check-handoff check-handoff-negative

handoff: handoff-lane handoff-top handoff-sdc

# The lane's views come from its final and abstract stages as they are.
handoff-lane: final-lane abstract-lane
	@mkdir -p $(HANDOFF_DIR)/$(LANE)
	cp $(LANE_DIR)/final/$(LANE).gds $(LANE_DIR)/final/$(LANE).v $(LANE_DIR)/abstract/$(LANE).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_DIR)/abstract/$(LANE)_$(corner).lib) $(HANDOFF_DIR)/$(LANE)/
	cp $(LANE_DIR)/4_route.spef $(HANDOFF_DIR)/$(LANE)/$(LANE).spef

# The top's LEF and timing views are written from its routed database, one
# session a corner, as the lane's abstract stage does.
handoff-top: final-top abstract-lane
	$(call by_content,$(HANDOFF_DIR)/stamps/top_views,$(TOP_DIR)/4_route.odb $(TOP_DIR)/4_route.spef $(TOP_SDC) \
	$(LANE_DIR)/abstract/$(LANE).lef $(wildcard $(LANE_DIR)/abstract/$(LANE)_*.lib) $(HANDOFF_SCRIPTS) scripts/handoff_views.tcl,\
	$(tool_versions) $(HANDOFF_CORNERS) $(TOP_MACROS),\
	for corner in $(HANDOFF_CORNERS); do \
	  env CORNER=$$corner ODB=$(TOP_DIR)/4_route.odb SPEF=$(TOP_DIR)/4_route.spef SDC=$(TOP_SDC) \
	    MACROS="$(TOP_MACROS)" LANE_ABSTRACT=$(LANE_DIR)/abstract OUT_DIR=$(HANDOFF_DIR)/$(TOP) \
	    WORK_DIR=$(HANDOFF_WORK) $(call run_layout,scripts/handoff_views.tcl) || exit 1; \
	done,\
	$(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)/$(TOP)_$(corner).lib),\
	$(HANDOFF_DIR)/logs/top_views.log)
	cp $(TOP_DIR)/final/$(TOP).gds $(TOP_DIR)/final/$(TOP).v $(HANDOFF_DIR)/$(TOP)/
	cp $(TOP_DIR)/4_route.spef $(HANDOFF_DIR)/$(TOP)/$(TOP).spef

# Stand-alone constraints
# Each mode's constraints are read with the helpers on the routed layout and
# written out with the helper calls expanded. The result is then read alone,
# and both sessions must write back the same constraints.
# $(1) level, $(2) its build folder, $(3) its memories, $(4) more settings
define handoff_constraints
	for mode in $(HANDOFF_MODES); do \
	  env LEVEL=$(1) ODB=$(2)/4_route.odb SPEF=$(2)/4_route.spef SDC=constraints/$(1)_$$mode.sdc MACROS="$(3)" $(4) \
	    WRITTEN=$(HANDOFF_WORK)/$(1)_$$mode.original.sdc STANDALONE=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
	    $(call run_layout,scripts/handoff_sdc.tcl) || exit 1; \
	  env LEVEL=$(1) ODB=$(2)/4_route.odb SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc MACROS="$(3)" $(4) \
	    WRITTEN=$(HANDOFF_WORK)/$(1)_$$mode.standalone.sdc $(call run_layout,scripts/handoff_sdc.tcl) || exit 1; \
	  cmp $(HANDOFF_WORK)/$(1)_$$mode.original.sdc $(HANDOFF_WORK)/$(1)_$$mode.standalone.sdc || exit 1; \
	  echo "handoff sdc: $(1) $$mode reads the same alone"; \
	done
endef

handoff-sdc: final-lane final-top abstract-lane
	$(call by_content,$(HANDOFF_DIR)/stamps/sdc,$(LANE_CONSTRAINTS) $(TOP_CONSTRAINTS) $(LANE_DIR)/4_route.odb \
	$(LANE_DIR)/4_route.spef $(TOP_DIR)/4_route.odb $(TOP_DIR)/4_route.spef $(LANE_DIR)/abstract/$(LANE).lef \
	$(wildcard $(LANE_DIR)/abstract/$(LANE)_*.lib) $(HANDOFF_SCRIPTS) scripts/handoff_sdc.tcl,\
	$(tool_versions) $(HANDOFF_MODES) $(LANE_MACROS) $(TOP_MACROS),\
	mkdir -p $(HANDOFF_WORK) \
	&& $(call handoff_constraints,$(LANE),$(LANE_DIR),$(LANE_MACROS)) \
	&& $(call handoff_constraints,$(TOP),$(TOP_DIR),$(TOP_MACROS),LANE_ABSTRACT=$(LANE_DIR)/abstract),\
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
	if [ $$failed -ne 0 ]; then echo "check handoff: FAIL"; exit 1; fi; \
	echo "check handoff: PASS"

# The check must fail on each spoiled input below and name the fault.
check-handoff-negative: handoff
	env HANDOFF_DIR=$(HANDOFF_DIR) NEGATIVE_DIR=$(HANDOFF_DIR)/negative LANE=$(LANE) TOP=$(TOP) \
	  LANE_MACROS="$(LANE_MACROS)" TOP_MACROS="$(TOP_MACROS)" TIMER="$(HANDOFF_TIMER)" \
	  scripts/check_handoff_negative.sh
