Cause of the 1.0 core_clk insertion delay
==========================================

The release 1.0 core_clk tree starts at the west pin at mid-height (0, 153.0 um) and is built
from LVT BUFx12 and BUFx8 buffers, with every clock gate sized up to ICGx5 and the sinks in
clusters of up to 64. The 20 SRAM clock pins are taken off before the tree is built and tapped
afterwards, each through a BUFx4 beside the macro. On the routed database the clock report gives
344.6 ps of insertion delay at SS (limit 350, aim 300) and 78.7 ps of skew over the flops (limit
80, aim 60). We traced the clock paths level by level to find where that time goes before the
tree is redesigned.

Measurement
-----------

``scripts/clock_path.tcl`` loads a routed checkpoint at one corner, extracts it with the kit's
rules and follows the slowest sink, the latest flop and the earliest flop back to the port. Each
level gives the driving cell, its threshold, the fanout and routed layers of the net it drives,
the cell delay and the wire delay to the next input. Arrivals are late, derates included, as in
the clock report. It ran on ``6_route``, which the clock report reads by default. ``final`` gives
the same figures to 0.1 ps. The 1.0 database was rebuilt at commit b308381 in a folder of its
own, and the script ran on it at the three corners with the layout tool's command line from
``tools/`` (as ``make clock-path`` runs it), about 5 s a corner with 8 threads.

The three corners reproduce the figures of the plan exactly, and the same flop pair sets the
skew at every corner::

   corner ss, checkpoint 6_route, 9324 flops and 20 SRAM clock pins on core_clk
   slowest sink 344.6 ps, flops 265.9 to 344.6 ps, skew 78.7 ps
   skew pair parts after level 2 (clkbuf_1_0_0_core_clk, net clknet_1_0_0_core_clk)

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 14 14 14

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Cell (ps)
     - Wire (ps)
     - Pair, cell (ps)
     - Pair, wire (ps)
   * - SS
     - 344.6
     - 78.7
     - 278.7
     - 65.9
     - 49.2
     - 29.5
   * - TT
     - 256.0
     - 61.7
     - 196.7
     - 59.3
     - 34.0
     - 27.8
   * - FF
     - 206.7
     - 52.7
     - 150.1
     - 56.7
     - 25.7
     - 27.1

Cell and wire are summed along the latest path. The pair columns give the part of the skew that
comes from cells and from wires after the two paths part.

The slowest sink at SS is ``u_mshr_file.u_parked_loads.g_entry[10].vpn[5]$_DFF_P_/CLK``. Its
path has seven cells, all LVT. Length is the routed length of the net that the level drives.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 8 8 8 8 8 8 14

   * - Level
     - Driver
     - Master
     - Fanout
     - Cell (ps)
     - Wire (ps)
     - Arrival (ps)
     - Slew (ps)
     - Length (um)
     - Layers
   * - 0
     - port ``core_clk``
     -
     - 1
     - 0.0
     - 12.3
     - 12.3
     - 30.3
     - 3.6
     - M4, rule
   * - 1
     - ``clkbuf_0_core_clk``
     - BUFx12
     - 1
     - 33.6
     - 7.5
     - 53.4
     - 31.0
     - 79.2
     - 98% M6/M7, rule
   * - 2
     - ``clkbuf_1_0_0_core_clk``
     - BUFx12
     - 4
     - 38.8
     - 7.2
     - 99.5
     - 38.7
     - 125.0
     - 96% M6/M7, rule
   * - 3
     - ``clkbuf_2_2__f_core_clk``
     - BUFx12
     - 16
     - 46.5
     - 15.0
     - 161.0
     - 80.5
     - 374.8
     - 94% M6/M7, rule
   * - 4
     - ``clkbuf_leaf_15_core_clk``
     - BUFx8
     - 5
     - 50.7
     - 1.0
     - 212.7
     - 30.2
     - 12.9
     - M2 to M5
   * - 5
     - ``g_entry[10].u_gate.u_icg``
     - ICGx5
     - 1
     - 27.1
     - 0.1
     - 239.9
     - 11.8
     - 1.3
     - M2, M3
   * - 6
     - ``clkbuf_0_u_mshr_file_u_parked_loads__01686_``
     - BUFx12
     - 3
     - 34.1
     - 11.1
     - 285.1
     - 48.5
     - 115.3
     - 49% M5, 50% M6/M7
   * - 7
     - ``clkbuf_leaf_0_u_mshr_file_u_parked_loads__01686_``
     - BUFx12
     - 21
     - 47.8
     - 11.7
     - 344.6
     - 54.9
     - 115.3
     - 17% M2 to M4

The port's wire delay holds the SDC driving cell (BUFx4), since the port itself arrives at 0. The
earliest flop, ``u_walker.walk_done_ppn[8]$_DFF_P_/CLK`` at 265.9 ps, shares levels 0 to 2 and
then runs through ``clkbuf_2_1__f_core_clk`` (5 loads, 87.9 um), a BUFx8 leaf, the walker's done
gate (3 loads) and a BUFx8 leaf with 20 flops on 39 um. It has six cells (229.5 ps of cell and
36.5 ps of wire delay).

Every flop sits six or seven cells below the port::

    cells  flops earliest     mean   latest
        6   2265    265.9    293.5    314.6
        7   7059    277.7    309.3    344.6

Cause
-----

The insertion delay is cell delay. Seven stages at 27 to 51 ps each make 278.7 ps of the
344.6 ps, and the wires add 65.9 ps. The trunk is not the problem that we expected. It leaves
the pin on M6 and M7 under the tree builder's non-default rule (``CTS_NDR_0``), and its three
nets carry 94 to 98% of their length on those layers with only 7 to 15 ps of wire delay each.
Extraction gives 15.2 to 19.0 ohm/um on the long trunk nets, vias included, against 11.9 (M6)
and 12.5 ohm/um (M7) for the layers themselves. The rule doubles the spacing but keeps the minimum
width, so it reduces coupling and leaves the resistance unchanged.

The costliest levels are 3, 4 and 7 (61.5, 51.7 and 59.5 ps). Level 3 is slow because of the
SRAM taps. ``clknet_2_2__f_core_clk`` drives 8 tree buffers, which lie within 25 um of its
driver, and 8 of the SRAM tap buffers, which sit beside the bank macros 46 to 133 um further
north. That
stretches the net to 374.8 um. The slew at its far end is 80.5 ps, so the BUFx8 of level 4 takes
50.7 ps to drive only 5 gate clock pins over 12.9 um. ``clknet_2_0__f_core_clk`` carries the
other 11 taps, which stretch it to 255.7 um. The taps are added after the tree is balanced, so the
builder never sees this load. Taking the 20 tap buffers off the tree (placement estimates on the
routed database) moves the latest flop from 356.3 to 324.6 ps and the skew from 69.8 to 38.1 ps.
The earliest flop lies under the untapped ``clknet_2_1__f_core_clk`` and does not move.

The clock gates cost little by themselves (27.1 ps on the slowest path), but 63 of the 100 gates
drive a single BUFx12, which the builder puts in as the root of the gated branch. That root then
drives 115 um to three leaf buffers, so the gated part of the slowest path (levels 5 to 7) takes
131.9 ps. The flops of one gate are spread over more than 100 um, which is what costs the extra
level. Every clock cell is LVT, because the clock buffer list names only LVT masters and the
dont_use list holds every SLVT cell.

The skew splits into three parts. The tree as built has about 38 ps, the taps add 31.7 ps, and
extraction adds 8.9 ps over the estimate. Extraction adds it because the builder times clock
wires on M5 (``set_wire_rc -clock -layer M5``, 19.3 ohm/um) and the router puts the trunk on M6
and M7 and 63% of the leaf nets on M2 to M4. Along the skew pair, both paths reach their gates
15.5 ps sooner than estimated. After the gates the late path loses 10.7 ps and the early path
gains another 5.9 ps, so the pair grows by 16.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Step (SS, late arrivals)
     - Latest flop (ps)
     - Skew (ps)
   * - tree as built on the 1.0 placement, placement estimates, no taps
     - 335.5
     - 37.5
   * - routed 1.0 database, placement estimates, taps off
     - 324.6
     - 38.1
   * - the same with the 20 SRAM taps
     - 356.3
     - 69.8
   * - the same, extracted (clock report)
     - 344.6
     - 78.7

Proposed changes
----------------

The gains below are at SS. The rows marked 1.0 routed were measured on the 1.0 database itself,
either on its extracted wires with the cells swapped or on placement estimates, with no new tree.
The builder trials rebuilt the tree on the 1.0 placement with one setting changed, without taps or
repair, and are compared with the same run on the current settings (335.5 and 37.5 ps). The
builder does not respond monotonically, and combinations of settings in these trials did not add
up.

.. list-table::
   :header-rows: 1
   :widths: 46 24 15 15

   * - Change
     - Measured on
     - Insertion (ps)
     - Skew (ps)
   * - SRAM taps off the level 3 trunk nets, on a macro branch of their own or on local nets
       before the tree is balanced
     - 1.0 routed, estimates
     - -31.7
     - -31.7
   * - all 612 tree cells SLVT (buffers and gates)
     - 1.0 routed, extracted
     - -52.4
     - -11.2
   * - tree buffers SLVT, gates LVT (512 cells)
     - 1.0 routed, extracted
     - -48.1
     - -14.0
   * - taps off and all tree cells SLVT
     - 1.0 routed, estimates
     - -80.0
     - -34.9
   * - SLVT buffer list, root and gates
     - builder trial
     - -47.7
     - -8.6
   * - BUFx24 root, BUFx16f added to the buffer list
     - builder trial
     - -29.6
     - -5.7
   * - clusters of 32 (835 clock cells against 605)
     - builder trial
     - -14.3
     - -14.5
   * - cluster span at most 40 um
     - builder trial
     - -7.3
     - -6.7
   * - ICGx8DC gates
     - builder trial
     - -6.0
     - 0.0
   * - root driving the four level 3 buffers directly (``clkbuf_1_0_0`` removed)
     - 1.0 routed, estimates
     - -16.5
     - +18.2

We proposed to take the SRAM taps off the trunk and to build the tree from SLVT buffers. Applied
to the measured 344.6 and 78.7 ps, the estimate gives about 265 ps and 44 ps, and the builder
trial with the tap figure added gives 265 ps as well. That meets both aims with about 35 ps of
insertion left for repair. The macros then need their own arrival 50 ps ahead of their address
registers, which was not built in this study. The 1.2 tree took the SLVT cells, the BUFx24 root,
BUFx16f, clusters of 32 and ICGx8DC gates, and taps that leave the trunk with a buffer at the
net's driver (`Release 1.2 clock tree <15_clock_tree_1_2.rst>`_).

A stronger root and upper trunk is the next step. The root buffer drives only one load, 79 um
away, so level 1 is a 41 ps repeater between the pin and the first branch point at (52.7,
124.7 um). Removing ``clkbuf_1_0_0_core_clk`` so that the root drives the four level 3 buffers
was worth 16.5 ps on the 1.0 wires (18.0 ps with a BUFx24 root), but the skew grew by 18 ps,
so the branches must then be balanced again. A BUFx24 root with BUFx16f in the buffer list was
worth 29.6 ps in the builder trial. A rule of twice the width on M6 and M7 would halve the trunk
resistance. The trunk's wire delay is 29.7 ps over levels 1 to 3, so we expect at most 10 to
15 ps from it. Bypassing the gated root buffers alone did not pay (-4.1 ps
with ICGx5 and -9.3 ps with ICGx8DC), because the gate then drives the 115 um net itself. The
gated level can only go if the flops of a gate are placed together or the gates are copied per
cluster.

SLVT share
~~~~~~~~~~

The SLVT share of the final 1.0 netlist is 0.0% (24 of 57,206 cells, ``scripts/vt_share.tcl``
on ``final.v``) and was 0.8% after synthesis. An SLVT tree adds about 612 cells, which is 1.1%,
far below the 32% limit. The clock masters must be taken out of dont_use for the tree build only,
because repair relies on that list to add no SLVT cells. With the default activities at SS,
the leakage of the Clock group rises from 29 to 181 uW, and the block's total power from 82.7 to
83.2 mW.

Not checked
-----------

* Setup and hold after an SLVT tree or moved taps. The port budgets follow the mean register
  arrival, but the flops and the macros move by different amounts.
* The SRAM offsets with the taps off the trunk. At SS today they are 9.3 to 38.9 ps in the banks
  and 20.6 to 76.0 ps in the walk cache, against the designed 50 ps.
* Leakage at TT and FF, and power with the bench's activity.
* Every builder trial and estimate was run once, without routing. The plan notes that the tree
  moves by up to 25 ps between placements of the same netlist.
* The gain of a wider rule on the trunk was not measured.

The script fails on a bad input. With an empty SDC (``SDC_FUNC`` pointing at an empty file) it
stops with ``clock_path: no core_clk sinks found``. An unrouted
checkpoint (``CLOCK_CHECKPOINT=4_place``) stops it before loading. A missing arrival was not
provoked. The check is in the script, and it rejects values that are not numbers as well as
infinite ones.

The tree builder's own copying of clock gates, when allowed, made no copies, so it gave no
measurement. The placement-level edits that split the level 3 net or copied gates onto their
leaf buffers, with no new tree, made the tree worse (up to 399 ps) because nothing was
balanced again. They are left out of the table.
