# Constraints of one mode on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Resolve the mode's constraints on the final tree, so that the written copy
# names the register that the port budgets count from
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_OUT)
puts "views: wrote the $::env(MODE_NAME) constraints of $::env(DESIGN_NAME)"
