// One STLB way of one bank: 256 sets of 128 bits
module stlb_sram_256x128
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Keep the macro idle during shift so scan patterns never write it.
  logic chip_enable;
  logic macro_clk;

  assign chip_enable = ce & ~scan_en;

  // The macro's clock runs only in the cycles that access it. The gate passes every edge in
  // shift, where the macro is idle, so the clock tree looks the same to scan as to the mission.
  stlb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
