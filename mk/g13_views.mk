# G13's hand-off views and hold report, in build/g13 and doc/hold_report_g13.rst
# Read before handoff.mk and hold_report.mk, whose defaults are the releases'.

ifeq ($(GRADE),g13)

# Both levels' views and reports come from their routed databases after the
# hold round, from which final-lane and final-top export. The lane's are those
# of G13's settings, and the top's are named here.
HANDOFF_DIR := $(G13_DIR)/handoff
HANDOFF_TOP_DB = $(TOP_ROUTED_DB)
HANDOFF_TOP_SPEF = $(TOP_ROUTED_SPEF)
HANDOFF_TOP_FINAL := $(TOP_DIR)/final
HANDOFF_TOP_STAGE := final-top

HOLD_DIR := $(G13_DIR)/hold_report
HOLD_DOC := doc/hold_report_g13.rst
HOLD_RELEASE := G13
HOLD_TOP_DB = $(TOP_ROUTED_DB)
HOLD_TOP_FINAL := $(TOP_DIR)/final
HOLD_TOP_STAGE := final-top
# G13's document adds the routed round's margin and its basis, and its negative
# cases read the lane after its own round.
HOLD_DOC_SCRIPT := scripts/hold_report_doc_g13.py
HOLD_NEGATIVE_SCRIPT := tests/reports/hold_doc_negative_g13.sh

# The hold round's margin and its basis: the layout tool's hold reading at FF
# after the round against the sign-off's, endpoint by endpoint, on each level.
# {level} and {mode} stand for the level and the mode. Another run's readings
# can be named on the command line.
MARGIN_TOOL_READING ?= build/{level}/reports/5_hold_check_after_{mode}_FF_endpoints.tsv
MARGIN_SIGNOFF_READING ?= build/signoff/{level}/timing/{mode}/FF/sta.tsv
MARGIN_SETTINGS ?= flow/{level}/setup.tcl

# The report takes these from its environment, so that the releases' command
# stays as it is. The names differ from the variables above, which make
# exports to every command when they are given on its command line.
hold-report-doc: private export HOLD_MARGIN_TOOL_READING := $(MARGIN_TOOL_READING)
hold-report-doc: private export HOLD_MARGIN_SIGNOFF_READING := $(MARGIN_SIGNOFF_READING)
hold-report-doc: private export HOLD_MARGIN_SETTINGS := $(MARGIN_SETTINGS)

# The document's own negative cases read the lane's reports of its last stage.
check-hold-report-negative: private export HOLD_LANE_DB := $(LANE_ROUTED_DB)

# The margin's basis must stop the document on a missing, cut or unreadable
# reading, and fail it on a margin below the basis or on endpoints that one
# reading lacks.
.PHONY: check-hold-margin-negative
check-hold-report-negative: check-hold-margin-negative

check-hold-margin-negative: final-lane $(HOLD_TOP_STAGE) abstract-lane
	@$(MAKE) --no-print-directory hold-report-files
	env HOLD_DIR=$(HOLD_DIR) LANE_DIR=$(LANE_DIR) LANE_DB=$(LANE_ROUTED_DB) TOP_DB=$(HOLD_TOP_DB) \
	  TOP_FINAL=$(HOLD_TOP_FINAL) PYTHON=$(PYTHON) TOOL_READING='$(MARGIN_TOOL_READING)' \
	  SIGNOFF_READING='$(MARGIN_SIGNOFF_READING)' SETTINGS='$(MARGIN_SETTINGS)' \
	  scripts/hold_margin_negative.sh

endif
