// Free-running core_clk and pclk on the model's global clock, each with its own start phase
module clock_source (
  input        core_starts_high,
  input  [7:0] core_steps,
  input  [7:0] pclk_steps,
  output       core_clk,
  output       pclk,
  output       first_step,
  output [7:0] core_phase,
  output [7:0] pclk_phase
);

  reg [7:0] core_count;
  reg [7:0] pclk_count;
  reg first = 1'b1;

  always @($global_clock) begin
    core_count <= (core_count == core_steps - 8'd1) ? 8'd0 : core_count + 8'd1;
    pclk_count <= (pclk_count == pclk_steps - 8'd1) ? 8'd0 : pclk_count + 8'd1;
    first <= 1'b0;
  end

  // pclk starts in its low half and core_clk in its low half or at its rising edge, so every
  // edge after the first step is seen alike by all flops. The start count of pclk is free, which
  // makes its phase against core_clk free.
  always @* begin
    if (first) begin
      if (core_starts_high) begin
        assume (core_count == 8'd0);
      end else begin
        assume (core_count >= core_steps / 2 && core_count < core_steps);
      end
      assume (pclk_count >= pclk_steps / 2 && pclk_count < pclk_steps);
    end
  end

  always @* begin
    assert (core_count < core_steps);
    assert (pclk_count < pclk_steps);
  end

  assign core_clk = core_count < core_steps / 2;
  assign pclk = pclk_count < pclk_steps / 2;
  assign first_step = first;
  assign core_phase = core_count;
  assign pclk_phase = pclk_count;

endmodule
