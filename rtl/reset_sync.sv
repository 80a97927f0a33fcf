// Asynchronous assertion, synchronous release; bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // Scan shift drives the reset straight from its port, so the synchronizer
  // flops stay controllable.
  assign reset_n_out = test_mode ? reset_n_in : stage_last;

endmodule
