Release notes
=============

Release 1.0
-----------

Release 1.0 of the beam synthesis engine is commit ``a06005b``. Its layout is
that of commit ``0effb02``; ``a06005b`` adds the records of the runs that
signed it off. Both levels give SIGNOFF PASS, and ``signoff run --release``
passed at both levels in a clean checkout after ``make signoff`` had rebuilt
everything there in 117 minutes (run ``2026-12-24_release_1.0``). Flat timing of the two routed
levels passes setup and hold, and leaves five partition ports outside the
single constraint set's budgets (see Open items).

Views
-----

``make handoff`` writes them into ``build/handoff`` with ``MANIFEST.txt``,
which gives each view's SHA-256, the commit and the run or target it came
from. The small text views are also committed under ``views/`` and compared
with each rebuild by the sign-off configurations.

===============================================  ==========================================  =========
view                                             content                                     committed
===============================================  ==========================================  =========
``beam_engine.gds``, ``beam_partition.gds``      layout of each level, merged with the       no
                                                 SRAMs' and the partitions' GDS
``beam_partition.lef``                           the partition's abstract                    yes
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

From the top's whole sign-off run on ``0effb02`` (run
``2026-12-24_beam_engine_closure_route``) and the partition's on its
rebudgeted set (run ``2026-12-24_beam_partition_rebudget``, repeated with the
same figures on the tree of ``2ee11ab``).

==========================================  ====================  ===================
figure                                      engine (top)          partition
==========================================  ====================  ===================
setup WNS, slow, func                       +0.107 ns             +0.133 ns
hold WNS, fast, func                        +0.084 ns             +0.017 ns
setup, hold, shift                          +2.626 ns, +0.084 ns  +2.369 ns, +0.017 ns
DRC, LVS, antennas, routing                 clean                 clean
clock-pin slew at typical                   94 ps                 50 ps
static IR drop (VDD, VSS)                   0.23%, 0.22%          0.18%, 0.12%
workload power at typical                   113.9 mW              18.8 mW
placed cells, cell area                     36,956, 772,093 um2   19,864, 295,791 um2
die                                         3137.76 x 1564.92 um  1004.16 x 691.74 um
bench frame, latency, chain (cycles)        160, 193, 5           -
==========================================  ====================  ===================

Open items
----------

Each has its row in ``signoff/pending``.

- Flat timing, partition budgets: at slow, ``u_partition0/sum_valid`` takes
  3.392 ns of the top against its 3.0 ns output budget; four ``sum_data``
  bits of ``u_partition0`` and one of ``u_partition1`` leave the top's hold
  share 5 to 29 ps short of the -0.1 ns output minimum; ``cfg_data[10]``
  reaches ``u_partition2`` and ``u_partition3`` 33 and 23 ps after its 3.0 ns
  input budget. Setup and hold pass flat, on the partitions' own slack. The
  reason: the top's flow timed the partitions by their timing views, not by
  the budgets.
- tool: the sign-off command's antenna check does not see the nets into the
  partition's inputs, since the abstract carries no antenna values. The
  project's strict copy of the kit's deck (``make top-antenna-strict``)
  stands in and passes (no net over 220).
- Two mutants of the RTL change no port; the argument for each is in
  ``signoff/pending``.
- Not run: the kit's density rules on a filled GDS, current density on the
  supply grid, IR drop at the slow corner, scan capture and pattern
  generation (integration notes, section Not run).

After 1.0
---------

The commits after ``a06005b`` hold the top's flow to the partitions' budgets
from global route on (``17c9b09``). On the layout of ``3de8995`` both levels
give SIGNOFF PASS (top setup +0.086 ns, hold +0.073 ns) and flat timing
passes with every partition port inside its budgets (least margin
+0.023 ns). That layout has not been rebuilt from a clean checkout, nor run
with ``--release``; it is the candidate for the next release.

