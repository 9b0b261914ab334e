{
  "top": "beam_partition",
  "files": [
    "rtl/beam_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/window_buffer.sv",
    "rtl/coefficient_table.sv",
    "rtl/lane.sv",
    "rtl/beam_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "beam_engine_tb",
    "files": [
      "rtl/beam_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2p_512x32.sv",
      "rtl/sample_ingress.sv",
      "rtl/coarse_delay.sv",
      "rtl/distribution.sv",
      "rtl/write_queue.sv",
      "rtl/config_decoder.sv",
      "rtl/chain_adder.sv",
      "rtl/beam_engine.sv",
      "tb/beam_engine_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/beam_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/beam_partition/config.mk", "sdc": ["constraints/beam_partition_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
