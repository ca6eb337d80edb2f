# G13's timing deficit before its synthesis (run r16): release 1.1's routed
# lane, its routed top and the flat netlist timed with G13's constraints, which
# change only the periods. Setup counts at SS and hold at FF, in both modes.

DEFICIT_DIR ?= build/g13/deficit
DEFICIT_LANE_DIR ?= $(LANE_DIR)
DEFICIT_ECO_DIR ?= $(ECO_DIR)
# The release's stages that the run reads. A run on a build made elsewhere
# sets the folders above and this list empty, so that nothing is rebuilt there.
DEFICIT_BUILT ?= final-lane final-eco abstract-lane
DEFICIT_LANE_STEM := constraints/g13/acq_lane_g13
DEFICIT_TOP_STEM := constraints/g13/acq_top_g13
DEFICIT_CORNERS := SS FF

deficit_lane_env = env LANE=$(LANE) TOP=$(TOP) ODB=$(DEFICIT_LANE_DIR)/4_route.odb \
	SPEF=$(DEFICIT_LANE_DIR)/4_route.spef
deficit_top_env = env LEVEL=$(TOP) LANE=$(LANE) TOP=$(TOP) ODB=$(DEFICIT_ECO_DIR)/5_eco.odb \
	SPEF=$(DEFICIT_ECO_DIR)/5_eco.spef LANE_ABSTRACT=$(DEFICIT_LANE_DIR)/abstract
deficit_flat_env = env LANE=$(LANE) TOP=$(TOP) TOP_NETLIST=$(DEFICIT_ECO_DIR)/final/$(TOP).v \
	LANE_NETLIST=$(DEFICIT_LANE_DIR)/final/$(LANE).v TOP_SPEF=$(DEFICIT_ECO_DIR)/5_eco.spef \
	LANE_SPEF=$(DEFICIT_LANE_DIR)/4_route.spef

# $(1) view, $(2) settings, $(3) mode, $(4) corner, $(5) constraints
define deficit_session
	$(2) VIEW=$(1) MODE=$(3) CORNER=$(4) SDC=$(5) REPORT=$(DEFICIT_DIR)/$(1)_$(3)_$(4).rpt \
	  REPORT_DIR=$(DEFICIT_DIR)/constraints $(call run_layout,scripts/g13_deficit.tcl) \
	  > $(DEFICIT_DIR)/$(1)_$(3)_$(4).log 2>&1 || failed=1; \
	grep -h "^deficit " $(DEFICIT_DIR)/$(1)_$(3)_$(4).rpt 2>/dev/null \
	  || { echo "g13-deficit $(1) $(3) $(4): no result"; tail -n 3 $(DEFICIT_DIR)/$(1)_$(3)_$(4).log; failed=1; };
endef

.PHONY: g13-deficit
g13-deficit: $(DEFICIT_BUILT)
	@mkdir -p $(DEFICIT_DIR); failed=0; \
	for mode in func shift; do \
	  for corner in $(DEFICIT_CORNERS); do \
	    $(call deficit_session,lane,$(deficit_lane_env),$${mode},$${corner},$(DEFICIT_LANE_STEM)_$${mode}.sdc) \
	    $(call deficit_session,top,$(deficit_top_env),$${mode},$${corner},$(DEFICIT_TOP_STEM)_$${mode}.sdc) \
	    references=$(DEFICIT_DIR)/references_$${mode}_$$corner.txt; \
	    $(deficit_top_env) MODE=$$mode CORNER=$$corner SDC=$(DEFICIT_TOP_STEM)_$$mode.sdc REFERENCES=$$references \
	      REPORT_DIR=$(DEFICIT_DIR)/references $(call run_layout,scripts/port_references.tcl) \
	      > $${references%.txt}.log 2>&1 \
	      || { echo "g13-deficit $$mode $$corner: no port references"; tail -n 3 $${references%.txt}.log; \
	        failed=1; continue; }; \
	    $(call deficit_session,flat,$(deficit_flat_env) REFERENCES=$$references,$${mode},$${corner},$(DEFICIT_TOP_STEM)_$${mode}.sdc) \
	  done; \
	done; \
	for corner in $(DEFICIT_CORNERS); do \
	  $(deficit_flat_env) MODE=func CORNER=$$corner SDC=$(DEFICIT_TOP_STEM)_func.sdc \
	    REFERENCES=$(DEFICIT_DIR)/references_func_$$corner.txt REPORT=$(DEFICIT_DIR)/stream_control_$$corner.rpt \
	    $(call run_layout,scripts/stream_control.tcl) > $(DEFICIT_DIR)/stream_control_$$corner.log 2>&1 \
	    && status=0 || status=$$?; \
	  grep -h -E "^(lane|group|FAIL)" $(DEFICIT_DIR)/stream_control_$$corner.rpt 2>/dev/null \
	    || { echo "g13-deficit stream and control $$corner: no result"; \
	      tail -n 3 $(DEFICIT_DIR)/stream_control_$$corner.log; failed=1; }; \
	  if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then failed=1; fi; \
	done; \
	test $$failed -eq 0
