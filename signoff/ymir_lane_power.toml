include = "signoff/ymir_lane.limits.toml"
design = "designs/ymir_lane_power.json"

[files]
synth = "build/power_synth/ymir_lane.v"
def = "build/ymir_lane_power/6_final.def"
gds = "build/ymir_lane_power/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ymir_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ymir_lane.shift.sdc"]

# Release 1.2: a new layout of the lane from the 1.2 RTL, in the outline of the 1.1 lane and
# with its pins and pin order.
[frozen]
start = "build/ymir_lane_search/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is a drop-in for the lane of release 1.1"

# lane power on the workload run at TT, 10% under release 1.1's 36.83 mW
[[goal]]
figure = "power_mw"
max = 33.1

[[macro]]
name = "fakeregfile_64x64"
model = ["build/power/rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# partition budgets, derived in the budgets document
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "ref_*"
input_ns = [0.0, 0.340]

[[timing.port]]
name = "err_*"
input_ns = [0.0, 0.220]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.160]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.390]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.410]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.390]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the 32-bit write data of the register bus is shared with the top's global registers, and no writable lane field reaches bit 28"
