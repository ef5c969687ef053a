# Timing by corner

# Report setup and hold at each corner, with the tree's skew and latency, once
# the parasitics are set
foreach corner [sta::corners] {
    set name [$corner name]
    puts "report: corner $name"
    report_checks -path_delay max -corner $name -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $name -group_path_count 3 -digits 1
    report_checks -path_delay min_max -corner $name -group_path_count 1 -format end -digits 1
    report_clock_skew -corner $name -digits 1
    report_clock_skew -hold -corner $name -digits 1
    report_clock_latency -corner $name -digits 1
}

# Compare the strip's clock with the partitions', and sum up
source [file join [file dirname [info script]] clock_balance.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report: [sta::network_leaf_instance_count] instances, design area [format %.0f [rsz::design_area]] um2"
