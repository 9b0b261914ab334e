Release 1.2: clean checkout of 87474f4
=======================================

Release 1.2 is commit ``87474f4``: release 1.1 with the delay clear made as
an ECO on its routed top (record ``2026-12-25_eco1``). A clean clone of that
commit, with ``build/`` linked to an empty folder, an empty ``HOME`` and the
environment reduced to ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, ran::

    make signoff TOP_CPUS=4-7 TOP_ROUTE_CPUS=0-7      # on cores 0 to 7

and, on cores 8 to 11 as each level's run finished, ``signoff run CONFIG
--release -j 4`` with an ``--out`` of its own.

Results
-------

- Every step of ``make signoff`` passed (table below), in 8,374 s (140 min), 42 steps.
- The rebuilt release 1.1 top's routed DEF is identical to release 1.1's
  (``786769d``), and the ECO's routed DEF to the working build's.
- The three whole runs inside ``make signoff`` use ``--record``, and
  ``runs/signoff.csv`` was left unchanged.
- ``--release``: SIGNOFF PASS ``beam_partition`` (31 passed, rebuilt 7/7,
  record 17/17), SIGNOFF PASS ``beam_engine`` (32 passed, rebuilt 2/2, record
  18/18), SIGNOFF PASS ``beam_engine_eco1`` (33 passed, frozen 7/7, goals
  11/11, rebuilt 2/2, record 18/18). The DRC checks note that the kit's extra
  rules are not run for a release of over 10,000 cells.
- The ECO's step (``eco1-gds``: patched synthesis, change finding, patch,
  sizing, fill, final and GDS) took 512 s against 2,387 s for ``top-gds`` in
  the same run, under the goal of half (1,193 s, ``eco1-time-check``). Its
  stages took 418 s (patch), 31 s (sizing), 6 s (fill), 27 s (final) and 6 s
  (GDS).

Steps
-----

===========================  =======  =======
step                         verdict  seconds
===========================  =======  =======
partition-final              pass         320
partition-abstract           pass          17
partition-pins               pass           3
top-gds                      pass        2387
eco1-gds                     pass         512
handoff-views                pass          45
eco1-handoff-views           pass          37
partition-signoff            pass         343
top-signoff                  pass        1039
eco1-signoff                 pass        1066
eco1-time-check              pass           0
eco1-time-check-bad          pass           1
power-breakdown              pass           1
power-breakdown-bad          pass           1
top-antenna-strict           pass         597
top-antenna-strict-bad       pass           3
partition-antenna-strict     pass         165
partition-check              pass           3
top-check-floorplan          pass           5
top-clock-report             pass          23
top-clock-report-bad         pass           6
top-check-clock-buffers      pass           2
top-check-clock-buffers-bad  pass           3
partition-scan-sim           pass           8
partition-scan-sim-bad       pass          13
top-scan-sim                 pass         490
reset-x                      pass           0
reset-x-gates                pass          16
reset-x-gates-bad            pass          17
flat-timing                  pass          30
eco1-changes-bad             pass           8
eco1-antenna-strict          pass         593
eco1-scan-sim                pass         519
eco1-reset-x-gates           pass          28
eco1-flat-timing             pass          33
eco1-bench-frozen            pass          10
eco1-cases-check             pass           3
handoff                      pass          18
handoff-flat-check           pass           0
eco1-handoff-flat-check      pass           0
handoff-bad                  pass           5
handoff-sdc-bad              pass           4
===========================  =======  =======
