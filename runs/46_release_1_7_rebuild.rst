Release 1.7 rebuild
===================

``make signoff`` ran in a fresh clone of the release commit 6978a94, outside the project folder,
with an empty ``HOME`` and eight threads, and nothing else on the machine. It built the block from
synthesis to GDS, ran every own check and the hand-off views and their read-back, then the whole
sign-off. It took 2,403 s (40.1 minutes), exit 0, and ended::

    PASS  power        4 of 4 items passed, 1624 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=90.7 period_ns=1 setup_slack_ns=0.045312 hold_slack_ns=0.00959 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed: the layer check, the clock script at three corners, the path and
utilization reports, the floorplan check, the chain items and the scan shift simulation, the Vt
share, ``scan_en`` in shift, the X check, the hold-cell count (1,024), ``views-check`` and
``views-compare``. The record check compared the 19 recorded figures of *Release 1.7 sign-off*
and found them equal. The lock check is not applicable in a clone outside the project folder, as
before.

Against the build of the sign-off, the synthesized netlist, the placed and tree-stage DEFs, the
final database, netlist, DEF and SPEF, the abstract LEF, the four Liberty models and the hand-off
SDCs are byte-identical. The GDS has the same size and differs from byte 18 on, where the library
header holds its date; we did not compare it further.
