==========================
Seaside-STLB specification
==========================

The STLB is the second-level data TLB and page-walk unit of one core. It takes the L1 DTLB
misses of the three load pipes, answers hits four cycles after the request, and walks the
four-level page table over an AXI4 read port to the L2 for the rest. It is built on ASAP7 at
900 MHz (``core_clk``, 1.111 ns) on the product metal stack, which ends at M7, with about 50,000
standard cells and 20 SRAM macros. A small APB slave on its own clock (``pclk``, 10 ns) holds the
enables, the parity error log and the event counters. The block is flat, its top module is
``stlb``, and every port is registered at the boundary inside the block except the clocks.

The ports, their timing and the registers are specified in the companion document
*Seaside-STLB ports and registers*. This document gives the function, the rules that
verification checks, and the physical plan.

Function
========

A lookup request carries a virtual page number (VA[47:12], 36 bits), a 16-bit ASID and an
8-bit load-queue ID. The STLB holds 2,048 translations of 4 KB pages (256 sets, 4 ways, two banks
of 1,024). A hit returns the PPN, eight attribute bits and a clear fault flag. A miss takes one of
``NUM_MSHR`` miss-status registers (MSHRs), each of which runs one page walk, and the load waits in
a 32-entry parked-load buffer until its walk is done. Younger loads keep hitting while walks are
busy. A walk result fills the STLB and is replayed to every load parked on it, oldest first.

Lookups are spread over the banks by ``VPN[0]``. The set is ``VPN[8:1]`` and the tag is
``VPN[35:9]`` together with the ASID. Larger pages (2 MB and 1 GB) are splintered, which means
that a walk that ends on a large leaf fills only the 4 KB entry of the page that was asked for,
and the entry records the size of the page it came from.

The load-queue ID is a 7-bit index with a wrap bit. ID ``a`` is older than ``b`` when
``(b - a) mod 256`` lies in 1 to 127, which holds because the load queue has 128 entries.
A flush names an ID, and it drops that ID and every younger one.

Pipeline
========

Cycle 0 is the cycle in which ``lkN_req_valid`` and ``lkN_req_ready`` are both high. A hit
without contention raises ``lkN_rsp_valid`` in cycle 4. The limit is 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - The request is written into the 2-entry queue of its port, which is the boundary
       register.
   * - 1
     - select
     - Per bank, one queue head whose ``VPN[0]`` names the bank is chosen, round robin over the
       ports. No lookup is chosen for a bank that a fill, an invalidation or the clear after
       reset holds. A replay chosen in this cycle takes its port's slot, and that port's head
       waits. The SRAM address pins are driven from this stage.
   * - 2
     - read
     - The four way macros of the bank return the set. Each way compares its tag, ASID and valid
       bit and checks both parity bits at its macro, and the hit way is selected. The MSHR file
       compares the VPN and ASID against every busy MSHR of this bank that is not no-fill, as
       registered, with a bypass for an MSHR that the resolve stage of the same bank or the
       unassigned head takes in this cycle.
   * - 3
     - resolve
     - A hit goes to the port's response register. A miss that matches a finished MSHR takes its
       held result. Any other miss merges, allocates an MSHR or parks as unassigned.
   * - 4
     - out
     - ``lkN_rsp_valid`` and the payload are driven from flops.

A replay travels in its own lane through the read and resolve stages and needs no bank, so it
never waits for an SRAM. Because the replay takes its port's select slot, a port never gets two
responses in one cycle. Two lookups complete per cycle when they pick different banks, and one
when they collide. Two lookups that collide in one cycle are answered in cycles 4 and 5.

Admission
---------

A miss must always find a parked-load entry. The ready outputs are flops, and the arbiter sets
them for the next cycle only while

``parked_free_count >= queued + ready + read + resolve + 3``

where ``queued`` is the number of requests in the three port queues, ``ready`` the number of
ready outputs high in this cycle, ``read`` and ``resolve`` the lookups in those stages of both
banks, and the 3 stands for the handshakes that the next cycle may bring. A port whose ready is
high holds at most one request, so the right-hand side is at most 13 (two per port, four stage
slots and three).

``parked_free_count`` comes from a register in the parked-load buffer. It counts the entries
written in the cycle before as taken, but entries freed by a replay or a flush in that cycle
only one cycle later, so it can read low and never high. For example, with 19 entries taken and none freed in
the cycle before, the count reads 13 and every port stays ready.

Miss handling
=============

The rules of this section are the ordering and replay protocol of the block. They were settled
together with the protocol models (see `Protocol models`_), and some of them go further than
the *Seaside-STLB architecture*. A page here always means a 4 KB VPN with its ASID.

Merge and allocation
--------------------

1. A miss merges into a busy MSHR with the same VPN and ASID that is not marked no-fill. The
   match comes from the read-stage compare, and the merge happens only if that MSHR is still
   not no-fill in the resolve cycle. Otherwise the miss is treated as unmatched.
2. Otherwise, if no unassigned entry waits in the parked-load buffer and an MSHR is free, the
   miss allocates it and its walk starts. Bank 0 takes the lowest free MSHR and bank 1 the
   highest. With only one MSHR free and a miss in each bank, bank 0 takes it and the miss of
   bank 1 parks as unassigned.
3. Otherwise the miss parks as unassigned. The entry holds the VPN and ASID. Note that a new
   miss never takes an MSHR while any unassigned entry waits, whatever its age. Without this,
   an older unassigned load and a younger new miss of the same page could take two MSHRs.

Walks start in MSHR order, lowest index first, one per cycle, and the walker always takes a
start because it keeps one walk slot per MSHR.

Assignment
----------

Assignment is decided by state, not by an event. Every cycle, the parked-load buffer picks the
oldest unassigned entry into a head register. A flush drops its ID and every younger one, so
when it drops the oldest unassigned entry it drops them all. The pick is therefore made without
the flush compare, and cleared afterwards if the flush drops it, which keeps the compare of 32
entries off the age matrix. In the next cycle the head runs a merge compare
of its own against every busy MSHR that is not no-fill. It joins a match if there is one,
otherwise it takes the lowest free MSHR, and otherwise it stays in the head register and tries
again in the following cycle. The compare runs whenever an unassigned entry exists, whether or
not an MSHR is free, so an unassigned load never waits for an MSHR to free while another one is
already free. Further unassigned entries of the same page become the head in later cycles, one
per cycle, and join the MSHR through the same compare.

A waiting head keeps its place. An older unassigned entry that parks while the head waits is
assigned after it, so assignment follows age as of the pick, not strict age. Order of
assignment has no effect on the responses, because replays are ordered separately.

At most one MSHR that is not no-fill holds a given page. The RTL asserts this as
``a_one_fillable_mshr_per_page``.

Result, replay and free
-----------------------

A walk that did not fault and is not no-fill fills the STLB. Only one fill is in flight in the
whole block, and the MSHR file offers the finished walks in MSHR order. The bank of ``VPN[0]``
takes the fill when neither bank has a fill running and no invalidation or clear holds the
banks. It reads the set in the next cycle and writes three cycles after the read, and it holds
the bank only in those two cycles, so lookups use the bank in between. A bank therefore takes
at most one fill every 5 cycles. The write goes to the way that already holds the tag, else the
lowest way with a parity error, else the lowest invalid way, else a pseudo-random way, so a set
never holds a tag twice. The way checks of the fill read are registered before the choice.

A fill that the bank has not yet taken is withdrawn as soon as its MSHR is no-fill, and no fill
is offered in the cycle in which an invalidation marks the MSHRs no-fill. A withdrawn fill
counts as written.

The loads parked on a finished walk replay with its result, one per cycle for the whole block,
oldest first among all loads whose walk is done. The MSHR file picks the replay one cycle ahead
into a replay register, whose output is the replay at the select stage. The register holds the
load's port, ID and MSHR number, and the result is read from that MSHR behind the register. The
MSHR cannot free while the replay is held (the last condition below), so the result stays. A replay whose ID a
flush names in that cycle is dropped there. A lookup that meets a finished MSHR at the resolve
stage takes the held result as its response.

An MSHR frees in the cycle in which all of these hold:

* its walk is done,
* its fill has been written, withdrawn or dropped, or none is needed,
* no parked load points to it,
* no lookup in the read or resolve stage has matched it,
* the unassigned head does not match it in that cycle,
* its last replay is neither in the replay register nor in the read stage of the replay lane.

The fourth and fifth conditions close two races. A lookup that matched in the read stage would
otherwise merge a cycle later into an MSHR that has already moved on to another page. An
unassigned head that matches in the same cycle would otherwise join a freed MSHR. The last
condition keeps the MSHR busy until its last response is on its way out, which the invalidation
relies on (see `Invalidation`_).

Flush
-----

``fl_valid`` high at the pins in cycle *t* drops every load accepted up to and including cycle
*t* whose ID equals or is younger than ``fl_lqid``. This covers the port queues, every pipeline
stage, the replay lane and the parked-load buffer, unassigned entries included. Requests
accepted after cycle *t* are new loads and are never dropped by that flush, even when their IDs
compare as younger.

A request that waits at a port (valid high, ready low) with a flushed ID is withdrawn by the
load/store unit in cycle *t* + 1. This is the only case in which a valid may fall without a
handshake. The flush input is registered, so the response in cycle *t* + 1 may still carry a
dropped ID, and the load/store unit discards it. From cycle *t* + 2 on, no response carries a
dropped ID. Walks are not cancelled by a flush, and they still fill.

For example, loads 0x10, 0x11 and 0x12 are parked on one walk and ``fl_lqid`` is 0x11. Load 0x10
replays when the walk is done, the other two are dropped, and the page is still filled, so the
load queue's next attempt at 0x11 hits.

Invalidation
------------

An invalidation is accepted when ``inv_valid`` and ``inv_ready`` are high, which is cycle 0
below. In cycle 1 it clears every walk-cache valid bit, marks every busy MSHR no-fill and records
which MSHRs are busy, and the walker marks every active walk no-fill. A no-fill walk still
answers its parked loads, but writes nothing into the STLB or the walk cache, and no miss merges
into it or takes its held result.

From cycle 1 the invalidation holds both banks, so no lookup is selected and no fill starts
(lookups wait in their queues). A fill that the bank took earlier but has not yet written is
dropped, because the scan may already have passed its set. Its walk is no-fill by then and
``fill_done`` still pulses, so the MSHR frees normally and the next miss of that page walks
again. A fill that the bank has not taken is withdrawn, as described above.

The scan waits four cycles and reads its first set in cycle 5. At that point it decides how
much to scan.

* By ASID (``inv_by_asid`` = 1), it scans all 256 sets of both banks and clears every entry of
  that ASID.
* By VA and ASID, it reads only set ``VPN[8:1]`` of bank ``VPN[0]`` and clears the matching
  entries there.
* By VA and ASID while the splinter flag is set at that point, it scans all sets of both banks
  and clears every matching entry of that ASID.

Every set passes a read, a compare and a write. A new set is read every cycle unless a write
needs the banks in that cycle, and one write clears the chosen ways of a set in both banks.
Entries found with a parity error are cleared too, whatever their ASID. The banks are released
when the last write is done, and lookups and fills go on while ``inv_done`` waits for the MSHRs.

A VA matches each entry at that entry's own page size, in the one-set case as well. A 4 KB
entry matches when its tag equals ``VPN[35:9]`` in the set and bank of the VPN. A 2 MB entry
matches when its tag equals ``VPN[35:9]`` in any set, because the 512 pieces of one 2 MB page
share ``VPN[35:9]`` and are spread over every set of both banks. A 1 GB entry matches when tag
bits [26:9] equal ``VPN[35:18]``.

The splinter flag is sticky. Every splintered fill that is written sets it. It is cleared only by
``core_rst_n`` or at the end of a full scan (by ASID or by VA) after which no valid splintered
entry is left in either bank. A splintered fill in the same cycle wins over the clear. A by-ASID scan for one ASID therefore
leaves the flag set while another ASID still has pieces in the STLB.

``inv_done`` pulses in the cycle after the scan has ended and every recorded MSHR has freed, and
only one invalidation runs at a time. What makes this safe is the last free condition of
`Result, replay and free`_. Take the last load parked on a walk that was busy at acceptance, and
let the MSHR file pick it for replay in cycle *P*. It is in the replay register in *P* + 1, in
the read stage of the replay lane in *P* + 2 and in its resolve stage in *P* + 3, so the MSHR
frees at the end of *P* + 3 at the earliest. The response is on the pins in *P* + 4, and
``inv_done`` can rise in *P* + 5 at the earliest. Lookups that were past the select stage at
acceptance, or took a held result in cycle 1, are answered by cycle 4, and the earliest
``inv_done`` is in cycle 9. Every response that carries a translation from before the
invalidation therefore leaves the pins strictly before ``inv_done``, and none comes in the cycle
of ``inv_done`` or later. Before that cycle, a response may carry the old or the new
translation. The times from the handshake to ``inv_done`` are given in *Seaside-STLB ports and
registers*.

Parity
------

Every STLB entry has a parity bit over the tag half (tag, ASID, valid, size) and one over the
data half (PPN, attributes). Parity is even, so the all-zero entry is good. Every walk-cache
word has an even parity bit of its own. A way with a parity error counts as invalid for the
lookup, so the lookup misses and walks again, and the fill then replaces that way. Errors are
logged in ``PERR_LOG`` (unit, bank or level, way, set) and counted by ``EVENT 8`` as follows.

* STLB lookup reads report an error, at most one per bank and cycle (the lowest way with an
  error). Fill reads and scan reads never report. When both banks report in one cycle,
  ``EVENT 8`` counts both, the log takes the error of bank 0 and sets OVERFLOW, since the error of
  bank 1 is not in it. Release 1.0 left OVERFLOW clear in that case (see `Revisions`_).
* The walk cache checks a way only while its valid bit is set. Only its lookups report, at most
  one error per cycle, the first in level order (4, 3, 2) and then in way order. The read that a
  walk-cache fill makes to choose its way skips a way with an error but does not report it again.

Setting ``INJECT[0]`` flips the data parity of the next STLB fill that is written, and
``INJECT[1]`` flips the parity of both words (tag and pointer) of the next walk-cache fill. Each
bit clears itself when its fill has been written, so a dropped STLB fill leaves ``INJECT[0]``
set. This lets the testbench reach both error paths from the ports.

Event counters
--------------

The APB side holds thirteen 32-bit event counters, ``EVENT 0`` to ``EVENT 12`` at 0x020 to 0x050.
Counters 0 to 3 follow lookups (accepted, STLB hits, misses at the resolve stage, merges into a
busy MSHR), 4 to 7 follow the walker (walks started, walk-cache hits, walk faults, PTE reads), 8
counts parity errors (see `Parity`_), 9 invalidations accepted, 10 replays presented at the select
stage, 11 loads dropped by a flush, and 12 lost bank slots. They count while CTRL.CNT_EN is set,
add up every event of their kind in a cycle, clear with CLEAR[1] and a core reset, wrap, and
ignore writes. The exact definitions are in *Seaside-STLB ports and registers*, Event counters.

``EVENT 12`` shows software how much of the two-lookups-a-cycle rate its page placement loses to
bank collisions (see `Pipeline`_). It counts 1 in a cycle in which one bank is free while the
other bank passed over at least one candidate head in its round robin. A bank is free when no
fill, invalidation or clear after reset holds it and it selects nothing. A plain count of the
heads passed over would not do, because three heads on two banks collide in most cycles even when
both banks are busy, so it would read about one a cycle on any traffic (R36). The counter reads
about 1,000 per 1,000 cycles on the bench's collided phase and about 0 on its spread phase. The
lost-slot bit is registered beside the select stage and again in a step register of the event
logic, like the other events, and the counter has a clock gate of its own. The map ends at 0x050,
and 0x054 to 0x05C are unmapped.

Page walk
=========

Levels and walk cache
---------------------

The table has four levels, numbered 4 (the root) down to 1. A walk starts by looking up the
walk cache at levels 4, 3 and 2 in parallel, when ``CTRL.WC_EN`` is set, and continues from the
deepest hit. An entry of level *L* holds the PPN of the level *L* - 1 table and the permissions
inherited down to it.

.. list-table::
   :header-rows: 1
   :widths: 15 30 25 30

   * - Level
     - PTE index
     - Walk-cache key
     - Walk-cache entry points to
   * - 4
     - ``VPN[35:27]``
     - ``VPN[35:27]``
     - level 3 table
   * - 3
     - ``VPN[26:18]``
     - ``VPN[35:18]``
     - level 2 table
   * - 2
     - ``VPN[17:9]``
     - ``VPN[35:9]``
     - level 1 table
   * - 1
     - ``VPN[8:0]``
     - none
     - none

Each walk-cache level has 2 ways of 128 sets, indexed by the low seven bits of its key, and
tagged with the rest of the key and the ASID. A way is a tag macro and a pointer macro, and
the valid bits are flops. Note that the walk cache is tagged by ASID and not by root, so the
core must invalidate by ASID before it reuses an ASID with a different table.

A walk-cache fill reads the set of its level and then writes the way that already holds its
tag, else the lower way with a parity error, else the lower invalid way, else the way named by
the set's replacement bit. That bit changes only on fills and points at the way filled less
recently. Lookups take the macros ahead of fills, and one fill runs at a time, lowest MSHR
first. A fill that has not been taken yet is dropped when the next PTE of its walk returns
first, and an invalidation drops a fill in progress together with the valid bits.

With ``CTRL.WC_EN`` low, every walk starts at the root, and the walker neither looks up nor
fills the walk cache. The entries stay as they are, and an invalidation still clears them.

The root is ``ctx_root_ppn``, latched when the walk starts. The address of a PTE is
``{table_ppn, index, 3'b000}``, 52 bits. Every PTE read is a single 8-byte AXI beat
(``arlen`` 0, ``arsize`` 3, ``arburst`` INCR, ``arcache`` 4'b1111, ``arprot`` 3'b011). MSHR *i*
reads with ID *i* mod 8. Reads of one ID return in order, and an in-order queue of MSHR numbers
per ID routes each R beat to its walk, so up to ``NUM_MSHR`` reads are in flight whatever
``NUM_MSHR`` is. Every R beat is accepted, because a walk has at most one read outstanding.
After each non-leaf PTE of levels 4, 3 and 2 that did not fault, the walk writes
the walk cache, unless it is no-fill. The walker never writes PTEs.

For example, a 4 KB page with no walk-cache hit takes four reads. With a level 2 hit it takes one.
A 2 MB page with a level 3 hit takes one read (the level 2 leaf).

PTE format
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Name
     - Use
   * - 0
     - P
     - present, a fault when 0
   * - 1
     - RW
     - writable, ANDed over every level walked
   * - 2
     - US
     - user, ANDed over every level walked
   * - 3
     - PWT
     - from the leaf
   * - 4
     - PCD
     - from the leaf
   * - 5
     - A
     - from the leaf
   * - 6
     - D
     - from the leaf
   * - 7
     - PS
     - leaf at level 3 (1 GB) or 2 (2 MB), ignored at level 1
   * - 8
     - G
     - from the leaf
   * - 51:12
     - PPN
     - next table, or the page
   * - 62:52
     - reserved
     - must be 0
   * - 63
     - NX
     - ORed over every level walked

The response attributes are ``{NX, G, D, A, PCD, PWT, US, RW}`` from bit 7 down to bit 0. The
inherited RW, US and NX of a walk-cache hit count as levels walked.

Faults
------

A walk ends with a fault on any of these:

* P is 0,
* a reserved bit is set,
* PS is 1 at level 4,
* PS is 1 at level 3 and PPN[17:0] is not 0,
* PS is 1 at level 2 and PPN[8:0] is not 0,
* the AXI read returns a response other than OKAY.

A faulting walk answers its loads with the fault flag set, PPN 0 and attributes 0, and fills
nothing into the STLB. Walk-cache entries written at the levels above the fault stay.

Splintering
-----------

The 4 KB PPN of a 2 MB leaf is ``{leaf_ppn[39:9], VPN[8:0]}`` and that of a 1 GB leaf is
``{leaf_ppn[39:18], VPN[17:0]}``. The entry is tagged with the requested VPN like any 4 KB
entry, and records the size (4 KB, 2 MB or 1 GB) for the invalidation. For example, two loads to
VPNs 0x4_0000 and 0x4_0001 in one 2 MB page miss in different banks, start two walks and fill
two entries.

STLB entry
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 26:0
     - tag
     - ``VPN[35:9]`` of the requested page
   * - 42:27
     - asid
     - ASID
   * - 43
     - valid
     -
   * - 45:44
     - size
     - 0 for 4 KB, 1 for 2 MB, 2 for 1 GB
   * - 85:46
     - ppn
     - 4 KB PPN
   * - 93:86
     - attr
     - response attributes
   * - 94
     - parity_tag
     - XOR of bits 45:0
   * - 95
     - parity_data
     - XOR of bits 93:46
   * - 127:96
     - spare
     - written 0

Reset
=====

Clear after reset
-----------------

The SRAM contents are unknown at power-up. When ``core_rst_n`` ends, the block writes the
all-zero entry (valid 0, good parity) into all four ways of every set of both banks, one set per
cycle in both banks at once, which takes 256 cycles. ``STATUS[2]`` is high and every core_clk
ready output is low until it ends, and the exact cycles at the ports are given in
*Seaside-STLB ports and registers*. Walk-cache valid bits are flops and reset directly. The
registers are usable during the clear.

What each reset does
--------------------

Both resets are synchronous and active low, and each is registered once at the boundary. Either
may be asserted alone at any time, or both together in any order.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - ``core_rst_n`` alone
     - ``presetn`` alone
     - Both
   * - Lookups, walks, parked loads, invalidation
     - Dropped without a response, including a request taken in the cycle in which
       ``core_rst_n`` falls at the pin. The L2 shares the reset, so no read is outstanding.
     - Continue undisturbed.
     - Dropped.
   * - STLB contents
     - Cleared by the clear after reset.
     - Kept.
     - Cleared.
   * - Registers, counters, splinter flag
     - Back to reset values.
     - Kept.
     - Back to reset values.
   * - APB side
     - Keeps running. An access that starts while the core side is down ends with ``pslverr``.
       One in progress completes if its answer crossed before the reset was seen, and
       otherwise ends with ``pslverr``. Nothing it wrote survives the reset.
     - Reset. An access not yet handed to core_clk is dropped. One already handed over is
       carried out and its answer discarded, so a write in it takes effect once or not at all.
     - Reset.
   * - Minimum length
     - 32 core_clk cycles
     - 4 pclk cycles
     - each its own

The minimum lengths follow from what each reset must clear.

* Inside core_clk, two cycles are enough. The reset is registered at the first edge and resets
  every control flop at the second, and every stage's valid bit has a reset, so no pipeline
  needs to drain.
* The APB side must see the core reset, because an access in flight would otherwise wait for
  an acknowledge that never comes. It learns of the reset from ``core_ready``, a core_clk flop
  that is low for the whole reset and crosses into pclk through a two-flop synchronizer. 32
  core_clk cycles are 32 ns at 1,000 ps (35.6 ns at 1,111 ps), longer than three pclk periods,
  so the synchronizer samples the low level cleanly whatever the phase. The margin is 2 ns at
  1,000 ps, and it is gone below 938 ps. The APB request is then low before the core side
  samples it again, which is why no run can tell a request synchronizer that starts at 0 after
  the reset from one that starts at 1 (see `Release 1.3.1`_). The APB side then ends the access with ``pslverr`` and
  drops its request. After the reset the request synchronizer on the core side starts at 1,
  and the core side takes a request only once it has seen the request low, so a request left
  high across the reset never executes. 32 cycles also cover every core pipeline (about 6
  cycles from port queue to response) and each direction of the handshake (3 cycles).
* ``presetn`` is registered at the first pclk edge and resets every pclk flop at the second, and
  4 cycles give margin. A request already handed to core_clk is carried out within 5 core_clk
  cycles, long before ``presetn`` ends. The acknowledge synchronizer resets to 1, so after the
  reset the APB side starts nothing until it has seen the acknowledge low, and a late
  acknowledge is never taken for a new access.

Clocks and modes
================

``core_clk`` serves everything except the APB bus side, which runs on ``pclk``. The two are
asynchronous. From release 1.3 core_clk runs at 1,000 ps, the 1.0 GHz grade, and the same layout
serves the 900 MHz part (see `One layout for both grades`_).

The modes are ``func`` and ``shift``. The mission has no at-speed capture, because the tester
shifts and captures at 100 MHz, so ``func`` holds ``scan_en`` at 0. In ``shift`` both clocks run at
10 ns and ``scan_en`` switches. It is timed there at its 5 ns budget against both clocks, since it
reaches the core_clk flops and gates (chains 0 to 6, the register and SRAM gates) as well as the
pclk flops and gates (chain 7, the APB gates).

Clock tree
----------

The core_clk tree starts at the west pin at mid-height. Its insertion delay to every sink, the
SRAM clock pins behind their gates included, is at most 350 ps at every corner, to balance with
the roots of the load/store unit and the L2, and the skew over the flops is at most 80 ps. From
release 1.2 the tree is built to the aim of 300 ps and 60 ps at SS, which leaves room for
repair buffers and for a later change of the netlist.

Release 1.0 reached 344.6 ps and 78.7 ps at SS. Its slowest path spent 278.7 ps in seven LVT
cells and 65.9 ps in wires, and the trunk was already routed 94 to 98% on M6 and M7, so the
delay was in the cells and not in low-layer wires. The SRAM taps made it worse. They were added
after the tree was balanced, and 19 of them hung on two level-3 trunk nets, which stretched one
of those nets to 375 um with an 80 ps slew and added about 32 ps to both figures (*Cause of the
1.0 clock tree* in the runs).

So the 1.2 tree is built from SLVT cells, which are about 15% faster at SS: a BUFx24 root,
BUFx16f and BUFx12f buffers, every register clock gate at ICGx8DC and sinks in clusters of up to
32. The tree and its taps hold about 700 SLVT cells, 1.3% of the block against the limit of 32%.
Repair never uses SLVT, so the clock cells are freed for the tree step alone. The tree
builder's own rule (double spacing) stays on the upper levels, and the trunk routes on M6 and M7.

The SRAM clock pins are clocked about 50 ps ahead of the flops that feed their address. This is
a designed offset, counted inside the insertion cap and not as skew. The macros need 50 ps of
hold on every input (55 ps with the derate below), and a flop that launches 50 ps after the
macro's edge covers most of it, which saves most of the hold buffers in front of 20 macros with
over 2,000 input pins between them. The read stage gains the same 50 ps. The select stage pays
for it (see `Clock budget`_).

The pclk tree is small (60 flops) and is built on its own.

SRAM clock gates
----------------

From release 1.2 every macro wrapper gates its macro's clock with ``stlb_clock_gate``. The
enable is the wrapper's chip enable (``ce & ~scan_en``), which also drives ``ce_in``, and the
test enable is ``scan_en``. So every access still gets its edge, a cycle with no access gets
none, and in shift the gate passes every edge while the macro stays disabled. Only the macro
sits behind the gate.

The gate is placed beside the macro's clock pin, and the net from gate to macro stays short and
unbuffered. The smaller gates of the kit take 50 to 140 ps into the 25 fF pin at SS, with 65 to
290 ps of slew, so the gate is from the DC family (x5p33 to x8, LVT or SLVT), which takes about
33 ps with 40 ps of slew.

The tree builder would make the gate an ordinary sink and balance it with the flops, which puts
the macro pin a gate's delay late. So the gate's clock pin is taken off the tree before the tree
is built. Once the register tree stands, each gate is tapped through a buffer from a tree net
that switches early enough, that is, at least 45, 75 or 105 ps before the macro's aim. Of those,
the four nearest the gate at each of the three rooms are tried, with the buffer beside the net's
driver so that the tree sees only its input, and the one whose macro arrival comes nearest the
aim is kept. A tap that is still later than the tolerance hangs on a net far from its gate, and
its buffer is then also tried halfway to the gate, where it splits the long wire. Only such taps
are tried there, because a buffer halfway puts its wire on the tree net, which was the cause of
the 1.0 tree's delay (*Release 1.3 clock tree* in the runs). A tap on the SRAM tap trunk (see
`Clock structure of release 1.5`_) is never tried halfway: the trunk feeds most of the taps,
and wire put on it slows every tap on it, where the trial sees only the taps placed before. With
the far bank taps halfway, the trunk's wire reached 200 um and the far taps switched 30 to 37 ps
after the trunk buffer (*Release 1.8 layout* in the runs). The aim is the mean arrival at the registers that drive the macro's address, less
50 ps, measured at the macro pin, so the gate's clock pin sees the edge earlier still, by the
gate's delay (about 80 to 100 ps early at SS).

Tree nets are a level (about 30 ps) apart, so each tap is then trimmed: the tap buffer's drive
(BUFx4 to BUFx24) and the gate's size and threshold are chosen together for the arrival nearest
the aim, and a tap that is still early by more than 4 ps gets one delay cell in front of its
gate. The trim runs on the global routes, where the long tap wires sit on their layers, and again
on the extracted wires of the routed layout in the ECO stage, and once more after that stage's
reroute, because the reroute moves the trimmed tap wires by up to 13 ps. Every macro's offset
must lie within 15 ps of its designed value at SS after routing.

The gate's enable is captured at the gate's clock pin, which is early by the offset and the
gate's delay, so the select stage's enable path pays that much more than in 1.0 (see `Clock
budget`_). At the first placement its slack, taken 106 ps early, was 157 ps or more from the
registers, so the enable is formed in the select stage as before.

Measured clock tree
-------------------

Our own clock script measures the tree of the final layout of release 1.2, 9,324 flops (40 of
them spares) and 20 SRAM clock pins on core_clk, with extracted parasitics. The 1.0 figures are
those of the closure layout (commit 584a715).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Corner
     - Insertion 1.0 (ps)
     - Insertion 1.2 (ps)
     - Skew 1.0 (ps)
     - Skew 1.2 (ps)
     - SRAM offsets 1.2 (ps, designed -50)
   * - SS
     - 344.6
     - 260.5
     - 78.7
     - 26.0
     - 43.7 to 52.8 early
   * - TT
     - 256.0
     - 202.6
     - 61.7
     - 21.4
     - 32.6 to 48.1 early
   * - FF
     - 206.7
     - 175.2
     - 52.7
     - 23.3
     - 26.5 to 49.1 early

The limits are 300 ps and 60 ps at SS and 350 ps and 80 ps at TT and FF, and every figure meets
them. The offsets are trimmed at SS, and they move at the other corners because the tap paths
have a larger share of wire delay than the register paths. In 1.0 the SRAM clock pins saw the
edge 9 to 76 ps ahead of their registers at SS against the designed 50 ps.

Clock structure of release 1.5
------------------------------

Release 1.4 kept the tree that the builder chose on the smaller outline. Its root buffer stood
29.6 um into the core in channel 0, and the root net ran 325 um to 19 taps, 12 of them SRAM tap
buffers, with 26.7 ps of wire between the earliest and the latest branch. The skew over the flops
was 47.6 ps at SS, and the block carried 5,152 hold buffers. Release 1.5 keeps the netlist, the
placement (byte for byte), the pins and the grid of 1.4 and changes the tree and the scan order.

The root. The ``core_clk`` pin stands at mid-height of the west edge (y = 140.4 um). A BUFx24
SLVT root buffer is placed by script in the front-end strip beside it, at (2.6, 140.4) um, and
fixed. The port net and the root are kept from the tree builder, which would otherwise put a root
of its own at the middle of the sinks, as it did in 1.4.

The trunk, as derived. The 9,275 core_clk flops lie in the regions of the floorplan as follows,
and each group's branch point is the middle of its flops:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Region
     - Flops
     - Centre of the flops (um)
     - From the central point (um)
   * - front end, south and north of the root
     - 1,338
     - (5, 90) and (6, 179)
     - 92 and 86
   * - channel 0 south / north
     - 946 / 714
     - (42, 153) / (41, 206)
     - 24 / 78
   * - channel 1 south / north
     - 1,144 / 798
     - (103, 153) / (102, 220)
     - 69 / 135
   * - south band, three parts of about a channel half's flops
     - 4,335
     - (35, 74), (67, 82), (122, 79)
     - 79, 72, 130

The central point that makes the longest leg shortest is the Manhattan centre of the group
centres, (50.2, 137.2) um, 47 um east of the root, and the longest leg is 135 um (channel 1
north). A trunk of equal legs to these nine branch points needs, for the same cells and the same
wire on every leg, a BUFx24 at the central point and a midpoint buffer 67.5 um out on each leg.
That costs 149 ps at SS from the pin to the branch inputs (root 29 ps, root net 21 ps, leg driver
34 ps, midpoint 29 ps, wires 21 ps, port 15 ps), while the subtrees below the branch points need
up to 214 ps, because the 32 parked-load entries' gates each reach 62 flops over 170 um. Built,
the trunk of equal legs put the latest flop at 333.2 ps at SS after routing, over the 300 ps
limit (*Release 1.5 clock structures* in the runs), so it is not the release structure. It stays
in the flow as ``CLOCK_STRUCTURE=legs``.

The trunk, as built. Below the fixed root the builder builds the whole core_clk tree in one call,
with the register clock gates as sinks and their subtrees balanced against the rest. Its central
buffer stands at (38.8, 133.1) um, 40 um from the root, and its first levels are about a cell and
30 um of wire apart, so the tree reaches its branch points 50 to 60 ps earlier than equal legs
would.

- The SRAM taps hang on a net of their own, driven by a buffer of the central buffer's cell beside
  it from the root net, so that the central net carries only the branches. With the taps on the
  central net, 12 tap buffers stretched it to 269 um and left 17 ps of wire between its
  branches.
- The builder balances on placement estimates with the clock wires taken on M6
  (``clock_estimate_layer``), because the routed upper levels lie on M6 and M7. With the M5
  estimate it fed the gates of widely spread flops too early, and the routed skew was 41.9 ps.
- The ECO stage trims the skew on the extracted wires (``flow/clock_skew_trim.tcl``). A leaf cell
  whose flops all arrive more than 22 ps ahead of the latest flop at SS takes the next slower
  threshold of the same cell (SLVT, then LVT, then RVT), which keeps its footprint, pins and
  wires, and a leaf still early after RVT passes the trim to its parent. A swap never makes a
  flop later than the latest one. The release layout swapped 102 cells. The ECO stage does not
  reroute a cell whose threshold alone changed.
- A register clock gate is fed wherever the builder places it in the tree, and its own subtree
  reaches every flop it gates. 70 of the 102 register gates have flops in two or more regions;
  the widest spread of arrivals under one gate is 17.0 ps at SS (parked-load entry 24). The MSHR
  file and the parked-load buffer stay spread as in 1.4 (R31).

The pclk tree is built by the same call, as before. The spare flops stay on the core_clk tree.

.. list-table:: Measured on the final layout, own clock script
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, 1.5 (1.4)
     - 249.3 (262.0) ps
     - 192.9 (207.1) ps
     - 165.6 (180.2) ps
   * - skew over the flops, 1.5 (1.4)
     - 21.8 (47.6) ps
     - 22.0 (42.6) ps
     - 24.8 (42.8) ps
   * - worst SRAM offset error against 50 ps early, 1.5
     - 2.5 ps
     - 18.6 ps
     - 27.5 ps

The latency of each region's flops lies between 227.5 and 249.3 ps at SS and between 140.8 and
165.6 ps at FF, and the region means within 3.0 ps of each other at SS (233.5 to 236.6 ps). The
static drop at the root, from the own estimate at the tree stage, is 0.54 mV on VDD and 0.90 mV
on VSS, against 1.75 and 3.38 mV at the 1.4 root in channel 0.

Clock and repair from release 1.7
---------------------------------

Release 1.7 keeps the 1.5 structure (root at the pin, the builder's tree below it, SRAM taps on a
net of their own, scan by clock leaf) and changes what follows the tree.

- The SRAM tap trunk stands 40 um from the root toward the middle of the SRAM gates
  (``clock_tap_trunk_reach``), no longer beside the builder's central buffer. When the builder put
  that buffer in the south band, 109 um from the root, the bank 1 taps hung 200 to 225 um from the
  trunk and one stayed 16.7 ps late after every trim. At 40 um, as the 1.5 trunk stood, the worst
  macro lands within 10.3 ps at SS.
- The setup repair runs first, then the skew trim. A leaf may take a slower threshold only if
  every path that its flops launch keeps the setup margin, and a clock gate's own enable check
  counts too, because a slower gate has a longer setup time. A step is kept only if every hold
  check that the leaf captures, scan-in pins from the previous leaf of a chain included, keeps
  +5.3 ps at SS and FF without a new buffer (``trim_hold_floor``); the functional constraints time
  the scan-in pins, so one session covers both modes. Leaves that capture the worst setup are
  trimmed first. The trim runs at the tree stage and again on the rerouted wires after the routed
  repair, and prints each step with the worst launched setup and the worst captured hold.
- A register clock gate whose flops capture a path below the margin more than the 22 ps skew aim
  before it launches takes its clock from a net that the launching flop's clock passes below the
  point where the two clock paths part, with its threshold as a fine trim, if the failing path
  gains, the paths that the gate's flops launch keep the margin, the paths that they capture keep
  the hold floor, and no flop becomes the latest. In release 1.7 no gate met the condition after
  the margin repair, so none moved.
- Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the rest of
  the flow leaves out. On the extracted wires a hold cell is removed when the worst hold through
  it, less its own delay, clears the routed margin by 3 ps, and the repair then runs once more.
  The tree and route stages repair on estimates, and on the routed wires most of their cells left
  more than 30 ps of hold. The release layout keeps 1,024 hold cells.

Clock gating and scan
---------------------

Register groups with a common enable (port queue entries, stage payloads, MSHR and parked-load
entries, the request and response registers of the APB side, the counters) sit behind the
clock gate wrapper, whose test enable is ``scan_en``, so gated registers shift in scan. From release 1.2 each SRAM macro sits
behind a gate of its own as well (see `SRAM clock gates`_).

Scan flops replace every flop after the floorplan. ASAP7's scan flop has only an inverted
output, so the chains invert, and a chain of odd length returns its input inverted. There are
eight chains.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Flops
     - Rule
   * - 0 to 6
     - core_clk
     - lengths within 5% of each other (longest at most 1.05 times the shortest)
   * - 7
     - pclk
     - all pclk flops

The clocks are never mixed on one chain, which avoids lockup latches. The chains are first
stitched by location after the first global placement, so that the placer sees their wires. From
release 1.5 they are stitched again once the clock tree stands, by clock leaf
(``flow/scan_order.tcl``). A flop's leaf is the cell that drives its clock pin. The core_clk
leaves are cut, whole where the count allows, into seven slices of equal flop count from west to
east, one a chain, matched to the ``scan_out`` pins from west to east. Within a slice the leaves
run in bands of 8.64 um from north to south, turning at each band, and the flops of one leaf
follow each other, so the chain ends near its pin on the south edge. Chain 7 is ordered the same
way on the pclk tree. No chain ends on the first stage of a synchronizer; if the last flop would
be one, the nearest flop before it takes the end. Buffers that repair left on the old chain nets
are removed. In release 1.5, 94.2% of consecutive flop pairs share a leaf (42.7% before the new
order), and consecutive flops differ in clock arrival by at most 18.0 ps at SS (33.2 ps in 1.4).
The chains hold 1,308 to 1,329 core_clk flops and 60 pclk flops. Because the chains change after
placement, the chain items of the floorplan and scan check and the scan shift simulation read the
final layout and netlist (R34). While ``scan_en`` is high the SRAM enables are forced off, so shifting
neither writes nor reads a macro.

In the shift mode the pclk registers are clocked up to about 120 ps before the core_clk ones at
FF, and ``scan_en`` may change just after either edge. Its port buffer is therefore followed by
three delay cells (about 35 ps each at FF) ahead of its buffer tree, which keep it stable past the
later edge at every core_clk scan enable. Setup has the whole 5 ns budget to spend.

Crossings
---------

Only the APB handshake and the core reset status cross between the clocks. The request, the
acknowledge and ``core_ready`` each pass a two-flop synchronizer (``stlb_sync``), which resets
synchronously from the registered reset of its own clock. The address, write data and read data
cross only while the synchronized request or acknowledge holds them, and they are loaded two
synchronizer edges after it rises, so they have settled for more than a period when sampled.
Every crossing path is bounded at one core_clk period (1,000 ps from release 1.3). The bound
starts at the registers that launch the crossings, which are the only register paths between
the clocks, and not at the clocks. In the shift mode ``scan_en`` therefore keeps its own 5 ns
budget and its hold check into the pclk domain.

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - From
     - Signal
     - To
     - Scheme
   * - pclk
     - ``request``
     - core_clk
     - synchronizer, reset value 1
   * - core_clk
     - ``acknowledge``
     - pclk
     - synchronizer, reset value 1
   * - core_clk
     - ``core_ready``
     - pclk
     - synchronizer, reset value 0
   * - pclk
     - ``request_addr``, ``request_write``, ``request_wdata``
     - core_clk
     - loaded into the command registers while the synchronized request is high
   * - core_clk
     - ``response_rdata``, ``response_error``
     - pclk
     - loaded into ``prdata`` and ``pslverr`` while the synchronized acknowledge is high

Clock budget
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - core_clk insertion delay
     - 300 ps at SS, 350 ps at TT and FF
     - all sinks, SRAM pins behind their gates included
   * - core_clk skew
     - 60 ps at SS, 80 ps at TT and FF
     - over the flops
   * - SRAM clock offset
     - 50 ps early, within 15 ps at SS
     - inside the insertion cap, not counted as skew
   * - SRAM gate enable
     - setup at the gate's clock pin
     - early by the offset and the gate's delay, about 80 to 110 ps at SS
   * - uncertainty
     - 35 ps setup, 8 ps hold
     - both clocks
   * - on-chip variation
     - 5%
     - early and late derate on every path
   * - SRAM views
     - 10% derate
     - the macros have only a typical view

Read stage at SS
----------------

Every stage has about 900 ps of logic at SS (0.63 V, 100 C) at the 1,000 ps of release 1.3. The
read stage is the tightest, and we budget it as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - -35
   * - skew allowance (aim)
     - -60
   * - capture flop setup (estimate)
     - -25
   * - SRAM clock to output, 218 ps with the 10% derate
     - -240
   * - 5% late derate on about 840 ps of path
     - -42
   * - left for wire, way compare, parity and hit select
     - about 600

The 50 ps SRAM clock offset is kept as reserve and is not counted above. The way compare and the
parity check reduce in parallel at each macro, and the hit select is an AND-OR, so only about
60 bits of hit result per bank leave the channel. The other paths to watch are the merge compare
with its bypass, the parked-load wakeup, flush and oldest select, and the select stage's drive to
eight macros. We fix them in the RTL until placed timing at SS is within 5% of the period.

Select stage at SS
------------------

The select stage drives the SRAM address, write data and chip enable. From release 1.2 the chip
enable is also the enable of the macro's clock gate, and the gate latches it at its own clock
pin, which sees the edge early by the designed offset and the gate's delay. The enable path's
budget is therefore the tightest of the stage.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - -35
   * - gate clock early against the registers (offset and gate delay)
     - -110
   * - gate enable setup at SS (estimate from the kit's view)
     - -67
   * - 5% late derate on about 790 ps of path
     - -40
   * - left for the select logic, the enable and its wire
     - about 750

The select logic needs much less. In release 1.2 the final layout had 144.9 ps or more on every
register path to a gate enable at 1,111 ps (*Release 1.2 sign-off* in the runs). At 1,000 ps the
1.2 layout kept 28.4 ps or more (*Baseline at 1,000 ps*), and the 1.3 layout has 74.5 ps or more
at placement, with the gate's clock taken 106 ps early, and 76.0 ps or more on the final layout.
So the enables stay in the select stage. ``scan_en`` no longer reaches them in the functional
mode, because that mode holds it at 0.

Timing at sign-off
------------------

The whole sign-off of the release 1.3 layout (commit 7b9983a, *Release 1.3 sign-off*) timed it
with extracted parasitics at 1,000 ps, in both modes at SS, TT and FF. Every timing check passed,
and the worst slacks are these beside those of 1.2 at 1,111 ps (commit e4b22bb) and of the 1.0
closure layout (commit 584a715).

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 14 14 40

   * - Check
     - Mode
     - Corner
     - 1.0 (ps)
     - 1.2 (ps)
     - 1.3 (ps)
   * - setup
     - func
     - SS
     - +35.9
     - +35.0
     - +38.7
   * - hold
     - func
     - FF
     - +6.3
     - +5.0
     - +2.9
   * - setup
     - shift
     - SS
     - +912
     - +943
     - +820.5

In 1.0 the worst functional path was the flush compare against the parked loads, and in 1.2
``scan_en`` into an SRAM gate's enable. In 1.3 ``scan_en`` is held at 0 in the functional mode,
and the worst path is the invalidation request from its pin into the invalidation unit. The
worst hold path in both modes is a scan path from a response register into a parked-load entry,
at FF. Paths
through the macros are estimates, because the SRAM timing views are typical only.

Setup margin
------------

From release 1.7 the setup repair at placement, after the tree and after routing aims at 32 ps in
our extraction instead of 0. Sign-off's own extraction reads setup differently from ours, and not
by the same amount everywhere, so the margin comes from the endpoint group that reads least
favourably. On the first routed 1.7 layout every functional endpoint that sign-off times was
compared with ours (*Release 1.7 first margin run*). Among the endpoints within 100 ps of our worst
slack, sign-off read at most 3.7 ps below us on register data pins, at least 3.5 ps above on
clock-gate enables, and SRAM inputs and output ports had no endpoint there. The margin for the
target of +27.6 ps is therefore 27.6 + 3.7 = 31.3 ps, rounded to 32 ps. The aim of +43.8 ps
would need 47.5 ps, and a trial at 48 ps left 36 ps of skew after the trim, so the aim is not
forced through the margin.

The repair makes no endpoint worse than the margin, and the skew trim after it keeps every launched
path at the margin, so the routed layout's worst slack lies above the margin in our extraction.
Hold is repaired to 5 ps at the tree and route stages and to 6.5 ps on the extracted wires, since
near the margin sign-off read hold at most 0.94 ps below ours (1.5) and 0.73 ps (1.7), which
keeps the +5.3 ps target.

One layout for both grades
--------------------------

The 900 MHz part uses the layout of the 1.0 GHz grade. Its functional constraints differ only in
the period and the crossing bound, 1,111 ps for both. The corners, derates, uncertainty, clock
tree and port budgets stay, and the budgets are absolute times that the neighbours and the wires
across the core keep at either grade. So every register path and every port path inside the
block gains the 111 ps of the period, hold does not depend on the period, and the shift mode runs
at 10 ns in both. A layout that closes at 1,000 ps therefore closes at 1,111 ps with 111 ps more
setup slack. The final 1.3 layout timed at 1,111 ps gives +152.0 ps of setup at SS against
+41.0 ps at 1,000 ps, with hold unchanged (*The 1.3 layout at 1,111 ps* in the runs).

Sizing
======

``NUM_MSHR`` is the only sizing parameter, and it may be 6 to 12. The plan started at 8 with
about 1,000 cells an MSHR, and set the value after the first synthesis to bring the cell count
nearest 50,000:

``NUM_MSHR = min(12, max(6, 8 + round((50,000 - N8) / 1,000)))``

where N8 is the cell count at 8. The first synthesis (slow corner, registers kept) gave the
counts below, which include the 20 macros.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_MSHR``
     - Cells
     - SLVT share
   * - 8
     - 37,331
     - 0.6%
   * - 10
     - 41,110
     -
   * - 12
     - 43,526
     - 0.8%

An MSHR costs about 1,550 cells, more than planned. With N8 = 37,331 the rule gives 21, and
with the measured cost it would give 16. Both are clamped to 12, which is therefore the value
of ``NUM_MSHR`` and the default of the RTL. The SLVT share stays far below the 32% limit.

Each MSHR has two comparators, one against the read-stage lookup of its own bank and one against
the unassigned head. One read-stage comparator per MSHR is enough, because the read stage holds
at most one lookup per bank and an MSHR's ``VPN[0]`` names its bank.

RTL freeze
----------

The RTL is frozen at ``NUM_MSHR`` = 12. Releases 1.0 to 1.3.1 also froze the 148.176 x 295.920 um
core outline that 1.0 sized at 52% starting utilization; release 1.4 derives a smaller outline
from the macro arrangement and the region sizes (`Outline`_), with the same RTL. After freeze,
an RTL change needs a reason from a report, a review or a failing test.

The cell counts of the frozen RTL come from the closure layout (commit 584a715). The RTL guards on
the x sources of the equivalence reference (see `X sources`_) added 581 cells after freeze, and
the spare cells are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - Cells
     - SLVT share
   * - synthesis, with the 20 macros (9,344 registers)
     - 43,356
     - 0.8%
   * - placed, without the 480 spare cells
     - 50,870
     - 0.1%
   * - final, after the clock tree and hold repair, without the spare cells
     - 56,746
     - 0.0%

Floorplan
=========

Release 1.4 takes a smaller outline of the same shape, with the same RTL, clocks, ports and
targets. The figures of this section are measured on the 1.4 layout (floorplan of commit 94e87a5, tree
of a979a92; run records *Release 1.4 candidate outline*, *Release 1.4 clock tree* and *Release
1.4 sign-off*), unless they are marked as planned.
The outline of releases 1.0 to 1.3.1 is kept beside them for comparison.

Outline
-------

The die is a rectangle of about 2:1 with the long edges west and east, height over width between
1.9 and 2.1. The die-area goal is at most 38,900 um2 (85% of the 45,785 um2 of 1.3.1), aiming at
36,600 um2. The outline is derived from the macro arrangement and what each region must hold; the
floorplan script computes it from the layout settings and reports each step
(``reports/floorplan.txt``). Macro origins sit on a grid of 0.432 um in x and 2.16 um in y, the
core edge on the same grid, with a margin of 2.16 um to the die on every side.

Releases 1.0 to 1.3.1 sized the core at 52% starting utilization and gave the bank band 60% of
the core height. At the heights of 1.4 that rule would raise the core to about 288 um and the
aspect to 2.2 or more, so 1.4 uses the fixed bank height instead.

*Width.* Across the bank row the core holds the front-end strip, one halo, the four STLB macros,
the gap behind the two banks and the two bank channels:

``W = 8.208 + 2 + 4 x 16.72 + 4.32 + 2 c``

* The front-end strip keeps its rule (its modules at 55% over the core height, at least 8 um):
  455 um2 gives 1.1 um, so the strip takes its minimum, 8.208 um on the grid.
* The macro backs of the two banks stand two halos apart, 4.32 um on the grid (11.664 um in
  1.3.1). Nothing is placed between two halos, so the old gap held only soft-blocked rows.
* A bank channel must carry the vertical wires between its macros. The most in any channel of
  1.3.1 were 985 signal wires across the south end of bank 0's channel (M3 415, M5 350, M7 220,
  counted on the final DEF of 1.3.1). The free vertical tracks are M3 (0.036 um pitch, 27.8 per
  um) and M5 (0.048 um, 20.8 per um) whole and M7 (0.064 um, 15.6 per um) less the 21.5% under its straps at 2.376 um per net, 60.9 tracks per um in all. At 70% of them the channel needs
  985 / (0.7 x 60.9) = 23.1 um, 23.328 um on the grid. The channel's cells (way checks, select
  stage and what the placer adds) need far less: 1,071 um2 in the fullest half of a 24 um
  channel is 62% of its rows.

That gives ``W`` = 128.064 um, 128.304 um on the grid.

*Height.* The core holds the bank band and the south band:

``H = 172.64 + H_s``

* The bank band is two 84 um macros a column, the 2.16 um step between them and the halo below,
  on the grid: 84.24 + 86.40 + 2 = 172.64 um.
* The south band (width ``W - 8.208``) holds the walk cache, the walker strip and the logic that
  1.3.1 placed there. Its free rows must take the 4,685 um2 of cells and spares that the 1.3.1
  south band held on its final layout, hold buffers included, at the planned 70%, which is
  6,693 um2. The walk cache blocks 5,917 um2 of it: four columns of 16.72 um macros with their
  halos and the two halos behind the way pairs (83.2 um), three levels high with the steps and
  the upper halo (71.12 um). So ``(W - 8.208) x H_s = 12,610 um2``.

At ``W`` = 128.304 um that gives ``H_s`` = 105.0 um and a core of 278.64 um on the grid, a die of
132.624 x 282.960 um, 2.134 high for its width. The script widens the core by one grid step at a
time until the die is within 2.1: at 129.600 um it is still 2.113, and at 130.032 um the south
band needs 103.5 um and the core 276.48 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - Release 1.3.1
   * - die
     - 134.352 x 280.800 um
     - 152.496 x 300.240 um
   * - die area
     - 37,726 um2 (82.4%)
     - 45,785 um2
   * - core
     - 130.032 x 276.480 um (35,951 um2)
     - 148.176 x 295.920 um (43,848 um2)
   * - height over width (die)
     - 2.090
     - 1.969
   * - starting utilization (cells after scan and macros over the core)
     - 63.4%
     - 51.9%
   * - bank channel, between macros
     - 24.3 um (20.3 um of rows)
     - 29.4 um
   * - gap behind the macro backs
     - 4.32 um
     - 11.664 um

The outline meets the goal with 1,174 um2 to spare. It does not reach the aim of 36,600 um2. At
the aim and 2.1 the core would be about 127.7 x 273.0 um, and the south band's free rows about
6,070 um2, which holds its 4,685 um2 at 77%, over the planned 70%. To stay at 70% some 435 um2
would have to leave the south band, and a unit that leaves moves whole into one channel. The
MSHR file is the first to move, and at 1,307 um2 it would take the south half of either channel
from about 54% to over 125% (rows of about 1,760 um2), far over the 80% limit; so the aim is not
taken. After placement the cells, spares, taps and macros fill 65.6% of the core, and 67.5% on the final layout (8,655 um2 of standard cells and 50 um2 of spares).

Regions
-------

.. code-block:: text

   north
   +--+----------------------+----------------------+
   |f | bank 0               | bank 1               |
   |r | [MY] |ch 0 N| [R0]   | [MY] |ch 1 N| [R0]   |
   |o | [MY] |ch 0 S| [R0]   | [MY] |ch 1 S| [R0]   |
   |n +----------------------+----------------------+
   |t | south band: MSHRs, parked loads, fill,      |
   |  | invalidation, APB and CSR logic             |
   |e +-------------------------------------+-------+
   |n | walk cache, a row a level           |walker |
   |d | [MY]|ch|[R0][MY]|ch|[R0]           | AXI   |  east: AXI pins
   |  |  ptr    tag  ptr    tag             |       |
   +--+-------------------------------------+-------+
   south: APB, pclk and scan pins

* The front end is a strip along the west edge, full height, 8.208 um wide, holding the port
  queues, the boundary registers, the arbiter and the response registers.
* The banks fill the north of the core east of the strip, from y = 108.0 um (the region starts
  at its halo, 106.0 um). Each bank is two columns of two ``fakeram_256x128``; the west column
  is mirrored (MY) and the east column R0, so the pins of both face the channel between them.
  Bank 1 ends flush with the east core edge. The two banks stand back to back, 4.32 um apart,
  with a soft blockage between their halos. Each channel is a region of its own, split at the
  middle of the step between the lower and the upper macros into a south and a north half.
* The south band (121.8 x 103.8 um) holds the MSHRs, the parked loads, the fill, the
  invalidation and the APB, CSR and event logic above the walk cache. The twelve
  ``fakeram7_128x64`` stand in three rows at the south edge, one per level (level 2 lowest), and
  four columns, each way's pointer macro (MY) and tag macro (R0) facing a 12.96 um channel, the
  two ways back to back 4.32 um apart. The walker and the AXI registers take the 13.2 um strip
  east of the walk cache. West of the walk cache only 7.5 um is left, under the 7.56 um minimum
  row piece, so that strip has no rows, and the APB logic stands above the walk cache.
* Every macro has a 2 um halo. Macros stacked in a column keep one 2.16 um step between them,
  because the lowest pin of the upper macro sits 48 nm above its edge. The five narrow gaps behind
  macro backs carry soft placement blockages.

The macros are placed at these origins (lower left corner, in um).

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Macros
     - Orientation
     - x
     - y
   * - STLB, west columns (ways 0 and 1)
     - MY
     - 12.096 (bank 0), 74.304 (bank 1)
     - 194.400 (ways 0, 2), 108.000 (ways 1, 3)
   * - STLB, east columns (ways 2 and 3)
     - R0
     - 53.136 (bank 0), 114.912 (bank 1)
     - as the west columns
   * - walk cache, pointer macros
     - MY
     - 19.872 (way 0), 70.416 (way 1)
     - 2.160 (level 2), 25.920 (level 3), 49.680 (level 4)
   * - walk cache, tag macros
     - R0
     - 49.248 (way 0), 100.224 (way 1)
     - as the pointer macros

The density of a region is its cell area, spares included, over its free row area; rows in
halos and under soft blockages belong to no region, and fillers and decaps count as free. Each
region is planned at no more than 70% at placement. The utilization check
(``scripts/utilization.tcl``) fails any region over 80%, on the placed layout and on the final
layout with the hold buffers (``make utilization``); it was seen to fail on a copy of the placed
layout with the parked-load buffer moved into the south half of channel 0 (146.3%,
``make utilization-overfill``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Region
     - Rows (um2)
     - Placed cells (um2)
     - Placed density
     - Final cells (um2)
     - Final density
   * - front end
     - 2,185
     - 931
     - 42.6%
     - 1,093
     - 50.0%
   * - channel 0 south
     - 1,766
     - 958
     - 54.3%
     - 1,047
     - 59.3%
   * - channel 0 north
     - 1,730
     - 1,078
     - 62.3%
     - 1,124
     - 64.9%
   * - channel 1 south
     - 1,728
     - 881
     - 51.0%
     - 922
     - 53.3%
   * - channel 1 north
     - 1,693
     - 555
     - 32.8%
     - 653
     - 38.6%
   * - south band
     - 6,711
     - 3,607
     - 53.7%
     - 3,867
     - 57.6%

In 1.3.1 the front end, the bank region and the south band were placed at 21.1%, 28.4% and
41.3%.

*Where the units land.* No unit is fenced: the timing-driven placer puts each cell, and the
region check bounds the density. The plan had the MSHR file and the parked-load buffer whole in
the south band, and never split across the two channels (R25). They are not placed so, in 1.4 or
in 1.3.1: on the final layout of 1.3.1 the parked-load buffer had 1,081 of its 2,035 um2 in the
bank region and 179 in the front end, and the MSHR entries 473 of their 1,302 um2 in the bank
region. In 1.4 (the candidate's final layout, whose placement the release keeps) the parked-load buffer has 756 um2 in the north half of channel 0, 460 in the
front end, 454 in the south band and 364 in the south half of channel 0; the MSHR entries have
625 um2 in the south band, 398 in channel 0 and 237 in channel 1. Holding both units whole in the
south band would take about 6,650 um2 of south logic, 9,500 um2 of rows at 70%, and an outline
larger than the goal. The paths that the split would slow (merge, wakeup, oldest select) are
timed by class at placement and at sign-off: the merge and wakeup class has +62.8 ps at placement
(+53.2 ps in 1.3.1), and the whole layout +43.8 ps at sign-off (+33.4 ps in merge and wakeup on our extraction).

Spare cells
-----------

We carry spare cells so that a fix after tape-out changes only metal. They go in right after the
scan stitch, before timing-driven placement, in islands of twelve: one ``TIELOx1`` and the mix
below. Each island is named by its region and number, and each cell by its type and index, for
example ``spare_banks_4_nand2_0``.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Per island
     - Note
   * - ``INVx2``
     - 2
     -
   * - ``BUFx2``
     - 1
     -
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     -
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     -
   * - ``AO22x1``
     - 1
     - the 2:1 mux, with an island inverter on the select, because the kit has no mux
   * - ``DFFHQNx1``
     - 1
     - clocked by ``core_clk``, off the scan chains
   * - ``TIELOx1``
     - 1
     - drives every input of the island

The islands number 1.1% of the function's cells at the first placement, divided by twelve. The
timing-driven placement that follows adds about 14% of buffers, so the spares end near 1% of the
placed function. The islands are shared out over the three regions in proportion to placed cell
area, then within each region over 15 um tiles in the same way. Each island takes the free run of
sites nearest to the centre of its tile's cells, on a row, clear of taps, halos and blockages.

Every input is tied and every output is open. The gates and tie cells are dont_touch, so repair
never sizes, moves or rewires them. The flops are not, because the tree builder has to connect
their clock pins. They join the clock tree on purpose, so an ECO can use one without building a
clock branch. They stay plain flops, and the scan check lists them apart from the chains.

The floorplan check holds the total to 0.8% to 1.5% of the function's cells. A region's share of
the spares may differ from its share of the logic by a quarter of that share, or by one island
where that is more, because the buffers of timing-driven placement land mostly in the banks after
the islands are placed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Logic share at the check
     - Islands
     - Spare cells
   * - front end
     - 5.5%
     - 2
     - 24 (5.0%)
   * - banks and channels
     - 33.3%
     - 11
     - 132 (27.5%)
   * - south band
     - 61.2%
     - 27
     - 324 (67.5%)

The closure netlist has 43,348 function cells at the first placement, which gives 40 islands and
480 spare cells, 0.97% of the 49,656 function cells at the check. The 40 flops join about 9,300
on core_clk, and the tree moves more from one placement to the next than they cost. At SS after
routing the insertion delay was 338.7 ps with the spares against 333.8 ps without on the earlier
power grid, and 367.3 ps without them on the current one, against 344.6 ps with them in the
closure layout, for a limit of 350 ps.

Pins
----

The pins follow a pin plan (``flow/pins.tcl``). Each interface is a group, and a group's pins
run in one direction along its edge: up the west and east edges, east along the south edge. In a
group the ports come in the order of the RTL and each bus from bit 0, one pin a pitch, with a gap
of four pitches between groups. The pitch is 0.192 um (four tracks) on M4 at the west and east
edges and 0.144 um (three tracks) on M5 at the south edge. The script finds each group's ports by
name in the database and places them on tracks; it holds no coordinates. The floorplan check
holds every pin to its edge and layer, the lookup pins beside the banks, the flush, invalidation
and context pins below them, the clock and reset within 5 um of mid-height, the AXI pins in the
lower half of the east edge, and every group's bits in order at the pitch.

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 8 26

   * - Edge
     - Group, from first pin to last
     - Pins
     - Layer
     - Span, centre of first to last pin (um)
   * - west
     - lookup port 2
     - 120
     - M4
     - y 116.796 to 139.644
   * - west
     - ``core_clk``, ``core_rst_n``
     - 2
     - M4
     - y 140.412 (mid-height of the die, 140.4), 140.604
   * - west
     - lookup port 1, then lookup port 0
     - 240
     - M4
     - y 141.372 to 164.220, 164.988 to 187.836
   * - west
     - context, invalidation, flush (below the banks, from the bank region down)
     - 106
     - M4
     - y 83.916 to 105.228
   * - east
     - AXI read data channel, then read address channel
     - 149
     - M4
     - y 39.564 to 53.196, 53.964 to 68.556 (centred on the south band)
   * - south
     - APB (``pclk``, ``presetn``, then the APB ports)
     - 84
     - M5
     - x 37.020 to 48.828 (centred on the walk cache's way 0 channel)
   * - south
     - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 17
     - M5
     - x 92.508 to 94.812 (centred on the way 1 channel)

The edges are those of 1.3.1. The clock and reset stay at mid-height of the west edge among the
lookup pins, so the clock root keeps its place relative to the banks (R26). The south pins route
north over the walk cache on M5, which the SRAM macros leave free. The 1.3.1 Pins section said
that the lookup pins spread over the 172.6 um beside the banks; on the 1.3.1 layout all 360 sat
within 34.7 um (125.5 to 160.1 um), at the places that the pin placer of release 1.0 had chosen
(R28). In 1.4 they span 71 um.

Power grid
==========

The grid is built from these layers.

* M1 rails along the standard-cell rows, 0.018 um wide.
* Stacked vias from the M1 rails up to M7, at every M7 strap of the rail's net. M2 to M5 carry
  only the landing pads of these stacks.
* Vertical M7 straps, 0.16 um wide, VDD and VSS alternating every 1.188 um (2.376 um per net; 3.6 um
  up to release 1.3.1).
  block pins VDD and VSS are these straps.
* Horizontal M6 straps at minimum width (0.032 um), each in the middle of a row, one of each
  net every 78 rows (21.06 um), with VDD and VSS 39 rows apart. They mesh the M7 straps and
  connect to M7 only.
* Stacked vias from the M7 straps down to the M4 supply stripes of the macros.

The grid generator cuts the core grid at the macro halos, so no M6 strap crosses a macro and M6
stays free over the STLB banks for the westbound hit results. Row pieces narrower than 7.56 um
are removed in the floorplan, so every rail that is left meets a strap of each net.

Nothing is drawn above M7. The trimmed technology (no M8, M9, V7 or V8) is derived from the kit
at build time, and a script of our own fails the GDS on any shape on those layers. The stacks
that reach M7 and the M6 to M7 vias are spread to a 0.078 um cut pitch, because the default V6
arrays break the deck's 45 nm V6 spacing (V6.S.1-2-3).

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 16 22 24

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Tracks taken
     - Planned
   * - M1
     - horizontal
     - 0.018
     - 0.54
     -
     - as built
   * - M2 to M5
     - 
     - 
     - 
     - landing pads of the stacks only
     - as built
   * - M6
     - horizontal
     - 0.032
     - 21.06
     - under 1%, none over macros
     - 0.288 um at 21.6 um
   * - M7
     - vertical
     - 0.16
     - 2.376 (3.6 up to 1.3.1)
     - 8 of every 37, about 21% (14% at 3.6 um)
     - 0.288 um at 14.4 um

Landing pads
------------

Each rail stack puts two V1 cuts on an M2 pad. The grid generator draws that pad from the kit's
M2 to M1 via rule, which leaves only 2 nm of M2 past the outer cuts. The deck counts a cut edge
with less than 5 nm of M2 beyond it as having no end cap, and two such cut corners must be 30 nm
apart (V1.S.3), so signal vias beside a stack broke the rule (99 markers in the sampled windows
of sign-off pass 2). After the grid is built, every rail stack's M2 pad is therefore lengthened
to 7 nm past its outer cuts, at the cut's own height, which gives each cut the end cap. An
earlier layout doubled every rail on M2 instead, as the kit's own grid does. That cleared the
rule too, but the product stack gives the grid no M2.

Power estimate
--------------

The plan counted the macros at full activity and estimated the logic as ``alpha C V^2 f``, with
internal power taken equal to switching power. The power check runs the workload
(``+test=workload``) at the typical corner on the final netlist, over the whole run. Its figure
is an estimate, because the SRAM views are typical only. The macro figure is the Liberty power of
the SRAM views plus the specification's power per macro at full activity (5 mW for an STLB
macro, 2 mW for a walk-cache macro), which is added whatever the macro does.

The SRAM views charge 1.345 pJ on each rise and each fall of ``clk`` with no condition on
``ce_in``, which is 2.419 mW per macro at 899 MHz. In release 1.0 every macro clock pin hung on
the ungated tree, so the 20 pins drew 48.4 mW of the 122.4 mW that the closure sign-off measured.
From release 1.2 each macro is clocked through a gate whose enable is its chip enable (see
`SRAM clock gates`_), so each access costs one rise and one fall (2.69 pJ) and an idle cycle
costs nothing.

We count each macro's accesses in the workload with a counter bound into the testbench
(``scripts/macro_accesses.sv``, ``make macro-accesses``). It counts the rising core_clk edges at
which ``ce_in`` is high, and the rises of the macro's own clock pin. With the gated wrappers the
two counts are equal for every macro, and with the 1.0 wrappers the pin rises in every cycle.
The run lasts 6,208 cycles (6,903.3 ns), and the share is the accesses over the cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macros
     - Accesses
     - Share
   * - bank 0, ways 0 to 3
     - 4,387, 4,326, 4,306, 4,302
     - 0.69 to 0.71
   * - bank 1, ways 0 to 3
     - 3,462, 3,390, 3,372, 3,371
     - 0.54 to 0.56
   * - walk cache level 4, way 0 and way 1 (tag and pointer each)
     - 320, 303
     - 0.05
   * - walk cache level 3, way 0 and way 1
     - 332, 315
     - 0.05
   * - walk cache level 2, way 0 and way 1
     - 560, 531
     - 0.09
   * - all 20 macros
     - 35,638
     - 5.741

Every lookup reads the four ways of its bank, so the ways of a bank differ only by their fill
and invalidation writes. Bank 0 is busier because the workload's collide phase sends all its
lookups there. A walk starts with one read of all twelve walk-cache macros, and a fill reads and
writes only the macros of its own level. Sign-off's own run of the test takes another random
stream (5,926 cycles), whose shares add up to 5.811, 1.2% more. Three seeds of our simulator
gave 5.700 to 5.779.

So the clock pins of 1.2 should draw 2.419 mW x 5.811 = 14.06 mW. The rest of the macros' Liberty
power (other pins, outputs, leakage) stays at 2.75 mW. The 20 gates (ICGx8DC at TT, 5.6 fJ in an
enabled cycle and 0.8 fJ in an idle one) add 0.04 mW. The logic and the clock tree are taken as
measured in 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 14 14

   * - Part
     - Planned (mW)
     - Planned basis
     - 1.0 measured (mW)
     - 1.2 expected (mW)
   * - macro allowance
     - 64
     - 8 x 5 mW and 12 x 2 mW
     - 64.0
     - 64.0
   * - macro clock pins
     - (in the allowance)
     - 
     - 48.4
     - 14.1
   * - rest of the macros
     - (in the allowance)
     - 
     - 2.7
     - 2.7
   * - SRAM clock gates
     - 
     - 
     - 
     - 0.04
   * - clock tree
     - 14 (with the flops)
     - 8,000 flops, 2 fF each with the tree, every cycle
     - 1.9
     - 1.9
   * - flops and other logic
     - 6
     - 42,000 cells, 1 fF, activity 0.15
     - 5.4
     - 5.4
   * - total
     - 84
     - 120 mA at 0.7 V
     - 122.4
     - 88.1

Leakage (2.6 mW) is contained in the measured rows. The logic draws 7.3 mW, about 10 mA, which
is a third of the planned 29 mA.

The estimate leaves out a few changes, for which we allow 1.2 mW: another random stream in the
sign-off run (0.5 mW), the gate's size and threshold and the gated 25 fF net (0.1 mW), the new
tree and its taps (0.3 mW, about 15% of the tree) and the logic after a new placement (0.3 mW,
about 5%). That gives at most 89.3 mW, and the configuration of the block holds ``power_mw`` to
90 mW, 28% below 1.0 and under the 100 mW of the release 1.2 plan. Glitches are not counted,
and the macro views are typical only, so the figure stays an estimate.

The sign-off of the 1.2 layout measured 89.2 mW (attempt 2 of *Release 1.2 sign-off*). The
macros drew 80.8 mW, 64.0 mW of allowance and 16.8 mW of Liberty power, as estimated. The clock
tree drew 3.0 mW, 1.1 mW more than in 1.0 and 0.8 mW above its allowance, because the SLVT tree
has 601 buffers in clusters of 32 where 1.0 had 492 in clusters of 64, with the SRAM taps on
top. The logic drew 5.4 mW as before.

Release 1.3 runs the same workload at 1,000 ps. The workload is counted in cycles, so every
access and every toggle stays, and the Liberty's dynamic power rises by 1,111/1,000, about 11%.
The macro allowance of the specification (64 mW) and the leakage (2.67 mW at TT, measured on the
1.2 layout by sign-off's power check) do not depend on the clock. From the 1.2 sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - 1.2 measured (mW)
     - 1.3 expected (mW)
   * - macro allowance
     - 64.0
     - 64.0
   * - macros' Liberty power
     - 16.8
     - 18.7
   * - clock tree, flops and other logic, less leakage
     - 5.7
     - 6.3
   * - leakage
     - 2.7
     - 2.7
   * - total
     - 89.2
     - 91.7

Timing repair added no SLVT cell, so the leakage stays. With the margin of 1.2 mW of release 1.2
(another random stream, the tree and its taps, the logic after a new placement), the
configuration of the block holds ``power_mw`` to 93 mW, under the 100 mW of the 1.3 plan. The
figure stays an estimate, because the macro views are typical only.

Strap width and pitch
---------------------

The budget is 3% of the 0.7 V typical supply, 21 mV on VDD and 21 mV on VSS. The block pins are
the M7 straps and are fed along their length, as the IR check of sign-off feeds them, so the drop
lies between a strap and the cells. We keep our own drop near 1% and leave the rest to the grid
above this block, since in the chip the two drops add.

The kit's technology LEF gives no sheet resistance for the metals. We take the per-length values
of the platform's layer RC settings at minimum width. A 0.018 um rail has about 70 ohm/um on M1
(1.27 ohm per square). M7 has about 0.40 ohm per square. The rail dominates.

The sizing uses the planned logic current, which is about three times the measured one. The
logic draws 29 mA over about 22,000 um2 of cell rows. With a local peak of twice the average,
that is 2.6 uA/um2. A VDD rail feeds half of each neighbouring row (0.54 um of height), so it
carries ``j`` = 1.4 uA per um of length. Between two via stacks a distance ``p`` apart, fed from
both ends, the drop in the middle is ``j r p^2 / 8``. A rail has a stack at every strap of its
net, so ``p`` is the M7 pitch of 3.6 um, and the drop is 1.4 uA/um x 70 ohm/um x 13 um2 / 8, or
0.16 mV.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path (per net)
     - Planned drop (mV)
     - Share of 0.7 V
   * - M1 rail between stacks at 3.6 um
     - 0.16
     - 0.02%
   * - via stack M1 to M7, 5 uA through about 50 ohm
     - 0.25
     - 0.04%
   * - STLB macro, 7.1 mA through about 220 stacks of 22 ohm from M7 to M4
     - 0.7
     - 0.1%
   * - M6 and M7 mesh across a busy region
     - 2
     - 0.3%
   * - total
     - 3
     - 0.5%

The average load is not what binds. A strong clock buffer draws its current at one point of a
rail, and the drop from the nearest stack to that point grows with the rail resistance and the
distance. For example, the core_clk root buffer drew about 0.2 mA. With the M1 rails alone and a
stack of each net every 7.2 um it sat 2.8 um from one VSS stack and 4.4 um from the next, about
120 ohm of rail, and dropped VSS by 22.1 mV (3.15%, sign-off pass 2). M2 rails on top of the M1
rails cut the rail to 28 ohm/um and that drop to 9.29 mV (1.33%, the whole sign-off of commit
0efb21c). Without M2 rails, we halve the distance instead: a stack of each net every 3.6 um puts
every point of a rail within 1.8 um of a stack of its net. The straps stay 0.16 um wide, so
they now take 8 of every 56 M7 tracks (about 14%), and the stacks take twice the pads on M2 to
M6. `Measured drop`_ gives the result.

The pitch has a second bound. Every macro must have a whole strap of each net over it, so that
its M4 pins reach the grid. A 16.72 um macro is sure of that when the pitch plus the strap width
is at most 16.72 um. With 3.6 + 0.16 um, every macro has at least four straps of each net.

The M6 straps only tie the M7 straps together, so they are at minimum width and far apart. Each
runs in the middle of a row, because a strap over a rail would block the rail's stacked vias,
and the grid generator cannot join a strap and a rail along their length.

Release 1.4 grid
~~~~~~~~~~~~~~~~

The smaller outline puts more cells in each row (regions at 39 to 65% on the final layout
against 21 to 41% in 1.3.1), and static drop grows with local current. The drop of 1.3.1 lay in
the M1 rails and the via stacks, at strong clock buffers between two stacks of their net, and
sign-off feeds every M7 strap along its length, so more M6 straps would change nothing. The lever
is the M7 pitch: at 2.376 um per net every point of a rail is within 1.19 um of a stack of its net
instead of 1.8 um, which takes a third off the rail between a point load and its stack. The
pitch, its half and the first strap's offset (0.9 um from the core edge) are whole numbers of the
0.036 um pitch of the M1 to M3 tracks, so every rail stack's M2 pad stands at the same place
between two tracks, as at 3.6 um. The candidate had 2.4 um, at which two stacks in three stood
3 nm from a track; signal wires ending on the next track then broke the M2 end-of-line keep-out,
which the router does not see (363 markers in the first whole sign-off, *Release 1.4 sign-off*). The
straps stay 0.16 um wide and take about 21% of the M7 tracks. A 16.72 um macro still has at least
six straps of each net over it, and the grid generator still stops the core grid at the macro
halos, so no M6 crosses an STLB macro. The chip's share was planned to stay at the 1.26% that
1.3.1 left it, so the block's drop was planned at or below 1.74%.

The drop was estimated region by region from the 1.3.1 drop map, scaled by each region's density
and by 2/3 for the shorter rail, and measured with an own static IR estimate on the candidate at
placement, after the tree and on the final layout (*Release 1.4 candidate outline*). The density
rule overstates most regions, because the worst point of each is a clock buffer rather than the
average load; the own estimate, which reads about a third of sign-off's figure, gave 0.55 to 0.62
times the 1.3.1 drop after the tree and on the final layout. Sign-off measured 0.75% on VDD and
1.41% (9.89 mV) on VSS on the release layout (attempt 2 of *Release 1.4 sign-off*), the worst at
the core_clk root buffer, which the tree builder put in the south half of channel 0, so the
chip may take 1.59% of the 3%.

Measured drop
-------------

The closure sign-off (commit 584a715, attempt 2 of *Closure on the product grid*) measured the
static drop with every M7 strap fed along its length.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Net
     - Drop (mV)
     - Share of 0.7 V
     - Worst instance
   * - VDD
     - 6.35
     - 0.91%
     - ``clkbuf_leaf_4_core_clk`` (55.728, 147.69)
   * - VSS
     - 5.35
     - 0.76%
     - ``clkbuf_leaf_3_core_clk`` (77.598, 155.52)

The worst points are leaf clock buffers next to the core_clk root, as before. The drop is less
than with the M2 rails (1.33% on VSS), because no point of a rail is now more than 1.8 um from a
stack of its net, and it leaves 2.09% of the 3% limit to the chip's grid above the block.

Verification
============

The testbench is self-checking and is written from this specification, not from the RTL. Its top
is ``stlb_tb`` with one ``stlb`` at its default parameters. It drives the three lookup ports, the
flush, the invalidation, the context (obeying the ``ctx_idle`` rule, which a testbench assertion
checks), an AXI4 L2 model with random latency and out-of-order return across IDs, and an APB
master on ``pclk``. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. No output is judged
before reset has acted, since netlist runs start from random state.

Reference model
---------------

A transaction-level reference model predicts every response (PPN, attributes, fault, ID) from
the page tables held by the L2 model, with the walk, fault, splintering and attribute rules
above. It checks that every accepted load that was not flushed gets exactly one response, that no
response carries a flushed ID from the second cycle after ``fl_valid``, that the loads parked on
one walk replay oldest first, and that no old translation is seen in the cycle of ``inv_done`` or
later. Responses before that cycle may be old or new. The testbench changes a page table
entry only together with an invalidation, or for pages not yet looked up, as the core would.

Order across walks, counter wrap and back-to-back accesses
----------------------------------------------------------

Three rules that follow from the design above are checked at the ports in their own form.

Loads replay one per cycle, oldest first among all loads whose walk is done (see `Result,
replay and free`_). A walk is done before its first replay is picked, and replays keep their order
from the pick to the pins. So once a walk has answered its first replay, every load still parked
on it competes with the replays of every other walk. If load X is older than load Y, X's walk has
answered its first replay, and Y is answered after that, then X must be answered before Y. For
example, loads 0x10 and 0x14 park on walk A and load 0x12 on walk B. Walk A ends first and
answers 0x10, and walk B ends a cycle later. Then 0x12 must come before 0x14. IDs compare across
the wrap bit as in `Function`_, so 0x7F is older than 0x80, and 0xFF is older than 0x00.

Every event counter wraps at 2^32. A counter that reads *v* and takes *n* events reads
(*v* + *n*) mod 2^32, so 0xFFFF_FFFE plus three events reads 0x0000_0001, and a counter never
saturates or stops at 0xFFFF_FFFF. An event in cycle *t* is in the count from cycle *t* + 2, one
cycle in the step register and one in the counter. At three lookups a cycle, the fastest counter
needs 1.4 s to wrap, far beyond any run of the block's testbench. A unit testbench of the event
logic therefore presets each counter just below 2^32, and below bits 8, 16 and 24, and counts
across with increments of every size the counter can take.

An APB access whose setup phase comes in the ``pclk`` cycle right after the previous ``pready``
takes 6 access-phase cycles at the 10 ns ``pclk``, one more than a normal access, because the
slave starts nothing until it has seen the previous acknowledge fall. The access table of
*Seaside-STLB ports and registers* gives it, and ``+test=apb`` checks it on five reads in a row.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it exercises
   * - ``+test=workload``
     - sustained realistic traffic, the four workload figures, and the activity for power
   * - ``+test=miss_merge``
     - merges, all MSHRs busy, unassigned loads, same-page misses in consecutive cycles
   * - ``+test=replay_order``
     - age order of replays, replays against port traffic
   * - ``+test=flush``
     - a flush in every stage and every replay cycle, flushed requests waiting at a port
   * - ``+test=invalidate``
     - by ASID and by VA, splintered 2 MB and 1 GB pages, busy walks, back-to-back invalidations,
       and the two cases of `Model results`_
   * - ``+test=parity``
     - STLB and walk-cache parity errors by injection, the error log and counter, errors in the
       cycle in which CLEAR[0] acts
   * - ``+test=axi_errors``
     - error responses and faulting PTEs, R beats in any order across IDs
   * - ``+test=apb``
     - every register with both clocks running
   * - ``+test=reset_core``
     - ``core_rst_n`` alone in mid-traffic, at minimum length, in each cycle of an APB transfer
   * - ``+test=reset_apb``
     - ``presetn`` alone in mid-traffic and mid-transfer
   * - ``+test=reset_both``
     - both resets together at minimum length from a random start
   * - ``+test=random``
     - constrained random mix of everything above

Every reset run offers handshakes in every cycle around the reset and makes an access in the
first cycle in which the port is ready again.

Every run needs ``+period_ns`` for core_clk, and the testbench measures both clocks as they run.
Each seed draws its own pclk phase, which the log prints first. Waits that span an APB transfer,
the watchdog and the reset lengths counted for the other clock follow the measured periods, so
the runs hold at any clock ratio. The CLEAR[0] case of ``+test=parity`` works in two searches.
First a read of PERR_LOG is moved one core cycle at a time against a lookup with a parity error.
The first offset whose error the read misses is the cycle in which an access acts, counted from
the first core_clk edge after the pclk edge of the access phase. A read and a write pass the same
handshake and act at the same offset. Then the lookups are moved against the CLEAR[0] write, and
the first offset whose errors outlast the clear must be that cycle, with the errors one cycle
earlier cleared. The lookups are planned at the setup phase, so the access edge is predicted from
the measured clocks and checked once the transfer has ended.

Workload figures
----------------

The workload run prints each figure as a ``FIGURE`` line, and sign-off holds them to the goals
of the limits file.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Goal
     - How it is measured
   * - ``spread_lookups_per_kcycle``
     - at least 1,990
     - responses per 1,000 cycles in a window of hits spread over both banks
   * - ``collide_lookups_per_kcycle``
     - at least 995
     - responses per 1,000 cycles in a window of hits that all target one bank
   * - ``walks_in_flight_pct``
     - at least 100
     - peak PTE reads outstanding at the AXI port, as a share of ``NUM_MSHR``, while eight or
       more distinct pages miss
   * - ``hit_latency_cycles``
     - at most 5
     - longest uncontended hit from the handshake cycle to the response cycle (planned 4)

Assertions
----------

The RTL holds these assertions, and they are live in every run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Assertion
     - Rule
   * - ``a_one_fillable_mshr_per_page``
     - no two busy MSHRs that are not no-fill hold the same page
   * - ``a_parked_room``
     - a miss that parks always finds a free entry, and two in one cycle find different ones
   * - ``a_no_overflow``
     - no handshake into a full port queue
   * - ``a_one_source``
     - a port's response register takes at most one of bank 0, bank 1 and the replay lane
   * - ``a_one_hit``
     - at most one way of a set hits, for lookups and fill reads

Immediate assertions of the same kind check that every assigned parked entry, the replay pick
and every PTE response name an MSHR below ``NUM_MSHR``. These are the numbers that could read
past the end of an MSHR table (see `X sources`_).

The testbench asserts that its context driver changes ``ctx_root_ppn`` only when allowed. Every
other rule of this document is checked by the reference model at the ports.

Other checks
------------

Short scripts of the project cover what the sign-off command does not: a four-state simulation in
which no control output is unknown after reset, a scan shift simulation through every chain, the
insertion delay and skew of the clock tree, the upper-layer check of the GDS, and the floorplan
and scan targets of the placed design.

X sources
~~~~~~~~~

The equivalence check compares each netlist with a reference written from the RTL, and it takes
an x of that reference as a value that the netlist must match whatever it is. The RTL must
therefore hold no x source: no read past the end of an array, no ``case`` without a default, no
unassigned branch and no x literal. The check stops when the reference reports one. With 12 MSHRs
an MSHR number has four bits and can name 16, so every read by MSHR number needs a guard. The
places below were found at RTL freeze and closed in the RTL without a change of function.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Place
     - Why it could be x
     - Guard
   * - MSHR payload (``stlb_mshr_file``): walk start (``walk_req_vpn``, ``walk_req_asid``), STLB
       fill (``fill_vpn`` to ``fill_size``) and the replay register
     - a four-bit number indexes 12 rows
     - the payload tables have zero rows 12 to 15
   * - wakeup of the parked loads (``stlb_parked_loads``, ``mshr_done[mshr_q[k]]``)
     - the same
     - the done flags are widened with zeros to 16, and an assertion checks the entry's number
   * - walk slots (``stlb_walker``): PTE address at issue, ``pte_level``, ``pte_low_vpn`` and
       ``pte_perm`` at the response, and the walk-cache fill
     - a four-bit number indexes 12 slots
     - each slot is compared with the number, so a number past the last slot reads zero, and an
       assertion checks the number of each PTE response
   * - parity report set (``stlb_walk_cache``, ``compare_key[perr_first_level]``)
     - a two-bit level indexes three keys
     - the set is chosen in the same priority chain as the level
   * - ``request`` flop of the APB slave (``stlb_apb``)
     - its set and clear arms are exclusive and have no final ``else``, so the reference leaves
       the value open where neither acts
     - one load condition (``launch || finish``) that loads ``launch``

No guard acts in a reachable state. The numbers for walk start, STLB fill, PTE issue and
walk-cache fill each encode the lowest set bit of a 12-bit vector, so they stay below 12 in every
state, and the parity level is at most 2. The numbers held by the parked entries and the replay pick, and the number of a PTE
response, come from state, and the assertions above cover them in every run.

Protocol models
===============

The miss, replay, flush and invalidation rules are model-checked in Murphi, at the smallest size
at which requests collide. There are two models.

* The message model treats the lookup, walk, fill, replay, flush and invalidation as messages,
  and an unexpected message in any state is an error.
* The pipeline model follows the resolve stage, the MSHRs, the parked loads, the fill and the
  replay cycle by cycle, with their tables and only the stalls and bypasses stated above.

They check ownership (``mshr_owner_consistent``, ``one_fillable_mshr_per_page``), data
(``no_stale_after_done``), order (``oldest_first_replay``, ``no_flushed_response``) and deadlock
freedom. ``make model`` runs them outside CI. Each counterexample becomes a testbench case.

Model results
-------------

Both models have two MSHRs, two pages, two versions of each translation, one page-table write,
one invalidation, one flush and two load IDs. The pipeline model adds two parked entries, which
is all that two IDs can fill. The figures are from ``make model`` on four threads with rumur
2025.02.02, on the rules of release 1.3 (see `Release 1.3.1`_).

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Model
     - States
     - Time
     - Result
   * - message
     - 10,086,878
     - 164 s
     - pass
   * - pipeline
     - 708,214
     - 32 s
     - pass
   * - pipeline, three IDs and three parked entries
     - 13.1 million (safety)
     - 210 s (safety)
     - safety pass, liveness not run (not finished in 5 minutes before 1.3.1)

Every property holds in both committed configurations.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Property
     - Meaning
     - Models
   * - ``no_stale_after_done``
     - no response carries a translation replaced before an invalidation once its ``inv_done``
       is out
     - both
   * - ``no_flushed_response``
     - no response for a flushed ID from the cycle in which the registered flush acts
     - both
   * - ``oldest_first_replay``
     - the replayed entry is older than every other entry whose walk is done
     - pipeline
   * - ``one_fillable_mshr_per_page``
     - two busy MSHRs that are not no-fill never hold one page
     - both
   * - ``mshr_owner_consistent``
     - a parked or merging load's MSHR is busy and holds its page
     - both
   * - deadlock freedom
     - from every state, a state in which no load waits can be reached
     - both

A flush may also come when nothing waits, so the liveness check cannot hide a stuck load behind a
flush. The three-ID run is too slow for ``make model``, which uses two IDs, so deadlock freedom
with three IDs is unchecked. To show that the models can fail, bugs were seeded in copies
outside the repository. A free rule that ignores a merge on its way fails
``mshr_owner_consistent`` in the message model within 6,037 states (review case R1). Without the
bypass for an MSHR taken by the unassigned head, or for one allocated by the resolve stage, the
pipeline model fails ``one_fillable_mshr_per_page`` (review case R8). When the replay register no
longer holds its MSHR, the pipeline model of 1.3.1 fails ``no_stale_after_done`` within 11,505
states (fault 2 below).

The models found two faults in the rules as first written. Both are fixed in the rules above.

1. Fill taken after the scan (message model). A walk reads the old PTE, finishes and asks for
   its fill. The invalidation is accepted and scans before the bank takes the fill, which then
   writes the old translation. The MSHR frees, ``inv_done`` goes out, and a later lookup hits the
   old entry. The fix is that a fill not yet taken is withdrawn once its MSHR is no-fill and
   counts as written, and that no fill is offered in the cycle of the no-fill mark or taken
   while the invalidation holds the banks. The model lets a fill that the bank took earlier
   write before the scan reaches its bank. The RTL drops such a fill instead, which has the
   same effect as a withdrawal.
2. MSHR freed under its last replay (pipeline model). The last parked load of a walk is picked
   for replay, which removes its entry. The MSHR frees in the next cycle while the replay is
   still in the read stage, the invalidation waiting for it completes, and the replay leaves
   with the old translation no earlier than ``inv_done``. The fix is that the MSHR stays busy
   while its last replay is in the replay register or in the read stage behind it.

Each fault is a case of ``+test=invalidate``.

1. A load of page A misses and its walk starts. The testbench then changes the leaf PTE of A,
   and presents an invalidation by VA of A so that it is accepted from 2 cycles before to 3
   cycles after the last R beat of the walk, in every such cycle. After ``inv_done`` a lookup of
   A must walk again and return the new PPN.
2. A load X of page A misses and its walk starts. The testbench changes the leaf PTE of A and
   holds the leaf R beat, presents an invalidation by VA of A, and releases the beat in the
   acceptance cycle or up to 2 cycles later, optionally with a second load of A in that window.
   The response to X with the old PPN must come strictly before the cycle in which ``inv_done``
   is high.

Some rules were settled while the pipeline model was written, and the sections above state them:
the head register of the oldest unassigned entry, the merge at resolve only into an MSHR that is
still not no-fill, and the scope of the read-stage bypass.

The models leave out these parts, which the testbench covers at the ports.

* The select stage, the port queues, the arbiter and the response registers. A lookup enters the
  pipeline model at the read stage, and the admission rule is taken as given, so the parked-load
  buffer never overflows.
* Address bits beyond the page, ASIDs (a page stands for a VPN and ASID pair), splintered pages,
  and in the pipeline model the invalidation by one page. The message model reduces the walk
  cache to one entry per page that holds the whole path.
* Walker back-pressure. The walker takes one start a cycle and never stalls.
* Parity errors, the APB side, resets and the clear after reset.
* Wrap of load IDs. Age follows the index.

Revisions
=========

Release 1.1
-----------

Release 1.1 changed one rule of the parity log. In 1.0, when both STLB banks reported an error
in the same cycle into an empty log, the log took bank 0 and OVERFLOW stayed clear, although
``EVENT 8`` counted two errors, so a RAS handler that read only the log missed the error of bank
1. OVERFLOW now means that at least one reported error is not in the log (see `Parity`_).

Release 1.0 was taped out, so 1.1 was made as a metal-only ECO on the 1.0 database: a NOR2 and an
AO22 of the nearest spare island were connected and seven nets were rerouted. The RTL and bench
changes were patches applied to a copy, and the ECO had a sign-off configuration of its own with
a frozen table against the 1.0 database. These files stand at the 1.1 release commit (f5c60c4),
with *PERR_LOG.OVERFLOW for two banks, built from spare cells*, which draws the gates. From
release 1.2 the change is part of the RTL and the testbench (the directed cases of
``parity_overflow`` run inside ``+test=parity``). The record of the ECO run is *Metal-only ECO for
release 1.1* in the runs.

Release 1.2
-----------

Release 1.2 is a respin, a full mask set, and it is used to take back power and to give the clock
tree the margin that 1.0 lacked. The function at the ports and registers is that of 1.1.

* The 1.1 change is part of the RTL and the testbench.
* Each SRAM wrapper gates its macro's clock with its chip enable (see `SRAM clock gates`_). The
  1.0 macros were clocked in every cycle, and their views charge the clock pin's energy whatever
  ``ce_in`` holds, so 48.4 mW of the 122.4 mW went into macro clock edges that did nothing. The
  expected power at TT on the workload is 88.1 mW (see `Power estimate`_).
* The SRAM clock tap moves to the gate's clock pin, and each tap is trimmed to within 15 ps of
  the designed offset at SS.
* The clock tree is built again, from SLVT cells with a stronger root and smaller clusters, to
  the aim of 300 ps of insertion and 60 ps of skew at SS (see `Clock tree`_).

Outline, pins, macro places and orientations, power grid and spare islands are those of 1.0, so
the abstract is unchanged. The chip takes the new netlist, SPEF, GDS and timing models.


Release 1.3
-----------

Release 1.3 is the 1.0 GHz speed grade, on the layout of release 1.2: the same outline, pins,
macro places and orientations, grid and 480 spare cells, so the abstract is unchanged and the
900 MHz part uses the same layout (see `One layout for both grades`_). The function at the ports
and registers is that of 1.2, and so is the hit latency of 4 cycles.

* core_clk runs at 1,000 ps in the functional mode, and the crossings are bounded at 1,000 ps
  from their launching registers (see `Crossings`_).
* The functional mode holds ``scan_en`` at 0, since the mission has no at-speed capture, and the
  shift mode times it against both clocks at its 5 ns budget (see `Clocks and modes`_ and
  `Clock gating and scan`_). Three delay cells behind its port buffer hold it past the later
  clock edge.
* Two selects of the parked-load buffer were shortened inside their cycle. The replay register
  reads the translation behind it, and the head pick makes the flush compare after the age matrix
  (see `Assignment`_ and `Result, replay and free`_). No stage was added, so the ordering windows
  of the miss path are those of 1.2.
* The hand-off carries timing models of both modes, because the functional model has no
  ``scan_en`` arcs.
* Placement reads the constraints after the scan swap, and places the spare islands after its
  timing-driven pass, so that their share by region follows the logic.

Release 1.3.1
-------------

Release 1.3.1 is the layout, netlists and RTL of release 1.3, signed off with a corrected
testbench. Nothing at the ports, in the registers or in the views changes.

* The 1.3 testbench found the cycle of CLEAR[0] by planning its lookups 9 core_clk cycles after
  the setup phase of the write, the clock ratio at 1,111 ps. At 1,000 ps the ratio is 10, the
  clocks keep one phase, and the search never moved, so ``+test=parity`` failed on the 1.2 and
  the 1.3 RTL alike. The search now predicts the access edge from the measured clocks (see
  `Runs`_).
* The old search accepted the first offset at which the outcome changed, wherever it lay, so an
  RTL that also cleared the errors of the clear cycle passed. The cycle of the clear is now tied
  to the cycle in which a read acts.
* The pclk phase that each seed draws was set after the pclk process had started, so every run
  had pclk rising at 5 ns. It now takes effect.
* The pipeline model follows the 1.3 rules. Its replay register holds the MSHR number, the
  translation is read from the MSHR in the next cycle, and the MSHR stays busy while the register
  or the read stage names it. The head is picked without the flush and loaded empty when the
  flush drops the picked entry.
* Two mutants survive at 1,000 ps as at 1,111 ps, and neither can show at the ports. An inverted
  clock on the walk-cache fill gate loads the fill registers half a cycle early with the same
  values, while the fill is still idle and no enabled macro reads them. A request synchronizer
  whose first stage resets to 0 differs only while a request is still high when the core side
  leaves reset, which the minimum reset length excludes above 938 ps (see `Reset`_).

Release 1.4
-----------

Release 1.4 is the RTL, function, clocks, ports and targets of release 1.3.1 on a smaller outline
of the same shape, 37,726 um2 of die against 45,785 um2.

* The outline is derived from the fixed bank band, two channels sized by the vertical wires they
  must carry, and a south band whose free rows hold its logic at 70%, within a die of at most 2.1
  high for its width (`Outline`_). The 1.0 rule that sized the core at 52% starting utilization
  and the bank band at 60% of its height is gone. The starting utilization is 63.4%.
* The macro backs stand two halos apart, 4.32 um, in the bank row and in the walk cache.
* Each bank channel is a floorplan region of its own, its south and north halves apart, and every
  region is held to 80% on the placed and the final layout (`Regions`_).
* The pins follow a pin plan placed by query, on the same edges as before; the clock and reset
  stay at mid-height of the west edge among the lookup pins (`Pins`_).
* The M7 straps stand at 2.376 um per net, on the track grid (`Release 1.4 grid`_).
* The tree builder's skew bound is 30 ps (60 ps before), which cut the hold buffers from 5,857 to
  5,094 on the new floorplan (*Release 1.4 clock tree*).
* The hand-off SDCs come one a mode and corner, each with that corner's reference register.

Release 1.5
-----------

Release 1.5 is release 1.4 with the clock tree built again for its floorplan and the scan chains
ordered by clock leaf. The RTL, the function, the placement, the pins, the grid and the abstract
are those of 1.4.

* The root buffer is placed by script beside the ``core_clk`` pin and fixed, and the builder
  builds the tree below it, with the SRAM taps on a net of their own and its wire estimate on M6
  (`Clock structure of release 1.5`_). The trunk of equal legs to one branch per sink group was
  built and missed the 300 ps insertion limit; it stays in the flow as ``CLOCK_STRUCTURE=legs``.
* The ECO stage trims the skew on the extracted tree by threshold swaps to 22 ps at SS, and
  repairs hold to a margin of 7 ps.
* The scan chains are stitched again by clock leaf after the tree, and the chain checks and the
  scan shift simulation read the final netlist (`Clock gating and scan`_).

Release 1.6
-----------

Release 1.6 adds one event counter, ``EVENT 12`` at 0x050, which counts lost bank slots (see
`Event counters`_). No port and no cycle of a lookup, walk, invalidation or APB transfer changes.

Release 1.5 was the tape-out candidate, so the change was built as an all-layer ECO on its final
database and the 1.5 RTL, bench and flow were left as they were. The RTL and bench changes were
patches (``eco/rtl.patch``, ``eco/tb.patch``) applied to a copy in the build folder.

* The patch is computed by register cone (*Release 1.6 patch by register cone* in the runs). The
  patched RTL is synthesized with the release script, both synthesized netlists are cut at their
  registers, and every register's next state is compared, with the equivalence checker proving
  what is not the same structure. 39 registers are new and 33 change (the read data and error
  flag of the register file). Their cones, down to registers and ports, are copied into the 1.5
  final database, 543 cells, and the 279 cells that the old read mux leaves without a load are
  removed.
* Every start cell is locked. The new cells are placed at the centre of what they connect to,
  spread by global placement of the new cells alone and legalized. The new gate takes the cell of
  the counter gate whose arrival comes nearest the mean of the twelve and is fed from its tree
  net. The ungated new flops join the leaf of the nearest flop whose leaf has no gate, every new
  scan-enable pin takes the ``scan_en`` leaf net of its neighbours, and the new flops join chain
  2 beside flops of the same leaf. Repair runs in both modes with the start cells held, the skew
  trim and SRAM tap trim run again on the extracted wires (keeping each cell's width), and the
  cells and places of 1.5 stay (*Release 1.6 ECO layout*).
* The ECO has its own sign-off configuration with a frozen table against the 1.5 database, whose
  exceptions name the removed cells, the new registers and gate and the trimmed tree cells, and
  whose bounds on added and resized cells and rerouted nets come from the trial ECO run with 10%
  more (*Release 1.6 trial ECO runs and the frozen bounds*).

It was checked by the patched bench on the patched RTL, with directed cases for the counter read
against the reference model in eight of the twelve runs (the patched bench fails on the 1.5 RTL),
by equivalence of the ECO netlist with the patched RTL, by the own checks on the ECO layout, and
by the whole sign-off of the ECO configuration (*Release 1.6 sign-off*).

The patches, the ECO stage and its sign-off configuration stand at the release commit d8472a7,
where ``make signoff`` builds and signs off both 1.5 and 1.6 (*Release 1.6 rebuild*). Release 1.7
rolled the change into the RTL and the testbench.

Release 1.7
-----------

Release 1.7 is a respin on the 1.5 outline, pins, grid, macros and abstract. It changes no
function, port or cycle of release 1.6. It has two jobs.

* The RTL and the testbench become those of the product that ships. The 1.6 patches are rolled
  into ``rtl/`` and ``tb/`` and nothing more, and the rolled-in RTL is proved equivalent to the
  1.6 final netlist with scan held off (*Release 1.7 roll-in and its equivalence with 1.6*). No
  later RTL change was made.
* The setup margin that 1.5 and 1.6 spent is given back. Sign-off read +43.8 ps in 1.4, +27.6 ps
  in 1.5 and +15.9 ps in 1.6. From 1.4 to 1.5 the losses were mostly in the data paths, since every
  repair stopped at 0 ps in our extraction, and from 1.5 to 1.6 they were the ECO's new loads
  (*Release 1.7 diagnosis*). The repair now aims at a 32 ps margin set by the least favourable
  endpoint group (`Setup margin`_), and the skew trim runs after it and keeps what it gained
  (`Clock and repair from release 1.7`_).

The flow also takes the kit's delay cells for hold and removes, on the extracted wires, the hold
cells that the estimates of the earlier stages added and the routed layout no longer needs, so the
block keeps fewer hold cells than 1.6 (1,024 against 1,301). The SRAM tap trunk stands 40 um from
the root. Each change was judged at the tree stage before routing (*Release 1.7 tree-stage
trials*), and the release was signed off whole (*Release 1.7 sign-off*).

Release 1.7.1
-------------

Release 1.7.1 changes no function, port, cycle or layout of release 1.7. It strengthens the
testbench where the 1.7 bench left mutants alive or gaps open (*Release 1.7.1 mutant analysis*).

* The replay-order run writes every reachable case of the parked-load buffer's age matrix, and
  the reference model checks replay order across walks as well as within one
  (`Order across walks, counter wrap and back-to-back accesses`_).
* Tests answer every survivor of three more draws of the mutant check that can change a port.
* A unit testbench of the event logic shows every counter wrapping at 2^32.
* Three changes that no test within the rules can reach, the fill gate on the inverted clock, the
  request synchronizer's first stage reset to 0 and a lost reset of the lost-slot register, are
  proved unable to change a port under the clock and reset rules of `Reset`_ (``make proofs``).

The access time of back-to-back APB accesses, which the 1.7 RTL already had, is now given in
*Seaside-STLB ports and registers*.

Release 1.8
-----------

Release 1.8 is a respin on the 1.7 outline, pins, grid, macros and abstract with one RTL change.
``EVENT 11`` counts a load that a flush drops in the replay register: the MSHR file gives the
register's valid before the flush compare to the replay lane, which counts the drop there (see
`Flush`_). In 1.7 that term was taken after the compare and was always 0, so a flush that acted
while the dropped load sat in the register was counted nowhere. No other function, port or cycle
changes, and the port queues, bank lanes, replay lane and parked-load buffer already counted their
drops before the flush compare. ``+test=flush`` flushes one parked load in each cycle from the
leaf R beat of its walk to past its response and checks ``EVENT 11`` after each flush.

The clock tree stage no longer tries a tap on the SRAM tap trunk halfway to its gate (see `SRAM
clock gates`_). The first layout of the changed RTL on the 1.7 flow left a bank 1 macro 22.0 ps
late at SS, and with the rule the worst macro lands within 11.9 ps (*Release 1.8 layout*).
