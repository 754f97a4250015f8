Release 1.3 rebuild
===================

``make signoff`` in a fresh clone of the release commit 6ee9825, with nothing built and eight
threads, while CI ran in a second fresh clone of the same commit beside it.

It took 35.2 minutes (28.8 for release 1.2, also with CI beside it). In the recorded run the
sign-off command alone took 23.3 minutes. Every own check passed: layers, the
clock script at SS, TT and FF (258.7 ps and 23.6 ps at SS, every SRAM offset within 12.2 ps), the
clock paths, utilization, the floorplan and scan targets, SLVT share, ``scan_en`` in the shift
mode at SS and FF (+151.5 and +49.0 ps), the scan shift simulation through 8 chains and the X
check. The views of both modes read back (``views-check: PASS``, ``views-compare: PASS``). The
sign-off::

    PASS  slack        36 of 36 items passed, 266 s
    OPEN  coverage     1 of 2 items passed, 1085 s
    OPEN  mutants      0 of 1 items passed, 1118 s
    OPEN  bench        15 of 16 items passed, 1122 s
    OPEN  gatesim      22 of 24 items passed, 1159 s
    PASS  power        4 of 4 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN stlb (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The open checks are the locked bench's ``test=parity`` at 1,000 ps, as in *Release 1.3
sign-off*. The lock check is not applicable outside the project folder, where no locked limits
are found; it passed in the recorded run. The record check compared the run's figures with
``runs/signoff.csv`` and found all 19 within 2%.

The rebuilt synthesized netlist, final netlist, DEF and SPEF are byte-identical to those of the
recorded build, and the abstract LEF is byte-identical to the one that a clone of release 1.0
(5e04162) writes.

CI (``.ci/run`` with an empty HOME) in the other clone took 19.8 minutes: ``ci: 5 passed, 0
failed``. Its function step ends SIGNOFF OPEN on the same bench rows, which CI accepts as an
open item, and its flow, floorplan, equivalence and early sign-off steps passed.
