{
  "top": "rbe_top",
  "files": [
    "rtl/rbe_pkg.sv",
    "rtl/rbe_fifo.sv",
    "rtl/rbe_sync.sv",
    "rtl/rbe_reset_sync.sv",
    "rtl/rbe_reset_stage.sv",
    "rtl/rbe_sram_256x64.sv",
    "rtl/rbe_rf_128x64.sv",
    "rtl/rbe_rf_32x46.sv",
    "rtl/rbe_port_ctrl.sv",
    "rtl/rbe_req_pipe.sv",
    "rtl/rbe_bi_tracker.sv",
    "rtl/rbe_tag_tracker.sv",
    "rtl/rbe_rsp_pipe.sv",
    "rtl/rbe_slice_counters.sv",
    "rtl/rbe_ring_node.sv",
    "rtl/rbe_port.sv",
    "rtl/rbe_skid_in.sv",
    "rtl/rbe_skid_out.sv",
    "rtl/rbe_coordinator.sv",
    "rtl/rbe_reset_ctrl.sv",
    "rtl/rbe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbe_tb",
    "files": [
      "model/rbe_model.sv",
      "tb/rbe_bench_pkg.sv",
      "tb/rbe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=opcodes",
      "+test=backpressure",
      "+test=tag_exhaustion",
      "+test=bi_snoop",
      "+test=rebind",
      "+test=batch",
      "+test=local",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=power_virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "rbe_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbe_top/config.tcl",
    "sdc": [
      "constraints/rbe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_port_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}