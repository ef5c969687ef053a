name,figure,value
bcp_group,cell_area_um2,5073.8
bcp_group,core_area_um2,29432.9
bcp_group,die_area_um2,30180.6
bcp_group,excepted_endpoints,0
bcp_group,exceptions,1
bcp_group,hold_slack_ns,0.005204
bcp_group,period_ns,1.176
bcp_group,power_mw,112.286
bcp_group,setup_slack_ns,0.040171
bcp_group,synth_cells,23153
bcp_group,timed_endpoints,45279
bcp_group,wire_length_um,272649
bcp_top,bench_read_gbps,27.2
bcp_top,bench_read_latency_cycles,4
bcp_top,bench_write_gbps,27.2
bcp_top,cell_area_um2,5566.54
bcp_top,core_area_um2,317751
bcp_top,die_area_um2,321257
bcp_top,excepted_endpoints,494
bcp_top,exceptions,5
bcp_top,hold_slack_ns,0.009097
bcp_top,max_delays_ns,1.176
bcp_top,period_ns,1.176
bcp_top,power_mw,911.543
bcp_top,setup_slack_ns,0.062018
bcp_top,synth_cells,25003
bcp_top,timed_endpoints,48897
bcp_top,wire_length_um,551497
