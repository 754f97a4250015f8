PERR_LOG.OVERFLOW for two banks, built from spare cells
========================================================

Release 1.1 sets PERR_LOG.OVERFLOW when both STLB banks report a parity error in the same cycle
into an empty log. In the RTL this is one more term in the overflow
flop's next state, in the branch that logs an STLB error into an empty log::

   perr_overflow <= wc_perr_valid | stlb_perr_both;     // stlb_perr_both = &bank_perr_valid

In every other branch the new term changes nothing. While VALID is set and no clear acts, any
error already sets OVERFLOW, and two bank errors are one such error. So the whole next state of
the flop can be written as the 1.0 next state with one term added::

   D(1.1) = D(1.0) | (rst_n & bank_perr_valid[0] & bank_perr_valid[1])

The reset term keeps the flop cleared while the core is in reset, as the RTL does.

Gates
-----

The 1.0 netlist already has D(1.0) on one net, the data input of ``u_csr.perr_overflow``. The
bank error flops are scan flops with an inverted output only, so the bank errors are available
low active. The ECO stage finds each of these by query and builds
the term from two spare gates of the nearest island that has both free:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Spare
     - Pin
     - Connection
   * - NOR2x1
     - A
     - QN of ``g_bank[0].u_bank.perr_valid``, bank 0 error, low active
   * -
     - B
     - QN of ``g_bank[1].u_bank.perr_valid``, bank 1 error, low active
   * -
     - Y
     - new net ``eco_perr_both``, high when both banks report
   * - AO22x1
     - A1
     - ``eco_perr_both``
   * -
     - A2
     - a net of the synchronized core reset tree with the polarity of ``core_rst_q_n``, the one
       with a pin nearest the AO22
   * -
     - B1, B2
     - the 1.0 next-state net of the overflow flop
   * -
     - Y
     - new net ``eco_perr_overflow_d``, to the D pin of ``u_csr.perr_overflow``

The AO22 gives ``(A1 & A2) | (B1 & B2)``. Both pins of its second pair take the same net, because
the islands carry no tie-high cell, and ``B1 & B1`` is ``B1``. The flop's D pin moves from the old
net to the AO22 output, and nothing else changes at the flop.

Nets
----

Seven nets change their pins and are the only ones rerouted: the two bank error nets, the reset
net and the old next-state net each gain a load, the island's tie net loses the gates' four
inputs, and the two gate outputs are new. No repeater is needed: in the 1.0 layout the flops lie
within 15 um of the chosen island (``spare_south_band_19``).
