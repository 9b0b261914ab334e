Routed partition and its first whole sign-off
=============================================

The partition now goes from its placed database to GDS in the flow's own
stages, and its first whole sign-off run passes in both modes. The run was
made at TAPS = 5, the package's value by then, on the layout that
``make all`` builds from the committed scripts.

================  ========================  ========================================  ========
stage             database                  work                                      run time
================  ========================  ========================================  ========
``clock_tree``    ``4_1_cts.odb``           tree, SRAM clock chain taken out, SDC     19 s
                                            read again, setup and hold repair
``global_route``  ``5_1_global_route.odb``  input diodes, global route, repair,       17 s
                                            antenna repair
``detail_route``  ``5_2_route.odb``         detailed route on 8 threads, one antenna  6 min
                                            round
``fill``          ``5_3_fill.odb``          fillers without decap                     5 s
``final``         ``6_final.odb``           DEF, netlist, SPEF, merged GDS            15 s
================  ========================  ========================================  ========

From the synthesised netlist to the abstract, ``make all`` takes about 8.5
minutes on 8 threads, and the sign-off run 8 minutes, most of it in DRC.

Clock tree
----------

The tree has clusters of at most 8 sinks and a trunk buffer every 100 um,
because Liberty's fanout limit of 8 binds the clock nets too. The tree
builder balanced the SRAMs' clock pins to the registers with a chain of ten
delay buffers, which put them 150 ps after the registers' mean. Their inputs
need up to 0.9 ns of hold at the slow corner, and hold repair put 208
buffers in after the tree. The stage now takes that chain out down to the
buffer that drives the pins. The SRAMs are clocked about 0.8 ns before the
registers (0.68 against 1.49 ns at slow). That leaves the SRAM write paths
3.98 ns of setup slack and gives the read paths 2.71 ns. Hold repair then
needed 78 buffers after the tree and one after global routing.

Sign-off findings
-----------------

The first run, still at TAPS = 4, failed on these items, with this cause and
fix:

- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``: the
  top's bench did not build, since the configuration did not name the top's
  512x32 SRAM. It is now a ``[[macro]]``.
- ``structure``: the four lockup latches, now allowed with their reason. The
  unread ``cfg_data[63:58]`` went away with five taps.
- ``equiv``, ``rtl``: scan is declared under ``[[inserted]]``, held off with
  ``scan_enable`` and ``test_mode`` at 0.
- ``electrical``: ``u_coefficient_table.u_memory.u_macro/A_DOUT[16] 71.76 fF
  (at most 64)``. Its register had been placed 240 um west, toward its loads.
  Global placement now holds every SRAM output register in the rows just
  outside the halo along the pin row, in pin order.

The second run, at TAPS = 5, failed on two items:

- ``electrical``: ``u_window_buffer.u_memory.u_macro/A_DIN[1] 0.6132 ns (at
  most 0.5952)``, a buffer driving 215 um of Metal5. Its capacitance was 24 fF
  in the flow's estimate and 60 fF extracted. A fit over all routed nets gave
  0.174 fF/um on Metal5 against the platform's 0.086 (the wires run between
  the Metal5 straps), while the other layers' figures lie at or above
  extraction. The flow now uses the fitted Metal5 figure times 1.12 and holds
  slew to 70% of each limit at global route. The worst SRAM pin now reads
  0.513 ns at sign-off (``A_WEN`` of the window buffer).
- ``gatesim``: an assertion of the top's distribution fired at 4 ns from
  random starts, before reset. The top's RTL now arms its assertions with the
  first reset, and the item passes.

The last run, with ``--record``::

    PASS  slack        30 of 30 items passed, 52 s
    PASS  electrical   19 of 19 items passed, 51 s
    PASS  clocks       10 of 10 items passed, 106 s
    PASS  lvs          11 of 11 items passed, 317 s
    PASS  drc          3 of 3 items passed, 480 s
    SIGNOFF PASS beam_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures
-------

Slack from sign-off, with extracted parasitics (the kit's rules, capacitance
times 1.12 at slow and 0.88 at fast) and 5% derates:

=========  ======  ==========  =========
mode       corner  setup (ns)  hold (ns)
=========  ======  ==========  =========
``func``   slow    +0.692      +0.291
``func``   typ     +2.269      +0.177
``func``   fast    +2.950      +0.093
``shift``  slow    +4.472      +0.291
``shift``  typ     +4.979      +0.177
``shift``  fast    +5.280      +0.093
=========  ======  ==========  =========

Setup TNS is 0 everywhere, and no slew, capacitance or fanout limit is broken.
Sign-off reads 0.26 ns of clock skew, 51 ps of clock slew at the typical
corner and a port skew of 65 ps.

=======================================  ===================  ===================
figure                                   first run, TAPS 4    signed off, TAPS 5
=======================================  ===================  ===================
setup slack, worst (ns)                  +0.560               +0.692
hold slack, worst (ns)                   +0.054               +0.093
hold buffers (tree, global route)        208, 49              78, 1
global route overflow                    0                    0
router violations, DRC markers           0, 0                 0, 0
cells (without fillers)                  19,119               19,840
cell area (um2)                          284,195              296,605
core (um)                                1135.68 x 574.56     1161.60 x 585.90
wire length (um)                         755,370              789,713
mean clock latency at slow (ns)          1.56                 1.49
power, workload (mW)                     not run              18.83 (clock 7.36)
static drop                              not run              0.09%
failed checks                            11                   none
=======================================  ===================  ===================

Global route used 57% of Metal2, 60% of Metal3, 12% of Metal4 and 20% of
Metal5 with adjustments of 0.65, 0.5, 0.15 and 0.15. The 116 input diodes
beside the pins, 19 antenna diodes at global route and 2 after detailed
routing leave ``check_antennas`` clean.

Not checked
-----------

- DRC ran without the density rules, and the SRAMs are black boxes to DRC and
  LVS.
- The timing views and the flow's own final report use the nominal SPEF.
  Sign-off scales it per corner, the views do not.
- Sign-off's ``rtl`` check rests 15 of 5,973 compare points (in the lane's
  interpolator) on 20,000 random cycles, and one control mutant survives
  (``slot_sample`` in ``rtl/beam_partition.sv``).

.. image:: beam_partition_routed.png
