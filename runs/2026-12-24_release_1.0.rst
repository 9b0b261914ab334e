Release 1.0, first candidate (a06005b)
======================================

*Later note:* ``a06005b`` was the first candidate for release 1.0. Its flat
timing failed, as below, so it was not kept as 1.0; release 1.0 is
``cdd5987`` (run ``2026-12-25_release_1.0``).

The candidate was commit ``a06005b`` (the layout of ``0effb02`` and the
records that signed it off).

Clean checkout
--------------

The repository was cloned at ``a06005b`` into a
new folder, with the locked limits beside it as the sign-off command expects,
linked its ``build/`` to an empty folder outside the checkout, and ``make signoff`` ran there with an empty HOME and only
PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, pinned to cores 0-7 (the top's
stages on 4 threads outside routing and 8 in it). It took 7,042 s (117 min)
and exited with 2, because two steps failed::

    ================================  =======  ========
    step                              verdict  time (s)
    ================================  =======  ========
    ``partition-final``               pass          402
    ``partition-abstract``            pass           19
    ``partition-pins``                pass            3
    ``top-gds``                       pass         2808
    ``handoff-views``                 pass           69
    ``partition-signoff``             pass          433
    ``top-signoff``                   pass         1368
    ``top-antenna-strict``            pass          844
    ``top-antenna-strict-bad``        pass            3
    ``partition-antenna-strict``      pass          243
    ``partition-check``               pass            4
    ``top-check-floorplan``           pass            6
    ``top-clock-report``              pass           29
    ``top-clock-report-bad``          pass            9
    ``top-check-clock-buffers``       pass            3
    ``top-check-clock-buffers-bad``   pass            5
    ``partition-scan-sim``            pass           11
    ``partition-scan-sim-bad``        pass           20
    ``top-scan-sim``                  pass          667
    ``reset-x``                       pass            0
    ``reset-x-gates``                 pass           19
    ``reset-x-gates-bad``             pass           20
    ``flat-timing``                   FAIL           36
    ``handoff``                       pass           11
    ``handoff-flat-check``            FAIL            1
    ``handoff-bad``                   pass            5
    ``handoff-sdc-bad``               pass            4
    ================================  =======  ========

- Every stage repeated the working build's figures exactly (clock tree
  -0.018 ns after repair, global route -0.071 ns after round 2, ECO +0.004 ns
  before repair), both whole sign-off runs passed, and their ``--record``
  left ``runs/signoff.csv`` of the checkout unchanged.
- ``flat-timing`` fails on the five partition ports outside their budgets at
  this commit (worst ``u_partition0/sum_valid``, 0.392 ns), as recorded in
  ``2026-12-24_beam_engine_closure_route``.
- ``handoff-flat-check`` fails because this commit has no committed flat
  summary view to compare with (``views/beam_engine_flat_timing.txt`` was
  added after it, for the budget-held layout).

Release runs
------------

In the same checkout, after ``make signoff``, each level was run with
``signoff run ... --release`` into a folder of its own, so that the whole runs
that the levels check reads stayed in place:

- ``signoff run signoff/beam_partition.toml --release``:
  ``SIGNOFF PASS beam_partition: 31 passed``, the record compared (17 items).
- ``signoff run signoff/beam_engine.toml -j 4 --release``:
  ``SIGNOFF PASS beam_engine: 32 passed``, the record compared (18 items).

Figures: top setup +0.107 ns at slow, hold +0.084 ns at fast; partition
setup +0.133 ns, hold +0.017 ns; the rest as in the README's table and the
release notes.

Open at this release
--------------------

- Flat timing: five partition ports outside the single constraint set's
  budgets (closed after the release on the layout of ``3de8995``, record
  ``2026-12-24_beam_engine_budgets``, not yet rebuilt from a clean
  checkout).
- The 'tool:' antenna row and the two port-less mutants, as listed in the
  pending list.
