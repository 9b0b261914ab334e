Partition timing views at each corner's wire capacitance
========================================================

Sign-off times both levels at the slow corner with the extracted wire
capacitance times 1.12 and at the fast corner times 0.88. The partition's
timing views were written from the one nominal SPEF at every corner, and so
was the reference register of the hand-off SDC views. The slow view therefore
gave the partition's clock insertion and its outputs' clock-to-output with
12% less wire than sign-off's slow corner, and the fast view with 12% more
than its fast corner. The top's sign-off, its clock report and the hand-off
all read those views. Flat timing alone read the per-corner SPEFs.

Fix
---

``flow/scripts/corner_spef.tcl`` holds the two scales and writes a scaled
copy of a nominal SPEF for one corner. The view writer, the hand-off clock
reference, the partition's final stage and its timing reports read it, and
the top's flow sources the same file, so there is one definition. The copies
equal sign-off's own: ``build/beam_partition/signoff_full/parasitics/*.spef``
differ from the nominal SPEF in the ``*C_UNIT`` line alone (1.12, 0.88 and
1 PF). The partition's layout is unchanged, and so are its LEF and its
typical view.

The top's placement, tree balance and budgets read the partition views, so a
rebuild with the new views would be a new top layout, and ECO 2's plan names
nets and spares of the release 1.3 layout. The release top therefore keeps
the views it was built against as flow input
(``flow/beam_engine/partition_views``, release 1.3's), and sign-off, the clock
report, the boundary report and the hand-off read the new ones. The routed
DEFs of the partition, the top and the ECO from ``42f2a0c`` are byte for byte
those of a rebuild of ``221cd14`` (release 1.4) on the same machine.

A new top layout with the head override synthesised and the new views was
started first and stopped at global route: its leaf balance added 849 delay
cells (115 in release 1.3) after the coarse-delay read registers came 0.24 ns
later on the tree, and the scan enable net to two partitions detoured, so
setup at slow went from +0.169 ns before repair to -1.874 ns (TNS -2,711 ns)
after the second round. It was not pursued, since no check fails on the
release layout with the new views.

Before and after
----------------

Views: ``max_clock_tree_path`` and ``min_clock_tree_path`` of the clock pin,
rise / fall. Top: ``make top-boundary-timing`` on the release top (ECO 2's
routed database and SPEF) with each set of views, and the two sign-off runs.
Flat: ``make flat-timing``, which reads the per-corner SPEFs and the
partition's constraint set and no view.

====================================================  ===================  ===================
figure                                                nominal SPEF views   corner views
====================================================  ===================  ===================
slow view insertion, max (ns)                         1.267 / 1.242        1.302 / 1.272
slow view insertion, min (ns)                         0.644 / 0.618        0.669 / 0.640
fast view insertion, max (ns)                         0.568 / 0.559        0.556 / 0.545
fast view insertion, min (ns)                         0.290 / 0.279        0.279 / 0.269
typical view                                          unchanged            unchanged
partition SDC reference register, slow / fast (ns)    1.365 / 0.579        1.407 / 0.574
  (``u_coefficient_table.entry[34]`` before,
  ``u_window_buffer.read_sample[17]`` after)
engine SDC reference register, slow / fast (ns)       2.636 / 1.138        2.717 / 1.127
  (``u_chain_adder.chain_out_data[45]``, both)
top func setup at slow, out of the partitions (ns)    +0.813               +0.732
top func hold at fast, out of the partitions (ns)     +0.288               +0.261
top func setup at slow, into the partitions (ns)      +1.572               +1.510
top func hold at fast, into the partitions (ns)       +0.363               +0.370
top shift setup at slow, out of / into (ns)           +2.647 / +7.406      +2.566 / +7.343
top shift hold at fast, out of / into (ns)            +0.288 / +0.363      +0.261 / +0.370
engine sign-off setup / hold, ECO 2 layout (ns)       +0.813 / +0.064      +0.732 / +0.064
partition registers against the top's mean, slow      -0.003 to +0.030     +0.032 to +0.065
partition registers against the top's mean, fast      +0.028 to +0.062     +0.016 to +0.050
flat timing, least port margin (ns)                   +0.157               +0.157
====================================================  ===================  ===================

The worst setup out of the partitions is ``scan_out[1]``, from the last
lockup latch of ``u_partition3`` to the port, and it is also the engine's
worst setup path. The worst hold out of them ends at
``u_chain_adder.spine_data[67]``, the worst hold into them at
``u_partition1/cfg_data[2]``. The engine's overall hold (+0.064 ns) lies
inside the top and does not move. The partition's own sign-off does not
read its views and passed as before (setup +0.255 ns, hold +0.042 ns). The
"before" partition registers row is the pin arrivals of the clock report
plus the old view's range.

Every check passes with the new views, so the layout needs no repair:

::

    SIGNOFF PASS beam_partition: 30 passed
    SIGNOFF PASS beam_engine: 31 passed; setup_slack_ns=0.73211 hold_slack_ns=0.064271
    SIGNOFF PASS beam_engine_eco2: 32 passed; goals 15 of 15; setup_slack_ns=0.73211
    flat verdict PASS

The partition's final-stage figures, from the SPEF read back, move from setup
+0.157 ns and hold +0.093 / +0.040 ns (nominal at both corners) to +0.136 ns
and +0.115 / +0.042 ns (scaled).

Not checked
-----------

- The partition's flow stages before routing estimate wires with the kit's
  nominal figures at both corners, where the top's flow scales them. Those
  estimates steer placement and repair only, and the routed figures above
  are scaled, but a new partition layout should scale them as the top does.
- The release top was balanced and budgeted with the old slow view. Its
  partitions' registers now read up to 0.065 ns after the top's mean at slow,
  inside every check, and a new top layout should take the new views.
