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
  ["M9", 45.06, 31.66], ["M9", 45.06, 35.66], ["M9", 45.06, 39.66], ["M9", 45.06, 43.66], ["M9", 45.06, 47.66],
  ["M9", 45.06, 81.66], ["M9", 45.06, 85.66], ["M9", 45.06, 89.66], ["M9", 45.06, 93.66], ["M9", 45.06, 97.66],
  ["M9", 45.06, 131.66], ["M9", 45.06, 135.66], ["M9", 45.06, 139.66], ["M9", 45.06, 143.66], ["M9", 45.06, 147.66],
  ["M9", 45.06, 181.66], ["M9", 45.06, 185.66], ["M9", 45.06, 189.66], ["M9", 45.06, 193.66], ["M9", 45.06, 197.66],
  ["M9", 45.06, 231.66], ["M9", 45.06, 235.66], ["M9", 45.06, 239.66], ["M9", 45.06, 243.66], ["M9", 45.06, 247.66],
  ["M9", 45.06, 281.66], ["M9", 45.06, 285.66], ["M9", 45.06, 289.66], ["M9", 45.06, 293.66], ["M9", 45.06, 297.66],
  ["M9", 45.06, 331.66], ["M9", 45.06, 335.66], ["M9", 45.06, 339.66], ["M9", 45.06, 343.66], ["M9", 45.06, 347.66],
  ["M9", 45.06, 381.66], ["M9", 45.06, 385.66], ["M9", 45.06, 389.66], ["M9", 45.06, 393.66], ["M9", 45.06, 397.66],
  ["M9", 45.06, 431.66], ["M9", 45.06, 435.66], ["M9", 45.06, 439.66], ["M9", 45.06, 443.66], ["M9", 45.06, 447.66],
  ["M9", 45.06, 481.66], ["M9", 45.06, 485.66], ["M9", 45.06, 489.66], ["M9", 45.06, 493.66], ["M9", 45.06, 497.66],
  ["M9", 95.06, 31.66], ["M9", 95.06, 35.66], ["M9", 95.06, 39.66], ["M9", 95.06, 43.66], ["M9", 95.06, 47.66],
  ["M9", 95.06, 81.66], ["M9", 95.06, 85.66], ["M9", 95.06, 89.66], ["M9", 95.06, 93.66], ["M9", 95.06, 97.66],
  ["M9", 95.06, 131.66], ["M9", 95.06, 135.66], ["M9", 95.06, 139.66], ["M9", 95.06, 143.66], ["M9", 95.06, 147.66],
  ["M9", 95.06, 181.66], ["M9", 95.06, 185.66], ["M9", 95.06, 189.66], ["M9", 95.06, 193.66], ["M9", 95.06, 197.66],
  ["M9", 95.06, 231.66], ["M9", 95.06, 235.66], ["M9", 95.06, 239.66], ["M9", 95.06, 243.66], ["M9", 95.06, 247.66],
  ["M9", 95.06, 281.66], ["M9", 95.06, 285.66], ["M9", 95.06, 289.66], ["M9", 95.06, 293.66], ["M9", 95.06, 297.66],
  ["M9", 95.06, 331.66], ["M9", 95.06, 335.66], ["M9", 95.06, 339.66], ["M9", 95.06, 343.66], ["M9", 95.06, 347.66],
  ["M9", 95.06, 381.66], ["M9", 95.06, 385.66], ["M9", 95.06, 389.66], ["M9", 95.06, 393.66], ["M9", 95.06, 397.66],
  ["M9", 95.06, 431.66], ["M9", 95.06, 435.66], ["M9", 95.06, 439.66], ["M9", 95.06, 443.66], ["M9", 95.06, 447.66],
  ["M9", 95.06, 481.66], ["M9", 95.06, 485.66], ["M9", 95.06, 489.66], ["M9", 95.06, 493.66], ["M9", 95.06, 497.66],
  ["M9", 145.06, 31.66], ["M9", 145.06, 35.66], ["M9", 145.06, 39.66], ["M9", 145.06, 43.66], ["M9", 145.06, 47.66],
  ["M9", 145.06, 81.66], ["M9", 145.06, 85.66], ["M9", 145.06, 89.66], ["M9", 145.06, 93.66], ["M9", 145.06, 97.66],
  ["M9", 145.06, 131.66], ["M9", 145.06, 135.66], ["M9", 145.06, 139.66], ["M9", 145.06, 143.66], ["M9", 145.06, 147.66],
  ["M9", 145.06, 181.66], ["M9", 145.06, 185.66], ["M9", 145.06, 189.66], ["M9", 145.06, 193.66], ["M9", 145.06, 197.66],
  ["M9", 145.06, 231.66], ["M9", 145.06, 235.66], ["M9", 145.06, 239.66], ["M9", 145.06, 243.66], ["M9", 145.06, 247.66],
  ["M9", 145.06, 281.66], ["M9", 145.06, 285.66], ["M9", 145.06, 289.66], ["M9", 145.06, 293.66], ["M9", 145.06, 297.66],
  ["M9", 145.06, 331.66], ["M9", 145.06, 335.66], ["M9", 145.06, 339.66], ["M9", 145.06, 343.66], ["M9", 145.06, 347.66],
  ["M9", 145.06, 381.66], ["M9", 145.06, 385.66], ["M9", 145.06, 389.66], ["M9", 145.06, 393.66], ["M9", 145.06, 397.66],
  ["M9", 145.06, 431.66], ["M9", 145.06, 435.66], ["M9", 145.06, 439.66], ["M9", 145.06, 443.66], ["M9", 145.06, 447.66],
  ["M9", 145.06, 481.66], ["M9", 145.06, 485.66], ["M9", 145.06, 489.66], ["M9", 145.06, 493.66], ["M9", 145.06, 497.66],
]
sources.VSS = [
  ["M9", 20.06, 6.66], ["M9", 20.06, 10.66], ["M9", 20.06, 14.66], ["M9", 20.06, 18.66], ["M9", 20.06, 22.66],
  ["M9", 20.06, 56.66], ["M9", 20.06, 60.66], ["M9", 20.06, 64.66], ["M9", 20.06, 68.66], ["M9", 20.06, 72.66],
  ["M9", 20.06, 106.66], ["M9", 20.06, 110.66], ["M9", 20.06, 114.66], ["M9", 20.06, 118.66], ["M9", 20.06, 122.66],
  ["M9", 20.06, 156.66], ["M9", 20.06, 160.66], ["M9", 20.06, 164.66], ["M9", 20.06, 168.66], ["M9", 20.06, 172.66],
  ["M9", 20.06, 206.66], ["M9", 20.06, 210.66], ["M9", 20.06, 214.66], ["M9", 20.06, 218.66], ["M9", 20.06, 222.66],
  ["M9", 20.06, 256.66], ["M9", 20.06, 260.66], ["M9", 20.06, 264.66], ["M9", 20.06, 268.66], ["M9", 20.06, 272.66],
  ["M9", 20.06, 306.66], ["M9", 20.06, 310.66], ["M9", 20.06, 314.66], ["M9", 20.06, 318.66], ["M9", 20.06, 322.66],
  ["M9", 20.06, 356.66], ["M9", 20.06, 360.66], ["M9", 20.06, 364.66], ["M9", 20.06, 368.66], ["M9", 20.06, 372.66],
  ["M9", 20.06, 406.66], ["M9", 20.06, 410.66], ["M9", 20.06, 414.66], ["M9", 20.06, 418.66], ["M9", 20.06, 422.66],
  ["M9", 20.06, 456.66], ["M9", 20.06, 460.66], ["M9", 20.06, 464.66], ["M9", 20.06, 468.66], ["M9", 20.06, 472.66],
  ["M9", 20.06, 506.66], ["M9", 20.06, 510.66], ["M9", 20.06, 514.66], ["M9", 20.06, 518.66], ["M9", 20.06, 522.66],
  ["M9", 70.06, 6.66], ["M9", 70.06, 10.66], ["M9", 70.06, 14.66], ["M9", 70.06, 18.66], ["M9", 70.06, 22.66],
  ["M9", 70.06, 56.66], ["M9", 70.06, 60.66], ["M9", 70.06, 64.66], ["M9", 70.06, 68.66], ["M9", 70.06, 72.66],
  ["M9", 70.06, 106.66], ["M9", 70.06, 110.66], ["M9", 70.06, 114.66], ["M9", 70.06, 118.66], ["M9", 70.06, 122.66],
  ["M9", 70.06, 156.66], ["M9", 70.06, 160.66], ["M9", 70.06, 164.66], ["M9", 70.06, 168.66], ["M9", 70.06, 172.66],
  ["M9", 70.06, 206.66], ["M9", 70.06, 210.66], ["M9", 70.06, 214.66], ["M9", 70.06, 218.66], ["M9", 70.06, 222.66],
  ["M9", 70.06, 256.66], ["M9", 70.06, 260.66], ["M9", 70.06, 264.66], ["M9", 70.06, 268.66], ["M9", 70.06, 272.66],
  ["M9", 70.06, 306.66], ["M9", 70.06, 310.66], ["M9", 70.06, 314.66], ["M9", 70.06, 318.66], ["M9", 70.06, 322.66],
  ["M9", 70.06, 356.66], ["M9", 70.06, 360.66], ["M9", 70.06, 364.66], ["M9", 70.06, 368.66], ["M9", 70.06, 372.66],
  ["M9", 70.06, 406.66], ["M9", 70.06, 410.66], ["M9", 70.06, 414.66], ["M9", 70.06, 418.66], ["M9", 70.06, 422.66],
  ["M9", 70.06, 456.66], ["M9", 70.06, 460.66], ["M9", 70.06, 464.66], ["M9", 70.06, 468.66], ["M9", 70.06, 472.66],
  ["M9", 70.06, 506.66], ["M9", 70.06, 510.66], ["M9", 70.06, 514.66], ["M9", 70.06, 518.66], ["M9", 70.06, 522.66],
  ["M9", 120.06, 6.66], ["M9", 120.06, 10.66], ["M9", 120.06, 14.66], ["M9", 120.06, 18.66], ["M9", 120.06, 22.66],
  ["M9", 120.06, 56.66], ["M9", 120.06, 60.66], ["M9", 120.06, 64.66], ["M9", 120.06, 68.66], ["M9", 120.06, 72.66],
  ["M9", 120.06, 106.66], ["M9", 120.06, 110.66], ["M9", 120.06, 114.66], ["M9", 120.06, 118.66], ["M9", 120.06, 122.66],
  ["M9", 120.06, 156.66], ["M9", 120.06, 160.66], ["M9", 120.06, 164.66], ["M9", 120.06, 168.66], ["M9", 120.06, 172.66],
  ["M9", 120.06, 206.66], ["M9", 120.06, 210.66], ["M9", 120.06, 214.66], ["M9", 120.06, 218.66], ["M9", 120.06, 222.66],
  ["M9", 120.06, 256.66], ["M9", 120.06, 260.66], ["M9", 120.06, 264.66], ["M9", 120.06, 268.66], ["M9", 120.06, 272.66],
  ["M9", 120.06, 306.66], ["M9", 120.06, 310.66], ["M9", 120.06, 314.66], ["M9", 120.06, 318.66], ["M9", 120.06, 322.66],
  ["M9", 120.06, 356.66], ["M9", 120.06, 360.66], ["M9", 120.06, 364.66], ["M9", 120.06, 368.66], ["M9", 120.06, 372.66],
  ["M9", 120.06, 406.66], ["M9", 120.06, 410.66], ["M9", 120.06, 414.66], ["M9", 120.06, 418.66], ["M9", 120.06, 422.66],
  ["M9", 120.06, 456.66], ["M9", 120.06, 460.66], ["M9", 120.06, 464.66], ["M9", 120.06, 468.66], ["M9", 120.06, 472.66],
  ["M9", 120.06, 506.66], ["M9", 120.06, 510.66], ["M9", 120.06, 514.66], ["M9", 120.06, 518.66], ["M9", 120.06, 522.66],
  ["M9", 170.06, 6.66], ["M9", 170.06, 10.66], ["M9", 170.06, 14.66], ["M9", 170.06, 18.66], ["M9", 170.06, 22.66],
  ["M9", 170.06, 56.66], ["M9", 170.06, 60.66], ["M9", 170.06, 64.66], ["M9", 170.06, 68.66], ["M9", 170.06, 72.66],
  ["M9", 170.06, 106.66], ["M9", 170.06, 110.66], ["M9", 170.06, 114.66], ["M9", 170.06, 118.66], ["M9", 170.06, 122.66],
  ["M9", 170.06, 156.66], ["M9", 170.06, 160.66], ["M9", 170.06, 164.66], ["M9", 170.06, 168.66], ["M9", 170.06, 172.66],
  ["M9", 170.06, 206.66], ["M9", 170.06, 210.66], ["M9", 170.06, 214.66], ["M9", 170.06, 218.66], ["M9", 170.06, 222.66],
  ["M9", 170.06, 256.66], ["M9", 170.06, 260.66], ["M9", 170.06, 264.66], ["M9", 170.06, 268.66], ["M9", 170.06, 272.66],
  ["M9", 170.06, 306.66], ["M9", 170.06, 310.66], ["M9", 170.06, 314.66], ["M9", 170.06, 318.66], ["M9", 170.06, 322.66],
  ["M9", 170.06, 356.66], ["M9", 170.06, 360.66], ["M9", 170.06, 364.66], ["M9", 170.06, 368.66], ["M9", 170.06, 372.66],
  ["M9", 170.06, 406.66], ["M9", 170.06, 410.66], ["M9", 170.06, 414.66], ["M9", 170.06, 418.66], ["M9", 170.06, 422.66],
  ["M9", 170.06, 456.66], ["M9", 170.06, 460.66], ["M9", 170.06, 464.66], ["M9", 170.06, 468.66], ["M9", 170.06, 472.66],
  ["M9", 170.06, 506.66], ["M9", 170.06, 510.66], ["M9", 170.06, 514.66], ["M9", 170.06, 518.66], ["M9", 170.06, 522.66],
]

