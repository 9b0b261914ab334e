ECO 1 bench: delay clear
========================

Release 1.2 adds the delay clear, a control header with operation bit 2 that
sets all 16 coarse delays to 0 from the next strobe (specification, section
Coarse delay, and the Packets table; interface document, section Where
requests meet). The frozen bench and cases stay as released. The bench change
is ``eco/02_bench.patch``, applied after the RTL patch by ``make eco1-src``.

With the RTL patch alone, the frozen cases fail in run ``test=config``. The
phase "configuration errors" sends control headers with operation bits 0x1FC
and 0x154, which from release 1.2 clear the delays that the phase had set::

    MISMATCH test=config phase 2 (configuration errors) cycle 2678: chain_out_data is f504bb_d57f98, expected f51316_d57987

What changed
------------

- The reference model applies a clear for this chip or for all chips to every
  frame whose strobe enters after the header. It now also gives each sample
  its own delay: a word of a packet whose header came before the strobe
  reaches the open frame from the word's cycle on, as the interface document
  states. Regenerating every run with the new model changed only the expected
  words of ``config`` above, so the old cases never depended on the frame-level
  rule that it replaces.
- The case generator has the new phases below. Labels may now be 48
  characters long, because "delay clear with swap and status clear" is 38.
- The testbench has one more record code (8). It holds a chain word on the
  port in every cycle of the memory clear that follows the next reset. The
  bench drove only idle or random words there, so a clear header during the
  memory clear could not be written as a case.

New phases
----------

Every new phase is in run ``test=delays``, after the old phase "coarse and
residual delays". Each loads coefficients with half the beams at residual 0,
so that every frame's sums show the delays that its own samples took, and
checks every output word. The frames run with a sample in the strobe's cycle.

==============================================  ====  ===========================================================
phase                                           chip  what it shows
==============================================  ====  ===========================================================
delay clear at strobe -4 ... +4 (9)             0, 4  header from 4 cycles before to 4 after a strobe. Before it,
                                                      that frame takes zeros, its first sample included. At or
                                                      after it, the frame keeps its delays for the samples after
                                                      the header and the next frame takes zeros. The frame before
                                                      ends with samples in its last three cycles. Full status is
                                                      checked before and 12 cycles after the header
delay clear after delay packet                  0     the packet's delays are cleared for the next frame
delay clear before delay packet                 5     a packet for 7 subarrays after the clear: those take its
                                                      delays, the others 0. Then a clear 4 cycles before a strobe
                                                      with a one-word packet between them, and a clear followed
                                                      by a packet that the next strobe overtakes
delay clear after overtaken packet              0     packet header 3 cycles before a strobe, a word every other
                                                      cycle. The open frame's first samples enter before, with
                                                      and after their word, and keep what they took after the clear
delay clear inside delay packet                 3     clear after 6 words: ``config_error``, the 10 words after it
                                                      are stray, all delays 0. A later packet applies as usual.
                                                      Then a clear cuts a packet that a strobe overtook, whose
                                                      words after the strobe stay in the open frame
delay clear with swap and status clear          0     bits 0, 1 and 2 in one header, with ``config_error`` set
                                                      before it: new bank and zero delays from the next frame,
                                                      flag cleared. The same header later cuts a delay packet,
                                                      and the cut's ``config_error`` stays set
delay clear for all chips                       3     applied here and passed east 5 cycles later
delay clear for another chip                    0     headers for chips 5 and 1 (the latter with bits 0 to 2) pass
                                                      east. Delays, bank and ``config_error`` stay
delay clear op bits above 2                     2     bits 3 to 8 alone (own chip with a count, and chip 7) do
                                                      nothing, with bit 2 the delays clear. Bit 2 of the address
                                                      field of a delay, target 3 or coefficient header clears
                                                      nothing
delay clear during memory clear                 1     a chip 7 header with bits 0 to 2 in every cycle of both
                                                      memory clears (a reset falls inside the first). Nothing
                                                      passes east and the bank does not swap. Ends in mid-traffic
                                                      with non-zero delays
delay clear and reset                           2     the frames before the first packet show that the reset
                                                      zeroed the last phase's delays. A header for chip 5 with
                                                      bits 0 to 2 in the first ready cycle passes east, a clear
                                                      in mid-run applies, and one enters in the last cycle before
                                                      the next reset falls in mid-traffic
delay clear in mid traffic                      4     16 frames of random arrival with delays of 1 to 12, upstream
                                                      blocks on time, a clear at 77 cycles into frame 8 and a
                                                      partial packet in frame 11. Clears also cut a coefficient
                                                      packet (``config_error``) and frame 13's upstream block
                                                      after 10 sums (``stray_block``), and both apply
delay clear at an engine strapped to 7          7     a chip 7 clear is taken as the engine's own, so the next
                                                      frame gets zeros and no word leaves east for it. A clear
                                                      for chip 3 passes east. Coefficients and delays come in
                                                      chip 7 packets, which stay here too
delay clear for all chips dropped at the head   0     chip 7 clears due to leave with the marker and with the
                                                      last sum of a head block are dropped with
                                                      ``dropped_word``, and one due a cycle after the last sum
                                                      passes east. Each applies from the next strobe. Own delay
                                                      packets set non-zero delays again between them, and a
                                                      status clear resets the flag
==============================================  ====  ===========================================================

The phases at -4 and -3 go beyond the range first planned (-2 to +4), because
the interface document names strobes 1 to 4 cycles after the header. Note
that a clear during the memory clear cannot change the delays, which are 0
after reset in any case, so that phase rests on the word passed east and the
bank. For the same reason the header in the first ready cycle of "delay clear
and reset" is for another chip: a clear applied there would hide whether the
reset zeroed the delays. A copy of the patched RTL whose delay registers keep
their values through reset fails that phase alone (48 mismatches).

The design review (section ECO 1: delay clear) lists the cases that had no
bench phase. The phases above now cover the clear before an overtaken packet,
a delay header between a clear and the strobe, the clear inside an overtaken
packet, bits 0 to 2 inside a packet, bit 2 outside a control header, the
clear inside a coefficient packet and a frame block, a chip 7 clear dropped at
the head in its block cycles, and an engine strapped to 7.

A forwarded word that enters in cycle t leaves in t + 5, so at the head the
block cycles F(n) + 281 to F(n) + 313 drop headers that enter in F(n) + 276 to
F(n) + 308. The head phase puts its two dropped clears at both ends of that
range and the passing one at F(n) + 309. No other phase of the 12 runs straps
an engine to 7. The model already took a chip 7 header as its own at such an
engine, and applied a header at the head before dropping its word, as the
specification and the interface document state, so it needed no change for
these two phases.

Bench times
-----------

Verilator wall time of each run in the sign-off run below, in seconds:

=========  ======  =========  ======
run        time    run        time
=========  ======  =========  ======
workload   0.093   queue      0.108
reset      0.056   config     0.126
frames     0.122   delays     0.643
upstream   0.059   swap       0.083
head       0.016   arrival    0.076
link       0.027   random     0.086
=========  ======  =========  ======

The sign-off run gives 0.82 s for the 12 runs together
(``rtl_simulation_s``), and 27 s for the bench check with its build, far
inside the 40 s that the bench may take. Wall times vary by a factor of about
two between runs on this shared machine. The delays run grew from 2,510
stimulus records in release 1.1 to 16,837, of which the last two phases add
1,204.

Frozen RTL
----------

``make eco1-bench-frozen`` builds the patched bench on the frozen ``rtl/``
and runs ``test=delays``. It passes only when the run fails with every
mismatch in a "delay clear ..." phase::

    MISMATCH test=delays phase 2 (delay clear at strobe -4) cycle 2146: chain_out_data is 000f4e_ffef0d, expected 000836_fffcaa
    BENCH FAIL test=delays: 588 mismatches
    eco1-bench-frozen: the frozen RTL fails 20 delay clear phases, 588 mismatches, as it must

The two phases that pass on the frozen RTL are "delay clear for another
chip" and "delay clear during memory clear", whose outcome is the same before
release 1.2. The phases at an engine strapped to 7 and at the head fail
there with 21 and 49 mismatches, because the frozen decoder ignores bit 2.
The target was seen to fail twice: with the patched RTL in place of the
frozen one (``BENCH PASS``, 0 mismatches) and with a decoder copy that
takes bit 2 from any header target (94 mismatches, 38 of them in the old
phase). ``make eco1-cases-check`` regenerates the patched cases from the
patched model and compares them; a changed expected word was seen to fail it.

Coverage and mutants
--------------------

::

    make eco1-src
    signoff run signoff/beam_engine_eco1.toml --only lock,design,bench,coverage,mutants \
        --out build/beam_engine_eco1/signoff_verify -j 4

=================  ============  =====================
figure             release 1.1   ECO 1 bench
=================  ============  =====================
lines              100 %         100 % (606 of 606)
branches           99.6 %        99.556 % (224 of 225)
mutants, all       93.3 %        93.333 % (28 of 30)
mutants, control   100 %         100 % (20 of 20)
=================  ============  =====================

The last two phases left these figures as they were. The uncovered branch is
the synchroniser's test-mode bypass. The two survivors (``stage_last`` never
reset in the distribution, and a constant bit of the coefficient table's clear
data) are in release 1.1 logic. No mutant of the draw falls in the new lines.
A second draw (``--seed 2``), run on an earlier set of phases, caught 28 of 30
and 18 of 20. It caught the pending delay's gate enable stuck at 0, and its
survivors are again in release 1.1 logic.

We also built five copies of the patched RTL, each with one fault in the new
lines, and ran them on the new cases. Every one fails run ``test=delays``:

- bit 3 taken for bit 2 (also fails ``config``)
- the clear taken from a header for any chip (fails in "delay clear for
  another chip")
- the clear taken from a header of any target (fails in "delay clear op bits
  above 2", and also fails ``config``)
- the pending delays' gate enable without the clear
- the clear also written to the active delays (also fails ``config``)

For the engine strapped to 7 we built one more copy, whose decoder passes
chip 7 headers east at such an engine. It fails "delay clear at an engine
strapped to 7" alone (250 mismatches), and the other 11 runs pass.

A decoder that takes chain words during the memory clear fails in the memory
clear before "delay clear during memory clear", which the bench reports under
the label of the phase before it.

Not run
-------

- Gate-level runs (``gatesim``) of the new cases, on the patched synthesis or
  the ECO layout, belong to the ECO's full sign-off run and were not run here.
- ``make eco1-bench-frozen`` runs ``test=delays`` alone, and ``config`` is not
  run on the frozen RTL.
- The five fault copies above were built before the last two phases and were
  not run on them.
