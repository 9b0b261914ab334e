Engine: diodes at the gates that partitions drive, after repair
================================================================

The routed top of ``d508b6e`` passed the sign-off command's antenna check
(0 nets) but failed the project's strict deck (``make top-antenna-strict``),
which counts a diode only on the layers that join it to the gate::

    report build/antenna/top/antenna.lyrdb: 20 items, 4 gates on 2 nets at or over 200, 2 nets over 220
        x um       y um gates first layer     ratio     worst  verdict
      833.48     836.18     2      Metal3    427.26    427.26  FAIL
      807.09     843.74     2      Metal3    307.54    307.54  FAIL

Cause
-----

The two points lie in the inputs of two ``sg13g2_dlygate4sd3_1`` hold buffers
in the spine, ``hold20323`` on ``sum_data[92]`` and ``hold20444`` on
``sum_data[78]``, both outputs of ``u_partition1``. The routed database
(``6_final.odb``) was read in OpenROAD for the nets' pins:

- ``sum_data[92]``: driven by ``u_partition1/sum_data[44]``; its diodes
  ``partition_diode_329`` and ``gate_diode_1024`` stand at (691.68, 960.12)
  and (696.48, 967.68) um, beside the register that the net fed when the
  global-route stage placed them; ``hold20323`` stands at (832.80, 835.38) um,
  266 um from them.
- ``sum_data[78]``: one diode, ``partition_diode_314`` at (677.76, 899.64) um;
  ``hold20444`` at (806.40, 842.94) um is not in the routed database before
  the ECO, so it was inserted by the ECO's own hold repair.

The global-route stage puts a diode beside each gate that a partition output
drives, and its timing repair, and later the ECO's, then inserts hold
buffers on those nets far from the diodes. The partition's abstract states
its output's diffusion (0.7086 um2 on ``sum_data[44]``, a Metal2 pin), so
check_antennas counts the net as protected. The strict deck finds no
diffusion on the metal of Metal3 and below that reaches the buffer's gate:
between the gate and any diode or driver, the route (the top's, or the
partition's own to its driver) climbs above Metal3. Which of the two it is
was not traced.

On the top's routed database before the ECO (``5_2_route.odb``), 216 gates
are driven by partition outputs. 12 of them, all hold buffers, lie more than
100 um from every diode on their net (``hold20323`` among them, 266 um), and
one repeater (``wire20162`` on ``sum_data[147]``) has no diode on its net.
Nearness alone does not prove protection (a diode a few um away can join
above Metal3), but each gate that failed was far from its net's diodes.

Change (``flow/beam_engine/eco.tcl``)
-------------------------------------

The ECO finds, after its timing repair, each gate on a partition's output
net whose estimated ratio exceeds 100, half the rule's limit: the Manhattan
distance to the nearest diode on the net at the minimum width of 0.2 um,
over the gate's area in the cell LEF (a net without a diode counts as over).
Each such gate gets a diode beside it in its own row, as the ECO already did
for a gate over its ratio after routing: the cells to its east are pushed
into the gaps after them, and the gate and the cells to its west take the
rest. A gate on such a net triggers the stage on its own, like a slack under
20 ps. The change touches only this stage, so the top was rebuilt from the
ECO (``taskset -c 0-7 make top-gds``, 8 routing threads).

ECO log of the run (commit ``b28c273``, same layout as ``786769d``)::

    eco: setup 0.045 ns (TNS 0.000), hold -0.050 ns (TNS -0.063) at slow, ... extracted, before repair
    eco: 13 of 216 gates that partitions drive over an estimated ratio of 100
    ...
    eco: diode beside hold20444/A at 809.76 842.94 um, 19 cells shifted
    eco: diode beside hold20323/A at 837.12 835.38 um, 17 cells shifted
    ...
    eco: 130 nets rerouted
    eco: 19 diodes on gates, 1 rounds of antenna repair

After the repair the stage found 19 gates (the 13 above, and 6 hold buffers
of its own repair, ``hold20444`` among them); each got its diode, with 0 to
19 cells shifted in its row.
Detailed routing ended with 0 violations.

Results
-------

==========================================  ====================  ==================
figure                                      ``d508b6e``           ``786769d``
==========================================  ====================  ==================
strict deck, gates at or over 200           4 on 2 nets           0
strict deck, nets over 220                  2 (427.26, 307.54)    0
sign-off antenna check                      0 nets                0 nets
setup, slow ``func`` (ns)                   +0.246                +0.249
hold, fast (ns)                             +0.066                +0.066
setup / hold, ``shift`` (ns)                +2.704 / +0.066       +2.705 / +0.066
workload power (mW)                         90.863                90.861
cell area (um2)                             701,902               701,995
placed cells                                36,153                36,170
top registers, mean insertion at slow (ns)  2.874                 2.873
top registers, skew at slow (ns)            0.734                 0.735
clock-pin slew at typical (ps)              101                   101
port skew, slow (ns)                        0.389                 0.389
IR drop, top share, VDD / VSS               0.23% / 0.19%         0.23% / 0.19%
flat timing, setup / hold (ns)              +0.246 / +0.024       +0.249 / +0.024
flat timing, least port margin (ns)         +0.066                +0.052
==========================================  ====================  ==================

Runs behind the ``786769d`` column, on the working build of ``b28c273``
(the layout of ``786769d``, whose ECO differs only in a log line):

- ``make top-antenna-strict`` (3 threads, 727 s): ``0 items, 0 gates on 0
  nets at or over 200, 0 nets over 220``, ``RESULT PASS``. No gate stands
  between 200 and 220 either (release 1.0's layout had two, at 218.95 and
  202.84).
- ``make top-signoff`` (``signoff run signoff/beam_engine.toml -j 8
  --record``): ``SIGNOFF PASS beam_engine: 31 passed``; setup +0.24891 ns
  (``u_config_decoder.link_word[17]`` to ``status_flags[6]``), hold +0.065728
  ns at fast, power 90.861 mW, IR 0.22833% / 0.19292%.
- ``make flat-timing``: ``flat verdict PASS``; func slow setup +0.249 ns,
  fast hold +0.024 ns; least port margin +0.052 ns at
  ``u_partition2/cfg_data[39]`` (slow, latest input), every port inside the
  budgets.
- ``make top-clock-report``: top registers 2.873 ns mean, 0.735 ns skew at
  slow (targets 3.0 and 0.75 ns); ``make top-check-clock-buffers`` passes
  (max 346.8 um, limit 550).

The least port margin moved from +0.066 to +0.052 ns on the same port, and
stays inside the budget; the ECO rerouted 130 nets, and which of them the
14 ps came from was not traced. The skew moved by 1 ps and stays 15 ps
inside its target.
