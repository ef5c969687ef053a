# Buffer-credit pool top, function mode

source /opt/signoff/sdc.tcl

# Core clock
if {![info exists core_period]} {
    set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set mac_inputs [get_ports {mac_rx_valid* mac_rx_data* mac_rx_sof* mac_rx_eof* mac_rx_bytes* mac_rx_err* mac_link_req* mac_echo_tx* mac_echo_rx*}]
set mac_outputs [get_ports {mac_rx_ready* mac_link_ready* mac_rrdy*}]
set switch_inputs [get_ports {sw_req_valid* sw_req_port* sw_row_ready*}]
set switch_outputs [get_ports {sw_cred_* sw_req_ready* sw_row_valid* sw_row_data* sw_row_sof* sw_row_eof* sw_row_bytes* sw_row_port*}]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# Chains 0 to 35 shift on clk, and chain 36 holds the reg_clk flops
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_chains $chain
}
set test_inputs [get_ports [concat rst_n [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set test_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set register_test_inputs [get_ports {scan_in[36]}]
set register_test_outputs [get_ports {scan_out[36]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $mac_outputs
set_load 10 $switch_outputs
set_load 5 $register_outputs
set_load 4 $test_outputs
set_load 4 $register_test_outputs

# MAC streams, R_RDY and echo events
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 470 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max 470 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# Switch-core rows, requests and credits
set_input_delay {*}$core_outside -max 590 $switch_inputs
set_input_delay {*}$core_outside -min 0 $switch_inputs
set_output_delay {*}$core_outside -max 590 $switch_outputs
set_output_delay {*}$core_outside -min 0 $switch_outputs

# Core reset and scan
# The scan enable settles between shift and capture while the tester holds the clock, so it gets
# 100 ps outside and the rest of the period for its spread along the die.
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 470 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 470 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Register port
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 4500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs
set_input_delay {*}$register_outside -max 4500 $register_test_inputs
set_input_delay {*}$register_outside -min 0 $register_test_inputs
set_output_delay {*}$register_outside -max 4500 $register_test_outputs
set_output_delay {*}$register_outside -min 0 $register_test_outputs

# Register port crossings
# The handshake between reg_clk and clk passes two-stage synchronizers, and the data it carries is held
# stable until the acknowledge, so each crossing path is only bounded to one core period of wire and logic.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The two clocks are asynchronous, so a hold check between them has no edge to refer to.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
