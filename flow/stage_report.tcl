# Stage timing by corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
set_propagated_clock [all_clocks]

# Count the port budgets from this stage's tree
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -$::env(PARASITICS)
source [file join [file dirname [info script]] corner_report.tcl]
