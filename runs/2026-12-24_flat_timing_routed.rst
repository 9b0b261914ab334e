Flat timing of the routed levels (before the rebudget)
======================================================

``make flat-timing`` read both sign-off folders: the partition's whole run on
the frozen RTL and the top's run of commit ``663eb1b``
(``2026-12-24_beam_engine_signoff``). Each level's final netlist and each
corner's SPEF were read in ``sta``, the partition's under ``-path`` for each
of the four instances, one session for each mode and corner, four at a time
(35 s in all). The verdict is ``FAIL``, on the top's own setup paths and on
the partition budgets below. The inputs' SHA-256 are in the summary
(``beam_engine.v`` ``71146bdd``, ``beam_partition.v`` ``2f0a3092``).

Slack
-----

=====  ======  =========================  ========================
mode   corner  setup WNS / TNS (ns)       hold WNS / TNS (ns)
=====  ======  =========================  ========================
func   slow    -0.377 / -3.721            +0.137 / 0.000
func   fast    +2.931 / 0.000             +0.041 / 0.000
shift  slow    +2.504 / 0.000             +0.137 / 0.000
shift  fast    +3.850 / 0.000             +0.041 / 0.000
=====  ======  =========================  ========================

The functional setup miss is the top's own (the same worst path and figure as
the top's sign-off), so no boundary path is worse flat than at either level.
Hold across the boundary holds with 41 ps at fast.

Boundary slack before the rebudget
----------------------------------

Worst port of each instance against the partition's one constraint set
(4.0 ns late budgets, 0.2 ns minimum input), negative outside the budget. The
mean register clock of each instance is in the second column.

==========  ======  ============  =================  ==================  ==============  ==============
mode        corner  instance      mean clock (ns)    in max              in min          out max / min
==========  ======  ============  =================  ==================  ==============  ==============
func        slow    u_partition0  3.684              -1.245 scan_in[2]   +0.145          +2.216 / +0.193
func        slow    u_partition1  3.813              -0.178 scan_enable  +0.020          +1.688 / +0.352
func        slow    u_partition2  3.674              +0.538              +0.411          +2.081 / +0.207
func        slow    u_partition3  3.583              +0.459              +0.501          +2.030 / +0.167
func        fast    u_partition0  1.639              -0.610 scan_in[2]   -0.081 cfg      +3.335 / +0.042
func        fast    u_partition1  1.721              +1.232              -0.164 cfg      +3.134 / +0.147
func        fast    u_partition2  1.704              +1.411              +0.020          +3.096 / +0.112
func        fast    u_partition3  1.671              +1.387              +0.052          +3.014 / +0.128
==========  ======  ============  =================  ==================  ==============  ==============

By port group at the fast corner, the west pair's earliest inputs fall inside
the 0.2 ns minimum: ``cfg_write`` by 0.081 and 0.164 ns, the broadcast bus by
0.036 and 0.139 ns and ``rst_n`` by 0.027 and 0.105 ns at ``u_partition0`` and
``u_partition1``. The east pair keeps 0.020 ns and more. All outputs meet both
budgets, the least margin being 0.042 ns (``sum_data[18]`` of
``u_partition0`` at fast).

The scan ports miss as the placed estimate showed: ``scan_in`` is launched by
the top's falling-edge lockup latches against a budget from the rising edge
(shift mode down to -8.4 ns), and ``scan_enable``, free in the functional
mode, reaches ``u_partition1`` 0.178 ns late.

These figures are the before of the single rebudget. Nothing was changed
between this run and the record.
