// The walker keeps one walk per miss-status register. A walk latches the context root when it
// starts, looks up all three walk-cache levels and continues from the deepest hit, then reads
// one PTE per level over AXI until it meets a fault or a leaf. A large leaf is splintered into
// the 4 KB page that missed, and every good non-leaf PTE of levels 4 to 2 is offered to the
// walk cache unless the walk is no-fill.
module stlb_walker
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 8,
  parameter int MSHR_W = $clog2(NUM_MSHR)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_pin_n,
  input  logic                scan_en,

  // walk starts
  input  logic                walk_req_valid,
  output logic                walk_req_ready,
  input  logic [MSHR_W-1:0]   walk_req_mshr,
  input  logic [VPN_W-1:0]    walk_req_vpn,
  input  logic [ASID_W-1:0]   walk_req_asid,
  input  logic [PPN_W-1:0]    ctx_root_ppn_q,
  input  logic [NUM_MSHR-1:0] mshr_nofill,

  // walk results
  output logic                walk_done_valid,
  output logic [MSHR_W-1:0]   walk_done_mshr,
  output logic [PPN_W-1:0]    walk_done_ppn,
  output logic [ATTR_W-1:0]   walk_done_attr,
  output logic                walk_done_fault,
  output logic [1:0]          walk_done_size,
  output logic                walker_idle,

  // walk-cache control and parity errors
  input  logic                wc_enable,
  input  logic                wc_clear,
  input  logic                wc_inject,
  output logic                wc_inject_done,
  output logic                wc_perr_valid,
  output logic [1:0]          wc_perr_level,
  output logic                wc_perr_way,
  output logic [WC_SET_W-1:0] wc_perr_set,

  // events
  output logic                ev_walk_start,
  output logic                ev_wc_hit,
  output logic                ev_walk_fault,
  output logic                ev_pte_read,
  output logic                ev_wc_perr,

  // AXI4 read master
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [PA_W-1:0]     axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [63:0]         axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast
);

  // A walk level is stored as the table level minus one: 3 reads the root table.
  localparam logic [1:0] LEVEL_4 = 2'd3;
  localparam logic [1:0] LEVEL_3 = 2'd2;
  localparam logic [1:0] LEVEL_2 = 2'd1;
  localparam logic [1:0] LEVEL_1 = 2'd0;

  // Permissions travel as {NX, US, RW}; a walk starts with everything allowed.
  localparam logic [2:0] PERM_OPEN = 3'b011;

  function automatic logic [3:0] onehot_index(logic [15:0] onehot);
    logic [3:0] index;
    index[0] = |(onehot & 16'haaaa);
    index[1] = |(onehot & 16'hcccc);
    index[2] = |(onehot & 16'hf0f0);
    index[3] = |(onehot & 16'hff00);
    return index;
  endfunction

  function automatic logic [8:0] table_index(logic [1:0] level, logic [VPN_W-1:0] vpn);
    case (level)
      LEVEL_4: return vpn[35:27];
      LEVEL_3: return vpn[26:18];
      LEVEL_2: return vpn[17:9];
      default: return vpn[8:0];
    endcase
  endfunction

  // walk state per MSHR
  logic [NUM_MSHR-1:0] slot_active;
  logic [NUM_MSHR-1:0] slot_issue;
  logic [NUM_MSHR-1:0] slot_reading;
  logic [NUM_MSHR-1:0] slot_nofill;
  logic [NUM_MSHR-1:0] slot_fill;
  logic [VPN_W-1:0]    slot_vpn [NUM_MSHR];
  logic [ASID_W-1:0]   slot_asid [NUM_MSHR];
  logic [PPN_W-1:0]    slot_table [NUM_MSHR];
  logic [1:0]          slot_level [NUM_MSHR];
  logic [2:0]          slot_perm [NUM_MSHR];

  // Each MSHR owns a walk slot that is free again before the MSHR can start a new walk, so a
  // start is always taken.
  logic                start_accept;
  logic [NUM_MSHR-1:0] start_select;
  logic [NUM_MSHR-1:0] start_direct;

  assign walk_req_ready = 1'b1;
  assign start_accept = walk_req_valid && walk_req_ready;
  assign start_select = start_accept ? (NUM_MSHR'(1) << walk_req_mshr) : '0;
  assign start_direct = wc_enable ? '0 : start_select;

  // walk-cache lookup pipeline
  logic                            lookup_valid;
  logic [MSHR_W-1:0]               lookup_mshr;
  logic [VPN_W-1:9]                lookup_vpn;
  logic [ASID_W-1:0]               lookup_asid;
  logic                            compare_valid;
  logic [MSHR_W-1:0]               compare_mshr;
  logic                            resume_valid;
  logic [MSHR_W-1:0]               resume_mshr;
  logic                            lookup_clk;
  logic [WC_LEVELS-1:0]            cache_hit;
  logic [WC_LEVELS-1:0][PPN_W-1:0] cache_ppn;
  logic [WC_LEVELS-1:0][2:0]       cache_perm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
      resume_valid <= 1'b0;
    end else begin
      lookup_valid <= start_accept && wc_enable;
      compare_valid <= lookup_valid;
      resume_valid <= compare_valid;
    end
  end

  stlb_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (start_accept || lookup_valid || compare_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_mshr <= walk_req_mshr;
    lookup_vpn <= walk_req_vpn[VPN_W-1:9];
    lookup_asid <= walk_req_asid;
    compare_mshr <= lookup_mshr;
    resume_mshr <= compare_mshr;
  end

  // deepest walk-cache hit
  logic                resume_hit;
  logic [NUM_MSHR-1:0] resume_select;
  logic [1:0]          resume_level;
  logic [PPN_W-1:0]    resume_ppn;
  logic [2:0]          resume_perm;

  assign resume_hit = resume_valid && (|cache_hit);
  assign resume_select = resume_valid ? (NUM_MSHR'(1) << resume_mshr) : '0;

  always_comb begin
    if (cache_hit[2]) begin
      resume_level = LEVEL_1;
      resume_ppn = cache_ppn[2];
      resume_perm = cache_perm[2];
    end else if (cache_hit[1]) begin
      resume_level = LEVEL_2;
      resume_ppn = cache_ppn[1];
      resume_perm = cache_perm[1];
    end else begin
      resume_level = LEVEL_3;
      resume_ppn = cache_ppn[0];
      resume_perm = cache_perm[0];
    end
  end

  // PTE read issue, lowest MSHR first
  logic                read_ready;
  logic                read_fire;
  logic [NUM_MSHR-1:0] issue_first;
  logic [NUM_MSHR-1:0] issue_select;
  logic [MSHR_W-1:0]   issue_mshr;
  logic [PPN_W-1:0]    issue_table;
  logic [1:0]          issue_level;
  logic [VPN_W-1:0]    issue_vpn;
  logic [PA_W-1:0]     issue_addr;

  assign issue_first = slot_issue & (~slot_issue + NUM_MSHR'(1));
  assign issue_mshr = MSHR_W'(onehot_index(16'(issue_first)));

  // The walk slots are read by comparing the MSHR number with each slot, so that a number past
  // the last slot reads zero. A read by index would give x there, as the number has MSHR_W bits.
  always_comb begin
    issue_table = '0;
    issue_level = '0;
    issue_vpn = '0;
    for (int m = 0; m < NUM_MSHR; m++) begin
      if (issue_mshr == MSHR_W'(m)) begin
        issue_table = slot_table[m];
        issue_level = slot_level[m];
        issue_vpn = slot_vpn[m];
      end
    end
  end

  assign issue_addr = {issue_table, table_index(issue_level, issue_vpn), 3'b000};
  assign read_fire = (|slot_issue) && read_ready;
  assign issue_select = read_fire ? issue_first : '0;

  // PTE check
  logic                rsp_valid;
  logic [MSHR_W-1:0]   rsp_mshr;
  logic [63:0]         rsp_data;
  logic                rsp_error;
  logic [1:0]          pte_level;
  logic [17:0]         pte_low_vpn;
  logic [2:0]          pte_perm;
  logic [PPN_W-1:0]    pte_ppn;
  logic                pte_large;
  logic                pte_misaligned;
  logic                pte_fault;
  logic                pte_leaf;
  logic [2:0]          walk_perm;
  logic                finish;
  logic                descend;
  logic [NUM_MSHR-1:0] rsp_select;
  logic [NUM_MSHR-1:0] finish_select;
  logic [NUM_MSHR-1:0] descend_select;

  always_comb begin
    pte_level = '0;
    pte_low_vpn = '0;
    pte_perm = '0;
    for (int m = 0; m < NUM_MSHR; m++) begin
      if (rsp_mshr == MSHR_W'(m)) begin
        pte_level = slot_level[m];
        pte_low_vpn = slot_vpn[m][17:0];
        pte_perm = slot_perm[m];
      end
    end
  end

  assign pte_ppn = rsp_data[51:12];
  assign pte_large = rsp_data[PTE_PS];

  always_comb begin
    case (pte_level)
      LEVEL_3: pte_misaligned = |pte_ppn[17:0];
      LEVEL_2: pte_misaligned = |pte_ppn[8:0];
      default: pte_misaligned = 1'b0;
    endcase
  end

  assign pte_fault = rsp_error
                  || !rsp_data[PTE_P]
                  || (|rsp_data[62:52])
                  || (pte_large && pte_level == LEVEL_4)
                  || (pte_large && pte_misaligned);
  assign pte_leaf = (pte_level == LEVEL_1) || (pte_large && (pte_level == LEVEL_3 || pte_level == LEVEL_2));
  assign walk_perm = {pte_perm[2] || rsp_data[PTE_NX],
                      pte_perm[1] && rsp_data[PTE_US],
                      pte_perm[0] && rsp_data[PTE_RW]};

  assign finish = rsp_valid && (pte_fault || pte_leaf);
  assign descend = rsp_valid && !pte_fault && !pte_leaf;
  assign rsp_select = rsp_valid ? (NUM_MSHR'(1) << rsp_mshr) : '0;
  assign finish_select = finish ? rsp_select : '0;
  assign descend_select = descend ? rsp_select : '0;

  // walk-cache fill, lowest MSHR first
  logic [NUM_MSHR-1:0] fill_candidates;
  logic [NUM_MSHR-1:0] fill_first;
  logic [NUM_MSHR-1:0] fill_select;
  logic [MSHR_W-1:0]   fill_mshr;
  logic [1:0]          fill_level;
  logic [VPN_W-1:0]    fill_vpn;
  logic [ASID_W-1:0]   fill_asid;
  logic [PPN_W-1:0]    fill_table;
  logic [2:0]          fill_perm;
  logic                fill_valid;
  logic                fill_ready;

  assign fill_candidates = slot_fill & ~slot_nofill & ~mshr_nofill;
  assign fill_first = fill_candidates & (~fill_candidates + NUM_MSHR'(1));
  assign fill_mshr = MSHR_W'(onehot_index(16'(fill_first)));

  always_comb begin
    fill_level = '0;
    fill_vpn = '0;
    fill_asid = '0;
    fill_table = '0;
    fill_perm = '0;
    for (int m = 0; m < NUM_MSHR; m++) begin
      if (fill_mshr == MSHR_W'(m)) begin
        fill_level = slot_level[m];
        fill_vpn = slot_vpn[m];
        fill_asid = slot_asid[m];
        fill_table = slot_table[m];
        fill_perm = slot_perm[m];
      end
    end
  end

  assign fill_valid = wc_enable && !wc_clear && (|fill_candidates);
  assign fill_select = (fill_valid && fill_ready) ? fill_first : '0;

  // walk flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_issue <= '0;
      slot_reading <= '0;
      slot_nofill <= '0;
      slot_fill <= '0;
    end else begin
      slot_active <= (slot_active | start_select) & ~finish_select;
      slot_issue <= (slot_issue & ~issue_select) | start_direct | resume_select | descend_select;
      slot_reading <= (slot_reading & ~rsp_select) | issue_select;
      if (wc_clear) begin
        slot_nofill <= slot_active | start_select;
        slot_fill <= '0;
      end else begin
        slot_nofill <= slot_nofill & ~start_select;
        slot_fill <= (slot_fill & ~fill_select & ~rsp_select) | descend_select;
      end
    end
  end

  // walk keys
  logic key_clk;

  stlb_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    slot_vpn[walk_req_mshr] <= walk_req_vpn;
    slot_asid[walk_req_mshr] <= walk_req_asid;
  end

  // walk position: table, level and permissions so far
  logic position_clk;

  stlb_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (start_accept || resume_hit || descend),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (start_accept) begin
      slot_table[walk_req_mshr] <= ctx_root_ppn_q;
      slot_level[walk_req_mshr] <= LEVEL_4;
      slot_perm[walk_req_mshr] <= PERM_OPEN;
    end
    if (resume_hit) begin
      slot_table[resume_mshr] <= resume_ppn;
      slot_level[resume_mshr] <= resume_level;
      slot_perm[resume_mshr] <= resume_perm;
    end
    if (descend) begin
      slot_table[rsp_mshr] <= pte_ppn;
      slot_level[rsp_mshr] <= pte_level - 2'd1;
      slot_perm[rsp_mshr] <= walk_perm;
    end
  end

  // walk result, 4 KB PPN of the page that missed
  logic [PPN_W-1:0] done_ppn;
  logic [1:0]       done_size;
  logic             done_clk;

  always_comb begin
    case (pte_level)
      LEVEL_3: begin
        done_ppn = {pte_ppn[39:18], pte_low_vpn};
        done_size = PAGE_1G;
      end
      LEVEL_2: begin
        done_ppn = {pte_ppn[39:9], pte_low_vpn[8:0]};
        done_size = PAGE_2M;
      end
      default: begin
        done_ppn = pte_ppn;
        done_size = PAGE_4K;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_valid <= 1'b0;
    end else begin
      walk_done_valid <= finish;
    end
  end

  stlb_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    walk_done_mshr <= rsp_mshr;
    walk_done_fault <= pte_fault;
    if (pte_fault) begin
      walk_done_ppn <= '0;
      walk_done_attr <= '0;
      walk_done_size <= PAGE_4K;
    end else begin
      walk_done_ppn <= done_ppn;
      walk_done_attr <= {walk_perm[2],
                         rsp_data[PTE_G],
                         rsp_data[PTE_D],
                         rsp_data[PTE_A],
                         rsp_data[PTE_PCD],
                         rsp_data[PTE_PWT],
                         walk_perm[1],
                         walk_perm[0]};
      walk_done_size <= done_size;
    end
  end

  // idle and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_idle <= 1'b1;
      ev_walk_start <= 1'b0;
      ev_wc_hit <= 1'b0;
      ev_walk_fault <= 1'b0;
      ev_pte_read <= 1'b0;
    end else begin
      walker_idle <= !(|slot_active) && !start_accept;
      ev_walk_start <= start_accept;
      ev_wc_hit <= resume_hit;
      ev_walk_fault <= finish && pte_fault;
      ev_pte_read <= read_fire;
    end
  end

  assign ev_wc_perr = wc_perr_valid;

  // walk cache
  stlb_walk_cache u_walk_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_vpn   (lookup_vpn),
    .lookup_asid  (lookup_asid),
    .hit          (cache_hit),
    .hit_ppn      (cache_ppn),
    .hit_perm     (cache_perm),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_level   (2'd2 - fill_level),
    .fill_vpn     (fill_vpn[VPN_W-1:9]),
    .fill_asid    (fill_asid),
    .fill_ppn     (fill_table),
    .fill_perm    (fill_perm),
    .clear        (wc_clear),
    .inject       (wc_inject),
    .inject_done  (wc_inject_done),
    .perr_valid   (wc_perr_valid),
    .perr_level   (wc_perr_level),
    .perr_way     (wc_perr_way),
    .perr_set     (wc_perr_set)
  );

  // AXI read port
  stlb_axi_read #(
    .NUM_MSHR (NUM_MSHR),
    .MSHR_W   (MSHR_W)
  ) u_axi_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_pin_n (reset_pin_n),
    .scan_en     (scan_en),
    .req_valid   (|slot_issue),
    .req_ready   (read_ready),
    .req_mshr    (issue_mshr),
    .req_addr    (issue_addr),
    .rsp_valid   (rsp_valid),
    .rsp_mshr    (rsp_mshr),
    .rsp_data    (rsp_data),
    .rsp_error   (rsp_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // walk bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!start_accept || !slot_active[walk_req_mshr])
        else $error("walk start for a busy walk slot");
      assert (!rsp_valid || rsp_mshr < NUM_MSHR)
        else $error("PTE data for MSHR %0d, past the last walk slot", rsp_mshr);
      assert (!rsp_valid || slot_reading[rsp_mshr])
        else $error("PTE data for a walk with no read outstanding");
      assert (!resume_valid || (slot_active[resume_mshr] && !slot_issue[resume_mshr] && !slot_reading[resume_mshr]))
        else $error("walk-cache result for a walk that is not waiting for it");
    end
  end

endmodule
