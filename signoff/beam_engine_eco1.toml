include = ["signoff/beam_engine_eco1.limits.toml", "signoff/beam_engine_common.toml"]
design = "eco/design.json"

# The patched RTL synthesised with the release's synthesis settings, and the
# ECO stage's layout on the rebuilt release 1.1 top (make eco1-gds).
[files]
synth = "build/beam_engine_eco1/results/1_2_yosys.v"
odb = "build/beam_engine_eco1/results/6_final.odb"
gds = "build/beam_engine_eco1/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_engine_shift.sdc"]

# FROZEN
# The ECO starts from the rebuilt routed release 1.1 top.
[frozen]
start = "build/beam_engine/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["place16675", "place16676", "place16681", "place16686", "place16687", "place16697", "place16725",
          "place16726", "place16755", "place16756", "place16757"]
reason = "placement repeaters of the delay value bits (delay_value[5:0]) that drove only the pending delay registers' D inputs; the ECO moves those inputs onto the delay clear's new cones, so the repeaters drive nothing and are removed"

# ECO GOALS
# No release cell moves. At most 2% of the release top's 32,530 signal nets
# (its routed DEF) are rerouted. Setup and hold stay within 20 ps of release
# 1.1's sign-off figures: func setup +0.249 ns, shift setup +2.705 ns, hold
# +0.066 ns in both modes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 650

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.229

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 2.685

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.046

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.046

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

# HAND-OFF VIEWS
# The ECO's SDC views, written by make eco1-handoff-views from its layout.
# They equal the release's in views/, since the constraints are unchanged and
# the reference register is the same.
[[rebuilt]]
committed = "views/eco1/beam_engine_*.sdc"
built = "build/handoff_eco1/beam_engine_*.sdc"
