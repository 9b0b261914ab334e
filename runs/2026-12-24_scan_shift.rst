Scan shift simulation of the partition and the top
==================================================

Every scan chain of the routed partition and of the placed top was flushed in
a gate-level simulation in shift mode (``test_mode`` and ``scan_enable`` high,
20 ns clock). All chains shifted every bit right.

The expected lengths are traced in each database by
``tests/scan/chain_lengths.tcl``, which follows every chain from ``scan_in[k]``
through buffers, hold delays, the lockup latch and the output gate with
``test_mode`` to ``scan_out[k]``, and fails on a fork, a break, an inversion or
a scan flop in no chain. At the top, each partition that a chain passes adds
the partition's own chain k. The simulation then runs the netlist in Icarus 13
with the kit's cell models and the SRAMs' functional models. Each chain takes
a block of zeros, a block of ones and a block of its own pseudo-random bits,
each block the longest chain plus 64 bits, and every bit that leaves
``scan_out[k]`` exactly the chain's length later is compared.

The kit's flop and latch models get a 0.1 ns output delay in a copy made under
``build/scan``, because zero-delay models can lose bits behind a clock tree.
The routed partition also passed with zero delay. The delay stays anyway,
since a change to the clock tree could break that.

==============================  ======================  =======================
figure                          partition, routed       top, placed
==============================  ======================  =======================
database                        ``6_final.odb``         ``3_4_detail_place.odb``
netlist                         ``6_final.v``           written from the database,
                                                        with the partition's ``6_final.v``
cells simulated                 19,838                  about 108,600
chain lengths (flops)           443, 443, 443, 444      3,262, 3,262, 3,262, 3,267
latches in each chain           1                       5
bits checked in each chain      1,524                   9,993
shift cycles                    1,968                   13,260
wrong bits                      0                       0
run time (compile, simulation)  1 s, 8 s                6 s, 562 s
==============================  ======================  =======================

A top chain is the top's own segment (1,490 flops, 1,491 in chain 3), its
lockup latch and chain k of ``u_partition0`` to ``u_partition3``::

    chain 3 flops 3267 latches 5
      scan_in[3] > 1491 flops > scan_lockup_3 > u_partition0 (444 flops) > u_partition1 (444 flops) > u_partition2 (444 flops) > u_partition3 (444 flops) > scan_out[3]

The placed partition (``3_4_placed.odb``, with a netlist written from it)
passed with the same lengths.

Bad inputs
----------

``make partition-scan-sim-bad`` writes two broken copies of the routed
partition netlist under ``build/scan`` and passes only when the simulation
fails on both. Each is checked against the lengths of the intact database.

===================================================  ================================
copy                                                 result
===================================================  ================================
first flop of chain 1 takes 1'b0 on SCD              FAIL, chain 1, 773 wrong bits
first flop of chain 1 swaps SCD with a flop of       FAIL, chain 0 816 and chain 1
chain 0                                              993 wrong bits
===================================================  ================================

::

    FAIL chain 1 bit 508: expected 1, seen 0 (cycle 951)
    FAIL chain 1 bit 0: expected 0, seen x (cycle 443)
    FAIL chain 0 bit 136: expected 0, seen 1 (cycle 579)

A missing database, a chain that cannot be traced (``SCAN_CHAINS=5`` stops at
``scan_in[4]``) and an empty top results folder each fail the targets.
Icarus 12 (the older one in ``/usr/bin``) does not drive the models' delayed
timing-check signals, so the runner refuses any Icarus older than 13.

Not covered
-----------

- Shift only: capture cycles, the reset bypass and ``test_mode`` low at the
  outputs are not simulated.
- Zero delays: hold on the chains is for timing analysis in mode ``shift``.
- A flush cannot tell two flops of one chain apart, so a reordering within a
  chain is not seen. The traced lengths only pin the count.
- The top was placed, without its clock tree, and its netlist was written by
  the simulation target from the database.
