Partition outline for a top twice as wide as tall
=================================================

The routed partition was 1171.20 x 593.46 um, a core shape that the floorplan
took as a fixed ratio of 2. The top places four of them 2x2 about its spine,
between a west strip of about 725 um and an east strip of 300 to 384 um, so it
came out at 3472 x 1331 um, a ratio of 2.61. The requirements ask for a die
about twice as wide as tall. The ratio that matters is the top's, so the
partition's shape is now derived from it.

Derivation
----------

With a partition die of Wp x Hp, the top is

- 725 + 2 Wp + 20 + 300 um wide (west strip, two columns, the channel between
  them, east strip), and
- 2 Hp + 100 + 43 um tall (two rows, the spine, and the south and north
  channels with the top's rounding to rows).

At the partition's area of about 695,000 um2, asking for a width twice the
height gives 2 Hp^2 - 379.5 Hp - 695,000 = 0, so Hp = 692 um and Wp = 1004 um,
a partition about 1.45 times as wide as tall. This lies close to the plan's
first cut of 1050 x 660 um.

The floorplan stage now solves the same equation in core terms, with the
margins of 4.80 and 3.78 um taken off. The strip widths and the top's ratio
are settings of their own (``TOP OUTLINE`` in the partition's settings). The
core area is set by the 54% utilization exactly as before: 245,835 um2 of
cells after scan replacement over 0.54, plus 225,108 um2 for the two SRAMs and
their halos. The height is rounded to whole rows, and the width follows from
the area::

    floorplan: cells 245835 um2 after scan, macros with halos 225108 um2, core 994.56 x 684.18 um, ratio 1.454
    floorplan: die 1004.16 x 691.74 um, ratio 1.452, top about 3053 x 1526 um, ratio 2.000

The stage stops if the wider SRAM (784.48 um) and its 20 um halo do not fit
across the core, or the two SRAMs with their halos do not fit one above the
other. Both rules hold with 190 um and 388 um to spare.

Placement rules and pins
------------------------

The SRAM rules are unchanged. The coefficient table (MX) lies on the south
edge and the window buffer (R0) on the spine edge, both at the east end, with
their pin rows facing the logic band between them::

    macro_place: u_coefficient_table.u_memory.u_macro MX at 214.500 3.780 to 998.980 122.560
    macro_place: u_window_buffer.u_memory.u_macro R0 at 296.240 550.990 to 999.070 687.960

The spine edge west of the window buffer shrank from 454 to 287 um. The pin
placer now takes its track pitch from the Metal2 and Metal4 track grids and
uses the largest whole number of tracks that fits the 172 pins. That is three
tracks, 1.44 um against five tracks (2.40 um) before. Since neighbouring pins
alternate between Metal2 and Metal4, pins on one layer stand 2.88 um apart::

    pin_place: 172 pins from 6.80 to 253.44 um on the north edge, pitch 1.44 um

The last pin leaves 41 um free before the window buffer.

The floorplan check no longer compares the core with a fixed ratio. It
rebuilds the top from the die and the strip settings, and fails when the top
is more than 0.05 off its ratio. Given a copy of the settings with a 500 um
east strip, it failed as expected::

    FAIL  aspect_ratio: die 1004.16 x 691.74 um (ratio 1.45, core 994.56 x 684.18 um), top 3253 x 1526 um, ratio 2.131 (target 2.0)

Stages
------

Synthesis did not rerun, and every layout stage did, with the same scripts
apart from the floorplan and pin placement. The flow's own figures at each
stage (setup at slow, hold at slow and fast) were:

==================  ============  =====================  ==============================
stage               setup (ns)    hold (ns)              notes
==================  ============  =====================  ==============================
placed              +0.822        -0.342, -0.140         ideal clocks, no hold repair
clock tree          +0.727        +0.205, +0.101         53 hold buffers (78 before)
global route        +0.101        +0.233, +0.095         no overflow, 22 hold buffers
final, extracted    +0.933        +0.147, +0.062         0 router violations
==================  ============  =====================  ==============================

Global route used 60% of Metal2, 56% of Metal3, 15% of Metal4 and 13% of
Metal5, against 57, 60, 12 and 20% before. Detailed routing needed two rounds
of antenna repair (2 and 3 diodes) instead of one, so it took 9.5 minutes
instead of 6. ``make all`` from the synthesised netlist to the abstract took
12.2 minutes on 8 threads.

Sign-off
--------

The whole run, with ``--record``, took 7.6 minutes::

    PASS  slack        30 of 30 items passed, 54 s
    PASS  clocks       10 of 10 items passed, 92 s
    PASS  lvs          11 of 11 items passed, 201 s
    SIGNOFF PASS beam_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The floorplan check passes at 54.0% by the plan's figure (59.8% placed,
OpenROAD's 67.8%), and the scan shift simulation passes on the four chains of
443, 443, 443 and 444 flops. The abstract LEF (1004.16 x 691.74 um), the
slow, fast and typical views and the pin map were written from the new
routed partition.

=================================  ======================  ======================
figure                             before                  after
=================================  ======================  ======================
partition die (um)                 1171.20 x 593.46        1004.16 x 691.74
partition core (um)                1161.60 x 585.90        994.56 x 684.18
partition ratio                    1.97                    1.45
top, plan's strips (um)            3387 x 1330, 2.55       3053 x 1526, 2.00
top, present strips (um)           3472 x 1368, 2.54       3138 x 1565, 2.01
pin pitch, span (um)               2.40, 7.2 to 417.6      1.44, 7.2 to 253.4
setup, func, slow / typ / fast     +0.692 / +2.269 /       +0.703 / +2.169 /
(ns)                               +2.950                  +2.884
hold, func, slow / typ / fast      +0.291 / +0.177 /       +0.161 / +0.094 /
(ns)                               +0.093                  +0.066
setup, shift, slow (ns)            +4.472                  +4.359
hold, shift, fast (ns)             +0.093                  +0.066
router violations, DRC markers     0, 0                    0, 0
cells (without fillers)            19,840                  19,783
cell area (um2)                    296,605                 294,613
die area (um2)                     695,060                 694,618
wire length (um)                   789,713                 747,980
mean clock latency, slow (ns)      1.52                    1.39
clock skew, port skew (ns)         0.262, 0.065            0.219, 0.097
power, workload (mW)               18.83                   18.71
static drop                        0.09%                   0.10%
=================================  ======================  ======================

The worst hold path at every corner now runs from ``broadcast_subarray[1]``
straight into ``B_ADDR[5]`` of the window buffer, whose clock arrives early
by design. Hold at fast was +0.095 ns on global-route parasitics after
repair, and +0.066 ns once extracted. It passes, with less margin than
before.

Not checked
-----------

- The top was not rebuilt on the new abstract in this run. The derivation
  uses the plan's 300 um east strip and 100 um spine. The top as now laid out
  has a 384 um east strip and a 140 um spine (the row of present strips
  above). They add 84 um to the width and 40 um to the height, so the ratio
  stays at 2.01.
- DRC ran without the density rules, and the SRAMs are black boxes to DRC and
  LVS, as before.
- The timing views use the nominal SPEF, which sign-off scales per corner.

.. image:: beam_partition_routed.png
