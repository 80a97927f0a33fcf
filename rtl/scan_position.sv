// One-hot scan position: bit 0 is set in the cycle after frame_start, and the
// set bit moves up one place a cycle until the next frame_start clears it.
//
// Each user of a scan position has a copy of its own, so that no copy drives
// more than its share of the selects. Flat synthesis merges registers that
// have the same input, even when a multi-bit register carries keep: it splits
// the register into bits first, and every first bit is frame_start delayed by
// one cycle. The first bit is therefore a single-bit register of its own,
// which synthesis keeps apart.
module scan_position #(
  parameter int unsigned STEPS = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             frame_start,
  output logic [STEPS-1:0] position
);

  (* keep *) logic             bin_index_first;
  (* keep *) logic [STEPS-1:1] bin_index_rest;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_index_first <= 1'b0;
    end else begin
      bin_index_first <= frame_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_index_rest <= '0;
    end else begin
      bin_index_rest <= position[STEPS-2:0] & {(STEPS-1){~frame_start}};
    end
  end

  assign position = {bin_index_rest, bin_index_first};

endmodule
