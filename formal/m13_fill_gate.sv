// Miter for the walk cache whose fill gate takes the inverted clock: the original walk cache against
// the mutant, with the twelve macros as black boxes that return the same read data to both
module m13_fill_gate
  import stlb_pkg::*;
#(
  parameter int CORE_STEPS = 4,
  parameter int CORE_RESET_CYCLES = 32,
  parameter bit HALF_CYCLE_INPUTS = 0,
  parameter bit READ_DATA_PINS = 0,
  parameter bit TIED = 1,
  parameter bit LEMMAS = 1
) (
  // free inputs, launched into the unit by flops of core_clk
  input  logic                         core_reset_request_n,
  input  logic                         lookup_valid_next,
  input  logic [VPN_W-1:9]             lookup_vpn_next,
  input  logic [ASID_W-1:0]            lookup_asid_next,
  input  logic                         fill_valid_next,
  input  logic [1:0]                   fill_level_next,
  input  logic [VPN_W-1:9]             fill_vpn_next,
  input  logic [ASID_W-1:0]            fill_asid_next,
  input  logic [PPN_W-1:0]             fill_ppn_next,
  input  logic [2:0]                   fill_perm_next,
  input  logic                         clear_next,
  input  logic                         inject_next
);

  logic       core_clk;
  logic       pclk;
  logic       first_step;
  logic [7:0] core_phase;

  clock_source u_clock_source (
    .core_starts_high (1'b1),
    .core_steps       (8'(CORE_STEPS)),
    .pclk_steps       (8'd40),
    .core_clk         (core_clk),
    .pclk             (pclk),
    .first_step       (first_step),
    .core_phase       (core_phase),
    .pclk_phase       ()
  );

  // core reset pin and its boundary register
  logic core_rst_n;
  logic core_rst_q_n;

  reset_rule #(
    .MIN_CYCLES (CORE_RESET_CYCLES)
  ) u_core_reset (
    .clk       (core_clk),
    .request_n (core_reset_request_n),
    .reset_n   (core_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_n;
  end

  // walker side, held for a core_clk cycle
  logic                 lookup_valid;
  logic [VPN_W-1:9]     lookup_vpn;
  logic [ASID_W-1:0]    lookup_asid;
  logic                 fill_valid;
  logic [1:0]           fill_level;
  logic [VPN_W-1:9]     fill_vpn;
  logic [ASID_W-1:0]    fill_asid;
  logic [PPN_W-1:0]     fill_ppn;
  logic [2:0]           fill_perm;
  logic                 clear;
  logic                 inject;

  always_ff @(posedge core_clk) begin
    lookup_valid <= lookup_valid_next;
    lookup_vpn <= lookup_vpn_next;
    lookup_asid <= lookup_asid_next;
    fill_valid <= fill_valid_next;
    clear <= clear_next;
    inject <= inject_next;
  end

  // A fill whose fields also change at the falling edge breaks the clock rule of the block.
  if (HALF_CYCLE_INPUTS) begin : g_half_cycle
    always_ff @(negedge core_clk) begin
      {fill_level, fill_vpn, fill_asid, fill_ppn, fill_perm}
        <= {fill_level_next, fill_vpn_next, fill_asid_next, fill_ppn_next, fill_perm_next};
    end
  end else begin : g_full_cycle
    always_ff @(posedge core_clk) begin
      {fill_level, fill_vpn, fill_asid, fill_ppn, fill_perm}
        <= {fill_level_next, fill_vpn_next, fill_asid_next, fill_ppn_next, fill_perm_next};
    end
  end

  // two copies
  logic [WC_LEVELS-1:0]             hit [2];
  logic [WC_LEVELS-1:0][PPN_W-1:0]  hit_ppn [2];
  logic [WC_LEVELS-1:0][2:0]        hit_perm [2];
  logic                             fill_ready [2];
  logic                             inject_done [2];
  logic                             perr_valid [2];
  logic [1:0]                       perr_level [2];
  logic                             perr_way [2];
  logic [WC_SET_W-1:0]              perr_set [2];

  stlb_walk_cache u_original (
    .clk          (core_clk),
    .rst_n        (core_rst_q_n),
    .scan_en      (1'b0),
    .lookup_valid (lookup_valid),
    .lookup_vpn   (lookup_vpn),
    .lookup_asid  (lookup_asid),
    .hit          (hit[0]),
    .hit_ppn      (hit_ppn[0]),
    .hit_perm     (hit_perm[0]),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready[0]),
    .fill_level   (fill_level),
    .fill_vpn     (fill_vpn),
    .fill_asid    (fill_asid),
    .fill_ppn     (fill_ppn),
    .fill_perm    (fill_perm),
    .clear        (clear),
    .inject       (inject),
    .inject_done  (inject_done[0]),
    .perr_valid   (perr_valid[0]),
    .perr_level   (perr_level[0]),
    .perr_way     (perr_way[0]),
    .perr_set     (perr_set[0])
  );

  stlb_walk_cache_mutant u_mutant (
    .clk          (core_clk),
    .rst_n        (core_rst_q_n),
    .scan_en      (1'b0),
    .lookup_valid (lookup_valid),
    .lookup_vpn   (lookup_vpn),
    .lookup_asid  (lookup_asid),
    .hit          (hit[1]),
    .hit_ppn      (hit_ppn[1]),
    .hit_perm     (hit_perm[1]),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready[1]),
    .fill_level   (fill_level),
    .fill_vpn     (fill_vpn),
    .fill_asid    (fill_asid),
    .fill_ppn     (fill_ppn),
    .fill_perm    (fill_perm),
    .clear        (clear),
    .inject       (inject),
    .inject_done  (inject_done[1]),
    .perr_valid   (perr_valid[1]),
    .perr_level   (perr_level[1]),
    .perr_way     (perr_way[1]),
    .perr_set     (perr_set[1])
  );

  // macro pins of both copies, in the order level 4, 3, 2, way 0, 1, tag, pointer
  logic [11:0]       macro_clk [2];
  logic [11:0]       macro_ce [2];
  logic [11:0]       macro_we [2];
  logic [11:0][6:0]  macro_addr [2];
  logic [11:0][63:0] macro_wdata [2];
  logic [11:0][63:0] macro_rdata [2];

  `define MACRO_PINS(index, name) \
    assign macro_clk[0][index] = u_original.name.u_macro.clk; \
    assign macro_ce[0][index] = u_original.name.u_macro.ce_in; \
    assign macro_we[0][index] = u_original.name.u_macro.we_in; \
    assign macro_addr[0][index] = u_original.name.u_macro.addr_in; \
    assign macro_wdata[0][index] = u_original.name.u_macro.wd_in; \
    assign macro_rdata[0][index] = u_original.name.u_macro.rd_out; \
    assign macro_clk[1][index] = u_mutant.name.u_macro.clk; \
    assign macro_ce[1][index] = u_mutant.name.u_macro.ce_in; \
    assign macro_we[1][index] = u_mutant.name.u_macro.we_in; \
    assign macro_addr[1][index] = u_mutant.name.u_macro.addr_in; \
    assign macro_wdata[1][index] = u_mutant.name.u_macro.wd_in; \
    assign macro_rdata[1][index] = u_mutant.name.u_macro.rd_out;

  `MACRO_PINS(0, u_level4_way0_tag)
  `MACRO_PINS(1, u_level4_way0_pointer)
  `MACRO_PINS(2, u_level4_way1_tag)
  `MACRO_PINS(3, u_level4_way1_pointer)
  `MACRO_PINS(4, u_level3_way0_tag)
  `MACRO_PINS(5, u_level3_way0_pointer)
  `MACRO_PINS(6, u_level3_way1_tag)
  `MACRO_PINS(7, u_level3_way1_pointer)
  `MACRO_PINS(8, u_level2_way0_tag)
  `MACRO_PINS(9, u_level2_way0_pointer)
  `MACRO_PINS(10, u_level2_way1_tag)
  `MACRO_PINS(11, u_level2_way1_pointer)

  `undef MACRO_PINS

  // The macros have no model: their read data is free in every step and the same in both copies
  // (the script joins the two copies' read data, and this states it).
  always_comb begin
    assume (macro_rdata[0] == macro_rdata[1]);
  end

  // Copies that power up on their own are compared once the registered reset has reached them.
  logic reset_seen = 1'b0;
  logic compared;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign compared = TIED || reset_seen;

  // every output of the unit in every step, and the macro pins that decide what a macro does
  always_comb begin
    if (compared) begin
      assert (hit[0] == hit[1]);
      assert (hit_ppn[0] == hit_ppn[1]);
      assert (hit_perm[0] == hit_perm[1]);
      assert (fill_ready[0] == fill_ready[1]);
      assert (inject_done[0] == inject_done[1]);
      assert (perr_valid[0] == perr_valid[1]);
      assert (perr_level[0] == perr_level[1]);
      assert (perr_way[0] == perr_way[1]);
      assert (perr_set[0] == perr_set[1]);
      assert (macro_clk[0] == macro_clk[1]);
      assert (macro_ce[0] == macro_ce[1]);
    end
  end

  for (genvar m = 0; m < 12; m++) begin : g_macro_pins
    always_comb begin
      if (compared && macro_ce[0][m]) begin
        assert (macro_we[0][m] == macro_we[1][m]);
        assert (macro_addr[0][m] == macro_addr[1][m]);
      end
      if (compared && macro_ce[0][m] && (macro_we[0][m] || READ_DATA_PINS)) begin
        assert (macro_wdata[0][m] == macro_wdata[1][m]);
      end
    end
  end

  // runs that the assumptions must leave open
  always_comb begin
    cover (u_original.fill_vpn_q != u_mutant.fill_vpn_q);
    cover (macro_ce[0][0] && macro_we[0][0]);
  end

  // Registers of the walk cache, the fill registers last. Flops that no reset sets drive outputs
  // (perr_level, hit_ppn), and copies that power up apart differ there until those flops first
  // load, so with TIED both copies power up in one arbitrary state. The model then starts at a
  // rising edge of core_clk, so that no falling edge of the mutant's gate lies before the start.
  logic [25:0] registers_alike;
  logic        fill_registers_alike;
  logic        macro_gates_alike;

  assign registers_alike[0] = 2'(u_original.fill_state) == 2'(u_mutant.fill_state);
  assign registers_alike[1] = u_original.fill_way_q == u_mutant.fill_way_q;
  assign registers_alike[2] = u_original.entry_valid == u_mutant.entry_valid;
  assign registers_alike[3] = u_original.replace_way == u_mutant.replace_way;
  assign registers_alike[4] = u_original.compare_lookup == u_mutant.compare_lookup;
  assign registers_alike[5] = u_original.compare_vpn == u_mutant.compare_vpn;
  assign registers_alike[6] = u_original.compare_asid == u_mutant.compare_asid;
  assign registers_alike[7] = u_original.compare_valid == u_mutant.compare_valid;
  assign registers_alike[8] = u_original.compare_replace == u_mutant.compare_replace;
  assign registers_alike[9] = u_original.hit == u_mutant.hit;
  assign registers_alike[10] = u_original.hit_ppn == u_mutant.hit_ppn;
  assign registers_alike[11] = u_original.hit_perm == u_mutant.hit_perm;
  assign registers_alike[12] = u_original.inject_done == u_mutant.inject_done;
  assign registers_alike[13] = u_original.perr_valid == u_mutant.perr_valid;
  assign registers_alike[14] = u_original.perr_level == u_mutant.perr_level;
  assign registers_alike[15] = u_original.perr_way == u_mutant.perr_way;
  assign registers_alike[16] = u_original.perr_set == u_mutant.perr_set;
  assign registers_alike[17] = u_original.u_replace_gate.u_icg.enable_latched
                            == u_mutant.u_replace_gate.u_icg.enable_latched;
  assign registers_alike[18] = u_original.u_compare_gate.u_icg.enable_latched
                            == u_mutant.u_compare_gate.u_icg.enable_latched;
  assign registers_alike[19] = u_original.u_result_gate.u_icg.enable_latched
                            == u_mutant.u_result_gate.u_icg.enable_latched;
  assign registers_alike[20] = macro_gates_alike;
  assign registers_alike[21] = u_original.fill_level_q == u_mutant.fill_level_q;
  assign registers_alike[22] = u_original.fill_vpn_q == u_mutant.fill_vpn_q;
  assign registers_alike[23] = u_original.fill_asid_q == u_mutant.fill_asid_q;
  assign registers_alike[24] = u_original.fill_ppn_q == u_mutant.fill_ppn_q;
  assign registers_alike[25] = u_original.fill_perm_q == u_mutant.fill_perm_q;

  assign fill_registers_alike = &registers_alike[25:21];

  assign macro_gates_alike =
       u_original.u_level4_way0_tag.u_clock_gate.u_icg.enable_latched == u_mutant.u_level4_way0_tag.u_clock_gate.u_icg.enable_latched
    && u_original.u_level4_way0_pointer.u_clock_gate.u_icg.enable_latched == u_mutant.u_level4_way0_pointer.u_clock_gate.u_icg.enable_latched
    && u_original.u_level4_way1_tag.u_clock_gate.u_icg.enable_latched == u_mutant.u_level4_way1_tag.u_clock_gate.u_icg.enable_latched
    && u_original.u_level4_way1_pointer.u_clock_gate.u_icg.enable_latched == u_mutant.u_level4_way1_pointer.u_clock_gate.u_icg.enable_latched
    && u_original.u_level3_way0_tag.u_clock_gate.u_icg.enable_latched == u_mutant.u_level3_way0_tag.u_clock_gate.u_icg.enable_latched
    && u_original.u_level3_way0_pointer.u_clock_gate.u_icg.enable_latched == u_mutant.u_level3_way0_pointer.u_clock_gate.u_icg.enable_latched
    && u_original.u_level3_way1_tag.u_clock_gate.u_icg.enable_latched == u_mutant.u_level3_way1_tag.u_clock_gate.u_icg.enable_latched
    && u_original.u_level3_way1_pointer.u_clock_gate.u_icg.enable_latched == u_mutant.u_level3_way1_pointer.u_clock_gate.u_icg.enable_latched
    && u_original.u_level2_way0_tag.u_clock_gate.u_icg.enable_latched == u_mutant.u_level2_way0_tag.u_clock_gate.u_icg.enable_latched
    && u_original.u_level2_way0_pointer.u_clock_gate.u_icg.enable_latched == u_mutant.u_level2_way0_pointer.u_clock_gate.u_icg.enable_latched
    && u_original.u_level2_way1_tag.u_clock_gate.u_icg.enable_latched == u_mutant.u_level2_way1_tag.u_clock_gate.u_icg.enable_latched
    && u_original.u_level2_way1_pointer.u_clock_gate.u_icg.enable_latched == u_mutant.u_level2_way1_pointer.u_clock_gate.u_icg.enable_latched;

  if (TIED) begin : g_tied
    always_comb begin
      if (first_step) begin
        assume (&registers_alike);
      end
    end
  end

  // Lemmas that make the comparison inductive. The fill registers differ only in the low half of
  // a cycle in which the mutant's gate has opened: the mutant has then loaded the walker's fill
  // fields at the falling edge, and the original loads the same fields at the next rising edge.
  if (LEMMAS) begin : g_lemmas
    logic mutant_loaded;

    assign mutant_loaded = core_phase >= 8'(CORE_STEPS / 2) && u_mutant.u_fill_gate.u_icg.enable_latched
                        && u_mutant.fill_level_q == fill_level && u_mutant.fill_vpn_q == fill_vpn
                        && u_mutant.fill_asid_q == fill_asid && u_mutant.fill_ppn_q == fill_ppn
                        && u_mutant.fill_perm_q == fill_perm && 2'(u_original.fill_state) == 2'd0;

    always_comb begin
      assert (&registers_alike[20:0]);
      assert (fill_registers_alike || mutant_loaded);
    end
  end

endmodule
