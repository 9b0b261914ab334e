ECO 1: delay clear on the routed release 1.1 top
================================================

Release 1.2 adds one control operation: a control header for this chip or for
all chips with operation bit 2 set sets all 16 coarse delays to 0, by the
delay packet's rule (specification, section Coarse delay). It is made as an
ECO on the routed top of release 1.1 (``786769d``), which ``make`` rebuilds
from the locked RTL and constraints. The partition is not touched.

Patch
-----

``eco/01_rtl.patch`` changes 15 lines in three files (12 added, 3 removed).
The decoder gives ``delay_clear`` from a control header with bit 2, in the same
cycle as ``swap_push`` and ``status_clear``. Each pending delay register's
clock gate enable takes ``delay_clear | (delay_write & index == j)`` and its D
input ``delay_clear ? 0 : delay_value``. No register, port, clock gate or
memory is added, so the scan chains keep their length. ``eco/02_bench.patch``
holds the model, the case generator, one new record code in the testbench and
the regenerated ``config`` and ``delays`` cases (record
``2026-12-25_eco1_bench``).

The patched RTL is synthesised by the release's own rule and settings
(``make eco1-synth``): 20,754 cells, against 20,647 for the release.

Cone mapping
------------

ABC maps a flat design anew on every change, so the two synthesised netlists
differ in 1,305 of 18,650 register and block inputs, though the function of
only a few changed. The changed endpoints are therefore found before mapping
(``flow/eco1/rtl_changes.py``): both designs are read after ``proc`` and
``flatten``, where the rest of the design stays cell for cell the same, and
each register bit (named by its Q net) and each kit cell input gets a
signature of its input cone. The two differ at exactly 112 endpoints:

- the D inputs of the 96 pending delay bits,
  ``u_coarse_delay.g_pending[0..15].pending_value[0..5]``,
- the GATE inputs of their 16 clock gates,
  ``u_coarse_delay.g_pending[0..15].u_gate.u_cell``.

``flow/eco1/cones.py`` then takes those endpoints' cones from the patched
netlist back to registers and ports: 129 cells, of which the 33 synthesis
buffers are dropped, so 96 are copied. Their 51 leaves are release registers
of the decoder (40 bits of ``link_word``, 4 of ``entry_address``, 3 of
``chip_number``, ``link_valid``, ``in_packet``, ``packet_delays`` and
``packet_local``), found in the routed top by the release netlist's names.
``make eco1-changes-bad`` shows the finder giving nothing on the release
against itself and exactly the chain adder's endpoint on a copy with one
constant bit inverted there.

The ECO stage
-------------

``flow/eco1/eco.tcl`` on the rebuilt routed top:

- a buffer for each leaf beside its driver, so that the new cones load no
  release net but with one buffer input (see the attempts below),
- the 96 cells, the 112 endpoints moved onto them, and the dead cells swept:
  11 placement repeaters of ``delay_value[5:0]`` that drove only the pending
  delay D inputs (listed under ``except`` in the ECO's ``[frozen]`` table),
- the new cells placed at the mean of their pins and legalised with every
  release cell locked, then electrical repair on the new nets (17 buffers),
- the changed nets rerouted from the incremental global route, with one
  round of antenna repair (2 diodes).

``flow/eco1/timing.tcl`` extracts the result in a session of its own and sizes
new cells where a path is under the release's worst slack less 10 ps. On the
final run it found none (+0.261 ns). A release cell that the repairs size is
kept at its new size only where that fits in place, and none was. The
release's fill and final stage scripts and the GDS merge follow.

Attempts
--------

============================  ========  =====================================================
attempt                       setup     what limited it
============================  ========  =====================================================
cones copied, no sizing       +0.035    the copied header decode, 10 levels of area-mapped
                                        gates with 0.9 ns slews, from ``link_word[46]`` to
                                        ``pending_value[1]``
sizing in the patch session   (none)    reading the release's SPEF dropped the new nets'
                                        estimates, so repair saw no violation, and sizing
                                        after an extraction there stopped with EST-0104
extracted sizing rounds       +0.189    new paths met; the release paths through
                                        ``link_word[25]`` and ``[17]`` lost 60 ps, because
                                        repair buffered those register outputs for the new
                                        loads (``fanout20465``) and repair's upsizing of
                                        ``_15755_`` and ``fanout20101`` had no room in place
leaf buffers                  +0.261    kept: release nets see one buffer input each
============================  ========  =====================================================

Before and after
----------------

Sign-off figures of the release's top (``make top-signoff``, ``786769d``)
and the ECO (``make eco1-signoff``, ``87474f4``, SIGNOFF PASS, 32 passed).

=======================================  ==============  ==============
figure                                   release 1.1     ECO 1
=======================================  ==============  ==============
setup WNS, slow, func                    +0.249 ns       +0.261 ns
hold WNS, fast, func                     +0.066 ns       +0.065 ns
setup, hold, shift                       +2.705, +0.066  +2.707, +0.065
workload power at typical                90.861 mW       90.955 mW
own clock network                        7.558 mW        7.562 mW
cell area                                701,995 um2     703,102 um2
placed cells                             36,170          36,325
wire length                              3,197,807 um    3,209,661 um
clock-pin slew at typical                101.0 ps        101.0 ps
register insertion (mean) at slow        2.873 ns        2.878 ns
register skew at slow                    0.735 ns        0.744 ns
port skew at slow                        0.389 ns        0.394 ns
static IR drop, VDD                      0.23%           0.23%
flat timing, least port margin           +0.052 ns       +0.041 ns
=======================================  ==============  ==============

The ECO's own figures from the same run: ``cells_added`` 164 (the DEF holds
166 new instances, 2 of them antenna diodes), ``cells_removed`` 11,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 385 of the top's
32,530 signal nets (1.2%, goal at most 650). The frozen check keeps ports,
pins, pin order, outline, placement and the clock tree. Equivalence and the
RTL check of the routed netlist against the patched RTL pass, as do the bench
on both netlists, coverage (100%, 99.6%) and mutants (93.3%, 100%) of the
patched RTL.

On the ECO's layout (working build): strict antenna deck 0 gates at or over
200 (``make eco1-antenna-strict``), scan shift through all four chains
(``make eco1-scan-sim``, 3,287 to 3,292 flops a chain), four-state reset on
the routed netlists (``make eco1-reset-x-gates``), flat timing PASS with the
unchanged partition set (``make eco1-flat-timing``, func +0.261 / +0.024 ns,
least port margin +0.041 ns at ``u_partition2/cfg_data[39]``). The leaf
buffers add one buffer input to the decoder's ``link_word`` nets, which the
configuration path to ``cfg_data`` shares.

Step times
----------

In the working build, on the routing stages' 8 threads: synthesis 24 s,
change finding and plan 11 s, patch 428 s, sizing 35 s, fill 6 s, final
28 s, GDS 6 s. The clean checkout's ``make signoff`` gives the times that the
goal compares (record ``2026-12-25_release_1.2``).

Changed region
--------------

.. image:: 2026-12-25_eco1_region.png

New cells are red, the patched registers and clock gates blue and release
cells grey, in a window of 642 x 295 um around the new cells (``make
eco1-image``). The leaf buffers sit beside the decoder's registers at the
west, the cones spread towards the pending delay registers at the east.

Not run
-------

The new bench cases ran at gate level only inside the sign-off command's
gatesim check, on the patched netlist and the ECO's routed netlist (24 of 24
runs). The kit's density rules, current density on the supply grid and IR at
the slow corner are not run, as for release 1.1.
