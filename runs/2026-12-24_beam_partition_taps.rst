Tap count trials
================

The partition was synthesised at each tap count that the plan allows, from a
copy of the RTL package with ``TAPS`` changed, with the flow's own synthesis
settings (ORFS, ABC area script, slow corner). Logic cells leave out buffers,
ties and the two SRAMs. ``make partition-taps`` repeats the table.

====  ===========  ===========  =====  =================  ================
TAPS  total cells  logic cells  flops  logic area (um2)   cell area (um2)
====  ===========  ===========  =====  =================  ================
3     13,825       13,116       1,515  185,169            192,242
4     15,487       14,690       1,651  206,579            215,101
5     16,373       15,485       1,773  219,958            228,968
6     16,363       15,495       1,853  222,230            232,084
====  ===========  ===========  =====  =================  ================

By total cells TAPS = 5 comes nearest the planned 16,500 (127 below). By
logic cells, 5 and 6 lie within 10 cells of each other, about 1,000 below.
Five and six taps grow little beyond four because the weight narrows with the
tap count (W = 11 at 5 taps and 7 at 6), which shrinks the weight products.
Each trial was also taken through the placement stages, in a build folder of
its own (``make partition-timing PARTITION_BUILD=... PARTITION_RTL=...``), to
see that the tap count does not decide timing:

====  =================  ============  ===========  ==========
TAPS  core (um)          placed cells  setup, slow  hold, fast
====  =================  ============  ===========  ==========
4     1135.68 x 574.56   18,001        +0.715 ns    -0.160 ns
5     1161.60 x 585.90   18,923        +0.241 ns    -0.142 ns
6     1164.96 x 589.68   18,966        +0.894 ns    -0.177 ns
====  =================  ============  ===========  ==========

At five taps the worst path is the lane's weight product
(``u_lane.interpolated_q[4]`` to ``u_lane.partial_high_qi[19]``), as at four.
The hold misses are at the SRAM inputs in every trial. The RTL package is
still at TAPS = 4. The choice is made in the package, and the placement record
was run at four taps.
