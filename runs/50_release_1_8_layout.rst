Release 1.8 layout
==================

Release 1.8 is the 1.7.1 RTL with one change: ``EVENT 11`` counts a load that a flush drops in the
replay register (commit 5a03239, review row R50). Every layout below is a full build (``make
final``, eight threads, about three minutes each) in a folder of its own under ``build/``, judged by
the own clock script at SS and, for the one taken, by every own check.

.. image:: images/layout_1_8.png
   :width: 450

The change and its test
-----------------------

The MSHR file drove its replay output as the register's valid already masked by the flush
compare, and the replay lane counted the register's drop as that output and the compare together,
which is always 0. The MSHR file now also gives the register's valid before the compare
(``replay_held``), and the lane counts from it. The port queues (both entries), the bank lanes'
read and resolve stages, the replay lane's two stages and the parked-load buffer were read for
the same fault: each counts from a valid taken before its own flush compare.

The new case at the end of ``+test=flush`` (``tb/stlb_tb_flush_cases.svh``) arms a flush timed
from the cycle in which the L2 model hands over the leaf R beat of one load's walk, for offsets 0
to 12, with the L2 answering after 2 cycles, and compares ``EVENT 11`` before and after each
flush: +1 when the load was dropped and not answered, +0 otherwise. It also fails when the offsets
do not give both outcomes. The simulator ran it on the RTL of c066b95 (1.7.1) with the new bench
and on the changed RTL:

.. code-block:: text

    1.7.1 RTL:
    flush count: flush 3 cycles after the leaf R beat, load dropped, EVENT 11 +1 (expected +1)
    flush count: flush 4 cycles after the leaf R beat, load dropped, EVENT 11 +0 (expected +1)
    ERROR cycle 4516: flush 4 cycles after the leaf R beat: EVENT 11 rose by 0, expected 1 (load dropped)
    ...
    BENCH FAIL
    changed RTL: offsets 0 to 6 dropped, EVENT 11 +1; offsets 7 to 12 answered, +0; BENCH PASS

All twelve bench runs then passed in the simulator on the changed RTL. Synthesis gives 43,501
cells against 43,500 for 1.7 (area 21,690.7 against 21,687.0 um2).

First layout on the 1.7 flow
----------------------------

The changed RTL on the 1.7 flow (commit 5a03239, ``build/stlb``) reached GDS, but the own clock
script failed it at SS: a bank 1 macro (``g_bank[1].g_way[0]``) landed 22.0 ps late against the
15 ps tolerance, and ways 0 and 2 of both banks were 15 to 22 ps late. Insertion (240.1 ps) and
skew (22.0 ps) passed. The same script on a rebuild of the 1.7 layout in a worktree at c066b95
reads 10.3 ps, as recorded for 1.7.

The late macros hang on the SRAM tap trunk (``sram_tap_clock``), 150 to 220 um from it. Their
clock paths, at SS on the final layout (own extraction):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 
     - 1.7
     - 1.8, 1.7 flow
     - 1.8, released flow
   * - trunk net capacitance (fF)
     - 49.3 to 54.5
     - 59.2 to 67.2
     - 28.7 to 37.2
   * - taps on the trunk
     - 11
     - 15
     - 16
   * - far tap buffer inputs (bank ways 0 and 2, ps)
     - 111.4 to 113.8
     - 120.0 to 123.6
     - 87.9 (bank 0 way 0); the bank 1 taps moved to ``clknet_1_1__f_clock_trunk``
   * - worst SRAM offset error at SS (ps)
     - 10.3
     - 22.0
     - 11.9

The trunk buffer's output switches at 84 to 86 ps in 1.7 and in every 1.8 build. The far bank taps
were placed halfway to their gates, 74 um from the trunk, so the trunk net carried half of each
long wire, and the far taps switched 34 to 37 ps after the trunk buffer (1.7: 25 to 27 ps). The clock tree stage chooses each tap
with the taps placed before it, so the wire that later taps add to the trunk is never seen by the
earlier ones.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - Run
     - Change on the 1.7 flow
     - SRAM error at SS
     - Judgement
   * - t2
     - the trunk net takes the wide-wire rule of the root net
     - 21.7 ps, fail
     - The router moved the trunk off M5 (38 um to 6 um), and the far taps still switched at 119
       to 121 ps. The layer was not the cause; dropped.
   * - t1
     - a tap takes another tree net when that net brings it within the tolerance
     - 11.5 ps, pass
     - The trunk kept 15 taps and 59.3 to 66.7 fF; the far taps switched 27 to 31 ps after the
       trunk buffer on a different route of the same wire. The pass is not explained by the
       change; not taken.
   * - t3
     - a tap on the trunk keeps its buffer beside the trunk and is not tried halfway
     - 11.9 ps, pass
     - The trunk holds 29 to 37 fF and each far tap drives its long wire alone. Taken (commit
       fcb429a).

``make final`` at fcb429a in ``build/stlb`` gave a final DEF and netlist with the same md5 as t3.

Own checks
----------

``make checks views views-check views-compare views-report`` on t3 (eight threads, 4.8 minutes,
exit 0), every check passing:

* clocks at SS / TT / FF: insertion 237.2 / 187.4 / 163.3 ps, skew 23.3 / 27.4 / 32.1 ps; SRAM
  offsets within 11.9 ps at SS (29.1 and 38.9 ps at TT and FF, reported); every register clock
  gate's mean arrival within 11.3 ps of the mean of every flop at SS;
* 1,073 hold cells (1.7: 1,024), all binding at FF (least slack 14.8 ps): 292 scan-in, 726 data,
  19 SRAM input, 36 other;
* scan: chains 0 to 6 of 1,314 to 1,341 flops, the scan shift simulation and the X check pass;
  ``scan_en`` in shift +187.3 / +72.1 ps at SS / FF;
* SLVT 1.1%, region densities on the final layout 32.5% to 63.9%, no shape above M7, the wrap bench
  and the three proofs pass;
* views: every model within 2 ps of the block; the abstract LEF is byte-identical to the one
  that ``make views`` wrote from the 1.7 rebuild, so to 1.5's.

Path classes at SS on the final layout, our extraction (``make path-classes``), against the 1.7
release layout rebuilt at c066b95 and the 1.5 and 1.4 figures of *Release 1.7 sign-off*:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Class
     - 1.4
     - 1.5
     - 1.7
     - 1.8
     - 1.8 against 1.5 / 1.4
   * - lookup in
     - +120.0
     - +106.1
     - +107.9
     - +131.4
     - +25.3 / +11.4
   * - response out
     - +177.3
     - +161.0
     - +167.5
     - +174.9
     - +13.9 / -2.4
   * - control in
     - +41.3
     - +53.0
     - +64.3
     - +73.2
     - +20.2 / +31.9
   * - control out
     - +231.0
     - +183.3
     - +217.9
     - +241.6
     - +58.3 / +10.6
   * - AXI in
     - +60.9
     - +48.9
     - +44.7
     - +64.9
     - +16.0 / +4.0
   * - AXI out
     - +174.0
     - +165.1
     - +141.9
     - +118.7
     - -46.4 / -55.3
   * - APB and scan ports
     - +91.1
     - +98.4
     - +96.3
     - +120.6
     - +22.2 / +29.5
   * - SRAM read stage
     - +55.1
     - +55.8
     - +94.8
     - +78.3
     - +22.5 / +23.2
   * - walk cache read
     - +53.5
     - +47.4
     - +91.4
     - +72.6
     - +25.2 / +19.1
   * - SRAM gate enables
     - +58.8
     - +66.7
     - +99.6
     - +97.0
     - +30.3 / +38.2
   * - merge and wakeup
     - +33.4
     - +11.7
     - +42.4
     - +41.1
     - +29.4 / +7.7
   * - walker and walk cache
     - +79.2
     - +60.5
     - +70.1
     - +87.1
     - +26.6 / +7.9
   * - bank and fill
     - +95.6
     - +57.1
     - +98.0
     - +93.4
     - +36.3 / -2.2
   * - other registers
     - +64.8
     - +46.6
     - +50.2
     - +45.2
     - -1.4 / -19.6

The worst path is +41.1 ps (merge and wakeup, ``g_bank[0].u_bank.resolve_lqid[1]`` into
``age_q[314]``), against +42.4 ps for 1.7. AXI out is the one class more than 10 ps below 1.5, as
in 1.7, and lower than in 1.7 (``axi_araddr[18]`` to its pin, +118.7 ps); its path was not taken
apart. Other registers is 19.6 ps below 1.4, on an event counter's carry chain as in 1.7.
