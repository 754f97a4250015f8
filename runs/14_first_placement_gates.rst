First placement with SRAM clock gates
=====================================

This is the first layout run of release 1.2, at commit 567c15c (the 1.1 change rolled in, and a
clock gate in each SRAM wrapper). It was judged at placement, before the new clock tree, for the
two things that the gates could break: the power that they are meant to save, and the setup of
their enables, which the gate latches at its own clock pin, early by the designed offset and the
gate's delay.

Synthesis and placement
-----------------------

Synthesis gave 43,349 cells (43,356 in 1.0) with 122 clock gates, the 102 register gates of 1.0
and one for each of the 20 macros. Placement left the floorplan as it was, at 54% utilization of
the core and +58.8 ps of setup slack at SS on placement estimates::

    Design area 23666 um^2 54% utilization.
    worst slack max 58.77
    tns max 0.00

Enable slacks
-------------

Before the tree every clock pin is ideal, so ``scripts/gate_enables.tcl`` takes 106 ps off each
enable's slack, the plan's figure for the offset and the gate's delay at SS. It reports the worst
path from a register and the worst from a port to each gate's enable (``GATE_CHECKPOINT=4_place``).
The table gives the range over the macros of each kind, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macros
     - From registers
     - Taken 106 ps early
     - From ``scan_en``
     - Taken 106 ps early
   * - bank 0, ways 0 to 3
     - 292.3 to 343.4
     - 186.3 to 237.4
     - 147.7 to 179.2
     - 41.7 to 73.2
   * - bank 1, ways 0 to 3
     - 263.0 to 286.2
     - 157.0 to 180.2
     - 155.8 to 173.3
     - 49.8 to 67.3
   * - walk cache, 12 macros
     - 422.6 to 567.4
     - 316.6 to 461.4
     - 147.1 to 173.0
     - 41.1 to 67.0

All 20 gates at the first placement, in ps (``scripts/gate_enables.tcl``, the early columns
taken 106 ps off)::

    macro                                                registers    early     scan_en    early
    g_bank[0].u_bank.g_way[0].u_sram.u_macro                 343.4    237.4       179.2     73.2
    g_bank[0].u_bank.g_way[1].u_sram.u_macro                 331.2    225.2       164.6     58.6
    g_bank[0].u_bank.g_way[2].u_sram.u_macro                 316.9    210.9       152.8     46.8
    g_bank[0].u_bank.g_way[3].u_sram.u_macro                 292.3    186.3       147.7     41.7
    g_bank[1].u_bank.g_way[0].u_sram.u_macro                 263.0    157.0       166.8     60.8
    g_bank[1].u_bank.g_way[1].u_sram.u_macro                 286.2    180.2       167.4     61.4
    g_bank[1].u_bank.g_way[2].u_sram.u_macro                 284.5    178.5       173.3     67.3
    g_bank[1].u_bank.g_way[3].u_sram.u_macro                 275.6    169.6       155.8     49.8
    u_walker.u_walk_cache.u_level2_way0_pointer.u_macro      425.7    319.7       156.5     50.5
    u_walker.u_walk_cache.u_level2_way0_tag.u_macro          425.6    319.6       156.5     50.5
    u_walker.u_walk_cache.u_level2_way1_pointer.u_macro      422.6    316.6       151.3     45.3
    u_walker.u_walk_cache.u_level2_way1_tag.u_macro          422.6    316.6       151.3     45.3
    u_walker.u_walk_cache.u_level3_way0_pointer.u_macro      525.3    419.3       162.9     56.9
    u_walker.u_walk_cache.u_level3_way0_tag.u_macro          519.4    413.4       157.0     51.0
    u_walker.u_walk_cache.u_level3_way1_pointer.u_macro      567.4    461.4       172.9     66.9
    u_walker.u_walk_cache.u_level3_way1_tag.u_macro          567.4    461.4       173.0     67.0
    u_walker.u_walk_cache.u_level4_way0_pointer.u_macro      537.9    431.9       147.1     41.1
    u_walker.u_walk_cache.u_level4_way0_tag.u_macro          546.8    440.8       156.1     50.1
    u_walker.u_walk_cache.u_level4_way1_pointer.u_macro      488.0    382.0       149.3     43.3
    u_walker.u_walk_cache.u_level4_way1_tag.u_macro          488.0    382.0       149.3     43.3

The select stage's enable paths start at ``flush_lqid`` in the banks and at the walk cache's fill
level and the walker's lookup valid, and they have 157 ps or more with the early clock. So the
enable stays where it is and is not formed a stage earlier. The worst path to every gate comes
from ``scan_en``, whose functional budget (555 ps of input delay) leaves 41.1 ps with the early
clock. ``scan_en`` is static in the mission, but the functional constraints time it, and so does
sign-off.

Expected power
--------------

``make macro-accesses`` counted each macro's accesses in the workload with the gated wrappers
(the counter also confirmed that each macro's clock pin now rises exactly once per access, and
once per cycle with the 1.0 wrappers)::

    35638      35638  5.74066  total
    cycles 6208, first rise 0.556 ns, last rise 6902.740 ns, end 6903.296 ns
    BENCH PASS

Sign-off's power check of the 1.0 layout, run again on a rebuilt 1.0 database, gave the same
122.41 mW, of which 48.38 mW is internal power on the 20 macro clock pins. Scaled by the access
shares, with sign-off's own workload stream (5.811 accesses a cycle), the 1.2 clock pins should
draw 14.06 mW and the block 88.1 mW. The derivation is in *Power estimate* of the specification,
and the configuration of the block now holds ``power_mw`` to 90 mW.

Not checked here
----------------

The enable slacks with the tree in place, and the power on the final netlist, are in the later
runs (*Release 1.2 clock tree* and *Release 1.2 sign-off*).
