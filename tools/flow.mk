# synthesis, layout, equivalence and simulation programs
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# the layout flow runs its OpenROAD steps on the layout program
# The tree builder's skew bound of 25 ps stays below the 30 ps port-register
# rule, and its sink slew bound of 60 ps holds the clock pins at the slow corner.
CLOCK_TREE_TOOL_ARGS = -max_skew 25 -max_sink_slew 60
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_TREE_TOOL_ARGS="$(CLOCK_TREE_TOOL_ARGS)"

# synthesis: flat netlist for layout, and a run that keeps the modules for the count by unit
RUN_SYNTHESIS = $(SYNTH_EXE) tools/synth.tcl netlist
RUN_UNIT_COUNT = $(SYNTH_EXE) tools/synth.tcl units

# layout scripts of the project, outside the stock steps
RUN_LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# reference for the equivalence check: the RTL as word-level cells, without the scan outputs
RUN_REFERENCE = $(SYNTH_EXE) ref --top $(TOP) --remove-port scan_out
RUN_EQUIVALENCE = $(EQUIV_EXE) --config
EQUIV_TEMPLATE = tools/eqcheck.yaml.in

# scan shift through the placed chains, and its bad inputs
RUN_SCAN_SHIFT = LAYOUT_EXE=$(LAYOUT_EXE) SIM_EXE=$(SIM_EXE) FLOW_HOME=$(FLOW_HOME) tools/scan/scan_shift.sh
RUN_SCAN_SHIFT_CASES = LAYOUT_EXE=$(LAYOUT_EXE) SIM_EXE=$(SIM_EXE) FLOW_HOME=$(FLOW_HOME) tools/scan/scan_shift_cases.sh

# four-state simulation of the RTL and the synthesized netlist from an unknown start, and its bad inputs
RUN_FOUR_STATE = SIM_EXE=$(SIM_EXE) FLOW_HOME=$(FLOW_HOME) tools/sim/four_state.sh
RUN_FOUR_STATE_CASES = SIM_EXE=$(SIM_EXE) tools/sim/four_state.sh --cases

# power-up reset from a random two-state start
RUN_RANDOM_START = SIM_EXE=$(SIM_EXE) tools/sim/reset_random_start.sh

# switching activity of a shift of every chain, for the shift-mode power, and its bad inputs
RUN_SHIFT_ACTIVITY = SIM_EXE=$(SIM_EXE) FLOW_HOME=$(FLOW_HOME) tools/scan/shift_activity.sh
RUN_SHIFT_ACTIVITY_CASES = SIM_EXE=$(SIM_EXE) FLOW_HOME=$(FLOW_HOME) tools/scan/shift_activity.sh --cases
