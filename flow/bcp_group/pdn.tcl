# Partition power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins.
# The M5 straps stand at half the M6 pitch: with 5.4 um, a cell midway between two
# straps sat at the end of 2.7 um of rail, and a clock leaf buffer at the top
# centre of the partition dropped 0.51% on VDD, against 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Give the frame-store memories M5 straps of their own, three of each net centred on
# each memory. A core strap that crossed a memory's pin edge dropped its vias onto the
# ends of the M4 supply pins, 33 nm from the wires into the signal pins (M4.S.2 asks 40 nm).
# The grid has no halo, so that the core straps in the 6 um pin channels stay.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.864
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Give the link RAMs M5 straps of their own at a quarter of the core pitch. An 8.4 um
# wide link RAM lies under only one or two core straps of each net, which left a
# drop of 0.59% on VDD and 0.67% on VSS at the east one, against 0.5%.
define_pdn_grid -name link_rams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
add_pdn_stripe -grid link_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid link_rams -layers {M4 M5}
add_pdn_connect -grid link_rams -layers {M5 M6}
