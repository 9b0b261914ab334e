include = "signoff/beam_engine.limits.toml"
design = "design.json"

# DRC and LVS of the whole die, partitions included, take several times the
# tools' default time.
patience = 4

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
# The partition's own whole run (make partition-signoff), which must be on
# the current RTL and the routed GDS named above.
report = "build/beam_partition/signoff_full/report.json"

# ROUTING
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0, "u_partition0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched by location into four segments after placement, each ending in a lockup latch that drives u_partition0's scan inputs in place of the scan_in ports; the partition reads those inputs only while scan_enable is high, and the shift simulation covers them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top scan segment ends in a lockup latch (sg13g2_dllrq_1), which gives u_partition0's first flop half a cycle of hold margin"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and released through the two-stage synchroniser u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode hands rst_n straight to the registers, and the tester holds it high while the chains shift"
