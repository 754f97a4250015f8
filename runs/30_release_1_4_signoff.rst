Release 1.4 sign-off
====================

The whole sign-off of release 1.4, ``signoff run signoff/stlb.toml --record``, after ``make
checks views views-check views-compare views-report hold-buffers`` on the same build. The layout
is the outline of *Release 1.4 candidate outline* with the tree bound of *Release 1.4 clock tree*.
``tb/pending`` is empty and the locked limits hold the die area as a goal of at most 38,900 um2.

.. image:: images/layout_1_3_1_and_1_4.png
   :alt: final layouts of release 1.3.1 (left) and release 1.4 (right) at the same scale

Attempt 1 (commit 8ff0ba3, straps at 2.4 um per net)
-----------------------------------------------------

26.6 minutes. SIGNOFF FAIL on one check, 27 passed::

    FAIL  routing      5 of 6 items passed, 1235 s
            fail rules/Lef58EolKeepOut/M2: 363 in .../routing/violations.txt: VDD and _0168_ at
            98.838 210.321 um, ...

The 363 markers are 119 pairs of a supply net and a signal net, each 78 nm east of a strap's
centre, at the M2 pad of a rail stack, where a signal wire ends on the next M3 track. At 2.4 um,
which is 66.7 track pitches of 0.036 um, the stacks of two straps in three stood 3 nm from a track
instead of between two tracks as at 3.6 um (100 pitches), and the router does not check this
end-of-line keep-out. Before the fix the own checks had also failed once: the views check found
1.04 ps between the source and hand-off port slacks at FF, because one reference register served
both corners; the hand-off SDCs now come one a corner (59cce07). Other figures of attempt 1: setup
+27.1 ps, hold +5.2 ps, power 91.68 mW, static drop 1.40%.

Attempt 2 (commit 4dcd388, straps at 2.376 um per net)
------------------------------------------------------

The straps moved to 2.376 um per net with the first centre 0.9 um from the core edge, whole
numbers of the track pitch, and the layout was built again from the floorplan (4.3 minutes at
eight threads). 29.3 minutes, one run, with the record written::

    PASS  slack        36 of 36 items passed, 228 s
    PASS  routing      6 of 6 items passed, 656 s
    PASS  clocks       16 of 16 items passed, 955 s
    PASS  bench        16 of 16 items passed, 962 s
    PASS  coverage     3 of 3 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1057 s
    PASS  gatesim      24 of 24 items passed, 1150 s
    PASS  power        4 of 4 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 1357 s
    PASS  mutants      2 of 2 items passed, 1658 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=37726 core_area_um2=35951 cell_area_um2=8500.3 power_mw=91.7
      period_ns=1 setup_slack_ns=0.043764 hold_slack_ns=0.005341 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check on the build passed: layers; the clock script at SS, TT and FF; utilization on the
placed and final layouts (every region at most 64.0%); the floorplan and scan check with the pin
groups; SLVT share 1.4%; ``scan_en`` in shift at SS and FF (+167.7 and +63.8 ps, slew 282.4 ps at
SS); the scan shift simulation through 8 chains; the X check; ``views-check`` (every slack equal)
and ``views-compare`` (every model within 0.47 ps of the block).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (4dcd388)
     - Release 1.3.1 (fef2209)
   * - die area
     - 37,726 um2, 134.352 x 280.800 um
     - 45,785 um2, 152.496 x 300.240 um
   * - starting utilization
     - 63.4%
     - 51.9%
   * - setup at SS, hold at FF (sign-off)
     - +43.8 ps, +5.3 ps
     - +38.7 ps, +2.9 ps
   * - power at TT on the workload (estimate)
     - 91.70 mW (clock 3.48, macros 82.16)
     - 91.29 mW
   * - static drop VDD / VSS
     - 0.75% / 1.41% (9.89 mV)
     - 1.08% / 1.74% (12.21 mV)
   * - insertion at SS / TT / FF (own clock script)
     - 262.0 / 207.1 / 180.2 ps
     - 258.7 / 201.8 / 173.6 ps
   * - skew over the flops at SS / TT / FF
     - 47.6 / 42.6 / 42.8 ps
     - 23.6 / 22.2 / 25.7 ps
   * - SRAM offsets, designed 50 ps early, SS / TT / FF
     - 42.7 to 52.1 / 28.4 to 44.3 / 19.9 to 44.2 ps early
     - 37.8 to 54.4 / 30.2 to 50.1 / 26.9 to 48.3 ps early
   * - hold buffers on the final layout
     - 5,152
     - 3,978
   * - cells on the final layout (sign-off), standard-cell area
     - 56,956, 8,500 um2
     - 54,547, 8,304 um2
   * - SLVT share
     - 1.4%
     - 1.2%
   * - coverage and mutants
     - 99.65%, 99.50%, 28 of 30 (20 of 20)
     - the same
   * - routed wire
     - 631,743 um
     - 594,172 um

Setup by class on the final layout (own extraction, SS, ``make path-classes``): merge and wakeup
+33.4 ps is the worst, then control in +42.8 ps (``inv_valid``), walk cache read +53.5 ps, SRAM
read stage +55.1 ps, SRAM gate enables +58.8 ps, AXI in +62.5 ps (``axi_arready`` into the skid
gate), other registers +64.8 ps, walker and walk cache +79.2 ps, APB and scan ports +92.7 ps,
bank and fill +95.6 ps, lookup in +121.6 ps, AXI out +171.5 ps, response out +174.8 ps, control
out +228.6 ps. The skew over the flops is twice that of 1.3.1 and the tree builder's root buffer
stands in channel 0 (*Release 1.4 clock tree*); the hold buffers rose by 1,174 with it. The static
drop stays under 1.74%, so the chip's share of the 3% grows to 1.59%.

Not run here: the protocol models (no RTL change), and a sign-off at 1,111 ps.
