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

Release 1.5 is commit 07401fc: release 1.4's layouts with the partition's
slow and fast timing views, and the hand-off clock reference, timed on the
routed SPEF at each corner's wire capacitance, as sign-off times them (record
`runs/2026-12-26_partition_views.rst`). The head override of release 1.4
(ECO 2, metal only on six spare cells, record `runs/2026-12-26_eco2.rst`)
stays as it was. `make signoff` from a clean checkout rebuilds the partition,
the release 1.3 top and ECO 2 with routed DEFs identical to release 1.4's and
runs every check (record `runs/2026-12-26_release_1.5.rst`, where the second
clean run is listed as unfinished). Release 1.4 is commit 221cd14, 1.3 is
83eabc4, 1.2 is 87474f4, 1.1 is 786769d and 1.0 is cdd5987. Changes and
earlier figures are in the [release notes](doc/release_notes.rst).

## Targets and results

The run column names a whole sign-off run ("eco" is `make eco2-signoff` on
the release top, "top" and "partition" the levels' own runs) or a make
target, on the layouts of 07401fc. Runs are listed in `runs/runs.csv` and
sign-off figures in `runs/signoff.csv`.

| target | limit | release 1.5 | run |
| --- | --- | --- | --- |
| partition views timed at each corner's wire capacitance | as sign-off | slow x1.12, fast x0.88 of the routed SPEF; slow insertion 1.267 -> 1.302 ns, fast 0.568 -> 0.556 ns | `make partition-abstract-lib` |
| engine setup at slow, `func` | at least +0.20 ns | +0.732 ns (+0.813 ns with release 1.4's views) | eco, top |
| engine hold at fast, both modes; shift setup | at least 0 | +0.064 ns; +2.566 ns | eco, top |
| top setup / hold on partition boundary paths, `func` | at least 0 | out of the partitions +0.732 / +0.261 ns, into them +1.510 / +0.370 ns | `make top-boundary-timing` |
| partition setup, hold | at least 0 | +0.255 ns, +0.042 ns | partition |
| flat timing, partition constraint set | passes, every port inside its budget | setup +0.761 ns, hold +0.044 ns, least port margin +0.157 ns | `make eco2-flat-timing` |
| top register insertion (mean), skew at slow | at most 3.0, 0.75 ns | 2.717 ns, 0.738 ns; partition registers +0.032 to +0.065 ns after the top's mean | `make eco2-clock-report` |
| cells added, removed, moved, resized by ECO 2 | 0 each | 0, 0, 0, 0 | eco |
| ECO 2 masks: base layers; changed metal and via | unchanged; as few as the routes allow | unchanged; 7 (Metal1 to Metal4, Via1 to Via3) | `make eco2-masks` |
| ECO 2 nets rerouted | at most 1% (276 of 27,660) | 23 | eco, `make eco2-routes` |
| spares used, listed in `eco/spares.tsv` | no other spare output connected | 6 of group 7; reach of the rest 266.4 um as a figure | `make eco2-check-ties` |
| antennas, strict deck, no diode added | clean, no gate at or over 200 | clean, 0 gates | eco, `make eco2-antenna-strict` |
| power, IR share | at most 98.0 mW, 1.5% | 88.75 mW, 0.24% (VDD) and 0.22% (VSS) | eco |
| DRC, LVS, routing, equivalence, RTL check | clean | clean, pass | eco, top, partition |
| patched bench; coverage; mutants | all runs; 90% each; 85%, 70% | 12 runs pass; 100%, 99.6%; 93.3%, 100% | eco |
| scan shift every chain, four-state reset, release netlist | pass | pass | `make eco2-scan-sim`, `make eco2-reset-x-gates` |
| `make signoff`, clean checkout; `--release` | every step passes, well inside 180 min; PASS | 42f2a0c: 52 of 53 steps in 159 min beside other runs, the boundary report ordered before ECO 2 (moved in 07401fc, passes); 07401fc: 40 of 53 passed, none failed, unfinished at this commit; `--release` SIGNOFF PASS for `beam_partition`, `beam_engine`, `beam_engine_eco2` | clean checkouts, record `runs/2026-12-26_release_1.5.rst` |

## Closed and open

Closed by release 1.5:

- The partition's timing views, and the hand-off clock reference, at each
  corner's wire capacitance. The top's sign-off, clock report and boundary
  report read them, and every check passes, so the layouts stand.
- The specification's and interface document's gaps on malformed packets,
  swap timing, a full queue, the partition's reset length and the arrival
  rule, the floorplan document's partition budgets, and the integration
  notes' clock insertion for the die.

These stay open:

- The release top was placed and balanced against release 1.3's partition
  views, which stay its flow input in `flow/beam_engine/partition_views`. Its
  partitions' registers read 0.032 to 0.065 ns after the top's mean at slow,
  inside every check. A new top layout should take the new views.
- The partition's flow stages before routing estimate wires with the kit's
  nominal figures at both corners. Its routed figures and views are scaled.
- ECO 2's masks: Via3 and Metal4 change only because five rerouted nets lose
  their old Metal4 runs; a partial reroute of a net is not offered by the
  router.
- The override flop is on no scan chain, so scan does not test the 36
  stuck-at faults on the six spare cells' pins.
- With group 7 in use, 893 cells lie beyond 150 um of a complete spare group
  (up to 266.4 um).
- Two mutants change no port. Each is a `bench-weak` row in `signoff/pending`
  with its argument.
- A tie load that a late stage moves beyond 60 um, or a new cell out of reach
  of a spare group after the global route stage, is caught only by the tie and
  spare check in `make signoff`.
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
| `make handoff` | hand-off views and a checksum manifest in `build/handoff_eco2` (the release, with the partition's views) and `build/handoff` (the release 1.3 top) (`make eco2-handoff-commit-views` and `make handoff-commit-views` refresh `views/eco2/` and `views/`) |
| `make eco2-gds`, `make eco2-signoff` | ECO 2 on the rebuilt release 1.3 top, and its whole sign-off run |
| `make eco2-masks`, `make eco2-routes`, `make eco2-check-ties`, `make eco2-paths` | the ECO's mask XOR against release 1.3, its rerouted nets, its spares in use and its new paths |
| `make power-breakdown` | power by group, and clock power by tree cell and gated net |
| `make top-clock-report`, `make top-check-clock-buffers` | the top's clock insertion and skew per strip and partition, and its tree cell distances |
| `make top-boundary-timing` | the top's worst setup and hold into and out of the partitions, with the abstract's views or those named by `BOUNDARY_VIEWS` |
| `make top-antenna-strict`, `make top-density-report` | the kit's antenna deck made strict at the partition edge, and its density deck before fill, on the top's GDS |
| `python3 tests/gen_cases.py` | testbench cases from the reference model |

A release is rebuilt from a clean clone at its commit:

    git checkout 07401fc && make signoff    # release 1.5 (rebuilds 1.3, then applies ECO 2)
    git checkout 221cd14 && make signoff    # release 1.4
    git checkout 83eabc4 && make signoff    # release 1.3
    git checkout 87474f4 && make signoff    # release 1.2 (its ECO scripts are in eco/ and flow/eco1/ there)
    git checkout 786769d && make signoff    # release 1.1
    git checkout cdd5987 && make signoff    # release 1.0

The folders are `rtl/` (`beam_pkg.sv` holds `TAPS` and the schedule),
`model/`, `tb/` and `tests/` (locked, with the reset and scan shift
simulations), `constraints/` (SDC by level and mode), `flow/`, `signoff/`
(configurations, locked limits, pending list), `views/` (committed hand-off
views of the partition and the release 1.3 top, and `views/eco2/` for the release top), `eco/` (the ECO 2 patches, connection plan and
list of spares in use), `doc/` (with the pin map) and `runs/` (run table, records, pictures).
