name,figure,value
bcp_group,cell_area_um2,5082.56
bcp_group,core_area_um2,29432.9
bcp_group,die_area_um2,30180.6
bcp_group,excepted_endpoints,0
bcp_group,exceptions,1
bcp_group,hold_slack_ns,0.004969
bcp_group,period_ns,1.176
bcp_group,power_mw,112.749
bcp_group,setup_slack_ns,0.032118
bcp_group,synth_cells,24218
bcp_group,timed_endpoints,43073
bcp_group,wire_length_um,274238
bcp_group_eco,cell_area_um2,5211.8
bcp_group_eco,core_area_um2,29432.9
bcp_group_eco,die_area_um2,30180.6
bcp_group_eco,excepted_endpoints,0
bcp_group_eco,exceptions,1
bcp_group_eco,hold_slack_ns,0.009812
bcp_group_eco,period_ns,1.176
bcp_group_eco,power_mw,112.576
bcp_group_eco,setup_slack_ns,0.027172
bcp_group_eco,synth_cells,23460
bcp_group_eco,timed_endpoints,45279
bcp_group_eco,wire_length_um,281444
bcp_top,bench_read_gbps,27.2
bcp_top,bench_read_latency_cycles,4
bcp_top,bench_write_gbps,27.2
bcp_top,cell_area_um2,5821.41
bcp_top,core_area_um2,317751
bcp_top,die_area_um2,321257
bcp_top,excepted_endpoints,494
bcp_top,exceptions,5
bcp_top,hold_slack_ns,0.01229
bcp_top,max_delays_ns,1.176
bcp_top,period_ns,1.176
bcp_top,power_mw,915.965
bcp_top,setup_slack_ns,0.066604
bcp_top,synth_cells,24835
bcp_top,timed_endpoints,48862
bcp_top,wire_length_um,583224
bcp_top_eco,bench_read_gbps,27.2
bcp_top_eco,bench_read_latency_cycles,4
bcp_top_eco,bench_write_gbps,27.2
bcp_top_eco,cell_area_um2,6140.91
bcp_top_eco,core_area_um2,317751
bcp_top_eco,die_area_um2,321257
bcp_top_eco,excepted_endpoints,494
bcp_top_eco,exceptions,5
bcp_top_eco,hold_slack_ns,0.012221
bcp_top_eco,max_delays_ns,1.176
bcp_top_eco,period_ns,1.176
bcp_top_eco,power_mw,914.733
bcp_top_eco,setup_slack_ns,0.058213
bcp_top_eco,synth_cells,24861
bcp_top_eco,timed_endpoints,48897
bcp_top_eco,wire_length_um,604041
