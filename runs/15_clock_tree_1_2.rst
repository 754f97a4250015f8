Release 1.2 clock tree
======================

The release 1.2 tree was designed from the cause found in *Cause of the 1.0 clock tree*: seven
LVT stages, and SRAM taps that loaded two trunk nets after the tree had been balanced. Every run
below used the same netlist and placement (commit 567c15c onwards), so the figures differ only by
the tree and the taps. Clock figures are from our own clock script with extracted parasitics, late
arrivals at every core_clk sink, SRAM clock pins behind their gates included. The offset error is
the SRAM pin's offset against its address registers less the designed -50 ps.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Tree and taps
     - Insertion SS (ps)
     - Skew SS (ps)
     - Worst offset error SS (ps)
   * - 1.0 (closure layout, commit 584a715)
     - 344.6
     - 78.7
     - +41 (9 to 76 ps early)
   * - A: 1.0 tree, each gate tapped from the tree nets above its address registers, as in 1.0
     - not routed
     - not routed
     - +118 to +176 in the banks at the tree step
   * - B: 1.0 tree, taps from the nearest early-enough net, buffer at the net's driver, ICGx8DC
       gates
     - 317.5
     - 51.3
     - -15.6
   * - C: SLVT tree, BUFx24 root, clusters of 32, ICGx8DC register gates
     - 259.1
     - 26.0
     - -46.0
   * - D: C with the trim of tap buffer and gate on the global routes and the extracted wires
     - 257.1
     - 25.4
     - -24.5 after the trim (weakest pair still early)
   * - E: D with a delay cell for early taps and SLVT tap buffers
     - 252.4 (before the last ECO)
     - 21.7
     - +15.9, ECO stage stopped on a script fault
   * - F: E with taps tried at three rooms (45, 75, 105 ps), fault fixed
     - 264.9
     - 29.0
     - +12.9
   * - G: F with the pins held where 1.0 placed them (new placement)
     - 262.5
     - 23.9
     - -13.3
   * - H: G with a second trim after the ECO stage's reroute
     - 260.5
     - 26.0
     - +6.3

Run A placed the gates beside their macros but tapped them as 1.0 did, from the nets above the
registers that drive the address. In the banks those nets were up to 154 um from the gate, at the
far end of an 84 um macro, and the ICGx2 that the first try used takes 77 ps into the 25 fF pin
with 140 ps of slew. The bank macros came 118 to 176 ps late at the tree step. The DC family's
x8 gate takes 33 ps, and the tap now looks for the nearest tree net that switches early enough,
with its buffer at that net's driver, so that the trunk sees only the buffer's input (run B).
That alone took 27 ps of insertion and 27 ps of skew off the 1.0 tree, which is the tap load
that the cause study found.

Run C is the tree design. All tree cells are SLVT (712 SLVT cells in the final netlist, 1.3%),
the root is a BUFx24 and the tree uses BUFx16f and BUFx12f, every register gate is an ICGx8DC and
the sinks are in clusters of up to 32. The tree met both aims at once: 259.1 ps and 26.0 ps at SS
against 300 and 60. The taps were still off by up to 46 ps after routing, because the tree step
times the long tap wires on M5, and the router puts them on M6 and M7.

Runs D to F made the taps land. The trim swaps each tap buffer and gate on the global routes and
again on the extracted wires, keeping the pair nearest the aim (run D). The one tap that stayed
24.5 ps early needed more delay than the weakest pair gives, so a tap still early by more than
4 ps gets a delay cell in front of its gate, and the buffer list gained the SLVT BUFx12f to BUFx24
for taps that are late (run E). The ECO stage of run E stopped because the trim did not find the
buffer in front of a gate that had a delay cell, which was fixed. Run F also tries the nearest
four nets at each of three rooms, because one bank macro had no early net within reach at a
single room and came out 61.8 ps late at the tree step.

Run F's sign-off (attempt 1 of *Release 1.2 sign-off*) passed, but the abstract had changed,
because the pin placer had moved 652 of the 717 signal pins for the new netlist. From run G the
pins are placed from a list taken from the 1.0 final DEF, which gave a new placement. The last
ECO reroutes the tap nets that it trims, and that moved them by up to 13 ps (run G), so the ECO
stage now trims once more after its reroute and reroutes only what that second trim changes
(run H, commit e4b22bb).

Final tree
----------

The tree of run H, on the final layout, at the three corners::

    corner ss, checkpoint final, 9324 flops and 20 SRAM clock pins on core_clk
    PASS insertion delay 260.5 ps (limit 300)
    PASS skew over the flops 26.0 ps, 234.4 to 260.5 (limit 60)
    PASS worst SRAM offset error 6.3 ps against -50 ps (tolerance 15 ps)
    PASS insertion delay 202.6 ps (limit 350)
    PASS skew over the flops 21.4 ps, 181.2 to 202.6 (limit 80)
    REPORT worst SRAM offset error 17.4 ps against -50 ps (tolerance 15 ps, held at SS only)
    PASS insertion delay 175.2 ps (limit 350)
    PASS skew over the flops 23.3 ps, 151.8 to 175.2 (limit 80)
    REPORT worst SRAM offset error 23.5 ps against -50 ps (tolerance 15 ps, held at SS only)

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Insertion 1.0
     - Insertion 1.2
     - Skew 1.0
     - Skew 1.2
     - Offsets 1.0 (early)
     - Offsets 1.2 (early)
   * - SS
     - 344.6
     - 260.5
     - 78.7
     - 26.0
     - 9.3 to 76.0
     - 43.7 to 52.8
   * - TT
     - 256.0
     - 202.6
     - 61.7
     - 21.4
     - 58.0 early to 4.1 late
     - 32.6 to 48.1
   * - FF
     - 206.7
     - 175.2
     - 52.7
     - 23.3
     - 47.7 early to 10.4 late
     - 26.5 to 49.1

All figures are in ps. The 1.0 offsets come from the same script on the rebuilt 1.0 database
(``CLOCK_CHECKPOINT=6_route``), which fails the 1.2 limits at SS, as it should::

    FAIL insertion delay 344.6 ps (limit 300)
    FAIL skew over the flops 78.7 ps, 265.9 to 344.6 (limit 60)
    FAIL worst SRAM offset error 40.7 ps against -50 ps (tolerance 15 ps)

In 1.0 some macros at TT and FF saw the edge after their address registers. The slowest path at
SS now has six cells, all SLVT, with 188.8 ps of cell
delay and 71.7 ps of wire delay (seven cells, 278.7 and 65.9 ps in 1.0)::

    level instance                                            master                fanout  cell  wire arrival
      1 clkbuf_0_core_clk                                     BUFx24_ASAP7_75t_SL       10  31.5  15.7    63.4
      2 clkbuf_1_0_0_core_clk                                 BUFx12f_ASAP7_75t_SL      12  30.6   8.5   102.6
      3 clkbuf_2_0__f_core_clk                                BUFx16f_ASAP7_75t_SL       7  30.9   8.5   142.0
      4 clkbuf_leaf_1_core_clk                                BUFx16f_ASAP7_75t_SL       7  35.3   5.4   182.7
      5 u_mshr_file.u_parked_loads.g_entry[13].u_gate.u_icg   ICGx8DC_ASAP7_75t_SL       4  31.8  13.4   227.8
      6 clkbuf_leaf_3_u_mshr_file_u_parked_loads__01683_      BUFx12f_ASAP7_75t_SL      23  28.7   3.9   260.5

Sign-off's own clock figures count registers only. For this layout (attempt 2 of *Release 1.2
sign-off*) they are a clock latency of 228 ps, a clock skew of 26 ps, a port skew of 15 ps and a
clock slew of 32 ps, against 287, 74, 38 and 48 ps for the 1.0 closure layout.

The offsets are trimmed at SS. At TT and FF they spread further, because a tap path has a larger
share of wire delay than a register path, and wire delay scales less between corners than cell
delay does. In run F the tree step placed 2,623 hold buffers, against 3,626 in 1.0, because the
macro pins now come early as designed.

Not checked
-----------

* The second trim reroutes the nets it changes once more, and its result was measured only after
  that reroute. A third round was not tried.
* The offsets at TT and FF are reported, not held, as the plan asks.
* Two placements were built (runs A to F and runs G and H). The tree moved by 4.4 ps of insertion
  and 3.0 ps of skew between them at SS, against up to 25 ps in 1.0.
