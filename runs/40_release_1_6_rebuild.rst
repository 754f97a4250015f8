Release 1.6 rebuild
===================

``make signoff`` ran in a fresh clone of the release commit d8472a7, outside the project folder,
with an empty ``HOME`` and eight threads, and nothing else on the machine. It built release 1.5
from synthesis to GDS, ran its own checks, views and whole sign-off, then built the 1.6 ECO on that
database, ran its own checks, views and whole sign-off. The ECO files and make targets cited here
stand at d8472a7, and release 1.7 rolled the change into the RTL and bench. The run took
4,568 s (76.1 minutes), exit 0, and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    eco-checks: PASS, 13 checks on build/eco
    eco-views: abstract LEF byte-identical to 1.5's
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=91.016 period_ns=1 setup_slack_ns=0.015941 hold_slack_ns=0.009375 ...
    SIGNOFF PASS stlb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check of 1.5 passed (clock script at three corners, chain items and scan shift
simulation, X check, hold buffers, ``views-check``, ``views-compare``), and every one of the 13 ECO
checks. The lock check is not applicable in a clone outside the project folder, as before.

Against the working build of the sign-off (*Release 1.6 sign-off*), the 1.5 and 1.6 synthesized
netlists, the patch list, the 1.6 ECO and final databases, the final netlists, DEFs and SPEFs of
both releases, the abstract LEFs, the four Liberty models and the hand-off SDCs are
byte-identical. Both GDS files have the same size as before and differ from byte 16 or 18 on,
where the library header holds its date; we did not compare them further.
