Release 1.6 trial ECO runs and the frozen bounds
================================================

The ECO stage (``eco/eco_layout.tcl``, ``make eco-layout``) reads the 1.5 final database, applies
the patch of *Release 1.6 patch by register cone*, places the new cells with every start cell
locked, hooks up their clocks, scan enables and scan chain, routes the changed nets, repairs in
both modes, runs the skew and SRAM tap trims again, and fills. A run takes about 35 s on eight
threads, so we judged each idea on a routed result. Six trial runs led to the ECO layout; the last
one set the bounds of the frozen table. The ECO files and make targets cited here stand at the
release commit d8472a7, and release 1.7 rolled the change into the RTL and bench.

Trial runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Result (our extraction, SS)
     - Cause and fix
   * - 1
     - hold -151 ps, 3,941 hold buffers
     - The constraints were read before the script marked the tree as built, so the port budgets
       were counted from the clock pin and not from the mean register arrival. The 1.5 database
       itself read -151 ps that way. Fix: the flow's order (tree marked, then constraints).
   * - 2
     - setup -104 ps, hold +9.7 ps
     - The ungated new flops had joined the nearest leaf net, and that was a leaf behind a counter's
       or a bank's clock gate, which would clock them only when that gate opens. Fix: a leaf counts
       only if it reaches ``core_clk`` through tree buffers without a gate. Setup missed on the
       copied counter's carry chain, where repair stopped at its default price of area.
   * - 3
     - setup -24 ps
     - With the repair's effort raised and area priced lower (``tools/eco_hooks.tcl``) the counter
       came to -24 ps. Its cells were spread up to 26 um by the legalizer, because the centres of
       a cone put all its cells nearly on one point.
   * - 4
     - 8 shorts on M1, extraction stopped
     - The SRAM tap trim swapped tap buffers and gates to cells of another width, which the locked
       placement could not make room for. Fix: on the ECO the trim keeps each cell's width
       (``sram_trim_keep_width``, unset in the 1.5 flow, whose build stays byte-identical).
   * - 5
     - setup -24 ps, clean route
     - More repair rounds after each reroute gained nothing.
   * - 6
     - setup +0.6 ps, hold +9.7 ps
     - The new cells are placed by global placement of the new cells alone, from their centres,
       before legalization. The counter's cells sit together and repair closed in one round.

Run 6 is the layout at commit 53d7883. A second run from the same inputs gave the same figures
and a byte-identical final DEF.

Frozen bounds
-------------

Sign-off's frozen check (``--only frozen``) on run 6 reported:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Goal
     - Reason
   * - cells_moved
     - 0
     - 0
     - no start cell may move
   * - cells_removed
     - 279
     - 279
     - the patch's list
   * - cells_added
     - 711
     - 780
     - 543 of the patch and 168 of repair (hold buffers and setup buffers), 10% more
   * - cells_resized
     - 56
     - 62
     - 45 threshold swaps of leaf buffers by the skew trim, and 9 SRAM gates and 2 tap buffers of
       the SRAM tap trim, 10% more
   * - nets_rerouted
     - 1,923
     - 2,115
     - 10% more

The flow repeats exactly at eight threads, so the margin does not cover a change of the patch.
It leaves room for another repair round or router decision on another thread count. The first
frozen run failed on four names of the except list that match no change: the tree cells that only
gain sinks (the gate's feed and three leaves), because the frozen clock tree counts a new flop
itself. They were taken out of the list, and the check passed with 279 placement changes and 96
clock tree changes allowed::

    FAIL  frozen       5 of 6 items passed, 133 s
            fail listed: 4 frozen.except names that match no change: clkbuf_leaf_30_clock_trunk, ...
            note: placement: frozen.except allows 279 changes
            note: clock_tree: frozen.except allows 96 changes
