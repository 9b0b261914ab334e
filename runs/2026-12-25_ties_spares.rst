Shared ties and spare groups
============================

Release 1.2 gave every tied pin a tie cell of its own: 2,245 in each partition
(1,876 ``sg13g2_tiehi``, most of them on the ``RESET_B`` of registers without
reset, and 369 ``sg13g2_tielo``, most on SRAM test and mask pins) and 6,166 at
the top. They came from ``repair_tie_fanout`` with a separation of 2 or 10 um.
Neither level had spare cells. Release 1.3 replaces the per-load repair with
shared ties and adds spare groups, by the rules of the Floorplan and clocking
document, section Ties and spares.

Partition, step by step
-----------------------

Three layouts of the same netlist, read at global route, where every one had
no overflow. The middle one is a trial run of the release 1.3 partition flow
with the spare insertion left out, in a scratch checkout of ``51b0b22``.
Slack is the flow's estimate at slow (setup) and fast (hold) after the
global-route repair, power the flow's ``report_power`` at slow with its
default activity (for comparison only, not the workload figure).

=====================================  ===========  ===========  =============
figure, at global route                release 1.2  shared ties  ties + spares
=====================================  ===========  ===========  =============
placed cells                           19,838       17,721       18,133
tie cells                              2,245        126          154
spare cells (with their ties)          0            0            420
cell area (um2)                        284,142      268,849      274,003
Metal2 / Metal3 usage                  59.9 / 56.4  57.4 / 56.5  56.9 / 55.3
total usage, overflow                  29.32%, 0    28.66%, 0    28.83%, 0
setup before / after repair (ns)       -0.066 /     -0.045 /     -0.040 /
                                       +0.116       +0.144       +0.133
hold at fast after repair (ns)         +0.100       +0.095       +0.101
power estimate at slow (mW)            18.4         18.4         18.4
leakage at slow (uW)                   17.2         17.2         17.4
=====================================  ===========  ===========  =============

Shared ties free 15,300 um2 and 2,119 placement sites in the partition, and
their wire (about 9 um a load) shows up as less Metal2 demand than the
per-load ties' pin access took. The spare groups add 5,334 um2 (1.95% of the
standard-cell area) and cost nothing measurable in congestion or timing.

Fixes on the way
----------------

- The first runs placed each tie at its cluster's centre and let
  legalisation move it. Loads ended up to 104 um from a spare group's tie and
  79 um from a shared tie, with one spare group spread over 135 um. Spare
  groups and ties are now fixed on legal sites, the groups first, clear of
  macros, blockages and fixed cells, and the cells they land on are moved
  instead.
- With ties fixed within 45 um of their loads (a reach D of 50 um), the
  partition needed 175 shared ties, 56 of them for the SRAM pin rows, which
  stand 23 um beyond the halo from the nearest row. With the spares' 28 that
  was 1,473 um2 against the limit of 1,362 um2. SRAM pins are now tied along
  their pin row, orphans join ties with room, small ties are merged, and D is
  60 um.
- A flop moved 16 um after its tie was placed, in the legalisation after the
  global-route stage's antenna repair, and ended 61.1 um away. A reach repair
  now runs after that legalisation and moved one load onto another tie.
- The top's first insertion put its spares ahead of the repair, and 687
  repeaters in the spine and 20 port buffers ended over 150 um from a group.
  The top now inserts its groups after the repair, on the legalised
  placement, and leaves soft blockages free for them.

Final partition
---------------

``make partition-check-ties`` on the routed partition of ``51b0b22``:

::

   PASS  tie_area: 1117.7 um2 in 154 tie cells, limit 1362 um2
   PASS  tie_loads: at most 32 loads on a tie, limit 32, 0 over, 0 ties without a load
   PASS  tie_distance: at most 59.5 um from a tie to a load (tie_low_29 to u_window_buffer.u_memory.u_macro/A_BIST_BM[4]), limit 60 um, 0 loads of 0 ties over
   PASS  spare_groups: 28 complete groups, 0 incomplete
   PASS  spare_share: 1.95% (5334.3 of 274030.6 um2 of standard cells, fill and decap not counted), limits 1.5% to 3%
   PASS  spare_reach: 18138 cells, at most 127.6 um from a complete group's centre (u_lane.stage_beam\[16\]$_DFF_P_), limit 150 um, 0 beyond

=========================  ===========  ===========
partition sign-off         release 1.2  release 1.3
=========================  ===========  ===========
verdict                    PASS         PASS
setup at slow (ns)         +0.164       +0.255
hold at fast (ns)          +0.023       +0.042
power, workload (mW)       14.951       14.929
cell area (um2)            284,142      274,031
placed cells               19,838       18,138
=========================  ===========  ===========

The heaviest tie net (OpenSTA on the final SPEF, wire times 1.12) is
``tie_high_87_net``, 212.3 fF with 32 ``RESET_B`` loads.

Top
---

The top was run from its synthesis with the same scripts. Its lockup latches
keep their own four ties, since the clock tree stage moves them beside the
partitions' scan inputs. Release 1.2's top had 6,166 ties.

Three top runs decided the last steps:

- With the spares inserted after the repair, 46 cells (clock leaf buffers,
  routing repair repeaters and two diodes) still ended over 150 um from a
  group, up to 313 um, in the spine's east end and in the channels beside the
  west SRAMs. The global route stage now adds 6 groups for them.
- ``top-check-ties`` then found three tie nets over 225 fF (up to 230.3 fF,
  with 67 fF of wire on sparser rows). The ECO stage now splits every tie net
  over 215 fF at slow on the extracted database, which split 13 nets. Its
  first version put one new tie 68.5 um from a load, so the new tie now stands
  at the centre of its half's diamond and must reach it within 56 um.
- The ECO's diode placement pushed a partition aside (ODB-0359) once a gate
  stood beside ``u_partition0``. Macros and fixed cells now bound the stretch
  of a row that it pushes.

==================================  ===========  ===========
top, final layout                   release 1.2  release 1.3
==================================  ===========  ===========
placed cells                        36,325       30,491
tie cells (area, um2)               6,166        356 (2,584)
spare groups (cells)                0            91 (1,365)
cell area (um2)                     703,102      660,786
global route usage, overflow        24.58%, 57   21.42%, 0
setup at slow, func (ns)            +0.261       +0.813
hold at fast (ns)                   +0.065       +0.064
power, workload (mW)                90.955       88.738
==================================  ===========  ===========

``make top-check-ties`` on the final top of ``83eabc4``:

::

   PASS  tie_area: 2583.7 um2 in 356 tie cells, limit 4188 um2
   PASS  tie_distance: at most 59.5 um from a tie to a load (tie_low_15 to u_coarse_delay.g_buffer\[1\].u_buffer.u_macro/B_DIN[18]), limit 60 um, 0 loads of 0 ties over
   PASS  tie_capacitance: at most 214.7 fF on a tie net (tie_high_51_net, 154.6 fF of pins and 60.2 fF of wire), limit 225 fF, 0 over
   PASS  spare_share: 2.62% (17336.6 of 660786.3 um2 of standard cells, fill and decap not counted), limits 1.5% to 3%
   PASS  spare_reach: 30491 cells, at most 140.0 um from a complete group's centre (_17091_), limit 150 um, 0 beyond

The global route usage of release 1.2 is from its top's log after the second
repair round; its overflow was cleared in detailed routing.
