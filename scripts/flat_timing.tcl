# Flat timing across the hierarchy

source [file join [file dirname [info script]] corner_sessions.tcl]
set check_name flat_timing

# Outside the timer, run one session per corner
if {[info commands report_checks] eq ""} {
    run_sessions $check_name [info script] {""} {SS FF}
}

set partitions {u_group0 u_group1 u_group2 u_group3 u_group4 u_group5 u_group6 u_group7}

# Check the inputs
set libraries $::env(LIBS_$corner)
set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set group_spef [string map [list CORNER $corner] $::env(GROUP_SPEF)]
set inputs [concat $::env(TOP_NETLIST) $::env(GROUP_NETLIST) $top_spef $group_spef $::env(SDC_FILE) $libraries]
if {![inputs_present $inputs]} {
    finish
}

# Read the cells and memories of this corner
foreach library $libraries {
    read_liberty $library
}

# Link the top with the partition's netlist in each instance
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![item [expr {![catch {link_design bcp_top} message]}] "top linked with the partition's netlist"]} {
    puts $message
    finish
}
set found [lmap instance $partitions { if {![llength [get_cells -quiet $instance]]} continue; set instance }]
if {![item [expr {[llength $found] == 8}] "[llength $found] partition instances"]} {
    finish
}

# Read the top's parasitics, then the partition's once per instance
set spef_failed [catch {read_spef $top_spef} message]
foreach instance $partitions {
    if {!$spef_failed} {
        set spef_failed [catch {read_spef -path $instance $group_spef} message]
    }
}
if {![item [expr {!$spef_failed}] "parasitics read for the top and the eight partitions"]} {
    puts $message
    finish
}

# Constrain with the top's SDC, on the built clock tree when there is one
set clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate the memories twice as much as the cells, since they have a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Count the loaded drivers without parasitics
set unannotated [unannotated_loads]
item [expr {![llength $unannotated]}] "every loaded net has parasitics\
    ([llength $unannotated] without[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : {}}])"

# Time setup at the slow corner and hold at the fast one
set check [expr {$corner eq "SS" ? "max" : "min"}]
set name [expr {$corner eq "SS" ? "setup" : "hold"}]
set boundary [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]

puts "flat_timing: $corner worst $name paths that cross a partition boundary"
report_checks -path_delay $check -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
set crossing [find_timing_paths -path_delay $check -through $boundary -group_path_count 1 -sort_by_slack]
set crossing_slack [expr {[llength $crossing] ? [get_property [lindex $crossing 0] slack] : "none"}]
item [expr {$crossing_slack ne "none" && $crossing_slack >= 0}] \
    "$name slack of paths that cross a partition boundary [expr {$crossing_slack eq "none" ? "not found" : [format "%.1f ps" $crossing_slack]}]"

puts "flat_timing: $corner worst $name paths of the whole design"
report_checks -path_delay $check -group_path_count 3 -digits 1
set worst [worst_slack -$check]
item [expr {$worst >= 0}] "$name slack of every path [format %.1f $worst] ps"
report_tns -$check -digits 1

finish
