Release 1.5: clean checkouts of 42f2a0c and 07401fc
====================================================

Release 1.5 is release 1.4's layouts with the partition's timing views, and
the hand-off clock reference, timed at each corner's wire capacitance
(record ``2026-12-26_partition_views``). Each commit was cloned into an empty
folder and built with ``make signoff`` and an empty home directory, then
``signoff run --release`` was run for each configuration after its level's
sign-off step, with an ``--out`` of its own.

42f2a0c
-------

``make signoff`` on 8 cores (``TOP_CPUS=4-7``, ``TOP_ROUTE_CPUS=0-7``) ended
after 9,536 s (159 min) with 52 of 53 steps passed. It shared the machine
with the second checkout and with ``--release`` runs of the working build,
so its steps ran slower than release 1.4's (``top-gds`` 2,176 s against
1,787 s, ``eco2-signoff`` 1,207 s against 1,007 s). The one failure was
``top-boundary-timing``, which then ran ahead of ECO 2 and stopped in 1 s::

    [ERROR ORD-0007] build/beam_engine_eco2/results/6_final.odb does not exist.

Commit ``07401fc`` moves the step after ECO 2's sign-off and changes nothing
else. Run by hand in the same build once ECO 2 was built, the step passed
with the figures of the working build::

    boundary func out_of_partitions setup slow +0.732 ns scan_out[1]
    boundary func out_of_partitions hold fast +0.261 ns u_chain_adder.spine_data[67]$_DFF_P_/D
    boundary func into_partitions setup slow +1.510 ns u_partition2/scan_in[0]
    boundary func into_partitions hold fast +0.370 ns u_partition1/cfg_data[2]

The other steps give the release 1.4 figures, except where the views enter:
``top-signoff`` and ``eco2-signoff`` pass with setup +0.732 ns and hold
+0.064 ns, ``eco2-time`` reads 173 s against 2,176 s (8%), and the flat
runs and the hand-off summaries equal the committed ones.

The routed DEFs of the partition, the top and the ECO are byte for byte
those of the working build, which equal a rebuild of ``221cd14`` (release
1.4), and ``--record`` left ``runs/signoff.csv`` unchanged. ``signoff run
--release`` passed for ``beam_partition`` (30 passed) and for
``beam_engine_eco2`` (32 passed, rebuilt and record included). The engine's
was stopped to leave the cores to the second checkout.

07401fc
-------

``make signoff`` on 7 cores (``TOP_CPUS=11-14``, ``TOP_ROUTE_CPUS=8-14``),
started beside the first, had passed 40 of the 53 steps in 8,517 s when this
record was written, with none failed, ``top-boundary-timing`` among them
(47 s, after ``eco2-signoff``). The 13 steps left were ECO 2's strict
antenna deck, scan shift, gate-level reset, flat timing, bench and case
checks, stage time and the hand-off steps, which passed on ``42f2a0c`` with
the same inputs. The run was not finished before this record was committed,
so its verdict is not given here.

Its routed DEFs of the partition, the top and the ECO are byte for byte
those of the working build. ``signoff run --release`` passed for
``beam_partition`` (30 passed), ``beam_engine`` (31 passed) and
``beam_engine_eco2`` (32 passed), each with rebuilt and record.

The longest steps were::

    top-gds pass 2511 s
    eco2-signoff pass 1327 s
    top-signoff pass 1167 s

Not run
-------

``lock`` reads N/A in a clone outside the project's own folder, since the
lock is found beside it. It passed in the working build, with
``--release`` for ``beam_partition`` (31 passed) and ``beam_engine_eco2``
(33 passed). The kit's extra DRC rules are not run by ``--release`` at over
10,000 cells, as for every release. Density on a filled GDS, current
density, IR at slow, scan capture and pattern generation were not run.
