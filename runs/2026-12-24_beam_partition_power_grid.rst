Partition power grid with Metal5 straps over the core
=====================================================

The partition's grid first carried Metal5 only over the SRAMs, because
pdngen stopped with PDN-0179 whenever the core grid held Metal5 straps beside
its Metal1 rails and TopMetal1 straps (stand-in record). The Metal5 straps
went into a second grid of the same domain, with the same TopMetal1 straps
and a Metal5 to TopMetal1 connection only. pdngen then builds all four grids::

    [INFO PDN-0001] Inserting grid: core
    [INFO PDN-0001] Inserting grid: straps
    [INFO PDN-0001] Inserting grid: sram - u_coefficient_table.u_memory.u_macro
    [INFO PDN-0001] Inserting grid: sram - u_window_buffer.u_memory.u_macro
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

pdngen's offset places the centre of a strap, so the first try (offset 15.91
um) put some straps across a rail. With 17.01 um (4.5 rows) and a 37.8 um
pitch every strap lies midway between two rails. A scratch query of the grid
found none of the 58 core straps over a via stack of the other net, and the
rails keep all 1,508 of their Metal1 to Metal2 vias.

=====================================  ================  ===============
figure                                 SRAM straps only  core straps too
=====================================  ================  ===============
Metal5 shapes, VDD and VSS             745 and 791       760 and 806
Metal1 to TopMetal1 via stacks         1,508             1,508
setup WNS, func, slow                  +0.715 ns         +0.715 ns
trial global route overflow            0                 0
Metal5 capacity in global route        126,877           111,060
=====================================  ================  ===============

The drop on the grid is not analysed yet. Sign-off's ir check runs on the
routed design.
