// One STLB bank: four way macros, the read stage and the fill engine
//
// A lookup drives the macro address in the select stage, and the next cycle we
// compare all four ways at their macros and register the hit into the resolve
// stage. A fill reads its set, picks the way to replace from the same way
// checks and writes three cycles after the read. Invalidation and the post-reset
// clear drive the macros directly and win over everything else.
module stlb_bank
  import stlb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // select stage
  input  logic                               sel_valid,
  input  logic [VPN_W-1:0]                   sel_vpn,
  input  logic [ASID_W-1:0]                  sel_asid,
  input  logic [LQID_W-1:0]                  sel_lqid,
  input  logic [1:0]                         sel_port,
  input  logic                               sel_flushed,

  input  logic                               flush_valid,
  input  logic [LQID_W-1:0]                  flush_lqid,

  // read stage, to the merge compare
  output logic                               read_valid,
  output logic [VPN_W-1:0]                   read_vpn,
  output logic [ASID_W-1:0]                  read_asid,

  // resolve stage
  output logic                               resolve_valid,
  output logic                               resolve_busy,
  output logic                               resolve_hit,
  output logic [VPN_W-1:0]                   resolve_vpn,
  output logic [ASID_W-1:0]                  resolve_asid,
  output logic [LQID_W-1:0]                  resolve_lqid,
  output logic [1:0]                         resolve_port,
  output logic [PPN_W-1:0]                   resolve_ppn,
  output logic [ATTR_W-1:0]                  resolve_attr,
  output logic [1:0]                         flush_drops,

  // parity error of a lookup read
  output logic                               perr_valid,
  output logic [1:0]                         perr_way,
  output logic [SET_W-1:0]                   perr_set,

  // fill
  input  logic                               fill_start,
  input  logic [VPN_W-1:0]                   fill_vpn,
  input  logic [ASID_W-1:0]                  fill_asid,
  input  logic [PPN_W-1:0]                   fill_ppn,
  input  logic [ATTR_W-1:0]                  fill_attr,
  input  logic [1:0]                         fill_size,
  input  logic                               inject_parity,
  output logic                               fill_idle,
  output logic                               fill_holds_bank,
  output logic                               fill_done,
  output logic                               fill_splinter,
  output logic                               inject_done,

  // invalidation and clear
  input  logic                               inv_hold,
  input  logic                               inv_rd_valid,
  input  logic [SET_W-1:0]                   inv_rd_set,
  input  logic                               inv_wr_valid,
  input  logic [SET_W-1:0]                   inv_wr_set,
  input  logic [NUM_WAYS-1:0]                inv_wr_way_mask,
  output logic [NUM_WAYS-1:0][127:0]         bank_rd_data
);

  // fill state
  logic              fill_read_q;
  logic              fill_check_q;
  logic              fill_pick_q;
  logic              fill_write_q;
  logic              fill_abort_q;
  logic [VPN_W-1:0]  fill_vpn_q;
  logic [ASID_W-1:0] fill_asid_q;
  logic [PPN_W-1:0]  fill_ppn_q;
  logic [ATTR_W-1:0] fill_attr_q;
  logic [1:0]        fill_size_q;
  logic [NUM_WAYS-1:0] victim_q;
  logic [7:0]        lfsr_q;
  logic              fill_write;
  logic              clk_fill;

  // read stage
  logic              read_lookup_q;
  logic [VPN_W-1:0]  key_vpn_q;
  logic [ASID_W-1:0] key_asid_q;
  logic [LQID_W-1:0] read_lqid_q;
  logic [1:0]        read_port_q;
  logic              clk_read;
  logic              read_flushed;

  // resolve stage
  logic              resolve_valid_q;
  logic              resolve_flushed;
  logic              clk_resolve;

  // macros
  logic [SET_W-1:0]          sram_addr;
  logic [127:0]              sram_wdata;
  logic [NUM_WAYS-1:0]       sram_ce;
  logic [NUM_WAYS-1:0]       sram_we;
  logic [NUM_WAYS-1:0][127:0] sram_rdata;
  stlb_entry_t               fill_entry;

  // way checks
  logic [NUM_WAYS-1:0] way_valid;
  logic [NUM_WAYS-1:0] way_perr;
  logic [NUM_WAYS-1:0] way_hit;
  stlb_entry_t [NUM_WAYS-1:0] way_entry;

  assign fill_holds_bank = fill_read_q | fill_write_q;
  assign fill_idle = ~(fill_read_q | fill_check_q | fill_pick_q | fill_write_q);

  // Address priority: invalidation write, invalidation read, fill, lookup.
  // The arbiter keeps lookups off a bank that anything else holds.
  assign sram_addr = inv_wr_valid ? inv_wr_set
                   : inv_rd_valid ? inv_rd_set
                   : fill_holds_bank ? fill_vpn_q[8:1]
                   : sel_vpn[8:1];

  assign fill_write = fill_write_q & ~fill_abort_q & ~inv_hold;

  // fill word
  always_comb begin
    fill_entry = '0;
    fill_entry.tag = fill_vpn_q[35:9];
    fill_entry.asid = fill_asid_q;
    fill_entry.valid = 1'b1;
    fill_entry.size = fill_size_q;
    fill_entry.ppn = fill_ppn_q;
    fill_entry.attr = fill_attr_q;
    fill_entry.parity_tag = entry_tag_parity(fill_entry);
    fill_entry.parity_data = entry_data_parity(fill_entry) ^ inject_parity;
  end

  assign sram_wdata = inv_wr_valid ? '0 : 128'(fill_entry);

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign sram_we[w] = inv_wr_valid ? inv_wr_way_mask[w] : (fill_write & victim_q[w]);
    assign sram_ce[w] = inv_wr_valid ? inv_wr_way_mask[w]
                                     : (inv_rd_valid | fill_read_q | (fill_write & victim_q[w]) | sel_valid);

    stlb_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_ce[w]),
      .we      (sram_we[w]),
      .addr    (sram_addr),
      .wdata   (sram_wdata),
      .rdata   (sram_rdata[w])
    );

    stlb_way_check u_way_check (
      .entry_word   (sram_rdata[w]),
      .key_tag      (key_vpn_q[35:9]),
      .key_asid     (key_asid_q),
      .entry_valid  (way_valid[w]),
      .parity_error (way_perr[w]),
      .hit          (way_hit[w])
    );

    assign way_entry[w] = stlb_entry_t'(sram_rdata[w]);
  end

  assign bank_rd_data = sram_rdata;

  // select to read
  stlb_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (sel_valid | fill_read_q),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    key_vpn_q <= fill_read_q ? fill_vpn_q : sel_vpn;
    key_asid_q <= fill_read_q ? fill_asid_q : sel_asid;
    read_lqid_q <= sel_lqid;
    read_port_q <= sel_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup_q <= 1'b0;
    end else begin
      read_lookup_q <= sel_valid & ~sel_flushed;
    end
  end

  assign read_valid = read_lookup_q;
  assign read_vpn = key_vpn_q;
  assign read_asid = key_asid_q;

  // hit select
  logic              read_hit;
  logic [PPN_W-1:0]  read_ppn;
  logic [ATTR_W-1:0] read_attr;

  assign read_hit = |way_hit;
  assign read_ppn = ({PPN_W{way_hit[0]}} & way_entry[0].ppn)
                  | ({PPN_W{way_hit[1]}} & way_entry[1].ppn)
                  | ({PPN_W{way_hit[2]}} & way_entry[2].ppn)
                  | ({PPN_W{way_hit[3]}} & way_entry[3].ppn);
  assign read_attr = ({ATTR_W{way_hit[0]}} & way_entry[0].attr)
                   | ({ATTR_W{way_hit[1]}} & way_entry[1].attr)
                   | ({ATTR_W{way_hit[2]}} & way_entry[2].attr)
                   | ({ATTR_W{way_hit[3]}} & way_entry[3].attr);

  // read to resolve
  assign read_flushed = flush_valid & lqid_flushed(read_lqid_q, flush_lqid);

  stlb_clock_gate u_gate_resolve (
    .clk         (clk),
    .enable      (read_lookup_q),
    .test_enable (scan_en),
    .gated_clk   (clk_resolve)
  );

  always_ff @(posedge clk_resolve) begin
    resolve_hit <= read_hit;
    resolve_vpn <= key_vpn_q;
    resolve_asid <= key_asid_q;
    resolve_lqid <= read_lqid_q;
    resolve_port <= read_port_q;
    resolve_ppn <= read_ppn;
    resolve_attr <= read_attr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= read_lookup_q & ~read_flushed;
    end
  end

  assign resolve_flushed = flush_valid & lqid_flushed(resolve_lqid, flush_lqid);
  assign resolve_valid = resolve_valid_q & ~resolve_flushed;
  assign resolve_busy = resolve_valid_q;

  assign flush_drops = {1'b0, read_lookup_q & read_flushed} + {1'b0, resolve_valid_q & resolve_flushed};

  // parity error report, first way of a lookup read
  logic [1:0] first_perr_way;

  assign first_perr_way = way_perr[0] ? 2'd0
                        : way_perr[1] ? 2'd1
                        : way_perr[2] ? 2'd2
                        : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
    end else begin
      perr_valid <= read_lookup_q & (|way_perr);
    end
  end

  always_ff @(posedge clk) begin
    perr_way <= first_perr_way;
    perr_set <= key_vpn_q[8:1];
  end

  // fill engine
  stlb_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_start),
    .test_enable (scan_en),
    .gated_clk   (clk_fill)
  );

  always_ff @(posedge clk_fill) begin
    fill_vpn_q <= fill_vpn;
    fill_asid_q <= fill_asid;
    fill_ppn_q <= fill_ppn;
    fill_attr_q <= fill_attr;
    fill_size_q <= fill_size;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_q <= 1'b0;
      fill_check_q <= 1'b0;
      fill_pick_q <= 1'b0;
      fill_write_q <= 1'b0;
    end else begin
      fill_read_q <= fill_start;
      fill_check_q <= fill_read_q;
      fill_pick_q <= fill_check_q;
      fill_write_q <= fill_pick_q;
    end
  end

  // An invalidation or clear that takes the bank between the fill read and
  // its write cancels the write, because its scan may already have passed
  // this set. The walk is no-fill by then, and fill_done still pulses.
  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_abort_q <= 1'b0;
    end else if (inv_hold) begin
      fill_abort_q <= 1'b1;
    end
  end

  // victim: way with the tag, else a parity error, else an invalid way, else random
  // We register the way checks first to keep the choice off the read path.
  logic [NUM_WAYS-1:0] set_hit_q;
  logic [NUM_WAYS-1:0] set_perr_q;
  logic [NUM_WAYS-1:0] set_free_q;
  logic [NUM_WAYS-1:0] first_perr;
  logic [NUM_WAYS-1:0] first_free;
  logic [NUM_WAYS-1:0] random_way;
  logic [NUM_WAYS-1:0] victim;

  always_ff @(posedge clk) begin
    if (fill_check_q) begin
      set_hit_q <= way_hit;
      set_perr_q <= way_perr;
      set_free_q <= ~way_valid & ~way_perr;
    end
  end

  assign first_perr = set_perr_q & ~{set_perr_q[2:0], 1'b0} & ~{set_perr_q[1:0], 2'b0} & ~{set_perr_q[0], 3'b0};
  assign first_free = set_free_q & ~{set_free_q[2:0], 1'b0} & ~{set_free_q[1:0], 2'b0} & ~{set_free_q[0], 3'b0};
  assign random_way = 4'b0001 << lfsr_q[1:0];

  assign victim = (|set_hit_q) ? set_hit_q
                : (|set_perr_q) ? first_perr
                : (|set_free_q) ? first_free
                : random_way;

  always_ff @(posedge clk) begin
    if (fill_pick_q) begin
      victim_q <= victim;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= 8'h01;
    end else if (fill_pick_q) begin
      lfsr_q <= {lfsr_q[6:0], lfsr_q[7] ^ lfsr_q[5] ^ lfsr_q[4] ^ lfsr_q[3]};
    end
  end

  // fill results
  assign fill_done = fill_write_q;
  assign fill_splinter = fill_write & (fill_size_q != PAGE_4K);
  assign inject_done = fill_write & inject_parity;

  // A set never holds a tag twice, so at most one way may hit.
  a_one_hit: assert property (@(posedge clk) disable iff (!rst_n)
                              (read_lookup_q || fill_check_q) |-> $onehot0(way_hit));

endmodule
