# Buffer-credit pool top

export DESIGN_NAME = bcp_top
include $(PROJECT_DIR)/flow/common.mk

# Synthesis, with the partition's routed abstract
export ADDITIONAL_LEFS = $(BUILD_DIR)/bcp_group/handoff/bcp_group.lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/bcp_group/handoff/bcp_group_slow.lib

# Floorplan
export DIE_AREA = 0 0 1390 231.12
export CORE_AREA = 1.08 1.08 1388.92 230.04
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk 32 33 34 35 reg_clk 36

# Each bus register at a partition pin moved under its pin before the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/bcp_top/bus_place.tcl
include $(PROJECT_DIR)/flow/bcp_top/backend.mk
