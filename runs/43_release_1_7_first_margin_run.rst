Release 1.7 first margin run: our extraction against sign-off by endpoint group
===============================================================================

The rolled-in RTL (commit 67a2139) was first laid out twice from synthesis to GDS in
``build/stlb``, eight threads each:

* **base** used the flow of release 1.5 as it stood, with setup repair to 0 ps and the skew trim
  before the repair on the extracted wires.
* **m30** repaired setup to a margin of 30 ps at placement, after the tree and after routing, and
  ran the skew trim after the repair, keeping every path that a slowed leaf launches at the margin
  and every hold check that it captures at +5.3 ps. This is the flow of commit 26283e2 without its
  later parts (delay cells for hold, clock gates held from the repair, gate feeds), with the margin
  at 30 ps, run from the working tree.

Each took under five minutes. The base layout read +0.7 ps in our extraction, the same level as
1.6. Its trim slowed 368 leaves with no regard to setup, and the extracted worst slack fell from
+21.1 ps before the trim to +0.2 ps after it. With the margin and the setup-aware trim, m30 kept
+42.0 ps.

.. list-table:: Final layouts of the first two 1.7 runs (own scripts, SS unless stated)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - base
     - m30
   * - setup, our extraction (ps)
     - +0.7
     - +42.0
   * - merge and wakeup (ps)
     - +0.7
     - +42.0
   * - skew trim swaps after routing
     - 368
     - 124, none refused
   * - skew over the flops (ps)
     - 23.7
     - 23.3
   * - hold buffers
     - 1,708
     - 1,404
   * - sign-off setup, functional SS (ps)
     - not run
     - +59.6
   * - sign-off hold, FF (ps)
     - not run
     - +9.5

Sign-off's timing alone was run on m30 (``signoff run signoff/stlb.toml --only timing --out
build/so_m30``, 18 minutes, every timing check passed) and compared endpoint by endpoint with our
extraction (``make path-diagnosis`` with ``DIAG_LAYOUT=build/m30 DIAG_SIGNOFF=build/so_m30/timing``,
*Release 1.7 diagnosis*). All 20,454 functional endpoints matched::

    group                 count    mean     min     max   worst 20 of ours: mean min max   ours under 100: n min   ours at the worst
    register data pins    18610     9.3   -18.2    42.6       26.3      9.8     40.8        710     -3.7         42.0
    SRAM inputs            1442     7.7    -5.2    27.3       12.0      5.3     24.7          0        -        101.0
    clock-gate enables      123    11.7    -5.6    25.9       11.8      3.5     22.9         21      3.5         58.4
    output ports            279    23.7     2.2    35.4       29.9     25.2     33.6          0        -        161.4

The difference is sign-off minus ours. On average sign-off reads 8 to 24 ps more than we do, but
not everywhere. The endpoints that a repair margin actually brings to the margin are those near
our worst, so the margin is set from the endpoints within 100 ps of it (710 register pins, 21
gate enables). There the least favourable group is the register data pins, where sign-off reads at
most 3.7 ps below us (``g_bank[1].u_bank.resolve_ppn[8]/D``). SRAM inputs have no endpoint under
100 ps, and their 20 worst read at least 5.3 ps above us. The larger negative differences of the
whole table (-18.2 ps on a scan-in pin, -5.6 ps on a port queue's gate enable) sit on endpoints with
more than 140 ps of slack in our extraction.

.. list-table:: Repair margin from the least favourable group
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off setup wanted
     - +27.6 ps (target)
     - +43.8 ps (aim)
   * - margin in our extraction, less -3.7 ps
     - 31.3 ps
     - 47.5 ps

The flow takes 32 ps. A margin of 48 ps was tried at the tree stage and left 36.1 ps of skew
after the trim (*Release 1.7 tree-stage trials*), so the aim is not forced through the margin. The
later runs show that the setup left after the trim stands well above the margin.

The margin's cost at the tree stage, against the base run (``make tree-judgement``, own cell power
estimate at the static IR estimate's even activity, so a relative figure):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Tree stage
     - base
     - m30
   * - cells at placement
     - 58,183
     - 58,461
   * - added by the tree stage: clock, hold, logic
     - 604, 677, 1,119
     - 609, 506, 1,409
   * - removed, resized in size, in threshold only
     - 1,646, 1,970, 5,245
     - 1,965, 2,093, 4,901
   * - cell power estimate (mW)
     - 30.665
     - 30.755
   * - front end cell area added since placement (um2)
     - +63.2
     - +60.4

Not run on these layouts: the rest of sign-off (power, IR, DRC, LVS and the function checks), and
the own checks beyond the path classes, the clock report and the hold-buffer count. The m30
layout missed the hold-buffer target (1,404 against 1,301), which the next runs take up.
