module stlb #(
  parameter int NUM_MSHR = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // lookup port 0
  input  logic        lk0_req_valid,
  output logic        lk0_req_ready,
  input  logic [35:0] lk0_req_vpn,
  input  logic [15:0] lk0_req_asid,
  input  logic [7:0]  lk0_req_lqid,
  output logic        lk0_rsp_valid,
  output logic [7:0]  lk0_rsp_lqid,
  output logic [39:0] lk0_rsp_ppn,
  output logic [7:0]  lk0_rsp_attr,
  output logic        lk0_rsp_fault,

  // lookup port 1
  input  logic        lk1_req_valid,
  output logic        lk1_req_ready,
  input  logic [35:0] lk1_req_vpn,
  input  logic [15:0] lk1_req_asid,
  input  logic [7:0]  lk1_req_lqid,
  output logic        lk1_rsp_valid,
  output logic [7:0]  lk1_rsp_lqid,
  output logic [39:0] lk1_rsp_ppn,
  output logic [7:0]  lk1_rsp_attr,
  output logic        lk1_rsp_fault,

  // lookup port 2
  input  logic        lk2_req_valid,
  output logic        lk2_req_ready,
  input  logic [35:0] lk2_req_vpn,
  input  logic [15:0] lk2_req_asid,
  input  logic [7:0]  lk2_req_lqid,
  output logic        lk2_rsp_valid,
  output logic [7:0]  lk2_rsp_lqid,
  output logic [39:0] lk2_rsp_ppn,
  output logic [7:0]  lk2_rsp_attr,
  output logic        lk2_rsp_fault,

  // flush
  input  logic        fl_valid,
  input  logic [7:0]  fl_lqid,

  // invalidation
  input  logic        inv_valid,
  output logic        inv_ready,
  input  logic        inv_by_asid,
  input  logic [35:0] inv_vpn,
  input  logic [15:0] inv_asid,
  output logic        inv_done,

  // translation context
  input  logic [39:0] ctx_root_ppn,
  output logic        ctx_idle,

  // AXI4 read master to the L2
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [2:0]  axi_arid,
  output logic [51:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [2:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
