Hand-off views
==============

The views of release 1.0 were written from the signed-off closure layout (attempt 2 of
`Closure on the product grid <08_closure.rst>`_) with ``make views``, and read back with ``make
views-check``, ``make views-compare`` and ``make views-report`` at commit 096ea71, four threads.
Their figures are in the `Seaside-STLB integration notes <../doc/integration.rst>`_.

Stand-alone SDCs
----------------

Each mode's SDC was written in a session of its own from the final database, with every port
delay resolved to a number and no file sourced. Each was then read into a fresh timing session on
the final netlist and SPEF, one session a mode, corner and SDC, beside the source constraints::

    mode   corner check        source      handoff      diff
    func   ss     setup        16.324       16.324     0.000
    func   ss     hold         19.034       19.034     0.000
    func   ss     ports  1326 slacks, largest difference -0.395 ps axi_rdata[19] setup
    func   ff     setup       248.838      248.167    -0.671
    func   ff     hold          6.669        6.669     0.000
    func   ff     ports  1326 slacks, largest difference -0.676 ps ctx_root_ppn[10] hold
    shift  ss     setup       913.933      913.933     0.000
    shift  ss     hold         19.034       19.034     0.000
    shift  ss     ports  1324 slacks, largest difference -0.396 ps axi_rdata[0] setup
    shift  ff     setup      1019.464     1019.464     0.000
    shift  ff     hold          6.669        6.669     0.000
    shift  ff     ports  1324 slacks, largest difference -0.676 ps axi_araddr[11] setup
    views-check: PASS, worst slacks within 1.0 ps and port slacks within 1.0 ps

The first read-back of this layout failed. The worst slacks agreed, but single port slacks at FF
differed by up to 12.6 ps (``axi_arvalid`` setup) and 3.4 ps on the AXI address outputs, against
the 3 ps that the check then allowed. The cause is the clock reconvergence credit. The source SDC
counts port delays from the register nearest the mean clock arrival at the corner loaded, which
on this layout is a bank register at SS and a walk-cache register at FF. The credit for the clock
path that a port register shares with that reference therefore differs between the corners, and
no single register in the hand-off SDC can give both. Naming the FF register instead moved the
SS ports by up to 26 ps. The port slacks are now compared without the credit, where they depend
only on the delays and the reference arrival, and the limit for them went from 3 ps to 1 ps
(commit 443f4f1). The worst slacks are still compared with the credit, as sign-off times them.

Model against block
-------------------

The SS and FF models were written in a session each, from an SDC without driving cells. One input
and one output of lookup port 0 were timed on each model and on the block's netlist and SPEF,
with the same budgets, no uncertainty and a propagated clock (``make views-compare``)::

    corner port             check       block      model     diff
    ss     lk0_req_vpn[0]   setup      716.20     716.20     0.00
    ss     lk0_req_vpn[0]   hold      -181.27    -181.27    -0.00
    ss     lk0_rsp_valid    setup      177.35     177.17    -0.18
    ss     lk0_rsp_valid    hold       373.54     373.36    -0.18
    ff     lk0_req_vpn[0]   setup      719.21     719.21     0.00
    ff     lk0_req_vpn[0]   hold      -122.90    -122.90    -0.00
    ff     lk0_rsp_valid    setup      370.80     370.70    -0.10
    ff     lk0_rsp_valid    hold       208.44     208.32    -0.12
    views-compare: PASS, model within 2 ps of the block

A first try with an ideal clock on the model side was 192 ps off in setup and 308 ps in hold at
SS, which is the block's clock latency. The models hold the tree as clock tree paths, and the
timer applies them only to a propagated clock, which the integration notes now say.

Views report
------------

.. list-table::
   :header-rows: 1

   * - View
     - Figure
   * - abstract
     - 152.496 x 300.240 um; 468 pins west on M4, 149 east on M4, 100 south on M5; VDD and VSS 41
       straps each on M7, 0.16 um at 3.6 um; M1 to M7 obstructed over the whole outline
   * - SS model
     - core_clk latency 198.6 to 324.6 ps, mean register arrival 265.1 ps; worst setup 151.4 ps
       (``scan_en``), worst clock to output 659.9 ps (``scan_out[4]``)
   * - FF model
     - core_clk latency 113.8 to 195.7 ps, mean register arrival 157.7 ps; smallest hold room
       9.5 ps (APB inputs)
   * - netlist
     - 57,226 cells with 20 macros and 480 spare cells, 59,729 nets and port bits
   * - SPEF
     - 58,859 nets, 66 on spare cells, 109.6 pF

Not checked: the views were read back only by the layout tool's own timer, and the abstract was
not placed in a chip. The SRAM figures in the models are estimates from typical-only views.
