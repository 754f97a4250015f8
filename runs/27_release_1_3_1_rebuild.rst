Release 1.3.1 rebuild
=====================

The release commit of 1.3.1 is 5dc01a0. It is 6bb2525, which carries the release note, with CI's
core count raised (below). ``make signoff`` ran in a fresh clone of 5dc01a0, with nothing built
and eight threads, alone on the machine.

It took 36.5 minutes and ended SIGNOFF PASS, with every own check passing: layers, the clock
script at SS, TT and FF (258.7 ps and 23.6 ps at SS, every SRAM offset within 12.2 ps), clock
paths, utilization, the floorplan and scan targets, SLVT share, ``scan_en`` in the shift mode at SS
and FF (+151.5 and +49.0 ps), the scan shift simulation through 8 chains and the X check. The
views of both modes read back (``views-check: PASS``, ``views-compare: PASS``). The sign-off::

    PASS  slack        36 of 36 items passed, 275 s
    PASS  bench        16 of 16 items passed, 1094 s
    PASS  coverage     3 of 3 items passed, 1236 s
    PASS  gatesim      24 of 24 items passed, 1293 s
    PASS  mutants      2 of 2 items passed, 1397 s
    PASS  power        4 of 4 items passed, 1748 s
    PASS  ir           2 of 2 items passed, 1778 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=91.292 period_ns=1 setup_slack_ns=0.038676 hold_slack_ns=0.002888 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable outside the project folder, where no locked limits are found;
it passed in *Release 1.3.1 sign-off*. The record check compared the run's figures with
``runs/signoff.csv`` and found all 19 within 2%; power came out at 91.292 mW as recorded.

The rebuilt synthesized netlist, final netlist, DEF, SPEF and database are byte-identical to
those of the recorded build and of the 1.3 rebuild (*Release 1.3 rebuild*). The hand-off views
(abstract LEF, the four timing models, both SDCs, netlist, SPEF) are byte-identical to the 1.3
rebuild's, and the GDS differs from it only in the time stamps of its 231 library and structure
headers.

CI
--

``.ci/run`` with an empty HOME, in fresh clones, run alone on the machine:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Commit
     - Cores of the function checks
     - Time
     - Function checks (bench, coverage, mutants)
   * - 6ee9825 (release 1.3)
     - 8
     - 19.8 minutes, beside a rebuild
     - OPEN, stopped early on ``test=parity`` (bench 546 s, coverage 546 s, mutants 1,002 s)
   * - 6bb2525
     - 8
     - 23.3 minutes
     - PASS, 1,171 s (bench 593 s, mutants 758 s, coverage 1,171 s)
   * - 5dc01a0 (release 1.3.1)
     - 12
     - 16.8 minutes
     - PASS, 769 s (bench 653 s, coverage 705 s, mutants 769 s)

With the bench passing, the coverage check now runs to its end, which it did not do in 1.3. Each of
the three checks builds the bench with four cores, and most of each build is one function of
the testbench, 179,000 lines of C++ into which sign-off's simulator inlines every test. On eight cores
the coverage build waited until the bench build was done (its compile started 8.5 minutes after
its sources were written), so it ended 19.5 minutes in. On twelve the three builds ran side by
side. No check was dropped, and every step passed: ``ci: 5 passed, 0 failed``. Marking the tasks
so that sign-off's simulator keeps them apart was tried and refused, because the tasks use the bench's
own variables.
