Power grid on the product stack
===============================

The requirements give the grid as the M1 rails with M6 and M7 straps, and until now the layout
doubled every rail on M2, as the kit's own grid does. The one earlier try with M1 rails alone
(sign-off pass 2, commit 895410e, in `Sign-off passes <03_signoff_layout.rst>`_) failed on two
local causes::

    FAIL  ir    fail drop/VSS: 3.1549 % (at most 3), 22.1 mV at clkbuf_0_core_clk (55.188, 149.58)
    FAIL  drc   fail rule/V1.S.3: 99 of 'Min. corner-to-corner spacing between two V1
                instances, both without a 5 nm M2 end-cap : 30nm'

Cause
-----

Each rail stack lands its two V1 cuts on an M2 pad that pdngen draws from the M2_M1 via rule, with
2 nm of M2 past the outer cut. The deck counts a cut edge with less than 5 nm of M2 beyond it as
uncapped, and two uncapped cut corners need 30 nm, so signal vias beside a stack broke the rule.
With the M2 rails every rail cut was capped by the rail itself.

The drop comes from the rail. Sign-off takes M1 at 1.268 ohm a square, so an 18 nm rail has about
70 ohm/um, against about 28 ohm/um for M1 and M2 in parallel. With a stack of each net every
7.2 um, the core_clk root buffer sat 2.8 um along its VSS rail from the nearest VSS stack and
4.4 um from the next, about 120 ohm in all.

Fix
---

Attempt 1, commit ae76fe1, is one change for each cause:

* After pdngen, every rail stack's M2 pad is lengthened to 7 nm past its outer V1 cuts, keeping
  the cut's height, so that each cut has the 5 nm end cap of the rule (``m2_end_cap``).
* The M7 straps stand every 3.6 um for each net instead of 7.2 um. A point on a rail is then at
  most 1.8 um from a stack of its net, which halves the worst local resistance. The straps take
  8 of every 56 M7 tracks, and the stacks twice the pads on M2 to M6.

The trial ran the frozen netlist of commit 915e956 from the floorplan to GDS (placement,
clock tree, routing, ECO), and sign-off's layout and decks groups judged it
(``signoff run signoff/stlb.toml --only layout,decks -D build=build/pdn``)::

    PASS  routing      6 of 6 items passed, 318 s
    PASS  drc          3 of 3 items passed, 466 s
    PASS  power        4 of 4 items passed, 591 s
    PASS  ir           2 of 2 items passed, 618 s
    SIGNOFF PARTIAL stlb (not signed off): 8 passed; not applicable: antenna

The router finished with no violation and global routing with no overflow. Its own timing after
routing was +24.8 ps setup and +5.2 ps hold, against +32.3 ps and +6.1 ps for the M2 rails on
the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - M2 rails, 7.2 um (0efb21c)
     - M1 rails, 7.2 um (pass 2)
     - M1 rails, 3.6 um, end caps (attempt 1)
   * - static drop, worst net
     - 1.33%, 9.3 mV (VSS)
     - 3.15%, 22.1 mV (VSS)
     - 1.42%, 9.9 mV (VDD)
   * - DRC markers judged
     - 0
     - 99 (V1.S.3)
     - 0
   * - DRC markers in stock classes, not judged
     - 52,188
     - not kept
     - 74,517
   * - M2 signal wire
     - 67.9 mm
     - not kept
     - 73.8 mm

The worst points of the drop map of attempt 1 are clock buffers, as before:

.. list-table::
   :header-rows: 1

   * - Net
     - Cell
     - Place (um)
     - Drop
   * - VDD
     - ``clkbuf_0_core_clk`` (root)
     - 55.19, 149.31
     - 9.9 mV
   * - VDD
     - ``clkbuf_leaf_7_core_clk``
     - 9.50, 135.27
     - 6.7 mV
   * - VSS
     - ``clkbuf_2_1__f_core_clk``
     - 77.60, 178.74
     - 6.5 mV
   * - VSS
     - ``clkbuf_leaf_14_core_clk``
     - 57.46, 50.22
     - 5.7 mV

The root buffer now sits 1.7 um and 1.9 um from the VDD stacks either side of it, which is
close to the worst place between two straps. We did not move it, because the drop is under half
of the 3% limit. The stock-class markers that grew are the via-width classes (V5.M6.AUX.2,
V6.M7.AUX.2 and V2.M3.AUX.2) at the stacks, whose number doubled. Sign-off does not judge those
classes, because stock blocks break them too.

The first attempt met both limits, so no second or third attempt was needed. The signed-off
layout with this grid, with spare cells and the RTL guards added, is in
`Closure on the product grid <08_closure.rst>`_.

Not run on the trial: the function, logic and timing groups of sign-off, and the own checks.
DRC ran on the 100 windows of 496 that sign-off samples.
