Whole sign-off
==============

The first whole sign-off run (``signoff run signoff/stlb.toml``, eight cores, 23 minutes) ran on
commit b498545, the frozen outline, with the bench of that commit. Every check passed but
``record``, because ``runs/signoff.csv`` did not exist yet::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    ERROR record       error run: runs/signoff.csv has no row for stlb: run once with --record, and commit it
    SIGNOFF FAIL stlb (not signed off): 28 passed; failed: record

The bench was then brought in line with the current interface text and given the cases that
answer the surviving mutants (commit 0efb21c), and the whole run was repeated with
``--record``, which writes the figures to ``runs/signoff.csv`` (23 minutes)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +40.3 ps (func, SS)
   * - hold slack
     - +5.3 ps (FF)
   * - clock latency, skew and port skew (sign-off)
     - 282 ps, 58 ps, 33 ps
   * - power at TT, workload
     - 122.3 mW (estimate)
   * - static drop, worst net
     - 1.33% (9.3 mV)
   * - DRC markers judged, router violations
     - 0, 0
   * - workload figures
     - 2,000 and 1,000 lookups per 1,000 cycles, 100% walks in flight, 4-cycle hit
   * - mutants caught
     - 28 of 30, 20 of 20 in control logic
   * - coverage
     - 99.6% of lines, 99.5% of branches

Not judged by sign-off and checked by our own scripts on the same build: insertion delay to every
core_clk sink including the SRAM clock pins (334, 243 and 194 ps at SS, TT and FF), skew over the
flops (62, 47 and 40 ps), the SLVT share (0.1%), the GDS on M8, M9, V7 and V8 (no shape), the
scan shift simulation (8 chains, 9,344 flops, all bits right) and the X check after reset.
Left out or sampled by sign-off, as it notes: DRC on 100 of 496 windows, 72 of 30,323 RTL compare
points on random cycles, and power and IR drop resting on the specification's macro powers.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit 915e956, with nothing built: synthesis,
the whole flow, the own checks, the hand-off views and the sign-off command. It rebuilt the same
layout (insertion 333.8 ps and skew 61.9 ps at SS, the same as above) and passed the record check
against the committed figures::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
