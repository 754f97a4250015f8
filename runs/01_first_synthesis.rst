First synthesis and the MSHR count
==================================

The first synthesis of the complete RTL ran at the slow corner with LVT and SLVT cells,
registers kept and the RTL's clock gates kept (``make synth``, commit b668665 for 8 MSHRs).
``NUM_MSHR`` was then swept over the three values the plan allows to find the one nearest the
planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - NUM_MSHR
     - Cells with macros
     - Registers
     - Area with macros (um2)
     - SLVT share
   * - 8
     - 37,331
     - 8,402
     - 20,861
     - 0.6%
   * - 10
     - 41,110
     - 8,914
     - 21,342
     - 1.1%
   * - 12
     - 43,526
     - 9,338
     - 21,650
     - 0.8%

An MSHR costs about 1,550 cells, against the plan's 1,000, because each one carries a second
comparator for the oldest unassigned load and its share of the parked-load wakeup. The largest
units at 8 MSHRs were the parked-load buffer (10,672 cells), the walk cache (6,542), the MSHR
file (6,368) and the walker (3,233). We set ``NUM_MSHR`` to 12, the top of the range and the
nearest to 50,000 (commit f9a2a7c). Placement and repair then take the count to about 50,000
placed cells.

The synthesis estimate of the layout met 1.111 ns by 1 ps. Its three worst paths were the
bank's resolve-stage load ID into a parked-load clock-gate enable, an SRAM read into the
invalidation unit's splinter check, and the carry of a 32-bit event counter. The 10 and 12
netlists were not proved equal to the RTL at this step; the 12 netlist was later, by the
layout's own equivalence step and by sign-off.
