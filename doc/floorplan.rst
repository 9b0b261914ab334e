Floorplan and clocking
======================

The engine is laid out west to east in the order of its data flow. Samples and
the chain input enter at the west edge, the coarse-delay buffers and the
configuration logic sit in a west strip, the four partitions form a 2x2 block
about a west-east spine, and the chain adder with its sum buffer fills an east
strip next to the chain output. The figures below are from the layout runs
named in each section (the run records in ``runs/``).

Partition
---------

The partition's outline is fixed by two rules: 54% utilisation, and a top that
is twice as wide as tall.

- Utilisation is the standard-cell area after scan replacement over the core
  less the SRAMs and their 20 um halos. At five taps the cells take
  245,835 um2, so the free core is 455,250 um2, and the SRAMs with halos add
  225,108 um2. The tools' own figure counts the SRAMs too and reads 67.8%.
- With a partition of Wp x Hp, the top is 725 + 2 Wp + 20 + 300 um wide and
  2 Hp + 143 um tall (first-cut strips and spine). Setting the width to twice
  the height at the partition's area gives Hp = 692 and Wp = 1004 um.

==========================  ================================  =================
item                        place (um)                        orientation
==========================  ================================  =================
die                         1004.16 x 691.74
core                        994.56 x 684.18, margins 4.80
coefficient table           214.50, 3.78 to 998.98, 122.56    MX
window buffer               296.24, 550.99 to 999.07, 687.96  R0
signal pins (172)           north edge, x 6.80 to 253.44      Metal2 and Metal4
supply pins                 TopMetal1 straps                  vertical
==========================  ================================  =================

Both SRAMs have their pins on one long edge, which faces the logic band between
them. The pins sit on the spine edge (north in the partition's own frame) west
of the window buffer, at a pitch of 1.44 um that alternates between Metal2 and
Metal4. Every SRAM output goes straight into a register held at the macro's pin
row. Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
horizontal straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1
vertical straps, which are the partition's supply pins.

Source: the partition outline run (``2026-12-24_beam_partition_outline``).

Top
---

==========================  ==============================  ===========
item                        lower-left corner (um)          orientation
==========================  ==============================  ===========
die                         3137.76 x 1564.92 (ratio 2.01)
``u_partition0`` (SW)       725.28, 20.16                   R0
``u_partition1`` (NW)       725.28, 852.18                  MX
``u_partition2`` (SE)       1749.60, 20.16                  R0
``u_partition3`` (NE)       1749.60, 852.18                 MX
coarse-delay buffer 0       4.80, 3.78                      MX
coarse-delay buffer 1       4.80, 1341.06                   R0
==========================  ==============================  ===========

- The west strip is 725.28 um wide. Its SRAMs lie in the south-west and
  north-west corners with their pins facing the spine, and the ingress,
  decoder, write queue and distribution lie between them.
- The spine is 140.28 um wide. A trial global route at 100 um overflowed
  1,634 times, nearly all in the spine, and none at 140 um. It carries the
  broadcast bus, the configuration port, the sum buses, the chain
  pass-through and their repeaters.
- The east strip is 384 um wide. The 3,072 sum-buffer registers are placed by
  script in 48 bit bands of seven rows, bit 0 to the south, so that each
  band holds its own read multiplexer. A band has 16 registers a row at a
  22.08 um pitch across the whole strip, in every other row, and word w
  takes column w mod 16 in every band, so each of the 64 gated clocks runs
  straight north. Packed ten to a row at the strip's east edge, the bands
  left no room for the gated trees and their hold buffers, and the strip
  overflowed 11,882 times at global route. Spread out, it routed with none.
- The other channels are 20.16 to 35 um wide, each under a hard placement
  blockage.
- The north partitions are mirrored about the x axis, so every partition's
  pins face the spine. The east pair sees the longest input routes (about
  1.3 mm from the distribution) and the west pair the longest output routes
  (about 2 mm to the chain adder).
- Signals route up to TopMetal1. TopMetal2 horizontal straps over the whole
  die are the supply pins and join the partitions' TopMetal1 pins. The top's
  SRAMs get Metal5 straps in a grid of their own.

Source: the top placement runs (``2026-12-24_beam_engine_first_placement``,
``2026-12-24_beam_engine_spine_width``, ``2026-12-24_beam_engine_east_strip``).

Clocking
--------

One clock, ``clk``, enters at the west edge. The partition's tree is built with
at most 8 sinks a buffer, the Liberty fanout limit. Its SRAMs are clocked about
0.8 ns ahead of the registers, which the SRAM write paths can afford
(4 ns of setup slack) and which keeps hold buffers off the read paths. The top's
tree is balanced to the partitions' register arrivals, using the insertion
delay of the partition's timing view, so that the boundary registers on both
sides see the same clock. The 512x32 SRAM read path leaves about 0.8 ns, so its
clock must not arrive later than that of its capture registers.

Port budgets count from the mean register clock arrival. The partition has one
constraint set for all four instances: 4.0 ns for inputs (at least 0.2 ns) and
4.0 ns for outputs. After the outside delay and the uncertainty, the top's
sample inputs keep 4.8 ns and its chain inputs 3.9 ns for the path to their
input registers, and the chain output register keeps 4.3 ns.

Power
-----

The static IR-drop limit of 3% per rail is shared as 1.5% for the partition and
1.5% for the top, since the drops add. With the top fed at the west and east
ends of its TopMetal2 straps, where the receiver die's grid meets them, the
top's drop is 0.30% on VDD and 0.28% on VSS, and the partition's own 0.18% and
0.12% (partition sign-off run on the rebudgeted set). Fed along the whole
straps, the top read 0.23% and 0.18% (``2026-12-24_beam_engine_signoff``).
