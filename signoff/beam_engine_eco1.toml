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
