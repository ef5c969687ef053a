# Port-group partition

export DESIGN_NAME = bcp_group
include $(PROJECT_DIR)/flow/common.mk

# Synthesis
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
export DIE_AREA = 0 0 162 186.3
export CORE_AREA = 1.08 1.08 160.92 185.22
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = clk 0 1 2 3

# Each MAC data input reaches about twelve registers and may arrive 30 ps before
# the clock, and hold repair otherwise buffers each register on its own.
export PORT_DELAY_PORTS = mac_rx_data*
export PORT_DELAY_STAGES = 2
include $(PROJECT_DIR)/flow/bcp_group/backend.mk
