Baseline at 1,000 ps
====================

The unchanged release 1.2 design laid out with the constraints of the 1.0 GHz grade: core_clk
and the crossing bound at 1,000 ps, nothing else changed (commit bac25f0). Synthesis, placement,
tree, routing and ECO ran from an empty folder with eight threads. The classes come from
``scripts/path_classes.tcl``, which takes the worst path of every endpoint at SS and sorts it by
its start and end. Placement is timed with ideal clocks, the routed layout with the propagated
tree and its own extraction. Sign-off's slack check ran on the same layout.

Synthesis estimated the clock as met with 1 ps to spare (42,780 cells, 1.4% SLVT).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Checkpoint
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold (ps)
   * - placement, ideal clocks
     - -13.1
     - -207.3
     - 53
     - 
   * - clock tree, after its repair
     - -142.1
     - -40,381
     - 
     - +5.1
   * - global route
     - -122.0
     - -13,636
     - 
     - -9.0
   * - final, own extraction
     - -79.0
     - -4,984.4
     - 315
     - +3.0
   * - final, sign-off (func, SS)
     - -76.1
     - -3,233
     - 174 of 29,665
     - +2.1 (FF)

The worst 1.2 path (+35.0 ps at 1,111 ps, ``scan_en`` into the gate enable of bank 1 way 0)
lost exactly the 111 ps of the period.

Classes
-------

Worst slack of each class on the final layout at SS, and the failing endpoints.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Class
     - Failing
     - TNS (ps)
     - Worst (ps)
     - Placement (ps)
   * - lookup input to first register
     - 0
     - 0
     - +90.3
     - +156.8
   * - register to response output
     - 0
     - 0
     - +231.6
     - +253.4
   * - flush, invalidation, context and reset in
     - 0
     - 0
     - +4.1
     - +41.8
   * - invalidation and context out
     - 0
     - 0
     - +155.9
     - +210.2
   * - AXI in
     - 0
     - 0
     - +10.6
     - +155.0
   * - AXI out
     - 0
     - 0
     - +167.9
     - +183.2
   * - SRAM read stage (compare, parity, hit select)
     - 0
     - 0
     - +33.6
     - +25.5
   * - walk cache read
     - 0
     - 0
     - +58.3
     - +27.2
   * - select stage's SRAM gate enables, from registers
     - 0
     - 0
     - +28.4
     - +46.7 (gate clock 106 ps early)
   * - merge compare and wakeup over the parked loads
     - 91
     - -1,154.3
     - -38.5
     - -11.3
   * - walker and walk cache
     - 0
     - 0
     - +50.3
     - +47.3
   * - bank and fill
     - 0
     - 0
     - +57.3
     - +51.2
   * - other registers (event counters)
     - 1
     - -3.0
     - -3.0
     - +18.6
   * - ``scan_en``
     - 223
     - -3,827.1
     - -79.0
     - -13.1

The failing registers of the merge and wakeup class::

    merge and wakeup   1   -38.5  u_mshr_file.replay_fault
    merge and wakeup   8   -30.1  u_mshr_file.replay_attr[*]
    merge and wakeup  40   -24.7  u_mshr_file.replay_ppn[*]
    merge and wakeup  27   -23.7  u_mshr_file.u_parked_loads.head_vpn_q[*]
    merge and wakeup  13   -21.0  u_mshr_file.u_parked_loads.head_asid_q[*]
    merge and wakeup   1    -9.4  u_mshr_file.u_parked_loads.flush_drops[*]
    merge and wakeup   1    -4.2  u_mshr_file.u_parked_loads.head_valid_q

``scan_en`` failed into every SRAM gate enable (-8.7 to -79.0 ps), the register clock gates'
test enables, the APB gates under the crossing bound, and 54 scan enables of the MSHR entries.

Read stage and gate enables
---------------------------

The read stage has +33.6 ps on the routed layout, where the SRAM clock runs 50 ps ahead of the
registers, and +25.5 ps at placement with ideal clocks, which is the figure with the offset
kept in reserve. Its worst path runs from a way's read data through the splinter compare of the
invalidation unit. The compare, parity and hit select paths into the resolve stage have more.

The 20 gate enables from the select stage's registers, SS, final layout (``scripts/gate_enables.tcl``)::

    bank 0, ways 0 to 3           28.4   42.7   35.5  106.5
    bank 1, ways 0 to 3           49.5  125.0   67.6  138.2
    walk cache level 2 (4 macros) 166.9 186.9  162.9  162.6
    walk cache level 3 (4 macros) 317.4 319.9  385.4  385.3
    walk cache level 4 (4 macros) 230.4 214.4  202.4  170.7

The same enables from ``scan_en`` read -8.7 to -79.0 ps.

Worst path of each class
------------------------

Stage delays in ps at SS on the final layout, from the launching clock pin (or the input delay)
to the capturing pin::

    lookup in: lk0_req_valid -> u_events.step_q[0]
      clock 259.8 + input delay 445.0; in 15.4; BUFx2_R 38.1; NAND2x1_R 70.7; FAx1_R 69.4;
      FAx1_R 35.3; BUFx2_R 58.3; AND2x2_R 55.9; SDFHx1_L 1.8; slack +90.3
    response out: u_response.g_port[1].lqid_q[4] -> lk1_rsp_lqid[4]
      clock 246.8; SDFHx1_L 114.5; INVx1_R 48.0; BUFx2_R 54.8; out 0.6; slack +231.6
    control in: inv_valid -> u_invalidate.inv_ready
      clock 259.8 + input delay 555.0; in 15.7; BUFx3_L 29.8; AND2x4_L 34.8; AND3x1_L 47.6;
      AO332x2_L 56.3; NOR2x1_L 26.2; AO32x1_L 40.9; AND3x2_L 61.4; SDFHx1_L 7.8; slack +4.1
    control out: u_invalidate.inv_ready -> inv_ready
      clock 249.1; SDFHx1_L 99.6; INVx1_R 113.0; BUFx2_R 78.2; out 0.5; slack +155.9
    AXI in: axi_arready -> u_walker.u_axi_read.u_address_gate.u_icg/ENA
      clock 259.8 + input delay 610.0; in 31.3; BUFx4_R 54.2; OR2x2_L 32.3; AND2x2_L 36.8;
      ICGx8DC_L 1.5; slack +10.6
    AXI out: u_walker.u_axi_read.axi_rready -> axi_rready
      clock 243.5; SDFHx1_L 66.7; INVx1_R 39.5; BUFx2_R 67.8; out 1.0; slack +167.9
    SRAM read stage: g_bank[0].u_bank.g_way[0].u_sram.u_macro -> u_invalidate.splinter_found
      clock 195.5; fakeram_256x128 239.8; XNOR2x2_R 59.8; FAx1_R 63.9; XNOR2x2_R 73.4; FAx1_L 55.6;
      XOR2x2_L 49.1; XOR2x2_L 52.8; AOI21x1_L 32.3; OA21x2_L 33.4; INVx2_L 12.5; AO32x2_L 65.4;
      INVx2_L 43.1; AO331x2_L 83.0; OA211x2_L 61.0; SDFHx1_L 1.6; slack +33.6
    walk cache read: u_level3_way0_tag.u_macro -> u_walk_cache.fill_way_q
      clock 186.8; fakeram7_128x64 239.8; XOR2x2_R 52.7; FAx1_R 88.9; FAx1_R 92.2; XOR2x2_L 52.4;
      XNOR2x2_L 44.5; XOR2x2_L 58.7; AOI21x1_L 28.9; INVx1_L 63.0; OA332x1_R 82.1; AO21x1_L 62.0;
      AO32x1_L 47.2; SDFHx1_L 0.1; slack +58.3
    merge and wakeup: u_parked_loads.mshr_q[109] -> u_mshr_file.replay_fault
      clock 248.5; SDFHx1_L 88.6; AND2x2_L 42.8; AO32x1_L 37.2; AO332x1_L 45.2; AO21x1_L 25.9;
      AO32x2_L 64.7 (done flag of the entry's MSHR); BUFx12f_L 43.0; AO332x1_L 50.7; OR4x1_L 46.3;
      INVx2_L 16.4; AND5x1_L 42.2; OA211x2_L 54.0 (oldest ready entry); AO222x2_L 45.5;
      OR5x2_L 48.8; OR2x2_SL 37.3 (its MSHR number); INVx1_L 40.0; INVx1_L 53.9; OAI22x1_R 26.2;
      AO33x2_L 50.2; AO331x1_R 56.7; AO22x1_L 32.2 (read of that MSHR's fault bit);
      SDFHx1_L 0.1; slack -38.5
    merge and wakeup, head: flush_lqid[4] -> u_parked_loads.head_vpn_q[26]
      clock 239.4; SDFHx1_SL 53.0; BUFx6f_L 32.3; INVx4_L 24.6; AO32x1_L 48.4; OA33x2_L 45.0;
      OA331x1_L 52.5; XOR2x2_L 48.9; AND3x1_SL 26.7 (flush compare); INVx2_L 15.9;
      OA211x2_L 54.4; INVx2_L 48.1; OA332x1_R 82.2; AND4x1_L 36.2; AND5x1_L 45.9; AND2x2_L 55.0
      (oldest unassigned entry); INVx3_L 51.9; BUFx3_L 76.8; OA22x2_R 57.1; OA211x2_L 49.4;
      OA331x1_L 31.2; NAND2x1_L 16.6 (its VPN); slack -23.7
    walker and walk cache: u_walker.lookup_valid -> u_walk_cache.compare_valid[3]
      clock 240.6; SDFHx2_L 72.7; INVx3_L 21.6; BUFx6f_L 52.5; OAI22x1_L 45.0; INVx1_L 46.6;
      OR3x1_L 51.4; OR2x2_R 94.3; OA332x1_R 97.3; OA331x1_R 85.5; AND3x1_R 74.4; AND5x1_R 82.9;
      AND4x1_R 72.1; OAI21x1_R 21.8; AO32x1_R 60.7; SDFHx1_L 0.4; slack +50.3
    bank and fill: flush_lqid[4] -> g_bank[0].u_bank.g_way[0].u_sram.u_macro (chip enable)
      clock 239.4; 20 cells from SDFHx1_SL 53.0 to INVx3_L 88.9; fakeram_256x128 30.2; slack +57.3
    other registers: flush_lqid[0] -> u_events.step_q[71]
      clock 239.8; SDFHx1_L 77.0; 22 cells, the flush compare and a six-deep adder;
      AO33x2_L 47.2; SDFHx1_L 0.1; slack -3.0
    scan_en: scan_en -> u_walk_cache.u_level4_way1_tag.u_clock_gate.u_icg/ENA
      clock 259.8 + input delay 555.0; in 19.9; BUFx12f_L 31.7; INVx11_L 18.3; INVx8_L 16.4;
      INVx11_L 20.3; INVx11_L 15.7; INVx3_L 10.9; OA331x2_L 49.9; AO32x2_L 49.0;
      ICGx6p67DC_L 2.1; required 970.0 (gate clock early); slack -79.0

Cause
-----

Two classes fail, and each has one cause.

* ``scan_en`` kept the functional input budget of 555 ps, and the SRAM gates latch their enable at
  a clock pin that runs about 100 ps early. The mission never switches ``scan_en``, so the path is
  not a functional one. It leaves the functional mode (*scan_en in the shift mode*).
* The merge and wakeup class is logic depth in two selects of the parked-load buffer. The replay
  select reads the done flag of each entry's MSHR, picks the oldest ready entry with the age
  matrix, forms its MSHR number, and then reads that MSHR's translation through a 12-way mux into
  the replay register: 21 cells and 948 ps from clock to data. The head select starts from the
  flush compare (330 ps after the clock), and then picks the oldest unassigned entry and muxes
  its VPN. Both reports show logic depth, so the fix goes into the RTL ahead of placement and
  threshold (*Merge and wakeup at 1,000 ps*).

The event counter path (-3.0 ps) and the thin port paths (+4.1 ps on ``inv_valid``, +10.6 ps on
``axi_arready``) were left to placement and repair, and are judged again after the fixes.

Hold buffers
------------

The final layout holds 4,709 hold buffers (``scripts/hold_buffers.tcl``): 2,473 in the banks
region, 1,570 in the south band and 666 in the front end, on paths into the MSHR file and
parked loads (2,357), the walker (923), top-level port registers (943) and the rest. The
count for release 1.2 by the same script is in *Release 1.3 sign-off*.

Not run: the power, IR and clock checks of sign-off on this layout.
