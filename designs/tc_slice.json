{
  "top": "tc_slice",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/tc_slice.sv",
    "rtl/tc_beat_split.sv",
    "rtl/tc_bist_engine.sv",
    "rtl/tc_clock_gate.sv",
    "rtl/tc_data_path.sv",
    "rtl/tc_data_ram.sv",
    "rtl/tc_fill_arbiter.sv",
    "rtl/tc_line_counters.sv",
    "rtl/tc_lookup_queue.sv",
    "rtl/tc_miss_table.sv",
    "rtl/tc_queue.sv",
    "rtl/tc_row_decoder.sv",
    "rtl/tc_slice_bist.sv",
    "rtl/tc_tag_pipe.sv",
    "rtl/tc_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tc_tb",
    "files": [
      "rtl/tc_ahb_regs.sv",
      "rtl/tc_bist_ctrl.sv",
      "rtl/tc_distributor.sv",
      "rtl/tc_first_set.sv",
      "rtl/tc_l2_port.sv",
      "rtl/tc_req_port.sv",
      "rtl/tc_reset_sync.sv",
      "rtl/tc_ret_port.sv",
      "rtl/tc_return_xbar.sv",
      "rtl/tc_scoreboard.sv",
      "rtl/tc_slot_ram.sv",
      "rtl/tc_sync.sv",
      "rtl/tc_top.sv",
      "tb/tc_macro_fault_pkg.sv",
      "tb/tc_tb_pkg.sv",
      "tb/tc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=workload4",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault",
      "+test=resets",
      "+test=reset_sweep",
      "+test=invalidate",
      "+test=fills",
      "+test=races",
      "+test=replay",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/tc_slice.mk",
    "sdc": [
      "constraints/tc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
