# Partition timing view and abstract

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without the port drivers, which would be counted into every arc of the view
set view_sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).sdc
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the view of this corner, and the abstract once
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if {$::env(VIEW_NAME) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
puts "views: wrote the $::env(VIEW_NAME) view of $::env(DESIGN_NAME)"
