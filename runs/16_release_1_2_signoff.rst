Release 1.2 sign-off
====================

The whole sign-off of the release 1.2 layout, ``signoff run signoff/stlb.toml --record``, with
the gated SRAM clocks, the SLVT tree and its trimmed taps, the 1.1 change rolled in and the
locked 1.2 testbench. Each attempt ran on a layout built from synthesis in an empty folder with
eight threads, beside other work on the machine.

Attempt 1
---------

Commit b767d87, 24 minutes. Every check passed::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=89.117 ... setup_slack_ns=0.027821 hold_slack_ns=0.004647 ...

The hand-off views of that layout then showed a changed abstract. ``stlb.lef`` differed from the
1.0 abstract in 652 of its 717 signal pins, because the floorplan placed the pins with the pin
placer inside their edge regions, and the placer follows the netlist, which every synthesis
changes. The plan keeps pins, outline, macros, grid and spares as in 1.0. So the floorplan now
places each pin where 1.0 put it, from a list that ``scripts/pins_from_def.py`` took from the
1.0 final DEF (commit 7490002), and the ECO stage trims the SRAM taps once more after its
reroute (commit e4b22bb, *Release 1.2 clock tree*). The record that attempt 1 wrote was not kept.

Attempt 2
---------

.. image:: ../doc/images/layout.png
   :alt: routed layout of release 1.2, STLB banks in the north, walk cache in the south band

Commit e4b22bb, 23.6 minutes, with the record written::

    PASS  slack        33 of 33 items passed, 222 s
    PASS  clocks       16 of 16 items passed, 900 s
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The abstract written from this layout is byte-identical to that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (closure)
     - Release 1.2, attempt 2
   * - setup slack, worst
     - +35.9 ps, ``flush_lqid`` to the parked-load head
     - +35.0 ps, ``scan_en`` to the gate enable of bank 1 way 0
   * - hold slack, worst
     - +6.3 ps (FF)
     - +5.0 ps (FF)
   * - power at TT on the workload
     - 122.4 mW
     - 89.2 mW (goal at most 90)
   * - macros (allowance and Liberty)
     - 115.1 mW
     - 80.8 mW (64.0 and 16.8)
   * - clock, sequential, combinational
     - 1.9, 3.3, 2.1 mW
     - 3.0, 3.3, 2.1 mW
   * - static drop, worst net
     - 0.91% (VDD)
     - 1.31% (VSS, 9.2 mV at a leaf clock buffer)
   * - sign-off's clock latency and skew (registers only)
     - 287 and 74 ps
     - 228 and 26 ps
   * - port skew, clock slew
     - 38 ps, 48 ps
     - 15 ps, 32 ps
   * - cells
     - 43,356 synthesized, 50,870 placed
     - 43,329 synthesized, 56,217 in the final netlist with the spares
   * - coverage, mutants
     - 99.65% and 99.49%, 28 of 30
     - 99.65% and 99.49%, 28 of 30 (20 of 20 in control)
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The macro figure is what the estimate gave. The 20 macros' Liberty power is 16.81 mW against
the expected 14.06 mW on the clock pins and 2.75 mW for the rest. The total is 1.1 mW above the
expected 88.1 mW, almost all in the clock tree, which draws 3.0 mW against 1.9 mW in 1.0: the
SLVT tree has 601 buffers in clusters of 32 where 1.0 had 492 in clusters of 64, with the 20 tap
buffers and 5 delay cells on top. The estimate allowed 0.3 mW for it, and the total stays under
the 90 mW goal.

The worst setup path now ends at an SRAM gate's enable. ``scan_en`` has a functional input
budget of 555 ps, and the gate latches the enable at its early clock, so that path has 35.0 ps
(42.4 ps in the flow's own extraction). The select stage's register paths to the gate enables
have 144.9 ps or more at SS (``scripts/gate_enables.tcl`` on the final layout).

The 20 gate enables on the final layout at SS, with the tree in place and the flow's own
extraction, in ps (``GATE_CHECKPOINT=final``)::

    macro                                                registers  register start                                  scan_en
    g_bank[0].u_bank.g_way[0].u_sram.u_macro                 211.4  g_bank[0].u_bank.fill_read_q$_SDFF_PP0_/QN         53.8
    g_bank[0].u_bank.g_way[1].u_sram.u_macro                 233.0  g_bank[0].u_bank.fill_read_q$_SDFF_PP0_/QN         50.9
    g_bank[0].u_bank.g_way[2].u_sram.u_macro                 194.6  flush_lqid[0]$_DFF_P_/QN                           99.3
    g_bank[0].u_bank.g_way[3].u_sram.u_macro                 211.0  flush_lqid[0]$_DFF_P_/QN                           93.3
    g_bank[1].u_bank.g_way[0].u_sram.u_macro                 144.9  flush_lqid[0]$_DFF_P_/QN                           42.4
    g_bank[1].u_bank.g_way[1].u_sram.u_macro                 209.7  flush_lqid[0]$_DFF_P_/QN                           79.1
    g_bank[1].u_bank.g_way[2].u_sram.u_macro                 149.9  flush_lqid[0]$_DFF_P_/QN                           57.1
    g_bank[1].u_bank.g_way[3].u_sram.u_macro                 221.3  flush_lqid[0]$_DFF_P_/QN                          100.6
    u_walker.u_walk_cache.u_level2_way0_pointer.u_macro      440.4  u_walker.lookup_valid$_SDFF_PP0_/QN               119.2
    u_walker.u_walk_cache.u_level2_way0_tag.u_macro          415.8  u_walker.lookup_valid$_SDFF_PP0_/QN                86.4
    u_walker.u_walk_cache.u_level2_way1_pointer.u_macro      442.6  u_walker.lookup_valid$_SDFF_PP0_/QN               102.9
    u_walker.u_walk_cache.u_level2_way1_tag.u_macro          442.1  u_walker.lookup_valid$_SDFF_PP0_/QN               102.5
    u_walker.u_walk_cache.u_level3_way0_pointer.u_macro      376.4  u_walker.u_walk_cache.fill_level_q[0]$_DFF_P_/QN    118.0
    u_walker.u_walk_cache.u_level3_way0_tag.u_macro          378.1  u_walker.u_walk_cache.fill_level_q[0]$_DFF_P_/QN    119.8
    u_walker.u_walk_cache.u_level3_way1_pointer.u_macro      404.0  u_walker.u_walk_cache.fill_level_q[0]$_DFF_P_/QN    119.0
    u_walker.u_walk_cache.u_level3_way1_tag.u_macro          401.1  u_walker.u_walk_cache.fill_level_q[0]$_DFF_P_/QN    116.0
    u_walker.u_walk_cache.u_level4_way0_pointer.u_macro      424.7  u_walker.lookup_valid$_SDFF_PP0_/QN                92.0
    u_walker.u_walk_cache.u_level4_way0_tag.u_macro          424.6  u_walker.lookup_valid$_SDFF_PP0_/QN                91.9
    u_walker.u_walk_cache.u_level4_way1_pointer.u_macro      387.0  u_walker.lookup_valid$_SDFF_PP0_/QN                65.1
    u_walker.u_walk_cache.u_level4_way1_tag.u_macro          388.4  u_walker.lookup_valid$_SDFF_PP0_/QN                66.5


The drop rose from 0.91% to 1.31%, at a leaf clock buffer and a hold buffer near the west edge
at mid-height, where the SLVT root and trunk of the tree stand. It is under the 3% limit, and the
chip's share falls from 2.09% to 1.69%.

Own checks and views
--------------------

``make checks`` passed on the same layout: no shape on M8, M9, V7 or V8, the clock script at
three corners (260.5 ps and 26.0 ps at SS, offsets within 6.3 ps), SLVT at 1.3%, utilization and
region densities, the floorplan, spare and scan targets, the scan shift through all eight chains
and the X check. ``make equivalence EQUIV_NETLIST=build/stlb/final.v`` proved the final netlist
equal to the RTL with x kept free (exit 0, 15 s). ``make views views-check views-compare
views-report`` passed::

    views-check: PASS, worst slacks within 1.0 ps and port slacks within 1.0 ps
    views-compare: PASS, model within 2 ps of the block

Not checked
-----------

* Sign-off's RTL check rests 43 of 30,343 compare points on random cycles (36 in 1.0), the
  write data of the walk-cache macros. The equivalence run above proves them.
* The DRC deck ran on 100 of the die's 496 windows, as in 1.0.
* Power and drop rest on the typical-only SRAM views and the specification's macro powers.
