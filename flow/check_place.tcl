# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb 2_floorplan.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# CHECKS names the checks of this stage: constraints, macros, supplies, grid
set checks $::env(CHECKS)

# Every endpoint has a constraint, which needs the scan chains stitched
if {"constraints" in $checks} {
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set open_ends [regexp -all -line {^\s+\S} $report]
    puts "check: $open_ends unconstrained endpoints"
    if {$open_ends} {
        puts $report
        lappend failures "unconstrained endpoints"
    }

    # Every constraint of the project's file matches something
    if {[catch {sta::with_output_to_variable report { read_sdc $::env(SDC_FILE) }} message]} {
        lappend failures "constraints: $message"
    } elseif {[regexp -line {.*not found.*} $report unmatched]} {
        lappend failures "constraints: $unmatched"
    } else {
        puts "check: every constraint matches"
    }
}

# Macros lie inside the core, placed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"

# Every cell and macro reaches both supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "check: $open_supplies open supply pins"
if {$open_supplies} {
    lappend failures "open supply pins"
}

# The grid joins every placed cell and macro, once cells sit on rows
if {"grid" in $checks} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "$net grid: $message"
        }
    }
}

# Report and stop on a failure
if {[llength $failures]} {
    foreach failure $failures {
        puts "check failed: $failure"
    }
    exit 1
}
puts "check: placement of $::env(DESIGN_NAME) at $::env(STAGE_DB) passed"
