{
  "top": "rcmp",
  "files": [
    "build/eco2/src/rtl/rcmp.sv",
    "build/eco2/src/rtl/rcmp_bank.sv",
    "build/eco2/src/rtl/rcmp_clock_gate.sv",
    "build/eco2/src/rtl/rcmp_delta.sv",
    "build/eco2/src/rtl/rcmp_encoder.sv",
    "build/eco2/src/rtl/rcmp_extent_log.sv",
    "build/eco2/src/rtl/rcmp_ingest.sv",
    "build/eco2/src/rtl/rcmp_mirror.sv",
    "build/eco2/src/rtl/rcmp_read_xbar.sv",
    "build/eco2/src/rtl/rcmp_repacker.sv",
    "build/eco2/src/rtl/rcmp_reset_sync.sv",
    "build/eco2/src/rtl/rcmp_ring.sv",
    "build/eco2/src/rtl/rcmp_ring_node.sv",
    "build/eco2/src/rtl/rcmp_sram_256x32.sv",
    "build/eco2/src/rtl/rcmp_sram_64x256.sv",
    "build/eco2/src/rtl/rcmp_sram_64x28.sv",
    "build/eco2/src/rtl/rcmp_status.sv",
    "build/eco2/src/rtl/rcmp_store.sv",
    "build/eco2/src/rtl/rcmp_store_ctrl.sv",
    "build/eco2/src/rtl/rcmp_sync.sv",
    "build/eco2/src/rtl/rcmp_write_xbar.sv"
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
      "build/eco2/src/tb/rcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
  "model": "build/eco2/src/model/rcmp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco2/src/sdc/rcmp_func.sdc"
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
