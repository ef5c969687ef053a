# Hold repair at global route

# Repair only the ends that miss the hold margin. By default laypnr's repair_timing
# also pads ends that meet it narrowly: at the top's global route that took 7,386
# buffers where 771 ends missed, and 803 without the padding.
if {[info commands repair_timing_stock] eq ""} {
    rename repair_timing_helper repair_timing_stock
    proc repair_timing_helper {args} {
        repair_timing_stock {*}$args -hold_missed_only
    }
}
