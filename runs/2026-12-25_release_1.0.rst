Release 1.0
===========

Release 1.0 is commit ``cdd5987``: the layout of the top re-laid with the
partition abstract's antenna values (record
``2026-12-25_partition_antenna_abstract``), with both levels signed off and
flat timing passing on the single partition constraint set. The first
candidate, ``a06005b``, is recorded in ``2026-12-24_release_1.0``.

Clean checkout
--------------

The repository was cloned at ``cdd5987`` into a
new folder, with the locked limits beside it as the sign-off command expects,
linked its ``build/`` to an empty folder outside the checkout, and ``make signoff`` ran there with an empty HOME and only
PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, pinned to cores 0-7 (the top's
stages on 4 threads outside routing and 8 in it). It took 6,211 s (104 min)
and exited with 0; every step passed::

    ===============================  =======  ========
    step                             verdict  time (s)
    ===============================  =======  ========
    ``partition-final``              pass          367
    ``partition-abstract``           pass           20
    ``partition-pins``               pass            4
    ``top-gds``                      pass        2,462
    ``handoff-views``                pass           54
    ``partition-signoff``            pass          369
    ``top-signoff``                  pass        1,157
    ``top-antenna-strict``           pass          674
    ``top-antenna-strict-bad``       pass            3
    ``partition-antenna-strict``     pass          166
    ``partition-check``              pass            4
    ``top-check-floorplan``          pass            4
    ``top-clock-report``             pass           26
    ``top-clock-report-bad``         pass            7
    ``top-check-clock-buffers``      pass            2
    ``top-check-clock-buffers-bad``  pass            4
    ``partition-scan-sim``           pass           11
    ``partition-scan-sim-bad``       pass           17
    ``top-scan-sim``                 pass          746
    ``reset-x``                      pass            1
    ``reset-x-gates``                pass           23
    ``reset-x-gates-bad``            pass           27
    ``flat-timing``                  pass           42
    ``handoff``                      pass           11
    ``handoff-flat-check``           pass            0
    ``handoff-bad``                  pass            6
    ``handoff-sdc-bad``              pass            4
    ===============================  =======  ========

- Every stage repeated the working build's figures: partition final stage
  setup +0.151 ns, top ECO -0.866 ns before repair, top final stage
  +0.076 ns setup and +0.063 ns hold at fast, 36,972 cells; the routed DEF of
  each level is identical to the working build's (the partition's byte for
  byte, the top's in every line but the header).
- Both whole sign-off runs gave SIGNOFF PASS (partition 30 passed, top 31
  passed), and their ``--record`` left ``runs/signoff.csv`` of the checkout
  unchanged: partition setup +0.133 ns, hold +0.017 ns, 18.8 mW; top setup
  +0.076 ns, hold +0.073 ns, 114.1 mW.
- ``flat-timing`` passed and ``handoff-flat-check`` found the flat summary
  equal to the committed view (func slow +0.076 ns, fast hold +0.018 ns,
  least port margin +0.023 ns).
- ``top-antenna-strict``: PASS, no net over 220 (218.95 and 202.84 stand).
  ``top-clock-report`` at slow: top registers 4.000 ns mean, 1.335 ns skew.

Release runs
------------

In the same checkout, after ``make signoff``, each level was run with
``signoff run ... --release`` into a folder of its own, so that the whole runs
that the levels check reads stayed in place (both at once, partition on
cores 0-6, top on cores 7-14):

- ``signoff run signoff/beam_partition.toml --release``:
  ``SIGNOFF PASS beam_partition: 31 passed``, the committed views equal to
  the rebuilt ones (7 items) and the record compared (17 items), 191 s.
- ``signoff run signoff/beam_engine.toml -j 4 --release``:
  ``SIGNOFF PASS beam_engine: 32 passed``, the committed views equal to the
  rebuilt ones (2 items) and the record compared (18 items), 648 s.

Both DRC checks note that the kit's extra rules were not run, as the command
leaves them out of a release over 10,000 cells. Figures: top setup
+0.076 ns at slow, hold +0.073 ns at fast; partition setup +0.133 ns, hold
+0.017 ns; the rest as in the README's table and the release notes.

Open at this release
--------------------

- The two port-less mutants, as listed in the pending list.
- Not run: the kit's density rules on a filled GDS (before fill, see
  ``2026-12-25_density_before_fill``), current density on the supply grid, IR
  drop at the slow corner, scan capture and pattern generation.
