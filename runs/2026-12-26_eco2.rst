ECO 2: head override on the routed release 1.3 top, metal only
==============================================================

Release 1.4 adds the head override: a control header that names this engine
by its own chip number with operation bit 3 set makes it a head until reset
(specification, section Head override). It is made on the routed top of
release 1.3 (``83eabc4``), which ``make`` rebuilds from main's RTL and
constraints, with six spare cells and the metal and via layers alone. The
partition is not touched.

Patch
-----

``eco/01_rtl.patch`` adds one register to the decoder, ``head_override``, set
by a control header for this chip's own number (not chip 7) with bit 3 and
cleared by reset, and ORs it into ``head_mode``. ``eco/02_bench.patch`` holds
the model, the generator and 30 new phases at the end of run ``head`` (record
``2026-12-26_eco2_bench``). On the release 1.3 RTL 24 of the 30 phases fail
with 3,537 mismatches, all in head override phases, and the 6 whose outcome
bit 3 does not change pass (``make eco2-bench-frozen``).

Mapping on spares
-----------------

The release netlist has ``head_mode`` as one net (``_03689_``, the ``nor3_2``
of the chip number), and the decoder's header terms as nets of their own
(floorplan document, section Head override on spares). The change takes six
cells of spare group 7, listed with their new output wires in
``eco/spares.tsv``:

=====================  =====================================================  ========
spare                  output, from                                           wire um
=====================  =====================================================  ========
``nand2_1_0``          set_n, from ``_07748_`` (chip field not 7) and          13.3
                       ``entry_data[41]`` (bit 3)
``inv_1_0``            override_n                                             3.2
``o21ai_1_0``          D, from ``_07752_``, set_n and override_n              13.0
``sdfrbpq_1_0``        override, on ``clknet_leaf_12_clk_west_regs`` and       15.7
                       ``net9815``
``nor2_1_0``           head_mode_n, from ``_03689_`` and override             10.0
``inv_1_1``            ``head_mode``, to ``_19891_`` and ``_25330_``          175.7
=====================  =====================================================  ========

The flop's leaf had 4 sinks and has 5, and ``net9815`` drives 8 pins, the
Liberty fanout limit. ``SCD`` and ``SCE`` stay on the group tie.

The connection plan is ``eco/connections.tsv``, one row a pin, with the driver
that each existing net must have. ``flow/eco2/connect.tcl`` applies it to the
rebuilt routed top and stops on a net with another driver, so a rebuild that
renamed a net cannot be patched silently.

Routing
-------

Four ways of routing the touched nets were tried, each from the same
connected database:

==============================================  ======  ==========  ==========================================
routing                                         nets    layers      result
==============================================  ======  ==========  ==========================================
incremental global route started after the      13      M1 to M5    the six new nets had no guides and were
edits, detailed route on the whole database                         not routed at all
incremental global route started before the     22      M1 to M5    10 neighbours ripped up and rerouted,
edits, M4 and up at no capacity                                     9 changed masks (M1 to M5, Via1 to Via4)
the same, with the detailed router's layers     -       -           DRT-0155: the release's guides of other
cut to Metal3                                                       nets use Metal4
every other net held as special wiring on the   -       -           detailed router crashed writing access
routed database                                                     points (dbITerm::setAccessPoint)
held nets in a session from the DEF, nets over  23      M1 to M3    0 router violations, 7 changed masks
the used spares released, M2 and M3                                 (kept)
==============================================  ======  ==========  ==========================================

In the kept scheme, ``flow/eco2/route.tcl`` reads the connected top's DEF
without timing, turns every net but the touched ones into special wiring
drawn from the release's DEF (``flow/eco2/held_shapes.py``), routes the rest
on Metal2 and Metal3 and writes a DEF. ``flow/eco2/splice.tcl`` then puts those
nets' wires into the connected database with a wire encoder, step for step
(``flow/eco2/wire_ops.py``). A first try with every other net held left the
used spares' pins under held Metal2 wires, and the router ended with 11
shorts there. The nets with Metal1 or Metal2 wiring or a Via1 or Via2 over a
used spare are therefore released as well: ten clock, tie and data nets, and
group 7's own tie net.

From ``make eco2-routes`` (``build/beam_engine_eco2/reports/routes.txt``)::

    routes: 27660 nets in the base, 27666 in the ECO, 23 with new routing, 7 with new pins, 0 removed
    routes: layers of the rerouted nets: Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
    routes: 12 planned nets, 1 group ties, 10 neighbours rerouted

=======================================  ========  ========
net                                      base um   ECO um
=======================================  ========  ========
``_03689_`` (strap decode)               230.0     157.8
``_07748_``                              81.0      143.8
``_07752_``                              362.2     610.0
``entry_data[41]``                       458.3     505.6
``clknet_leaf_12_clk_west_regs``         151.3     171.4
``net9815``                              233.5     266.2
new ``eco2_*`` nets (6)                  0         230.9
``spare_7_tie_net``                      49.7      46.6
10 neighbours                            2,989.0   3,081.6
=======================================  ========  ========

Masks
-----

``make eco2-masks`` XORs the release and ECO top GDS layer by layer with
KLayout, flat, with the kit's layer names::

    Metal1.drawing   8/0   differs   20 polygons     0.228 um2
    Via1.drawing    19/0   differs   38 polygons     1.264 um2
    Metal2.drawing  10/0   differs  282 polygons   626.117 um2
    Via2.drawing    29/0   differs  393 polygons    14.183 um2
    Metal3.drawing  30/0   differs  181 polygons   591.125 um2
    Via3.drawing    49/0   differs   14 polygons     0.505 um2
    Metal4.drawing  50/0   differs    7 polygons   177.238 um2
    masks: 7 changed metal/via layers: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
    base layers: unchanged

Every layer below Metal1, contact included, is unchanged, and so are Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. No rerouted net has a
shape above Metal3, so the Via3 and Metal4 differences are shapes removed
only: the old Metal4 runs of ``_03689_``, ``_07752_`` and three released
neighbours, which now run on Metal2 and Metal3. Keeping them would need a
partial reroute of a net, which the router does not offer. On a copy of the
release GDS with one cell moved by a site, the check fails on Activ, GatPoly,
Cont and pSD (``make eco2-masks-bad``).

New paths
---------

Extracted, from ``make eco2-paths`` (OpenSTA on the ECO's SPEF, functional
constraints)::

    into the override register        slow setup +3.179 ns   fast hold +0.235 ns
    override register to its own D    slow setup +7.179 ns   fast hold +0.235 ns
    override register outwards        slow setup +2.490 ns   (to u_chain_adder.g_read[3].read_beam[2])
    reset of the override register    recovery  +6.218 ns    removal   +0.535 ns
    through the new head_mode net     slow setup +2.056 ns   fast hold +0.450 ns
    strap decode through head_mode    slow setup +2.056 ns   fast hold +0.569 ns

The head_mode fan-out reaches the chain adder through the release's spine
repeaters, and its worst path keeps 2.056 ns at slow.

Before and after
----------------

Sign-off figures of the whole runs, ``make top-signoff`` on the rebuilt 1.3
top and ``make eco2-signoff`` on the ECO:

======================================  =============  =============
figure                                  release 1.3    ECO 2
======================================  =============  =============
func setup at slow, hold at fast (ns)   +0.813, +0.064 +0.813, +0.064
shift setup at slow, hold at fast (ns)  +2.647, +0.064 +2.647, +0.064
power, typical workload (mW)            88.738         88.747
cell area (um2), placed cells           660,786,       660,786,
                                        30,491         30,491
registers                               6,063          6,064
register insertion, skew at slow (ns)   2.717, 0.738   2.717, 0.738
static IR drop, VDD and VSS             0.24%, 0.22%   0.24%, 0.22%
cells added, removed, moved, resized    -              0, 0, 0, 0
nets rerouted (goal at most 276)        -              23
DRC, LVS, routing, antennas             clean          clean
equivalence, RTL check                  pass           pass (patched RTL)
coverage lines, branches; mutants       100%, 99.6%;   100%, 99.6%;
                                        93.3%, 100%    93.3%, 100%
======================================  =============  =============

The ECO run gives SIGNOFF PASS with 32 checks passed, every goal met and
the frozen items (ports, pins, pin order, outline, placement, base layers,
clock tree with the one new sink) kept. The worst paths of the release are
untouched, so its slacks move by less than 0.01 ps.

Scan
----

The override flop is on no chain. Scan shift through all four top chains
(3,287 to 3,292 flops) and the partitions' chains passes on the ECO's routed
netlist (``make eco2-scan-sim``), and so does the four-state reset simulation
(``make eco2-reset-x-gates``). Scan does not test the 36 stuck-at faults on the
18 functional pins of the six cells (two on each of ``A``, ``B``, ``Y`` and so
on, with the flop's ``D``, ``CLK``, ``RESET_B`` and ``Q``). Pattern generation
was not run, so faults elsewhere in the decoder that only the override would
expose are not counted.

Stage time
----------

In the clean checkout of ``221cd14`` the ECO's make step from the rebuilt
routed top to its GDS (``eco2-gds``) took 131 s on 8 threads (connect 6,
route 75, splice 7, final 28, GDS 5, and the held shapes), against 1,787 s
for the release top's own ``top-gds``, 7% of it (``make eco2-time``).

Flat timing
-----------

With the unchanged partition, flat timing passes in both modes and corners
(func setup +0.761 ns at slow, hold +0.044 ns at fast), and the least port
margin stays +0.157 ns (``u_partition0/sum_data[13]``, earliest at fast), as
in release 1.3 (``make eco2-flat-timing``). The top's registers have 2.717 ns
of mean insertion and 0.738 ns of skew at slow with the new sink counted
(``make eco2-clock-report``, 6,068 pins, one spare flop in use). The strict
antenna deck finds no gate at or over 200 on the ECO's GDS, with no diode
added (``make eco2-antenna-strict``).

Not checked
-----------

- The spare reach after the change is a figure: with group 7 in use, the 90
  complete groups leave 893 cells beyond 150 um, up to 266.4 um
  (``make eco2-check-ties``). The rule holds for a released layout.
- Scan capture and pattern generation, as for every release.
