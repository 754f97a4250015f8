scan_en in the shift mode
=========================

In the baseline at 1,000 ps, ``scan_en`` was the worst class: 223 failing endpoints and -79.0
ps at SS, and sign-off's worst functional path (-76.1 ps into the gate enable of bank 1 way 0).
The functional constraints gave it the 555 ps input budget of the other scan inputs, and the SRAM
gates latch their enable at a clock pin that runs about 100 ps ahead of the registers.

Constraints
-----------

The mission has no at-speed capture: the tester shifts and captures at 100 MHz. So the
functional mode now holds ``scan_en`` at 0 by case analysis, with that reason above the line, and
the shift mode no longer holds it at 1. There it is a switching input with the 5 ns budget,
referenced to core_clk and, with ``-add_delay``, to pclk, so that its setup and hold are timed
into the core_clk flops and gates (chains 0 to 6, the register and SRAM gates) and into the pclk
flops and gates (chain 7, the APB gates). No false path names it. It takes 0 in one mode and
switches in the other, so no inserted enable keeps one value in every mode.

The crossing bound of 1,000 ps used to run from clock to clock, so in the shift mode it would
also have held ``scan_en``'s 5 ns arrival into the pclk registers to 1 ns, about -4.15 ns, and cut
its hold there (R17). The bound now starts at the registers that launch the crossings, the
APB request, address and data and the core side's acknowledge, ready flag and response, which
are the only core_clk to pclk and pclk to core_clk register paths in the layout (70 and 32
paths). We chose this over declaring the clock pins synchronous in shift, because the
crossings then keep in shift exactly the bound and the absent hold check that they have in the
functional mode, where the clocks are asynchronous. Naming the 80 crossing registers, and not
every register of a domain, keeps the hand-off SDC short.

First layout with the new constraints
-------------------------------------

The constraints were first read on the baseline layout, with sign-off's slack check in both
modes. The functional ``scan_en`` paths were gone, and shift hold failed::

    fail hold/shift/SS: -0.044785 ns, scan_en to u_events.g_counter[0].count[31]/SE; 320 of 29650 endpoints miss
    fail hold/shift/TT: -0.045518 ns, scan_en to u_events.g_counter[0].count[31]/SE; 2795 of 29650 endpoints miss
    fail hold/shift/FF: -0.047856 ns, scan_en to u_csr.response_rdata[27]/SE; 4859 of 29650 endpoints miss

Every failing path was the pclk reference into a core_clk register. At FF the pclk registers
are clocked at about 49 ps and the core_clk registers at up to 165 ps, so a ``scan_en`` change
that may come right after the pclk edge reaches a core_clk scan enable before that register's
own edge has passed. The enable's tree was only about 80 ps deep at FF.

Fix
---

With ``scan_en`` held by case analysis in the functional constraints, the placement's port
buffering leaves it out, and the layout flow never times it. Placement now gives it a port buffer
and three delay cells (HB4xp67, about 35 ps each at FF and 65 ps at SS) ahead of the buffer tree
that repair builds for its 9,900 loads. Setup has 5 ns of budget to spend, so the delay costs
nothing.

Before and after
----------------

``scripts/scan_enable.tcl`` in the shift mode with its own extraction, in ps, on the baseline
layout with the new constraints (before) and on the trial layout with the fixes (after).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Path
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``scan_en`` to core_clk, setup
     - +4,507.0
     - +3,030.1
     - +4,670.6
     - +4,003.5
   * - ``scan_en`` to core_clk, hold
     - -44.0
     - +221.6
     - -46.0
     - +75.1
   * - ``scan_en`` to pclk, setup
     - +4,575.6
     - +3,901.4
     - +4,712.6
     - +4,387.3
   * - ``scan_en`` to pclk, hold
     - +43.2
     - +545.8
     - +20.7
     - +272.5
   * - worst slew on the enable's tree
     - 94.2
     - 290.9 (limit 320)
     - 56.4
     - 186.6

The slew rose because the flow no longer repairs the tree for timing. Sign-off's own
extraction read 266.5 ps at SS on the same pin, the test enable of a parked-load entry's gate,
and its electrical check passed. The script was seen to fail on the baseline layout
(``FAIL worst scan_en slack -46.0 ps`` at FF) before the fix.

Sign-off's slack, electrical, sdc, constrained, exceptions and clocks checks passed on the trial
layout, with +31.9 ps of setup and +6.5 ps of hold over every mode and corner. The setup figure
of the shift mode is in *Release 1.3 sign-off*.
