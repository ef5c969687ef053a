# Top partition placement and strip regions

source [file join [file dirname [info script]] plan.tcl]

# Place the partitions, group 0 in the west
for {set group 0} {$group < 8} {incr group} {
    set inst [$block findInst u_group$group]
    if {$inst eq "NULL"} {
        error "macros: no partition u_group$group"
    }
    place_macro -macro_name u_group$group -location [list [lindex $partition_lefts $group] $partition_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: u_group%d at %.3f %.3f" $group [lindex $partition_lefts $group] $partition_bottom]
}

# Keep each group's RTT timers and bus stage in the strip under its partition,
# and the register port, multiply-divide unit and ledger at the west end
set strip_top [expr {$partition_bottom - 2.0}]
set west_end [expr {[lindex $partition_lefts 0] + $partition_width / 2.0}]
proc strip_region {name left right bottom top pattern} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] [expr {round($right * $units)}] [expr {round($top * $units)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "macros: region %s from %.1f to %.1f um holds %d cells" $name $left $right $count]
}
strip_region west_end $core_left $west_end $core_bottom $strip_top {^u_(regs|muldiv|ledger)[./]}
for {set group 0} {$group < 8} {incr group} {
    set left [expr {$group == 0 ? $west_end : [lindex $partition_lefts $group]}]
    set right [expr {[lindex $partition_lefts $group] + $partition_width}]
    strip_region strip$group $left $right $core_bottom $strip_top "^u_(rtt|bus)$group\[./\]"
}
