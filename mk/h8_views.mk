# H8's hand-off views and hold report, in build/h8 and doc/hold_report_h8.rst
# Read before handoff.mk and hold_report.mk, whose defaults are the releases'.

ifeq ($(GRADE),h8)

# The top's views and reports come from its last routed stage, which
# final-top exports.
HANDOFF_DIR := $(H8_DIR)/handoff
HANDOFF_TOP_DB = $(TOP_ROUTED_DB)
HANDOFF_TOP_SPEF = $(TOP_ROUTED_SPEF)
HANDOFF_TOP_FINAL := $(TOP_DIR)/final
HANDOFF_TOP_STAGE := final-top

HOLD_DIR := $(H8_DIR)/hold_report
HOLD_DOC := doc/hold_report_h8.rst
HOLD_RELEASE := H8
HOLD_TOP_DB = $(TOP_ROUTED_DB)
HOLD_TOP_FINAL := $(TOP_DIR)/final
HOLD_TOP_STAGE := final-top

endif
