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
       compares the VPN and ASID against every MSHR of this bank, with a bypass for an MSHR
       allocated or assigned in this cycle or the one before.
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
when they collide.

Admission
---------

A miss must always find a parked-load entry. The arbiter therefore admits a lookup only while
the parked-load buffer has a free entry for every lookup that could still miss, counting the port
queues, the select, read and resolve stages and the three handshakes that may happen in the
current cycle. At most 15 lookups can be in flight this way, against 32 entries, so the ready
outputs fall only once more than 17 entries hold waiting loads.

Miss handling
=============

The rules of this section are the ordering and replay protocol of the block. They were settled
together with the protocol models (see `Protocol models`_), and some of them go further than
the *Seaside-STLB architecture*. A page here always means a 4 KB VPN with its ASID.

Merge and allocation
--------------------

1. A miss merges into a busy MSHR with the same VPN and ASID that is not marked no-fill.
2. Otherwise, if no unassigned entry waits in the parked-load buffer and an MSHR is free, the
   miss allocates it and its walk starts.
3. Otherwise the miss parks as unassigned. The entry holds the VPN and ASID. Note that a new
   miss never takes an MSHR while any unassigned entry waits, whatever its age. Without this,
   an older unassigned load and a younger new miss of the same page could take two MSHRs.

Assignment
----------

Assignment is decided by state, not by an event. In every cycle in which an MSHR is free and at
least one unassigned entry waits, the oldest unassigned entry runs the merge compare. It joins a
matching busy MSHR if there is one, and otherwise takes the free MSHR. Unassigned entries of the
same page join it, in the same cycle or through the merge compare in a later cycle. An
unassigned load therefore never waits for an MSHR to free while another one is already free.

At most one MSHR that is not no-fill holds a given page. The RTL asserts this as
``a_one_fillable_mshr_per_page``.

Result, replay and free
-----------------------

A walk that did not fault and is not no-fill fills the STLB. The fill reads the set and then
writes the way that already holds the tag, else a way with a parity error, else an invalid way,
else a pseudo-random way, so a set never holds a tag twice.

The loads parked on a finished walk replay with its result, one per cycle for the whole block,
oldest first among all loads whose walk is done. A lookup that meets a finished MSHR at the
resolve stage takes the held result as its response.

An MSHR frees in the cycle in which all of these hold:

* its walk is done,
* its fill has been written, or none is needed,
* no parked load points to it,
* no lookup in the read or resolve stage has matched it,
* no unassigned entry's merge compare matches it in that cycle.

The last two conditions close two races. A lookup that matched in the read stage would
otherwise merge a cycle later into an MSHR that has already moved on to another page. An
unassigned entry that matches in the same cycle would otherwise join a freed MSHR.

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

An invalidation is accepted when ``inv_valid`` and ``inv_ready`` are high. On acceptance it
clears every walk-cache valid bit, marks every busy MSHR no-fill and records which MSHRs were
busy. A no-fill walk still answers its parked loads, but writes nothing into the STLB or the walk
cache, and no miss merges into it. A fill that the bank had already begun completes before the
scan reads its set. A fill that had not begun is dropped, since its MSHR is now no-fill.

The invalidation then clears the matching STLB entries, and it holds both banks while it does
so (lookups wait in their queues).

* By ASID (``inv_by_asid`` = 1), it scans all 256 sets of both banks and clears every entry of
  that ASID.
* By VA and ASID, it clears the entry of that tag and ASID in the one set and bank of the VPN.
  While the splinter flag is set, it scans all sets instead and clears every entry of that ASID
  whose tag matches at the entry's own page size.

Matching at the page size works as follows. A 4 KB entry matches when its tag equals
``VPN[35:9]`` in the set and bank of the VPN. A 2 MB entry matches when its tag equals
``VPN[35:9]`` in any set, because the 512 pieces of one 2 MB page share ``VPN[35:9]`` and are
spread over every set of both banks. A 1 GB entry matches when tag bits [26:9] equal
``VPN[35:18]``. Entries found with a parity error during a scan are cleared too.

The splinter flag is sticky. Every fill of a splintered entry sets it. It is cleared only by
``core_rst_n`` or at the end of a full scan (by ASID or by VA) that, after its own clears, found
no valid splintered entry left in either bank. A by-ASID scan for one ASID therefore leaves the
flag set while another ASID still has pieces in the STLB.

``inv_done`` pulses once the scan is complete, every MSHR that was busy at acceptance has freed,
and the loads answered from those MSHRs have left the pipeline. Because the last replay of an
MSHR leaves the parked-load buffer up to three cycles before its response reaches the pins,
``inv_done`` comes at least three cycles after the last of those MSHRs frees. From the cycle
after ``inv_done`` no response carries a translation from before the invalidation. Loads
accepted before ``inv_done`` may still get the old translation up to that point. Only one
invalidation runs at a time.

Parity
------

Every STLB entry has a parity bit over the tag half (tag, ASID, valid, size) and one over the
data half (PPN, attributes). Parity is even, so the all-zero entry is good. Every walk-cache
word has a parity bit as well. A way with a parity error counts as invalid for the lookup, so
the lookup misses and walks again, and the fill then replaces that way. The error is logged in
``PERR_LOG`` (unit, bank or level, way, set), and ``EVENT 8`` counts it. Only lookup reads of the
STLB and walk-cache lookups log and count errors. Fill reads and scan reads do not.

Setting ``INJECT[0]`` flips the data parity of the next STLB fill, and ``INJECT[1]`` flips the
parity of the next walk-cache fill. Each bit clears itself when its fill has been written. This
lets the testbench reach both error paths from the ports.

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

The root is ``ctx_root_ppn``, latched when the walk starts. The address of a PTE is
``{table_ppn, index, 3'b000}``, 52 bits. Every PTE read is a single 8-byte AXI beat
(``arlen`` 0, ``arsize`` 3, ``arburst`` INCR, ``arcache`` 4'b1111, ``arprot`` 3'b011). MSHR *i*
reads with ID *i* mod 8. Reads of one ID return in order, and an in-order queue of MSHR numbers
per ID routes each R beat to its walk, so up to ``NUM_MSHR`` reads are in flight whatever
``NUM_MSHR`` is. After each non-leaf PTE of levels 4, 3 and 2 that did not fault, the walk writes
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
ready output is low until it ends. Walk-cache valid bits are flops and reset directly. The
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
     - Dropped without a response. The L2 shares the reset, so no read is outstanding.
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
     - Keeps running. An access in progress, or one that starts while the core side is down,
       ends with ``pslverr`` and has no lasting effect.
     - Reset. An access in progress is abandoned, and a write in it has taken effect once or
       not at all.
     - Reset.
   * - Minimum length
     - 32 core_clk cycles
     - 4 pclk cycles
     - each its own

The minimum lengths follow from what each reset must clear.

* Inside core_clk, two cycles are enough. The reset is registered at the first edge and resets
  every control flop at the second, and every stage's valid bit has a reset, so no pipeline
  needs to drain. The core side of the APB handshake (its request synchronizer and the
  acknowledge flop) resets with the rest.
* The APB side must also see the core reset, because a request that it still holds would
  otherwise be taken as new when the core side comes up. The registered core reset crosses into
  pclk through a two-flop synchronizer, and the APB side needs three pclk edges (two
  synchronizer stages and its state machine) to end the access with ``pslverr`` and drop its
  request. That is at most 30 ns plus two core_clk cycles, about 32.2 ns. 32 core_clk cycles are
  35.6 ns, so the request is low before the core side leaves reset, and the core side then
  samples it low.
* ``presetn`` is registered at the first pclk edge and resets the APB logic at the second,
  which drops the request. The core side sees the request fall within three core_clk cycles and
  drops its acknowledge one cycle later, about 4.4 ns in all, well inside one pclk period. The
  two pclk edges after that flush the acknowledge synchronizer, so at the end of the fourth cycle
  both sides of the handshake are idle. The acknowledge synchronizer resets to 1, so the APB
  side also waits until it has really seen the acknowledge low before it starts a new request.

Clocks and modes
================

``core_clk`` serves everything except the APB bus side, which runs on ``pclk``. The two are
asynchronous. The modes are ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en``
high.

Clock tree
----------

The core_clk tree starts at the west pin at mid-height. Its insertion delay to every sink,
SRAM clock pins included, is at most 350 ps at every corner, to balance with the roots of the
load/store unit and the L2, and the skew over the flops is at most 80 ps. We aim at 300 ps and
60 ps, which leaves room for repair buffers added after the tree.

The SRAM clock pins are hung on the register tree about 50 ps ahead of the flops that feed
them. This is a designed offset, counted inside the insertion cap and not as skew. The macros
need 50 ps of hold on every input (55 ps with the derate below), and a flop that launches 50 ps
after the macro's edge covers most of it, which saves most of the hold buffers in front of 20
macros with over 2,000 input pins between them. The read stage gains the same 50 ps. The
select stage pays for it, which it can afford, since its path to the address pins is only a
small multiplexer and the drive to four macros.

The pclk tree is small (about 100 flops) and is built on its own.

Clock gating and scan
---------------------

Register groups with a common enable (port queue entries, stage payloads, MSHR and parked-load
entries, the request and response registers of the APB side, the counters) sit behind the
clock gate wrapper, whose test enable is ``scan_en``, so gated registers shift in scan.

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

The clocks are never mixed on one chain, which avoids lockup latches. The chains are stitched by
location after the first global placement and end near the south pins. No chain ends on the first
stage of a synchronizer. While ``scan_en`` is high the SRAM enables are forced off, so shifting
neither writes nor reads a macro.

Crossings
---------

Only the APB handshake and the core reset status cross between the clocks. The request and the
acknowledge each pass a two-flop synchronizer. The address, write data and read data cross only
while the synchronized request or acknowledge holds them, so they are stable when sampled. Every
crossing path is bounded at one core_clk period (1.111 ns).

Clock budget
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - core_clk insertion delay
     - 350 ps
     - cap at every corner, all sinks, aim 300 ps
   * - core_clk skew
     - 80 ps
     - cap over the flops, aim 60 ps
   * - SRAM clock offset
     - 50 ps early
     - inside the insertion cap, not counted as skew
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

Every stage has about 1,000 ps of logic at SS (0.63 V, 100 C). The read stage is the tightest,
and we budget it as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 1,111
   * - setup uncertainty
     - -35
   * - skew allowance (aim)
     - -60
   * - capture flop setup (estimate)
     - -25
   * - SRAM clock to output, 218 ps with the 10% derate
     - -240
   * - 5% late derate on about 940 ps of path
     - -47
   * - left for wire, way compare, parity and hit select
     - about 700

The 50 ps SRAM clock offset is kept as reserve and is not counted above. The way compare and the
parity check reduce in parallel at each macro, and the hit select is an AND-OR, so only about
60 bits of hit result per bank leave the channel. The other paths to watch are the merge compare
with its bypass, the parked-load wakeup, flush and oldest select, and the select stage's drive to
eight macros. We fix them in the RTL until placed timing at SS is within 5% of the period.

Sizing
======

``NUM_MSHR`` is the only sizing parameter. It may be 6 to 12 and is planned at 8. Each MSHR
costs about 1,000 cells (the entry, its walk state, one 51-bit merge comparator and its share
of the ID queues). After the first synthesis at 8 it is set to bring the cell count nearest
50,000:

``NUM_MSHR = min(12, max(6, 8 + round((50,000 - N8) / 1,000)))``

where N8 is the cell count at 8. For example, 46,700 cells at 8 gives ``NUM_MSHR`` = 11. One
merge comparator per MSHR is enough, because the read stage holds at most one lookup per bank
and an MSHR's ``VPN[0]`` names its bank.

Floorplan
=========

Outline
-------

The die is a rectangle of about 2:1 with the long edges west and east. Its core area comes from
the standard cells after scan plus the macros, at 52% starting utilization:

``A_core = (A_cells + A_macros) / 0.52``, width ``W = sqrt(A_core / 2)``, height ``H = 2 W``

The figures below are planned, from the cell estimate. After the first synthesis the measured
cell area replaces them, and the outline is then frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (planned)
     - Count
     - Area (um2)
   * - standard cells after scan, at about 0.126 um2 each
     - 50,000
     - 6,300
   * - ``fakeram_256x128`` (16.72 x 84 um)
     - 8
     - 11,236
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 12
     - 4,334
   * - cells and macros
     -
     - 21,870
   * - core at 52%
     -
     - 42,056
   * - core outline
     -
     - 145 x 290 um
   * - die, with a 2.16 um margin
     -
     - 149.3 x 294.3 um

Regions
-------

.. code-block:: text

   north
   +--+-------------------+-------------------+
   |f | bank 0            | bank 1            |
   |r | [MY] | ch | [R0]  | [MY] | ch | [R0]  |
   |o | [MY] | ch | [R0]  | [MY] | ch | [R0]  |
   |n +-------------------+-------------------+
   |t | MSHRs, parked loads, fill,            |
   |  | invalidation                          |
   |e |    +---------------------------+------+
   |n |    | walk cache, a row a level |walker|
   |d |    | [MY]|ch|[R0] [MY]|ch|[R0] | AXI  |  east: AXI pins
   |  |APB |  tag    ptr   tag    ptr  |      |
   +--+----+---------------------------+------+
   south: APB, pclk, scan pins

* The front end is a strip along the west edge, full height, holding the port queues, the
  boundary registers, the arbiter and the response registers. Its width is the synthesized area
  of those modules over the core height at 55% density, kept between 8 and 30 um. The sketch of
  the architecture gave about 20 um. The planned 14,000 cells (1,760 um2) give about 11 um.
* The banks fill the north 172 um (59% of the height) east of the strip. Each bank is two
  columns of two ``fakeram_256x128``. The west column is mirrored (MY) and the east column is
  R0, so the pins of both face a vertical channel between them. The backs of the two banks are
  8.64 um apart, and the two channels share the rest of the width, about 28 um each at the
  planned size. The way check of each way sits in the channel at its macro, so each 128-bit read
  bus stays in its channel and only the hit result (about 60 bits a bank) travels west. Bank 1's
  result crosses bank 0 on M6.
* The south band (about 134 x 118 um) holds the MSHRs, the parked loads, the fill and the
  invalidation next to the south ends of the banks, with the walk cache below them. The twelve
  ``fakeram7_128x64`` stand in three rows, one per level, and four columns. Each way has a pair
  of columns facing its own channel, the tag macros mirrored (MY) on the west side and the
  pointer macros (R0) on the east side, so that a level's tag check and pointer meet in the
  channel (about 13 um). The walker and the AXI registers take a strip about 15 um wide at the
  east edge, next to their pins. The APB logic sits at the south pins.
* Every macro is on the placement grid with a 2 um halo. Narrow gaps behind macro backs get soft
  placement blockages. The die adds a margin of 2.16 um to the core on every side.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region (planned)
     - Size (um)
     - Cells
     - Density with macros
   * - front-end strip
     - 11 x 290
     - 14,000
     - 55%
   * - banks and channels
     - 134 x 172
     - 8,000
     - 53%
   * - south band
     - 134 x 118
     - 28,000
     - 50%

The density of each region is measured from the placed design and replaces these figures.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Edge
     - Pins
     - Count
     - Layer
   * - west, beside the banks
     - lookup ports 0 to 2
     - 360
     - M4
   * - west, below the banks
     - flush, invalidation, context
     - 106
     - M4
   * - west, mid-height
     - ``core_clk``, ``core_rst_n``
     - 2
     - M4
   * - east, lower half
     - AXI4 read master
     - 149
     - M4
   * - south
     - APB, ``pclk``, ``presetn``, scan
     - 100
     - M5

The lookup pins have about 0.48 um each along 172 um, which is ten M4 tracks per pin.

Power grid
==========

The grid has three layers.

* M1 rails along the standard-cell rows.
* Vertical M7 straps, with stacked vias down to the rails and to the macros' M4 supply pins.
  The block pins VDD and VSS are these straps.
* Horizontal M6 straps that mesh the M7 straps over the standard cells. There are none over the
  STLB macros, so M6 stays free there for the westbound hit results.

Nothing is drawn above M7. The trimmed technology (no M8, M9, V7 or V8) is derived from the kit
at build time, and a script of our own fails the GDS on any shape on those layers. Via arrays
between M6 and M7 are spread to a 0.078 um cut pitch to meet the deck's V6 spacing.

Power estimate
--------------

The macros are counted at full activity. The logic is estimated as ``alpha C V^2 f`` with
internal power taken equal to switching power. All figures are planned estimates, and the
power check on the final netlist replaces them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - mW
     - Basis
   * - ``fakeram_256x128``
     - 40
     - 8 x 5 mW
   * - ``fakeram7_128x64``
     - 24
     - 12 x 2 mW
   * - clock and flops
     - 14
     - 8,000 flops, 2 fF each with the tree, every cycle
   * - other logic
     - 6
     - 42,000 cells, 1 fF, activity 0.15
   * - total
     - 84
     - 120 mA at 0.7 V

Strap width and pitch
---------------------

The budget is 3% of the 0.7 V typical supply, 21 mV on VDD and 21 mV on VSS. The block pins are
the M7 straps and are fed along their length, as the IR check of sign-off feeds them, so the drop
lies between a strap and the cells. We keep our own drop near 1% and leave the rest to the grid
above this block, since in the chip the two drops add.

The kit's technology LEF gives no sheet resistance for the metals. We take the per-length values
of the platform's layer RC settings at minimum width, which give about 0.40 ohm per square on
M7, 0.38 on M6 and 1.27 on M1. The M1 rail is 0.018 um wide, so it has about 70 ohm/um, and it
dominates.

The logic draws about 29 mA over about 22,000 um2 of cell rows. With a local peak of twice the
average, that is 2.6 uA/um2. A VDD rail feeds half of each neighbouring row (0.54 um of height),
so it carries ``j`` = 1.4 uA per um of length. Between two via stacks a distance ``p`` apart,
fed from both ends, the drop in the middle is ``j r p^2 / 8``. With the M7 pitch ``p`` = 14.4 um
this is 1.4 uA/um x 70 ohm/um x 207 um2 / 8, or 2.6 mV.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path (per net)
     - Planned drop (mV)
     - Share of 0.7 V
   * - M1 rail between stacks at 14.4 um
     - 2.6
     - 0.4%
   * - via stack M1 to M7, 20 uA through about 45 ohm
     - 0.9
     - 0.1%
   * - STLB macro, 7.1 mA over about 109 pins, V4 to V6
     - 2.1
     - 0.3%
   * - M6 and M7 mesh across a busy region
     - 2
     - 0.3%
   * - total
     - 8
     - 1.1%

The pitch has a second bound. Every macro must have a whole strap of each net over it, so that
its M4 pins reach the grid. A 16.72 um macro is sure of that when the pitch plus the strap width
is at most 16.72 um, which 14.4 + 0.288 um meets.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 25 25

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Tracks taken
   * - M1
     - horizontal rails
     - 0.018
     - 0.54 per net
     -
   * - M6
     - horizontal
     - 0.288
     - 21.6
     - about 5%, none over STLB macros
   * - M7
     - vertical
     - 0.288
     - 14.4
     - about 7%

Because the straps are fed along their length, their own resistance adds little, and we use the
0.288 um width rather than a wider one to keep tracks free. A strap of that width blocks its
width plus the 0.072 um wide-wire spacing on each side, about 8 tracks, so two M7 straps every
225 tracks take about 7% of M7. Halving the pitch would take the rail drop to a quarter of an
already small figure, at twice the tracks where the hit results and the AXI path cross the macro
field.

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
one walk replay oldest first, and that no old translation is seen after ``inv_done``. Responses
to loads accepted before ``inv_done`` may be old or new. The testbench changes a page table
entry only together with an invalidation, or for pages not yet looked up, as the core would.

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
     - by ASID and by VA, splintered 2 MB and 1 GB pages, busy walks, back-to-back invalidations
   * - ``+test=parity``
     - STLB and walk-cache parity errors by injection, the error log and counter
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

The RTL asserts ``a_one_fillable_mshr_per_page``: no two MSHRs that are not no-fill hold the same
page. It is live in every run. The testbench asserts that its context driver changes
``ctx_root_ppn`` only when allowed. Every other rule of this document is checked by the reference
model at the ports.

Other checks
------------

Short scripts of the project cover what the sign-off command does not: a four-state simulation in
which no control output is unknown after reset, a scan shift simulation through every chain, the
insertion delay and skew of the clock tree, the upper-layer check of the GDS, and the floorplan
and scan targets of the placed design.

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

The results of both models, and what each leaves out, are recorded here after the models run.
