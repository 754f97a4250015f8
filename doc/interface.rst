==================================
Seaside-STLB ports and registers
==================================

The block has three lookup ports, a flush input, an invalidation port and the translation
context toward the load/store unit on the west edge, an AXI4 read master toward the L2 on the
east edge, and an APB slave with the scan ports on the south edge. Every port is registered
inside the block except the clocks. The function behind the ports is described in the
*Seaside-STLB specification*.

A cycle is a core_clk period, counted from the rising edge that samples a signal. A transfer
happens at the rising edge at which its valid and its ready are both high. Budgets are external
delays against the port's clock, maximum values, with a minimum of 0.

Ports
=====

In the lookup rows, N is 0, 1 or 2, and each port has its own copy of every signal.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 10 14 41

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 900 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - in 555 ps
     - synchronous reset of the core_clk side, active low
   * - ``lkN_req_valid``
     - in
     - 1
     - core_clk
     - in 445 ps
     - lookup request
   * - ``lkN_req_ready``
     - out
     - 1
     - core_clk
     - out 500 ps
     - the port takes a request in this cycle
   * - ``lkN_req_vpn``
     - in
     - 36
     - core_clk
     - in 445 ps
     - VA[47:12]
   * - ``lkN_req_asid``
     - in
     - 16
     - core_clk
     - in 445 ps
     - address space ID
   * - ``lkN_req_lqid``
     - in
     - 8
     - core_clk
     - in 445 ps
     - load-queue ID (7-bit index with a wrap bit)
   * - ``lkN_rsp_valid``
     - out
     - 1
     - core_clk
     - out 500 ps
     - one response, no ready
   * - ``lkN_rsp_lqid``
     - out
     - 8
     - core_clk
     - out 500 ps
     - ID of the answered load
   * - ``lkN_rsp_ppn``
     - out
     - 40
     - core_clk
     - out 500 ps
     - 4 KB physical page number
   * - ``lkN_rsp_attr``
     - out
     - 8
     - core_clk
     - out 500 ps
     - ``{NX, G, D, A, PCD, PWT, US, RW}``
   * - ``lkN_rsp_fault``
     - out
     - 1
     - core_clk
     - out 500 ps
     - the walk faulted, PPN and attributes are 0
   * - ``fl_valid``
     - in
     - 1
     - core_clk
     - in 555 ps
     - flush
   * - ``fl_lqid``
     - in
     - 8
     - core_clk
     - in 555 ps
     - oldest ID to drop
   * - ``inv_valid``
     - in
     - 1
     - core_clk
     - in 555 ps
     - invalidation request
   * - ``inv_ready``
     - out
     - 1
     - core_clk
     - out 500 ps
     - the invalidation port takes a request in this cycle
   * - ``inv_by_asid``
     - in
     - 1
     - core_clk
     - in 555 ps
     - 1 for all entries of the ASID, 0 for one VA and ASID
   * - ``inv_vpn``
     - in
     - 36
     - core_clk
     - in 555 ps
     - VA[47:12], ignored when ``inv_by_asid`` is 1
   * - ``inv_asid``
     - in
     - 16
     - core_clk
     - in 555 ps
     - ASID
   * - ``inv_done``
     - out
     - 1
     - core_clk
     - out 500 ps
     - one-cycle pulse when the invalidation has taken effect
   * - ``ctx_root_ppn``
     - in
     - 40
     - core_clk
     - in 555 ps
     - PPN of the level 4 table of the current context
   * - ``ctx_idle``
     - out
     - 1
     - core_clk
     - out 500 ps
     - no lookup, walk or parked load is inside the block
   * - ``axi_arvalid``
     - out
     - 1
     - core_clk
     - out 610 ps
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - core_clk
     - in 610 ps
     - read address ready
   * - ``axi_arid``
     - out
     - 3
     - core_clk
     - out 610 ps
     - MSHR number mod 8
   * - ``axi_araddr``
     - out
     - 52
     - core_clk
     - out 610 ps
     - byte address of one PTE, 8-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - core_clk
     - out 610 ps
     - always 0
   * - ``axi_arsize``
     - out
     - 3
     - core_clk
     - out 610 ps
     - always 3 (8 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core_clk
     - out 610 ps
     - always 1 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - core_clk
     - out 610 ps
     - always 4'b1111
   * - ``axi_arprot``
     - out
     - 3
     - core_clk
     - out 610 ps
     - always 3'b011
   * - ``axi_rvalid``
     - in
     - 1
     - core_clk
     - in 610 ps
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - core_clk
     - out 610 ps
     - read data ready
   * - ``axi_rid``
     - in
     - 3
     - core_clk
     - in 610 ps
     - read ID
   * - ``axi_rdata``
     - in
     - 64
     - core_clk
     - in 610 ps
     - the PTE
   * - ``axi_rresp``
     - in
     - 2
     - core_clk
     - in 610 ps
     - anything but OKAY faults the walk
   * - ``axi_rlast``
     - in
     - 1
     - core_clk
     - in 610 ps
     - ignored, every read is one beat
   * - ``pclk``
     - in
     - 1
     -
     -
     - 100 MHz APB clock, asynchronous to core_clk
   * - ``presetn``
     - in
     - 1
     - pclk
     - in 5 ns
     - synchronous reset of the APB side, active low
   * - ``psel``
     - in
     - 1
     - pclk
     - in 5 ns
     - APB select
   * - ``penable``
     - in
     - 1
     - pclk
     - in 5 ns
     - APB access phase
   * - ``pwrite``
     - in
     - 1
     - pclk
     - in 5 ns
     - 1 for a write
   * - ``paddr``
     - in
     - 12
     - pclk
     - in 5 ns
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - in 5 ns
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - out 5 ns
     - read data, 0 on an error
   * - ``pready``
     - out
     - 1
     - pclk
     - out 5 ns
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - pclk
     - out 5 ns
     - the access failed and had no effect
   * - ``scan_en``
     - in
     - 1
     - both
     - in 555 ps, shift 5 ns
     - scan shift, held 0 in the functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - in 555 ps, shift 5 ns
     - chain inputs, chain 7 on pclk
   * - ``scan_out``
     - out
     - 8
     - both
     - out 500 ps, shift 5 ns
     - chain outputs, no function in the functional mode

The clock pins are driven by a ``BUFx4_ASAP7_75t_R``, the other inputs by a
``BUFx2_ASAP7_75t_R``. Every output drives 4 fF, and the AXI outputs 8 fF. In the shift mode both
clocks run at 10 ns and every port has 5 ns.

Lookup ports
============

Requests
--------

A request is taken at an edge at which ``lkN_req_valid`` and ``lkN_req_ready`` are both high.
Once valid is high, the load/store unit holds it and the payload until the request is taken. The
only exception is a request whose ID a flush has dropped, which is withdrawn (see `Flush`_).
``lkN_req_ready`` comes from a flop and does not depend on the valid in the same cycle. It is low
while the port queue is full, during reset and the clear after it, and while the parked-load
buffer has too few free entries for every lookup that could still miss.

Responses
---------

Every accepted load that is not dropped by a flush or a reset gets exactly one response on the
port it came in on. ``lkN_rsp_valid`` is high for one cycle per response, there is no ready, and
a port gives at most one response per cycle. The payload outputs are not reset and are
meaningful only with ``lkN_rsp_valid``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Latency from the request cycle (cycle 0)
   * - hit, no contention
     - 4 cycles, at most 5
   * - hit behind a bank collision or a replay of its port
     - one more cycle for each select slot lost
   * - miss
     - the walk, then a replay, which takes about 3 cycles after the walk is done
   * - miss that meets a finished walk of its page
     - 4 cycles, with the held result

Responses are not in request order. A younger hit can pass an older miss, and two loads of one
port can be answered in any order. The loads parked on one walk are answered oldest first.

Flush
=====

``fl_valid`` high in cycle *t* drops every load accepted up to and including cycle *t* whose ID
equals or is younger than ``fl_lqid``, wherever it is in the block. ``fl_valid`` may be high in
consecutive cycles, and each flush acts on its own.

* The response in cycle *t* + 1 may carry a dropped ID, and the load/store unit discards it.
* From cycle *t* + 2 on no response carries a dropped ID.
* A request waiting at a port with a dropped ID is withdrawn in cycle *t* + 1. Its valid may fall
  then without a transfer.
* A request taken in cycle *t* + 1 or later is a new load, even if its ID compares as dropped.
* Walks are not cancelled, and they still fill the STLB.

For example, with ``fl_valid`` in cycle 10 and ``fl_lqid`` = 0x40, a load 0x45 taken in cycle 10
gets no response from cycle 12 on, and a load 0x45 taken again in cycle 11 is answered normally.

Invalidation
============

An invalidation is taken at an edge at which ``inv_valid`` and ``inv_ready`` are both high, and
the core holds it and its payload until then. Only one runs at a time, and ``inv_ready`` stays low
from the cycle after a transfer until its ``inv_done`` has pulsed. Every invalidation gets exactly
one ``inv_done`` pulse, in the order they were taken.

From the cycle after ``inv_done``, no response carries a translation that the invalidation
removed, and no walk uses a walk-cache entry from before it. Responses before that, to loads taken
before ``inv_done``, may carry the old or the new translation. The core changes a page table entry
before it presents the invalidation that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kind
     - Time to ``inv_done`` (planned)
   * - by VA, splinter flag clear
     - a few cycles, plus the wait for walks busy at acceptance
   * - by VA with the splinter flag set, or by ASID
     - about 260 cycles for the scan, plus the wait for walks busy at acceptance

Lookups wait in their queues while the invalidation holds the banks, so ``lkN_req_ready`` can fall
during a scan.

Context
=======

``ctx_root_ppn`` gives the root of the current page table, and a walk latches it when it starts.
The core may change it only in a cycle in which ``ctx_idle`` is high and in which it presented no
lookup in that cycle or the one before. Both signals are registered, and this rule covers the two
cycles that a lookup needs to show up in ``ctx_idle``. A root change made otherwise has no defined
outcome. ``ctx_idle`` is high when no lookup is in a queue or stage, no walk is active, no MSHR is
busy and no load is parked.

AXI4 read master
================

The block reads single 8-byte beats with the fixed attributes in the port table. MSHR *i* reads
with ``axi_arid`` = *i* mod 8, so several reads may share an ID when ``NUM_MSHR`` is above 8. The
L2 must return the reads of one ID in order. Reads of different IDs may return in any order. The
block never writes. Up to ``NUM_MSHR`` reads can be outstanding. The L2 shares ``core_rst_n``, so no
read is outstanding across a core reset.

APB and registers
=================

Accesses
--------

The APB slave runs on ``pclk`` and hands each access to core_clk with a four-phase handshake, so
``pready`` stays low for a few wait states (about 5 pclk cycles, planned). An access to an
unmapped address ends with ``pslverr`` = 1 and read data 0. A write to a read-only register
changes nothing and ends without an error. While the core side is in reset, every access ends
with ``pslverr`` = 1, read data 0 and no effect.

Register map
------------

Registers are 32 bits wide at byte addresses. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x3
     - enables
   * - 0x004
     - INJECT
     - RW, self-clearing
     - 0x0
     - parity injection
   * - 0x008
     - PERR_LOG
     - RO
     - 0x0
     - first parity error since the last clear
   * - 0x00C
     - CLEAR
     - WO, reads 0
     -
     - clears the log and the counters
   * - 0x010
     - STATUS
     - RO
     -
     - state of the block
   * - 0x020 + 4k
     - EVENT k
     - RO
     - 0x0
     - event counter k, for k = 0 to 11, 32 bits, wrapping

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - 0
     - WC_EN
     - walks use the walk cache
   * - CTRL
     - 1
     - CNT_EN
     - event counters count
   * - INJECT
     - 0
     - STLB
     - flip the data parity of the next STLB fill, clears when that fill is written
   * - INJECT
     - 1
     - WC
     - flip the parity of the next walk-cache fill, clears when that fill is written
   * - PERR_LOG
     - 31
     - VALID
     - an error is logged
   * - PERR_LOG
     - 30
     - OVERFLOW
     - another error came while VALID was set
   * - PERR_LOG
     - 24
     - UNIT
     - 0 for the STLB, 1 for the walk cache
   * - PERR_LOG
     - 21:20
     - BANK
     - STLB bank, or walk-cache level (0 for level 4, 1 for 3, 2 for 2)
   * - PERR_LOG
     - 17:16
     - WAY
     - way
   * - PERR_LOG
     - 7:0
     - SET
     - set
   * - CLEAR
     - 0
     - LOG
     - write 1 to clear PERR_LOG
   * - CLEAR
     - 1
     - COUNTERS
     - write 1 to clear every event counter
   * - STATUS
     - 0
     - IDLE
     - ``ctx_idle``
   * - STATUS
     - 1
     - INV_BUSY
     - an invalidation is running
   * - STATUS
     - 2
     - CLEAR_BUSY
     - the clear after reset is running
   * - STATUS
     - 3
     - SPLINTER
     - the sticky splinter flag

PERR_LOG holds the first error until it is cleared. A walk-cache set has 7 bits, so SET[7] is 0
for it.

Event counters
--------------

Counters count only while CTRL.CNT_EN is set. Where two events of one kind happen in one cycle
(two banks), the counter adds both.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - Counts
   * - 0
     - lookups accepted
   * - 1
     - STLB hits
   * - 2
     - misses
   * - 3
     - merges into a busy MSHR
   * - 4
     - walks started
   * - 5
     - walk-cache hits
   * - 6
     - walk faults
   * - 7
     - PTE reads
   * - 8
     - parity errors found by lookups, both units
   * - 9
     - invalidations accepted
   * - 10
     - replays
   * - 11
     - loads dropped by a flush

Resets at the ports
===================

Let edge A be the first rising edge of core_clk at which ``core_rst_n`` is sampled low, and edge
R the first one at which it is sampled high again. The pclk side follows the same pattern with
``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Seen at the ports
   * - ``lkN_req_ready``, ``inv_ready``
     - low from edge A until the clear after reset has ended, about 260 cycles after edge R
       (planned)
   * - ``axi_arvalid``, ``axi_rready``
     - low from edge A until edge R
   * - ``lkN_rsp_valid``, ``inv_done``
     - may still pulse in the cycle after edge A, low from the next edge until the first response
   * - ``ctx_idle``
     - high from the second edge after A until the first lookup
   * - ``pready``, ``pslverr``, ``prdata``
     - low from the pclk edge after the first one at which ``presetn`` is sampled low, until the
       first access

A transfer taken at edge A is dropped by the reset and gets no response. The testbench waits for
ready after reset and does not count cycles. The minimum lengths are 32 core_clk cycles for
``core_rst_n`` and 4 pclk cycles for ``presetn``.

After ``core_rst_n`` ends, the pclk side learns of it through a synchronizer. An access that starts
within 3 pclk cycles after edge R may end either normally or with ``pslverr`` and no effect. One
that starts later is carried out, even while the clear runs. An access in progress when
``core_rst_n`` falls ends with ``pslverr``, and whatever it wrote is reset anyway. An access in
progress when ``presetn`` falls is abandoned. A write in it has taken effect once or not at all,
and reads have no side effect. The first access after ``presetn`` ends is carried out normally.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two ports on one bank in one cycle
     - One is selected, round robin over the ports, and the other waits in its queue for a later
       slot. Which one goes first is free. Both get the right translation.
   * - three ports at once
     - At most one per bank is selected, so at least one waits. Two complete per cycle when the
       heads use both banks.
   * - a lookup and a fill of one set
     - The fill holds the bank while it reads and writes, and no lookup is selected for that bank
       then. A lookup that read the set before the write misses and takes the walk's held result,
       since the MSHR stays busy until no read or resolve stage has matched it. A later lookup hits.
       The answer is the same translation either way.
   * - a lookup and a replay of the same port
     - The replay takes the port's select slot and the queue head waits one cycle. The port never
       gets two responses in one cycle.
   * - a flush and a response in one cycle
     - A response in the cycle of ``fl_valid`` is given. One in the next cycle may carry a dropped
       ID and is discarded. None carries a dropped ID after that.
   * - a flush and a request waiting at a port
     - A request taken in the flush cycle is dropped if its ID is flushed. A waiting flushed request
       is withdrawn in the next cycle. Anything taken later is a new load.
   * - two misses to one page in one cycle
     - Impossible. Two lookups in one cycle use different banks, so their ``VPN[0]`` differ and they
       are different 4 KB pages. Two pieces of one 2 MB page can miss together, and they start two
       walks.
   * - two misses to one page in consecutive cycles
     - The second matches the first's MSHR through the bypass and merges. With no MSHR free, both
       park as unassigned and are assigned together. There is exactly one walk.
   * - an invalidation and a busy walk
     - The walk is marked no-fill. It completes and answers its parked loads with its result, which
       may be old, but fills nothing. A later miss to that page starts a new walk. ``inv_done``
       waits until the walk has freed and its loads have been answered.
   * - an invalidation and lookups in flight
     - Lookups already past the select stage complete and may return the old translation. Queued
       lookups wait for the banks and see the cleared entries.
   * - an invalidation and a fill
     - A fill already begun finishes before the scan reads its set, so the scan clears it if it
       matches. A fill not yet begun is dropped, because its walk is now no-fill.
   * - two invalidations back to back
     - The second waits with ``inv_ready`` low until the first's ``inv_done``. Each gets its own
       ``inv_done``, in order.
   * - an APB access and a core reset
     - The access ends with ``pslverr`` and has no lasting effect, see `Resets at the ports`_.
   * - an APB access and a pclk reset
     - The access is abandoned. A write in it took effect once or not at all.
   * - AXI responses of different IDs
     - Any order is allowed. Reads of one ID must return in order.
   * - ``ctx_root_ppn`` change and a lookup
     - Allowed only with ``ctx_idle`` high and no lookup in that cycle or the one before. Walks
       started after the change use the new root.
   * - parity error on a hit
     - The way counts as invalid, so the lookup misses and walks, and gets the right translation.
       The fill replaces the bad way. The error is logged and counted.
   * - parity injection
     - The next STLB fill is written with bad data parity. The next lookup of that page sees the
       error, logs it (unit 0, bank, way, set), walks and refills the way. INJECT[1] does the same
       for the next walk-cache fill.
   * - walk-cache parity error
     - That way counts as a miss at its level, so the walk reads the PTE from the L2 instead. The
       result is correct, and the error is logged (unit 1, level, way, set) and counted.
