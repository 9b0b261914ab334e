include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

[files]
synth = "build/beam_partition/results/1_2_yosys.v"
odb = "build/beam_partition/results/6_final.odb"
gds = "build/beam_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_partition_shift.sdc"]

# PORT BUDGETS
# The single constraint set after the rebudget, the same in both modes.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "sum_*"
output_ns = [-0.1, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's bench tests the partition where it stands, with the top's own SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into four chains after synthesis, each ending in a lockup latch and a gate with test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch (sg13g2_dllrq_1), which gives the next level's first flop half a cycle of hold margin"

# HAND-OFF VIEWS
# Written by make handoff-views, committed by make handoff-commit-views.
[[rebuilt]]
committed = "views/beam_partition.lef"
built = "build/handoff/beam_partition.lef"

[[rebuilt]]
committed = "views/beam_partition_*.lib"
built = "build/handoff/beam_partition_*.lib"

[[rebuilt]]
committed = "views/beam_partition_constraints_*.sdc"
built = "build/handoff/beam_partition_constraints_*.sdc"

[[rebuilt]]
committed = "views/beam_partition_pins.rst"
built = "build/handoff/beam_partition_pins.rst"
