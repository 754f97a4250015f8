==========================
Seaside-STLB design review
==========================

The plan was reviewed against the requirements before any design work, by reviewers who had no
part in it. Rows R1 to R12 are the findings of that review (*Seaside-STLB plan review*). Rows S1
to S5 come from a second reading of the plan and the requirements, in which nothing was run.
Rows M1 and M2 are the two faults that the protocol models found afterwards. Rows R13 to R16 are
the findings of a review of the release 1.2 respin against the requirements, the plan and the
design as built, by a reviewer who had no part in it (*Release 1.2 respin* of the plan review).
Rows R17 to R20 are the findings of the same kind of review of the release 1.3 speed grade
(*Release 1.3 speed grade* of the plan review). Rows R21 and R22 are faults of the testbench that
the release 1.3 sign-off and the work on its fix brought out. Rows R23 to R30 are the findings of
a review of the release 1.4 area recovery against the requirements, the plan and the design as
built, by a reviewer who had no part in it (*Release 1.4 area recovery* of the plan review). Rows R31
to R35 are the findings of the same kind of review of the release 1.5 clock structure (*Release
1.5 clock structure* of the plan review). Rows R36 to R40 are the findings of the same kind of
review of the release 1.6 functional ECO (*Release 1.6 functional ECO* of the plan review). Rows
R41 to R45 are the findings of the same kind of reading of the release 1.7 respin (*Release 1.7
respin* of the plan review), and rows R46 to R49 of the reading of the release 1.7.1 testbench
plan (*Release 1.7.1 testbench* of the plan review). Row R50 is a counting fault of the 1.7.1
RTL that a run of single flushes, timed around the last R beat of a walk, brought out. Each fix is part of
the *Seaside-STLB specification*. Bench runs are named by their plusarg, and
model properties by name.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A faulting walk replays its last load while a lookup of the same page matches the MSHR in
       the read stage. The MSHR frees, and the lookup merges into it a cycle later, so it gets the
       next page's result or no answer.
     - high
     - An MSHR frees only when no lookup in the read or resolve stage has matched it. A resolve
       match on a finished MSHR takes the held result.
     - both models: ``mshr_owner_consistent`` (a seeded copy of this fault fails it in the
       message model), deadlock freedom. ``+test=axi_errors`` (faulting walk, last replay against
       a same-page lookup).
   * - R2
     - A 2 MB page is splintered into pieces in both banks. An invalidation by VA clears one set,
       and another piece still hits with the old PPN after ``inv_done``.
     - high
     - Entries record their page size. While the splinter flag is set, an invalidation by VA
       scans every set and matches at each entry's own size.
     - ``+test=invalidate`` (2 MB and 1 GB pieces in both banks, every piece must walk again).
   * - R3
     - A no-fill walk still writes the walk cache, and ``inv_done`` pulses before the loads parked
       on it are answered with the old result.
     - high
     - No-fill also blocks walk-cache writes. ``inv_done`` waits for every MSHR busy at
       acceptance to free and for its loads to leave the pipeline.
     - both models: ``no_stale_after_done``. ``+test=invalidate`` (busy walks and parked loads,
       checked by the reference model).
   * - R4
     - The root changes one cycle after a lookup while the registered ``ctx_idle`` still reads
       high. The walk latches the new root and fills a wrong translation.
     - high
     - The root may change only with ``ctx_idle`` high and no lookup in that cycle or the one
       before.
     - ``+test=random`` (change at exactly that boundary). The testbench assertion on its context
       driver is live in every run.
   * - R5
     - SRAM contents are random at power-up. Netlist runs see parity errors, duplicate tags and
       unknown hits, and a core reset leaves old translations valid.
     - high
     - After ``core_rst_n`` the block clears all 256 sets of both banks before any ready rises.
     - netlist runs from random and all-ones starts in sign-off. Four-state X check.
       ``+test=reset_core``, ``+test=reset_both``.
   * - R6
     - A younger hit enters the response flop in the ``fl_valid`` cycle and leaves in the next,
       so "no dropped ID from the next cycle" cannot hold.
     - high
     - No dropped ID from the second cycle after ``fl_valid``. The load/store unit discards one
       in the first.
     - ``+test=flush`` (flush in every stage and replay cycle). Both models:
       ``no_flushed_response``.
   * - R7
     - With ``NUM_MSHR`` above 8 and one read per AXI ID, some walks have no read in flight.
     - high
     - MSHR *i* uses ID *i* mod 8, IDs may be shared, and R beats are routed by an in-order queue
       per ID.
     - workload figure ``walks_in_flight_pct`` (at least 100). ``+test=axi_errors`` (R beats in
       any order across IDs).
   * - R8
     - All MSHRs busy. An unassigned entry takes a freed MSHR while a same-page lookup misses the
       join, and later two MSHRs hold one page.
     - high
     - The oldest unassigned entry merge-compares from a head register before it takes an MSHR.
       The read-stage bypass covers an MSHR that the resolve stage or the head takes in the same
       cycle, and the registered state covers the cycle before.
     - both models: ``one_fillable_mshr_per_page`` (a seeded copy without either bypass fails it
       in the pipeline model). RTL assertion ``a_one_fillable_mshr_per_page`` in every run.
       ``+test=miss_merge`` (all MSHRs busy).
   * - R9
     - With the front end in the west third of the die, the south band must hold its logic at 84
       to 120% density while the west third is nearly empty.
     - medium
     - The front end is a strip of about 20 um and the banks move west. Region sizes come from
       the synthesized areas.
     - first placement run: density per region and the layout picture in its run record. The
       floorplan check in CI.
   * - R10
     - Ready outputs stay high for a cycle after ``core_rst_n`` falls, and reads outstanding at a
       core reset return on IDs that new walks reuse.
     - medium
     - Ready is low from the first edge that samples the reset until the clear ends. The L2 shares
       ``core_rst_n``, so no read is outstanding across it.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both`` (handshakes offered in
       every cycle around the reset).
   * - R11
     - The limits bound neither the hit latency nor the insertion delay or skew.
     - medium
     - A goal on ``bench_hit_latency_cycles`` (at most 5) is locked. Insertion delay (all sinks,
       SRAM clock pins included) and skew (flops) are measured by our own clock script, because
       sign-off counts registers only.
     - workload figure ``hit_latency_cycles``. Clock script on every routed run, with its run
       records.
   * - R12
     - The cells limit of 100,000 lets the size check pass 150,000 cells.
     - medium
     - Not changed. The limit is a ceiling, since synthesis settings alone move the count by half.
       ``NUM_MSHR`` is set against the planned 50,000.
     - synthesis cell count in the runs table, from the first synthesis on.
   * - S1
     - A by-ASID scan for ASID 1 clears the splinter flag while ASID 2 still has splintered
       entries. A later invalidation by VA for ASID 2 then clears only one set.
     - high
     - The flag clears only at reset or after a full scan that leaves no valid splintered entry
       in either bank. Every splintered fill sets it.
     - ``+test=invalidate`` (splinter ASID 2, scan ASID 1, remap and invalidate by VA, every
       piece walks again).
   * - S2
     - A request with a flushed ID waits at a port, is taken later, and is answered although its
       ID was dropped.
     - high
     - A flush drops loads taken up to and including the ``fl_valid`` cycle. The load/store unit
       withdraws a waiting flushed request in the next cycle, and later transfers are new loads.
     - ``+test=flush``.
   * - S3
     - An MSHR frees in the cycle in which an unassigned entry's merge compare matches it.
     - high
     - The free rule also requires that no unassigned entry's compare matches the MSHR in that
       cycle.
     - both models: ``mshr_owner_consistent``. ``+test=miss_merge``.
   * - S4
     - An older unassigned load and a younger new miss of the same page take two MSHRs.
     - high
     - No new miss takes an MSHR while any unassigned entry waits. It parks as unassigned.
     - both models: ``one_fillable_mshr_per_page``. RTL assertion
       ``a_one_fillable_mshr_per_page``. ``+test=miss_merge``.
   * - S5
     - Unassigned loads are served only when an MSHR frees, so one can wait for ever after a
       flush leaves an MSHR free.
     - high
     - Assignment is by state, in every cycle with a free MSHR and a waiting unassigned entry.
     - both models: deadlock freedom. ``+test=flush``.
   * - M1
     - A walk reads the old PTE and asks for its fill. An invalidation is taken and scans before
       the bank takes the fill, which then writes the old translation. ``inv_done`` goes out and a
       later lookup hits the old entry.
     - high
     - A fill not yet taken is withdrawn once its MSHR is no-fill, and none is offered in the
       cycle of the no-fill mark. The bank takes no fill while the invalidation holds the banks,
       and drops a fill that it took but has not written.
     - message model: ``no_stale_after_done``. ``+test=invalidate`` (the invalidation taken in
       every cycle from 2 before to 3 after the walk's last R beat, then a lookup of the page
       must walk again and get the new PPN).
   * - M2
     - The last parked load of a walk is picked for replay, the MSHR frees while the replay is
       still in the read stage, and the invalidation waiting for it ends before the old
       translation leaves the pins.
     - high
     - The MSHR stays busy while its last replay is in the replay register or in the read stage
       behind it, so that replay is on the pins at least one cycle before ``inv_done``.
     - pipeline model: ``no_stale_after_done``. ``+test=invalidate`` (the leaf R beat released
       in the acceptance cycle or up to 2 cycles later, and the old response must come strictly
       before ``inv_done``).
   * - R13
     - The SRAM clock step takes every macro clock pin off the tree and taps it from an ungated
       net. With a gate in the wrapper, the macro is tapped around its gate, so all 20 macros are
       still clocked in every cycle and the routed netlist no longer matches the RTL. Leaving the
       macro pins on the tree makes the gate an ordinary sink and puts the macro pin about 56 ps
       after the flops.
     - high
     - The tap moves to the gate's clock pin, which is taken off the tree before it is built and
       tapped early by the offset and the gate's delay. The gate sits beside the macro pin, and
       the net between them is short and unbuffered.
     - sign-off's equiv and rtl checks of the routed netlist, and ``make equivalence``; the
       power check (macro clock pins at 14.1 mW, *Release 1.2 sign-off*); the own clock
       script's per-macro offsets at SS, TT and FF (*Release 1.2 clock tree*).
   * - R14
     - The tap picks the nearest whole tree net, a level (40 to 50 ps) apart, so a 15 ps
       tolerance on each macro's offset cannot be met (1.0 measured 9 to 76 ps early against 50).
     - medium
     - Each tap is trimmed by the tap buffer's drive, the gate's size and threshold, and one delay
       cell where it is still early, on the global routes and again on the extracted wires.
     - own clock script on the final layout: every offset within 12.9 ps of -50 ps at SS, and the
       offsets at TT and FF reported (*Release 1.2 clock tree*).
   * - R15
     - The gate's enable is captured at the gate's clock pin, about 106 ps before the registers
       at SS, with 57 to 67 ps of setup, so the select stage's enable path needs 60 to 110 ps
       more than in 1.0, and no run reported its slack.
     - medium
     - The select stage's budget gains the enable's setup at the early gate clock. The first
       placement reports every enable path's slack. The enable stays in the select stage, since
       it had 157 ps or more to spare.
     - ``scripts/gate_enables.tcl`` at the first placement (*First placement with SRAM clock
       gates*) and on the final layout; sign-off's slack check at SS (*Release 1.2 sign-off*).
   * - R16
     - The plan said that the chip needs only new timing models for 1.2, but it also takes the new
       netlist, SPEF and GDS.
     - low
     - Wording fixed in the plan, and the integration notes list each view that the chip takes
       anew.
     - *Release 1.2* in the integration notes.
   * - R17
     - The shift mode times ``scan_en`` at its 5 ns budget against core_clk, but it also reaches
       about 60 chain-7 pclk flops and the test enables of the two APB gates. Under the 1,000 ps
       crossing bound with ``-ignore_clock_latency`` those paths read about -4.15 ns, and the
       crossing's hold cut leaves ``scan_en``'s hold into pclk checked in no mode.
     - high
     - ``scan_en`` is referenced to both clocks in the shift mode, with setup and hold at its 5 ns
       budget. The crossing bound and its hold cut start at the crossing registers, not at the
       clocks. No false path names ``scan_en``. Its port buffer is followed by three delay cells,
       because the pclk reference otherwise missed hold into the core_clk registers by up to
       47.9 ps at FF.
     - ``scripts/scan_enable.tcl`` at SS and FF in the own checks, and sign-off's shift-mode slack
       (*scan_en in the shift mode*, *Release 1.3 sign-off*).
   * - R18
     - A stage added between select and resolve leaves the MSHR bypass window, the free condition
       and the parked-entry reservation a cycle short, so R1 and R8 come back.
     - high
     - No stage was added. The two failing selects were fixed inside their cycle (the replay
       register reads its translation behind it, and the head pick moves the flush compare after
       the age matrix), so the windows and the hit latency of 4 cycles are unchanged and the
       pipeline model did not need a new run. It was run again on the 1.3 rules for 1.3.1 and
       passes.
     - the bench's ``+test=miss_merge`` and ``+test=replay_order`` and the assertion
       ``a_one_fillable_mshr_per_page`` in every run (*Merge and wakeup at 1,000 ps*), and
       ``make model`` (*Release 1.3.1 sign-off*).
   * - R19
     - The plan gave the read stage 640 ps by spending the SRAM clock offset and counted 100 to
       150 ps from SLVT. The table gives about 600 ps, SLVT gains about 15% of cell delay, and a
       larger offset is capped by the gate enables.
     - medium
     - The read stage is budgeted at about 600 ps with the 50 ps offset in reserve. The read-stage
       and enable slacks were reported in the baseline before any fix, and the offset stays at
       50 ps.
     - *Baseline at 1,000 ps* (read stage +33.6 ps routed, +25.5 ps with ideal clocks; enables
       +28.4 ps or more) and the final figures in *Release 1.3 sign-off*.
   * - R20
     - The hand-off models came from the functional SDC only, which holds ``scan_en`` at 0, so the
       chip's shift timing would check ``scan_en`` into none of the 96 instances.
     - medium
     - SS and FF models of both modes are handed off, and the views check compares the port
       slacks of each model with the block.
     - ``make views views-check views-compare`` on the 1.3 layout (*Release 1.3 sign-off*).
   * - R21
     - ``+test=parity`` planned its CLEAR[0] lookups 9 core_clk cycles after the setup phase, the
       clock ratio at 1,111 ps. At 1,000 ps the ratio is 10 and the clocks keep one phase, so the
       search never moved and the test failed on correct RTL (cycles 23,840 and 42,310). The search
       also accepted any offset at which the outcome changed, so an RTL that cleared the errors of
       the clear cycle passed.
     - high
     - The access edge is predicted from the measured clocks and checked after each transfer, and
       the cycle of the clear must be the cycle in which a read of PERR_LOG acts. Every other wait
       that spans the two clocks follows the measured periods.
     - ``+test=parity`` at 950, 1,000, 1,111, 1,250 and 1,300 ps, and failing on a planted
       clear-cycle fault at 1,000 ps; sign-off's bench, coverage, mutant and netlist checks
       (*Testbench at any clock ratio*, *Release 1.3.1 sign-off*).
   * - R22
     - The pclk phase that each seed draws was set after the pclk process had started, so pclk
       rose at 5 ns in every run and no seed tried another phase.
     - medium
     - The clocks start once the phase is drawn, and every log prints it.
     - the whole bench at 1,000 ps on 11 seeds, phases 0.51 to 9.45 ns, three of them with every
       pclk edge on a core_clk edge (*Testbench at any clock ratio*).

   * - R23
     - The plan expected 2.1 to 2.5% of static drop on the smaller outline. Its own rule (drop
       scales with density) gives 2.6% at the goal and 3.3% for a region at the 80% cap, and the
       plan's lever, the M6 strap count, moves nothing: the drop lies in the M1 rails and the via
       stacks, since every M7 strap is fed along its length.
     - high
     - M7 straps at 2.376 um per net (3.6 in 1.3.1), which brings every point of a rail within 1.19 um
       of a stack of its net and keeps at least six straps of each net over every macro, with no
       M6 over the STLB macros. The drop is estimated region by region, measured by an own static
       IR estimate on the candidate from placement on, and planned at or below the 1.74% of
       1.3.1.
     - Own static IR at placement, after the tree and on the final layout (``make static-ir``,
       *Release 1.4 candidate outline*); sign-off's IR check on VDD and VSS, 0.75% and 1.41%
       (*Release 1.4 sign-off*); the integration notes' IR share.
   * - R24
     - Moving the MSHRs and parked loads to the south ends of the bank channels would fill those
       ends to 80 to 123%, while the region check read the whole bank region with its soft-blocked
       rows and ran before the hold buffers existed.
     - high
     - Each bank channel is a region of its own, its south and north halves apart, rows under
       soft blockages and in halos left out, planned at 70% at placement and failed over 80% on
       the placed and on the final layout. The gap behind the banks shrinks to the two halos.
     - ``make utilization`` on the placed and final layouts (62.3% and 64.0% at most), and
       ``make utilization-overfill``, in which the check fails on channel 0 south at 146.3%
       (*Release 1.4 candidate outline*).
   * - R25
     - Splitting the MSHR file or the parked-load buffer between the two channel ends puts about
       68 um across two macro columns inside the merge, lowest-free and oldest-first logic.
     - medium
     - Neither unit is fenced: the derived outline keeps the south band at 70% with nothing
       moved, and the placer is left to place by timing. Both units are spread over the channels
       and the front end, in 1.4 as in 1.3.1 (Regions in the specification gives the areas), so the
       plan's "never split" does not hold as written; the timing that it protects is held by class.
     - Placed timing at SS by class: merge and wakeup +62.8 ps (1.3.1 +53.2 ps); sign-off setup
       +43.8 ps on the whole layout, merge and wakeup +33.4 ps on the final layout (*Release 1.4 candidate outline*, *Release 1.4 sign-off*).
   * - R26
     - Read literally, the new pin order put ``core_clk`` and ``core_rst_n`` at the south-west
       corner, which adds about 136 um of trunk against 41 ps of insertion margin.
     - medium
     - The clock and reset stay at mid-height of the west edge among the lookup pins.
     - Own clock script at SS, TT and FF on the final layout: 262.0, 207.1 and 180.2 ps of
       insertion, SRAM offsets within 7.3 ps at SS (*Release 1.4 sign-off*).
   * - R27
     - With the APB logic west of the walk cache, the strip left is under the 7.56 um minimum row
       piece.
     - low
     - The APB logic stands above the walk cache; the 7.5 um strip west of it has no rows.
     - Floorplan check and the layout picture (*Release 1.4 candidate outline*).
   * - R28
     - The specification's Pins section gave the lookup pins 0.48 um each over 172.6 um, but the
       1.3.1 layout had all 360 within 34.7 um, in an order read back from a DEF.
     - low
     - A pin plan in the specification, each interface a group, bits in order, at a stated pitch,
       placed by a script that finds the ports by query.
     - Floorplan check of pin sides, layers, order and pitch (11 groups); the LEF's pins against
       the pin plan (*Release 1.4 sign-off*).
   * - R29
     - The plan gave each channel about 20 um at the goal and 58% fill at the aim; on its own
       geometry the goal gives 22.8 um and the aim 20.7 um, with the logic rows about 69% full at
       the aim before the hold buffers.
     - low
     - Figures corrected in the plan. The 1.4 channel is derived from the measured crossings:
       23.3 um needed, 24.3 um built.
     - Region densities of the candidate (*Release 1.4 candidate outline*).
   * - R30
     - The 1.0 rule that sizes the bank band at 60% of the core height would raise the core to
       about 288 um, an aspect of 2.2 at the goal and 2.4 at the aim.
     - low
     - 1.4 uses the fixed bank band of 172.64 um and says so.
     - The outline derivation in the specification; sign-off's die-area goal, 37,726 um2 against
       38,900 (*Release 1.4 sign-off*).
   * - R31
     - Gathering the MSHR file and the parked-load buffer into one region, the plan's remedy for a
       clock gate whose flops span groups, puts the south band at 91% or a channel half at 146%
       against the 80% check.
     - high
     - No gathering on this outline. A spanning gate's own subtree reaches all its flops, those
       flops count in the skew, and the report names every spanning gate with its spread.
     - Hold-buffer script on the final layout: 70 of 102 register gates span regions, the widest
       spread 17.0 ps at SS; own clock script, skew over all flops 21.8 ps at SS; region densities
       on the final layout at most 64.5% (*Release 1.5 sign-off*).
   * - R32
     - Each group's subtree is built alone, the groups differ from 653 to 3,867 um2 of cells, and
       one buffer level is about 30 ps at SS, more than the 25 ps target.
     - high
     - Trim after the subtrees stand, and report the spread of group latencies at SS and FF.
     - The equal-leg structure trimmed its nine group means to within 8.6 ps and still missed the
       insertion limit (*Release 1.5 clock structures*). The release structure is trimmed on the
       extracted tree by threshold swaps (102 cells), and the region latencies are reported at SS
       and FF by the hold-buffer script: region means within 3.0 ps at SS.
   * - R33
     - Wire delay does not scale with the corner while cell delay does, so a short leg padded with
       cells to match at SS lands 6 to 12 ps early at FF, where hold binds.
     - medium
     - Equal legs in cells and wire from a central point; branch-point spread checked at SS and FF.
     - The equal legs were built (branch points within 3.0 ps at SS) but the structure missed the
       300 ps limit, so the release has the builder's legs and a trim by threshold, which scales
       with the cells. Measured: skew 21.8 ps at SS and 24.8 ps at FF (own clock script), hold at
       FF from sign-off (*Release 1.5 sign-off*). Open as written: the legs are not equal.
   * - R34
     - The chains are stitched again after the tree, but the chain checks and the scan shift
       simulation read the placed design, and the 5% balance rule cannot hold for chain 7.
     - medium
     - The chain items and the scan shift simulation run on the final netlist; balance over
       chains 0 to 6.
     - ``make check-scan`` and ``make scan-sim`` on the final layout pass (chains of 1,308 to
       1,329 flops); both failed on a chain that ends on a synchronizer's first stage and on one
       that breaks the balance (*Own checks seen to fail*).
   * - R35
     - 1.4's own 9.89 mV on VSS already misses the 1.41% target, and the root moves to the front
       end, where 1.3.1 peaked at 12.2 mV.
     - medium
     - The target is 1.4's drop in mV on each net; a rise goes to the chip as a new share; the
       drop at the root is estimated at the tree stage and held before routing.
     - Own estimate at the tree stage: 0.54 and 0.90 mV at the new root against 1.75 and 3.38 mV at
       the 1.4 root; sign-off IR on VDD and VSS (*Release 1.5 sign-off*).
   * - R36
     - Counting every head that a bank's round robin passes over reads about 1 a cycle on the
       bench's spread phase, where nothing is lost, and about 2 on its collided phase, so no
       page placement reads below 1 a cycle and software learns nothing.
     - high
     - ``EVENT 12`` counts lost bank slots, 1 in a cycle in which one bank is free while the other
       passed over a candidate.
     - Patched bench, eight runs, each read against the reference model: spread 0 to 2 per run and
       collide 1,105 exactly, fills and an invalidation holding a bank, a replay's slot, admission
       holding every head, CNT_EN off and on, CLEAR[1] in mid-count, each reset alone. A counter
       of every head passed over read 1,102 on the spread phase and failed (*Release 1.6
       sign-off*).
   * - R37
     - A copied cone reaches the ``scan_en`` port net, ahead of its port buffer, delay cells and
       tree, and the ECO's functional hold repair never sees the shift path.
     - high
     - Every new scan-enable pin takes the leaf net of its neighbours; hold is repaired and
       ``scan_en`` timed in the shift mode too.
     - All 40 new scan-enable pins on leaf nets of the tree, none on the port net (ECO stage
       report); hold repaired in both modes; own ``scan_en`` script +182.3 / +70.6 ps at SS / FF
       with a slew of 254.1 ps; sign-off hold +9.4 ps in both modes; scan shift simulation on the
       ECO netlist passes (*Release 1.6 ECO layout*, *Release 1.6 sign-off*).
   * - R38
     - The skew has 2.3 ps of margin and the SRAM offsets 9.5 ps; the reroute moves tree wires,
       the plan forbade the trims, and a copied gate is the wrapper's small cell.
     - high
     - The new gate takes its siblings' cell; the skew trim and SRAM tap trim run again after the
       reroute; every changed tree cell is named in the frozen exceptions.
     - Gate ``ICGx8DC_ASAP7_75t_SL`` as its sibling; skew 22.0 / 21.9 / 24.8 ps at SS / TT / FF,
       insertion 250.8 ps, SRAM offsets within 1.6 ps at SS (own clock script); frozen clock tree
       with 96 listed changes, every name matched (*Release 1.6 sign-off*).
   * - R39
     - Bounds on added cells and rerouted nets fixed before a run fail on the hold buffers and the
       router's moves, and the patch is larger than planned.
     - medium
     - Cells moved 0 and removed from the patch list; added, resized and rerouted from a trial
       run with a stated margin; budget corrected.
     - Patch by register cone: 543 added, 279 removed (*Release 1.6 patch by register cone*);
       trial bounds 780, 62 and 2,115 from 711, 56 and 1,923 (*Release 1.6 trial ECO runs and the
       frozen bounds*); sign-off goals met with 0 moved and 279 removed.
   * - R40
     - The 1.5 worst VDD drop sits 0.02 mV under its target at a leaf near the root, and the
       lost-slot cone lands beside the arbiter in the same strip.
     - medium
     - The target is 1.5's drop in mV on each net, or a new chip share within 3%; the own
       estimate runs at the ECO placement and reports the new front-end cells and the root's
       leaves.
     - Own estimate at the ECO placement: 0.72 mV at the worst new cell, 1.86 mV at the worst
       clock leaf (1.79 mV on 1.5). Sign-off: 5.64 mV on VDD and 4.62 mV on VSS (5.65 and 4.62 mV
       in 1.5), so the chip's share stays 2.19% (*Release 1.6 sign-off*).
   * - R41
     - Merge and wakeup's worst path captures on the replay gate's branch 28.4 ps before it
       launches, and a rule on the gate's arrival against the mean passes with nothing changed.
     - high
     - Judged on the failing path: a gate whose flops capture a path below the margin more than
       the skew aim early takes a feed from the launching flops' branch with a threshold trim,
       under the trim's setup and hold rules; the clock report gives each class's clock
       difference, unshared length and OCV.
     - The early capture was already 28.3 ps in 1.4, where the path read +74.1 ps, so the loss was
       in its data (*Release 1.7 diagnosis*). With the margin repair no gate met the condition at
       the tree stage and none moved (*Release 1.7 tree-stage trials*). Merge and wakeup reads
       +42.4 ps in our extraction, and its endpoint +66.1 ps at sign-off (the MSHR file's worst sign-off endpoint +63.4 ps); the per-class clock figures of the
       1.7 layout are in *Release 1.7 sign-off*.
   * - R42
     - The repair margin comes from one difference between our extraction and sign-off, which is
       not the same for every endpoint group.
     - high
     - The difference is taken per endpoint group on the first routed run, and the margin is set
       by the least favourable group.
     - 20,454 endpoints compared on the first routed run: register data pins read at most 3.7 ps
       below us near the worst, so the margin is 32 ps (*Release 1.7 first margin run*); whole
       sign-off setup +45.3 ps (*Release 1.7 sign-off*).
   * - R43
     - A trim or gate move that slows a capture leaf costs hold on the paths into it, the
       scan-in path included, and was checked for setup only.
     - high
     - A step is kept only if every captured hold check keeps +5.3 ps at SS and FF without a new
       buffer and every launched path keeps the margin; hold cells are counted by cause.
     - Trim reports with each step's launched setup and captured hold before and after: 60 steps
       at the tree stage and 209 after routing, 3 refused (*Release 1.7 tree-stage trials*); 1,024
       hold cells by cause (260 scan-in, 751 data, 8 SRAM input, 5 other) against 1,301 in 1.6;
       whole sign-off hold +9.6 ps at FF in both modes.
   * - R44
     - A later RTL change that moves logic across a register cannot be proved against the 1.6
       netlist, while the function target asks for that proof.
     - medium
     - The roll-in is a commit of its own, proved against the 1.6 final netlist; a later change
       is proved the same way if it keeps every register, or covered by the bench and sign-off's
       equivalence.
     - Roll-in 67a2139 proved equivalent to the 1.6 final netlist with scan held off, and the 1.5
       netlist seen to differ (*Release 1.7 roll-in and its equivalence with 1.6*). No later RTL
       change was made, so the proof covers the release RTL; sign-off's equivalence passes on the
       1.7 netlist.
   * - R45
     - The drop target has no margin at a leaf beside the root, and the margin repair adds cells
       in the front-end strip, while routing was gated on skew and setup only.
     - medium
     - Each tree-stage judgement adds the own static IR estimate at the root's leaves and the
       front-end cells against the 1.6 final layout, and each region's added cell area.
     - Tree-stage estimates of every trial (*Release 1.7 tree-stage trials*): the front-end cells
       read as on the 1.5 tree stage, but a leaf 7.5 um from the root reads 2.28 mV on VDD
       against 1.79 mV at 1.6's; the root keep-out tried against it was undone by the legalizer.
       Front-end cell area +49.2 um2 at the tree stage, densities at most 65.2% on the final layout (channel 0 north). Sign-off:
       7.02 mV on VDD at that leaf and 4.72 mV on VSS, above 1.6's 5.64 and 4.62 mV, so the
       chip's share falls from 2.19% to 2.00% of the 3% budget, stated in the integration notes
       (*Release 1.7 sign-off*). Open.
   * - R46
     - The fill gate on the inverted clock, the request synchronizer's first stage reset to 0 and a
       lost reset of the lost-slot register cannot change a port within the reset and clock rules,
       and the bench already resets the core in each cycle of an APB transfer, so more reset tests
       would pass with them on. The equivalence checker's clocks are bare ticks.
     - high
     - Each is proved at the ports under the rules (clock ratio, free pclk phase, each reset at
       least its minimum, alone and together) by a miter of its smallest unit in an open model
       checker, after the equivalence checker was tried and its answer logged.
     - ``make proofs``: three unbounded k-induction proofs, the synchronizer at both grades;
       ``make proofs-bad``: each fails on a broken rule (a 20-cycle core reset, a one-cycle reset,
       fill fields that change at the falling edge); the equivalence checker answered not
       equivalent for the synchronizer and inconclusive for the other two (*Release 1.7.1 mutant
       analysis*).
   * - R47
     - A test on one walk writes every live age bit in one way only, so a fault in the write for
       a new entry below an occupied one, or for two parks in one cycle, changes no replay. The
       survivor outlived the existing replay-order case.
     - high
     - The test is stated by write cases: both lanes, new entries below and above occupied ones in
       holes left by a flush and by replays, two parks in one cycle in both ID orders, unassigned
       parks with every MSHR busy, IDs across the wrap bit, and the model checks order across
       walks.
     - ``+test=replay_order`` (``age_replay_holes``, ``age_flush_holes``, ``age_unassigned``,
       ``age_entries_11_27``); ``make age-cases`` counts every reachable write case with both
       values; the survivor fails the run (*Release 1.7.1 mutant analysis*).
   * - R48
     - With the bench out of the lock, a deleted check or a widened wait would still pass the
       bench, and the mutant bar.
     - medium
     - The record lists every changed or removed line of the 1.7 bench, and every mutant that the
       1.7 bench catches is caught again, mutant by mutant, before the bench is locked again.
     - Diff of ``tb/`` against 67a2139 and the mutant table of *Release 1.7.1 sign-off* against
       that of *Release 1.7 sign-off* (*Release 1.7.1 mutant analysis*).
   * - R49
     - A counter-wrap test outside ``tb/`` and CI would protect nothing, and a later rewrite of the
       32-bit carry chain that saturates or stops the counter would pass.
     - medium
     - A unit bench of the event logic under ``tb/`` runs under make and in CI, and is seen to fail
       on saturating and stopping counters.
     - ``make wrap-bench`` and ``make wrap-bench-variants`` in CI (210 mismatches on each bad copy).
   * - R50
     - A flush that names a load while it sits in the replay register drops it, but ``EVENT 11``
       does not count it, because the drop term was taken from the replay valid after the flush
       compare and was always 0. A RAS or profiling reader sees one drop too few.
     - medium
     - The replay lane counts the drop from the register's valid before the flush compare
       (``replay_held``). Every other place that drops a load counts it before its compare.
     - ``+test=flush``: one load parked on a walk, flushed 0 to 12 cycles after its leaf R beat,
       ``EVENT 11`` compared after each flush; the 1.7.1 RTL fails it at 4 cycles (*Release 1.8
       layout*).

The plan first gave each MSHR three merge comparators for the read stage. One is enough, because
the read stage holds at most one lookup per bank and an MSHR's ``VPN[0]`` names its bank. The RTL
adds a second comparator per MSHR for the unassigned head.
