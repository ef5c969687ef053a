# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Note every cell's place and status, and every net's pins, before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Registers by their RTL name, which synthesis keeps ahead of the '$', without the
# escapes of the database's names
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$_} $name]
    if {$cut > 0 && [[$inst getMaster] isSequential]} {
        dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

# Helpers of the edit scripts, which fail on any name that matches nothing
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}
proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}
proc eco_register_outputs {names} {
    set nets {}
    foreach name $names {
        if {![dict exists $::registers $name]} {
            error "eco: no register $name"
        }
        set register [dict get $::registers $name]
        lappend nets [eco_pin_net $register QN]
    }
    return $nets
}

# Make a cell with its inputs on the given nets and its output on a new net, and
# place it at the mean of the cells that drive those nets
set added {}
proc eco_cell {master_name name inputs} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
                set location [[$iterm getInst] getLocation]
                incr sum_x [lindex $location 0]
                incr sum_y [lindex $location 1]
                incr count
            }
        }
    }
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $output
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    puts "eco: added $name ($master_name)"
    return $output
}
proc eco_reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco: [$inst getName]/$pin moved from [$old getName] to [$net getName]"
}

# Take the fill out, hold every start cell in place, and make the edits
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $added] cells added"

# Pull each new cell toward its loads too, then legalize the new cells alone
foreach inst $added {
    set output [[$inst findITerm Y] getNet]
    set location [$inst getLocation]
    set sum_x [lindex $location 0]
    set sum_y [lindex $location 1]
    set count 1
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [[$iterm getInst] getLocation]
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
            incr count
        }
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [lindex [dict get $start_status $name] 0]
    }
}
check_placement -verbose

# Destroy the wires of every net whose pins changed, and route those nets again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Count what moved, changed or went, against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        lassign [dict get $start_status $name] status location master
        if {$location ne [$inst getLocation]} {
            incr moved
        }
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
}
puts "eco: $moved start cells moved, $resized resized"

# Fill the rows again and time the layout on its extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
