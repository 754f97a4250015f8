Sign-off of the layout, first two passes
========================================

Both passes ran the sign-off command on the routed design with the function group left out
(``--only timing,layout,decks,logic``), because the bench did not pass yet.

First pass
----------

Commit b22e9a8 (RTL f9a2a7c, NUM_MSHR 12). Timing passed in both modes at every corner,
with the clocks, constraints, exceptions, equivalence, RTL match, LVS and routing. Five checks
failed::

    FAIL  structure    fail unread_input: 34 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 51 crossings with no [[crossing]] entry
    FAIL  electrical   fail port_buffers: 119 ports meet logic with no buffer or pad between
    FAIL  drc          fail rule/V6.S.1-2-3: 3891 of 'Min. spacing between V6 : 45nm'
    ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL

The unread inputs are real: a PTE read is one beat, so ``axi_rlast`` carries nothing, PTE bits
11:9 are left to software, and only bits 1:0 of a write reach a register. They are listed with
that reason. The crossings are the APB handshake (three synchronizers and the held command and
response), now listed by scheme. The port buffers were missing because placement never ran
``buffer_ports``. The V6 markers sat in the stacked vias from the M2 rails to the M7 straps,
whose default cut arrays are 34 nm apart; they now take the 78 nm cut pitch of the M6 to M7
vias. The bench failed on ``ctx_idle`` in reset, where it followed an older interface text.

Second pass
-----------

Commit 895410e. The port buffers, the crossing and unread-input entries and the bench update
cleared every failure above, and power ran for the first time (122 mW at the typical corner, an
estimate because the SRAM views are typical only). For this pass the M2 rails had been removed,
to keep the grid to M1, M6 and M7. That raised two new failures::

    FAIL  ir    fail drop/VSS: 3.1549 % (at most 3), 22.1 mV at clkbuf_0_core_clk (55.188, 149.58)
    FAIL  drc   fail rule/V1.S.3: 99 of 'Min. corner-to-corner spacing between two V1
                instances, both without a 5 nm M2 end-cap : 30nm'

With M1 alone, every rail stack lands its V1 on a bare M2 pad, and signal vias beside it break
the corner rule; the clock root buffer sits 2.8 um along a thin M1 rail from its nearest VSS
stack. We went back to the kit's own rail structure (M1 rails doubled on M2), which takes only
the M2 track over each row edge, and kept the cut pitch on the stacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup slack (worst mode and corner)
     - +60 ps
     - +36 ps
   * - hold slack
     - +6.5 ps
     - +4.9 ps
   * - failed checks
     - structure, crossings, electrical, drc, power, ir
     - ir, drc
   * - DRC markers judged
     - 3,891 (V6.S.1-2-3)
     - 99 (V1.S.3)
   * - static drop, worst net
     - not run
     - 3.15% (VSS)

Not run in either pass: bench, coverage, mutants and gate simulation (function group), goals,
faults and record. The DRC deck ran on 100 of the die's 496 windows, as the command samples them.
