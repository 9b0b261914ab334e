Release notes
=============

Release 1.5
-----------

Release 1.5 corrects the partition's slow and fast timing views, which were
written from the nominal SPEF at every corner. They are now timed with the
routed SPEF at each corner's wire capacitance (x1.12 at slow, x0.88 at
fast), which is what sign-off reads, and so is the hand-off clock reference
of the SDC views. The layouts of both levels are release 1.4's: the release
top keeps the views that it was built against as flow input, and ``make``
rebuilds the partition, the release 1.3 top and ECO 2 with the same routed
DEFs (run ``2026-12-26_partition_views``).

Changes
~~~~~~~

- ``flow/scripts/corner_spef.tcl`` holds the capacitance scales. The view
  writer, the hand-off clock reference, the partition's final stage and its
  timing reports read scaled copies of the SPEF, and the top's flow sources
  the same scales.
- ``flow/beam_engine/partition_views`` holds the release 1.3 views that the
  release top was placed, balanced and repaired against. The top's clock
  report and the engine's SDC views read the new views.
- ``make top-boundary-timing`` reports the top's worst setup and hold into
  and out of the partitions, through any set of views, and runs in
  ``make signoff``.
- The specification, interface document, integration notes and floorplan
  document gain the rules and figures that were missing or stale (swap
  timing, malformed packets, the partition's reset length, the arrival rule
  as a rule on the sample source, the partition's port budgets, the die's
  clock insertion).

Figures
~~~~~~~

==========================================  ================  ================
figure                                      release 1.4       release 1.5
==========================================  ================  ================
slow view insertion, max rise (ns)          1.267             1.302
fast view insertion, max rise (ns)          0.568             0.556
engine setup at slow, hold at fast (ns)     +0.813, +0.064    +0.732, +0.064
engine shift setup (ns)                     +2.647            +2.566
partition setup, hold (ns)                  +0.255, +0.042    +0.255, +0.042
flat timing, least port margin (ns)         +0.157            +0.157
==========================================  ================  ================

Release 1.4
-----------

Release 1.4 adds the head override (control operation bit 3) by a metal-only
ECO on the routed top of release 1.3, with six spare cells of one group and
the metal and via layers alone (run ``2026-12-26_eco2``). A control header
that names an engine by its own chip number with bit 3 set makes that engine
a head until reset, so that a site whose head has lost its subarray link keeps
the other engines' beams. The partition, main's RTL, bench, cases,
constraints and flow scripts are those of release 1.3, which ``make``
rebuilds. The change is the patches and the connection plan in ``eco/``.
``make signoff`` from a clean checkout rebuilt release 1.3, applied the ECO
and passed all 52 steps in 127 minutes with routed DEFs identical to the
working build's, and ``signoff run --release`` passed for all three
configurations (run ``2026-12-26_release_1.4``).

Changes
~~~~~~~

- ``eco/01_rtl.patch`` adds the override register to the decoder and ORs it
  into ``head_mode``. ``eco/02_bench.patch`` adds the model's rule and 30
  phases to run ``head``. On the release 1.3 RTL 24 of them fail, and the 6
  whose outcome bit 3 does not change pass.
- ``eco/connections.tsv`` rewires spare group 7 (``nand2_1``, two ``inv_1``,
  ``o21ai_1``, ``nor2_1`` and the ``sdfrbpq_1``) into the decoder's header
  terms, the strap decode, a clock leaf and the decoder's reset buffer.
  ``flow/eco2/`` connects them, routes the touched nets on Metal2 and Metal3
  with every other net held, and splices the wires into the routed top.
- ``signoff/beam_engine_eco2.toml`` judges the ECO's layout: no cell added,
  removed, moved or resized, the release's ports, pins, outline, placement,
  base layers and clock tree kept (the override flop is the tree's one new
  sink), and at most 276 nets rerouted.
- ``make eco2-masks`` XORs the two top GDS layer by layer and fails on any
  change below Metal1. ``make eco2-check-ties`` reads the list of spares in use
  (``eco/spares.tsv``).
- ``make signoff`` rebuilds release 1.3, applies ECO 2 and runs its sign-off
  and checks. ``make handoff`` gives the 1.4 views in ``build/handoff_eco2``.
  CI runs the patched bench and the ECO configuration's early sign-off.

Figures
~~~~~~~

==========================================  ================  ================
figure                                      release 1.3       release 1.4
==========================================  ================  ================
engine setup at slow, hold at fast (ns)     +0.813, +0.064    +0.813, +0.064
engine shift setup, hold (ns)               +2.647, +0.064    +2.647, +0.064
engine power, cell area                     88.74 mW,         88.75 mW,
                                            660,786 um2       660,786 um2
cells added, removed, moved, resized        -                 0
nets rerouted                               -                 23 of 27,660
changed masks                               -                 7: Metal1 to Metal4,
                                                              Via1 to Via3
register insertion, skew at slow (ns)       2.716, 0.738      2.717, 0.738
flat timing, least port margin (ns)         +0.157            +0.157
new paths, worst setup at slow (ns)         -                 +2.056
==========================================  ================  ================

Release 1.3
-----------

Release 1.3 of the beam synthesis engine is commit ``83eabc4``. It implements
both levels anew, from synthesis to GDS, on the release 1.2 function, which is
now the RTL of main. Every tied pin had a tie cell of its
own, and neither level had spare cells. Both levels now share tie cells, at
most 32 loads each within 60 um, and carry groups of spare cells for
metal-only changes (Floorplan and clocking, section Ties and spares). The
outline, the pins, the supply straps, the clock structure, the scan chain
count, the constraint set and the port budgets are unchanged. ``make signoff``
from a clean checkout passed all 33 steps in 90 minutes with routed DEFs
identical to the working build's, and ``signoff run --release`` passed at both
levels (run ``2026-12-25_release_1.3``).

Changes
~~~~~~~

- The release 1.2 delay clear is applied to ``rtl/``, the testbench, the
  model, the case generator and the cases. The ECO 1 configuration, its stage
  and its targets have left main. Its patches and stage scripts stay in
  release 1.2 (``87474f4``) under ``eco/`` and ``flow/eco1/``.
- ``repair_tie_fanout`` is replaced by ``flow/scripts/ties.tcl``: loads are
  clustered after placement and each tie is fixed on a free site near the
  centre of its loads, SRAM pins are tied along their pin rows, a reach repair
  follows the last legalisation, and the top's ECO stage splits a tie net over
  215 fF.
- ``flow/scripts/spares.tcl`` places groups of 15 cells (3 ``nand2_1``,
  2 ``nor2_1``, ``a21oi_1``, ``o21ai_1``, 2 ``inv_1``, ``buf_1``, ``buf_4``,
  ``mux2_1``, ``xor2_1``, ``sdfrbpq_1`` and their ``tielo``) on a lattice of
  120 um in the partition and 140 um at the top, and the top adds groups for
  cells that the clock tree and the routing repair place out of reach.
- ``make partition-check-ties`` and ``make top-check-ties`` judge ties, spares,
  tie capacitance and the release 1.2 pins, outline and straps on the final
  layouts, and their ``-bad`` targets show each item failing on a broken copy.
- CI again synthesises the top with the partition as a black box and runs its
  early sign-off.

Figures
~~~~~~~

Sign-off runs of ``83eabc4`` (run ``2026-12-25_release_1.3``), against
release 1.2.

=======================================  ==============  ==============
figure                                   release 1.2     release 1.3
=======================================  ==============  ==============
partition setup at slow, hold at fast    +0.164, +0.023  +0.255, +0.042
partition power, cell area               14.95 mW,       14.93 mW,
                                         284,142 um2     274,031 um2
partition placed cells, tie cells        19,838, 2,245   18,138, 154
engine setup at slow, hold at fast       +0.261, +0.065  +0.813, +0.064
engine shift setup, hold                 +2.707, +0.065  +2.647, +0.064
engine power, cell area                  90.95 mW,       88.74 mW,
                                         703,102 um2     660,786 um2
engine placed cells, tie cells           36,325, 6,166   30,491, 356
register insertion, skew at slow         2.878, 0.744    2.716, 0.738
flat timing, least port margin           +0.041          +0.157
=======================================  ==============  ==============

Release 1.2
-----------

Release 1.2 of the beam synthesis engine is commit ``87474f4``. It adds
one control operation, the delay clear: a control header for this chip or for
all chips with operation bit 2 set sets all 16 coarse delays to 0, with the
delay packet's timing (specification, section Coarse delay). The change is an
ECO on the routed top of release 1.1, which ``make`` rebuilds from the locked
RTL and constraints with its routed DEF equal to release 1.1's. The partition,
its layout and its views are release 1.1's. ``make signoff`` from a clean
checkout of ``87474f4`` passed all 42 steps in 140 minutes, the release 1.1
top's routed DEF came out identical to release 1.1's, and ``signoff run
--release`` passed for ``beam_partition``, ``beam_engine`` and
``beam_engine_eco1`` (run ``2026-12-25_release_1.2``). The ECO's own step
took 512 s against 2,387 s for the top's.

Changes
~~~~~~~

- The RTL change is ``eco/01_rtl.patch`` (15 lines in the decoder, the coarse
  delay and the top). ``make eco1-src`` applies it and the bench patch to a
  copy of the frozen sources, and ``eco/design.json`` names that copy.
- The reference model, 22 new phases of the ``delays`` run and the
  regenerated ``config`` case are ``eco/02_bench.patch``. The frozen RTL
  fails 20 of the new phases and nothing else (``make eco1-bench-frozen``).
- The ECO stage copies the 112 changed endpoints' cones from the patched
  netlist into the routed top, behind a buffer at each of their 51 release
  registers, sweeps 11 dead repeaters, and reroutes 385 nets. No release cell
  moves or changes size, and the clock tree, pins and outline are unchanged
  (``2026-12-25_eco1``).
- ``signoff/beam_engine_eco1.toml`` judges the ECO with the engine's limits,
  a ``[frozen]`` table from the rebuilt release top and the ECO's goals. The
  engine's shared settings are in ``signoff/beam_engine_common.toml``.
- The 1.2 engine views are in ``build/handoff_eco1`` with their manifest. The
  SDC views equal release 1.1's.
- The interface document gives the outcome where the clear meets a strobe, a
  delay packet, a swap, a status clear, another chip, reset and the memory
  clear, and the design review adds rows E1 to E19.

Figures
~~~~~~~

=======================================  ==============  ==============
figure (engine)                          release 1.1     release 1.2
=======================================  ==============  ==============
workload power at typical                90.86 mW        90.95 mW
setup WNS, slow, func                    +0.249 ns       +0.261 ns
hold WNS, fast, func                     +0.066 ns       +0.065 ns
setup, hold, shift                       +2.705, +0.066  +2.707, +0.065
cell area                                701,995 um2     703,102 um2
placed cells                             36,170          36,325
register skew at slow                    0.735 ns        0.744 ns
flat timing, least port margin           +0.052 ns       +0.041 ns
=======================================  ==============  ==============

Release 1.1
-----------

Release 1.1 of the beam synthesis engine is commit ``786769d``. It keeps the
RTL, the constraints, the outline, the pins and the macro placement of
release 1.0, and lowers the workload power at the typical corner from 114.06
to 90.86 mW for the engine and from 18.85 to 14.95 mW for each partition,
against goals of 98.0 and 16.0 mW. Both levels give SIGNOFF PASS, flat timing
passes, the project's strict antenna deck passes on the top, ``make signoff``
rebuilt everything from a clean checkout in 100 minutes with every step
passing, and ``signoff run --release`` then passed at both levels (run
``2026-12-25_release_1.1``).

The first candidate, commit ``d508b6e``, passed the same steps but the strict
deck found 2 nets over 220 on its top (427.26 and 307.54), on hold buffers
that timing repair had inserted on partition outputs after the diodes were
placed. That candidate's clean checkout took 126 minutes, and
``top-antenna-strict`` was its only failing step. The top's ECO now puts a
diode beside such gates (``2026-12-25_beam_engine_strict_antenna``), and
nothing else changed. The sign-off figures moved by a few ps with the new
diodes.

Changes
~~~~~~~

- The power breakdown of release 1.0 (``2026-12-25_power_before``) put 39%
  of the partition's power in its clock network. Both levels now build their
  clock trees of ``sg13g2_buf_8`` levels and ``sg13g2_buf_4`` leaves, where
  the tree builder had taken ``sg13g2_buf_16`` for every level and leaf
  (``2026-12-25_beam_partition_clock_tree``). The partition's clock network
  takes 3.57 mW instead of 7.40. No RTL was changed.
- The engine's trunk has 9 stages instead of 13, its tap delays aim at a fixed
  target instead of one that moved with each pass, and leaves that arrive
  over 0.60 ns ahead of the latest register get delay cells
  (``2026-12-25_beam_engine_clock_tree``). Its registers are clocked 2.873 ns
  after ``clk`` at slow, with 0.735 ns of skew, where they were at 4.000 ns
  with 1.335 ns, and its own clock network takes 7.56 mW instead of 14.74.
  The die's tree can therefore treat ``clk`` as a 2.9 ns sink.
- The partition's abstract and timing views change with its tree: the clock
  pin's ``ANTENNAGATEAREA`` is 1.4508 um2 and its registers lie 0.636 to
  1.256 ns after the pin at slow. The pins, the budgets and the constraint set
  are unchanged.
- ``make power-breakdown`` gives each level's power by group and its clock
  network by cell type and gated net, from the whole runs, and checks the
  table against the run's own figures. ``make power-breakdown-bad`` shows
  that a table without one clock cell is refused.
- The top's ECO puts a diode beside each gate that a partition output drives
  when its estimated ratio from the net's nearest diode is over 100: 19 gates,
  18 hold buffers and one repeater inserted after the global-route stage's
  diodes.

Figures
~~~~~~~

The table gives both levels' sign-off runs on the release's layout (the
engine on ``786769d``, the partition on ``e3b956e``), which the clean
checkout repeated.

==========================================  ====================  ===================
figure (release 1.1)                        engine (top)          partition
==========================================  ====================  ===================
workload power at typical                   90.86 mW              14.95 mW
clock network                               7.56 mW (own)         3.57 mW
setup WNS, slow, func                       +0.249 ns             +0.164 ns
hold WNS, fast, func                        +0.066 ns             +0.023 ns
setup, hold, shift                          +2.705 ns, +0.066 ns  +2.575 ns, +0.023 ns
register insertion, skew at slow            2.873 ns, 0.735 ns    0.636 to 1.256 ns
DRC, LVS, antennas, routing                 clean                 clean
strict antenna deck, gates at or over 200   0                     0
clock-pin slew at typical                   101 ps                62 ps
port skew at slow                           0.389 ns              0.051 ns
static IR drop (VDD, VSS)                   0.23%, 0.19%          0.17%, 0.08%
placed cells, cell area                     36,170, 701,995 um2   19,838, 284,142 um2
flat timing, setup slow, hold fast          +0.249 ns, +0.024 ns  (both levels)
setup, flow's final stage and sign-off      +0.249 ns, +0.249 ns  -
``make signoff``, clean checkout            100 min (6,006 s)     (both levels)
==========================================  ====================  ===================

In flat timing every partition port lies inside its budget, the least margin
being +0.052 ns (``u_partition2/cfg_data[39]``, late side, slow corner).

Release 1.0
-----------

Release 1.0 of the beam synthesis engine is commit ``cdd5987``. Both levels
give SIGNOFF PASS, flat timing of the two routed levels passes setup and hold
in both modes and corners with every partition port inside the single
constraint set's budgets, and the partition's abstract carries antenna values,
so that the top's antenna check covers the nets into its inputs. ``make signoff``
rebuilt everything from a clean checkout in 104 minutes with every step
passing, and ``signoff run --release`` then passed at both levels (run
``2026-12-25_release_1.0``).

An earlier candidate, commit ``a06005b`` (layout of ``0effb02``), was rebuilt
from a clean checkout and passed both whole runs and ``--release``, but its
flat timing left five partition ports outside their budgets (run
``2026-12-24_release_1.0``), so it did not meet the bar of this release and
was not kept as 1.0.

Work closed for release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The specification, the interface (with every collision on one resource and
  its outcome), the floorplan and clocking, the design review and the
  integration notes are in ``doc/``.
- The bit-exact reference model and the self-checking testbench pass all
  twelve runs, with coverage and mutants above their bars. A status clear is
  lined up against flag events in every cycle of its window, and a copy of
  the RTL in which the clear wins fails that phase (``make bench-clear-bad``).
  The testbench and its cases are locked. The RTL is frozen at ``424b83d``
  (run ``2026-12-24_rtl_freeze``).
- The single rebudget gives one partition constraint set in both modes, with
  budgets from the routed flat run. The partition pays for early arrivals, and
  ``scan_in`` is timed from the falling edge of its lockup latches
  (``2026-12-24_beam_partition_rebudget``). Flat timing after it puts every
  port of every instance inside those budgets in both modes and corners
  (``2026-12-24_flat_timing_rebudget``, with the before and after table).
- ``beam_partition`` gives SIGNOFF PASS on that set at its 1004.16 x 691.74 um
  outline, and the hand-off views are compared with the committed ones in
  ``views/``.
- The flow times each corner with sign-off's wire RC. On the first routed top
  its view reads -0.377 ns setup and +0.044 ns hold, exactly as sign-off does,
  where it had read +0.061 ns (``2026-12-24_beam_engine_correlation``).
- The top's functional sign-off holds ``scan_enable`` at 0, as the
  partition's does. The flow frees it only for hold repair.
- The receiver die's grid meets the top's TopMetal2 straps at their west and
  east ends, and the IR check is fed there (integration notes, section
  Supply).
- The top's closure flow builds a trunk along the spine with leaf trees per
  strip, uses sign-off's corner RC in every stage, places timing-driven,
  inserts diodes ahead of routing and lockup latches on the free clock, and
  ends with an ECO that puts diodes beside the gates left over their ratio.
  It gives SIGNOFF PASS at ``0effb02`` with setup +0.107 ns and hold
  +0.084 ns, no antenna, slew, capacitance or clock-pin slew miss, and DRC and
  LVS clean (``2026-12-24_beam_engine_closure_route``).
- The scan shift simulation passes through every chain of the routed
  partition and of the routed top, and fails on a cut and on a swapped chain.
  The four-state reset simulation passes on the RTL and on the routed
  netlists, and fails on a copy with one partition's reset cut.

Closed since the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- From global route on, the top's flow is also held to the partitions'
  budgets (``17c9b09``). Every port lies inside them, the least margin being
  +0.023 ns (``u_partition0/scan_in[0]``, early at fast). On the layouts of
  ``3de8995`` and ``cdd5987`` both levels give SIGNOFF PASS with every port of
  every instance inside the budgets (``2026-12-24_beam_engine_budgets``).
- The partition's abstract states each pin's antenna gate and diffusion area
  (``99fcc4a``), with a diode inside beside every input pin, so the sign-off
  command's antenna check now reads the nets into the partitions' inputs. On
  the re-laid top of ``cdd5987`` it finds none over its ratio
  (``2026-12-25_partition_antenna_abstract``). The pending row that the
  project's strict deck stood in for is removed, and the deck stays as an
  extra check of the project's own. On ``cdd5987`` it passes with no net over
  220 and two between 200 and 220 (218.95 and 202.84).

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

From the top's whole sign-off run on ``cdd5987`` and the partition's on
``99fcc4a`` (run ``2026-12-25_partition_antenna_abstract``; the partition's
figures are those of its rebudgeted set, run
``2026-12-24_beam_partition_rebudget``, repeated unchanged). The clean
checkout of the release repeated them (run ``2026-12-25_release_1.0``).

==========================================  ====================  ===================
figure                                      engine (top)          partition
==========================================  ====================  ===================
setup WNS, slow, func                       +0.076 ns             +0.133 ns
hold WNS, fast, func                        +0.073 ns             +0.017 ns
setup, hold, shift                          +2.575 ns, +0.073 ns  +2.369 ns, +0.017 ns
DRC, LVS, antennas, routing                 clean                 clean
clock-pin slew at typical                   92 ps                 50 ps
port skew at slow                           0.431 ns              -
static IR drop (VDD, VSS)                   0.22%, 0.22%          0.18%, 0.12%
workload power at typical                   114.1 mW              18.8 mW
placed cells, cell area                     36,972, 772,494 um2   19,864, 295,791 um2
die                                         3137.76 x 1564.92 um  1004.16 x 691.74 um
bench frame, latency, chain (cycles)        160, 193, 5           -
flat timing, setup slow, hold fast          +0.076 ns, +0.018 ns  (both levels)
setup, flow's final stage and sign-off      +0.076 ns, +0.076 ns  -
``make signoff``, clean checkout            104 min               (both levels)
==========================================  ====================  ===================

In flat timing every partition port lies inside its budget, the least margin
being +0.023 ns (``u_partition0/scan_in[0]``, early side, fast corner).

Open items
----------

These are open at release 1.1.

- Two mutants of the RTL change no port. Each has a ``bench-weak`` row in
  ``signoff/pending`` with the argument for it.
- The top ECO's diode rule for gates that partitions drive is an estimate
  from the distance to the net's nearest diode, so a gate near a diode that
  joins it only above Metal3 would pass it. The strict deck, a step of
  ``make signoff``, is the check that catches such a gate.
- Every flop's reset pin has its own tie cell (5,770 ``sg13g2_tiehi`` in the
  top, 1,876 in each partition, 41,875 and 13,615 um2). Shared tie cells would
  recover most of that area, but it was not needed and is left as it is.
- The SRAMs and the partition are black boxes to the top's DRC and LVS, as
  the sign-off command treats macros. Each partition passes its own.

Not run, and left to the die (integration notes, section Not run): the kit's
density rules on a filled GDS, current density on the supply grid, IR drop at
the slow corner, scan capture and pattern generation. The sign-off DRC runs
without the density rules. Before fill, Activ, Metal1 to Metal5 and TopMetal1
are under their global minimums (``2026-12-25_density_before_fill``), and
``make top-density-report`` gives that report for the die's fill.

Views
-----

``make handoff`` writes them into ``build/handoff`` with ``MANIFEST.tsv``,
which gives each view's SHA-256, the commit and the run or target it came
from. The small text views are also committed under ``views/`` and compared
with each rebuild by the sign-off configurations.

===============================================  ==========================================  =========
view                                             content                                     committed
===============================================  ==========================================  =========
``beam_engine.gds``, ``beam_partition.gds``      layout of each level, merged with the       no
                                                 SRAMs' and the partitions' GDS
``beam_partition.lef``                           the partition's abstract, with each         yes
                                                 pin's antenna gate and diffusion area
``beam_partition_{slow,typ,fast}.lib``           its timing views, one corner a session      yes
``beam_engine.v``, ``beam_engine.pg.v``,         final netlists of both levels, without      no
``beam_partition.v``, ``beam_partition.pg.v``    and with supply pins
``*_{slow,typ,fast}*.spef``                      parasitics of both levels by corner         no
``beam_engine_{func,shift}.sdc``                 the top's constraints by mode               yes
``beam_partition_constraints_{func,shift}.sdc``  the partition's single constraint set,      yes
                                                 budgets in its comments
``beam_partition_pins.rst``                      pin map of the partition                    yes
flat timing reports and summary                  setup and hold by mode and corner, and      summary
                                                 the boundary table per instance
===============================================  ==========================================  =========

The SDC views name their reference register (the clock pin nearest the mean
register arrival of the routed level), so they need no script of the
sign-off command.

