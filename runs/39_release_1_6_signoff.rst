Release 1.6 sign-off
====================

The ECO configuration (``signoff/stlb_eco.toml``) includes the same locked limits as 1.5 and adds
a frozen table against the 1.5 final database and the ECO's goals (*Release 1.6 trial ECO runs and
the frozen bounds*). Its RTL and bench are the patched copies, and its reference netlist is the
patched RTL synthesized again. The ECO files and make targets cited here stand at the release
commit d8472a7, and release 1.7 rolled the change into the RTL and bench.

Attempts
--------

Attempt 1, commit 53d7883, was stopped by us after the parasitics check failed at SS, TT and FF::

    FAIL  parasitics   0 of 3 items passed, 352 s
      fail SS: 95 of 55190 loaded nets have no or partial parasitics (unrouted or open?): _2837_,
      clknet_leaf_30_clock_trunk, clknet_leaf_80_clock_trunk, ...

The router's wiring was whole (``check_wiring`` reported the same three loops as on 1.5 and no
open). The 95 nets are those at the 40 new registers and gate. The database keeps a bit select in
an instance name escaped (``u_events.g_counter\[11\].count\[0\]``), and the ECO stage had named
the new ones plainly (``u_events.g_counter[12].count[0]``), so the extracted SPEF named pins that
the netlist read back did not have. The ECO stage now names them the database's way (commit
15e12c0), with the same figures from the ECO stage, and every check ran again in attempt 2.

Attempt 2, commit 15e12c0, ran with ``--record`` on eight threads with the own checks beside it,
took 34.4 minutes and ended::

    PASS  frozen       6 of 6 items passed, 298 s
            note: placement: frozen.except allows 279 changes
            note: clock_tree: frozen.except allows 96 changes
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 326 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  clocks       16 of 16 items passed, 1847 s
    PASS  ir           2 of 2 items passed, 1781 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=91.016 period_ns=1 setup_slack_ns=0.015941 hold_slack_ns=0.009375 ...
    SIGNOFF PASS stlb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items behind them:

* frozen: placement, pins, pin order, outline and clock tree with 0 changes beyond the except list;
  every listed name matched a change. Goals: 0 cells moved (at most 0), 279 removed (279), 711
  added (780), 56 resized (62), 1,923 nets rerouted (2,115).
* equiv against the patched synthesis: 291 of 291 outputs, 9,354 of 9,354 registers' next states,
  9,334 clocks and resets and 2,000 macro inputs proved equal. rtl against the patched RTL: 7 of 7.
* slack: setup +15.9 ps at SS (``flush_lqid[6]`` into the parked-load buffer's flush count), hold
  +9.4 ps at FF (``axi_araddr[46]`` into the scan input of ``axi_araddr[7]``), the same figure in
  the shift mode, and shift setup +770.9 ps.
* clocks: 9,394 clock pins, port skew 8.8 ps at SS on core_clk, clock slew 32.3 ps at TT at a new
  counter flop.
* ir: ``drop/VDD 0.80529 %, 5.64 mV at clkbuf_leaf_4_clock_trunk`` and ``drop/VSS 0.66 %, 4.62 mV
  at sram_tap_trunk``, the same places as 1.5.
* bench 16 of 16 and gatesim 24 of 24 with the patched bench; coverage 99.65% of lines and 99.50%
  of branches; mutants 27 of 30 (20 of 20 in control). The three survivors are in logic that 1.5
  has too: the walk cache's fill gate clock pin, the reset constant of the request synchronizer's
  first stage, and one term of the parked-load buffer's age order.

The patched bench on the 1.5 RTL
--------------------------------

The patched bench was run once on the unpatched 1.5 RTL in the four-state simulator. Nine of the
twelve runs fail, each on a read of 0x050 that 1.5 answers with ``pslverr`` or on the count
itself::

    workload:  collide phase: 0 lost bank slots, at least 1000 expected
    apb:       event counter 12 after reset: read of 050 ended with pslverr
    apb:       CLEAR[1] in mid-count: read of EVENT 12 ended with pslverr
    reset_apb: first read after presetn in mid-count: read of EVENT 12 ended with pslverr

``flush``, ``parity`` and ``random`` pass, since they do not read ``EVENT 12``, and
``reset_both`` passes because its one read comes straight after the reset, where a refusal with
``pslverr`` is allowed. Faults planted in the new RTL (a free bank that ignores its hold, a
candidate that a replay blocked, counting only when bank 1 is free, counting twice, counting every
head passed over, the counter a cycle early or late) were each caught by at least one run; the
spread phase read 1,102 instead of 2 when every passed-over head counted. Sign-off's mutant draw
put no mutant in the new lines.

Existing bench lines that the patch changes
-------------------------------------------

``eco/tb.patch`` adds the reference model of the counter (``lost_slot_model``, which follows the
port queues' heads, the grants, the replays and the round robin from the ports alone) and the
directed cases, and changes eight existing lines of the 1.5 bench. Each held 0x050 as unmapped or
counted twelve counters, and now counts ``EVENT_COUNTERS`` (13):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Change and reason
   * - ``workload``
     - the reads of every counter under the power mix take ``EVENT 12`` too
   * - counter check (two lines)
     - the array of counter values and the loop that reads them hold 13 counters
   * - ``apb`` (three lines)
     - ``EVENT 12`` must read 0 after reset and after CLEAR[1] like the others; the unmapped list
       drops 0x050 and gains 0x054, 0x058 and 0x05C, which must still end with ``pslverr``
   * - ``reset_core``
     - a core reset must clear ``EVENT 12`` too
   * - ``random``
     - the random counter reads may pick ``EVENT 12``, which also moves the random draws that
       follow, so the run takes another path than 1.5's with the same seed

Against 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - 1.6 ECO
     - 1.5
     - Limit
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
     -
   * - setup at SS / hold at FF (sign-off)
     - +15.9 / +9.4 ps
     - +27.6 / +8.8 ps
     - >= 0 / >= +5.3 ps
   * - power at TT on the workload, clock power
     - 91.02 mW, 3.38 mW
     - 91.54 mW, 3.37 mW
     - <= 91.7 mW
   * - static drop VDD / VSS
     - 5.64 / 4.62 mV
     - 5.65 / 4.62 mV
     - <= 5.65 / 4.62 mV
   * - insertion / skew at SS (own clock script)
     - 250.8 / 22.0 ps
     - 249.8 / 22.7 ps
     - <= 262.0 / 25 ps
   * - worst SRAM offset error at SS
     - 1.6 ps
     - 5.5 ps
     - <= 15 ps
   * - standard-cell area (sign-off), routed wire
     - 8,225.8 um2, 649,732 um
     - 8,178 um2, 646,195 um
     -
   * - synthesized cells
     - 43,480
     - 43,314
     -

The setup slack fell by 11.7 ps, from a worst path that ends in the parked-load buffer (merge and
wakeup class, *Release 1.6 ECO layout*). The power fell by 0.5 mW although 711 cells were added.
We did not split that change. Our reading is that the skew trim's slower thresholds on 45 leaf
buffers account for much of it, but that was not measured.

What was not run
----------------

A probe that compared the reference model with the RTL's lost-slot bit cycle by cycle was used
while the bench cases were written and is not part of the bench.
A mutant that drops the reset of the lost-slot register would survive, since the bench's resets
last 32 cycles and clear the bit in the first. The 32-bit wrap of the counter is not reached in
simulation.
