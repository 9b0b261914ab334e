include = ["signoff/beam_engine_eco2.limits.toml", "signoff/beam_engine_common.toml"]
design = "eco/design.json"

# The patched RTL synthesised with the release's settings, and the ECO's
# metal-only layout on the rebuilt release 1.3 top (make eco2-gds).
[files]
synth = "build/beam_engine_eco2/results/1_2_yosys.v"
odb = "build/beam_engine_eco2/results/6_final.odb"
gds = "build/beam_engine_eco2/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_engine_shift.sdc"]

# FROZEN
# The ECO starts from the rebuilt routed release 1.3 top and may change
# metal and via layers only.
[frozen]
start = "build/beam_engine/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_7_sdfrbpq_1_0"]
reason = "the spare flop that holds the head override; the ECO moves its clock pin from its group's tie to the leaf net clknet_leaf_12_clk_west_regs, so the tree gains this one sink and no cell"

# ECO GOALS
# Metal only: no cell added, removed, moved or resized. At most 1% of the
# release top's 27,660 nets (its routed DEF) are rerouted. Setup at slow in
# func keeps 0.20 ns, and hold and shift setup stay positive.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 276

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0

# HAND-OFF VIEWS
# The ECO's SDC views, written by make eco2-handoff-views from its layout.
# They equal release 1.3's in views/, since the constraints are unchanged and
# the reference register is the same.
[[rebuilt]]
committed = "views/eco2/beam_engine_*.sdc"
built = "build/handoff_eco2/beam_engine_*.sdc"
