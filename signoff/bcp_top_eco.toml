include = ["signoff/bcp_top_eco.limits.toml", "signoff/bcp_top.bumps.toml"]
design = "designs/bcp_top_eco.json"

[files]
synth = "build/eco/bcp_top/synth/bcp_top.v"
def = "build/eco/bcp_top/6_final.def"
gds = "build/bcp_top/results/asap7/bcp_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "bcp_group"
lef = "build/bcp_group/handoff/bcp_group.lef"
gds = "build/bcp_group/handoff/bcp_group.gds"
lib = { slow = "build/bcp_group/handoff/bcp_group_slow.lib", typical = "build/bcp_group/handoff/bcp_group_typical.lib", fast = "build/bcp_group/handoff/bcp_group_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clocks, resets and scan
[[timing.port]]
name = ["clk", "rst_n", "scan_*", "reg_clk", "reg_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack", "u_regs.core_ready"]
reason = "the four-phase request and acknowledge of the register port, and the core side's ready flag that ends an access cut by a core reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_wdata", "u_regs.held_addr"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "the register side holds the access while the request is high, and the core side loads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.reg_rdata"]
reason = "the core side holds the read data while the acknowledge is high, and the register side loads it after the synchronized acknowledge"

# The ECO of release 1.3 starts from the routed layout of release 1.2, which make rebuilds
[frozen]
start = "build/eco/bcp_top/start.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the fix adds logic to the register port's hold of settings writes, so the netlist changes while every start cell, the clock tree, the ports and the outline stay"

# ECO goals from the fix's size (Design specification, Release 1.3)
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

# The runs of release 1.3. The bench check takes at most 12 runs of the design's
# bench, so they stand here, for coverage and mutants, and make eco-tests judges them.
[[extra_bench]]
top = "bcp_top_tb"
files = ["build/eco/src/model/bcp_ref_pkg.sv", "build/eco/src/tb/bcp_top_tb.sv"]
plusargs = ["+test=assertions_reached", "+test=core_reset_settings", "+test=ledger_hold"]
