{
  "top": "rcmp",
  "files": [
    "build/speed/src/rtl/rcmp.sv",
    "build/speed/src/rtl/rcmp_bank.sv",
    "build/speed/src/rtl/rcmp_clock_gate.sv",
    "build/speed/src/rtl/rcmp_delta.sv",
    "build/speed/src/rtl/rcmp_encoder.sv",
    "build/speed/src/rtl/rcmp_extent_log.sv",
    "build/speed/src/rtl/rcmp_ingest.sv",
    "build/speed/src/rtl/rcmp_mirror.sv",
    "build/speed/src/rtl/rcmp_read_xbar.sv",
    "build/speed/src/rtl/rcmp_repacker.sv",
    "build/speed/src/rtl/rcmp_reset_sync.sv",
    "build/speed/src/rtl/rcmp_ring.sv",
    "build/speed/src/rtl/rcmp_ring_node.sv",
    "build/speed/src/rtl/rcmp_sram_256x32.sv",
    "build/speed/src/rtl/rcmp_sram_64x256.sv",
    "build/speed/src/rtl/rcmp_sram_64x28.sv",
    "build/speed/src/rtl/rcmp_status.sv",
    "build/speed/src/rtl/rcmp_store.sv",
    "build/speed/src/rtl/rcmp_store_ctrl.sv",
    "build/speed/src/rtl/rcmp_sync.sv",
    "build/speed/src/rtl/rcmp_write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/speed/src/tb/rcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/speed/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.624",
      "+test=backpressure +seed=2 +period_ns=0.624",
      "+test=recovery +seed=3 +period_ns=0.624",
      "+test=errors +seed=4 +period_ns=0.624",
      "+test=discard +seed=5 +period_ns=0.624",
      "+test=oneline_burst +seed=6 +period_ns=0.624",
      "+test=onezero_guard +seed=7 +period_ns=0.624",
      "+test=ring +seed=8 +period_ns=0.624",
      "+test=reset_main +seed=9 +period_ns=0.624",
      "+test=reset_ring +seed=10 +period_ns=0.624",
      "+test=reset_min +seed=11 +period_ns=0.624",
      "+test=scheduler +seed=12 +period_ns=0.624"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/speed/src/model/rcmp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "speed/config.mk",
    "sdc": [
      "build/speed/src/sdc/rcmp_func.sdc"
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
