Release 1.4 rebuild
===================

``make signoff`` in a fresh clone of commit 0b0fc49 (the sign-off record of release 1.4; later
commits change documents only), with nothing built, eight threads, in a folder outside the
project. CI was not run on its own in this session.

Result: 38.7 minutes, SIGNOFF PASS with 28 checks passed and the record check 19 of 19 (lock, frozen, antenna, rebuilt, levels and faults not applicable). The lock check is not applicable outside the project folder,
where no locked limits are found; it passed in the recorded run.

Every own check passed: layers, the clock script at SS, TT and FF, utilization on the placed and
final layouts, the floorplan and scan check, SLVT share, ``scan_en`` at SS and FF, the scan shift
simulation, the X check, ``views-check`` and ``views-compare``. The synthesized netlist, final
netlist, DEF, SPEF and database, and the LEF, the four timing models and the four hand-off SDCs,
are byte-identical to those of the build signed off in attempt 2 of *Release 1.4 sign-off*.
