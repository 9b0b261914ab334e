Spine width from a trial global route
=====================================

The plan left the spine's width to the first global route. The placed top
was routed globally on Metal2 to TopMetal1, with the layer adjustments that
keep detailed routing fast in this kit (0.65 on Metal2, 0.5 on Metal3, 0.15
above), and counted overflow. The partition was the routed partition's
abstract (1171.20 x 593.46 um) and the RTL that of the same day, so timing
figures are estimates from global-route parasitics at the slow corner.

At 100.38 um the spine overflowed on its horizontal layers, and nets that
found no track there were pushed over the partitions, where Metal2 to Metal5
are blocked::

    Metal3          240212        138243           57.55%             4 /  1 / 836
    Metal5          440897        139573           31.66%             4 /  1 / 644

Of 1,634 overflows, 950 lay in the spine and 598 over the east partitions'
pin field (x 1900 to 2100 um), where the broadcast and configuration bus to
the east pair, the west pair's two sum buses and the chain pass-through all
cross, about 270 signals on 14 global-route rows. At 140.28 um only 23 are
left, all at the west face of the sum buffer in the east strip (x 3276 um), one
track each::

    Metal3          260578        136133           52.24%             1 /  0 / 13
    Metal5          472820        128229           27.12%             1 /  0 / 10

Timing-driven global placement did not converge on the taller die: its
overflow still swung between 0.26 and 0.31 after 5,000 iterations, and
legalisation then moved cells up to 489 um. Without the timing drive it still
diverged at a target density of 0.60 (``GPL-0999 Revert to iter: 365
overflow: 0.245``) and converged at 0.70 (``GPL-1001 Global placement finished
at iteration 426``). Global placement now runs at 0.70 without the timing
drive, and ``repair_design`` and ``repair_timing`` after legalisation close
what it leaves.

==================================  ==============  ================  ================
figure                              spine 100.38    spine 140.28      spine 140.28
                                    timing-driven   timing-driven     plain, 0.60
==================================  ==============  ================  ================
die (um)                            3471.84 x       3471.84 x         3471.84 x
                                    1330.56         1368.36           1368.36
width over height                   2.61            2.54              2.54
global placement overflow, end      0.17            0.29              0.10
setup WNS, placed                   +0.099 ns       -4.993 ns         +0.009 ns
setup TNS, placed                   0.000 ns        -3720.051 ns      0.000 ns
global route overflow               1,634           not routed        23
setup WNS, global route             -2.850 ns       not routed        -0.340 ns
setup TNS, global route             -252.93 ns      not routed        -18.21 ns
==================================  ==============  ================  ================

The plain placement at 0.60 has 29,234 cells of 575,156 um2 (east strip 306,347,
west strip 261,001, spine 7,807), and shift mode places at +2.304 ns setup.
The top's floorplan check passes with the new channel figures (spine 140.28
um, the others unchanged), and early sign-off on this database is again
``SIGNOFF PARTIAL`` with lock, sdc, constrained and exceptions passing.

Partition at 1004 x 692 um
--------------------------

The partition was then reshaped to 1004.16 x 691.74 um so that the top comes
out twice as wide as tall, and the top was rebuilt on it with the spine kept
at 140.28 um: die 3137.76 x 1564.92 um (ratio 2.01), east strip from x
2753.76 um. The trial route overflowed 58 times, all at the west face of the
sum buffer, where each band's 64 register outputs leave westwards. Bands of
eight rows of eight registers made it worse (3,497, up to 7 on one edge);
seven rows of ten at 20.16 um instead of 17.76 um cleared it.

=================================  ======================  ======================
figure (slow)                      bands 7 x 10, 17.76 um  bands 7 x 10, 20.16 um
=================================  ======================  ======================
global placement                   converged, iter 429     converged
setup WNS, placed                  +0.019 ns               +0.030 ns
global route overflow              58                      0
setup WNS, global route            -0.51 ns                -0.60 ns
setup TNS, global route            -28.54 ns               -55.54 ns
=================================  ======================  ======================

The last placement has 29,361 cells of 576,732 um2 (east strip 315,798, west
strip 253,679, spine 7,256). The floorplan check passes, and early sign-off
is ``SIGNOFF PARTIAL`` with nothing failing. A rebuild from the same inputs
gives the same figures.

.. image:: beam_engine_placed.png

Paths that the RTL makes long
-----------------------------

On the last database the worst paths all end in the distribution's slot
queue:

- ``u_ingress.write_subarray[0]`` to ``u_distribution.queue_store[17][4]``,
  -0.60 ns at global route (+0.03 ns placed), 31 cells of which 12 are
  buffers. In one cycle the subarray selects its coarse delay from the
  16-entry table in ``coarse_delay``, the delayed frame is subtracted
  (``write_delayed_frame``), and the result fans out through the queue's
  write multiplexer to all 32 entries of ``queue_store``. Registering
  ``write_delayed_frame`` in ``coarse_delay``, or subtracting at slot issue
  instead of at the push, removes the path.
- ``u_config_decoder.link_word`` to ``u_distribution.queue_store``, +0.01 ns
  on the 1171 um partition: header decode, the queue push and the store's
  write enable in one cycle, 27 cells deep.
- ``u_chain_adder.read_bank`` to ``u_chain_adder.operand_local[1]``, -0.103
  ns on one placement: a single select register drives the 64-to-1 read of
  all 3,072 sum buffer registers, through ten levels of fanout buffers (5.6 ns
  before the multiplexer). Duplicating ``read_bank`` and ``read_beam`` for
  each group of bands would shorten it.

Global route reads these paths about 0.6 ns worse than placement, so they
are expected to fail after the clock tree until the RTL changes.

Not run: clock tree, detailed routing, and the antenna cells at the partition
pins that the routing stage will need.
