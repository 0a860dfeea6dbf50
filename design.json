{
  "top": "fsc_top",
  "files": [
    "rtl/fsc_pkg.sv",
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_sync.sv",
    "rtl/fsc_reset_sync.sv",
    "rtl/fsc_tag_ram.sv",
    "rtl/fsc_data_ram.sv",
    "rtl/fsc_slice.sv",
    "rtl/fsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fsc_tb",
    "files": ["tb/macros/fakeram7_64x28.sv", "tb/macros/fakeram_256x128.sv", "tb/fsc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fsc_ref_pkg.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/fsc_top.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
