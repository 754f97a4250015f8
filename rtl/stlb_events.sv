// Event counters. The pulses of each event are summed and registered first, then added into a
// wrapping 32-bit counter behind its own clock gate, so a counter only clocks when it changes.
module stlb_events
  import stlb_pkg::*;
#(
  parameter int NUM_EVENTS = 13
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        count_enable,
  input  logic                        clear_counters,

  // event pulses
  input  logic [NUM_PORTS-1:0]        ev_lookup,
  input  logic [NUM_BANKS-1:0]        ev_hit,
  input  logic [NUM_BANKS-1:0]        ev_miss,
  input  logic [NUM_BANKS-1:0]        ev_merge,
  input  logic                        ev_walk_start,
  input  logic                        ev_wc_hit,
  input  logic                        ev_walk_fault,
  input  logic                        ev_pte_read,
  input  logic [NUM_BANKS-1:0]        ev_stlb_perr,
  input  logic                        ev_wc_perr,
  input  logic                        ev_invalidate,
  input  logic                        ev_replay,
  input  logic [5:0]                  ev_flush_drop,
  input  logic                        ev_lost_slot,

  output logic [NUM_EVENTS-1:0][31:0] event_count
);

  localparam int STEP_W = 6;

  logic [NUM_EVENTS-1:0][STEP_W-1:0] step;
  logic [NUM_EVENTS-1:0][STEP_W-1:0] step_q;
  logic [NUM_EVENTS-1:0]             counter_enable;
  logic [NUM_EVENTS-1:0]             counter_clk;

  // increments per event
  assign step[0] = STEP_W'(ev_lookup[0]) + STEP_W'(ev_lookup[1]) + STEP_W'(ev_lookup[2]);
  assign step[1] = STEP_W'(ev_hit[0]) + STEP_W'(ev_hit[1]);
  assign step[2] = STEP_W'(ev_miss[0]) + STEP_W'(ev_miss[1]);
  assign step[3] = STEP_W'(ev_merge[0]) + STEP_W'(ev_merge[1]);
  assign step[4] = STEP_W'(ev_walk_start);
  assign step[5] = STEP_W'(ev_wc_hit);
  assign step[6] = STEP_W'(ev_walk_fault);
  assign step[7] = STEP_W'(ev_pte_read);
  assign step[8] = STEP_W'(ev_stlb_perr[0]) + STEP_W'(ev_stlb_perr[1]) + STEP_W'(ev_wc_perr);
  assign step[9] = STEP_W'(ev_invalidate);
  assign step[10] = STEP_W'(ev_replay);
  assign step[11] = ev_flush_drop;
  assign step[12] = STEP_W'(ev_lost_slot);

  // Registering the increments keeps the adders off the long wires from the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (count_enable) begin
      step_q <= step;
    end else begin
      step_q <= '0;
    end
  end

  // counters
  for (genvar k = 0; k < NUM_EVENTS; k++) begin : g_counter
    logic [31:0] count;

    assign counter_enable[k] = ~rst_n | clear_counters | (step_q[k] != '0);

    stlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[k])
    );

    always_ff @(posedge counter_clk[k]) begin
      if (!rst_n || clear_counters) begin
        count <= '0;
      end else begin
        count <= count + 32'(step_q[k]);
      end
    end

    assign event_count[k] = count;
  end

endmodule
