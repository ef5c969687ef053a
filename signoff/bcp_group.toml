include = "signoff/bcp_group.limits.toml"
design = "designs/bcp_group.json"

[files]
synth = "build/bcp_group/synth/bcp_group.v"
def = "build/bcp_group/6_final.def"
gds = "build/bcp_group/results/asap7/bcp_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcp_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcp_group_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the register word: PORT_CFG uses bits 11 to 0 and 20 to 16, BASE_SHARE bits 8 to 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MAC side: the top's 470 ps plus its spend before the pins
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# switch-core side: the top's 590 ps plus its spend before the pins
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.860]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# bus stages, reset and scan from the strip
[[timing.port]]
name = ["clk", "rst_n", "scan_*", "cfg_*", "lend_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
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
