# Cetarine-BF beam synthesis engine

Cetarine-BF is a 32-beam time-delay beam synthesis engine for a volumetric
ionospheric radar receiver, in IHP SG13G2 at 120 MHz. The top (`beam_engine`)
delays 16 subarray streams by whole frames in two coarse-delay SRAMs, and four
instances of the hardened `beam_partition` interpolate, weight and accumulate
8 beams each. An east-edge chain adder adds the 32 local sums to the partial
sums of the engine to the west. The specification is
[doc/spec.rst](doc/spec.rst) and the ports are in
[doc/interface.rst](doc/interface.rst).

![routed top](runs/beam_engine_routed.png)

## Status

Release 1.2 is commit 87474f4. It adds a delay-clear control operation
by an ECO on the routed top of release 1.1, and `make signoff` from a clean
checkout rebuilt the partition, the release 1.1 top (routed DEF equal to 1.1's)
and the ECO, and passed every step. `signoff run --release` then passed for
`beam_partition`, `beam_engine` and `beam_engine_eco1` (record
`runs/2026-12-25_release_1.2.rst`). Release 1.1 is commit 786769d and release
1.0 is commit cdd5987. Changes and earlier figures are in the
[release notes](doc/release_notes.rst).

## Targets and results

In the run column, "eco" is the ECO level's whole sign-off run
(`make eco1-signoff`, 87474f4, record `runs/2026-12-25_eco1.rst`) and
"partition" the partition's on e3b956e. The clean checkout of 87474f4
repeated both, with the release 1.1 top's own run. Release 1.1's figures are in
the release notes. Runs are listed in
`runs/runs.csv` and sign-off figures in `runs/signoff.csv`.

| target | limit | release 1.2 | run |
| --- | --- | --- | --- |
| frame interval, latency after the last sample, chain pass-through (`bench_*_cycles`) | at most 160, 200, 6 cycles | 160, 193, 5 | eco |
| coverage of the patched RTL, lines and branches | 90% each | 100%, 99.6% | eco |
| mutants caught in the patched RTL, all and control | 85%, 70% | 93.3%, 100% | eco |
| new bench phases on the frozen 1.1 RTL | fail where 1.2 differs | 20 of 22 fail (588 mismatches, none elsewhere); the 2 others give the same outcome before 1.2 | `make eco1-bench-frozen` |
| engine power, workload at typical (`power_mw`) | at most 98.0 mW | 90.95 mW (own clock network 7.56 mW) | eco |
| engine setup at slow, hold at fast, `func` | at least +0.229, +0.046 ns (1.1 less 20 ps) | +0.261 ns, +0.065 ns | eco |
| engine setup and hold, `shift` | at least +2.685, +0.046 ns | +2.707 ns, +0.065 ns | eco |
| ports, pins, pin order, outline, placement, clock tree (`[frozen]`) | unchanged, no release cell moved | unchanged, `cells_moved` 0 | eco |
| cells added, removed, resized | reported | 164, 11, 0 | eco |
| nets rerouted | at most 2% of 32,530 | 385 (1.2%) | eco |
| equivalence and RTL check, routed netlist against patched RTL | pass | pass | eco |
| engine DRC, LVS, routing, antennas | clean | clean, 0 antenna nets | eco |
| engine slew, capacitance, fanout | Liberty and sign-off limits | 0 pins over, clock pins 101 ps at typical | eco |
| static IR drop, top share, fed at the straps' ends | at most 1.5% | 0.23% (VDD) | eco |
| engine register insertion (mean), skew at slow | at most 3.0, 0.75 ns | 2.878 ns, 0.744 ns | eco |
| flat timing, both levels, unchanged partition set | passes, every port inside its budget | setup +0.261 ns, hold +0.024 ns, least port margin +0.041 ns | `make eco1-flat-timing` |
| scan shift through every chain, four-state reset, ECO netlist | pass | pass (4 chains of 3,287 to 3,292 flops) | `make eco1-scan-sim`, `make eco1-reset-x-gates` |
| strict antenna deck, ECO GDS (own check) | no net over 220 | 0 nets, no gate at or over 200 | `make eco1-antenna-strict` |
| ECO stage time, routed 1.1 top to ECO GDS | at most half of `top-gds` | 512 s, against 2,387 s for `top-gds` (limit 1,193 s) | `make eco1-time-check` in the clean checkout |
| die width over height | about 2 | 2.01 (3137.76 x 1564.92 um) | eco |
| cells, both levels (`all_levels_cells`) | about 79,000 | 81,000 | eco |
| partition power, workload at typical (`power_mw`) | at most 16.0 mW | 14.95 mW (clock network 3.57 mW) | partition |
| partition setup at slow, hold at fast, `func` | at least 0 | +0.164 ns, +0.023 ns | partition |
| partition DRC, LVS, antennas, routing | clean | clean | partition |
| static IR drop, partition share, ideal pins | at most 1.5% | 0.17% (VDD), 0.08% (VSS) | partition |
| `make signoff`, clean checkout | well inside 180 min | 140 min (8,374 s), 42 steps passed | clean checkout (87474f4) |

## Closed and open

These are closed by release 1.2, and the release notes give the details:

- The delay clear, specified in the specification and interface document,
  reviewed (design review, rows E1 to E19), covered by 22 bench phases and
  made as an ECO that keeps every release cell in place.
- The specification, interface, floorplan and clocking, design review and
  integration notes. The frozen RTL and constraints of release 1.1 are locked.
- The single rebudget, after which flat timing passes on the one partition
  constraint set.
- The scan shift and four-state reset simulations on the routed netlists.
- Antenna checks across the partition edge in both directions.
- Both power goals, met by clock trees sized for their loads.

These stay open:

- The ECO stage patches changed cones only. A change that adds or removes a
  register, or changes an output port's cone, stops it with a message, and
  would need the stage extended.
- The ECO's buffers on the decoder registers bring the least port margin in
  flat timing from +0.052 to +0.041 ns (`u_partition2/cfg_data[39]`), still
  inside the budget.

- Two mutants change no port. Each is a `bench-weak` row in `signoff/pending`
  with its argument.
- The top ECO's diode rule estimates a gate's ratio from its distance to the
  net's nearest diode, so a gate whose diode joins it only above Metal3 would
  pass. The strict deck in `make signoff` catches such a gate.
- Every flop's reset pin has its own tie cell (41,875 um2 in the top and
  13,615 um2 in each partition). Shared tie cells would recover most of it.
- The SRAMs and the partition are black boxes to the top's DRC and LVS, as the
  sign-off command treats macros. Each partition passes its own.
- The sign-off DRC runs without the kit's density rules, and before fill
  Activ, Metal1 to Metal5 and TopMetal1 are under their global minimums
  (`runs/2026-12-25_density_before_fill.rst`). Density on a filled GDS,
  current density on the supply grid, IR drop at the slow corner, scan capture
  and pattern generation are left to the die (integration notes, section Not
  run).

## Using it

The build machine needs `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog 13,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. A level is signed off only when
`signoff` reports SIGNOFF PASS for it. Before a long run, link `build/` to a
folder outside the checkout on a disk with room.

| command | what it does |
| --- | --- |
| `make ci` | the CI test command that `.ci/run` calls (lock, design, bench, coverage, mutants, reset simulation, the partition through placement with its floorplan check, the top's synthesis, early sign-off of both, and the ECO configuration's lock, design, bench, coverage, mutants and early sign-off on the patched netlist) |
| `make partition-final`, `make top-place` | one level through its stages, rerunning those whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level and the project's own checks (scan shift, reset, flat timing, floorplan), logged in `build/signoff_steps.txt` |
| `make eco1-gds`, `make eco1-signoff` | the ECO on the rebuilt release 1.1 top, to GDS, and its whole sign-off run (`signoff/beam_engine_eco1.toml`) |
| `make eco1-bench`, `make eco1-bench-frozen` | the ECO configuration's lock, design, bench, coverage and mutants, and the new phases on the frozen RTL |
| `make handoff` | hand-off views and a checksum manifest in `build/handoff` and, for the 1.2 engine, `build/handoff_eco1` (`make handoff-commit-views` and `make eco1-handoff-commit-views` refresh `views/`) |
| `make power-breakdown` | power by group, and clock power by tree cell and gated net |
| `make top-clock-report`, `make top-check-clock-buffers` | the top's clock insertion and skew per strip and partition, and its tree cell distances |
| `make top-antenna-strict`, `make top-density-report` | the kit's antenna deck made strict at the partition edge, and its density deck before fill, on the top's GDS |
| `python3 tests/gen_cases.py` | testbench cases from the reference model |

A release is rebuilt from a clean clone at its commit:

    git checkout 87474f4 && make signoff    # release 1.2
    git checkout 786769d && make signoff    # release 1.1
    git checkout cdd5987 && make signoff    # release 1.0

The ECO's patches and design file are in `eco/`, its stage scripts in
`flow/eco1/`. The folders are `rtl/` (`beam_pkg.sv` holds `TAPS` and the schedule),
`model/`, `tb/` and `tests/` (locked, with the reset and scan shift
simulations), `constraints/` (SDC by level and mode), `flow/`, `signoff/`
(configurations, locked limits, pending list), `views/` (committed hand-off
views), `doc/` (with the pin map) and `runs/` (run table, records, pictures).
