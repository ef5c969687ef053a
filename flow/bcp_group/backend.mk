# Partition settings after placement

# The stages after placement set BACK_END, so that these settings never reach
# the floorplan, the placement or the views.
ifdef BACK_END
include $(PROJECT_DIR)/flow/backend_common.mk

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree, with room for skew on purpose. Bound to 30 ps, the tree clocked the
# memories with the registers, and their 50 ps of hold then took buffers.
CTS_MAX_SKEW = 45

# Repair after the tree and at global route. Hold inside the partition must keep
# at least 6.3 ps in the top's flat timing, and repaired to 5 ps it kept 6.2 ps
# there in run r13, so hold is repaired to 7 ps. The port paths take their wider
# margin from the partition's input delays.
export HOLD_SLACK_MARGIN = 7

# Keep the repair's padding of narrow hold ends at global route. Without it the
# memory inputs routed up to 2.7 ps short, and the routed ECO padded 1,137
# buffers back in, against 561 at global route.
GLOBAL_ROUTE_HOLD_PADDING = 1
endif
