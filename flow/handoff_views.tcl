# Hand-off views of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints of the built tree, which VIEW_SDC gives without the port drivers.
# A driver would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Time the extracted layout at this corner alone
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note the mean register latency, which the top's clock tree is balanced to
set latency [open $::env(VIEW_DIR)/$::env(DESIGN_NAME).latency a]
puts $latency "$::env(VIEW_NAME) [format %.1f [mean_clock_arrival clk]]"
close $latency

# Write the view of this corner, and the abstract once
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if {$::env(VIEW_NAME) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
puts "views: wrote the $::env(VIEW_NAME) view of $::env(DESIGN_NAME)"
