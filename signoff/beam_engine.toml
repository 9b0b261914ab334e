include = ["signoff/beam_engine.limits.toml", "signoff/beam_engine_common.toml"]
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

# HAND-OFF VIEWS
# Written by make handoff-views, committed by make handoff-commit-views.
[[rebuilt]]
committed = "views/beam_engine_*.sdc"
built = "build/handoff/beam_engine_*.sdc"
