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
delay of the partition's slow timing view, so that the boundary registers on
both sides see the same clock. The release top was balanced with release
1.3's view, which the delivered view exceeds by 0.035 ns at slow (integration
notes, section Clock). The 512x32 SRAM read path leaves about 0.8 ns, so its
clock must not arrive later than that of its capture registers.

Port budgets count from the mean register clock arrival. After the outside
delay and the uncertainty, the top's sample inputs keep 4.8 ns and its chain
inputs 3.9 ns for the path to their input registers, and the chain output
register keeps 4.3 ns.

The partition has one constraint set for all four instances, with the same
budgets in ``func`` and ``shift``. A budget is the latest (max) and earliest
(min) time that the top takes outside the partition, counted from the mean
register clock arrival. Every input is driven by ``sg13g2_buf_4`` and every
output is loaded with 10 fF, and the clock has 0.25 ns of setup and 0.05 ns of
hold uncertainty and a 5% derate, as at the top.

=================================  ===  ==============  =========================================
ports                              dir  max / min (ns)  worst in the first routed flat run (ns)
=================================  ===  ==============  =========================================
``rst_n``, ``bcast_*``, ``cfg_*``  in   3.0 / 0.0       2.48 late at slow, 0.04 early at fast
``sum_*``                          out  3.0 / -0.1      the top takes 2.31 at slow, 0.04 at fast
``scan_in``                        in   3.0 / 0.0       2.43 / 0.15 after the falling edge
``scan_out``                       out  6.0 / 0.0       5.27, the top's 5.0 ns budget included
=================================  ===  ==============  =========================================

Each budget is the worst arrival over the four instances at its corner, with
0.1 ns or more kept for the next layout where the partition can pay for it.
The partition pays for the early arrivals. It repairs hold against the 0.0 ns
minimum on its inputs and the -0.1 ns minimum on ``sum_*``, so that the top
needs no delay cells on its nets. A minimum of -0.1 ns on the inputs took 196
hold buffers into the pin corner, which then overflowed at global route.

- The chains enter through falling-edge lockup latches, at the top or in the
  partition ahead, so ``scan_in`` counts from the falling edge. ``scan_out``
  leaves the partition's last lockup latch on the falling edge.
- ``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``. ``scan_enable``
  is held the same way in sign-off. Its ``func`` budget of 3.0 / 0.0 ns serves
  the flow, which leaves it free so that the shift paths get hold repair too.
- The functional ports keep their budgets in ``shift``, so their paths stay
  timed there as well.

Source: the partition's two constraint files, functional and shift, and the
rebudget run (``2026-12-24_beam_partition_rebudget``).

Ties and spares
---------------

Both levels drive their constant inputs from shared tie cells and carry groups
of unused gates for metal-only changes. Both are added on the legalised
placement after scan stitching, which keeps the spares off the scan chains.
The partition adds them in its repair stage, spares first. The top adds its
ties in its resize stage and its spares after the electrical repair there, so
that the spine's repeaters and the port buffers are covered too.

=================================  ==================  ======================
rule                               partition           top
=================================  ==================  ======================
loads on one tie (N)               at most 32          at most 32
cluster radius, at insertion       50 um               50 um
tie to load, when placed           at most 52 um       at most 52 um
tie to macro pin, when placed      at most 59.5 um     at most 59.5 um
tie to load, final layout (D)      at most 60 um       at most 60 um
ties left one per load             none                the 4 lockup latches
tie area, spare ties included      at most 1,362 um2   at most 4,188 um2
spare lattice pitch                120 um              140 um
cell to spare group, at insertion  at most 140 um      at most 140 um
cell to spare group, final layout  at most 150 um      at most 150 um
spare share of standard-cell area  1.5% to 3%          1.5% to 3%
=================================  ==================  ======================

Distances are Manhattan, from a tie's centre to each load pin and from a
cell's centre to the centre of the nearest complete spare group (the mean of
its cells' centres). The tie areas are a tenth of release 1.1's tiehi area,
which had one tie per load. The spare share is taken over every standard cell
but fill and decap.

Shared ties
~~~~~~~~~~~

The loads of the synthesised ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells are
collected by kind and cut into clusters of at most N loads and 100 um across in
the frame u = x + y, v = x - y, where a Manhattan diamond is a square. The new
tie (``tie_high_K`` or ``tie_low_K``, dont_touch with its net) is fixed on the
site nearest the centre of its cluster's diamond, where its largest distance
to a load is least, that no macro, blockage or fixed cell holds. The next
legalisation moves the cells that it lands on, not the tie. Loads left more
than 52 um from their tie join the nearest tie of their kind that has room and
reaches them, or are clustered again in smaller diamonds, and a tie of at most
16 loads gives them up where every one reaches another tie with room.

SRAM pins lie on the macro's edge, with the 20 um halo between them and the
nearest row, so a tie stands at least 23 um from them. Their ties are laid
along each pin row instead: a window of pins grows along the row while the
tie's site, at the window's middle in the nearest free row, still reaches every
pin within 59.5 um. Both ends are fixed there, so the limit can come close to
D. The top's lockup latches keep their own ties, because they move beside the
partitions' scan inputs in the clock tree stage.

The slow Liberty gives the tie cells no timing tables, only the library
defaults of 0.3 pF and a fanout of 8. A tie net never switches, so the fanout
limit, which guards slew, does not bind it, and OpenSTA checks neither limit on
a constant tie output (a synthesised tie with 1,876 loads reported no
violation). What binds is the capacitance, with the tie's weak hold against
coupling. We keep a quarter of the 300 fF for coupling and the extraction's
spread. The wire is 0.194 fF/um at slow (the platform's 0.173 fF/um times
1.12), and the largest spanning tree of a full cluster on the release 1.2
partition is 333 um, or 64.5 fF. The remaining 160 fF admits 33 loads of
4.83 fF (``RESET_B`` of ``sg13g2_sdfrbpq_1``, the largest tie load), and N is
set to 32.

One tie per load cost 7.26 um2 and a site beside each load. Release 1.2 had
1,876 tiehi and 369 tielo in the partition and 5,770 and 396 at the top. A
shared tie costs wire instead, about 9.3 um a load.

D follows from the density of the tie loads, which are registers without reset
and SRAM test inputs. Because they lie in banks, a diamond about a load holds
more than the mean density suggests. A diamond of radius r covers 2r\ :sup:`2`,
3,200 um2 at 40 um and 5,000 um2 at 50 um. On the release 1.2 layouts:

==============  ==========  =====  =============  ========  ========  ====  ===========
region          rows (um2)  loads  per 1,000 um2  in 40 um  in 50 um  ties  loads a tie
==============  ==========  =====  =============  ========  ========  ====  ===========
partition core  453,036     2,245  4.96           22, 31    32, 44    156   14.4
west strip      810,679     2,849  3.51           19, 24    28, 35    196   14.5
spine           268,368     0      0              -         -         0     -
east strip      587,194     3,313  5.64           22, 26    37, 41    162   20.5
==============  ==========  =====  =============  ========  ========  ====  ===========

The diamond columns count the loads about the median load and about the load
at the 90th percentile. In the partition and the east strip a diamond of 40 to
50 um holds about N loads, so N and D bind together there, while the sparser
west strip gives its ties fewer loads. Where the loads are sparse, the reach
alone sets the count, about one tie for every 2r\ :sup:`2` of rows that hold
loads, and the SRAM pin rows need a tie for every stretch of pins that one site
23 um away reaches.

The partition sets D, because its tie budget of 187 cells is the tighter. On
the release 1.2 placement, clusters 40 um in radius would need 156 ties and the
spare groups 28 more, 184 against 187, with nothing left for the sites that
legalisation gives. A placed partition with ties fixed within 45 um of their
loads (D of 50 um) needed 175 ties, 56 of them for the SRAM pin rows, which is
203 with the spares' (1,473 um2, over the limit). D is therefore 60 um, with
clusters 50 um in radius and ties placed within 52 um. The loads still move
after that, by up to 26 um where legalisation makes room for repair buffers
and antenna diodes beside the SRAM output registers and in the pin band. A
reach repair therefore runs after the last legalisation of each level's global
route stage: a standard-cell load more than 56 um from its tie joins the
nearest tie of its kind with room within 56 um, or else a new tie on the free
site nearest to it. Detailed routing moved no tie load by more than 1.4 um,
which the last 4 um cover. The partition then needs 126 ties, 38 of them for
the SRAM pins, and 154 with the spares' (1,118 um2).

A longer reach costs wire only. The tie and spare check holds every tie net
to the 225 fF kept for N, with the Liberty's pin capacitance and the
extracted wire times 1.12 for slow. On the routed partition the heaviest is
``tie_high_87_net`` with 32 ``RESET_B`` loads, 154.6 fF of pins and 57.7 fF of
wire, 212.3 fF in all. The heaviest net on SRAM pins is ``tie_low_23_net``,
108.3 fF with 18 pins.

A glitch coupled onto a tie net reaches ``RESET_B`` directly, and a low pulse
there clears the register. The tie holds the net only through its weak
output, so what bounds the glitch is the share of the net's capacitance that
couples to switching wires. On the routed partition the largest share on a
net with a ``RESET_B`` load is 29.6% (``tie_high_111_net``), which bounds a
glitch at 0.32 V at slow, and full 32-load nets stay near 0.11 V, well under
half the supply.

Spare groups
~~~~~~~~~~~~

A metal-only change joins a spare's input to a net and its output to a load,
with two wires each as long as the distance d to the group. We take the weakest
outputs of the group, each driven by a cell of the same kind with a 0.1 ns input
slew and loading a 4.83 fF pin, on wire of 2.07 ohm/um and 0.194 fF/um. The
slow Liberty tables and the Elmore delay of the wires give the delay added over
a spare at the net (ns):

======  =========  =======  ======  =====  ===========
d (um)  wire (fF)  nand2_1  nor2_1  inv_1  nor2_1 slew
======  =========  =======  ======  =====  ===========
100     19.4       0.38     0.46    0.26   0.36
150     29.1       0.56     0.69    0.38   0.49
200     38.8       0.74     0.92    0.51   0.61
300     58.2       1.12     1.39    0.77   0.87
======  =========  =======  ======  =====  ===========

The wires' RC adds at most 41 ps, and the rest is the extra load on the two
weak cells. At slow, release 1.2 leaves at least 0.88 ns of setup slack at each
of the partition's 1,773 register inputs, and the partition's worst margin of
about 0.2 ns lies on port and scan paths. At the top, all but 18 of the 6,061
register inputs keep 0.7 ns, the exceptions being mostly the configuration
decoder's packet registers and the status flags. We let the weakest spare spend
the partition's least register slack less a 0.2 ns margin, 0.68 ns, which
``nor2_1`` reaches at 148 um, and this sets the final coverage limit. At 200 um
it would cost more than that least slack, and at 300 um its slew nears 0.9 ns.
A fix at one of the top's tight registers takes a nearer group or drives the
long wire from the group's ``buf_4``, which brings ``nor2_1`` at 150 um to
0.55 ns with an 82 ps slew.

On a checkerboard lattice of pitch p (points (i p, j p) with i + j even) the
diamonds of radius p about the points tile the plane, and the pitch can be at
most the insertion limit. A group goes to each point whose diamond holds
standard cells, at the point if that is a free row location and otherwise at
the diamond's cell nearest to it. Groups are then added at the farthest cell
until every cell is covered. The area decides the rest, as groups and their
share of the release 1.2 standard-cell area less ties, fill and diodes
(267,044 um2 in the partition, 647,061 um2 at the top). The check takes the
share over every standard cell but fill and decap of the new layout, which
gives 1.95% for the partition's 28 groups:

==========  ==========  ==========
pitch (um)  partition   top
==========  ==========  ==========
100         37, 2.64%   129, 3.80%
120         28, 2.00%   96, 2.83%
140         20, 1.43%   86, 2.53%
160         40, 2.85%   106, 3.12%
==========  ==========  ==========

The top takes 140 um, the widest pitch that the coverage allows. The
partition would fall under 1.5% there and takes 120 um. Past 140 um the added
groups outnumber those saved.

The clock tree and the routing repair add cells after the groups are placed,
and at the top some of them land out of reach: the first routed top had 46
cells over 150 um, up to 313 um, in the spine's east end and in the channels
beside the west SRAMs. The top's global route stage therefore adds groups for
such cells before its last incremental route. The final top has 91 groups
(76 on the lattice, 9 added at insertion and 6 after the repair), 2.62% of its
standard-cell area, with no cell further than 140.0 um from one. The partition
needed no such step (28 groups, 1.95%, 127.6 um).

A group serves one register slice of the kind that ECO 1 changed. Its cone had
96 cells over 16 slices, about 6 gates a slice: 41 two-input NAND and NOR
gates, 28 inverters, 22 wider or AND-OR gates, 3 XNOR gates and 2 others.

=======  ======  =======  =======  =====  ======  ======  =====  =====  =========  =====
nand2_1  nor2_1  a21oi_1  o21ai_1  inv_1  xor2_1  mux2_1  buf_1  buf_4  sdfrbpq_1  tielo
=======  ======  =======  =======  =====  ======  ======  =====  =====  =========  =====
3        2       1        1        2      1       1       1      1      1          1
=======  ======  =======  =======  =====  ======  ======  =====  =====  =========  =====

The two-input gates and inverters rebuild most of a slice, a NAND or NOR with
joined inputs inverts as well, and the AOI and OAI gates make the wider gates
in two levels. A register fix takes the scan flop with reset, the mux for a
hold or enable, the XOR for a compare and the buffers to drive. A group
(``spare_K``) is 15 cells and 190.5 um2, with all 30 inputs on its tie
(``spare_K_tie``) and its outputs open. The gates and the tie are dont_touch.

The flop's ``CLK``, ``D``, ``RESET_B``, ``SCD`` and ``SCE`` are tied low with
the rest. It is held in reset and is no sink of the clock tree, which would
otherwise load and unbalance the tree and draw clock power for nothing. In a
scan chain it would change the chain lengths and the patterns. It is not
dont_touch, because a dont_touch flop stops the tree builder (ODB-0370).
OpenSTA lists its clock pin as unclocked, which is expected, and the sign-off
command's constrained check passes with it.

To clock the flop, a metal-only change cuts ``CLK`` from the group tie and
joins it to the nearest leaf net of the tree. A leaf buffer drives at most 8
sinks, so the leaf must have room, or else a spare buffer fed from a tree
buffer becomes a leaf of its own. ``RESET_B`` goes to the reset network, or to
the group's own ``inv_1`` fed by the group tie, since a tie-high with room may
not lie within D of the group. Hold is then rechecked at both corners. A spare
flop that is put to use stays off the scan chains, so the change's record must
give the fault coverage that it loses.

The figures come from the release 1.2 routed DEFs of both levels, and the
register slacks from OpenSTA on the routed netlists with extracted parasitics::

   python3 flow/scripts/tie_spare_plan.py PARTITION_DEF TOP_DEF \
       $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
       $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib

Head override on spares
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds the head override (specification, section Head override) to
the routed release 1.3 top as a metal-only change. In the release netlist
``head_mode`` is one net, ``_03689_``, the ``nor3_2`` of the three
``chip_number`` registers, and it has two loads: the inverter ``_19891_`` whose
output feeds the pass-through decision and, through the spine repeaters, the
chain adder, and the ``a21oi`` ``_25330_`` of the ``stray_block`` flag. The
decoder's header logic already has the terms that the set condition needs.

==========================  =========================================================
net                         function in the release netlist
==========================  =========================================================
``_07752_``                 not (control header, target control, for this chip or chip 7)
``_07748_``                 not (chip field = 7), a ``nand3`` of ``link_word[19:17]``
``entry_data[41]``          ``link_word[9]``, operation bit 3
``_03689_``                 ``head_mode`` from the strap
==========================  =========================================================

The change takes six cells of spare group 7, at (129, 699) um. Measured
between cell origins (Manhattan), the group lies 10 um from the leaf buffer of
``clknet_leaf_12_clk_west_regs``, 69 um from the ``link_word[9]`` register,
83 um from the ``nand3`` of ``_07748_``, and 118 to 189 um from the reset
buffer, the strap decode, the driver of ``_07752_`` and the two loads that it
joins:

==========================  ================================================
spare                       output
==========================  ================================================
``nand2_1`` A, B            set_n = not (``_07748_`` and ``entry_data[41]``)
``inv_1``                   override_n = not override
``o21ai_1`` A1, A2, B1      D = not ((``_07752_`` or set_n) and override_n)
``sdfrbpq_1``               override, D as above, reset by ``net9815``
``nor2_1``                  head_n = not (``_03689_`` or override)
``inv_1``                   new ``head_mode``, to ``_19891_`` and ``_25330_``
==========================  ================================================

D is override or (header for this chip and chip field not 7 and bit 3), which
the patched RTL's register has as its next state. The flop is clocked from
the leaf, which has 4 sinks and so room for a fifth under the fanout limit of
8. ``RESET_B`` joins ``net9815``, the decoder's own reset buffer, which then
drives 8 pins. It carries the synchronised reset after the test-mode select,
as the decoder's other registers do, and not the ``rst_n`` port. ``SCD`` and
``SCE`` stay on the group tie, so the flop stays off the chains. The two loads
of ``_03689_`` move to the new ``head_mode`` net, which leaves the strap
decode in place and puts one ``nor2`` and one inverter behind it. The eight
unused gates of group 7 stay on its tie.

The reach of every cell to a complete group holds for a released layout.
After a metal-only change, a group in use is no longer complete, and the
reach of the groups left is recorded as a figure of the change, not judged.

Every pin that changes lies on a spare, on group 7's tie net, on one of the
four nets in the first table, on the clock leaf or on the reset net. No cell is added, moved or
resized. The touched nets are rerouted on Metal2 and Metal3, with Metal1 at
the pins, in a session that holds every other net as special wiring, so that
the router cannot rip up a neighbour. The nets whose wires cross a used
spare on Metal1 or Metal2 are released and rerouted too, since a held wire
there leaves the spare's pins no access.

Power
-----

The static IR-drop limit of 3% per rail is shared as 1.5% for the partition and
1.5% for the top, since the drops add. With the top fed at the west and east
ends of its TopMetal2 straps, where the receiver die's grid meets them, the
top's drop is 0.30% on VDD and 0.28% on VSS, and the partition's own 0.18% and
0.12% (partition sign-off run on the rebudgeted set). Fed along the whole
straps, the top read 0.23% and 0.18% (``2026-12-24_beam_engine_signoff``).
