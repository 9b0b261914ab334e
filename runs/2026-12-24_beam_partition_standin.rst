Partition flow on a stand-in
============================

The partition's stages were brought up before its RTL had landed, on a
stand-in with the real ports, both SRAMs and a multiply-accumulate datapath
of about the planned size (14,880 cells after synthesis). The stand-in lived
in the build folder only. The run took the flow from ORFS synthesis (slow and
fast corners, SRAM views from the kit) through floorplan, macro and pin
placement, scan replacement, power grid, global placement, scan stitching,
electrical repair and detailed placement.

Power grid
----------

The first grid had Metal5 straps across the whole core, beside Metal1 rails
and TopMetal1 straps joined to the rails by via stacks. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (4.8000, 162.3200) - (1005.1200, 177.8800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the rails and can reach them only through TopMetal1,
so the straps over the logic carry no rail current. Moving the Metal5 straps
between the rails did not change the channels. With Metal5 kept to a macro
grid over the two SRAMs (18.9 um pitch, below the shortest Metal4 supply pin)
and the core grid on Metal1 and TopMetal1 only, pdngen finished::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Scan outputs
------------

Synthesis merges the RTL's constant scan outputs into the tie net that also
drives the SRAMs' unused inputs, so stitching stopped on ``port scan_out[0]
also feeds u_table``. The stitch now moves each scan output port to a net of
its own and removes ties and buffers that are left without a load.

Figures
-------

=========================  ===========
figure                     stand-in
=========================  ===========
cells after synthesis      14,880
core                       1000.32 x 502.74 um
setup WNS, slow            -2.267 ns
hold WNS, slow             -0.686 ns
placed cells               19,141
early sign-off             PARTIAL, nothing failing
=========================  ===========

The stand-in's timing says nothing about the design, and it was not kept.
