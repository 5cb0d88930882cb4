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
# The plan's scan budget, 40% of the shift period, holds in shift only. In func nothing outside uses the scan ports,
# and they take a nominal 5%, since every budget must be above 0.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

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
to = ["u_rst_sync_clk.stage1", "u_rst_sync_clk.rst_n_out", "u_rst_cross_pclk.stage1", "u_rst_cross_pclk.rst_n_out",
      "u_rst_sync_pclk.stage1", "u_rst_sync_pclk.rst_n_out", "u_presetn_cross_clk.stage1", "u_presetn_cross_clk.rst_n_out"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and are released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_cross_pclk.rst_n_out"]
to = ["u_apb_regs.u_apb_seen_sync.stage1", "u_apb_regs.u_apb_seen_sync.rst_n_out"]
modes = ["func"]
reason = "the APB side's copy of the fabric reset holds the fabric half of both handshakes until the APB half has been reset; it asserts asynchronously and is released through a reset synchronizer in clk"

# Bumps on the M9 straps, 16 um pads every 50 um for each rail, written by scripts/power_sources.py
[power]
sources.VDD = [
  ["M9", 22.78, 44.00], ["M9", 22.78, 50.00], ["M9", 22.78, 56.00], ["M9", 28.78, 44.00],
  ["M9", 28.78, 50.00], ["M9", 28.78, 56.00], ["M9", 34.78, 44.00], ["M9", 34.78, 50.00],
  ["M9", 34.78, 56.00], ["M9", 22.78, 94.00], ["M9", 22.78, 100.00], ["M9", 22.78, 106.00],
  ["M9", 28.78, 94.00], ["M9", 28.78, 100.00], ["M9", 28.78, 106.00], ["M9", 34.78, 94.00],
  ["M9", 34.78, 100.00], ["M9", 34.78, 106.00], ["M9", 22.78, 144.00], ["M9", 22.78, 150.00],
  ["M9", 22.78, 156.00], ["M9", 28.78, 144.00], ["M9", 28.78, 150.00], ["M9", 28.78, 156.00],
  ["M9", 34.78, 144.00], ["M9", 34.78, 150.00], ["M9", 34.78, 156.00], ["M9", 22.78, 194.00],
  ["M9", 22.78, 200.00], ["M9", 22.78, 206.00], ["M9", 28.78, 194.00], ["M9", 28.78, 200.00],
  ["M9", 28.78, 206.00], ["M9", 34.78, 194.00], ["M9", 34.78, 200.00], ["M9", 34.78, 206.00],
  ["M9", 72.78, 44.00], ["M9", 72.78, 50.00], ["M9", 72.78, 56.00], ["M9", 78.78, 44.00],
  ["M9", 78.78, 50.00], ["M9", 78.78, 56.00], ["M9", 84.78, 44.00], ["M9", 84.78, 50.00],
  ["M9", 84.78, 56.00], ["M9", 72.78, 94.00], ["M9", 72.78, 100.00], ["M9", 72.78, 106.00],
  ["M9", 78.78, 94.00], ["M9", 78.78, 100.00], ["M9", 78.78, 106.00], ["M9", 84.78, 94.00],
  ["M9", 84.78, 100.00], ["M9", 84.78, 106.00], ["M9", 72.78, 144.00], ["M9", 72.78, 150.00],
  ["M9", 72.78, 156.00], ["M9", 78.78, 144.00], ["M9", 78.78, 150.00], ["M9", 78.78, 156.00],
  ["M9", 84.78, 144.00], ["M9", 84.78, 150.00], ["M9", 84.78, 156.00], ["M9", 72.78, 194.00],
  ["M9", 72.78, 200.00], ["M9", 72.78, 206.00], ["M9", 78.78, 194.00], ["M9", 78.78, 200.00],
  ["M9", 78.78, 206.00], ["M9", 84.78, 194.00], ["M9", 84.78, 200.00], ["M9", 84.78, 206.00],
  ["M9", 122.78, 44.00], ["M9", 122.78, 50.00], ["M9", 122.78, 56.00], ["M9", 128.78, 44.00],
  ["M9", 128.78, 50.00], ["M9", 128.78, 56.00], ["M9", 134.78, 44.00], ["M9", 134.78, 50.00],
  ["M9", 134.78, 56.00], ["M9", 122.78, 94.00], ["M9", 122.78, 100.00], ["M9", 122.78, 106.00],
  ["M9", 128.78, 94.00], ["M9", 128.78, 100.00], ["M9", 128.78, 106.00], ["M9", 134.78, 94.00],
  ["M9", 134.78, 100.00], ["M9", 134.78, 106.00], ["M9", 122.78, 144.00], ["M9", 122.78, 150.00],
  ["M9", 122.78, 156.00], ["M9", 128.78, 144.00], ["M9", 128.78, 150.00], ["M9", 128.78, 156.00],
  ["M9", 134.78, 144.00], ["M9", 134.78, 150.00], ["M9", 134.78, 156.00], ["M9", 122.78, 194.00],
  ["M9", 122.78, 200.00], ["M9", 122.78, 206.00], ["M9", 128.78, 194.00], ["M9", 128.78, 200.00],
  ["M9", 128.78, 206.00], ["M9", 134.78, 194.00], ["M9", 134.78, 200.00], ["M9", 134.78, 206.00],
  ["M9", 172.78, 44.00], ["M9", 172.78, 50.00], ["M9", 172.78, 56.00], ["M9", 178.78, 44.00],
  ["M9", 178.78, 50.00], ["M9", 178.78, 56.00], ["M9", 184.78, 44.00], ["M9", 184.78, 50.00],
  ["M9", 184.78, 56.00], ["M9", 172.78, 94.00], ["M9", 172.78, 100.00], ["M9", 172.78, 106.00],
  ["M9", 178.78, 94.00], ["M9", 178.78, 100.00], ["M9", 178.78, 106.00], ["M9", 184.78, 94.00],
  ["M9", 184.78, 100.00], ["M9", 184.78, 106.00], ["M9", 172.78, 144.00], ["M9", 172.78, 150.00],
  ["M9", 172.78, 156.00], ["M9", 178.78, 144.00], ["M9", 178.78, 150.00], ["M9", 178.78, 156.00],
  ["M9", 184.78, 144.00], ["M9", 184.78, 150.00], ["M9", 184.78, 156.00], ["M9", 172.78, 194.00],
  ["M9", 172.78, 200.00], ["M9", 172.78, 206.00], ["M9", 178.78, 194.00], ["M9", 178.78, 200.00],
  ["M9", 178.78, 206.00], ["M9", 184.78, 194.00], ["M9", 184.78, 200.00], ["M9", 184.78, 206.00],
  ["M9", 222.78, 44.00], ["M9", 222.78, 50.00], ["M9", 222.78, 56.00], ["M9", 228.78, 44.00],
  ["M9", 228.78, 50.00], ["M9", 228.78, 56.00], ["M9", 234.78, 44.00], ["M9", 234.78, 50.00],
  ["M9", 234.78, 56.00], ["M9", 222.78, 94.00], ["M9", 222.78, 100.00], ["M9", 222.78, 106.00],
  ["M9", 228.78, 94.00], ["M9", 228.78, 100.00], ["M9", 228.78, 106.00], ["M9", 234.78, 94.00],
  ["M9", 234.78, 100.00], ["M9", 234.78, 106.00], ["M9", 222.78, 144.00], ["M9", 222.78, 150.00],
  ["M9", 222.78, 156.00], ["M9", 228.78, 144.00], ["M9", 228.78, 150.00], ["M9", 228.78, 156.00],
  ["M9", 234.78, 144.00], ["M9", 234.78, 150.00], ["M9", 234.78, 156.00], ["M9", 222.78, 194.00],
  ["M9", 222.78, 200.00], ["M9", 222.78, 206.00], ["M9", 228.78, 194.00], ["M9", 228.78, 200.00],
  ["M9", 228.78, 206.00], ["M9", 234.78, 194.00], ["M9", 234.78, 200.00], ["M9", 234.78, 206.00],
  ["M9", 272.78, 44.00], ["M9", 272.78, 50.00], ["M9", 272.78, 56.00], ["M9", 278.78, 44.00],
  ["M9", 278.78, 50.00], ["M9", 278.78, 56.00], ["M9", 284.78, 44.00], ["M9", 284.78, 50.00],
  ["M9", 284.78, 56.00], ["M9", 272.78, 94.00], ["M9", 272.78, 100.00], ["M9", 272.78, 106.00],
  ["M9", 278.78, 94.00], ["M9", 278.78, 100.00], ["M9", 278.78, 106.00], ["M9", 284.78, 94.00],
  ["M9", 284.78, 100.00], ["M9", 284.78, 106.00], ["M9", 272.78, 144.00], ["M9", 272.78, 150.00],
  ["M9", 272.78, 156.00], ["M9", 278.78, 144.00], ["M9", 278.78, 150.00], ["M9", 278.78, 156.00],
  ["M9", 284.78, 144.00], ["M9", 284.78, 150.00], ["M9", 284.78, 156.00], ["M9", 272.78, 194.00],
  ["M9", 272.78, 200.00], ["M9", 272.78, 206.00], ["M9", 278.78, 194.00], ["M9", 278.78, 200.00],
  ["M9", 278.78, 206.00], ["M9", 284.78, 194.00], ["M9", 284.78, 200.00], ["M9", 284.78, 206.00],
  ["M9", 322.78, 44.00], ["M9", 322.78, 50.00], ["M9", 322.78, 56.00], ["M9", 328.78, 44.00],
  ["M9", 328.78, 50.00], ["M9", 328.78, 56.00], ["M9", 334.78, 44.00], ["M9", 334.78, 50.00],
  ["M9", 334.78, 56.00], ["M9", 322.78, 94.00], ["M9", 322.78, 100.00], ["M9", 322.78, 106.00],
  ["M9", 328.78, 94.00], ["M9", 328.78, 100.00], ["M9", 328.78, 106.00], ["M9", 334.78, 94.00],
  ["M9", 334.78, 100.00], ["M9", 334.78, 106.00], ["M9", 322.78, 144.00], ["M9", 322.78, 150.00],
  ["M9", 322.78, 156.00], ["M9", 328.78, 144.00], ["M9", 328.78, 150.00], ["M9", 328.78, 156.00],
  ["M9", 334.78, 144.00], ["M9", 334.78, 150.00], ["M9", 334.78, 156.00], ["M9", 322.78, 194.00],
  ["M9", 322.78, 200.00], ["M9", 322.78, 206.00], ["M9", 328.78, 194.00], ["M9", 328.78, 200.00],
  ["M9", 328.78, 206.00], ["M9", 334.78, 194.00], ["M9", 334.78, 200.00], ["M9", 334.78, 206.00],
  ["M9", 372.78, 44.00], ["M9", 372.78, 50.00], ["M9", 372.78, 56.00], ["M9", 378.78, 44.00],
  ["M9", 378.78, 50.00], ["M9", 378.78, 56.00], ["M9", 384.78, 44.00], ["M9", 384.78, 50.00],
  ["M9", 384.78, 56.00], ["M9", 372.78, 94.00], ["M9", 372.78, 100.00], ["M9", 372.78, 106.00],
  ["M9", 378.78, 94.00], ["M9", 378.78, 100.00], ["M9", 378.78, 106.00], ["M9", 384.78, 94.00],
  ["M9", 384.78, 100.00], ["M9", 384.78, 106.00], ["M9", 372.78, 144.00], ["M9", 372.78, 150.00],
  ["M9", 372.78, 156.00], ["M9", 378.78, 144.00], ["M9", 378.78, 150.00], ["M9", 378.78, 156.00],
  ["M9", 384.78, 144.00], ["M9", 384.78, 150.00], ["M9", 384.78, 156.00], ["M9", 372.78, 194.00],
  ["M9", 372.78, 200.00], ["M9", 372.78, 206.00], ["M9", 378.78, 194.00], ["M9", 378.78, 200.00],
  ["M9", 378.78, 206.00], ["M9", 384.78, 194.00], ["M9", 384.78, 200.00], ["M9", 384.78, 206.00],
  ["M9", 422.78, 44.00], ["M9", 422.78, 50.00], ["M9", 422.78, 56.00], ["M9", 428.78, 44.00],
  ["M9", 428.78, 50.00], ["M9", 428.78, 56.00], ["M9", 434.78, 44.00], ["M9", 434.78, 50.00],
  ["M9", 434.78, 56.00], ["M9", 422.78, 94.00], ["M9", 422.78, 100.00], ["M9", 422.78, 106.00],
  ["M9", 428.78, 94.00], ["M9", 428.78, 100.00], ["M9", 428.78, 106.00], ["M9", 434.78, 94.00],
  ["M9", 434.78, 100.00], ["M9", 434.78, 106.00], ["M9", 422.78, 144.00], ["M9", 422.78, 150.00],
  ["M9", 422.78, 156.00], ["M9", 428.78, 144.00], ["M9", 428.78, 150.00], ["M9", 428.78, 156.00],
  ["M9", 434.78, 144.00], ["M9", 434.78, 150.00], ["M9", 434.78, 156.00], ["M9", 422.78, 194.00],
  ["M9", 422.78, 200.00], ["M9", 422.78, 206.00], ["M9", 428.78, 194.00], ["M9", 428.78, 200.00],
  ["M9", 428.78, 206.00], ["M9", 434.78, 194.00], ["M9", 434.78, 200.00], ["M9", 434.78, 206.00],
  ["M9", 472.78, 44.00], ["M9", 472.78, 50.00], ["M9", 472.78, 56.00], ["M9", 478.78, 44.00],
  ["M9", 478.78, 50.00], ["M9", 478.78, 56.00], ["M9", 484.78, 44.00], ["M9", 484.78, 50.00],
  ["M9", 484.78, 56.00], ["M9", 472.78, 94.00], ["M9", 472.78, 100.00], ["M9", 472.78, 106.00],
  ["M9", 478.78, 94.00], ["M9", 478.78, 100.00], ["M9", 478.78, 106.00], ["M9", 484.78, 94.00],
  ["M9", 484.78, 100.00], ["M9", 484.78, 106.00], ["M9", 472.78, 144.00], ["M9", 472.78, 150.00],
  ["M9", 472.78, 156.00], ["M9", 478.78, 144.00], ["M9", 478.78, 150.00], ["M9", 478.78, 156.00],
  ["M9", 484.78, 144.00], ["M9", 484.78, 150.00], ["M9", 484.78, 156.00], ["M9", 472.78, 194.00],
  ["M9", 472.78, 200.00], ["M9", 472.78, 206.00], ["M9", 478.78, 194.00], ["M9", 478.78, 200.00],
  ["M9", 478.78, 206.00], ["M9", 484.78, 194.00], ["M9", 484.78, 200.00], ["M9", 484.78, 206.00],
  ["M9", 522.78, 44.00], ["M9", 522.78, 50.00], ["M9", 522.78, 56.00], ["M9", 528.78, 44.00],
  ["M9", 528.78, 50.00], ["M9", 528.78, 56.00], ["M9", 534.78, 44.00], ["M9", 534.78, 50.00],
  ["M9", 534.78, 56.00], ["M9", 522.78, 94.00], ["M9", 522.78, 100.00], ["M9", 522.78, 106.00],
  ["M9", 528.78, 94.00], ["M9", 528.78, 100.00], ["M9", 528.78, 106.00], ["M9", 534.78, 94.00],
  ["M9", 534.78, 100.00], ["M9", 534.78, 106.00], ["M9", 522.78, 144.00], ["M9", 522.78, 150.00],
  ["M9", 522.78, 156.00], ["M9", 528.78, 144.00], ["M9", 528.78, 150.00], ["M9", 528.78, 156.00],
  ["M9", 534.78, 144.00], ["M9", 534.78, 150.00], ["M9", 534.78, 156.00], ["M9", 522.78, 194.00],
  ["M9", 522.78, 200.00], ["M9", 522.78, 206.00], ["M9", 528.78, 194.00], ["M9", 528.78, 200.00],
  ["M9", 528.78, 206.00], ["M9", 534.78, 194.00], ["M9", 534.78, 200.00], ["M9", 534.78, 206.00],
]
sources.VSS = [
  ["M9", 47.78, 19.00], ["M9", 47.78, 25.00], ["M9", 47.78, 31.00], ["M9", 53.78, 19.00],
  ["M9", 53.78, 25.00], ["M9", 53.78, 31.00], ["M9", 59.78, 19.00], ["M9", 59.78, 25.00],
  ["M9", 59.78, 31.00], ["M9", 47.78, 69.00], ["M9", 47.78, 75.00], ["M9", 47.78, 81.00],
  ["M9", 53.78, 69.00], ["M9", 53.78, 75.00], ["M9", 53.78, 81.00], ["M9", 59.78, 69.00],
  ["M9", 59.78, 75.00], ["M9", 59.78, 81.00], ["M9", 47.78, 119.00], ["M9", 47.78, 125.00],
  ["M9", 47.78, 131.00], ["M9", 53.78, 119.00], ["M9", 53.78, 125.00], ["M9", 53.78, 131.00],
  ["M9", 59.78, 119.00], ["M9", 59.78, 125.00], ["M9", 59.78, 131.00], ["M9", 47.78, 169.00],
  ["M9", 47.78, 175.00], ["M9", 47.78, 181.00], ["M9", 53.78, 169.00], ["M9", 53.78, 175.00],
  ["M9", 53.78, 181.00], ["M9", 59.78, 169.00], ["M9", 59.78, 175.00], ["M9", 59.78, 181.00],
  ["M9", 47.78, 219.00], ["M9", 47.78, 225.00], ["M9", 47.78, 231.00], ["M9", 53.78, 219.00],
  ["M9", 53.78, 225.00], ["M9", 53.78, 231.00], ["M9", 59.78, 219.00], ["M9", 59.78, 225.00],
  ["M9", 59.78, 231.00], ["M9", 97.78, 19.00], ["M9", 97.78, 25.00], ["M9", 97.78, 31.00],
  ["M9", 103.78, 19.00], ["M9", 103.78, 25.00], ["M9", 103.78, 31.00], ["M9", 109.78, 19.00],
  ["M9", 109.78, 25.00], ["M9", 109.78, 31.00], ["M9", 97.78, 69.00], ["M9", 97.78, 75.00],
  ["M9", 97.78, 81.00], ["M9", 103.78, 69.00], ["M9", 103.78, 75.00], ["M9", 103.78, 81.00],
  ["M9", 109.78, 69.00], ["M9", 109.78, 75.00], ["M9", 109.78, 81.00], ["M9", 97.78, 119.00],
  ["M9", 97.78, 125.00], ["M9", 97.78, 131.00], ["M9", 103.78, 119.00], ["M9", 103.78, 125.00],
  ["M9", 103.78, 131.00], ["M9", 109.78, 119.00], ["M9", 109.78, 125.00], ["M9", 109.78, 131.00],
  ["M9", 97.78, 169.00], ["M9", 97.78, 175.00], ["M9", 97.78, 181.00], ["M9", 103.78, 169.00],
  ["M9", 103.78, 175.00], ["M9", 103.78, 181.00], ["M9", 109.78, 169.00], ["M9", 109.78, 175.00],
  ["M9", 109.78, 181.00], ["M9", 97.78, 219.00], ["M9", 97.78, 225.00], ["M9", 97.78, 231.00],
  ["M9", 103.78, 219.00], ["M9", 103.78, 225.00], ["M9", 103.78, 231.00], ["M9", 109.78, 219.00],
  ["M9", 109.78, 225.00], ["M9", 109.78, 231.00], ["M9", 147.78, 19.00], ["M9", 147.78, 25.00],
  ["M9", 147.78, 31.00], ["M9", 153.78, 19.00], ["M9", 153.78, 25.00], ["M9", 153.78, 31.00],
  ["M9", 159.78, 19.00], ["M9", 159.78, 25.00], ["M9", 159.78, 31.00], ["M9", 147.78, 69.00],
  ["M9", 147.78, 75.00], ["M9", 147.78, 81.00], ["M9", 153.78, 69.00], ["M9", 153.78, 75.00],
  ["M9", 153.78, 81.00], ["M9", 159.78, 69.00], ["M9", 159.78, 75.00], ["M9", 159.78, 81.00],
  ["M9", 147.78, 119.00], ["M9", 147.78, 125.00], ["M9", 147.78, 131.00], ["M9", 153.78, 119.00],
  ["M9", 153.78, 125.00], ["M9", 153.78, 131.00], ["M9", 159.78, 119.00], ["M9", 159.78, 125.00],
  ["M9", 159.78, 131.00], ["M9", 147.78, 169.00], ["M9", 147.78, 175.00], ["M9", 147.78, 181.00],
  ["M9", 153.78, 169.00], ["M9", 153.78, 175.00], ["M9", 153.78, 181.00], ["M9", 159.78, 169.00],
  ["M9", 159.78, 175.00], ["M9", 159.78, 181.00], ["M9", 147.78, 219.00], ["M9", 147.78, 225.00],
  ["M9", 147.78, 231.00], ["M9", 153.78, 219.00], ["M9", 153.78, 225.00], ["M9", 153.78, 231.00],
  ["M9", 159.78, 219.00], ["M9", 159.78, 225.00], ["M9", 159.78, 231.00], ["M9", 197.78, 19.00],
  ["M9", 197.78, 25.00], ["M9", 197.78, 31.00], ["M9", 203.78, 19.00], ["M9", 203.78, 25.00],
  ["M9", 203.78, 31.00], ["M9", 209.78, 19.00], ["M9", 209.78, 25.00], ["M9", 209.78, 31.00],
  ["M9", 197.78, 69.00], ["M9", 197.78, 75.00], ["M9", 197.78, 81.00], ["M9", 203.78, 69.00],
  ["M9", 203.78, 75.00], ["M9", 203.78, 81.00], ["M9", 209.78, 69.00], ["M9", 209.78, 75.00],
  ["M9", 209.78, 81.00], ["M9", 197.78, 119.00], ["M9", 197.78, 125.00], ["M9", 197.78, 131.00],
  ["M9", 203.78, 119.00], ["M9", 203.78, 125.00], ["M9", 203.78, 131.00], ["M9", 209.78, 119.00],
  ["M9", 209.78, 125.00], ["M9", 209.78, 131.00], ["M9", 197.78, 169.00], ["M9", 197.78, 175.00],
  ["M9", 197.78, 181.00], ["M9", 203.78, 169.00], ["M9", 203.78, 175.00], ["M9", 203.78, 181.00],
  ["M9", 209.78, 169.00], ["M9", 209.78, 175.00], ["M9", 209.78, 181.00], ["M9", 197.78, 219.00],
  ["M9", 197.78, 225.00], ["M9", 197.78, 231.00], ["M9", 203.78, 219.00], ["M9", 203.78, 225.00],
  ["M9", 203.78, 231.00], ["M9", 209.78, 219.00], ["M9", 209.78, 225.00], ["M9", 209.78, 231.00],
  ["M9", 247.78, 19.00], ["M9", 247.78, 25.00], ["M9", 247.78, 31.00], ["M9", 253.78, 19.00],
  ["M9", 253.78, 25.00], ["M9", 253.78, 31.00], ["M9", 259.78, 19.00], ["M9", 259.78, 25.00],
  ["M9", 259.78, 31.00], ["M9", 247.78, 69.00], ["M9", 247.78, 75.00], ["M9", 247.78, 81.00],
  ["M9", 253.78, 69.00], ["M9", 253.78, 75.00], ["M9", 253.78, 81.00], ["M9", 259.78, 69.00],
  ["M9", 259.78, 75.00], ["M9", 259.78, 81.00], ["M9", 247.78, 119.00], ["M9", 247.78, 125.00],
  ["M9", 247.78, 131.00], ["M9", 253.78, 119.00], ["M9", 253.78, 125.00], ["M9", 253.78, 131.00],
  ["M9", 259.78, 119.00], ["M9", 259.78, 125.00], ["M9", 259.78, 131.00], ["M9", 247.78, 169.00],
  ["M9", 247.78, 175.00], ["M9", 247.78, 181.00], ["M9", 253.78, 169.00], ["M9", 253.78, 175.00],
  ["M9", 253.78, 181.00], ["M9", 259.78, 169.00], ["M9", 259.78, 175.00], ["M9", 259.78, 181.00],
  ["M9", 247.78, 219.00], ["M9", 247.78, 225.00], ["M9", 247.78, 231.00], ["M9", 253.78, 219.00],
  ["M9", 253.78, 225.00], ["M9", 253.78, 231.00], ["M9", 259.78, 219.00], ["M9", 259.78, 225.00],
  ["M9", 259.78, 231.00], ["M9", 297.78, 19.00], ["M9", 297.78, 25.00], ["M9", 297.78, 31.00],
  ["M9", 303.78, 19.00], ["M9", 303.78, 25.00], ["M9", 303.78, 31.00], ["M9", 309.78, 19.00],
  ["M9", 309.78, 25.00], ["M9", 309.78, 31.00], ["M9", 297.78, 69.00], ["M9", 297.78, 75.00],
  ["M9", 297.78, 81.00], ["M9", 303.78, 69.00], ["M9", 303.78, 75.00], ["M9", 303.78, 81.00],
  ["M9", 309.78, 69.00], ["M9", 309.78, 75.00], ["M9", 309.78, 81.00], ["M9", 297.78, 119.00],
  ["M9", 297.78, 125.00], ["M9", 297.78, 131.00], ["M9", 303.78, 119.00], ["M9", 303.78, 125.00],
  ["M9", 303.78, 131.00], ["M9", 309.78, 119.00], ["M9", 309.78, 125.00], ["M9", 309.78, 131.00],
  ["M9", 297.78, 169.00], ["M9", 297.78, 175.00], ["M9", 297.78, 181.00], ["M9", 303.78, 169.00],
  ["M9", 303.78, 175.00], ["M9", 303.78, 181.00], ["M9", 309.78, 169.00], ["M9", 309.78, 175.00],
  ["M9", 309.78, 181.00], ["M9", 297.78, 219.00], ["M9", 297.78, 225.00], ["M9", 297.78, 231.00],
  ["M9", 303.78, 219.00], ["M9", 303.78, 225.00], ["M9", 303.78, 231.00], ["M9", 309.78, 219.00],
  ["M9", 309.78, 225.00], ["M9", 309.78, 231.00], ["M9", 347.78, 19.00], ["M9", 347.78, 25.00],
  ["M9", 347.78, 31.00], ["M9", 353.78, 19.00], ["M9", 353.78, 25.00], ["M9", 353.78, 31.00],
  ["M9", 359.78, 19.00], ["M9", 359.78, 25.00], ["M9", 359.78, 31.00], ["M9", 347.78, 69.00],
  ["M9", 347.78, 75.00], ["M9", 347.78, 81.00], ["M9", 353.78, 69.00], ["M9", 353.78, 75.00],
  ["M9", 353.78, 81.00], ["M9", 359.78, 69.00], ["M9", 359.78, 75.00], ["M9", 359.78, 81.00],
  ["M9", 347.78, 119.00], ["M9", 347.78, 125.00], ["M9", 347.78, 131.00], ["M9", 353.78, 119.00],
  ["M9", 353.78, 125.00], ["M9", 353.78, 131.00], ["M9", 359.78, 119.00], ["M9", 359.78, 125.00],
  ["M9", 359.78, 131.00], ["M9", 347.78, 169.00], ["M9", 347.78, 175.00], ["M9", 347.78, 181.00],
  ["M9", 353.78, 169.00], ["M9", 353.78, 175.00], ["M9", 353.78, 181.00], ["M9", 359.78, 169.00],
  ["M9", 359.78, 175.00], ["M9", 359.78, 181.00], ["M9", 347.78, 219.00], ["M9", 347.78, 225.00],
  ["M9", 347.78, 231.00], ["M9", 353.78, 219.00], ["M9", 353.78, 225.00], ["M9", 353.78, 231.00],
  ["M9", 359.78, 219.00], ["M9", 359.78, 225.00], ["M9", 359.78, 231.00], ["M9", 397.78, 19.00],
  ["M9", 397.78, 25.00], ["M9", 397.78, 31.00], ["M9", 403.78, 19.00], ["M9", 403.78, 25.00],
  ["M9", 403.78, 31.00], ["M9", 409.78, 19.00], ["M9", 409.78, 25.00], ["M9", 409.78, 31.00],
  ["M9", 397.78, 69.00], ["M9", 397.78, 75.00], ["M9", 397.78, 81.00], ["M9", 403.78, 69.00],
  ["M9", 403.78, 75.00], ["M9", 403.78, 81.00], ["M9", 409.78, 69.00], ["M9", 409.78, 75.00],
  ["M9", 409.78, 81.00], ["M9", 397.78, 119.00], ["M9", 397.78, 125.00], ["M9", 397.78, 131.00],
  ["M9", 403.78, 119.00], ["M9", 403.78, 125.00], ["M9", 403.78, 131.00], ["M9", 409.78, 119.00],
  ["M9", 409.78, 125.00], ["M9", 409.78, 131.00], ["M9", 397.78, 169.00], ["M9", 397.78, 175.00],
  ["M9", 397.78, 181.00], ["M9", 403.78, 169.00], ["M9", 403.78, 175.00], ["M9", 403.78, 181.00],
  ["M9", 409.78, 169.00], ["M9", 409.78, 175.00], ["M9", 409.78, 181.00], ["M9", 397.78, 219.00],
  ["M9", 397.78, 225.00], ["M9", 397.78, 231.00], ["M9", 403.78, 219.00], ["M9", 403.78, 225.00],
  ["M9", 403.78, 231.00], ["M9", 409.78, 219.00], ["M9", 409.78, 225.00], ["M9", 409.78, 231.00],
  ["M9", 447.78, 19.00], ["M9", 447.78, 25.00], ["M9", 447.78, 31.00], ["M9", 453.78, 19.00],
  ["M9", 453.78, 25.00], ["M9", 453.78, 31.00], ["M9", 459.78, 19.00], ["M9", 459.78, 25.00],
  ["M9", 459.78, 31.00], ["M9", 447.78, 69.00], ["M9", 447.78, 75.00], ["M9", 447.78, 81.00],
  ["M9", 453.78, 69.00], ["M9", 453.78, 75.00], ["M9", 453.78, 81.00], ["M9", 459.78, 69.00],
  ["M9", 459.78, 75.00], ["M9", 459.78, 81.00], ["M9", 447.78, 119.00], ["M9", 447.78, 125.00],
  ["M9", 447.78, 131.00], ["M9", 453.78, 119.00], ["M9", 453.78, 125.00], ["M9", 453.78, 131.00],
  ["M9", 459.78, 119.00], ["M9", 459.78, 125.00], ["M9", 459.78, 131.00], ["M9", 447.78, 169.00],
  ["M9", 447.78, 175.00], ["M9", 447.78, 181.00], ["M9", 453.78, 169.00], ["M9", 453.78, 175.00],
  ["M9", 453.78, 181.00], ["M9", 459.78, 169.00], ["M9", 459.78, 175.00], ["M9", 459.78, 181.00],
  ["M9", 447.78, 219.00], ["M9", 447.78, 225.00], ["M9", 447.78, 231.00], ["M9", 453.78, 219.00],
  ["M9", 453.78, 225.00], ["M9", 453.78, 231.00], ["M9", 459.78, 219.00], ["M9", 459.78, 225.00],
  ["M9", 459.78, 231.00], ["M9", 497.78, 19.00], ["M9", 497.78, 25.00], ["M9", 497.78, 31.00],
  ["M9", 503.78, 19.00], ["M9", 503.78, 25.00], ["M9", 503.78, 31.00], ["M9", 509.78, 19.00],
  ["M9", 509.78, 25.00], ["M9", 509.78, 31.00], ["M9", 497.78, 69.00], ["M9", 497.78, 75.00],
  ["M9", 497.78, 81.00], ["M9", 503.78, 69.00], ["M9", 503.78, 75.00], ["M9", 503.78, 81.00],
  ["M9", 509.78, 69.00], ["M9", 509.78, 75.00], ["M9", 509.78, 81.00], ["M9", 497.78, 119.00],
  ["M9", 497.78, 125.00], ["M9", 497.78, 131.00], ["M9", 503.78, 119.00], ["M9", 503.78, 125.00],
  ["M9", 503.78, 131.00], ["M9", 509.78, 119.00], ["M9", 509.78, 125.00], ["M9", 509.78, 131.00],
  ["M9", 497.78, 169.00], ["M9", 497.78, 175.00], ["M9", 497.78, 181.00], ["M9", 503.78, 169.00],
  ["M9", 503.78, 175.00], ["M9", 503.78, 181.00], ["M9", 509.78, 169.00], ["M9", 509.78, 175.00],
  ["M9", 509.78, 181.00], ["M9", 497.78, 219.00], ["M9", 497.78, 225.00], ["M9", 497.78, 231.00],
  ["M9", 503.78, 219.00], ["M9", 503.78, 225.00], ["M9", 503.78, 231.00], ["M9", 509.78, 219.00],
  ["M9", 509.78, 225.00], ["M9", 509.78, 231.00],
]
