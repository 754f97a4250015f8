Release 1.7.1 mutant analysis
=============================

Release 1.7.1 keeps the RTL, flow, constraints and layout of release 1.7 and strengthens the
testbench. On the 1.7 bench, sign-off's own mutant draw left three survivors, and two gaps were
known besides: a lost reset of the lost-slot register, and the wrap of the event counters at
2^32. This record shows how each of them is answered, what three other draws of the mutant check
found on the 1.7 bench and how their survivors are answered, and that no check of the 1.7 bench
was lost. The bench's pending list is empty from b2f4767 on.

Sign-off's draw
---------------

The draw is that of the sign-off configuration, unchanged. The mutant numbers below are its own.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - #
     - Place and change
     - Why the 1.7 bench missed it
     - Answer
   * - 24
     - ``stlb_parked_loads.sv:337``, ``new_older[11]`` inverted in ``!new_older[0][j]``. In the
       mutated netlist this is the age bit of one pair, entry 11 against entry 27, written when
       bank lane 0 parks at entry 27.
     - Lane 0 must hold entries 0 to 27 (28 loads of bank 0) for the write to happen. The 1.7
       bench reached it once, in ``+test=reset_both``, where no replay order is checked. Its
       replay-order case parks 8 to 17 loads of one walk, which never reach entry 27.
     - New age-order cases in ``+test=replay_order`` (below). With the mutant on the run fails
       with four order errors, two from the per-walk check and two from the new check across
       walks. Sign-off's own run of it (``mutants/runs/24.log.cmd`` of *Release 1.7.1
       sign-off*) ends ``BENCH FAIL``.
   * - 13
     - ``stlb_clock_gate.sv:11``, the walk cache's fill gate on the inverted clock
     - The fill registers load half a cycle early with the same values. No port can show it.
     - Proved unable to change a port (``m13_fill_gate``, below).
   * - 18
     - ``stlb_sync.sv:19``, the CSR's request synchronizer with its first stage reset to 0
     - It differs only while a request is still high when the core side leaves reset, which the
       32-cycle minimum core reset excludes.
     - Proved unable to change a port at 1,000 ps and 1,111 ps (``m18_request_sync``, below).
   * - (gap)
     - ``stlb_arbiter.sv``, ``lost_slot`` without its reset (not in the draw)
     - The bit is 0 from the second reset cycle, and the counter step that it feeds is cleared
       by the same reset.
     - Proved unable to change a port (``lost_slot_reset``, below).
   * - (gap)
     - the event counters' wrap at 2^32
     - The block's bench cannot count 2^32 events in its run time.
     - Unit bench of the event logic (below).

Age order
---------

The parked-load buffer writes each pair bit of its age matrix in one of six ways, by the lane
that parks, by whether the new entry lies below or above the other one, and for two parks in one
cycle. A test on one walk reaches only one of them. The new cases in ``+test=replay_order`` run
first, while no entry has been used, and every group parks on a walk held at its last PTE read.

* ``age_replay_holes``: two walks per lane, one load of each lane in every cycle with the older
  one alternating between the lanes. The first walk of each lane replays, and late loads take its
  entries, below occupied ones in lane 0 and above them in lane 1. IDs cross 0x7F to 0x80.
* ``age_flush_holes``: the youngest loads sit in the middle of each lane and are flushed, and
  late loads refill those entries. IDs cross 0xFF to 0x00.
* ``age_unassigned``: twelve walks take every MSHR, and three loads on each of two more pages
  park unassigned in both lanes. They join MSHRs as the twelve walks end.
* ``age_entries_11_27``: 28 loads of bank 0 fill entries 0 to 27 with shuffled IDs, except that
  entries 11 and 27 hold adjacent ages, in four variants (one walk or two, either entry older).

The reference model's order check compared the loads of one walk only. It now also checks across
walks, by the rule that the specification gives in *Order across walks, counter wrap and back-to-back accesses*: if
load X is older than load Y, X's walk has answered its first replay, and Y is answered after that,
then X must be answered before Y. It was read against the RTL before use. Every replay reaches
the pins four cycles after its pick, so the order of answers is the order of picks, and X's MSHR
cannot free while X still points to it. It fires on the mutant (the last two lines)::

    ERROR cycle 5449: group 120: ID 44 (answered 1087) is older than ID 45 (answered 1086)
    ERROR cycle 5449: group 122: ID 60 (answered 1236) is older than ID 61 (answered 1235)
    ERROR cycle 5449: groups 125 and 124: ID 7c (answered 1399, its walk from 1378) is older than ID 7d (answered 1398)
    ERROR cycle 5449: groups 126 and 127: ID 98 (answered 1554, its walk from 1533) is older than ID 99 (answered 1553)

``make age-cases`` builds the bench with a probe bound into the buffer (``tb/stlb_age_cases.sv``,
which is not part of the sign-off bench) and counts the cycles in which each write case happens,
split by the written value. It fails if a reachable case is never written, which it does on the
1.7 bench (the entry-27 row). Over all twelve runs, at commit 4c321b3 for 1.7.1:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Write case (new entry older / younger)
     - 1.7 bench
     - 1.7.1 bench
   * - two parks in one cycle, lane 0 below lane 1 (lane 0 older / lane 1 older)
     - 407 / 350
     - 422 / 367
   * - two parks in one cycle, lane 1 below lane 0
     - 0 / 0, not reachable
     - 0 / 0, not reachable
   * - lane 0 below an occupied entry, in an entry never used
     - 90 / 253
     - 88 / 250
   * - lane 0 below an occupied entry, in a hole left by a flush
     - 23 / 237
     - 24 / 254
   * - lane 0 below an occupied entry, in a hole left by a replay
     - 243 / 2,038
     - 259 / 2,063
   * - lane 1 below an occupied entry
     - 560 / 2,783
     - 582 / 2,838
   * - lane 0 above an occupied entry
     - 529 / 2,653
     - 658 / 2,938
   * - lane 0 at entry 27 above occupied entry 11 (the survivor's write)
     - 0 / 1
     - 2 / 3
   * - lane 1 above an occupied entry, in an entry never used
     - 70 / 292
     - 72 / 289
   * - lane 1 above an occupied entry, in a hole left by a flush
     - 35 / 289
     - 36 / 291
   * - lane 1 above an occupied entry, in a hole left by a replay
     - 203 / 2,110
     - 222 / 2,135
   * - the two IDs differ in the wrap bit
     - 61 / 1,796
     - 94 / 1,836
   * - unassigned park with every MSHR busy (lane 0 / lane 1)
     - 1,069 / 1,009
     - 1,090 / 1,015

The 1.7 bench reached most cases in some run, but ``+test=replay_order`` alone missed the holes
left by a flush and by a replay in lane 0 (older) and in lane 1, and no run that checks order
reached the survivor's write. Two parks with lane 1 below lane 0 cannot happen: lane 0 takes the
lowest free entry and lane 1 the highest, and ``a_parked_room`` excludes both parking on the last
free one.

Proofs at the ports
-------------------

The equivalence checker was tried first on the whole block (``make mutant-equivalence``; its log
lines are in the tools' log excerpts). Its clocks tick together and its reset covers only the
first ticks, so it cannot apply the rules that the three items depend on. It answered not
equivalent at ``pready`` for the request synchronizer, after 10 s, and inconclusive for the fill
gate and the lost-slot reset, after 236 s and 228 s.

An open model checker then stands in. Each proof is a miter of two copies of the smallest unit
that holds the change, the original and the changed one, with the same inputs, and every output
of the unit compared in every model step. ``make proofs`` runs them with SymbiYosys (yices,
k-induction; 2.5 minutes in all), ``make proofs-bad`` runs a variant of each that breaks one rule
and must fail, and ``make proofs-cover`` shows that the assumptions leave the interesting states
reachable.

.. list-table::
   :header-rows: 1
   :widths: 15 30 30 25

   * - Proof
     - Unit and compared outputs
     - Rules assumed
     - Result
   * - ``m13_fill_gate``
     - ``stlb_walk_cache``: every output; at each of its 12 macros the gated clock and chip
       enable in every step, address and write enable while enabled, write data while written.
       Macro read data is free and shared.
     - core_clk of 4 steps, a core reset of at least 32 cycles, inputs changing at core_clk rising
       edges only
     - PASS, k-induction, 174 s
   * - ``m18_request_sync``
     - ``stlb_apb`` and ``stlb_csr`` as wired at the top: ``prdata``, ``pready``, ``pslverr`` and
       the CSR's control outputs
     - pclk of 40 steps (1,000 ps grade) or 36 steps (1,111 ps grade) with a free phase, core
       reset of at least 32 cycles and ``presetn`` of at least 4, alone or together in any order,
       APB pins free; a crossing bit that changed in the step before an edge may be taken old or
       new
     - PASS at both grades, k-induction, 4 s each
   * - ``lost_slot_reset``
     - the three port queues, the arbiter and ``stlb_events``: every output, the 13 counts
       included
     - core reset of at least 32 cycles, inputs free
     - PASS, k-induction, 5 s

The rest of the block cannot add a difference: each unit connects to it only through the outputs
that its miter compares, and takes inputs that the rest computes from those same outputs. One
step is 250 ps (278 ps at 1,111 ps). The CSR's inputs from the rest of the block are free and
shared. The lost-slot proof starts the two copies from independent power-up states. The other two
start them from one shared arbitrary state, because their units hold flops that no reset sets
(for example the walk cache's parity report), which differ at once otherwise, and for the request
synchronizer an unbounded run from independent states was still open after 300 s, which is not a
pass.

Each proof was seen to fail on a bad input (``make proofs-bad``):

* The fill gate with fill fields that also change at the falling edge fails at step 4: the two
  copies' chip enables differ.
* The request synchronizer with a 20-cycle core reset fails at step 294 (73.5 ns). A one-cycle gap
  between two core resets lets the APB side see ``core_ready`` high and launch a write right after
  the second reset, and the changed CSR executes it while the original waits for the request to
  go low, so ``wc_enable`` and ``count_enable`` differ.
* The lost-slot reset with a one-cycle reset fails at step 7, where ``EVENT 12`` reads 1 against 0.

One statement of the records was too strong. On the inverted fill clock, the macros' write-data
pins also change during a lookup read in the cycle of a fill take, while the chip enable is high
and the write enable low (``sby ... read_data_pins`` fails at step 2). Nothing is written, so no
port can show it, and the proof compares write data only while a macro is written.

What the models leave out: the slow drift of the 1,111 ps grade (36 steps are exactly 9 core
periods), edges finer than a step, a first stage that stays metastable into the next edge, gate
and clock delays and the SRAM clock offset, and shift mode (``scan_en`` is 0).

Counter wrap
------------

``tb/stlb_events_wrap_tb.sv`` tests the event logic alone. It presets all 13 counters a little
below 2^32, and below bits 8, 16 and 24, through the count register, and counts across with random
increments of every size each counter takes, checking every count against its own sum in every
cycle. It runs under ``make wrap-bench`` and in CI. ``make wrap-bench-variants`` runs it on two
bad copies of the counters, one that saturates and one that stops below the wrap, and passes only
if the bench fails on both::

    wrap bench on saturate counters: fails as it must (210 mismatches)
    wrap bench on stop counters: fails as it must (210 mismatches)

Other draws
-----------

The mutant check ran on the 1.7 RTL and the 1.7 bench with three other seeds, each in an output
folder of its own (``signoff run signoff/stlb.toml --only mutants --seed N --out
build/draw17_seedN``). These runs are not part of sign-off. Seed 1001 would have failed sign-off's
bar of 26 of 30.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - All (bar 26 of 30), 1.7 bench
     - Control (bar 14 of 20), 1.7 bench
     - 1.7.1 bench
   * - 1001
     - 18 of 30, 1 set aside
     - 18 of 20, 1 equivalent
     - 26 of 30 and 19 of 20 (``build/draw171_seed1001``)
   * - 1002
     - 29 of 30
     - 17 of 20
     - 29 of 30 and 18 of 20
   * - 1003
     - 24 of 30, 1 equivalent
     - 16 of 20, 1 equivalent
     - 29 of 30 and 18 of 20

On the 1.7.1 bench at commit 71950f9, run the same way, every survivor that has a test is caught,
and exactly the eleven listed below as unable to change a port survive. The 28 survivors of the
1.7 bench hold 27 different changes (1001 #15 is sign-off's #18). Seventeen can change a
port, and each now has a test whose run fails with the mutant on, shown on a mutant bench built
from that draw's mutated RTL and the new bench.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Seed, #
     - Place and change
     - Why a port changes, and the test (run)
   * - 1001 #6
     - ``stlb_way_check.sv:26``, bank 1 way 2, ASID compare stuck at 1
     - An entry of another ASID with the same tag hits. ``lookup_case_asid_tag``
       (``+test=invalidate``) fills ways 0 to 2 of a bank 1 set under ASID 1 and looks the same VPN up
       under ASID 2, which must walk.
   * - 1001 #9
     - ``stlb_response.sv:129``, bank 1 ``~resolve_hit`` stuck at 1
     - A hit beside a faulted, finished MSHR of the same page answers with the fault flag. The
       head does not check the STLB, so a page can be filled by one MSHR and walked again by
       another that faults. ``lookup_case_hit_beside_fault`` (``+test=miss_merge``).
   * - 1001 #23
     - ``stlb_mshr_file.sv:231``, merge with ``|candidate`` stuck at 0
     - Misses park unassigned instead of merging, so ``EVENT 3`` does not count them.
       ``lookup_case_merge_events`` (``+test=miss_merge``) expects 6 merges per bank.
   * - 1001 #27
     - ``stlb_walk_cache.sv:267``, ``!fill_way_q`` inverted in the replacement bit
     - The wrong walk-cache way is evicted. ``lookup_case_replacement`` (``+test=parity``) counts
       the PTE reads of three level-4 regions in one set.
   * - 1003 #1
     - ``stlb_mshr_file.sv:473``, MSHR 9's ASID bit 10 stuck at 0 on a bank 1 allocation
     - The fill carries the wrong ASID, so the page never hits. ``lookup_case_mshr_asid``
       (``+test=miss_merge``) allocates MSHR 9 under ASID 0x0402.
   * - 1003 #14
     - ``stlb_sram_128x64.sv:29``, level 3 way 1 pointer, write data bit 20 stuck at 1
     - Every table the bench allocated had PPN bit 20 set. ``lookup_case_pointer_bit``
       (``+test=parity``) places a level 2 table at PPN 0x80_0151.
   * - 1003 #21
     - ``stlb_mshr_file.sv:198``, ``rd_asid[0]`` bit 0 stuck at 1 in the head bypass
     - With an even ASID a bank 0 lookup misses the bypass and takes a second MSHR for the page.
       ``lookup_case_head_bypass`` (``+test=miss_merge``) moves the second lookup over 16 offsets
       and expects one walk. It is caught at one offset only.
   * - 1003 #23
     - ``stlb_mshr_file.sv:104``, the encoder of ``fill_mshr_q``
     - MSHR 6's fill names MSHR 4, so MSHR 6 frees before its STLB write and the page walks
       again. ``lookup_case_fill_free`` (``+test=replay_order``) moves a second lookup over 24
       offsets. It is caught at one to three offsets.
   * - 1003 #91
     - ``stlb_walk_cache.sv:391``, case ``2'd1`` of ``fill_perr1`` stuck at 0
     - A level 3 fill ignores the way with a parity error and evicts the good way.
       ``lookup_case_parity_way`` (``+test=parity``).
   * - 1003 #92
     - ``stlb_mshr_file.sv:181``, MSHR 3's ``rd_valid[1]`` stuck at 1
     - MSHR 3 never frees, so ``ctx_idle`` stays low on an idle block.
       ``lookup_case_idle_after_fill`` (``+test=miss_merge``).
   * - 1001 #3
     - ``stlb_invalidate.sv:261``, ``in_home`` of bank 1 way 3 stuck at 0
     - A 4 KB entry in bank 1 way 3 is never cleared by VA. ``control_invalidation_times``
       (``+test=invalidate``) checks ``inv_done`` against the times of *Seaside-STLB ports and
       registers* for one-set, full and splinter scans, and which pages still hit.
   * - 1001 #21
     - ``stlb_invalidate.sv:257``, parity error of bank 1 way 1 stuck at 1
     - Way 1 of bank 1 is cleared in every scanned set, and its writes lengthen the scan.
       ``control_invalidation_times``.
   * - 1001 #98
     - ``stlb_invalidate.sv:94``, ``pipeline_empty`` ignores a pending write
     - The scan ends a cycle early when its last set is written, so ``inv_done`` comes at 9
       cycles instead of 10. ``control_invalidation_times``.
   * - 1002 #94
     - ``stlb_invalidate.sv:100``, ``request_by_asid`` loaded with 1
     - Every invalidation scans by ASID. ``control_invalidation_times``.
   * - 1003 #9
     - ``stlb_invalidate.sv:262``, ``entry.size == PAGE_2M`` inverted in bank 1 way 1
     - A 2 MB piece outside the home set stays, and so does the splinter flag.
       ``control_invalidation_times``.
   * - 1001 #13
     - ``stlb_csr.sv:180``, ``write_inject`` decodes WAIT_LOW instead of EXECUTE
     - The command registers have no reset, so right after a core reset the last INJECT write acts
       again. ``control_registers_after_reset`` (``+test=reset_core``) expects INJECT 0 and CTRL 3.
   * - 1001 #16
     - ``stlb_apb.sv:119``, WAIT_RELEASE replaced by IDLE
     - A back-to-back access ends a ``pclk`` cycle early. ``control_apb_back_to_back``
       (``+test=apb``) checks five reads in a row, data, errors and access-phase cycles at the
       10 ns ``pclk``.

The other eleven cannot change a port. One is proved, two rest on a case analysis, and eight are
argued and not proved.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Seed, #
     - Place and change
     - Why no port changes
   * - 1001 #15
     - the request synchronizer's first-stage reset
     - Proved (``m18_request_sync``, above).
   * - 1001 #2, 1003 #0
     - ``stlb_events.sv:70``, a counter's clock-gate enable held at 1
     - Case analysis: the gate is shut only with reset inactive, CLEAR[1] low and a zero step, and
       then the register would load its own value.
   * - 1001 #5
     - ``stlb_walk_cache.sv:103``, level 2 macros read during every fill check
     - Argued: the extra read data is used only under ``compare_lookup`` or in a level 2 fill
       compare, whose check reads level 2 in both designs.
   * - 1001 #18
     - ``stlb_clock_gate.sv:11``, a walk-cache macro clock gate's test enable inverted
     - Argued: in mission mode the gate always passes the clock, and the macro acts only with its
       chip enable high. In shift the macro is idle.
   * - 1002 #1, 1003 #101
     - walk-cache pointer parity without ``inject``, and the level 2 way 1 tag parity ignored
     - Argued: both words of a way are always written together with the same ``inject``, so a
       valid way's tag and pointer parities are equal and ``way_perr``, which ORs them, is
       unchanged.
   * - 1002 #93
     - ``stlb_bank.sv:175``, bank 1 read-stage clock gate held open
     - Argued: the extra loads happen only with no lookup and no fill check, and every use of those
       registers is masked by a valid or reloaded first.
   * - 1001 #99, 1003 #100
     - ``stlb_walker.sv:442`` and ``449``, ``walker_idle`` raised
     - Argued: ``walker_idle`` is used only ANDed with ``miss_idle``, and an MSHR is busy whenever
       a walk runs, so ``ctx_idle`` never changes. A probe outside the sign-off bench saw no break
       of that rule in 105,513 cycles of the twelve runs.
   * - 1002 #100
     - ``stlb_bank.sv:286``, ``fill_read_q`` without its reset
     - Argued: its next value is 0 from the second reset cycle, and in that cycle the banks are
       held by the clear after reset. The 32-cycle minimum reset hides it.

Two of the new tests catch their mutants in a narrow window (1003 #21 at one offset of 16, 1003
#23 at one to three of 24), so a change of the pipeline's timing could let them pass again.

Coverage
--------

Line and branch coverage are those of 1.7, 99.652% of lines (1,146 of 1,150) and 99.5% of branches
(398 of 400). The four lines and two branches that no run reaches cannot be reached:

* ``stlb_parked_loads.sv:330`` and the line after it write the age bit for two parks in one cycle
  with lane 1 below lane 0, which the slot choice and ``a_parked_room`` exclude (above).
* ``stlb_invalidate.sv:136`` and the line after it are the ``default`` arm of the scan's state
  ``case``, which no reachable state takes. The arm keeps the reference of the equivalence check
  free of x sources (specification, *X sources*).

Checks kept
-----------

The bench lock was lifted for this release, so nothing but this comparison guards the old checks.
Against the 1.7 bench (``git diff --stat 67a2139 -- tb/`` at commit 71950f9)::

    tb/pending                   |   1 -
    tb/stlb_age_cases.sv         | 186 +++++++++++++++++++++
    tb/stlb_events_wrap_tb.sv    | 214 ++++++++++++++++++++++++
    tb/stlb_ref_pkg.sv           |  68 ++++++++
    tb/stlb_tb.sv                | 267 ++++++++++++++++++++++++++++++
    tb/stlb_tb_control_cases.svh | 207 +++++++++++++++++++++++
    tb/stlb_tb_lookup_cases.svh  | 386 +++++++++++++++++++++++++++++++++++++++++++
    7 files changed, 1328 insertions(+), 1 deletion(-)

The one removed line is the ``*`` row of ``tb/pending``, which the release empties. No existing
line of the bench or the reference model changed. Each addition is a new task, a call of one at
the end or start of an existing run task, the two include lines, the model's check across walks
and its call in ``finish_run``. Before the bench was locked again, the added lines were searched
for anything that ends a run without a failure, clears an error count or turns a check off. The
two early ends (``finish_run`` after a wait of 2,000 or 3,000 cycles) follow a failure, and nothing
else of the kind was found. The added lines were not read one by one.

Mutant by mutant, sign-off's table of *Release 1.7.1 sign-off* against that of *Release 1.7
sign-off*: the draw is the same (53 mutants, each change the same text), 46 caught stay caught, the
one that hangs still hangs, 24 moved from survived to caught, and 13 and 18 survive as before. Two
are equivalent and one is set aside in both. Three mutants are now caught first by another run
(26 by ``+test=miss_merge`` instead of ``+test=axi_errors``, 102 and 103 by ``+test=reset_apb``
instead of ``+test=miss_merge``). Sign-off reads 28 of 30 (1 equivalent, 1 set aside) and 20 of
20 in control logic, against 27 of 30 and 20 of 20.

Bench time
----------

The twelve runs end in 2.3 s together on the RTL in sign-off's bench check, against 3.0 s for 1.7
(``rtl_simulation_s`` of each sign-off, on machines loaded differently). The new cases add 5,920
cycles to four runs for the other draws' lookup side, 2,833 to three runs for their control side,
and 1,020 to ``+test=replay_order`` for the age order. The wrap bench runs apart, in under a
second.

Not checked
-----------

* Eight survivors of the other draws are argued and not proved, and two rest on a case analysis
  (above).
* The proofs' limits are listed with them. The sign-off bench and its gate-level runs were the
  only simulations of the final netlist.
* The three draws' reruns on the new bench ran beside the whole sign-off, so their times are not
  comparable with those on the 1.7 bench (826 to 966 s).
