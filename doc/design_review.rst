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
