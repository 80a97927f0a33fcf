// Four-state reset check: no control output may be unknown once both resets have acted
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg clk_sample = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_sample_n = 1'b0;
  reg rst_fabric_n = 1'b0;

  wire out_valid;
  wire out_frame;
  wire [4:0] out_slot;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [135:0] bus_out;
  wire evt_frame_slip;
  wire evt_config_drop;
  wire [7:0] scan_out;

  integer cycle;
  integer failures;

  always #3.675 clk_sample = ~clk_sample;
  always #5.0 clk_fabric = ~clk_fabric;

  channelizer dut (
    .clk_sample      (clk_sample),
    .rst_sample_n    (rst_sample_n),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .in_valid        (1'b0),
    .in_frame        (1'b0),
    .in_i            (12'd0),
    .in_q            (12'd0),
    .out_valid       (out_valid),
    .out_frame       (out_frame),
    .out_slot        (out_slot),
    .out_i           (out_i),
    .out_q           (out_q),
    .bus_in          (136'd0),
    .bus_out         (bus_out),
    .beam_id         (3'd0),
    .evt_frame_slip  (evt_frame_slip),
    .evt_config_drop (evt_config_drop),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Outputs are sampled away from both clock edges
  initial begin
    failures = 0;
    repeat (8) @(posedge clk_sample);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk_sample);
      if (^{out_valid, out_frame, out_slot, out_i, out_q, evt_frame_slip} === 1'bx) begin
        if (failures < 10)
          $display("X on a sample-domain output in cycle %0d: valid %b frame %b slot %b slip %b", cycle, out_valid, out_frame, out_slot, evt_frame_slip);
        failures = failures + 1;
      end
      if (^{bus_out, evt_config_drop} === 1'bx) begin
        if (failures < 10)
          $display("X on a fabric-domain output in cycle %0d: drop %b", cycle, evt_config_drop);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL: %0d cycles with unknown outputs", failures);
    $finish;
  end

endmodule
