// Two-stage synchronizer for one level signal
module bit_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= RESET_VALUE;
      stage_last <= RESET_VALUE;
    end else begin
      stage_first <= data_in;
      stage_last <= stage_first;
    end
  end

  assign data_out = stage_last;

endmodule
