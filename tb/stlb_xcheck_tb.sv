`timescale 1ns/1ps

// Four-state check: no control output of the STLB is unknown once reset has acted
module stlb_xcheck_tb;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        lk_req_valid [3];
  logic        lk_req_ready [3];
  logic [35:0] lk_req_vpn [3];
  logic        lk_rsp_valid [3];
  logic [7:0]  lk_rsp_lqid [3];
  logic [39:0] lk_rsp_ppn [3];
  logic [7:0]  lk_rsp_attr [3];
  logic        lk_rsp_fault [3];
  logic        inv_valid = 1'b0;
  logic        inv_ready;
  logic        inv_done;
  logic        ctx_idle;
  logic        fl_valid = 1'b0;
  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
  logic [2:0]  axi_arid;
  logic [51:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic [2:0]  axi_rid = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  stlb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .lk0_req_valid (lk_req_valid[0]),
    .lk0_req_ready (lk_req_ready[0]),
    .lk0_req_vpn   (lk_req_vpn[0]),
    .lk0_req_asid  (16'd1),
    .lk0_req_lqid  (8'd0),
    .lk0_rsp_valid (lk_rsp_valid[0]),
    .lk0_rsp_lqid  (lk_rsp_lqid[0]),
    .lk0_rsp_ppn   (lk_rsp_ppn[0]),
    .lk0_rsp_attr  (lk_rsp_attr[0]),
    .lk0_rsp_fault (lk_rsp_fault[0]),
    .lk1_req_valid (lk_req_valid[1]),
    .lk1_req_ready (lk_req_ready[1]),
    .lk1_req_vpn   (lk_req_vpn[1]),
    .lk1_req_asid  (16'd1),
    .lk1_req_lqid  (8'd1),
    .lk1_rsp_valid (lk_rsp_valid[1]),
    .lk1_rsp_lqid  (lk_rsp_lqid[1]),
    .lk1_rsp_ppn   (lk_rsp_ppn[1]),
    .lk1_rsp_attr  (lk_rsp_attr[1]),
    .lk1_rsp_fault (lk_rsp_fault[1]),
    .lk2_req_valid (lk_req_valid[2]),
    .lk2_req_ready (lk_req_ready[2]),
    .lk2_req_vpn   (lk_req_vpn[2]),
    .lk2_req_asid  (16'd1),
    .lk2_req_lqid  (8'd2),
    .lk2_rsp_valid (lk_rsp_valid[2]),
    .lk2_rsp_lqid  (lk_rsp_lqid[2]),
    .lk2_rsp_ppn   (lk_rsp_ppn[2]),
    .lk2_rsp_attr  (lk_rsp_attr[2]),
    .lk2_rsp_fault (lk_rsp_fault[2]),
    .fl_valid      (fl_valid),
    .fl_lqid       (8'd0),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_by_asid   (1'b0),
    .inv_vpn       (36'd5),
    .inv_asid      (16'd1),
    .inv_done      (inv_done),
    .ctx_root_ppn  (40'h100),
    .ctx_idle      (ctx_idle),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (64'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b1),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (1'b0),
    .paddr         (paddr),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int pcycle = 0;
  int unknown_count = 0;
  bit core_judged = 1'b0;
  bit apb_judged = 1'b0;

  // clocks
  // Every step below counts cycles of its own clock, so any core_clk period serves and the
  // default only applies where no +period_ns is given.
  real core_period_ns = 1.0;
  bit clocks_set = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clocks_set = 1'b1;
  end

  always begin
    wait (clocks_set);
    #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  always #5.0 pclk = ~pclk;

  initial begin
    for (int p = 0; p < 3; p++) begin
      lk_req_valid[p] = 1'b0;
      lk_req_vpn[p] = 36'(p);
    end
  end

  // core side: reset, then three lookups that miss and fault in the L2 model
  always @(negedge core_clk) begin
    cycle++;
    core_rst_n <= (cycle >= 32);
    core_judged <= core_judged || cycle >= 3;
    if (core_judged && $isunknown({lk_req_ready[0], lk_req_ready[1], lk_req_ready[2], lk_rsp_valid[0],
                                   lk_rsp_valid[1], lk_rsp_valid[2], inv_ready, inv_done, ctx_idle,
                                   axi_arvalid, axi_rready})) begin
      unknown_count++;
      $display("cycle %0d: unknown control output: ready %b%b%b rsp %b%b%b inv %b%b idle %b ar %b r %b", cycle,
               lk_req_ready[0], lk_req_ready[1], lk_req_ready[2], lk_rsp_valid[0], lk_rsp_valid[1],
               lk_rsp_valid[2], inv_ready, inv_done, ctx_idle, axi_arvalid, axi_rready);
    end
    for (int p = 0; p < 3; p++) begin
      if (lk_req_valid[p] && lk_req_ready[p] === 1'b1) begin
        lk_req_valid[p] <= 1'b0;
      end else if (cycle == 400 + p) begin
        lk_req_valid[p] <= 1'b1;
      end
    end
    inv_valid <= (cycle >= 500 && cycle < 600) && !(inv_valid && inv_ready === 1'b1);

    // every PTE is zero, so each walk faults at the root
    axi_arready <= core_rst_n;
    if (axi_rvalid && axi_rready === 1'b1) begin
      axi_rvalid <= 1'b0;
    end
    if (axi_arvalid === 1'b1 && axi_arready) begin
      axi_rvalid <= 1'b1;
      axi_rid <= axi_arid;
    end
  end

  // APB side: reset, then reads of CTRL
  always @(negedge pclk) begin
    pcycle++;
    presetn <= (pcycle >= 4);
    apb_judged <= apb_judged || pcycle >= 3;
    if (apb_judged && $isunknown({pready, pslverr})) begin
      unknown_count++;
      $display("pclk cycle %0d: pready %b pslverr %b", pcycle, pready, pslverr);
    end
    if (psel && penable && pready === 1'b1) begin
      psel <= 1'b0;
      penable <= 1'b0;
    end else if (psel) begin
      penable <= 1'b1;
    end else if (pcycle % 16 == 8) begin
      psel <= 1'b1;
    end
  end

  // Both clocks run well past the last invalidation and six APB reads before the verdict.
  initial begin
    wait (cycle >= 900 && pcycle >= 100);
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs after reset", unknown_count);
    end
    $finish;
  end

endmodule
