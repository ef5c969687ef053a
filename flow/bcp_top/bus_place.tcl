# Bus stages under their partitions

# Global placement leaves a register between a far source and a partition pin
# anywhere along the strip, since its wire is as long wherever it stands. The
# partition's budget counts only the wire after the register, so each register
# that drives or samples a partition pin is moved under that pin, with the
# single cells between them, before the scan chains are stitched by location.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Return the inputs and outputs of a cell that carry signals
proc bus_place_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend terms $iterm
        }
    }
    return $terms
}

# Follow a register's output through buffers and inverters to a partition pin
proc bus_place_forward {net partition depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $partition} {
            return [list $iterm {}]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            continue
        }
        set outputs [bus_place_terms $inst output]
        if {[llength [bus_place_terms $inst input]] != 1 || [llength $outputs] != 1} {
            continue
        }
        set found [bus_place_forward [[lindex $outputs 0] getNet] $partition [expr {$depth - 1}]]
        if {[llength $found]} {
            return [list [lindex $found 0] [concat $inst [lindex $found 1]]]
        }
    }
    return {}
}

# Follow a register's data input back through cells that feed only it to a partition pin
proc bus_place_backward {net partition depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        return {}
    }
    set inst [[lindex $drivers 0] getInst]
    if {$inst eq $partition} {
        return [list [lindex $drivers 0] {}]
    }
    if {$depth == 0 || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [llength [$net getITerms]] != 2} {
        return {}
    }
    foreach input [bus_place_terms $inst input] {
        set found [bus_place_backward [$input getNet] $partition [expr {$depth - 1}]]
        if {[llength $found]} {
            return [list [lindex $found 0] [concat $inst [lindex $found 1]]]
        }
    }
    return {}
}

# Move each group's partition-facing registers under their pins
for {set group 0} {$group < 8} {incr group} {
    set partition [$block findInst u_group$group]
    set outline [$partition getBBox]
    set left [expr {[$outline xMin] + 2 * $units}]
    set right [expr {[$outline xMax] - 2 * $units}]
    set registers 0
    set cells 0
    foreach inst [$block getInsts] {
        if {![string match "u_bus$group.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set found {}
        foreach output [bus_place_terms $inst output] {
            set found [bus_place_forward [$output getNet] $partition 8]
            if {[llength $found]} {
                break
            }
        }
        if {![llength $found]} {
            set data [$inst findITerm D]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                set found [bus_place_backward [$data getNet] $partition 6]
            }
        }
        if {![llength $found]} {
            continue
        }
        lassign [[lindex $found 0] getAvgXY] ok pin_x pin_y
        lassign [$inst getLocation] x y
        foreach cell [concat $inst [lindex $found 1]] {
            set width [[$cell getMaster] getWidth]
            set target [expr {max($left, min($right - $width, $pin_x - $width / 2))}]
            $cell setLocation [expr {int($target)}] $y
            incr cells
        }
        incr registers
    }
    if {$registers == 0} {
        error "bus_place: no register of u_bus$group drives or samples a pin of u_group$group"
    }
    puts [format "bus_place: u_bus%d has %d registers at pins of u_group%d, moved under them with %d cells" \
        $group $registers $group [expr {$cells - $registers}]]
}

# Stitch the chains on the new locations
source [file join [file dirname [info script]] .. scan_stitch.tcl]
