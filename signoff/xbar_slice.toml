include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"

[files]
synth = "build/slice/results/asap7/xbar_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/xbar_slice/base/6_final.odb"
gds = "build/slice/results/asap7/xbar_slice/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

[[mode]]
name = "func"
sdc = ["constraints/xbar_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Block bench at the slice pins, which also taps the clock gates and SRAM macros to check the gate enables and bank select
[[extra_bench]]
top = "xbar_slice_tb"
files = ["tb/xbar_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=fill", "+test=reset"]

# Port budgets of the slice, rebudgeted from flat timing in the specification (Port budgets of the partitions)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The landing valids have a budget of their own, measured on top route run 21 (specification, Port budgets of the
# partitions); this entry comes first, since the first that matches binds
[[timing.port]]
name = ["land_valid*"]
input_ns = [0.085, 0.485]

[[timing.port]]
name = ["land_*", "wake"]
input_ns = [0.030, 0.585]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.125, 0.570]

[[timing.port]]
name = ["credit_return"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["out_credit"]
input_ns = [-0.045, 0.470]

[[timing.port]]
name = ["out_valid", "out_flit*"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 43.0]
output_pct = [0.0, 43.0]
