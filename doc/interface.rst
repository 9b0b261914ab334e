Interface
=========

This document gives what is seen at every port of ``beam_engine`` and
``beam_partition``, cycle by cycle, and the outcome wherever two requests meet
on one address or resource. The function behind the ports is in the
specification. Cycles are counted as the specification defines them.

Top ports
---------

=====================  ===  =====  ====================================================
port                   dir  width  meaning
=====================  ===  =====  ====================================================
``clk``                in   1      core clock, 120 MHz
``rst_n``              in   1      reset, asserted low, asynchronous
``sample_valid``       in   1      a sample is on ``sample_data``
``sample_frame``       in   1      frame strobe, one cycle
``sample_subarray``    in   4      subarray of the sample
``sample_data``        in   24     [23:12] I, [11:0] Q
``chain_in_valid``     in   1      a word is on ``chain_in_data``
``chain_in_data``      in   48     word from the engine to the west
``chain_out_valid``    out  1      a word is on ``chain_out_data``
``chain_out_data``     out  48     word to the engine to the east
``chip_id``            in   3      strap, static while out of reset
``status``             out  8      ready and sticky flags (specification, section Status)
``scan_enable``        in   1      scan shift
``test_mode``          in   1      test: bypasses the reset synchroniser
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
=====================  ===  =====  ====================================================

Every input is taken at the rising edge of ``clk``. Every output comes from a
register. ``chip_id`` is read as a static strap. It must not change while
``rst_n`` is high, and a change takes effect after the next reset.

In functional use ``scan_enable`` and ``test_mode`` are 0. ``scan_out`` is 0 in
the RTL, and the scan chains that are added at layout drive it.

Sample port
~~~~~~~~~~~

- ``sample_frame`` high in cycle t opens a frame with F(n) = t, unless the strobe
  is ignored (specification, section Sample ingress).
- ``sample_valid`` high in cycle t offers one sample. A sample in the cycle of an
  accepted strobe is the first sample of the new frame.
- ``sample_subarray`` and ``sample_data`` are read only when ``sample_valid`` is
  high. ``sample_frame`` is read whatever ``sample_valid`` is.

Chain ports
~~~~~~~~~~~

- A word in cycle t on ``chain_in`` that passes east leaves on ``chain_out`` in
  cycle t + 5, with the same data unless the chain adder adds a local sum to it.
- At the head, the frame block of frame n leaves in cycles F(n) + 281 to
  F(n) + 313 (marker first, then beams 0 to 31).
- ``chain_out_valid`` is low in every other cycle. ``chain_out_data`` holds its
  last value when ``chain_out_valid`` is low, and is not defined before the first
  word.

Status port
~~~~~~~~~~~

``status`` is a register. A flag is set at most 8 cycles after the word, sample
or release that sets it, and stays set until a reset or a clear. For a clear
header that enters in cycle t, ``status`` reads the cleared flags from cycle
t + 2. An event whose flag falls due in the cycle of the clear sets it again.

Reset timing
~~~~~~~~~~~~

=====================================================  =================================
event                                                  cycle
=====================================================  =================================
``rst_n`` falls                                        any time, away from a clock edge
``chain_out_valid`` = 0, ``status`` = 0                 from the first rising edge after
``rst_n`` rises                                        after at least 4 rising edges low
``status[0]`` rises                                    the first cycle in which inputs are taken
=====================================================  =================================

A bench must not rely on the exact cycle in which ``status[0]`` rises, beyond the
rule that inputs are taken from the first cycle in which it reads 1. It rises
at most 520 cycles after the first rising edge with ``rst_n`` high.

Partition ports
---------------

All partition ports are on its spine edge. Every functional input goes into a
register inside the partition, and every output comes from one. ``scan_enable``
drives only the clock gates' test enables, and ``test_mode`` and ``scan_in``
reach the scan chains that layout adds.

=====================  ===  =====  =================================================
port                   dir  width  meaning
=====================  ===  =====  =================================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronous reset, low, from a top register
``bcast_valid``        in   1      a slot starts, with a sample
``bcast_last``         in   1      the slot is the frame's last
``bcast_subarray``     in   4      subarray s
``bcast_frame``        in   4      frame index f mod 16
``bcast_sample``       in   24     delayed sample y_s(f), [23:12] I, [11:0] Q
``bcast_bank``         in   1      coefficient bank of the slot's frame
``cfg_write``          in   1      write a coefficient entry
``cfg_addr``           in   8      {bank, beam[2:0], s[3:0]}
``cfg_data``           in   64     coefficient entry
``sum_valid``          out  1      a beam sum is pushed
``sum_beam``           out  3      local beam number
``sum_data``           out  48     [47:24] I, [23:0] Q
``scan_enable``        in   1      scan shift
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
=====================  ===  =====  =================================================

Slots
~~~~~

A slot starts in a cycle s in which ``bcast_valid`` or ``bcast_last`` is high.
``bcast_valid`` = 0 with ``bcast_last`` = 1 is an empty last slot. Slot starts
are at least 8 cycles apart.

For a slot with a sample, the partition:

- writes ``bcast_sample`` into the window buffer at {s, f} in cycle s + 1,
- reads the TAPS + 2 older samples of subarray s from the window buffer in
  cycles s + 1 to s + 8,
- reads the coefficient table for beams 0 to 7 in cycles s + 10 to s + 17
  (``TABLE_READ_DELAY`` = 10 in the package).

An empty slot reads and writes nothing. After the last slot of a frame the
partition pushes its 8 sums, beam 0 first, in 8 consecutive cycles, the first
in cycle s + ``PUSH_DELAY`` for a last slot that starts in cycle s. ``PUSH_DELAY``
is set in the package from the lane pipeline and is 18.

Coefficient writes
~~~~~~~~~~~~~~~~~~

``cfg_write`` high in cycle c writes ``cfg_data`` into the table at ``cfg_addr``
in cycle c + 1. The top raises ``cfg_write`` only where cycle c + 1 is not one
of a slot's read cycles. The partition carries an assertion that a write never
meets a read. In the cycle of a write the table does no read, so a write and a
read can never meet on one address.

Resets
~~~~~~

The partition registers ``rst_n`` once and clears both memories in the 256
cycles that follow, ignoring its inputs. The top sends no slot and no write
before its own clear ends, which takes longer.

Where requests meet
-------------------

================================================  =============================================================
case                                              outcome
================================================  =============================================================
coefficient write and lane read, same table       never in one cycle: writes use the free cycle after every
                                                  fourth slot, or idle cycles
entry for bank X while a slot reads bank X        never: entries go to the loading bank, and entries behind a
                                                  swap wait until no slot of an earlier frame reads the table
bank swap and entries queued behind it            entries wait, then go to the new loading bank, in order
bank swap and a strobe in the same cycle t        the swap applies from the first strobe in t + 1 or later, so
                                                  the frame of that strobe keeps the old bank
delay write and a strobe in the same cycle t      as for a swap: the new delay applies from the next strobe
window write and read of one address              never: the newest sample comes from the broadcast register
coarse-delay write and read of one address        never in one cycle: a read for delay 0 follows the write
frame block and a forwarded packet at the head    the head's block keeps its cycles, the forwarded word that is
                                                  due in them is dropped and ``dropped_word`` is set
upstream block outside every window               passes east unchanged, ``stray_block`` is set
two upstream blocks in one window                 the first claims the frame, the second passes unchanged and
                                                  sets ``stray_block``
sample and strobe in one cycle                    the sample is the new frame's first (unless the strobe is ignored)
two packets and samples                           independent: the order between the sample port and the chain
                                                  port is free except for the strobe rules above
clear packet and a flag event in one cycle        the flag stays set (not checked by the testbench, since a
                                                  flag may take up to 8 cycles to rise)
================================================  =============================================================

Timing
------

=====================================  =====  ==========================================
figure                                 value  from
=====================================  =====  ==========================================
D_IN, west sample to slot start        5      sample at a, broadcast at the partition in a + 5 or later
slot start to table reads              10     ``TABLE_READ_DELAY``
slot start to first push               18     ``PUSH_DELAY``
D_SUM, last slot start to sum buffer   26     last push in s + 25, plus the spine register
chain pass-through                     5      ``CHAIN_LATENCY``
release                                276    ``RELEASE_CYCLE``
=====================================  =====  ==========================================
