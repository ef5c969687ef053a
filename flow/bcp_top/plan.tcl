# Top partition row

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_top [expr {[$core yMax] / $units}]

# Size the row from the partition's abstract
set partition [[ord::get_db] findMaster bcp_group]
set partition_width [expr {[$partition getWidth] / $units}]
set partition_height [expr {[$partition getHeight] / $units}]
set channel 10.0
set row_width [expr {8 * $partition_width + 7 * $channel}]

# Leave ten rows above the row for the buffers of the north pins, and keep each
# origin on a common multiple of the site and the M5 track pitch
set grid 0.432
set partition_bottom [expr {$core_top - 10 * 0.27 - $partition_height}]
set partition_lefts {}
for {set group 0} {$group < 8} {incr group} {
    set left [expr {($core_left + $core_right - $row_width) / 2.0 + $group * ($partition_width + $channel)}]
    lappend partition_lefts [expr {round($left / $grid) * $grid}]
}
