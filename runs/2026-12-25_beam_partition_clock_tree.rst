Partition clock tree sized for its loads
========================================

The breakdown of release 1.0 (record ``2026-12-25_power_before``) put 39% of
the partition's power in its clock network, nearly all of it in 422
``sg13g2_buf_16``. Left to choose from ``sg13g2_buf_4``, ``_8`` and ``_16``,
the tree builder took the largest for the root, the characterisation and the
leaves (log: ``Root buffer is sg13g2_buf_16``, ``Sink buffer is
sg13g2_buf_16``). A leaf drives at most 8 flops (Liberty's fanout limit) and
up to 60 um of wire, about 40 fF, which ``sg13g2_buf_4`` drives with a short
edge, and a level above it drives a few leaf inputs and up to 150 um of wire.

Trials
------

The tree stage alone was rebuilt from the placed database of ``cdd5987``, with
only the buffer options changed, and each result was read after its timing
repair:
the clock group of ``report_power`` at the slow corner with the tree's own
clock activity (for ranking only, not the workload figure), the mean and range
of the register arrivals at slow, and the estimated slacks.

=========================  =========  =============  ======  ======  =========
root / levels / leaf,      clock mW   arrival, slow  setup   hold    tree
buffer spacing             (ranking)  mean (range)   slow    fast    buffers
=========================  =========  =============  ======  ======  =========
16 / 4,8,16 / 16, 100 um   6.53       1.453 (0.68)   +0.062  +0.101  414
8 / 2,4,8 / 4, 100 um      3.38       1.507 (0.67)   +0.115  +0.097  415
4 / 2,4 / 2, 100 um        2.40       1.841 (0.82)   +0.044  +0.097  413
4 / 2,4 / 2, 200 um        2.33       1.869 (0.91)   +0.078  +0.100  371
8 / 4,8 / 2, 100 um        3.10       1.602 (0.86)   +0.091  +0.095  416
16 / 8,16 / 2, 100 um      4.38       1.649 (0.91)   +0.075  +0.100  417
8 / 4,8 / 2, 200 um        2.95       1.597 (0.69)   +0.001  +0.100  376
8 / 4,8 / 4, 200 um        3.18       1.498 (0.72)   +0.004  +0.099  371
8 / 4,8 / 4, 150 um        3.27       1.444 (0.65)   +0.109  +0.097  393
=========================  =========  =============  ======  ======  =========

A tree of ``sg13g2_buf_2`` leaves takes the least power but adds 0.15 to
0.4 ns of insertion delay, which the top would have to match in every other
register of the die. The last row halves the clock network and clocks the
registers earlier than the 1.0 tree, with the best setup slack, so it is the
one kept: ``sg13g2_buf_8`` root and levels, ``sg13g2_buf_4`` leaves, a
buffer every 150 um (``flow/beam_partition/settings.tcl``).

Result
------

The partition was laid again from its placed database (``make
partition-final partition-abstract``, 8 threads), and its whole sign-off
run gave ``SIGNOFF PASS beam_partition: 30 passed``, with the constraint set
and budgets unchanged.

==================================  ======================  ======================
figure                              1.0 (cdd5987)           new tree (e3b956e)
==================================  ======================  ======================
power, workload at typical (mW)     18.849                  14.951
clock network (mW)                  7.397                   3.571
sequential / combinational (mW)     6.885 / 1.931           6.836 / 1.908
macros (mW)                         2.636                   2.636
tree buffers                        422 buf_16, 13 buf_8    248 buf_8, 159 buf_4
clock gates, dummy loads            11, 84                  11, 107
setup, slow ``func`` (ns)           +0.133                  +0.164
hold, fast ``func`` (ns)            +0.017                  +0.023
view insertion, slow (min..max)     0.603..1.281            0.636..1.256
clock skew, port skew (ns)          0.218, 0.055            0.282, 0.051
static IR drop                      0.18%                   0.17%
placed cells                        19,864                  19,838
cell area (um2)                     295,791                 284,142
==================================  ======================  ======================

The flow's own final stage read setup +0.205 ns and hold +0.023 ns at fast,
and detailed routing needed no antenna round. The clock pin's
``ANTENNAGATEAREA`` in the abstract fell from 2.9016 to 1.4508 um2, so the
top, which reads the abstract, is laid again from synthesis.

.. image:: beam_partition_routed.png
