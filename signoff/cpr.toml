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

