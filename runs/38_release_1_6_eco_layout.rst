Release 1.6 ECO layout
======================

The ECO layout is run 6 of *Release 1.6 trial ECO runs*, built by ``make eco-layout`` at commit
53d7883 and built again at 15e12c0, where the 40 new registers and gate take the database's form
of their names (*Release 1.6 sign-off*, attempt 1). The ECO stage's figures and every own-check
figure below are the same in both builds. It was judged by ``make eco-checks`` (13 own checks, all passed) and ``make
eco-views`` at 15e12c0 into ``build/eco``. The 1.5 database it starts from is the one that was signed
off and rebuilt byte for byte (*Release 1.5 rebuild*). The ECO files and make targets cited here
stand at the release commit d8472a7, and release 1.7 rolled the change into the RTL and bench.

.. image:: images/eco_1_6.png
   :width: 450

The picture shows the final layout with the 711 new cells circled in red: the lost-slot cone
beside the arbiter in the front end (west edge, middle), the counter, its gate and the read mux
in the south band below channel 0, and the repair's buffers on the new paths.

Placement, clocks, scan enable and scan
---------------------------------------

Every start cell was locked. The 543 cells of the patch were put at the centre of the cells that
they connect to, spread by global placement of the new cells alone and legalized, with the
largest move 43.5 um from the centre. No start cell moved.

The new counter's gate takes the cell of its sibling ``u_events.g_counter[6]``
(``ICGx8DC_ASAP7_75t_SL``), the counter gate that drives its 32 flops without buffers and whose
arrival comes nearest the mean of the twelve gates. It is fed from that sibling's net
``clknet_leaf_30_clock_trunk`` (149.2 ps at SS against the mean 141.6 ps of the twelve gates), and
its 32 flops hang on its output as the sibling's do. The seven ungated flops (the lost-slot bit
and the step register) joined the leaf nets of the nearest start flop whose leaf reaches
``core_clk`` without a gate (leaves 80, 81 and 87 of the trunk). The pclk tree was not touched.

Each of the 40 new scan-enable pins (39 flops and the gate's test enable) took the leaf net of the
``scan_en`` tree that serves the nearest start flop, never the port net. The seven ungated flops
entered chain 2 each before the nearest flop of its own leaf, and the 32 counter flops entered
chain 2 as one run before ``u_events.g_counter[5].count[8]``. Chains 0 to 6 hold 1,308 to 1,360
flops (1,308 to 1,329 in 1.5) and ``make check-scan`` passes its balance rule. The tree stage's
chain report is replaced by the ECO's own (``build/eco/reports/scan_order.txt``), which the scan
shift simulation compares against.

Repair and trims
----------------

With the start cells held, repair buffered and sized only new cells. One round after the first
route closed setup and hold in both modes in our extraction, and the trims ran on the extracted
wires: 45 leaf buffers took a slower threshold (skew 22.0 ps at SS), and the SRAM tap trim changed
9 gates and 2 tap buffers, keeping every cell's width. Our extraction at each step (SS, ps)::

    == ECO placement, wires estimated from placement
    worst slack max -68.02
    == after the first route, extracted
    worst slack max -2.20
    worst slack min -0.63
    == final, extracted
    worst slack max 0.57
    worst slack min 9.75

Against 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (own scripts)
     - 1.6 ECO
     - 1.5
   * - insertion at SS / TT / FF
     - 250.8 / 192.9 / 165.6 ps
     - 249.8 / 192.9 / 165.6 ps
   * - skew over the flops at SS / TT / FF
     - 22.0 / 21.9 / 24.8 ps
     - 22.7 / 22.0 / 24.8 ps
   * - worst SRAM offset error at SS (TT, FF reported)
     - -1.6 ps (18.5, 28.0)
     - 5.5 ps (22.2, 30.6)
   * - hold buffers
     - 1,301 (1,133 of 1.5 and 168 new)
     - 1,133
   * - region density, worst (south band)
     - 64.5% (56.3%)
     - 64.5% (55.9%)
   * - ``scan_en`` in shift, worst slack at SS / FF, slew
     - +182.3 / +70.6 ps, 254.1 ps
     - +182.3 / +70.6 ps, 254.1 ps
   * - SLVT share
     - 1.3%
     - 1.3%
   * - scan chains 0 to 6
     - 1,308 to 1,360 flops
     - 1,308 to 1,329 flops
   * - own static drop estimate, VDD / VSS (final)
     - 2.45 / 2.05 mV
     - 2.46 / 2.05 mV
   * - abstract LEF
     - byte-identical to 1.5's
     -

The 168 new hold buffers end at 153 data pins, 10 inputs of other cells and 5 scan inputs
(``make eco-hold-buffers``). We did not sort them into new and old paths beyond that.

The own static IR estimate at the ECO placement gives 0.72 mV on VDD at the worst new cell
(``eco16_31`` in the front end) and 1.86 mV at the worst clock leaf (``clkbuf_leaf_4``, near the
root), against 1.79 mV there on the 1.5 final layout. It spreads activity evenly (0.1 a cycle), so
it does not see that the lost-slot cone switches every cycle under traffic. Sign-off's IR is the
verdict (*Release 1.6 sign-off*).

Path classes and the select stage
---------------------------------

``make eco-path-classes`` (SS, our extraction, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - ECO placement
     - 1.6 final
     - 1.5 final
   * - lookup in
     - 106.7
     - 121.8
     - 127.9
   * - response out
     - 171.0
     - 162.1
     - 158.3
   * - control in
     - 23.7
     - 53.2
     - 57.7
   * - control out
     - 186.7
     - 182.4
     - 174.8
   * - AXI in
     - 51.2
     - 48.0
     - 53.7
   * - AXI out
     - 156.2
     - 182.0
     - 156.7
   * - APB and scan ports
     - 25.5
     - 93.2
     - 103.2
   * - SRAM read stage
     - 32.8
     - 57.1
     - 55.8
   * - walk cache read
     - 20.5
     - 50.3
     - 47.4
   * - SRAM gate enables
     - -68.0
     - 53.7
     - 66.7
   * - merge and wakeup
     - 9.4
     - 0.6
     - 11.7
   * - walker and walk cache
     - 15.3
     - 60.6
     - 60.5
   * - bank and fill
     - -51.6
     - 34.3
     - 57.1
   * - other registers
     - 19.0
     - 9.8
     - 46.6

Four classes end more than 10 ps below 1.5:

* Other registers (-36.8 ps) is the new counter's own carry chain, from ``step_q[72]`` into
  ``g_counter[12].count[31]``. It was copied from synthesis, while the 1.5 counters carry cells that
  the placement-stage repair rebuilt (``remap*`` cells on their worst path), and the ECO's repair
  closed it with 9.8 ps to spare.
* SRAM gate enables (-13.0 ps) and bank and fill (-22.8 ps) start at the fill-hold, head and round
  robin registers, whose outputs now also feed the lost-slot cone. The new branches lengthen those
  nets (table below).
* Merge and wakeup (-11.1 ps) ends in the parked-load buffer. Its worst path starts at
  ``flush_lqid[6]``, a register whose leaf took a slower threshold in the skew trim, so it launches
  later than in 1.5.

The select stage, from its start registers (``make eco-select-paths``, SS, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Start registers
     - ECO placement (estimate)
     - 1.6 final
     - 1.5 final
   * - port queue head valid
     - 79.2
     - 108.7
     - 147.4
   * - port queue head VPN
     - 44.3
     - 121.7
     - 212.9
   * - round robin
     - 220.3
     - 261.4
     - 274.1
   * - replay slot
     - 106.5
     - 119.6
     - 158.9
   * - fill hold
     - -68.0
     - 60.0
     - 135.4

Every start register of the select stage lost 13 to 91 ps. Our reading is that each new load of
the lost-slot cone hangs on the register's own output net and lengthens it. All still meet by 60 ps or more. A buffer in front
of each new branch would have kept the old paths as they were; it was not tried in this release.

What was not run
----------------

The own IR estimate was not run with the activity of the workload. The chain order was not
balanced over chains: all 39 new flops joined chain 2, which passes nearest, and the balance rule
still holds.
