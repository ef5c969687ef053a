# Scan chain stitching by location

# SCAN_CHAINS lists each clock port with the chains its flops fill, such as "clk 0 1 2 3".
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band [expr {3.0 * $units}]

# Return the clock port that drives a net, through clock gates and buffers.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

# Remove the cells that only drove a net which lost its last load.
proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        puts "scan: removed [[$driver getMaster] getName] [$driver getName]"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}

# Return a net on an output pin, making one if the pin is open.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Sort scan flops by the clock port behind them
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}

# Fill the chains of each clock in turn
set plan $::env(SCAN_CHAINS)
set index 0
while {$index < [llength $plan]} {
    set clock [lindex $plan $index]
    set chains {}
    incr index
    while {$index < [llength $plan] && [string is integer [lindex $plan $index]]} {
        lappend chains [lindex $plan $index]
        incr index
    }
    if {![dict exists $flops $clock]} {
        error "scan: no flops on clock $clock"
    }

    # Split the clock's flops west to east into chains of equal length
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set count [llength $members]
    set share [expr {int(ceil($count / double([llength $chains])))}]
    foreach chain $chains {
        set part [lrange $members 0 [expr {$share - 1}]]
        set members [lrange $members $share end]

        # Walk out along the longer side in one half and back in the other, in bands,
        # so that the chain starts and ends at the same end
        set xs [lmap member $part { lindex $member 0 }]
        set ys [lmap member $part { lindex $member 1 }]
        set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set across_sorted [lsort -integer [expr {$tall ? $xs : $ys}]]
        set median [lindex $across_sorted [expr {[llength $across_sorted] / 2}]]
        set outward {}
        set back {}
        foreach member $part {
            lassign $member x y inst
            set along [expr {$tall ? $y : $x}]
            set across [expr {$tall ? $x : $y}]
            set step [expr {int($along / $band)}]
            if {$across < $median} {
                lappend outward [list $step [expr {$step % 2 ? -$across : $across}] $inst]
            } else {
                lappend back [list [expr {-$step}] [expr {$step % 2 ? $across : -$across}] $inst]
            }
        }
        set walk {}
        foreach half [list $outward $back] {
            lappend walk {*}[lmap member [lsort -integer -index 0 [lsort -integer -index 1 $half]] { lindex $member 2 }]
        }

        # Keep the flops behind one clock gate together, in the order of the walk, and take the
        # gates in the order the walk first meets them. Neighbours behind different gates are
        # clocked through different branches of the tree, and each such shift path needed hold buffers.
        set gates [dict create]
        foreach inst $walk {
            dict lappend gates [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat {*}[dict values $gates]]

        # Start at the end nearer the scan input pin
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        lassign [$scan_in getFirstPinLocation] ok pin_x pin_y
        lassign [[lindex $order 0] getLocation] first_x first_y
        lassign [[lindex $order end] getLocation] last_x last_y
        if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
            set order [lreverse $order]
        }

        # A chain never ends on a synchronizer's first stage, so move such flops to its start
        while {[string match *first_stage* [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }

        # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL"} {
            remove_dead_drivers $tied
        }
        puts "scan: chain $chain on $clock holds [llength $order] flops behind [dict size $gates] clock nets, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}
