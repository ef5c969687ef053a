# Settings of both levels

export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7

# Synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl
