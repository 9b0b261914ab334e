Release 1.4: clean checkout of 221cd14
======================================

Release 1.4 is the head override made by ECO 2 on the rebuilt release 1.3
top (record ``2026-12-26_eco2``). We cloned commit ``221cd14`` into an empty
folder and ran ``make signoff`` with an empty home directory on 8 cores
(``TOP_CPUS=4-7``, ``TOP_ROUTE_CPUS=0-7``), then ``signoff run --release`` for
each of the three configurations on 7 other cores, each after its level's
sign-off step, with an ``--out`` of its own.

Results
-------

``make signoff`` ended with exit 0 after 7,614 s (127 min), with all 52 steps
passed: the 33 of release 1.3 and the 19 of ECO 2. The routed DEFs of the
partition, the top and the ECO are byte for byte those of the working build,
and ``--record`` left ``runs/signoff.csv`` unchanged.

====================  ===================================================
configuration         ``signoff run --release``
====================  ===================================================
``beam_partition``    SIGNOFF PASS, 31 passed, rebuilt and record pass
``beam_engine``       SIGNOFF PASS, 32 passed, rebuilt and record pass
``beam_engine_eco2``  SIGNOFF PASS, 33 passed, rebuilt 2 of 2, record 18 of 18
====================  ===================================================

The longest steps were::

    top-gds pass 1787 s
    eco2-signoff pass 1007 s
    top-signoff pass 988 s
    eco2-antenna-strict pass 606 s
    top-antenna-strict pass 559 s
    eco2-scan-sim pass 465 s

The ECO's own make step took 131 s against ``top-gds``'s 1,787 s::

    eco2-time: eco2-gds 131 s, top-gds 1787 s (7%)

``make handoff`` wrote the 1.4 views with a manifest of 22 entries in
``build/handoff_eco2``: the engine's GDS, netlists, parasitics at three
corners, SDC by mode and the flat timing summary, and the partition's
release 1.3 views. The ECO's SDC views and flat summary equal the committed
ones in ``views/eco2``.

Not run
-------

The kit's extra DRC rules are not run by ``--release`` at over 10,000 cells,
as for every release. Density on a filled GDS, current density, IR at slow,
scan capture and pattern generation were not run.
