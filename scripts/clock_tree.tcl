# Clock insertion delay and skew

source [file join [file dirname [info script]] corner_sessions.tcl]
set check_name clock_tree

# Outside the timer, run one session per level and corner
if {[info commands report_checks] eq ""} {
    run_sessions $check_name [info script] $::env(CLOCK_LEVELS) {SS FF}
}

set view $::env(GROUP_VIEW_$corner)
set skew_limit $::env(SKEW_LIMIT)
set latency_limit $::env(LATENCY_LIMIT)
set balance_limit $::env(BALANCE_LIMIT_$corner)

# Return the mean register latency of the partition at a corner, as pairs of clock
# slew and latency, from the table that its hand-off writes beside its timing views
proc view_latency {path corner} {
    if {[catch {open $path} source]} {
        return {}
    }
    set entries [read $source]
    close $source
    if {[catch {dict get $entries $corner} table]} {
        return {}
    }
    return $table
}

# Return the table's latency at a clock slew, interpolated between its points
proc latency_at {table slew} {
    set points [lmap {s latency} $table { list $s $latency }]
    lassign [lindex $points 0] low_slew low_latency
    foreach point [lrange $points 1 end] {
        lassign $point high_slew high_latency
        if {$slew <= $high_slew} {
            break
        }
        lassign $point low_slew low_latency
    }
    if {$slew <= $low_slew || $high_slew == $low_slew} {
        return $low_latency
    }
    return [expr {$low_latency + (min($slew, $high_slew) - $low_slew) * ($high_latency - $low_latency) / ($high_slew - $low_slew)}]
}

# Check the inputs
set libraries $::env(LIBS_$corner)
set database $::env(ODB_$level)
set constraints $::env(SDC_$level)
set parasitics [string map [list CORNER $corner] $::env(SPEF_$level)]
set inputs [concat $database $constraints $libraries $view]
if {$parasitics ne ""} {
    lappend inputs $parasitics
}
if {![inputs_present $inputs]} {
    finish
}

# Read the corner's views, the layout and its parasitics
foreach library $libraries {
    read_liberty $library
}
if {$level eq "bcp_top"} {
    read_liberty $view
}
read_db $database
set clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(PARASITICS)
}

# Sort the clock pins of the core clock into registers, memories and partitions
set groups [dict create registers {} memories {} partitions {}]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    if {[string match fake* $cell]} {
        dict lappend groups memories $pin
    } elseif {$cell eq "bcp_group"} {
        dict lappend groups partitions $pin
    } else {
        dict lappend groups registers $pin
    }
}
if {$level eq "bcp_top"} {
    dict set groups partitions [get_pins -quiet u_group*/clk]
}

# Give each group's insertion delay, midway between the early and the late arrival
set means {}
set arrivals {}
foreach group {registers memories partitions} {
    set delays {}
    set pins {}
    foreach pin [dict get $groups $group] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        lappend delays [expr {($early + $late) / 2.0}]
        lappend pins $pin
    }
    set count [llength [dict get $groups $group]]
    set expected [expr {$group eq "registers" || $group eq [dict get {bcp_group memories bcp_top partitions} $level]}]
    if {!$count} {
        if {$expected} {
            item 0 "$group: no clock pin on clk"
        }
        continue
    }
    if {![item [expr {[llength $delays] == $count}] "$group: [llength $delays] of $count clock pins reached by clk"]} {
        continue
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
    dict set means $group $mean
    dict set arrivals $group [lmap pin $pins delay $delays { list [get_full_name $pin] $delay }]
    puts [format "%s: %s %s insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps, %d pins" \
        $check_name $session $group $low $mean $high [expr {$high - $low}] $count]
    if {$group ne "partitions"} {
        item [expr {$high - $low <= $skew_limit}] \
            [format "%s skew %.1f ps within %.1f ps" $group [expr {$high - $low}] $skew_limit]
    }
}

# Compare the partition's latency with the one its timing view gives the top
set table [view_latency $::env(GROUP_LATENCY) [dict get {SS slow FF fast} $corner]]
if {![item [expr {[llength $table] >= 4}] "clock latency table read from [file tail $::env(GROUP_LATENCY)]"]} {
    finish
}
if {$level eq "bcp_group" && [dict exists $means registers]} {
    set port [get_ports clk]
    set port_arrival [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2.0}]
    set mean [expr {[dict get $means registers] - $port_arrival}]
    set slew [get_property $port slew_max_rise]
    set assumed [latency_at $table $slew]
    item [expr {abs($mean - $assumed) <= $latency_limit}] [format "mean register latency from the clock port %.1f ps\
        within %.1f ps of the hand-off's %.1f ps at %.1f ps of slew" $mean $latency_limit $assumed $slew]
}

# Check each partition's registers against the mean arrival of the top's own
if {$level eq "bcp_top" && [dict exists $means registers] && [dict exists $arrivals partitions]} {
    set mean [dict get $means registers]
    foreach entry [dict get $arrivals partitions] {
        lassign $entry name delay
        set slew [get_property [get_pins $name] slew_max_rise]
        set assumed [latency_at $table $slew]
        set total [expr {$delay + $assumed}]
        item [expr {abs($total - $mean) <= $balance_limit}] [format "%s registers at %.1f ps (pin %.1f + partition\
            %.1f at %.1f ps of slew), within %.1f ps of the top's mean %.1f ps" [file dirname $name] $total $delay \
            $assumed $slew $balance_limit $mean]
    }
}

finish
