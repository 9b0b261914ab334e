Antenna values in the partition's abstract
==========================================

The top's whole sign-off run of ``3de8995`` passed its antenna check with the
note ``not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
beam_partition``. The partition's abstract, written by OpenROAD's
``write_abstract_lef``, gave its pins no antenna values, so the check left
out every top net into a partition input, and the project's strict deck on
the top's GDS stood in for it. The gap was in the abstract, which an
integrator's antenna check reads too, so the abstract now carries the values.

Change
------

``flow/beam_partition/abstract_lef.tcl`` (commit ``99fcc4a``) adds to each
signal pin of the abstract, from the routed partition and the cell and SRAM
LEFs it was built with:

- ``ANTENNAGATEAREA``: the gate area of the cell inputs that the pin reaches
  inside (0.1807 um2 for an input into a ``sg13g2_buf_1``, 2.9016 um2 for
  ``clk``);
- ``ANTENNADIFFAREA``: the diffusion of the drivers and diodes on the pin's
  net. Each input has a ``sg13g2_antennanp`` beside its pin (partition global
  route stage), so every input states 2.0154 um2; an output states its
  driver's diffusion (0.7068 um2 for ``scan_out[0]``).

An input that reaches no gate, or a pin with no diffusion on its net, stops
the target. 172 pins got values (116 inputs, 56 outputs). The partition's
inside wiring is not stated (no ``ANTENNAPARTIALMETALAREA``): the partition's
own check covers it against its inside gates, and the strict deck reads the
top's GDS whole.

Before the top was re-laid, ``check_antennas`` on the routed top of
``3de8995`` (read from its DEF with the new abstract) reported 0 net and
0 pin violations, and its report now lists the partition pins
(``u_partition0/bcast_sample[3]``: cumulative ratio 16.45 on Metal5 against
a required 175,368 with the diode).

Run
---

``make top-gds`` from synthesis, since the abstract is an input of every top
stage (4 threads on cores 8-11, 8 in routing on cores 8-14; 2,856 s). Every
stage up to detailed routing repeated the figures of ``3de8995`` (global
route -0.601 ns after repair round 2). Detailed routing's antenna round then
found 19 nets and put 24 diodes where it had put 26, since nets that reach a
partition input now count the diode inside; the ECO found no net over its
ratio and resized cells on 17 nets, as before.

=====================================  ===================  ===================
figure                                 3de8995              cdd5987
=====================================  ===================  ===================
ECO, extracted, before repair (slow)   -0.865 ns            -0.866 ns
final stage, setup slow / hold fast    +0.086 / +0.063 ns   +0.076 / +0.063 ns
placed cells, cell area (um2)          36,974, 772,504      36,972, 772,494
=====================================  ===================  ===================

Sign-off
--------

- ``make partition-signoff`` on ``99fcc4a`` (only the abstract's generator
  changed; the committed LEF view is compared with the rebuilt one):
  ``SIGNOFF PASS beam_partition: 30 passed``, setup +0.133 ns, hold
  +0.017 ns, 728 s.
- ``make top-signoff`` on ``cdd5987``:
  ``SIGNOFF PASS beam_engine: 31 passed``, 1,284 s. Antenna: 0 nets break a
  rule, with no 'not checked' note. Setup +0.076 ns at slow in ``func``
  (the flow's final stage read +0.076 ns), hold +0.073 ns at fast, shift
  +2.575/+0.073 ns, clock-pin slew 92 ps at typical, port skew 0.431 ns at
  slow, IR 0.22% (VDD) and 0.22% (VSS), 114.1 mW, 36,972 cells.
- ``make flat-timing``: PASS, func slow +0.076 ns, fast hold +0.018 ns,
  every port inside its budget (least +0.023 ns, ``u_partition0/scan_in[0]``
  early at fast). The flat summary view was rewritten by make.
- ``make handoff-views``: the top's SDC views came out unchanged
  (reference register ``u_config_decoder.link_word[47]``, mean arrival
  3.921 ns at slow, 1.695 ns at fast).

The pending row ``antenna-strict`` ('tool:') is removed: the command now
checks the nets into the partition's inputs. The strict deck stays in
``make signoff`` as the project's own extra check.

``make top-antenna-strict`` on the re-laid top's GDS (4 threads, 695 s):
PASS, no net over 220; the same two nets stand between 200 and 220 (218.95
on Metal4, 202.84 on Metal3). ``make top-clock-report`` at slow: top
registers 4.000 ns mean, 1.335 ns skew; partition registers 3.929 to
4.020 ns; at fast 1.697 ns mean, 0.495 ns skew.
