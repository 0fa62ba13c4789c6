{
  "top": "drnea",
  "files": [
    "rtl/drnea_pkg.sv",
    "rtl/drnea_ucode_pkg.sv",
    "rtl/drnea_clock_gate.sv",
    "rtl/drnea_lane.sv",
    "rtl/drnea_vstore.sv",
    "rtl/drnea_tile.sv",
    "rtl/drnea_sync.sv",
    "rtl/drnea_reset_sync.sv",
    "rtl/drnea_sram_sp256x64.sv",
    "rtl/drnea_sram_sp256x128.sv",
    "rtl/drnea_rf_1r1w128x64.sv",
    "rtl/drnea_cfg.sv",
    "rtl/drnea_stream_in.sv",
    "rtl/drnea_stream_out.sv",
    "rtl/drnea_seq_walk.sv",
    "rtl/drnea_seq.sv",
    "rtl/drnea_state.sv",
    "rtl/drnea_coef.sv",
    "rtl/drnea_bcast.sv",
    "rtl/drnea_fstore_stream.sv",
    "rtl/drnea_fstore.sv",
    "rtl/drnea_result.sv",
    "rtl/drnea.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drnea_tb",
    "files": [
      "tb/drnea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=robot18",
      "+test=trees +seed=3",
      "+test=refuse",
      "+test=saturate",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=races",
      "+test=registers +seed=4",
      "+test=reset_mid +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep_reg +seed=6",
      "+test=reset_sweep_stream +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/drnea_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "drnea_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/drnea/config.mk",
    "sdc": [
      "constraints/drnea.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
