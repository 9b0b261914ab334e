Flat timing, first run on the placed top (estimate)
===================================================

The top is timed with the partition's Liberty view, which hides the paths
inside the four instances, and the partition signs off alone with one
constraint set: 4.0 ns input and output budgets and a 0.2 ns minimum input
budget, all counted from the mean register clock arrival. Flat timing reads
both levels' netlists and parasitics together and checks two things: setup and
hold across the boundary, and every instance's port arrivals against that one
set of budgets. This first run is an estimate, because the top is only placed.
All figures below come from it and are marked as such.

How it runs
-----------

``make flat-timing`` reads the sign-off folders of both levels
(``layout/final.v`` and ``parasitics/CORNER.spef``). Until the top has one,
``make flat-timing-estimate`` writes the top's netlist from its placed database
instead. ``flow/scripts/flat_timing.py`` copies the inputs into the run folder
with their SHA-256, then runs ``flow/scripts/flat_timing.tcl`` in ``sta``, one
session for each mode and corner, four at a time on one thread each:

- the kit's standard-cell Liberty and the views of the three SRAMs at the
  session's corner (the SRAMs' fast view is the ``m55C`` one, as in the flow)
- the top netlist and the partition netlist, linked with no black boxes
- the top's SPEF, then the partition's under ``-path`` for each instance,
  which joins each boundary net at the partition pin. Every loaded net must be
  annotated, and a warning while reading fails the run.
- the top's SDC for the mode, with its 5% derates, and clocks propagated

The budgets are not typed into the script. A short session reads the
partition alone with its own SDC and writes the constraints back with
``write_sdc``, and the driver parses those (an unknown command fails). Each
instance's mean register clock arrival is taken by the same rule as the port
budgets, midway between early and late, SRAMs left out. For each port:

- input: latest and earliest arrival at the partition's cells on the port net,
  less the mean, against 4.0 ns and 0.2 ns
- output: the time the output leaves the partition's driver (``leave`` in the
  port table), and the top's share of the path written as the output delay that
  it amounts to, against 4.0 ns and 0.0 ns

Each run writes a report, a port table and the worst paths, and the driver
checks every section before it writes the summary. Every line carries the
run's basis (``flat``, or ``ESTIMATE:placed-top,...``).

The estimate
------------

The placed top has no clock tree, and propagating its clock through the
unbuffered net gives partition latencies of 16 to 24 ns, which is no timing at
all. The estimate keeps the top's clock ideal and propagates each partition's
own tree from the cells on its clock port, with zero delay and 150 ps of slew
there. The top's registers get the partitions' mean register arrival as ideal
latency, which is where the balanced tree of the plan will put them::

    clock clk period 8.333 ns, ideal at the top with 1.228 ns latency, propagated inside each partition

The top's wires are either left out (``FLAT_TOP_WIRES=none``, no top
parasitics) or taken from the placement estimate with the platform's wire RC
(``placement``), the same estimate as the top's own placement timing::

    ESTIMATE:placed-top,no-top-parasitics annotation top_drivers_without_parasitics 29579 boundary_drivers_partly_annotated 224
    ESTIMATE:placed-top,top-parasitics-from-placement annotation loaded_nets_unannotated 0 floating_drivers 612

The inputs were the partition's sign-off folder at its 1004.16 x 691.74 um
outline, which passed with +0.703 ns setup and +0.066 ns hold, and the top
placed on that outline. Both were copied under ``build/flat`` first, and the
summaries list their SHA-256 (``beam_partition.v`` ``2f0a3092``, slow SPEF
``526aef7b``, ``3_4_detail_place.odb`` ``ed01eb31``). Earlier trial runs on
the 1171.20 x 593.46 um partition are superseded and not recorded.

Slack
-----

=====  ======  ===========================  ===========================
mode   corner  setup WNS / TNS (ns)         hold WNS / TNS (ns)
               no top wires / placement     no top wires / placement
=====  ======  ===========================  ===========================
func   slow    +0.716 / -0.809 (-286.6)     -0.494 (-26.0) / +0.181
func   fast    +3.165 / +1.980              -0.198 (-10.7) / +0.072
shift  slow    +3.135 / +2.020              -0.494 (-26.0) / +0.181
shift  fast    +4.142 / +3.511              -0.198 (-10.7) / +0.072
=====  ======  ===========================  ===========================

The setup misses with placement wires are scan paths, which the functional
mode times because the top leaves ``scan_enable`` free there. The enable has a
2.0 ns port budget, and its buffer tree reaches ``u_partition1`` 5.117 ns after
the mean and misses the partition's registers by 0.809 ns. The chain into
``u_partition0`` misses its first scan flop by 0.34 ns (below).

The hold misses without top wires are the write inputs of the top's 512x32
SRAMs on an ideal clock. The top has no hold repair yet, and the placement
wires alone clear them.

Boundary slack before the rebudget
----------------------------------

Functional ports (``bcast_*``, ``cfg_*``, ``sum_*``, ``rst_n``), worst port of
each instance, ESTIMATE on the placed top. Inputs and outputs are held to the
late budgets at the slow corner and to the early ones at the fast corner, where
they are worst. Shift mode gives the same figures for these ports.

============  =========  ============  ============  =============  =============
instance      top wires  in max, slow  in min, fast  out max, slow  out min, fast
============  =========  ============  ============  =============  =============
u_partition0  placement  +2.586        -0.023        +2.463         +0.561
u_partition1  placement  +2.585        -0.005        +2.428         +0.549
u_partition2  placement  +2.259        +0.326        +2.889         +0.213
u_partition3  placement  +2.256        +0.321        +2.824         +0.201
u_partition0  none       +3.502        -0.082        +3.397         +0.142
u_partition1  none       +3.502        -0.082        +3.405         +0.142
u_partition2  none       +3.478        -0.082        +3.624         +0.098
u_partition3  none       +3.478        -0.082        +3.624         +0.098
============  =========  ============  ============  =============  =============

The rebudget is made from the first routed flat run, whose figures then stand
as the before, with the after figures beside them.

With placement wires the pattern is the one the plan expects. The east pair's
inputs arrive latest (``bcast_sample[3]`` of ``u_partition2`` 1.741 ns after
the mean, 1.415 ns at ``u_partition1``), and the west pair's outputs leave the
top the least time (``sum_data[0]`` of ``u_partition1`` needs 1.572 ns of the
4.0 ns, ``sum_data[47]`` of ``u_partition2`` 1.111 ns). Without top wires the
four instances look almost alike, so that variant shows little about the
budgets.

The one functional miss is the minimum input budget of the west pair at the
fast corner. ``cfg_write`` comes from a register at the west edge and reaches
``u_partition0`` 0.177 ns after the mean (0.118 ns without top wires), less than
the 0.2 ns that the partition assumes for its hold checks.

Scan ports
----------

The scan ports miss mostly because of how their budgets are written:

- ``scan_in``: each chain enters a partition from a lockup latch, which
  launches on the falling edge. The set counts 4.0 ns from the rising edge, so
  in shift mode the data arrives 10.1 to 12.7 ns after the mean (slack -6.1 to
  -8.7 ns), while the paths behind these ports pass with 5.5 ns and more. A
  budget from the falling edge (``set_input_delay -clock_fall``) would describe
  them, and the script already reads one. In the functional mode only the
  chains into ``u_partition0`` are timed (the other partitions' ``scan_out``
  is held at 0). They arrive 4.3 to 6.8 ns after the mean, and with half a cycle
  from the latch, ``scan_in[3]`` misses its first flop by 0.34 ns at slow.
- ``scan_out`` of ``u_partition3`` drives the top's ``scan_out`` port directly,
  and the top allows it 5.0 ns outside the die in shift mode. That leaves the
  top's share at 5.06 to 5.83 ns against the partition's 4.0 ns (down to
  -1.829 ns at slow), so the two budgets cannot both hold.
- ``scan_enable`` in the functional mode, as above (-0.954 to -1.117 ns at the
  west pair). The partition's own functional set holds ``scan_enable`` at 0, so
  its sign-off never times these paths.

Seen failing
------------

Each bad input stops the run with exit 1 and no summary:

=================================  ==========================================================
bad input                          message
=================================  ==========================================================
fast SPEF missing                  ``missing input build/flat/bad/missing_spef/parasitics/``
                                   ``fast_1p32V_m40C.spef``
5% of the partition's nets cut     ``3643 loaded nets lack parasitics: unannotated``
from its slow SPEF                 ``u_partition0/clkbuf_0_clk/X, ...``
partition module renamed           ``Error: 1398 beam_partition is not a verilog module.``
=================================  ==========================================================

The report check, given a report with its ``SLACK`` line taken out, stops with
``section SLACK is missing``.

``make flat-timing`` fails as it should while the top has no sign-off folder
(``stage_hash.py: input build/beam_engine/signoff_full/layout/final.v is
missing``).

Run time
--------

A session takes 25 to 40 s. With four at a time a whole run took 30 to 35 s
without top wires and 33 to 45 s with them, netlist and SPEF writing included,
over four runs of each.

Not checked
-----------

- The sign-off path (``--top-signoff``) has run only on a stand-in folder made
  from the placed netlist and its placement SPEF, to see it link, read and
  report. With no top tree its figures mean nothing and are not recorded.
- In flat timing the top's SDC takes its port budgets' reference register from
  all registers, the partitions' and the SRAMs' included, and from clock
  arrivals before the SPEF is read. The SPEF is read once, after the SDC,
  because a block's SPEF read twice under ``-path`` counts its capacitance twice.
- The placement estimate uses one wire RC for both corners.
- Boundary nets without top wires carry only the partition's side of their
  parasitics.
