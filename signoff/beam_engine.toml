include = "signoff/beam_engine.limits.toml"
design = "design.json"

[files]
synth = "build/beam_engine/results/1_2_yosys.v"
odb = "build/beam_engine/results/6_final.odb"
gds = "build/beam_engine/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "beam_partition"
lef = "build/beam_partition/abstract/beam_partition.lef"
gds = "build/beam_partition/results/6_final.gds"
lib = { slow = "build/beam_partition/abstract/beam_partition_slow.lib", fast = "build/beam_partition/abstract/beam_partition_fast.lib", typical = "build/beam_partition/abstract/beam_partition_typ.lib" }

# PORT BUDGETS
# Ports that the specification leaves to the design: the strap, status and
# scan ports in functional mode, and every port in shift mode.
[[timing.port]]
name = "chip_id*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "chain_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "chip_id*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "chain_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "status*"
modes = ["shift"]
output_ns = [0.0, 5.0]
