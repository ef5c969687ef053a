# Partition constraints with one clock leaf net loaded far past its buffer

source constraints/bcp_group.sdc

# Load the last leaf net of the tree, which delays its registers against the rest
set leaves [lsort [lmap net [get_nets clknet_*] { get_full_name $net }]]
set_load 100 [get_nets [lindex $leaves end]]
