// Steps of the model for which a level has been low without a break, the present step included
module low_steps (
  input         level,
  output [11:0] count
);

  reg [11:0] previous = 12'd0;

  always @($global_clock) begin
    previous <= count;
  end

  assign count = level ? 12'd0 : (previous == 12'hfff) ? 12'hfff : previous + 12'd1;

endmodule
