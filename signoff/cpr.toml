include = "signoff/cpr.limits.toml"
design = "designs/cpr.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/cpr/1_synth.v"
odb = "build/cpr/6_final.odb"
gds = "build/cpr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cpr/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cpr/bist.sdc"]

# CLOCKS
# The forwarded register clock captures the AXI4-Lite outputs, so it carries
# the same uncertainty as the clock it copies.
[[timing.clock]]
name = ["reg_clk_out"]
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "cpr_tributary"
lef = "build/cpr_tributary/cpr_tributary.lef"
gds = "build/cpr_tributary/6_final.gds"
lib = { slow = "build/cpr_tributary/cpr_tributary_slow.lib", typical = "build/cpr_tributary/cpr_tributary_typical.lib", fast = "build/cpr_tributary/cpr_tributary_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.test_mode*", "u_tap.bist_request*", "u_bist_controller.busy*", "u_bist_controller.done*", "u_bist_controller.fail*"]
reason = "every crossing between tck and clk goes through a two-stage cpr_synchronizer: the test mode and the BIST request into clk, the BIST status into tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and is released while TCK is stopped or TMS is high, so every TAP register keeps its reset value at the first TCK edge after it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both block resets enter clk through the two-stage synchronizer in cpr_reset_control"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only between capture cycles of the 4 ns clock"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tributary*.scan_in"]
modes = ["func", "bist"]
reason = "the functional modes cut the scan inputs, and a partition's first scan cell samples them only while scan_en is 1"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "a response is OKAY (00) or SLVERR (10), so its low bit is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_tributary*_scan_lockup_*"]
reason = "lockup latches of the scan chains, at the clk to reg_clk crossings and at every partition-to-top hop, stitched after placement"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the registers are 32-bit words, and bits 1 and 0 of an address are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains and the lockup latches at the partition hops are stitched after placement, so synthesis has neither"

[power]
workload = "test=workload"

# Bumps of each rail stand 50 um apart where its M8 and M9 straps cross, and
# each feeds the M9 strap under its 16 um pad at five points 4 um apart.
sources.VDD = [
  ["M9", 39.66, 31.66], ["M9", 39.66, 35.66], ["M9", 39.66, 39.66], ["M9", 39.66, 43.66], ["M9", 39.66, 47.66],
  ["M9", 39.66, 81.66], ["M9", 39.66, 85.66], ["M9", 39.66, 89.66], ["M9", 39.66, 93.66], ["M9", 39.66, 97.66],
  ["M9", 39.66, 131.66], ["M9", 39.66, 135.66], ["M9", 39.66, 139.66], ["M9", 39.66, 143.66], ["M9", 39.66, 147.66],
  ["M9", 39.66, 181.66], ["M9", 39.66, 185.66], ["M9", 39.66, 189.66], ["M9", 39.66, 193.66], ["M9", 39.66, 197.66],
  ["M9", 39.66, 231.66], ["M9", 39.66, 235.66], ["M9", 39.66, 239.66], ["M9", 39.66, 243.66], ["M9", 39.66, 247.66],
  ["M9", 39.66, 281.66], ["M9", 39.66, 285.66], ["M9", 39.66, 289.66], ["M9", 39.66, 293.66], ["M9", 39.66, 297.66],
  ["M9", 39.66, 331.66], ["M9", 39.66, 335.66], ["M9", 39.66, 339.66], ["M9", 39.66, 343.66], ["M9", 39.66, 347.66],
  ["M9", 39.66, 381.66], ["M9", 39.66, 385.66], ["M9", 39.66, 389.66], ["M9", 39.66, 393.66], ["M9", 39.66, 397.66],
  ["M9", 39.66, 431.66], ["M9", 39.66, 435.66], ["M9", 39.66, 439.66], ["M9", 39.66, 443.66], ["M9", 39.66, 447.66],
  ["M9", 39.66, 481.66], ["M9", 39.66, 485.66], ["M9", 39.66, 489.66], ["M9", 39.66, 493.66], ["M9", 39.66, 497.66],
  ["M9", 89.66, 31.66], ["M9", 89.66, 35.66], ["M9", 89.66, 39.66], ["M9", 89.66, 43.66], ["M9", 89.66, 47.66],
  ["M9", 89.66, 81.66], ["M9", 89.66, 85.66], ["M9", 89.66, 89.66], ["M9", 89.66, 93.66], ["M9", 89.66, 97.66],
  ["M9", 89.66, 131.66], ["M9", 89.66, 135.66], ["M9", 89.66, 139.66], ["M9", 89.66, 143.66], ["M9", 89.66, 147.66],
  ["M9", 89.66, 181.66], ["M9", 89.66, 185.66], ["M9", 89.66, 189.66], ["M9", 89.66, 193.66], ["M9", 89.66, 197.66],
  ["M9", 89.66, 231.66], ["M9", 89.66, 235.66], ["M9", 89.66, 239.66], ["M9", 89.66, 243.66], ["M9", 89.66, 247.66],
  ["M9", 89.66, 281.66], ["M9", 89.66, 285.66], ["M9", 89.66, 289.66], ["M9", 89.66, 293.66], ["M9", 89.66, 297.66],
  ["M9", 89.66, 331.66], ["M9", 89.66, 335.66], ["M9", 89.66, 339.66], ["M9", 89.66, 343.66], ["M9", 89.66, 347.66],
  ["M9", 89.66, 381.66], ["M9", 89.66, 385.66], ["M9", 89.66, 389.66], ["M9", 89.66, 393.66], ["M9", 89.66, 397.66],
  ["M9", 89.66, 431.66], ["M9", 89.66, 435.66], ["M9", 89.66, 439.66], ["M9", 89.66, 443.66], ["M9", 89.66, 447.66],
  ["M9", 89.66, 481.66], ["M9", 89.66, 485.66], ["M9", 89.66, 489.66], ["M9", 89.66, 493.66], ["M9", 89.66, 497.66],
  ["M9", 139.66, 31.66], ["M9", 139.66, 35.66], ["M9", 139.66, 39.66], ["M9", 139.66, 43.66], ["M9", 139.66, 47.66],
  ["M9", 139.66, 81.66], ["M9", 139.66, 85.66], ["M9", 139.66, 89.66], ["M9", 139.66, 93.66], ["M9", 139.66, 97.66],
  ["M9", 139.66, 131.66], ["M9", 139.66, 135.66], ["M9", 139.66, 139.66], ["M9", 139.66, 143.66], ["M9", 139.66, 147.66],
  ["M9", 139.66, 181.66], ["M9", 139.66, 185.66], ["M9", 139.66, 189.66], ["M9", 139.66, 193.66], ["M9", 139.66, 197.66],
  ["M9", 139.66, 231.66], ["M9", 139.66, 235.66], ["M9", 139.66, 239.66], ["M9", 139.66, 243.66], ["M9", 139.66, 247.66],
  ["M9", 139.66, 281.66], ["M9", 139.66, 285.66], ["M9", 139.66, 289.66], ["M9", 139.66, 293.66], ["M9", 139.66, 297.66],
  ["M9", 139.66, 331.66], ["M9", 139.66, 335.66], ["M9", 139.66, 339.66], ["M9", 139.66, 343.66], ["M9", 139.66, 347.66],
  ["M9", 139.66, 381.66], ["M9", 139.66, 385.66], ["M9", 139.66, 389.66], ["M9", 139.66, 393.66], ["M9", 139.66, 397.66],
  ["M9", 139.66, 431.66], ["M9", 139.66, 435.66], ["M9", 139.66, 439.66], ["M9", 139.66, 443.66], ["M9", 139.66, 447.66],
  ["M9", 139.66, 481.66], ["M9", 139.66, 485.66], ["M9", 139.66, 489.66], ["M9", 139.66, 493.66], ["M9", 139.66, 497.66],
]
sources.VSS = [
  ["M9", 14.66, 6.66], ["M9", 14.66, 10.66], ["M9", 14.66, 14.66], ["M9", 14.66, 18.66], ["M9", 14.66, 22.66],
  ["M9", 14.66, 56.66], ["M9", 14.66, 60.66], ["M9", 14.66, 64.66], ["M9", 14.66, 68.66], ["M9", 14.66, 72.66],
  ["M9", 14.66, 106.66], ["M9", 14.66, 110.66], ["M9", 14.66, 114.66], ["M9", 14.66, 118.66], ["M9", 14.66, 122.66],
  ["M9", 14.66, 156.66], ["M9", 14.66, 160.66], ["M9", 14.66, 164.66], ["M9", 14.66, 168.66], ["M9", 14.66, 172.66],
  ["M9", 14.66, 206.66], ["M9", 14.66, 210.66], ["M9", 14.66, 214.66], ["M9", 14.66, 218.66], ["M9", 14.66, 222.66],
  ["M9", 14.66, 256.66], ["M9", 14.66, 260.66], ["M9", 14.66, 264.66], ["M9", 14.66, 268.66], ["M9", 14.66, 272.66],
  ["M9", 14.66, 306.66], ["M9", 14.66, 310.66], ["M9", 14.66, 314.66], ["M9", 14.66, 318.66], ["M9", 14.66, 322.66],
  ["M9", 14.66, 356.66], ["M9", 14.66, 360.66], ["M9", 14.66, 364.66], ["M9", 14.66, 368.66], ["M9", 14.66, 372.66],
  ["M9", 14.66, 406.66], ["M9", 14.66, 410.66], ["M9", 14.66, 414.66], ["M9", 14.66, 418.66], ["M9", 14.66, 422.66],
  ["M9", 14.66, 456.66], ["M9", 14.66, 460.66], ["M9", 14.66, 464.66], ["M9", 14.66, 468.66], ["M9", 14.66, 472.66],
  ["M9", 14.66, 506.66], ["M9", 14.66, 510.66], ["M9", 14.66, 514.66],
  ["M9", 64.66, 6.66], ["M9", 64.66, 10.66], ["M9", 64.66, 14.66], ["M9", 64.66, 18.66], ["M9", 64.66, 22.66],
  ["M9", 64.66, 56.66], ["M9", 64.66, 60.66], ["M9", 64.66, 64.66], ["M9", 64.66, 68.66], ["M9", 64.66, 72.66],
  ["M9", 64.66, 106.66], ["M9", 64.66, 110.66], ["M9", 64.66, 114.66], ["M9", 64.66, 118.66], ["M9", 64.66, 122.66],
  ["M9", 64.66, 156.66], ["M9", 64.66, 160.66], ["M9", 64.66, 164.66], ["M9", 64.66, 168.66], ["M9", 64.66, 172.66],
  ["M9", 64.66, 206.66], ["M9", 64.66, 210.66], ["M9", 64.66, 214.66], ["M9", 64.66, 218.66], ["M9", 64.66, 222.66],
  ["M9", 64.66, 256.66], ["M9", 64.66, 260.66], ["M9", 64.66, 264.66], ["M9", 64.66, 268.66], ["M9", 64.66, 272.66],
  ["M9", 64.66, 306.66], ["M9", 64.66, 310.66], ["M9", 64.66, 314.66], ["M9", 64.66, 318.66], ["M9", 64.66, 322.66],
  ["M9", 64.66, 356.66], ["M9", 64.66, 360.66], ["M9", 64.66, 364.66], ["M9", 64.66, 368.66], ["M9", 64.66, 372.66],
  ["M9", 64.66, 406.66], ["M9", 64.66, 410.66], ["M9", 64.66, 414.66], ["M9", 64.66, 418.66], ["M9", 64.66, 422.66],
  ["M9", 64.66, 456.66], ["M9", 64.66, 460.66], ["M9", 64.66, 464.66], ["M9", 64.66, 468.66], ["M9", 64.66, 472.66],
  ["M9", 64.66, 506.66], ["M9", 64.66, 510.66], ["M9", 64.66, 514.66],
  ["M9", 114.66, 6.66], ["M9", 114.66, 10.66], ["M9", 114.66, 14.66], ["M9", 114.66, 18.66], ["M9", 114.66, 22.66],
  ["M9", 114.66, 56.66], ["M9", 114.66, 60.66], ["M9", 114.66, 64.66], ["M9", 114.66, 68.66], ["M9", 114.66, 72.66],
  ["M9", 114.66, 106.66], ["M9", 114.66, 110.66], ["M9", 114.66, 114.66], ["M9", 114.66, 118.66], ["M9", 114.66, 122.66],
  ["M9", 114.66, 156.66], ["M9", 114.66, 160.66], ["M9", 114.66, 164.66], ["M9", 114.66, 168.66], ["M9", 114.66, 172.66],
  ["M9", 114.66, 206.66], ["M9", 114.66, 210.66], ["M9", 114.66, 214.66], ["M9", 114.66, 218.66], ["M9", 114.66, 222.66],
  ["M9", 114.66, 256.66], ["M9", 114.66, 260.66], ["M9", 114.66, 264.66], ["M9", 114.66, 268.66], ["M9", 114.66, 272.66],
  ["M9", 114.66, 306.66], ["M9", 114.66, 310.66], ["M9", 114.66, 314.66], ["M9", 114.66, 318.66], ["M9", 114.66, 322.66],
  ["M9", 114.66, 356.66], ["M9", 114.66, 360.66], ["M9", 114.66, 364.66], ["M9", 114.66, 368.66], ["M9", 114.66, 372.66],
  ["M9", 114.66, 406.66], ["M9", 114.66, 410.66], ["M9", 114.66, 414.66], ["M9", 114.66, 418.66], ["M9", 114.66, 422.66],
  ["M9", 114.66, 456.66], ["M9", 114.66, 460.66], ["M9", 114.66, 464.66], ["M9", 114.66, 468.66], ["M9", 114.66, 472.66],
  ["M9", 114.66, 506.66], ["M9", 114.66, 510.66], ["M9", 114.66, 514.66],
  ["M9", 164.66, 6.66], ["M9", 164.66, 10.66], ["M9", 164.66, 14.66], ["M9", 164.66, 18.66], ["M9", 164.66, 22.66],
  ["M9", 164.66, 56.66], ["M9", 164.66, 60.66], ["M9", 164.66, 64.66], ["M9", 164.66, 68.66], ["M9", 164.66, 72.66],
  ["M9", 164.66, 106.66], ["M9", 164.66, 110.66], ["M9", 164.66, 114.66], ["M9", 164.66, 118.66], ["M9", 164.66, 122.66],
  ["M9", 164.66, 156.66], ["M9", 164.66, 160.66], ["M9", 164.66, 164.66], ["M9", 164.66, 168.66], ["M9", 164.66, 172.66],
  ["M9", 164.66, 206.66], ["M9", 164.66, 210.66], ["M9", 164.66, 214.66], ["M9", 164.66, 218.66], ["M9", 164.66, 222.66],
  ["M9", 164.66, 256.66], ["M9", 164.66, 260.66], ["M9", 164.66, 264.66], ["M9", 164.66, 268.66], ["M9", 164.66, 272.66],
  ["M9", 164.66, 306.66], ["M9", 164.66, 310.66], ["M9", 164.66, 314.66], ["M9", 164.66, 318.66], ["M9", 164.66, 322.66],
  ["M9", 164.66, 356.66], ["M9", 164.66, 360.66], ["M9", 164.66, 364.66], ["M9", 164.66, 368.66], ["M9", 164.66, 372.66],
  ["M9", 164.66, 406.66], ["M9", 164.66, 410.66], ["M9", 164.66, 414.66], ["M9", 164.66, 418.66], ["M9", 164.66, 422.66],
  ["M9", 164.66, 456.66], ["M9", 164.66, 460.66], ["M9", 164.66, 464.66], ["M9", 164.66, 468.66], ["M9", 164.66, 472.66],
  ["M9", 164.66, 506.66], ["M9", 164.66, 510.66], ["M9", 164.66, 514.66],
]

