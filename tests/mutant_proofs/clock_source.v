// Sample clock for the proofs: one global step per clock phase, high first
module clock_source (
  output reg clk,
  output reg first
);

  initial clk = 1'b1;
  initial first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

endmodule
