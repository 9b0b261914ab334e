Top closure flow, routed
========================

The top was taken from its placed database (unchanged since the stopped
closure run, ``2026-12-24_beam_engine_closure_flow``) through the clock tree,
global and detailed routing, the ECO and the final stage with
``make top-gds`` (4 threads on cores 0-3 outside routing, 8 on cores 0-7 in
detailed routing and the ECO), at commits ``bc4afea`` to ``0effb02``.

Why the stopped run missed at global route
------------------------------------------

A timing session on that run's clock tree database with the stage's own global
route gave the same -4.043 ns as the stage. The worst path ended at
``clone_1_u_chain_adder.g_bank[0].g_partition[0].g_beam[0].u_gate.u_cell``:
the tree builder had cloned three of the chain adder's clock gates, and the
east tap, next to the partition's west edge (x 734 um), 2 mm from the
originals. Their only sinks were the four lockup latches, which the clock tree
stage moves beside the partitions' scan inputs while they stayed on the gated
clock of their segment's last flop. The gates' enables then crossed the die
(``_25147_/Y`` driving 0.755 pF with a 9.8 ns slew)::

    u_chain_adder.push_bank/CLK                    4.245 ns
    _25147_/Y (sg13g2_nor4_2)                      11.738 ns   slew 9.806 ns
    clone_1_..._u_gate.u_cell/GATE                 14.117 ns
    slack                                          -4.043 ns

A lockup latch only has to be closed while its segment's last flop holds its
bit, and in shift every gate passes the clock, so the latches now take the
free clock and join the tree of the strip they stand in. No cell is cloned
(``clock_tree: 0 cells cloned by the tree builder``).

Stage figures
-------------

===============================  ====================  ======================  ========
stage                            setup slow (ns)       hold fast (ns)          overflow
===============================  ====================  ======================  ========
clock tree, before repair        -0.750 (TNS -3.439)   -0.200                  
clock tree, after repair         -0.018 (TNS -0.038)   +0.092                  
global route, before repair      -2.112 (TNS -6.880)   -0.031                  0
global route, repair round 1     -1.505 (TNS -16.91)   +0.082                  6
global route, repair round 2     -0.071 (TNS -0.071)   +0.094                  2
extracted, before the ECO        +0.004                +0.067
final (after the ECO)            +0.067                +0.067
===============================  ====================  ======================  ========

The worst path before repair at global route was ``scan_enable`` to
``u_partition3/scan_enable`` on one 0.686 pF net, which the flow times at the
functional period with the scan enable free; sign-off holds it in both modes.
The stage's design repair buffered it. Legalisation after each repair round
still moved 52 and 40 cells more than 50 um (repeaters that the resizer put
over the partitions, moved to the spine's edges); round 2 recovered it.

The antenna repair at global route stopped with ``GRT-0232`` (its reroute
admits no congestion, and two overflows were left), so it is left to detailed
routing. Detailed routing ended with 0 violations after 2 antenna rounds and
one gate still over its ratio: ``hold20816/A`` (Metal3, 228.28 against 200).
repair_antennas put its diodes 20 to 30 um away in a full row, and four rounds
did not mend it. The ECO stage now shifts the gate's row neighbours into the
nearest gaps and places a diode beside the gate::

    eco: 1 nets over their antenna ratio
    eco: diode beside hold20816/A at 2974.56 1005.48 um, 1 cells shifted
    eco: 9 nets rerouted
    eco: 1 diodes on gates, 0 rounds of antenna repair

The ECO also sizes for setup when a slack is under 20 ps (+0.004 to
+0.067 ns).

Clock tree
----------

``make top-clock-report`` on the final database and its SPEF, at slow
(capacitance x1.12)::

    group                      pins     min   mean    max   skew
    west strip registers       2686   3.870  4.083  4.853  0.983
    spine registers               4   3.746  3.747  3.748  0.002
    east strip registers       3377   3.546  4.003  4.226  0.680
    top registers              6067   3.546  4.039  4.853  1.307
    SRAM clock pins               4   3.167  3.174  3.181  0.014
    partition clock pins          4   2.702  2.741  2.776  0.074
    partition registers (pin + view)  3.983 to 4.057 mean, -0.056 to +0.019 vs top

At fast the top's registers have 1.716 ns mean and 0.480 ns skew. The SRAMs
are clocked 0.86 ns ahead of the top's mean, as their read path wants. The
spread in the west strip comes from the write queue's and the coarse delay's
gated trees, whose gates are delayed to their group's mean.

``make top-check-clock-buffers`` on the routed database: PASS, 2,755 tree
cells within 400 um of their sinks (median 32.4 um, max 300.0 um), where the
first layout's stock tree had 36 cells over 400 um.

Whole sign-off run
------------------

``make top-signoff`` (``signoff run signoff/beam_engine.toml -j 8 --record``)
on the routed top of ``0effb02``, with the partition's whole run of the same
partition database for the levels check (``SIGNOFF PASS beam_partition``)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1367 s
    SIGNOFF PASS beam_engine: 31 passed; not applicable: frozen, faults, record

===================================  ===================  ====================
figure                               first layout         this run (0effb02)
                                     (663eb1b)
===================================  ===================  ====================
setup WNS, slow, func (ns)           -0.377 (21 ends)     +0.107
hold WNS, fast, func (ns)            +0.044               +0.084
setup, hold, shift (ns)              +2.742, +0.044       +2.626, +0.084
antenna nets over their ratio        2                    0
slew, capacitance, fanout pins over  4, 3, 0              0, 0, 0
clock-pin slew at typical            449 ps               94 ps
port skew, slow                      -                    0.421 ns (at most 0.5)
static IR drop (VDD, VSS)            0.30%, 0.28%         0.23%, 0.22%
power, workload at typical           116.1 mW             113.9 mW
placed cells, cell area              34,980, 734,159 um2  36,956, 772,093 um2
DRC, LVS, routing                    clean                clean
===================================  ===================  ====================

The worst setup path is now ``u_chain_adder.operand_word[25]`` to
``chain_out_data[46]`` in the east strip. A first run of the same layout before
the ECO's diode (made while the partition's run was being repeated, so its
DRC, LVS, IR, power and levels checks found no partition report and errored)
read +0.0036 ns setup and the one antenna net; nothing of it is counted here.

Flat timing
-----------

``make flat-timing`` on the two sign-off folders (partition and top of
``0effb02``), one session per mode and corner::

    | func  | slow_1p08V_125C | +0.107 | 0.000 | +0.056 | 0.000 |
    | func  | fast_1p32V_m40C | +2.370 | 0.000 | +0.018 | 0.000 |
    | shift | slow_1p08V_125C | +2.379 | 0.000 | +0.056 | 0.000 |
    | shift | fast_1p32V_m40C | +3.789 | 0.000 | +0.018 | 0.000 |
    flat verdict FAIL

Setup and hold pass everywhere, but at slow some ports lie outside the single
constraint set's budgets (ns, negative outside)::

    u_partition0  sum_valid      out max  -0.392
    u_partition0  sum_data[1]    out min  -0.029   (and [2] -0.005, [3] -0.025, [4] -0.010)
    u_partition1  sum_data[3]    out min  -0.011
    u_partition2  cfg_data[10]   in max   -0.033
    u_partition3  cfg_data[10]   in max   -0.023

The top's flow times each partition by its timing view, so it is free to use
the partition's own slack: ``sum_valid`` leaves ``u_partition0`` 1.63 ns after
its clock pin and then crosses 2 mm of spine behind a repeater driving
0.68 pF (one of the repeaters that legalisation moved out from over the
partitions), and the ``sum_data`` bits reach the spine registers beside the
partition with no cell in between.

Antennas by the strict deck
---------------------------

``make top-antenna-strict`` on the GDS before the ECO (1,019 s of klayout)
found one net over 220, the same gate: ratio 232.15 on Metal3 at
(2971.40, 1006.50) um. On the final GDS of ``0effb02`` it passes: no net over
220, two between 200 and 220 (218.95 on Metal4, 202.84 on Metal3), which the
deck's rule lets stand. The nets that cross the partitions' edges, which
failed it on the first layout, are clean with the diodes placed before
routing.

Layout
------

.. image:: beam_engine_routed.png

The final stage counts 36,956 cells and 772,093 um2 of cell area in a core of
4,871,671 um2.
