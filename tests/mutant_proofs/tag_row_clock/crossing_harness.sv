// Bus snoop and crossing: a word that the loader sees never has delay 15
module crossing_harness (
  input logic         clk_fabric,
  input logic         rst_sample_n,
  input logic         rst_fabric_n,
  input logic [135:0] bus_in,
  input logic [2:0]   beam_id,
  input logic         remap_pop
);

  logic clk_sample;
  logic first;
  logic sample_reset_n;
  logic fabric_reset_n;

  // The fabric clock is a free input, so the two clocks meet in every order.
  clock_source u_clock (
    .clk   (clk_sample),
    .first (first)
  );

  gold_reset_sync u_sample_reset (
    .clk         (clk_sample),
    .reset_n_in  (rst_sample_n),
    .test_mode   (1'b0),
    .reset_n_out (sample_reset_n)
  );

  gold_reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .reset_n_in  (rst_fabric_n),
    .test_mode   (1'b0),
    .reset_n_out (fabric_reset_n)
  );

  logic         fifo_push;
  logic [104:0] fifo_payload;
  logic         fifo_ready;
  logic         remap_valid;
  logic [104:0] remap_payload;

  gold_passthrough_bus u_bus (
    .clk             (clk_fabric),
    .reset_n         (fabric_reset_n),
    .bus_in          (bus_in),
    .bus_out         (),
    .beam_id         (beam_id),
    .evt_config_drop (),
    .fifo_push       (fifo_push),
    .fifo_payload    (fifo_payload),
    .fifo_ready      (fifo_ready)
  );

  gold_remap_crossing u_crossing (
    .clk_fabric     (clk_fabric),
    .fabric_reset_n (fabric_reset_n),
    .clk_sample     (clk_sample),
    .sample_reset_n (sample_reset_n),
    .scan_en        (1'b0),
    .fifo_push      (fifo_push),
    .fifo_payload   (fifo_payload),
    .fifo_ready     (fifo_ready),
    .remap_valid    (remap_valid),
    .remap_payload  (remap_payload),
    .remap_pop      (remap_pop)
  );

  // Power-up
  // Both resets are applied, and no FIFO word holds delay 15 before its
  // first write, as from a start of zeros.
  for (genvar entry = 0; entry < 8; entry++) begin : g_start
    always_comb begin
      if (first) begin
        assume (u_crossing.g_entry[entry].word[99:96] != 4'd15);
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_sample_n);
      assume (!rst_fabric_n);
    end
  end

  // Delay field of every word on the way
  always_comb begin
    assert (!remap_valid || remap_payload[99:96] != 4'd15);
    assert (!fifo_push || fifo_payload[99:96] != 4'd15);
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_word
    always_comb begin
      assert (u_crossing.g_entry[entry].word[99:96] != 4'd15);
    end
  end

endmodule
