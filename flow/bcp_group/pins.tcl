# Partition pins

source [file join [file dirname [info script]] .. pin_rows.tcl]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] xMax] / $units}]
set middle [expr {$width / 2.0}]
set margin 2.0

# Collect the MAC pins of each port, in port order
set ports {}
for {set port 0} {$port < 4} {incr port} {
    set names {}
    foreach base {mac_rx_valid mac_rx_ready mac_rx_sof mac_rx_eof mac_rx_err mac_link_req mac_link_ready mac_rrdy} {
        lappend names [lindex [port_bits $base] $port]
    }
    lappend names {*}[lrange [port_bits mac_rx_bytes] [expr {3 * $port}] [expr {3 * $port + 2}]]
    lappend names {*}[lrange [port_bits mac_rx_data] [expr {64 * $port}] [expr {64 * $port + 63}]]
    lappend ports $names
}

# Collect the pins to and from the top
set inbound {}
foreach base {rst_n scan_en scan_in cfg_valid cfg_write cfg_addr cfg_wdata lend_valid lend_port lend_cells} {
    lappend inbound {*}[port_bits $base]
}
set outbound {}
foreach base {stat_rvalid stat_rdata stat_lend_ack stat_held stat_base stat_cells_per_credit scan_out} {
    lappend outbound {*}[port_bits $base]
}

# Place the south edge: ports 0 and 1, the top's inputs, the clock, its outputs, ports 2 and 3
place_pin_row [concat [lindex $ports 0] [lindex $ports 1] $inbound] south $margin [expr {$middle - 0.5}] M5
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin_row [concat $outbound [lindex $ports 2] [lindex $ports 3]] south [expr {$middle + 0.5}] [expr {$width - $margin}] M5

# Place the north edge: row data of slices 0 and 1, control, requests and credits, row data of slices 2 and 3
set row_data [port_bits sw_row_data]
set control {}
foreach base {sw_row_valid sw_row_ready sw_row_sof sw_row_eof sw_row_bytes sw_row_port sw_req_valid sw_req_ready sw_req_port sw_cred_valid sw_cred_port sw_cred_bytes} {
    lappend control {*}[port_bits $base]
}
place_pin_row [concat [lrange $row_data 0 127] $control [lrange $row_data 128 255]] north $margin [expr {$width - $margin}] M5
