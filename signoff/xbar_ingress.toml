include = "signoff/xbar_ingress.limits.toml"
design = "designs/xbar_ingress.json"

[files]
synth = "build/ingress/results/asap7/xbar_ingress/base/1_2_yosys.v"
odb = "build/ingress/results/asap7/xbar_ingress/base/6_final.odb"
gds = "build/ingress/results/asap7/xbar_ingress/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

[[mode]]
name = "func"
sdc = ["constraints/xbar_ingress_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_ingress_shift.sdc"]

# Port budgets of the ingress, rebudgeted from flat timing in the specification (Port budgets of the partitions)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in*_valid", "in*_flit*"]
modes = ["func"]
input_ns = [-0.020, 0.515]

[[timing.port]]
name = ["in*_credit"]
modes = ["func"]
output_ns = [0.0, 0.475]
load_ff = 10.0

[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["slice_credit*"]
modes = ["func"]
input_ns = [0.125, 0.430]

[[timing.port]]
name = ["port_enable*"]
modes = ["func"]
input_ns = [0.045, 0.425]

[[timing.port]]
name = ["settings_valid", "rst_n"]
modes = ["func"]
input_ns = [0.025, 0.245]

[[timing.port]]
name = ["accept*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 43.0]
output_pct = [0.0, 43.0]

[[timing.port]]
name = ["in*", "bcast_*", "slice_credit*", "port_enable*", "settings_valid", "rst_n", "accept*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The bench builds the whole top, so the slices' SRAM models are needed here too
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Block bench at the ingress pins, checked exactly in every cycle against its own model
[[extra_bench]]
top = "xbar_ingress_tb"
files = ["tb/xbar_ingress_tb.sv"]
plusargs = ["+test=traffic", "+test=sparse", "+test=contention", "+test=enable", "+test=reset"]
