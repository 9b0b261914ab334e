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

ECO 2: head override
--------------------

Release 1.4 adds the head override (control operation bit 3) as a second
metal-only change on the routed release 1.3 top. We reviewed the
specification's section Head override and its packets table, the interface
rows on the override, the RTL patch to the configuration decoder, the layout
plan in the floorplan document (section Head override on spares) with its
connection plan ``eco/connections.tsv``, and the bench change, in the same way
as ECO 1.

Cycles are port cycles. A header that enters ``chain_in`` in cycle t is in the
decoder's link register in t + 1, the override register is set at the edge
that ends t + 1, and ``head_mode`` is 1 from t + 2. The frame start of frame n
reaches the chain adder in F(n) + 2, and its release timer fires in
F(n) + P + 2. That cycle reads ``head_mode`` to start the engine's own block,
whose marker leaves in F(n) + P + 5, and it opens the claim window. The
window's last cycle is F(n) + P + 98, the station cycle of a marker that
entered in F(n) + P + 95, and ``unclaimed`` is loaded there with
``head_mode``. The release rule is therefore F(n) + P >= t, and the flag is
cancelled for t <= F(n) + P + 96.

We traced the four nets that the plan joins in the routed release 1.3
netlist, and evaluated the plan's gates against the patched RTL's next state
and ``head_mode`` for all 65,536 values of their inputs (link valid, control
word, type, target, chip field, chip number, bit 3 and the override), with no
difference. We applied the connection plan to the release 1.3 database in
memory and ran OpenSTA with parasitics estimated from placement, at the slow
corner for setup and recovery and at the fast corner for hold and removal.
These figures are estimates, since the change has been neither routed nor
extracted. We built the patched bench on the patched RTL and ran its 12 runs,
which all pass, and ``make eco2-cases-check`` passes. No sign-off run of the
change was made.

No fault was found in the RTL change. It agrees with the specification in
every case below, and the layout plan's gate equations, clock leaf and reset
net agree with the RTL. Two faults lie in the layout plan. With group 7 in
use, 822 cells lie beyond the plan's 150 um spare reach (H38), and the
unscanned flop leaves ``head_mode`` unknown in scan capture, a loss that the
plan neither states nor avoids (H36). Eight wording faults in the three
documents are fixed (H6, H7, H11, H13, H15, H19, H26, H40). Four points stay
open, for the connection plan, the configuration software, the integration
notes and the bench record (H39, H41, H42, H43).

.. list-table::
   :header-rows: 1
   :widths: 4 12 16 20 18 13 17

   * - id
     - case
     - documents
     - RTL
     - layout plan
     - finding
     - covered by
   * - H1
     - Which header sets the override.
     - A control header that names this engine by its own chip number, with
       operation bit 3.
     - The register is set at the end of t + 1 when the link register holds a
       valid header with target control, a chip field equal to the held chip
       number and not 7, and ``link_word[9]``. The count and bits 4 to 8 are
       not read.
     - D is override or (not ``_07752_`` and ``_07748_`` and
       ``entry_data[41]``), through the ``nand2`` and the ``o21ai`` (H27 to
       H30).
     - agree
     - ``head``: "head override at release -3" to "+3", "head override twice"
       (bits 3 to 8, count 13). Sign-off ``rtl`` and ``equiv`` of the change
       (not run)
   * - H2
     - Packets table and paragraph, control operation bit 3.
     - Bit 3 is the head override from release 1.4. A control header has no
       payload, and its bits above 3 are ignored.
     - The decoder reads address bits 0 to 3 of a control header and never its
       count. Two released phases that send bit 3 to their own chip now make
       that engine the head, as the bench record says.
     - No change.
     - agree
     - ``config``: "configuration errors" and ``delays``: "delay clear op bits
       above 2" (regenerated), "head override twice"
   * - H3
     - Upstream words that enter in t + 1 and later (first bullet).
     - Handled as at the head. An upstream frame block is dropped with
       ``stray_block``, and packets for other chips pass as before.
     - The word from t + 1 is decoded in t + 2 with ``head_mode`` at 1, so a
       marker or sum is not passed and sets ``stray_block`` 3 cycles after it
       entered, once for each word. Packets follow ``for_other_chips`` as
       before.
     - The override reaches ``_19891_`` and ``_25330_`` through two gates and
       no register, so the cycle is the same.
     - agree
     - "head override after a claimed block", "head override after a stray
       block" (a block at t + 1)
   * - H4
     - Words that entered before t (fourth bullet).
     - They pass as at any other engine. An upstream block ends before the
       header and never meets the own block.
     - A word from t - 1 was decided in t with the strap's ``head_mode`` and
       leaves by t + 4. The earliest own marker leaves in t + 5, for a header
       in the release cycle itself, so no earlier word shares an output cycle
       with an own word.
     - No change.
     - agree
     - "head override after a claimed block", "head override after a stray
       block", "head override at release +0"
   * - H5
     - Header at F(n) + P against F(n) + P + 1, and the Chain ports bullet.
     - An own block for every frame with F(n) + P >= t, the marker in
       F(n) + P + 5 and beam k in F(n) + P + 6 + k, that is F(n) + 281 to
       F(n) + 313.
     - The release in F(n) + P + 2 reads ``head_mode``, which is 1 from t + 2.
       At t = F(n) + P the marker is injected in F(n) + P + 3 and leaves in
       F(n) + P + 5. At t = F(n) + P + 1 ``head_mode`` rises a cycle after the
       release, frame n gets no block, and frame n + 1 gets the first.
     - No register is added on the path, so the cycles are the RTL's.
     - agree
     - "head override at release -3" to "+3" (chips 1, 4 and 6)
   * - H6
     - Unclaimed window, header at F(n) + P + 96 against F(n) + P + 97.
     - The specification gave the rule as "its window closed before the
       override took effect, that is for t > F(n) + P + 96".
     - ``unclaimed`` is loaded in F(n) + P + 98 with ``head_mode``. A header up
       to F(n) + P + 96 cancels it, one in F(n) + P + 97 does not, and
       ``status[5]`` then rises in F(n) + P + 100.
     - As the RTL.
     - wording, low (made). The figure agrees. The window's last marker cycle
       is F(n) + P + 95, so the clause alone puts the boundary after
       F(n) + P + 94. The specification now keeps the figure and says why a
       header in F(n) + P + 95 or F(n) + P + 96 still cancels the flag
     - "head override at release +95", "+96", "+97"
   * - H7
     - Interface row "head override header in t, release of frame n".
     - The row said that a header in F(n) + P + 1 or later leaves frame n with
       no block "and no ``unclaimed``".
     - For t > F(n) + P + 96 an unclaimed frame n has already set ``unclaimed``
       (H6).
     - As the RTL.
     - wording, low (made). The row now refers the flag to the next row
     - "head override at release +97"
   * - H8
     - Window claimed before the header.
     - The window stays claimed, and the block leaves with the local sums
       added.
     - ``claim`` and ``block_claimed`` do not read ``head_mode``. The block's
       last sum entered before t and leaves by t + 4 with its local sum added.
     - No change.
     - agree
     - "head override after a claimed block"
   * - H9
     - Window still open and unclaimed at the header.
     - It can no longer be claimed, its sums are discarded, and ``unclaimed``
       is set only for t > F(n) + P + 96.
     - Markers from t + 1 are dropped in the decoder, so none reaches the
       window. It closes unclaimed, and the flag is masked by ``head_mode``.
     - As the RTL.
     - agree
     - "head override before a claim" (t = F(n) + P + 20)
   * - H10
     - Upstream block in flight.
     - A block that entered whole before the header passes by the usual rules.
       A block whose marker enters in t + 1 or later is dropped with
       ``stray_block``.
     - A block that ended before t was decided in the decoder with the strap's
       ``head_mode``, and the chain adder claims it or passes it with
       ``stray_block``. Later blocks go as in H3.
     - As the RTL.
     - agree
     - "head override after a stray block", "head override after a claimed
       block"
   * - H11
     - Header inside an upstream frame block.
     - Blocks and packets are never interleaved, and a control word before a
       block's 32nd sum sets ``stray_block``. The interface had no override row
       for this case.
     - ``block_cut`` ends the block and sets ``stray_block``. A claim made
       before the header stands, and its sums before the header leave with the
       local sums added. Sums after the header are stray payload words
       (``after_block`` is 0 after a header), dropped with ``config_error`` and
       not ``stray_block``.
     - As the RTL.
     - wording, low (made). The interface has a row "head override inside an
       upstream frame block" with this outcome
     - "head override inside a frame block" (no sums after the header). Sums
       after the header are not covered
   * - H12
     - Forwarded word due in the new head's block cycles.
     - Dropped with ``dropped_word``, from the first frame with F(n) + P >= t.
     - ``dropped_word`` is set when an own word meets a station word, and the
       operand stage takes the own word. A word that entered before t leaves by
       t + 4, so no word from before the header is dropped.
     - As the RTL.
     - agree
     - "head override and forwarded words" (first own block), "head override in
       mid traffic" (later ones)
   * - H13
     - Is the dropped-word rule now a rule for the configuration source at a
       non-zero engine?
     - The source's rules named only the head. The section Head override gave
       the outcome, and the integration notes give the rule at chip 0.
     - Yes. The new head drops such words as chip 0 does. Its block cycles are
       chip 0's shifted by the hop delays, so a schedule that keeps the rule at
       chip 0 keeps it at every later engine, also when chip 0 has lost its
       strobes and drops nothing itself.
     - No change.
     - wording, low (made in the specification). The rule now names an engine
       with a head override, in its own frame timing. The integration notes
       stay open (H42)
     - "head override and forwarded words"
   * - H14
     - Override with bits 0 to 2 in one header.
     - Each operation takes effect by its own rule.
     - ``swap_push``, ``status_clear`` and ``delay_clear`` read the same header
       term with their own bits. A status clear does not clear the override.
     - ``_07752_`` keeps its three loads.
     - agree
     - "head override with swap, status and delay clear"
   * - H15
     - Override for all chips (chip 7).
     - Bit 3 is ignored, and the rest of the header is applied and passed east.
     - The set term needs a chip field other than 7. An engine strapped to 7
       takes a chip 7 header as its own and does not pass it, by the existing
       rule.
     - ``_07748_`` is not (chip field = 7), so the same.
     - wording, low (made). The interface row now says "except at an engine
       strapped to 7", as the delay clear's row does
     - "head override for all chips", "head override at an engine strapped to
       7"
   * - H16
     - Override for another chip.
     - Passes east unchanged and changes nothing here.
     - The header passes by ``for_other_chips``, and the set term needs the
       chip field to equal the chip number.
     - As the RTL.
     - agree
     - "head override for another chip"
   * - H17
     - Override at an engine strapped to 0.
     - No effect, since chip 0 is the head anyway.
     - The register is set while ``head_mode`` is already 1. The header is
       consumed and its other bits apply.
     - As the RTL.
     - agree
     - "head override at an engine strapped to 0"
   * - H18
     - Override at an engine strapped to 7.
     - No effect, since a chip 7 header cannot name it alone.
     - A chip field of 7 equals the chip number but fails the chip 7 term, so
       the register never sets.
     - As the RTL.
     - agree
     - "head override at an engine strapped to 7"
   * - H19
     - Override header inside a packet.
     - The interface said that the packet ends, ``config_error`` is set and the
       override is taken.
     - ``packet_cut`` counts only a packet for this chip or for all chips. A
       forwarded packet that the header cuts sets nothing here, and any of its
       words after the header are stray payload words, dropped with
       ``config_error``. The override is taken in both cases.
     - As the RTL.
     - wording, low (made). The row now tells the two apart. The bench's phase
       for chip 1 already expects no flag
     - "head override inside a packet", "head override inside a packet for chip
       1"
   * - H20
     - Second override.
     - No effect.
     - The register stays 1.
     - The ``o21ai`` holds D at 1 while override_n is 0.
     - agree
     - "head override twice"
   * - H21
     - Reset in mid-traffic, its domain and its length.
     - Reset clears the override, words in flight are lost and
       ``chain_out_valid`` falls at once. The engine then follows its strap
       until an override after ``status[0]`` rises.
     - The register is cleared asynchronously by the decoder's ``reset_n``, the
       synchroniser's output, which falls as ``rst_n`` falls, so any reset
       length clears it. In test mode ``rst_n`` reaches it directly, as it
       reaches every register.
     - ``RESET_B`` goes to ``net9815``, which we traced from
       ``u_reset_sync.stage[1]`` through the test-mode select ``_25399_`` and
       ``place9884``. The net also resets ``link_valid`` and ``pass_valid``,
       and it is not the ``rst_n`` port.
     - agree
     - "head override before a reset" (inside an own block), "head override
       after a reset". Sign-off ``equiv`` compares register resets (not run). A
       header in the last cycle before a reset is not covered
   * - H22
     - Override during the memory clear.
     - Lost, as every chain word before ``status[0]`` rises.
     - ``link_valid`` is ``chain_in_valid`` and ``ready``, so no header is
       decoded before ``status[0]`` rises.
     - As the RTL.
     - agree
     - "head override during the memory clear"
   * - H23
     - Does ``ready`` matter?
     - Inputs are taken from the first cycle with ``status[0]`` at 1, and
       ``chip_id`` is held from then on.
     - The register does not read ``ready``, which acts through ``link_valid``
       alone. ``chip_number`` is sampled while ``ready`` is 0, so a header in
       the first ready cycle is compared with the held strap. ``ready`` falls
       only with a reset.
     - As the RTL.
     - agree
     - "head override in the first ready cycle"
   * - H24
     - Effect on the flags.
     - The status table is unchanged, and the section Head override gives
       ``stray_block``, ``dropped_word`` and ``unclaimed``.
     - The override header sets no flag. ``config_error`` comes only from a cut
       packet or stray words (H11, H19). ``stray_block`` is set by every
       upstream marker and sum after t, ``dropped_word`` by forwarded words in
       own block cycles, and ``unclaimed`` is masked from t + 2. ``late_sums``,
       ``frame_error`` and ``queue_overflow`` do not read ``head_mode``.
     - As the RTL.
     - agree
     - Full status checks before and after every header of the override phases
   * - H25
     - The engine east of the new head.
     - The own block leaves on the head's schedule.
     - The own marker leaves in F(n) + P + 5, the cycle in which an on-time
       upstream marker would have left, so the next engine sees it at its own
       release cycle.
     - No change.
     - agree
     - "head override ahead of the next engine", "head override seen by the
       next engine"
   * - H26
     - Which engines are heads.
     - The opening of the specification said that chip 0 is the head "unless a
       head override makes another engine the head", and its section Chain
       adder defined the head as ``chip_id`` = 0.
     - ``head_mode`` is the strap decode or the override, so chip 0 stays a
       head and an engine with an override is one as well.
     - As the RTL.
     - wording, low (made). Both places now say so
     - not a test case
   * - H27
     - Is ``_07752_`` not (header for this chip, target control)?
     - The plan's first table gives not (control header, target control, for
       this chip or chip 7).
     - The RTL term is ``header_control & for_this_chip``.
     - ``_24097_`` inverts ``_24096_``, a ``nor3`` of type not 2
       (``link_word[23:20]``), target not 2 (``link_word[16:15]``) and not
       (``link_valid`` and the 24-bit control compare ``_02110_`` and for this
       chip or chip 7). ``_07752_`` is therefore the RTL term inverted. Its
       loads are three ``nor2`` (swap, status clear, delay clear), and the
       ``o21ai`` adds a fourth.
     - agree
     - Trace and exhaustive evaluation here. Sign-off ``equiv`` (not run)
   * - H28
     - ``_07748_`` and operation bit 3.
     - Not (chip field = 7), and ``entry_data[41]`` is ``link_word[9]``.
     - The set term reads ``word_chip`` and ``word_address[3]``.
     - ``_07748_`` is the ``nand3`` ``_24093_`` of ``link_word[17]`` (through
       ``fanout14529``), ``link_word[18]`` and ``link_word[19]``, with one
       load, ``_24094_``. ``entry_data[41]`` is the output of the
       ``link_word[9]`` register.
     - agree
     - Trace and exhaustive evaluation here
   * - H29
     - ``_03689_`` and its loads.
     - The plan says that ``head_mode`` is the one net ``_03689_``, with the
       loads ``_19891_`` and ``_25330_``.
     - ``head_mode`` feeds the pass decision and ``stray_block`` in the
       decoder, and ``inject_next``, ``inject_marker`` and ``unclaimed`` in the
       chain adder.
     - ``_03689_`` is the ``nor3_2`` ``_19890_`` of ``chip_number[2:0]``.
       ``_19891_`` feeds ``_25336_`` (pass decision) and five repeaters
       (``place9736`` to ``wire13579``) to ``_19913_`` (``inject_marker``,
       ``inject_next``) and ``_25130_`` (``unclaimed``). ``_25330_`` feeds the
       decoder's ``stray_block``. No other gate decodes the chip number to 0,
       so the two moved loads cover every use.
     - agree
     - Trace here
   * - H30
     - Do the plan's gates equal the RTL's next state and ``head_mode``?
     - D = not ((``_07752_`` or set_n) and override_n), and the new
       ``head_mode`` = not (not (``_03689_`` or override)).
     - Next state override or (``header_control`` and chip field = chip number,
       not 7, and bit 3), and ``head_mode`` = (chip number = 0) or override.
     - Over all 65,536 values of the inputs the plan's gates give the RTL's
       next state and ``head_mode``. The flop keeps the spare's name, and the
       sign-off checks pair renamed registers.
     - agree
     - Exhaustive evaluation here. Sign-off ``rtl`` and ``equiv`` of the change
       (not run)
   * - H31
     - Clock leaf of the new flop.
     - Leaf 12 has 4 sinks and room for a fifth under the limit of 8.
     - The register is on the ungated clock.
     - We traced ``clknet_leaf_12_clk_west_regs`` back to ``clk`` through the
       west register tree, the tap delays and the trunk, with buffers only, so
       it is not gated. Its sinks are ``link_word[20]``, ``pass_word[13]``,
       ``pass_word[14]`` and the load cell ``clkload142``, so 5 with the flop,
       10 um from the leaf buffer. The flop then counts as a sink of the tree
       and no longer as a tied spare.
     - agree
     - Sign-off timing (fanout, skew) and the clock report of the change (not
       run)
   * - H32
     - Recovery and removal at the new flop.
     - The floorplan asks for timing to be rechecked after a change.
     - Asynchronous reset with synchronous release from the synchroniser.
     - Estimated recovery slack 6.35 ns (slow) and removal slack 0.53 ns
       (fast). ``link_valid`` on the same net has 6.30 ns and 1.51 ns at slow
       in the release, with extracted parasitics.
     - agree
     - Sign-off timing of the change (not run)
   * - H33
     - Hold at the new flop and on the new ``head_mode``.
     - Hold is rechecked at both corners after a change (floorplan).
     - One register, fed from the link register.
     - Estimated at fast, the flop's own loop through the ``inv_1`` and the
       ``o21ai`` has 0.236 ns of hold slack, the path from ``link_word[9]``
       0.411 ns and the path from ``_07748_`` 0.461 ns. ``head_mode`` to
       ``pass_valid`` has 0.601 ns. Leaf 12 arrives within 5 ps of leaves 10
       and 11, which clock the link register.
     - agree
     - Sign-off hold at both corners (not run)
   * - H34
     - ``head_mode`` to the chain adder at 120 MHz, through the spine
       repeaters.
     - One clock of 8.333 ns, with the constraints' uncertainty and derates.
     - ``head_mode`` reaches ``inject_next``, which selects the sum buffer read
       address in the cycle of a release.
     - With extracted parasitics the release's worst path through ``_03689_``,
       ``chip_number[0]`` to ``g_read[3].read_beam[2]``, has 2.217 ns of setup
       slack at slow. Estimated from placement, the strap path goes from 2.526
       to 2.391 ns with the ``nor2`` and inverter added, and the new flop's
       path to the same registers has 2.837 ns.
     - agree
     - Sign-off timing of the change (not run)
   * - H35
     - Extra load on ``_07752_``.
     - A spare may spend at most 0.68 ns of a register's slack (floorplan).
     - No change.
     - ``_24097_`` (``inv_1``) gains about 190 um of wire. The status clear
       path to ``status_flags[6]``, 1.231 ns of slack at slow in the release,
       loses about 0.19 ns (estimated 1.683 to 1.490 ns). Paths through
       ``_07748_`` keep over 2.3 ns.
     - agree
     - Sign-off timing of the change (not run)
   * - H36
     - The new flop is not on a scan chain. What is lost for test?
     - The specification's section Clocking and test says full scan. The
       floorplan says that a spare flop put to use stays unscanned and that the
       change's record must give the coverage lost.
     - In the RTL flow the register would be a scan flop on a chain.
     - ``SCD`` and ``SCE`` stay on the tie, so in shift the flop takes D at
       every edge and afterwards holds whatever the set term saw while the link
       register shifted. For capture its value is unknown. ``head_mode`` is
       then known only where the chip number decodes 0, and a capture that
       needs it at 0 needs a ``rst_n`` pulse in test mode, which also clears
       every scan flop with a reset. The 18 pins of the six cells (36 stuck-at
       faults) are not tested by shift and capture alone.
     - fault, low. The plan should state this loss, or gate the override with
       ``test_mode`` through the spare ``nor2_1_1`` (inputs ``test_mode`` and
       override_n), so that in test ``head_mode`` follows the scanned chip
       number alone and the functional mode is unchanged. The specification
       should name the unscanned flop
     - Scan shift simulation of the change (chain lengths unchanged, not run).
       Coverage is not measured
   * - H37
     - Control outputs after reset in four-state simulation.
     - No control output may be unknown after reset.
     - The register resets to 0, so ``head_mode`` is known after every reset.
     - ``RESET_B`` on the reset net, with ``SCD`` and ``SCE`` tied low.
     - agree
     - Four-state simulation of the change (not run)
   * - H38
     - Spare reach after the change.
     - Every cell lies at most 150 um from the centre of the nearest complete
       spare group on the final layout (floorplan, section Ties and spares).
       The plan does not say how a group in use counts.
     - No change.
     - Group 7 keeps 8 of its 14 gates, with no flop, inverter or ``o21ai``
       left. Counted as no longer complete, it leaves 822 other cells of the
       release 1.3 top beyond 150 um, up to 262.1 um (``gate_diode_352``),
       against 140.0 um with it.
     - fault, medium. The plan must say how the reach is judged after a change,
       either counting a group in use with the gates that it has left or giving
       the reduced reach as the change's figure with a pending row
     - Tie and spare check of the change (not run)
   * - H39
     - Connection plan against the release netlist.
     - One row a pin, with the driver that an existing net must have.
     - Not applicable.
     - All 20 rows name existing instances and pins, and the drivers given
       (``_24093_``, ``_24097_``, ``_19890_``,
       ``clkbuf_leaf_12_clk_west_regs``, ``place9815``) are those of the
       release netlist. The row of ``entry_data\[41\]`` gives no driver, so the
       layout stage does not check that this net is still driven by the
       ``link_word[9]`` register.
     - open, low. The row should name
       ``u_config_decoder.link_word\[9\]$_DFF_P_`` as its driver
     - The layout stage's own checks
   * - H40
     - The plan's distances and the count of unused spares.
     - The plan gave 45 um to the ``link_word[9]`` register, 100 to 200 um to
       the other drivers, and seven unused cells.
     - Not applicable.
     - Between cell origins the group lies 69 um from the ``link_word[9]``
       register, 83 um from ``_24093_``, 118 um from ``place9815``, 147 um from
       ``_19890_``, 166 and 169 um from the two loads and 189 um from
       ``_24097_``. Group 7 has 14 gates, so 8 stay unused.
     - wording, low (made). The floorplan gives the measured distances and
       eight unused gates, and says that ``net9815`` carries the synchronised
       reset
     - not a test case
   * - H41
     - What can the configuration software see and undo?
     - The documents do not say.
     - ``status`` has no bit for the override, and all 8 bits are in use. Only
       a reset clears it, and a reset also clears both coefficient banks and
       the delays. An engine that is reset follows its strap again without a
       sign, except that with no upstream blocks each of its frames sets
       ``unclaimed``.
     - As the RTL.
     - open. The documents should say how the software finds a lost override
       and that undoing one costs a reset and a full reload
     - "head override after a reset" shows the ``unclaimed`` frame
   * - H42
     - What an integrator needs.
     - The integration notes do not mention the override. They call chip 0 the
       head and give the forwarded-word rule at chip 0 only.
     - The named engine drops every upstream block, so the beams of every
       engine west of it are lost, and the blocks of an old head that still
       takes strobes are dropped with ``stray_block`` in every frame. The
       header must reach the engine after ``status[0]`` rises, by F(n) + P of
       the first frame wanted, between blocks, and again after every reset of
       that engine.
     - No change.
     - open. The integration notes need a short section on the override and its
       rules
     - not a test case
   * - H43
     - The bench change's run record.
     - The record says that the patched bench ran only on the release 1.3 RTL
       and a trial decoder, since the RTL patch was not yet available, and it
       counts 13 runs in two places, where the change keeps 12.
     - We ran the 12 runs of the patched bench on the patched RTL, and all
       pass.
     - Not applicable.
     - open. The record should be brought up to date
     - All 12 runs of the patched bench

Dispositions
~~~~~~~~~~~~

The wording faults H6, H7, H11, H13, H15, H19, H26 and H40 are fixed in the
specification, the interface document and the floorplan document with this
review. The other rows need changes to the layout plan, the integration
notes or the bench record:

- H38 (fault, medium): the layout plan should state how the spare reach is
  judged once group 7 is in use. Either the check counts a group in use with
  the gates that it has left, or the change's record gives the reduced reach
  (822 cells beyond 150 um, up to 262.1 um) with a pending row.
- H36 (fault, low): the plan should give the test loss of the unscanned flop,
  or gate the override with ``test_mode`` through the spare ``nor2_1_1`` so
  that ``head_mode`` follows the scanned chip number in test. The
  specification's test section should name the flop.
- H39 (open): the connection plan's row for ``entry_data\[41\]`` should name
  the ``link_word[9]`` register as its driver, so that the layout stage checks
  it.
- H41 and H42 (open): the integration notes need a section on the override
  (when to send it, again after every reset, the forwarded-word rule in the
  new head's frame timing, the beams lost west of it, the old head's blocks),
  and the configuration software needs to know that the override cannot be
  read back and is undone only by a reset and a full reload.
- H43 (open): the bench record should say that the patched bench passes all
  12 runs on the ECO's RTL patch, and count 12 runs.

The timing rows (H32 to H35) rest on placement estimates and must be
confirmed by the change's sign-off at both corners.

Closure
~~~~~~~

- H38: the tie and spare check judges the reach only on a released layout.
  On the ECO it leaves the group in use out and prints the reach of the 90
  complete groups as a figure (266.4 um, 893 cells beyond 150 um, run
  ``2026-12-26_eco2``). The floorplan document states the rule.
- H36: the specification's test section names the flop, and the run record
  counts the 36 stuck-at faults on the six cells' pins that scan does not
  test. The override is not gated with ``test_mode``, since that would give
  the layout a function that the RTL does not have.
- H39: the connection plan names ``u_config_decoder.link_word[9]`` as the
  driver of ``entry_data[41]``, and the connect stage checks it.
- H41 and H42: the integration notes have a section Head override under
  Configuration source.
- H43: the bench record gives the 12 runs and the patched RTL's results.
- H32 to H35: the ECO's sign-off run and the new-path report give the
  extracted slacks at both corners (run ``2026-12-26_eco2``).
