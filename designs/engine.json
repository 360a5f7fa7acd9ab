{
  "top": "rse_engine",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/mem/rse_clock_gate.sv",
    "rtl/mem/rse_key_sram.sv",
    "rtl/mem/rse_queue_regfile.sv",
    "rtl/mem/rse_score_sram.sv",
    "rtl/mem/rse_sync_reset.sv",
    "rtl/partition/rse_credit_ctrl.sv",
    "rtl/partition/rse_decay_factor.sv",
    "rtl/partition/rse_fwd_buffer.sv",
    "rtl/partition/rse_maint_ctrl.sv",
    "rtl/partition/rse_miss_unit.sv",
    "rtl/partition/rse_risk_class.sv",
    "rtl/partition/rse_score_pipe.sv",
    "rtl/partition/rse_score_scale.sv",
    "rtl/partition/rse_way_store.sv",
    "rtl/partition/rse_partition.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_ref_pkg.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=same_source",
      "+test=maintenance",
      "+test=miss_flood",
      "+test=backpressure",
      "+test=registers",
      "+test=decay",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rse_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "rse_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "flow/engine/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
