# Layout tool options after placement

# Bound the tree's skew, to 30 ps unless the level sets CTS_MAX_SKEW, since the
# layout tool's tree builder otherwise trades skew against data-path slack.
CTS_MAX_SKEW ?= 30
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW) -apply_ndr root_only

# Repair hold at global route only where it misses, unless the level sets
# GLOBAL_ROUTE_HOLD_PADDING = 1
export PRE_GLOBAL_ROUTE_TCL = $(if $(filter 1,$(GLOBAL_ROUTE_HOLD_PADDING)),,$(PROJECT_DIR)/tools/hold_repair.tcl)
