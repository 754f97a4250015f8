Release 1.1 rebuild
===================

``make signoff`` was run in a fresh clone of commit 7ac616b, with nothing built, on eight
threads. It rebuilt the 1.0 database from synthesis, ran the 1.0 own checks and views, applied
the 1.1 patches, synthesized the patched RTL, ran the ECO stage on the new 1.0 database, ran the
own checks, equivalence and views of the ECO layout, and then both whole sign-offs, one after the
other. The release commit f5c60c4 that followed changed only the release note and the README. The
run took 69 minutes and ended as follows (the equivalence line in the project's words)::

    clock compare: PASS, 68 figures of build/eco/reports/clock_report_ss.txt equal those of build/eco/reports/release_1.0/clock_report_ss.txt
    eco-checks: PASS, 5 checks on build/eco
    equivalence of the ECO netlist with the patched RTL: proved, exit 0
    views-check: PASS, worst slacks within 1.0 ps and port slacks within 1.0 ps
    views-compare: PASS, model within 2 ps of the block
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 396 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stlb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

So the 1.0 configuration still passes on the 1.0 database, and the ECO configuration passes with
its record check against the rows that attempt 2 of *Metal-only ECO for release 1.1* wrote. The
lock check had nothing to compare in the clone, which stands outside the project's folder; it
passed in both recorded runs in the checkout.

The 1.0 final DEF, netlist and SPEF, the patched resynthesis, the ECO final DEF, netlist and
SPEF, and the ECO's abstract, SS Liberty and functional SDC are byte for byte those of the build
recorded in *Metal-only ECO for release 1.1*.

What failed on the way
----------------------

The first try, in a fresh clone of commit 2f462a2, stopped after three
minutes::

    make: Circular eco-layout <- final dependency dropped.
    cat: build/stlb/final.def: No such file or directory
    [ERROR ORD-0007] /var/cache/stlb-release/build/stlb/final.odb does not exist.

The 1.1 target that builds the ECO was named ``eco``, which is also the 1.0 flow's ECO stage. The
later rule replaced the stage's recipe, so the 1.0 flow stopped at the route, and ``final``
depended on itself. In the checkout the 1.0 database was already built and its stamps matched,
so nothing showed there. The 1.1 target is now ``eco-all`` (commit 7ac616b), and ``make final``
again runs the 1.0 stage.

CI
--

``.ci/run`` of commit f0d8783 ran in another fresh clone with an empty ``HOME``, beside the
recorded ECO sign-off: ``ci: 6 passed, 0 failed`` in 21.4 minutes. Its ECO step applied both
patches and passed the patched bench on the patched RTL (``PASS  bench  16 of 16 items passed``).
The later commits changed no file that CI runs, apart from the name of a make target that it
does not use. After the rebuild, commit ecc6461 dropped a redundant folder setting from the ECO's
equivalence target, whose default names the same folder.
