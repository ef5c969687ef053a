# Partition clock feed

# Return a clock pin's rising arrival at a corner, midway between early and late.
proc clock_pin_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "balance: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Return the partition's mean register latency at a corner for the slew at its clock
# pin, from PARTITION_LATENCY, which gives by corner the mean at each slew of the
# view's latency table, such as "slow {0 246.9 5 248.3 ...} fast {...}".
proc partition_latency {pin corner} {
    set table [dict get $::env(PARTITION_LATENCY) $corner]
    set slew [get_property $pin slew_max_rise]
    set points [lsort -real -index 0 [lmap {s latency} $table { list $s $latency }]]
    lassign [lindex $points 0] low_slew low_latency
    if {$slew <= $low_slew} {
        return $low_latency
    }
    foreach point [lrange $points 1 end] {
        lassign $point high_slew high_latency
        if {$slew <= $high_slew} {
            return [expr {$low_latency + ($slew - $low_slew) * ($high_latency - $low_latency) / ($high_slew - $low_slew)}]
        }
        lassign $point low_slew low_latency
    }
    return $low_latency
}

# Return how much later a partition's registers are clocked than the strip's mean register.
proc partition_offset {pin corner strip} {
    return [expr {[clock_pin_arrival $pin $corner] + [partition_latency $pin $corner] - $strip}]
}

# Return the strip's mean register arrival by corner.
proc strip_means {} {
    set strips {}
    foreach corner [sta::corners] {
        dict set strips [$corner name] [mean_clock_arrival clk [$corner name]]
    }
    return $strips
}

# Return the cost of a partition's offsets, given by corner: the larger of the slow
# offset and two thirds of the fast one, since the fast corner allows half as much
# again (Specification, clock distribution). Each offset counts from the aim that
# FEED_AIM gives by corner, such as "slow 6 fast 6": the flow's extraction times the
# strip's long trunk wires faster than the sign-off extraction does, and the feeds,
# whose delay lies mostly in cells, by less, so the partitions are aimed that much
# after the strip's mean on the flow's parasitics.
proc offset_cost {offsets} {
    set cost 0
    dict for {corner offset} $offsets {
        set weight [expr {$corner eq "fast" ? 2.0 / 3.0 : 1.0}]
        set aim [expr {[info exists ::env(FEED_AIM)] ? [dict get $::env(FEED_AIM) $corner] : 0.0}]
        set cost [expr {max($cost, abs($offset - $aim) * $weight)}]
    }
    return $cost
}

proc partition_cost {pin strips} {
    return [offset_cost [dict map {corner strip} $strips { partition_offset $pin $corner $strip }]]
}

# Report, at each corner, the mean latency of the top's own registers against each
# partition's registers.
proc report_partition_balance {} {
    foreach corner [sta::corners] {
        set name [$corner name]
        set strip [mean_clock_arrival clk $name]
        set offsets [lmap pin [get_pins $::env(PARTITION_CLOCK_PINS)] { partition_offset $pin $name $strip }]
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        puts [format "balance: %s strip registers at %.1f ps, partition registers later by %.1f ps (%.1f to %.1f)" \
            $name $strip $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

# Return the output of a net's driver
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the feed buffers ahead of a partition's clock pin, the pin's own first
proc feed_chain {pin} {
    set chain {}
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {[set driver [net_driver $net]] ne "" && [string match partition_clock* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

# Mark a chain's nets as clock nets, so that they are estimated and routed as the tree's
proc mark_chain {chain} {
    foreach buffer $chain {
        [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
}

# Return the input that the tap drives: the chain's last buffer, or the pin itself
proc chain_input {pin chain} {
    if {[llength $chain]} {
        return [[lindex $chain end] findITerm A]
    }
    return [[ord::get_db_block] findITerm [get_full_name $pin]]
}

# Return the net that feeds a chain
proc chain_tap {pin chain} {
    return [[chain_input $pin $chain] getNet]
}

# Take out the tree's buffers left driving nothing after a feed moved to another tap
proc prune_branch {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set buffer [[net_driver $net] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return
        }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# Return the tree's nets that can feed a partition pin: those of the core clock's
# buffers within reach of the pin, with the arrival at each buffer's output by corner
proc feed_taps {pin reach} {
    set block [ord::get_db_block]
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
    set taps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match partition_clock* $name]
            || [string match strip_delay* $name] || $name in $::strip_root} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match *reg_clk* [$net getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) > $reach * [$block getDbUnitsPerMicron]} {
            continue
        }
        set arrivals {}
        foreach corner [sta::corners] {
            dict set arrivals [$corner name] [clock_pin_arrival [get_pins $name/Y] [$corner name]]
        }
        lappend taps [list $net $arrivals [$inst getLocation]]
    }
    return $taps
}

# Connect a chain to a net of the tree, and place its buffers along the way from the
# net's driver to the pin, each at the given fraction of the way, the pin's own first.
# They stand two rows below the partition, where the strip's top rows run.
proc connect_tap {pin chain net origin fractions} {
    set input [chain_input $pin $chain]
    $input disconnect
    $input connect $net
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign $origin origin_x origin_y
    foreach buffer $chain fraction $fractions {
        set master [$buffer getMaster]
        set x [expr {round($origin_x + $fraction * ($pin_x - $origin_x) - [$master getWidth] / 2)}]
        set y [expr {[[[$iterm getInst] getBBox] yMin] - [$master getHeight] * 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# Size a chain's buffers one at a time, twice over, each to the master of the given list
# that lowers its partition's cost most. Return the lowest cost, with the masters in
# chain order.
proc best_masters {pin chain strips masters} {
    set cost [partition_cost $pin $strips]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach buffer $chain {
            set best [[$buffer getMaster] getName]
            foreach master $masters {
                replace_cell [$buffer getName] $master
                set trial [partition_cost $pin $strips]
                if {$trial < $cost} {
                    set cost $trial
                    set best $master
                }
            }
            replace_cell [$buffer getName] $best
        }
    }
    return [list $cost [lmap buffer $chain { [$buffer getMaster] getName }]]
}

# Give a partition's feed the given number of buffers
proc set_stages {pin stages} {
    set chain [feed_chain $pin]
    while {[llength $chain] < $stages} {
        if {[llength $chain]} {
            set first [lindex $chain end]
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [$first getName]/A] \
                -buffer_name partition_clock_tap -net_name partition_clock_tap
        } else {
            set first [[[ord::get_db_block] findITerm [get_full_name $pin]] getInst]
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -buffer_name partition_clock \
                -net_name partition_clock
        }
        set chain [feed_chain $pin]
        lassign [$first getLocation] x y
        [lindex $chain end] setLocation $x $y
        [lindex $chain end] setPlacementStatus PLACED
        mark_chain $chain
    }
    while {[llength $chain] > $stages} {
        set first [lindex $chain end]
        set tap [[$first findITerm A] getNet]
        set output [[$first findITerm Y] getNet]
        set next [chain_input $pin [lrange $chain 0 end-1]]
        $next disconnect
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        $next connect $tap
        set chain [feed_chain $pin]
    }
    return $chain
}

# Return the shapes of feed to try, each a number of buffers and the fraction of the way
# from the tap to the pin at which each stands, the pin's own first: one buffer below the
# pin, or two to ten buffers evenly spaced. Every feed ends in a buffer below
# the pin, so that no pin hangs at the end of a leaf net's wire, whose routed delay the
# estimate before routing misses, and a feed from a tap far along the strip runs in cells.
proc feed_shapes {} {
    set shapes {1 {1.0}}
    foreach stages {2 3 4 5 6 8 10} {
        lappend shapes $stages [lmap step [lsort -integer -decreasing [lmap i [lrepeat $stages 0] { incr k }]] {
            expr {double($step) / $stages}
        }]
        unset k
    }
    return $shapes
}

# Move each feed to the net of the tree, the number of buffers and their sizes that
# bring its partition nearest the strip's mean register at both corners. The buffers
# stand along the way from the net's driver to the pin so that no stretch of wire is
# longer than the given span, since the estimate before routing reads a long wire
# short, and so that the feed's delay lies in cells, which scale between the corners
# as the strip's tree does, rather than in wire, which does not. For each number of
# buffers, the six nets are tried whose drivers' outputs arrive nearest 5 ps plus
# 25 ps a buffer ahead of the pin.
proc choose_taps {reach span masters pins} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin $pins {
        set strips [strip_means]
        set target [expr {[dict get $strips slow] - [partition_latency $pin slow]}]
        lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
        set chain [feed_chain $pin]
        set present [chain_tap $pin $chain]
        set origin [[[net_driver $present] getInst] getLocation]
        set best [list [partition_cost $pin $strips] $present $origin [llength $chain] \
            [lrepeat [llength $chain] 1.0] [lmap buffer $chain { [$buffer getMaster] getName }]]
        set taps [feed_taps $pin $reach]
        foreach {stages fractions} [feed_shapes] {
            set chain [set_stages $pin $stages]
            set longest [tcl::mathfunc::max {*}[lmap high [concat 1.0 $fractions] low [concat $fractions 0.0] {
                expr {$high - $low}
            }]]
            set ranked {}
            foreach tap $taps {
                lassign $tap net arrivals origin
                lassign $origin x y
                set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
                set early [expr {$target - [dict get $arrivals slow]}]
                if {$early > -5 && $length * $longest <= $span} {
                    lappend ranked [list [expr {abs($early - 5 - 25 * $stages)}] $tap]
                }
            }
            foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
                lassign [lindex $entry 1] net arrivals origin
                connect_tap $pin $chain $net $origin $fractions
                estimate_parasitics -placement
                lassign [best_masters $pin $chain $strips $masters] cost choice
                if {$cost < [lindex $best 0] - 0.3} {
                    set best [list $cost $net $origin $stages $fractions $choice]
                }
            }
        }
        lassign $best cost net origin stages fractions choice
        set chain [set_stages $pin $stages]
        connect_tap $pin $chain $net $origin $fractions
        foreach buffer $chain master $choice {
            replace_cell [$buffer getName] $master
        }
        if {$net ne $present} {
            prune_branch $present
        }
        estimate_parasitics -placement
        set offsets [dict map {corner strip} $strips { format %.1f [partition_offset $pin $corner $strip] }]
        puts "balance: [get_full_name $pin] fed from [$net getName] by $choice at\
            [lmap fraction $fractions { format %.2f $fraction }] of the way, registers after the strip's by $offsets ps"
    }
}

# Resize each feed's buffers while that lowers its partition's cost
proc size_feeds {masters} {
    set strips [strip_means]
    set changed {}
    foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
        set chain [feed_chain $pin]
        set originals [lmap buffer $chain { [$buffer getMaster] getName }]
        lassign [best_masters $pin $chain $strips $masters] cost choice
        foreach buffer $chain master $choice original $originals {
            if {$master ne $original} {
                lappend changed [$buffer getName]
            }
        }
        set offsets [dict map {corner strip} $strips { format %.1f [partition_offset $pin $corner $strip] }]
        puts "balance: [get_full_name $pin] feed $choice, registers after the strip's by $offsets ps"
    }
    return $changed
}

# Delay the strip's tree behind its root by a ladder of the given buffers, until the
# strip's mean register at the slow corner comes no earlier than the given aim. The
# tree builder gives the strip a varying number of levels from build to build, and with
# the strip's mean early the feeds of the end partitions, at most 700 um from their
# taps, cannot come early enough. A second ladder of as many buffers from the root
# gives the feeds taps a rung of about one buffer's delay apart, so that a long feed
# can start ahead of the strip's tree, and the feeds never load the strip's ladder.
proc delay_strip {aim master limit} {
    set block [ord::get_db_block]
    set port [[$block findBTerm $::env(STRIP_CLOCK)] getNet]
    set root [[lindex [$port getITerms] 0] getInst]
    set net [[$root findITerm Y] getNet]
    set load [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    lassign [$root getLocation] x y
    set strip [mean_clock_arrival $::env(STRIP_CLOCK) slow]
    set rungs 0
    while {$strip < $aim && $rungs < $limit} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -buffer_name strip_delay \
            -net_name strip_delay
        $net setSigType CLOCK
        set net [$load getNet]
        $net setSigType CLOCK
        set buffer [[net_driver $net] getInst]
        incr rungs
        $buffer setLocation [expr {$x + $rungs * [[$buffer getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set strip [mean_clock_arrival $::env(STRIP_CLOCK) slow]
    }
    puts [format "balance: %d buffers behind the root %s, strip registers at %.1f ps at the slow corner, aim %.1f ps" \
        $rungs [$root getName] $strip $aim]

    # Build the feeds' ladder from the root's net, which is then no tap either
    set tap [[$root findITerm Y] getNet]
    set cell [[ord::get_db] findMaster $master]
    for {set rung 1} {$rung <= $rungs} {incr rung} {
        set buffer [odb::dbInst_create $block $cell feed_ladder_$rung]
        set output [odb::dbNet_create $block feed_tap_$rung]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - $rung * [$cell getWidth]}] $y
        $buffer setPlacementStatus PLACED
        set tap $output
    }
    if {$rungs} {
        set ::strip_root [list [$root getName]]
    }
    estimate_parasitics -placement
}

# Take out the buffers of the feeds' ladder that feed nothing
proc prune_ladder {} {
    set block [ord::get_db_block]
    for {set rung 8} {$rung > 0} {incr rung -1} {
        set net [$block findNet feed_tap_$rung]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            prune_branch $net
            return
        }
    }
}

# Give each partition's clock pin a feed of its own from the tap of the tree that
# balances the partition against the strip: one to ten buffers of chosen sizes, the
# last right below the pin, so that the pin's slew stays within the view's latency
# table and the routed pin wire adds nothing that the estimate missed.
proc feed_partitions {reach span} {
    set block [ord::get_db_block]
    foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
        if {[llength [feed_chain $pin]]} {
            continue
        }
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -buffer_name partition_clock -net_name partition_clock
        set buffer [lindex [feed_chain $pin] 0]
        set partition [[$block findITerm [get_full_name $pin]] getInst]
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
        set y [expr {[[$partition getBBox] yMin] - [[$buffer getMaster] getHeight] * 2}]
        $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        mark_chain [list $buffer]
    }
    estimate_parasitics -placement
    choose_taps $reach $span $::feed_masters [get_pins $::env(PARTITION_CLOCK_PINS)]
    prune_ladder
    estimate_parasitics -placement

    # Size every feed again against the strip with all feeds in place, since a feed
    # chosen later may load the net of one chosen earlier
    size_feeds $::feed_masters
    estimate_parasitics -placement

    # Choose the tap again for a feed that sizing leaves more than 5 ps from the
    # aim, half the clock-tree check's limit at the slow corner, since routing has
    # moved a feed by up to 9 ps and sizing after routing brings one back by about 7.
    # A feed whose tap the later feeds made late cannot come early enough by sizing.
    set strips [strip_means]
    set astray {}
    foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
        if {[partition_cost $pin $strips] > 5.0} {
            lappend astray $pin
        }
    }
    if {[llength $astray]} {
        choose_taps $reach $span $::feed_masters $astray
        prune_ladder
        estimate_parasitics -placement
        size_feeds $::feed_masters
        estimate_parasitics -placement
    }
}

# Trim the threshold voltage of each feed buffer, which keeps its footprint and pins
# and so needs no new routing, on the routed layout's extraction
proc trim_feeds {} {
    set strips [strip_means]
    set changed {}
    foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
        set cost [partition_cost $pin $strips]
        foreach buffer [feed_chain $pin] {
            set original [[$buffer getMaster] getName]
            set best $original
            foreach flavor {L R SL} {
                set master [regsub {_ASAP7_75t_(L|R|SL)$} $original _ASAP7_75t_$flavor]
                replace_cell [$buffer getName] $master
                set trial [partition_cost $pin $strips]
                if {$trial < $cost - 0.3} {
                    set cost $trial
                    set best $master
                }
            }
            replace_cell [$buffer getName] $best
            if {$best ne $original} {
                lappend changed [$buffer getName]
            }
        }
        set offsets [dict map {corner strip} $strips { format %.1f [partition_offset $pin $corner $strip] }]
        puts "trim: [get_full_name $pin] feed [lmap buffer [feed_chain $pin] { [$buffer getMaster] getName }],\
            registers after the strip's by $offsets ps"
    }
    return $changed
}

# The root buffer of the strip's tree, once a ladder delays the strip behind it
set ::strip_root {}

# Feed buffers, all of the tree's threshold voltage until the final trim: a short list
# to choose chains from, and every size for the resizing after routing
set ::feed_masters {}
foreach size {x4 x6f x8 x12f x16f x24} {
    lappend ::feed_masters BUF${size}_ASAP7_75t_L
}
set ::balance_masters {}
foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {
    lappend ::balance_masters BUF${size}_ASAP7_75t_L
}

if {[info exists ::env(PARTITION_LATENCY)] && [llength [get_pins -quiet $::env(PARTITION_CLOCK_PINS)]]} {
    if {[info commands mean_clock_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set ::clock_tree_built 1
    report_partition_balance
}
