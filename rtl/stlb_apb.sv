// APB slave on pclk. Every transfer is handed to core_clk with a four-phase request and
// acknowledge handshake, and the address, write data and read data sit in flops that do not
// change while the synchronized handshake signal qualifying them is high. While the core side is
// in reset (core_ready low after synchronization) a transfer ends at once with pslverr and
// nothing is sent across.
module stlb_apb
  import stlb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // request into core_clk
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,

  // response from core_clk
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   presetn_q;
  logic   psel_q;
  logic   penable_q;
  logic   transfer_pending;
  logic   acknowledge_seen;
  logic   core_up;
  logic   setup_seen;
  logic   start;
  logic   launch;
  logic   refuse;
  logic   finish;
  logic   request_clk;
  logic   response_load;
  logic   response_clk;

  // registered reset and bus control
  // The control pins are not reset, so a setup phase in the first cycle after presetn is kept.
  always_ff @(posedge pclk) begin
    presetn_q <= presetn;
    psel_q <= psel;
    penable_q <= penable;
  end

  // handshake returns from core_clk
  // The acknowledge synchronizer resets high, so after presetn no transfer starts before the
  // real acknowledge has been seen low, and a late acknowledge is never taken for a new one.
  stlb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn_q),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  stlb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (presetn_q),
    .async_in (core_ready),
    .sync_out (core_up)
  );

  // transfer control
  assign setup_seen = psel_q & ~penable_q;
  assign start = (state == IDLE) & (setup_seen | transfer_pending) & ~acknowledge_seen;
  assign launch = start & core_up;
  assign refuse = start & ~core_up;
  assign finish = (state == WAIT_ACKNOWLEDGE) & (acknowledge_seen | ~core_up);

  // A setup phase may arrive while the previous handshake is still returning to idle.
  always_ff @(posedge pclk) begin
    if (!presetn_q) begin
      transfer_pending <= 1'b0;
    end else if (start) begin
      transfer_pending <= 1'b0;
    end else if (setup_seen) begin
      transfer_pending <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_q) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (finish) begin
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_q) begin
      request <= 1'b0;
    end else if (launch || finish) begin
      request <= launch;
    end
  end

  // request payload
  // Loaded from the pins in the access phase, where APB holds them stable.
  stlb_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= pwrite;
    request_addr <= paddr;
    request_wdata <= pwdata;
  end

  // bus response
  always_ff @(posedge pclk) begin
    if (!presetn_q) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= refuse | finish;
      pslverr <= refuse | (finish & (~core_up | response_error));
    end
  end

  assign response_load = refuse | finish | ~presetn_q;

  stlb_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!presetn_q) begin
      prdata <= '0;
    end else if (finish && core_up) begin
      prdata <= response_rdata;
    end else begin
      prdata <= '0;
    end
  end

endmodule
