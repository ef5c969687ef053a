# Settings of both levels after placement

# Clock tree, with the port budgets counted from it before repair
export TREE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Repair after the tree and at global route
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Antennas at global and detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export DETAILED_ROUTE_END_ITERATION = 64

# Final timing by corner, and a stream that takes the memories' empty cells
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_corners.tcl
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_DIR)/tools/layout_backend.mk
