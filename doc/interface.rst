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
register. ``chip_id`` is read as a static strap. It is sampled in every cycle
until ``status[0]`` rises and held from then on, so it must be stable by then,
and a change takes effect after the next reset. Chip numbers are 0 to 6, since
7 means all chips in a header. An engine strapped to 7 takes all-chip packets
as its own and does not pass them east.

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
  F(n) + 313 (marker first, then beams 0 to 31). From release 1.4 this holds
  also at an engine given a head override in cycle t, for every frame with
  F(n) + 276 >= t (specification, section Head override).
- ``chain_out_valid`` is low in every other cycle. ``chain_out_data`` holds its
  last value when ``chain_out_valid`` is low, and is not defined before the first
  word.

Status port
~~~~~~~~~~~

``status`` is a register. A flag is set at most 8 cycles after the event that
sets it, which is a word, a sample, a release, the end of a claim window, or
the issue of the first slot of a swap's frame with an entry still queued ahead
of the swap (specification, section Errors in configuration). It stays set
until a reset or a clear. For a clear header that enters in cycle t,
``status`` reads the cleared flags from cycle t + 2. An event whose flag falls
due in the cycle of the clear sets it again, so that flag reads 1 in cycle
t + 2.

In the RTL a flag rises 3 cycles after the sample or chain word that sets it
at the sample ingress, the decoder or the write queue, and 5 cycles after the
chain word at the chain adder (stray marker, dropped word). ``late_sums`` rises
3 cycles after the release, ``unclaimed`` 5 cycles after the last cycle of the
claim window, and ``config_error`` for an entry ahead of a swap 2 cycles after
the slot issue, which is the cycle before the slot starts at the partitions.

Reset timing
~~~~~~~~~~~~

=====================================================  =================================
event                                                  cycle
=====================================================  =================================
``rst_n`` falls                                        any time, away from a clock edge
``chain_out_valid`` = 0, ``status`` = 0                 at once, without a clock edge
``rst_n`` rises                                        after at least 4 rising edges low
``status[0]`` rises                                    the first cycle in which inputs are taken
=====================================================  =================================

A bench must not rely on the exact cycle in which ``status[0]`` rises, beyond the
rule that inputs are taken from the first cycle in which it reads 1. It rises
at most 520 cycles after the first rising edge with ``rst_n`` high. In the RTL
it rises at the 514th edge, two for the synchroniser and 512 for the memory
clear, as the bench's reset run reports for every phase.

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
``sum_data``           out  48     [47:24] I, [23:0] Q, 22-bit sums sign-extended
``scan_enable``        in   1      scan shift
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
=====================  ===  =====  =================================================

Slots
~~~~~

A slot starts in a cycle s in which ``bcast_valid`` or ``bcast_last`` is high.
``bcast_valid`` = 0 with ``bcast_last`` = 1 is an empty last slot. Slot starts
are at least 8 cycles apart. ``bcast_subarray``, ``bcast_frame``,
``bcast_sample`` and ``bcast_bank`` are read only in a cycle with
``bcast_valid`` high, and the partition keeps them until the next such cycle.

For a slot with a sample, the partition:

- writes ``bcast_sample`` into the window buffer at {s, f} in cycle s + 1,
- reads the TAPS + 2 older samples of subarray s from the window buffer, one
  a cycle, in cycles s + 1 to s + TAPS + 2 (s + 7 at TAPS = 5),
- reads the coefficient table for beams 0 to 7 in cycles s + 10 to s + 17
  (``TABLE_READ_DELAY`` = 10 in the package).

An empty slot reads and writes nothing. After the last slot of a frame the
partition pushes its 8 sums, beam 0 first, in 8 consecutive cycles, the first
in cycle s + ``PUSH_DELAY`` for a last slot that starts in cycle s. ``PUSH_DELAY``
is set in the package from the lane pipeline and is 18. ``sum_beam`` and
``sum_data`` are defined only while ``sum_valid`` is high.

Coefficient writes
~~~~~~~~~~~~~~~~~~

``cfg_write`` high in cycle c writes ``cfg_data`` into the table at ``cfg_addr``
in cycle c + 1. ``cfg_addr`` and ``cfg_data`` are read only with ``cfg_write``
high. The top raises ``cfg_write`` only where cycle c + 1 is not one
of a slot's read cycles. The partition carries an assertion that a write never
meets a read. In the cycle of a write the table does no read, so a write and a
read can never meet on one address.

Resets
~~~~~~

``rst_n`` must be low for at least one rising edge of ``clk``. The partition
registers it once and clears both memories in the 256 cycles that follow,
ignoring its inputs. A reset of that length clears the partition fully in any
cycle, also in the middle of a frame or a sum push. The top sends no slot and
no write before its own clear ends, which takes longer.

Where requests meet
-------------------

====================================================  ================================================================
case                                                  outcome
====================================================  ================================================================
coefficient write and lane read, same table           never in one cycle: writes use the free cycle after every fourth
                                                      slot, or idle cycles
entry for bank X while a slot reads bank X            never while the swap rule is kept: entries go to the loading
                                                      bank, and entries behind a swap wait until no slot of an earlier
                                                      frame reads the table. An entry still queued ahead of a swap
                                                      when the first slot of the swap's frame is issued (three cycles
                                                      before it starts at the partitions) is written into the bank
                                                      that frame reads, and ``config_error`` reads 1 from the cycle
                                                      before that slot starts
coefficient write and the partition's clear           never: the top issues no write before ``status[0]`` rises, and
                                                      the partition ignores ``cfg_write`` while it clears
bank swap and entries queued behind it                entries wait, then go to the new loading bank, in order
entry and 16 queued entries, the oldest written       the entry is dropped and ``queue_overflow`` is set, since the
in the same cycle                                     written entry counts until the cycle after the write
bank swap and 16 queued entries, no swap queued       the swap is taken, because it has its own place in the queue
second swap while the first is in the queue           dropped, ``queue_overflow`` is set. A swap stays in the queue
                                                      until the entries behind it can drain. With no frame open, a
                                                      second header is taken from the cycle in which the first swap
                                                      leaves the queue (specification, section Packets)
bank swap and a strobe in the same cycle t            the swap applies from the first strobe in t + 1 or later, so the
                                                      frame of that strobe keeps the old bank
bank swap and status clear in one header              both take effect
delay header and a strobe in the same cycle t         as for a swap: the new delay applies from the next strobe
delay clear header and a strobe in the same cycle t   (from release 1.2) as for a delay header: the frame of that
                                                      strobe keeps its delays, the zeros apply from the next strobe
delay clear header in t, strobe in t + 1 or later     the first such frame gets zero delays from its first sample on,
                                                      except where a delay packet whose header entered after the
                                                      clear writes over them
delay clear and a delay packet before it              the packet's delays are cleared with the rest, for the next
                                                      frame. Words of that packet that a strobe overtook were also
                                                      written to the open frame, which keeps them
delay packet after a delay clear                      its delays write over the zeros, by the delay packet's rule
delay clear header inside a delay packet              the packet ends there, as at any control word, and
                                                      ``config_error`` is set. Its words before the clear are
                                                      cleared for the next frame. Words that a strobe overtook stay
                                                      in the open frame
delay clear, swap and status clear in one header      each takes effect by its own rule
delay clear for another chip                          passes east unchanged and clears nothing here. A chip 7 clear
                                                      is applied here and passes east, except at an engine strapped
                                                      to 7
delay clear and reset or the memory clear             reset sets the delays to 0 anyway. During the memory clear no
                                                      chain word is taken, so a clear header is lost there
delay word and a sample of its subarray in one cycle  the sample takes the new delay if the packet's header entered
                                                      before the frame's strobe, and the old one otherwise
window write and read of one address                  never: the newest sample comes from the broadcast register
coarse-delay write and read of one address            never in one cycle: a read for delay 0 follows the write
memory clear and port traffic                         the top takes no sample or chain word before ``status[0]``
                                                      rises, and each partition ignores ``bcast_*`` and ``cfg_write``
                                                      for 256 cycles after its reset
empty last slot and the next frame's first sample     a strobe with a sample that closes a short frame queues both in
                                                      one cycle, the empty slot first
last sum push of frame n and its release              the sums of frame n must all be pushed on ``sum_valid`` by
                                                      F(n) + P - 1. A later push sets ``late_sums``
block sum and frame n+2's push of the same beam       a block sum that enters in cycle t is added to the sum buffer
                                                      entry as it stands in t + 3, which holds frame n+2's sum 2
                                                      cycles after the partition pushed it. Frame n+2 pushes no
                                                      earlier than F(n) + 466, so every sum that enters by F(n) + 464
                                                      gets frame n's sum
frame block and a forwarded packet at the head        the head's block keeps its cycles, the forwarded word that is
                                                      due in them is dropped and ``dropped_word`` is set
upstream block outside every window                   passes east unchanged, ``stray_block`` is set
two upstream blocks in one window                     the first claims the frame, the second passes unchanged and sets
                                                      ``stray_block``
sample and strobe in one cycle                        the sample is the new frame's first (unless the strobe is
                                                      ignored)
two packets and samples                               independent: the order between the sample port and the chain
                                                      port is free except for the strobe rules above
clear and a flag event in one cycle                   the flag stays set. The bench's frames run clears
                                                      ``frame_error`` while extra samples set it in every cycle, and
                                                      reads it as 1 throughout
head override header in t, release of frame n         frame n gets the engine's own block if F(n) + P >= t, so a
                                                      header in the release cycle itself is in time. A header in F(n)
                                                      + P + 1 or later is too late for frame n, which gets no block,
                                                      and frame n + 1 is the first with a block. Whether frame n sets
                                                      ``unclaimed`` follows the next row
head override and an open claim window                a window that a block claimed before the header stays claimed,
                                                      and that block leaves with the local sums added. An unclaimed
                                                      window can no longer be claimed, since upstream markers from t +
                                                      1 on are dropped. Its sums are discarded and ``unclaimed`` is
                                                      not set, unless t > F(n) + P + 96
head override and an upstream block in flight         the block entered whole before the header and passes by the
                                                      usual rules (claimed, or passed with ``stray_block``). A block
                                                      whose marker enters in t + 1 or later is dropped and sets
                                                      ``stray_block``
head override and a forwarded word due in the new     the word is dropped and ``dropped_word`` is set, as at chip 0.
head's block cycles                                   The first block cycles that count are those of the first frame
                                                      with F(n) + P >= t
head override with bits 0 to 2 in one header          each operation takes effect by its own rule
head override for chip 7                              bit 3 is ignored. The rest of the header is applied and passed
                                                      east, except at an engine strapped to 7
head override for another chip                        passes east unchanged and changes nothing here
head override at an engine strapped to 0 or 7         no effect: chip 0 is the head anyway, and chip 7 can only be
                                                      named by an all-chip header
head override inside a packet                         the override is taken. A packet for this chip or for all chips
                                                      ends there and ``config_error`` is set, as at any control word.
                                                      A packet for another chip has passed east as it came and sets
                                                      nothing here, but any of its words after the header are stray
                                                      payload words, dropped with ``config_error``
head override inside an upstream frame block          the block ends there and ``stray_block`` is set, as at any
                                                      control word, and the override is taken. If the block claimed a
                                                      frame, the claim stands and its sums before the header leave
                                                      with the local sums added. Sums of that block after the header
                                                      are stray payload words, dropped with ``config_error``
second head override                                  no effect
head override and reset                               reset clears the override. Words in flight are lost and
                                                      ``chain_out_valid`` falls at once. After the memory clear the
                                                      engine follows its strap, so the first frame after reset gets no
                                                      block from a non-zero strap until a new override header enters
head override during the memory clear                 lost, as every chain word before ``status[0]`` rises
====================================================  ================================================================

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
