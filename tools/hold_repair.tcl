# Repair at global route

# Repair setup alone at global route, and leave hold to the repair after the tree
# and to the ECO, which judges it on the routed layout's extraction. Global route's
# parasitics read the strip's clock tree late: in the builds with the strip's
# ladder (run r15) the strip's mean register sat at 634.0 ps at SS at global route,
# 599.0 ps after the tree and 578.1 ps on the routed layout. laypnr's repair_timing
# with -hold_missed_only then took 5,013 hold buffers at the top's global route
# (825 before the ladder), and the partitions' outputs ended with up to 88 ps (MAC
# outputs) and 167 ps (switch-core outputs) of hold buffers, more than their port
# budgets allow. By default, without -hold_missed_only, it had once taken 7,386
# where 771 ends missed.
if {[info commands repair_timing_stock] eq ""} {
    rename repair_timing_helper repair_timing_stock
    proc repair_timing_helper {args} {
        repair_timing_stock {*}$args -setup
    }
}
