Engine clock tree: sized leaves, a faster trunk and balanced leaves
===================================================================

The engine's clock in release 1.0 reached its registers 4.0 ns after the pin
at slow, with 1.335 ns of skew, and its clock network took 14.7 mW, nearly all
in 2,172 ``sg13g2_buf_16`` (record ``2026-12-25_power_before``). We traced the
clock paths of the tree stage (``4_1_cts.odb``, placement estimates, slow) to
an east-strip register and a west-strip register:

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

==========================================  ======  =====  =====  ======
tree                                        mean    min    max    cells
==========================================  ======  =====  =====  ======
sized leaves, 400 um trunk, fixed target    2.789   2.321  3.419  75 tap
  + leaf balance, late leaves upsized       2.798   2.575  3.380  58
  + leaf balance without the split, 0.60    2.802   2.689  3.523  68
  + leaf balance without the split, 0.50    2.890   2.782  3.638  734
  + leaf balance with the split, 0.55       2.854   2.711  3.338  537
  + leaf balance with the split, 0.60       2.797   2.691  3.338  112
==========================================  ======  =====  =====  ======

Delaying a driver that also fed tree buffers moved their registers past the
latest and raised it (3.52 and 3.64 ns). Upsizing the repeaters above late
leaves did not bring them earlier. The split at 0.60 ns is kept. The latest
registers are the first coarse-delay buffer's read registers beside its SRAM
(3.34 ns), reached over a repeated wire of about 1 mm, and their lateness
gives the SRAM read paths time.
