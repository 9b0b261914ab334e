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
