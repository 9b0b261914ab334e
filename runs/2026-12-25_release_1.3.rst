Release 1.3 sign-off
====================

Both levels were implemented anew from synthesis on the release 1.2 function
with shared tie cells and spare groups (record ``2026-12-25_ties_spares``).
The working build's layouts of ``83eabc4`` were judged by the sign-off
command and the project's own checks.

Sign-off command
----------------

======================  ===================  ===================
figure                  beam_partition       beam_engine
======================  ===================  ===================
verdict                 SIGNOFF PASS (30)    SIGNOFF PASS (31)
setup at slow, func     +0.255 ns            +0.813 ns
hold at fast            +0.042 ns            +0.064 ns
shift setup             (in the above)       +2.647 ns
power, workload         14.929 mW            88.738 mW
cell area               274,031 um2          660,786 um2
IR drop, VDD and VSS    0.084%, 0.070%       0.237%, 0.223%
clock-pin slew                               106 ps at typical
port skew at slow                            0.178 ns
======================  ===================  ===================

Every goal of both limits files passed, including ``cell_area_um2`` (at most
280,000 and 685,000 um2). The partition's constrained check passed with the
28 spare flops' tied clock pins.

Project checks
--------------

=================================  ==========================================
check                              result
=================================  ==========================================
partition-check-ties               PASS, 154 ties (1,117.7 um2), 28 groups
                                   (1.95%), reach 59.5 um, 212.3 fF, 127.6 um
partition-check-ties-bad           each of 3 broken copies fails its item
top-check-ties                     PASS, 356 ties (2,583.7 um2), 91 groups
                                   (2.62%), reach 59.5 um, 214.7 fF, 140.0 um
top-check-ties-bad                 each of 3 broken copies fails its item
partition-check                    PASS, chains 443, 443, 443, 444, 28 spare
                                   flops off the chains
top-check-floorplan                PASS
flat-timing                        PASS, +0.761 / +0.044 ns, least port
                                   margin +0.157 ns (u_partition0
                                   sum_data[13], fast)
top-clock-report                   mean insertion 2.716 ns, skew 0.738 ns at
                                   slow, 91 spare flops counted apart
top-antenna-strict                 PASS, 0 gates at or over 200
partition-antenna-strict           PASS
partition-scan-sim, -bad           PASS; both broken netlists fail
reset-x-gates                      PASS, 918 cycles
=================================  ==========================================

Not run here: the kit's density rules on a filled GDS, current density, IR at
the slow corner, scan capture and pattern generation.

Clean checkout
--------------

``make signoff`` on a clean clone of ``83eabc4``, with ``build/`` linked to an
empty folder, an empty ``HOME`` and ``env -i``, on 8 cores: all 33 steps
passed in 5,412 s (90 minutes). The routed DEFs of both levels are identical
to the working build's, and the ``--record`` runs left ``runs/signoff.csv``
unchanged. The longest steps were ``top-gds`` (1,862 s), ``top-signoff``
(1,098 s), ``top-antenna-strict`` (650 s), ``top-scan-sim`` (521 s) and ``partition-final`` (501 s).

``signoff run --release`` on that checkout, each with its own ``--out``:

::

   SIGNOFF PASS beam_partition: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS beam_engine: 32 passed; not applicable: frozen, faults

Both DRC checks note that the kit's extra rules are not run for a release of
over 10,000 cells.

Setup slack against release 1.2
-------------------------------

The top's func setup slack at slow went from +0.261 ns in release 1.2 to
+0.813 ns, under the same constraints. The two figures belong to different
paths. Release 1.2 kept the routed top of release 1.1, whose worst path was
already ``u_config_decoder.link_word[17]`` to ``status_flags[6]`` (+0.249 ns,
record ``2026-12-25_beam_engine_strict_antenna``). Every cell on that path is
a release 1.1 cell, so the ECO left it in place. In the new layout of release
1.3 this path has 2.1 ns more margin. Its worst path is now the scan output
port, which stood at +0.873 ns in release 1.2 and lost 60 ps.

==============================================  ===========  ===========
path, func setup at slow (ns)                   1.2          1.3
==============================================  ===========  ===========
``link_word[17]`` to ``status_flags[6]``        +0.261       +2.353
worst into ``status_flags[6]``                  +0.261       +1.231
``link_word[25]`` to ``packet_remaining[5]``    +0.263       +3.199
``u_partition3`` to port ``scan_out[1]``        +0.873       +0.813
SRAM read into ``read_register[0][46]``         +1.569       +1.082
worst into the ECO's pending delays             +0.500       +1.390
worst at typical (``scan_out[1]`` in both)      +1.597       +1.578
==============================================  ===========  ===========

In 1.3 the worst path into ``status_flags[6]`` starts at ``link_word[46]``.
At typical and fast both layouts are limited by the same ``scan_out[1]``
path, within 20 ps of each other.

Release 1.2 worst path
~~~~~~~~~~~~~~~~~~~~~~

The path launches on the west register tree at 3.296 ns and is captured on
the east tree at 2.654 ns, so the skew costs 0.64 ns. Its 6.88 ns of data
delay breaks down as follows:

- 1.60 ns to the first gate. The register's output drives 80 fF over 340 um,
  and the repair buffer behind it (``fanout20101``, a ``sg13g2_buf_1`` with
  eight loads over 465 um) has a 0.67 ns slew.
- 2.27 ns in six decoder gates.
- 2.53 ns in the spine's repeaters. They are not placed in the order of the
  wire. ``place14816`` at (681, 1013) um drives ``wire20334`` at
  (1238, 839) um, and the chain then runs back west to ``wire19418``
  (1059 um) before it heads east. The net between the first two
  (``net14815``) is routed over 2,970 um of mostly Metal2 and Metal3, up to
  y = 1549 um, for a pin-to-pin distance of 731 um. It carries 708 fF, and
  the repeater at its end takes 1.03 ns.
- 0.48 ns in the last two gates.

``net14815`` has the same extracted capacitance in the release 1.1 top's
SPEF (kept by the ECO run, with no ECO net in it), so the detour comes from
the 1.1 routing and not from the ECO. The ECO's leaf buffer
(``eco1_leaf_13``) sits on the start register's net, but the path gained
12 ps over release 1.1.

Release 1.3 worst path
~~~~~~~~~~~~~~~~~~~~~~

``u_partition3`` launches ``scan_out[1]`` from its last lockup latch on the
falling edge. The arrival at the port (9.109 ns) is built from three parts:

- 1.559 ns of clock to the partition's pin,
- 2.605 ns through the partition (its abstract's clock to ``scan_out[1]``
  arc),
- 0.778 ns over two wire repeaters and the output buffer.

The 1.0 ns output budget counts from the register nearest the tree's mean
arrival. That is ``u_chain_adder.chain_out_data[45]`` (late arrival
2.839 ns) in place of ``u_chain_adder.g_read[1].read_beam[1]`` (3.022 ns)
in 1.2. The required time therefore came 0.183 ns earlier, and the arrival
only 0.123 ns earlier (partition clock pin 95 ps and partition arc 46 ps
earlier, top route 18 ps later).

Cause
~~~~~

In 1.3 the same decoder pair has 0.66 ns to the first gate (16 fF over
39 um, then a ``sg13g2_buf_4``), 2.57 ns of logic and 1.36 ns of spine
repeaters in order along the wire. From the last decoder gate to the status
logic that is 3.0 mm of wire against 5.5 mm in 1.2, and the skew costs
0.49 ns.

The gain is therefore the loss of one slow route that release 1.1 laid and
release 1.2 kept, not a faster design. Of the 2.09 ns that the decoder pair
gained, the start register's nets and the spine repeaters give 2.11 ns and
the last two gates and the clock tree 0.29 ns, while the decoder logic is
0.30 ns slower. No tie or spare cell lies on either path. The new top has
lower routing demand (global route usage 21.42% with no overflow, against
24.58% with 57 overflows in release 1.2's top) and 5,810 fewer tie cells.
This likely helped keep the route straight, but we cannot separate it from
the fresh placement itself. A 1.3 top run with per-load ties would confirm
it. We did not make that run, because no layout was rebuilt.

Reports read
~~~~~~~~~~~~

- Release 1.3 top sign-off (``make top-signoff`` at ``83eabc4``, and the
  clean checkout's run, whose slow setup report is identical): the report's
  slack items, the func setup reports at slow, typical and fast, and the
  endpoint slacks at slow.
- ECO 1 sign-off (``make eco1-signoff`` at ``87474f4``): the same reports.
- The routed DEFs of both tops for positions and routed lengths, and the
  slow SPEF of the release 1.1 top kept by the ECO run.
- OpenSTA in OpenROAD, read only, on both final databases with their
  sign-off SPEFs, the slow libraries, each release's partition view and the
  func SDC. It reproduced both sign-off slacks to 0.1 ps and gave the full
  paths that the sign-off reports leave out (``scan_out[1]`` in 1.2, and
  ``status_flags[6]`` and the ``link_word[17]`` pair in 1.3).

The 1.1 top's own sign-off reports no longer exist, so its worst path is
taken from its record. Which 1.1 stage inserted ``wire20334``, and why its
net was routed north, was not traced.
