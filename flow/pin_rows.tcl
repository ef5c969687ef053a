# Pin rows along the die edges

# Return the bits of a port in index order, or the port itself.
proc port_bits {base} {
    set block [ord::get_db_block]
    if {[$block findBTerm $base] ne "NULL"} {
        return [list $base]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first "$base\[" $name] == 0 && [scan [string range $name [string length $base] end] {[%d]} index] == 1} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spread pins evenly from one end of an edge segment to the other.
proc place_pin_row {names edge low high layer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set pitch [expr {($high - $low) / max($count, 1)}]
    set position [expr {$low + $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position [expr {[$die yMax] / double($units)}]] }
            west { set location [list 0 $position] }
            east { set location [list [expr {[$die xMax] / double($units)}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    puts [format "pins: %d on the %s edge from %.3f to %.3f um, pitch %.3f um" $count $edge $low $high $pitch]
}
