Closure on the product grid
===========================

This is the first whole sign-off of the layout with the product power grid (M1 rails with M6 and
M7, `Power grid on the product stack <07_product_grid.rst>`_), 480 spare cells and the RTL guards
on every x source of the equivalence reference. Everything was rebuilt from synthesis in an empty
build folder at commit e72cf4e, with eight threads.

Attempt 1
---------

Synthesis gave 43,356 cells (581 more than at 0efb21c, from the RTL guards). The flow closed with
+16.32 ps setup and +6.67 ps hold in its own timing and no router violation. The whole run
(``signoff run signoff/stlb.toml --record``, 32 minutes) failed one check::

    FAIL  electrical   11 of 13 items passed, 476 s
            fail slew/func/SS: 2 pins over; worst hold12969/Y 0.3239 ns (at most 0.32), hold12975/Y 0.3219 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst hold12969/Y 0.3239 ns (at most 0.32), hold12975/Y 0.3219 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 1423 s
    PASS  ir           2 of 2 items passed, 1521 s
    SIGNOFF FAIL stlb (not signed off): 27 passed; failed: electrical

Both pins are the last ``BUFx2`` of hold-buffer chains in bank 1. The flow's own extraction read
them at 299 and 306 ps, under the 320 ps limit, and sign-off's read them 5 to 8% higher. The
ECO stage repaired only setup and hold, and it stopped at once when both were met, so nothing
looked at slew on the routed database.

Fix
---

The ECO stage (commit 584a715) now runs ``repair_design`` with a slew margin of 10% on the
extracted routed database, and then repairs setup or hold only if one of them fails. A first try
ran hold repair unconditionally, and its margin padded 838 passing endpoints with 558 buffers
and 1,332 rerouted nets, so it was stopped and the condition added. The ECO resized three
buffers and rerouted six nets. The flow's worst slew went from 307 to 274 ps, and its setup and
hold did not change.

Attempt 2
---------

The same build with the new ECO stage was judged by a second whole run (``signoff run
signoff/stlb.toml --record``, 23 minutes), which passed every check and renewed
``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 352 s
    PASS  slack        36 of 36 items passed, 359 s
    PASS  drc          3 of 3 items passed, 926 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 77665 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1073 s
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew at SS is now 0.2915 ns on the same ``hold12969/Y``. Only the slews moved: setup,
hold, power and drop are those of attempt 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, commit 0efb21c
     - After, attempt 2
   * - setup slack, worst mode and corner
     - +40.3 ps
     - +35.9 ps (func, SS)
   * - hold slack
     - +5.3 ps
     - +6.3 ps (FF)
   * - static drop, VDD / VSS
     - 0.85% / 1.33% (M2 rails)
     - 0.91% / 0.76% (M1 rails)
   * - power at TT, workload (estimate)
     - 122.3 mW
     - 122.4 mW
   * - synthesized cells
     - 42,775
     - 43,356
   * - placed function cells, spare cells
     - 49,831, none
     - 50,870, 480 (49.6 um2)
   * - standard-cell area at sign-off
     - 8,289 um2
     - 8,408 um2
   * - wire length
     - 590 mm
     - 599 mm
   * - core_clk insertion SS / TT / FF (own clock script)
     - 333.8 / 243.1 / 193.6 ps
     - 344.6 / 256.0 / 206.7 ps
   * - core_clk skew over the flops SS / TT / FF
     - 61.9 / 47.4 / 40.1 ps
     - 78.7 / 61.7 / 52.7 ps
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - equivalence
     - proved, x as don't care
     - proved, x kept free

The drop fell from 1.33% to 0.91% with the M2 rails gone, because a stack of each net now
stands every 3.6 um instead of 7.2 um. The worst points are clock buffers by the core_clk root:
VDD 6.35 mV at ``clkbuf_leaf_4_core_clk`` (55.73, 147.69) and VSS 5.35 mV at
``clkbuf_leaf_3_core_clk`` (77.60, 155.52).

Clock margin
------------

The clock tree keeps its limits by a small margin at SS: 344.6 ps against 350 ps of insertion and
78.7 ps against 80 ps of skew. Both grew by 11 and 17 ps over commit 0efb21c. The tree moves by
up to 25 ps between placements of the same netlist, and a build without spares on this grid
reached 367 ps, so a later netlist change can break the limit without a fault of its own. This is
listed as a weakness in the README.

Own checks
----------

``make checks`` passed on the same build: no shape on M8, M9, V7 or V8; the clock figures above;
utilization 53.9% with region densities of 21.7%, 27.1% and 42.7%; 480 spare cells, 0.97% of
49,656 function cells at the check, shared 5.0%, 27.5% and 67.5% over the front end, the banks
and the south band against logic shares of 5.5%, 33.3% and 61.2%; 440 spare gates and ties under
dont_touch and 40 spare flops outside the chains; eight chains (seven of 1,326 or 1,327 core_clk
flops, one of 60 pclk flops) shifted without error; the X check after reset; and an SLVT share
of 0.0% in the final netlist. ``make equivalence`` proved the netlist of the first placement
equal to the RTL with x kept free, in one minute on four threads.

Not checked
-----------

DRC ran on the 100 windows of 496 that sign-off samples. 36 of 30,323 RTL compare points rest on
random cycles. The SRAM timing, the power and the drop are estimates, since the SRAM views are
typical only and the macro powers are the specification's.
