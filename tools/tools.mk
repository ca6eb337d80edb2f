# Command lines of the synthesis, layout, simulation and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
EDA_TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# Versions, hashed into every stage's stamp so that a new tool redoes the stage
tool_versions = $(shell for tool in $(EDA_TOOLS); do $$tool --version 2>&1 | head -1; done)

# Synthesis, with BLOCK, SYNTH_DIR, SDC, RTL_FILES, MACRO_LIBS and BLACKBOXES in the environment
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl

# A layout stage or an own OpenROAD Tcl script: $(1) is the script
run_layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Netlist and DEF of a saved database, with ODB, VERILOG and DEF in the environment
run_export = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit tools/export.tcl

# Equivalence of a layout netlist with the RTL
# $(1) run folder, $(2) netlist, $(3) synthesis stages, $(4) top
run_equivalence = tclsh tools/equiv_job.tcl \
	-folder $(1) -netlist $(2) -stages $(3) -top $(4) \
	-rtl "$(EQ_RTL_FILES)" -libs "$(EQ_LIBS)" -clocks "$(EQ_CLOCKS)" \
	-constants "$(EQ_CONSTANTS)" -remove "$(EQ_REMOVED_PORTS)" -threads $(THREADS) -wall $(EQ_WALL_S) \
	&& cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml

# Checks of a placed level: $(1) record; BLOCK, BUILD_DIR, ODB and SDC in the environment.
# Under --no-guess a constraint that matches nothing stops the run.
run_placed_check = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) --no-guess --run-record $(1) \
	-exit tools/check_placed.tcl
