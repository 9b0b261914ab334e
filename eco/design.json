{
  "top": "beam_engine",
  "files": [
    "build/beam_engine_eco2/src/rtl/beam_pkg.sv",
    "build/beam_engine_eco2/src/rtl/clock_gate.sv",
    "build/beam_engine_eco2/src/rtl/reset_sync.sv",
    "build/beam_engine_eco2/src/rtl/sram_2p_512x32.sv",
    "build/beam_engine_eco2/src/rtl/sram_2p_256x32.sv",
    "build/beam_engine_eco2/src/rtl/sram_1p_256x64.sv",
    "build/beam_engine_eco2/src/rtl/window_buffer.sv",
    "build/beam_engine_eco2/src/rtl/coefficient_table.sv",
    "build/beam_engine_eco2/src/rtl/lane.sv",
    "build/beam_engine_eco2/src/rtl/beam_partition.sv",
    "build/beam_engine_eco2/src/rtl/sample_ingress.sv",
    "build/beam_engine_eco2/src/rtl/coarse_delay.sv",
    "build/beam_engine_eco2/src/rtl/distribution.sv",
    "build/beam_engine_eco2/src/rtl/write_queue.sv",
    "build/beam_engine_eco2/src/rtl/config_decoder.sv",
    "build/beam_engine_eco2/src/rtl/chain_adder.sv",
    "build/beam_engine_eco2/src/rtl/beam_engine.sv"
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
      "build/beam_engine_eco2/src/tb/beam_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/beam_engine_eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=reset +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=frames +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=upstream +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=head +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=link +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=queue +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=config +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=delays +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=swap +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=arrival +cases=build/beam_engine_eco2/src/tests/cases",
      "+test=random +cases=build/beam_engine_eco2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/beam_engine_eco2/src/model/beam_model.py",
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
