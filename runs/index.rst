Runs
====

One row for each run that decided something. Slack figures are the worst over modes and
corners, in ps. Area is the standard-cell area without macros, in um2. DRC counts the markers
that sign-off judges.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 8 to 12 MSHRs
     - b668665
     - synthesis
     - +1 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 6,080 (12 MSHRs)
     - `First synthesis <01_first_synthesis.rst>`_
   * - first layout
     - ef4c7a8
     - GDS
     - +44
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 8,335
     - `First layout <02_first_layout.rst>`_
   * - sign-off pass 1
     - b22e9a8
     - sign-off, function group left out
     - +60
     - 0
     - +6.5
     - 0
     - 3,891
     - 8,335
     - `Sign-off passes <03_signoff_layout.rst>`_
   * - sign-off pass 2
     - 895410e
     - sign-off, function group left out
     - +36
     - 0
     - +4.9
     - 0
     - 99
     - 8,312
     - `Sign-off passes <03_signoff_layout.rst>`_
   * - sign-off pass 3
     - 09d4b89
     - sign-off, function group left out
     - +40
     - 0
     - +5.3
     - 0
     - 0
     - 8,289
     - `Third pass <04_signoff_layout_clean.rst>`_
   * - whole sign-off, recorded
     - 0efb21c
     - SIGNOFF PASS
     - +40
     - 0
     - +5.3
     - 0
     - 0
     - 8,289
     - `Whole sign-off <05_full_signoff.rst>`_
   * - clean rebuild, ``make signoff``
     - 915e956
     - SIGNOFF PASS, record passed
     - +40
     - 0
     - +5.3
     - 0
     - 0
     - 8,289
     - `Whole sign-off <05_full_signoff.rst>`_
   * - product grid trial, frozen netlist
     - ae76fe1
     - sign-off layout and decks groups
     - +24.8 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - not recorded
     - `Power grid on the product stack <07_product_grid.rst>`_
   * - closure, attempt 1
     - e72cf4e
     - SIGNOFF FAIL, electrical (2 slews)
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Closure on the product grid <08_closure.rst>`_
   * - closure, attempt 2, recorded
     - 584a715
     - SIGNOFF PASS
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Closure on the product grid <08_closure.rst>`_
   * - hand-off views, read back
     - 096ea71
     - views of attempt 2, SDC read-back and model comparison
     - +16.3 (read-back, func SS)
     - 0
     - +6.7 (read-back, FF)
     - 0
     - not run
     - 8,408
     - `Hand-off views <09_handoff_views.rst>`_
   * - release rebuild, ``make signoff``
     - 5e04162
     - SIGNOFF PASS, record passed
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Release rebuild <10_release_rebuild.rst>`_
   * - release 1.1, metal-only ECO, attempt 1
     - b3eb1df
     - SIGNOFF FAIL, bench (+test=parity in Verilator)
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Metal-only ECO for release 1.1 <11_metal_eco.rst>`_
   * - release 1.1, metal-only ECO, attempt 2, recorded
     - f0d8783
     - SIGNOFF PASS, frozen 0 cells changed, 7 nets
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Metal-only ECO for release 1.1 <11_metal_eco.rst>`_
   * - release 1.1 rebuild, ``make signoff``, attempt 1
     - 2f462a2
     - stopped before the 1.0 ECO stage (make target name clash)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `Release 1.1 rebuild <12_release_1_1_rebuild.rst>`_
   * - release 1.1 rebuild, ``make signoff``, attempt 2
     - 7ac616b
     - SIGNOFF PASS for 1.0 and for the ECO, records passed
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Release 1.1 rebuild <12_release_1_1_rebuild.rst>`_
   * - cause of the 1.0 clock tree (1.0 database rebuilt)
     - b308381
     - clock paths traced at three corners
     - +35.9
     - 0
     - +6.3
     - 0
     - 0
     - 8,408
     - `Cause of the 1.0 clock tree <13_clock_tree_cause.rst>`_
   * - release 1.2, first placement with SRAM clock gates
     - 567c15c
     - placement, enable slacks
     - +58.8 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 8,096
     - `First placement with SRAM clock gates <14_first_placement_gates.rst>`_
   * - release 1.2 clock tree, runs A to H
     - 567c15c to e4b22bb
     - routed, own clock script
     - +25.5 to +42.0 (flow)
     - 0
     - +4.9 to +5.5 (flow)
     - 0
     - 0 (router)
     - 8,367 to 8,440
     - `Release 1.2 clock tree <15_clock_tree_1_2.rst>`_
   * - release 1.2 sign-off, attempt 1, pins moved
     - b767d87
     - SIGNOFF PASS, abstract changed
     - +27.8
     - 0
     - +4.6
     - 0
     - 0
     - 8,367
     - `Release 1.2 sign-off <16_release_1_2_signoff.rst>`_
   * - release 1.2 sign-off, attempt 2, recorded
     - e4b22bb
     - SIGNOFF PASS
     - +35.0
     - 0
     - +5.0
     - 0
     - 0
     - 8,440
     - `Release 1.2 sign-off <16_release_1_2_signoff.rst>`_
   * - release 1.2 rebuild, ``make signoff`` in a fresh clone
     - 927b290
     - SIGNOFF PASS, record 19 of 19, every own check
     - +35.0
     - 0
     - +5.0
     - 0
     - 0
     - 8,440
     - `Release 1.2 rebuild <17_release_1_2_rebuild.rst>`_
   * - 1.2 design at 1,000 ps, baseline
     - bac25f0
     - GDS, sign-off slack check
     - -76.1
     - -3,233
     - +2.1
     - 0
     - not run
     - 8,715 (flow)
     - `Baseline at 1,000 ps <18_baseline_1_0_ghz.rst>`_
   * - ``scan_en`` constraints on the baseline layout
     - 7c974a3
     - sign-off slack, electrical, sdc and constraint checks
     - -23.3 (func), hold -47.9 (shift)
     - -242.9
     - -47.9
     - 0
     - not run
     - 8,715 (flow)
     - `scan_en in the shift mode <19_scan_enable_shift.rst>`_
   * - trial with the ``scan_en`` delay and the two RTL fixes
     - e1720df (trial 2)
     - GDS, sign-off timing and power checks
     - +31.9
     - 0
     - +6.5
     - 0
     - not run
     - 8,606 (flow)
     - `scan_en in the shift mode <19_scan_enable_shift.rst>`_, `Merge and wakeup at 1,000 ps
       <20_merge_wakeup_1_0_ghz.rst>`_
   * - 1.3 layouts, tap placement
     - 3cdeb50, 3292893, 7b9983a
     - GDS and own clock script
     - +11.3 to +41.0 (flow)
     - 0
     - +3.2 to +5.0 (flow)
     - 0
     - 0 (router)
     - 8,542 to 8,616 (flow)
     - `Release 1.3 clock tree <21_clock_tree_1_3.rst>`_
   * - release 1.3 sign-off, attempt 1
     - 7b9983a
     - SIGNOFF FAIL, netlist runs of ``test=parity`` not yet pending
     - +38.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,304
     - `Release 1.3 sign-off <22_release_1_3_signoff.rst>`_
   * - release 1.3 sign-off, attempt 2, recorded
     - 7b9983a, pending rows of 6743edd
     - SIGNOFF OPEN, 24 passed, bench rows pending
     - +38.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,304
     - `Release 1.3 sign-off <22_release_1_3_signoff.rst>`_
   * - release 1.3 layout at 1,111 ps
     - 7b9983a
     - timing only, SS and FF
     - +152.0
     - 0
     - +3.6 (own)
     - 0
     - 0
     - 8,304
     - `The 1.3 layout at 1,111 ps <23_layout_at_1111_ps.rst>`_
   * - release 1.3 rebuild, ``make signoff`` in a fresh clone
     - 6ee9825
     - SIGNOFF OPEN, 24 passed, record 19 of 19, every own check
     - +38.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,304
     - `Release 1.3 rebuild <24_release_1_3_rebuild.rst>`_
   * - testbench at any clock ratio, sign-off's function checks at 1,000 ps
     - db15c39
     - bench 16 of 16, coverage, mutants 28 of 30, netlist runs 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Testbench at any clock ratio <25_testbench_clock_ratio.rst>`_
   * - release 1.3.1, whole sign-off with the record
     - fef2209
     - SIGNOFF PASS, 28 checks passed, every own check
     - +38.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,304
     - `Release 1.3.1 sign-off <26_release_1_3_1_signoff.rst>`_
   * - release 1.3.1 rebuild, ``make signoff`` in a fresh clone
     - 5dc01a0
     - SIGNOFF PASS, 28 passed, record 19 of 19, every own check
     - +38.7
     - 0
     - +2.9
     - 0
     - 0
     - 8,304
     - `Release 1.3.1 rebuild <27_release_1_3_1_rebuild.rst>`_
   * - release 1.4 candidate outline, at placement and routed
     - 94e87a5
     - final layout; sign-off slack, electrical, power, IR and grid pass
     - +30.9
     - 0
     - +3.3
     - 0
     - not run
     - 8,699
     - `Release 1.4 candidate outline <28_release_1_4_candidate_outline.rst>`_
   * - release 1.4 clock tree, skew bound 60 and 30 ps
     - a979a92
     - final layout, own clock script at SS, TT and FF
     - +25.8 (flow)
     - 0
     - +5.7 (flow)
     - 0
     - not run
     - 8,655
     - `Release 1.4 clock tree <29_release_1_4_clock_tree.rst>`_
   * - release 1.4, whole sign-off, attempt 1 (straps at 2.4 um)
     - 8ff0ba3
     - SIGNOFF FAIL: routing, 363 M2 end-of-line markers
     - +27.1
     - 0
     - +5.2
     - 0
     - 0 (363 router rule markers)
     - 8,515
     - `Release 1.4 sign-off <30_release_1_4_signoff.rst>`_
   * - release 1.4, whole sign-off, attempt 2, with the record
     - 4dcd388
     - SIGNOFF PASS, 28 checks passed, every own check
     - +43.8
     - 0
     - +5.3
     - 0
     - 0
     - 8,500
     - `Release 1.4 sign-off <30_release_1_4_signoff.rst>`_
   * - release 1.4 rebuild, ``make signoff`` in a fresh clone
     - 0b0fc49
     - SIGNOFF PASS, 28 passed, record 19 of 19, every own check
     - +43.8
     - 0
     - +5.3
     - 0
     - 0
     - 8,500
     - `Release 1.4 rebuild <31_release_1_4_rebuild.rst>`_
   * - release 1.5 diagnosis of the 1.4 hold buffers and clock arrivals
     - 0b0fc49 (layout), 829f3c2 (script)
     - 1.4 final layout read, four timing sessions
     - +43.8 (1.4 sign-off)
     - 0
     - +8.8 (least at a protected pin)
     - 0
     - 0
     - 8,500
     - `Release 1.5 diagnosis <32_release_1_5_diagnosis.rst>`_
   * - release 1.5 structure A, equal legs, a subtree per group, leg trim
     - uncommitted
     - final layout; insertion 333.2 ps at SS, over the 300 ps limit
     - +23.7 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - not run
     - 8,688
     - `Release 1.5 clock structures <33_release_1_5_clock_structure.rst>`_
   * - release 1.5 structure B, root at the pin, the builder's tree
     - uncommitted
     - final layout; skew 35.1 ps at SS
     - +25.0 (flow)
     - 0
     - +5.7 (flow)
     - 0
     - not run
     - 8,346
     - `Release 1.5 clock structures <33_release_1_5_clock_structure.rst>`_
   * - release 1.5 structure C, B with the SRAM taps on a net of their own
     - uncommitted
     - final layout; skew 41.9 ps at SS
     - +25.2 (flow)
     - 0
     - +5.5 (flow)
     - 0
     - not run
     - 8,363
     - `Release 1.5 clock structures <33_release_1_5_clock_structure.rst>`_
   * - release 1.5 structure D, C with the builder's estimate on M6
     - uncommitted
     - final layout; skew 30.0 ps at SS
     - +11.8 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - not run
     - 8,354
     - `Release 1.5 clock structures <33_release_1_5_clock_structure.rst>`_
   * - release 1.5 structure E, D with the skew trim on the extracted tree
     - 829f3c2
     - final layout, every own check; skew 21.8 ps, insertion 249.3 ps at SS, 962 hold buffers
     - +12.7 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - not run
     - 8,354
     - `Release 1.5 clock structures <33_release_1_5_clock_structure.rst>`_
   * - release 1.5, whole sign-off, attempt 1 (net and cell of one name)
     - 829f3c2
     - stopped: rtl, equiv, power and ir errors, parasitics FAIL
     - not read
     - 0
     - not read
     - 0
     - not run
     - 8,165
     - `Release 1.5 sign-off <34_release_1_5_signoff.rst>`_
   * - release 1.5, whole sign-off, attempt 2
     - 986c4ee
     - SIGNOFF PASS, 28 passed; hold +4.99 ps under 1.4's +5.3 ps
     - +28.5
     - 0
     - +5.0
     - 0
     - 0
     - 8,165
     - `Release 1.5 sign-off <34_release_1_5_signoff.rst>`_
   * - release 1.5, whole sign-off, attempt 3, with the record
     - 7735f91
     - SIGNOFF PASS, 28 checks passed, every own check
     - +27.6
     - 0
     - +8.8
     - 0
     - 0
     - 8,178
     - `Release 1.5 sign-off <34_release_1_5_signoff.rst>`_
   * - release 1.5 rebuild, ``make signoff`` in a fresh clone
     - aeed08d
     - SIGNOFF PASS, 28 passed, record 19 of 19, every own check
     - +27.6
     - 0
     - +8.8
     - 0
     - 0
     - 8,178
     - `Release 1.5 rebuild <35_release_1_5_rebuild.rst>`_
   * - release 1.6 patch by register cone
     - 53d7883
     - patch list
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 543 cells added, 279 removed
     - `Release 1.6 patch by register cone <36_release_1_6_patch.rst>`_
   * - release 1.6 trial ECO runs 1 to 5 (failed) and 6, frozen bounds
     - 53d7883
     - ECO layout
     - +0.6 (run 6, own extraction)
     - 0
     - +9.7
     - 0
     - 0 (router)
     - 711 cells added
     - `Release 1.6 trial ECO runs and the frozen bounds <37_release_1_6_trial_eco.rst>`_
   * - release 1.6 ECO layout, own checks and views
     - 15e12c0
     - GDS
     - +0.6 (own extraction)
     - 0
     - +9.7
     - 0
     - 0 (router)
     - 711 cells added
     - `Release 1.6 ECO layout <38_release_1_6_eco_layout.rst>`_
   * - release 1.6 sign-off, attempt 1 (stopped on parasitics) and attempt 2
     - 15e12c0
     - SIGNOFF PASS, 29 passed, record written
     - +15.9
     - 0
     - +9.4
     - 0
     - 0
     - 8,226
     - `Release 1.6 sign-off <39_release_1_6_signoff.rst>`_
   * - release 1.6 rebuild, ``make signoff`` in a fresh clone (1.5 and 1.6)
     - d8472a7
     - SIGNOFF PASS for both, 28 and 29 passed, record 19 of 19 each, every own check
     - +15.9 (1.6)
     - 0
     - +9.4 (1.6)
     - 0
     - 0
     - 8,226
     - `Release 1.6 rebuild <40_release_1_6_rebuild.rst>`_
   * - release 1.7 diagnosis of the setup loss of 1.5 and 1.6, by path class and endpoint group
     - 0b0fc49 and d8472a7 (layouts), scripts of the commit that adds the record
     - 1.4, 1.5 and 1.6 final layouts read, three timing sessions each
     - +0.6 (1.6, own extraction)
     - 0
     - not timed
     - not run
     - not run
     - 8,226 (1.6)
     - `Release 1.7 diagnosis <41_release_1_7_diagnosis.rst>`_
   * - release 1.7 roll-in, lock check, equivalence of the RTL with the 1.6 final netlist
     - 67a2139 to d17e0c2
     - LOCK PASS, EQUIVALENT (exit 0)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - `Release 1.7 roll-in and its equivalence with 1.6 <42_release_1_7_roll_in.rst>`_
   * - release 1.7 first runs: the 1.5 flow on the rolled-in RTL (base), and repair to a 30 ps margin with the setup-aware trim (m30), with sign-off timing and the endpoint groups
     - working tree after 4367395
     - GDS (both), sign-off timing only (m30, 18 min)
     - +0.7 (base), +42.0 (m30), +59.6 (m30, sign-off)
     - 0
     - +9.5 (m30, sign-off)
     - 0
     - not run
     - 8,356 (base), 8,381 (m30)
     - `Release 1.7 first margin run <43_release_1_7_first_margin_run.rst>`_
   * - release 1.7 tree-stage trials: delay cells for hold, margins of 32 and 48 ps, root keep-out, SRAM tap trunk, routed trim order, hold margin, removal of unneeded hold cells (12 runs)
     - working tree between 4367395 and d36a9ff
     - tree stage (all), GDS (10 of 12)
     - +38.6 to +59.6 (own extraction)
     - 0
     - not timed
     - 0
     - not run
     - not measured
     - `Release 1.7 tree-stage trials <44_release_1_7_tree_stage_trials.rst>`_
   * - release 1.7 whole sign-off with the record (attempt 2; attempt 1 on the r17 layout stopped after timing)
     - 1080b67 (flow of d36a9ff)
     - GDS, whole sign-off, SIGNOFF PASS, 28 checks, 48.9 min
     - +45.3 (sign-off), +42.4 (own)
     - 0
     - +9.6
     - 0
     - 0 (sampled windows)
     - 8,160 (sign-off)
     - `Release 1.7 sign-off <45_release_1_7_signoff.rst>`_
   * - release 1.7 rebuild: ``make signoff`` in a fresh clone of the release commit
     - 6978a94
     - GDS, own checks, views, whole sign-off, SIGNOFF PASS, record 19 of 19, 40.1 min
     - +45.3 (sign-off)
     - 0
     - +9.6
     - 0
     - 0 (sampled windows)
     - 8,160 (sign-off)
     - `Release 1.7 rebuild <46_release_1_7_rebuild.rst>`_
   * - release 1.7.1 mutant analysis: sign-off's draw, three other draws, proofs, wrap bench
     - 71950f9
     - function checks, proofs and mutant draws only, on the 1.7 RTL
     - (1.7 layout)
     - 
     - 
     - 
     - 
     - 
     - `Release 1.7.1 mutant analysis <47_release_1_7_1_mutants.rst>`_
   * - release 1.7.1 sign-off on the 1.7 layout, ``--record``
     - ed0d8b5
     - own checks, views, whole sign-off, SIGNOFF PASS, 28 passed, 46.9 min
     - +45.3 (sign-off)
     - 0
     - +9.6
     - 0
     - 0 (sampled windows)
     - 8,160 (sign-off)
     - `Release 1.7.1 sign-off <48_release_1_7_1_signoff.rst>`_
   * - release 1.7.1 rebuild: ``make signoff`` in a fresh clone of the release commit; CI
     - 3a0a34e; CI at ed0d8b5
     - GDS, own checks, views, whole sign-off, SIGNOFF PASS, record 19 of 19, 48.2 min; CI 25.3 min
     - +45.3 (sign-off)
     - 0
     - +9.6
     - 0
     - 0 (sampled windows)
     - 8,160 (sign-off)
     - `Release 1.7.1 rebuild and CI <49_release_1_7_1_rebuild.rst>`_
   * - release 1.8 layouts: the EVENT 11 change on the 1.7 flow, trials t1 to t3 of the SRAM tap
       trunk, the release flow
     - 5a03239 to fcb429a
     - GDS and own checks; the 1.7 flow fails the SRAM offset (22.0 ps), t3 passes every own check
     - +41.1 (ours, t3)
     - 0
     - +9.7 (ours)
     - not reported
     - 0 (router's check)
     - 8,202 (sign-off)
     - `Release 1.8 layout <50_release_1_8_layout.rst>`_
   * - release 1.8 sign-off, ``--record``
     - fcb429a
     - whole sign-off, SIGNOFF PASS, 28 passed, 35.9 min
     - +55.3 (sign-off)
     - 0
     - +6.8
     - 0
     - 0 (sampled windows)
     - 8,202 (sign-off)
     - `Release 1.8 sign-off <51_release_1_8_signoff.rst>`_
   * - release 1.8 rebuild: ``make signoff`` in a fresh clone of the release commit; CI
     - 430bebc
     - GDS, own checks, views, whole sign-off, SIGNOFF PASS, record 19 of 19, 43.1 min; CI 21.1 min
     - +55.3 (sign-off)
     - 0
     - +6.8
     - 0
     - 0 (sampled windows)
     - 8,202 (sign-off)
     - `Release 1.8 rebuild and CI <52_release_1_8_rebuild.rst>`_

The bad inputs on which each of the project's own checks was seen to fail are listed in
`Own checks seen to fail <06_own_checks.rst>`_.
