// Seaside-STLB: second-level data TLB and page walker of one core
//
// Lookups wait in three two-entry port queues, are picked per bank in the
// select stage, read the four way macros of their bank and resolve into a
// hit, a held walk result or a parked miss. The flush, context root and core
// reset are registered here, the invalidation port in its own unit and presetn
// in the APB unit, and every output leaves the block from a flop.
module stlb
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 12
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // lookup port 0
  input  logic        lk0_req_valid,
  output logic        lk0_req_ready,
  input  logic [35:0] lk0_req_vpn,
  input  logic [15:0] lk0_req_asid,
  input  logic [7:0]  lk0_req_lqid,
  output logic        lk0_rsp_valid,
  output logic [7:0]  lk0_rsp_lqid,
  output logic [39:0] lk0_rsp_ppn,
  output logic [7:0]  lk0_rsp_attr,
  output logic        lk0_rsp_fault,

  // lookup port 1
  input  logic        lk1_req_valid,
  output logic        lk1_req_ready,
  input  logic [35:0] lk1_req_vpn,
  input  logic [15:0] lk1_req_asid,
  input  logic [7:0]  lk1_req_lqid,
  output logic        lk1_rsp_valid,
  output logic [7:0]  lk1_rsp_lqid,
  output logic [39:0] lk1_rsp_ppn,
  output logic [7:0]  lk1_rsp_attr,
  output logic        lk1_rsp_fault,

  // lookup port 2
  input  logic        lk2_req_valid,
  output logic        lk2_req_ready,
  input  logic [35:0] lk2_req_vpn,
  input  logic [15:0] lk2_req_asid,
  input  logic [7:0]  lk2_req_lqid,
  output logic        lk2_rsp_valid,
  output logic [7:0]  lk2_rsp_lqid,
  output logic [39:0] lk2_rsp_ppn,
  output logic [7:0]  lk2_rsp_attr,
  output logic        lk2_rsp_fault,

  // flush
  input  logic        fl_valid,
  input  logic [7:0]  fl_lqid,

  // invalidation
  input  logic        inv_valid,
  output logic        inv_ready,
  input  logic        inv_by_asid,
  input  logic [35:0] inv_vpn,
  input  logic [15:0] inv_asid,
  output logic        inv_done,

  // translation context
  input  logic [39:0] ctx_root_ppn,
  output logic        ctx_idle,

  // AXI4 read master to the L2
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [2:0]  axi_arid,
  output logic [51:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [2:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // boundary registers
  logic              core_rst_q_n;
  logic              rst_n;
  logic              flush_valid;
  logic [LQID_W-1:0] flush_lqid;
  logic [PPN_W-1:0]  ctx_root_ppn_q;

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_n;
  end

  assign rst_n = core_rst_q_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= fl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    flush_lqid <= fl_lqid;
    ctx_root_ppn_q <= ctx_root_ppn;
  end

  // port queues
  logic [NUM_PORTS-1:0]               req_valid;
  logic [NUM_PORTS-1:0]               req_ready;
  logic [NUM_PORTS-1:0][VPN_W-1:0]    req_vpn;
  logic [NUM_PORTS-1:0][ASID_W-1:0]   req_asid;
  logic [NUM_PORTS-1:0][LQID_W-1:0]   req_lqid;
  logic [NUM_PORTS-1:0]               head_valid;
  logic [NUM_PORTS-1:0][VPN_W-1:0]    head_vpn;
  logic [NUM_PORTS-1:0][ASID_W-1:0]   head_asid;
  logic [NUM_PORTS-1:0][LQID_W-1:0]   head_lqid;
  logic [NUM_PORTS-1:0]               head_flushed;
  logic [NUM_PORTS-1:0]               pop;
  logic [NUM_PORTS-1:0]               push;
  logic [NUM_PORTS-1:0][1:0]          queue_occupancy;
  logic [NUM_PORTS-1:0][1:0]          queue_flush_drops;
  logic                               admit;
  logic                               lost_slot;
  logic                               accept_enable;
  logic                               clear_busy;

  assign req_valid = {lk2_req_valid, lk1_req_valid, lk0_req_valid};
  assign req_vpn = {lk2_req_vpn, lk1_req_vpn, lk0_req_vpn};
  assign req_asid = {lk2_req_asid, lk1_req_asid, lk0_req_asid};
  assign req_lqid = {lk2_req_lqid, lk1_req_lqid, lk0_req_lqid};
  assign lk0_req_ready = req_ready[0];
  assign lk1_req_ready = req_ready[1];
  assign lk2_req_ready = req_ready[2];

  // The pin itself takes ready low in the cycle after core_rst_n falls,
  // one cycle before the registered reset reaches the queues.
  assign accept_enable = core_rst_n & rst_n & ~clear_busy;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    stlb_port_queue u_port_queue (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .accept_enable (accept_enable),
      .admit         (admit),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_vpn       (req_vpn[p]),
      .req_asid      (req_asid[p]),
      .req_lqid      (req_lqid[p]),
      .flush_valid   (flush_valid),
      .flush_lqid    (flush_lqid),
      .pop           (pop[p]),
      .head_valid    (head_valid[p]),
      .head_vpn      (head_vpn[p]),
      .head_asid     (head_asid[p]),
      .head_lqid     (head_lqid[p]),
      .head_flushed  (head_flushed[p]),
      .push          (push[p]),
      .occupancy     (queue_occupancy[p]),
      .flush_drops   (queue_flush_drops[p])
    );
  end

  // select stage
  logic                              replay_valid;
  logic                              replay_held;
  logic [1:0]                        replay_port;
  logic [LQID_W-1:0]                 replay_lqid;
  logic [PPN_W-1:0]                  replay_ppn;
  logic [ATTR_W-1:0]                 replay_attr;
  logic                              replay_fault;
  logic [5:0]                        parked_free_count;
  logic [NUM_BANKS-1:0]              bank_held;
  logic [NUM_BANKS-1:0]              fill_holds_bank;
  logic                              inv_own_banks;
  logic                              inv_hold;
  logic [NUM_BANKS-1:0]              sel_valid;
  logic [NUM_BANKS-1:0][VPN_W-1:0]   sel_vpn;
  logic [NUM_BANKS-1:0][ASID_W-1:0]  sel_asid;
  logic [NUM_BANKS-1:0][LQID_W-1:0]  sel_lqid;
  logic [NUM_BANKS-1:0][1:0]         sel_port;
  logic [NUM_BANKS-1:0]              sel_flushed;
  logic [NUM_BANKS-1:0]              rd_valid;
  logic [NUM_BANKS-1:0][VPN_W-1:0]   rd_vpn;
  logic [NUM_BANKS-1:0][ASID_W-1:0]  rd_asid;
  logic [NUM_BANKS-1:0]              rs_valid;
  logic [NUM_BANKS-1:0]              rs_busy;

  assign inv_hold = inv_own_banks | clear_busy;
  assign bank_held = fill_holds_bank | {NUM_BANKS{inv_hold}};

  stlb_arbiter u_arbiter (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_vpn          (head_vpn),
    .head_asid         (head_asid),
    .head_lqid         (head_lqid),
    .head_flushed      (head_flushed),
    .pop               (pop),
    .replay_valid      (replay_valid),
    .replay_port       (replay_port),
    .bank_held         (bank_held),
    .sel_valid         (sel_valid),
    .sel_vpn           (sel_vpn),
    .sel_asid          (sel_asid),
    .sel_lqid          (sel_lqid),
    .sel_port          (sel_port),
    .sel_flushed       (sel_flushed),
    .parked_free_count (parked_free_count),
    .queue_occupancy   (queue_occupancy),
    .queue_ready       (req_ready),
    .read_busy         (rd_valid),
    .resolve_busy      (rs_busy),
    .admit             (admit),
    .lost_slot         (lost_slot)
  );

  // banks
  logic [NUM_BANKS-1:0]                       rs_hit;
  logic [NUM_BANKS-1:0][VPN_W-1:0]            rs_vpn;
  logic [NUM_BANKS-1:0][ASID_W-1:0]           rs_asid;
  logic [NUM_BANKS-1:0][LQID_W-1:0]           rs_lqid;
  logic [NUM_BANKS-1:0][1:0]                  rs_port;
  logic [NUM_BANKS-1:0][PPN_W-1:0]            rs_ppn;
  logic [NUM_BANKS-1:0][ATTR_W-1:0]           rs_attr;
  logic [NUM_BANKS-1:0][1:0]                  bank_flush_drops;
  logic [NUM_BANKS-1:0]                       bank_perr_valid;
  logic [NUM_BANKS-1:0][1:0]                  bank_perr_way;
  logic [NUM_BANKS-1:0][SET_W-1:0]            bank_perr_set;
  logic                                       fill_valid;
  logic [VPN_W-1:0]                           fill_vpn;
  logic [ASID_W-1:0]                          fill_asid;
  logic [PPN_W-1:0]                           fill_ppn;
  logic [ATTR_W-1:0]                          fill_attr;
  logic [1:0]                                 fill_size;
  logic                                       fill_ready;
  logic [NUM_BANKS-1:0]                       fill_idle;
  logic [NUM_BANKS-1:0]                       bank_fill_done;
  logic [NUM_BANKS-1:0]                       bank_fill_splinter;
  logic [NUM_BANKS-1:0]                       bank_inject_done;
  logic                                       fill_done;
  logic                                       fill_splinter;
  logic                                       inject_stlb;
  logic                                       inject_stlb_done;
  logic [NUM_BANKS-1:0]                       inv_rd_valid;
  logic [NUM_BANKS-1:0][SET_W-1:0]            inv_rd_set;
  logic [NUM_BANKS-1:0]                       inv_wr_valid;
  logic [NUM_BANKS-1:0][SET_W-1:0]            inv_wr_set;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]         inv_wr_way_mask;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0][127:0]  bank_rd_data;

  // One fill at a time, and none while an invalidation or the clear runs.
  assign fill_ready = &fill_idle & ~inv_hold;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    stlb_bank u_bank (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sel_valid       (sel_valid[b]),
      .sel_vpn         (sel_vpn[b]),
      .sel_asid        (sel_asid[b]),
      .sel_lqid        (sel_lqid[b]),
      .sel_port        (sel_port[b]),
      .sel_flushed     (sel_flushed[b]),
      .flush_valid     (flush_valid),
      .flush_lqid      (flush_lqid),
      .read_valid      (rd_valid[b]),
      .read_vpn        (rd_vpn[b]),
      .read_asid       (rd_asid[b]),
      .resolve_valid   (rs_valid[b]),
      .resolve_busy    (rs_busy[b]),
      .resolve_hit     (rs_hit[b]),
      .resolve_vpn     (rs_vpn[b]),
      .resolve_asid    (rs_asid[b]),
      .resolve_lqid    (rs_lqid[b]),
      .resolve_port    (rs_port[b]),
      .resolve_ppn     (rs_ppn[b]),
      .resolve_attr    (rs_attr[b]),
      .flush_drops     (bank_flush_drops[b]),
      .perr_valid      (bank_perr_valid[b]),
      .perr_way        (bank_perr_way[b]),
      .perr_set        (bank_perr_set[b]),
      .fill_start      (fill_valid & fill_ready & (fill_vpn[0] == 1'(b))),
      .fill_vpn        (fill_vpn),
      .fill_asid       (fill_asid),
      .fill_ppn        (fill_ppn),
      .fill_attr       (fill_attr),
      .fill_size       (fill_size),
      .inject_parity   (inject_stlb),
      .fill_idle       (fill_idle[b]),
      .fill_holds_bank (fill_holds_bank[b]),
      .fill_done       (bank_fill_done[b]),
      .fill_splinter   (bank_fill_splinter[b]),
      .inject_done     (bank_inject_done[b]),
      .inv_hold        (inv_hold),
      .inv_rd_valid    (inv_rd_valid[b]),
      .inv_rd_set      (inv_rd_set[b]),
      .inv_wr_valid    (inv_wr_valid[b]),
      .inv_wr_set      (inv_wr_set[b]),
      .inv_wr_way_mask (inv_wr_way_mask[b]),
      .bank_rd_data    (bank_rd_data[b])
    );
  end

  assign fill_done = |bank_fill_done;
  assign fill_splinter = |bank_fill_splinter;
  assign inject_stlb_done = |bank_inject_done;

  // responses
  logic [NUM_BANKS-1:0]               rs_take_result;
  logic [NUM_BANKS-1:0][PPN_W-1:0]    rs_result_ppn;
  logic [NUM_BANKS-1:0][ATTR_W-1:0]   rs_result_attr;
  logic [NUM_BANKS-1:0]               rs_result_fault;
  logic [NUM_PORTS-1:0]               rsp_valid;
  logic [NUM_PORTS-1:0][LQID_W-1:0]   rsp_lqid;
  logic [NUM_PORTS-1:0][PPN_W-1:0]    rsp_ppn;
  logic [NUM_PORTS-1:0][ATTR_W-1:0]   rsp_attr;
  logic [NUM_PORTS-1:0]               rsp_fault;
  logic                               lane_busy;
  logic [1:0]                         lane_flush_drops;

  stlb_response u_response (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush_valid   (flush_valid),
    .flush_lqid    (flush_lqid),
    .resolve_valid (rs_valid),
    .resolve_hit   (rs_hit),
    .resolve_port  (rs_port),
    .resolve_lqid  (rs_lqid),
    .resolve_ppn   (rs_ppn),
    .resolve_attr  (rs_attr),
    .take_result   (rs_take_result),
    .result_ppn    (rs_result_ppn),
    .result_attr   (rs_result_attr),
    .result_fault  (rs_result_fault),
    .replay_valid  (replay_valid),
    .replay_held   (replay_held),
    .replay_port   (replay_port),
    .replay_lqid   (replay_lqid),
    .replay_ppn    (replay_ppn),
    .replay_attr   (replay_attr),
    .replay_fault  (replay_fault),
    .rsp_valid     (rsp_valid),
    .rsp_lqid      (rsp_lqid),
    .rsp_ppn       (rsp_ppn),
    .rsp_attr      (rsp_attr),
    .rsp_fault     (rsp_fault),
    .lane_busy     (lane_busy),
    .flush_drops   (lane_flush_drops)
  );

  assign lk0_rsp_valid = rsp_valid[0];
  assign lk0_rsp_lqid = rsp_lqid[0];
  assign lk0_rsp_ppn = rsp_ppn[0];
  assign lk0_rsp_attr = rsp_attr[0];
  assign lk0_rsp_fault = rsp_fault[0];
  assign lk1_rsp_valid = rsp_valid[1];
  assign lk1_rsp_lqid = rsp_lqid[1];
  assign lk1_rsp_ppn = rsp_ppn[1];
  assign lk1_rsp_attr = rsp_attr[1];
  assign lk1_rsp_fault = rsp_fault[1];
  assign lk2_rsp_valid = rsp_valid[2];
  assign lk2_rsp_lqid = rsp_lqid[2];
  assign lk2_rsp_ppn = rsp_ppn[2];
  assign lk2_rsp_attr = rsp_attr[2];
  assign lk2_rsp_fault = rsp_fault[2];

  // miss path
  localparam int MSHR_W = $clog2(NUM_MSHR);

  logic                  walk_req_valid;
  logic                  walk_req_ready;
  logic [MSHR_W-1:0]     walk_req_mshr;
  logic [VPN_W-1:0]      walk_req_vpn;
  logic [ASID_W-1:0]     walk_req_asid;
  logic [NUM_MSHR-1:0]   mshr_nofill;
  logic [NUM_MSHR-1:0]   mshr_busy;
  logic                  walk_done_valid;
  logic [MSHR_W-1:0]     walk_done_mshr;
  logic [PPN_W-1:0]      walk_done_ppn;
  logic [ATTR_W-1:0]     walk_done_attr;
  logic                  walk_done_fault;
  logic [1:0]            walk_done_size;
  logic                  inv_mark_nofill;
  logic                  miss_idle;
  logic [1:0]            ev_miss;
  logic [1:0]            ev_merge;
  logic                  ev_replay;
  logic [5:0]            parked_flush_drops;

  stlb_mshr_file #(
    .NUM_MSHR (NUM_MSHR)
  ) u_mshr_file (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_vpn            (rd_vpn),
    .rd_asid           (rd_asid),
    .rs_valid          (rs_valid),
    .rs_hit            (rs_hit),
    .rs_vpn            (rs_vpn),
    .rs_asid           (rs_asid),
    .rs_lqid           (rs_lqid),
    .rs_port           (rs_port),
    .rs_take_result    (rs_take_result),
    .rs_result_ppn     (rs_result_ppn),
    .rs_result_attr    (rs_result_attr),
    .rs_result_fault   (rs_result_fault),
    .replay_valid      (replay_valid),
    .replay_held       (replay_held),
    .replay_port       (replay_port),
    .replay_lqid       (replay_lqid),
    .replay_ppn        (replay_ppn),
    .replay_attr       (replay_attr),
    .replay_fault      (replay_fault),
    .flush_valid       (flush_valid),
    .flush_lqid        (flush_lqid),
    .walk_req_valid    (walk_req_valid),
    .walk_req_mshr     (walk_req_mshr),
    .walk_req_vpn      (walk_req_vpn),
    .walk_req_asid     (walk_req_asid),
    .walk_req_ready    (walk_req_ready),
    .mshr_nofill       (mshr_nofill),
    .walk_done_valid   (walk_done_valid),
    .walk_done_mshr    (walk_done_mshr),
    .walk_done_ppn     (walk_done_ppn),
    .walk_done_attr    (walk_done_attr),
    .walk_done_fault   (walk_done_fault),
    .walk_done_size    (walk_done_size),
    .fill_valid        (fill_valid),
    .fill_vpn          (fill_vpn),
    .fill_asid         (fill_asid),
    .fill_ppn          (fill_ppn),
    .fill_attr         (fill_attr),
    .fill_size         (fill_size),
    .fill_ready        (fill_ready),
    .fill_done         (fill_done),
    .mshr_busy         (mshr_busy),
    .inv_mark_nofill   (inv_mark_nofill),
    .parked_free_count (parked_free_count),
    .miss_idle         (miss_idle),
    .ev_miss           (ev_miss),
    .ev_merge          (ev_merge),
    .ev_alloc          (),
    .ev_unassigned     (),
    .ev_replay         (ev_replay),
    .ev_flush_drops    (parked_flush_drops)
  );

  // page walker
  logic                  walker_idle;
  logic                  wc_enable;
  logic                  wc_clear;
  logic                  wc_inject;
  logic                  wc_inject_done;
  logic                  wc_perr_valid;
  logic [1:0]            wc_perr_level;
  logic                  wc_perr_way;
  logic [WC_SET_W-1:0]   wc_perr_set;
  logic                  ev_walk_start;
  logic                  ev_wc_hit;
  logic                  ev_walk_fault;
  logic                  ev_pte_read;
  logic                  ev_wc_perr;

  stlb_walker #(
    .NUM_MSHR (NUM_MSHR)
  ) u_walker (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .reset_pin_n     (core_rst_n),
    .scan_en         (scan_en),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_mshr   (walk_req_mshr),
    .walk_req_vpn    (walk_req_vpn),
    .walk_req_asid   (walk_req_asid),
    .ctx_root_ppn_q  (ctx_root_ppn_q),
    .mshr_nofill     (mshr_nofill),
    .walk_done_valid (walk_done_valid),
    .walk_done_mshr  (walk_done_mshr),
    .walk_done_ppn   (walk_done_ppn),
    .walk_done_attr  (walk_done_attr),
    .walk_done_fault (walk_done_fault),
    .walk_done_size  (walk_done_size),
    .walker_idle     (walker_idle),
    .wc_enable       (wc_enable),
    .wc_clear        (wc_clear),
    .wc_inject       (wc_inject),
    .wc_inject_done  (wc_inject_done),
    .wc_perr_valid   (wc_perr_valid),
    .wc_perr_level   (wc_perr_level),
    .wc_perr_way     (wc_perr_way),
    .wc_perr_set     (wc_perr_set),
    .ev_walk_start   (ev_walk_start),
    .ev_wc_hit       (ev_wc_hit),
    .ev_walk_fault   (ev_walk_fault),
    .ev_pte_read     (ev_pte_read),
    .ev_wc_perr      (ev_wc_perr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // invalidation and post-reset clear
  logic                  inv_busy;
  logic                  splinter_sticky;
  logic                  ev_invalidate;

  stlb_invalidate #(
    .NUM_MSHR (NUM_MSHR)
  ) u_invalidate (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .reset_pin_n     (core_rst_n),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_by_asid     (inv_by_asid),
    .inv_vpn         (inv_vpn),
    .inv_asid        (inv_asid),
    .inv_done        (inv_done),
    .clear_busy      (clear_busy),
    .inv_busy        (inv_busy),
    .inv_own_banks   (inv_own_banks),
    .wc_clear        (wc_clear),
    .inv_mark_nofill (inv_mark_nofill),
    .mshr_busy       (mshr_busy),
    .fill_splinter   (fill_splinter),
    .splinter_sticky (splinter_sticky),
    .inv_rd_valid    (inv_rd_valid),
    .inv_rd_set      (inv_rd_set),
    .bank_rd_data    (bank_rd_data),
    .inv_wr_valid    (inv_wr_valid),
    .inv_wr_set      (inv_wr_set),
    .inv_wr_way_mask (inv_wr_way_mask),
    .ev_invalidate (ev_invalidate)
  );

  // registers
  // Release 1.6 adds EVENT 12, lost bank slots, at 0x050.
  localparam int NUM_EVENTS = 13;

  logic                               apb_request;
  logic                               apb_request_write;
  logic [11:0]                        apb_request_addr;
  logic [31:0]                        apb_request_wdata;
  logic                               apb_acknowledge;
  logic [31:0]                        apb_response_rdata;
  logic                               apb_response_error;
  logic                               core_ready;
  logic                               count_enable;
  logic                               clear_counters;
  logic                               stlb_perr_valid;
  logic                               stlb_perr_both;
  logic                               stlb_perr_bank;
  logic [1:0]                         stlb_perr_way;
  logic [SET_W-1:0]                   stlb_perr_set;
  logic [NUM_EVENTS-1:0][31:0]        event_count;

  stlb_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_addr   (apb_request_addr),
    .request_wdata  (apb_request_wdata),
    .acknowledge    (apb_acknowledge),
    .response_rdata (apb_response_rdata),
    .response_error (apb_response_error),
    .core_ready     (core_ready)
  );

  // parity error report, bank 0 first
  assign stlb_perr_valid = |bank_perr_valid;
  assign stlb_perr_both = &bank_perr_valid;
  assign stlb_perr_bank = ~bank_perr_valid[0];
  assign stlb_perr_way = bank_perr_valid[0] ? bank_perr_way[0] : bank_perr_way[1];
  assign stlb_perr_set = bank_perr_valid[0] ? bank_perr_set[0] : bank_perr_set[1];

  stlb_csr #(
    .NUM_EVENTS (NUM_EVENTS)
  ) u_csr (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request          (apb_request),
    .request_write    (apb_request_write),
    .request_addr     (apb_request_addr),
    .request_wdata    (apb_request_wdata),
    .acknowledge      (apb_acknowledge),
    .response_rdata   (apb_response_rdata),
    .response_error   (apb_response_error),
    .core_ready       (core_ready),
    .wc_enable        (wc_enable),
    .count_enable     (count_enable),
    .clear_counters   (clear_counters),
    .inject_stlb      (inject_stlb),
    .inject_stlb_done (inject_stlb_done),
    .wc_inject        (wc_inject),
    .wc_inject_done   (wc_inject_done),
    .stlb_perr_valid  (stlb_perr_valid),
    .stlb_perr_both   (stlb_perr_both),
    .stlb_perr_bank   (stlb_perr_bank),
    .stlb_perr_way    (stlb_perr_way),
    .stlb_perr_set    (stlb_perr_set),
    .wc_perr_valid    (wc_perr_valid),
    .wc_perr_level    (wc_perr_level),
    .wc_perr_way      (wc_perr_way),
    .wc_perr_set      (wc_perr_set),
    .ctx_idle         (ctx_idle),
    .inv_busy         (inv_busy),
    .clear_busy       (clear_busy),
    .splinter_sticky  (splinter_sticky),
    .event_count      (event_count)
  );

  // events
  logic [5:0] flush_drops;

  assign flush_drops = 6'(queue_flush_drops[0]) + 6'(queue_flush_drops[1]) + 6'(queue_flush_drops[2])
                     + 6'(bank_flush_drops[0]) + 6'(bank_flush_drops[1]) + 6'(lane_flush_drops)
                     + parked_flush_drops;

  stlb_events #(
    .NUM_EVENTS (NUM_EVENTS)
  ) u_events (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .count_enable   (count_enable),
    .clear_counters (clear_counters),
    .ev_lookup      (push),
    .ev_hit         (rs_valid & rs_hit),
    .ev_miss        (ev_miss),
    .ev_merge       (ev_merge),
    .ev_walk_start  (ev_walk_start),
    .ev_wc_hit      (ev_wc_hit),
    .ev_walk_fault  (ev_walk_fault),
    .ev_pte_read    (ev_pte_read),
    .ev_stlb_perr   (bank_perr_valid),
    .ev_wc_perr     (ev_wc_perr),
    .ev_invalidate  (ev_invalidate),
    .ev_replay      (ev_replay),
    .ev_flush_drop  (flush_drops),
    .ev_lost_slot   (lost_slot),
    .event_count    (event_count)
  );

  // context idle
  logic idle_next;

  assign idle_next = ~(|head_valid) & ~(|rd_valid) & ~(|rs_busy) & ~lane_busy & miss_idle & walker_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctx_idle <= 1'b0;
    end else begin
      ctx_idle <= idle_next;
    end
  end

  // scan
  assign scan_out = '0;

endmodule
