# Partition macro placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
lassign [lmap edge {xMin xMax yMin} { expr {[$core $edge] / $units} }] core_left core_right core_bottom

# Find the frame-store and link memories by master and index
set store {}
set links {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {g_slice\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> slice bank]} {
            error "macros: no slice and bank in $name"
        }
        dict set store $slice $bank $inst
        lappend memories $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {![regexp {u_link_ram(\d)} $name -> parity]} {
            error "macros: no link RAM index in $name"
        }
        dict set links $parity $inst
        lappend memories $inst
    }
}
if {[llength $memories] != 18 || [dict size $store] != 4 || [dict size $links] != 2} {
    error "macros: expected 16 frame-store and 2 link memories"
}

# Size the slice units: mirrored bank, pin channel, bank in R0
set sample [[lindex [dict values [dict get $store 0]] 0] getMaster]
set ram_width [expr {[$sample getWidth] / $units}]
set ram_height [expr {[$sample getHeight] / $units}]
set channel 6.0
set unit_width [expr {2 * $ram_width + $channel}]
set gap [expr {($core_right - $core_left - 4 * $unit_width) / 5.0}]

# Put the store band 48 um above the core's south edge, on a row boundary
set row_height 0.27
set south_band 48.0
set band_bottom [expr {$core_bottom + ceil($south_band / $row_height) * $row_height}]

# Start the north row one row clear of the south row, on a row boundary.
# Abutted, the top pin of a south bank cannot be reached past the north bank's bottom supply pin.
set row_pitch [expr {(ceil($ram_height / $row_height) + 1) * $row_height}]

# Place four slice units west to east; banks 0 and 1 north, 2 and 3 south
for {set slice 0} {$slice < 4} {incr slice} {
    set left [expr {$core_left + $gap + $slice * ($unit_width + $gap)}]
    foreach {bank column row} {0 0 1 1 1 1 2 0 0 3 1 0} {
        set inst [dict get $store $slice $bank]
        set x [expr {$left + $column * ($ram_width + $channel)}]
        set y [expr {$band_bottom + $row * $row_pitch}]
        set orientation [expr {$column == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }
}

# Place the link RAMs above the store band, facing one pin channel at the middle
set sample [[dict get $links 0] getMaster]
set link_width [expr {[$sample getWidth] / $units}]
set middle [expr {($core_left + $core_right) / 2.0}]
set link_gap 5.4
set link_bottom [expr {$band_bottom + $row_pitch + $ram_height + $link_gap}]
place_macro -macro_name [[dict get $links 0] getName] -location [list [expr {$middle - $channel / 2 - $link_width}] $link_bottom] -orientation MY

# Move the east link RAM by half an M5 pitch, so that its pins lie between M5 tracks
# as the other memories' pins do. With a track over each pin the router leaves spacing faults there.
set m5_pitch 0.048
place_macro -macro_name [[dict get $links 1] getName] -location [list [expr {$middle + $channel / 2 + $m5_pitch / 2}] $link_bottom] -orientation R0
foreach inst [dict values $links] {
    $inst setPlacementStatus FIRM
}

foreach inst $memories {
    set box [$inst getBBox]
    puts [format "macros: %-48s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
}
