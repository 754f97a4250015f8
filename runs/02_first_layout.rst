First layout to GDS
===================

The first complete pass of the flow (floorplan to GDS) ran on the 12-MSHR netlist of commit
f9a2a7c with the flow scripts of commit ef4c7a8, eight threads, in about two minutes.

The floorplan script sized the core from the synthesized area at 51.6% (148.2 x 298.1 um core,
152.5 x 302.4 um die). The front-end strip came out at its 8.2 um minimum, because the
front end's synthesized area is only 417 um2 at 55% density, against the sketch's 20 um.
Placed density was 21.8% in the front end, 24.0% over the banks and 43.8% in the south band.

The first clock tree, with BUFx4 to BUFx12 and the RTL's ICGx1 gates, missed both clock targets
at SS: insertion 364 ps (limit 350) and skew 90 ps (limit 80). The ICGx1 gates were too weak for
their fanout, and the small buffers added stages. Swapping the gates to ICGx5, building the tree
from BUFx8 and BUFx12 only and clustering up to 64 sinks brought the tree to 333 ps and 70 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS, routed)
     - First tree
     - After the fix
   * - core_clk insertion delay
     - 364 ps
     - 333 ps
   * - skew over the flops
     - 90 ps
     - 70 ps
   * - setup WNS
     - +38 ps
     - +44 ps
   * - hold WNS (SS and FF)
     - +5 ps
     - +7 ps
   * - router violations
     - 0
     - 0

From the flow's final report::

    Design area 24171 um^2 55% utilization.
    worst slack max 44.43
    worst slack min 6.64
    tns max 0.00

The flow's own IR estimate (typical corner, 0.1 input activity) read 3.14% on VDD with M1 rails
only at one point of the work, which had led to M2 rails. Those rails were removed in the next
run because the product stack leaves M2 to signals (see the first sign-off pass). Not checked
here: sign-off's power and IR, which need the bench's workload.
