Release 1.7 roll-in and its equivalence with 1.6
================================================

Release 1.7 is a respin, so the change of release 1.6 (``EVENT 12``, lost bank slots, at 0x050)
no longer needs to be an ECO. It moves from the patches on the 1.5 sources into the RTL and the
testbench, and the ECO stage leaves main. This record covers the four commits that did it, the
lock check after them, and a proof that the RTL of main describes the block that release 1.6
built. No layout of 1.7 was built.

The roll-in
-----------

* 67a2139: ``rtl/`` is the 1.5 RTL with ``eco/rtl.patch`` applied and nothing more. ``tb/`` is the
  1.5 testbench with ``eco/tb.patch`` applied, and ``tb/pending`` holds the single row ``*``. The
  testbench is not edited from here on.
* 8b40f40: ``eco/``, ``signoff/stlb_eco.toml``, the ECO make targets (``eco-src``, ``eco-synth``,
  ``eco-patch``, ``eco-layout``, ``eco-checks``, ``eco-views``, ``eco-images``,
  ``eco-equivalence``) and the patch steps of CI leave main. ``make signoff`` signs off one
  configuration again.
* 151b276: ``make release-1-6`` clones the repository into ``build/release_1_6``, checks out
  d8472a7 and runs ``make eco-layout`` there, which builds the 1.5 layout and then the ECO on it.
* d17e0c2 (tools commit): ``make equivalence-1-6`` proves the RTL of main against the 1.6 final
  netlist, ``build/release_1_6/build/eco/final.v``.

The ECO files and targets named above stand at the release commit d8472a7, where ``make
signoff`` still builds and signs off both 1.5 and 1.6 (*Release 1.6 rebuild*).

Lock check
----------

We ran the lock check of sign-off (``signoff lock``) on main after the roll-in. None of the locked
files changed, and the ``*`` row of ``tb/pending`` is on the locked list::

    pass files: 0 of 6 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Equivalence with release 1.6
----------------------------

``make equivalence-1-6`` runs the project's equivalence target with the RTL of main as the
reference and the 1.6 final netlist as the implementation. As in every run of that target,
``scan_en`` is held at 0, ``scan_out`` is left out, the RTL's x are kept free, and the registers
are free (not paired one to one). The 20 SRAM macros are boxes compared at their pins, and the
clock and reset nets are not checked for glitches.

The netlist is that of the clean rebuild of d8472a7 in *Release 1.6 rebuild*. ``build/release_1_6``
is that clone, so ``make release-1-6`` found every step up to date, for example::

    eco-layout: up to date
    eco final: up to date

The proof passed in 16.4 s of wall time with eight threads (verdict EQUIVALENT, exit 0, log in
``build/equiv_1_6/run.log``). It was also run once on a bad input: the 1.5 final netlist of the
same clone, which has no ``EVENT 12``, as the implementation. The checker found a difference at
the output ``pslverr`` and ended with NOT-EQUIVALENT, exit 1, after 4 min 9 s with four threads.
That is the expected place, because the 1.5 netlist ends a read of 0x050 with ``pslverr``. The
checker also listed the registers of the RTL that have no partner in the 1.5 netlist, among them the new
counter's gate ``u_events.g_counter[12].u_gate.u_icg``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 28 16

   * - Check
     - Input
     - Result
     - Wall time
   * - lock check
     - main after the roll-in
     - LOCK PASS, 0 of 6 locked files changed, 0 pending rows off the list
     - not timed
   * - equivalence with the RTL of main
     - 1.6 final netlist (d8472a7)
     - EQUIVALENT, exit 0
     - 16.4 s
   * - the same, bad input
     - 1.5 final netlist (no ``EVENT 12``)
     - NOT-EQUIVALENT at ``pslverr``, exit 1
     - 4 min 9 s

What was not run
----------------

The testbench was not run on the rolled-in RTL, and it is not part of this record. The whole
bench runs in the whole sign-off of release 1.7, later. No 1.7 layout was built either, so the
proof above ties the RTL of main to the netlist that release 1.6 signed off and to nothing newer.
