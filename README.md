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

Release 1.4 is commit 221cd14: the head override (control operation
bit 3) added to the routed release 1.3 top by a metal-only ECO on six spare
cells, with 7 changed masks (Metal1 to Metal4, Via1 to Via3) and no change
below Metal1 (record `runs/2026-12-26_eco2.rst`). The partition is release
1.3's. `make signoff` from a clean checkout rebuilt release 1.3, applied ECO 2
and passed all 52 steps in 127 minutes with routed DEFs identical to the
working build's, and `signoff run --release` then passed for `beam_partition`,
`beam_engine` and `beam_engine_eco2` (record `runs/2026-12-26_release_1.4.rst`).
Every goal is met. Release 1.3 is commit 83eabc4, release 1.2 is
87474f4, release 1.1 is 786769d and release 1.0 is cdd5987. Changes and
earlier figures are in the [release notes](doc/release_notes.rst).

## Targets and results

The run column names a whole sign-off run ("eco" is `make eco2-signoff` on the
ECO's layout, "top" and "partition" the release 1.3 levels' own runs) or the
make target, on the layouts of 221cd14. Runs are listed in
`runs/runs.csv` and sign-off figures in `runs/signoff.csv`.

| target | limit | release 1.4 | run |
| --- | --- | --- | --- |
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | eco |
| base layers (below Metal1, contact included) | unchanged | unchanged | `make eco2-masks` |
| changed metal and via masks | as few as the routes allow | 7: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (Via3 and Metal4 only lose old runs) | `make eco2-masks` |
| nets rerouted | at most 1% (276 of 27,660) | 23 (12 of the change, group 7's tie, 10 neighbours over the used spares) | eco, `make eco2-routes` |
| spares used, listed in `eco/spares.tsv` | no other spare output connected | 6 of group 7; 90 complete groups left, reach 266.4 um as a figure | `make eco2-check-ties` |
| engine setup at slow, `func` | at least +0.20 ns | +0.813 ns; new paths at least +2.056 ns | eco, `make eco2-paths` |
| engine hold at fast, both modes; shift setup | at least 0 | +0.064 ns; +2.647 ns | eco |
| new register: leaf with room, reset, recovery and removal | leaf at most 8 sinks | `clknet_leaf_12_clk_west_regs` 5 sinks, `net9815`, +6.218 and +0.535 ns | `make eco2-paths` |
| flat timing, unchanged partition | passes, every port inside its budget | setup +0.761 ns, hold +0.044 ns, least port margin +0.157 ns (1.3: +0.157 ns) | `make eco2-flat-timing` |
| top register insertion (mean), skew at slow, new sink counted | at most 3.0, 0.75 ns | 2.717 ns, 0.738 ns (6,068 pins) | `make eco2-clock-report` |
| antennas, strict deck, no diode added | clean, no gate at or over 200 | clean, 0 gates | eco, `make eco2-antenna-strict` |
| power, IR share | at most 98.0 mW, 1.5% | 88.75 mW, 0.24% (VDD) and 0.22% (VSS) | eco |
| DRC, LVS, routing, equivalence and RTL check against the patched RTL | clean | clean, pass | eco |
| patched bench; coverage; mutants | all runs; 90% each; 85%, 70% | 12 runs pass; 100%, 99.6%; 93.3%, 100% | eco |
| new phases on the release 1.3 RTL | most fail | 24 of 30 fail (3,537 mismatches) | `make eco2-bench-frozen` |
| scan shift every chain, four-state reset, ECO's routed netlist | pass | pass | `make eco2-scan-sim`, `make eco2-reset-x-gates` |
| ECO stage time, against `top-gds` | reported | 131 s against 1,787 s (7%), clean checkout |
| `make signoff`, clean checkout; `--release` | well inside 180 min; PASS | 127 min (7,614 s), 52 steps passed; SIGNOFF PASS for `beam_partition`, `beam_engine`, `beam_engine_eco2` | clean checkout (221cd14) | `make eco2-time` |

The release 1.3 levels' own figures stand (partition setup +0.255 ns, hold
+0.042 ns, 14.93 mW, 274,031 um2; top ties and spares, record
`runs/2026-12-25_release_1.3.rst`).

## Closed and open

Closed by release 1.4:

- The head override, specified, reviewed (design review, rows H1 to H43) and
  made with spare cells and metal and via layers only, with the mask XOR in
  `make signoff`.

These stay open:

- The masks: Via3 and Metal4 change only because five rerouted nets lose
  their old Metal4 runs. Keeping those runs would take a partial reroute of
  a net, which the router does not offer.
- The override flop is on no scan chain, so scan does not test the 36
  stuck-at faults on the six spare cells' pins.
- With group 7 in use, 893 cells lie beyond 150 um of a complete spare group
  (up to 266.4 um). The reach rule is judged on a released layout only.

- Two mutants change no port. Each is a `bench-weak` row in `signoff/pending`
  with its argument.
- The reach repair and the top's tie capacitance repair move loads between
  ties after placement; a tie load that a later stage moves beyond 60 um, or
  a new cell out of reach of a spare group after the global route stage,
  is caught only by the tie and spare check in `make signoff`.
- The SRAMs and the partition are black boxes to the top's DRC and LVS, as the
  sign-off command treats macros. Each partition passes its own.
- Not run: the kit's density rules on a filled GDS, current density on the
  supply grid, IR drop at the slow corner, scan capture and pattern
  generation (integration notes, section Not run). The sign-off DRC does not
  run the kit's extra rules on a release of over 10,000 cells.

## Using it

The build machine needs `signoff` (the sign-off command), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog 13,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. A level is signed off only when
`signoff` reports SIGNOFF PASS for it. Before a long run, link `build/` to a
folder outside the checkout on a disk with room.

| command | what it does |
| --- | --- |
| `make ci` | the CI test command that `.ci/run` calls (lock, design, bench, coverage, mutants, reset simulation, the partition through placement with its floorplan check and early sign-off, the top's synthesis with the partition as a black box and its early sign-off, and the same for the ECO 2 configuration with the patched bench) |
| `make partition-final`, `make top-place` | one level through its stages, rerunning those whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level and the project's own checks (scan shift, reset, flat timing, floorplan, ties and spares), then ECO 2 and its checks, logged in `build/signoff_steps.txt` |
| `make partition-check-ties`, `make top-check-ties` | ties, spares, tie capacitance, pins, outline and straps on each level's final layout, and the placed cells by kind (`-bad` targets break a copy on purpose) |
| `make handoff` | hand-off views and a checksum manifest in `build/handoff` (release 1.3) and `build/handoff_eco2` (release 1.4, with the partition's views) (`make handoff-commit-views` and `make eco2-handoff-commit-views` refresh `views/` and `views/eco2/`) |
| `make eco2-gds`, `make eco2-signoff` | ECO 2 on the rebuilt release 1.3 top, and its whole sign-off run |
| `make eco2-masks`, `make eco2-routes`, `make eco2-check-ties`, `make eco2-paths` | the ECO's mask XOR against release 1.3, its rerouted nets, its spares in use and its new paths |
| `make power-breakdown` | power by group, and clock power by tree cell and gated net |
| `make top-clock-report`, `make top-check-clock-buffers` | the top's clock insertion and skew per strip and partition, and its tree cell distances |
| `make top-antenna-strict`, `make top-density-report` | the kit's antenna deck made strict at the partition edge, and its density deck before fill, on the top's GDS |
| `python3 tests/gen_cases.py` | testbench cases from the reference model |

A release is rebuilt from a clean clone at its commit:

    git checkout 221cd14 && make signoff    # release 1.4 (rebuilds 1.3, then applies ECO 2)
    git checkout 83eabc4 && make signoff    # release 1.3
    git checkout 87474f4 && make signoff    # release 1.2 (its ECO scripts are in eco/ and flow/eco1/ there)
    git checkout 786769d && make signoff    # release 1.1
    git checkout cdd5987 && make signoff    # release 1.0

The folders are `rtl/` (`beam_pkg.sv` holds `TAPS` and the schedule),
`model/`, `tb/` and `tests/` (locked, with the reset and scan shift
simulations), `constraints/` (SDC by level and mode), `flow/`, `signoff/`
(configurations, locked limits, pending list), `views/` (committed hand-off
views, and `views/eco2/` for release 1.4), `eco/` (the ECO 2 patches, connection plan and
list of spares in use), `doc/` (with the pin map) and `runs/` (run table, records, pictures).
