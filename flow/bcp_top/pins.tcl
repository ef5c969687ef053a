# Top pins

source [file join [file dirname [info script]] .. pin_rows.tcl]
source [file join [file dirname [info script]] plan.tcl]

set die_height [expr {[[$block getDieArea] yMax] / $units}]
set die_width [expr {[[$block getDieArea] xMax] / $units}]

# Place each partition pin's top port straight below or above it; group g's bit i of a
# partition bus of width w is bit w*g+i of the top's bus
set widths {}
foreach mterm [$partition getMTerms] {
    if {[string match {*\[*} [$mterm getName]]} {
        dict incr widths [lindex [split [$mterm getName] {[}] 0]
    }
}
set placed 0
for {set group 0} {$group < 8} {incr group} {
    set left [lindex $partition_lefts $group]
    foreach mterm [$partition getMTerms] {
        set name [$mterm getName]
        set base [lindex [split $name {[}] 0]
        if {![regexp {^(mac|sw|scan)_} $base] || $base eq "scan_en"} {
            continue
        }
        set index 0
        scan [string range $name [string length $base] end] {[%d]} index
        if {[dict exists $widths $base]} {
            set top_name "$base\[[expr {[dict get $widths $base] * $group + $index}]\]"
        } else {
            set top_name "$base\[$group\]"
        }
        set box [$mterm getBBox]
        set x [expr {$left + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {[$box yMin] > [$partition getHeight] / 2 ? $die_height : 0}]
        place_pin -pin_name $top_name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr placed
    }
}
puts "pins: $placed partition pins carried to the die edge"

# Place the echo events in port order at the east end of each group's span
for {set group 0} {$group < 8} {incr group} {
    set names {}
    for {set port [expr {4 * $group}]} {$port < 4 * $group + 4} {incr port} {
        lappend names "mac_echo_tx\[$port\]" "mac_echo_rx\[$port\]"
    }
    set right [expr {[lindex $partition_lefts $group] + $partition_width}]
    place_pin_row $names south [expr {$right - 8.0}] $right M5
}

# Place each of the top's own clk chains in a channel of its quarter of the strip
for {set chain 32} {$chain < 36} {incr chain} {
    set left [expr {[lindex $partition_lefts [expr {2 * ($chain - 32)}]] + $partition_width}]
    place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$left + 3.0}] [expr {$left + 7.0}] M5
}

# Place the clock at the middle of the south edge, with the reset and the scan enable beside it
set middle [expr {$die_width / 2.0}]
place_pin_row {rst_n scan_en} south [expr {$middle - 3.0}] [expr {$middle - 0.5}] M5
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# Place the reg_clk chain at the west end of the south edge, under the register port
place_pin_row {{scan_in[36]} {scan_out[36]}} south [expr {$core_left + 2.0}] [expr {[lindex $partition_lefts 0] - 2.0}] M5

# Place the register port on the west edge, beside the strip
set names [list reg_clk reg_rst_n reg_req reg_ack reg_write]
foreach base {reg_addr reg_wdata reg_rdata} {
    lappend names {*}[port_bits $base]
}
place_pin_row $names west [expr {$core_bottom + 1.0}] [expr {$partition_bottom - 1.0}] M4
