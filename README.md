# Cetarine-BF beam synthesis engine

A 32-beam time-delay beam synthesis engine for a volumetric ionospheric radar
receiver, in IHP SG13G2 at 120 MHz. It combines 16 subarray streams: two
coarse-delay SRAMs at the top (`beam_engine`) delay the samples by whole frames,
and four instances of the hardened `beam_partition` interpolate, weight and
accumulate 8 beams each. An east-edge chain adder adds the 32 local sums to the
partial sums of the engine to the west. The specification is
[doc/spec.rst](doc/spec.rst), the ports are in [doc/interface.rst](doc/interface.rst).

![routed top](runs/beam_engine_routed.png)

**Status: not signed off.** Both levels are routed to GDS at full size. The
partition gives SIGNOFF PASS; the top's whole sign-off run passes DRC, LVS,
routing, IR drop, equivalence and the bench, and fails on setup at the slow
corner, a few slew and capacitance limits, clock-pin slew and two antenna nets.
See the table and the open items below.

## Targets and results

Figures come from the runs named in the last column; each has a record in
`runs/` and a row in `runs/runs.csv`. Sign-off figures are also in
`runs/signoff.csv`. A figure from a placed database uses estimated wires and
ideal clocks, so it is an estimate.

| target | limit | measured | level | run (commit) |
| --- | --- | --- | --- | --- |
| frame interval (`bench_frame_cycles`) | at most 160 cycles | 160 | engine | top sign-off (663eb1b) |
| latency after the last sample (`bench_latency_cycles`) | at most 200 cycles | 193 | engine | top sign-off (663eb1b) |
| chain pass-through (`bench_chain_cycles`) | at most 6 cycles | 5 | engine | top sign-off (663eb1b) |
| coverage, lines and branches | 90% each | 100%, 99.6% | engine | top sign-off (663eb1b) |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | engine | top sign-off (663eb1b) |
| setup slack, slow, `func` | at least 0 | +0.703 ns | partition | partition sign-off (c55ae7e), repeated on the frozen RTL with the same figures |
| hold slack, fast, `func` | at least 0 | +0.066 ns | partition | partition sign-off (c55ae7e) |
| DRC, LVS, antennas, routing | clean | clean | partition | partition sign-off (c55ae7e) |
| static IR drop, partition share | at most 1.5% | 0.09% | partition | partition sign-off (bd05c1a) |
| partition utilisation (plan's definition) | 54% | 54.0% | partition | floorplan check in CI (a55027b) |
| partition cells at the chosen `TAPS` = 5 | nearest 16,500 | 16,373 | partition | tap-count trials (2a054fa) |
| die ratio, width over height | about 2 | 2.01 (3137.76 x 1564.92 um) | engine | top sign-off (663eb1b) |
| cells at both levels (`all_levels_cells`) | about 79,000 | 81,000 | both | top sign-off (663eb1b) |
| setup slack, slow, `func` | at least 0 | **-0.377 ns** (21 endpoints) | engine | top sign-off (663eb1b) |
| hold slack, fast | at least 0 | +0.044 ns | engine | top sign-off (663eb1b) |
| setup and hold, `shift` | at least 0 | +2.742 ns, +0.044 ns | engine | top sign-off (663eb1b) |
| DRC, LVS, routing | clean | clean | engine | top sign-off (663eb1b) |
| antenna | no net over its ratio | **2 nets** | engine | top sign-off (663eb1b) |
| slew, capacitance, clock-pin slew | Liberty and sign-off limits | **4, 3 and 10 pins over** | engine | top sign-off (663eb1b) |
| static IR drop, top share | at most 1.5% | 0.23% (VDD), 0.18% (VSS) | engine | top sign-off (663eb1b) |
| power, workload at typical | none set | 116.1 mW | engine | top sign-off (663eb1b) |
| flat timing across both levels | passes | **fails**: top setup -0.377 ns, boundary misses | both | flat timing, routed (663eb1b) |
| `make signoff` from a clean checkout | well inside 180 min | 93 min (5,580 s), every step run; only flat timing fails, on the open misses | both | clean checkout (3429b3a) |

## Closed and open

Closed:

- The specification, the interface, the floorplan and clocking, the design
  review (findings R1 to R10 and S1 to S3, each with its covering run) and the
  integration notes are in `doc/`.
- The bit-exact reference model and the self-checking testbench pass all
  twelve runs, with coverage and mutants above their bars. The RTL is frozen
  at 424b83d (record `runs/2026-12-24_rtl_freeze.rst`).
- `beam_partition` gives SIGNOFF PASS in a whole `signoff run` at its
  1004.16 x 691.74 um outline, both modes, every check (record
  `runs/2026-12-24_beam_partition_outline.rst`), and again on the frozen RTL.
- The top is routed with no overflow and no router violation, to a GDS with
  the partitions' and SRAMs' GDS merged, once the sum buffer was spread over
  the whole east strip (record `runs/2026-12-24_beam_engine_east_strip.rst`).
  Its whole sign-off run passes DRC, LVS, routing, IR drop, equivalence, the
  levels check and the bench (record `runs/2026-12-24_beam_engine_signoff.rst`).
- The scan shift simulation passes through every chain of the routed partition
  (four of 443 and 444 flops) and of the routed top (four of 3,287 to 3,292
  flops with the partitions' chains), and fails on a cut and a swapped chain.
- The four-state reset simulation passes on the RTL and on the routed
  netlists, and fails on a copy with one partition's reset cut.
- `make signoff` rebuilds both levels from a clean checkout to GDS and runs
  every check (record `runs/2026-12-24_make_signoff.rst`).

Open (each sign-off miss has its row in `signoff/pending`):

- Setup at the slow corner misses by 0.377 ns on 21 long west-strip paths.
  The flow estimated the same layout at +0.061 ns with nominal wires, while
  sign-off times the slow corner with maximum RC. A trial with the estimates
  scaled to the sign-off corners did no better (-0.462 ns in its own view),
  because repair at global route loses its gains in the next route and the
  ECO stage's rebuffering stops on the routed guides (record
  `runs/2026-12-24_beam_engine_rc_trial.rst`).
- Four pins over their slew limit and three over their capacitance limit, and
  clock-pin slew up to 449 ps at ten pins where one tree buffer was moved into
  the spine, 1.25 mm from its sinks.
- Two nets stay over their antenna ratio after two rounds of diodes.
- Flat timing (record `runs/2026-12-24_flat_timing_routed.rst`) shows the
  boundary misses for the single rebudget: the partitions' `scan_in` launched
  by falling-edge lockup latches, `scan_enable` free in `func`, and the west
  pair's earliest `cfg_write`, broadcast and `rst_n` arrivals inside the
  0.2 ns minimum at the fast corner. The rebudget has not been made.
- DRC ran without the density rules, and the SRAMs and the partition are black
  boxes to the top's DRC and LVS, as the sign-off command treats macros.
- The testbench weaknesses listed in `signoff/pending` stand: a clear and a flag
  event in one cycle is not checked, and two mutants change no port.

## Using it

Tools the project needs, all on the build machine: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutants checks, the four-state reset simulation, the partition through placement with its floorplan check and early sign-off, the top's synthesis and early sign-off |
| `make partition-final`, `make top-place` | one level through its stages; each stage reruns when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks (scan shift, four-state reset on RTL and netlists, flat timing, floorplan checks); steps, verdicts and times in `build/signoff_steps.txt` |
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
