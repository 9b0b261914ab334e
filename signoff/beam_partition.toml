include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/results/1_2_yosys.v"
odb = "build/beam_partition/results/3_4_placed.odb"
gds = "build/beam_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_partition_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
