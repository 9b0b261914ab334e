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

Release 1.1 is commit 786769d and release 1.0 is commit cdd5987. For both,
`make signoff` from a clean checkout passed every step with SIGNOFF PASS at
both levels, and `signoff run --release` then passed at both levels (records
`runs/2026-12-25_release_1.1.rst` and `runs/2026-12-25_release_1.0.rst`).
Release 1.2, an ECO that adds a delay-clear control operation, is in progress.
Changes and earlier figures are in the
[release notes](doc/release_notes.rst).

## Targets and results

In the run column, "top" is the engine's whole sign-off run on 786769d
(record `runs/2026-12-25_beam_engine_strict_antenna.rst`) and "partition" the
partition's on e3b956e (record `runs/2026-12-25_beam_partition_clock_tree.rst`).
The clean checkout of 786769d repeated both. Runs are listed in
`runs/runs.csv` and sign-off figures in `runs/signoff.csv`. Figures from a
placed database are estimates.

| target | limit | release 1.1 | run |
| --- | --- | --- | --- |
| frame interval, latency after the last sample, chain pass-through (`bench_*_cycles`) | at most 160, 200, 6 cycles | 160, 193, 5 | top |
| coverage, lines and branches | 90% each | 100%, 99.6% | top |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | top |
| engine power, workload at typical (`power_mw`) | at most 98.0 mW | 90.86 mW (own clock network 7.56 mW) | top |
| engine setup at slow, hold at fast, `func` | at least 0 | +0.249 ns, +0.066 ns | top |
| engine setup and hold, `shift` | at least 0 | +2.705 ns, +0.066 ns | top |
| engine DRC, LVS, routing, antennas (partition inputs included) | clean | clean, 0 antenna nets | top |
| engine slew, capacitance, fanout | Liberty and sign-off limits | 0 pins over, clock pins 101 ps at typical | top |
| static IR drop, top share, fed at the straps' ends | at most 1.5% | 0.23% (VDD), 0.19% (VSS) | top |
| static IR drop, both levels summed | at most 3% | 0.40% (VDD), 0.27% (VSS) | top, partition |
| die width over height | about 2 | 2.01 (3137.76 x 1564.92 um) | top |
| cells, both levels (`all_levels_cells`) | about 79,000 | 81,000 | top |
| engine register insertion (mean), skew at slow | at most 3.0, 0.75 ns | 2.873 ns, 0.735 ns | `make top-clock-report` (786769d) |
| partition power, workload at typical (`power_mw`) | at most 16.0 mW | 14.95 mW (clock network 3.57 mW) | partition |
| partition setup at slow, hold at fast, `func` | at least 0 | +0.164 ns, +0.023 ns | partition |
| partition DRC, LVS, antennas, routing | clean | clean | partition |
| static IR drop, partition share, ideal pins | at most 1.5% | 0.17% (VDD), 0.08% (VSS) | partition |
| partition utilisation (plan's definition) | 54% | 54.0% | floorplan check in CI (a55027b) |
| partition cells at the chosen `TAPS` = 5 | nearest 16,500 | 16,373 | tap-count trials (2a054fa) |
| flat timing, both levels | passes | setup +0.249 ns, hold +0.024 ns, least port margin +0.052 ns | flat timing (786769d) |
| flow's setup against sign-off's | a few tens of ps | 0 ps (+0.249 ns both) | final stage (786769d), top |
| `make signoff`, clean checkout | well inside 180 min | 100 min (6,006 s), 29 steps passed | clean checkout (786769d) |
| strict antenna deck, top GDS (own check) | no net over 220 | 0 nets, no gate at or over 200 | clean checkout (786769d) |

## Closed and open

These are closed by release 1.1, and the release notes give the details:

- The specification, interface, floorplan and clocking, design review and
  integration notes.
- The reference model and the locked testbench. The RTL is frozen at 424b83d.
- The single rebudget, after which flat timing passes on the one partition
  constraint set.
- The scan shift and four-state reset simulations on the routed netlists.
- Antenna checks across the partition edge in both directions.
- Both power goals, met by clock trees sized for their loads.

These stay open:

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
| `make ci` | the CI test command that `.ci/run` calls (lock, design, bench, coverage, mutants, reset simulation, the partition through placement with its floorplan check, the top's synthesis, and early sign-off of both) |
| `make partition-final`, `make top-place` | one level through its stages, rerunning those whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level and the project's own checks (scan shift, reset, flat timing, floorplan), logged in `build/signoff_steps.txt` |
| `make handoff` | hand-off views and a checksum manifest in `build/handoff` (`make handoff-commit-views` refreshes `views/`) |
| `make power-breakdown` | power by group, and clock power by tree cell and gated net |
| `make top-clock-report`, `make top-check-clock-buffers` | the top's clock insertion and skew per strip and partition, and its tree cell distances |
| `make top-antenna-strict`, `make top-density-report` | the kit's antenna deck made strict at the partition edge, and its density deck before fill, on the top's GDS |
| `python3 tests/gen_cases.py` | testbench cases from the reference model |

A release is rebuilt from a clean clone at its commit:

    git checkout 786769d && make signoff    # release 1.1
    git checkout cdd5987 && make signoff    # release 1.0

The folders are `rtl/` (`beam_pkg.sv` holds `TAPS` and the schedule),
`model/`, `tb/` and `tests/` (locked, with the reset and scan shift
simulations), `constraints/` (SDC by level and mode), `flow/`, `signoff/`
(configurations, locked limits, pending list), `views/` (committed hand-off
views), `doc/` (with the pin map) and `runs/` (run table, records, pictures).
