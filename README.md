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

Release 1.3 is commit 83eabc4: both levels implemented anew on the release
1.2 function, with shared tie cells and spare cells for metal-only changes.
`make signoff` from a clean checkout rebuilt both levels with routed DEFs
identical to the working build's and passed all 33 steps in 90 minutes, and
`signoff run --release` then passed for `beam_partition` and `beam_engine`
(record `runs/2026-12-25_release_1.3.rst`). Every goal is met. Release 1.2 is
commit 87474f4, release 1.1 is 786769d and release 1.0 is cdd5987. Changes
and earlier figures are in the [release notes](doc/release_notes.rst).

## Targets and results

The run column names the whole sign-off run of a level ("top" is
`make top-signoff`, "partition" is `make partition-signoff`) or the make
target, all on the layouts of 83eabc4 (record `runs/2026-12-25_release_1.3.rst`,
and `runs/2026-12-25_ties_spares.rst` for the ties and spares). Runs are listed
in `runs/runs.csv` and sign-off figures in `runs/signoff.csv`.

| target | limit | release 1.3 | run |
| --- | --- | --- | --- |
| frame interval, latency after the last sample, chain pass-through (`bench_*_cycles`) | at most 160, 200, 6 cycles | 160, 193, 5 | top |
| coverage, lines and branches | 90% each | 100%, 99.6% | top |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | top |
| engine setup at slow, `func` | at least +0.20 ns | +0.813 ns | top |
| engine hold at fast, both modes; shift setup | at least 0 | +0.064 ns; +2.647 ns | top |
| engine power, workload at typical (`power_mw`) | at most 98.0 mW | 88.74 mW | top |
| engine cell area (`cell_area_um2`) | at most 685,000 um2 | 660,786 um2 | top |
| partition setup at slow, `func` | at least +0.11 ns | +0.255 ns | partition |
| partition hold at fast, both modes | at least 0 | +0.042 ns | partition |
| partition power, workload at typical | at most 16.0 mW | 14.93 mW | partition |
| partition cell area | at most 280,000 um2 | 274,031 um2 | partition |
| tie cell area, top and partition | at most 4,188 and 1,362 um2 | 2,584 um2 (356 ties), 1,118 um2 (154 ties) | `make top-check-ties`, `make partition-check-ties` |
| loads on a tie, tie to load | at most 32, at most 60 um | 32, 59.5 um at both levels | same |
| tie net capacitance at slow | at most 225 fF | 214.7 fF top, 212.3 fF partition | same |
| spare cells, share of standard-cell area | 1.5% to 3% | 2.62% (91 groups), 1.95% (28 groups) | same |
| every cell within reach of a complete spare group | 150 um | 140.0 um, 127.6 um | same |
| spare inputs tied, outputs open, off the chains and the clock tree | every spare | every spare | same |
| pins, outline and straps against release 1.2 | equal | equal (partition against the committed LEF and pin map, top against `views/beam_engine_ports.txt`) | same |
| flat timing, both levels, unchanged partition set | passes, every port inside its budget | setup +0.761 ns, hold +0.044 ns, least port margin +0.157 ns (1.2: +0.041 ns) | `make flat-timing` |
| top register insertion (mean), skew at slow | at most 3.0, 0.75 ns | 2.716 ns, 0.738 ns | `make top-clock-report` |
| static IR drop, top and partition share | at most 1.5% each | 0.24% (VDD) and 0.22% (VSS); 0.08% and 0.07% | top, partition |
| DRC, LVS, routing, antennas, slew, capacitance, fanout | clean | clean at both levels, clock-pin slew 106 ps | top, partition |
| strict antenna deck on both GDS (own check) | no net over 220 | 0 nets, no gate at or over 200 | `make top-antenna-strict`, `make partition-antenna-strict` |
| scan shift through every chain, four-state reset, routed netlists | pass | pass | `make top-scan-sim`, `make partition-scan-sim`, `make reset-x-gates` |
| `make signoff`, clean checkout | well inside 180 min | 90 min (5,412 s), 33 steps passed; `--release` PASS at both levels | clean checkout (83eabc4) |
| placed cells, engine (top and four partitions) | about 79,000 planned at synthesis | 103,043, of which 81,123 logic (specification, section Sizes) | `make top-check-ties`, `make partition-check-ties` |

## Closed and open

Closed by release 1.3:

- Shared tie cells at both levels, by rules derived in the floorplan
  document and reviewed (design review, rows T1 to T16).
- Spare groups at both levels for metal-only changes, with their reach
  checked on the final layouts.
- The release 1.2 function as main's RTL, with the bench, model and cases.

These stay open:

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
| `make ci` | the CI test command that `.ci/run` calls (lock, design, bench, coverage, mutants, reset simulation, the partition through placement with its floorplan check and early sign-off, and the top's synthesis with the partition as a black box and its early sign-off) |
| `make partition-final`, `make top-place` | one level through its stages, rerunning those whose inputs changed |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level and the project's own checks (scan shift, reset, flat timing, floorplan, ties and spares), logged in `build/signoff_steps.txt` |
| `make partition-check-ties`, `make top-check-ties` | ties, spares, tie capacitance, pins, outline and straps on each level's final layout, and the placed cells by kind (`-bad` targets break a copy on purpose) |
| `make handoff` | hand-off views and a checksum manifest in `build/handoff` (`make handoff-commit-views` refreshes `views/`) |
| `make power-breakdown` | power by group, and clock power by tree cell and gated net |
| `make top-clock-report`, `make top-check-clock-buffers` | the top's clock insertion and skew per strip and partition, and its tree cell distances |
| `make top-antenna-strict`, `make top-density-report` | the kit's antenna deck made strict at the partition edge, and its density deck before fill, on the top's GDS |
| `python3 tests/gen_cases.py` | testbench cases from the reference model |

A release is rebuilt from a clean clone at its commit:

    git checkout 83eabc4 && make signoff    # release 1.3
    git checkout 87474f4 && make signoff    # release 1.2 (its ECO scripts are in eco/ and flow/eco1/ there)
    git checkout 786769d && make signoff    # release 1.1
    git checkout cdd5987 && make signoff    # release 1.0

The folders are `rtl/` (`beam_pkg.sv` holds `TAPS` and the schedule),
`model/`, `tb/` and `tests/` (locked, with the reset and scan shift
simulations), `constraints/` (SDC by level and mode), `flow/`, `signoff/`
(configurations, locked limits, pending list), `views/` (committed hand-off
views), `doc/` (with the pin map) and `runs/` (run table, records, pictures).
