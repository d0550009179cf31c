include = "signoff/cpr_tributary.limits.toml"
design = "designs/cpr_tributary.json"

[files]
synth = "build/cpr_tributary/1_synth.v"
odb = "build/cpr_tributary/6_final.odb"
gds = "build/cpr_tributary/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_tributary/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tributary/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cpr_tributary/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cpr_tributary/bist.sdc"]

# PORT BUDGETS
# The partition's own budgets, derived from the top's in Timing constraints,
# section Partition port budgets.
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["rst_n", "ramp_*", "cfg_*", "bist_run"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["freq_*", "bist_done", "bist_fail"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 1.450]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 2.000]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement, so synthesis has neither"

[power]
workload = "test=workload"
