# Stage timing by corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(PARASITICS)
source [file join [file dirname [info script]] corner_report.tcl]
