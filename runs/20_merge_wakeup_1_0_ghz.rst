Merge and wakeup at 1,000 ps
============================

The baseline (*Baseline at 1,000 ps*) failed 91 endpoints of the merge and wakeup class, down to
-38.5 ps at SS on the routed layout. The path classes report showed two selects of the
parked-load buffer with 20 or more cells each, so both were changed in the RTL ahead of any
placement or threshold work.

Replay select
-------------

The replay register took the translation of the picked entry's MSHR in the cycle of the pick:
the done flag of each entry's MSHR, the oldest ready entry from the age matrix, its MSHR number,
and then a 12-way read of that MSHR's PPN, attributes and fault bit, 21 cells from clock to the
register. The replay register now holds only the port, the load ID and the MSHR number, and the
translation is read by the registered MSHR number behind it. The MSHR cannot be freed while its
replay sits in the register or the stage behind it (the replay hold of the free rule), and it is
refilled only after it is freed, so the read gives what the register would have held. The only
reader, the response unit, samples it under ``replay_valid``. Cycle behavior at the ports is
unchanged, and 49 registers fewer are built.

Head select
-----------

The head register took the oldest unassigned entry that the flush of the same cycle did not
drop, so the flush compare of all 32 entries (330 ps after the clock) ran ahead of the age
matrix and the VPN mux. A flush drops its ID and every younger one, and the age matrix orders
the entries by load ID, so when the oldest candidate is dropped, every candidate is. The oldest
is now picked without the flush compare, and the pick is cleared afterwards if it is dropped. The
head register gets the same value in every cycle, because the load-queue window keeps every
parked ID and the flush ID within 127 of each other, which the age matrix already relies on.

No stage was added, so the ordering windows of R1 and R8 stay as they are, and the pipeline
model was not run again. The hit latency stays at 4 cycles.

Checks on the changed RTL
-------------------------

* Sign-off's bench on the RTL at 1,000 ps: 15 of 16 runs pass. ``test=parity`` fails on the
  new and on the 1.2 RTL alike, at the same cycles (23,840 and 42,310), because the locked bench
  steps its CLEAR[0] search by the 1,111 ps clock ratio. It stands in ``tb/pending``.
* The parity test passes on the changed RTL at 1,111 ps in the simulator, and sign-off's bench,
  coverage and mutant checks ran on the changed RTL with the clock of release 1.2 (the table
  below). Equivalence of the final netlist with the RTL is part of the whole sign-off.

Before and after
----------------

Own extraction at SS, final layouts of the baseline (bac25f0) and of the first layout with the
fixes and the ``scan_en`` constraints (trial 2, the commits that follow this record).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Endpoint group
     - Baseline (ps)
     - After (ps)
   * - ``replay_ppn``, ``replay_attr``, ``replay_fault``
     - -24.7, -30.1, -38.5
     - no longer registers
   * - ``replay_port``, ``replay_lqid``, ``replay_mshr_q``
     - +31.1, +16.2, +110.6
     - +23.8, +44.0, +43.0
   * - read of the translation behind ``replay_mshr_q``
     - (in the register above)
     - +188.9 worst from ``replay_mshr_q``
   * - ``head_vpn_q``, ``head_asid_q``, ``head_valid_q``
     - -23.7, -21.0, -4.2
     - +49.9, +59.9, +72.6
   * - ``flush_drops``
     - -9.4
     - +57.8
   * - merge and wakeup class, worst
     - -38.5 (91 failing)
     - +23.8 (none failing)

The class's worst path is now the replay pick into ``replay_port``: the entry's MSHR number, its
done flag, the oldest ready entry and the OR of its port, 19 cells::

    launch clock 245.4; SDFHx1_L 70.9; INVx1_L 32.5; OR2x2_R 57.6; OA33x2_R 58.0; OA331x1_L 35.4;
    AND3x2_L 63.6; OR2x2_L 91.5; INVx2_L 51.7; AO332x1_R 73.4; OR4x1_L 44.4; OR5x1_L 53.9;
    INVx2_L 51.9; INVx1_L 37.6; OA332x1_R 79.5; AND3x1_L 21.3; AND5x1_R 35.9; NAND2x1_R 16.4;
    BUFx4_R 36.3; SDFHx1_L 0.1; arrival 1157.2, required 1181.1, slack +23.8

The event counter path that failed by 3.0 ps in the baseline has +98.7 ps on the new placement,
and the thin port paths have +66.2 ps (``inv_valid``) and +31.6 ps (``axi_arready``) with no
change of their own. SLVT was not needed for repair.
