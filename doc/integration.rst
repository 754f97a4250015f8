=================================
Seaside-STLB integration notes
=================================

Seaside-STLB is the second-level data TLB and page-walk unit of one core. The chip takes
it as a hard macro, 96 times, on the same product stack, which ends at M7. The block is
152.496 x 300.240 um, runs ``core_clk`` at 900 MHz and ``pclk`` at 10 ns, and holds about 50,000
standard cells and 20 SRAM macros. Its function and ports are described in the
`Seaside-STLB specification <plan.rst>`_ and `Seaside-STLB ports and registers <interface.rst>`_.

Release 1.8 is a respin of release 1.7.1 in the same slot with the same abstract and register
map, with ``EVENT 11`` corrected, and what it changes for the chip and for software is in
`Release 1.8`_ below. Release 1.7.1 is release 1.7 signed off again with a stronger testbench, and
it changes no view that the chip takes (`Release 1.7.1`_ below). Release 1.7 is a respin of release 1.6 in the same
slot with the same abstract and register map, and what it changes for the chip is in `Release
1.7`_ below. Release 1.6 is the block of release
1.5 with one more event counter, built as an ECO on the 1.5 layout in the same slot with the same
abstract, and what it changes for the chip and for software is in `Release 1.6`_ below. Release 1.5 is the block of release 1.4 with a new clock tree and scan
order, in the same slot with the same abstract, and what it changes for the chip is in `Release
1.5`_ below. Release 1.4
is the block on a smaller outline, and what it changes for the chip is in `Release 1.4`_ below. Release 1.3.1 is the layout of release 1.3 signed off with a corrected testbench, and its views
are those of 1.3 (`Release 1.3.1`_ below). Release 1.3 is the 1.0 GHz grade of the block on the
layout of release 1.2, with the same abstract, and what it changes for the chip is in `Release
1.3`_ below. Release 1.2 is a respin
with the same abstract, and what it changes for the chip is in `Release 1.2`_ below. Unless a row says otherwise, the figures of the other sections come from the layout
of release 1.0, built from
synthesis at commit 584a715 and signed off whole in attempt 2 of `Closure on the product grid
<../runs/08_closure.rst>`_. Figures marked "views report" were read back from the views of that
layout with ``make views``, ``make views-check``, ``make views-compare`` and ``make
views-report`` at commit 096ea71.

Placing the block
=================

The abstract ``stlb.lef`` is a ``CLASS BLOCK`` macro of the full outline. It gives no
``SYMMETRY``, so the block is placed as drawn (R0). Its supply pins are its own M7 straps, and a
mirrored copy (MY) would move them to another offset within the 3.6 um strap pitch.

The block routes on M2 to M7, and the stack ends at M7, so nothing of the chip can route over it.
The abstract says so itself: each of M1 to M7 has one obstruction over the whole outline, apart
from the pins (views report).

Place the origin on the grid that the block uses for its own macros, 0.432 um in x and 2.16 um
in y, which is a whole number of sites, rows and M4 tracks. In x the origin must also put the
block's straps on the chip's M7 straps (see `Power`_). The two grids meet every 10.8 um.

The signal pins sit on the edges facing their partners. The west edge faces the load/store unit
and the east edge the L2.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 20 46

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Interfaces
   * - west
     - M4
     - 468
     - 2.2 to 160.1
     - lookup ports 0 to 2 (360), flush and invalidation (65), context (41), ``core_clk``,
       ``core_rst_n``
   * - east
     - M4
     - 149
     - 2.2 to 150.1
     - AXI4 read master (149)
   * - south
     - M5
     - 100
     - 2.0 to 150.4
     - APB and ``presetn`` (82), ``pclk``, scan (17)

The pin counts come from the views report. The lookup pins take about 0.48 um each beside the
banks, ten M4 tracks a pin.

Clocks
======

Both clocks enter as plain pins and are buffered inside the block. They are asynchronous to
each other, and every crossing is synchronized inside the block.

``core_clk`` enters at the west edge at mid-height. Its tree is capped at 350 ps of insertion
to every sink, SRAM clock pins included, at every corner, so that the chip can balance it with
the roots of the load/store unit and the L2. The block's budgets count from the mean arrival at
its registers, so that is the figure to balance against.

``pclk`` enters at the south edge and clocks the 60 flops of the APB side, on a small tree of its
own.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` insertion delay, every sink
     - 344.6
     - 256.0
     - 206.7
     - own clock script (``make clock-report``), routed tree
   * - ``core_clk`` skew over the flops
     - 78.7
     - 61.7
     - 52.7
     - as above
   * - ``core_clk`` mean register arrival behind the pin
     - 265.1
     -
     - 157.7
     - views report, comment of each Liberty model
   * - ``core_clk`` latency in the model, min and max
     - 198.6, 324.6
     -
     - 113.8, 195.7
     - views report, clock tree paths at 0 ps slew
   * - ``pclk`` mean register arrival behind the pin
     - 97.6
     -
     - 58.6
     - views report
   * - ``pclk`` latency in the model, min and max
     - 107.4, 114.7
     -
     - 57.9, 61.8
     - views report

The insertion delay at SS is within 5.4 ps of the 350 ps cap, and the skew within 1.3 ps of its
80 ps limit. The tree moved by up to 25 ps between placements of the same netlist, so balance
against the figures of the delivered views, not against the cap.

Sign-off times the clock pin behind the ``BUFx4_ASAP7_75t_R`` that the block's SDC puts there,
which adds about 20 ps at SS to the mean arrival (285.1 ps at SS and 166.1 ps at FF in the
hand-off SDCs). The models and the mean arrivals in this table start at the pin itself.

Port budgets and the views
==========================

Every port except the clocks is registered inside the block. A budget is an external delay
against the port's clock, counted from the mean register arrival, with a minimum of 0. In the
shift mode both clocks run at 10 ns and every port has 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 18 20

   * - Interface
     - Clock
     - In (ps)
     - Out (ps)
     - Driver
     - Load (fF)
   * - lookup (``lkN_*``)
     - core_clk
     - 445
     - 500
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - flush, invalidation, context (``fl_*``, ``inv_*``, ``ctx_*``)
     - core_clk
     - 555
     - 500
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - ``core_rst_n``
     - core_clk
     - 555
     -
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - AXI4 read master (``axi_*``)
     - core_clk
     - 610
     - 610
     - ``BUFx2_ASAP7_75t_R``
     - 8
   * - APB and ``presetn``
     - pclk
     - 5,000
     - 5,000
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - scan, functional mode
     - core_clk, pclk for chain 7
     - 555
     - 500
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - clock pins
     -
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     - 4

The SDCs of the hand-off keep these drivers and loads, as sign-off used them. The Liberty models
are written without any driving cell, because the chip's own drivers set the slews there, so the
models' tables are indexed by the real input slew and output load. The models carry the block's
5% on-chip variation and the 10% derate on the SRAMs, and leave out the clock uncertainty (35 ps
setup, 8 ps hold), which the chip sets itself. Note that the model writer left the derates out of
the clock-to-output arcs, and ``flow/views.tcl`` scales those arcs afterwards. The clock tree is
in the models as clock tree paths, which a timer applies only to a propagated clock. With an
ideal clock the arcs lose the block's latency, about 190 ps of setup on inputs at SS.

The models honour every budget. At SS the smallest room left against a functional input budget
is 148 ps (flush and invalidation) and against an output budget 216 ps (``scan_out`` in the
functional mode). At FF the smallest hold room is 9.5 ps (APB inputs) before the 8 ps hold
uncertainty, all from the views report. The table gives each interface's worst arc and the room
that it leaves against the budget, counted from the mean register arrival, at 0 ps slews and the
SDC's loads, with setup and the latest clock to output at SS and hold and the earliest clock to
output at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Input setup / room, SS (ps)
     - Input hold / room, FF (ps)
     - Clock to output, max / room, SS (ps)
     - Clock to output, min / room, FF (ps)
   * - lookup (360 pins)
     - 97.1 / 304
     - 125.0 / 32.7
     - 525.2 / 351
     - 191.4 / 33.7
   * - flush and invalidation (65)
     - 142.5 / 148
     - 127.4 / 30.3
     - 480.8 / 395
     - 220.2 / 62.5
   * - context (41)
     - -12.3 / 303
     - 128.4 / 29.3
     - 493.2 / 383
     - 231.7 / 74.0
   * - ``core_rst_n``
     - 29.6 / 261
     - 113.8 / 43.9
     - 
     - 
   * - AXI (125)
     - -27.0 / 263
     - 137.9 / 19.8
     - 478.2 / 288
     - 206.0 / 48.3
   * - APB (52)
     - -10.2 / 4,913
     - 49.1 / 9.5
     - 316.4 / 4,781
     - 108.2 / 49.6
   * - scan on core_clk (15)
     - 151.4 / 139
     - 122.6 / 35.1
     - 659.9 / 216
     - 216.4 / 58.7
   * - scan on pclk (3)
     - 110.3 / 9,237
     - 39.1 / 19.5
     - 337.7 / 9,260
     - 149.8 / 91.2

A negative setup arc means that data may reach the pin after the clock edge at the pin, because
the clock reaches the registers later. One port of each direction was timed on the model and on
the block's netlist and SPEF, with the same budgets and a propagated clock (``make
views-compare``).

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 16 16 16

   * - Corner
     - Port
     - Check
     - Block (ps)
     - Model (ps)
     - Difference
   * - SS
     - ``lk0_req_vpn[0]``
     - setup, hold
     - 716.20, -181.27
     - 716.20, -181.27
     - 0.00, 0.00
   * - SS
     - ``lk0_rsp_valid``
     - setup, hold
     - 177.35, 373.54
     - 177.17, 373.36
     - -0.18, -0.18
   * - FF
     - ``lk0_req_vpn[0]``
     - setup, hold
     - 719.21, -122.90
     - 719.21, -122.90
     - 0.00, 0.00
   * - FF
     - ``lk0_rsp_valid``
     - setup, hold
     - 370.80, 208.44
     - 370.70, 208.32
     - -0.10, -0.12

The budgets there count from the clock at the pin, so the input hold slack is negative by the
block's clock latency. Against the hand-off SDCs, which count from the mean register arrival,
every port passes.

Resets
======

Both resets are synchronous and active low, and each is registered once at the boundary. Either
may be asserted alone at any time, or both together in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Reset
     - Minimum
     - Effect at the ports
   * - ``core_rst_n``
     - 32 core_clk cycles
     - Lookups, walks and invalidations in flight are dropped without a response. Ready outputs
       are low from the first edge that samples the reset low, and ``lkN_req_ready`` rises 258
       cycles after the reset ends, when the SRAM clear is done. An APB access in progress ends
       with ``pslverr``, or completes if its answer had already crossed.
   * - ``presetn``
     - 4 pclk cycles
     - The APB side is reset and an access in progress is abandoned. The core side keeps
       running.
   * - both
     - each its own
     - Both sides are reset, in either order.

The exact cycles at each output are listed under "Resets at the ports" in the ports document.
The block assumes that the L2 shares ``core_rst_n``, so that no AXI read is outstanding after
the reset.

Scan
====

The block has eight chains of scan flops, which invert (ASAP7's scan flop has only an inverted
output), so a chain of odd length returns its input inverted. The clocks are never mixed on a
chain, so no lockup latch is needed. The 40 spare flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Run
   * - 1 and 2
     - core_clk
     - 1,327
     - own scan check (``make scan-sim``)
   * - 0 and 3 to 6
     - core_clk
     - 1,326
     - as above
   * - 7
     - pclk
     - 60
     - as above

``scan_en`` is held low in the functional mode, where it has a 555 ps core_clk budget. In the
shift mode it is held high by case analysis and is not timed as a path, so the chip must settle
it before the first shift edge and keep it until the last. Both clocks run at 10 ns in shift,
and ``scan_in`` and ``scan_out`` have 5 ns each. While ``scan_en`` is high the SRAMs are neither
read nor written.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical M7 straps, 0.16 um wide, VDD and VSS
alternating every 1.8 um (3.6 um per net). In block coordinates the 41 VDD straps stand at
x = 2.98 + 3.6 k um and the 41 VSS straps at x = 4.78 + 3.6 k um (left edges, views report), and
they run from about y = 2.15 to 298.09 um. Inside, M6 straps mesh them and M1 rails feed the rows
through via stacks under every strap. M2 to M5 carry only the landing pads of those stacks. The
chip's grid joins the block where its M7 straps meet these pins, so its straps must have the same
width, pitch and offset.

The limit is 3% static drop of the 0.7 V typical supply for block and chip together. The block's
own drop takes 0.91% (VDD, 6.35 mV) and 0.76% on VSS (5.35 mV) in the sign-off of
release 1.0, so the chip may take 2.09%. Note that sign-off fed the straps along their whole
length. A 296 um strap at 0.40 ohm per square is about 740 ohm, so a strap fed only at its ends
would drop far more than the budget, and the chip must reach the straps along their length.

The power is an estimate, 122.4 mW at TT on the workload (the same sign-off). The SRAMs
take 115.1 mW of it, counted at the specification's 5 mW per
STLB macro and 2 mW per walk-cache macro at full activity on top of their Liberty power.

Hand-off files
==============

``make views`` writes the views into ``build/stlb/views``, ``make views-check`` reads each SDC
back against its source, ``make views-compare`` times the model against the block, and ``make
views-report`` writes ``build/stlb/reports/views_report.txt``. ``make signoff`` runs all four.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - File
     - Content
     - Written by
   * - ``stlb.lef``
     - abstract, outline, pins and obstructions
     - ``flow/views.tcl``, SS session
   * - ``stlb_func_ss.lib``, ``stlb_func_ff.lib``, ``stlb_shift_ss.lib``, ``stlb_shift_ff.lib``
     - timing models of each mode, one session a mode and corner, with the mean register arrival
       in the comment (``stlb_ss.lib`` and ``stlb_ff.lib``, functional only, up to release 1.2)
     - ``flow/views.tcl``
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``
     - stand-alone constraints of each mode, sourcing nothing
     - ``flow/views_sdc.tcl``, one session a mode
   * - ``final.v``, ``final.spef``, ``final.gds``
     - netlist (57,226 cells with the 20 macros and 480 spare cells, 59,729 nets and port bits),
       parasitics (58,859 nets, 66 of them on spare cells, 109.6 pF in all) and layout (116 MB)
     - the flow's last stage

The SDCs resolve each port delay to a number and keep the ``-reference_pin`` of one register
whose clock arrival stands for the mean at SS and at FF. A single number cannot hold at both
corners, because the mean arrival is 285.1 ps at SS and 166.1 ps at FF with the SDC's clock
driver. Read back on the final netlist and SPEF, they give the worst slacks of the source
constraints within 0.67 ps in both modes at SS and FF (``make views-check``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 20 16

   * - Mode
     - Corner
     - Setup, source (ps)
     - Setup, hand-off (ps)
     - Hold, both (ps)
     - Ports within
   * - func
     - SS
     - 16.324
     - 16.324
     - 19.034
     - 0.40 ps
   * - func
     - FF
     - 248.838
     - 248.167
     - 6.669
     - 0.68 ps
   * - shift
     - SS
     - 913.933
     - 913.933
     - 19.034
     - 0.40 ps
   * - shift
     - FF
     - 1,019.464
     - 1,019.464
     - 6.669
     - 0.68 ps

The port slacks are compared without clock reconvergence credit. The credit depends on where the
reference register sits in the tree, and sign-off's source SDC takes a bank register at SS and a
walk-cache register at FF. With the credit, single port slacks move by up to 12.6 ps at FF
(``axi_arvalid`` setup), though the worst slacks do not.

Release 1.8
===========

Release 1.8 changes one count. ``EVENT 11`` now counts a load that a flush drops while it sits in
the replay register, whose output is the replay at the select stage; 1.7 dropped the load
correctly but left it out of the count. Software that reads ``EVENT 11`` sees up to one more drop
per flush that meets a replay. No port, cycle, register address or other counter changes
(*Seaside-STLB ports and registers*, Event counters).

The block was laid out again from synthesis on the 1.7 flow, with one change at the clock tree
stage: taps on the SRAM tap trunk stay beside it (*Release 1.8 layout* in the runs). The abstract
LEF ``stlb.lef`` is byte-identical to 1.7's (and so to 1.5's). The figures below come from the
whole sign-off (*Release 1.8 sign-off*) and from ``make views``, ``make views-check``, ``make
views-compare`` and ``make views-report`` on a build with the same DEF and netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - netlist, DEF, GDS, SPEF
     - New, from the respin.
   * - timing models
     - The four Liberty models are new. Each stays within 2 ps of the block at its compared ports
       (``make views-compare``, largest difference 0.42 ps).
   * - hand-off SDCs
     - New files of the same names and budgets, with the new mean clock arrivals and reference
       registers.
   * - clock latency
     - The mean ``core_clk`` register arrival behind the pin is 183.2 ps at SS and 123.4 ps at FF
       (1.7: 187.9 and 126.8 ps), and the model's latency is 132.3 to 215.6 ps at SS and 86.0 to
       156.7 ps at FF. The ``pclk`` mean is 61.8 ps at SS and 42.3 ps at FF (60.5 and 40.7 ps).

What holds from 1.7: the slot (134.352 x 280.800 um), every pin and its layer, the M7 supply
straps and their offsets, the port names and budgets, the clocks and their periods, the reset and
scan scheme, and the register map. The static drop is 4.19 mV on VDD (0.60%) and 6.42 mV on VSS
(0.92%), so the chip may take 2.08% of the 3% budget on the worse supply, VSS, against 2.00% on VDD
with 1.7. The functional SS model leaves 66.3 ps of hold room at the lookup inputs against the
mean arrival (60.2 ps in 1.7).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.8
     - Release 1.7
   * - setup / hold slack, worst over modes and corners
     - +55.3 ps (SS) / +6.8 ps (FF)
     - +45.3 / +9.6 ps
   * - power at TT on the workload (estimate), clock power
     - 90.8 mW, 3.34 mW
     - 90.7 mW, 3.21 mW
   * - ``core_clk`` insertion, SS / FF (own clock script)
     - 237.2 / 163.3 ps
     - 243.4 / 165.9 ps
   * - ``core_clk`` skew over the flops, SS / FF
     - 23.3 / 32.1 ps
     - 24.6 / 28.6 ps
   * - ``scan_en`` in shift, worst slack at SS / FF (own script)
     - +187.3 / +72.1 ps
     - +165.1 / +61.6 ps

Release 1.7.1
=============

Release 1.7.1 changes the testbench, the proofs and the documents, and nothing that the chip
takes. The RTL, constraints and flow are those of 1.7, and a clean rebuild of the release gives the
1.7 final database byte for byte (*Release 1.7.1 rebuild and CI* in the runs). The netlist, DEF, SPEF,
abstract LEF, the four Liberty models and the four hand-off SDCs written from it are byte-identical
to those of 1.7, and the GDS differs only in the date of its header. Every figure of `Release
1.7`_ below holds.

One line of *Seaside-STLB ports and registers* is new: an APB access whose setup phase comes in
the ``pclk`` cycle right after the previous ``pready`` takes 6 access-phase cycles, one more than a
normal access. The 1.7 RTL already behaves so, and only the table was silent on it. An APB
master that issues accesses back to back sees the extra cycle.

Release 1.7
===========

Release 1.7 is a full respin of the block with the function and register map of 1.6, ``EVENT 12``
included. Its RTL is proved equivalent to the 1.6 final netlist with scan held off (*Release 1.7
roll-in and its equivalence with 1.6* in the runs). It was laid out again from synthesis on the 1.5
floorplan, with the setup repair aimed at a margin and a new skew trim (*Release 1.7 tree-stage
trials*). The abstract LEF ``stlb.lef`` is byte-identical to 1.5's (and so to 1.6's). The figures
below come from the whole sign-off (*Release 1.7 sign-off*) and from ``make views``, ``make
views-check``, ``make views-compare`` and ``make views-report`` on the same build.

What the chip must take:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - netlist, DEF, GDS, SPEF
     - New, from the respin.
   * - timing models
     - The four Liberty models are new. Each stays within 0.37 ps of the block at its compared
       ports (``make views-compare``).
   * - hand-off SDCs
     - New files of the same names and budgets. Each names the register nearest the new mean
       clock arrival as the reference of its port delays, so the lines differ.
   * - clock latency
     - The mean ``core_clk`` register arrival behind the pin is 187.9 ps at SS and 126.8 ps at FF,
       against 195.3 and 131.8 ps in 1.6, and the model's latency is 141.7 to 223.9 ps at SS and
       87.9 to 161.2 ps at FF. The ``pclk`` mean is 60.5 ps at SS and 40.7 ps at FF (44.3 and 29.9 ps
       in 1.6). A chip tree balanced to the 1.6 latency takes the new figures from the models.

What holds from 1.6: the slot (134.352 x 280.800 um), every pin and its layer, the M7 supply
straps and their offsets, the port names and budgets, the clocks and their periods, the reset and
scan scheme (8 chains, the same scan ports), and the register map with ``EVENT 12`` at 0x050.
The static drop share changes: the block's drop is 7.02 mV on VDD
(1.00%) and 4.72 mV on VSS (0.67%), against 5.64 and 4.62 mV in 1.6, so the chip may take 2.00%
of the 3% budget on VDD, down from 2.19%. The functional SS model leaves 60.2 ps of hold room at the lookup inputs against the
mean arrival (64.8 ps in 1.6).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.7
     - Release 1.6
   * - setup / hold slack, worst over modes and corners
     - +45.3 ps (SS) / +9.6 ps (FF)
     - +15.9 / +9.4 ps
   * - power at TT on the workload (estimate), clock power
     - 90.7 mW, 3.21 mW
     - 91.0 mW, 3.38 mW
   * - ``core_clk`` insertion, SS / FF (own clock script)
     - 243.4 / 165.9 ps
     - 250.8 / 165.6 ps
   * - ``core_clk`` skew over the flops, SS / FF
     - 24.6 / 28.6 ps
     - 22.0 / 24.8 ps
   * - ``scan_en`` in shift, worst slack at SS / FF (own script)
     - +165.1 / +61.6 ps
     - +182.3 / +70.6 ps

Release 1.6
===========

Release 1.6 adds ``EVENT 12``, a count of lost bank slots, at 0x050 (see *Seaside-STLB ports and
registers*). It was built as an all-layer ECO on the 1.5 final database: 711 cells were added in
free sites, 279 removed, no cell of 1.5 moved, and the router rerouted the nets that the change
touched (*Release 1.6 ECO layout* in the runs). The abstract LEF ``stlb.lef`` is byte-identical to
1.5's. The figures below come from the whole sign-off of the ECO configuration (*Release 1.6
sign-off*) and from ``make eco-views`` on the same build. That target and the ECO configuration
stand at the release commit d8472a7.

What the chip must take:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - netlist, DEF, GDS, SPEF
     - New, from the ECO.
   * - timing models
     - The four Liberty models are new. Each stays within 0.33 ps of the block at its compared
       ports (``make eco-views`` at d8472a7).
   * - hand-off SDCs
     - New files of the same names and budgets. Each names the register nearest the new mean
       clock arrival as the reference of its port delays, so the lines differ.
   * - register map, for software
     - ``EVENT 12`` at 0x050 counts the cycles in which one bank is free while the other passes
       over a lookup, at most one a cycle. It counts while CTRL.CNT_EN is set, clears with
       CLEAR[1] and a core reset, wraps at 32 bits and ignores writes. A read of 0x050 no longer
       ends with ``pslverr``; 0x054 to 0x05C still do.

What holds from 1.5: the slot (134.352 x 280.800 um), every pin and its layer, the M7 supply
straps and their offsets, the port names and budgets, the clocks and their periods, the reset and
scan scheme (8 chains, the same scan ports), and every other register and function. The clock
latency holds: the mean core_clk register arrival behind the pin is 195.3 ps at SS and 131.8 ps
at FF, against 194.8 and 131.6 ps in the 1.5 views of the same report, and the model's latency is
150.4 to 229.8 ps at SS and 93.6 to 157.0 ps at FF. The static drop share holds: the block's
drop is 5.64 mV on VDD (0.81%) and 4.62 mV on VSS (0.66%), against 5.65 and 4.62 mV in 1.5, so the
chip may still take 2.19% of the 3% budget. The functional SS model leaves 64.8 ps of hold room
at the lookup inputs against the mean arrival (50.1 ps in the 1.5 views of the same report).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.6
     - Release 1.5
   * - setup / hold slack, worst over modes and corners
     - +15.9 ps (SS) / +9.4 ps (FF)
     - +27.6 / +8.8 ps
   * - power at TT on the workload (estimate), clock power
     - 91.0 mW, 3.38 mW
     - 91.5 mW, 3.37 mW
   * - ``core_clk`` insertion, SS / FF (own clock script)
     - 250.8 / 165.6 ps
     - 249.8 / 165.6 ps
   * - ``core_clk`` skew over the flops, SS / FF
     - 22.0 / 24.8 ps
     - 22.7 / 24.8 ps
   * - ``scan_en`` in shift, worst slack at SS / FF (own script)
     - +182.3 / +70.6 ps
     - +182.3 / +70.6 ps

Release 1.5
===========

Release 1.5 is release 1.4 with the clock tree built again and the scan chains ordered by clock
leaf. The RTL, the function, the placement, the outline and the abstract are those of 1.4: the
abstract LEF ``stlb.lef`` of 1.5 is byte-identical to that of 1.4. The figures below come from
the whole sign-off of the 1.5 layout (*Release 1.5 sign-off* in the runs) and from ``make
views``, ``make views-check``, ``make views-compare`` and ``make views-report`` on the same build.

What the chip must take:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - netlist, DEF, GDS, SPEF
     - New, from the new tree, scan order and routing.
   * - timing models
     - The four Liberty models are new. Each stays within 0.32 ps of the block at its
       compared ports (``make views-compare``).
   * - clock latency
     - The mean core_clk register arrival behind the pin is 195.0 ps at SS and 131.8 ps at FF
       (186.1 and 127.9 ps in 1.4), and the model's latency 150.1 to 229.6 ps at SS and 93.6 to
       157.1 ps at FF (131.4 to 234.6 and 84.3 to 173.5 ps). A chip tree balanced to the 1.4
       models must be balanced again from the new ones.
   * - hold room at the lookup inputs
     - The functional SS model leaves 38.0 ps of hold room at the lookup inputs against the mean
       arrival (56.4 ps in 1.4); the budgets themselves are unchanged.
   * - static drop share
     - The block's own drop is 0.81% on VDD (5.65 mV, at a tree buffer near the root) and 0.66% on
       VSS (4.62 mV), against 0.75% and 1.41% in 1.4. VDD rose and VSS fell, so the worst of the
       two is 0.81%, and the chip may take 2.19% of the 3% budget (1.59% with 1.4). The straps
       must still be fed along their length.

What the chip need not change: the slot (134.352 x 280.800 um), every pin and its layer, the M7
supply straps at 2.376 um per net with their offsets, the port names and budgets, the clocks and
their periods, the hand-off SDC names (one a mode and corner), the reset and scan scheme (8
chains, the same scan ports), and the function.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.4
   * - setup / hold slack, worst over modes and corners
     - +27.6 ps (SS) / +8.8 ps (FF)
     - +43.8 / +5.3 ps
   * - power at TT on the workload (estimate)
     - 91.5 mW
     - 91.7 mW
   * - ``core_clk`` insertion, SS / FF (own clock script)
     - 249.8 / 165.6 ps
     - 262.0 / 180.2 ps
   * - ``core_clk`` skew over the flops, SS / FF
     - 22.7 / 24.8 ps
     - 47.6 / 42.8 ps
   * - ``scan_en`` in shift, worst slack at SS / FF (own script)
     - +182.3 / +70.6 ps
     - +167.7 / +63.8 ps

Release 1.4
===========

Release 1.4 is the same block on a smaller outline of the same shape: the RTL, the function, the
clocks, the port names, the edges and the port budgets are those of 1.3.1. The die is 134.352 x
280.800 um (37,726 um2) instead of 152.496 x 300.240 um (45,785 um2), 82.4% of the area, for each
of the 96 copies. The figures below come from the whole sign-off of the 1.4 layout (*Release 1.4
sign-off* in the runs) and from ``make views``, ``make views-check``, ``make views-compare`` and
``make views-report`` on the same build.

What the chip must change:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - slot
     - 134.352 x 280.800 um, long edges west and east, placed as drawn (R0). The origin stays on
       the 0.432 x 2.16 um grid.
   * - supply straps
     - The M7 pins are 0.16 um wide at 2.376 um per net (3.6 um in 1.3.1), 55 VDD straps with left
       edges at x = 2.980 + 2.376 k um and 54 VSS straps at x = 4.168 + 2.376 k um, from y = 2.15 to
       278.67 um (views report). The chip's straps over the block must take the same pitch and
       offset, and must still feed them along their length.
   * - pin coordinates
     - Every pin moved; ``stlb.lef`` holds them. On the west edge (M4, 0.192 um pitch) lookup port 2
       runs from y = 116.80 to 139.64 um, ``core_clk`` and ``core_rst_n`` stand at 140.41 and 140.60
       um (mid-height), lookup ports 1 and 0 run from 141.37 to 187.84 um, and context,
       invalidation and flush from 83.92 to 105.23 um. On the east edge (M4, 0.192 um) the AXI read
       data and address channels run from y = 39.56 to 68.56 um. On the south edge (M5, 0.144 um)
       the APB group runs from x = 37.02 to 48.83 um and the scan group from 92.51 to 94.81 um. Each
       group keeps the RTL's port order and its bits in order (Pins in the specification).
   * - static drop share
     - The block's own drop is 1.41% on VSS and 0.75% on VDD (1.74% and 1.08% in 1.3.1), so the
       chip may take 1.59% of the 3% budget (1.26% with 1.3.1).
   * - clock latency
     - The mean core_clk register arrival behind the pin is 186.1 ps at SS and 127.9 ps at FF
       (208.1 and 142.6 ps in 1.3.1), and the model's latency 131.4 to 234.6 ps at SS and 84.3 to
       173.5 ps at FF (154.1 to 236.8 and 96.3 to 167.6 ps). A chip tree balanced
       to the 1.3.1 block must be balanced again from the new models.
   * - hand-off SDCs
     - One SDC for each mode and corner, ``stlb_func_ss.sdc``, ``stlb_func_ff.sdc``,
       ``stlb_shift_ss.sdc`` and ``stlb_shift_ff.sdc``, in place of ``stlb_func.sdc`` and
       ``stlb_shift.sdc``. Each counts its port delays from the register nearest that corner's mean
       clock arrival; one register for both corners left 1.04 ps between the source and the
       hand-off port slacks at FF. Read back on the 1.4 netlist and SPEF, each gives every worst
       slack and every port slack of the source constraints exactly (``make views-check``).
   * - netlist, SPEF, GDS, timing models
     - New, from the new placement, tree and routing. Each of the four models stays within
       0.47 ps of the block at its compared ports (``make views-compare``).

What the chip need not change: the port names and directions, the edge of every interface, the
pin layers (M4 west and east, M5 south), the clocks and their periods (core_clk at 1,000 ps,
serving 900 MHz at 1,111 ps, pclk at 10 ns), the port budgets, the reset and scan scheme (8
chains), and the function.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.3.1
   * - setup / hold slack, worst over modes and corners
     - +43.8 ps (SS) / +5.3 ps (FF)
     - +38.7 / +2.9 ps
   * - power at TT on the workload (estimate)
     - 91.7 mW
     - 91.3 mW
   * - ``core_clk`` insertion, SS / FF (own clock script)
     - 262.0 / 180.2 ps
     - 258.7 / 173.6 ps
   * - ``core_clk`` skew over the flops, SS / FF
     - 47.6 / 42.8 ps
     - 23.6 / 25.7 ps
   * - ``pclk`` mean register arrival, SS / FF (views report)
     - 44.4 / 30.0 ps
     - 43.6 / 29.6 ps
   * - ``scan_en`` in shift, worst slack at SS / FF (own script)
     - +167.7 / +63.8 ps
     - +151.5 / +49.0 ps

Hold inside the block is +5.3 ps at FF. Flat timing at the chip can read a block's hold 4 to
6 ps worse than the block alone, so the chip should time the block's thinnest hold paths flat.


Release 1.3.1
=============

Release 1.3.1 changes nothing that the chip takes. Its RTL, netlists and layout are those of 1.3,
and only the testbench, the protocol model and the documents changed. ``make views`` on a rebuild
of the 1.3.1 commit wrote every hand-off file byte for byte as the rebuild of the 1.3 release
commit did: the abstract LEF, the four timing models, the SDC of each mode, the netlist and the
SPEF. The GDS differs only in the time stamps of its library and structure headers. A chip that
has integrated the 1.3 views keeps them, and its sign-off of the block stands as a 1.3.1 sign-off.

Release 1.3
===========

Release 1.3 is the block's 1.0 GHz grade. The chip clocks ``core_clk`` at 1,000 ps, and the
900 MHz part uses the same block at 1,111 ps without any change (see *One layout for both grades*
in the specification). Its function is that of 1.2, with the hit in 4 cycles. The port budgets
are the same absolute times as before (445 ps in and 500 ps out on the lookup ports, 555 ps on
flush, invalidation and context, 610 ps on AXI, 5 ns on APB and in the shift mode), so the
neighbours keep their time. The chip takes a new netlist, SPEF, GDS and four timing models, and its
floorplan, abstract and power grid stay as they are. The figures below come from the whole
sign-off of the 1.3 layout (*Release 1.3 sign-off* in the runs, commit 7b9983a) and from ``make
views``, ``make views-check``, ``make views-compare`` and ``make views-report`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - File
     - Changed
     - Why
   * - ``stlb.lef``
     - no, byte-identical
     - Outline, pins, supply straps and obstructions are those of 1.0 and 1.2. The 1.3 abstract
       equals the one that a clone of release 1.0 writes.
   * - ``final.gds``, ``final.v``, ``final.spef``
     - yes
     - New synthesis at 1,000 ps, placement, clock tree and routing inside the same outline.
   * - ``stlb_func_ss.lib``, ``stlb_func_ff.lib``
     - yes, and renamed from ``stlb_ss.lib`` and ``stlb_ff.lib``
     - The functional models at 1,000 ps. The functional mode holds ``scan_en`` at 0, so these
       models have no ``scan_en`` arcs.
   * - ``stlb_shift_ss.lib``, ``stlb_shift_ff.lib``
     - new
     - The shift mode's models at 10 ns, with ``scan_en``'s setup and hold to both clocks. Time
       the chip's shift mode on these, so that ``scan_en`` is checked into every instance.
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``
     - yes
     - core_clk at 1,000 ps, ``scan_en`` held at 0 in func and referenced to both clocks in shift,
       and the crossing bound of 1,000 ps from the 80 crossing registers, named in the file.

The tree is of the same kind as in 1.2, so a chip that balanced 1.2 sees nearly the same latency.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - 1.2 SS
     - 1.3 SS
     - 1.2 FF
     - 1.3 FF
   * - ``core_clk`` insertion delay, every sink (own clock script)
     - 260.5
     - 258.7
     - 175.2
     - 173.6
   * - ``core_clk`` skew over the flops (own clock script)
     - 26.0
     - 23.6
     - 23.3
     - 25.7
   * - ``core_clk`` mean register arrival behind the pin (views report)
     - 205.4
     - 208.1
     - 140.6
     - 142.6
   * - ``core_clk`` latency in the model, min and max (views report)
     - 149.6, 234.6
     - 154.1, 236.8
     - 93.7, 167.8
     - 96.3, 167.6
   * - ``pclk`` mean register arrival behind the pin (views report)
     - 42.8
     - 43.6
     - 29.2
     - 29.6

Sign-off's clock latency is 228.9 ps with 25.2 ps of skew, 15.6 ps of port skew and a 32.4 ps
clock slew (228, 26, 15 and 32 in 1.2). In the shift mode ``scan_en`` may change right after
either clock's edge within its 5 ns budget. Inside the block it has +3,003.4 ps of setup and
+151.5 ps of hold into the core_clk registers at SS, +49.0 ps of hold at FF, and +940.6 and
+477.9 ps of hold into the pclk registers at SS and FF (``make scan-enable``).

The power at TT on the workload is 91.7 mW, an estimate (89.2 mW in 1.2), because the Liberty's
power per cycle rises with the clock while the macro allowance does not. The block's own static
drop is 1.74% (12.2 mV), against 1.31% in 1.2, so the chip may take 1.26% of the 3% budget, with
the straps fed along their length as before.

Read back on the 1.3 netlist and SPEF, the SDCs give the worst slacks of the source constraints
within 0.39 ps and every port slack within 0.82 ps in both modes, and each of the four models
stays within 2 ps of the block at its ports (lookup port 0 in func, ``scan_en`` and
``scan_out[0]`` in shift).

Release 1.2
===========

Release 1.2 is a new mask set of the same block. It gates each SRAM's clock and has a new clock
tree (see *Revision 1.2* in the specification). Its function is that of 1.1. The chip takes a new
netlist, SPEF, GDS and the two timing models, and its floorplan, abstract, power grid and budgets
stay as they are. The figures below come from the whole sign-off of the 1.2 layout (attempt 2 of
*Release 1.2 sign-off* in the runs, commit e4b22bb) and from ``make views``, ``make views-check``,
``make views-compare`` and ``make views-report`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - File
     - Changed
     - Why
   * - ``stlb.lef``
     - no, byte-identical
     - Outline, pins, supply straps and obstructions are those of 1.0. The floorplan places every
       signal pin where 1.0 put it, from a list taken from the 1.0 layout.
   * - ``final.gds``, ``final.v``, ``final.spef``
     - yes
     - New synthesis, placement, clock tree and routing inside the same outline.
   * - ``stlb_ss.lib``, ``stlb_ff.lib``
     - yes
     - The clock latency is about 60 ps shorter at SS (see below), and every arc moves with it.
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``
     - comment and reference register
     - Every budget is the same number. The comment gives the new mean arrivals, and other
       registers of the same arrival stand as ``-reference_pin``.

The block's clock latency is shorter, so a chip that balanced 1.0 must balance the new models.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - 1.0 SS
     - 1.2 SS
     - 1.0 FF
     - 1.2 FF
   * - ``core_clk`` insertion delay, every sink (own clock script)
     - 344.6
     - 260.5
     - 206.7
     - 175.2
   * - ``core_clk`` skew over the flops (own clock script)
     - 78.7
     - 26.0
     - 52.7
     - 23.3
   * - ``core_clk`` mean register arrival behind the pin (views report)
     - 265.1
     - 205.4
     - 157.7
     - 140.6
   * - ``core_clk`` latency in the model, min and max (views report)
     - 198.6, 324.6
     - 149.6, 234.6
     - 113.8, 195.7
     - 93.7, 167.8
   * - ``pclk`` mean register arrival behind the pin (views report)
     - 97.6
     - 42.8
     - 58.6
     - 29.2
   * - ``core_clk`` mean arrival in the hand-off SDC, with its driving cell
     - 285.1
     - 228.0
     - 166.1
     - 150.1

At TT the insertion delay is 202.6 ps and the skew 21.4 ps (256.0 and 61.7 ps in 1.0). The SRAM
clock pins now see the edge 43.7 to 52.8 ps ahead of their address registers at SS, against the
designed 50 ps. As in 1.0, the hand-off SDCs time the clock pin behind a BUFx4, which adds about
23 ps at SS to the mean arrival, and the models start at the pin itself.

The power at TT on the workload is 89.2 mW, an estimate (122.4 mW in 1.0). The macros take
80.8 mW of it, of which 64.0 mW is the specification's allowance at full activity. The block's
own static drop is 1.31% (VSS, 9.2 mV) and 1.31% on VDD (9.1 mV), against 0.91% in 1.0, so the
chip may take 1.69% of the 3% budget, with the straps fed along their length as before.

Read back on the 1.2 netlist and SPEF, the SDCs give the worst slacks of the source constraints
within 1.0 ps and every port slack within 1.0 ps, and the model stays within 2 ps of the block.

Release 1.1
===========

Release 1.1 is a metal-only ECO on the 1.0 layout (see *Revision 1.1* in the specification). Two
spare cells of one island were connected and seven nets were rerouted. No cell, pin, base layer or
clock tree changed. At the release commit f5c60c4, ``make eco-views`` writes the 1.1 views into
``build/eco/views`` and reads them back as for 1.0. The views compare with those of 1.0 as follows (figures from ``make
eco-views`` and ``make views`` at commit 12817e3).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - File
     - Changed
     - Why
   * - ``stlb.lef``
     - no, byte-identical
     - The abstract holds the outline, the pins, the supply straps and one obstruction a layer
       over the whole outline. The ECO moved none of them, and signal wires are not drawn in it.
   * - ``final.gds``, ``final.v``, ``final.spef``
     - yes
     - Two spare gates are connected, and the seven rerouted nets have new wires and parasitics
       (59,731 nets and port bits against 59,729, the two new nets).
   * - ``stlb_ss.lib``, ``stlb_ff.lib``
     - in the last digit
     - Extraction of the rerouted nets moves some arcs by at most 0.35 ps at SS and 0.19 ps at FF.
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``
     - reference register only
     - The mean register arrival moved by 0.001 ps, so another register of the same arrival
       stands as ``-reference_pin``. Every number in the files is unchanged.

Read back on the 1.1 netlist and SPEF, the SDCs give the worst slacks of the source constraints
within 0.26 ps and each port slack within 0.37 ps, and the model stays within 0.18 ps of the
block. A chip that integrated 1.0 needs the new netlist, SPEF and GDS; its floorplan, abstract and
budgets stay valid.

Estimates
=========

* The SRAM macros have typical views only, which the block times at every corner with a 10%
  derate.
* Power and static drop rest on the specification's macro powers.
* The Liberty area (23,543.6 um2) is the block's cell and macro area, not its outline. Take the
  footprint from the abstract.
