# Clock arrival of the strip and the partitions

# Return a clock pin's rising arrival at a corner, midway between early and late.
proc clock_pin_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "balance: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Report, at each corner, the mean latency of the top's own registers against the
# partitions' registers: each clock pin's arrival plus the partition's mean latency,
# which PARTITION_LATENCY gives by corner, such as "slow 226.8 fast 143.4".
if {[info exists ::env(PARTITION_LATENCY)] && [llength [get_pins -quiet $::env(PARTITION_CLOCK_PINS)]]} {
    if {[info commands mean_clock_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set ::clock_tree_built 1
    foreach corner [sta::corners] {
        set name [$corner name]
        set strip [mean_clock_arrival clk $name]
        set pins [lmap pin [get_pins $::env(PARTITION_CLOCK_PINS)] { clock_pin_arrival $pin $name }]
        set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
        set inside [dict get $::env(PARTITION_LATENCY) $name]
        puts [format "balance: %s strip registers at %.1f ps, partition pins at %.1f ps (%.1f to %.1f), partition registers at %.1f ps, strip later by %.1f ps" \
            $name $strip $pin_mean [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [expr {$pin_mean + $inside}] [expr {$strip - $pin_mean - $inside}]]
    }
}
