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
