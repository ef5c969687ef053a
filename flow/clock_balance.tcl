# Clock arrival of the strip and the partitions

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

# Return the buffers that drive a partition's clock pin alone, nearest the pin first.
proc partition_clock_chain {pin} {
    set chain {}
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Take out the buffer nearest a partition's clock pin, an inserted one, or with
# bypass set, one of the tree's that drives the pin alone. Return whether there was one.
proc remove_partition_buffer {pin {bypass 0}} {
    set buffer [lindex [partition_clock_chain $pin] 0]
    if {$buffer eq "" || (!$bypass && ![string match partition_clock* [$buffer getName]])} {
        return 0
    }
    set input [[$buffer findITerm A] getNet]
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set output [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $input
    return 1
}

# Return the delay of the tree's buffer nearest a partition's clock pin at each corner,
# from its input to the pin
proc partition_buffer_delays {pin strips} {
    set buffer [lindex [partition_clock_chain $pin] 0]
    set delays {}
    if {$buffer ne ""} {
        set input [get_pins [$buffer getName]/A]
        dict for {corner strip} $strips {
            dict set delays $corner [expr {[clock_pin_arrival $pin $corner] - [clock_pin_arrival $input $corner]}]
        }
    }
    return $delays
}

# Return the larger of a partition's offsets at the corners, each against the strip's mean
# register at that corner, given as a dictionary of corner and mean
proc partition_cost {pin strips} {
    set cost 0
    dict for {corner strip} $strips {
        set cost [expr {max($cost, abs([partition_offset $pin $corner $strip]))}]
    }
    return $cost
}

# Bring each partition's registers to the strip's mean register at every corner.
# The tree builder places a partition's clock pin against its latest register, so a
# partition clocked early at the slow corner gets buffers ahead of its pin, and one late
# loses them. Then the buffers that drive the pin alone are resized, one at a time,
# while that lowers the larger of the slow and the fast offset. Wire delay does not scale between
# the corners as cell delay does, so a partition with a longer wire to its pin is later
# at the fast corner than at the slow one, and ends between the two. Return the
# instances that changed.
proc balance_partitions {tolerance estimate} {
    set strips {}
    foreach corner [sta::corners] {
        dict set strips [$corner name] [mean_clock_arrival clk [$corner name]]
    }
    set first [lindex [dict keys $strips] 0]
    set changed {}
    foreach pin [get_pins $::env(PARTITION_CLOCK_PINS)] {
        set name [get_full_name $pin]

        # Add buffers while the partition is early by more than half of the smallest one
        set added 0
        while {$added < 8 && [partition_offset $pin $first [dict get $strips $first]] < -8} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name partition_clock -net_name partition_clock
            if {$estimate} {
                estimate_parasitics -placement
            }
            incr added
        }

        # Take out a buffer ahead of the pin while the partition is late by more than a
        # third of one, which the routed clock wires can make it, and which resizing the
        # remaining buffers then closes from the other side
        set removed 0
        while {$removed < 2 && [partition_offset $pin $first [dict get $strips $first]] > 8 && [remove_partition_buffer $pin]} {
            if {$estimate} {
                estimate_parasitics -placement
            }
            incr removed
        }

        # Bypass the tree's buffer that drives a late pin alone, where the offsets less
        # that buffer's delay cost less. The delays are taken before the edit, since the
        # routed parasitics know nothing of the new connection.
        set bypassed 0
        if {$removed == 0 && [partition_offset $pin $first [dict get $strips $first]] > 8} {
            set delays [partition_buffer_delays $pin $strips]
            if {[dict size $delays]} {
                set cost [partition_cost $pin $strips]
                set trial 0
                dict for {corner strip} $strips {
                    set trial [expr {max($trial, abs([partition_offset $pin $corner $strip] - [dict get $delays $corner]))}]
                }
                if {$trial < $cost - 2 && [remove_partition_buffer $pin 1]} {
                    if {$estimate} {
                        estimate_parasitics -placement
                    }
                    set bypassed 1
                    lappend changed $name
                    puts [format "balance: %s bypassed its leaf buffer, cost %.1f ps expected %.1f ps" $name $cost $trial]
                }
            }
        }

        # Resize the pin's own buffers while the cost falls
        set cost [partition_cost $pin $strips]
        set improved 1
        while {$cost > $tolerance && $improved} {
            set improved 0
            foreach inst [partition_clock_chain $pin] {
                set original [[$inst getMaster] getName]
                set best $original
                foreach master $::balance_masters {
                    replace_cell [$inst getName] $master
                    set trial [partition_cost $pin $strips]
                    if {$trial < $cost - 0.5} {
                        set cost $trial
                        set best $master
                        set improved 1
                    }
                }
                replace_cell [$inst getName] $best
                if {$best ne $original} {
                    lappend changed [$inst getName]
                }
            }
        }
        set offsets [lmap {corner strip} $strips { format "%s %.1f ps" $corner [partition_offset $pin $corner $strip] }]
        puts "balance: $name $added buffers added, $removed taken out, registers after the strip's by [join $offsets {, }]"
    }
    return [lsort -unique $changed]
}

# Buffers for the partitions' clock pins, all of the tree's threshold voltage, so that
# a partition balanced at the slow corner stays balanced at the fast one
set ::balance_masters {}
foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} {
    lappend ::balance_masters BUF${size}_ASAP7_75t_L
}

if {[info exists ::env(PARTITION_LATENCY)] && [llength [get_pins -quiet $::env(PARTITION_CLOCK_PINS)]]} {
    if {[info commands mean_clock_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set ::clock_tree_built 1
    report_partition_balance
}
