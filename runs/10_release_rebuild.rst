Release rebuild
===============

``make signoff`` was run in a fresh clone of the release commit 5e04162, with
nothing built, on eight threads: synthesis, the whole flow with the ECO, the own checks, the
hand-off views with their read-back, model comparison and report, and the whole sign-off. It took
34 minutes and ended as follows::

    views-check: PASS, worst slacks within 1.0 ps and port slacks within 1.0 ps
    views-compare: PASS, model within 2 ps of the block
    PASS  ir           2 of 2 items passed, 1292 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare, because the clone stood outside the project's folder,
where the locked limits are not found. It passed in the run of the closure (attempt 2), on the
same limits file.

Every figure that the README gives came out the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Rebuild
   * - setup slack, hold slack
     - +35.9 ps, +6.3 ps
     - +35.9 ps, +6.3 ps
   * - core_clk insertion SS / TT / FF
     - 344.6 / 256.0 / 206.7 ps
     - 344.6 / 256.0 / 206.7 ps
   * - skew over the flops SS / TT / FF
     - 78.7 / 61.7 / 52.7 ps
     - 78.7 / 61.7 / 52.7 ps
   * - static drop, worst net
     - 0.91% (VDD)
     - 0.91% (VDD, 6.35 mV)
   * - power at TT (estimate)
     - 122.4 mW
     - 122.4 mW
   * - cells synthesized, placed, spares
     - 43,356, 50,870, 480
     - 43,356, 50,870, 480 (0.97%)
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - scan chains, X check
     - 8 chains pass, pass
     - 8 chains pass, pass

The netlist, DEF, SPEF, abstract, Liberty models and SDCs of the rebuild are byte for byte those
of the closure build. The two GDS files differ in their bytes, which differ from the first
record's date stamps on, and KLayout's layout comparison (``LayoutDiff``) found their 224 cells
and shapes identical.

CI
--

``.ci/run`` ran in another fresh clone of the same commit with an empty ``HOME`` and four cores,
beside the rebuild. It passed all five steps (function checks, flow through global placement,
floorplan check, equivalence with x kept free, early sign-off) in 24 minutes, over the
20-minute aim because it shared the machine with the rebuild::

    === equivalence: passed
    === early: passed
    ci: 5 passed, 0 failed
