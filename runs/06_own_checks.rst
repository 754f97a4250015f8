Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input made for the purpose, in a
scratch copy that was not committed, and failed as it should. The good inputs are the builds of
the runs above.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it reported
   * - upper layers (``make check-layers``)
     - a copy of the GDS with one box on layer 80/0
     - ``M8 (80/0): 1 shapes``, exit 1
   * - clock script (``make clock-report``)
     - eight buffers inserted in front of one flop's clock pin
     - insertion 418 ps and skew 195 ps, both FAIL
   * - utilization and region density (``make utilization``)
     - the density limit lowered to 20%
     - FAIL on the south band
   * - floorplan and scan targets (``make check-floorplan``)
     - one bank macro turned to MY; a placement written without legalization
     - orientation, grid and halo FAIL; ``cells inside a macro halo: 500``
   * - CI flow through global placement
     - an SDC line naming a port that does not exist
     - the placement stage stopped with exit 2
   * - SLVT share (``scripts/vt_share.tcl``)
     - a netlist copy with every RVT cell renamed to SLVT; an empty and a missing file
     - 96.4%, exit 1; exit 2 for the other two
   * - stack set-up (``flow/stack.tcl``)
     - a copy of the kit with the M9 layer renamed
     - exit 1, ``layers above M7 are {V7 M8 V8 M9X V9 Pad}``
   * - equivalence (``make equivalence``)
     - a netlist with one AND gate changed to OR
     - not equivalent, make failed
   * - scan chains and shift simulation (``make scan-sim``)
     - one chain link cut; two links swapped; chain 7 ending on a synchronizer's first stage
     - ``chain 3: broken``, 657 bits failed; 322 bits failed; ``ends on the synchronizer first stage``
   * - X check after reset (``make xcheck``)
     - a copy of the bench with ``ctx_idle`` forced to X
     - exit 1, 866 unknown cycles
   * - protocol models (``make model``)
     - the MSHR free rule without the merge in flight; the read-stage bypass removed
     - ``mshr_owner_consistent`` failed; ``one_fillable_mshr_per_page`` failed
   * - RTL assertion ``a_one_fillable_mshr_per_page``
     - an RTL copy without the bypass, in a unit harness
     - the assertion fired
   * - hand-off SDC read-back (``make views-check``)
     - a copy of the hand-off func SDC with the ``scan_en`` input delay raised from 555 to 565 ps;
       after ports were compared without reconvergence credit, copies of both hand-off SDCs that
       count core_clk delays from the FF source's reference register instead
     - func FF setup -10.045 ps against the source, ``scan_en setup: port slack differs by -10.045 ps``,
       exit 1; SS port slacks off by up to 4.789 ps (``axi_arready hold``), exit 1
   * - timing model against the block (``make views-compare``)
     - the FF session given a copy of the SS model
     - FF differences of -3.0 to -193.6 ps, four FAIL lines, exit 1
   * - x sources of the equivalence reference (``make equivalence``)
     - an RTL copy with the parked-load wakeup read back to ``mshr_done[mshr_q[k]]``
     - stopped before the proof with exit 1, naming the read past the end at
       ``stlb_parked_loads.sv:133``
   * - RTL assertions on MSHR numbers (parked entry, replay pick, PTE response)
     - an RTL copy with each bound lowered from ``NUM_MSHR`` to 1, ``+test=miss_merge``
     - all three fired, the simulator exited 1
   * - spare cells (``make check-floorplan``, ``make scan-sim``)
     - copies of the global placement with the bank islands deleted, the front-end islands moved
       40 um east, one NAND2 renamed, dont_touch moved from a gate to a flop, a NOR2 input left open
       with its output on another spare's input and a flop clock on ``pclk``, and a spare flop made
       a scan flop inside chain 2; a netlist copy with the same chain
     - spares 0.64% and banks 0.0%; front end 0.0%; ``eco_nand2`` acts as a spare; 428 of 429 under
       dont_touch; 4 wrong pins; ``chained 1`` and ``chain 2: takes the spare flop``, exit 1

Release 1.3 added these. Two of the bad inputs were layouts of the 1.3 work itself.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it reported
   * - ``scan_en`` in the shift mode (``make scan-enable``)
     - the baseline layout at 1,000 ps, without the delay cells, under the new shift constraints
     - ``FAIL worst scan_en slack -46.0 ps`` at FF, exit 1; and on a later layout whose tree had
       slowed, ``FAIL worst scan_en slack -7.8 ps``
   * - timing models of both modes (``make views-compare``)
     - the functional SS model copied over the shift SS model; 5 ps added to the ``scan_out[0]``
       delay tables of the shift FF model; the functional FF model removed
     - the ``scan_en`` rows read ``INF`` and FAIL; rows off by -5.25 and +4.98 ps and FAIL; ``func
       ff has no figures``, each exit 1
   * - SRAM offsets in the clock script (``make clock-report``)
     - the first 1.3 layout, whose two level-2 way-1 walk-cache taps stayed late
     - ``FAIL worst SRAM offset error 17.9 ps against -50 ps``, exit 1

Release 1.5 added these.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it reported
   * - hold-buffer counts (``make hold-buffers``)
     - the 1.4 tree checkpoint, which has no SPEF; a copy of the session tables with the shift FF
       table deleted; one with the functional SS table cut to 1,999 rows
     - ``no parasitics for 5_cts``, exit 2; ``hold_timing table of shift_ff missing or empty``,
       exit 1; ``holds 1999 rows, 3988 in its header``, exit 1
   * - chain items on the final layout (``make check-scan``)
     - a copy of the re-stitched 1.4 tree with a synchronizer's first stage moved to the end of
       chain 2; one with a third of one chain moved onto another
     - ``FAIL scan chain 2: ... crossing end 1``; ``FAIL core_clk chains 0 to 6 balanced: 877 to
       1749 flops``, exit 1
   * - scan shift simulation on the final netlist (``make scan-sim``)
     - the same two netlists
     - ``chain 2 ends on the synchronizer first stage``; ``core chains of 877 to 1749 flops differ
       by more than 5%``; ``SCAN CHAINS FAIL`` before the bench is built, exit 1
   * - drop at the clock root (``scripts/static_ir.tcl``)
     - the 1.4 placement, where the pin still drives every sink, with the root line required
     - ``the core_clk pin drives 1945 cells, not one root``, exit 1 (placements now skip the line)

Release 1.6 added these.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it reported
   * - next-state comparison of the ECO patch (``eco/patch_cones.py``, which stands with the other
       ECO files at the release commit d8472a7)
     - the patched synthesis with one walker gate (``u_walker._05419_``) turned from AND2 into OR2
     - 185 registers that differ instead of 33, every added one in the walker
       (``u_walker.u_axi_read.axi_araddr[10]$_DFF_P_`` and others)
   * - cell groups of the static IR estimate (``IR_GROUPS``)
     - the ECO placement written before its new cells had supply pins connected
     - ``no VDD pin read for the cells of new cells``, exit 1

Release 1.7 added these.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it reported
   * - equivalence of the RTL with the 1.6 final netlist (``make equivalence-1-6``)
     - the 1.5 final netlist of the release 1.6 rebuild, which has no ``EVENT 12``, as the
       implementation
     - a difference at the output ``pslverr``, not equivalent, exit 1 (the 1.5 netlist ends a read
       of 0x050 with ``pslverr``)
   * - sign-off endpoints matched to ours (``scripts/endpoint_compare.tcl``, ``make
       path-diagnosis``)
     - the 1.4 layout with the sign-off folder of 1.6
     - ``unmatched 74``, ``endpoint_compare: FAIL, 74 of 20454 sign-off endpoints unmatched``,
       exit 2

Release 1.7.1 added these (*Release 1.7.1 mutant analysis*). Each bad input is kept as a make
target or a mutant of sign-off's draw, so the failure can be repeated.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it reported
   * - counter wrap bench (``make wrap-bench``)
     - copies of the event logic whose counters saturate or stop below 2^32 (``make
       wrap-bench-variants``, which passes only if both fail)
     - ``WRAP FAIL`` with 210 mismatches on each, for example ``counter 0 reads ffffffff,
       expected 00000000``
   * - replay order across walks (the reference model's ``check_across``)
     - sign-off's mutant 24, the age bit of parked entries 11 and 27 inverted
     - ``groups 125 and 124: ID 7c (answered 1399, its walk from 1378) is older than ID 7d
       (answered 1398)``, ``BENCH FAIL`` in ``+test=replay_order``
   * - age-matrix write cases (``make age-cases``)
     - the 1.7 bench, which writes the bit of entries 11 and 27 once, with one value, in a run
       that checks no order
     - a zero count for lane 0 at entry 27 above entry 11 with the new entry older, exit 1
   * - proofs at the ports (``make proofs``)
     - a 20-cycle core reset for the request synchronizer, a one-cycle reset for the lost-slot
       register, fill fields that change at the falling edge for the fill gate (``make
       proofs-bad``, which passes only if all three fail)
     - a counterexample for each: ``wc_enable`` and ``count_enable`` differ at step 294, ``EVENT 12``
       reads 1 against 0 at step 7, the chip enables differ at step 4
   * - the new bench cases of the other draws
     - each answered mutant of seeds 1001, 1002 and 1003 on a bench built from that draw
     - ``BENCH FAIL`` in the run that holds its case, for each of the 17
