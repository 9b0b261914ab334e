ECO 2 bench: head override
==========================

Release 1.4 adds the head override, a control header for this chip with
operation bit 3, which makes the engine the head of its chain until reset
(specification, sections Head override and Packets; interface document,
sections Chain ports and Where requests meet). The released bench and cases
stay as they are. The bench change is ``eco/02_bench.patch``, applied by
``make eco2-src``. The new phases run at the end of run ``test=head``, since
the design allows at most 12 runs.

What changed
------------

- The reference model keeps the cycle t of the first override header that it
  takes, from a header for this chip's own number only, and never at an engine
  strapped to 0 or from a chip 7 header. A marker that enters after t is
  dropped with ``stray_block`` as at the head. Every frame with F(n) + P >= t
  gets an own block on the head's schedule, and the head's rule for forwarded
  words applies in those block cycles. A window that no block claimed sets
  ``unclaimed`` only for t > F(n) + P + 96. Each phase starts from a reset and
  the model sees no chain word before ``status[0]``, so reset and the memory
  clear needed no change.
- The case generator appends 30 phases to run ``head``, after its phase
  "head traffic". Upstream
  markers in it carry low bits 0xA5xxx, so that an own marker (low bits 0) and
  a passed one differ on ``chain_out``. A new intent, ``expect_block``, makes
  the generator fail when the model gives an own block to a frame that the
  case is written not to have, or the reverse.
- The testbench is unchanged. Its record code for a chain word held through
  the memory clear (code 8) covers the header during the memory clear.

Regenerating every run with the new model changes two old phases, both of
which send bit 3 to their own chip, and nothing else:

- ``config``, "configuration errors" (chip 4): the header with operation bits
  0x1FC and count 42 now makes the engine the head. Upstream blocks after it
  are dropped with ``stray_block`` and the engine sends its own.
- ``delays``, "delay clear op bits above 2" (chip 2): the same, from the header
  with bits 0x1F8 and count 13.

Both keep their stimulus words. Their ``stimulus.hex`` still changes, because
the status checks carry the expected value, and ``stray_block`` now rises in
them. The header 0x1FD at chip 0 in ``swap`` changes nothing, because that
engine is the head already. The released cases therefore fail on release 1.4
RTL in these two phases alone. On a trial copy of the decoder with the
override added (below)::

    MISMATCH test=config phase 2 (configuration errors) cycle 2358: chain_out_data is 00008e_003a0e, expected d65446_eb388f
    BENCH FAIL test=config: 358 mismatches
    MISMATCH test=delays phase 18 (delay clear op bits above 2) cycle 1508: chain_out_data is 000000_000000, expected 36b648_ce4e76
    BENCH FAIL test=delays: 262 mismatches

New phases
----------

Every phase checks every output word. In each one, n is the frame whose
release the header is placed against. Full status is checked before and 12
cycles after each header, and ``unclaimed`` 14 cycles after the window's last
cycle. Those checks sit where all of the model's flag delays agree. The last
column gives the mismatches on the release 1.3 RTL.

==========================  =====  ==============================================  ========================  ========
phase                       chip   what it shows                                   covers                    1.3
==========================  =====  ==============================================  ========================  ========
head override at release    1 4 6  frames 0 to 3 claimed, no upstream block for    header and release of     135, 102
-3 ... +3 (7)                      n. At -3 to +0 frame n gets an own block. At    frame n, Chain ports
                                   +1 to +3 it gets none and no ``unclaimed``,     bullet
                                   and frame n + 1 is the first own block
head override at release    5 2 5  no upstream block for n. ``unclaimed`` stays 0  open claim window,        103,
+95, +96, +97                      at +95 and +96 and is set at +97. Own blocks    unclaimed                 103, 99
                                   from frame n + 1
head override after a       3      the block claims n and ends in t - 1, and       open claim window,        133
claimed block                      leaves with local sums added. A second block    claimed; block in flight
                                   at t + 1 is dropped
head override before a      5      header at F(n) + P + 20, the block at t + 1 is  open claim window,        135
claim                              dropped. No block for n and no ``unclaimed``    unclaimed; next block
head override after a       1      a block outside every window ends in t - 1 and  block in flight           141
stray block                        passes with ``stray_block``, one at t + 1 is
                                   dropped, n gets its block
head override inside a      3      header after 12 sums of the block that claimed  block in flight, cut      100
frame block                        n. The 12 sums leave added, ``stray_block``,
                                   own blocks from n + 1
head override and           4      t = F(n) + P + 1. A 33-word packet for chip 5   forwarded word in the     136
forwarded words                    due in what would be n's block cycles passes.   new head's block cycles;
                                   A 37-word packet for chip 6 loses the 33 words  other chips' packets
                                   due in n + 1's block (``dropped_word``) and
                                   passes two before and two after. Later a chip
                                   0 packet passes, and an own and a chip 7 delay
                                   packet apply
head override with swap,    2      bits 0 to 3 in one header: new bank and zero    bits 0 to 2 in one        235
status and delay clear             delays from the next strobe, ``config_error``   header
                                   cleared, own blocks
head override for all       3      chip 7 with bits 0 to 3: swap, status clear     chip 7                    0
chips                              and delay clear apply, the header passes east,
                                   no head (``unclaimed`` set for a frame without
                                   a block)
head override for another   4      chip 5 with bits 0 to 3 and chip 0 with bit 3   another chip              0
chip                               pass east, nothing changes here
head override ahead of the  2      override before the first frame, full           downstream view           268
next engine                        coefficient table, packets for chip 3
                                   forwarded. The generator checks that the
                                   output equals the next phase's word for word
head override at an engine  0      same traffic, an upstream block dropped, an     strap 0                   0
strapped to 0                      own override at F(2) + P + 1 leaves frame 2's
                                   block in place
head override seen by the   3      chip 3 fed with the new head's predicted        downstream view           0
next engine                        output, its strobes 5 cycles later. It claims
                                   every block, with no ``stray_block`` or
                                   ``unclaimed``
head override inside a      5      own coefficient packet cut after 3 words:       inside a packet           134
packet                             ``config_error``, and the override is taken
head override inside a      6      a chip 1 delay packet cut after 4 words passes  inside a packet           134
packet for chip 1                  as it came, no flag, the override is taken
head override twice         6      a second header at F(n) + P + 1 leaves frame    second override           201
                                   n's block, a third with bits 3 to 8 and count
                                   13 does nothing
head override at an engine  7      a chip 7 header with bits 2 and 3 is taken as   strap 7                   0
strapped to 7                      own, the delays clear, no head, nothing
                                   passes. A chip 6 override passes east
head override during the    3      an own override held through both memory        memory clear              0
memory clear                       clears (a reset falls inside the first) is
                                   lost
head override in the first  1      override in cycle 0: every frame gets an own    reset, first cycle after  202
ready cycle                        block and every upstream block is dropped       it
head override before a      2      the reset falls inside an own block             reset in mid-traffic      79
reset
head override after a       2      a chip 5 override in cycle 0 passes east.       reset, first frame after  133
reset                              Frames 0 to 3 are claimed, frame 4 sets         it
                                   ``unclaimed``, and a new override makes the
                                   engine the head again
head override in mid        4      14 frames of random arrival, blocks with gaps,  mixed traffic             355
traffic                            reloads, swaps and packets for several chips,
                                   random bits on the ports during reset
==========================  =====  ==============================================  ========================  ========

Release 1.3 RTL
---------------

``make eco2-bench-frozen`` builds the patched bench on main's ``rtl/`` and
runs ``test=head``. It passes only when the run fails, every mismatch lies
in a "head override ..." phase, and the six phases whose outcome bit 3 does
not change (chip 7, another chip, straps 0 and 7, the next engine, the memory
clear) pass::

    MISMATCH test=head phase 2 (head override at release -3) cycle 1821: chain_out_valid is 0, expected a word 800000_100000
    BENCH FAIL test=head: 3537 mismatches
    eco2-bench-frozen: the 1.3 RTL fails 24 of 30 head override phases, 3537 mismatches, as it must

At +96 the release 1.3 RTL sets ``unclaimed``, which is what the boundary
phase is for::

    MISMATCH test=head phase 10 (head override at release +96) cycle 1960: status is 00100001, expected 00000001 under mask 11111111

The target was seen to fail with the trial decoder in place of main's RTL (0
mismatches), and with a phase that fails named among the unchanged ones. ``make
eco2-cases-check`` regenerates the patched cases from the patched generator and
compares them. An edited expected word was seen to fail it.

Trial decoder and faults
------------------------

To show that the cases can be met, we added the override to a copy of the
decoder: a register set by a control header with bit 3 for the engine's own
number (not 7), cleared by reset, and ORed into ``head_mode``. This copy is
not the ECO's RTL change and is not committed. All runs of the patched
bench pass on it, with no change to the chain adder. Its ``head_mode`` rises
in t + 2, which gives both the release rule F(n) + P >= t and the
``unclaimed`` boundary t <= F(n) + P + 96.

We then built seven faulty copies of the trial decoder and ran ``head``,
``config`` and ``delays``. Each one fails ``head``:

==================================  ==========  ===================================================
fault                               mismatches  failing phases
==================================  ==========  ===================================================
taken from a chip 7 header          472         for all chips, strapped to 7
taken from any chip's header        879         the two above, another chip, after a reset
kept through reset                  4929        nearly every phase, and 4 phases of ``delays``
taken during the memory clear       270         during the memory clear
``head_mode`` one cycle late        40          release +0, +96, after a claimed block, after a
                                                stray block, before a claim
``head_mode`` one cycle early       71          release +1, +97, forwarded words
swap dropped when bit 3 is set      125         with swap, status and delay clear, for all chips
==================================  ==========  ===================================================

Readings of the specification
-----------------------------

- ``unclaimed``: the specification gives the rule as "its window closed
  before the override took effect, that is for t > F(n) + P + 96". The last
  window cycle is F(n) + P + 95, so the phrase alone could put the boundary a
  cycle or two earlier. We follow the figure, which both documents give. A
  header at F(n) + P + 96 comes after the window has closed and still cancels
  the flag. Phases +95, +96 and +97 fix the boundary to the cycle.
- A forwarded word that entered before t cannot be due in an own block cycle,
  because the first own marker leaves in t + 5 or later. The model therefore
  applies the dropped-word rule to every own block cycle, with no test on the
  word's entry cycle.
- A header that cuts an upstream block breaks the rule that blocks and packets
  are never interleaved. The model takes it by the existing control word rule:
  the block ends with ``stray_block``, a claim made before the header stands,
  and its sums so far leave with the local sums added. Sums of the cut block
  after the header would count as stray payload words (``config_error``) at
  the new head. The phase sends none.
- The engine keeps its chip number for packets, so a packet for chip 0 passes
  east of a new head like any packet for another chip.

Bench times
-----------

The override phases take 0.9 to 1.1 s of Verilator wall time on this shared
machine (release 1.3 RTL and trial decoder), against 0.8 s for ``delays``.
With them, run ``head`` has 21,174 stimulus records, within the bench's
32,768. The whole bench of 12 runs stays far inside its 40 s.

Patched RTL
-----------

With ``eco/01_rtl.patch`` applied, the ECO configuration's bench passes all
12 runs (15 of 15 items, ``make eco2-bench``), with coverage and mutants at
their bars (3 of 3 and 2 of 2 items). The gate-level runs on the synthesised
and routed ECO netlists are part of the ECO's sign-off run.

Not run
-------

- Not covered by a phase: a chip 7 header with bit 3 dropped at the head in
  its block cycles, an override header in the last cycle before a reset, and
  forwarded words due in own blocks after the first one, except in the random
  phase.
