Flow against sign-off timing on one layout
==========================================

The first routed top (commit ``663eb1b``) signed off at -0.377 ns setup at
slow, while its own final stage read +0.061 ns: the flow timed both corners
with the kit's nominal wire capacitance, and sign-off times the slow corner
with 12% more and the fast one with 12% less.

The closure flow (``b1795b5``) sets each corner's wire RC the way sign-off
does and reads the extracted SPEF once per corner with its capacitance scaled
the same way (``set_corner_rc`` and ``read_corner_spef`` in the stages'
common script). That routed database and its SPEF were loaded with the new
stage set-up, the partition views it was built with and the functional SDC, in a
scratch folder, and compared with the sign-off run of the same layout
(``2026-12-24_beam_engine_signoff``)::

    correlation: setup -0.377 ns (TNS -3.721), hold 0.137 ns at slow,
                 setup 2.027 ns, hold 0.044 ns at fast

=========================  ==============  ==============  ==============
figure                     flow, nominal   flow, by corner  sign-off
=========================  ==============  ==============  ==============
setup, slow (ns)           +0.061          -0.377           -0.377
setup TNS, slow (ns)       0.000           -3.721           -3.721
hold, fast (ns)            +0.058          +0.044           +0.044
=========================  ==============  ==============  ==============

The gap between the flow's view and sign-off is now below a picosecond on
this layout, where it was 438 ps. The flow's extraction and sign-off's use the
same rules file, so the remaining differences are via resistances and the
scan enable, which the flow leaves free (it changes no worst path here).
