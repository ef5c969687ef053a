# Clock tree completion and repair

# Return whether a clock net is reached from a port through buffers alone.
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Collect the leaf buffers of the ungated register tree
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
            if {[ungated $input]} {
                lassign [$inst getLocation] x y
                lappend leaves [list $x $y $inst]
            }
            break
        }
    }
}

# Give each memory a buffer of its own beside its clock pins, driven by the net
# that feeds the nearest leaf, so that it is clocked with the registers.
set memory_pins {}
foreach iterm $::memory_clock_pins {
    dict lappend memory_pins [$iterm getInst] $iterm
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
dict for {memory pins} $memory_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf x y inst
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the register tree for [$memory getName]"
    }
    set feed [[$best findITerm A] getNet]
    set names {}
    foreach iterm $pins {
        $iterm connect $feed
        lappend names [$memory getName]/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $names] \
        -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]] -buffer_name memory_clock -net_name memory_clock
    puts [format "cts: %s clocked beside %s, fed from %s" [$memory getName] [$best getName] [$feed getName]]
}

detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Balance each partition's registers against the strip's, then read the constraints
# again, since the port budgets count from the register nearest the mean, and the
# parasitics after them, since a load set after the parasitics is timed wrongly.
source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists ::env(PARTITION_LATENCY)]} {
    balance_partitions $::env(BALANCE_TOLERANCE) 1
    read_sdc $::env(TREE_SDC_FILE)
    estimate_parasitics -placement
    report_partition_balance
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] corner_report.tcl]
