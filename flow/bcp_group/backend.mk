# Partition settings after placement

# The stages after placement set BACK_END, so that these settings never reach
# the floorplan, the placement or the views.
ifdef BACK_END
include $(PROJECT_DIR)/flow/backend_common.mk

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree, with the memories on the register tree
export TREE_MEMORIES = fakeram_256x64 fakeregfile_128x64

# Repair after the tree and at global route
# The memories ask for 50 ps of hold at every corner, and the partition reads
# a few ps worse inside the top than alone, so hold is repaired to 15 ps.
export HOLD_SLACK_MARGIN = 15
endif
