Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: traffic at the rule limits, error cases,
resets, budgets across the boundary and the floorplan. A second reading of the
plan added cases S1 to S3. Every case below held for the plan as it then stood,
and the fix is part of the specification. The last column names the testbench
run (``+test=...``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Upstream sums were paired with whichever local frame was ready. A chip
       with a late input frame is ready about 117 cycles after its west
       neighbour, so frame n of one chip was added to frame n-1 of the next,
       with no flag.
     - high
     - Local frame n is released at the fixed cycle F(n) + 276. An upstream
       block claims frame n when its marker enters within 96 cycles from
       there. Others pass unchanged and set ``stray_block``.
     - ``upstream``
   * - R2
     - A one-frame sum buffer was overwritten by frame n+1's pushes while
       frame n's on-time upstream sums were still arriving.
     - high
     - Two sum banks by frame parity in the chain adder.
     - ``upstream``, ``workload``
   * - R3
     - The head sent its sums only in idle output cycles, so a long packet
       for another chip delayed them by up to 256 cycles.
     - high
     - The head sends its marker and 32 sums back to back from F(n) + 281.
       A forwarded word due in those cycles is dropped and sets
       ``dropped_word``.
     - ``head``
   * - R4
     - Kind wires beside the chain data did not exist at the neighbours, so a
       header would be taken for a sum.
     - high
     - In-band marking: sums saturate to +-(2^23 - 1), control words carry
       0x800000 in I, payload words have zeros in bits 47 to 32.
     - ``link``
   * - R5
     - Coefficient writes drained only when the lane was idle, and a busy lane
       can last 640 cycles, so a 16-entry queue overflowed under ordinary
       loads.
     - high
     - A free write cycle after every fourth slot, a traffic limit of 16
       queue items per 640 cycles, and a sticky ``queue_overflow``.
     - ``queue``
   * - R6
     - The first engine consumed a packet for all chips, so an all-chip swap
       reached only chip 0.
     - medium
     - Packets for all chips are applied and passed east.
     - ``config``, ``head``
   * - R7
     - Entries sent behind a bank swap went to either bank, depending on when
       the queue drained.
     - medium
     - The swap is an item in the write queue. Entries behind it wait until no
       slot of an earlier frame reads the table and go to the new loading
       bank.
     - ``config``, ``swap``
   * - R8
     - Frames closed by counting 16 samples, so a missing or extra sample
       shifted every later frame.
     - medium
     - A frame closes at its 16th sample or at the next strobe. Duplicate,
       extra and missing samples and early strobes set ``frame_error``.
     - ``frames``
   * - R9
     - Writes applied at a fixed offset in the slot needed a delay line of
       73-bit writes in every partition.
     - medium
     - The top times ``cfg_write`` to reach the table in a free cycle. The
       partition asserts that a write never meets a read.
     - ``queue``, assertion in ``beam_partition``
   * - R10
     - The plan's 54% utilisation (cells over the core less macros) is not
       the figure that the tools report (cells and macros over the core).
     - medium
     - The floorplan check measures the plan's figure and reports the tools'
       one beside it.
     - the floorplan check in CI
   * - S1
     - Samples that enter late in the frame (cycles 144 to 159) finish their
       sums near cycle 293, after the fixed release, so the first beams left
       with an older frame's sums and no flag.
     - high
     - The arrival rule bounds the k-th sample by min(8k + 100, 144 + k). P is
       derived from both bounds (sums complete by 254, P = 276, latency bound
       met at up to 283). An early release sets ``late_sums``.
     - ``arrival``
   * - S2
     - A waiting swap held the 16-entry queue, so a swap followed by a
       permitted 16-entry packet lost an entry, and a swap before the first
       strobe blocked all later loading.
     - high
     - The queue holds 16 entries and one swap, swaps count in the traffic
       limit, and with no frame to follow a swap takes effect once the lane
       is idle.
     - ``swap``, ``queue``
   * - S3
     - A swap applied at the next frame's first slot took effect in
       different frames on different engines, because first slots depend on
       sample arrival.
     - high
     - A swap applies from the first frame whose strobe enters after its
       header, and each frame's slots carry its bank.
     - ``swap``

ECO 1: delay clear
------------------

Release 1.2 adds the delay clear (control operation bit 2) as an ECO on the
routed top, and we reviewed it in the same way. The clear header was worked
through the patched RTL cycle by cycle and in a short simulation, against the
strobe, delay packets, the other control operations, chip addressing, reset
and scan. Cycles here are port cycles. A header that enters the chain port in
cycle t is decoded in t + 1, and the 16 pending delays are set to 0 at the edge
that ends it. A strobe that enters the sample port in cycle s is accepted in
s + 1, where the active delays take the pending ones, and a sample in the
strobe cycle takes its delay from the pending table.

No fault was found in the RTL change. Three rows of the interface document and
one sentence of the integration notes needed wording fixes (E10, E12, E18, E19),
which are now made.
The ``delays`` run passes all its delay clear phases on the patched RTL. A
clear decoded one cycle late fails "delay clear at strobe -1", and a clear that
also writes the active delays fails the run as well.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 6 18 20

   * - id
     - case
     - patched design
     - severity
     - fix
     - covered by
   * - E1
     - Clear header 2 or 1 cycles before a strobe (t = s - 2 or s - 1).
     - The clear is in the decoder only in t + 1, and the pending delays are
       0 from t + 2. The strobe is accepted in s + 1, which is t + 2 or
       later, so the active delays take the zeros and the sample in the strobe
       cycle reads 0 from the pending table. Every sample of that frame gets
       delay 0.
     - none
     - none needed
     - ``delays``: "delay clear at strobe -2", "delay clear at strobe -1"
   * - E2
     - Clear header in the strobe's own cycle (t = s).
     - The clear is decoded in the cycle in which the strobe is accepted. The
       active delays and the sample in the strobe cycle take the pending
       delays as they were, and the pending delays become 0 at the same edge.
       The frame keeps its delays and the next frame gets 0, as after a delay
       header in the strobe's cycle.
     - none
     - none needed
     - ``delays``: "delay clear at strobe +0"
   * - E3
     - Clear header 1 to 4 cycles after a strobe (t = s + 1 to s + 4).
     - The strobe has already been accepted when the clear is decoded. The
       clear writes only the pending delays and never the active ones, so the
       rest of the open frame keeps its delays. The zeros apply from the next
       strobe.
     - none
     - none needed
     - ``delays``: "delay clear at strobe +1" to "delay clear at strobe +4"
   * - E4
     - Sample in the strobe cycle, through the ``write_delayed_frame``
       selection.
     - A clear and a delay word are both chain words, decoded in the same
       stage, so ``active_write`` is never set in a cycle with
       ``delay_clear``. The clear changes only the pending registers and adds
       no path to the selection, so the late strobe path is as before. The
       sample takes 0 for a header at s - 1 and the old delay for one at s.
     - none
     - none needed
     - ``delays``: "delay clear at strobe -1", "delay clear at strobe +0"
   * - E5
     - Delay packet and then a clear, in one frame after its strobe.
     - The packet's words reach only the pending delays. The clear sets them
       to 0 with the rest, the open frame keeps its delays and the next frame
       gets 0 on every subarray.
     - none
     - none needed
     - ``delays``: "delay clear after delay packet"
   * - E6
     - Clear and then a delay packet 1 to 3 cycles behind it, and a clear
       followed by a delay header that a strobe then overtakes.
     - The packet's words write over the zeros, so the next frame gets the
       packet's delays on its subarrays and 0 elsewhere. Where the strobe
       comes after the packet's header, the words up to the strobe reach that
       frame through the pending delays and the later ones through the active
       delays. The later header wins in both cases.
     - none
     - none needed
     - ``delays``: "delay clear before delay packet". The overtaken variant
       is in the same phase
   * - E7
     - Delay packet overtaken by a strobe, then a clear in the same frame.
     - The words after the strobe were written to the active delays too, and
       the clear does not touch them, so the open frame keeps them. The next
       frame gets 0 on every subarray.
     - none
     - none needed
     - ``delays``: "delay clear after overtaken packet"
   * - E8
     - Clear header inside a delay packet, with and without a strobe that
       overtook the packet.
     - The header ends the packet, ``config_error`` reads 1 from t + 3, and
       the clear applies. The words before it are cleared for the next frame,
       and those that a strobe overtook stay in the open frame. The packet's
       remaining words are stray payload words.
     - none
     - none needed
     - ``delays``: "delay clear inside delay packet". The overtaken variant
       is in the same phase
   * - E9
     - One header with bits 0, 1 and 2, alone and inside a delay packet.
     - ``status`` reads the cleared flags from t + 2. The swap and the zero
       delays both apply from the next strobe. Inside a packet, the cut's
       ``config_error`` reads 0 in t + 2 and 1 from t + 3, so the header's
       own status clear does not hide it, as with bit 1 alone.
     - none
     - none needed
     - ``delays``: "delay clear with swap and status clear". The variant
       inside a packet is in the same phase
   * - E10
     - Clear for all chips (chip 7) at a chain member and at the head.
     - Applied here and passed east unchanged in t + 5. At the head, a clear
       that is due to leave in the head's block cycles is applied there but
       dropped, with ``dropped_word``, like any forwarded word. Each engine
       binds the clear to its first strobe after the header, and headers and
       strobes have the same hop delay, so an all-chip clear applies in the
       same frame at every engine. The integration notes (section
       Configuration source) say this of swaps only.
     - low
     - Name the delay clear beside the swap in that sentence of the
       integration notes.
     - ``delays``: "delay clear for all chips", "delay clear for all chips
       dropped at the head"
   * - E11
     - Clear for another chip, with bit 2 alone and with bits 0 to 2.
     - ``delay_clear`` stays 0 and the header leaves east unchanged in
       t + 5. No delay, bank or flag changes.
     - none
     - none needed
     - ``delays``: "delay clear for another chip"
   * - E12
     - Chip 7 clear at an engine strapped to 7.
     - Applied, and not passed east, because such an engine takes all-chip
       packets as its own (interface document, section Top ports). The row
       "delay clear for another chip" of the interface document says that a
       chip 7 clear passes east, with no exception. Chip numbers are 0 to 6,
       so no site has such an engine.
     - low
     - Add "except at an engine strapped to 7" to that row.
     - ``delays``: "delay clear at an engine strapped to 7"
   * - E13
     - Operation bits above 2, and bit 2 outside a control header.
     - A control header with address 0x1FC clears, whatever its count, and
       one with 0x1F8 does nothing. Bit 2 in a delay header is part of its
       start address, and in a target 3 header it is ignored.
     - none
     - none needed
     - ``delays``: "delay clear op bits above 2". Bit 2 outside a control
       header is in the same phase
   * - E14
     - Reset with a clear header in the decoder's input register, and a
       clear in the first cycle in which ``status[0]`` reads 1.
     - Reset clears ``link_valid`` and both delay tables at once, so the
       header is lost and every delay is 0 anyway. A header in the first
       ready cycle is taken, applied and passed east 5 cycles later.
     - none
     - none needed
     - ``delays``: "delay clear and reset"
   * - E15
     - A chip 7 header with bits 0 to 2 in every cycle of the memory clear.
     - ``link_valid`` is gated by ready, so none is decoded or passed east and
       the bank does not swap. The first one taken is the header of the first
       ready cycle.
     - none
     - none needed
     - ``delays``: "delay clear during memory clear"
   * - E16
     - Clear among random frames, upstream blocks and a later delay packet,
       and a clear inside a frame block or a coefficient packet.
     - The clear is one control word and reaches neither the write queue nor
       the lane nor the chain adder. Inside a frame block it ends the block
       with ``stray_block``, and inside a coefficient packet with
       ``config_error``, as any control word does.
     - none
     - none needed
     - ``delays``: "delay clear in mid traffic". A clear inside a frame block
       and one inside a coefficient packet are in the same phase
   * - E17
     - Scan, at the delay table's clock gates.
     - The change adds no register, so the scan chains stay as in release
       1.1. The 16 pending-delay gates take ``delay_clear`` into their
       functional enable, and ``scan_enable`` still forces them on in shift.
       ``delay_clear`` is 0 after reset, since ``link_valid`` is reset, so no
       gate enable is unknown. The new enable cone is timed by the ECO
       level's sign-off in both modes.
     - none
     - none needed
     - ECO level sign-off (modes ``func`` and ``shift``). Not covered by a
       bench phase
   * - E18
     - Interface row "delay clear header in t, strobe in t + 1 to t + 4".
     - The RTL gives zeros for the first strobe at t + 1 or later, at any
       distance, so the range reads as a window that does not exist. The row
       also says that the frame gets zero delays for all its samples, which
       is false where a delay packet's header enters between the clear and
       the strobe (E6), by the later-header rule of the specification
       (section Coarse delay).
     - low
     - Reword the case as "delay clear header in t, strobe in t + 1 or
       later" and the outcome as "the first such frame gets zero delays from
       its first sample on, except where a delay packet whose header entered
       after the clear writes over them".
     - ``delays``: "delay clear at strobe -4" to "delay clear at strobe -1",
       "delay clear before delay packet". A delay header between the clear
       and a strobe 4 cycles later is in the last of these
   * - E19
     - Interface row "delay clear header inside a delay packet", for a
       packet that a strobe overtook.
     - The row says that the packet's words before the clear are cleared. The
       words that the strobe overtook were also written to the open frame and
       stay there (E8), which the row leaves to be inferred from the row
       above it.
     - low
     - Add "for the next frame. Words that a strobe overtook stay in the open
       frame".
     - ``delays``: "delay clear inside delay packet"
