// The walk cache holds table pointers of levels 4, 3 and 2, two ways of 128 sets per level,
// each way a tag macro and a pointer macro. A lookup reads all twelve macros at once, and the
// hit of every level is registered in the cycle after the read. A fill first reads its set,
// then writes the way that holds its tag, else a way with a parity error, else an invalid way,
// else the way named by the set's replacement bit. Lookups take the macros ahead of fills.
module stlb_walk_cache
  import stlb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // lookup of all three levels
  input  logic                             lookup_valid,
  input  logic [VPN_W-1:9]                 lookup_vpn,
  input  logic [ASID_W-1:0]                lookup_asid,
  output logic [WC_LEVELS-1:0]             hit,
  output logic [WC_LEVELS-1:0][PPN_W-1:0]  hit_ppn,
  output logic [WC_LEVELS-1:0][2:0]        hit_perm,

  // fill of one level
  input  logic                             fill_valid,
  output logic                             fill_ready,
  input  logic [1:0]                       fill_level,
  input  logic [VPN_W-1:9]                 fill_vpn,
  input  logic [ASID_W-1:0]                fill_asid,
  input  logic [PPN_W-1:0]                 fill_ppn,
  input  logic [2:0]                       fill_perm,

  // control and parity errors
  input  logic                             clear,
  input  logic                             inject,
  output logic                             inject_done,
  output logic                             perr_valid,
  output logic [1:0]                       perr_level,
  output logic                             perr_way,
  output logic [WC_SET_W-1:0]              perr_set
);

  // Level index 0 is table level 4, 1 is level 3 and 2 is level 2. A tag word is
  // {parity, zeros, ASID, key bits above the set index}; a pointer word is
  // {parity, zeros, NX, US, RW, next-table PPN}. Both parities are even over the word.

  // The key of a level is VPN[35:27], [35:18] or [35:9], zero-extended. Its low seven bits
  // index the set and the rest goes into the tag.
  function automatic logic [26:0] level_key(logic [1:0] level, logic [VPN_W-1:9] vpn);
    case (level)
      2'd0:    return {18'd0, vpn[35:27]};
      2'd1:    return {9'd0, vpn[35:18]};
      default: return vpn;
    endcase
  endfunction

  // fill states
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_CHECK,
    FILL_COMPARE,
    FILL_WRITE
  } fill_state_t;

  fill_state_t        fill_state;
  logic [1:0]         fill_level_q;
  logic [VPN_W-1:9]   fill_vpn_q;
  logic [ASID_W-1:0]  fill_asid_q;
  logic [PPN_W-1:0]   fill_ppn_q;
  logic [2:0]         fill_perm_q;
  logic               fill_way_q;
  logic               fill_take;
  logic               fill_way;
  logic               fill_clk;

  assign fill_ready = (fill_state == FILL_IDLE);
  assign fill_take = fill_valid && fill_ready;

  // macro access, lookups first
  logic                     access_check;
  logic                     access_write;
  logic [VPN_W-1:9]         access_vpn;
  logic [ASID_W-1:0]        access_asid;
  logic [WC_LEVELS-1:0][26:0] access_key;
  logic [WC_SET_W-1:0]      access_set [WC_LEVELS];
  logic [26:0]              fill_key;
  logic [WC_LEVELS-1:0]     level_read;
  logic [WC_LEVELS-1:0][WC_WAYS-1:0] macro_ce;
  logic [WC_SET_W-1:0]      fill_set;

  assign access_check = !lookup_valid && (fill_state == FILL_CHECK);
  assign access_write = !lookup_valid && (fill_state == FILL_WRITE);
  assign access_vpn = lookup_valid ? lookup_vpn : fill_vpn_q;
  assign access_asid = lookup_valid ? lookup_asid : fill_asid_q;
  assign access_key[0] = level_key(2'd0, access_vpn);
  assign access_key[1] = level_key(2'd1, access_vpn);
  assign access_key[2] = level_key(2'd2, access_vpn);
  assign access_set[0] = access_key[0][WC_SET_W-1:0];
  assign access_set[1] = access_key[1][WC_SET_W-1:0];
  assign access_set[2] = access_key[2][WC_SET_W-1:0];
  assign fill_key = level_key(fill_level_q, fill_vpn_q);
  assign fill_set = fill_key[WC_SET_W-1:0];

  assign level_read[0] = lookup_valid || (access_check && fill_level_q == 2'd0);
  assign level_read[1] = lookup_valid || (access_check && fill_level_q == 2'd1);
  assign level_read[2] = lookup_valid || (access_check && fill_level_q == 2'd2);
  assign macro_ce[0][0] = level_read[0] || (access_write && fill_level_q == 2'd0 && !fill_way_q);
  assign macro_ce[0][1] = level_read[0] || (access_write && fill_level_q == 2'd0 && fill_way_q);
  assign macro_ce[1][0] = level_read[1] || (access_write && fill_level_q == 2'd1 && !fill_way_q);
  assign macro_ce[1][1] = level_read[1] || (access_write && fill_level_q == 2'd1 && fill_way_q);
  assign macro_ce[2][0] = level_read[2] || (access_write && fill_level_q == 2'd2 && !fill_way_q);
  assign macro_ce[2][1] = level_read[2] || (access_write && fill_level_q == 2'd2 && fill_way_q);

  // write words
  logic [62:0] tag_body;
  logic [62:0] pointer_body;
  logic [63:0] tag_wdata;
  logic [63:0] pointer_wdata;

  assign tag_body = {27'd0, fill_asid_q, fill_key[26:WC_SET_W]};
  assign pointer_body = {20'd0, fill_perm_q, fill_ppn_q};
  assign tag_wdata = {(^tag_body) ^ inject, tag_body};
  assign pointer_wdata = {(^pointer_body) ^ inject, pointer_body};

  // macros
  logic [WC_LEVELS-1:0][WC_WAYS-1:0][63:0] tag_rdata;
  logic [WC_LEVELS-1:0][WC_WAYS-1:0][63:0] pointer_rdata;

  stlb_sram_128x64 u_level4_way0_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][0]),
    .we      (access_write),
    .addr    (access_set[0]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[0][0])
  );

  stlb_sram_128x64 u_level4_way0_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][0]),
    .we      (access_write),
    .addr    (access_set[0]),
    .wdata   (pointer_wdata),
    .rdata   (pointer_rdata[0][0])
  );

  stlb_sram_128x64 u_level4_way1_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][1]),
    .we      (access_write),
    .addr    (access_set[0]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[0][1])
  );

  stlb_sram_128x64 u_level4_way1_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0][1]),
    .we      (access_write),
    .addr    (access_set[0]),
    .wdata   (pointer_wdata),
    .rdata   (pointer_rdata[0][1])
  );

  stlb_sram_128x64 u_level3_way0_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][0]),
    .we      (access_write),
    .addr    (access_set[1]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[1][0])
  );

  stlb_sram_128x64 u_level3_way0_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][0]),
    .we      (access_write),
    .addr    (access_set[1]),
    .wdata   (pointer_wdata),
    .rdata   (pointer_rdata[1][0])
  );

  stlb_sram_128x64 u_level3_way1_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][1]),
    .we      (access_write),
    .addr    (access_set[1]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[1][1])
  );

  stlb_sram_128x64 u_level3_way1_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1][1]),
    .we      (access_write),
    .addr    (access_set[1]),
    .wdata   (pointer_wdata),
    .rdata   (pointer_rdata[1][1])
  );

  stlb_sram_128x64 u_level2_way0_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2][0]),
    .we      (access_write),
    .addr    (access_set[2]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[2][0])
  );

  stlb_sram_128x64 u_level2_way0_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2][0]),
    .we      (access_write),
    .addr    (access_set[2]),
    .wdata   (pointer_wdata),
    .rdata   (pointer_rdata[2][0])
  );

  stlb_sram_128x64 u_level2_way1_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2][1]),
    .we      (access_write),
    .addr    (access_set[2]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[2][1])
  );

  stlb_sram_128x64 u_level2_way1_pointer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[2][1]),
    .we      (access_write),
    .addr    (access_set[2]),
    .wdata   (pointer_wdata),
    .rdata   (pointer_rdata[2][1])
  );

  // valid and replacement bits
  logic [WC_LEVELS-1:0][WC_WAYS-1:0][WC_SETS-1:0] entry_valid;
  logic [WC_LEVELS-1:0][WC_SETS-1:0]              replace_way;
  logic                                           replace_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (access_write) begin
      entry_valid[fill_level_q][fill_way_q][fill_set] <= 1'b1;
    end
  end

  stlb_clock_gate u_replace_gate (
    .clk         (clk),
    .enable      (access_write),
    .test_enable (scan_en),
    .gated_clk   (replace_clk)
  );

  always_ff @(posedge replace_clk) begin
    replace_way[fill_level_q][fill_set] <= !fill_way_q;
  end

  // Read the valid and replacement bits in the access cycle, next to the macro read, to keep
  // the 128-to-1 selects out of the compare cycle.
  logic                              compare_lookup;
  logic [VPN_W-1:9]                  compare_vpn;
  logic [ASID_W-1:0]                 compare_asid;
  logic [WC_LEVELS-1:0][WC_WAYS-1:0] compare_valid;
  logic [WC_LEVELS-1:0]              compare_replace;
  logic                              compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup <= 1'b0;
    end else begin
      compare_lookup <= lookup_valid;
    end
  end

  stlb_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (lookup_valid || access_check),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_vpn <= access_vpn;
    compare_asid <= access_asid;
    compare_valid[0][0] <= entry_valid[0][0][access_set[0]];
    compare_valid[0][1] <= entry_valid[0][1][access_set[0]];
    compare_valid[1][0] <= entry_valid[1][0][access_set[1]];
    compare_valid[1][1] <= entry_valid[1][1][access_set[1]];
    compare_valid[2][0] <= entry_valid[2][0][access_set[2]];
    compare_valid[2][1] <= entry_valid[2][1][access_set[2]];
    compare_replace[0] <= replace_way[0][access_set[0]];
    compare_replace[1] <= replace_way[1][access_set[1]];
    compare_replace[2] <= replace_way[2][access_set[2]];
  end

  // tag compare and parity per way
  logic [WC_LEVELS-1:0][26:0]        compare_key;
  logic [WC_LEVELS-1:0][62:0]        expected_tag;
  logic [WC_LEVELS-1:0][WC_WAYS-1:0] way_perr;
  logic [WC_LEVELS-1:0][WC_WAYS-1:0] way_match;

  assign compare_key[0] = level_key(2'd0, compare_vpn);
  assign compare_key[1] = level_key(2'd1, compare_vpn);
  assign compare_key[2] = level_key(2'd2, compare_vpn);
  assign expected_tag[0] = {27'd0, compare_asid, compare_key[0][26:WC_SET_W]};
  assign expected_tag[1] = {27'd0, compare_asid, compare_key[1][26:WC_SET_W]};
  assign expected_tag[2] = {27'd0, compare_asid, compare_key[2][26:WC_SET_W]};

  assign way_perr[0][0] = compare_valid[0][0] && ((^tag_rdata[0][0]) || (^pointer_rdata[0][0]));
  assign way_perr[0][1] = compare_valid[0][1] && ((^tag_rdata[0][1]) || (^pointer_rdata[0][1]));
  assign way_perr[1][0] = compare_valid[1][0] && ((^tag_rdata[1][0]) || (^pointer_rdata[1][0]));
  assign way_perr[1][1] = compare_valid[1][1] && ((^tag_rdata[1][1]) || (^pointer_rdata[1][1]));
  assign way_perr[2][0] = compare_valid[2][0] && ((^tag_rdata[2][0]) || (^pointer_rdata[2][0]));
  assign way_perr[2][1] = compare_valid[2][1] && ((^tag_rdata[2][1]) || (^pointer_rdata[2][1]));

  assign way_match[0][0] = compare_valid[0][0] && !way_perr[0][0] && (tag_rdata[0][0][62:0] == expected_tag[0]);
  assign way_match[0][1] = compare_valid[0][1] && !way_perr[0][1] && (tag_rdata[0][1][62:0] == expected_tag[0]);
  assign way_match[1][0] = compare_valid[1][0] && !way_perr[1][0] && (tag_rdata[1][0][62:0] == expected_tag[1]);
  assign way_match[1][1] = compare_valid[1][1] && !way_perr[1][1] && (tag_rdata[1][1][62:0] == expected_tag[1]);
  assign way_match[2][0] = compare_valid[2][0] && !way_perr[2][0] && (tag_rdata[2][0][62:0] == expected_tag[2]);
  assign way_match[2][1] = compare_valid[2][1] && !way_perr[2][1] && (tag_rdata[2][1][62:0] == expected_tag[2]);

  // hit select
  logic [WC_LEVELS-1:0][63:0] hit_pointer;
  logic                       result_clk;

  assign hit_pointer[0] = ({64{way_match[0][0]}} & pointer_rdata[0][0]) | ({64{way_match[0][1]}} & pointer_rdata[0][1]);
  assign hit_pointer[1] = ({64{way_match[1][0]}} & pointer_rdata[1][0]) | ({64{way_match[1][1]}} & pointer_rdata[1][1]);
  assign hit_pointer[2] = ({64{way_match[2][0]}} & pointer_rdata[2][0]) | ({64{way_match[2][1]}} & pointer_rdata[2][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit[0] <= compare_lookup && (way_match[0][0] || way_match[0][1]);
      hit[1] <= compare_lookup && (way_match[1][0] || way_match[1][1]);
      hit[2] <= compare_lookup && (way_match[2][0] || way_match[2][1]);
    end
  end

  stlb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_lookup),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit_ppn[0] <= hit_pointer[0][PPN_W-1:0];
    hit_ppn[1] <= hit_pointer[1][PPN_W-1:0];
    hit_ppn[2] <= hit_pointer[2][PPN_W-1:0];
    hit_perm[0] <= hit_pointer[0][PPN_W+2:PPN_W];
    hit_perm[1] <= hit_pointer[1][PPN_W+2:PPN_W];
    hit_perm[2] <= hit_pointer[2][PPN_W+2:PPN_W];
  end

  // fill way choice
  logic fill_match0;
  logic fill_match1;
  logic fill_perr0;
  logic fill_perr1;
  logic fill_valid0;
  logic fill_valid1;

  logic fill_replace;

  // fill level select; code 3 never occurs and reads as level 2
  always_comb begin
    case (fill_level_q)
      2'd0: begin
        fill_match0 = way_match[0][0];
        fill_match1 = way_match[0][1];
        fill_perr0 = way_perr[0][0];
        fill_perr1 = way_perr[0][1];
        fill_valid0 = compare_valid[0][0];
        fill_valid1 = compare_valid[0][1];
        fill_replace = compare_replace[0];
      end
      2'd1: begin
        fill_match0 = way_match[1][0];
        fill_match1 = way_match[1][1];
        fill_perr0 = way_perr[1][0];
        fill_perr1 = way_perr[1][1];
        fill_valid0 = compare_valid[1][0];
        fill_valid1 = compare_valid[1][1];
        fill_replace = compare_replace[1];
      end
      default: begin
        fill_match0 = way_match[2][0];
        fill_match1 = way_match[2][1];
        fill_perr0 = way_perr[2][0];
        fill_perr1 = way_perr[2][1];
        fill_valid0 = compare_valid[2][0];
        fill_valid1 = compare_valid[2][1];
        fill_replace = compare_replace[2];
      end
    endcase
  end

  always_comb begin
    if (fill_match0) begin
      fill_way = 1'b0;
    end else if (fill_match1) begin
      fill_way = 1'b1;
    end else if (fill_perr0) begin
      fill_way = 1'b0;
    end else if (fill_perr1) begin
      fill_way = 1'b1;
    end else if (!fill_valid0) begin
      fill_way = 1'b0;
    end else if (!fill_valid1) begin
      fill_way = 1'b1;
    end else begin
      fill_way = fill_replace;
    end
  end

  // fill sequence
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_valid) begin
            fill_state <= FILL_CHECK;
          end
        end
        FILL_CHECK: begin
          if (!lookup_valid) begin
            fill_state <= FILL_COMPARE;
          end
        end
        FILL_COMPARE: begin
          fill_state <= FILL_WRITE;
        end
        default: begin
          if (!lookup_valid) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_COMPARE) begin
      fill_way_q <= fill_way;
    end
  end

  stlb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_level_q <= fill_level;
    fill_vpn_q <= fill_vpn;
    fill_asid_q <= fill_asid;
    fill_ppn_q <= fill_ppn;
    fill_perm_q <= fill_perm;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= access_write && inject;
    end
  end

  // parity error report, first level and way in order
  logic [WC_LEVELS-1:0] level_checked;
  logic [5:0]           perr_flags;
  logic                 perr_any;
  logic [1:0]           perr_first_level;
  logic                 perr_first_way;
  logic [WC_SET_W-1:0]  perr_first_set;

  assign level_checked[0] = compare_lookup || (fill_state == FILL_COMPARE && fill_level_q == 2'd0);
  assign level_checked[1] = compare_lookup || (fill_state == FILL_COMPARE && fill_level_q == 2'd1);
  assign level_checked[2] = compare_lookup || (fill_state == FILL_COMPARE && fill_level_q == 2'd2);
  // Only lookups report: the fill's own check read sees the same bad way again.
  assign perr_flags = {way_perr[2] & {2{compare_lookup}},
                       way_perr[1] & {2{compare_lookup}},
                       way_perr[0] & {2{compare_lookup}}};
  assign perr_any = |perr_flags;

  always_comb begin
    if (perr_flags[0]) begin
      perr_first_level = 2'd0;
      perr_first_way = 1'b0;
      perr_first_set = compare_key[0][WC_SET_W-1:0];
    end else if (perr_flags[1]) begin
      perr_first_level = 2'd0;
      perr_first_way = 1'b1;
      perr_first_set = compare_key[0][WC_SET_W-1:0];
    end else if (perr_flags[2]) begin
      perr_first_level = 2'd1;
      perr_first_way = 1'b0;
      perr_first_set = compare_key[1][WC_SET_W-1:0];
    end else if (perr_flags[3]) begin
      perr_first_level = 2'd1;
      perr_first_way = 1'b1;
      perr_first_set = compare_key[1][WC_SET_W-1:0];
    end else if (perr_flags[4]) begin
      perr_first_level = 2'd2;
      perr_first_way = 1'b0;
      perr_first_set = compare_key[2][WC_SET_W-1:0];
    end else begin
      perr_first_level = 2'd2;
      perr_first_way = 1'b1;
      perr_first_set = compare_key[2][WC_SET_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
    end else begin
      perr_valid <= perr_any;
    end
  end

  always_ff @(posedge clk) begin
    if (perr_any) begin
      perr_level <= perr_first_level;
      perr_way <= perr_first_way;
      perr_set <= perr_first_set;
    end
  end

  // a set never holds one tag twice
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(level_checked[0] && way_match[0][0] && way_match[0][1]))
        else $error("level 4 tag in both ways");
      assert (!(level_checked[1] && way_match[1][0] && way_match[1][1]))
        else $error("level 3 tag in both ways");
      assert (!(level_checked[2] && way_match[2][0] && way_match[2][1]))
        else $error("level 2 tag in both ways");
    end
  end

endmodule
