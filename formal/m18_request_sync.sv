// Miter for the CSR's request synchronizer whose first stage resets to 0: the APB side and the CSR,
// with the original CSR against the mutant, across asynchronous pclk and core_clk
module m18_request_sync
  import stlb_pkg::*;
#(
  parameter int CORE_STEPS = 4,
  parameter int PCLK_STEPS = 40,
  parameter int CORE_RESET_CYCLES = 32,
  parameter int PRESET_CYCLES = 4,
  parameter bit LEMMAS = 1
) (
  // free inputs, launched into the block by flops of their clock
  input  logic                  core_reset_request_n,
  input  logic                  preset_request_n,
  input  logic [46:0]           apb_next,
  input  logic [29:0]           status_next,
  input  logic [12:0][31:0]     event_count_next,

  // metastable outcomes, one for each crossing bit, shared by both copies
  input  logic [80:0]           crossing_choice
);

  logic       core_clk;
  logic       pclk;
  logic       first_step;
  logic [7:0] core_phase;
  logic [7:0] pclk_phase;

  clock_source u_clock_source (
    .core_starts_high (1'b0),
    .core_steps       (8'(CORE_STEPS)),
    .pclk_steps       (8'(PCLK_STEPS)),
    .core_clk         (core_clk),
    .pclk             (pclk),
    .first_step       (first_step),
    .core_phase       (core_phase),
    .pclk_phase       (pclk_phase)
  );

  // reset pins, and the core reset's boundary register
  logic core_rst_n;
  logic core_rst_q_n;
  logic presetn;

  reset_rule #(
    .MIN_CYCLES (CORE_RESET_CYCLES)
  ) u_core_reset (
    .clk       (core_clk),
    .request_n (core_reset_request_n),
    .reset_n   (core_rst_n)
  );

  reset_rule #(
    .MIN_CYCLES (PRESET_CYCLES)
  ) u_preset (
    .clk       (pclk),
    .request_n (preset_request_n),
    .reset_n   (presetn)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_n;
  end

  // APB pins, held for a pclk cycle
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;

  always_ff @(posedge pclk) begin
    {psel, penable, pwrite, paddr, pwdata} <= apb_next;
  end

  // status from the rest of the block, held for a core_clk cycle
  logic                inject_stlb_done;
  logic                wc_inject_done;
  logic                stlb_perr_valid;
  logic                stlb_perr_both;
  logic                stlb_perr_bank;
  logic [1:0]          stlb_perr_way;
  logic [SET_W-1:0]    stlb_perr_set;
  logic                wc_perr_valid;
  logic [1:0]          wc_perr_level;
  logic                wc_perr_way;
  logic [WC_SET_W-1:0] wc_perr_set;
  logic                ctx_idle;
  logic                inv_busy;
  logic                clear_busy;
  logic                splinter_sticky;
  logic [12:0][31:0]   event_count;

  always_ff @(posedge core_clk) begin
    {inject_stlb_done, wc_inject_done, stlb_perr_valid, stlb_perr_both, stlb_perr_bank, stlb_perr_way,
     stlb_perr_set, wc_perr_valid, wc_perr_level, wc_perr_way, wc_perr_set, ctx_idle, inv_busy,
     clear_busy, splinter_sticky} <= status_next;
    event_count <= event_count_next;
  end

  // two copies
  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        wc_enable [2];
  logic        count_enable [2];
  logic        clear_counters [2];
  logic        inject_stlb [2];
  logic        wc_inject [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    request_sync_unit #(
      .MUTANT (copy == 1)
    ) u_unit (
      .pclk             (pclk),
      .presetn          (presetn),
      .core_clk         (core_clk),
      .core_rst_q_n     (core_rst_q_n),
      .psel             (psel),
      .penable          (penable),
      .pwrite           (pwrite),
      .paddr            (paddr),
      .pwdata           (pwdata),
      .inject_stlb_done (inject_stlb_done),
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
      .event_count      (event_count),
      .first_step       (first_step),
      .crossing_choice  (crossing_choice),
      .prdata           (prdata[copy]),
      .pready           (pready[copy]),
      .pslverr          (pslverr[copy]),
      .wc_enable        (wc_enable[copy]),
      .count_enable     (count_enable[copy]),
      .clear_counters   (clear_counters[copy]),
      .inject_stlb      (inject_stlb[copy]),
      .wc_inject        (wc_inject[copy])
    );
  end

  // the APB side's reset has acted at a pclk edge; the copy of the boundary register starts high
  logic presetn_q = 1'b1;
  logic apb_reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    presetn_q <= presetn;
    if (!presetn_q) begin
      apb_reset_seen <= 1'b1;
    end
  end

  // every output of the unit in every step
  always_comb begin
    assert (prdata[0] == prdata[1]);
    assert (pready[0] == pready[1]);
    assert (pslverr[0] == pslverr[1]);
    assert (wc_enable[0] == wc_enable[1]);
    assert (count_enable[0] == count_enable[1]);
    assert (clear_counters[0] == clear_counters[1]);
    assert (inject_stlb[0] == inject_stlb[1]);
    assert (wc_inject[0] == wc_inject[1]);
  end

  // runs that the assumptions must leave open: the first stages differ in a core reset, and the
  // second stages at the first edge after it
  always_comb begin
    cover (g_copy[0].u_unit.g_original.u_csr.u_request_sync.first_stage
           != g_copy[1].u_unit.g_mutant.u_csr.u_request_sync.first_stage);
    cover (g_copy[0].u_unit.g_original.u_csr.request_seen
           != g_copy[1].u_unit.g_mutant.u_csr.request_seen);
  end

  // Every register of the two copies but the request synchronizer of the CSR and the state that
  // it steers. Both copies power up in one arbitrary state: with copies that power up apart, the
  // APB side may launch a different transfer in each before presetn acts, and no proof engine
  // settled what that leaves in the registers that no reset sets.
  logic [37:0] registers_alike;
  logic [1:0]  state_original;
  logic [1:0]  state_mutant;
  logic        first_original;
  logic        first_mutant;
  logic        second_original;
  logic        second_mutant;
  logic        acknowledge_original;
  logic        request_sync_alike;

  assign registers_alike[0] = 2'(g_copy[0].u_unit.u_apb.state) == 2'(g_copy[1].u_unit.u_apb.state);
  assign registers_alike[1] = g_copy[0].u_unit.u_apb.presetn_q == g_copy[1].u_unit.u_apb.presetn_q;
  assign registers_alike[2] = g_copy[0].u_unit.u_apb.psel_q == g_copy[1].u_unit.u_apb.psel_q;
  assign registers_alike[3] = g_copy[0].u_unit.u_apb.penable_q == g_copy[1].u_unit.u_apb.penable_q;
  assign registers_alike[4] = g_copy[0].u_unit.u_apb.transfer_pending == g_copy[1].u_unit.u_apb.transfer_pending;
  assign registers_alike[5] = g_copy[0].u_unit.u_apb.request == g_copy[1].u_unit.u_apb.request;
  assign registers_alike[6] = g_copy[0].u_unit.u_apb.request_write == g_copy[1].u_unit.u_apb.request_write;
  assign registers_alike[7] = g_copy[0].u_unit.u_apb.request_addr == g_copy[1].u_unit.u_apb.request_addr;
  assign registers_alike[8] = g_copy[0].u_unit.u_apb.request_wdata == g_copy[1].u_unit.u_apb.request_wdata;
  assign registers_alike[9] = g_copy[0].u_unit.u_apb.pready == g_copy[1].u_unit.u_apb.pready;
  assign registers_alike[10] = g_copy[0].u_unit.u_apb.pslverr == g_copy[1].u_unit.u_apb.pslverr;
  assign registers_alike[11] = g_copy[0].u_unit.u_apb.prdata == g_copy[1].u_unit.u_apb.prdata;
  assign registers_alike[12] = g_copy[0].u_unit.u_apb.u_acknowledge_sync.first_stage == g_copy[1].u_unit.u_apb.u_acknowledge_sync.first_stage;
  assign registers_alike[13] = g_copy[0].u_unit.u_apb.u_acknowledge_sync.second_stage == g_copy[1].u_unit.u_apb.u_acknowledge_sync.second_stage;
  assign registers_alike[14] = g_copy[0].u_unit.u_apb.u_core_ready_sync.first_stage == g_copy[1].u_unit.u_apb.u_core_ready_sync.first_stage;
  assign registers_alike[15] = g_copy[0].u_unit.u_apb.u_core_ready_sync.second_stage == g_copy[1].u_unit.u_apb.u_core_ready_sync.second_stage;
  assign registers_alike[16] = g_copy[0].u_unit.u_apb.u_request_gate.u_icg.enable_latched == g_copy[1].u_unit.u_apb.u_request_gate.u_icg.enable_latched;
  assign registers_alike[17] = g_copy[0].u_unit.u_apb.u_response_gate.u_icg.enable_latched == g_copy[1].u_unit.u_apb.u_response_gate.u_icg.enable_latched;
  assign registers_alike[18] = g_copy[0].u_unit.g_original.u_csr.core_ready == g_copy[1].u_unit.g_mutant.u_csr.core_ready;
  assign registers_alike[19] = g_copy[0].u_unit.g_original.u_csr.acknowledge == g_copy[1].u_unit.g_mutant.u_csr.acknowledge;
  assign registers_alike[20] = g_copy[0].u_unit.g_original.u_csr.command_write == g_copy[1].u_unit.g_mutant.u_csr.command_write;
  assign registers_alike[21] = g_copy[0].u_unit.g_original.u_csr.command_addr == g_copy[1].u_unit.g_mutant.u_csr.command_addr;
  assign registers_alike[22] = g_copy[0].u_unit.g_original.u_csr.command_wdata == g_copy[1].u_unit.g_mutant.u_csr.command_wdata;
  assign registers_alike[23] = g_copy[0].u_unit.g_original.u_csr.response_error == g_copy[1].u_unit.g_mutant.u_csr.response_error;
  assign registers_alike[24] = g_copy[0].u_unit.g_original.u_csr.response_rdata == g_copy[1].u_unit.g_mutant.u_csr.response_rdata;
  assign registers_alike[25] = g_copy[0].u_unit.g_original.u_csr.wc_enable == g_copy[1].u_unit.g_mutant.u_csr.wc_enable;
  assign registers_alike[26] = g_copy[0].u_unit.g_original.u_csr.count_enable == g_copy[1].u_unit.g_mutant.u_csr.count_enable;
  assign registers_alike[27] = g_copy[0].u_unit.g_original.u_csr.inject_stlb == g_copy[1].u_unit.g_mutant.u_csr.inject_stlb;
  assign registers_alike[28] = g_copy[0].u_unit.g_original.u_csr.wc_inject == g_copy[1].u_unit.g_mutant.u_csr.wc_inject;
  assign registers_alike[29] = g_copy[0].u_unit.g_original.u_csr.clear_counters == g_copy[1].u_unit.g_mutant.u_csr.clear_counters;
  assign registers_alike[30] = g_copy[0].u_unit.g_original.u_csr.perr_valid == g_copy[1].u_unit.g_mutant.u_csr.perr_valid;
  assign registers_alike[31] = g_copy[0].u_unit.g_original.u_csr.perr_overflow == g_copy[1].u_unit.g_mutant.u_csr.perr_overflow;
  assign registers_alike[32] = g_copy[0].u_unit.g_original.u_csr.perr_unit == g_copy[1].u_unit.g_mutant.u_csr.perr_unit;
  assign registers_alike[33] = g_copy[0].u_unit.g_original.u_csr.perr_where == g_copy[1].u_unit.g_mutant.u_csr.perr_where;
  assign registers_alike[34] = g_copy[0].u_unit.g_original.u_csr.perr_way == g_copy[1].u_unit.g_mutant.u_csr.perr_way;
  assign registers_alike[35] = g_copy[0].u_unit.g_original.u_csr.perr_set == g_copy[1].u_unit.g_mutant.u_csr.perr_set;
  assign registers_alike[36] = g_copy[0].u_unit.g_original.u_csr.u_command_gate.u_icg.enable_latched == g_copy[1].u_unit.g_mutant.u_csr.u_command_gate.u_icg.enable_latched;
  assign registers_alike[37] = g_copy[0].u_unit.g_original.u_csr.u_response_gate.u_icg.enable_latched == g_copy[1].u_unit.g_mutant.u_csr.u_response_gate.u_icg.enable_latched;

  assign state_original = 2'(g_copy[0].u_unit.g_original.u_csr.state);
  assign state_mutant = 2'(g_copy[1].u_unit.g_mutant.u_csr.state);
  assign first_original = g_copy[0].u_unit.g_original.u_csr.u_request_sync.first_stage;
  assign first_mutant = g_copy[1].u_unit.g_mutant.u_csr.u_request_sync.first_stage;
  assign second_original = g_copy[0].u_unit.g_original.u_csr.u_request_sync.second_stage;
  assign second_mutant = g_copy[1].u_unit.g_mutant.u_csr.u_request_sync.second_stage;
  assign acknowledge_original = g_copy[0].u_unit.g_original.u_csr.acknowledge;
  assign request_sync_alike = first_original == first_mutant && second_original == second_mutant
                           && state_original == state_mutant;

  always_comb begin
    if (first_step) begin
      assume (&registers_alike && request_sync_alike);
    end
  end

  // Lemmas that make the comparison inductive. A run that breaks a rule is checked without them,
  // so that it fails at a port of the unit.
  if (LEMMAS) begin : g_lemmas
    // consecutive core_clk edges at which the CSR was in reset
    logic [7:0] csr_reset_edges = 8'd0;

    always_ff @(posedge core_clk) begin
      if (core_rst_q_n) begin
        csr_reset_edges <= 8'd0;
      end else if (csr_reset_edges != 8'd254) begin
        csr_reset_edges <= csr_reset_edges + 8'd1;
      end
    end

    // pclk edges since power-up, up to 4
    logic [2:0] pclk_edges = 3'd0;

    always_ff @(posedge pclk) begin
      if (pclk_edges != 3'd4) begin
        pclk_edges <= pclk_edges + 3'd1;
      end
    end

    // steps since power-up, and steps for which core_ready has been low
    logic [11:0] power_up_steps;
    logic [11:0] not_ready_steps;

    low_steps u_power_up_steps (
      .level (1'b0),
      .count (power_up_steps)
    );

    low_steps u_not_ready_steps (
      .level (g_copy[0].u_unit.g_original.u_csr.core_ready),
      .count (not_ready_steps)
    );

    logic [1:0] apb_state;
    logic       apb_request;
    logic       core_ready_first;
    logic       core_up;

    assign apb_state = 2'(g_copy[0].u_unit.u_apb.state);
    assign apb_request = g_copy[0].u_unit.u_apb.request;
    assign core_ready_first = g_copy[0].u_unit.u_apb.u_core_ready_sync.first_stage;
    assign core_up = g_copy[0].u_unit.u_apb.u_core_ready_sync.second_stage;

    // The copies differ only around the end of a core reset: in reset (first stage 1 against 0),
    // after the first edge out of it (second stage 1 against 0, the request seen low), and one
    // edge later (WAIT_LOW against IDLE). The next edge brings both to IDLE.
    logic in_reset;
    logic released;
    logic settling;

    assign in_reset = csr_reset_edges != 8'd0 && first_original && !first_mutant
                   && second_original && second_mutant && state_original == 2'd0 && state_mutant == 2'd0
                   && !acknowledge_original;
    assign released = csr_reset_edges == 8'd0 && !first_original && !first_mutant
                   && second_original && !second_mutant && state_original == 2'd0 && state_mutant == 2'd0
                   && !acknowledge_original;
    assign settling = csr_reset_edges == 8'd0 && first_original == first_mutant
                   && !second_original && !second_mutant && state_original == 2'd0 && state_mutant == 2'd1
                   && !acknowledge_original;

    always_comb begin
      assert (&registers_alike);
      assert (request_sync_alike || in_reset || released || settling);
    end

    // Timing. A core reset holds core_ready low; pclk takes it through two stages and then drops
    // the request, each within one pclk period. The reset rule keeps core_ready low for longer,
    // so the request is low when the core side samples it again.
    always_comb begin
      if (core_rst_q_n) begin
        assert (u_core_reset.low_edges == 8'd0);
      end else begin
        assert (32'(csr_reset_edges) + 1 >= 32'(u_core_reset.low_edges));
      end
      if (core_rst_q_n && csr_reset_edges != 8'd0) begin
        assert (32'(csr_reset_edges) >= CORE_RESET_CYCLES);
      end
      if (csr_reset_edges != 8'd0) begin
        assert (!g_copy[0].u_unit.g_original.u_csr.core_ready);
        assert (32'(not_ready_steps) >= (32'(csr_reset_edges) - 1) * CORE_STEPS + 32'(core_phase) + 1);
      end
      if (32'(not_ready_steps) >= 32'(pclk_phase) + 3) begin
        assert (!core_ready_first);
      end
      if (32'(not_ready_steps) >= 32'(pclk_phase) + 3 + PCLK_STEPS) begin
        assert (!core_up);
      end
      if (32'(not_ready_steps) >= 32'(pclk_phase) + 3 + 2 * PCLK_STEPS) begin
        assert (!apb_request);
      end
    end

    // After its reset a request of the APB side is up exactly while it waits for the acknowledge.
    // The reset has acted within two pclk edges of power-up, long before core_ready can have been
    // low for two pclk periods.
    always_comb begin
      if (apb_reset_seen) begin
        assert (apb_state != 2'd3);
        assert (apb_request == (apb_state == 2'd1));
      end
      assert (not_ready_steps <= power_up_steps);
      assert (pclk_edges <= 3'd4);
      assert (csr_reset_edges <= 8'd254);
      if (pclk_edges == 3'd0) begin
        assert (32'(power_up_steps) + PCLK_STEPS / 2 <= 32'(pclk_phase) + 1);
        assert (presetn_q);
      end
      if (pclk_edges <= 3'd1) begin
        assert (!apb_reset_seen);
      end
      if (pclk_edges == 3'd1) begin
        assert (32'(power_up_steps) <= PCLK_STEPS / 2 + 32'(pclk_phase) + 1);
        assert (!presetn_q);
      end
      if (pclk_edges != 3'd0) begin
        assert (g_copy[0].u_unit.u_apb.presetn_q == presetn_q);
      end
      if (pclk_edges >= 3'd2) begin
        assert (apb_reset_seen);
      end
      if (pclk_edges < 3'd4) begin
        assert (!u_preset.reset_q);
        assert (u_preset.low_edges == 8'(pclk_edges));
      end
    end
  end

endmodule

// The APB side and the CSR, wired as at the top of the block, with each crossing bit passed
// through the model of a sampling flop
module request_sync_unit
  import stlb_pkg::*;
#(
  parameter bit MUTANT = 0
) (
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 core_clk,
  input  logic                 core_rst_q_n,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  input  logic                 inject_stlb_done,
  input  logic                 wc_inject_done,
  input  logic                 stlb_perr_valid,
  input  logic                 stlb_perr_both,
  input  logic                 stlb_perr_bank,
  input  logic [1:0]           stlb_perr_way,
  input  logic [SET_W-1:0]     stlb_perr_set,
  input  logic                 wc_perr_valid,
  input  logic [1:0]           wc_perr_level,
  input  logic                 wc_perr_way,
  input  logic [WC_SET_W-1:0]  wc_perr_set,
  input  logic                 ctx_idle,
  input  logic                 inv_busy,
  input  logic                 clear_busy,
  input  logic                 splinter_sticky,
  input  logic [12:0][31:0]    event_count,
  input  logic                 first_step,
  input  logic [80:0]          crossing_choice,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 wc_enable,
  output logic                 count_enable,
  output logic                 clear_counters,
  output logic                 inject_stlb,
  output logic                 wc_inject
);

  // handshake as launched, and as the other side's flops take it
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;
  logic [80:0] launched;
  logic [80:0] seen;

  assign launched = {request, request_write, request_addr, request_wdata,
                     acknowledge, response_rdata, response_error, core_ready};

  for (genvar k = 0; k < 81; k++) begin : g_crossing
    crossing_bit u_crossing (
      .first_step (first_step),
      .value      (launched[k]),
      .choice     (crossing_choice[k]),
      .seen       (seen[k])
    );
  end

  logic        request_seen;
  logic        request_write_seen;
  logic [11:0] request_addr_seen;
  logic [31:0] request_wdata_seen;
  logic        acknowledge_seen;
  logic [31:0] response_rdata_seen;
  logic        response_error_seen;
  logic        core_ready_seen;

  assign {request_seen, request_write_seen, request_addr_seen, request_wdata_seen,
          acknowledge_seen, response_rdata_seen, response_error_seen, core_ready_seen} = seen;

  stlb_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge_seen),
    .response_rdata (response_rdata_seen),
    .response_error (response_error_seen),
    .core_ready     (core_ready_seen)
  );

  if (MUTANT) begin : g_mutant
    stlb_csr_mutant #(
      .NUM_EVENTS (13)
    ) u_csr (
      .clk              (core_clk),
      .rst_n            (core_rst_q_n),
      .scan_en          (1'b0),
      .request          (request_seen),
      .request_write    (request_write_seen),
      .request_addr     (request_addr_seen),
      .request_wdata    (request_wdata_seen),
      .acknowledge      (acknowledge),
      .response_rdata   (response_rdata),
      .response_error   (response_error),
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
  end else begin : g_original
    stlb_csr #(
      .NUM_EVENTS (13)
    ) u_csr (
      .clk              (core_clk),
      .rst_n            (core_rst_q_n),
      .scan_en          (1'b0),
      .request          (request_seen),
      .request_write    (request_write_seen),
      .request_addr     (request_addr_seen),
      .request_wdata    (request_wdata_seen),
      .acknowledge      (acknowledge),
      .response_rdata   (response_rdata),
      .response_error   (response_error),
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
  end

endmodule
