// Subchannel switch, active map and records.
//
// Every bin from the transform is looked up in the active map and written to
// the queue entry of its slot, at its input frame plus its delay. At each frame
// boundary the map takes the loader's finished batch, and the hold-off counts
// and the records of what is still queued age by one frame. In the first half
// of every frame we scan the map two bins per cycle, which updates the bin
// records and feeds the loader's common starts.
module subchannel_switch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // bins from the transform
  input  logic         bin_valid,
  input  logic         bin_first,
  input  logic         bin_restart,
  input  logic [15:0]  bin_i,
  input  logic [15:0]  bin_q,

  // queue writes and reader timing
  output logic         queue_write,
  output logic [4:0]   queue_slot,
  output logic [3:0]   queue_frame,
  output logic [31:0]  queue_data,
  output logic         queue_tag,
  output logic         drain_start,
  output logic [3:0]   drain_frame,
  output logic         drain_valid,

  // batch from the loader
  input  logic         batch_ready,
  input  logic [127:0] batch_member,
  input  logic [159:0] batch_shift,
  input  logic [31:0]  batch_enable,
  input  logic [15:0]  batch_delay,
  input  logic [15:0]  batch_holdoff,
  output logic         batch_taken,

  // frame timing and map scan for the loader
  output logic         frame_start,
  output logic [1:0]   scan_write,
  output logic [9:0]   scan_slot,
  output logic [7:0]   scan_delay,
  output logic [7:0]   scan_bin_record,
  output logic [7:0]   scan_slot_record
);

  localparam int BINS = 32;
  localparam int HALF = 16;
  localparam logic [4:0] WARM_FRAMES = 5'd7;
  localparam logic [4:0] RIPE_FRAMES = 5'd17;

  function automatic logic [3:0] aged(input logic [3:0] count);
    return (count == 4'd0) ? 4'd0 : count - 4'd1;
  endfunction

  function automatic logic [3:0] larger(input logic [3:0] first, input logic [3:0] second);
    return (first > second) ? first : second;
  endfunction

  function automatic int reversed(input int position);
    int result;
    result = 0;
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      result[4-bit_number] = position[bit_number];
    end
    return result;
  endfunction

  function automatic logic [1:0] last_packet(input logic [3:0] member);
    logic [1:0] result;
    result = 2'd0;
    for (int packet = 1; packet < 4; packet++) begin
      if (member[packet]) begin
        result = 2'(packet);
      end
    end
    return result;
  endfunction

  logic boundary;
  logic apply;

  // A batch applies at the first boundary after its scan is done, and only
  // there. batch_ready falls on frame_start, one cycle after a boundary, so at
  // a boundary that comes one cycle after another (a restart right after a
  // regular boundary) it still shows the batch that the first one took, or
  // one whose scan ended in the first one's cycle. No scan ends in a cycle of
  // frame_start, so a batch that shows ready there waits for the next scan.
  logic batch_due;

  assign boundary = bin_first | bin_restart;
  assign batch_due = batch_ready & ~frame_start;
  assign apply = boundary & batch_due;

  // Frame count and input register
  logic        lookup_valid;
  logic [31:0] lookup_data;
  logic [3:0]  frame_number;
  logic [4:0]  frame_count;
  logic [4:0]  next_count;
  logic        frame_writing;

  always_comb begin
    if (bin_restart) begin
      next_count = 5'd0;
    end else if (frame_count == RIPE_FRAMES) begin
      next_count = frame_count;
    end else begin
      next_count = frame_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      frame_start <= 1'b0;
      batch_taken <= 1'b0;
      frame_number <= 4'd0;
      frame_count <= 5'd0;
      frame_writing <= 1'b0;
    end else begin
      lookup_valid <= bin_valid;
      frame_start <= boundary;
      batch_taken <= apply;
      if (boundary) begin
        frame_number <= bin_restart ? 4'd0 : frame_number + 4'd1;
        frame_count <= next_count;
        frame_writing <= bin_valid & (next_count >= WARM_FRAMES);
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_data <= {bin_i, bin_q};
  end

  // Output position, one-hot for the map select
  (* keep *) logic [BINS-1:0] bin_index_select;
  (* keep *) logic [4:0]      bin_index;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_index_select <= '0;
      bin_index <= 5'd0;
    end else if (boundary) begin
      bin_index_select <= {{(BINS-1){1'b0}}, 1'b1};
      bin_index <= 5'd0;
    end else begin
      bin_index_select <= {bin_index_select[BINS-2:0], bin_index_select[BINS-1]};
      bin_index <= bin_index + 5'd1;
    end
  end

  // Active map. A bin's slot is kept as its shift, slot minus bin modulo 32,
  // so the identity map is all zero and the tag needs only the shift's low bit.
  logic [BINS-1:0][4:0] map_shift;
  logic [BINS-1:0][3:0] map_delay;
  logic [BINS-1:0]      map_enable;
  logic [BINS-1:0][3:0] map_holdoff;
  logic [BINS-1:0]      bin_ready;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      bin_ready[bin] = map_enable[bin] & (map_holdoff[bin] == 4'd0);
    end
  end

  // Lookup
  logic [4:0] lookup_shift;
  logic [3:0] lookup_delay;
  logic       lookup_ready;
  logic [4:0] lookup_bin;
  logic [4:0] lookup_slot;
  logic       lookup_write;

  always_comb begin
    lookup_shift = 5'd0;
    lookup_delay = 4'd0;
    lookup_ready = 1'b0;
    for (int position = 0; position < BINS; position++) begin
      lookup_shift = lookup_shift | ({5{bin_index_select[position]}} & map_shift[reversed(position)]);
      lookup_delay = lookup_delay | ({4{bin_index_select[position]}} & map_delay[reversed(position)]);
      lookup_ready = lookup_ready | (bin_index_select[position] & bin_ready[reversed(position)]);
    end
  end

  assign lookup_bin = {bin_index[0], bin_index[1], bin_index[2], bin_index[3], bin_index[4]};
  assign lookup_slot = lookup_bin + lookup_shift;
  assign lookup_write = lookup_valid & frame_writing & lookup_ready;

  // The reader's start has the same input as the first bit of every scan
  // position, so it is a register of its own that synthesis keeps apart.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= frame_start;
    end
  end

  // Queue write and reader timing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= 1'b0;
      queue_slot <= 5'd0;
      queue_frame <= 4'd0;
      queue_tag <= 1'b0;
      drain_frame <= 4'd0;
      drain_valid <= 1'b0;
    end else begin
      queue_write <= lookup_write;
      queue_slot <= lookup_slot;
      queue_frame <= frame_number + lookup_delay;
      queue_tag <= lookup_shift[0] & frame_number[0];
      if (frame_start) begin
        drain_frame <= frame_number - 4'd1;
        drain_valid <= lookup_valid & (frame_count == RIPE_FRAMES);
      end else begin
        drain_valid <= drain_valid & lookup_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_data <= lookup_data;
  end

  // Batch copy and hold-off counts
  //
  // Our clock gates also open while reset_n is low. A two-state simulation
  // that starts with the reset already low sees no falling edge, so the
  // flip-flops behind a gate must get their reset from a clock edge.
  logic map_clock;
  logic holdoff_clock;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (apply | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (map_clock)
  );

  clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (boundary | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clock)
  );

  // The map and hold-off flip-flops are clocked only at a boundary, so their
  // next state leaves out boundary and apply, which arrive late.
  logic [BINS-1:0]      touched;
  logic [BINS-1:0][1:0] toucher;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      touched[bin] = |batch_member[4*bin +: 4];
      toucher[bin] = last_packet(batch_member[4*bin +: 4]);
    end
  end

  always_ff @(posedge map_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_shift <= '0;
      map_delay <= '0;
      map_enable <= '1;
    end else begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (touched[bin]) begin
          map_shift[bin] <= batch_shift[5*bin +: 5];
          map_delay[bin] <= batch_delay[4*toucher[bin] +: 4];
          map_enable[bin] <= batch_enable[bin];
        end
      end
    end
  end

  always_ff @(posedge holdoff_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_holdoff <= '0;
    end else begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (bin_restart) begin
          map_holdoff[bin] <= 4'd0;
        end else if (batch_due && touched[bin]) begin
          map_holdoff[bin] <= batch_holdoff[4*toucher[bin] +: 4];
        end else begin
          map_holdoff[bin] <= aged(map_holdoff[bin]);
        end
      end
    end
  end

  // Slot records
  //
  // Each slot record holds one less than the record at the start of the
  // frame, raised by every write of the frame so far. Writes are folded in one
  // cycle after their lookup, and the ageing waits for the frame's last write,
  // so it happens one cycle after the boundary, on frame_start.
  logic                 record_write;
  logic [3:0]           record_delay;
  logic                 frame_restarted;
  logic                 slot_record_clock;
  logic [BINS-1:0][3:0] slot_record;
  logic [BINS-1:0][3:0] slot_record_merged;
  logic [BINS-1:0][3:0] slot_record_next;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_write <= 1'b0;
      record_delay <= 4'd0;
      frame_restarted <= 1'b0;
    end else begin
      record_write <= lookup_write;
      record_delay <= lookup_delay;
      frame_restarted <= bin_restart;
    end
  end

  always_comb begin
    for (int slot = 0; slot < BINS; slot++) begin
      if (record_write && (queue_slot == 5'(slot))) begin
        slot_record_merged[slot] = larger(slot_record[slot], record_delay);
      end else begin
        slot_record_merged[slot] = slot_record[slot];
      end
      if (frame_restarted) begin
        slot_record_next[slot] = 4'd0;
      end else if (frame_start) begin
        slot_record_next[slot] = aged(slot_record_merged[slot]);
      end else begin
        slot_record_next[slot] = slot_record_merged[slot];
      end
    end
  end

  clock_gate u_slot_record_gate (
    .clk         (clk),
    .enable      (record_write | frame_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (slot_record_clock)
  );

  always_ff @(posedge slot_record_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_record <= '0;
    end else begin
      slot_record <= slot_record_next;
    end
  end

  // Map scan, bins j and j + 16 in step j
  (* keep *) logic [4:0]      bin_index_scan;
  logic [HALF-1:0] bin_index_scan_shift;
  logic [HALF-1:0] bin_index_scan_delay;
  logic [HALF-1:0] bin_index_scan_record;
  logic       scan_active;
  logic [4:0] scan_step;

  assign scan_active = ~bin_index_scan[4];
  assign scan_step = {1'b0, bin_index_scan[3:0]};

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_index_scan <= 5'd16;
    end else if (frame_start) begin
      bin_index_scan <= 5'd0;
    end else if (scan_active) begin
      bin_index_scan <= bin_index_scan + 5'd1;
    end
  end

  // Three copies of the one-hot position, one for each kind of select
  scan_position #(.STEPS(HALF)) u_shift_position (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_start (frame_start),
    .position    (bin_index_scan_shift)
  );

  scan_position #(.STEPS(HALF)) u_delay_position (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_start (frame_start),
    .position    (bin_index_scan_delay)
  );

  scan_position #(.STEPS(HALF)) u_record_position (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_start (frame_start),
    .position    (bin_index_scan_record)
  );

  logic [1:0][4:0] scanned_shift;
  logic [1:0][3:0] scanned_delay;
  logic [1:0]      scanned_ready;
  logic [1:0][3:0] scanned_slot_record;
  logic [1:0]      scanned_write;
  logic [1:0][3:0] scanned_bin_record;
  logic [1:0][4:0] scanned_slot;

  // Bin records
  //
  // The bin records form two rings of 16, one per half, that turn once per
  // scan. The head of each ring is the bin being scanned, and its new record
  // enters at the tail. A restart clears the records, so a scan cut short by
  // one never leaves a ring out of turn.
  logic                 bin_record_clock;
  logic [BINS-1:0][3:0] bin_record;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      scanned_shift[half] = 5'd0;
      scanned_delay[half] = 4'd0;
      scanned_ready[half] = 1'b0;
      scanned_slot_record[half] = 4'd0;
      for (int step = 0; step < HALF; step++) begin
        scanned_shift[half] = scanned_shift[half] | ({5{bin_index_scan_shift[step]}} & map_shift[HALF*half + step]);
        scanned_delay[half] = scanned_delay[half] | ({4{bin_index_scan_delay[step]}} & map_delay[HALF*half + step]);
        scanned_ready[half] = scanned_ready[half] | (bin_index_scan_delay[step] & bin_ready[HALF*half + step]);
        scanned_slot_record[half] = scanned_slot_record[half] | ({4{bin_index_scan_record[step]}} & slot_record[HALF*half + step]);
      end
      scanned_write[half] = frame_writing & scanned_ready[half];
      scanned_bin_record[half] = larger(aged(bin_record[HALF*half]), scanned_write[half] ? scanned_delay[half] : 4'd0);
      scanned_slot[half] = 5'(HALF*half) + scan_step + scanned_shift[half];
    end
  end

  clock_gate u_bin_record_gate (
    .clk         (clk),
    .enable      (scan_active | frame_restarted | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bin_record_clock)
  );

  always_ff @(posedge bin_record_clock or negedge reset_n) begin
    if (!reset_n) begin
      bin_record <= '0;
    end else if (frame_restarted) begin
      bin_record <= '0;
    end else begin
      for (int step = 0; step < HALF - 1; step++) begin
        bin_record[step] <= bin_record[step+1];
        bin_record[HALF+step] <= bin_record[HALF+step+1];
      end
      bin_record[HALF-1] <= scanned_bin_record[0];
      bin_record[BINS-1] <= scanned_bin_record[1];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scan_write <= 2'd0;
      scan_slot <= 10'd0;
      scan_delay <= 8'd0;
      scan_bin_record <= 8'd0;
      scan_slot_record <= 8'd0;
    end else begin
      scan_write <= scanned_write;
      scan_slot <= scanned_slot;
      scan_delay <= scanned_delay;
      scan_bin_record <= scanned_bin_record;
      scan_slot_record <= scanned_slot_record;
    end
  end

endmodule
