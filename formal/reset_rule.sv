// A reset pin as a flop of its clock: low from power-up, and low at MIN_CYCLES edges at least each time
module reset_rule #(
  parameter int MIN_CYCLES = 32
) (
  input  logic clk,
  input  logic request_n,
  output logic reset_n
);

  logic       reset_q = 1'b0;
  logic [7:0] low_edges = 8'd0;

  always_ff @(posedge clk) begin
    reset_q <= request_n;
    if (reset_q) begin
      low_edges <= 8'd0;
    end else if (low_edges != 8'hff) begin
      low_edges <= low_edges + 8'd1;
    end
  end

  // The coming edge sees the reset low once more; it may rise there only once that makes MIN_CYCLES.
  always_comb begin
    if (!reset_q && 32'(low_edges) + 1 < MIN_CYCLES) begin
      assume (!request_n);
    end
  end

  assign reset_n = reset_q;

endmodule
