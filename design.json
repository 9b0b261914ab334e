{
  "top": "beam_engine",
  "files": [
    "rtl/beam_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/window_buffer.sv",
    "rtl/coefficient_table.sv",
    "rtl/lane.sv",
    "rtl/beam_partition.sv",
    "rtl/sample_ingress.sv",
    "rtl/coarse_delay.sv",
    "rtl/distribution.sv",
    "rtl/write_queue.sv",
    "rtl/config_decoder.sv",
    "rtl/chain_adder.sv",
    "rtl/beam_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "beam_engine_tb",
    "files": [
      "tb/beam_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=frames",
      "+test=upstream",
      "+test=head",
      "+test=link",
      "+test=queue",
      "+test=config",
      "+test=delays",
      "+test=swap",
      "+test=arrival",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/beam_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "beam_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_engine/config.mk",
    "sdc": [
      "constraints/beam_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
