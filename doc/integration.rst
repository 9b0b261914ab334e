Integration notes
=================

These notes are for the receiver die that places the engine between the
subarray link receivers (west) and the chain transmitter (east).

Placement and neighbours
------------------------

- The west edge abuts the link receiver, which drives the sample port with
  3.3 ns of its own delay and the chain input with 4.2 ns. The east edge drives
  the chain transmitter, which may take 3.75 ns of the period.
- Every input is taken into a register next to its pin, and every output comes
  from a register next to its pin.
- The supply enters on the TopMetal2 straps at their west and east ends, where
  the die's grid meets them.

Chain
-----

A site of up to seven engines numbers them from 0 at the west end with the
``chip_id`` strap. Chip 0 is the head and makes each frame block. Each later
engine adds its sums to the block that it receives.

Each engine's frame strobe must come later than its west neighbour's by the
hop delay, that is the cycles from the neighbour's ``chain_out`` to this
engine's ``chain_in`` plus the neighbour's own 5-cycle pass-through.
Then every engine sees its upstream block at its own release cycle F(n) + 276.
A block that arrives up to 95 cycles later is still claimed, but it delays the
chain's output by the same amount and eats into the latency bound.

The engine's block leaves 281 cycles after its strobe, and its last word 313
cycles after. The downstream engine's strobe must be set from this.

Configuration source
--------------------

The configuration source at the west end of the chain keeps three rules
(specification, section Packets):

- at most 16 queue items (coefficient entries and swaps) for any one chip in
  any 640 cycles,
- a swap at least 640 cycles after the last entry for the bank that it makes
  active,
- no word that would pass the head in its own block cycles, F(n) + 281 to
  F(n) + 313 at the head's output.

A swap sent to all chips takes effect in the same frame at every engine,
because each engine binds it to the first strobe after the packet, and packets
and strobes have the same hop delay.

Reset and test
--------------

``rst_n`` may be asserted at any time and must stay low for at least 4 clock
cycles. The engine takes inputs again from the first cycle in which
``status[0]`` reads 1, about 516 cycles after the release. After scan test, a
reset must follow before functional use.

The scan ports (``scan_enable``, ``test_mode``, ``scan_in[3:0]``,
``scan_out[3:0]``) are on the west edge (inputs) and the east edge (outputs).
Shift runs at up to 50 MHz.
