// One bit that crosses between the clocks. A bit that changed in the last step of the model may be
// taken as its old or its new value by the flop that samples it at the next edge.
module crossing_bit (
  input  first_step,
  input  value,
  input  choice,
  output seen
);

  reg previous;

  always @($global_clock) begin
    previous <= value;
  end

  assign seen = (first_step || value == previous) ? value : choice;

endmodule
