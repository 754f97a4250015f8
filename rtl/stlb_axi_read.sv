// AXI4 read master for PTE reads. Every read is one 8-byte beat with ID = MSHR number mod 8.
// The L2 returns reads of one ID in order, so a small queue per ID remembers which MSHR each
// outstanding read belongs to and routes the R beat back to it. R is always accepted, because
// no MSHR has more than one read outstanding.
module stlb_axi_read
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 8,
  parameter int MSHR_W = $clog2(NUM_MSHR)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_pin_n,
  input  logic                scan_en,

  // PTE read requests
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [MSHR_W-1:0]   req_mshr,
  input  logic [PA_W-1:0]     req_addr,

  // PTE read data
  output logic                rsp_valid,
  output logic [MSHR_W-1:0]   rsp_mshr,
  output logic [63:0]         rsp_data,
  output logic                rsp_error,

  // AXI4 read address channel
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [PA_W-1:0]     axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,

  // AXI4 read data channel
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [63:0]         axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast
);

  // One read per MSHR, so an ID never has more reads in flight than MSHRs share it. The
  // one-bit queue pointers cover up to two MSHRs per ID, which is 16 MSHRs.
  localparam int QUEUE_DEPTH = (NUM_MSHR + AXI_IDS - 1) / AXI_IDS;
  localparam logic QUEUE_WRAPS = (QUEUE_DEPTH > 1);

  // fixed AR fields
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b011;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b1111;
  assign axi_arprot = 3'b011;

  // AR output register and skid entry
  logic                skid_valid;
  logic [AXI_ID_W-1:0] skid_id;
  logic [PA_W-1:0]     skid_addr;
  logic                address_free;
  logic                request_fire;
  logic                address_load;
  logic                skid_load;
  logic [AXI_ID_W-1:0] request_id;
  logic                address_clk;
  logic                skid_clk;

  assign request_id = req_mshr[AXI_ID_W-1:0];
  assign req_ready = !skid_valid;
  assign request_fire = req_valid && req_ready;
  assign address_free = !axi_arvalid || axi_arready;
  assign address_load = address_free && (skid_valid || request_fire);
  assign skid_load = request_fire && !address_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!reset_pin_n) begin
        axi_arvalid <= 1'b0;
      end else if (address_free) begin
        axi_arvalid <= skid_valid || request_fire;
      end
      skid_valid <= (skid_valid && !address_free) || skid_load;
    end
  end

  stlb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (skid_valid) begin
      axi_arid <= skid_id;
      axi_araddr <= skid_addr;
    end else begin
      axi_arid <= request_id;
      axi_araddr <= req_addr;
    end
  end

  stlb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= request_id;
    skid_addr <= req_addr;
  end

  // R boundary registers
  logic                r_valid;
  logic [AXI_ID_W-1:0] r_id;
  logic [63:0]         r_data;
  logic [1:0]          r_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      axi_rready <= reset_pin_n;
      r_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
  end

  // in-order MSHR queue per ID
  logic [MSHR_W-1:0]  queue_mshr [AXI_IDS][QUEUE_DEPTH];
  logic [AXI_IDS-1:0] queue_write_ptr;
  logic [AXI_IDS-1:0] queue_read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
    end else begin
      if (request_fire) begin
        queue_write_ptr[request_id] <= queue_write_ptr[request_id] ^ QUEUE_WRAPS;
      end
      if (r_valid) begin
        queue_read_ptr[r_id] <= queue_read_ptr[r_id] ^ QUEUE_WRAPS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_fire) begin
      queue_mshr[request_id][queue_write_ptr[request_id]] <= req_mshr;
    end
  end

  // routed PTE data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_mshr <= queue_mshr[r_id][queue_read_ptr[r_id]];
    rsp_data <= r_data;
    rsp_error <= (r_resp != 2'b00);
  end

  // protocol check
  always_ff @(posedge clk) begin
    if (rst_n && axi_rvalid && axi_rready) begin
      assert (axi_rlast)
        else $error("R beat without rlast");
    end
  end

endmodule
