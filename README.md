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

FIGURES_TABLE

## Closed and open

OPEN_ITEMS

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
