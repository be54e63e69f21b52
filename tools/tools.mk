# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>/dev/null)

# LAYOUT
# The ORFS flow runs on laypnr and takes the synthesis netlist as it is.
PNR_EXE ?= $(shell command -v laypnr)
PNR_VERSION = $(shell $(PNR_EXE) -version 2>/dev/null)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr
flow_netlist_vars = SYNTH_NETLIST_FILES=$(1)

# PROGRAMS THE FLOW CALLS
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# FLAT TIMING
# laypnr's timer reads the flat cluster in a fraction of sta's time.
FLAT_TIMER = $(PNR_EXE) -no_init -no_splash -exit
