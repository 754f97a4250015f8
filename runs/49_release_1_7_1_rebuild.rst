Release 1.7.1 rebuild and CI
============================

``make signoff`` ran in a fresh clone of the release commit 3a0a34e, outside the project folder,
with an empty ``HOME`` and eight threads, and nothing else on the machine. It built the block from
synthesis to GDS, ran every own check (the counter wrap bench and the three proofs at the ports
among them), the hand-off views and their read-back, then the whole sign-off. It took
2,892 s (48.2 minutes), exit 0, and ended::

    PASS  bench        16 of 16 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  gatesim      24 of 24 items passed, 2401 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=90.7 period_ns=1 setup_slack_ns=0.045312 hold_slack_ns=0.00959 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed, and the record check found the 19 recorded figures equal. The lock check
is not applicable in a clone outside the project folder, as before.

Against the 1.7 layout that *Release 1.7.1 sign-off* judged (the build of *Release 1.7 sign-off*),
the synthesized netlist and the final database, netlist and DEF have the same sha256, and so do
the views: SPEF, abstract LEF, the four Liberty models and the four hand-off SDCs. The GDS has the
same size and the same 12,690,565 records, and only the dates of the library and of its 238
structures differ. The proofs took 164, 5, 4 and 6 s.

CI
--

``.ci/run`` ran in a fresh clone of ed0d8b5, the bench of the release, with an empty ``HOME`` on
twelve cores, and took 1,516 s (25.3 minutes), exit 0, ``ci: 7 passed, 0 failed``. That misses
the 20-minute target. Its last twelve minutes overlapped the end of the 1.7.1 sign-off, which held
two to four cores. The function step took 1,315 s, of which the bench build took 1,218 s::

    PASS  bench        16 of 16 items passed, 1218 s
    PASS  coverage     3 of 3 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1315 s

The simulator inlines every task of the bench into its initial block, which becomes one C++
function of 241,479 lines, against 200,748 for the 1.7 bench, and the compiler's time on it grows
faster than its length. The three builds of the function step (plain, coverage, mutants) each
wait for it. Release 1.7 took 974 s. Keeping the bench's tasks out of inlining, or moving the new
cases into processes of their own, would shorten the build, but either changes the bench, which
is locked again, so neither was tried.
