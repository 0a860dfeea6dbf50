{
  "top": "fsc_slice",
  "files": [
    "rtl/fsc_pkg.sv",
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_tag_ram.sv",
    "rtl/fsc_data_ram.sv",
    "rtl/fsc_slice_input.sv",
    "rtl/fsc_slice_queue.sv",
    "rtl/fsc_slice_arbiter.sv",
    "rtl/fsc_slice_tag_compare.sv",
    "rtl/fsc_slice_key_compare.sv",
    "rtl/fsc_slice_miss.sv",
    "rtl/fsc_slice_message.sv",
    "rtl/fsc_slice_writer.sv",
    "rtl/fsc_slice_rss.sv",
    "rtl/fsc_slice_sweep.sv",
    "rtl/fsc_slice_passthrough.sv",
    "rtl/fsc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fsc_tb",
    "files": [
      "rtl/fsc_sync.sv",
      "rtl/fsc_reset_sync.sv",
      "rtl/fsc_age_matrix.sv",
      "rtl/fsc_round_robin.sv",
      "rtl/fsc_dispatch_window.sv",
      "rtl/fsc_dispatch.sv",
      "rtl/fsc_request_stage.sv",
      "rtl/fsc_result_buffer.sv",
      "rtl/fsc_collect.sv",
      "rtl/fsc_fetch.sv",
      "rtl/fsc_distribute.sv",
      "rtl/fsc_apb_bridge.sv",
      "rtl/fsc_registers.sv",
      "rtl/fsc_top.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/fsc_ref_pkg.sv",
      "tb/fsc_tb_host.sv",
      "tb/fsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=miss_fetch +seed=3",
      "+test=update_race +seed=4",
      "+test=hotspot +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=registers +seed=8",
      "+test=frame_errors +seed=9",
      "+test=tag_version_flip +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fsc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/fsc_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
