Release 1.2 rebuild
===================

``make signoff`` ran in a fresh clone of the release commit 927b290, with nothing built and the
default of eight threads, while CI ran in another clone beside it. It rebuilt the layout from
synthesis, ran every own check, wrote the hand-off views and read them back, and then ran the
whole sign-off. The run took 28.8 minutes and ended as follows::

    check_layers: PASS, no shape on M8 [80], M9 [90], V7 [75], V8 [85] in build/stlb/final.gds (top cell stlb)
    PASS insertion delay 260.5 ps (limit 300)
    PASS skew over the flops 26.0 ps, 234.4 to 260.5 (limit 60)
    PASS worst SRAM offset error 6.3 ps against -50 ps (tolerance 15 ps)
    cells 56217  LVT 22114  RVT 33399  SLVT 704  SLVT share 1.3% (limit 32%)
    SCAN PASS
    XCHECK PASS
    views-check: PASS, worst slacks within 1.0 ps and port slacks within 1.0 ps
    views-compare: PASS, model within 2 ps of the block
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the rows that attempt 2 of *Release 1.2 sign-off*
wrote, and all 19 agree. The netlist, DEF and SPEF of the rebuild are byte-identical to those of
the recorded build at e4b22bb, and its abstract ``stlb.lef`` is byte-identical to that of release
1.0 (sha256 275368b171228b74...). The lock check had nothing to compare in the clone, which
stands outside the project's folder. It passed in the recorded run in the checkout.

CI
--

``.ci/run`` ran with an empty HOME in a fresh clone of commit 33be70e, whose build, flow and CI
files equal those of the release commit (the later commits changed only documents). It took 19.2
minutes beside the rebuild above and ended with ``ci: 5 passed, 0 failed`` (the function checks
with mutants and coverage, the flow through global placement, the floorplan check, equivalence of
the placed netlist and the early sign-off). Release 1.1's CI took 21.4 minutes with its ECO step.
