name,figure,value
bcp_group,bench_read_gbps,27.2
bcp_group,bench_read_latency_cycles,4
bcp_group,bench_write_gbps,27.2
bcp_group,cell_area_um2,5696.89
bcp_group,core_area_um2,29432.9
bcp_group,die_area_um2,30180.6
bcp_group,excepted_endpoints,0
bcp_group,exceptions,1
bcp_group,hold_slack_ns,0.006491
bcp_group,period_ns,1.176
bcp_group,power_mw,110.249
bcp_group,setup_slack_ns,0.018309
bcp_group,synth_cells,23267
bcp_group,timed_endpoints,45279
bcp_group,wire_length_um,267087
