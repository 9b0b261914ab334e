Top flow held to the partition budgets
======================================

Flat timing of the signed-off top of ``0effb02`` passed setup and hold, but
five ports of the partitions lay outside the single constraint set's budgets
at slow (worst ``u_partition0/sum_valid``, 0.392 ns over its 3.0 ns output
budget; record ``2026-12-24_beam_engine_closure_route``). The flow timed each
partition by its timing view, which gives the partition's real output times
and input needs, so the top's repair used the partition's own slack.

Change
------

From global route on, the flow also holds the top to the budgets
(``flow/beam_engine/partition_budgets.tcl``, commit ``17c9b09``):

- each functional input pin of a partition gets an output delay, so that data
  must arrive within 3.0 ns of the partition's mean register clock;
- each ``sum_*`` output pin gets an input delay of 3.0 ns before the end of
  the cycle (maximum) and 0.1 ns after the clock (minimum);
- the mean register clock is the partition's clock pin plus the view's
  insertion delay at slow (1.283 ns), and the clock uncertainty, which the
  budgets leave out, is taken back out of the values. Input minimums are not
  set, since one insertion delay for both corners would ask for hold buffers
  at fast.

On the routed top of ``0effb02`` this view reproduced the flat misses with a
little more pessimism (``sum_valid`` -0.805 ns, ``cfg_data[10]`` -0.136 and
-0.127 ns, ``sum_data[1]`` hold -0.286 ns), so it steers repair the right way.
OpenSTA crashed (signal 11 in ``requiredInvalid``) when these delays were set
after a timing update, so the stages set them right after reading the SDC.

Run
---

``make top-gds`` from the clock tree database of ``0effb02`` (unchanged),
4 threads on cores 8-11, 8 in routing on cores 8-14.

===============================  =========================  ======================
stage                            setup slow (ns)            hold fast (ns)
===============================  =========================  ======================
global route, before repair      -2.426 (with budgets)      -0.032
global route, repair round 2     -0.601 (with budgets)      +0.065
ECO, extracted, before repair    -0.865 (with budgets)      +0.063
final, functional SDC alone      +0.086                     +0.063
===============================  =========================  ======================

Detailed routing ended with 0 violations after one antenna round; the ECO
found no net over its antenna ratio and resized cells on 17 nets.

Flat timing
-----------

``signoff run signoff/beam_engine.toml --only parasitics`` (own folder) gave
the sign-off extraction of the new layout, and ``make flat-timing`` timed it
with the partition's sign-off folder::

    | func  | slow_1p08V_125C | +0.086 | 0.000 | +0.056 | 0.000 |
    | func  | fast_1p32V_m40C | +2.298 | 0.000 | +0.018 | 0.000 |
    | shift | slow_1p08V_125C | +2.327 | 0.000 | +0.056 | 0.000 |
    | shift | fast_1p32V_m40C | +3.781 | 0.000 | +0.018 | 0.000 |
    flat verdict PASS

Every port of every instance lies inside its budget, in both modes and at
both corners. Least margins per instance at slow, func (ns)::

    instance      in max               in min                 out max             out min
    u_partition0  +0.847 cfg_data[59]  +0.155 scan_in[0]      +0.251 sum_beam[1]  +0.357 sum_data[40]
    u_partition1  +0.849 cfg_data[59]  +0.372 bcast_sample[21] +0.320 sum_beam[2] +0.374 sum_data[26]
    u_partition2  +0.125 cfg_data[47]  +0.821 bcast_sample[21] +0.652 sum_data[2] +0.734 sum_data[1]
    u_partition3  +0.037 cfg_write     +0.812 bcast_sample[21] +0.494 sum_data[30] +0.826 sum_data[0]

and at fast the least is ``u_partition0/scan_in[0]`` on the early side,
+0.023 ns.

Whole sign-off runs
-------------------

On the tree of ``17c9b09`` the partition's whole run gave
``SIGNOFF PASS beam_partition`` (same figures as before: setup +0.133 ns,
hold +0.017 ns), and on ``3de8995`` (which adds only the top's rewritten SDC
views) ``make top-signoff`` gave::

    SIGNOFF PASS beam_engine: 31 passed; not applicable: frozen, faults, record

==================================  ==================  ==================
figure                              0effb02             3de8995
==================================  ==================  ==================
setup WNS, slow, func (ns)          +0.107              +0.086
hold WNS, fast (ns)                 +0.084              +0.073
setup, shift, slow (ns)             +2.626              +2.575
clock-pin slew at typical           94 ps               92 ps
port skew, slow                     0.421 ns            0.431 ns
static IR drop, VDD                 0.23%               0.22%
power, workload at typical          113.9 mW            114.1 mW
placed cells, cell area             36,956, 772,093     36,974, 772,504
flat timing                         FAIL (5 ports)      PASS
==================================  ==================  ==================

``make flat-timing`` on the two whole runs repeats the figures above (PASS).
``make top-antenna-strict``: PASS, no net over 220 (218.95 and 202.84 stand).
``make top-check-clock-buffers``: PASS, max 299 um. ``make top-clock-report``
at slow: top registers 4.000 ns mean, 1.334 ns skew (west strip 4.066 ns,
0.977 ns; east strip 3.947 ns, 0.684 ns), partition clock pins 2.648 to
2.739 ns; at fast 1.697 ns mean, 0.495 ns skew.

.. image:: beam_engine_routed.png

