# Placed timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc
estimate_parasitics -placement

# Report the worst paths of each group and the totals
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "timing: [sta::network_leaf_instance_count] instances, design area [format %.0f [rsz::design_area]] um2"
