Release 1.7 sign-off
====================

The release layout is the flow of commit d36a9ff on the rolled-in RTL, built by ``make final`` in
``build/stlb`` with eight threads in 3.6 minutes. It is byte for byte the layout of trial k7
(*Release 1.7 tree-stage trials*), whose netlist and DEF it reproduced.

.. image:: images/layout_1_7.png
   :width: 450

Attempts
--------

Attempt 1 ran on the layout of commit 26283e2 (trial c32, built again as r17) with ``--record``.
It was stopped by us after 45 minutes, once that layout's own clock check had failed an SRAM offset
(16.7 ps late at ``g_bank[1].u_bank.g_way[2]``) and its folder had been moved for the next build.
Its timing, DRC, LVS, gate-level simulation and function checks had passed (setup +45.6 ps, hold
+9.6 ps); power and IR were not reached, and no record was kept.

Attempt 2 ran with ``--record`` on the release layout at commit 1080b67 (documents and the path
scripts uncommitted, the flow as committed) on nine jobs, beside the own checks for its first ten
minutes, took 48.9 minutes and ended::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  bench        16 of 16 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  mutants      2 of 2 items passed, 2394 s
    PASS  power        4 of 4 items passed, 2884 s
    PASS  ir           2 of 2 items passed, 2927 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=90.7 period_ns=1 setup_slack_ns=0.045312 hold_slack_ns=0.00959 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items behind them:

* goals: setup +45.3 ps (at least +27.6), hold +9.6 ps (at least +5.3), power 90.7 mW (at most
  91.7), die 37,726 um2, 2,000 and 1,000 lookups per 1,000 cycles, hit latency 4 cycles, walks in
  flight 100%.
* slack: setup +45.3 ps at SS (``axi_rid[2]`` into ``u_walker.u_axi_read.r_id[2]``), hold +9.6 ps
  at FF (``axi_araddr[0]`` into the scan input of ``axi_araddr[1]``), the same in the shift mode,
  shift setup +823.9 ps.
* power: 90.7 mW at TT on the workload, clock 3.21 mW, macros 81.62 mW, leakage 2.66 mW.
* ir: ``drop/VDD 1.0027 %, 7.02 mV at clkbuf_leaf_2_clock_trunk (9.342, 139.05)`` and ``drop/VSS
  0.67386 %, 4.72 mV at sram_tap_trunk (41.58, 129.6)``.
* clocks: port skew 11.1 ps at SS on core_clk, clock slew 34.6 ps at TT.
* bench 16 of 16 and gatesim 24 of 24 on the locked testbench; coverage 99.65% of lines and 99.50%
  of branches; mutants 27 of 30 (20 of 20 in control), the same three survivors as in 1.6.
* equiv and rtl pass with scan held off; rtl notes that 48 of 30,313 compare points (the walk
  cache's write data bit 63) rest on 20,000 random cycles, as before.

Own checks on the same build (``make checks``, ``make views``, ``views-check``, ``views-compare``,
``views-report``, all passed): skew 24.6 / 25.2 / 28.6 ps at SS / TT / FF, insertion 243.4 /
190.4 / 165.9 ps, SRAM offsets within 10.3 ps at SS (25.8 and 34.6 ps at TT and FF, reported), every
register clock gate's mean arrival within 9.1 ps of the mean of every flop at SS; 1,024 hold cells
(260 scan-in, 751 data, 8 SRAM input, 5 other), binding at FF; chains of 1,311 to 1,346 flops,
the scan shift simulation and the X check pass; ``scan_en`` +165.1 / +61.6 ps at SS / FF; SLVT 1.1%;
region densities 30.9% to 65.2%; no shape above M7; models within 0.37 ps of the block; the
abstract LEF byte-identical to 1.5's.

Path classes
------------

Our extraction at SS, with the path classes of commit 0728ff6, which read the constraints after the
parasitics (the 1.4, 1.5 and 1.6 layouts timed again with the same script):

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - Class
     - 1.4
     - 1.5
     - 1.6
     - 1.7
     - against 1.5 / 1.4
   * - lookup in
     - +120.0
     - +106.1
     - +124.2
     - +107.9
     - +1.8 / -12.1
   * - response out
     - +177.3
     - +161.0
     - +167.5
     - +167.5
     - +6.5 / -9.8
   * - control in
     - +41.3
     - +53.0
     - +55.6
     - +64.3
     - +11.3 / +23.0
   * - control out
     - +231.0
     - +183.3
     - +177.8
     - +217.9
     - +34.6 / -13.1
   * - AXI in
     - +60.9
     - +48.9
     - +50.4
     - +44.7
     - -4.2 / -16.2
   * - AXI out
     - +174.0
     - +165.1
     - +161.5
     - +141.9
     - -23.2 / -32.1
   * - APB and scan ports
     - +91.1
     - +98.4
     - +95.6
     - +96.3
     - -2.1 / +5.2
   * - SRAM read stage
     - +55.1
     - +55.8
     - +57.1
     - +94.8
     - +39.0 / +39.7
   * - walk cache read
     - +53.5
     - +47.4
     - +50.3
     - +91.4
     - +44.0 / +37.9
   * - SRAM gate enables
     - +58.8
     - +66.7
     - +53.7
     - +99.6
     - +32.9 / +40.8
   * - merge and wakeup
     - +33.4
     - +11.7
     - +0.6
     - +42.4
     - +30.7 / +9.0
   * - walker and walk cache
     - +79.2
     - +60.5
     - +60.6
     - +70.1
     - +9.6 / -9.1
   * - bank and fill
     - +95.6
     - +57.1
     - +34.3
     - +98.0
     - +40.9 / +2.4
   * - other registers
     - +64.8
     - +46.6
     - +9.8
     - +50.2
     - +3.6 / -14.6

One class ends more than 10 ps below 1.5: AXI out, at +141.9 ps. Its worst path runs from
``axi_araddr[50]`` to its pin through a weak output buffer that the repair's power recovery left
on the pin's wire, because the path keeps far more than the margin. The cause of each class still
more than 10 ps below 1.4, from ``make path-diagnosis`` on the release layout:

* lookup in (-12.1 ps): the worst path ends at the enable of port 0's first queue gate, an
  ``ICGx6p67DC`` LVT cell that the tree builder chose, 96.6 ps of setup time at a 100 ps enable
  slew (data: sizing).
* AXI out (-32.1 ps): the output buffer of ``axi_araddr[50]`` drives its pin with a 188 ps slew
  (data: sizing, as above).
* control out (-13.1 ps): an output path that keeps +217.9 ps; not taken apart further.
* AXI in (-16.2 ps): ``axi_rid[2]`` into ``r_id[2]``, captured 35.9 ps before the port budgets'
  reference register (clock, with 16.6 ps of OCV on the unshared parts).
* other registers (-14.6 ps): a 32-bit event counter's carry chain, 25 stages (data).

Merge and wakeup (R41) reads +42.4 ps, and its worst path now launches and captures in the
parked-load buffer (``g_entry[5].lqid[0]`` into ``age_q[167]``), capture 48.0 ps before launch
as timed, 36.4 ps with the CPPR credit of 11.6 ps, with unshared parts of 153.8 and 117.3 ps and
13.5 ps of OCV on them. That endpoint reads +66.1 ps at sign-off. The replay gate's paths are no
longer the class's worst, and the gate-feed step found no gate to move at the tree stage.

The clock part of each class's worst path on the release layout (``make path-diagnosis``,
``build/stlb/reports/diagnosis/path_diagnosis.txt``, ps; the 1.4 to 1.6 figures are in *Release
1.7 diagnosis*). The difference is capture minus launch as timed, the unshared lengths are the
derated launch and capture parts below the point where the two clock paths part, and OCV is the
derate on them::

    class                    slack  launch capture  differ  unsh L  unsh C     OCV    CPPR
    lookup in                107.9   225.1   141.9   -83.2   139.4    67.9    10.2     0.0
    response out             167.5   220.9   192.2   -28.7    98.8    87.6     9.3    17.5
    control in                64.3   225.1   190.8   -34.3   181.7   153.1    16.7     0.0
    control out              217.9   229.8   192.2   -37.6   186.5   154.5    17.0     5.6
    AXI in                    44.7   225.1   189.1   -35.9   181.7   151.4    16.6     0.0
    AXI out                  141.9   228.1   192.2   -35.9   184.8   154.5    16.9     5.6
    APB and scan ports        96.3   225.1   188.1   -37.0   139.4   114.0    12.6     0.0
    SRAM read stage           94.8   175.6   191.7    16.1   132.3   154.0    14.4     5.6
    walk cache read           91.4   182.0   200.5    18.4   138.7   162.8    15.2     5.6
    SRAM gate enables         99.6   220.6   128.0   -92.6   177.3    90.3    13.2     5.6
    merge and wakeup          42.4   239.4   191.3   -48.0   153.8   117.3    13.5    11.6
    walker and walk cache     70.1   225.9   152.7   -73.2   182.5   115.0    14.7     5.6
    bank and fill             98.0   220.6   157.8   -62.7   177.3   120.1    14.8     5.6
    other registers           50.2   226.8   190.2   -36.6    89.4    71.2     8.0    18.3

An input port's path launches at the port budgets' reference register as an external delay and
gets no CPPR credit, an output port's path captures there, and the macro and gate classes capture
at a macro's or a gate's clock pin, early by design.

Our extraction against sign-off
-------------------------------

``make path-diagnosis`` with this sign-off's timing matched all 20,454 functional endpoints::

    group                 count    mean     min     max   worst 20 of ours: mean min max   ours under 100: n min   ours at the worst
    register data pins    18610     8.5   -23.0    46.6       20.5      0.6     32.0        618    -20.0         42.4
    SRAM inputs            1442     8.5    -3.3    29.9       12.3      3.1     22.0          8     11.0         70.1
    clock-gate enables      123    10.8    -9.1    23.5        8.4     -9.1     18.8          7     -2.5         54.1
    output ports            279    27.6     1.8    45.6       33.4     24.7     45.6          0        -        141.9

The most negative differences near our worst sit on input-port paths into registers
(``scan_in[2]`` into ``age_q[376]``, -20.0 ps at +96.3 ps in ours; ``axi_rid[1]``, -15.0 ps), where
sign-off counts the port budgets from another reference register. They are larger than the 3.7 ps
of the first margin run, so a margin of 32 ps alone would not hold +27.6 ps on every endpoint of
this layout. Sign-off's worst is +45.3 ps, on the path that is also our worst input path
(+44.7 ps), because the trim and the repair leave the worst internal paths well above the margin.

Drop
----

Sign-off's VDD drop rose from 5.64 mV (1.6) to 7.02 mV, at the leaf that the builder put 7.5 um
from the root (R45), and VSS from 4.62 to 4.72 mV at the SRAM tap trunk buffer. The block's share
of the 3% budget is now 1.00% on VDD and 0.67% on VSS, so the chip may take 2.00% on VDD, against
2.19% with 1.6. The integration notes state this as a change. The own estimate at the tree stage
had shown the rise at the root's leaves (2.28 mV against 1.79 mV on the 1.6 final layout); the one
structure tried against it, keeping tree buffers 12 um from the root, was undone by the legalizer
and cost setup (*Release 1.7 tree-stage trials*).

Not run: sign-off's DRC covers 82 of the die's 406 windows, as before; IR and power rest on the
macros' stated power.
