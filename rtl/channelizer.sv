// Uplink channelizer for one beam: a 32-bin oversampled polyphase channelizer
// with a subchannel switch. Samples run north to south through the tap
// history, filter, transform, switch and fragment queues; the pass-through bus
// crosses west to east and hands remap packets to the sample domain through an
// asynchronous FIFO.
module channelizer (
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         in_valid,
  input  logic         in_frame,
  input  logic [11:0]  in_i,
  input  logic [11:0]  in_q,
  output logic         out_valid,
  output logic         out_frame,
  output logic [4:0]   out_slot,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  input  logic [135:0] bus_in,
  output logic [135:0] bus_out,
  input  logic [2:0]   beam_id,
  output logic         evt_frame_slip,
  output logic         evt_config_drop,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TAPS = 4;

  // Resets
  logic sample_reset_n;
  logic fabric_reset_n;

  reset_sync u_sample_reset (
    .clk         (clk_sample),
    .reset_n_in  (rst_sample_n),
    .test_mode   (test_mode),
    .reset_n_out (sample_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .reset_n_in  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n)
  );

  // The sample reset as the write side of the remap FIFO sees it
  logic sample_reset_fabric_n;

  reset_sync u_sample_reset_fabric (
    .clk         (clk_fabric),
    .reset_n_in  (rst_sample_n),
    .test_mode   (test_mode),
    .reset_n_out (sample_reset_fabric_n)
  );

  // The fabric reset as the read side of the remap FIFO sees it
  logic fabric_reset_sample_n;

  reset_sync u_fabric_reset_sample (
    .clk         (clk_sample),
    .reset_n_in  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_sample_n)
  );

  // Sample input and tap history
  logic                  history_write;
  logic [7:0]            history_address;
  logic [23:0]           history_data;
  logic                  frame_restart;
  logic                  frame_locked;
  logic                  read_enable;
  logic [TAPS-1:0][7:0]  read_address;
  logic [TAPS-1:0][23:0] read_data;

  sample_input u_sample_input (
    .clk             (clk_sample),
    .reset_n         (sample_reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_frame        (in_frame),
    .in_i            (in_i),
    .in_q            (in_q),
    .history_write   (history_write),
    .history_address (history_address),
    .history_data    (history_data),
    .frame_restart   (frame_restart),
    .frame_locked    (frame_locked),
    .evt_frame_slip  (evt_frame_slip)
  );

  tap_history #(
    .TAPS (TAPS)
  ) u_tap_history (
    .clk             (clk_sample),
    .scan_en         (scan_en),
    .history_write   (history_write),
    .history_address (history_address),
    .history_data    (history_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  // Polyphase filter and transform
  logic        branch_valid;
  logic        branch_first;
  logic        branch_restart;
  logic [15:0] branch_i;
  logic [15:0] branch_q;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_restart;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  polyphase_filter #(
    .TAPS (TAPS)
  ) u_polyphase_filter (
    .clk            (clk_sample),
    .reset_n        (sample_reset_n),
    .frame_restart  (frame_restart),
    .frame_locked   (frame_locked),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .branch_valid   (branch_valid),
    .branch_first   (branch_first),
    .branch_restart (branch_restart),
    .branch_i       (branch_i),
    .branch_q       (branch_q)
  );

  streaming_fft u_streaming_fft (
    .clk            (clk_sample),
    .reset_n        (sample_reset_n),
    .scan_en        (scan_en),
    .branch_valid   (branch_valid),
    .branch_first   (branch_first),
    .branch_restart (branch_restart),
    .branch_i       (branch_i),
    .branch_q       (branch_q),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_restart    (bin_restart),
    .bin_i          (bin_i),
    .bin_q          (bin_q)
  );

  // Subchannel switch and remap loader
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
  logic         remap_valid;
  logic [104:0] remap_payload;
  logic         remap_pop;

  subchannel_switch u_subchannel_switch (
    .clk              (clk_sample),
    .reset_n          (sample_reset_n),
    .scan_en          (scan_en),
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

  remap_loader u_remap_loader (
    .clk              (clk_sample),
    .reset_n          (sample_reset_n),
    .scan_en          (scan_en),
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

  // Fragment queue and reassembly reader
  logic        queue_read_enable;
  logic [4:0]  queue_read_slot;
  logic [3:0]  queue_read_frame;
  logic        queue_clear_enable;
  logic [4:0]  queue_clear_slot;
  logic [3:0]  queue_clear_frame;
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;
  logic        read_tag;

  fragment_queue u_fragment_queue (
    .clk            (clk_sample),
    .scan_en        (scan_en),
    .queue_write    (queue_write),
    .queue_slot     (queue_slot),
    .queue_frame    (queue_frame),
    .queue_data     (queue_data),
    .queue_tag      (queue_tag),
    .read_enable    (queue_read_enable),
    .read_slot      (queue_read_slot),
    .read_frame     (queue_read_frame),
    .clear_enable   (queue_clear_enable),
    .clear_slot     (queue_clear_slot),
    .clear_frame    (queue_clear_frame),
    .even_read_data (even_read_data),
    .odd_read_data  (odd_read_data),
    .read_tag       (read_tag)
  );

  reassembly_reader u_reassembly_reader (
    .clk            (clk_sample),
    .reset_n        (sample_reset_n),
    .drain_start    (drain_start),
    .drain_frame    (drain_frame),
    .drain_valid    (drain_valid),
    .read_enable    (queue_read_enable),
    .read_slot      (queue_read_slot),
    .read_frame     (queue_read_frame),
    .clear_enable   (queue_clear_enable),
    .clear_slot     (queue_clear_slot),
    .clear_frame    (queue_clear_frame),
    .even_read_data (even_read_data),
    .odd_read_data  (odd_read_data),
    .read_tag       (read_tag),
    .out_valid      (out_valid),
    .out_frame      (out_frame),
    .out_slot       (out_slot),
    .out_i          (out_i),
    .out_q          (out_q)
  );

  // Pass-through bus and remap crossing
  logic         fifo_push;
  logic [104:0] fifo_payload;
  logic         fifo_ready;
  logic         fifo_open;

  passthrough_bus u_passthrough_bus (
    .clk             (clk_fabric),
    .reset_n         (fabric_reset_n),
    .bus_in          (bus_in),
    .bus_out         (bus_out),
    .beam_id         (beam_id),
    .evt_config_drop (evt_config_drop),
    .fifo_push       (fifo_push),
    .fifo_payload    (fifo_payload),
    .fifo_ready      (fifo_open)
  );

  remap_crossing u_remap_crossing (
    .clk_fabric            (clk_fabric),
    .fabric_reset_n        (fabric_reset_n),
    .clk_sample            (clk_sample),
    .sample_reset_n        (sample_reset_n),
    .sample_reset_fabric_n (sample_reset_fabric_n),
    .fabric_reset_sample_n (fabric_reset_sample_n),
    .scan_en               (scan_en),
    .fifo_push             (fifo_push),
    .fifo_payload          (fifo_payload),
    .fifo_ready            (fifo_ready),
    .fifo_open             (fifo_open),
    .remap_valid           (remap_valid),
    .remap_payload         (remap_payload),
    .remap_pop             (remap_pop)
  );

  // Scan chains are stitched in the layout flow; until then the outputs are low
  // and the inputs unread.
  assign scan_out = 8'd0;

endmodule
