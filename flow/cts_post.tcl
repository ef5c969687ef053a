# Clock tree completion and repair

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Delay the strip's tree behind its root where the strip comes early, then feed each
# partition's clock pin from the tree so that its registers sit at the strip's mean.
# Then read the constraints again, since the port budgets count from the register
# nearest the mean, and the parasitics after them, since a load set after the
# parasitics is timed wrongly.
source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists ::env(PARTITION_LATENCY)]} {
    if {[info exists ::env(STRIP_AIM)]} {
        delay_strip $::env(STRIP_AIM) $::env(STRIP_DELAY_CELL) 8
    }
    feed_partitions $::env(FEED_REACH) $::env(FEED_SPAN)
    read_sdc $::env(TREE_SDC_FILE)
    estimate_parasitics -placement
    report_partition_balance
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_report.tcl]
