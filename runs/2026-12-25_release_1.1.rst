Release 1.1
===========

Release 1.1 is commit ``786769d``: the clock trees of both levels sized for
their loads (records ``2026-12-25_beam_partition_clock_tree`` and
``2026-12-25_beam_engine_clock_tree``) and the top's diodes beside the gates
that partitions drive (record ``2026-12-25_beam_engine_strict_antenna``), on
the RTL, constraints, outline and pins of release 1.0. Release 1.0 stays
commit ``cdd5987``.

Clean checkout of 786769d
-------------------------

The repository was cloned at ``786769d`` into a new folder, with the locked
limits beside it as the sign-off command expects, its ``build/`` linked to an
empty folder outside the checkout, and ``make signoff`` ran there with an
empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, pinned to
cores 0-7 (the partition on 8 threads, the top's stages up to the tree on 4
and from global route on 8).

It took 6,006 s (100 min) and exited with 0, every step passing::

    ================================  =======  ========
    step                              verdict  time (s)
    ================================  =======  ========
    partition-final                   pass     378
    partition-abstract                pass     20
    partition-pins                    pass     4
    top-gds                           pass     2,397
    handoff-views                     pass     46
    partition-signoff                 pass     359
    top-signoff                       pass     1,136
    power-breakdown                   pass     1
    power-breakdown-bad               pass     0
    top-antenna-strict                pass     675
    top-antenna-strict-bad            pass     4
    partition-antenna-strict          pass     199
    partition-check                   pass     4
    top-check-floorplan               pass     5
    top-clock-report                  pass     25
    top-clock-report-bad              pass     7
    top-check-clock-buffers           pass     4
    top-check-clock-buffers-bad       pass     4
    partition-scan-sim                pass     12
    partition-scan-sim-bad            pass     20
    top-scan-sim                      pass     603
    reset-x                           pass     1
    reset-x-gates                     pass     18
    reset-x-gates-bad                 pass     24
    flat-timing                       pass     38
    handoff                           pass     12
    handoff-flat-check                pass     0
    handoff-bad                       pass     7
    handoff-sdc-bad                   pass     3
    ================================  =======  ========

- Both whole runs: SIGNOFF PASS ``beam_partition`` (setup +0.16371 ns, hold
  +0.023145 ns, 14.951 mW) and SIGNOFF PASS ``beam_engine`` (setup +0.24891
  ns, hold +0.065728 ns, 90.861 mW). Their ``--record`` left
  ``runs/signoff.csv`` unchanged, and the committed views equal the rebuilt
  ones (the checkout had no changed file afterwards).
- ``top-antenna-strict``: ``0 items, 0 gates on 0 nets at or over 200, 0 nets
  over 220``, RESULT PASS; ``partition-antenna-strict`` the same.
- ``top-clock-report``: top registers 2.873 ns mean, 0.735 ns skew at slow.
- ``flat-timing``: PASS; ``handoff-flat-check``: the committed flat summary
  equals the rebuilt one.
- The routed DEFs of both levels are identical to those of the working build
  that the records describe, and the final stage's slack line repeated
  (setup +0.249 ns, hold +0.060 ns at slow with the scan enable free).

Release runs
------------

``signoff run --release`` at each level on the clean checkout's build, each
into its own folder (``-j 4``, cores 8-14), the partition's after its whole
run and the top's after its own:

- ``SIGNOFF PASS beam_partition: 31 passed`` (rebuilt views 7 of 7, record
  17 of 17).
- ``SIGNOFF PASS beam_engine: 32 passed`` (rebuilt views 2 of 2, record 18
  of 18), power 90.861 mW, setup +0.24891 ns, hold +0.065728 ns.

Both DRC checks note that the kit's extra rules are not run for a release of
over 10,000 cells. The ``--release`` bars judge the sign-off command's checks
only; the project's own checks are the steps of ``make signoff`` above.

First candidate, d508b6e
------------------------

The first candidate was commit ``d508b6e``, the same design without the
ECO's new diodes. It was not released: in its clean checkout the project's
strict antenna deck failed on the top, as below.

Clean checkout of d508b6e
~~~~~~~~~~~~~~~~~~~~~~~~~

The repository was cloned at ``d508b6e`` into a new folder, with the locked
limits beside it as the sign-off command expects, linked its ``build/`` to an
empty folder outside the checkout, and ``make signoff`` ran there with an
empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, pinned to
cores 0-7 (the partition on 8 threads, the top's stages up to the tree on 4
and from global route on 8).

It took 7,540 s (126 min) and exited with 2, because one step failed::

    ================================  =======  ========
    step                              verdict  time (s)
    ================================  =======  ========
    partition-final                   pass     420
    partition-abstract                pass     24
    partition-pins                    pass     3
    top-gds                           pass     3,431
    handoff-views                     pass     57
    partition-signoff                 pass     444
    top-signoff                       pass     1,303
    power-breakdown                   pass     2
    power-breakdown-bad               pass     0
    top-antenna-strict                FAIL     765
    top-antenna-strict-bad            pass     3
    partition-antenna-strict          pass     196
    partition-check                   pass     3
    top-check-floorplan               pass     5
    top-clock-report                  pass     32
    top-clock-report-bad              pass     7
    top-check-clock-buffers           pass     3
    top-check-clock-buffers-bad       pass     4
    partition-scan-sim                pass     13
    partition-scan-sim-bad            pass     21
    top-scan-sim                      pass     717
    reset-x                           pass     0
    reset-x-gates                     pass     17
    reset-x-gates-bad                 pass     17
    flat-timing                       pass     33
    handoff                           pass     11
    handoff-flat-check                pass     0
    handoff-bad                       pass     6
    handoff-sdc-bad                   pass     3
    ================================  =======  ========

``top-antenna-strict`` is the project's own stricter copy of the kit's antenna
deck on the top's GDS. It found 2 nets over 220, with ratios of 427.26 and
307.54 from Metal3 and 4 gates in the spine at (833.48, 836.18) and
(807.09, 843.74) um, beside the west partition column's pins::

    report build/antenna/top/antenna.lyrdb: 20 items, 4 gates on 2 nets at or over 200, 2 nets over 220
        x um       y um gates first layer     ratio     worst  verdict
      833.48     836.18     2      Metal3    427.26    427.26  FAIL
      807.09     843.74     2      Metal3    307.54    307.54  FAIL

The sign-off command's antenna check passes the same layout (0 nets), since
the kit's rule counts a diode that joins the net only above the gate's layer.
The miss was listed in ``signoff/pending`` until release 1.1's layout
repaired it; the candidate's layout, not the deck, was at fault, since 1.0's
layout passed the same deck. The partition's GDS passes the deck (0 nets at or over
200). Every other step passed, the sign-off runs' ``--record`` left
``runs/signoff.csv`` unchanged, and the flat summary equals the committed one.

The routed DEFs of both levels and the partition's timing views are identical
to those of the working build that the records describe, and every stage's
slack line repeated.

Release runs of d508b6e
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` at each level on the clean checkout's build, each
into its own folder:

- ``SIGNOFF PASS beam_partition: 31 passed`` (rebuilt views 7 of 7, record
  17 of 17).
- ``SIGNOFF PASS beam_engine: 32 passed`` (rebuilt views 2 of 2, record 18 of
  18), power 90.863 mW, setup +0.246 ns, hold +0.066 ns.

Both DRC checks note that the kit's extra rules are not run for a release of
over 10,000 cells. The ``--release`` bars judge the sign-off command's checks
only, so they do not see the strict deck's miss above.
