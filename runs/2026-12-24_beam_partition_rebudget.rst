Partition on the rebudgeted constraint set
==========================================

The single partition constraint set was rebudgeted from the routed flat run
(``2026-12-24_flat_timing_routed``), and the partition was laid out again from
synthesis on it (``make partition-final partition-abstract partition-pins``,
commit ``c7ea427``), then signed off with ``make partition-signoff`` at commit
``b1795b5``.

Budgets
-------

Each budget is the worst arrival over the four instances at its corner in
the flat run, with the margin the partition could pay for. The partition pays
for the early arrivals (it repairs hold against the lower minimums), so the
top needs no delay cells on its nets.

====================  ===================  ===================  ===============================
ports                 before (max / min)   after (max / min)    measured worst (flat, before)
====================  ===================  ===================  ===============================
``rst_n bcast cfg``   4.0 / 0.2 ns         3.0 / 0.0 ns         2.48 ns late, 0.04 ns early
``sum_*``             4.0 / 0.0 ns         3.0 / -0.1 ns        top takes 2.31 ns, 0.04 ns min
``scan_in``           4.0 / 0.2 ns rise    3.0 / 0.0 ns fall    2.43 / 0.15 ns after the fall
``scan_out``          4.0 / 0.0 ns         6.0 / 0.0 ns         5.27 ns (top budget 5.0 ns)
====================  ===================  ===================  ===============================

A first try with a minimum of -0.1 ns on the functional inputs took 196 hold
buffers into the corner where the partition's input pins lie, and global
routing stopped there with 44 overflows (``GRT-0116``). With 0.0 ns the
partition routed without overflow.

Result
------

``SIGNOFF PASS beam_partition``, 30 checks passed. The figures were recorded
in ``runs/signoff.csv``.

=================================  ==============  ==============
figure                             before          after
=================================  ==============  ==============
setup, func, slow (ns)             +0.703          +0.133
hold, func, fast (ns)              +0.066          +0.017
setup, shift, slow (ns)            n/a             +2.369
cell area (um2)                    294,613         295,791
IR drop (ideal pins)               0.09%           0.18%
power (mW)                         18.7            18.8
=================================  ==============  ==============

Setup is lower because ``scan_in`` is now timed from the falling edge in the
functional mode too, so its path to the first scan flop has 4.17 ns less.
Hold at fast is thin (17 ps); the flow's own extraction read +0.015 ns.
