Release 1.8 rebuild and CI
==========================

Rebuild
-------

``make signoff`` ran in a fresh clone of the release commit 430bebc, with an empty ``HOME``, eight
threads and nothing else running, in 2,583 s (43.1 minutes), exit 0, and ended::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 1098 s
    PASS  bench        16 of 16 items passed, 1354 s
    PASS  coverage     3 of 3 items passed, 1441 s
    PASS  drc          3 of 3 items passed, 1507 s
    PASS  power        4 of 4 items passed, 1615 s
    PASS  mutants      2 of 2 items passed, 1626 s
    PASS  ir           2 of 2 items passed, 1644 s
    PASS  gatesim      24 of 24 items passed, 2154 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=90.824 period_ns=1 setup_slack_ns=0.055347 hold_slack_ns=0.006756 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project folder, as in every rebuild. The
record check compared the 17 recorded figures of *Release 1.8 sign-off* and found them equal.
Every own check ran first and passed: the clock script (SRAM offsets within 11.9 ps at SS), the
floorplan, scan, Vt, ``scan_en``, scan shift and X checks, the hold-buffer report, the wrap bench,
and the three proofs at the ports (174, 4, 4 and 5 s, k-induction).

The synthesized netlist, the final database, netlist, DEF and SPEF, and every view (abstract LEF,
four Liberty models, four SDCs, netlist and SPEF) have the same sha256 as those of trial t3 in
*Release 1.8 layout*, on which the own checks of the record ran, and of ``build/stlb``, which
sign-off judged. The GDS has the same 12,496,159 records and differs only in the dates of its
BGNLIB and BGNSTR records.

CI
--

``.ci/run`` ran in a fresh clone of 430bebc with an empty ``HOME`` on the 15-core machine (CI uses
twelve cores), after the rebuild had ended and with nothing else running, in 1,267 s (21.1
minutes), exit 0, and ended ``ci: 7 passed, 0 failed``::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 1001 s
    PASS  coverage     3 of 3 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1113 s
    === function: passed
    === wrap: passed
    === wrap-variants: passed
    === flow: passed
    === floorplan: passed
    === equivalence: passed
    === early: passed
    ci: 7 passed, 0 failed

That misses the 20-minute target by 1.1 minutes. The bench build takes 1,001 s of it (1.7.1:
1,218 s beside the end of a sign-off); the lock check is not applicable outside the project
folder. No change was made to shorten it.
