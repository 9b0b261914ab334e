Top closure flow, stopped at global route
=========================================

The top was laid out again from synthesis on the rebudgeted partition views
with the closure flow of commit ``b1795b5`` (``make top-gds``, 4 threads,
cores 0-3). The run was stopped in the global route stage, because its setup
did not converge there and its antenna repair was still on its first
iteration after 50 minutes. No database after the clock tree was kept, and
nothing of this run was signed off.

Changes against the first layout
--------------------------------

- Every stage times the slow corner with sign-off's maximum wire capacitance
  (nominal x1.12) and the fast one with the minimum (x0.88); the ECO and final
  stages read their SPEF once per corner, scaled the same way.
- Global placement is timing-driven. In the first layout an inverter shared by
  the west and east strips sat in the east strip, so a config decoder to write
  queue path crossed the die twice through eight repeaters.
- Data buffers are sized for their load after each ``repair_design`` before the
  tree (3,848 sized up), and nets get a repeater every 800 um.
- The clock has a trunk of buf_16 cells at most 250 um apart along the spine,
  taps for the west strip, each partition column and the east strip, leaf trees
  built per strip, delay cells ahead of the clock gates and the taps, and a check
  that fails the stage when a tree cell lies more than 400 um from its sinks.
- Diodes are placed before global routing next to gates that are far from
  their drivers (1,290 gates, 1,061 diodes placed).
- The ECO stage repairs setup by sizing and pin swaps only.

Stage figures
-------------

===============================  ====================  ======================
stage                            setup slow (ns)       hold fast (ns)
===============================  ====================  ======================
placed (ideal clock)             +0.327                -0.222
clock tree, before repair        -7.108                -0.594
clock tree, after repair         -0.319 (TNS -0.825)   +0.099
global route, before repair      -4.043 (TNS -13.90)   -0.002
global route, repair round 1     -1.997 (TNS -4.535)   +0.094
global route, repair round 2     -1.772 (TNS -34.32)   +0.096
===============================  ====================  ======================

Global route overflow grew from 13 to 49 and then 90 over the two repair
rounds, and ``EST-0026`` (missing route) appeared on some nets of the config
decoder and write queue.

Clock tree
----------

The groups' mean register arrival at slow before and after the tap delays::

    clock_tree: west            1.932 ns  ->  4.159 ns
    clock_tree: east            3.301 ns  ->  4.152 ns
    clock_tree: spine           2.846 ns  ->  4.215 ns
    clock_tree: partition_west  2.172 ns  ->  4.175 ns
    clock_tree: partition_east  2.817 ns  ->  4.201 ns
    clock_tree: 174 delay cells ahead of the taps, 79 ahead of the clock gates
    check_clock_buffers: PASS, 2798 tree cells within 400.0 um of their sinks
      median 31.5 um, p99 160.9 um, max 300.0 um

The groups are within 63 ps of each other, and no tree cell is over a
partition or farther than 300 um from its sinks (the first layout had
``clkbuf_6_61_0_clk_regs`` 1,246 um from its sinks). The insertion delay is
4.16 ns, against 3.74 ns for the stock tree, because the east strip's gated
trees set the latest arrival and every other group is delayed to it.

Why setup did not converge
--------------------------

A timing session on the clock tree database with a fresh global route and
no repair showed the worst paths as clock gating checks on the write queue's
entry gates::

    u_config_decoder.link_word[24]/CLK              4.583 ns
    u_write_queue.g_entry[1].u_gate.u_cell/GATE    11.910 ns
    u_write_queue.g_entry[1].u_gate.u_cell/CLK     11.498 ns
    slack                                          -0.881 ns

Each gate drives a tree of 73 registers that takes about 1.0 ns at slow, so
the gate is clocked 1.4 ns before the register that launches its enable, and
the enable's 15 levels of logic have 6.9 ns. The other misses end at the
distribution's ``arrival_first`` and ``arrival_second`` registers (down to
-0.39 ns). Repair at global route then lost part of its gain again when
legalisation moved up to 60 cells by more than 50 um (repeaters placed over
the partitions, moved up to 710 um into the spine).

Placement
---------

.. image:: beam_engine_closure_placed.png

The placed picture (``make top-image``) shows the west strip's logic packed
into one dense block of about 500 x 700 um in the middle of the strip, with
wide empty rows between it and the two coarse-delay SRAMs. The clock gates'
trees, the tap delay cells, the diodes and the repair buffers all land in that
block, which is where the overflow grew and where legalisation moved cells.

Next steps
----------

- Room near the pins for the clock cells, diodes and repair buffers. A lower
  global target density alone is not it: a trial placement at 0.55 in place of
  0.70 (same inputs, a scratch build folder) read -1.096 ns (TNS -2.04 ns) at
  placement against +0.327 ns, since the west strip's paths grew longer.

- Place each write queue entry's 73 registers around its clock gate, or split
  the gate, so that the gated tree is shallow.
- Keep repair buffers off the partitions before legalisation.
- Bound the antenna repair at global route (fewer iterations), since each
  iteration reroutes with overflow left.
