Release 1.6 patch by register cone
==================================

Release 1.6 adds ``EVENT 12`` (lost bank slots) as an all-layer ECO on the 1.5 final database.
The RTL change is ``eco/rtl.patch``: the arbiter registers a lost-slot bit, the event logic gets a
thirteenth step register, counter and clock gate, and the register file maps the counter at
0x050. This record covers how ``make eco-patch`` (``eco/patch_cones.py``) turned that change into
a list of cells to add and remove. It ran at commit 53d7883. The ECO files and make targets
cited here stand at the release commit d8472a7, and release 1.7 rolled the change into the RTL and
bench.

How the changed registers were found
------------------------------------

The patched RTL was synthesized with the release script and settings (``make eco-synth``, 43,500
cells against 43,314 for 1.5). Both synthesized netlists were then cut at their registers and
macros: a register's output became an input named after the register, and its next state (the
data when its clock gate enables it, otherwise its own output) became a compare point, together
with every macro input and output port. Points whose cones have the same structure in both
netlists were taken as equal. The rest went to the equivalence checker, in rounds, on the two cut
netlists. Each round removed the points that it found to differ, until a round proved the rest
equal. A point that no round decides would count as changed, but none was left.

.. list-table::
   :header-rows: 1

   * - Points
     - Same structure
     - Proved equal
     - Differ
     - New
   * - registers
     - 911
     - 8,351
     - 33
     - 39
   * - macro inputs and clock enables
     - 1,298
     - 702
     - 0
     - 0
   * - output ports
     - 268
     - 31
     - 0
     - 0

The proof took four rounds (9,117, 9,101, 9,085 and 9,084 points, 16, 16, 1 and 0 found to
differ) in 26 s. The 33 registers that differ are the 32 read-data bits and the error flag of the
register file's response, as the change predicts: a read of 0x050 now returns the counter, and
0x050 no longer ends with ``pslverr``. The 39 new ones are the lost-slot bit, the six bits of the
thirteenth step register (five of them constant 0, kept because synthesis keeps every register as
written) and the 32 counter bits. No output port and no macro pin changed, so no cone other than
the registers' is copied.

A first attempt proved each point with a SAT call of its own in the open synthesis tool. It had
done 7,100 of 11,594 points after 40 minutes and then stopped on one point, so it was dropped.
The equivalence checker also cannot compare the two whole netlists register by register, because
the new registers have no partner (``INCONCLUSIVE``, see ``tools/log_excerpts.rst``), which is why
the netlists are cut first.

The patch
---------

The cones of exactly the 72 changed registers were walked in the new synthesis down to registers,
macros, ports and constants. Leaves map into the 1.5 database by name: a register's ``QN`` pin, a
macro's output pin, a port's net. The cells of the cones are new cells (``eco16_N``). In the 1.5
final netlist, the data pins of the 33 rewired registers leave their old nets, and every cell left
without a load is removed, hold buffers included.

.. list-table::
   :header-rows: 1

   * - Cone
     - Cells added
     - Cells removed
   * - read data, 32 bits (the thirteenth mux input)
     - 306
     - 279
   * - error flag (0x050 mapped)
     - 11
     - 0
   * - lost-slot bit (candidates and grants rebuilt from the arbiter's registers)
     - 81
     - 0
   * - step register, 6 bits
     - 10
     - 0
   * - counter, 32 bits, with its clock gate
     - 135
     - 0
   * - total
     - 543 (503 logic, 39 registers, 1 clock gate)
     - 279

The plan expected about 600 cells added and 350 removed. The error flag's old cone stays, because
its gates also serve the other addresses. Every cell added and removed is listed by register cone
in ``build/eco/reports/eco_patch.txt``::

    Cells by register cone: 543 added (503 logic, 39 registers, 1 clock gates), 279 removed
    u_arbiter.lost_slot$_SDFF_PP0_                           81        0
    u_csr.response_rdata[0]$_DFF_P_                          38       33
    u_events.g_counter[12].count[0]$_SDFF_PP0_               10        0

Checks
------

The patched netlist was proved against the patched RTL by ``make eco-equivalence`` once the layout
was built (*Release 1.6 ECO layout*). The comparison was also run once on a bad input: the patched
synthesis with one walker gate turned from AND2 into OR2. It reported 185 registers that differ
instead of 33, the added ones all in the walker (*Own checks seen to fail*).
