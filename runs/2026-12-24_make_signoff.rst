make signoff from a clean checkout
==================================

The repository was cloned at commit ``3429b3a`` into a
new folder, with the locked limits beside it as the sign-off command expects,
and ``make signoff`` ran there with an empty HOME
and an empty ``build/`` folder. The run rebuilt both levels from the RTL to
GDS, ran the sign-off command on each and then the project's own checks. It
took 5,580 s (93 min) and exited with 2, because one step failed. The run
was pinned to 8 cores, and the top's stages pin themselves to theirs (4
threads outside routing, 8 in it), while other work shared the machine.

=========================  =======  ========  ======================================
step                       verdict  time (s)  result
=========================  =======  ========  ======================================
``partition-final``        pass     589       routed partition, GDS
``partition-abstract``     pass     24        LEF and one Liberty view a corner
``partition-pins``         pass     4         pin map
``partition-signoff``      pass     405       ``SIGNOFF PASS beam_partition``
``top-gds``                pass     2,385     routed top, GDS with the partitions
``top-signoff``            pass     1,376     ``SIGNOFF OPEN beam_engine``
``partition-check``        pass     3         floorplan check
``top-check-floorplan``    pass     6         floorplan check
``partition-scan-sim``     pass     12        4 chains, 0 wrong bits
``partition-scan-sim-bad`` pass     16        cut and swapped chain both fail
``top-scan-sim``           pass     673       4 chains, 0 wrong bits
``reset-x``                pass     1         RTL, 918 cycles
``reset-x-gates``          pass     22        routed netlists, 918 cycles
``reset-x-gates-bad``      pass     25        cut partition reset fails
``flat-timing``            FAIL     39        top setup -0.377 ns, boundary misses
=========================  =======  ========  ======================================

The top's sign-off run is ``OPEN`` rather than ``FAIL`` because every failing
check now has its row in ``signoff/pending`` (antenna, slack, electrical,
clocks). ``flat-timing`` fails on the design's own misses, which stand in the
pending list as the before of the rebudget
(``2026-12-24_flat_timing_routed``).

The run repeats the working build exactly. The partition's and the top's
stage reports give the same figures, ``runs/signoff.csv`` as written by the
clean run is identical to the committed one, and the top's sign-off slack is
-0.37654 ns in both. The two top GDS files have different checksums, and were
not compared shape by shape.

An earlier clean run at ``b9af1aa`` took 5,123 s (85 min). It built the top
with the ECO stage that lost the router's min-area patches, and its top
sign-off failed DRC; it is superseded by this one.
