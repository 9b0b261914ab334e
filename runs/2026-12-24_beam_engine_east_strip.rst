The east strip: sum buffer spread out, top routed
=================================================

The first routing run of the top stopped in detailed routing with over
100,000 violations, inherited from 11,882 global-route overflows in the east
strip. The placed picture showed why. The sum buffer's 3,072 registers were
packed ten to a row at a 20.16 um pitch against the strip's east edge, so
their own area filled 76% of a 200 um column, and clock tree synthesis and
hold repair then added about 2,400 cells there (64 gated trees of 48
registers, and 1,200 hold buffers). A count of the clock-tree database gave
18,314 cells east of the partitions.

Changes
-------

- The bit bands now span the whole strip. Each band of seven rows holds its
  64 registers 16 to a row at a 22.08 um pitch in every other row, which
  brings the registers' own share of the band down to 43%. Word w still
  takes the same column in every band, so its gated clock runs straight
  north.
- The top's scan segments chain the sum buffer word by word, up one word's
  48 flops and down the next. A serpentine by location had crossed between
  the 64 skewed gated trees at nearly every flop.
- Global routing gets 30 rounds in place of 3, which clears what is left.
- Repair on the global route runs twice, each round on a fresh route of the
  legalised netlist. The resizer had put 51 wire repeaters on the straight
  line between their pins, over the partitions, and legalisation moved them
  up to 725 um into the spine (``wire12053 moved 725.3 um to 1461.6 827.8``).
  After one round the next route read -0.985 ns at ``status_flags[6]``.
- Antenna repair runs at global route and after detailed routing (two rounds
  at most).
- An ECO stage on the routed database repairs setup and hold on extracted
  parasitics, legalises only new cells and reroutes their nets.

Results
-------

The figures come from the stages' own logs in ``build/beam_engine`` at
commit ``6fafd3d`` (flow estimate, functional constraints with the scan
enable free).

=====================================  ==============  ===============
figure                                 first run       this run
=====================================  ==============  ===============
cells east of the partitions (CTS)     18,314          17,139
hold buffers east of the partitions    1,200           173
wire HPWL after CTS, signal nets (m)   3.21            2.49
global-route overflow                  11,882          0
setup / hold after global route (ns)   +0.063/-0.129   -0.039/-0.088
detailed-route violations              116,416 (stop)  0
detailed-route run time (8 threads)    stopped         22 min
antenna nets after routing             217 (GR)        2
=====================================  ==============  ===============

Global route after the second repair round::

    Metal2          233555        108920           46.64%             0 /  0 /  0
    Metal3          454398        168617           37.11%             0 /  0 /  0
    Metal4          428617         86401           20.16%             0 /  0 /  0
    Metal5          586874         87184           14.86%             0 /  0 /  0
    TopMetal1          77743           142            0.18%             0 /  0 /  0

Detailed routing went from 21,955 violations after the first iteration to 0
after the seventh, and two rounds of antenna diodes left 2 nets over their
ratio::

    [INFO DRT-0199]   Number of violations = 21955.
    [INFO DRT-0199]   Number of violations = 4944.
    [INFO DRT-0199]   Number of violations = 0.
    detail_route: 0 router violations, 2 rounds of antenna repair

The ECO stage and the whole sign-off run of this layout are recorded in
``2026-12-24_beam_engine_signoff``.
