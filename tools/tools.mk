# Tools of the flow

# Synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version | head -1)

# Placement and routing, which runs the flow's Tcl as OpenROAD does
LAYOUT = $(shell command -v laypnr)
LAYOUT_COMMAND = $(LAYOUT) -no_init -exit -threads $(NUM_CORES)
