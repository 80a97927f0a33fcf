// Two-stage fabric bus with a snoop for remap packets addressed to this beam
module passthrough_bus (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [135:0] bus_in,
  output logic [135:0] bus_out,
  input  logic [2:0]   beam_id,
  output logic         evt_config_drop,
  output logic         fifo_push,
  output logic [104:0] fifo_payload,
  input  logic         fifo_ready
);

  logic [135:0] stage_one;
  logic [135:0] stage_two;
  logic         stage_one_remap;
  logic         delay_rejected;

  // Bus stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_one <= '0;
      stage_two <= '0;
    end else begin
      stage_one <= bus_in;
      stage_two <= stage_one;
    end
  end

  assign bus_out = stage_two;

  // The address match is taken on the way into stage one, so the beam strap
  // and its 5 ns input delay end at a flop instead of running on to the FIFO.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_one_remap <= 1'b0;
    end else begin
      stage_one_remap <= bus_in[135] & (bus_in[134:132] == beam_id) & (bus_in[131:128] == 4'd1);
    end
  end

  // Snoop of stage one
  assign delay_rejected = (stage_one[122:119] == 4'd15);
  assign fifo_push = stage_one_remap & ~delay_rejected & fifo_ready;
  assign fifo_payload = {stage_one[127:123], stage_one[122:119], stage_one[95:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      evt_config_drop <= 1'b0;
    end else begin
      evt_config_drop <= stage_one_remap & (delay_rejected | ~fifo_ready);
    end
  end

endmodule
