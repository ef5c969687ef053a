# Setup repair after detailed placement

# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
