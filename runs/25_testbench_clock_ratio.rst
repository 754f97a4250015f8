Testbench at any clock ratio
============================

The testbench changes of release 1.3.1 (commit db15c39) and the runs that show them, on the RTL
and layout of release 1.3. The simulator runs below are ``make sim`` with one seed a run; the
sign-off runs are ``signoff run signoff/stlb.toml --only ...`` with four jobs.

Cause
-----

The 1.3 sign-off failed ``test=parity`` on the bench, coverage, mutant and netlist checks
(*Release 1.3 sign-off*)::

    ERROR cycle 23840: one bank in the cycle of CLEAR[0]: no offset put the errors in the cycle of
    the clear

The CLEAR[0] search planned its lookups at the setup edge of the write plus 9 core cycles, the
ratio at 1,111 ps, and took its next target from the offset it measured. At 1,000 ps the access
edge is always 10 cycles after the setup edge, so every try landed one cycle below its target and
the search stood still. The old bench fails the same way at 1,250 and 1,300 ps, and at 950 ps it
plans lookups in the past.

Reading the bench for the fix brought out three more faults. The pclk phase that each seed draws
was set after the pclk process had started, so pclk rose at 5 ns in every run (a probe with
phases 2.42, 8.11 and 9.45 ns saw the first rise at 5,000 ps each time). The search could not
tell errors kept in the cycle of the clear from errors kept from the cycle after it: an RTL copy
that clears them in that cycle passes the 1.3 bench at 1,111 ps ("lookups at offset 1" twice and
BENCH PASS). And the setup and access edges depended on the order in which two processes ran when
a core_clk and a pclk edge coincided.

Change
------

Both clocks start once the start-up code has read ``+period_ns`` (which now has no default) and
drawn the phase, and the log's first line gives both periods and the phase. The bench measures
each clock from its edges. The CLEAR[0] search predicts the access edge from the measured pclk
edge, setup edge and periods in whole picoseconds, fails if the transfer's access edge differs
from the prediction, and takes the offset from the edge it measured. A new search first moves a
read of PERR_LOG against one bank's lookup; the first offset whose error the read misses is the
cycle in which an access acts, and the CLEAR[0] search must find its boundary at that offset. The
expected log images, event counts and order checks are those of 1.3. Edges are compared by time,
so a coincident core_clk edge is not counted, as a flop there still samples the old value.

The bench, the X-check bench and the reference model were searched for other constants that
stand for the clock ratio or the core_clk period:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Constant
     - Now
   * - 9 cycles from setup to access edge in the CLEAR[0] search
     - predicted from the measured clocks, checked after the transfer
   * - default core_clk period 1.111 ns (bench), 0.5555 ns half period (X check)
     - a bench run without ``+period_ns`` fails; the X check takes ``+period_ns``
   * - pclk phase drawn in 0 to 9.99 ns and not applied
     - drawn as a share of the pclk period and applied
   * - watchdog of 400,000 core cycles
     - trips once 400,000 core and 40,000 pclk cycles have passed
   * - APB time-out of 300 pclk cycles
     - 300 pclk cycles plus 300 core cycles in pclk cycles
   * - core reset of 400 cycles and 20 cycles before refused transfers
     - 40 pclk cycles as core cycles, then 3 pclk cycles
   * - a reset in each of 12 pclk cycles of a transfer
     - at least 12, and the measured transfer length plus 5
   * - first APB access after a core reset, within the 256-cycle clear
     - also waits until 4 pclk cycles after the reset
   * - X check's end at 1,000 ns
     - ends at core cycle 900 and pclk cycle 100

Held, with a comment where it is not plain: the search's start offset (core cycles from the
access edge), the 256-cycle clear, 32-cycle core and 4-cycle APB resets (each on its own clock),
the STATUS reads inside the clear and the by-ASID scan (within 3 to 4 pclk cycles, inside 256
core cycles up to a ratio of 60), the core-only waits and lookup leads, and the reference model's
400-cycle error window. The model has no period anywhere.

Runs
----

``test=parity``, seed 1, old bench (6ee9825) and new:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - core_clk
     - 1.3 bench
     - new bench: offsets of the read, one bank and both banks (tries), access edge
   * - 1,000 ps (ratio 10)
     - FAIL, no offset (23,930 and 42,470)
     - PASS, 0 (5), 0 (5), 0 (5), 10 cycles
   * - 1,111 ps (8.99)
     - PASS, offset 0
     - PASS, 0 (5), 0 (5), 0 (5), 9 cycles
   * - 950 ps (10.53)
     - FAIL, lookups planned in the past (42 errors)
     - PASS, 0 (5), 0 (5), 0 (5), 10 or 11 cycles
   * - 1,250 ps (8)
     - FAIL, no offset (20,440 and 36,184)
     - PASS, 0 (5), 0 (5), 0 (5), 8 cycles
   * - 1,300 ps (7.69)
     - FAIL, no offset (19,707 and 34,869)
     - PASS, 0 (5), 0 (5), 0 (5), 7 or 8 cycles

Sign-off's simulator fails the old bench at cycles 23,840 and 42,310; ours draws other random
numbers and fails the same way at 23,930 and 42,470. ``test=parity`` also passed on seeds 1 to 40
at each of the five periods, every search in five tries.

A fault planted once in a copy of the RTL (``stlb_csr``: PERR_LOG cleared in the cycle of
CLEAR[0], errors of that cycle lost) fails the new ``test=parity`` at 1,000 ps::

    read of PERR_LOG: misses lookups from offset 0, found in 5 tries, access edge 10 cycles after the setup edge
    ERROR cycle 13282: one bank in the cycle of CLEAR[0]: errors at offset 1 are the first to outlast the clear, but a read acts at offset 0

The whole bench, 12 runs, passed at 1,000 ps on 11 seeds (132 runs), with the pclk phases drawn
as below. Seeds 12, 53 and 338 were picked for phases that put every pclk edge on a core_clk edge.
It also passed on seeds 1 to 3 at 950, 1,111, 1,250 and 1,300 ps (48 runs), and the X check
passes.

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 12
     - 53
     - 338
   * - phase (ns)
     - 2.42
     - 8.11
     - 9.45
     - 2.09
     - 0.51
     - 3.57
     - 0.59
     - 7.70
     - 7.50
     - 2.50
     - 5.50

Sign-off's checks at 1,000 ps (``--only design,bench,coverage,mutants``, 32 minutes beside other
runs; ``--only gatesim``, 25 minutes)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 13 (all): rtl/stlb_clock_gate.sv:11: ... inverted at pin CLK of u_walker.u_walk_cache.u_fill_gate.u_icg
            note: survivor 18 (all): rtl/stlb_sync.sv:19: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_csr.u_request_sync.first_stage
    PASS  gatesim      24 of 24 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 bench at 1,111 ps
     - 1.3.1 bench at 1,000 ps
   * - lines
     - 99.65%
     - 99.65% (1,141 of 1,145)
   * - branches
     - 99.50%
     - 99.50% (396 of 398)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - simulation time of the 12 runs (sign-off's figure)
     - not recorded
     - 3.0 s

Surviving mutants
-----------------

Neither survivor can show at the ports, so no test was added for them.

Mutant 13 inverts the clock pin of the walk-cache fill gate. Let cycle N be the one in which the
fill is taken. The take and every fill input come from core_clk flops (the walker's slot
registers, the no-fill flags, the walk-cache enable and clear, the fill state), so they are steady
from just after edge N to edge N+1. With the true clock the fill registers load at edge N+1. With
the inverted one the gate's latch closes at the falling edge in cycle N, with the take high, and
the registers load the same values there. In the second half of cycle N the fill state is still
idle, so the only reader is the address mux of macros whose chip enables are low. From edge N+1
both hold the same values, and in cycle N+1 the take is low and neither gate pulses. In silicon
the mutant is a half-cycle path, which only timing analysis can show.

Mutant 18 resets the first stage of the core side's request synchronizer to 0 instead of 1. Let
t0 be the falling edge at which ``core_rst_n`` falls. ``core_ready`` is 0 from t0 + 1.5 Tc, is
taken by pclk no later than one pclk period later, reaches the APB side one period after that,
and the transfer ends with ``pslverr`` and drops its request one period later again, by
t0 + 1.5 Tc + 3 Tp. With the 32-cycle minimum reset, the synchronizer first samples the request
at t0 + 33.5 Tc. At 1,000 ps that is 33.5 ns against 31.5 ns, so the request has been low for
2 ns, and a true first stage of 1 only keeps the core side one cycle longer in its wait for a low
request, ending at least ten cycles before the next request can rise. The mutant can show only
when 32 Tc is at most 3 Tp, below 938 ps at a 10 ns pclk. A copy with the mutant passed
``test=reset_core`` and ``test=reset_both`` on seeds 1 to 3 at 1,000 ps, and ``test=reset_core``
on seeds 1 to 6 at 900 ps, where it did not hit the worst phase either.

Not checked
-----------

* The read reference rests on a read and a write acting in the same cycle of the handshake,
  which the RTL does and the interface notes now state.
* The phases with coincident edges were reached through the seed; the bench has no plusarg for
  the phase.
* The pipeline model and the layout are not part of this record (*Release 1.3.1 sign-off*).
