# Hold report of the routed levels, written to doc/hold_report.rst
# Included at the end of the Makefile, after the report variables.

HOLD_DIR ?= build/hold_report
HOLD_DOC ?= doc/hold_report.rst

# The routed top of the report: the ECO's, which is release 1.1, or H8's from h8_views.mk.
# Release 1.0's comes with HOLD_RELEASE=1.0 HOLD_TOP_DB=build/acq_top/4_route.odb
# HOLD_TOP_FINAL=build/acq_top/final HOLD_TOP_STAGE=final-top.
HOLD_RELEASE ?= 1.1
HOLD_TOP_DB ?= $(ECO_DIR)/5_eco.odb
HOLD_TOP_FINAL ?= $(ECO_DIR)/final
HOLD_TOP_STAGE ?= final-eco
HOLD_STREAM_CORNER := FF

HOLD_LEVEL_FILES := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),hold_$(mode)_$(corner).json)) \
	hold_buffers.json
HOLD_LANE_REPORTS := $(addprefix $(HOLD_DIR)/$(LANE)/,$(HOLD_LEVEL_FILES))
HOLD_TOP_REPORTS := $(addprefix $(HOLD_DIR)/$(TOP)/,$(HOLD_LEVEL_FILES))
HOLD_STREAM_REPORT := $(HOLD_DIR)/flat/stream_hold_$(HOLD_STREAM_CORNER).json

HOLD_SCRIPTS := scripts/report_common.tcl scripts/timing_session.tcl flow/lib/kit.tcl tools/report_timer.tcl
HOLD_LANE_VIEWS := $(LANE_DIR)/abstract/$(LANE).lef $(addprefix $(LANE_DIR)/abstract/$(LANE)_,$(addsuffix .lib,$(REPORT_CORNERS)))

# The reports read parasitics extracted from each level's final DEF as the
# sign-off extracts them, so that both give one figure for a path. The layout
# tool's own extraction puts 6 to 7% more capacitance on a port's net.
HOLD_LANE_SPEF := $(HOLD_DIR)/parasitics/$(LANE).spef
HOLD_TOP_SPEF := $(HOLD_DIR)/parasitics/$(TOP).spef

.PHONY: hold-report hold-report-doc hold-report-files check-hold-report-negative

# The document names its run, so it is checked before any stage runs.
ifneq ($(filter hold-report hold-report-doc,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error RUN is not set: name the run that the hold report is written from, such as RUN=r09)
endif
endif

# The flow's stages first, then the reports in a make of their own, so that
# their time stamps are read after the stages have written the databases.
hold-report: final-lane $(HOLD_TOP_STAGE) abstract-lane
	@$(MAKE) --no-print-directory hold-report-doc

hold-report-files: $(HOLD_LANE_REPORTS) $(HOLD_TOP_REPORTS) $(HOLD_STREAM_REPORT)

# Exit 1 leaves the document written with the figures over their limit named.
hold-report-doc: hold-report-files
	$(PYTHON) $(HOLD_DOC_SCRIPT) --run $(RUN) --release $(HOLD_RELEASE) \
	  --lane-reports $(HOLD_DIR)/$(LANE) --top-reports $(HOLD_DIR)/$(TOP) --stream $(HOLD_STREAM_REPORT) \
	  --lane-database $(LANE_ROUTED_DB) --lane-parasitics $(HOLD_LANE_SPEF) \
	  --lane-view $(LANE_DIR)/abstract --lane-netlist $(LANE_DIR)/final/$(LANE).v \
	  --top-database $(HOLD_TOP_DB) --top-parasitics $(HOLD_TOP_SPEF) \
	  --top-netlist $(HOLD_TOP_FINAL)/$(TOP).v --out $(HOLD_DOC)

# One corner and mode of a level a session. A report over its limit still
# writes its JSON and goes into the document; a run that writes none fails.
# $(1) level, $(2) level's routed database, $(3) parasitics
define hold_level_report
	@mkdir -p $(@D)
	@rm -f $@
	@env LEVEL=$(1) ODB=$(2) SPEF=$(3) REPORT_DIR=$(@D) LANE_ABSTRACT=$(LANE_DIR)/abstract \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call run_layout,scripts/hold_report.tcl) > $(@:.json=.log) 2>&1 \
	  || echo "$(1) $*: over a limit or failed, see $(@:.json=.log)"
	@test -f $@ || { tail -n 5 $(@:.json=.log); echo "$(1) $*: no report written"; exit 1; }
	@sed -n '/^class/,/^$$/p; /^FAIL/p' $(@:.json=.rpt)
endef

define hold_share_report
	@mkdir -p $(@D)
	@rm -f $@
	@env LEVEL=$(1) ODB=$(2) REPORT_DIR=$(@D) $(call run_layout,scripts/hold_buffer_share.tcl) \
	  > $(@:.json=.log) 2>&1 || echo "$(1) hold share: over the limit or failed, see $(@:.json=.log)"
	@test -f $@ || { tail -n 5 $(@:.json=.log); echo "$(1) hold share: no report written"; exit 1; }
	@grep -E "^(ok|FAIL)" $(@:.json=.rpt)
endef

$(HOLD_DIR)/$(LANE)/hold_buffers.json: $(LANE_ROUTED_DB) scripts/hold_buffer_share.tcl $(HOLD_SCRIPTS)
	$(call hold_share_report,$(LANE),$(LANE_ROUTED_DB))

$(HOLD_DIR)/$(TOP)/hold_buffers.json: $(HOLD_TOP_DB) scripts/hold_buffer_share.tcl $(HOLD_SCRIPTS)
	$(call hold_share_report,$(TOP),$(HOLD_TOP_DB))

$(HOLD_LANE_SPEF): $(LANE_DIR)/final/$(LANE).def scripts/extract_parasitics.tcl scripts/report_common.tcl flow/lib/kit.tcl
	@mkdir -p $(@D)
	@env DEF=$< SPEF=$@ MACROS="$(LANE_MACROS)" openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/extract_parasitics.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { rm -f $@; tail -n 5 $(@:.spef=_spef.log); echo "$(LANE) parasitics: extraction failed"; exit 1; }

$(HOLD_TOP_SPEF): $(HOLD_TOP_FINAL)/$(TOP).def $(LANE_DIR)/abstract/$(LANE).lef scripts/extract_parasitics.tcl \
	scripts/report_common.tcl flow/lib/kit.tcl
	@mkdir -p $(@D)
	@env DEF=$< SPEF=$@ MACROS="$(TOP_MACROS)" LANE_LEF=$(LANE_DIR)/abstract/$(LANE).lef \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/extract_parasitics.tcl > $(@:.spef=_spef.log) 2>&1 \
	  || { rm -f $@; tail -n 5 $(@:.spef=_spef.log); echo "$(TOP) parasitics: extraction failed"; exit 1; }

$(HOLD_DIR)/$(LANE)/hold_%.json: $(LANE_ROUTED_DB) $(HOLD_LANE_SPEF) $(LANE_CONSTRAINTS) \
	scripts/hold_report.tcl $(HOLD_SCRIPTS)
	$(call hold_level_report,$(LANE),$(LANE_ROUTED_DB),$(HOLD_LANE_SPEF))

$(HOLD_DIR)/$(TOP)/hold_%.json: $(HOLD_TOP_DB) $(HOLD_TOP_SPEF) $(TOP_CONSTRAINTS) $(HOLD_LANE_VIEWS) \
	scripts/hold_report.tcl $(HOLD_SCRIPTS)
	$(call hold_level_report,$(TOP),$(HOLD_TOP_DB),$(HOLD_TOP_SPEF))

# The stream from the lanes into the top's capture registers, timed flat
$(HOLD_STREAM_REPORT): $(LANE_DIR)/final/$(LANE).v $(HOLD_TOP_FINAL)/$(TOP).v $(HOLD_LANE_SPEF) $(HOLD_TOP_SPEF) \
	$(TOP_CONSTRAINT_STEM)_func.sdc scripts/stream_hold.tcl scripts/report_common.tcl flow/lib/kit.tcl tools/report_timer.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@env CORNER=$(HOLD_STREAM_CORNER) MODE=func TOP_NETLIST=$(HOLD_TOP_FINAL)/$(TOP).v \
	  LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v TOP_SPEF=$(HOLD_TOP_SPEF) LANE_SPEF=$(HOLD_LANE_SPEF) \
	  SDC=$(TOP_CONSTRAINT_STEM)_func.sdc REPORT_DIR=$(@D) $(call run_layout,scripts/stream_hold.tcl) > $(@:.json=.log) 2>&1 \
	  || echo "stream hold: over the limit or failed, see $(@:.json=.log)"
	@test -f $@ || { tail -n 5 $(@:.json=.log); echo "stream hold: no report written"; exit 1; }
	@grep -E "^(endpoints|FAIL)" $(@:.json=.rpt)

# The document must not be written from a missing, cut, incomplete or stale report.
check-hold-report-negative: final-lane $(HOLD_TOP_STAGE) abstract-lane
	@$(MAKE) --no-print-directory hold-report-files
	HOLD_DIR=$(HOLD_DIR) LANE_DIR=$(LANE_DIR) TOP_DB=$(HOLD_TOP_DB) TOP_FINAL=$(HOLD_TOP_FINAL) PYTHON=$(PYTHON) \
	  $(HOLD_NEGATIVE_SCRIPT)

# A grade whose report has more to it names its own generator and negative cases.
HOLD_DOC_SCRIPT ?= scripts/hold_report_doc.py
HOLD_NEGATIVE_SCRIPT ?= tests/reports/hold_doc_negative.sh
