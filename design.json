{
  "top": "rcmp",
  "files": [
    "rtl/rcmp.sv",
    "rtl/rcmp_bank.sv",
    "rtl/rcmp_clock_gate.sv",
    "rtl/rcmp_delta.sv",
    "rtl/rcmp_encoder.sv",
    "rtl/rcmp_extent_log.sv",
    "rtl/rcmp_ingest.sv",
    "rtl/rcmp_mirror.sv",
    "rtl/rcmp_read_xbar.sv",
    "rtl/rcmp_repacker.sv",
    "rtl/rcmp_reset_sync.sv",
    "rtl/rcmp_ring.sv",
    "rtl/rcmp_ring_node.sv",
    "rtl/rcmp_sram_256x32.sv",
    "rtl/rcmp_sram_64x256.sv",
    "rtl/rcmp_sram_64x28.sv",
    "rtl/rcmp_status.sv",
    "rtl/rcmp_store.sv",
    "rtl/rcmp_store_ctrl.sv",
    "rtl/rcmp_sync.sv",
    "rtl/rcmp_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rcmp_tb",
    "files": [
      "tb/rcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=recovery +seed=3",
      "+test=errors +seed=4",
      "+test=discard +seed=5",
      "+test=oneline_burst +seed=6",
      "+test=onezero_guard +seed=7",
      "+test=ring +seed=8",
      "+test=reset_main +seed=9",
      "+test=reset_ring +seed=10",
      "+test=reset_min +seed=11",
      "+test=scheduler +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcmp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/rcmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
