# Cetarine-BF beam synthesis engine

A 32-beam time-delay beam synthesis engine for a volumetric ionospheric radar
receiver, in IHP SG13G2 at 120 MHz. It combines 16 subarray streams: two
coarse-delay SRAMs at the top (`beam_engine`) delay the samples by whole frames,
and four instances of the hardened `beam_partition` interpolate, weight and
accumulate 8 beams each. An east-edge chain adder adds the 32 local sums to the
partial sums of the engine to the west. The specification is
[doc/spec.rst](doc/spec.rst), the ports are in [doc/interface.rst](doc/interface.rst).

![placed top](runs/beam_engine_placed.png)

**Status: not signed off.** Both levels are laid out at full size; see the
table and the open items below.

## Targets and results

Figures come from the runs named in the last column; each has a record in
`runs/` and a row in `runs/runs.csv`. A figure from a placed database uses
estimated wires and ideal clocks, so it is an estimate.

| target | limit | measured | level | run (commit) |
| --- | --- | --- | --- | --- |
| frame interval (`bench_frame_cycles`) | at most 160 cycles | 160 | engine | bench `+test=workload` (424b83d) |
| latency after the last sample (`bench_latency_cycles`) | at most 200 cycles | 193 | engine | bench `+test=workload` (424b83d) |
| chain pass-through (`bench_chain_cycles`) | at most 6 cycles | 5 | engine | bench `+test=workload` (424b83d) |
| coverage, lines and branches | 90% each | 100%, 99.6% | engine | bench coverage (424b83d) |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | engine | bench mutants (424b83d) |
| setup slack, slow, `func` | at least 0 | +0.703 ns | partition | sign-off, partition outline (c55ae7e) |
| hold slack, fast, `func` | at least 0 | +0.066 ns | partition | sign-off, partition outline (c55ae7e) |
| setup and hold, `shift` | at least 0 | +4.359 ns, +0.066 ns | partition | sign-off, partition outline (c55ae7e) |
| static IR drop, partition share | at most 1.5% | 0.09% | partition | sign-off, partition routed (bd05c1a) |
| DRC, LVS, antennas, routing | clean | clean | partition | sign-off, partition outline (c55ae7e) |
| partition utilisation (plan's definition) | 54% | 54.0% | partition | floorplan check in CI (a55027b) |
| partition cells at the chosen `TAPS` = 5 | nearest 16,500 | 16,373 | partition | tap-count trials (2a054fa) |
| die ratio, width over height | about 2 | 2.01 | engine | top placement (91a14e9) |
| setup slack after placement, slow, `func` | no worse than -0.42 ns | +0.028 ns (estimate) | engine | top placement after RTL freeze (424b83d) |
| setup and hold after global route, `func` | at least 0 | +0.063 ns slow, hold -0.129 ns fast (estimate) | engine | top to routing (38ca91f) |
| routing of the top | no overflow, no violation | 11,882 overflows, 120,428 router violations | engine | top to routing (38ca91f) |
| flat timing across both levels | passes | estimate only, see below | both | flat timing on the placed top (5df32ca) |
| static IR drop, top share | at most 1.5% | not yet measured | engine | |

## Closed and open

Closed:

- The specification, the interface, the floorplan and clocking, the design
  review (findings R1 to R10 and S1 to S3, each with its covering run) and the
  integration notes are in `doc/`.
- The bit-exact reference model and the self-checking testbench pass all
  twelve runs, with coverage and mutants above their bars. The RTL is frozen
  at 424b83d (record `runs/2026-12-24_rtl_freeze.rst`).
- `beam_partition` gives SIGNOFF PASS in a whole `signoff run` at its
  1004.16 x 691.74 um outline, both modes, every check, recorded in
  `runs/signoff.csv` (record `runs/2026-12-24_beam_partition_outline.rst`).
  The scan shift simulation passes through its four chains, and fails on a cut
  and on a swapped chain.
- Both levels are placed at full size at 8.333 ns within 5% of the period,
  and `signoff run --early` passes on both in CI.

Open:

- `beam_engine` is not signed off and has no GDS yet. Its global route left
  11,882 overflows in the east strip, where the sum buffer's 64 gated clock
  trees and about 1,200 hold buffers crowd the 3,072 sum registers, and
  detailed routing stopped at about 116,000 violations. The fix needs room in
  the east strip or fewer cells there (record
  `runs/2026-12-24_beam_engine_routed.rst`). The whole sign-off run of the top
  waits for that.
- Flat timing across both levels has run only on the placed top (an estimate,
  `runs/2026-12-24_flat_timing.rst`). It shows three boundary problems for
  the single rebudget: `cfg_write` reaches the west pair 0.177 ns after the
  mean register clock at the fast corner (budget at least 0.2 ns), the
  partitions' `scan_in` are launched by lockup latches on the falling edge
  while the budget counts from the rising one, and `scan_enable`, which the
  top leaves free in `func`, reaches `u_partition1` 5.1 ns after the mean.
- `make signoff` from a clean checkout has not been run end to end.
- DRC ran without the density rules, and the SRAMs are black boxes to DRC and
  LVS, as the sign-off command treats the kit's macros.
- The testbench weaknesses listed in `signoff/pending` stand: a clear and a flag
  event in one cycle is not checked, and two mutants change no port.
- The top's scan shift simulation has run on the placed top only (all four
  chains pass, `runs/2026-12-24_scan_shift.rst`).

## Using it

Tools the project needs, all on the build machine: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutants checks, the four-state reset simulation, the partition through placement with its floorplan check and early sign-off, the top's synthesis and early sign-off |
| `make partition-final`, `make top-place` | one level through its stages; each stage reruns when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `python3 tests/gen_cases.py` | regenerates the testbench cases from the reference model |

Make `build/` a link to a folder under `/var/cache` before a long run.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `beam_pkg.sv` holds `TAPS` and the schedule constants |
| `tb/`, `tests/` | top-level testbench, generated cases, four-state reset and scan shift simulations |
| `model/` | bit-exact, cycle-level reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, pin map |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |
