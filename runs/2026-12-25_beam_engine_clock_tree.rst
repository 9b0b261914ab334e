Engine clock tree: sized leaves, a faster trunk and balanced leaves
===================================================================

The engine's clock in release 1.0 reached its registers 4.0 ns after the pin
at slow, with 1.335 ns of skew, and its clock network took 14.7 mW, nearly all
in 2,172 ``sg13g2_buf_16`` (record ``2026-12-25_power_before``). The clock
paths of the tree stage (``4_1_cts.odb``, placement estimates, slow) to an
east-strip register and a west-strip register, traced, show:

- Trunk: 13 ``sg13g2_buf_16`` 205 um apart, 0.128 ns a stage, 1.79 ns to the
  east end. A stage is mostly the buffer's own delay.
- Tap delays: 7 to 15 delay cells ahead of the taps (up to 2.0 ns). The loop
  balanced every group to the latest group's arrival, recomputed after each
  pass, so a step past the target made its group the latest and the others
  followed it: every group ended 0.6 to 0.7 ns past the latest undelayed
  arrival.
- Leaf trees: up to ten levels of ``sg13g2_buf_16`` from the west tap
  (1.4 ns), many of them single-fanout repeaters 100 um apart down the 1.5 mm
  strip, and five more below each chain-adder row gate.

Changes (``flow/beam_engine/clock_tree.tcl``)
----------------------------------------------

- The trunk keeps its ``sg13g2_buf_16`` but places them at most 400 um apart
  (9 instead of 13), and repeaters on other long clock wires come every 400 um.
  The tree cell distance check allows 550 um (400 um plus 150 um of
  legalisation beside the SRAM clock pins).
- Leaf trees and gated nets: ``sg13g2_buf_8`` root and levels, ``sg13g2_buf_4``
  leaves, a buffer every 200 um, as in the partition.
- Tap delays aim at the latest group's arrival before any delay, and take a
  step only where it fits.
- Leaf balance: every leaf driver whose registers arrive more than 0.60 ns
  ahead of the latest top register gets delay cells ahead of it. A driver
  that also feeds tree buffers keeps them, and its registers move to a
  ``sg13g2_buf_4`` of their own, so that only they are delayed.

Trials at the tree stage
------------------------

Each row is the tree stage alone, from the placed database of the engine laid
with the new partition, read with ``make top-clock-report`` on its
``4_1_cts.odb`` or from the stage's log (slow corner, placement estimates).

==========================================  =====  =====  =====  ===========
tree (top registers at slow, ns)            mean   min    max    delay cells
==========================================  =====  =====  =====  ===========
sized leaves, 400 um trunk, fixed target    2.789  2.321  3.419  75 at taps
+ leaf balance, late leaves upsized         2.798  2.575  3.380  + 58
+ leaf balance without the split, 0.60      2.802  2.689  3.523  + 68
+ leaf balance without the split, 0.50      2.890  2.782  3.638  + 734
+ leaf balance with the split, 0.55         2.854  2.711  3.338  + 537
+ leaf balance with the split, 0.60         2.797  2.691  3.338  + 112
==========================================  =====  =====  =====  ===========

Delaying a driver that also fed tree buffers moved their registers past the
latest and raised it (3.52 and 3.64 ns). Upsizing the repeaters above late
leaves did not bring them earlier. The split at 0.60 ns is kept. The latest
registers are the first coarse-delay buffer's read registers beside its SRAM
(3.34 ns), reached over a repeated wire of about 1 mm, and their lateness
gives the SRAM read paths time.

Routing and timing closure
--------------------------

The engine was laid again from synthesis once the partition's views changed.
With the 1.0 tree on the new partition views, the flow's final stage read
-0.042 ns (functional constraints with the scan enable free, which sign-off
holds at 0). Three runs of the new tree followed, each from the stage that
changed:

- Sized leaves, trunk and fixed target, no leaf balance: the ECO stage read
  -1.748 ns before repair and -0.44 ns after it. The worst path left a
  distribution register driving 650 um of wire to a partition input itself,
  after legalisation had moved the buffer of global route's repair into the
  spine. The run was stopped in its ECO.
- With the leaf balance, and global route's buffers that legalisation moved
  over 50 um put back beside their drivers: -1.266 ns before repair, -0.658 ns
  after it, now at ``scan_enable`` into ``u_partition3`` behind a buffer that
  drove 0.71 pF from its driver's side. Putting buffers beside their drivers
  made their wires longer, so that change was dropped. Rebuffering and gate
  cloning in the ECO were tried on this database: rebuffering stopped on every
  driver (RSZ-0075) and cloning made no change.
- With the leaf balance and global route as in 1.0 (``d508b6e``): the ECO
  stage read +0.045 ns before repair and +0.101 ns after it, and the final
  stage +0.246 ns setup, +0.061 ns hold at slow and +0.072 ns at fast.

Global route keeps the thread count of detailed routing (8), as the run that
closed did, so that a rebuild repeats the resizer's choices there.

Result
------

The top's whole sign-off run of ``d508b6e`` gave ``SIGNOFF PASS beam_engine:
31 passed``. Clock figures are from ``make top-clock-report`` on the routed
top, the others from the sign-off runs.

========================================  ==================  ==================
figure                                    1.0 (cdd5987)       d508b6e
========================================  ==================  ==================
power, workload at typical (mW)           114.06              90.86
  clock network (engine's own)            14.74               7.56
  sequential / combinational              12.86 / 9.07        12.72 / 8.79
  macros (4 partitions and 2 SRAMs)       77.39               61.80
top registers, slow: mean, skew (ns)      4.000, 1.335        2.874, 0.734
  west strip: mean, skew                  4.066, 0.977        3.032, 0.544
  east strip: mean, skew                  3.947, 0.684        2.748, 0.333
top registers, fast: mean, skew           1.697, 0.495        1.188, 0.217
partition clock pins, slow                2.648 to 2.739      1.533 to 1.568
SRAM clock pins, slow                     3.146 to 3.164      2.432 to 2.463
setup slow / hold fast, func (ns)         +0.076 / +0.073     +0.246 / +0.066
setup / hold, shift (ns)                  +2.575 / +0.073     +2.704 / +0.066
clock-pin slew at typical, port skew      92 ps, 0.431 ns     101 ps, 0.389 ns
static IR drop (worst rail)               0.22%               0.23%
placed cells, cell area (um2)             36,972, 772,494     36,153, 701,902
========================================  ==================  ==================

Clock network by cell type (``make power-breakdown``):

==========================  ===============  ===============
cell: count, mW             1.0              d508b6e
==========================  ===============  ===============
``sg13g2_buf_16``           2,172, 12.648    15, 0.477
``sg13g2_buf_8``            247, 1.006       1,421, 2.333
``sg13g2_buf_4``            206, 0.158       335, 3.769
``sg13g2_buf_2``            90, 0.277        45, 0.191
``sg13g2_dlygate4sd1_1``    84, 0.355        105, 0.485
clock gates                 112, 0.205       112, 0.204
inverters (dummy loads)     218, 0.089       230, 0.100
all                         3,129, 14.738    2,263, 7.558
==========================  ===============  ===============

By branch, the free tree went from 802 cells and 14.40 mW to 744 cells and
7.29 mW, the chain adder's 64 row nets from 1,234 to 704 cells (19 to 11 a
row), and the write queue's 16 entry nets from 885 to 607.

Flat timing of the two routed levels passes in both modes and corners (setup
+0.246 ns, hold +0.024 ns at fast), and every partition port lies inside its
budget. The least margin is now +0.066 ns (``u_partition2/cfg_data[39]``,
late side at slow), where it was +0.023 ns (``u_partition0/scan_in[0]``, early
side at fast). The partition's own hold at fast went from +0.017 to
+0.023 ns.

Not changed: every flop's reset pin still has its own tie cell (5,770
``sg13g2_tiehi`` in the top and 1,876 in each partition, 7.26 um2 each,
41,875 and 13,615 um2). Sharing them would recover most of that area, which
the tree work did not need.

.. image:: beam_engine_routed.png
