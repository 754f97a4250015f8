Release 1.8 sign-off
====================

Release 1.8 is judged on the layout of *Release 1.8 layout*, built by ``make final`` at commit
fcb429a in ``build/stlb`` with eight threads in 3.0 minutes, whose final DEF and netlist have the
same md5 as those of trial t3, on which the own checks ran.

.. image:: images/layout_1_8.png
   :width: 450

The whole sign-off ran with ``--record`` at fcb429a (documents uncommitted), beside short reads of
the layouts in its first ten minutes (pictures, path classes, the views of the 1.7 rebuild), took
35.9 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 1051 s
    PASS  coverage     3 of 3 items passed, 1331 s
    PASS  rtl          7 of 7 items passed, 1356 s
    PASS  bench        16 of 16 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1545 s
    PASS  power        4 of 4 items passed, 1634 s
    PASS  ir           2 of 2 items passed, 1661 s
    PASS  gatesim      24 of 24 items passed, 2146 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=90.824 period_ns=1 setup_slack_ns=0.055347 hold_slack_ns=0.006756 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the 17 recorded figures to ``runs/signoff.csv`` (setup, hold, power, cell
area, synthesized cells and wire length changed; the bench figures, die and endpoints did not).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.8
     - Release 1.7 (and 1.7.1)
   * - setup, worst over modes and corners
     - +55.3 ps at SS, an event counter's carry chain (``u_events.step_q[30]`` into
       ``g_counter[5].count[31]``)
     - +45.3 ps at SS (``axi_rid[2]`` into ``r_id[2]``)
   * - hold, worst
     - +6.8 ps at FF, a scan input (``u_response.g_port[0].ppn_q[13]`` into
       ``g_entry[14].lqid[1]/SI``)
     - +9.6 ps at FF
   * - output setup at SS, worst
     - +149.7 ps (``axi_araddr[18]``)
     - not in the 1.7 record
   * - power at TT on the workload, clock, macros, leakage
     - 90.82 mW, 3.34, 81.61, 2.66 mW
     - 90.7 mW, 3.21, 81.62, 2.66 mW
   * - static drop VDD / VSS
     - 4.19 mV (0.60%) at ``clkbuf_leaf_95_clock_trunk`` / 6.42 mV (0.92%) at
       ``clkbuf_1_1__f_clock_trunk``
     - 7.02 mV (1.00%) / 4.72 mV (0.67%)
   * - port skew at SS on core_clk, clock slew at TT
     - 14.2 ps, 37.7 ps
     - 11.1 ps, 34.6 ps
   * - bench runs, gate-level runs, RTL run time of the twelve runs
     - 12 of 12, 24 of 24, 2.2 s
     - 12 of 12, 24 of 24, 2.6 s (1.7.1)
   * - coverage, lines and branches
     - 99.652%, 99.5% (the same four lines and two branches unreached)
     - 99.652%, 99.5%
   * - mutants, all and control
     - 28 of 30 (1 equivalent, 1 set aside), 20 of 20; survivors 13 and 18, as in 1.7.1
     - 28 of 30, 20 of 20
   * - rtl against the netlist, scan held off
     - pass; 58 of 30,313 compare points rest on 20,000 random cycles (walk cache write data)
     - pass; 48 points
   * - DRC
     - 0 markers judged in 82 of 406 windows
     - 0 in sampled windows
   * - synthesized cells, cell area, wire length
     - 43,481, 8,202.4 um2, 635,650 um
     - 43,480, 8,160.3 um2, 640,227 um

The two surviving mutants are those of 1.7.1: the fill gate's clock inverted and the request
synchronizer's first stage reset to 0, both proved unable to change a port under the clock and
reset rules (*Release 1.7.1 mutant analysis*, ``make proofs``, which passes on this RTL among the
own checks). The new flush case runs inside ``+test=flush`` and passes on the RTL and on both
netlists from every start state that gatesim uses.

The worst drop on VDD fell from 7.02 mV, at a leaf 7.5 um from the root in 1.7, to 4.19 mV at a
leaf 40 um from it, and the drop on VSS rose from 4.72 to 6.42 mV at the builder's buffer ``clkbuf_1_1__f_clock_trunk`` at (50.4, 156.6) um;
the cause of either change was not analysed. The block's worst drop is
0.92% of the supply, so the chip may take 2.08% of the 3% budget, against 2.00% with 1.7.
