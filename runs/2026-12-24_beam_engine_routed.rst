Top from placement to routing
=============================

The top now has its own stages after detailed placement, each with its own
database under ``build/beam_engine/results`` and rerun when the content of
its inputs changes (``make -f flow/beam_engine/flow.mk top-route``). The
run below was made on the RTL with the slot queue behind arrival registers
and the sum buffer's read select copied for each group of six bits, which
landed while the stages were written, so the flow ran again from synthesis.
The partition is the routed partition's abstract.

================  =========================  =======================================  ========
stage             database                   work                                     run time
================  =========================  =======================================  ========
``clock_tree``    ``4_1_cts.odb``            lockup latches moved, tree, SRAM clock   2 min
                                             chain taken out, SDC again, setup, hold
                                             and setup repair
``global_route``  ``5_1_global_route.odb``   partition diodes, global route, repair   2.5 min
``detail_route``  ``5_2_route.odb``          detailed route on 8 threads              stopped
``fill``          ``5_3_fill.odb``           fillers without decap                    not run
``final``         ``6_final.odb``            DEF, netlist, SPEF                       not run
``gds``           ``6_final.gds``            DEF with the kit's, SRAMs' and           not run
                                             partition's GDS
================  =========================  =======================================  ========

Clock tree
----------

The tree builder takes the partition's clock pin delay from its timing view
(``max_clock_tree_path``, 1.243 ns at slow and 0.585 ns at fast) and clocks
the pin that much ahead of the top's registers. It puts the SRAMs, the
partitions and the clock gates on one macro tree, and delays the register
tree by eight buffers to match it. The mean register arrival is 4.149 ns at
slow and 2.114 ns at fast:

==============================  ============  ============
clock pin                       slow (ns)     fast (ns)
==============================  ============  ============
``u_partition0..3/clk``         2.581-2.762   1.456-1.652
same, plus the view's delay     3.824-4.005   2.041-2.237
512x32 SRAMs ``A_CLK``          3.101, 3.213  1.726, 1.755
top registers, mean             4.149         2.114
==============================  ============  ============

The partitions' registers thus sit 0.14 to 0.33 ns ahead of the top's mean at
slow and within 0.13 ns of it at fast. As in the partition, the chain of
delay buffers ahead of the SRAM clock pins (12 buffers) is taken out, so the
SRAMs are clocked about 1 ns before their capture registers.

Two faults of the first tree were fixed in the stage:

- The tree's default non-default rules stopped global routing outright:
  ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (434,
  96) usage=3354 limit=3100``, with or without the partition diodes. The tree
  is now built with ``-apply_ndr none``.
- ``u_partition0/scan_in[3]`` missed setup by 1.196 ns. Its lockup latch
  opens on the falling edge, on the chain adder's gated clock (4.9 ns of
  latency at slow), and drove 2 mm from the east strip to the partition's
  pins. The four latches and their buffers are now moved beside the
  partition's scan inputs before the tree, and the long wire goes to the
  latch's input, which has the whole cycle.

Hold repair at both corners put in 2,122 buffers, 1,200 of them in the east
strip, mostly on the scan inputs of the sum buffer, whose 64 gated trees are
skewed against each other. The first tree's hold buffers also broke setup on
a shared driver by 0.95 ns (``u_distribution.queue_store[18][5]``), so setup
is repaired once more after hold.

Global route
------------

Before routing, 464 ``sg13g2_antennanp`` go beside the partitions' input
pins and 212 beside the top's gates that partition outputs drive. With the
partition's layer adjustments (0.65, 0.5, 0.15) the top did not converge:
after 17 rounds of the 100 allowed, which took over ten minutes, it was
stopped. A probe after 5 rounds counted 40,345 overflows and 5.4 m of wire
against 3.1 m at the trial route of the placed top, all of it in the east
strip around the sum buffer. Its 64 gated trees and the hold buffers add
2,400 cells there::

    comment: capacity:22 usage:37 overflow:15
    bbox = (2916.0000, 648.0000) - (2923.2000, 655.2000) on Layer -

With adjustments of 0.5, 0.2, 0.1 and 0.05 the rounds still took over a
minute each, so the stage now routes with congestion after 3 rounds::

    Metal2          233555        109305           46.80%             1 /  5 / 771
    Metal3          454398        216656           47.68%            10 /  1 / 5352
    Metal4          428617        139646           32.58%             1 /  5 / 991
    Metal5          586874        151046           25.74%            10 /  1 / 4615
    TopMetal1          77743         11852           15.25%             0 /  2 / 153
    Total          1781187        628505           35.29%            22 / 14 / 11882

Repair on the global route then took the top from -1.574 ns (TNS -132.9 ns)
to +0.063 ns at slow. Hold at fast was left at -0.129 ns (TNS -0.198 ns) on
``u_chain_adder.spine_data[47]``. ``check_antennas`` finds 217 nets over
their ratio. Antenna repair on the global route rerouted its nets through the
east strip for over five minutes without an end, so it was taken out.

==================================  ==============  ==================
figure                              after the tree  after global route
==================================  ==============  ==================
setup WNS, slow (ns)                -0.313          +0.063
setup TNS, slow (ns)                -7.312          0.000
setup WNS, fast (ns)                +1.453          +2.011
hold WNS, slow (ns)                 +0.178          +0.167
hold WNS, fast (ns)                 +0.088          -0.129
hold TNS, fast (ns)                 0.000           -0.198
global route overflow               not routed      11,882
cells, with diodes                  not counted     35,667
cell area (um2)                     not counted     742,489
==================================  ==============  ==================

The figures are from the flow's estimates, in functional mode with the scan
enable free. Early sign-off on ``5_1_global_route.odb`` is ``SIGNOFF
PARTIAL`` with lock, exceptions, constrained and sdc passing::

    PASS  exceptions   3 of 3 items passed, 99 s
    PASS  constrained  19 of 19 items passed, 99 s
    PASS  sdc          20 of 20 items passed, 99 s

The partition's own sign-off was run again on the new RTL, into the top's
build folder, since the levels check needs a passing run on the same RTL:
``SIGNOFF PASS beam_partition: 29 passed``.

Detailed route
--------------

Detailed routing on 8 threads inherits the overflow. Its first pass took 21
minutes and left 120,428 violations, nearly all of them shorts on Metal2 to
Metal5::

    [INFO DRT-0199]   Number of violations = 120428.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        0      0   5593      0    587      0   2849      0   2690      0    589
    Short                0     21  23647     86  23634     58  21498    137  28623    219    845

The second pass had only brought this down to 116,416 at 70%, after 11.5
minutes. At that rate the 20 passes that the stage allows would take hours,
and the routes would still carry the global route's overflow, so the router
was stopped there. The fill, final and GDS stages and the top's whole
sign-off run were therefore not run, and no routed picture exists yet.

Not done
--------

- Detailed route, fill, final database, SPEF and GDS, the routed picture
  and the whole sign-off run of the top.
- Antenna repair: 217 nets over their ratio at global route.
- The east strip needs room for the sum buffer's clock and hold cells, or
  fewer of them, before the top routes without overflow.
