include = "signoff/ymir_ec.limits.toml"
design = "designs/ymir_ec_power.json"

[files]
synth = "build/ymir_ec/synth/ymir_ec.v"
def = "build/ymir_ec_eco_power/6_final.def"
gds = "build/ymir_ec_eco_power/6_final.gds"

[power]
# feed points on M9 under the bumps, four along each strap that a bump covers
sources.VDD = [
  ["M9", 10.000, 10.411], ["M9", 10.000, 12.294], ["M9", 10.000, 14.176], ["M9", 10.000, 16.059],
  ["M9", 58.000, 10.411], ["M9", 58.000, 12.294], ["M9", 58.000, 14.176], ["M9", 58.000, 16.059],
  ["M9", 106.000, 10.411], ["M9", 106.000, 12.294], ["M9", 106.000, 14.176], ["M9", 106.000, 16.059],
  ["M9", 154.000, 10.411], ["M9", 154.000, 12.294], ["M9", 154.000, 14.176], ["M9", 154.000, 16.059],
  ["M9", 202.000, 10.411], ["M9", 202.000, 12.294], ["M9", 202.000, 14.176], ["M9", 202.000, 16.059],
  ["M9", 250.000, 10.411], ["M9", 250.000, 12.294], ["M9", 250.000, 14.176], ["M9", 250.000, 16.059],
  ["M9", 298.000, 10.411], ["M9", 298.000, 12.294], ["M9", 298.000, 14.176], ["M9", 298.000, 16.059],
  ["M9", 346.000, 10.411], ["M9", 346.000, 12.294], ["M9", 346.000, 14.176], ["M9", 346.000, 16.059],
  ["M9", 394.000, 10.411], ["M9", 394.000, 12.294], ["M9", 394.000, 14.176], ["M9", 394.000, 16.059],
  ["M9", 442.000, 10.411], ["M9", 442.000, 12.294], ["M9", 442.000, 14.176], ["M9", 442.000, 16.059],
  ["M9", 10.000, 51.000], ["M9", 10.000, 55.000], ["M9", 10.000, 59.000], ["M9", 10.000, 63.000],
  ["M9", 58.000, 51.000], ["M9", 58.000, 55.000], ["M9", 58.000, 59.000], ["M9", 58.000, 63.000],
  ["M9", 106.000, 51.000], ["M9", 106.000, 55.000], ["M9", 106.000, 59.000], ["M9", 106.000, 63.000],
  ["M9", 154.000, 51.000], ["M9", 154.000, 55.000], ["M9", 154.000, 59.000], ["M9", 154.000, 63.000],
  ["M9", 202.000, 51.000], ["M9", 202.000, 55.000], ["M9", 202.000, 59.000], ["M9", 202.000, 63.000],
  ["M9", 250.000, 51.000], ["M9", 250.000, 55.000], ["M9", 250.000, 59.000], ["M9", 250.000, 63.000],
  ["M9", 298.000, 51.000], ["M9", 298.000, 55.000], ["M9", 298.000, 59.000], ["M9", 298.000, 63.000],
  ["M9", 346.000, 51.000], ["M9", 346.000, 55.000], ["M9", 346.000, 59.000], ["M9", 346.000, 63.000],
  ["M9", 394.000, 51.000], ["M9", 394.000, 55.000], ["M9", 394.000, 59.000], ["M9", 394.000, 63.000],
  ["M9", 442.000, 51.000], ["M9", 442.000, 55.000], ["M9", 442.000, 59.000], ["M9", 442.000, 63.000],
  ["M9", 10.000, 99.000], ["M9", 10.000, 103.000], ["M9", 10.000, 107.000], ["M9", 10.000, 111.000],
  ["M9", 58.000, 99.000], ["M9", 58.000, 103.000], ["M9", 58.000, 107.000], ["M9", 58.000, 111.000],
  ["M9", 106.000, 99.000], ["M9", 106.000, 103.000], ["M9", 106.000, 107.000], ["M9", 106.000, 111.000],
  ["M9", 154.000, 99.000], ["M9", 154.000, 103.000], ["M9", 154.000, 107.000], ["M9", 154.000, 111.000],
  ["M9", 202.000, 99.000], ["M9", 202.000, 103.000], ["M9", 202.000, 107.000], ["M9", 202.000, 111.000],
  ["M9", 250.000, 99.000], ["M9", 250.000, 103.000], ["M9", 250.000, 107.000], ["M9", 250.000, 111.000],
  ["M9", 298.000, 99.000], ["M9", 298.000, 103.000], ["M9", 298.000, 107.000], ["M9", 298.000, 111.000],
  ["M9", 346.000, 99.000], ["M9", 346.000, 103.000], ["M9", 346.000, 107.000], ["M9", 346.000, 111.000],
  ["M9", 394.000, 99.000], ["M9", 394.000, 103.000], ["M9", 394.000, 107.000], ["M9", 394.000, 111.000],
  ["M9", 442.000, 99.000], ["M9", 442.000, 103.000], ["M9", 442.000, 107.000], ["M9", 442.000, 111.000],
  ["M9", 10.000, 147.000], ["M9", 10.000, 151.000], ["M9", 10.000, 155.000], ["M9", 10.000, 159.000],
  ["M9", 58.000, 147.000], ["M9", 58.000, 151.000], ["M9", 58.000, 155.000], ["M9", 58.000, 159.000],
  ["M9", 106.000, 147.000], ["M9", 106.000, 151.000], ["M9", 106.000, 155.000], ["M9", 106.000, 159.000],
  ["M9", 154.000, 147.000], ["M9", 154.000, 151.000], ["M9", 154.000, 155.000], ["M9", 154.000, 159.000],
  ["M9", 202.000, 147.000], ["M9", 202.000, 151.000], ["M9", 202.000, 155.000], ["M9", 202.000, 159.000],
  ["M9", 10.000, 195.000], ["M9", 10.000, 199.000], ["M9", 10.000, 203.000], ["M9", 10.000, 207.000],
  ["M9", 58.000, 195.000], ["M9", 58.000, 199.000], ["M9", 58.000, 203.000], ["M9", 58.000, 207.000],
  ["M9", 106.000, 195.000], ["M9", 106.000, 199.000], ["M9", 106.000, 203.000], ["M9", 106.000, 207.000],
  ["M9", 154.000, 195.000], ["M9", 154.000, 199.000], ["M9", 154.000, 203.000], ["M9", 154.000, 207.000],
  ["M9", 202.000, 195.000], ["M9", 202.000, 199.000], ["M9", 202.000, 203.000], ["M9", 202.000, 207.000],
  ["M9", 10.000, 243.000], ["M9", 10.000, 247.000], ["M9", 10.000, 251.000], ["M9", 10.000, 255.000],
  ["M9", 58.000, 243.000], ["M9", 58.000, 247.000], ["M9", 58.000, 251.000], ["M9", 58.000, 255.000],
  ["M9", 106.000, 243.000], ["M9", 106.000, 247.000], ["M9", 106.000, 251.000], ["M9", 106.000, 255.000],
  ["M9", 154.000, 243.000], ["M9", 154.000, 247.000], ["M9", 154.000, 251.000], ["M9", 154.000, 255.000],
  ["M9", 202.000, 243.000], ["M9", 202.000, 247.000], ["M9", 202.000, 251.000], ["M9", 202.000, 255.000],
  ["M9", 10.000, 291.000], ["M9", 10.000, 295.000], ["M9", 10.000, 299.000], ["M9", 10.000, 303.000],
  ["M9", 58.000, 291.000], ["M9", 58.000, 295.000], ["M9", 58.000, 299.000], ["M9", 58.000, 303.000],
  ["M9", 106.000, 291.000], ["M9", 106.000, 295.000], ["M9", 106.000, 299.000], ["M9", 106.000, 303.000],
  ["M9", 154.000, 291.000], ["M9", 154.000, 295.000], ["M9", 154.000, 299.000], ["M9", 154.000, 303.000],
  ["M9", 202.000, 291.000], ["M9", 202.000, 295.000], ["M9", 202.000, 299.000], ["M9", 202.000, 303.000],
]
sources.VSS = [
  ["M9", 28.000, 27.000], ["M9", 28.000, 31.000], ["M9", 28.000, 35.000], ["M9", 28.000, 39.000],
  ["M9", 76.000, 27.000], ["M9", 76.000, 31.000], ["M9", 76.000, 35.000], ["M9", 76.000, 39.000],
  ["M9", 124.000, 27.000], ["M9", 124.000, 31.000], ["M9", 124.000, 35.000], ["M9", 124.000, 39.000],
  ["M9", 172.000, 27.000], ["M9", 172.000, 31.000], ["M9", 172.000, 35.000], ["M9", 172.000, 39.000],
  ["M9", 220.000, 27.000], ["M9", 220.000, 31.000], ["M9", 220.000, 35.000], ["M9", 220.000, 39.000],
  ["M9", 268.000, 27.000], ["M9", 268.000, 31.000], ["M9", 268.000, 35.000], ["M9", 268.000, 39.000],
  ["M9", 316.000, 27.000], ["M9", 316.000, 31.000], ["M9", 316.000, 35.000], ["M9", 316.000, 39.000],
  ["M9", 364.000, 27.000], ["M9", 364.000, 31.000], ["M9", 364.000, 35.000], ["M9", 364.000, 39.000],
  ["M9", 412.000, 27.000], ["M9", 412.000, 31.000], ["M9", 412.000, 35.000], ["M9", 412.000, 39.000],
  ["M9", 28.000, 75.000], ["M9", 28.000, 79.000], ["M9", 28.000, 83.000], ["M9", 28.000, 87.000],
  ["M9", 76.000, 75.000], ["M9", 76.000, 79.000], ["M9", 76.000, 83.000], ["M9", 76.000, 87.000],
  ["M9", 124.000, 75.000], ["M9", 124.000, 79.000], ["M9", 124.000, 83.000], ["M9", 124.000, 87.000],
  ["M9", 172.000, 75.000], ["M9", 172.000, 79.000], ["M9", 172.000, 83.000], ["M9", 172.000, 87.000],
  ["M9", 220.000, 75.000], ["M9", 220.000, 79.000], ["M9", 220.000, 83.000], ["M9", 220.000, 87.000],
  ["M9", 268.000, 75.000], ["M9", 268.000, 79.000], ["M9", 268.000, 83.000], ["M9", 268.000, 87.000],
  ["M9", 316.000, 75.000], ["M9", 316.000, 79.000], ["M9", 316.000, 83.000], ["M9", 316.000, 87.000],
  ["M9", 364.000, 75.000], ["M9", 364.000, 79.000], ["M9", 364.000, 83.000], ["M9", 364.000, 87.000],
  ["M9", 412.000, 75.000], ["M9", 412.000, 79.000], ["M9", 412.000, 83.000], ["M9", 412.000, 87.000],
  ["M9", 28.000, 123.000], ["M9", 28.000, 127.000], ["M9", 28.000, 131.000], ["M9", 28.000, 135.000],
  ["M9", 76.000, 123.000], ["M9", 76.000, 127.000], ["M9", 76.000, 131.000], ["M9", 76.000, 135.000],
  ["M9", 124.000, 123.000], ["M9", 124.000, 127.000], ["M9", 124.000, 131.000], ["M9", 124.000, 135.000],
  ["M9", 172.000, 123.000], ["M9", 172.000, 127.000], ["M9", 172.000, 131.000], ["M9", 172.000, 135.000],
  ["M9", 220.000, 123.000], ["M9", 220.000, 127.000], ["M9", 220.000, 131.000], ["M9", 220.000, 135.000],
  ["M9", 28.000, 171.000], ["M9", 28.000, 175.000], ["M9", 28.000, 179.000], ["M9", 28.000, 183.000],
  ["M9", 76.000, 171.000], ["M9", 76.000, 175.000], ["M9", 76.000, 179.000], ["M9", 76.000, 183.000],
  ["M9", 124.000, 171.000], ["M9", 124.000, 175.000], ["M9", 124.000, 179.000], ["M9", 124.000, 183.000],
  ["M9", 172.000, 171.000], ["M9", 172.000, 175.000], ["M9", 172.000, 179.000], ["M9", 172.000, 183.000],
  ["M9", 220.000, 171.000], ["M9", 220.000, 175.000], ["M9", 220.000, 179.000], ["M9", 220.000, 183.000],
  ["M9", 28.000, 219.000], ["M9", 28.000, 223.000], ["M9", 28.000, 227.000], ["M9", 28.000, 231.000],
  ["M9", 76.000, 219.000], ["M9", 76.000, 223.000], ["M9", 76.000, 227.000], ["M9", 76.000, 231.000],
  ["M9", 124.000, 219.000], ["M9", 124.000, 223.000], ["M9", 124.000, 227.000], ["M9", 124.000, 231.000],
  ["M9", 172.000, 219.000], ["M9", 172.000, 223.000], ["M9", 172.000, 227.000], ["M9", 172.000, 231.000],
  ["M9", 220.000, 219.000], ["M9", 220.000, 223.000], ["M9", 220.000, 227.000], ["M9", 220.000, 231.000],
  ["M9", 28.000, 267.000], ["M9", 28.000, 271.000], ["M9", 28.000, 275.000], ["M9", 28.000, 279.000],
  ["M9", 76.000, 267.000], ["M9", 76.000, 271.000], ["M9", 76.000, 275.000], ["M9", 76.000, 279.000],
  ["M9", 124.000, 267.000], ["M9", 124.000, 271.000], ["M9", 124.000, 275.000], ["M9", 124.000, 279.000],
  ["M9", 172.000, 267.000], ["M9", 172.000, 271.000], ["M9", 172.000, 275.000], ["M9", 172.000, 279.000],
  ["M9", 220.000, 267.000], ["M9", 220.000, 271.000], ["M9", 220.000, 275.000], ["M9", 220.000, 279.000],
  ["M9", 28.000, 315.000], ["M9", 28.000, 319.000], ["M9", 28.000, 323.000], ["M9", 28.000, 327.000],
  ["M9", 76.000, 315.000], ["M9", 76.000, 319.000], ["M9", 76.000, 323.000], ["M9", 76.000, 327.000],
  ["M9", 124.000, 315.000], ["M9", 124.000, 319.000], ["M9", 124.000, 323.000], ["M9", 124.000, 327.000],
  ["M9", 172.000, 315.000], ["M9", 172.000, 319.000], ["M9", 172.000, 323.000], ["M9", 172.000, 327.000],
  ["M9", 220.000, 315.000], ["M9", 220.000, 319.000], ["M9", 220.000, 323.000], ["M9", 220.000, 327.000],
]

# The tightened hold uncertainty (10 ps) and data-net transition (100 ps) are set by the
# revision's own constraints. The locked limits name every clock ahead of this file, so a
# [[timing.clock]] entry here would never bind.
[[mode]]
name = "func"
sdc = ["constraints/eco/ymir_ec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/ymir_ec.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/power/rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "ymir_lane"
lef = "build/ymir_lane_eco_power/abstract/ymir_lane.lef"
gds = "build/ymir_lane_eco_power/6_final.gds"
lib = { slow = "build/ymir_lane_eco_power/abstract/ymir_lane_slow.lib", fast = "build/ymir_lane_eco_power/abstract/ymir_lane_fast.lib", typical = "build/ymir_lane_eco_power/abstract/ymir_lane_typical.lib" }

# Release 1.2 extended temperature: the 1.0 ECO scripts on a copy of the routed 1.0 revision over
# the 1.2 lane's views. The change counts from the routed 1.0 base top, which the 1.0 revision's
# own base copy holds.
[frozen]
start = "build/ymir_ec_eco/base/6_final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "hold and transition ECO on the routed top for the extended-temperature SKU, over the 1.2 lanes"

# at most 3% of the top's own placed cells added, removed, resized or moved
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

# eight 1.2 lanes and the top's own logic on the workload run at TT
[[goal]]
figure = "power_mw"
max = 267.0

[[goal]]
figure = "ir_drop_pct"
max = 1.8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# shift mode keeps the functional budgets, and the chains have their own
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]

# resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "rst_reg_n"]
reason = "test_mode hands the reset pins to the logic directly, and both are held steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_n", "u_core_reset.second_n"]
reason = "core reset pin into its synchronizer, which clears at once and releases on the second clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_port_reset.first_n", "u_port_reset.second_n", "u_port_core_reset.first_n", "u_port_core_reset.second_n"]
reason = "register-port reset pin into its synchronizers, one in clk_reg and one in clk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_lane*.rst_n", "g_lane[*].u_out.valid_out"]
reason = "synthesis maps the test_mode select of the lane resets with a consensus term that also reads rst_n; with test_mode at 0 the output follows the distribution register alone"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "registered request level into the two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done"]
reason = "done level back into the two-flop synchronizer in clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
to = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_data"]
reason = "held by the master while the request is high, and loaded only on access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded before done rises and held until the request falls, and taken on the first synchronized done"
