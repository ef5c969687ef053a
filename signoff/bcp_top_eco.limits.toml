# bcp_top_eco, the top after the ECO of release 1.3, with the limits of bcp_top
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# MAC streams, R_RDY and echo events
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# switch-core rows, requests and credits
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# per-group throughput: the lowest group in the steady state of every saturating run
[[goal]]
figure = "bench_min_write_gbps"
min = 27.2

[[goal]]
figure = "bench_min_read_gbps"
min = 27.2

# frame-store read, request at the partition pins to row 0 at its output
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 5

# outline: eight partitions in one row with their channels, over the shared strip: 1390 x 231.12 um
[[goal]]
figure = "die_area_um2"
max = 321300
