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

# Write the view of this corner, and the abstract once
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
write_timing_model $view
if {$::env(VIEW_NAME) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# Measure the mean register latency at each clock slew of the view's latency table.
# The view gives the earliest and the latest register, which the top's tree builder
# balances against, and the top's clock balance brings the mean to the strip's.
set source [open $view]
set text [read $source]
close $source
set clock_pin [string first {pin("clk")} $text]
if {$clock_pin < 0 || ![regexp -start $clock_pin {min_clock_tree_path;\s*cell_rise\((\w+)\)} $text -> template]
    || ![regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
    error "views: no clock latency table in $view"
}
set means {}
foreach slew [split $slews ,] {
    set_input_transition $slew [get_ports clk]
    lappend means $slew [format %.2f [mean_clock_arrival clk]]
}
puts "views: mean register latency by clock slew $means"

# Note the latency table, which the top's clock balance reads
set latency [open $::env(VIEW_DIR)/$::env(DESIGN_NAME).latency a]
puts $latency "$::env(VIEW_NAME) {$means}"
close $latency
puts "views: wrote the $::env(VIEW_NAME) view of $::env(DESIGN_NAME)"
