The top's first whole sign-off run
==================================

``signoff run signoff/beam_engine.toml`` ran in full, both modes and every
check, on the routed top of commit ``663eb1b`` (``make top-signoff``, 7 jobs,
20.6 min), with the partition's own whole run on the same RTL and GDS for the
levels check. The result is ``SIGNOFF FAIL``, with 25 checks passing::

    PASS  drc          3 of 3 items passed, 1227 s
    PASS  lvs          11 of 11 items passed, 494 s
    FAIL  slack        38 of 39 items passed, 117 s
            fail setup/func/slow_1p08V_125C: -0.37654 ns (at least 0), u_config_decoder.link_word[4]$_DFF_P_/Q to u_distribution.arrival_second[9]$_DFF_P_/D; 21 of 18962 endpoints miss, by 3.721 ns in all
    SIGNOFF FAIL beam_engine (not signed off): 25 passed; failed: routing, slack, clocks, electrical; open: antenna

``routing`` failed only because its pending row had nothing left to cover, and
that row is gone. The figures went to ``runs/signoff.csv`` with ``--record``.

Results
-------

=====================================  ===================  ====================
figure                                 first run (119089e)  this run (663eb1b)
=====================================  ===================  ====================
setup WNS / TNS, slow, func (ns)       -0.558 / -7.13       -0.377 / -3.72
hold WNS, fast (ns)                    -0.043               +0.044
DRC (KLayout deck, 862 rules)          30,493 markers       0
routing check                          9,937 violations     0
LVS                                    clean                clean
antenna nets over their ratio          2                    2
electrical (slew, capacitance pins)    4, 3                 4, 3
clock-pin slew at typical              449 ps               449 ps
equiv, rtl                             fail (scan inputs)   pass
static IR drop (VDD, VSS)              0.23%, 0.18%         0.23%, 0.18%
power, workload at typical             116.1 mW             116.1 mW
placed cells, cell area                34,975, 734,072 um2  34,980, 734,159 um2
=====================================  ===================  ====================

What the first run found
------------------------

- The ECO stage extracted parasitics in its own session before it saved the
  database. The extractor reorders the routed wires, and the saved database
  kept 158 of the router's 52,067 min-area patches. The DRC deck then counted
  25,612 Metal2, 3,872 Metal3 and 1,004 Metal4 area errors, all at via stacks,
  and the detailed router refused the reordered wires with diagonal segments
  (``DRT-1010``), so the repair never finished. The extraction now runs in a
  separate session that saves nothing. The repair then rerouted 16 nets to 0
  violations, and the patches survive (52,079 in the final DEF).
- ``equiv`` and ``rtl`` compared ``u_partition0``'s scan inputs, which the top's
  lockup latches drive in place of the ``scan_in`` ports. They are held at 0
  for the functional comparison, as the partition reads them only in shift.
- ``record`` asked for a recorded row, so ``make top-signoff`` records.

What is open
------------

- Setup at slow. The flow reads the same routed top at +0.061 ns with
  nominal wires, and sign-off times the slow corner with maximum RC, about
  12% more wire capacitance (679.9 pF of wire at slow, 607.0 pF at typical).
  The misses are long west-strip paths through chains of ``sg13g2_buf_1``
  fanout buffers, for example ``u_distribution.read_pointer[0]`` to
  ``store_head[3]``, where each ``buf_1`` drives 90 to 150 fF.
- Clock-pin slew. ``clkbuf_6_61_0_clk_regs`` stands in the spine at x 1950 um
  and drives four leaf buffers and ``u_distribution.slot_phase[0]`` at x 620 to
  710 um, 0.36 pF of wire. The tree builder placed it over a partition, and
  legalisation moved it there.
- Electrical. ``u_chain_adder.spine_data[161]`` is a partition output net to
  the east strip with a diode (slew 3.178 ns against 2.507 ns), and
  ``status_flags[3]`` drives 673 fF against 600 fF. Both were within the
  limits on the flow's nominal estimate.
- Antennas. ``u_coarse_delay.read_register[0][27]`` (Metal2, ratio 306.75) and
  ``net8919`` (Metal3, ratio 1049.86) stayed over 200 after two rounds of
  diodes in detailed routing.

Project checks on this layout
-----------------------------

========================  =====================================================
check                     result
========================  =====================================================
top scan shift            4 chains of 3,287 to 3,292 flops, 10,068 bits each,
                          0 wrong (routed top of ``119089e``, 9.4 min)
four-state reset, gates   pass, 918 cycles, ``status[0]`` 514 cycles after
                          reset; the broken-reset copy fails as it must
flat timing               see ``2026-12-24_flat_timing_routed``
========================  =====================================================

The scan and reset simulations ran on the routed top before the ECO repair,
whose 16 rerouted nets include hold buffers but no change to the chains. The
whole ``make signoff`` run repeats them on its own build.
