Release 1.7.1 sign-off
======================

Release 1.7.1 is judged on the 1.7 release layout in ``build/stlb``, the build of *Release 1.7
sign-off*, whose final DEF, GDS and synthesized netlist have the same sha256 as the inputs of that
sign-off. Only the testbench, the proofs and the documents changed. The picture is that layout.

.. image:: images/layout_1_7.png
   :width: 450

The own checks ran first (``make checks views views-check views-compare views-report``, eight
threads, 246 s, every step passed, the new counter wrap bench and the three proofs among them).
Then the whole sign-off ran with ``--record`` at commit ed0d8b5 (documents uncommitted), beside the
reruns of the three other mutant draws for its first 20 minutes, took 46.9 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  bench        16 of 16 items passed, 1479 s
    PASS  coverage     3 of 3 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1838 s
    PASS  gatesim      24 of 24 items passed, 2438 s
    PASS  power        4 of 4 items passed, 2770 s
    PASS  ir           2 of 2 items passed, 2803 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=90.7 period_ns=1 setup_slack_ns=0.045312 hold_slack_ns=0.00959 ...
    SIGNOFF PASS stlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits and passed. The record check wrote the 17 recorded
figures to ``runs/signoff.csv``, and they are those of release 1.7, so the file did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.7.1
     - Release 1.7
   * - bench runs, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - RTL run time of the twelve runs (``rtl_simulation_s``)
     - 2.6 s
     - 3.0 s
   * - coverage, lines and branches
     - 99.652%, 99.5%
     - 99.652%, 99.5%
   * - mutants, all and control
     - 28 of 30 (1 equivalent, 1 set aside), 20 of 20
     - 27 of 30 (1 equivalent, 1 set aside), 20 of 20
   * - survivors
     - 13, 18 (both proved, *Release 1.7.1 mutant analysis*)
     - 13, 18, 24
   * - setup at SS, hold, power, drop on VDD
     - +45.3 ps, +9.6 ps, 90.7 mW, 7.02 mV
     - the same

Mutant 24, the age bit of parked entries 11 and 27, is caught by ``+test=replay_order``. Its run
(``mutants/runs/24.log.cmd``)::

    prlimit ... bench0/test=replay_order.sh +verilator+seed+1 +verilator+rand+reset+1 +test=replay_order +period_ns=1 +signoff_mutant=24

ends with four order errors and ``BENCH FAIL``, two of them from the check across walks::

    ERROR cycle 6795: groups 125 and 124: ID 7c (answered 1399, its walk from 1378) is older than ID 7d (answered 1398)
    ERROR cycle 6795: groups 126 and 127: ID 98 (answered 1554, its walk from 1533) is older than ID 99 (answered 1553)

The mutant table against that of 1.7, mutant by mutant, is in *Release 1.7.1 mutant analysis*:
nothing that 1.7 caught is lost. The layout figures of the own checks (skew, insertion, SRAM
offsets, hold cells, chains, densities, models) are those of *Release 1.7 sign-off*, read again on
the same build. The views written by ``make views`` are byte-identical to those of the 1.7
rebuild, the GDS aside, whose header holds its date.
