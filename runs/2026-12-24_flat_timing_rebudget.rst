Flat timing after the rebudget
==============================

``make flat-timing`` read the partition's whole sign-off run on the
rebudgeted constraint set (``2026-12-24_beam_partition_rebudget``, commit
``b1795b5``) and the top's last whole sign-off run (commit ``663eb1b``,
``2026-12-24_beam_engine_signoff``). The top was therefore not laid out again
on the new partition views: its netlist and SPEF are those of the first
layout, and the partition's are the new ones, which have the same pins and
outline. Each instance's port arrivals were judged against the new single
constraint set, one ``sta`` session per mode and corner (38 s).

The verdict is ``FAIL`` on the top's own setup paths only (-0.377 ns at slow
in func, the same worst path as the top's sign-off). Every port of every
instance now lies inside the partition's budgets, in both modes and at both
corners. Hold across the boundary keeps 5 ps at fast.

=====  ======  =========================  ========================
mode   corner  setup WNS / TNS (ns)       hold WNS / TNS (ns)
=====  ======  =========================  ========================
func   slow    -0.377 / -3.721            +0.035 / 0.000
func   fast    +2.929 / 0.000             +0.005 / 0.000
shift  slow    +2.541 / 0.000             +0.035 / 0.000
shift  fast    +3.857 / 0.000             +0.005 / 0.000
=====  ======  =========================  ========================

Boundary slack, before and after
--------------------------------

Worst port of each instance against the partition's constraint set of the
time (before: 4.0 ns late budgets and a 0.2 ns input minimum from the rising
edge; after: the budgets in ``2026-12-24_beam_partition_rebudget``), in ns,
negative outside the budget. Before is the run
``2026-12-24_flat_timing_routed``, after is this one.

=====  ======  ============  ===============  ===============  ===============  ===============
mode   corner  instance      in max           in min           out max          out min
=====  ======  ============  ===============  ===============  ===============  ===============
func   slow    u_partition0  -1.245 / +0.602  +0.145 / +0.322  +2.216 / +1.187  +0.193 / +0.336
func   slow    u_partition1  -0.178 / +0.736  +0.020 / +0.192  +1.688 / +0.639  +0.352 / +0.525
func   slow    u_partition2  +0.538 / +0.716  +0.411 / +0.598  +2.081 / +1.012  +0.207 / +0.373
func   slow    u_partition3  +0.459 / +0.550  +0.501 / +0.688  +2.030 / +0.985  +0.167 / +0.321
func   fast    u_partition0  -0.610 / +2.161  -0.081 / +0.091  +3.335 / +2.298  +0.042 / +0.176
func   fast    u_partition1  +1.232 / +2.245  -0.164 / +0.008  +3.134 / +2.099  +0.147 / +0.290
func   fast    u_partition2  +1.411 / +2.140  +0.020 / +0.202  +3.096 / +2.060  +0.112 / +0.267
func   fast    u_partition3  +1.387 / +2.105  +0.052 / +0.236  +3.014 / +1.965  +0.128 / +0.262
shift  slow    u_partition0  -7.078 / +0.602  +0.145 / +0.322  +2.216 / +1.187  +0.193 / +0.335
shift  slow    u_partition1  -7.750 / +0.736  +0.020 / +0.192  +1.688 / +0.639  +0.352 / +0.525
shift  slow    u_partition2  -8.434 / +0.559  +0.411 / +0.598  +2.081 / +1.012  +0.207 / +0.373
shift  slow    u_partition3  -7.903 / +0.550  +0.501 / +0.688  -1.267 / +0.755  +0.167 / +0.321
shift  fast    u_partition0  -6.444 / +2.161  -0.081 / +0.091  +3.335 / +2.298  +0.042 / +0.096
shift  fast    u_partition1  -6.633 / +2.245  -0.164 / +0.008  +3.134 / +2.099  +0.147 / +0.290
shift  fast    u_partition2  -6.880 / +2.123  +0.020 / +0.202  +3.096 / +2.060  +0.112 / +0.228
shift  fast    u_partition3  -6.722 / +2.104  +0.052 / +0.236  -1.208 / +0.799  +0.128 / +0.262
=====  ======  ============  ===============  ===============  ===============  ===============

- ``scan_in`` is now budgeted from the falling edge of the lockup latches that
  launch it, which turns -1.245 ns (func) and down to -8.434 ns (shift) into
  +0.55 ns or more.
- ``scan_enable`` is held at 0 in the functional mode at both levels, so it is
  no longer judged there.
- The west pair's earliest inputs now fall inside the lower minimum: the
  least margin is ``cfg_write`` at ``u_partition1`` at fast, 8 ps.
- ``scan_out`` of ``u_partition3`` carries the top's own 5.0 ns port budget;
  the partition's 6.0 ns budget covers it with 0.755 ns to spare.
- The outputs' late margins fell, because the output budget went from 4.0 to
  3.0 ns to match what the top uses; the least is +0.639 ns.

What was not run: flat timing on a top laid out on the new partition views
(the top's closure run stopped at global route, see
``2026-12-24_beam_engine_closure_flow``).

After, on the re-laid top
-------------------------

The top laid out again on the rebudgeted partition views with the flow held
to the budgets (commit ``17c9b09``, record ``2026-12-24_beam_engine_budgets``),
timed flat from the sign-off extraction of both levels. Every port of every
instance lies inside the single constraint set's budgets; setup +0.086 ns at
slow and hold +0.018 ns at fast in ``func``. Boundary slack per instance (ns,
worst port, negative outside the budget)::

    | mode  | corner          | instance     | mean clock | in max              | in min                  | out max             | out min             |
    | func  | slow_1p08V_125C | u_partition0 | 4.036      | +0.847 cfg_data[59] | +0.155 scan_in[0]       | +0.251 sum_beam[1]  | +0.357 sum_data[40] |
    | func  | slow_1p08V_125C | u_partition1 | 4.035      | +0.849 cfg_data[59] | +0.372 bcast_sample[21] | +0.320 sum_beam[2]  | +0.374 sum_data[26] |
    | func  | slow_1p08V_125C | u_partition2 | 3.943      | +0.125 cfg_data[47] | +0.821 bcast_sample[21] | +0.652 sum_data[2]  | +0.734 sum_data[1]  |
    | func  | slow_1p08V_125C | u_partition3 | 3.954      | +0.037 cfg_write    | +0.812 bcast_sample[21] | +0.494 sum_data[30] | +0.826 sum_data[0]  |
    | func  | fast_1p32V_m40C | u_partition0 | 1.704      | +2.044 cfg_data[59] | +0.023 scan_in[0]       | +1.855 sum_beam[1]  | +0.204 sum_data[8]  |
    | func  | fast_1p32V_m40C | u_partition1 | 1.703      | +2.045 cfg_data[59] | +0.132 cfg_data[23]     | +1.936 sum_beam[0]  | +0.205 sum_data[26] |
    | func  | fast_1p32V_m40C | u_partition2 | 1.695      | +1.753 cfg_data[47] | +0.299 cfg_data[23]     | +1.836 sum_data[2]  | +0.417 sum_data[1]  |
    | func  | fast_1p32V_m40C | u_partition3 | 1.705      | +1.613 cfg_write    | +0.286 cfg_data[23]     | +1.719 sum_data[30] | +0.453 sum_beam[1]  |
    | shift | slow_1p08V_125C | u_partition0 | 4.036      | +0.847 cfg_data[59] | +0.155 scan_in[0]       | +0.251 sum_beam[1]  | +0.357 sum_data[40] |
    | shift | slow_1p08V_125C | u_partition1 | 4.035      | +0.849 cfg_data[59] | +0.372 bcast_sample[21] | +0.320 sum_beam[2]  | +0.374 sum_data[26] |
    | shift | slow_1p08V_125C | u_partition2 | 3.943      | +0.125 cfg_data[47] | +0.821 bcast_sample[21] | +0.652 sum_data[2]  | +0.571 scan_out[2]  |
    | shift | slow_1p08V_125C | u_partition3 | 3.954      | +0.037 cfg_write    | +0.609 scan_in[3]       | +0.267 scan_out[2]  | +0.826 sum_data[0]  |
    | shift | fast_1p32V_m40C | u_partition0 | 1.704      | +2.044 cfg_data[59] | +0.023 scan_in[0]       | +1.855 sum_beam[1]  | +0.204 sum_data[8]  |
    | shift | fast_1p32V_m40C | u_partition1 | 1.703      | +2.045 cfg_data[59] | +0.132 cfg_data[23]     | +1.936 sum_beam[0]  | +0.205 sum_data[26] |
    | shift | fast_1p32V_m40C | u_partition2 | 1.695      | +1.753 cfg_data[47] | +0.299 cfg_data[23]     | +1.836 sum_data[2]  | +0.215 scan_out[2]  |
    | shift | fast_1p32V_m40C | u_partition3 | 1.705      | +1.613 cfg_write    | +0.243 scan_in[3]       | +0.674 scan_out[2]  | +0.409 scan_out[1]  |
