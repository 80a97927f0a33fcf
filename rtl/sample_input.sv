// Sample input register, frame alignment and history write.
//
// After reset we hunt for an in_frame strobe, which becomes sample 0. While
// locked, the frame phase tells in which cycles a sample and a strobe are
// due. A strobe out of turn realigns at once, any other deviation drops the
// lock, and every accepted sample n is written to all history macros at
// address n mod 256.
module sample_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        history_write,
  output logic [7:0]  history_address,
  output logic [23:0] history_data,
  output logic        frame_restart,
  output logic        frame_locked,
  output logic        evt_frame_slip
);

  // Schedule check on the ports
  (* keep *) logic [5:0] frame_phase;
  logic sample_due;
  logic strobe_due;
  logic strobe_seen;
  logic realign;
  logic lost;
  logic accept;

  assign sample_due = ~frame_phase[0];
  assign strobe_due = (frame_phase == 6'd0);
  assign strobe_seen = in_valid & in_frame;

  // A strobe that is not due starts a new alignment, whether we are hunting
  // or locked, so a strobe on the wrong cycle parity realigns rather than
  // dropping the lock.
  assign realign = strobe_seen & ~(frame_locked & strobe_due);
  assign lost = frame_locked & ~realign & ((in_valid ^ sample_due) | (strobe_due & ~in_frame));
  assign accept = in_valid & (realign | (frame_locked & ~lost));

  logic sample_taken;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_phase <= 6'd0;
      frame_locked <= 1'b0;
      frame_restart <= 1'b0;
      evt_frame_slip <= 1'b0;
      sample_taken <= 1'b0;
    end else begin
      frame_phase <= realign ? 6'd1 : frame_phase + 6'd1;
      frame_locked <= realign | (frame_locked & ~lost);
      frame_restart <= realign;
      evt_frame_slip <= (frame_locked & realign) | lost;
      sample_taken <= accept;
    end
  end

  // Input register
  logic        input_clock;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // History write
  logic history_clock;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (sample_taken),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock or negedge reset_n) begin
    if (!reset_n) begin
      history_data <= 24'd0;
    end else begin
      history_data <= {sample_i, sample_q};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_write <= 1'b0;
      history_address <= 8'd0;
    end else begin
      history_write <= sample_taken;
      if (sample_taken) begin
        history_address <= frame_restart ? 8'd0 : history_address + 8'd1;
      end
    end
  end

endmodule
