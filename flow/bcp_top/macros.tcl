# Top partition placement and channel blockages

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

# Keep cells out of the channels between the partitions, where only vertical
# routes pass. The blockages are soft, because the channels' rows hold end caps
# and taps. The strip's cells are not fenced, because the layout tool keeps every
# other cell, the buffers and the clock tree included, out of a region of any type.
for {set group 0} {$group < 7} {incr group} {
    set left [expr {[lindex $partition_lefts $group] + $partition_width}]
    set right [lindex $partition_lefts [expr {$group + 1}]]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($partition_bottom * $units)}] \
        [expr {round($right * $units)}] [expr {round($core_top * $units)}]]
    $blockage setSoft
    puts [format "macros: channel from %.1f to %.1f um blocked" $left $right]
}
