Beam synthesis engine specification
====================================

The engine forms 32 receive beams from 16 subarray streams by time-delay beam
synthesis. Samples enter at the west edge, wait in two coarse-delay buffers for
a whole number of frames, and are broadcast to four identical beam partitions.
Each partition interpolates every delayed sample to a fractional delay, applies
a complex weight and accumulates 8 beams. An east-edge chain adder adds the 32
local sums to the partial sums that arrive from the engine to the west and sends
the result east. A site chains up to seven engines, numbered 0 to 6 by the strap
``chip_id``. Chip 0 is the head of the chain. From release 1.4 a head override
makes another engine a head as well (section Head override).

The design is one clock (``clk``, 120 MHz) in IHP SG13G2, in two levels: the
top ``beam_engine`` and the hardened partition ``beam_partition``, placed four
times (``u_partition0`` to ``u_partition3``). Partition p holds beams 8p to
8p+7.

Ports, bit layouts and the cycle-level behaviour at every port are given in
the interface document, and the outline, placement and clocking in the
floorplan document. This document gives the function, the schedule and the
rules that the traffic must keep.

Notation
--------

- A cycle is one period of ``clk``. "A word enters in cycle t" means that it is
  on the port during cycle t and is taken at the rising edge that ends it. "A
  word leaves in cycle t" means that the output port holds it during cycle t.
- F(n) is the cycle in which the strobe of frame n enters (``sample_frame``).
- All arithmetic is two's complement. ``>>`` is an arithmetic shift, which
  rounds toward minus infinity.

Sizes
-----

========================  =====  ==============================================
parameter                 value  note
========================  =====  ==============================================
``TAPS``                  5      interpolator taps, 3 to 6, set from the cell count
``W``                     11     weight width, min(12, (62 - 8 TAPS) / 2)
``RELEASE_CYCLE`` (P)     276    release of local frame n at F(n) + P
``CHAIN_LATENCY``         5      west-to-east pass-through of every word
``CLAIM_WINDOW``          96     cycles in which an upstream marker claims a frame
``FRAME_CYCLES``          160    strobe interval
``RESET_CYCLES``          4      minimum length of a reset
========================  =====  ==============================================

Placed cells
~~~~~~~~~~~~

The engine is planned at about 79,000 cells, four partitions of 16,500 and
13,000 of the top's own, counted at the first synthesis. The layout's figure to
set against it is the engine column below, the top's placed cells plus four
times the partition's, with fill and decap cells left out. That total also
holds the cells that the layout adds to the synthesised netlist (every row
after logic), and it lies above the plan by about their sum. The engine's
logic row (81,123) is close to what the plan counted, while the top's own
logic is well above its planned 13,000 and the partition's a little under its
16,500. The figures are the tie and spare check's counts on the release 1.3
layouts (run ``2026-12-25_release_1.3``).

==================  ==============  ==============  ==============
kind                partition       top (own)       engine
==================  ==============  ==============  ==============
logic               15,493          19,151          81,123
buffers and repair  1,438           6,038           11,790
ties                126             265             769
spares              420             1,365           3,045
clock tree          514             1,930           3,986
antenna diodes      147             1,742           2,330
placed cells        18,138          30,491          103,043
==================  ==============  ==============  ==============

- Logic is every synthesised gate and register, with the scan flops, clock
  gates and lockup latches.
- Buffers and repair are every other buffer and delay cell, from port
  buffering and from electrical, setup and hold repair.
- Ties are the shared ties and the lockup latches' own. The spare groups count
  under spares with their ties, though the tie area limit (Floorplan and
  clocking, section Ties and spares) counts their ties too.
- The clock tree is its buffers, inverters and delay cells. Clock gates count
  as logic.

Data flow
---------

Sample ingress
~~~~~~~~~~~~~~

A sample is a complex value with 12-bit I and Q. It enters with its subarray
number (0 to 15). A frame strobe opens frame n. The frame holds one sample of
each subarray and closes at its 16th sample or at the next strobe, whichever
comes first.

- Samples are ignored until the first strobe after the engine is ready.
- A sample of a subarray that the open frame already holds is dropped and sets
  ``frame_error``.
- A sample after the 16th, before the next strobe, is dropped and sets
  ``frame_error``.
- A frame that closes at a strobe with fewer than 16 samples sets
  ``frame_error``. Its missing samples are simply not written (see Memories).
- A strobe that enters less than 160 cycles after the previous accepted strobe
  is ignored and sets ``frame_error``. A sample in the same cycle as an ignored
  strobe is taken as a sample of the open frame.
- A sample that enters in the same cycle as an accepted strobe belongs to the
  new frame.

Each accepted strobe increments a 6-bit frame counter f. Sample s of frame f is
written into coarse-delay buffer s[3] at address {s[2:0], f[5:0]}.

Coarse delay
~~~~~~~~~~~~

Each subarray has a coarse delay d(s) of 0 to 62 frames. The slot of sample s of
frame f uses the delayed sample y_s(f) = x_s(f - d(s)), read from entry
{s[2:0], (f - d(s)) mod 64} of the buffer. With a delay of 0 the slot uses the
sample that has just been written.

The buffer keeps 64 frames of each subarray. A slot can start up to one frame
after its sample was written, and by then the next frame's sample of that
subarray may have overwritten entry (f + 1) mod 64, which is the entry that a
delay of 63 would read. The range therefore ends at 62.

Delays are written by configuration packets. A delay written by a packet whose
header enters in cycle t applies from the first frame whose strobe enters in
cycle t + 1 or later. A sample of that frame that enters before the payload word
that carries its subarray's delay still uses the old delay, and one that enters
in the same cycle as that word or later uses the new one. The configuration
source therefore sends a delay packet whole before the next strobe.

From release 1.2, a control packet with operation bit 2 set (delay clear) sets
all 16 delays to 0, by the same rule as a delay packet: for a clear header that
enters in cycle t, the zero delays apply from the first frame whose strobe
enters in cycle t + 1 or later, and the frame that is open when the header
enters keeps the delays that it has. A delay packet whose header enters after
the clear's header writes over the cleared value, so the later header wins. A
delay word of a packet whose header came before the clear's, in the same frame,
is written before the clear and so is cleared with the rest. Before release 1.2
bit 2 is ignored.

Lane schedule
~~~~~~~~~~~~~

The distribution starts one slot of 8 cycles for each sample of each frame, in
arrival order. The slot broadcasts the delayed sample y_s(f), its subarray, the
frame index f mod 16, the frame's coefficient bank and whether it is the
frame's last slot. A frame that closes at a strobe gets an empty last slot,
which carries no sample, so the partitions still push their sums and restart.
The lane is work-conserving: a slot starts as soon as the previous one ends.

After every fourth slot the distribution leaves one cycle free, in which the
partitions' coefficient tables are not read and one coefficient entry can be
written. At least four entries therefore drain in every frame, however busy the
lane is. When the lane is idle, an entry is written in any cycle.

Partition
~~~~~~~~~

The window buffer of a partition holds the last 16 delayed samples of every
subarray at address {s, f[3:0]}. For the slot of (s, f), the lane uses the
window w_j = y_s(f - j) for j = 0 to TAPS + 2: the new sample from the
broadcast and TAPS + 2 older samples from the window buffer.

For each beam b of the partition, the lane reads the coefficient entry
E = table[bank][b][s] and computes, for I and Q alike::

    u  = sum over i = 0 .. TAPS-1 of  c_i * w_(r + i)
    v  = (u + 32) >> 6

    p_I = v_I * wt_I - v_Q * wt_Q
    p_Q = v_I * wt_Q + v_Q * wt_I
    q   = (p + 2^(W-2)) >> (W - 1)

    acc_b = acc_b + q

c_i are the 8-bit interpolation coefficients, r is the residual delay (0 to 3)
and wt is the complex weight of two W-bit parts. The coefficients have 6
fractional bits and the weight W - 1, so 64 and 2^(W-1) stand for 1.0 (the
weight's largest positive value is one step below 1.0). v fits 16 bits and q
18 bits. A frame has at most 16 non-empty slots, so the accumulator stays below
2^21 in magnitude and needs no saturation. An empty slot adds nothing.

When the last slot of a frame ends, each beam's sum is pushed to the chain
adder and the accumulator starts again from zero for the next frame.

Coefficient entry
~~~~~~~~~~~~~~~~~

A 64-bit entry, for TAPS taps and W-bit weights:

=========================================  ==================================
bits                                       field
=========================================  ==================================
[8i+7 : 8i], i = 0 .. TAPS-1               c_i, signed
[8 TAPS + 1 : 8 TAPS]                      r, residual delay
[8 TAPS + 1 + W : 8 TAPS + 2]              wt_I, signed
[8 TAPS + 1 + 2W : 8 TAPS + 2 + W]         wt_Q, signed
above                                      unused, read as don't care
=========================================  ==================================

At TAPS = 5 and W = 11 the fields are c_0 to c_4 in bits 39 to 0, r in bits 41
to 40, wt_I in bits 52 to 42 and wt_Q in bits 63 to 53, so every bit is used.

Chain adder
~~~~~~~~~~~

The chain adder keeps the local sums of two frames, one bank for each frame
parity (2 x 32 x 48 bits). Local frame n is released at F(n) + P.

- At the head (``chip_id`` = 0, or an engine with a head override), the
  frame block of frame n leaves east back to back: the marker in cycle
  F(n) + P + 5 and the sum of beam k in cycle F(n) + P + 6 + k.
- At any other chip, an upstream frame block claims local frame n when its
  marker enters in one of the cycles F(n) + P to F(n) + P + 95. Each of its sums
  is added to the local sum of the same beam, saturated to +-(2^23 - 1) in I
  and Q separately, and leaves east 5 cycles after it entered. The marker
  passes unchanged.
- An upstream block whose marker enters outside every window, or in a window
  that an earlier block has already claimed, passes east unchanged and sets
  ``stray_block``.
- A local frame that no block claimed by the end of its window sets
  ``unclaimed``. Its sums are discarded.
- At the head, an upstream frame block is dropped and sets ``stray_block``.
- If a release finds that the partitions have not yet pushed all 32 sums of the
  frame, ``late_sums`` is set. The words of that block are then undefined. This
  never happens for traffic that keeps the arrival rule below.

Upstream sums are on time when their marker enters at F(n) + P. Within one site,
each engine's strobe comes later than its west neighbour's by the hop delay, so
every engine sees its upstream block at its own release cycle (integration
notes).

Head override
~~~~~~~~~~~~~

From release 1.4, a control header that names this engine by its own chip
number and has operation bit 3 set (head override) makes the engine the head
of its chain until its next reset. A site whose head engine has lost its
subarray link, and so sends no frame blocks but still forwards the chain, uses
it to hand the head's role to the next engine and keep the other engines'
beams. The header is consumed like any header for this chip, and the engine
keeps its chip number for packets.

For an override header that enters in cycle t:

- Every chain word that enters in cycle t + 1 or later is handled as at the
  head. An upstream frame block is dropped and sets ``stray_block``. Packets
  for other chips pass east as before.
- The engine sends its own frame block for every frame n with F(n) + P >= t,
  on the head's schedule: the marker in F(n) + P + 5 and beam k in
  F(n) + P + 6 + k. The head's rule for forwarded words applies in those
  cycles, so a forwarded word due to leave in one of them is dropped and sets
  ``dropped_word``.
- A frame with F(n) + P < t gets no block from this engine. If an upstream
  block claimed it before the header, that block leaves east with the local
  sums added. Otherwise no later block can claim it and its sums are
  discarded. ``unclaimed`` is set for it only for t > F(n) + P + 96. The
  window's last marker cycle is F(n) + P + 95, but the chain adder decides
  the flag after a header in that cycle or the next has taken effect, so a
  header in F(n) + P + 95 or F(n) + P + 96 still cancels the flag.
- Words that entered before cycle t pass as at any other engine. An upstream
  block ends before the header, since blocks and packets are never
  interleaved, so it is claimed or passed with ``stray_block`` by the usual
  rules and never meets the engine's own block.

The other operation bits of the header take effect by their own rules. Bit 3 in
a header for all chips (chip 7) is ignored, while the rest of that header is
applied and passed east as before, so one header can never make every engine a
head. An engine strapped to 0 is the head anyway, and one strapped to 7 cannot
be named alone, so the bit changes nothing at either. A second override
header changes nothing. Reset clears the override, and from then on the engine
follows its strap again, until another override header is taken after
``status[0]`` rises. Before release 1.4 bit 3 is ignored.

Link format
-----------

The chain link is ``chain_*_valid`` and 48 data bits, with no ready. Every word
on it is one of three kinds:

============  ===================================================  ==========
kind          layout                                               notes
============  ===================================================  ==========
sum           [47:24] I, [23:0] Q                                  I never 0x800000
control       [47:24] = 0x800000, [23:0] type and fields           below
payload       [47:32] = 0, [31:0] payload                          after a header
============  ===================================================  ==========

Every sum saturates symmetrically to +-(2^23 - 1), so no sum has 0x800000 in its
I field. A payload word has zeros in bits 47 to 32, so it can never be taken for
a control word. Whether a word that is not a control word is a sum or a payload
word follows from the control word before it.

Control words, bits [23:0]:

==========  ===========  ==================================================
bits        field        values
==========  ===========  ==================================================
[23:20]     type         1 frame marker, 2 configuration header, others reserved
[19:17]     chip         chip number, 7 for all chips (header only)
[16:15]     target       0 coefficients, 1 coarse delays, 2 control, 3 reserved
[14:6]      address      start address
[5:0]       count        number of entries minus one
==========  ===========  ==================================================

A frame marker is 0x800000 in I and 0x100000 in Q. Bits [19:0] of a marker are
passed on unchanged and otherwise ignored.

A frame block is a marker and the 32 sums of beams 0 to 31. A packet is a
header and its payload. Frame blocks and packets are never interleaved, and
idle cycles may fall between their words.

Packets
~~~~~~~

================  ====================  ================================================
target            address               payload
================  ====================  ================================================
coefficients      {beam[4:0], s[3:0]}   two words an entry, bits 31:0 of the entry first
coarse delays     s (low 4 bits)        one word a delay, delay in bits 5:0
control           operation bits        none: bit 0 bank swap, bit 1 clear status,
                                        bit 2 clear all coarse delays (from release 1.2),
                                        bit 3 head override (from release 1.4)
================  ====================  ================================================

The address increments by one for each entry, modulo 512 for coefficients and
16 for delays. A control header has no payload whatever its count field, and
its operation bits above bit 3 are ignored (before release 1.4, every bit above
bit 2, and before release 1.2, every bit other than 0 and 1). The operations of one header all take effect, each by its own
rule, and the delay clear sets no status flag. A header with target 3 is
followed by count + 1 payload words, which are ignored. A reserved control type
is handled like a header of target 3, with its chip field deciding whether it
passes east. A header for this chip is consumed. A header for all chips (chip
7) is applied here and also passed east with its payload. Any other packet
passes east unchanged. Passed words leave 5 cycles after they entered.

Coefficient entries always go to the loading bank, the bank that no frame in
the lane uses. Entries and bank swaps enter one write queue in arrival order.
The queue holds 16 entries and one swap.

- A bank swap whose header enters in cycle t takes effect for the first frame
  whose strobe enters in cycle t + 1 or later. That frame and every later one
  read the other bank. The bank travels with each frame's slots, so every
  engine of a site swaps in the same frame.
- Entries behind a swap wait in the queue until no slot of an earlier frame
  reads the table, and then go to the new loading bank.
- When no frame follows (before the first strobe, or when the strobes stop),
  the swap takes effect once the lane is idle and no frame is open, so entries
  behind it still drain. A frame with fewer than 16 samples stays open until
  the next strobe, and a swap behind it waits for that strobe. With no frame
  open, a swap whose header enters in cycle t leaves the queue in t + 3, and
  not before the last table read of the lane's last slot (17 cycles after that
  slot starts at the partitions) and the writes of the entries ahead of it. A
  second swap whose header enters before that cycle is dropped with
  ``queue_overflow``.
- A swap stays in the queue until the entries behind it can drain. An entry
  that arrives while 16 are queued is dropped, even in the cycle in which the
  oldest of them is written.

Rules for the configuration source:

- At most 16 queue items (entries and swaps) for one chip in any 640 cycles.
- A swap comes at least 640 cycles after the last entry for the bank that it
  makes active.
- At the head, and from release 1.4 at an engine with a head override, no
  forwarded word may be due to leave in that engine's own frame block cycles,
  F(n) + P + 5 to F(n) + P + 37 with F(n) from that engine's strobes.

Errors in configuration
~~~~~~~~~~~~~~~~~~~~~~~

A packet sets flags only where it applies, that is for this chip or for all
chips. A malformed packet is one cut short by a control word, one with target 3
or one of a reserved control type. For another chip it passes east as it came
and sets nothing here. A word that is neither a control word nor expected by
the packet or block before it counts as a stray payload word after a packet and
as a stray sum after a frame block or before any control word since reset.
After a complete packet for any chip, a word that is not a control word is
therefore a stray payload word, dropped here with ``config_error``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - flag
   * - entry that finds 16 entries queued
     - dropped
     - ``queue_overflow``
   * - second swap while one is in the queue
     - dropped
     - ``queue_overflow``
   * - entry ahead of a swap still queued when the first slot of the swap's
       frame is issued (three cycles before it starts at the partitions)
     - written to its bank, in a cycle not defined here. ``config_error`` reads
       1 from the cycle before that slot starts
     - ``config_error``
   * - delay of 63
     - ignored, the old delay stays
     - ``config_error``
   * - target 3, or a reserved control type
     - header and payload ignored, passed on if for all chips or another chip
     - ``config_error``
   * - control word before a packet's last payload word
     - the packet ends there, a half entry is dropped, the control word is taken
     - ``config_error``
   * - payload word with no open packet, such as a non-control word after a
       complete packet for any chip
     - dropped here, not passed east
     - ``config_error``
   * - control word before a frame block's 32nd sum
     - the block ends there, the control word is taken
     - ``stray_block``
   * - sum word outside a frame block
     - dropped
     - ``stray_block``
   * - forwarded word due to leave in the head's block cycles
     - dropped
     - ``dropped_word``

Schedule and latency
--------------------

Arrival rule
~~~~~~~~~~~~

The k-th sample of a frame (k = 0 to 15) enters no earlier than 8k and no later
than min(8k + 100, 144 + k) cycles after the frame's strobe. Frames are 160
cycles apart. The link receivers must keep this rule, and the latency bound is
promised for traffic that keeps it. Outside it a frame may leave later than the
latency bound, and past the upper bound its block may carry undefined sums with
``late_sums``.

The lower bound keeps the lane from running ahead of the samples. The upper
bound is what makes a fixed release cycle possible. Without it, a frame whose
samples all enter in cycles 144 to 159 has its last slot start no earlier than
144 + 123 = 267, and its sums complete near 293, after any release that still
meets the latency bound (at most 283, below).

Derivation of P
~~~~~~~~~~~~~~~

A slot of sample k cannot start before a_k + D_IN, where a_k is its arrival and
D_IN is the pipeline from the west port to the broadcast. Slots take 8 cycles and
three gaps fall between the 16 slots of a frame, so the last slot starts by::

    S_15 <= max over k of (a_k + D_IN + 8 (15 - k)) + 3 <= 120 + 100 + D_IN + 3

The backlog from frame n-1 ends earlier than this bound, since frame n-1's last
slot starts by F(n) + 63 + D_IN. From the last slot's start, its sums reach the
sum buffer after D_SUM cycles (window fill, 8 products, the lane pipeline and
the push). The sums are therefore complete by F(n) + 223 + D_IN + D_SUM. With
the RTL's pipeline, D_IN = 5 and D_SUM = 26 (interface document, section Timing),
which gives 254.

The latency bound asks that frame n's last sum leaves within 200 cycles of the
frame's last sample. The last sum leaves in F(n) + P + 37 and the last sample
enters no earlier than F(n) + 120, so P <= 283. P = 276 lies between the two
bounds, with 22 cycles of margin below and 7 above.

===================================================  =====================
step                                                 cycles after F(n)
===================================================  =====================
last sample, latest                                  159
last slot starts, latest                             228
last sums in the sum buffer, latest                  254
release P                                            276
marker leaves east                                   281
last sum leaves east                                 313
===================================================  =====================

With samples evenly spaced at cycle 8k, the last sample enters at 120 and the
latency is 313 - 120 = 193 cycles. The coarse delay adds to this, since the
samples that frame n combines are older by their delays.

Throughput
~~~~~~~~~~

Each frame takes 128 lane cycles for its 16 slots and leaves 32 cycles free, of
which at least 4 are write cycles. One frame block leaves east every 160
cycles.

Memories
--------

=====================  ================================  ==============  ===========================
memory                 macro                             where           address
=====================  ================================  ==============  ===========================
coarse-delay buffer 0  RM_IHPSG13_2P_512x32_c2_bm_bist   top             {s[2:0], f[5:0]}, s < 8
coarse-delay buffer 1  RM_IHPSG13_2P_512x32_c2_bm_bist   top             {s[2:0], f[5:0]}, s >= 8
window buffer          RM_IHPSG13_2P_256x32_c2_bm_bist   each partition  {s[3:0], f[3:0]}
coefficient table      RM_IHPSG13_1P_256x64_c2_bm_bist   each partition  {bank, beam[2:0], s[3:0]}
=====================  ================================  ==============  ===========================

After reset every word of every memory is written with zeros before the ports
accept traffic, so no output depends on an unwritten word. A memory word keeps
its value until it is written again. A missing sample leaves its coarse-delay
entry unwritten, and a frame with a missing sample runs no slot for it, so its
window entry is not written either. Later reads of those entries return the
value last written there. This is visible only after a ``frame_error``.

A two-port memory gives no defined data when one address is written and read in
the same cycle. The design never does this: the window buffer's newest sample is
taken from the broadcast register, and the coarse-delay read of a delay of 0
comes at least one cycle after the write.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage
synchroniser. A register copy of the synchronised reset drives each partition.
The engine has one clock and one reset, so a reset always resets all of it.

- ``rst_n`` must be low for at least 4 cycles of ``clk``, which covers the
  synchroniser, the partition's copy and one clear cycle.
- As ``rst_n`` falls, without waiting for a clock edge, ``chain_out_valid`` and
  ``status`` go to 0, and every word in flight is lost.
- After ``rst_n`` rises, every memory is cleared (512 cycles for the largest).
  Then ``status[0]`` (ready) rises. The first cycle in which ``status[0]`` is 1
  is the first cycle in which a sample or a chain word is taken. Before that,
  every input is ignored.
- Coarse delays, both banks and the status flags are zero after reset, and bank
  0 is active.

In ``test_mode`` the synchroniser is bypassed. Scan shift leaves the state
undefined, so a reset must follow test.

Status
------

``status`` is a register. Bit 0 is ready. The other bits are sticky flags,
cleared by reset or by a control packet with bit 1 set. An event that meets a
clear is kept, so its flag stays set (interface document, section Status port).

===  ==================  ===================================================
bit  name                set by
===  ==================  ===================================================
0    ready               memory clear done
1    frame_error         short, long or duplicate samples, early strobe
2    late_sums           a release before all 32 sums were pushed
3    queue_overflow      an entry or swap dropped at the write queue
4    config_error        a malformed packet or a rule broken (table above)
5    unclaimed           a local frame that no upstream block claimed
6    stray_block         an upstream block outside every window, at the head, or cut short
7    dropped_word        a forwarded word dropped at the head
===  ==================  ===================================================

Clocking and test
-----------------

One clock, ``clk``, drives every register and every memory port. There are no
other clocks. Clock gates (``sg13g2_slgcp_1`` behind a wrapper, with
``scan_enable`` as the test enable) sit on the beam accumulators, the window
register halves, the sum buffer banks, the write queue and the delay table.

The engine has two modes, which the timing constraints name:

=========  ==========  =========================================================
mode       clock       inputs
=========  ==========  =========================================================
``func``   120 MHz     ``scan_enable`` = 0, ``test_mode`` = 0
``shift``  50 MHz      ``scan_enable`` = 1, ``test_mode`` = 1
=========  ==========  =========================================================

To enter test, the clock is slowed to the shift rate (or stopped) before
``test_mode`` and ``scan_enable`` rise. Capture cycles run with ``scan_enable``
low and ``test_mode`` high. To leave test, both fall with the clock at the shift
rate, and ``rst_n`` is then held low for at least 4 cycles at the functional
rate. The state after test is not defined until that reset.

Test uses full scan with four chains in each partition and four at the top,
with one exception from release 1.4: the head override register is a spare
flop added after layout and is on no chain. It takes its D input in every
shift cycle, so ``head_mode`` is undefined in capture unless the chip number
decodes to 0, and the reset that must follow test clears it. Top
chain k runs through the top's own segment k and then chain k of partitions 0
to 3. A lockup latch ends every segment that leaves a level. Shift runs at
50 MHz (mode ``shift``).
