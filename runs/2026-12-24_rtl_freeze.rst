RTL freeze
==========

The RTL is frozen at commit 424b83d. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the change names
it.

Last changes before the freeze
------------------------------

Each change below answers a report line.

===========  ========================================================  ==========================================
commit       report line                                               change
===========  ========================================================  ==========================================
88c32cb      tap-count trials: 15,487 cells at 4 taps, 16,373 at 5,    ``TAPS`` set to 5, nearest the planned
             16,363 at 6                                               16,500 cells
58142ac      ``gatesim synth/test=workload fails from seed1, seed2,    reset falls before the first edge in the
             seed3: distribution.sv:264: Assertion failed``            bench, the partition reset copies assert
                                                                       with the synchroniser, and the RTL
                                                                       assertions are armed by the first reset
a0b0169      ``u_ingress.write_subarray`` to                           slot queue written one cycle later from
             ``u_distribution.queue_store``, -0.60 ns at trial         arrival registers, issue from a
             global route (31 cells); ``read_pointer`` to              registered head; broadcast delay stays
             ``queued_reads``, -0.42 ns                                5 cycles
424b83d      ``u_chain_adder.read_bank``/``read_beam`` to              read select copied for each group of six
             ``operand_local``: one register drives the read of        sum bits
             3,072 sum-buffer registers
===========  ========================================================  ==========================================

At the top's trial global route these took setup from -0.60 ns (TNS -55.5 ns)
to +0.38 ns (TNS 0), with the worst path now the ``scan_enable`` port into
``u_partition1``. The testbench, coverage (606 of 606 lines, 222 of 223
branches) and mutants (28 of 30, and 20 of 20 in control logic) pass on the
frozen RTL, and its outputs equal the previous RTL's cycle for cycle on all
twelve runs.

Outline at freeze
-----------------

The partition outline follows from 54% utilisation and a top twice as wide as
tall (floorplan document, section Partition):

================================  =========================
item                              value
================================  =========================
partition die                     1004.16 x 691.74 um
partition core                    994.56 x 684.18 um
top die                           3137.76 x 1564.92 um
top die area                      4,910,343 um2
top ratio                         2.01
================================  =========================

The top's figures use its current strips: west 725.28 um, spine 140.28 um,
east 384 um.
