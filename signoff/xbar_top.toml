include = "signoff/xbar_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/results/asap7/xbar_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/xbar_top/base/6_final.odb"
gds = "build/top/results/asap7/xbar_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "xbar_slice"
lef = "build/slice/views/xbar_slice.lef"
gds = "build/slice/results/asap7/xbar_slice/base/6_final.gds"
lib = { slow = "build/slice/views/xbar_slice_slow.lib", fast = "build/slice/views/xbar_slice_fast.lib", typical = "build/slice/views/xbar_slice_typical.lib" }

[[macro]]
name = "xbar_ingress"
lef = "build/ingress/views/xbar_ingress.lef"
gds = "build/ingress/results/asap7/xbar_ingress/base/6_final.gds"
lib = { slow = "build/ingress/views/xbar_ingress_slow.lib", fast = "build/ingress/views/xbar_ingress_fast.lib", typical = "build/ingress/views/xbar_ingress_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

# Scan ports in func, and the other ports in shift, where the specification gives no budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["in*", "out*", "apb_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
