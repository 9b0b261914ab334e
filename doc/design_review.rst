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

Release 1.3: ties and spares
----------------------------

Release 1.3 replaces one tie cell per load with shared ties and adds groups of
spare cells at both levels, as planned in the floorplan document (section Ties
and spares) and counted in the specification (section Sizes, Placed cells). We
reviewed that plan against the scripts that insert the ties and spares, the
check that judges them and the slow Liberty. Each case was worked through the
routed partition built from the release 1.3 scripts, with its SPEF and the
databases of the same run after insertion, legalisation, clock tree and global
route. The top has not been routed with these scripts yet. Its cases were
worked on the resize database of the previous top flow, with its spare groups
replaced in memory by the release 1.3 insertion, and its cell counts on the
release 1.2 layout. A trial partition run with a reach repair in the
global-route stage is quoted where it shows a case. The review made no layout
or sign-off run.

Three findings are high. The routed partition fails its own tie reach
(61.1 um against 60 um), because loads move up to 26.2 um after their ties are
fixed and the plan keeps 8 um for this (T4). The tied clock of every spare flop
is an unclocked register pin, which the constrained check does not accept, in
CI's early run or in sign-off (T11). At the top, no spare group can be placed
in the spine, and the insertion then adds groups without end (T8). Two medium
findings cause most of the moves in T4. Ties and spare groups are fixed in the
rows that hold the SRAM output registers (T1), and the port buffers are added
after the ties (T2). The five low findings are gaps in the documents and the
check. Tie capacitance, spare reach, supply connections and the check's
measures otherwise agree with the plan. What was done with each finding is
given after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 16 36 6 20 18

   * - id
     - case
     - design
     - severity
     - fix
     - covered by
   * - T1
     - Tie cluster beside an SRAM halo, and spare lattice points on the
       coefficient table.
     - Global placement holds the 88 SRAM output registers in the first rows
       beyond the 20 um halos. Ties and spares are placed against fixed cells
       only and do not see these registers. On the routed partition, 45 shared
       ties (37 of them for SRAM pins) and 4 spare groups stand in those rows.
       The 4 groups come from lattice points at y = 120 um, which lie on the
       coefficient table, so each went beside the nearest cell of its
       diamond, an output register. The next legalisation moved 37 of the 154
       tie loads in the coefficient table's rows by more than 8 um, up to
       26.2 um (``u_coefficient_table.entry[61]``), and the farthest output
       register went from 40.7 to 50.3 um from its SRAM pin.
     - medium
     - In ``flow/beam_partition/repair_design.tcl``, mark the SRAM output
       registers (the single ``D`` load of each SRAM output, found as in
       ``global_place.tcl``) FIRM before ``insert_spares`` and
       ``cluster_ties`` and PLACED after them, so that ``rows_load`` counts
       them and ties and groups take the free sites around them. Say so in
       the section Ties and spares.
     - ``partition-check-ties`` (``tie_distance``). The distance of the
       output registers from their pins is not covered
   * - T2
     - Tie cluster in the partition's pin band (north edge, x 6.8 to 253 um).
     - The repair stage fixes the ties and only then adds a buffer for every
       port (``buffer_ports``, and ``insert_buffer`` 4 um below the core's top
       edge). Hold buffers and a diode beside every input pin follow in later
       stages. On the routed partition the band holds 151 port buffers, 89
       input diodes and 86 hold buffers, beside 5 ties. Of the 115 tie loads
       there, 7 moved more than 8 um after insertion, up to 23.5 um
       (``u_lane.push_i[12]``), and the farthest ends 53.1 um from its tie.
       The top's resize stage also runs ``buffer_ports`` after
       ``cluster_ties``, beside its west input registers.
     - medium
     - Move the PORT BUFFERS block of ``repair_design.tcl`` ahead of TIES AND
       SPARES, with a ``detailed_placement`` after it. In
       ``flow/beam_engine/resize.tcl``, run ``buffer_ports`` and a
       ``detailed_placement`` before ``cluster_ties``.
     - ``partition-check-ties`` and ``top-check-ties`` (``tie_distance``)
   * - T3
     - Cluster that the placement limit splits, orphans and merging.
     - A tie goes to the free site nearest its diamond's centre. Loads left
       beyond 52 um join a tie of their kind with room within 52 um, or are
       clustered again in diamonds that halve each round, and a tie of at
       most 16 loads gives them up where all of them reach other ties. The
       routed partition needed one round with no orphan and merged 2 ties.
       63 of its 126 shared ties hold 16 loads or fewer, 28 of them on SRAM
       pin rows, where the reach along the row limits a tie. The script does
       what the section Ties and spares says.
     - none
     - none needed
     - ``tie_loads`` and ``tie_distance``. The orphan rounds were not
       exercised on the partition
   * - T4
     - A load that moves after its tie is fixed, against D = 60 um.
     - The plan places ties within 52 um and keeps 8 um for later moves, from
       a move of 6 um seen on an earlier run. On the routed partition, 55 of
       the 1,777 standard-cell tie loads moved more than 8 um after insertion,
       most at the legalisation after the port buffers and the repair (up to
       26.2 um) and the rest in the global-route stage (up to 16.3 um). The
       detail-route stage moved none by more than 1.4 um.
       ``u_coefficient_table.entry[46]``/``RESET_B`` was placed 48.3 um from
       ``tie_high_100``, came to 44.8 um after the clock tree and ended at
       61.1 um, and the check fails there. SRAM pins do not move and end at
       most 59.49 um away. A trial with a reach repair at 56 um directly after
       the global-route legalisation rejoined no load and gave the same
       layout, because the antenna repair later in that stage still moves
       cells.
     - high
     - Besides T1 and T2, run a reach repair on standard-cell loads after the
       last placement change of the global-route stage (after
       ``repair_antennas`` and ``check_placement``), at 58 um, which keeps
       2 um for the detail-route antenna rounds. A load beyond it joins the
       nearest tie of its kind with room within 58 um, or else gets a new tie
       on the nearest free site, joined to the supplies before dont_touch is
       set. SRAM pins are skipped, since a trial at 56 um that included them
       split 61 SRAM pins onto 26 new ties (1,306.4 of 1,362 um2). New ties are
       named ``tie_high_K`` and ``tie_low_K``, counting on from the last,
       because ``tie_names`` accepts no other name (the trial's
       ``tie_high_reach_K`` failed it on 26 ties). The top gets the same step.
       In the section Ties and spares, replace the 8 um argument by these
       moves and the repair.
     - ``partition-check-ties`` (``tie_distance``, failing on the routed
       partition) and ``top-check-ties``
   * - T5
     - Heaviest tie net against the 300 fF default and the 225 fF kept for N.
     - The plan bounds a full tie by 64.5 fF of wire and 33 loads of 4.83 fF
       (``RESET_B`` of ``sg13g2_sdfrbpq_1``). The timer checks no limit on a
       tie output, which holds on the routed partition. Its heaviest net,
       ``tie_high_73_net`` (32 ``RESET_B`` loads), has 52.4 fF of extracted
       wire, 58.7 fF at slow, and 155.0 fF of pins, 213.7 fF in all. The
       largest tie loads are the window buffer's BIST address pins, however,
       at 5.9 to 14.0 fF (``A_BIST_ADDR[6]`` of ``RM_IHPSG13_2P_256x32``).
       ``tie_low_33_net`` ties all 16 of them with 12 other pins, which is
       196.0 fF of pins (135.2 fF by the 4.83 fF bound) and 211.9 fF in all.
       The 4 more pins of about 3.9 fF that a 32-pin window allows would take
       it to about 227 fF, over the 225 fF kept. No script reports the
       heaviest net, which the section leaves to the sign-off record.
     - low
     - In the section Ties and spares, name the BIST address pins as the
       largest tie loads. In ``macro_ties`` (``flow/scripts/ties.tcl``), end a
       window where the Liberty capacitance of its pins plus 0.194 fF/um of
       its length passes 225 fF. Add a ``tie_capacitance`` item to
       ``check_ties_spares.tcl`` that reads the level's SPEF and slow Liberty,
       holds the extracted wire of every tie net times 1.12 plus its pin
       capacitance to 225 fF, and prints the heaviest net.
     - not covered
   * - T6
     - Coupling on a long tie net to a register's ``RESET_B``.
     - 88 tie-high nets drive ``RESET_B`` of the 1,777 registers without
       reset. A dip below the pin's threshold clears such a register at any
       time, and no timing check sees it. The Liberty gives the tie cells no
       drive data, so we bounded the dip by charge sharing alone, with every
       coupled neighbour switching the same way at once and no current from
       the tie.
       The coupled share of the slow capacitance is largest on short nets,
       29.6% on ``tie_high_111_net`` (2 loads, 7.1 of 23.9 fF) or 0.32 V at
       1.08 V, and at most 10.2% (0.11 V) on a 32-load net. Both stay well
       under half the supply. The quarter of 300 fF that the plan keeps is a
       capacitance margin and does not bound this share.
     - low
     - State this bound in the section Ties and spares. Have
       ``check_ties_spares.tcl`` print the largest coupled share of a tie net
       with a ``RESET_B`` load, from the SPEF, against a limit of one third.
     - not covered
   * - T7
     - Spare lattice point on a macro, off the rows or at the core edge.
     - Such a point takes the nearest cell of its diamond, and the group goes
       to the nearest free stretch of two rows of 30 um within 40 rows. The
       partition's 28 groups all come from the lattice, and the farthest cell
       was 124.5 um from a group at insertion and is 127.6 um on the routed
       partition (limit 150 um). The insertion measures to the middle of the
       group's rows and the check to the mean of its cells' centres, which
       differ by at most 4.2 um. The groups on the coefficient table's points
       are in T1.
     - none
     - none needed
     - ``partition-check-ties`` (``spare_reach``, ``spare_groups``)
   * - T8
     - Top spine and channels.
     - The channels have hard placement blockages and no rows. The spine has
       a soft blockage, for global placement only, but ``rows_load`` takes
       every blockage as occupied, so no tie or group can stand in the spine.
       The top inserts its spares after ``repair_design`` without legalising,
       while repeaters still lie over the partitions. On the previous top's
       resize database (607 repair buffers over the partitions and 272 cells
       in the spine), the release 1.3 insertion found no site within 140 um
       of a spine cell at 1735.44, 716.31 um. It added a group for that cell
       more than 1,200 times, each of them in the strips and out of reach, and
       stopped at "spares: no room for group 1401". With soft blockages
       left free and the database legalised first, the same insertion gave
       83 groups (76 on the lattice), with the farthest cell 139.9 um from a
       group.
     - high
     - In ``rows_load`` (``flow/scripts/rows.tcl``), skip soft blockages. In
       ``flow/beam_engine/resize.tcl``, run ``detailed_placement`` after
       ``size_buffers_for_load`` and before ``insert_spares``, as the section
       Ties and spares already states. In ``insert_spares``, stop with an
       error when the group added for the farthest cell leaves that cell
       beyond the radius.
     - ``top-check-ties`` (``spare_reach``, ``spare_groups``). Today the top's
       resize stage fails
   * - T9
     - Cells added after the spares (clock tree and hold buffers, antenna
       diodes, the top's ECO stage) against the 150 um reach.
     - In the partition, the tree's 514 cells, the repair and 145 diodes
       left the farthest cell at 127.6 um. At the top the insertion leaves
       10.1 um for the 4.2 um centre offset and later moves (T8). The lockup
       latches move beside the partitions' scan inputs in the spine in the
       clock tree stage, and the ECO stage shifts the cells beside each new
       diode by 1.44 um, fixed ties and spare cells included, since
       ``setLocation`` does not check dont_touch. No top layout with spares
       has been measured yet.
     - none
     - none needed
     - ``top-check-ties`` (``spare_reach``) on the top's final layout, after
       the ECO stage
   * - T10
     - Spare flop tied off, scan chains, four-state reset, equivalence and
       power.
     - Every input of the 28 spare flops, ``CLK`` included, is on its group's
       ``tielo``, and ``Q`` is open. They stand off the chains, and the
       floorplan and scan check and the chain tracer skip ``spare_*`` names.
       In the four-state simulation each flop is held in reset (``Q`` = 0) and
       feeds nothing. A group leaks 10.7 nW at slow by the Liberty, 0.3 uW for
       the partition's 28. The equivalence and RTL checks of sign-off will
       meet 28 registers and 364 gates that the synthesised netlist lacks,
       all with open outputs. No sign-off run has judged that yet.
     - none
     - none needed
     - ``spare_inputs``, ``spare_outputs``, ``spare_scan`` and
       ``spare_clock`` of the tie and spare check, ``spare_flops_off_chains``
       of ``partition-check``, ``reset-x-gates``. Equivalence is covered only
       by ``make signoff``
   * - T11
     - Constraints with an unclocked spare flop.
     - OpenSTA's ``check_setup`` on the placed partition (the input of CI's
       early run) and on the routed one reports "There are 28 unclocked
       register/latch pins", which are the spare flops' ``CLK``, and nothing
       else. Case analysis on those pins does not clear it. The constrained
       check of sign-off requires a clean ``check_setup``, so the partition's
       early run in CI and its sign-off fail, and the top's will with its 83
       to 86 flops. The plan keeps the flop off the tree to save clock power,
       which is about 3 uW a flop at the typical corner (0.02 pJ of clock
       energy a cycle in the typical Liberty, at 120 MHz).
     - high
     - Join each spare flop's ``CLK`` to the clock net in ``insert_spares``
       (partition) and before the top's clock tree stage, so that it becomes
       a sink of a leaf, with ``D``, ``RESET_B``, ``SCD`` and ``SCE`` still on
       the group tie. This costs about 0.08 mW a partition against its
       16.0 mW goal. In ``check_ties_spares.tcl``, let ``spare_clock`` require
       ``CLK`` on a clock net and ``spare_inputs`` skip that pin. In the
       section Ties and spares, say that the flop is a sink held in reset,
       and drop the clocking step from the metal-only change.
     - ``partition-early`` (CI) and the constrained check of
       ``make signoff``, both failing today
   * - T12
     - Metal-only change that puts a spare flop to use.
     - The plan takes ``RESET_B`` from the reset network or from a tie-high
       net with fewer than N loads. On the routed partition 11 of the 28
       spare flops have no such tie within 60 um (the farthest is 161.1 um
       away), so that change breaks D. For the clock, 95 of the 302 leaf nets
       already hold 8 sinks, and the nearest leaf buffer with room is up to
       200.7 um from a spare flop (moot once T11 is fixed). A flop put to use
       stays off the chains, and the scan checks do not report it, since they
       skip ``spare_*`` names.
     - low
     - In the section Ties and spares, take ``RESET_B`` from the reset
       network where the register must reset, and otherwise from a spare
       ``inv_1`` of the same group fed by the group tie. Say that a spare flop
       put to use is not scanned and that the change's record states the
       loss of coverage.
     - not covered until such a change is made, by its own sign-off
   * - T13
     - dont_touch and the supply connections.
     - ``global_connect`` skips dont_touch cells. A test instance marked
       before ``global_connect`` kept ``VDD`` and ``VSS`` open, and an
       unmarked one was joined. Both scripts join the supplies first and mark
       the cells after, and every supply pin of the 18,136 cells of the routed
       partition, its 546 tie and spare cells included, is on its net. The
       later ``global_connect`` calls only serve cells added after them. A
       tie added later (T4) must also be joined before it is marked.
     - none
     - none needed
     - ``partition-check`` (``supply_pins``, CI, on the placed partition) and
       LVS in ``make signoff``
   * - T14
     - The check's measures against the document's wording.
     - The spare reach is measured to the mean of the cells' centres of a
       complete group, and the tie area sums every ``tiehi`` and ``tielo``,
       spare and lockup ties included, as the document says. The spare share
       is taken over every standard cell but fill and decap (1.95% on the
       routed partition, 5,334.3 of 274,019.8 um2), as the document says, but
       the pitch table beside it gives shares over the area less ties, fill
       and diodes (2.00% for the same 28 groups). The specification's count
       puts the spare ties under spares, while the tie area counts them.
     - low
     - Give the pitch table's shares over every standard cell but fill and
       decap. In the specification (section Sizes, Placed cells), note that
       the tie area limit also counts the spare groups' ties.
     - ``spare_share``, ``tie_area``
   * - T15
     - Tie area at most a tenth of release 1.1's (1,362 um2 partition,
       4,188 um2 top).
     - The limits are a tenth of release 1.1's ``tiehi`` area (1,876 and
       5,770 cells of 7.2576 um2). ``tielo`` is outside that base but is
       counted by the check, so the limit is met with room to spare. The
       routed partition has 1,117.7 um2 in 154 ties (126 shared, 38 of them
       on SRAM pins, and 28 in spare groups), which leaves room for 33 more.
       The top has not been measured.
     - none
     - none needed
     - ``tie_area`` of ``partition-check-ties`` and ``top-check-ties``
   * - T16
     - Placed cells by kind against the planned 79,000.
     - The specification's table is still empty. The check's kinds give, for
       the routed partition, 15,493 logic, 1,438 buffers and repair, 126
       ties, 420 spares, 514 clock tree and 145 diodes, 18,136 placed. The
       release 1.2 top has 19,160 logic, 6,877 buffers and repair, 6,166 ties,
       2,151 clock tree and 1,971 diodes, 36,325 placed. With shared ties and
       about 86 groups the top comes to about 31,800 (estimate) and the engine
       to about 104,300, 32% over the plan. Engine logic (81,132) is within
       3% of the plan, but the top's own logic is 47% over its 13,000 and the
       partition's 6% under its 16,500, so "the logic row is close to what
       the plan counted" holds for the engine column only. The check counts
       the tree's buffers, inverters and delay cells as the clock tree, where
       the specification says its buffers.
     - low
     - Fill the table from the check's ``cells`` lines on both routed
       layouts. Say that the logic row is close to the plan for the engine,
       with the top's own logic well above its planned 13,000. Define the
       clock tree row as the tree's buffers, inverters and delay cells.
     - ``cells`` lines of ``partition-check-ties`` and ``top-check-ties``
       (printed, no limit)

Dispositions
~~~~~~~~~~~~

The rows were taken up before the final layouts of both levels were run.

- T4 (made): a reach repair runs after the last legalisation of each level's
  global route stage, after the antenna repair in the partition. It moves a
  standard-cell load more than 56 um from its tie to the nearest tie of its
  kind with room, or to a new tie named as the shared ones and joined to the
  supplies before it is marked. SRAM pins are skipped. On the final partition
  it moved one load and the largest reach is 59.5 um, on an SRAM pin. The plan
  gives the moves and the repair in place of the 8 um argument.
- T1 and T2 (not made as proposed): the reach repair of T4 covers the moves
  that the output registers and the pin band bring, so the SRAM output
  registers are not fixed during the insertion and the port buffers keep
  their place in the stage. The output registers' distance from their pins
  stays uncovered by a check.
- T5 (made in the check, not in ``macro_ties``): the tie and spare check now
  holds every tie net to 225 fF, with the Liberty's pin capacitance and the
  extracted wire times 1.12, and its bad copy with two full ties on one fails
  on it. On the final partition the heaviest net is 212.3 fF
  (``tie_high_87_net``) and the heaviest net on SRAM pins 108.3 fF. The plan
  quotes both.
- T6 (made in the plan only): the coupling bound is stated. The check does
  not measure coupled shares.
- T8 (made): soft blockages are left free, the top legalises before its
  spares go in, and an added group that misses its cell stops the stage. The
  first routed top then still had 46 cells over 150 um, up to 313 um, all
  added after the spares by the clock tree and the routing repair in the
  spine's east end and the channels beside the west SRAMs. The top's global
  route stage now adds groups for such cells, narrower where that stands
  nearer, before its last incremental route.
- T11 (finding withdrawn): the sign-off command's constrained check passed
  with the 28 tied spare clocks, both in the partition's whole run (19 of 19
  items) and in its early run on the placed partition. The spare flop stays
  off the tree, as the plan wants, and the plan notes the unclocked pins.
- T12 (made in the plan): ``RESET_B`` comes from the reset network or from
  the group's own ``inv_1``, and a spare flop put to use is unscanned, with
  the coverage loss given in the change's record.
- T14 (made): the plan states the check's base for the spare share, and the
  specification says that the tie area limit counts the spare ties.
- T16 (made): the specification's table is filled from the check's ``cells``
  lines of both final layouts, and the clock tree row is defined as the
  check counts it.
