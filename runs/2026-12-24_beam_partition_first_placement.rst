First placement of the partition RTL
====================================

The partition RTL at TAPS = 4 was taken through the project's stages to a
detailed placement (``3_4_placed.odb``). Synthesis gave 15,487 cells, of which
14,690 are logic without buffers and ties, and 1,651 flops. After ABC's
buffers were removed and every flop counted as its scan twin, the cells take
230,683 um2, so at 54% the core is 1135.68 x 574.56 um (die 1145.28 x 582.12
um).

===============================  ====================================  ==============
object                           place (um)                            orientation
===============================  ====================================  ==============
coefficient table (1P 256x64)    355.62, 3.78 to 1140.10, 122.56       MX
window buffer (2P 256x32)        437.36, 441.37 to 1140.19, 578.34     R0
172 signal pins                  north edge, x from 6.8 to 417.6       Metal2, Metal4
supply pins                      TopMetal1 straps, 75.6 um pitch       vertical
===============================  ====================================  ==============

Lockup latch paths
------------------

The first placement missed setup by 1.341 ns. All four failing paths ran from
the lockup latches to the scan outputs::

    Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
                                        -1.341   slack (VIOLATED)

A lockup latch launches on the falling edge, 4.17 ns into the cycle, and the
output budget leaves 4.08 ns. No placement can meet that at 120 MHz. Each
scan output now goes through an AND gate with ``test_mode``, which holds it at
0 outside test, as the RTL has it. Functional mode holds ``test_mode`` at 0 by
case analysis, so the path exists in shift mode only, at 20 ns. Timing is now
reported per mode from the placed database, with the constraints as sign-off
reads them.

=================================  =====================  =====================
figure                             before                 after
=================================  =====================  =====================
setup WNS, func, slow              -1.341 ns              +0.715 ns
setup TNS, func, slow              -3.446 ns              0.000 ns
hold WNS, func, slow and fast      -0.359 and -0.167 ns   -0.342 and -0.160 ns
setup WNS, shift, slow             not reported           +4.364 ns
placed cells                       17,990                 18,001
cell area                          255,693 um2            255,800 um2
=================================  =====================  =====================

The worst functional path is now ``u_lane.interpolated_weight[10]`` to
``u_lane.partial_high_ii[21]``, the high-part weight product of the lane,
25 cells deep (three of them placement buffers), arriving at 6.997 ns against
7.712 ns. No path needs more pipelining in the RTL.

Checks
------

- The floorplan check passes: 54.0% at the floorplan by the plan's
  definition, 59.9% placed with tie and repair cells, OpenROAD's figure 68.2%.
  Four chains of 412, 413, 413 and 413 flops are traced from ``scan_in`` to
  ``scan_out`` through their lockup latches and output gates.
- Given a copy of the placed database with the coefficient table turned to
  R0, the check failed on orientation, edge, keep-out (4,116 cells), rows and
  utilization (56.1%). With the chains report removed, it stopped with
  ``FAIL inputs: CHECK_CHAINS_REPORT does not name a file``.
- A supply check added to the floorplan check later found 6,622 supply pins
  off their nets in this placement: the cells that global placement, scan
  stitching and repair add after the grid had never been joined to VDD and
  VSS. Those stages now end with ``global_connect``, and the check passes
  with no floating supply pin. Timing did not move.
- ``signoff run --early`` on the placed database: lock, sdc (20 items),
  constrained (19) and exceptions (3) pass, SIGNOFF PARTIAL.

Open
----

- 46 hold misses, all at SRAM inputs (28 at the window buffer, 18 at the
  coefficient table), worst -0.160 ns at fast and -0.342 ns at slow, with
  ideal clocks. They are for hold repair once the clock tree is built.
- Global placement ended at a weighted routing congestion of 1.087 (RUDY),
  above its target. A trial global route of the placed database in a scratch
  session (Metal2 to Metal5, layer adjustments 0.65, 0.5, 0.15 and 0.15) had
  no overflow, 927,799 um of wire and Metal2 and Metal3 at 53% and 54%, with
  setup at +0.26 ns on its parasitics. The flow has no routing stage yet.
- The Metal5 straps were over the SRAMs only in this run. The power grid
  record adds them over the core.

.. image:: beam_partition_placed.png
