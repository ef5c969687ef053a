# Port-group partition, function mode

source /opt/signoff/sdc.tcl

# Core clock
if {![info exists core_period]} {
    set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Their 50 ps hold comes from the same typical view, so their clock pins get a tenth
# of it, 5 ps, as hold uncertainty beyond the clock's. In OpenSTA a figure set on a pin
# takes the place of the clock's there, and a pin with a hold figure alone is timed with
# no setup uncertainty, so the pins carry the clock's 35 ps setup figure as well.
set_clock_uncertainty -setup 35 [get_pins -of_objects [get_cells -filter {ref_name =~ fake*} *] -filter {name =~ *clk}]
set_clock_uncertainty -hold 15 [get_pins -of_objects [get_cells -filter {ref_name =~ fake*} *] -filter {name =~ *clk}]

# Port groups
set mac_inputs [get_ports {mac_rx_valid* mac_rx_data* mac_rx_sof* mac_rx_eof* mac_rx_bytes* mac_rx_err* mac_link_req*}]
set mac_outputs [get_ports {mac_rx_ready* mac_link_ready* mac_rrdy*}]
set switch_inputs [get_ports {sw_req_valid sw_req_port* sw_row_ready}]
set switch_outputs [get_ports {sw_cred_* sw_req_ready sw_row_valid sw_row_data* sw_row_sof sw_row_eof sw_row_bytes* sw_row_port*}]
set top_inputs [get_ports {rst_n cfg_* lend_* scan_en}]
set scan_inputs [get_ports scan_in*]
set top_outputs [get_ports {stat_* scan_out*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $mac_outputs
set_load 10 $switch_outputs
set_load 4 $top_outputs

# MAC streams and R_RDY
# The top's 470 ps plus what it spends before the pins in flat timing and a margin, as the
# specification derives them. Inputs may arrive 30 ps before the mean register, which the
# partition's own hold repair covers, so the top needs no hold delay of its own here.
# The outputs leave room for the top's hold cells behind them, since the partitions'
# clock feeds share only the root of the tree with the top's mean register.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 620 $mac_inputs
set_input_delay {*}$outside -min -30 $mac_inputs
set_output_delay {*}$outside -max 760 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Switch-core rows, requests and credits
# The top's 590 ps plus its spend in flat timing and a margin, as for the MAC side. The
# end partitions are clocked up to 11 ps after the strip at FF, so these inputs may arrive
# 40 ps before their mean register.
set_input_delay {*}$outside -max 690 $switch_inputs
set_input_delay {*}$outside -min -40 $switch_inputs
set_output_delay {*}$outside -max 860 $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# Configuration, grants, status, reset and scan from the top
# The top registers each of these in the strip under the partition.
set_input_delay {*}$outside -max 470 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 470 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan inputs come straight from the top's pins through one buffer, so they get
# 30 ps of hold margin inside the partition, as the MAC and switch-core inputs do.
set_input_delay {*}$outside -max 470 $scan_inputs
set_input_delay {*}$outside -min -30 $scan_inputs
