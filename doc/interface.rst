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
     - read data ready, high whenever the core side is out of reset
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
     - byte address, bits 1:0 must be 0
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
buffer has too few free entries for every lookup that could still miss (the admission rule of
the *Seaside-STLB specification*).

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
     - exactly 4 cycles (the limit is 5)
   * - hit behind a bank collision or a replay of its port
     - one more cycle for each select slot lost, so two colliding lookups take 4 and 5
   * - miss
     - 8 cycles after the transfer of the walk's last R beat, when no older replay is waiting,
       and one more cycle for each further load parked on the walk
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
the core holds it and its payload until then. Only one runs at a time. ``inv_ready`` is low from
the cycle after a transfer and rises again in the cycle in which its ``inv_done`` pulses, so the
next invalidation can be taken at the end of that cycle. Every invalidation gets exactly one
``inv_done`` pulse, in the order they were taken.

No response in the cycle of ``inv_done`` or later carries a translation that the invalidation
removed, and no walk that starts after the transfer uses a walk-cache entry from before it.
Responses before the cycle of ``inv_done`` may carry the old or the new translation. The core
changes a page table entry before it presents the invalidation that covers it.

Counting the transfer cycle as cycle 0, ``inv_done`` comes in the cycle given below when no walk
was busy at the transfer. Otherwise it comes at the earliest in the cycle after the last such
walk has answered all its parked loads, and never before the cycle below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Kind
     - ``inv_done`` in cycle
   * - by VA, splinter flag clear, no entry cleared
     - 9
   * - by VA, splinter flag clear, an entry cleared
     - 10
   * - by VA with the splinter flag set, or by ASID
     - 264 when nothing is cleared. Otherwise 4 cycles after the last set read or 3 after the
       last write, whichever is later. Sets are read one a cycle from cycle 5, and a set with an
       entry to clear is written two cycles after its read, in place of that cycle's read (at
       most 519).

The invalidation holds both banks from cycle 1 until its last STLB write, so lookups wait in their
queues and ``lkN_req_ready`` can fall during a scan. A walk busy at the transfer completes and
answers its parked loads, but fills nothing, and the next miss of its page walks again.

Context
=======

``ctx_root_ppn`` gives the root of the current page table, and a walk latches it when it starts.
The core may change it only in a cycle in which ``ctx_idle`` is high and in which it presented no
lookup in that cycle or the one before. Both signals are registered, and this rule covers the two
cycles that a lookup needs to show up in ``ctx_idle``. A root change made otherwise has no defined
outcome. ``ctx_idle`` is high when no lookup is in a queue, a stage or the replay lane, no walk is
active, no MSHR is busy and no load is parked.

AXI4 read master
================

The block reads single 8-byte beats with the fixed attributes in the port table. MSHR *i* reads
with ``axi_arid`` = *i* mod 8, so several reads may share an ID when ``NUM_MSHR`` is above 8. The
L2 must return the reads of one ID in order. Reads of different IDs may return in any order. The
block never writes. Up to ``NUM_MSHR`` reads can be outstanding. Every R beat is taken in the cycle
it is offered, because ``axi_rready`` is high whenever the core side is out of reset. The L2
shares ``core_rst_n``, so no read is outstanding across a core reset.

APB and registers
=================

Accesses
--------

The APB slave runs on ``pclk`` and hands each access to core_clk with a four-phase handshake,
so ``pready`` stays low for several wait states. The access phase lasts as follows with a 10 ns
``pclk`` and a ``core_clk`` of 1.0 or 1.111 ns, and other clock ratios change these figures. A
read and a write act in the same core_clk cycle of the handshake, and a read returns the
registers as they stood before that cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Access-phase cycles, ``pready`` high in the last
   * - normal
     - 5
   * - setup phase in the ``pclk`` cycle after the previous ``pready``
     - 6
   * - first access after ``presetn``, setup phase sampled at edge R (see `Resets at the
       ports`_)
     - 7
   * - first access after ``presetn``, setup phase sampled at edge R + 1
     - 6
   * - refused because the core side is in reset
     - 2; first access after ``presetn``: 4 with the setup phase sampled at edge R, 3 at edge
       R + 1

An access ends with ``pslverr`` = 1, read data 0 and no effect when its address is not in the map
or when ``paddr[1:0]`` is not 0. A write to a read-only register (PERR_LOG, STATUS, EVENT k)
changes nothing and ends without an error, and a read of CLEAR returns 0 without an error. While
the core side is in reset, every access ends with ``pslverr`` = 1, read data 0 and no effect.
``pslverr`` is high only together with ``pready``. ``prdata`` is meaningful only with ``pready``,
reads 0 after a write or an error, and otherwise holds the last read data (0 after
``presetn``).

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
     - event counter k, for k = 0 to 11 (0 to 12 from release 1.6), 32 bits, wrapping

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
     - flip the data parity of the next STLB fill, clears when that fill is written (a dropped
       fill leaves it set)
   * - INJECT
     - 1
     - WC
     - flip the parity of both words (tag and pointer) of the next walk-cache fill, clears when
       that fill is written
   * - PERR_LOG
     - 31
     - VALID
     - an error is logged
   * - PERR_LOG
     - 30
     - OVERFLOW
     - at least one reported error is not in the log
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

A write to INJECT sets both bits to the written value, and wins over a fill that would clear a
bit in the same cycle. STATUS[1] is high from the cycle after an invalidation is taken until the
cycle of its ``inv_done``.

PERR_LOG holds the first error until it is cleared, and any later error sets OVERFLOW. Each STLB
bank and the walk cache report at most one error a cycle, so up to three errors can arrive together.
Only one of them is logged, bank 0 before bank 1 and the STLB before the walk cache, and OVERFLOW is
set whenever one of them is left out. An error in the cycle in which CLEAR[0] acts is logged as the
new first error, as if the log were empty. The table gives PERR_LOG after the cycle for each case.
Where VALID was already set, UNIT, BANK, WAY and SET keep the earlier error.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 10 12 12

   * - Errors in the cycle
     - Log before the cycle
     - VALID
     - UNIT
     - BANK
     - OVERFLOW
   * - one bank alone
     - empty, or CLEAR[0] acts
     - 1
     - 0
     - that bank
     - 0
   * - one bank alone
     - VALID set
     - 1
     - kept
     - kept
     - 1
   * - both banks
     - empty, or CLEAR[0] acts
     - 1
     - 0
     - 0
     - 1
   * - both banks
     - VALID set
     - 1
     - kept
     - kept
     - 1
   * - one bank and the walk cache
     - empty, or CLEAR[0] acts
     - 1
     - 0
     - that bank
     - 1
   * - one bank and the walk cache
     - VALID set
     - 1
     - kept
     - kept
     - 1
   * - both banks and the walk cache
     - empty, or CLEAR[0] acts
     - 1
     - 0
     - 0
     - 1
   * - both banks and the walk cache
     - VALID set
     - 1
     - kept
     - kept
     - 1

Release 1.0 behaves otherwise in one case. When both banks reported in one cycle into an empty log,
or in the cycle in which CLEAR[0] acted, it logged bank 0 and left OVERFLOW clear, so nothing in the
log showed that the error of bank 1 was lost. ``EVENT 8`` counts both errors in either release. A
walk-cache set has 7 bits, so SET[7] is 0 for it. Which reads report errors is stated in the
*Seaside-STLB specification*.

Event counters
--------------

Counters count only while CTRL.CNT_EN is set. Where several events of one kind happen in one
cycle (two banks, or several loads dropped by one flush), the counter adds them all. A counter
shows an event a few core_clk cycles after it happens, and an event in the cycle before CLEAR[1]
acts may be lost.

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
     - misses at the resolve stage, including those that take a held walk result
   * - 3
     - misses at the resolve stage that merge into a busy MSHR or take a held walk result
   * - 4
     - walks started
   * - 5
     - walks that start below the root on a walk-cache hit, one per walk
   * - 6
     - walk faults
   * - 7
     - PTE reads
   * - 8
     - parity errors reported by both units (see PERR_LOG)
   * - 9
     - invalidations accepted
   * - 10
     - replays presented at the select stage
   * - 11
     - loads dropped by a flush in the port queues, the lookup stages, the replay register and
       lane, and the parked-load buffer. A load answered in the cycle after the flush is not
       counted.
   * - 12
     - lost bank slots (release 1.6), at most one a cycle, see below

Up to release 1.5 the map ends at 0x04C and 0x050 ends with ``pslverr``. Release 1.6 maps
``EVENT 12`` at 0x050, and 0x054 to 0x05C stay unmapped. No port and no cycle of a lookup, walk,
invalidation or APB transfer changes.

``EVENT 12`` counts the cycles in which the select stage loses a lookup slot to a bank collision.
A cycle counts 1 when one bank is free while the other bank passed over at least one candidate
head in its round robin. A bank is free when a fill, an invalidation or the clear after reset does
not hold it and it selects nothing. A head is a candidate of a bank when it is valid, its
``VPN[0]`` names the bank, its port's slot is not taken by a replay and the bank is not held.
The counter tells software how much of the two-lookups-a-cycle rate its page placement loses to
collisions. A plain count of the heads passed over would not, since three heads on two banks
collide at least once in most cycles even when both banks are busy. The cases are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cycle
     - ``EVENT 12``
   * - Both banks select a head (spread traffic), whatever heads are passed over
     - 0
   * - Every head on one bank, two or three candidates, the other bank not held (collided traffic)
     - 1
   * - As above, with the other bank held by a fill, an invalidation or the clear after reset
     - 0
   * - Both banks held
     - 0
   * - One candidate only, on one bank
     - 0
   * - A replay takes a port's slot, so that port's head is no candidate; counts only if another
       candidate is passed over while the other bank is free
     - 0 or 1
   * - No head offered, for example while admission has held every lookup at the ports
     - 0
   * - CTRL.CNT_EN clear
     - not counted

The lost-slot bit is registered beside the select stage and again in the event logic, so the
counter shows a cycle about three core_clk cycles after it. On the bench's collided phase it reads
about 1,000 per 1,000 cycles, and about 0 on its spread phase. It is cleared by CLEAR[1] and by a
core reset, wraps at 32 bits, and ignores writes like the other counters.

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
   * - ``inv_ready``
     - low from edge A, high again from edge R + 257, when the clear after reset has ended
   * - ``lkN_req_ready``
     - low from edge A, high again from edge R + 258
   * - ``axi_arvalid``
     - low from edge A until the first PTE read after the reset
   * - ``axi_rready``
     - low from edge A, high again from edge R + 1
   * - ``lkN_rsp_valid``, ``inv_done``
     - may still pulse in the cycle after edge A, low from edge A + 1 until the first response
   * - ``ctx_idle``
     - low from edge A + 1, high from edge R + 1 until the first lookup
   * - ``pready``, ``pslverr``, ``prdata``
     - low from the pclk edge after the first one at which ``presetn`` is sampled low, until the
       first access

Edge A + 1 is the edge after edge A, and so on. A lookup or invalidation taken at edge A is
dropped by the reset and gets no response or ``inv_done``. The testbench waits for
ready after reset and does not count cycles. The minimum lengths are 32 core_clk cycles for
``core_rst_n`` and 4 pclk cycles for ``presetn``.

After ``core_rst_n`` ends, the pclk side learns of it through a synchronizer. An access that starts
within 3 pclk cycles after edge R may end either normally or with ``pslverr`` and no effect. One
that starts later is carried out, even while the clear runs. An access in progress when
``core_rst_n`` falls ends with ``pslverr``, or completes normally if its answer crossed before the
pclk side saw the reset. Whatever it wrote is reset anyway. An access in progress when
``presetn`` falls is abandoned. A write in it has taken effect once or not at all, and reads
have no side effect. The first access after ``presetn`` ends is carried out normally. It waits
two more cycles when its setup phase is sampled at edge R and one more at edge R + 1, because
``presetn`` is registered and the acknowledge synchronizer starts high (see `Accesses`_).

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
     - The fill holds the bank in the cycle of its read and in the cycle of its write three
       cycles later, and no lookup is selected for that bank then. A lookup that read the set
       before the write misses and takes the walk's held result, since the MSHR stays busy until
       no read or resolve stage has matched it. A later lookup hits. The answer is the same
       translation either way.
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
       park as unassigned. The first to become the head takes an MSHR, and the other joins it when
       its own turn as head comes. There is exactly one walk.
   * - two misses in one cycle and one free MSHR
     - The miss of bank 0 takes it and the miss of bank 1 parks as unassigned. With two or more
       free, bank 0 takes the lowest and bank 1 the highest.
   * - an invalidation and a busy walk
     - The walk is marked no-fill. It completes and answers its parked loads with its result, which
       may be old, but fills nothing. A later miss to that page starts a new walk. ``inv_done``
       comes at the earliest in the cycle after the last of those responses.
   * - an invalidation and lookups in flight
     - Lookups already past the select stage complete and may return the old translation. Queued
       lookups wait for the banks and see the cleared entries.
   * - an invalidation and a fill
     - A fill that the bank took but has not written when the invalidation is taken is dropped,
       and a fill not yet taken is withdrawn, because its walk is now no-fill. Either way the
       walk's loads are answered and the next miss of the page walks again.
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
   * - parity errors in several places in one cycle
     - One error is logged, bank 0 before bank 1 before the walk cache and, in the walk cache,
       level 4 before 3 before 2 and way 0 before way 1. OVERFLOW is set when another reported
       error of the cycle is left out. The walk cache reports only its first error of a cycle,
       see PERR_LOG. ``EVENT 8`` counts one per STLB bank and
       one for the walk cache.
   * - a walk-cache lookup and a walk-cache fill
     - The lookup takes the macros, and the fill waits. A fill that is still waiting when the
       next PTE of its walk returns is dropped.
   * - a misaligned APB address
     - ``paddr[1:0]`` not 0 ends the access with ``pslverr``, read data 0 and no effect.
