Release 1.3.1 sign-off
======================

The whole sign-off of the release 1.3 layout at 1,000 ps with the testbench of *Testbench at any
clock ratio*, ``signoff run signoff/stlb.toml --record`` at commit fef2209, after ``make checks
views views-check views-compare views-report`` on the same build. ``tb/pending`` is empty.

.. image:: ../doc/images/layout.png
   :alt: routed layout of release 1.3 and 1.3.1, STLB banks in the north, walk cache in the south band

Layout
------

The layout was not built again for this run. A clean rebuild of the 1.3 sources through the final
stage (``make final`` into an empty folder, eight threads, 5.6 minutes) gave a synthesized
netlist, final netlist, DEF, SPEF and database byte-identical to those of the 1.3 release rebuild
(*Release 1.3 rebuild*) and to the build signed off here. The GDS differs only in the time
stamps of its 231 library and structure headers, and ``make views`` on the rebuild wrote every
other hand-off file byte for byte as in 1.3. The testbench, the protocol model and the documents
are the only inputs that changed, and no layout stage reads them.

Result
------

38.1 minutes, one attempt, with the record written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 952 s
    PASS  rtl          7 of 7 items passed, 1074 s
    PASS  bench        16 of 16 items passed, 1300 s
    PASS  coverage     3 of 3 items passed, 1498 s
    PASS  gatesim      24 of 24 items passed, 1525 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  mutants      2 of 2 items passed, 1627 s
    PASS  power        4 of 4 items passed, 2244 s
    PASS  ir           2 of 2 items passed, 2281 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=91.292 period_ns=1 setup_slack_ns=0.038676 hold_slack_ns=0.002888 ...

Every own check on the build passed: layers, the clock script at SS, TT and FF (258.7 ps and
23.6 ps at SS, every SRAM offset within 12.2 ps), clock paths, utilization, the floorplan and scan
targets, SLVT share, ``scan_en`` in the shift mode at SS and FF (+151.5 and +49.0 ps), the scan
shift simulation through 8 chains and the X check, now at 1,000 ps. The views read back
(``views-check: PASS``, ``views-compare: PASS``). ``make model`` passed on the 1.3 rules in
3.5 minutes (*Miss path protocol models*).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (attempt 2, 7b9983a)
     - Release 1.3.1 (fef2209)
   * - verdict
     - SIGNOFF OPEN: bench, coverage, mutants, gatesim
     - SIGNOFF PASS, 28 checks passed
   * - bench, netlist runs
     - 15 of 16, 22 of 24 items
     - 16 of 16, 24 of 24 items
   * - lines, branches, mutants, control mutants
     - not taken at 1,000 ps
     - 99.65%, 99.50%, 28 of 30, 20 of 20
   * - setup slack, worst (func, SS) and hold (FF)
     - +38.7 ps and +2.9 ps
     - +38.7 ps and +2.9 ps
   * - setup slack in the shift mode (SS)
     - +820.5 ps
     - +820.5 ps
   * - clock latency, skew, port skew, slew (sign-off)
     - 228.9, 25.2, 15.6 and 32.4 ps
     - 228.9, 25.2, 15.6 and 32.4 ps
   * - power at TT on the workload
     - 91.72 mW
     - 91.29 mW (macros 82.19, clock 3.14, sequential 3.65, combinational 2.31, leakage 2.66)
   * - static drop, worst net
     - 1.74%
     - 1.74% (12.2 mV)
   * - DRC, router violations
     - 0, 0
     - 0, 0

Every layout figure is unchanged, as the build is the same. Power fell by 0.43 mW, nearly all of
it in the macros (82.5 to 82.2 mW), on the same netlist and parasitics. The power check takes its
activity from the bench's workload run, and that run changed with the bench (its pclk phase now
takes effect), so we take the difference to come from the run's activity. The power check's
window of that run is 6,246 ns against 6,277 ns in the 1.3 rebuild's sign-off, with 570.2 against
575.7 nJ, so the run itself changed; which accesses it lost was not traced. The record replaced ``power_mw`` in ``runs/signoff.csv`` and left the other 16 figures
as they were.

Not checked
-----------

* The figures of the power check and the drop rest on the specification's macro powers and the
  SRAMs' typical-only views, as in 1.3.
* Hold at FF stays at +2.9 ps on the same layout.
