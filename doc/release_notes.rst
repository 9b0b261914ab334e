Release notes
=============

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
placed. The top's ECO now puts a diode beside such gates
(``2026-12-25_beam_engine_strict_antenna``); nothing else changed.

- Both levels build their clock trees of ``sg13g2_buf_8`` levels and
  ``sg13g2_buf_4`` leaves, where the tree builder had taken ``sg13g2_buf_16``
  for every level and leaf (``2026-12-25_beam_partition_clock_tree``). The
  partition's clock network takes 3.57 mW instead of 7.40.
- The engine's trunk has 9 stages instead of 13, its tap delays aim at a fixed
  target instead of one that moved with each pass, and leaves that arrive
  over 0.60 ns ahead of the latest register get delay cells
  (``2026-12-25_beam_engine_clock_tree``). Its registers are clocked 2.873 ns
  after ``clk`` at slow, with 0.735 ns of skew, where they were at 4.000 ns
  with 1.335 ns, and its own clock network takes 7.56 mW instead of 14.74.
- The partition's abstract and timing views change with its tree: the clock
  pin's ``ANTENNAGATEAREA`` is 1.4508 um2 and its registers lie 0.636 to
  1.256 ns after the pin at slow. The pins, the budgets and the constraint set
  are unchanged.
- ``make power-breakdown`` gives each level's power by group and its clock
  network by cell type and gated net.
- The top's ECO puts a diode beside each gate that a partition output drives
  when its estimated ratio from the net's nearest diode is over 100: 19 gates,
  18 hold buffers and one repeater inserted after the global-route stage's
  diodes.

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

Figures
-------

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
==========================================  ====================  ===================

In flat timing every partition port lies inside its budget, the least margin
being +0.023 ns (``u_partition0/scan_in[0]``, early side, fast corner).

Open items
----------

Each has its row in ``signoff/pending``.

- Two mutants of the RTL change no port; the argument for each is in
  ``signoff/pending``.

Not run (integration notes, section Not run): the kit's density rules on a
filled GDS, current density on the supply grid, IR drop at the slow corner,
scan capture and pattern generation.

Closed since the first candidate
--------------------------------

- Flat timing, partition budgets: from global route on the top's flow is held
  to the budgets (``17c9b09``); every port lies inside them (least margin
  +0.023 ns, ``u_partition0/scan_in[0]`` early at fast).
- Antennas across the partition edge: the abstract states each pin's gate and
  diffusion area (``99fcc4a``), and the sign-off command's antenna check now
  reads the nets into the partitions' inputs. The pending row that the
  project's strict deck stood in for is removed; the deck stays as an extra
  own check (on ``cdd5987``: PASS, no net over 220, two between 200 and 220 at 218.95 and 202.84).
