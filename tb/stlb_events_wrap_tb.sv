// Unit bench of the event counters: every counter wraps at 2^32
`timescale 1ns/1ps

module stlb_events_wrap_tb;
  import stlb_pkg::*;

  localparam int NUM_EVENTS = 13;
  localparam real PERIOD_NS = 1.0;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        count_enable = 1'b1;
  logic                        clear_counters = 1'b0;
  logic [NUM_PORTS-1:0]        ev_lookup = '0;
  logic [NUM_BANKS-1:0]        ev_hit = '0;
  logic [NUM_BANKS-1:0]        ev_miss = '0;
  logic [NUM_BANKS-1:0]        ev_merge = '0;
  logic                        ev_walk_start = 1'b0;
  logic                        ev_wc_hit = 1'b0;
  logic                        ev_walk_fault = 1'b0;
  logic                        ev_pte_read = 1'b0;
  logic [NUM_BANKS-1:0]        ev_stlb_perr = '0;
  logic                        ev_wc_perr = 1'b0;
  logic                        ev_invalidate = 1'b0;
  logic                        ev_replay = 1'b0;
  logic [5:0]                  ev_flush_drop = '0;
  logic                        ev_lost_slot = 1'b0;
  logic [NUM_EVENTS-1:0][31:0] event_count;

  stlb_events #(
    .NUM_EVENTS (NUM_EVENTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .count_enable   (count_enable),
    .clear_counters (clear_counters),
    .ev_lookup      (ev_lookup),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_merge       (ev_merge),
    .ev_walk_start  (ev_walk_start),
    .ev_wc_hit      (ev_wc_hit),
    .ev_walk_fault  (ev_walk_fault),
    .ev_pte_read    (ev_pte_read),
    .ev_stlb_perr   (ev_stlb_perr),
    .ev_wc_perr     (ev_wc_perr),
    .ev_invalidate  (ev_invalidate),
    .ev_replay      (ev_replay),
    .ev_flush_drop  (ev_flush_drop),
    .ev_lost_slot   (ev_lost_slot),
    .event_count    (event_count)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int errors = 0;
  int wraps[NUM_EVENTS];
  longint unsigned expected[NUM_EVENTS];

  // Counter presets. The counters have no write path, so a preset is forced into the count
  // register between edges and released at once, which leaves the value for the next edge.
  logic [NUM_EVENTS-1:0] preset_now = '0;
  logic [31:0]           preset_value[NUM_EVENTS];

  for (genvar k = 0; k < NUM_EVENTS; k++) begin : g_preset
    always @(posedge preset_now[k]) begin
      force dut.g_counter[k].count = preset_value[k];
      #0.1;
      release dut.g_counter[k].count;
    end
  end

  // largest increment of each counter in one cycle
  function automatic int max_step(int k);
    case (k)
      0: return 3;
      1, 2, 3: return 2;
      8: return 3;
      11: return 63;
      default: return 1;
    endcase
  endfunction

  // one cycle of events, with the increment each counter must take
  task automatic drive_events(input int steps[NUM_EVENTS]);
    ev_lookup = NUM_PORTS'((1 << steps[0]) - 1);
    ev_hit = NUM_BANKS'((1 << steps[1]) - 1);
    ev_miss = NUM_BANKS'((1 << steps[2]) - 1);
    ev_merge = NUM_BANKS'((1 << steps[3]) - 1);
    ev_walk_start = 1'(steps[4]);
    ev_wc_hit = 1'(steps[5]);
    ev_walk_fault = 1'(steps[6]);
    ev_pte_read = 1'(steps[7]);
    ev_stlb_perr = NUM_BANKS'((1 << (steps[8] > 2 ? 2 : steps[8])) - 1);
    ev_wc_perr = steps[8] > 2;
    ev_invalidate = 1'(steps[9]);
    ev_replay = 1'(steps[10]);
    ev_flush_drop = 6'(steps[11]);
    ev_lost_slot = 1'(steps[12]);
  endtask

  task automatic check_counts(string what);
    for (int k = 0; k < NUM_EVENTS; k++) begin
      if (event_count[k] !== 32'(expected[k])) begin
        errors++;
        $display("ERROR: %s: counter %0d reads %08h, expected %08h", what, k, event_count[k], 32'(expected[k]));
      end
    end
  endtask

  // Presets every counter a little below the given boundary, then counts across it with
  // random increments. The increments reach the counter two edges after the pulses.
  task automatic count_across(longint unsigned boundary, string what);
    int steps[NUM_EVENTS];
    int below[NUM_EVENTS];
    longint unsigned start[NUM_EVENTS];
    longint unsigned total[NUM_EVENTS];
    @(negedge clk);
    for (int k = 0; k < NUM_EVENTS; k++) begin
      below[k] = $urandom_range(1, 4 * max_step(k));
      start[k] = boundary - longint'(below[k]);
      preset_value[k] = 32'(start[k]);
      expected[k] = start[k] % (64'd1 << 32);
      total[k] = start[k];
    end
    preset_now = '1;
    @(negedge clk);
    preset_now = '0;
    check_counts({what, ", after the preset"});
    for (int cycle = 0; cycle < 12; cycle++) begin
      for (int k = 0; k < NUM_EVENTS; k++) begin
        steps[k] = (cycle < 8) ? $urandom_range(0, max_step(k)) : max_step(k);
      end
      drive_events(steps);
      @(negedge clk);
      if (cycle >= 1) begin
        check_counts(what);
      end
      for (int k = 0; k < NUM_EVENTS; k++) begin
        expected[k] = (expected[k] + longint'(steps[k])) % (64'd1 << 32);
        total[k] += longint'(steps[k]);
      end
    end
    for (int k = 0; k < NUM_EVENTS; k++) begin
      steps[k] = 0;
    end
    drive_events(steps);
    repeat (3) @(negedge clk);
    check_counts({what, ", at rest"});
    for (int k = 0; k < NUM_EVENTS; k++) begin
      if (boundary == (64'd1 << 32) && total[k] >= boundary) begin
        wraps[k]++;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < NUM_EVENTS; k++) begin
      expected[k] = 0;
      wraps[k] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check_counts("after reset");

    count_across(64'd1 << 32, "wrap at 2^32");
    count_across(64'd1 << 8, "carry into bit 8");
    count_across(64'd1 << 16, "carry into bit 16");
    count_across(64'd1 << 24, "carry into bit 24");
    count_across(64'd1 << 32, "second wrap at 2^32");

    // CLEAR[1] after a wrap
    @(negedge clk);
    clear_counters = 1'b1;
    @(negedge clk);
    clear_counters = 1'b0;
    for (int k = 0; k < NUM_EVENTS; k++) begin
      expected[k] = 0;
    end
    @(negedge clk);
    check_counts("after CLEAR[1]");

    for (int k = 0; k < NUM_EVENTS; k++) begin
      if (wraps[k] < 2) begin
        errors++;
        $display("ERROR: counter %0d crossed 2^32 only %0d times", k, wraps[k]);
      end
    end
    $display("counters wrapped: %0d counters, each across 2^32 twice and across bits 8, 16 and 24", NUM_EVENTS);
    if (errors == 0) begin
      $display("WRAP PASS");
    end else begin
      $display("WRAP FAIL");
      $error("%0d counter mismatches", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("WRAP FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
