Integration notes
=================

The engine is one hard block of the receiver die, 3137.76 x 1564.92 um. It
sits between the subarray link receivers on its west side and the chain
transmitter on its east side. Samples and the chain input enter at the west
edge, and the chain output leaves at the east edge. Inside, four instances of
the hardened partition (1004.16 x 691.74 um each) stand 2x2 about a west-east
spine.

Each figure below names the run that gave it: a run record in ``runs/``, or
the IR check described under Supply. The figures are those of release 1.5,
the delivered release, unless a release's own section names another.

Outline and placement
---------------------

The engine is placed unrotated (R0), with its west edge against the link
receivers. Every position in these notes is in the engine's own frame, with the
origin at the lower-left corner.

==========================  ====================  ===========
instance                    lower-left (um)       orientation
==========================  ====================  ===========
``u_partition0`` (SW)       725.28, 20.16         R0
``u_partition1`` (NW)       725.28, 852.18        MX
``u_partition2`` (SE)       1749.60, 20.16        R0
``u_partition3`` (NE)       1749.60, 852.18       MX
coarse-delay buffer 0       4.80, 3.78            MX
coarse-delay buffer 1       4.80, 1341.06         R0
==========================  ====================  ===========

- The west strip runs from x = 0 to 725.28 um, the spine from y = 711.90 to
  852.18 um, and the east strip from x = 2753.76 um to the east edge.
- The north partitions are mirrored about the x axis, so the pins of every
  partition face the spine. Those pins (172, on Metal2 and Metal4 at a
  1.44 um pitch) are internal to the engine and are listed in the partition
  pin map.
- Signals route on Metal1 to TopMetal1, and the supply straps run on
  TopMetal2 over the whole outline, so the die must route nothing across the
  engine.

Source: the routed top of the top's sign-off run
(``2026-12-24_beam_engine_signoff``) and the floorplan document.

Pins
----

Every signal pin is a Metal3 rectangle of 0.72 x 0.20 um on the die edge, at a
2.1 um pitch. Bus bits rise with y, bit 0 lowest.

==========================  ===  =====  ==================
port                        dir  edge   y (um)
==========================  ===  =====  ==================
``chip_id[2:0]``            in   west   306.18 to 310.38
``scan_enable``             in   west   312.48
``test_mode``               in   west   314.58
``scan_in[3:0]``            in   west   316.68 to 322.98
``chain_in_valid``          in   west   640.08
``chain_in_data[47:0]``     in   west   642.18 to 740.88
``clk``                     in   west   778.68
``rst_n``                   in   west   780.78
``sample_valid``            in   west   955.08
``sample_frame``            in   west   957.18
``sample_subarray[3:0]``    in   west   959.28 to 965.58
``sample_data[23:0]``       in   west   967.68 to 1015.98
``scan_out[3:0]``           out  east   549.78 to 556.08
``chain_out_valid``         out  east   789.18
``chain_out_data[47:0]``    out  east   791.28 to 889.98
``status[7:0]``             out  east   1003.38 to 1018.08
==========================  ===  =====  ==================

Every input is taken at the rising edge of ``clk``, and every output comes from
a register (interface document, section Top ports).

Source: the routed top of ``2026-12-24_beam_engine_signoff``.

Clock
-----

``clk`` enters at the west edge at y = 778.68 um, level with the spine. It is
the only clock and drives every register and SRAM port, at 120 MHz in
functional use and at up to 50 MHz in scan shift.

The top's tree was balanced to the partitions' register arrivals with the
insertion delay of the partition's release 1.3 timing view at slow (1.255 ns,
the mean of rise and fall). The delivered view is timed with each corner's
wire capacitance and gives the partition's registers 0.669 to 1.302 ns after
its pin at slow and 0.279 to 0.556 ns at fast. Through it the partitions'
registers arrive 0.032 to 0.065 ns after the mean of the top's registers at
slow, and 0.016 to 0.050 ns after it at fast (``make eco2-clock-report``, run
``2026-12-26_partition_views``). Both levels build their trees of
``sg13g2_buf_8`` and ``sg13g2_buf_4``, with a trunk of ``sg13g2_buf_16``
along the engine's spine.

The port budgets count from the mean clock arrival at the engine's registers.
The die must therefore clock the link receiver's launching registers and the
chain transmitter's capturing registers at that same time, which means that its
tree treats the engine's ``clk`` pin as a sink with the engine's insertion
delay, 2.72 ns at slow and 1.13 ns at fast. These are the mean arrivals of the
top's 6,068 registers (2.717 and 1.127 ns, skew 0.738 and 0.269 ns), from
``make eco2-clock-report`` on the routed release top (run
``2026-12-26_partition_views``).
In the hand-off constraint files that arrival is the clock pin of the
register nearest the mean at both corners of the routed layout, given as the
``-reference_pin`` of every port delay, so that the files need no other script.

Port budgets
------------

A budget is the part of the cycle that the neighbour uses outside the engine,
counted from the mean register clock arrival. Every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF. Both modes use 0.25 ns of setup and
0.05 ns of hold uncertainty and a 5% derate, at the slow corner (1.08 V,
125 C) and the fast one.

Functional mode (``func``, 8.333 ns, ``scan_enable`` = 0, ``test_mode`` = 0):

=============================================  ===  ===============  ================
ports                                          dir  max / min (ns)   left inside (ns)
=============================================  ===  ===============  ================
``sample_*``                                   in   3.3 / 0.0        4.78
``chain_in_valid``, ``chain_in_data``          in   4.2 / 0.0        3.88
``chain_out_valid``, ``chain_out_data``        out  3.75 / 0.0       4.33
``chip_id``                                    in   2.0 / 0.0        static strap
``status``                                     out  2.0 / 0.0
``scan_in``                                    in   2.0 / 0.0
``scan_out``                                   out  1.0 / 0.0
``scan_enable``                                in   2.0 / 0.0        held at 0 in sign-off
``test_mode``                                  in   held at 0
``rst_n``                                      in   4.0 (max delay)
=============================================  ===  ===============  ================

Scan shift (``shift``, 20 ns, ``scan_enable`` = 1, ``test_mode`` = 1):

=============================================  ===  ===============================
ports                                          dir  max / min (ns)
=============================================  ===  ===============================
``scan_in``                                    in   5.0 / 0.0
``scan_out``                                   out  5.0 / 0.0
``sample_*``, ``chain_in_*``, ``chip_id``      in   5.0 / 0.0
``chain_out_*``, ``status``                    out  5.0 / 0.0
``rst_n``                                      in   8.0 (max delay)
=============================================  ===  ===============================

``rst_n`` is bounded as a plain delay from the pin, with no hold check: to the
synchroniser in functional mode, and to every register's reset in shift, where
``test_mode`` bypasses the synchroniser. The sample, chain input and chain
output budgets are the specification's. The others are the design's own,
since the specification leaves those ports open.
``left inside`` is the period less the budget and the setup uncertainty.

Source: the top's two constraint files, functional and shift.

Chain
-----

A site of up to seven engines numbers them from 0 at the west end with the
``chip_id`` strap. Chip 0 is the head and makes each frame block. Each later
engine adds its sums to the block that it receives.

Each engine's frame strobe must come later than its west neighbour's by the
hop delay, that is the cycles from the neighbour's ``chain_out`` to this
engine's ``chain_in`` plus the neighbour's own 5-cycle pass-through. Then every
engine sees its upstream block at its own release cycle F(n) + 276. A block
that arrives up to 95 cycles later is still claimed, but it delays the chain's
output by the same amount and eats into the latency bound.

The engine's block leaves 281 cycles after its strobe, and its last word 313
cycles after. The downstream engine's strobe must be set from this.

Configuration source
--------------------

The configuration source at the west end of the chain keeps three rules
(specification, section Packets):

- at most 16 queue items (coefficient entries and swaps) for any one chip in
  any 640 cycles,
- a swap at least 640 cycles after the last entry for the bank that it makes
  active,
- no word that would pass the head in its own block cycles, F(n) + 281 to
  F(n) + 313 at the head's output.

A swap or, from release 1.2, a delay clear sent to all chips takes effect in
the same frame at every engine, because each engine binds it to the first
strobe after the packet, and packets and strobes have the same hop delay.

Head override
~~~~~~~~~~~~~

From release 1.4, a control header with operation bit 3, addressed to one
engine by its own chip number, makes that engine a head until its next reset
(specification, section Head override). A site uses it when its head has lost
its subarray link but still forwards the chain. The source then:

- sends the override to the next engine east once its ``status[0]`` has risen,
  in or before the release cycle F(n) + 276 of the first frame that the new
  head is to send. That frame and every later one leave the new head on the
  head's schedule, and downstream engines claim them as usual.
- sends it again after every reset of that engine, since reset clears it and
  the engine then follows its strap.
- keeps the head's rule for forwarded words at the new head too: no word may
  pass it in its own block cycles, F(n) + 281 to F(n) + 313 at its output, or
  the word is dropped with ``dropped_word``.

The beams of the engines west of the new head are lost, since their blocks
are dropped there with ``stray_block``. A frame whose release came before the
header gets no block and sets no ``unclaimed``. The override cannot be read
back, because ``status`` has no free bit, and a header for all chips
(chip 7) never sets it.

Supply
------

The engine's supply pins are its TopMetal2 straps, 41 for ``VDD`` and 41 for
``VSS``. Each is 10 um wide and runs the full width, from x = 0 to 3137.76 um.
``VSS`` straps are centred at y = 13.23 + 37.8 k um and ``VDD`` straps at
y = 32.13 + 37.8 k um, for k = 0 to 40. TopMetal2 is the kit's top metal, so
nothing of the die can cross above them. The receiver die's grid meets the
straps only at their ends, where its own TopMetal2 straps continue them at the
same y on the west and east sides. Both ends of every strap must be joined.

At the workload's power at the typical corner (116.1 mW,
``2026-12-24_beam_engine_signoff``), each rail carries 96.8 mA. Each strap end
carries 0.9 to 1.8 mA, and each edge about half of the total (VDD 48.7 mA west
and 48.0 mA east), as the project's IR check of the routed top found (below).

=========  ==========  ==========  ====================================  ==================================
level      layer       direction   width, pitch for one net (um)         role
=========  ==========  ==========  ====================================  ==================================
top        TopMetal2   horizontal  10.0, 37.8 (VDD to VSS 18.9)          supply pins, over the whole die
top        TopMetal1   vertical    2.2, 75.6                             over the whole die, partitions too
top        Metal5      horizontal  2.2, 20.0                             over the coarse-delay buffers,
                                                                         across their Metal4 supply pins
top        Metal1      horizontal  0.44 rails                            the top's rows
partition  TopMetal1   vertical    2.2, 75.6 (13 straps a net)           the partition's supply pins
partition  Metal5      horizontal  2.2, 37.8 (18.9 over the SRAMs)       straps, across the SRAMs' pins
partition  Metal1      horizontal  0.44 rails                            the partition's rows
=========  ==========  ==========  ====================================  ==================================

A partition's TopMetal1 pins are joined to the top's TopMetal2 straps of their
net by a via array at every crossing, every 37.8 um along each pin (18 or 19
arrays a strap).

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail, split as 1.5% for the partition and
1.5% for the top, since their drops add. The die's own drop up to the strap
ends is outside that share.

The sign-off command's IR check ran alone (``--only ir``) on the routed
databases of both levels, with the sign-off configurations as they stand.
The check holds the supply ideal at a 10 x 10 um area at each end of each
TopMetal2 strap (82 feed points a rail in the top's configuration), and it uses
the workload's power at the typical corner. The partition's own check holds its
TopMetal1 pins ideal. The top's check contains the TopMetal2 straps, the via
arrays and the partitions' pins, so the resistance outside a partition's pins
is counted once, in the top's figure, and the two figures add.

===============================  ===================  ===================  =====
level                            VDD                  VSS                  limit
===============================  ===================  ===================  =====
top, fed at the strap ends       0.30% (3.60 mV)      0.28% (3.35 mV)      1.5%
partition, fed at its pins       0.10% (1.18 mV)      0.09% (1.04 mV)      1.5%
sum                              0.40%                0.37%                3%
===============================  ===================  ===================  =====

The partition row is the routed partition that the routed top contains. Both
worst points of the top lie in the spine, VDD at its west end (722, 711) and
VSS over the middle of the west pair (1272, 843). Fed along the whole length of
every strap, as in the top's sign-off run (``2026-12-24_beam_engine_signoff``),
the top read 0.23% and 0.18%, so feeding at the ends adds 0.07 and 0.10
points. The rest lies below the TopMetal2 straps, in the vias, the TopMetal1
straps and the Metal1 rails.

The partition routed since with the rebudgeted port constraints reads 0.18%
(VDD, 2.12 mV) and 0.12% (VSS, 1.46 mV) by the same check, which makes the sums
0.48% and 0.40%. Fed only at the 247 (VDD) and 234 (VSS) via arrays that the
top gives ``u_partition0``, that partition reads the same to 0.001 points, so
holding its pins ideal loses nothing.

Fed at the west ends alone, the same check of the routed top read 0.45% on
both rails (VDD 5.38 mV in the spine at x = 2576 um, VSS 5.37 mV at the east
strip's west edge). It took the partitions' power from the rerouted
partition's run, 117 mW in all. The engine therefore stays inside its share if
the joints of one edge are lost, though the figures above assume both.

Reset
-----

``rst_n`` enters at the west edge at y = 780.78 um, next to ``clk``. It is
asserted asynchronously and released through a two-stage synchroniser
(``u_reset_sync``, two ``sg13g2_dfrbpq_1`` on the pin's row, 63 and 76 um from
the edge in the routed top). Each partition takes a clocked copy of the
synchronised reset (``partition_reset_n``, one flop a partition near its pins)
as its synchronous reset. The copy asserts with the synchroniser, so a
partition is held from the first edge of a reset. The synchroniser's flops
are not scan flops and are in no chain.

- ``rst_n`` may be asserted at any time and must stay low for at least 4
  cycles of ``clk``.
- The engine takes inputs again from the first cycle in which ``status[0]``
  reads 1, at most 520 cycles after the first rising edge with ``rst_n`` high
  (interface document, section Reset timing). The four-state reset simulation
  of the routed netlists saw it 514 cycles after reset
  (``2026-12-24_beam_engine_signoff``).
- With ``test_mode`` high the synchroniser is bypassed, and ``rst_n`` reaches
  every register's reset directly.

Scan
----

The engine has four scan chains. Chain k runs from ``scan_in[k]`` at the west
edge through the top's own segment k, the lockup latch ``scan_lockup_k``, and
chain k of ``u_partition0``, ``u_partition1``, ``u_partition2`` and
``u_partition3`` in that order, to ``scan_out[k]`` at the east edge.

=====  ================  ===============  ============  =====================  ======  =======
chain  ``scan_in`` y     ``scan_out`` y   top segment   partition chains       flops   latches
=====  ================  ===============  ============  =====================  ======  =======
0      316.68            549.78           1,515         4 x 443                3,287   5
1      318.78            551.88           1,515         4 x 443                3,287   5
2      320.88            553.98           1,515         4 x 443                3,287   5
3      322.98            556.08           1,516         4 x 444                3,292   5
=====  ================  ===============  ============  =====================  ======  =======

- The top's scan flops are ordered along a serpentine of 50 um columns from
  west to east, with the 3,072 sum-buffer flops last, one word after another.
  That order is cut into the four segments.
- A lockup latch (``sg13g2_dllrq_1``, open while ``clk`` is low, reset tied
  high) ends every segment that leaves a level: one after each top segment and
  one at the end of each partition chain. ``scan_out`` therefore changes after
  the falling edge.
- Each partition chain ends in an AND gate with ``test_mode``, so ``scan_out``
  is 0 whenever ``test_mode`` is low.
- ``scan_enable`` is the test enable of every clock gate.
- At 50 MHz one load of the longest chain takes 3,292 cycles, 65.8 us.

To enter test, the clock is slowed to the shift rate (or stopped) before
``test_mode`` and ``scan_enable`` rise. Capture cycles run with
``scan_enable`` low and ``test_mode`` high. To leave test, both fall with the
clock at the shift rate, and ``rst_n`` is then held low for at least 4 cycles at
the functional rate. The state after test is not defined until that reset.

All four chains of the routed top shifted 10,068 bits each with no wrong bit
(``2026-12-24_beam_engine_signoff``, the flush simulation of
``2026-12-24_scan_shift``). The partition chains' lengths are from
``2026-12-24_beam_partition_outline``.

Release 1.2
-----------

Release 1.2 adds the delay clear (control operation bit 2) by an ECO on the
routed top of release 1.1 (``2026-12-25_eco1``). For the die:

- The engine's GDS, netlist and parasitics change, in 166 new cells and 11
  removed ones between the decoder and the coarse delay, and 385 rerouted
  nets. The 1.2 views and their manifest come from ``make handoff``, in
  ``build/handoff_eco1``.
- The outline, the pins and their order, the supply straps, the macro and
  partition placement, the clock tree and the scan chains are unchanged, as
  the ECO's frozen check shows. So are the constraint files and the port
  budgets, and the SDC views are byte for byte release 1.1's.
- The configuration source gains one operation. A clear sent to all chips
  applies in the same frame at every engine, as a swap does (section
  Configuration source).
- At the typical corner the workload power is 90.95 mW, 0.09 mW above
  release 1.1. The registers' mean clock insertion at slow is 2.878 ns
  (2.873 ns) and their skew 0.744 ns (0.735 ns), within the targets of
  3.0 and 0.75 ns.
- Flat timing with the unchanged partition passes, and the least port margin
  is +0.041 ns at ``u_partition2/cfg_data[39]`` (+0.052 ns in release 1.1),
  since the ECO's buffers add one load to the decoder's registers that also
  feed the configuration path.

Release 1.3
-----------

Release 1.3 implements both levels anew on the release 1.2 function, with
shared tie cells and spare cells (Floorplan and clocking, section Ties and
spares). For the die:

- The partition's GDS, netlist, parasitics and timing views change. Its LEF
  keeps every pin's name, layer and shape, and only the antenna gate areas of
  a few pins differ. The engine's GDS, netlist and parasitics change too.
- Each partition holds 28 spare groups on a 120 um lattice, and the engine's
  own area 91 (76 on a 140 um lattice, and 15 added where cells lay out of
  reach of those, 6 of them for cells that the clock tree and the routing
  repair placed in the spine's east end and beside the west SRAMs). A group is ``spare_K_*``: three
  ``nand2_1``, two ``nor2_1``, ``a21oi_1``, ``o21ai_1``, two ``inv_1``,
  ``buf_1``, ``buf_4``, ``mux2_1``, ``xor2_1`` and one ``sdfrbpq_1``, with
  every input on the group's own ``sg13g2_tielo`` (``spare_K_tie``) and every
  output open, in two rows of about 30 um. Every standard cell lies within
  150 um of a complete group.
- The spare flops are held in reset, with their clock tied, so they are
  neither sinks of the clock tree nor on a scan chain. A metal-only change that
  uses one joins its clock to a leaf of the tree, as the floorplan document
  describes, and loses that flop's scan coverage.
- Tie cells are shared, at most 32 loads each within 60 um: 154 in each
  partition (1,118 um2, where release 1.2 had 2,245) and 356 at the top
  (2,584 um2, where it had 6,166), spare ties included.
- The outline, the pins and their order, the supply straps, the macro and
  partition placement, the clock structure, the scan chain count, the
  constraint files and the port budgets are unchanged. The tie and spare check
  compares the partition's pins with the committed LEF and pin map and the
  top's ports and straps with their list from the release 1.2 layout.
- The SDC views keep their budgets. Only the register named as the clock
  reference of the port budgets changes, with its arrival (partition 1.365 ns
  at slow, 0.579 ns at fast; top 2.636 and 1.138 ns).
- At the typical corner the workload power is 88.74 mW for the engine and
  14.93 mW for each partition. The top's registers have 2.716 ns of mean
  clock insertion at slow and 0.738 ns of skew. Flat timing passes, with the
  least port margin
  +0.157 ns (``u_partition0/sum_data[13]``, earliest at fast). Static IR drop
  is 0.24% at the top and 0.08% in the partition (run
  ``2026-12-25_release_1.3``).

Release 1.4
-----------

Release 1.4 adds the head override (control operation bit 3) by a metal-only
ECO on the routed top of release 1.3 (``2026-12-26_eco2``). For the die:

- The engine's metal and via masks change on seven layers: Metal1, Via1,
  Metal2, Via2, Metal3, Via3 and Metal4. Via3 and Metal4 only lose shapes.
  Every layer below Metal1, contact included, and Via4 to TopMetal2 are
  release 1.3's. The partition changes nothing, so its masks and views are
  release 1.3's.
- The engine's GDS, netlist and parasitics change: six spare cells of group 7
  are in use, and 23 nets are rerouted. No cell is added, removed, moved or
  resized, and the outline, pins, straps, placement and scan chains are
  unchanged. The clock tree gains one sink on an existing leaf.
- The SDC views are byte for byte release 1.3's. The 1.4 views, the
  partition's unchanged ones and their manifest come from ``make handoff``,
  in ``build/handoff_eco2``.
- The configuration software gains operation bit 3 (section Head override
  above). Before release 1.4 the bit is ignored, so software that sets it for
  its own chip changes that engine's role only from 1.4 on.
- At the typical corner the workload power is 88.75 mW (release 1.3 88.74).
  The registers' insertion and skew at slow stay 2.717 and 0.738 ns, with the
  override flop counted. Flat timing with the unchanged partition passes, and
  the least port margin stays +0.157 ns (``u_partition0/sum_data[13]``,
  earliest at fast).

Release 1.5
-----------

Release 1.5 delivers the partition's slow and fast timing views timed with
each corner's wire capacitance, as sign-off times the partition (run
``2026-12-26_partition_views``). For the die:

- The GDS, netlists, parasitics, LEF and pin maps of both levels are release
  1.4's. The partition's typical view is unchanged.
- The partition's slow view gives its registers 0.669 to 1.302 ns after its
  clock pin (0.644 to 1.267 ns in release 1.4), and the fast view 0.279 to
  0.556 ns (0.290 to 0.568 ns). Its outputs leave about 0.04 ns later at
  slow and 0.02 ns earlier at fast.
- The hand-off SDC views keep their budgets. The partition's clock reference
  is now ``u_window_buffer.read_sample[17]`` (1.407 ns at slow, 0.574 ns at
  fast), and the engine's stays ``u_chain_adder.chain_out_data[45]``, with
  its arrival now given at each corner's capacitance (2.717 and 1.127 ns).
- With these views the engine's worst setup at slow is +0.732 ns (+0.813 ns
  in release 1.4), on ``scan_out[1]`` out of ``u_partition3``, and hold at
  fast stays +0.064 ns. Flat timing is unchanged, since it never read the
  views. The views and their manifest come from ``make handoff``, in
  ``build/handoff_eco2``.

What the engine leaves to the die
---------------------------------

- The supply grid up to the strap ends on both edges, and its drop.
- Decoupling. The engine holds plain filler cells only, since the kit's decap
  cells break Metal1 spacing (M1.b) beside its cells.
- Metal and active fill over the engine, and the kit's density rules on the
  filled GDS. Those rules were not run on a filled top GDS. Before fill
  (``make top-density-report``, the kit's density deck on the engine's GDS
  as it stands, run ``2026-12-25_density_before_fill``) the global densities
  are Activ 34.7% (minimum 35%), GatPoly 21.3% (15%), Metal1 28.2%, Metal2
  16.0%, Metal3 20.2%, Metal4 15.0%, Metal5 13.8% (35% each), TopMetal1
  9.1% (25%) and TopMetal2 52.4% (25% to 70%); 20 to 21 of the 800 x 800 um
  windows on each of Metal2 to Metal5 are under the local 25%. The die's fill
  must therefore bring Activ, Metal1 to Metal5 and TopMetal1 up; no layer is
  over its maximum.
- The clock at ``clk``, balanced as described under Clock, and the frame
  strobe of each engine set from the hop delay.
- The ``chip_id`` strap, the configuration source's rules and the test
  sequence above.
- The arrival rule for the link receivers' samples (specification, section
  Arrival rule). The k-th sample of a frame (k = 0 to 15) must enter no
  earlier than 8k and no later than min(8k + 100, 144 + k) cycles after the
  frame's strobe. Outside the rule the latency bound is not kept, and a frame
  with a sample past the upper bound may get undefined sums with
  ``late_sums``.
- Pads, protection and the seal ring. The engine contains none.

Not run
-------

- The kit's density rules on a filled GDS of the engine (only the unfilled
  GDS was measured, above).
- The IR check at the slow corner, and with the die's own grid in front of the
  strap ends.
- Current density on the supply grid. The sign-off command does not judge it,
  and the strap-end currents were not checked above against the kit's limits.
- Capture cycles, pattern generation and fault coverage for the scan chains.

Antennas at the partition edge
------------------------------

Each input of the partition has a diode (``sg13g2_antennanp``, 2.0154 um2 of
diffusion) beside its pin inside the partition, so a long wire of the top
cannot charge the input buffer's gate unprotected. The partition's abstract
states, for each signal pin, the gate area that the pin reaches inside
(``ANTENNAGATEAREA``) and the diffusion on its net (``ANTENNADIFFAREA``), so an
antenna check at the engine or the die reads those nets; the inside wiring is
not stated, and the partition's own check covers it. The project also runs a
stricter copy of the kit's antenna deck on the engine's GDS
(``make top-antenna-strict``), in which a diode protects a gate only on the
layers that join them.
