# Elastic buffer read margin of a mended grade's routed lane, and the mended
# grades' hold report with it

ifneq ($(MEND),)

EBUF_DIR = $(HOLD_DIR)/ebuf
EBUF_CORNERS := SS FF
EBUF_REPORTS = $(foreach corner,$(EBUF_CORNERS),$(EBUF_DIR)/ebuf_margin_$(corner).json)
EBUF_SDC = $(LANE_CONSTRAINT_STEM)_func.sdc

.PHONY: ebuf-margin ebuf-margin-files ebuf-margin-negative

# The lane's stages first, then the reports in a make of their own, as for the
# hold report. A FAIL line at either corner fails the target.
ebuf-margin: $(LANE_ROUTED_STAGE)
	@$(MAKE) --no-print-directory ebuf-margin-files
	@failed=0; \
	for report in $(EBUF_REPORTS:.json=.rpt); do \
	  grep -q "^ebuf margin PASS" $$report || { grep -H "^FAIL" $$report; failed=1; }; \
	done; \
	exit $$failed

ebuf-margin-files: $(EBUF_REPORTS)

# One corner a session, on the routed lane and its own parasitics. A clearance
# under its limit still writes the JSON, which the document names. A
# measurement that misses a group of paths writes none.
$(EBUF_DIR)/ebuf_margin_%.json: $(LANE_ROUTED_DB) $(LANE_ROUTED_SPEF) $(EBUF_SDC) scripts/ebuf_margin.tcl $(HOLD_SCRIPTS)
	@mkdir -p $(@D)
	@rm -f $@
	@env LEVEL=$(LANE) LANE=$(LANE) ODB=$(LANE_ROUTED_DB) SPEF=$(LANE_ROUTED_SPEF) SDC=$(EBUF_SDC) \
	  CORNER=$* MODE=func REPORT_DIR=$(@D) $(call run_layout,scripts/ebuf_margin.tcl) > $(@:.json=.log) 2>&1 \
	  || echo "$(LANE) ebuf margin $*: under its limit or failed, see $(@:.json=.log)"
	@test -f $@ || { grep "^FAIL" $(@:.json=.log) || tail -n 5 $(@:.json=.log); \
	  echo "$(LANE) ebuf margin $*: no report written"; exit 1; }
	@grep -E "^(clearance|FAIL)" $(@:.json=.rpt) | sed "s/^/$*: /"

# Hold report
HOLD_DOC_SCRIPT := scripts/hold_report_doc_mend.py
# Every mended lane is read after its own routed hold round, as G13's is, so the
# document's negative cases are G13's, which take the lane's database.
HOLD_NEGATIVE_SCRIPT := tests/reports/hold_doc_negative_g13.sh
check-hold-report-negative: private export HOLD_LANE_DB := $(LANE_ROUTED_DB)
hold-report-files: $(EBUF_REPORTS)
hold-report-doc: private export HOLD_EBUF_DIR = $(EBUF_DIR)

# The measurement must fail on a lane without its read register, on
# constraints without the pointer bound and under a limit above the measured
# clearance. The document must not be written from a missing or cut margin
# report, and must fail on one under its limit.
ebuf-margin-negative: final-lane $(HOLD_TOP_STAGE) abstract-lane
	@$(MAKE) --no-print-directory hold-report-files
	env RUN_LAYOUT="$(call run_layout,)" LANE=$(LANE) TOP=$(TOP) LANE_DB=$(LANE_ROUTED_DB) \
	  LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(EBUF_SDC) EBUF_DIR=$(EBUF_DIR) HOLD_DIR=$(HOLD_DIR) \
	  HOLD_RELEASE=$(HOLD_RELEASE) LANE_DIR=$(LANE_DIR) LANE_PARASITICS=$(HOLD_LANE_SPEF) TOP_DB=$(HOLD_TOP_DB) \
	  TOP_PARASITICS=$(HOLD_TOP_SPEF) TOP_FINAL=$(HOLD_TOP_FINAL) PYTHON=$(PYTHON) \
	  tests/reports/ebuf_margin_negative.sh

# G13's document reads its routed round's margin too.
ifeq ($(GRADE),g13)
ebuf-margin-negative: private export HOLD_MARGIN_TOOL_READING = $(MARGIN_TOOL_READING)
ebuf-margin-negative: private export HOLD_MARGIN_SIGNOFF_READING = $(MARGIN_SIGNOFF_READING)
ebuf-margin-negative: private export HOLD_MARGIN_SETTINGS = $(MARGIN_SETTINGS)
endif

endif
