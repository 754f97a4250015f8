Release 1.3 sign-off
====================

The whole sign-off of the release 1.3 layout at 1,000 ps, ``signoff run signoff/stlb.toml
--record``, after ``make checks views views-check views-compare views-report`` on the same
build. The layout was built from synthesis with eight threads at commit 7b9983a.

.. image:: ../doc/images/layout.png
   :alt: routed layout of release 1.3, STLB banks in the north, walk cache in the south band

Attempt 1
---------

Commit 7b9983a, 23.0 minutes. Every layout, timing, logic and goal check passed, and the bench
failed only in ``test=parity``, which ``tb/pending`` listed for the bench, coverage and the mutant
check but not yet for the netlist simulation::

    OPEN  bench        15 of 16 items passed, 802 s
    OPEN  mutants      0 of 1 items passed, 888 s
    OPEN  coverage     1 of 2 items passed, 720 s
    FAIL  gatesim      22 of 24 items passed, 1078 s
            fail synth/test=parity: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            ERROR cycle 23840: one bank in the cycle of CLEAR[0]: no offset put the errors in the
            cycle of the clear
    SIGNOFF FAIL stlb (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants

The netlists fail the test at the same cycle as the RTL, from every start state, for the bench's
reason (*Merge and wakeup at 1,000 ps*). The two netlist runs were added to ``tb/pending``
(commit 6743edd) with that reason, and nothing else changed.

Attempt 2
---------

The same build, 23.3 minutes, with the record written. The verdict is SIGNOFF OPEN: every
check passed or is not applicable except the four that stand on the bench rows in
``tb/pending``::

    PASS  slack        36 of 36 items passed, 240 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    OPEN  bench        15 of 16 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stlb (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=91.722 period_ns=1 setup_slack_ns=0.038676 hold_slack_ns=0.002888 ...

So release 1.3 is not signed off with SIGNOFF PASS. Every open item is the one test of the locked
bench, whose fix lies in the bench (its CLEAR[0] search must step by the measured clock ratio),
and the bench is locked for this release. The limits of the 1.0 GHz grade themselves all pass.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (1,111 ps)
     - Release 1.3 (1,000 ps)
   * - setup slack, worst
     - +35.0 ps, ``scan_en`` to the gate enable of bank 1 way 0
     - +38.7 ps, ``inv_valid`` to the invalidation's ``read_set[7]`` (func, SS)
   * - hold slack, worst
     - +5.0 ps (FF)
     - +2.9 ps (FF), a response register into a parked-load entry's scan input
   * - setup slack in the shift mode
     - +943 ps
     - +820.5 ps (a crossing register path under the 1,000 ps bound)
   * - power at TT on the workload
     - 89.2 mW (goal at most 90)
     - 91.7 mW (goal at most 93)
   * - macros (allowance and Liberty)
     - 80.8 mW (64.0 and 16.8)
     - 82.5 mW (64.0 and 18.5)
   * - clock, sequential, combinational
     - 3.0, 3.3, 2.1 mW
     - 3.2, 3.7, 2.3 mW
   * - leakage at TT
     - 2.67 mW
     - 2.66 mW
   * - static drop, worst net
     - 1.31% (VSS)
     - 1.74% (VSS, 12.2 mV at a lookup port buffer on the west edge); VDD 1.08%
   * - sign-off's clock latency and skew (registers only)
     - 228 and 26 ps
     - 228.9 and 25.2 ps
   * - port skew, clock slew
     - 15 ps, 32 ps
     - 15.6 ps, 32.4 ps
   * - cells
     - 43,329 synthesized
     - 43,314 synthesized, 54,567 in the final netlist with the macros and spares
   * - SLVT share (own script)
     - 1.3%
     - 1.2% (672 cells, all in the clock tree)
   * - DRC markers that sign-off judges
     - 0
     - 0

The 1.2 leakage comes from sign-off's power check on a rebuild of 927b290, since the 1.2 record
does not hold it. Timing repair may use SLVT in 1.3 but needed none.

Own checks and views
--------------------

On the same build: layers, the clock script at three corners (*Release 1.3 clock tree*), the clock
paths, utilization (53.7%), floorplan and scan targets (48 of 48), SLVT share 1.2%, ``scan_en`` in
shift at SS and FF, the scan shift simulation through 8 chains and the X check all passed, and the
equivalence tool proved the final netlist equal to the RTL with ``scan_en`` at 0 (verdict
EQUIVALENT, exit 0).

``scan_en`` in the shift mode, own extraction (``make scan-enable``)::

    scan_en in the shift mode at SS, final, slack in ps
    core_clk setup     3003.4  u_response.g_port[1].lqid_q[5]/SE
    core_clk hold       151.5  ctx_root_ppn_q[18]/SE
    pclk     setup     3398.6  u_apb.prdata[7]/SE
    pclk     hold       940.6  u_apb.request_addr[8]/SE
    slew: worst 281.1 ps over 9983 pins of the tree
    scan_en in the shift mode at FF, final, slack in ps
    core_clk setup     3955.9  u_response.g_port[1].lqid_q[5]/SE
    core_clk hold        49.0  ctx_root_ppn_q[18]/SE
    pclk     setup     4131.2  u_apb.prdata[7]/SE
    pclk     hold       477.9  u_apb.request_addr[8]/SE
    slew: worst 183.9 ps over 9983 pins of the tree

The views of both modes read back (``make views-check``: worst slacks within 0.39 ps, port
slacks within 0.82 ps, in func and shift at SS and FF), each of the four models stays within
0.56 ps of the block at its ports (``make views-compare``), and the shift models carry
``scan_en``'s setup and hold to both clocks. The abstract LEF is byte-identical to the one that a
clone of release 1.0 (5e04162) writes.

The gate enables have 76.0 ps or more from the select stage's registers on the final layout and
74.5 ps or more at placement with the gate clock 106 ps early (``scripts/gate_enables.tcl``).

Hold buffers (``make hold-buffers``): 2,508 after the tree and 3,978 on the final layout (757 in
the banks region, 2,564 in the south band, 657 in the front end; 1,881 on paths into the MSHR file
and parked loads, 762 into the walker, 944 into top-level port registers). A rebuild of release
1.2 from 927b290 gives 3,219 and 4,903 by the same script, and the 1.2 design at 1,000 ps gave
4,709 (*Baseline at 1,000 ps*). Hold does not depend on the period, so the grade did not add
hold buffers. The counts move with each placement and tree.

Not run here: the pipeline model (no stage was added), and any sign-off of the layout at
1,111 ps (*The 1.3 layout at 1,111 ps* gives its timing).
