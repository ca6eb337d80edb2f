# Thionville-ACQ: synthesis, layout and checks of acq_lane and acq_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# RUN names a run in what the sign-off steps write, such as the hold reports.
# Unless it is given, the outermost make names it after the checked-out commit,
# with -modified where tracked files differ from it, and every make below it
# takes that name.
ifeq ($(origin RUN),undefined)
RUN := $(shell commit=$$(git rev-parse --short=7 HEAD 2>/dev/null) \
	&& { git diff --quiet HEAD -- 2>/dev/null && echo $$commit || echo $$commit-modified; } || echo unnamed)
endif
export RUN

include tools/tools.mk

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
	$(KIT_LIB)/asap7sc7p5t_*_RVT_SS_nldm_*.lib* $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))
SS_LIBS := $(filter-out %_FAKE.lib,$(SS_LIBS))

# Design files
# Sources and constraints come from each level's design description.
design_value = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); \
	[value := value[key] for key in sys.argv[2:]]; \
	print(*value) if isinstance(value, list) else print(value)' $(1) $(2) 2>/dev/null)

LANE := acq_lane
TOP := acq_top
LANE_DIR := build/$(LANE)
TOP_DIR := build/$(TOP)

# A grade built beside another under the same level names gives its own
# descriptions and sign-off configurations.
LANE_DESIGN ?= designs/$(LANE).json
TOP_DESIGN ?= designs/$(TOP).json
LANE_SIGNOFF ?= signoff/$(LANE).toml
TOP_SIGNOFF ?= signoff/$(TOP).toml

LANE_RTL := $(call design_value,$(LANE_DESIGN),files)
TOP_RTL := $(call design_value,$(TOP_DESIGN),files)
# Constraints by level name. A derivative grade names the release's constraints,
# where its levels keep their ports and clocks.
LANE_CONSTRAINT_STEM = constraints/$(LANE)
TOP_CONSTRAINT_STEM = constraints/$(TOP)
LANE_SDC ?= $(or $(firstword $(call design_value,$(LANE_DESIGN),flow sdc)),$(LANE_CONSTRAINT_STEM)_func.sdc)
TOP_SDC ?= $(or $(firstword $(call design_value,$(TOP_DESIGN),flow sdc)),$(TOP_CONSTRAINT_STEM)_func.sdc)
LANE_RESETS := rst_smp_n
TOP_RESETS := rst_smp_n hresetn

# The constraints source the sign-off's helper procs.
SDC_DIR ?= /opt/signoff

# Kit macros by name; the top's list also names the lane, which is no kit macro.
LANE_MACROS := $(call design_value,$(LANE_DESIGN),macros)
TOP_MACROS := $(filter-out $(LANE),$(call design_value,$(TOP_DESIGN),macros))
LANE_MACRO_LIBS := $(addprefix $(KIT_LIB)/,$(addsuffix .lib,$(LANE_MACROS)))
TOP_MACRO_LIBS := $(addprefix $(KIT_LIB)/,$(addsuffix .lib,$(TOP_MACROS)))

# The top takes the lane's slow Liberty view once the abstract stage has written it.
LANE_SLOW_LIB = $(firstword $(wildcard $(LANE_DIR)/abstract/$(LANE)_SS.lib $(LANE_DIR)/abstract/$(LANE)_slow.lib))

LANE_FLOW = $(sort $(wildcard flow/lib/* flow/$(LANE)/*))
TOP_FLOW = $(sort $(wildcard flow/lib/* flow/$(TOP)/*))
LANE_CONSTRAINTS = $(sort $(wildcard $(LANE_CONSTRAINT_STEM)_*))
TOP_CONSTRAINTS = $(sort $(wildcard $(TOP_CONSTRAINT_STEM)_*))

# Rebuild by content
# A stage runs again only when the hash of its input files and settings differs
# from the one that its stamp keeps, or an output is missing. In CI a stage that
# failed on the same inputs fails at once rather than run twice.
# $(1) stamp, $(2) input files, $(3) settings, $(4) command, $(5) outputs, $(6) log
define by_content
	@mkdir -p $(dir $(1)) $(dir $(6))
	@sum=$$( { sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && ls $(5) > /dev/null 2>&1; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	elif [ "$(CI)" = true ] && [ -f $(1).failed ] && [ "$$(cat $(1).failed)" = "$$sum" ]; then \
	  echo "$(notdir $(1)): failed before on these inputs, see $(6)"; exit 1; \
	else \
	  rm -f $(1) $(1).failed; \
	  echo "$(notdir $(1)): running, log in $(strip $(6))"; \
	  if ! ( $(4) ) > $(6) 2>&1; then \
	    echo "$$sum" > $(1).failed; tail -n 40 $(6); echo "$(notdir $(1)): failed"; exit 1; \
	  fi; \
	  ls $(5) > /dev/null; \
	  echo "$$sum" > $(1); \
	fi
endef

require = @test -n "$(strip $(2))" || { echo "$(1) is not set: check the design description"; exit 1; }

.PHONY: all synth-lane synth-top floorplan-lane place-lane cts-lane shift-lane route-lane final-lane abstract-lane cts-top shift-top route-top final-top pictures pictures-cells floorplan-top place-top \
	equiv-lane early-lane early-top bench bench-lane bench-top check-floorplan \
	check-floorplan-lane check-floorplan-top check-floorplan-top-placed check-floorplan-negative signoff signoff-steps \
	check-floorplan-top-negative abstract-lane-placed release \
	check-scan check-scan-lane check-scan-top check-scan-negative check-reset check-reset-negative \
	report-clocks-lane report-clocks-top report-hold-lane report-hold-top report-vt check-reports-negative check-pending-negative \
	flat-timing check-flat-negative signoff-lane signoff-top report-clocks-lane-all report-clocks-top-all \
	check-tools ci ci-scan clean

all: final-top

# Synthesis

synth-lane:
	$(call require,LANE_RTL,$(LANE_RTL))
	$(call require,LANE_SDC,$(LANE_SDC))
	$(call by_content,$(LANE_DIR)/stamps/synth,$(LANE_RTL) $(LANE_SDC) $(LANE_CONSTRAINTS) tools/synth.tcl,\
	$(tool_versions) $(LANE_MACRO_LIBS),\
	env BLOCK=$(LANE) SYNTH_DIR=$(LANE_DIR)/synth SDC=$(LANE_SDC) SDC_DIR=$(SDC_DIR) RTL_FILES="$(LANE_RTL)" \
	MACRO_LIBS="$(LANE_MACRO_LIBS)" RESETS="$(LANE_RESETS)" THREADS=$(THREADS) $(run_synthesis),\
	$(LANE_DIR)/synth/$(LANE).v,$(LANE_DIR)/logs/synth.log)
	@cat $(LANE_DIR)/synth/cells.rpt

synth-top:
	$(call require,TOP_RTL,$(TOP_RTL))
	$(call require,TOP_SDC,$(TOP_SDC))
	$(call by_content,$(TOP_DIR)/stamps/synth,$(TOP_RTL) $(TOP_SDC) $(TOP_CONSTRAINTS) tools/synth.tcl $(LANE_SLOW_LIB),\
	$(tool_versions) $(TOP_MACRO_LIBS),\
	env BLOCK=$(TOP) SYNTH_DIR=$(TOP_DIR)/synth SDC=$(TOP_SDC) SDC_DIR=$(SDC_DIR) RTL_FILES="$(TOP_RTL)" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(LANE_SLOW_LIB)" BLACKBOXES=$(LANE) RESETS="$(TOP_RESETS)" \
	THREADS=$(THREADS) $(run_synthesis),\
	$(TOP_DIR)/synth/$(TOP).v,$(TOP_DIR)/logs/synth.log)
	@cat $(TOP_DIR)/synth/cells.rpt

# Layout
# Each stage runs from the repository root with the level's settings in the environment.

lane_env = env BLOCK=$(LANE) BUILD_DIR=$(LANE_DIR) THREADS=$(THREADS) \
	NETLIST=$(LANE_DIR)/synth/$(LANE).v SDC=$(LANE_SDC)
top_env = env BLOCK=$(TOP) BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) \
	NETLIST=$(TOP_DIR)/synth/$(TOP).v SDC=$(TOP_SDC)

floorplan-lane: synth-lane
	$(call by_content,$(LANE_DIR)/stamps/floorplan,$(LANE_DIR)/synth/$(LANE).v $(LANE_SDC) $(LANE_CONSTRAINTS) $(LANE_FLOW),\
	$(tool_versions),\
	$(lane_env) $(call run_layout,flow/$(LANE)/floorplan.tcl) \
	&& env ODB=$(LANE_DIR)/1_floorplan.odb DEF=$(LANE_DIR)/1_floorplan.def $(run_export),\
	$(LANE_DIR)/1_floorplan.odb $(LANE_DIR)/1_floorplan.def,$(LANE_DIR)/logs/floorplan.log)

place-lane: floorplan-lane
	$(call by_content,$(LANE_DIR)/stamps/place,$(LANE_DIR)/1_floorplan.odb $(LANE_SDC) $(LANE_CONSTRAINTS) $(LANE_FLOW),\
	$(tool_versions),\
	$(lane_env) $(call run_layout,flow/$(LANE)/place.tcl) \
	&& env ODB=$(LANE_DIR)/2_place.odb VERILOG=$(LANE_DIR)/2_place.v $(run_export) \
	&& $(lane_env) ODB=$(LANE_DIR)/2_place.odb $(call run_placed_check,$(LANE_DIR)/reports/2_place_checks.json),\
	$(LANE_DIR)/2_place.odb $(LANE_DIR)/2_place.def $(LANE_DIR)/2_place.v,$(LANE_DIR)/logs/place.log)

cts-lane: place-lane
	$(call by_content,$(LANE_DIR)/stamps/cts,$(LANE_DIR)/2_place.odb $(LANE_SDC) $(LANE_CONSTRAINTS) $(LANE_FLOW),\
	$(tool_versions),\
	$(lane_env) $(call run_layout,flow/$(LANE)/cts.tcl),\
	$(LANE_DIR)/3_cts.odb,$(LANE_DIR)/logs/cts.log)

# Hold in shift mode, in a session of its own
shift-lane: cts-lane
	$(call by_content,$(LANE_DIR)/stamps/shift,$(LANE_DIR)/3_cts.odb $(LANE_CONSTRAINTS) $(LANE_FLOW),\
	$(tool_versions),\
	$(lane_env) SHIFT_SDC=$(LANE_CONSTRAINT_STEM)_shift.sdc $(call run_layout,flow/$(LANE)/shift.tcl),\
	$(LANE_DIR)/3_shift.odb,$(LANE_DIR)/logs/shift.log)

route-lane: shift-lane
	$(call by_content,$(LANE_DIR)/stamps/route,$(LANE_DIR)/3_shift.odb $(LANE_SDC) $(LANE_CONSTRAINTS) $(LANE_FLOW),\
	$(tool_versions),\
	$(lane_env) $(call run_layout,flow/$(LANE)/route.tcl),\
	$(LANE_DIR)/4_route.odb,$(LANE_DIR)/logs/route.log)

# Hand-off views of a routed level: DEF, netlist and GDS with every cell's layout
PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LANE_MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(LANE_MACROS)))
TOP_MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(TOP_MACROS)))
# The kit's memories have no layout.
EMPTY_CELLS := fake.*

# The last stage of the routed lane, which a grade may follow with stages of its own
# A grade may place the top or build its clock tree with scripts of its own.
TOP_PLACE_SCRIPT ?= flow/$(TOP)/place.tcl
TOP_CTS_SCRIPT ?= flow/$(TOP)/cts.tcl

LANE_ROUTED_STAGE ?= route-lane
LANE_ROUTED_DB ?= $(LANE_DIR)/4_route.odb
LANE_ROUTED_SPEF ?= $(LANE_DIR)/4_route.spef

final-lane: $(LANE_ROUTED_STAGE)
	$(call by_content,$(LANE_DIR)/stamps/final,$(LANE_ROUTED_DB) scripts/merge_gds.py,\
	$(tool_versions) $(KIT_GDS),\
	mkdir -p $(LANE_DIR)/final \
	&& env ODB=$(LANE_ROUTED_DB) DEF=$(LANE_DIR)/final/$(LANE).def VERILOG=$(LANE_DIR)/final/$(LANE).v $(run_export) \
	&& $(PYTHON) scripts/merge_gds.py --def $(LANE_DIR)/final/$(LANE).def --out $(LANE_DIR)/final/$(LANE).gds \
	  --lef $(KIT_LEFS) $(LANE_MACRO_LEFS) --gds $(KIT_GDS) --empty '$(EMPTY_CELLS)',\
	$(LANE_DIR)/final/$(LANE).def $(LANE_DIR)/final/$(LANE).v $(LANE_DIR)/final/$(LANE).gds,$(LANE_DIR)/logs/final.log)

# One session a corner, because a view written with several corners loaded takes
# the slow corner's clock-to-output. The abstract reads the latest saved stage.
LANE_CORNERS := SS TT FF

define lane_abstract
	$(call by_content,$(LANE_DIR)/stamps/abstract,$(wildcard $(LANE_DIR)/[2-5]_*.odb) $(LANE_SDC) \
	$(LANE_CONSTRAINTS) $(LANE_FLOW),\
	$(tool_versions) $(LANE_CORNERS),\
	for corner in $(LANE_CORNERS); do \
	  $(lane_env) CORNER=$$corner $(call run_layout,flow/$(LANE)/abstract.tcl) || exit 1; \
	done,\
	$(LANE_DIR)/abstract/$(LANE).lef $(addprefix $(LANE_DIR)/abstract/$(LANE)_,$(addsuffix .lib,$(LANE_CORNERS))),\
	$(LANE_DIR)/logs/abstract.log)
endef

abstract-lane: route-lane
	$(lane_abstract)

# CI does not route, so it floorplans the top against the placed lane's views.
abstract-lane-placed: place-lane
	$(lane_abstract)

LANE_VIEWS ?= abstract-lane

floorplan-top: $(LANE_VIEWS) synth-top
	$(call by_content,$(TOP_DIR)/stamps/floorplan,$(TOP_DIR)/synth/$(TOP).v $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_FLOW) \
	$(LANE_DIR)/abstract/$(LANE).lef $(wildcard $(LANE_DIR)/abstract/$(LANE)_*.lib),\
	$(tool_versions),\
	$(top_env) $(call run_layout,flow/$(TOP)/floorplan.tcl) \
	&& env ODB=$(TOP_DIR)/1_floorplan.odb DEF=$(TOP_DIR)/1_floorplan.def $(run_export),\
	$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.def,$(TOP_DIR)/logs/floorplan.log)

place-top: floorplan-top
	$(call by_content,$(TOP_DIR)/stamps/place,$(TOP_DIR)/1_floorplan.odb $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_FLOW),\
	$(tool_versions),\
	$(top_env) $(call run_layout,$(TOP_PLACE_SCRIPT)) \
	&& env ODB=$(TOP_DIR)/2_place.odb VERILOG=$(TOP_DIR)/2_place.v $(run_export) \
	&& $(top_env) ODB=$(TOP_DIR)/2_place.odb $(call run_placed_check,$(TOP_DIR)/reports/2_place_checks.json),\
	$(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place.def $(TOP_DIR)/2_place.v,$(TOP_DIR)/logs/place.log)

cts-top: place-top
	$(call by_content,$(TOP_DIR)/stamps/cts,$(TOP_DIR)/2_place.odb $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_FLOW),\
	$(tool_versions),\
	$(top_env) $(call run_layout,$(TOP_CTS_SCRIPT)),\
	$(TOP_DIR)/3_cts.odb,$(TOP_DIR)/logs/cts.log)

shift-top: cts-top
	$(call by_content,$(TOP_DIR)/stamps/shift,$(TOP_DIR)/3_cts.odb $(TOP_CONSTRAINTS) $(TOP_FLOW),\
	$(tool_versions),\
	$(top_env) SHIFT_SDC=$(TOP_CONSTRAINT_STEM)_shift.sdc $(call run_layout,flow/$(TOP)/shift.tcl),\
	$(TOP_DIR)/3_shift.odb,$(TOP_DIR)/logs/shift.log)

route-top: shift-top
	$(call by_content,$(TOP_DIR)/stamps/route,$(TOP_DIR)/3_shift.odb $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_FLOW),\
	$(tool_versions),\
	$(top_env) $(call run_layout,flow/$(TOP)/route.tcl),\
	$(TOP_DIR)/4_route.odb,$(TOP_DIR)/logs/route.log)

# The last stage of the routed top, which a grade may follow with stages of its own
TOP_ROUTED_STAGE ?= route-top
TOP_ROUTED_DB ?= $(TOP_DIR)/4_route.odb
TOP_ROUTED_SPEF ?= $(TOP_DIR)/4_route.spef

# The lane's own GDS goes in whole, beside the kit's cells.
final-top: $(TOP_ROUTED_STAGE) final-lane
	$(call by_content,$(TOP_DIR)/stamps/final,$(TOP_ROUTED_DB) $(LANE_DIR)/final/$(LANE).gds \
	$(LANE_DIR)/abstract/$(LANE).lef scripts/merge_gds.py,\
	$(tool_versions) $(KIT_GDS),\
	mkdir -p $(TOP_DIR)/final \
	&& env ODB=$(TOP_ROUTED_DB) DEF=$(TOP_DIR)/final/$(TOP).def VERILOG=$(TOP_DIR)/final/$(TOP).v $(run_export) \
	&& $(PYTHON) scripts/merge_gds.py --def $(TOP_DIR)/final/$(TOP).def --out $(TOP_DIR)/final/$(TOP).gds \
	  --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef \
	  --gds $(KIT_GDS) $(LANE_DIR)/final/$(LANE).gds --empty '$(EMPTY_CELLS)',\
	$(TOP_DIR)/final/$(TOP).def $(TOP_DIR)/final/$(TOP).v $(TOP_DIR)/final/$(TOP).gds,$(TOP_DIR)/logs/final.log)

# Pictures of the routed levels, drawn by OpenROAD without the supply nets
PICTURE_DIR := build/pictures

pictures: final-lane final-top
	@mkdir -p $(PICTURE_DIR)
	env QT_QPA_PLATFORM=offscreen DEF=$(LANE_DIR)/final/$(LANE).def LEFS="$(LANE_MACRO_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(LANE)_route.png RESOLUTION=0.12 openroad -no_init -no_splash -exit flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final/$(TOP).def \
	  LEFS="$(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef" \
	  PNG=$(PICTURE_DIR)/$(TOP)_route.png RESOLUTION=0.4 openroad -no_init -no_splash -exit flow/picture.tcl
	$(MAKE) --no-print-directory pictures-cells pictures-eco

# The top's cells, placed and routed, over the whole die at about 1,200 pixels
# wide, and the middle of the strip routed at 0.2 um a pixel
TOP_PICTURE_LEFS = $(TOP_MACRO_LEFS) $(LANE_DIR)/abstract/$(LANE).lef
STRIP_AREA := 150 95 390 179.28

pictures-cells: place-top final-top
	@mkdir -p $(PICTURE_DIR)
	env QT_QPA_PLATFORM=offscreen CELLS=1 DEF=$(TOP_DIR)/2_place.def LEFS="$(TOP_PICTURE_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(TOP)_place_cells.png RESOLUTION=0.45 openroad -no_init -no_splash -exit flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen CELLS=1 DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(TOP_PICTURE_LEFS)" \
	  PNG=$(PICTURE_DIR)/$(TOP)_route_cells.png RESOLUTION=0.45 openroad -no_init -no_splash -exit flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen CELLS=1 DEF=$(TOP_DIR)/final/$(TOP).def LEFS="$(TOP_PICTURE_LEFS)" \
	  AREA="$(STRIP_AREA)" PNG=$(PICTURE_DIR)/$(TOP)_strip_cells.png RESOLUTION=0.2 \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# Equivalence of the placed, scan-stitched lane with its RTL

EQ_RTL_FILES = $(LANE_RTL)
EQ_LIBS = $(SS_LIBS) $(LANE_MACRO_LIBS)
EQ_CLOCKS = clk_smp clk_adc scan_clk
EQ_CONSTANTS = scan_en 0 scan_mode 0
EQ_REMOVED_PORTS = scan_out
EQ_WALL_S = 1800

equiv-lane: place-lane
	$(call by_content,$(LANE_DIR)/stamps/equiv,$(LANE_DIR)/2_place.v $(LANE_RTL) tools/equiv_job.tcl,\
	$(tool_versions) $(EQ_LIBS) $(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_REMOVED_PORTS),\
	$(call run_equivalence,$(LANE_DIR)/equiv,$(LANE_DIR)/2_place.v,$(LANE_DIR)/synth/stages,$(LANE)),\
	$(LANE_DIR)/equiv/report.json,$(LANE_DIR)/logs/equiv.log)
	@grep -h "Verdict" $(LANE_DIR)/logs/equiv.log

# Sign-off checks

BENCH_CHECKS ?= lock,design,bench,mutants,coverage
EARLY_TOP ?= synth

bench: bench-lane bench-top

# The sign-off runs its simulations side by side, so it may take more cores than a layout stage.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)

bench-lane:
	$(SIGNOFF) $(LANE_SIGNOFF) --only $(BENCH_CHECKS)

bench-top:
	$(SIGNOFF) $(TOP_SIGNOFF) --only $(BENCH_CHECKS)

early-lane: place-lane
	$(SIGNOFF) $(LANE_SIGNOFF) --early $(LANE_DIR)/2_place.def

# The top is placed outside CI, so by default its early run reads the synthesized
# netlist. EARLY_TOP=place reads the placed DEF instead.
ifeq ($(EARLY_TOP),place)
early-top: place-top
	$(SIGNOFF) $(TOP_SIGNOFF) --early $(TOP_DIR)/2_place.def
else
early-top: synth-top
	$(SIGNOFF) $(TOP_SIGNOFF) --early $(TOP_DIR)/synth/$(TOP).v
endif

# The whole sign-off, one level at a time, on the routed layouts, then the
# project's own checks and reports. Every step runs. As the sign-off ends a
# level, the target fails if a step failed, and a step whose every miss stands
# in signoff/pending ends open (scripts/step_list.sh). RUN names the run, which
# the hold report quotes.
SIGNOFF_STEPS := signoff-lane signoff-top check-floorplan check-scan check-reset flat-timing \
	report-clocks-lane-all report-clocks-top-all report-hold-lane report-hold-top report-vt \
	signoff-eco check-eco-frozen check-floorplan-eco check-scan-eco check-reset-eco flat-timing-eco \
	report-clocks-eco-all report-hold-eco report-vt-eco \
	hold-report handoff check-handoff pictures \
	check-floorplan-negative check-reports-negative check-flat-negative check-hold-report-negative \
	check-handoff-negative bench-eco-negative

# Each grade builds at the thread count of its recorded run, whatever THREADS
# says, so that its layouts repeat the record: release 1.0, release 1.1's ECO
# and H8 at SIGNOFF_THREADS, G13 at G13_SIGNOFF_THREADS (mk/g13.mk), and the
# mended grades at the counts that their own settings pin.
SIGNOFF_THREADS := 8

signoff:
	@test -n "$(RUN)" || { echo "RUN is empty: name this run, such as make signoff RUN=r10"; exit 1; }
	@echo "run $(RUN)"
	@$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) signoff-steps

signoff-steps: final-top abstract-lane final-eco
	@STEPS="$(SIGNOFF_STEPS)" scripts/step_list.sh signoff $(MAKE) --no-print-directory

signoff-lane: final-lane abstract-lane
	$(SIGNOFF) $(LANE_SIGNOFF) --record

signoff-top: final-top
	$(SIGNOFF) $(TOP_SIGNOFF) --record

# The release bars, under which no item may stay open, compare each level's
# figures with those that make signoff recorded, so they run on its build.
release: final-top abstract-lane final-eco
	@failed=0; \
	$(SIGNOFF) $(LANE_SIGNOFF) --release || failed=1; \
	$(SIGNOFF) $(TOP_SIGNOFF) --release || failed=1; \
	$(SIGNOFF) signoff/$(ECO).toml --release || failed=1; \
	test $$failed -eq 0

report-clocks-lane-all:
	@failed=0; for corner in $(REPORT_CORNERS); do \
	  $(MAKE) --no-print-directory report-clocks-lane CORNER=$$corner || failed=1; \
	done; test $$failed -eq 0

report-clocks-top-all:
	@failed=0; for corner in $(REPORT_CORNERS); do \
	  $(MAKE) --no-print-directory report-clocks-top CORNER=$$corner || failed=1; \
	done; test $$failed -eq 0

# Scan shift through every chain, on the routed netlists unless named otherwise
SCAN_LANE_NETLIST ?= $(LANE_DIR)/final/$(LANE).v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final/$(TOP).v

check-scan: check-scan-lane check-scan-top

check-scan-lane:
	THREADS=$(THREADS) tests/scan/run.sh lane $(SCAN_LANE_NETLIST)

check-scan-top:
	THREADS=$(THREADS) tests/scan/run.sh top $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

check-scan-negative:
	THREADS=$(THREADS) tests/scan/negative.sh $(SCAN_LANE_NETLIST)

# No control output unknown after reset, on the RTL
check-reset:
	THREADS=$(THREADS) tests/reset/run.sh

check-reset-negative:
	THREADS=$(THREADS) tests/reset/negative.sh

# Own reports: clocks, hold and threshold voltages
# They read the latest saved stage with a clock tree, and its parasitics once routed.

CORNER ?= SS
REPORT_CORNERS := SS TT FF
REPORT_MODES := func shift

report_db = $(lastword $(wildcard $(1)/3_cts.odb $(1)/4_route.odb $(1)/5_hold.odb))
report_spef = $(wildcard $(basename $(call report_db,$(1))).spef)
lane_report_env = env LEVEL=$(LANE) ODB=$(call report_db,$(LANE_DIR)) SPEF=$(call report_spef,$(LANE_DIR)) \
	REPORT_DIR=$(LANE_DIR)/reports
top_report_env = env LEVEL=$(TOP) ODB=$(call report_db,$(TOP_DIR)) SPEF=$(call report_spef,$(TOP_DIR)) \
	REPORT_DIR=$(TOP_DIR)/reports LANE_ABSTRACT=$(LANE_DIR)/abstract

# A report's failed checks are judged against the own rows of signoff/pending
# (LEVEL/REPORT/CHECK), with LEVEL the sign-off configuration's name. The
# report's files are removed first, so that a run that stops writes none.
own_pending = $(PYTHON) scripts/own_pending.py --status $(1) --report $(2) --key $(basename $(notdir $(3)))/$(notdir $(2))

report-clocks-lane: route-lane
	@rm -f $(LANE_DIR)/reports/clock_tree_$(CORNER).json $(LANE_DIR)/reports/clock_tree_$(CORNER).rpt
	status=0; $(lane_report_env) CORNER=$(CORNER) $(call run_layout,scripts/clock_tree_report.tcl) || status=$$?; \
	$(call own_pending,$$status,$(LANE_DIR)/reports/clock_tree_$(CORNER),$(LANE_SIGNOFF))

# The lane is a block at the top, so its own insertion comes from its report at the same corner.
report-clocks-top: $(TOP_ROUTED_STAGE) report-clocks-lane
	@rm -f $(TOP_DIR)/reports/clock_tree_$(CORNER).json $(TOP_DIR)/reports/clock_tree_$(CORNER).rpt
	status=0; $(top_report_env) CORNER=$(CORNER) LANE_REPORT=$(LANE_DIR)/reports/clock_tree_$(CORNER).json \
	$(call run_layout,scripts/clock_tree_report.tcl) || status=$$?; \
	$(call own_pending,$$status,$(TOP_DIR)/reports/clock_tree_$(CORNER),$(TOP_SIGNOFF))

# Every corner and mode runs, and the target fails at the end if one of them missed.
define hold_reports
	@failed=0; \
	for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    $(1) MODE=$$mode CORNER=$$corner $(call run_layout,scripts/hold_report.tcl) \
	      > $(2)/logs/hold_$${mode}_$$corner.log 2>&1 || failed=1; \
	    echo "== $$mode $$corner"; \
	    sed -n '/^class/,/^$$/p; /^FAIL/p; /^hold report/p' $(2)/reports/hold_$${mode}_$$corner.rpt 2>/dev/null \
	      || { tail -n 5 $(2)/logs/hold_$${mode}_$$corner.log; failed=1; }; \
	  done; \
	done; \
	$(1) $(call run_layout,scripts/hold_buffer_share.tcl) > $(2)/logs/hold_buffers.log 2>&1 || failed=1; \
	grep -E "^(ok|FAIL|hold|delay|standard)" $(2)/logs/hold_buffers.log || tail -n 5 $(2)/logs/hold_buffers.log; \
	test $$failed -eq 0
endef

report-hold-lane: route-lane
	$(call hold_reports,$(lane_report_env),$(LANE_DIR))

report-hold-top: $(TOP_ROUTED_STAGE)
	$(call hold_reports,$(top_report_env),$(TOP_DIR))

report-vt: route-lane $(TOP_ROUTED_STAGE)
	@failed=0; \
	$(lane_report_env) $(call run_layout,scripts/vt_share.tcl) > $(LANE_DIR)/logs/vt_share.log 2>&1 || failed=1; \
	grep -E "^(ok|FAIL|SLVT)" $(LANE_DIR)/logs/vt_share.log || tail -n 5 $(LANE_DIR)/logs/vt_share.log; \
	$(top_report_env) $(call run_layout,scripts/vt_share.tcl) > $(TOP_DIR)/logs/vt_share.log 2>&1 || failed=1; \
	grep -E "^(ok|FAIL|SLVT)" $(TOP_DIR)/logs/vt_share.log || tail -n 5 $(TOP_DIR)/logs/vt_share.log; \
	test $$failed -eq 0

# Each report script must fail on a tight limit, a database without a clock tree or a missing file.
check-reports-negative: cts-lane
	RUN_LAYOUT="$(call run_layout,)" TREE_DB=$(LANE_DIR)/3_cts.odb PLACED_DB=$(LANE_DIR)/2_place.odb \
	NEGATIVE_DIR=$(LANE_DIR)/negative_reports tests/reports/negative.sh

# The own pending judge and the step list runner on made-up reports and steps
check-pending-negative:
	PYTHON=$(PYTHON) NEGATIVE_DIR=build/negative_pending tests/pending/negative.sh

# Flat timing across the hierarchy: both levels' routed netlists, each level's
# parasitics read for its own instances, one corner and mode a session
FLAT_DIR := build/flat
# An input that nothing reads is an endpoint without a constraint: IDLE and BUSY
# transfers get the same response, so htrans[0] is not decoded.
FLAT_UNREAD := htrans[0]

# The port delays count from the register that the top's own session picks,
# with the lanes as blocks, as in the top's sign-off.
# $(1) the top's report settings, $(2) mode, $(3) corner, $(4) file of references
flat_references = $(1) MODE=$(2) CORNER=$(3) REFERENCES=$(4) REPORT_DIR=$(dir $(4))references \
	$(call run_layout,scripts/port_references.tcl) > $(basename $(4)).log 2>&1 \
	|| { tail -n 3 $(basename $(4)).log; echo "flat $(2) $(3): no port references"; false; }

flat-timing: final-lane final-top
	@mkdir -p $(FLAT_DIR); failed=0; \
	for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    $(call flat_references,$(top_report_env),$$mode,$$corner,$(FLAT_DIR)/references_$${mode}_$$corner.txt) \
	      || { failed=1; continue; }; \
	    env CORNER=$$corner MODE=$$mode TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	      TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(TOP_CONSTRAINT_STEM)_$$mode.sdc \
	      REFERENCES=$(FLAT_DIR)/references_$${mode}_$$corner.txt \
	      REPORT=$(FLAT_DIR)/flat_$${mode}_$$corner.rpt $(call run_layout,scripts/flat_timing.tcl) \
	      > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h "^flat " $(FLAT_DIR)/flat_$${mode}_$$corner.rpt 2>/dev/null \
	      || { echo "flat $$mode $$corner: no result"; tail -n 3 $(FLAT_DIR)/flat_$${mode}_$$corner.log; failed=1; }; \
	    loose=$$(sed -n '/unconstrained endpoint/,/^[^ ]/{/^  /p}' $(FLAT_DIR)/flat_$${mode}_$$corner.log \
	      | grep -v -x -F $(foreach port,$(FLAT_UNREAD),-e '  $(port)') || true); \
	    if [ -n "$$loose" ]; then \
	      echo "flat $$mode $$corner: FAIL, endpoints without a constraint:" $$loose; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# The flat timing must fail on a lane netlist that is missing from the link, on
# missing output delays, without the top's port references or with one in a lane,
# and without the timer settings.
check-flat-negative: final-lane final-top
	@mkdir -p $(FLAT_DIR)/negative
	@$(call flat_references,$(top_report_env),func,SS,$(FLAT_DIR)/negative/references_func_SS.txt)
	@$(call flat_references,$(top_report_env),shift,SS,$(FLAT_DIR)/negative/references_shift_SS.txt)
	@sed '/^module acq_lane/,/^endmodule/d' $(LANE_DIR)/final/$(LANE).v > $(FLAT_DIR)/negative/no_lane.v
	@if env CORNER=SS MODE=func TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(FLAT_DIR)/negative/no_lane.v \
	  TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(TOP_CONSTRAINT_STEM)_func.sdc \
	  REFERENCES=$(FLAT_DIR)/negative/references_func_SS.txt \
	  REPORT=$(FLAT_DIR)/negative/flat.rpt $(call run_layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/negative/flat.log 2>&1; then \
	  echo "negative flat timing: passed without the lane's netlist"; exit 1; \
	fi; \
	grep -m1 -E "flat timing: |Error" $(FLAT_DIR)/negative/flat.log | sed 's/^/negative flat timing: caught: /'
	@: > $(FLAT_DIR)/negative/no_references.txt
	@if env CORNER=SS MODE=func TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	  TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(TOP_CONSTRAINT_STEM)_func.sdc \
	  REFERENCES=$(FLAT_DIR)/negative/no_references.txt REPORT=$(FLAT_DIR)/negative/no_references.rpt \
	  $(call run_layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/negative/no_references.log 2>&1; then \
	  echo "negative flat timing: passed without the top's port references"; exit 1; \
	fi; \
	grep -m1 -E "flat timing: " $(FLAT_DIR)/negative/no_references.log | sed 's/^/negative flat timing: caught: /'
	@sed '1s|^\([^ ]*\) .*|\1 u_lane0/u_ctrl/mode_reg/CLK|' $(FLAT_DIR)/negative/references_func_SS.txt \
	  > $(FLAT_DIR)/negative/lane_reference.txt
	@if env CORNER=SS MODE=func TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	  TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(TOP_CONSTRAINT_STEM)_func.sdc \
	  REFERENCES=$(FLAT_DIR)/negative/lane_reference.txt REPORT=$(FLAT_DIR)/negative/lane_reference.rpt \
	  $(call run_layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/negative/lane_reference.log 2>&1; then \
	  echo "negative flat timing: passed with a port reference inside a lane"; exit 1; \
	fi; \
	grep -m1 -E "flat timing: " $(FLAT_DIR)/negative/lane_reference.log | sed 's/^/negative flat timing: caught: /'
	@if env CORNER=SS MODE=func TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	  TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(TOP_CONSTRAINT_STEM)_func.sdc \
	  REFERENCES=$(FLAT_DIR)/negative/references_func_SS.txt REPORT=$(FLAT_DIR)/negative/no_timer.rpt \
	  TIMER_SETTINGS=$(FLAT_DIR)/negative/no_timer.tcl \
	  $(call run_layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/negative/no_timer.log 2>&1; then \
	  echo "negative flat timing: passed without the timer settings"; exit 1; \
	fi; \
	grep -m1 -E "flat timing: " $(FLAT_DIR)/negative/no_timer.log | sed 's/^/negative flat timing: caught: /'
	@grep -v "scan_out" $(TOP_CONSTRAINT_STEM)_shift.sdc > $(FLAT_DIR)/negative/no_outputs.sdc
	@env CORNER=SS MODE=shift TOP_NETLIST=$(TOP_DIR)/final/$(TOP).v LANE_NETLIST=$(LANE_DIR)/final/$(LANE).v \
	  TOP_SPEF=$(TOP_ROUTED_SPEF) LANE_SPEF=$(LANE_ROUTED_SPEF) SDC=$(FLAT_DIR)/negative/no_outputs.sdc \
	  REFERENCES=$(FLAT_DIR)/negative/references_shift_SS.txt \
	  REPORT=$(FLAT_DIR)/negative/no_outputs.rpt $(call run_layout,scripts/flat_timing.tcl) \
	  > $(FLAT_DIR)/negative/no_outputs.log 2>&1 || true
	@loose=$$(sed -n '/unconstrained endpoint/,/^[^ ]/{/^  /p}' $(FLAT_DIR)/negative/no_outputs.log \
	  | grep -v -x -F $(foreach port,$(FLAT_UNREAD),-e '  $(port)') || true); \
	if [ -z "$$loose" ]; then echo "negative flat timing: scan_out without output delays passed"; exit 1; fi; \
	echo "negative flat timing: caught endpoints without a constraint:" $$loose

# Floorplan and scan targets

check-floorplan: check-floorplan-lane check-floorplan-top check-floorplan-top-placed

check_level = env LEVEL=$(1) STAGE=$(2) DEF=$(3) LANE_LEF=$(LANE_DIR)/abstract/$(LANE).lef \
	$(call run_layout,scripts/check_floorplan.tcl)

check-floorplan-lane: place-lane
	$(call check_level,$(LANE),floorplan,$(LANE_DIR)/1_floorplan.def)
	$(call check_level,$(LANE),place,$(LANE_DIR)/2_place.def)

# CI floorplans the top but does not place it.
check-floorplan-top: floorplan-top
	$(call check_level,$(TOP),floorplan,$(TOP_DIR)/1_floorplan.def)

check-floorplan-top-placed: place-top
	$(call check_level,$(TOP),place,$(TOP_DIR)/2_place.def)

# The check must fail on a placed lane with one fault planted, and name that fault.
NEGATIVE_DIR := $(LANE_DIR)/negative
NEGATIVE_CASES := turned-macro:turns.its.pins.away broken-chain:on.no.chain pin-side:scan_in.0..is.on.the.east.edge \
	keep-out:lies.in.the.keep-out

check-floorplan-negative: place-lane
	@mkdir -p $(NEGATIVE_DIR)
	@for case in $(NEGATIVE_CASES); do \
	  fault=$${case%%:*}; message=$${case#*:}; \
	  tclsh scripts/spoil_def.tcl $$fault $(LANE_DIR)/2_place.def $(NEGATIVE_DIR)/$$fault.def; \
	  if $(call check_level,$(LANE),place,$(NEGATIVE_DIR)/$$fault.def) > $(NEGATIVE_DIR)/$$fault.log 2>&1; then \
	    echo "negative $$fault: the check passed a spoiled layout"; exit 1; \
	  fi; \
	  caught=$$(grep -E "^FAIL .*$$message" $(NEGATIVE_DIR)/$$fault.log | head -n 1) \
	    || { echo "negative $$fault: the check failed without naming the fault"; tail $(NEGATIVE_DIR)/$$fault.log; exit 1; }; \
	  echo "negative $$fault: caught (\"$${caught#FAIL }\")"; \
	done

# The top's check must fail on an outline far from 3:1.
check-floorplan-top-negative: floorplan-top
	@mkdir -p $(TOP_DIR)/negative
	@tclsh scripts/spoil_def.tcl square-outline $(TOP_DIR)/1_floorplan.def $(TOP_DIR)/negative/square-outline.def
	@if $(call check_level,$(TOP),floorplan,$(TOP_DIR)/negative/square-outline.def) \
	  > $(TOP_DIR)/negative/square-outline.log 2>&1; then \
	  echo "negative square-outline: the check passed a 2:1 outline"; exit 1; \
	fi; \
	caught=$$(grep -E "^FAIL outline .*target about 3:1" $(TOP_DIR)/negative/square-outline.log | head -n 1) \
	  || { echo "negative square-outline: the check failed without naming the outline"; \
	       tail $(TOP_DIR)/negative/square-outline.log; exit 1; }; \
	echo "negative square-outline: caught (\"$${caught#FAIL }\")"

# CI
# The lane is placed, not routed: the clock tree, routing and the checks that
# need them belong to make signoff. The top is floorplanned against the placed
# lane's views.

check-tools:
	@absent=""; \
	for tool in $(EDA_TOOLS) signoff openroad verilator; do \
	  command -v $$tool > /dev/null || absent="$$absent $$tool"; \
	done; \
	test -d $(FLOW_HOME)/platforms/asap7 || absent="$$absent $(FLOW_HOME)/platforms/asap7"; \
	if [ -n "$$absent" ]; then echo "missing from this machine:$$absent"; exit 1; fi; \
	echo "tools: $(tool_versions)"

# make ci runs these steps side by side in the groups of mk/ci.mk.
CI_STEPS := synth-lane place-lane check-floorplan-lane equiv-lane check-floorplan-negative ci-scan \
	abstract-lane-placed synth-top check-floorplan-top check-floorplan-top-negative early-lane early-top \
	bench-lane bench-top check-reset check-reset-negative check-pending-negative bench-eco early-eco \
	h8-synth-lane h8-place-lane h8-check-floorplan-lane h8-equiv-lane h8-check-floorplan-negative h8-ci-scan \
	h8-early-lane h8-synth-top h8-early-top h8-bench-lane h8-bench-top \
	g13-synth-lane g13-place-lane g13-check-floorplan-lane g13-equiv-lane g13-check-floorplan-negative g13-ci-scan \
	g13-early-lane g13-synth-top g13-early-top g13-bench-lane g13-bench-top

# CI shifts the placed lane's chains, since it does not route.
ci-scan: place-lane
	$(MAKE) --no-print-directory check-scan-lane check-scan-negative SCAN_LANE_NETLIST=$(LANE_DIR)/2_place.v

# Hand-off views and the hold report
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(LANE_DIR) $(TOP_DIR)
