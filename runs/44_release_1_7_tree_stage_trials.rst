Release 1.7 tree-stage trials
=============================

After the first margin run (*Release 1.7 first margin run*), each flow change was judged at the tree
stage with ``make tree-judgement`` (setup by class, skew, hold cells, the own cell power estimate,
each region's cell area added since placement, and the own static IR estimate at the root's leaves
and the front-end cells beside the same estimate on the 1.6 final layout), and the runs that met
the skew and the margin there were routed to GDS. Every run is a full build of the rolled-in RTL
in its own folder under ``build/`` with eight threads, four to five minutes each. The runs differ
as below. Runs named in the table were made from the working tree between commits 4367395 and
d36a9ff; the last one, k7, is the flow of d36a9ff.

.. list-table:: What each run changed, on top of the run before it unless stated
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Change
   * - m30
     - margin 30 ps at placement, tree and routing; skew trim after the repair, setup- and
       hold-aware
   * - x1
     - hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT)
   * - c32
     - margin 32 ps; clock gates held from the repair; gate-feed step at the tree stage; hold
       repair keeps the setup margin (the layout of commit 26283e2, built again as r17 in
       ``build/stlb``)
   * - c48
     - as c32 with a margin of 48 ps
   * - k1
     - as c32 with tree buffers kept 12 um from the root and the SRAM tap trunk at the middle of
       the SRAM gates
   * - k2
     - as c32 with the SRAM tap trunk 40 um from the root toward the SRAM gates
   * - k3
     - k2 with the routed skew trim moved after the reroute
   * - k4
     - k3 with the trim's hold floor raised to 7 ps
   * - k5
     - k3 without the clock gates held from the repair
   * - k6
     - k5 with the routed hold margin at 6.5 ps
   * - k7
     - k6 with the removal of hold cells that the extracted wires no longer need

.. list-table:: Tree stage (``make tree-judgement``, 5_cts, SS)
   :header-rows: 1
   :widths: 10 12 12 12 14 14 14

   * - Run
     - setup (ps)
     - skew (ps)
     - hold cells
     - cell power estimate (mW)
     - VDD root leaves / front-end cells (mV)
     - VSS root leaves / front-end cells (mV)
   * - base
     - +42.8
     - 45.7
     - 677
     - 30.665
     - 1.92 / 2.55
     - 1.51 / 1.09
   * - m30
     - +63.8
     - 24.6
     - 506
     - 30.755
     - 1.77 / 2.54
     - 1.55 / 1.05
   * - x1
     - +63.8
     - 22.2
     - 464
     - 30.728
     - 1.77 / 2.54
     - 1.55 / 1.05
   * - c32
     - +59.6
     - 22.4
     - 446
     - 30.710
     - 2.27 / 2.55
     - 1.48 / 1.04
   * - c48
     - +48.9
     - 36.1
     - 389
     - 29.797
     - 1.48 / 2.54
     - 2.46 / 1.51
   * - k1
     - +29.7
     - 22.4
     - 455
     - 30.733
     - 2.25 / 2.55
     - 1.94 / 1.16
   * - k7
     - +30.5
     - 22.2
     - 454
     - 30.743
     - 2.28 / 2.55
     - 1.47 / 1.04
   * - 1.6 final (reference)
     - 
     - 
     - 
     - 31.603
     - 1.79 / 2.28
     - 0.98 / 0.95

The tree stage of k2 to k6 is that of k7 up to the routed stage's changes, apart from the clock
gates held in k2 to k4. The setup figure of k7 (+30.5 ps) is an input port path (``axi_arready`` to
the AXI skid gate's enable) read with the tree stage's own port reference, and it reads +44.7 ps on
the final layout. The same estimate on the release 1.5 tree stage reads 1.86 / 2.51 mV on VDD and
1.12 / 1.01 mV on VSS, so the tree stage reads the front-end cells about 0.23 mV above the final
layout of the same tree.

.. list-table:: Final layouts (own clock script and path classes, SS)
   :header-rows: 1
   :widths: 10 14 12 16 12 36

   * - Run
     - setup (ps)
     - skew (ps)
     - worst SRAM offset error (ps)
     - hold cells
     - verdict
   * - base
     - +0.7
     - 24.6
     - 12.7
     - 1,708
     - setup
   * - m30
     - +42.0
     - 23.3
     - 6.7
     - 1,404
     - hold cells over 1,301
   * - x1
     - +59.6
     - 22.4
     - 11.0
     - 1,161
     - met, at a margin of 30 ps
   * - c32 (r17)
     - +44.9
     - 22.9
     - 16.7
     - 1,213
     - SRAM offset (bank 1, way 2, late)
   * - k2
     - +52.8
     - 27.9
     - 10.6
     - 1,403
     - skew, hold cells
   * - k3
     - +45.1
     - 23.9
     - 11.2
     - 1,403
     - hold cells
   * - k4
     - +40.3
     - 23.1
     - 12.9
     - 1,438
     - hold cells
   * - k5
     - +38.6
     - 21.7
     - 7.8
     - 1,353
     - hold cells
   * - k6
     - +40.2
     - 21.7
     - 7.8
     - 1,338
     - hold cells
   * - k7
     - +42.4
     - 24.6
     - 10.3
     - 1,024
     - met

c48 and k1 were stopped before detailed routing, c48 because its skew stayed at 36.1 ps after
the trim (36 of its trim steps were refused for hold or for making a flop the latest) and k1
because its setup fell to +29.7 ps and two bank 0 taps came out 29 ps late.

Causes and fixes
----------------

*Skew trim against setup.* In the base flow the trim slowed 368 leaves without looking at setup
and took the extracted slack from +21.1 to +0.2 ps. The trim now keeps every path that a slowed
leaf launches at the margin, and a clock gate's own enable check counts too, since a slower gate
has a longer setup time (the base run's replay gate had been trimmed to RVT, with 113.6 ps of
setup time on its enable). Its report prints each step with the worst launched setup and the worst
captured hold before and after. In k7 the tree stage took 60 steps and refused none, with a worst
launched setup of 77.9 ps after a step. The routed trim took 209 steps and refused 3, each because
its flops would have become the latest, and its worst launched setup after a step was 49.0 ps.

The first lines of the tree stage's and the routed trim's reports of k7 and the release layout
(``5_clock_trim.txt``, ``7_clock_trim.txt``)::

    skew trim at SS: flops 217.2 to 245.4 ps, aim 22.0 ps, floor 223.4 ps, setup margin 32.0 ps, hold floor 5.3 ps
      cell                             from                 -> to                   flops arrival ps                  launched setup    captured hold
      clkbuf_leaf_22_clock_trunk       BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L     32 223.3-225.2 -> 230.7-232.6   94.6 ->   86.4   17.3 ->   15.3
    after 60 swaps (0 refused): flops 223.2 to 245.4 ps, skew 22.2 ps
      u_events.g_counter\[5\].u_gate.u_icg ICGx8DC_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_R  32 216.6-219.4 -> 229.6-232.3   69.6 ->   68.9   16.0 ->   11.1
      clkbuf_4_0__f_clock_trunk        BUFx12f_ASAP7_75t_L  -> BUFx12f_ASAP7_75t_R    177 214.4-235.4 -> 225.1-247.5   63.6 ->   51.2   14.6 ->   11.1  refused (late)
    after 209 swaps (3 refused): flops 219.2 to 242.6 ps, skew 23.4 ps

and the gate-feed report (``5_gate_feeds.txt``)::

    clock gate feeds at SS: setup margin 32.0 ps, early capture beyond 22.0 ps, latest flop 245.3 ps
    gates moved: 0

EVENT 12 is built by the tree stage like the other counters. All thirteen counter gates end as
``ICGx8DC_ASAP7_75t_R``, since the trims slowed each of them from SLVT, and the counter's 32 flops
joined the chains by clock leaf with the rest (chains 0 to 6 hold 1,311 to 1,346 flops, 2.7%
apart).

*Hold cells.* The hold repair on buffers alone needed 1,404 cells in m30. With the kit's delay
cells the count fell to 1,161 (x1). Moving the tap trunk changed the
tree and brought the count back to 1,338 to 1,438 (k2 to k6). Raising the trim's hold floor to 7 ps
(k4) made it worse, and lowering the routed hold margin from 7 to 6.5 ps (k6) saved 15. The cause
was found in the protected pins: on the routed wires 1,166 of the 1,338 protected pins of k6 had
more than 30 ps of hold at FF, because the tree and route stages repair on estimates. k7 removes a
hold cell when the worst hold through it, less its own delay, clears the routed margin by 3 ps,
then repairs once more: 858 cells removed, 544 put back, 1,024 left.

*SRAM taps.* The tap trunk stood beside the builder's central buffer. In c32 the builder put that
buffer in the south band, 109 um from the root, and the taps of bank 1 came 200 to 225 um from it,
17 ps late after every trim. At the middle of the SRAM gates (k1) the bank 0 taps came out late
instead. 40 um from the root toward the gates, where the trunks of 1.5 and of m30 and x1 stood,
every macro landed within 10.3 ps (k7).

*Margin of 48 ps.* The repair at 48 ps upsized the paths around the early leaves and the trim then
met the hold floor on the parents of the early leaves: 36.1 ps of skew after 692 steps. The margin
stays at 32 ps (*Release 1.7 first margin run*).

*Clock gates held from the repair.* The lookup-in class reads +106 to +112 ps in every run, at a
port queue's gate enable (``g_port[0].u_port_queue.u_gate_entry0.u_icg/ENA``). Holding the
clock gates from the repair did not change it, because the gate's cell (``ICGx6p67DC`` or
``ICGx8DC`` LVT) is chosen before the repair, and the hold was dropped again in k5.

*Gate feeds.* In every run the gate-feed step found no register clock gate whose worst captured
path is below the margin and captures more than the 22 ps skew aim before it launches
(``5_gate_feeds.txt``), so it moved nothing (*Release 1.7 sign-off* gives the clock figures of
each class's worst path).

*Drop at the root's leaves.* From c32 on, the builder puts a leaf (``clkbuf_leaf_2_clock_trunk``)
7.5 um from the root, where 1.6 had its nearest leaf 11.8 um away. The own estimate reads it at
2.22 to 2.28 mV on VDD against 1.79 mV at 1.6's leaf, while the block's worst VDD drop on the final
layout is lower than 1.6's (2.36 mV against 2.45 mV, k7). Keeping the tree buffers 12 um from the
root (k1) was undone by the legalizer, which put the leaf back at 8.6 um, and cost setup. The
estimate was not brought back to 1.6's at the root's leaves before routing; the sign-off drop is
in *Release 1.7 sign-off*.

Not done: the cost of k7 in sign-off power is read from the whole sign-off, since the own estimate
at even activity is a relative figure only (k7 at the tree stage: 30.743 mW, base 30.665 mW).
