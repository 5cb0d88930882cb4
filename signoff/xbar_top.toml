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

# APB write data above the port enables, the only writable register
[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the port enable register, the only writable one, takes bits 7 to 0 of the write data"

# Clock crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.settings_req", "u_apb_regs.settings_ack", "u_apb_regs.snapshot_req", "u_apb_regs.snapshot_ack"]
reason = "toggle request and acknowledge of the settings and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.settings_word", "u_apb_regs.snapshot_index", "u_apb_regs.snapshot"]
reason = "the settings word and the snapshot index are held by the APB side until the acknowledge returns, and the fabric takes them on its synchronized request; the snapshot is held by the fabric and taken on the APB side's synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a reset synchronizer in each domain"

# Bumps on the M9 straps, 16 um pads every 50 um for each rail, written by scripts/power_sources.py
[power]
sources.VDD = [
  ["M9", 38.58, 42.00], ["M9", 38.58, 50.00], ["M9", 38.58, 58.00], ["M9", 38.58, 92.00],
  ["M9", 38.58, 100.00], ["M9", 38.58, 108.00], ["M9", 38.58, 142.00], ["M9", 38.58, 150.00],
  ["M9", 38.58, 158.00], ["M9", 88.58, 42.00], ["M9", 88.58, 50.00], ["M9", 88.58, 58.00],
  ["M9", 88.58, 92.00], ["M9", 88.58, 100.00], ["M9", 88.58, 108.00], ["M9", 88.58, 142.00],
  ["M9", 88.58, 150.00], ["M9", 88.58, 158.00], ["M9", 138.58, 42.00], ["M9", 138.58, 50.00],
  ["M9", 138.58, 58.00], ["M9", 138.58, 92.00], ["M9", 138.58, 100.00], ["M9", 138.58, 108.00],
  ["M9", 138.58, 142.00], ["M9", 138.58, 150.00], ["M9", 138.58, 158.00], ["M9", 188.58, 42.00],
  ["M9", 188.58, 50.00], ["M9", 188.58, 58.00], ["M9", 188.58, 92.00], ["M9", 188.58, 100.00],
  ["M9", 188.58, 108.00], ["M9", 188.58, 142.00], ["M9", 188.58, 150.00], ["M9", 188.58, 158.00],
  ["M9", 238.58, 42.00], ["M9", 238.58, 50.00], ["M9", 238.58, 58.00], ["M9", 238.58, 92.00],
  ["M9", 238.58, 100.00], ["M9", 238.58, 108.00], ["M9", 238.58, 142.00], ["M9", 238.58, 150.00],
  ["M9", 238.58, 158.00], ["M9", 288.58, 42.00], ["M9", 288.58, 50.00], ["M9", 288.58, 58.00],
  ["M9", 288.58, 92.00], ["M9", 288.58, 100.00], ["M9", 288.58, 108.00], ["M9", 288.58, 142.00],
  ["M9", 288.58, 150.00], ["M9", 288.58, 158.00], ["M9", 338.58, 42.00], ["M9", 338.58, 50.00],
  ["M9", 338.58, 58.00], ["M9", 338.58, 92.00], ["M9", 338.58, 100.00], ["M9", 338.58, 108.00],
  ["M9", 338.58, 142.00], ["M9", 338.58, 150.00], ["M9", 338.58, 158.00], ["M9", 388.58, 42.00],
  ["M9", 388.58, 50.00], ["M9", 388.58, 58.00], ["M9", 388.58, 92.00], ["M9", 388.58, 100.00],
  ["M9", 388.58, 108.00], ["M9", 388.58, 142.00], ["M9", 388.58, 150.00], ["M9", 388.58, 158.00],
  ["M9", 438.58, 42.00], ["M9", 438.58, 50.00], ["M9", 438.58, 58.00], ["M9", 438.58, 92.00],
  ["M9", 438.58, 100.00], ["M9", 438.58, 108.00], ["M9", 438.58, 142.00], ["M9", 438.58, 150.00],
  ["M9", 438.58, 158.00], ["M9", 488.58, 42.00], ["M9", 488.58, 50.00], ["M9", 488.58, 58.00],
  ["M9", 488.58, 92.00], ["M9", 488.58, 100.00], ["M9", 488.58, 108.00], ["M9", 488.58, 142.00],
  ["M9", 488.58, 150.00], ["M9", 488.58, 158.00], ["M9", 538.58, 42.00], ["M9", 538.58, 50.00],
  ["M9", 538.58, 58.00], ["M9", 538.58, 92.00], ["M9", 538.58, 100.00], ["M9", 538.58, 108.00],
  ["M9", 538.58, 142.00], ["M9", 538.58, 150.00], ["M9", 538.58, 158.00],
]
sources.VSS = [
  ["M9", 13.58, 17.00], ["M9", 13.58, 25.00], ["M9", 13.58, 33.00], ["M9", 13.58, 67.00],
  ["M9", 13.58, 75.00], ["M9", 13.58, 83.00], ["M9", 13.58, 117.00], ["M9", 13.58, 125.00],
  ["M9", 13.58, 133.00], ["M9", 13.58, 167.00], ["M9", 13.58, 175.00], ["M9", 13.58, 183.00],
  ["M9", 63.58, 17.00], ["M9", 63.58, 25.00], ["M9", 63.58, 33.00], ["M9", 63.58, 67.00],
  ["M9", 63.58, 75.00], ["M9", 63.58, 83.00], ["M9", 63.58, 117.00], ["M9", 63.58, 125.00],
  ["M9", 63.58, 133.00], ["M9", 63.58, 167.00], ["M9", 63.58, 175.00], ["M9", 63.58, 183.00],
  ["M9", 113.58, 17.00], ["M9", 113.58, 25.00], ["M9", 113.58, 33.00], ["M9", 113.58, 67.00],
  ["M9", 113.58, 75.00], ["M9", 113.58, 83.00], ["M9", 113.58, 117.00], ["M9", 113.58, 125.00],
  ["M9", 113.58, 133.00], ["M9", 113.58, 167.00], ["M9", 113.58, 175.00], ["M9", 113.58, 183.00],
  ["M9", 163.58, 17.00], ["M9", 163.58, 25.00], ["M9", 163.58, 33.00], ["M9", 163.58, 67.00],
  ["M9", 163.58, 75.00], ["M9", 163.58, 83.00], ["M9", 163.58, 117.00], ["M9", 163.58, 125.00],
  ["M9", 163.58, 133.00], ["M9", 163.58, 167.00], ["M9", 163.58, 175.00], ["M9", 163.58, 183.00],
  ["M9", 213.58, 17.00], ["M9", 213.58, 25.00], ["M9", 213.58, 33.00], ["M9", 213.58, 67.00],
  ["M9", 213.58, 75.00], ["M9", 213.58, 83.00], ["M9", 213.58, 117.00], ["M9", 213.58, 125.00],
  ["M9", 213.58, 133.00], ["M9", 213.58, 167.00], ["M9", 213.58, 175.00], ["M9", 213.58, 183.00],
  ["M9", 263.58, 17.00], ["M9", 263.58, 25.00], ["M9", 263.58, 33.00], ["M9", 263.58, 67.00],
  ["M9", 263.58, 75.00], ["M9", 263.58, 83.00], ["M9", 263.58, 117.00], ["M9", 263.58, 125.00],
  ["M9", 263.58, 133.00], ["M9", 263.58, 167.00], ["M9", 263.58, 175.00], ["M9", 263.58, 183.00],
  ["M9", 313.58, 17.00], ["M9", 313.58, 25.00], ["M9", 313.58, 33.00], ["M9", 313.58, 67.00],
  ["M9", 313.58, 75.00], ["M9", 313.58, 83.00], ["M9", 313.58, 117.00], ["M9", 313.58, 125.00],
  ["M9", 313.58, 133.00], ["M9", 313.58, 167.00], ["M9", 313.58, 175.00], ["M9", 313.58, 183.00],
  ["M9", 363.58, 17.00], ["M9", 363.58, 25.00], ["M9", 363.58, 33.00], ["M9", 363.58, 67.00],
  ["M9", 363.58, 75.00], ["M9", 363.58, 83.00], ["M9", 363.58, 117.00], ["M9", 363.58, 125.00],
  ["M9", 363.58, 133.00], ["M9", 363.58, 167.00], ["M9", 363.58, 175.00], ["M9", 363.58, 183.00],
  ["M9", 413.58, 17.00], ["M9", 413.58, 25.00], ["M9", 413.58, 33.00], ["M9", 413.58, 67.00],
  ["M9", 413.58, 75.00], ["M9", 413.58, 83.00], ["M9", 413.58, 117.00], ["M9", 413.58, 125.00],
  ["M9", 413.58, 133.00], ["M9", 413.58, 167.00], ["M9", 413.58, 175.00], ["M9", 413.58, 183.00],
  ["M9", 463.58, 17.00], ["M9", 463.58, 25.00], ["M9", 463.58, 33.00], ["M9", 463.58, 67.00],
  ["M9", 463.58, 75.00], ["M9", 463.58, 83.00], ["M9", 463.58, 117.00], ["M9", 463.58, 125.00],
  ["M9", 463.58, 133.00], ["M9", 463.58, 167.00], ["M9", 463.58, 175.00], ["M9", 463.58, 183.00],
  ["M9", 513.58, 17.00], ["M9", 513.58, 25.00], ["M9", 513.58, 33.00], ["M9", 513.58, 67.00],
  ["M9", 513.58, 75.00], ["M9", 513.58, 83.00], ["M9", 513.58, 117.00], ["M9", 513.58, 125.00],
  ["M9", 513.58, 133.00], ["M9", 513.58, 167.00], ["M9", 513.58, 175.00], ["M9", 513.58, 183.00],
]
