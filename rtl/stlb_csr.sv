// Control and status registers on core_clk, and the core_clk end of the APB handshake. A request
// from pclk is taken once its synchronized level is high and the link is armed, executed in the
// next cycle, and answered by raising acknowledge with the read data and error flag held in
// flops until the request falls. After a core reset the link arms only once the request has
// been seen low, so a request left over from before the reset never executes.
module stlb_csr
  import stlb_pkg::*;
#(
  parameter int NUM_EVENTS = 13
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // request from pclk
  input  logic                       request,
  input  logic                       request_write,
  input  logic [11:0]                request_addr,
  input  logic [31:0]                request_wdata,

  // response to pclk
  output logic                       acknowledge,
  output logic [31:0]                response_rdata,
  output logic                       response_error,
  output logic                       core_ready,

  // control
  output logic                       wc_enable,
  output logic                       count_enable,
  output logic                       clear_counters,
  output logic                       inject_stlb,
  input  logic                       inject_stlb_done,
  output logic                       wc_inject,
  input  logic                       wc_inject_done,

  // parity errors
  input  logic                       stlb_perr_valid,
  input  logic                       stlb_perr_both,
  input  logic                       stlb_perr_bank,
  input  logic [1:0]                 stlb_perr_way,
  input  logic [SET_W-1:0]           stlb_perr_set,
  input  logic                       wc_perr_valid,
  input  logic [1:0]                 wc_perr_level,
  input  logic                       wc_perr_way,
  input  logic [WC_SET_W-1:0]        wc_perr_set,

  // status and counters
  input  logic                       ctx_idle,
  input  logic                       inv_busy,
  input  logic                       clear_busy,
  input  logic                       splinter_sticky,
  input  logic [NUM_EVENTS-1:0][31:0] event_count
);

  // register map, word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_INJECT = 10'h001;
  localparam logic [9:0] WORD_PERR_LOG = 10'h002;
  localparam logic [9:0] WORD_CLEAR = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_EVENT_FIRST = 10'h008;
  localparam logic [9:0] WORD_EVENT_LAST = 10'(8 + NUM_EVENTS - 1);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        command_load;
  logic        command_clk;
  logic        command_write;
  logic [11:0] command_addr;
  logic [1:0]  command_wdata;
  logic        unused_wdata;
  logic [9:0]  word;
  logic [3:0]  event_offset;
  logic [15:0][31:0] event_table;
  logic        aligned;
  logic        is_event;
  logic        mapped;
  logic        write_ctrl;
  logic        write_inject;
  logic        write_clear;
  logic        clear_log;
  logic [31:0] read_data;
  logic        response_clk;

  logic        perr_valid;
  logic        perr_overflow;
  logic        perr_unit;
  logic [1:0]  perr_where;
  logic [1:0]  perr_way;
  logic [7:0]  perr_set;
  logic        log_empty;
  logic [31:0] perr_log;
  logic [31:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // handshake
  // The request synchronizer resets high, so the link arms only on a request really seen low.
  stlb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign command_load = (state == IDLE) & request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (state == EXECUTE) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // command, held from pclk
  stlb_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_addr <= request_addr;
    command_wdata <= request_wdata[1:0];
  end

  // Only the two low data bits have a meaning in this map.
  assign unused_wdata = ^request_wdata[31:2];

  // decode
  assign word = command_addr[11:2];
  assign aligned = (command_addr[1:0] == 2'b00);
  assign event_offset = 4'(word - WORD_EVENT_FIRST);
  assign is_event = (word >= WORD_EVENT_FIRST) & (word <= WORD_EVENT_LAST);
  assign mapped = aligned & ((word <= WORD_STATUS) | is_event);

  assign write_ctrl = (state == EXECUTE) & command_write & aligned & (word == WORD_CTRL);
  assign write_inject = (state == EXECUTE) & command_write & aligned & (word == WORD_INJECT);
  assign write_clear = (state == EXECUTE) & command_write & aligned & (word == WORD_CLEAR);
  assign clear_log = write_clear & command_wdata[0];

  // read data
  assign perr_log = {perr_valid, perr_overflow, 5'b0, perr_unit, 2'b0, perr_where, 2'b0, perr_way, 8'b0, perr_set};
  assign status = {28'b0, splinter_sticky, clear_busy, inv_busy, ctx_idle};

  // Padded to 16 words so that every offset reads a defined word.
  assign event_table = 512'(event_count);

  always_comb begin
    read_data = '0;
    if (is_event) begin
      read_data = event_table[event_offset];
    end else begin
      case (word)
        WORD_CTRL: read_data = {30'b0, count_enable, wc_enable};
        WORD_INJECT: read_data = {30'b0, wc_inject, inject_stlb};
        WORD_PERR_LOG: read_data = perr_log;
        WORD_STATUS: read_data = status;
        default: read_data = '0;
      endcase
    end
  end

  // response, held for pclk
  // No reset here: pclk may still be sampling these while a core reset starts.
  stlb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state == EXECUTE),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= ~mapped;
    if (mapped && !command_write) begin
      response_rdata <= read_data;
    end else begin
      response_rdata <= '0;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_enable <= 1'b1;
      count_enable <= 1'b1;
    end else if (write_ctrl) begin
      wc_enable <= command_wdata[0];
      count_enable <= command_wdata[1];
    end
  end

  // INJECT, each bit cleared by its fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_stlb <= 1'b0;
      wc_inject <= 1'b0;
    end else if (write_inject) begin
      inject_stlb <= command_wdata[0];
      wc_inject <= command_wdata[1];
    end else begin
      inject_stlb <= inject_stlb & ~inject_stlb_done;
      wc_inject <= wc_inject & ~wc_inject_done;
    end
  end

  // CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_clear & command_wdata[1];
    end
  end

  // PERR_LOG
  // An error in the cycle of a log clear is kept as the new first error. OVERFLOW means that at
  // least one reported error is not in the log: a walk-cache error beside a logged STLB error, or
  // bank 1 beside a logged bank 0 (release 1.1; release 1.0 left OVERFLOW clear for two banks).
  assign log_empty = ~perr_valid | clear_log;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
      perr_overflow <= 1'b0;
      perr_unit <= 1'b0;
      perr_where <= '0;
      perr_way <= '0;
      perr_set <= '0;
    end else if (log_empty && stlb_perr_valid) begin
      perr_valid <= 1'b1;
      perr_overflow <= wc_perr_valid | stlb_perr_both;
      perr_unit <= 1'b0;
      perr_where <= {1'b0, stlb_perr_bank};
      perr_way <= stlb_perr_way;
      perr_set <= stlb_perr_set;
    end else if (log_empty && wc_perr_valid) begin
      perr_valid <= 1'b1;
      perr_overflow <= 1'b0;
      perr_unit <= 1'b1;
      perr_where <= wc_perr_level;
      perr_way <= {1'b0, wc_perr_way};
      perr_set <= {1'b0, wc_perr_set};
    end else if (log_empty) begin
      perr_valid <= 1'b0;
      perr_overflow <= 1'b0;
      perr_unit <= 1'b0;
      perr_where <= '0;
      perr_way <= '0;
      perr_set <= '0;
    end else if (stlb_perr_valid || wc_perr_valid) begin
      perr_overflow <= 1'b1;
    end
  end

endmodule
