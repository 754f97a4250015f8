Metal-only ECO for release 1.1
==============================

Release 1.1 sets PERR_LOG.OVERFLOW when both STLB banks report a parity error in one cycle into
an empty log (*Revision 1.1* in the specification). The 1.0 layout of commit 584a715 is taken as
taped out, so the change was made on its final database with spare cells and new wires only. The
ECO stage, its sign-off configuration and the own checks on its layout were run at commits
12817e3 to b3eb1df, with eight threads.

.. image:: images/eco.png
   :alt: the spare island south of the CSR flops, with the two used spares and the seven rerouted nets highlighted

The picture is a 26 x 22 um window of the ECO layout (``make eco-images``): the island
``spare_south_band_19`` in yellow, the seven rerouted nets in green, signal wires and fill hidden.

Bench
-----

The bench patch adds the log rule to the reference model and seven directed cases at the end of
``+test=parity``. On the 1.0 RTL with the patched bench, that run fails in the four-state
simulator (and in Verilator, run by hand) on exactly the two cases that 1.1 changes::

    ERROR cycle 6151: both banks into an empty log, bank 1 0 cycles after bank 0: register 008 reads 80000074, expected c0000074 under mask c13000ff
    ERROR cycle 17661: both banks in the cycle of CLEAR[0], offset 0: PERR_LOG reads 800000e1, expected c00000e1 in the clear cycle or 00000000 before it
    ERROR cycle 17661: both banks in the cycle of CLEAR[0]: no offset put the errors in the cycle of the clear
    BENCH FAIL

On the patched RTL all twelve runs pass in both simulators, and the new cases alone
(``+test=parity_overflow``) pass with seeds 1 to 12. A first version listed the new cases as a
thirteenth run, which sign-off's design check refused (``bench/runs: 13 runs (at most 12)``), so
they were folded into ``+test=parity``.

ECO stage
---------

``make eco-layout`` reads the 1.0 final database, finds the cells by query and connects the
nearest free NOR2 and AO22 spares (*PERR_LOG.OVERFLOW for two banks, built from spare cells*
draws the gates)::

    spare_south_band_19_nor2_1       NOR2x1_ASAP7_75t_L     at 61.128 84.915
      A   _2867_                      QN of g_bank[0].u_bank.perr_valid
      B   _2868_                      QN of g_bank[1].u_bank.perr_valid
      Y   eco_perr_both
    spare_south_band_19_ao22_0       AO22x1_ASAP7_75t_L     at 62.397 84.915
      A1  eco_perr_both
      A2  net5437                     core reset tree, polarity of core_rst_q_n
      B1  u_csr._0383_                1.0 next state of the overflow flop
      B2  u_csr._0383_
      Y   eco_perr_overflow_d         to u_csr.perr_overflow D

The three flops lie within 14 um of the island, so no repeater was needed. The stage opened the
wires of the seven nets whose pins changed, routed them incrementally (0 router violations, 0
markers in the router's DRC check, about one second of detailed routing) and wrote the final
views. A comparison of the two DEFs by section found the seven nets changed and every component,
special net and other net identical.

The first run read the SDC before it set the flag that the port budgets read after the clock
tree, so its whole-design summary showed -106 ps setup and -213 ps hold on the ports, though the
layout was the same. The stage now sets the flag first, and its summary equals that of 1.0
(+16.32 ps setup, +6.67 ps hold, the flow's own extraction).

Timing of the change's paths, before on the 1.0 database and after, from the stage's own
extraction with both corners loaded (``build/eco/reports/eco_paths.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - into ``u_csr.perr_overflow``, before
     - 403.3
     - 110.0
     - 742.3
     - 51.1
   * - into ``u_csr.perr_overflow``, after
     - 335.9
     - 113.2
     - 709.0
     - 52.4
   * - from ``g_bank[0].u_bank.perr_valid``, before / after
     - 584.3 / 569.4
     - 71.0 / 83.5
     - 836.5 / 828.7
     - 27.7 / 34.1
   * - from ``g_bank[1].u_bank.perr_valid``, before / after
     - 587.3 / 569.7
     - 49.6 / 58.9
     - 837.5 / 828.3
     - 20.6 / 25.6

Equivalence
-----------

``make eco-equivalence`` proved the ECO netlist equal to the patched RTL with x kept free (exit
0). The same job on the 1.0 final netlist did not pass. It ended without an answer (exit 2, with
7,428 points that differ), which counts as a failure and not as a proof of the difference. The
tool's own lines are in ``tools/log_excerpts.rst``. Sign-off's equiv check compares the ECO netlist with the
patched RTL synthesized again (43,580 cells, against 43,356 for 1.0), and its rtl check with the
patched RTL.

Sign-off
--------

``signoff run signoff/stlb_eco.toml --record`` judged the ECO layout against the same locked
limits, with the frozen table on the 1.0 final DEF.

Attempt 1 (commit b3eb1df, 52 minutes) failed the function checks only. With the new cases at
the end of ``+test=parity``, sign-off's Verilator run of that test counted one parity error more
than the model::

    FAIL  bench        15 of 16 items passed, 2329 s
            fail run/test=parity: BENCH FAIL, after: ERROR cycle 8219: one bank and the walk cache, lead 2: parity event counter 15, expected 14
    SIGNOFF FAIL stlb_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The 1.0 cases end with random injections under traffic, which leave poisoned walk-cache entries
behind, and a later lookup of the new cases hit one (the log read ``c1200016``, a level 2
walk-cache error). The four-state run had passed by chance of timing. The new cases now run
first in ``+test=parity`` (commit f0d8783), and that run passes in Verilator with seeds 1 to 8
and in the four-state simulator, and still fails on the 1.0 RTL as above.

Attempt 2 (commit f0d8783, 57 minutes, ``--record``) passed every check and wrote the stlb_eco
rows of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  slack        36 of 36 items passed, 403 s
    PASS  bench        16 of 16 items passed, 2319 s
    PASS  rtl          7 of 7 items passed, 2643 s
    PASS  ir           2 of 2 items passed, 2824 s
    PASS  coverage     3 of 3 items passed, 2892 s
    PASS  gatesim      24 of 24 items passed, 3126 s
    PASS  drc          3 of 3 items passed, 3313 s
    PASS  mutants      2 of 2 items passed, 3418 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS stlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same two mutants as in 1.0 survive (13, an inverted clock of the walk-cache fill registers,
and 18, the reset value of the request synchronizer's first stage).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (attempt 2 of *Closure on the product grid*)
     - 1.1 ECO
     - Goal and reason
   * - cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
     - 0 each: a metal-only change uses the spares in place
   * - nets rerouted
     - not applicable
     - 7
     - at most 7: the nets whose pins change
   * - setup slack, worst mode and corner
     - +35.9 ps
     - +35.9 ps
     - >= 0
   * - hold slack
     - +6.3 ps
     - +6.3 ps
     - >= 0
   * - static drop, worst net
     - 0.91% (6.35 mV)
     - 0.91% (6.35 mV)
     - at most 3%
   * - power at TT on the workload (estimate)
     - 122.4 mW
     - 122.4 mW
     - none given
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0
   * - synthesized cells (equivalence reference)
     - 43,356
     - 43,580 (patched RTL)
     - none
   * - lines, branches, mutants caught
     - 99.65%, 99.49%, 28 of 30
     - 99.65%, 99.49%, 28 of 30
     - as in 1.0

Own checks on the ECO layout
----------------------------

``make eco-checks`` passed all five checks on ``build/eco``:

* no shape on M8, M9, V7 or V8 in the GDS;
* the clock script at SS, TT and FF, all 68 figures equal to those of the 1.0 final database
  (344.6 ps insertion and 78.7 ps skew at SS);
* the scan shift simulation through all eight chains of the ECO netlist (``8 passed, 0 failed``);
* the four-state X check after reset on the patched RTL;
* the floorplan and spare-cell check, which now counts used spares::

    PASS used spares with no input on a tie net and every output loaded: wrong pins 0
    spares used: 2, islands touched: 1, spares left: 478 of 480 (front end 24, banks 132, south band 322)
      spare_south_band_19    2 used: ao22_0 nor2_1

On the 1.0 final database the floorplan check first failed its utilization item (89.6%), because
it counted fillers and decaps. They are now left out (55.3%), and the placed database, which has
none, gives the same report as before. The new spare items were seen to fail on a test database
with an AO22 input put back on the tie net, and the clock comparison on a report with one skew
figure changed from 78.7 to 78.8.

Not checked
-----------

* The new cases were not run on a gate-level netlist; sign-off's gatesim runs the twelve bench
  runs on the ECO netlist.
* From the ports, an error in the cycle of CLEAR[0] and one a cycle later leave the same log, so
  the bench finds the clear cycle from the documented rule. The walk-cache cases and one bank in
  the clear cycle give the same result in 1.0 and 1.1 and guard against regressions only.
* The scan chain check reads synchronizer names from the 1.0 RTL, which the patch leaves alone.
