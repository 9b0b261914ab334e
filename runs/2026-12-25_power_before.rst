Power of release 1.0, by group and by clock branch
==================================================

Release 1.0 (``cdd5987``) spends 114.06 mW on the workload at the typical
corner, of which 77.39 mW in macros (the four partitions at 18.85 mW each,
by the partition's own run, and the two coarse-delay SRAMs). Before the
clock trees were changed, both whole sign-off runs of that layout were broken
down by group, by tree cell type and by clock branch, to see where the
locked goals (16.0 mW a partition, 98.0 mW the engine) can come from.

Method
------

``flow/scripts/power_breakdown.py`` (``make power-breakdown``) reads a whole
run's instance table (``power/instances.tsv``, the power of each instance that
the run computed with the bench's activity), its group lists
(``power/clocks.log``) and the routed netlist. A cell is in the clock network
when its output carries a clock, as the run counts it. Each clock cell is
traced up the netlist to the first clock gate above it, or to the free tree.
A branch holds its gate, its buffers and the switching of the wire and pins
that they drive. The script fails unless every group adds up to the run's own
figure within 0.5%, and ``make power-breakdown-bad`` shows that it refuses a
table with one clock cell left out. The figures below were made from copies
of the two 1.0 runs kept aside before any new run.

Power by group
--------------

=======================  ==============  ============================
group (mW)               beam_partition  beam_engine (own cells)
=======================  ==============  ============================
clock network            7.397 (39.2%)   14.738 (12.9%)
sequential               6.885           12.861
combinational            1.931           9.065
macros                   2.636           77.392 (4 x 18.849 + SRAMs)
total                    18.849          114.056
=======================  ==============  ============================

Clock network by cell type
--------------------------

==========================  ===============  ===============
cell: count, mW             beam_partition   beam_engine
==========================  ===============  ===============
``sg13g2_buf_16``           422, 7.211       2,172, 12.648
``sg13g2_buf_8``            13, 0.113        247, 1.006
``sg13g2_buf_4``            0                206, 0.158
``sg13g2_buf_2``            0                90, 0.277
``sg13g2_dlygate4sd1_1``    0                84, 0.355
``sg13g2_slgcp_1`` (gates)  11, 0.033        112, 0.205
inverters (dummy loads)     84, 0.041        218, 0.089
all                         530, 7.397       3,129, 14.738
==========================  ===============  ===============

In the partition, 422 ``sg13g2_buf_16`` take 4.90 mW of internal power and
2.31 mW of switching for 1,780 clock pins: about four sinks a buffer, each
buffer's 17 fF input loading the level above.

Clock network by branch
-----------------------

=========================================  =====  =====  =======  ======
branch                                     gates  sinks  buffers  mW
=========================================  =====  =====  =======  ======
partition: free tree                       0      1043   302      6.453
partition: ``u_window_buffer`` fill gate   1      168    63       0.598
partition: ``u_lane.beam[*]`` gates        8      353    112      0.274
partition: window and newest gates         2      216    42       0.072
engine: free tree                          0      1643   802      14.398
engine: chain adder rows                   64     3072   1234     0.179
engine: write queue entries                16     1168   885      0.098
engine: coarse delay active and pending    32     192    96       0.063
=========================================  =====  =====  =======  ======

The gated branches hold most of the engine's tree cells (2,215 of 3,129) and
the deepest paths, but their gates pass few edges in the workload, so they
take 0.34 mW in all. The power is in the free trees, which run every cycle.

Insertion and skew at the engine (``make top-clock-report``, routed, slow)
-----------------------------------------------------------------------------

======================  =====  =====  =====  =====
group                   min    mean   max    skew
======================  =====  =====  =====  =====
west strip registers    3.847  4.066  4.824  0.977
east strip registers    3.490  3.947  4.173  0.684
top registers           3.490  4.000  4.824  1.335
partition clock pins    2.648  2.695  2.739  0.091
======================  =====  =====  =====  =====

Other figures of the two runs: setup +0.133 / +0.076 ns (slow), hold
+0.017 / +0.073 ns (fast), 19,864 / 36,972 placed cells, 295,791 /
772,494 um2 of cells (partition / engine).

Where the savings come from
---------------------------

- The partition's free tree: leaves and levels sized for their loads
  (``sg13g2_buf_4`` for a leaf of 8 sinks, ``sg13g2_buf_8`` above) should
  take about half of its 7.4 mW, 3.6 mW a partition and 14.4 mW at the
  engine through the four instances. That alone brings the engine to about
  99.7 mW, so its own tree must give the rest.
- The engine's free tree (14.4 mW): the same sizing, and fewer delay cells
  at the taps. The tap delays balanced each group to a target that moved with
  every pass: the east strip arrived at 3.296 ns before them and every group
  at 3.90 to 3.98 ns after them (tree stage of ``cdd5987``), so about 0.65 ns
  of the engine's 4.0 ns insertion was delay cells chasing each other.
- The gated trees: chains of ``sg13g2_buf_16`` repeaters cost area and
  insertion delay more than power.
- RTL changes (finer gating, SRAM enables) are not needed for the goals and
  were not made.
