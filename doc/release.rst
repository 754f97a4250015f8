=====================
Seaside-STLB releases
=====================

Release 1.8 (commit 430bebc) is the current release: release 1.7.1 with ``EVENT 11`` corrected,
laid out again and signed off at 1.0 GHz (*Release 1.8 sign-off* in the runs). ``make signoff``
at that commit rebuilds its layout byte for byte but the GDS dates and signs it off (*Release 1.8
rebuild and CI*). Release
1.7.1 (commit 3a0a34e) is the layout of release 1.7 signed off with a stronger testbench. ``make signoff`` at that commit
rebuilds the 1.7 final database byte for byte and signs it off (*Release 1.7.1 rebuild and CI*). Release 1.7 (commit 6978a94) is a respin of
release 1.6 on the 1.5 outline
and abstract, with ``EVENT 12`` rolled into the RTL and the testbench and the setup margin given
back, signed off at 1.0 GHz (*Release 1.7 sign-off* in the runs). ``make signoff`` at that commit
rebuilds and signs it off. Release 1.6 (commit d8472a7) is release 1.5 with one more event counter,
``EVENT 12`` (lost bank slots), built as an all-layer ECO on the 1.5 final database and signed off
at 1.0 GHz (*Release 1.6 sign-off*). ``make signoff`` at that commit rebuilds and signs off both
1.5 and 1.6. Release 1.5 (commit aeed08d) is release 1.4 with a clock tree built
again for its outline and the scan chains ordered by clock leaf, signed off at 1.0 GHz
(*Release 1.5 sign-off*). Release 1.4 (commit 0b0fc49) is release 1.3.1 on a
smaller outline, signed off at 1.0 GHz (*Release 1.4 sign-off*). Release 1.3.1 is the signed-off 1.0 GHz grade on the 1.0 outline, which serves the 900 MHz
part too. It is the layout of release 1.3 signed off with a testbench whose parity search follows
the clock ratio. Its release commit is 5dc01a0, and ``make signoff`` in a clone at that commit
rebuilds and signs it off (*Release 1.3.1 rebuild* in the runs). Release 1.3 (commit
6ee9825) is the 1.0 GHz speed grade of the block, on the layout of release 1.2 with the abstract
of release 1.0, and ``make signoff`` in a clone at that commit rebuilds and judges it (*Release
1.3 rebuild*). Release 1.2 (commit 927b290) is a respin of the block
that gates each SRAM's clock and builds the clock tree again, with the function of release 1.1
(*Release 1.2 rebuild*). Release 1.1 (commit f5c60c4) is release 1.0 with one functional change
made in metal only, and ``make signoff`` in a clone at that commit rebuilds both 1.0 and 1.1
(*Release 1.1 rebuild*). Release 1.0 is rebuilt the same way from its own release commit 5e04162
(*Release rebuild*).

Release 1.8
===========

Release 1.8 is release 1.7.1 with one RTL change and a new layout. ``EVENT 11`` counts a load that
a flush drops in the replay register, which 1.7 dropped without counting (review row R50). The
specification and *Seaside-STLB ports and registers* also state the ``inv_done`` time of a full
scan by its mechanism,
the access time of the first APB access after ``presetn``, and five definitions that were silent
(``PERR_LOG.OVERFLOW`` for a second walk-cache error, ``EVENT 3``, ``EVENT 5``, ``EVENT 11`` for a
load answered in the cycle after a flush, and the walk-cache fill's way); the RTL already behaved
so. The bench gains the flush-count case in ``+test=flush``, which fails on the 1.7.1 RTL.

The layout was built again from synthesis on the 1.7 flow with one change at the clock tree
stage: a tap on the SRAM tap trunk is no longer placed halfway to its gate, which kept the trunk's
wire short and the far bank macros within the offset tolerance (*Release 1.8 layout*). The slot,
pins, grid, macros and abstract are those of 1.7. What the chip changes is in *Release 1.8* of the
integration notes. No ECO was made for this release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.8
     - Release 1.7.1 (the 1.7 layout)
   * - verdict
     - SIGNOFF PASS, 28 checks passed (*Release 1.8 sign-off*, commit fcb429a, record written)
     - SIGNOFF PASS, 28 checks passed
   * - setup at SS, hold at FF
     - +55.3 ps, +6.8 ps
     - +45.3 ps, +9.6 ps
   * - power at TT on the workload (estimate), clock
     - 90.8 mW, 3.34 mW
     - 90.7 mW, 3.21 mW
   * - static drop VDD / VSS
     - 4.19 / 6.42 mV
     - 7.02 / 4.72 mV
   * - insertion, skew at SS (own clock script)
     - 237.2 ps, 23.3 ps
     - 243.4 ps, 24.6 ps
   * - SRAM clock offsets at SS
     - within 11.9 ps of 50 ps
     - within 10.3 ps
   * - hold cells
     - 1,073
     - 1,024
   * - bench and gate-level runs, coverage
     - 12 of 12, 24 of 24; 99.65% lines, 99.50% branches
     - the same
   * - mutants of sign-off's draw, all and control
     - 28 of 30, 20 of 20 (survivors 13 and 18, proved)
     - the same

Open in release 1.8:

* AXI out is 46.4 ps below 1.5 in our extraction (+118.7 ps), lower than in 1.7, and its path
  was not taken apart; other registers is 19.6 ps below 1.4. No other class is more than 10 ps
  below 1.5.
* Hold at FF is +6.8 ps at sign-off, above the 5.3 ps margin but below 1.7's +9.6 ps, on a scan
  input.
* The drop on VSS rose to 6.42 mV at a trunk buffer, and the cause was not analysed.
* The tap placement was changed and judged on this one layout; how far the SRAM offsets stay
  within the tolerance on later RTL changes is not known (R33).
* CI takes 21.1 minutes in a fresh clone of 430bebc, over its 20-minute target.
* The three other mutant draws were not run again on the 1.8 RTL and bench.
* The open items of 1.7.1 stand.

Release 1.7.1
=============

Release 1.7.1 is release 1.7 signed off again with a stronger testbench. The RTL, flow,
constraints and layout are those of 1.7, and the final database is rebuilt byte for byte, so the
chip takes nothing new (*Release 1.7.1* of the integration notes). The bench's pending list is
empty, and the new bench is locked again for later work on speed, power or area.

What the bench gained (*Release 1.7.1 mutant analysis*):

* Age-order cases in ``+test=replay_order`` that write every reachable case of the parked-load
  buffer's age matrix with both values, and a check of replay order across walks. They catch the
  survivor of sign-off's draw in the age matrix.
* Cases for the 17 survivors of three other draws that can change a port: the ``inv_done`` times
  of one-set, full and splinter scans, an ASID tag clash, a hit beside a faulted MSHR, merge
  events, walk-cache replacement, the head bypass, the fill's MSHR number, ``ctx_idle`` after a
  fill, the CSR after a core reset and back-to-back APB accesses.
* A unit bench of the event logic that shows every counter wrapping at 2^32, in CI, and fails on
  saturating and stopping counters.
* Proofs at the ports, under the clock and reset rules, that the fill gate's inverted clock, the
  request synchronizer's first-stage reset and a lost reset of the lost-slot register cannot
  change a port (``make proofs``).

The specification gained one section, *Order across walks, counter wrap and back-to-back
accesses*, and *Seaside-STLB ports and registers* gives the access time of an APB access that
follows the previous one at once (6 ``pclk`` cycles), which the 1.7 RTL already had.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7.1
     - Release 1.7
   * - verdict
     - SIGNOFF PASS, 28 checks passed (*Release 1.7.1 sign-off*, record written)
     - SIGNOFF PASS, 28 checks passed
   * - bench runs, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - coverage, lines and branches
     - 99.65%, 99.50%
     - 99.65%, 99.50%
   * - mutants of sign-off's draw, all and control
     - 28 of 30 (1 equivalent, 1 set aside), 20 of 20
     - 27 of 30 (1 equivalent, 1 set aside), 20 of 20
   * - other draws (seeds 1001, 1002, 1003), all
     - 26, 29 and 29 of 30 (19, 18 and 18 of 20 in control logic)
     - 18, 29 and 24 of 30 (18, 17 and 16 of 20)
   * - setup at SS, hold at FF, power
     - +45.3 ps, +9.6 ps, 90.7 mW (the 1.7 layout)
     - the same

Rebuilt in a fresh clone of 3a0a34e: SIGNOFF PASS in 48.2 minutes, the final database, netlist,
DEF and views byte-identical to 1.7's, the GDS but for its dates (*Release 1.7.1 rebuild and CI*).

Open in release 1.7.1:

* Eight survivors of the other draws are argued and not proved unable to change a port (the walk
  cache's level 2 read during fill checks and its macro clock gate's test enable, the pointer and
  tag parity pair, the bank read-stage gate, ``walker_idle`` twice, a lost reset of
  ``fill_read_q``), and two counter clock-gate enables rest on a case analysis.
* Two new tests catch their mutants in a narrow window of offsets (the head bypass and the fill's
  MSHR number).
* The proofs leave out the slow clock drift at 1,111 ps, a first stage that stays metastable into
  the next edge, gate delays and shift mode. Two of them start both copies from one shared
  power-up state.
* CI takes 25.3 minutes, over its 20-minute target. The bench's initial block compiles into one
  C++ function with every task inlined, 241,479 lines against 200,748 in 1.7, and its build takes
  1,218 s of the run.
* The open items of 1.7 stand but the bench gaps, which 1.7.1 closed.

Release 1.7
===========

Release 1.7 is a respin. ``rtl/`` is the 1.5 RTL with the 1.6 RTL patch applied and nothing more,
proved equivalent to the 1.6 final netlist with scan held off, and ``tb/`` is the 1.6 testbench,
locked. The function, register map, outline, pins, grid, macros and abstract are those of 1.6. The
flow repairs setup to a 32 ps margin in our extraction, set by the endpoint group that reads least
favourably against sign-off, and runs a skew trim after the repair that keeps the margin and the
hold target. Hold repair takes the kit's delay cells and drops, on the routed wires, the cells that
the earlier stages' estimates added and the layout no longer needs. The SRAM tap trunk stands 40 um
from the root. What the chip changes is in *Release 1.7* of the integration notes: new netlist, DEF,
GDS, SPEF, models and SDCs, with the same names, budgets, slot and abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7
     - Release 1.6
   * - verdict
     - SIGNOFF PASS, 28 checks passed (*Release 1.7 sign-off*, attempt 2, commit 1080b67, record written)
     - SIGNOFF PASS, 29 checks passed
   * - setup at SS, hold at FF
     - +45.3 ps, +9.6 ps
     - +15.9 ps, +9.4 ps
   * - power at TT on the workload (estimate), clock
     - 90.7 mW, 3.21 mW
     - 91.0 mW, 3.38 mW
   * - static drop VDD / VSS
     - 7.02 / 4.72 mV
     - 5.64 / 4.62 mV
   * - insertion, skew at SS (own clock script)
     - 243.4 ps, 24.6 ps
     - 250.8 ps, 22.0 ps
   * - SRAM clock offsets at SS
     - within 10.3 ps of 50 ps
     - within 1.6 ps
   * - hold cells
     - 1,024
     - 1,301

Rebuilt in a fresh clone of 6978a94: SIGNOFF PASS in 40.1 minutes, byte-identical but for the GDS
header date (*Release 1.7 rebuild*).

Open in release 1.7:

* One path class ends more than 10 ps below 1.5: AXI out, +141.9 ps against +165.1 ps, on a weak
  output buffer that the power recovery left because the path keeps far more than the margin.
  Five classes are more than 10 ps below 1.4, each with its cause in *Release 1.7 sign-off*.
* The static drop rose to 7.02 mV on VDD (1.00%) at a leaf that the tree builder put 7.5 um from
  the root, and to 4.72 mV on VSS, so the chip's share falls from 2.19% to 2.00%. The one structure
  tried against it (a keep-out round the root) was undone by the legalizer.
* On this layout sign-off reads up to 20 ps below our extraction on input-port paths into
  registers, more than the first margin run showed, so the 32 ps margin does not by itself hold
  +27.6 ps on every endpoint; sign-off's worst is +45.3 ps.
* The SRAM offsets at TT and FF are 25.8 and 34.6 ps (held at SS only), above 1.6's 18.5 and 28.0.
* The 1.6 testbench's listed gaps stood: the lost-slot register's reset, the counter's wrap and the
  three surviving mutants. The bench was locked with a pending row for every test. Release 1.7.1
  closed them.
* The items of 1.5 and 1.6 below stand, except those that 1.7 closed: the setup margin and the path
  classes of 1.6, and the spread of the 1.6 flops over chain 2.

Release 1.6
===========

Release 1.6 adds ``EVENT 12`` at 0x050, which counts the cycles in which one bank is free while the
other passes over a lookup (*Event counters* and *Revision 1.6* in the specification, and
*Seaside-STLB ports and registers*). The 1.5 RTL, bench and flow stay as they are. The RTL and
bench changes are patches in ``eco/``, the patch is computed by register cone, and the ECO stage
builds it into the 1.5 final database with every 1.5 cell locked. The patches, the ECO stage, its
make targets and its sign-off configuration stand at the release commit d8472a7, and release 1.7
rolled the change into the RTL and bench. What the chip and software change is in *Release 1.6*
of the integration notes: new netlist, DEF, GDS, SPEF, models and SDCs, and the register map.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.5
   * - verdict
     - SIGNOFF PASS, 29 checks passed (*Release 1.6 sign-off*, attempt 2, commit 15e12c0, record
       written)
     - SIGNOFF PASS, 28 checks passed
   * - cells against 1.5 (frozen)
     - 711 added, 279 removed, 56 resized, 0 moved, 1,923 nets rerouted
     -
   * - setup at SS, hold at FF
     - +15.9 ps, +9.4 ps
     - +27.6 ps, +8.8 ps
   * - power at TT on the workload (estimate)
     - 91.0 mW
     - 91.5 mW
   * - static drop VDD / VSS
     - 5.64 / 4.62 mV
     - 5.65 / 4.62 mV
   * - insertion, skew at SS (own clock script)
     - 250.8 ps, 22.0 ps
     - 249.8 ps, 22.7 ps
   * - SRAM clock offsets at SS
     - within 1.6 ps of 50 ps
     - within 5.5 ps
   * - hold buffers
     - 1,301 (168 new)
     - 1,133

Rebuilt in a fresh clone of d8472a7 with 1.5: both SIGNOFF PASS in 76.1 minutes, byte-identical
but for the GDS header dates (*Release 1.6 rebuild*).

Open in release 1.6:

* Four path classes end more than 10 ps below 1.5 (other registers -36.8 ps on the new counter,
  bank and fill -22.8, SRAM gate enables -13.0, merge and wakeup -11.1), and the select stage's
  start registers lost 13 to 91 ps, each with positive slack. The reasons are in *Release 1.6 ECO
  layout*. A buffer in front of each new branch on the select stage's registers was not tried.
* All 39 new flops joined chain 2, which holds 1,360 flops against 1,308 to 1,329 on the others;
  the balance rule holds, but the flops were not spread.
* The own static IR estimate spreads activity evenly, so it cannot see the lost-slot cone
  switching every cycle; sign-off's drop on VDD is 0.01 mV under 1.5's.
* A mutant that drops the lost-slot register's reset cannot be caught by a bench whose resets
  last 32 cycles, and the counter's wrap is not reached in simulation.
* The items of 1.5 below stand.

Release 1.5
===========

Release 1.5 is release 1.4 with the clock tree built again for its outline and the scan chains
ordered by clock leaf (*Revision 1.5* and *Clock structure of release 1.5* in the specification).
The RTL, the function, the placement, the pins, the grid and the abstract are those of 1.4, and
the abstract LEF is byte-identical to 1.4's. The root buffer is placed by script beside the
``core_clk`` pin, the tree builder builds the rest with the SRAM taps on a net of their own and
its wire estimate on M6, the ECO stage trims the skew by threshold swaps and repairs hold to a
margin of 7 ps, and the chains are stitched again by clock leaf after the tree. What the chip
changes is in *Release 1.5* of the integration notes: new views, clock latency and the IR share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.4
   * - verdict
     - SIGNOFF PASS, 28 checks passed (*Release 1.5 sign-off*, attempt 3, commit 7735f91, record
       written)
     - SIGNOFF PASS, 28 checks passed
   * - setup at SS, hold at FF
     - +27.6 ps, +8.8 ps
     - +43.8 ps, +5.3 ps
   * - power at TT on the workload (estimate)
     - 91.5 mW
     - 91.7 mW
   * - static drop VDD / VSS
     - 0.81% (5.65 mV) / 0.66% (4.62 mV)
     - 0.75% / 1.41% (9.89 mV)
   * - insertion, skew at SS (own clock script)
     - 249.8 ps, 22.7 ps
     - 262.0 ps, 47.6 ps
   * - SRAM clock offsets at SS
     - within 5.5 ps of 50 ps
     - within 7.3 ps
   * - hold buffers
     - 1,133
     - 5,152

Rebuilt in a fresh clone of aeed08d: SIGNOFF PASS in 28.3 minutes, byte-identical but for the GDS
header date (*Release 1.5 rebuild*). CI on 1053b86 took 16.8 minutes on twelve cores.

Open in release 1.5:

* The trunk of equal legs from one central point was built and missed the 300 ps insertion
  limit (333.2 ps), so the release has the builder's trunk and the legs are not equal (R33).
* The static drop on VDD rose to 0.81% (0.75% in 1.4), at a leaf buffer near the new root, so
  the chip's share is 2.19%.
* Seven setup classes are more than 10 ps below their 1.4 figures (merge and wakeup +11.7 ps
  against +33.4 ps). The reasons are in *Release 1.5 sign-off*.
* The builder's result moved from 30.0 to 41.0 ps of skew on one net attribute, and the trim
  leaves 2.3 ps to the 25 ps target.
* The rule that feeds a spanning gate from the group that holds most of its flops is built only
  in the equal-leg structure, not in the release.
* 44 hold buffers at output ports are counted but not traced to their cause.
* The items of 1.4 below stand, except those on skew and hold buffers.

Release 1.4
===========

Release 1.4 is release 1.3.1 on a smaller outline of the same shape: 134.352 x 280.800 um
(37,726 um2, 82.4% of 45,785 um2), with the same RTL, function, clocks, ports, budgets and
targets. The outline is derived in the specification from the macro arrangement and the region
sizes; each bank channel is a floorplan region of its own; the pins follow a pin plan on the
same edges; the M7 straps stand at 2.376 um per net; the tree builder's skew bound is 30 ps; and
the hand-off SDCs come one a mode and corner. What the chip changes is in *Release 1.4* of the
integration notes: slot size, pin coordinates, strap pitch, the IR share and the new views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.3.1
   * - verdict
     - SIGNOFF PASS, 28 checks passed (*Release 1.4 sign-off*, attempt 2, commit 4dcd388, record
       written)
     - SIGNOFF PASS, 28 checks passed
   * - die area, starting utilization
     - 37,726 um2, 63.4%
     - 45,785 um2, 51.9%
   * - setup at SS, hold at FF
     - +43.8 ps, +5.3 ps
     - +38.7 ps, +2.9 ps
   * - power at TT on the workload (estimate)
     - 91.7 mW
     - 91.3 mW
   * - static drop VDD / VSS
     - 0.75% / 1.41%
     - 1.08% / 1.74%
   * - insertion, skew at SS
     - 262.0 ps, 47.6 ps
     - 258.7 ps, 23.6 ps
   * - hold buffers
     - 5,152
     - 3,978

Rebuilt in a fresh clone of 0b0fc49: SIGNOFF PASS in 38.7 minutes, byte-identical (*Release 1.4
rebuild*).

Open in release 1.4:

* CI was not timed on its own for 1.4 when it was released (16.8 minutes at 1.3.1 on twelve
  cores).
* The MSHR file and the parked-load buffer are not held whole in the south band or to one channel
  (R25). The placer spreads them, in 1.4 as in 1.3.1, and the timing that R25 protects is held by
  class (merge and wakeup +33.4 ps on the final layout).
* The aim of 36,600 um2 is not taken, because the MSHR file would overfill either channel.
* The skew over the flops doubled against 1.3.1 (47.6 ps at SS) and the hold buffers rose to
  5,152. The tree builder's root buffer stands in channel 0 (*Release 1.4 clock tree*).
* The own static IR estimate reads about a third of sign-off's drop, so it ranks layouts only.
* The items of 1.3.1 below stand, except the hold slack (+5.3 ps in 1.4) and the static drop
  (1.41% in 1.4, so the chip's share is 1.59%).

Release 1.3.1
=============

Release 1.3.1 signs off the 1.3 layout at 1,000 ps. The 1.3 sign-off stayed open on one test of
the testbench, whose search for the cycle of CLEAR[0] stepped by the clock ratio of 1,111 ps and
could not move at 1,000 ps. The search now takes its step from the measured clocks and ties the
cycle of the clear to the cycle in which a read acts, the pclk phase that each seed draws now
takes effect, and every other wait that spans both clocks follows the measured periods
(*Testbench at any clock ratio* in the runs). The RTL, the netlists, the layout and every hand-off
view are those of 1.3, so the chip keeps the 1.3 views (*Release 1.3.1* in the integration notes).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1
     - Release 1.3
   * - verdict
     - SIGNOFF PASS, 28 checks passed, the rest not applicable (*Release 1.3.1 sign-off*, commit
       fef2209, record written)
     - SIGNOFF OPEN on the 1.3 testbench's ``test=parity``
   * - bench at 1,000 ps
     - 12 runs pass, and on 11 seeds; ``test=parity`` also at 950, 1,111, 1,250 and 1,300 ps
     - 11 of 12 runs pass
   * - coverage and mutants at 1,000 ps
     - 99.65% of lines, 99.50% of branches, 28 of 30 mutants and 20 of 20 in control
     - not taken (99.65%, 99.50%, 28 of 30 and 20 of 20 at 1,111 ps)
   * - netlist simulation
     - 24 of 24 items (12 runs on each netlist from four start states)
     - 22 of 24 items
   * - protocol models on the 1.3 rules
     - both pass (708,214 and 10,086,878 states)
     - not run
   * - setup and hold slack
     - +38.7 ps (SS) and +2.9 ps (FF)
     - the same layout and figures
   * - power at TT on the workload (estimate)
     - 91.3 mW (goal at most 93 mW)
     - 91.7 mW, the same layout with the 1.3 testbench's workload run

Open in release 1.3.1:

* Hold at FF is +2.9 ps, on a scan path from a response register into a parked-load entry. Flat
  timing at the chip can read a block's hold a few ps worse than the block alone, so the chip
  should time this path flat.
* The static drop rose to 1.74% (VSS, at a lookup port buffer on the west edge), so the chip keeps
  1.26% of the 3% budget. It was measured with every M7 strap fed along its length.
* ``scan_en``'s buffer tree reaches 281 ps of slew at SS on our extraction against 320 ps, because
  the layout flow times it only in its electrical repair.
* Three port paths carry logic between the pin and the first register (``inv_valid`` into
  ``inv_ready``, ``axi_arready`` into the AXI skid gate's enable, ``lkN_req_valid`` into the request
  gates), with +41.0, +49.0 and +109.9 ps at SS.
* The SRAM offsets are held at SS only. At TT and FF they are 30.2 to 50.1 ps and 26.9 to 48.3 ps
  early against the designed 50 ps.
* The CLEAR[0] search rests on a read and a write acting in the same cycle of the APB handshake,
  which the RTL does and the interface notes state.
* The pipeline model's deadlock check passes with two load IDs. With three only its safety pass
  was run (13.1 million states), and the model has no wrap of load IDs.
* Timing through the SRAMs rests on their typical-only views with a 10% derate, and power and IR
  drop on the specification's macro powers, so those figures are estimates.
* Sign-off's DRC deck samples 100 of the die's 496 windows, and its RTL check rests some compare
  points on random cycles (the equivalence tool proves the final netlist with x kept free).
* In clones outside the project folder the lock check is not applicable, because no locked
  limits are found there.

The other open items and limitations are those of 1.3 below, except the testbench. The two surviving
mutants cannot show at the ports, and the reasons are given cycle by cycle in *Testbench at any
clock ratio*. One of them rests on 32 core_clk cycles outlasting three pclk periods, which leaves
2 ns at 1,000 ps and none below 938 ps, so a faster grade needs a longer minimum core reset.

Release 1.3
===========

Release 1.3 closes the block at 1,000 ps (*Revision 1.3* in the specification). The port budgets
stay in absolute time, so each port path lost 111 ps inside the block, as did every register
path. The functional mode holds ``scan_en`` at 0 and the shift mode times it against both clocks.
Two selects of the parked-load buffer were shortened inside their cycle, with no stage added, so
the hit still takes 4 cycles. Outline, pins, macro places and orientations, power grid and the
480 spare cells are those of 1.0, and the abstract LEF is byte-identical to that of 1.0. The chip
takes the new netlist, SPEF, GDS and four timing models, two a mode (*Release 1.3* in the
integration notes). The hand-off set is that of 1.0 below, with ``stlb_func_ss.lib``,
``stlb_func_ff.lib``, ``stlb_shift_ss.lib`` and ``stlb_shift_ff.lib`` in place of the two
functional models.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 at 1,000 ps
     - Release 1.2 at 1,111 ps
   * - verdict
     - SIGNOFF OPEN: 24 checks passed, the bench, coverage, mutant and netlist-simulation checks
       open on the locked bench's ``test=parity`` (attempt 2 of *Release 1.3 sign-off*, commit
       7b9983a, record written)
     - SIGNOFF PASS, 28 checks passed
   * - setup and hold slack
     - +38.7 ps (func, SS) and +2.9 ps (FF)
     - +35.0 ps and +5.0 ps
   * - power at TT on the workload (estimate)
     - 91.7 mW (goal at most 93 mW)
     - 89.2 mW
   * - core_clk insertion and skew at SS (own clock script)
     - 258.7 ps and 23.6 ps
     - 260.5 ps and 26.0 ps
   * - SRAM clock offsets at SS (designed 50 ps early)
     - 37.8 to 54.4 ps early
     - 43.7 to 52.8 ps early
   * - static drop, worst net
     - 1.74%
     - 1.31% (VSS)
   * - SLVT share and leakage at TT
     - 1.2%, 2.66 mW
     - 1.3%, 2.67 mW
   * - cells
     - 43,314 synthesized
     - 43,329 synthesized
   * - bench quality
     - at 1,111 ps on the 1.3 RTL: 16 runs, 99.65% of lines, 99.50% of branches, 28 of 30 mutants
     - 12 runs, 99.65% of lines, 99.49% of branches, 28 of 30 mutants

The locked 1.2 bench cannot pass ``test=parity`` at 1,000 ps. Its search for the cycle of
CLEAR[0] steps the lookups by the clock ratio of 1,111 ps, 9 core_clk cycles to a pclk cycle; at
1,000 ps the ratio is 10, the clocks stop drifting, and the search never moves. The 1.2 RTL fails
the same way. The rows stand in ``tb/pending``. The other bench runs pass on the RTL (15 of 16 items) and on
both netlists (11 of 12 tests each, from three random starts and from all ones). So release 1.3 is not signed off with SIGNOFF PASS, and the bench needs its step taken
from the measured ratio before it can be. The 900 MHz part on this layout has 111 ps more setup
slack and the same hold (*The 1.3 layout at 1,111 ps*).

Release 1.2
===========

Release 1.2 takes back power and gives the clock tree margin (*Revision 1.2* in the
specification). Each SRAM macro is clocked through a gate whose enable is its chip enable, so a
macro's clock pin toggles only when it is accessed, and the 1.0 macros drew 48.4 mW on clock edges
that did nothing. The clock tree is built from SLVT cells, with the SRAM gates tapped early and
trimmed to the designed offset. The 1.1 change (PERR_LOG.OVERFLOW for two banks) is part of the
RTL, and the testbench is the 1.1 bench. Outline, pins, macro places and orientations, power grid
and spare islands are those of 1.0, and the abstract LEF is byte-identical to that of 1.0. The
chip takes the new netlist, SPEF, GDS and timing models (*Release 1.2* in the integration notes).
The hand-off set has the same files and make targets as in 1.0 below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.0
   * - verdict
     - SIGNOFF PASS, 28 checks passed, the rest not applicable (attempt 2 of *Release 1.2
       sign-off*, commit e4b22bb, record written)
     - SIGNOFF PASS, 28 checks passed
   * - power at TT on the workload (estimate)
     - 89.2 mW (goal at most 90 mW)
     - 122.4 mW
   * - core_clk insertion and skew at SS (own clock script)
     - 260.5 ps and 26.0 ps, aims 300 and 60 ps
     - 344.6 ps and 78.7 ps
   * - SRAM clock offsets at SS (designed 50 ps early)
     - 43.7 to 52.8 ps early
     - 9.3 to 76.0 ps early
   * - setup and hold slack
     - +35.0 ps (func, SS) and +5.0 ps (FF)
     - +35.9 ps and +6.3 ps
   * - static drop, worst net
     - 1.31% (VSS)
     - 0.91% (VDD)
   * - SLVT share
     - 1.3%
     - 0.0%
   * - cells
     - 43,329 synthesized
     - 43,356 synthesized
   * - bench quality
     - 12 runs, 99.65% of lines, 99.49% of branches, 28 of 30 mutants caught
     - the same, with the 1.0 bench

Limitations and estimates are those of 1.0 below, except the clock margin. The worst setup path
now runs from ``scan_en`` to an SRAM gate's enable (+35.0 ps), because the gate latches the
enable at its early clock. The block's drop leaves the chip 1.69% of the 3% budget.

Release 1.1
===========

Release 1.1 sets PERR_LOG.OVERFLOW when both STLB banks report a parity error in one cycle into
an empty log, where 1.0 left it clear (*Revision 1.1* in the specification, PERR_LOG in
*Seaside-STLB ports and registers*). It was built as a metal-only ECO on the 1.0 final database:
two spare cells of the island ``spare_south_band_19`` are connected and seven nets rerouted, and
no cell is added, removed, moved or resized. The patches, the ECO stage and its sign-off
configuration (``eco/`` and ``signoff/stlb_eco.toml``) stand at the release commit f5c60c4, where
``make eco-src`` applies the patches to a copy in ``build/eco/src``. Main has since rolled the
change into ``rtl/`` and ``tb/`` and no longer builds the 1.0 database, so the ECO files left
main with it.

At the release commit, ``make eco-views`` writes the 1.1 hand-off set into ``build/eco/views``, with the same files as
below. The abstract LEF is byte-identical to that of 1.0. The GDS, netlist and SPEF changed with
the ECO, the Liberty models by at most 0.35 ps, and the SDCs only in the register that stands as
``-reference_pin`` (see *Release 1.1* in the integration notes).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.1
   * - verdict
     - SIGNOFF PASS, 29 checks passed, the rest not applicable (attempt 2 of *Metal-only ECO for
       release 1.1* in the runs, with the record written)
   * - frozen against the 1.0 database
     - base layers, placement, clock tree, pins, pin order and outline kept; 0 cells added,
       removed, moved or resized; 7 nets rerouted (goal at most 7)
   * - equivalence
     - with the patched RTL synthesized again (sign-off) and, with x kept free, with the patched
       RTL itself
   * - setup and hold slack
     - +35.9 ps (func, SS) and +6.3 ps (FF), as in 1.0
   * - slowest ECO path, into the overflow flop
     - +335.9 ps at SS (403.3 ps in 1.0), hold +52.4 ps at FF
   * - static drop, power
     - 0.91% (VDD), 122.4 mW at TT (estimate), as in 1.0
   * - spare cells
     - 2 used (NOR2 and AO22 of ``spare_south_band_19``), 478 of 480 left
   * - bench quality
     - 12 runs, 99.65% of lines, 99.49% of branches, 28 of 30 mutants caught

Open items and limitations are those of 1.0 below, and the bench's limits on the new cases are
listed in *Metal-only ECO for release 1.1* in the runs.

Release 1.0
===========

Release 1.0 is the block as signed off on the product stack: the frozen RTL at ``NUM_MSHR`` = 12,
the 152.496 x 300.240 um outline, the M1, M6 and M7 power grid and 480 spare cells. Its layout
was built from synthesis with the flow of commit 584a715 and passed the whole sign-off
(attempt 2 of *Closure on the product grid* in the runs). The release commit is 5e04162, and
``make signoff`` rebuilds every file below from it.

Hand-off set
------------

Each file lands in ``build/stlb/views`` except the stack set-up, which lands in
``build/platform``. The `Seaside-STLB integration notes <integration.rst>`_ describe their use.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Content
     - Make target
   * - ``final.gds``
     - layout, cells merged, M1 to M7
     - ``make views`` (``make final``)
   * - ``stlb.lef``
     - abstract: outline, pins, M7 supply straps, M1 to M7 blocked
     - ``make views``
   * - ``stlb_ss.lib``, ``stlb_ff.lib``
     - timing models, one session a corner
     - ``make views``
   * - ``stlb_func.sdc``, ``stlb_shift.sdc``
     - stand-alone constraints of each mode
     - ``make views``
   * - ``final.v``, ``final.spef``
     - netlist with the spare cells, parasitics
     - ``make views``
   * - ``asap7_tech_m7.lef``, ``asap7_m7.lyt``, ``asap7_m7.map``
     - the kit's technology trimmed at M7, for the chip's own flow
     - any layout target
   * - read-back reports
     - SDC read-back, model against block, views report
     - ``make views-check``, ``make views-compare``, ``make views-report``

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.0
   * - verdict
     - SIGNOFF PASS, 28 checks passed, the rest not applicable
   * - setup slack, worst mode and corner
     - +35.9 ps (func, SS)
   * - hold slack
     - +6.3 ps (FF)
   * - core_clk insertion and skew at SS (own clock script)
     - 344.6 ps and 78.7 ps, limits 350 and 80 ps
   * - static drop, worst net
     - 0.91% (VDD, 6.35 mV), limit 3%
   * - power at TT on the workload
     - 122.4 mW, an estimate
   * - DRC markers judged, router violations
     - 0, 0
   * - cells
     - 43,356 synthesized, 50,870 placed, 480 spare cells apart
   * - workload
     - 2,000 and 1,000 lookups per 1,000 cycles, 4-cycle hit, every MSHR in use
   * - bench quality
     - 99.65% of lines, 99.49% of branches, 28 of 30 mutants caught

Limitations and estimates
-------------------------

* The SRAM macros have typical views only. Timing through them carries a 10% derate at every
  corner, and the power and static drop use the specification's macro powers, so those figures
  are estimates.
* The clock tree meets its limits at SS by 5.4 ps of insertion and 1.3 ps of skew.
* The static drop assumes that the chip feeds every M7 strap along its length.
* The timing models hold the clock tree as clock tree paths, which need a propagated clock.
* DRC was run on the 100 windows of 496 that sign-off samples.

Open items
----------

* Two mutants survive: the inverted clock of the walk-cache fill registers, and the reset value
  of the request synchronizer's first stage, which the specified clocks and reset lengths cannot
  reach.
* Deadlock freedom of the pipeline model is checked with two load IDs only.
* 36 of 30,323 RTL compare points of sign-off rest on random cycles.
