# Macros, supply, port budgets, scan and reset of the engine.
# DRC and LVS of the whole die, partitions included, take several times the
# tools' default time.
patience = 4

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

# SUPPLY
# The receiver die's grid meets the TopMetal2 straps only where they end at
# the west and east edges, so the drop is judged with each strap fed at its two
# ends (1 um inside the die), not along its whole length.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 32.13], ["TopMetal2", 3136.76, 32.13],
  ["TopMetal2", 1.0, 69.93], ["TopMetal2", 3136.76, 69.93],
  ["TopMetal2", 1.0, 107.73], ["TopMetal2", 3136.76, 107.73],
  ["TopMetal2", 1.0, 145.53], ["TopMetal2", 3136.76, 145.53],
  ["TopMetal2", 1.0, 183.33], ["TopMetal2", 3136.76, 183.33],
  ["TopMetal2", 1.0, 221.13], ["TopMetal2", 3136.76, 221.13],
  ["TopMetal2", 1.0, 258.93], ["TopMetal2", 3136.76, 258.93],
  ["TopMetal2", 1.0, 296.73], ["TopMetal2", 3136.76, 296.73],
  ["TopMetal2", 1.0, 334.53], ["TopMetal2", 3136.76, 334.53],
  ["TopMetal2", 1.0, 372.33], ["TopMetal2", 3136.76, 372.33],
  ["TopMetal2", 1.0, 410.13], ["TopMetal2", 3136.76, 410.13],
  ["TopMetal2", 1.0, 447.93], ["TopMetal2", 3136.76, 447.93],
  ["TopMetal2", 1.0, 485.73], ["TopMetal2", 3136.76, 485.73],
  ["TopMetal2", 1.0, 523.53], ["TopMetal2", 3136.76, 523.53],
  ["TopMetal2", 1.0, 561.33], ["TopMetal2", 3136.76, 561.33],
  ["TopMetal2", 1.0, 599.13], ["TopMetal2", 3136.76, 599.13],
  ["TopMetal2", 1.0, 636.93], ["TopMetal2", 3136.76, 636.93],
  ["TopMetal2", 1.0, 674.73], ["TopMetal2", 3136.76, 674.73],
  ["TopMetal2", 1.0, 712.53], ["TopMetal2", 3136.76, 712.53],
  ["TopMetal2", 1.0, 750.33], ["TopMetal2", 3136.76, 750.33],
  ["TopMetal2", 1.0, 788.13], ["TopMetal2", 3136.76, 788.13],
  ["TopMetal2", 1.0, 825.93], ["TopMetal2", 3136.76, 825.93],
  ["TopMetal2", 1.0, 863.73], ["TopMetal2", 3136.76, 863.73],
  ["TopMetal2", 1.0, 901.53], ["TopMetal2", 3136.76, 901.53],
  ["TopMetal2", 1.0, 939.33], ["TopMetal2", 3136.76, 939.33],
  ["TopMetal2", 1.0, 977.13], ["TopMetal2", 3136.76, 977.13],
  ["TopMetal2", 1.0, 1014.93], ["TopMetal2", 3136.76, 1014.93],
  ["TopMetal2", 1.0, 1052.73], ["TopMetal2", 3136.76, 1052.73],
  ["TopMetal2", 1.0, 1090.53], ["TopMetal2", 3136.76, 1090.53],
  ["TopMetal2", 1.0, 1128.33], ["TopMetal2", 3136.76, 1128.33],
  ["TopMetal2", 1.0, 1166.13], ["TopMetal2", 3136.76, 1166.13],
  ["TopMetal2", 1.0, 1203.93], ["TopMetal2", 3136.76, 1203.93],
  ["TopMetal2", 1.0, 1241.73], ["TopMetal2", 3136.76, 1241.73],
  ["TopMetal2", 1.0, 1279.53], ["TopMetal2", 3136.76, 1279.53],
  ["TopMetal2", 1.0, 1317.33], ["TopMetal2", 3136.76, 1317.33],
  ["TopMetal2", 1.0, 1355.13], ["TopMetal2", 3136.76, 1355.13],
  ["TopMetal2", 1.0, 1392.93], ["TopMetal2", 3136.76, 1392.93],
  ["TopMetal2", 1.0, 1430.73], ["TopMetal2", 3136.76, 1430.73],
  ["TopMetal2", 1.0, 1468.53], ["TopMetal2", 3136.76, 1468.53],
  ["TopMetal2", 1.0, 1506.33], ["TopMetal2", 3136.76, 1506.33],
  ["TopMetal2", 1.0, 1544.13], ["TopMetal2", 3136.76, 1544.13],
]
sources.VSS = [
  ["TopMetal2", 1.0, 13.23], ["TopMetal2", 3136.76, 13.23],
  ["TopMetal2", 1.0, 51.03], ["TopMetal2", 3136.76, 51.03],
  ["TopMetal2", 1.0, 88.83], ["TopMetal2", 3136.76, 88.83],
  ["TopMetal2", 1.0, 126.63], ["TopMetal2", 3136.76, 126.63],
  ["TopMetal2", 1.0, 164.43], ["TopMetal2", 3136.76, 164.43],
  ["TopMetal2", 1.0, 202.23], ["TopMetal2", 3136.76, 202.23],
  ["TopMetal2", 1.0, 240.03], ["TopMetal2", 3136.76, 240.03],
  ["TopMetal2", 1.0, 277.83], ["TopMetal2", 3136.76, 277.83],
  ["TopMetal2", 1.0, 315.63], ["TopMetal2", 3136.76, 315.63],
  ["TopMetal2", 1.0, 353.43], ["TopMetal2", 3136.76, 353.43],
  ["TopMetal2", 1.0, 391.23], ["TopMetal2", 3136.76, 391.23],
  ["TopMetal2", 1.0, 429.03], ["TopMetal2", 3136.76, 429.03],
  ["TopMetal2", 1.0, 466.83], ["TopMetal2", 3136.76, 466.83],
  ["TopMetal2", 1.0, 504.63], ["TopMetal2", 3136.76, 504.63],
  ["TopMetal2", 1.0, 542.43], ["TopMetal2", 3136.76, 542.43],
  ["TopMetal2", 1.0, 580.23], ["TopMetal2", 3136.76, 580.23],
  ["TopMetal2", 1.0, 618.03], ["TopMetal2", 3136.76, 618.03],
  ["TopMetal2", 1.0, 655.83], ["TopMetal2", 3136.76, 655.83],
  ["TopMetal2", 1.0, 693.63], ["TopMetal2", 3136.76, 693.63],
  ["TopMetal2", 1.0, 731.43], ["TopMetal2", 3136.76, 731.43],
  ["TopMetal2", 1.0, 769.23], ["TopMetal2", 3136.76, 769.23],
  ["TopMetal2", 1.0, 807.03], ["TopMetal2", 3136.76, 807.03],
  ["TopMetal2", 1.0, 844.83], ["TopMetal2", 3136.76, 844.83],
  ["TopMetal2", 1.0, 882.63], ["TopMetal2", 3136.76, 882.63],
  ["TopMetal2", 1.0, 920.43], ["TopMetal2", 3136.76, 920.43],
  ["TopMetal2", 1.0, 958.23], ["TopMetal2", 3136.76, 958.23],
  ["TopMetal2", 1.0, 996.03], ["TopMetal2", 3136.76, 996.03],
  ["TopMetal2", 1.0, 1033.83], ["TopMetal2", 3136.76, 1033.83],
  ["TopMetal2", 1.0, 1071.63], ["TopMetal2", 3136.76, 1071.63],
  ["TopMetal2", 1.0, 1109.43], ["TopMetal2", 3136.76, 1109.43],
  ["TopMetal2", 1.0, 1147.23], ["TopMetal2", 3136.76, 1147.23],
  ["TopMetal2", 1.0, 1185.03], ["TopMetal2", 3136.76, 1185.03],
  ["TopMetal2", 1.0, 1222.83], ["TopMetal2", 3136.76, 1222.83],
  ["TopMetal2", 1.0, 1260.63], ["TopMetal2", 3136.76, 1260.63],
  ["TopMetal2", 1.0, 1298.43], ["TopMetal2", 3136.76, 1298.43],
  ["TopMetal2", 1.0, 1336.23], ["TopMetal2", 3136.76, 1336.23],
  ["TopMetal2", 1.0, 1374.03], ["TopMetal2", 3136.76, 1374.03],
  ["TopMetal2", 1.0, 1411.83], ["TopMetal2", 3136.76, 1411.83],
  ["TopMetal2", 1.0, 1449.63], ["TopMetal2", 3136.76, 1449.63],
  ["TopMetal2", 1.0, 1487.43], ["TopMetal2", 3136.76, 1487.43],
  ["TopMetal2", 1.0, 1525.23], ["TopMetal2", 3136.76, 1525.23],
]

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
