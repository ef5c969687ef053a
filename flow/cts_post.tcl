# Clock tree completion and repair

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Delay each partition's clock pin until its registers are clocked with the strip's at
# the first corner. The tree builder balances the strip against a partition's latest
# register, which is clocked 40 to 80 ps after the partition's mean.
source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists ::env(PARTITION_LATENCY)]} {
    set corner [[lindex [sta::corners] 0] name]
    set strip [mean_clock_arrival clk $corner]
    set inside [dict get $::env(PARTITION_LATENCY) $corner]
    foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
        set added 0
        while {$added < 8 && $strip - [clock_pin_arrival $pin $corner] - $inside > 10} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name partition_clock -net_name partition_clock
            estimate_parasitics -placement
            incr added
        }
        puts [format "cts: %d buffers ahead of %s, its registers %.1f ps before the strip's" $added [get_full_name $pin] \
            [expr {$strip - [clock_pin_arrival $pin $corner] - $inside}]]
    }
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_report.tcl]
