First placement of the top
==========================

The top RTL was synthesised with the partition as a black box (20,157 cells,
5,963 flops, 112 clock gates) and taken through the top's own stages to a
detailed placement (``3_4_detail_place.odb``). The partition is timed by its
placed abstract (1171.20 x 593.46 um, Liberty written from the placed
partition), so every figure below is an estimate: ideal clocks, wires
estimated from placement, slow corner.

===============================  =====================================  ===========
object                           place (um)                             orientation
===============================  =====================================  ===========
die                              0, 0 to 3471.84, 1330.56               ratio 2.61
``u_partition0`` (south-west)    725.28, 20.16                          R0
``u_partition1`` (north-west)    725.28, 714.00                         MX
``u_partition2`` (south-east)    1916.64, 20.16                         R0
``u_partition3`` (north-east)    1916.64, 714.00                        MX
coarse-delay buffer 0            4.80, 3.78                             MX
coarse-delay buffer 1            4.80, 1106.70                          R0
spine                            y 613.62 to 714.00 (100.38 wide)       soft blockage
east strip                       x 3087.84 to 3471.84 (384 wide)
===============================  =====================================  ===========

The other channels are 20.16 um between the partition columns, 20.16 and
23.10 um at the south and north edges, and 34.99 um between each SRAM and
the west partitions. Each has a hard placement blockage, and its rows are cut.
The outline is wider than the plan's two to one because the partition came
out at 1171 x 593 um rather than 1050 x 660.

Chain adder pulled west
-----------------------

With the placer left to itself, a third of the chain adder's sum buffer and
all of its control (release timers, read pointer, pass-through station) went
to the west strip, drawn there by the partitions' sum pins and the decoder.
The read multiplexer then crossed the die twice::

    Startpoint: u_chain_adder.read_beam[4]$_DFF_P_
    Endpoint: u_chain_adder.operand_local[32]$_DFF_P_
                                    -1.216   slack (VIOLATED)

    u_chain_adder row registers: 1,994 east, 1,070 west, 8 in between

An inclusive region for the adder stopped global placement (``GPL-0301
Utilization inf %``) and an exclusive one would keep the adder's logic out
of its own strip, so the sum buffer is now placed by script before global
placement: the 64 registers of each bit fill a band of seven rows at the east
edge, bit 0 to the south, and the placer then puts the read multiplexers,
the adder and the control next to them. The same run also legalises before
``repair_design`` (cells that global placement left over the partitions had
moved up to 558 um after their buffering) and adds ``repair_timing`` after
detailed placement.

=================================  ===================  ===================
figure (slow, functional)          before               after
=================================  ===================  ===================
setup WNS                          -1.216 ns            -0.007 ns
setup TNS                          -9.448 ns            -0.054 ns
worst register to register         -1.216 ns            +0.300 ns
hold WNS (ideal clock)             -0.251 ns            -0.106 ns
setup endpoints repaired           283                  43
placed cells                       not recorded         29,274
cell area                          not recorded         573,604 um2
=================================  ===================  ===================

The eight failing endpoints after the fix are ``scan_enable`` to the scan
enables of ``u_chain_adder.spine_data`` (-0.007 ns): the port's 2.0 ns
budget and a net of 6,000 scan enables across 3.4 mm, which the scan-enable
tree will carry once the clock tree stage exists. Between the two runs the
functional budget of ``scan_out`` went from 2.0 to 1.0 ns: the partitions'
last lockup latches launch it on the falling edge, so with 2.0 ns it failed by
0.072 ns, although the tester samples it in shift mode only. Cell area by strip: east
309,261 um2 (61% of its rows), west 254,038 um2 (39% of the rows beside the
SRAMs), spine 10,306 um2.

Paths that the RTL makes long
-----------------------------

- ``u_chain_adder.operand_word[24]`` to ``u_chain_adder.chain_out_data[24]``,
  +0.300 ns: the 24-bit add with its saturation in one cycle, mapped as a
  ripple chain 37 cells deep (7.44 ns of 7.74 ns). It is the first to go once
  the clock tree and routed wires are in.
- ``u_config_decoder.link_word[31]`` to ``u_distribution.queue_store[4][4]``,
  +0.390 ns: header decode in the decoder, the queue push and the store's
  write enable in one cycle, 26 cells deep across three units.
- The partition ports have room. The latest arrival at a partition input is
  2.43 ns (``u_distribution.cfg_write[3]`` to ``u_partition3/cfg_write``)
  against the 4.0 ns budget, and a sum bit from ``u_partition0`` reaches its
  top register 2.66 ns after the edge, 0.95 ns of it inside the partition.

Checks
------

- The top's floorplan check passes 19 of 19 items. On a copy with
  ``u_partition1`` turned to R0 it fails::

      FAIL  partition/u_partition1: west north, R0 (west north MX expected), 172 pins at y 1900.52 to 1900.52, spine edge at 1307.46
      FAIL  channel/north_edge: -570.36 um (at most 40)
      CHECK FAIL (2 failed)

  and with a database that does not exist it ends with ``FAIL  inputs:
  CHECK_DB does not name a file``.
- Early sign-off on the placed database: ``SIGNOFF PARTIAL``, with lock, sdc
  (20 of 20), constrained (19 of 19) and exceptions (3 of 3) passing. Its
  first run failed sdc on the strap, status and scan ports, and on every port
  in shift mode, which had no budget in the sign-off configuration; the
  configuration now gives them one.
- Not run: clock tree, routing, hold repair, antenna protection at the
  partition pins, IR drop, and any timing with extracted parasitics.
