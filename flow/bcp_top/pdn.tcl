# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Build the strip's rails and straps, and an M8 and M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 carry nothing else, so their straps are as wide as the rules allow
# and dense. With 1.6 um straps every 25 um the drop from the bumps read 7.7%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Lay M7 straps over each partition, a pair every 5.4 um with one pair centred on
# its vertical axis, and a pair in each channel and at each end. The sign-off drop
# analysis draws each M6 pin's share of a partition's current at that axis. The
# straps are core straps that run the die's height: straps of a macro grid cut the
# core's, and the stubs left above the partitions got M8 slivers 0.12 um apart.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bcp_group"} {
        lappend partitions [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [$master getWidth]]]
    }
}
set gap_left $core_left
foreach partition [lsort -real -index 0 $partitions] {
    lassign $partition left width
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -number_of_straps 1 \
        -offset [expr {($gap_left + $left) / 2 - 0.32 - $core_left}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -number_of_straps 29 \
        -offset [expr {$left + $width / 2 - 0.32 - 14 * 5.4 - $core_left}]
    set gap_left [expr {$left + $width}]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -number_of_straps 1 \
    -offset [expr {($gap_left + $core_right) / 2 - 0.32 - $core_left}]

# The deck wants 45 nm between cuts above M6, and pdngen's default arrays leave 34.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bcp_group -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
