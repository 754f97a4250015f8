// STLB invalidation and the clear after reset. After core_rst_n we write the all-zero entry into
// every way of all 256 sets of both banks, one set per cycle. An accepted invalidation clears
// the walk cache, marks busy walks no-fill and then scans the STLB with a three-step pipeline per
// set (read, compare, write) that reads a new set every cycle unless a write needs the bank.
// inv_done waits for the scan and for every MSHR that was busy at acceptance to free.
module stlb_invalidate
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         reset_pin_n,

  // invalidation port
  input  logic                                         inv_valid,
  output logic                                         inv_ready,
  input  logic                                         inv_by_asid,
  input  logic [VPN_W-1:0]                             inv_vpn,
  input  logic [ASID_W-1:0]                            inv_asid,
  output logic                                         inv_done,

  // walks
  output logic                                         wc_clear,
  output logic                                         inv_mark_nofill,
  input  logic [NUM_MSHR-1:0]                          mshr_busy,
  input  logic                                         fill_splinter,

  // bank access
  output logic                                         inv_own_banks,
  output logic [NUM_BANKS-1:0]                         inv_rd_valid,
  output logic [NUM_BANKS-1:0][SET_W-1:0]              inv_rd_set,
  input  logic [NUM_BANKS-1:0][NUM_WAYS-1:0][127:0]    bank_rd_data,
  output logic [NUM_BANKS-1:0]                         inv_wr_valid,
  output logic [NUM_BANKS-1:0][SET_W-1:0]              inv_wr_set,
  output logic [NUM_BANKS-1:0][NUM_WAYS-1:0]           inv_wr_way_mask,

  // status and events
  output logic                                         clear_busy,
  output logic                                         inv_busy,
  output logic                                         splinter_sticky,
  output logic                                         ev_invalidate
);

  // A fill that started just before acceptance may still write for this many cycles.
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    SCAN,
    WAIT_MSHR
  } state_t;

  state_t                                state;
  state_t                                next_state;
  logic                                  accept;
  logic                                  accepted;
  logic                                  request_by_asid;
  logic [VPN_W-1:0]                      request_vpn;
  logic [ASID_W-1:0]                     request_asid;
  logic [SET_W-1:0]                      home_set;
  logic                                  home_bank;
  logic [1:0]                            drain_count;
  logic [SET_W-1:0]                      clear_set;
  logic [NUM_MSHR-1:0]                   waiting;
  logic                                  mshrs_freed;

  logic                                  full_scan;
  logic [NUM_BANKS-1:0]                  bank_enable;
  logic                                  read_active;
  logic [SET_W-1:0]                      read_set;
  logic [SET_W-1:0]                      last_set;
  logic                                  issue_read;
  logic                                  compare_valid;
  logic [SET_W-1:0]                      compare_set;
  logic                                  compare_home;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]    clear_way;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]    splinter_left;
  logic [NUM_BANKS-1:0]                  bank_clear;
  logic [NUM_BANKS-1:0]                  write_valid;
  logic [SET_W-1:0]                      write_set;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]    write_mask;
  logic                                  pipeline_empty;
  logic                                  scan_end;
  logic                                  splinter_found;

  assign accept = inv_valid & inv_ready;
  assign home_set = request_vpn[SET_W:1];
  assign home_bank = request_vpn[0];
  assign mshrs_freed = ((waiting & mshr_busy) == '0);
  assign issue_read = read_active & ~(|write_valid);
  assign pipeline_empty = ~read_active & ~compare_valid & ~(|write_valid);
  assign scan_end = (state == SCAN) & pipeline_empty;

  // request, taken at the pins
  // Loaded with a plain enable so that the port paths end on flops.
  always_ff @(posedge clk) begin
    if (accept) begin
      request_by_asid <= inv_by_asid;
      request_vpn <= inv_vpn;
      request_asid <= inv_asid;
    end
  end

  // sequence
  always_comb begin
    next_state = state;
    case (state)
      CLEAR: begin
        if (clear_set == SET_W'(NUM_SETS - 1)) begin
          next_state = IDLE;
        end
      end
      IDLE: begin
        if (accept) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == 2'(DRAIN_CYCLES - 1)) begin
          next_state = SCAN;
        end
      end
      SCAN: begin
        if (pipeline_empty) begin
          next_state = WAIT_MSHR;
        end
      end
      WAIT_MSHR: begin
        if (mshrs_freed) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      state <= next_state;
    end
  end

  // The last clear write is still presented in the first IDLE cycle, so ready follows a cycle later.
  // Ready also drops in the cycle after core_rst_n falls, before the registered reset acts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready <= 1'b0;
      clear_busy <= 1'b1;
      inv_own_banks <= 1'b1;
      inv_busy <= 1'b0;
      inv_done <= 1'b0;
      accepted <= 1'b0;
    end else begin
      inv_ready <= (next_state == IDLE) & (state != CLEAR) & reset_pin_n;
      clear_busy <= (state == CLEAR);
      inv_own_banks <= (next_state == CLEAR) | (next_state == DRAIN) | (next_state == SCAN) | (state == CLEAR);
      inv_busy <= (next_state != IDLE) & (next_state != CLEAR);
      inv_done <= (state == WAIT_MSHR) & mshrs_freed;
      accepted <= accept;
    end
  end

  assign wc_clear = accepted;
  assign inv_mark_nofill = accepted;
  assign ev_invalidate = accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= '0;
    end
  end

  // MSHRs busy at acceptance, sampled with the no-fill mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (inv_mark_nofill) begin
      waiting <= mshr_busy;
    end else begin
      waiting <= waiting & mshr_busy;
    end
  end

  // scan range
  // The choice of a full scan is made after the drain, so a splintered fill that lands during
  // the drain is still seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if ((state == DRAIN) && (next_state == SCAN)) begin
      read_active <= 1'b1;
    end else if (issue_read && (read_set == last_set)) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DRAIN) && (next_state == SCAN)) begin
      full_scan <= request_by_asid | splinter_sticky | fill_splinter;
      if (request_by_asid || splinter_sticky || fill_splinter) begin
        bank_enable <= '1;
        read_set <= '0;
        last_set <= SET_W'(NUM_SETS - 1);
      end else begin
        bank_enable <= home_bank ? 2'b10 : 2'b01;
        read_set <= home_set;
        last_set <= home_set;
      end
    end else if (issue_read) begin
      read_set <= read_set + SET_W'(1);
    end
  end

  // read
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
    assign inv_rd_valid[b] = issue_read & bank_enable[b];
    assign inv_rd_set[b] = read_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= read_set;
    compare_home <= (read_set == home_set);
  end

  // compare, one check per way at the data of the previous read
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
      stlb_entry_t entry;
      logic        parity_error;
      logic        asid_match;
      logic        upper_match;
      logic        lower_match;
      logic        in_home;
      logic        va_match;
      logic        checked;

      assign entry = stlb_entry_t'(bank_rd_data[b][w]);
      assign parity_error = (entry.parity_tag != entry_tag_parity(entry)) | (entry.parity_data != entry_data_parity(entry));
      assign asid_match = entry.valid & (entry.asid == request_asid);
      assign upper_match = (entry.tag[26:9] == request_vpn[35:18]);
      assign lower_match = (entry.tag[8:0] == request_vpn[17:9]);
      assign in_home = compare_home & (home_bank == 1'(b));
      assign va_match = upper_match & ((entry.size == PAGE_1G) | (lower_match & ((entry.size == PAGE_2M) | in_home)));
      assign checked = compare_valid & bank_enable[b];
      assign clear_way[b][w] = checked & (parity_error | (asid_match & (request_by_asid | va_match)));
      assign splinter_left[b][w] = checked & entry.valid & (entry.size != PAGE_4K) & ~clear_way[b][w];
    end

    assign bank_clear[b] = |clear_way[b];
  end

  // write, from the compare or the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (state == CLEAR) begin
      write_valid <= '1;
    end else begin
      write_valid <= bank_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      write_set <= clear_set;
      write_mask <= '1;
    end else begin
      write_set <= compare_set;
      write_mask <= clear_way;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_write
    assign inv_wr_valid[b] = write_valid[b];
    assign inv_wr_set[b] = write_set;
    assign inv_wr_way_mask[b] = write_mask[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_set <= '0;
    end else if (state == CLEAR) begin
      clear_set <= clear_set + SET_W'(1);
    end
  end

  // sticky splinter flag
  // A splintered fill during the invalidation counts as an entry left behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splinter_found <= 1'b0;
    end else if (accept) begin
      splinter_found <= 1'b0;
    end else if (fill_splinter || (|splinter_left)) begin
      splinter_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splinter_sticky <= 1'b0;
    end else if (fill_splinter) begin
      splinter_sticky <= 1'b1;
    end else if (scan_end && full_scan && !splinter_found) begin
      splinter_sticky <= 1'b0;
    end
  end

  // The invalidation never drives a read and a write into one bank in the same cycle.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(inv_rd_valid[b] && inv_wr_valid[b]));
  end

endmodule
