// Switch, loader and reader never write and index one entry of row 19 together
module schedule_harness (
  input logic         next_reset_n,
  input logic         next_bin_valid,
  input logic         next_bin_first,
  input logic         next_bin_restart,
  input logic [15:0]  next_bin_i,
  input logic [15:0]  next_bin_q,
  input logic         next_remap_valid,
  input logic [104:0] next_remap_payload,
  input logic [31:0]  even_read_data,
  input logic [31:0]  odd_read_data,
  input logic         read_tag
);

  logic clk;
  logic first;
  logic reset_n;

  clock_source u_clock (
    .clk   (clk),
    .first (first)
  );

  gold_reset_sync u_reset (
    .clk         (clk),
    .reset_n_in  (next_reset_n),
    .test_mode   (1'b0),
    .reset_n_out (reset_n)
  );

  // Transform and crossing outputs, registered on clk_sample as in the design
  logic         bin_valid;
  logic         bin_first;
  logic         bin_restart;
  logic [15:0]  bin_i;
  logic [15:0]  bin_q;
  logic         remap_valid;
  logic [104:0] remap_payload;

  always_ff @(posedge clk) begin
    bin_valid <= next_bin_valid;
    bin_first <= next_bin_first;
    bin_restart <= next_bin_restart;
    bin_i <= next_bin_i;
    bin_q <= next_bin_q;
    remap_valid <= next_remap_valid;
    remap_payload <= next_remap_payload;
  end

  // The crossing proof shows that a word offered to the loader never has delay 15.
  always_comb begin
    assume (!remap_valid || remap_payload[99:96] != 4'd15);
  end

  always_comb begin
    if (first) begin
      assume (!next_reset_n);
    end
  end

  // Units
  logic         queue_write;
  logic [4:0]   queue_slot;
  logic [3:0]   queue_frame;
  logic [31:0]  queue_data;
  logic         queue_tag;
  logic         drain_start;
  logic [3:0]   drain_frame;
  logic         drain_valid;
  logic         batch_ready;
  logic [127:0] batch_member;
  logic [159:0] batch_shift;
  logic [31:0]  batch_enable;
  logic [15:0]  batch_delay;
  logic [15:0]  batch_holdoff;
  logic         batch_taken;
  logic         frame_start;
  logic [1:0]   scan_write;
  logic [9:0]   scan_slot;
  logic [7:0]   scan_delay;
  logic [7:0]   scan_bin_record;
  logic [7:0]   scan_slot_record;
  logic         remap_pop;
  logic         read_enable;
  logic [4:0]   read_slot;
  logic [3:0]   read_frame;

  gold_subchannel_switch u_switch (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_restart      (bin_restart),
    .bin_i            (bin_i),
    .bin_q            (bin_q),
    .queue_write      (queue_write),
    .queue_slot       (queue_slot),
    .queue_frame      (queue_frame),
    .queue_data       (queue_data),
    .queue_tag        (queue_tag),
    .drain_start      (drain_start),
    .drain_frame      (drain_frame),
    .drain_valid      (drain_valid),
    .batch_ready      (batch_ready),
    .batch_member     (batch_member),
    .batch_shift      (batch_shift),
    .batch_enable     (batch_enable),
    .batch_delay      (batch_delay),
    .batch_holdoff    (batch_holdoff),
    .batch_taken      (batch_taken),
    .frame_start      (frame_start),
    .scan_write       (scan_write),
    .scan_slot        (scan_slot),
    .scan_delay       (scan_delay),
    .scan_bin_record  (scan_bin_record),
    .scan_slot_record (scan_slot_record)
  );

  gold_remap_loader u_loader (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .remap_valid      (remap_valid),
    .remap_payload    (remap_payload),
    .remap_pop        (remap_pop),
    .frame_start      (frame_start),
    .batch_taken      (batch_taken),
    .scan_write       (scan_write),
    .scan_slot        (scan_slot),
    .scan_delay       (scan_delay),
    .scan_bin_record  (scan_bin_record),
    .scan_slot_record (scan_slot_record),
    .batch_ready      (batch_ready),
    .batch_member     (batch_member),
    .batch_shift      (batch_shift),
    .batch_enable     (batch_enable),
    .batch_delay      (batch_delay),
    .batch_holdoff    (batch_holdoff)
  );

  gold_reassembly_reader u_reader (
    .clk            (clk),
    .reset_n        (reset_n),
    .drain_start    (drain_start),
    .drain_frame    (drain_frame),
    .drain_valid    (drain_valid),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_frame     (read_frame),
    .clear_enable   (),
    .clear_slot     (),
    .clear_frame    (),
    .even_read_data (even_read_data),
    .odd_read_data  (odd_read_data),
    .read_tag       (read_tag),
    .out_valid      (),
    .out_frame      (),
    .out_slot       (),
    .out_i          (),
    .out_q          ()
  );

  // Main property
  always_comb begin
    assert (!(queue_write && queue_slot == 5'd19 && read_slot == 5'd19 && read_frame == queue_frame));
  end

  // Frame of the write and of the read
  // A write in this cycle goes to the frame number of the cycle before plus a
  // delay below 15, and the reader always works on that frame number less one.
  logic [3:0] number_before;
  logic [3:0] delay_before;
  logic       start_before;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      number_before <= 4'd0;
      delay_before <= 4'd0;
      start_before <= 1'b0;
    end else begin
      number_before <= u_switch.frame_number;
      delay_before <= u_switch.lookup_delay;
      start_before <= frame_start;
    end
  end

  always_comb begin
    assert (u_switch.lookup_delay != 4'd15);
    assert (delay_before != 4'd15);
    assert (!queue_write || queue_frame == number_before + delay_before);
    assert (drain_start == start_before);
    assert (u_switch.frame_number == number_before || frame_start);
    assert (!drain_start || drain_frame == number_before - 4'd1);
    assert (!u_reader.draining || drain_start || u_reader.frame_held == number_before - 4'd1);
    assert (!read_enable || read_frame == number_before - 4'd1);
  end

  // Delays on their way to the map
  for (genvar packet = 0; packet < 4; packet++) begin : g_packet
    always_comb begin
      assert (u_loader.fill_delay[packet] != 4'd15);
      assert (batch_delay[4*packet +: 4] != 4'd15);
    end
  end

  for (genvar bin = 0; bin < 32; bin++) begin : g_bin
    always_comb begin
      assert (u_switch.map_delay[bin] != 4'd15);
    end
  end

  // Select and read positions
  always_comb begin
    assert ((u_switch.bin_index_select & (u_switch.bin_index_select - 32'd1)) == 32'd0);
    assert (u_reader.draining || u_reader.frame_phase_read == 5'd0);
  end

endmodule
