{
  "top": "xbar_top",
  "files": [
    "rtl/slice/xbar_slice_pkg.sv",
    "rtl/common/xbar_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/slice/slice_*.sv",
    "rtl/slice/xbar_slice.sv",
    "rtl/ingress/ingress_*.sv",
    "rtl/ingress/xbar_ingress.sv",
    "rtl/top/xbar_*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "xbar_tb",
    "files": ["model/xbar_model.sv", "tb/xbar_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=hotspot", "+test=stream", "+test=l2_credits", "+test=apb",
                 "+test=fabric_reset", "+test=apb_reset", "+test=idle", "+test=single", "+test=random", "+test=scan_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "xbar_slice", "xbar_ingress"],
  "platform": "asap7",
  "flow": {"config": "flow/xbar_top/config.mk", "sdc": ["constraints/xbar_top_func.sdc"]},
  "goal": {"figure": "bench_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Survey of core switch designs and algorithms"]}
}
