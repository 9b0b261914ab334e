# Cetarine-BF beam synthesis engine

A 32-beam time-delay beam synthesis engine for a volumetric ionospheric radar
receiver, in IHP SG13G2 at 120 MHz. It combines 16 subarray streams: two
coarse-delay SRAMs at the top (`beam_engine`) delay the samples by whole frames,
and four instances of the hardened `beam_partition` interpolate, weight and
accumulate 8 beams each. An east-edge chain adder adds the 32 local sums to the
partial sums of the engine to the west. The specification is
[doc/spec.rst](doc/spec.rst), the ports are in [doc/interface.rst](doc/interface.rst).

![routed top](runs/beam_engine_routed.png)

**Status: release 1.1 is commit 786769d.** Both levels give SIGNOFF PASS
with the clock trees sized for their loads, flat timing of the two routed
levels passes setup and hold in both modes and corners with every partition
port inside its budgets, and the project's strict antenna deck passes on the
top. `make signoff` rebuilt everything from a clean checkout of 786769d with
every step passing, and `signoff run --release` passed at both levels
(`runs/2026-12-25_release_1.1.rst`). Workload power at the typical corner is
90.86 mW for the engine (goal at most 98.0 mW) and 14.95 mW for each
partition (goal at most 16.0 mW), where release 1.0 spent 114.06 and
18.85 mW. `git checkout 786769d && make signoff` rebuilds it.

**Release 1.0 is commit cdd5987** (clean-checkout `make signoff` and
`signoff run --release` at both levels, `runs/2026-12-25_release_1.0.rst`);
`git checkout cdd5987 && make signoff` rebuilds it. Release notes:
[doc/release_notes.rst](doc/release_notes.rst). What is closed and open is
listed below.

## Targets and results

Figures come from the runs named in the last column; each has a record in
`runs/` and a row in `runs/runs.csv`. Sign-off figures are also in
`runs/signoff.csv`. A figure from a placed database uses estimated wires and
ideal clocks, so it is an estimate. The power record of release 1.0 is
`runs/2026-12-25_power_before.rst`, the tree changes are in
`runs/2026-12-25_beam_partition_clock_tree.rst` and
`runs/2026-12-25_beam_engine_clock_tree.rst`, the diodes that release 1.1's
top gained over its first candidate in
`runs/2026-12-25_beam_engine_strict_antenna.rst`.

| target | limit | measured | level | run (commit) |
| --- | --- | --- | --- | --- |
| frame interval (`bench_frame_cycles`) | at most 160 cycles | 160 | engine | top sign-off (786769d) |
| latency after the last sample (`bench_latency_cycles`) | at most 200 cycles | 193 | engine | top sign-off (786769d) |
| chain pass-through (`bench_chain_cycles`) | at most 6 cycles | 5 | engine | top sign-off (786769d) |
| coverage, lines and branches | 90% each | 100%, 99.6% | engine | top sign-off (786769d) |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | engine | top sign-off (786769d) |
| workload power at typical (`power_mw`) | at most 16.0 mW | 14.95 mW (clock network 3.57 mW; 1.0: 18.85 and 7.40) | partition | partition sign-off (e3b956e) |
| setup slack, slow, `func` | at least 0 | +0.164 ns | partition | partition sign-off (e3b956e) |
| hold slack, fast, `func` | at least 0 | +0.023 ns | partition | partition sign-off (e3b956e) |
| DRC, LVS, antennas, routing | clean | clean | partition | partition sign-off (e3b956e) |
| static IR drop, partition share | at most 1.5% | 0.17% (VDD), 0.08% (VSS), ideal pins | partition | partition sign-off (e3b956e) |
| partition utilisation (plan's definition) | 54% | 54.0% | partition | floorplan check in CI (a55027b) |
| partition cells at the chosen `TAPS` = 5 | nearest 16,500 | 16,373 | partition | tap-count trials (2a054fa) |
| die ratio, width over height | about 2 | 2.01 (3137.76 x 1564.92 um) | engine | top sign-off (786769d) |
| cells at both levels (`all_levels_cells`) | about 79,000 | 81,000 | both | top sign-off (786769d) |
| workload power at typical (`power_mw`), partitions included | at most 98.0 mW | 90.86 mW (own clock network 7.56 mW; 1.0: 114.06 and 14.74) | engine | top sign-off (786769d) |
| mean register insertion delay at slow (own figure) | at most 3.0 ns | 2.873 ns (1.0: 4.000 ns) | engine | `make top-clock-report` on the routed top (786769d) |
| register skew at slow (own figure) | at most 0.75 ns | 0.735 ns (1.0: 1.335 ns) | engine | `make top-clock-report` on the routed top (786769d) |
| setup slack, slow, `func` | at least 0 | +0.249 ns | engine | top sign-off (786769d) |
| hold slack, fast | at least 0 | +0.066 ns | engine | top sign-off (786769d) |
| setup and hold, `shift` | at least 0 | +2.705 ns, +0.066 ns | engine | top sign-off (786769d) |
| DRC, LVS, routing | clean | clean | engine | top sign-off (786769d) |
| antenna | no net over its ratio | 0 nets, nets into the partitions' inputs included | engine | top sign-off (786769d) |
| slew, capacitance, fanout, clock-pin slew | Liberty and sign-off limits | 0 pins over; clock-pin slew 101 ps at typical | engine | top sign-off (786769d) |
| static IR drop, top share, fed at the straps' ends | at most 1.5% | 0.23% (VDD), 0.19% (VSS) | engine | top sign-off (786769d) |
| static IR drop, both levels | at most 3% | 0.40% (VDD), 0.27% (VSS) | both | top and partition sign-off (786769d, e3b956e), summed |
| flat timing across both levels | passes | setup +0.249 ns, hold +0.024 ns; every port inside the partition budgets (least +0.052 ns) | both | flat timing of the routed levels (786769d) |
| flow's setup against sign-off's, same layout | a few tens of ps | 0 ps on 786769d (+0.249 ns both); 0 ps on cdd5987 (+0.076 ns both) | engine | final stage and top sign-off (cdd5987, 786769d) |
| `make signoff` from a clean checkout | well inside 180 min | 100 min (6,006 s), all 29 steps passed; both levels SIGNOFF PASS, flat timing PASS, then `--release` PASS at both levels (first 1.1 candidate d508b6e: 126 min, `top-antenna-strict` failed; 1.0: 104 min) | both | release 1.1, clean checkout (786769d); release 1.0 (cdd5987) |
| strict antenna deck on the top GDS (own check) | no net over 220 | 0 nets, no gate at or over 200 (first 1.1 candidate d508b6e: 2 nets over 220, 427.26 and 307.54) | engine | `make top-antenna-strict` in the clean checkout of 786769d |

## Closed and open

Closed:

- The specification, the interface (with every collision on one resource and
  its outcome), the floorplan and clocking, the design review and the
  integration notes are in `doc/`.
- The bit-exact reference model and the self-checking testbench pass all
  twelve runs, with coverage and mutants above their bars. A status clear is
  now lined up against flag events in every cycle of its window, and a copy of
  the RTL in which the clear wins fails that phase (`make bench-clear-bad`).
  The RTL is frozen at 424b83d (record `runs/2026-12-24_rtl_freeze.rst`).
- The single rebudget: one partition constraint set in both modes, budgets
  from the routed flat run with the partition paying for early arrivals and
  `scan_in` timed from the falling edge of its lockup latches
  (`runs/2026-12-24_beam_partition_rebudget.rst`). Flat timing after it puts
  every port of every instance inside those budgets in both modes and corners
  (`runs/2026-12-24_flat_timing_rebudget.rst`, before and after table).
- `beam_partition` gives SIGNOFF PASS on that set at its 1004.16 x 691.74 um
  outline, with the hand-off views compared against the committed ones in
  `views/`.
- The flow times each corner with sign-off's wire RC: on the first routed top
  its view now reads -0.377 ns setup and +0.044 ns hold, exactly as sign-off
  does, where it read +0.061 ns (`runs/2026-12-24_beam_engine_correlation.rst`).
- The top's functional sign-off holds `scan_enable` at 0, as the partition's
  does; the flow frees it only for hold repair.
- Supply model: the receiver die's grid meets the top's TopMetal2 straps at
  their west and east ends, and the IR check is fed there
  (`doc/integration.rst`).
- The top's closure flow (trunk along the spine with leaf trees per strip,
  sign-off's corner RC in every stage, timing-driven placement, diodes ahead
  of routing, lockup latches on the free clock, an ECO with diodes beside the
  gates left over their ratio) gives SIGNOFF PASS at 0effb02: setup +0.107 ns,
  hold +0.084 ns, no antenna, slew, capacitance or clock-pin slew miss, DRC
  and LVS clean (`runs/2026-12-24_beam_engine_closure_route.rst`).
- Flat timing with the single partition constraint set passes: from global
  route on, the top's flow is also held to the partitions' budgets, and on
  the layouts of 3de8995 and cdd5987 every port of every instance lies inside
  them, with both levels giving SIGNOFF PASS (`runs/2026-12-24_beam_engine_budgets.rst`,
  before and after table in `runs/2026-12-24_flat_timing_rebudget.rst`).
- The scan shift simulation passes through every chain of the routed partition
  and of the routed top, and fails on a cut and a swapped chain. The
  four-state reset simulation passes on the RTL and on the routed netlists,
  and fails on a copy with one partition's reset cut.
- Antennas across the partition edge: the partition's abstract states each
  pin's gate and diffusion area (every input has a diode inside beside its
  pin), so the sign-off command's antenna check now reads the nets into the
  partitions' inputs; on the re-laid top of cdd5987 it finds none over its
  ratio (`runs/2026-12-25_partition_antenna_abstract.rst`). The strict deck
  stays as the project's own extra check.
- Release 1.0 (cdd5987): `make signoff` rebuilt both levels from a clean
  checkout, and `signoff run --release` ran at both levels
  (`runs/2026-12-25_release_1.0.rst`). The first candidate, a06005b, is
  recorded in `runs/2026-12-24_release_1.0.rst`.
- Power: the clock trees of both levels are sized for their loads
  (`sg13g2_buf_8` levels, `sg13g2_buf_4` leaves) where the tree builder had
  taken `sg13g2_buf_16` throughout. The partition's clock network went from
  7.40 to 3.57 mW and the engine's own from 14.74 to 7.56 mW, so the engine
  spends 90.86 mW against the goal of 98.0 and each partition 14.95 mW
  against 16.0 (`runs/2026-12-25_beam_partition_clock_tree.rst`,
  `runs/2026-12-25_beam_engine_clock_tree.rst`). No RTL was changed.
- The engine's clock: a trunk of fewer stages, tap delays aimed at a fixed
  target and delay cells on early leaves bring its registers to 2.873 ns mean
  at slow with 0.735 ns of skew (1.0: 4.000 and 1.335 ns), so the die's tree
  treats `clk` as a 2.9 ns sink.
- `make power-breakdown` gives each level's power by group and its clock
  network by cell type and gated net from the whole runs.
- Antennas on partition outputs: the first 1.1 candidate (d508b6e) failed the
  strict deck on 2 nets (427.26 and 307.54), hold buffers that timing repair
  had inserted on partition outputs far from the nets' diodes. The top's ECO
  now puts a diode beside each gate that a partition drives when its
  estimated ratio from the net's nearest diode is over 100 (19 gates); the
  strict deck then finds no gate at or over 200, and the sign-off figures
  moved by a few ps (`runs/2026-12-25_beam_engine_strict_antenna.rst`).
- Release 1.1 (786769d): `make signoff` from a clean checkout with every step
  passing, then `signoff run --release` at both levels
  (`runs/2026-12-25_release_1.1.rst`).

Open:

- Two mutants change no port; the argument for each is in `signoff/pending`.
- The top ECO's diode rule for gates that partitions drive is an estimate
  from the distance to the net's nearest diode; a gate near a diode that joins
  it only above Metal3 would pass it. The strict deck, a step of
  `make signoff`, is the check that catches such a gate.
- Every flop's reset pin has its own tie cell (5,770 `sg13g2_tiehi` in the
  top, 1,876 in each partition, 41,875 and 13,615 um2). Shared tie cells would
  recover most of that area; it was not needed and is left as it is.

Not run, and left to the die (integration notes, section Not run): the kit's
density rules on a filled GDS (the sign-off DRC runs without them; before
fill, Activ, Metal1 to Metal5 and TopMetal1 are under their global minimums,
`runs/2026-12-25_density_before_fill.rst`), current
density on the supply grid, IR drop at the slow corner, scan capture and
pattern generation. The SRAMs and the partition are black boxes to the top's
DRC and LVS, as the sign-off command treats macros; each partition passes its
own.

## Using it

Tools the project needs, all on the build machine: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutants checks, the four-state reset simulation, the partition through placement with its floorplan check and early sign-off, the top's synthesis and early sign-off |
| `make partition-final`, `make top-place` | one level through its stages; each stage reruns when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks (scan shift, four-state reset on RTL and netlists, flat timing, floorplan checks); steps, verdicts and times in `build/signoff_steps.txt` |
| `make power-breakdown` | each level's sign-off power by group, and its clock network by tree cell type and by gated net, checked against the run's own figures (`make power-breakdown-bad` shows a table without one clock cell refused) |
| `make top-clock-report`, `make top-check-clock-buffers` | the top's clock insertion and skew per strip and at each partition's registers; the tree cell distance check |
| `make top-antenna-strict` | the kit's antenna deck made strict for nets across the partition edge, on the top's GDS |
| `make top-density-report` | the kit's density deck on the top's GDS before fill, as a report for the die's fill (`runs/2026-12-25_density_before_fill.rst`) |
| `make handoff` | the hand-off views in `build/handoff` with a manifest of checksums; `make handoff-commit-views` refreshes `views/` |
| `python3 tests/gen_cases.py` | regenerates the testbench cases from the reference model |

Make `build/` a link to a folder outside the checkout, on a disk with room, before a long run.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `beam_pkg.sv` holds `TAPS` and the schedule constants |
| `tb/`, `tests/` | top-level testbench and generated cases (both locked: `signoff lock` compares them with the locked copies), four-state reset and scan shift simulations |
| `model/` | bit-exact, cycle-level reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, pin map |
| `views/` | committed hand-off views (partition LEF and Liberty, constraint sets, pin map), written by `make handoff-commit-views` |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |
