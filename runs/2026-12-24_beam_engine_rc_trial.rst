Trial: the flow's estimates scaled to the sign-off corners
==========================================================

The top's sign-off run missed setup by 0.377 ns where the flow's own
extraction read +0.061 ns on the same layout. Sign-off times the slow corner
with maximum RC and the fast one with minimum RC, about 12% either side of
nominal (679.9 pF of wire at slow against 607.0 pF at typical), while the flow
estimated and extracted nominal wires for both corners. One run of the top was
tried, from the floorplan, with three changes on top of commit ``87ed6fb``,
in a build folder of its own:

- every wire RC of the platform scaled by 1.12 at the slow corner and 0.88 at
  the fast one (``set_layer_rc`` and ``set_wire_rc`` with ``-corner``)
- the ECO and final stages' SPEF scaled the same way (``adjust_rc``) and read
  for each corner
- ``repair_clock_nets`` after the tree's legalisation, for the tree buffer that
  ends up in the spine 1.25 mm from its sinks

The stages' own figures (slow setup, fast hold, in ns):

==========================  ===================  ===================
stage                       nominal (663eb1b)    scaled (trial)
==========================  ===================  ===================
after the tree              -0.019 / +0.097      +0.009 / +0.096
global route, after repair  -0.039 / -0.088      -0.411 / +0.033
ECO, before repair          -0.063 / -0.041      -0.462 / +0.002
final                       +0.061 / +0.058      -0.462 / +0.002
==========================  ===================  ===================

Setup repair at global route reached +0.107 ns in its own estimate each round,
and the next route of the legalised netlist took it back to -0.411 ns. The
ECO repair, which would have worked on the scaled extraction, stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout6582/X' and net 'net6581' at grid (579600, 694800): found route to 1 pins, expected 4

The resizer rebuffers from the incremental global route, whose guides no longer
cover every pin after detailed routing. The stage then kept the routed
database as it was, as it is written to do.

The trial was not signed off and its changes are not in the flow: its final
slack in the scaled view (-0.462 ns) is no better than the nominal layout's
sign-off figure (-0.377 ns). It shows where the slack goes. Repair at global
route loses what it gains when legalisation and the next route move its
buffers, and the ECO stage must repair without rebuffering (sizing and swaps
only, or fresh guides for the nets it touches) before it can close the last
0.4 ns on extracted wires.
