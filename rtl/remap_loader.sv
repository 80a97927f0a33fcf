// Remap loader, shadow maps and common starts.
//
// A packet from the crossing is expanded into the filling shadow, one fragment
// per cycle for exactly eight cycles. At a frame boundary the filling shadow
// becomes the batch, and while that frame runs we take the switch's map scan
// to find the common start of every packet in the batch. The switch copies the
// batch into its active map at the next boundary.
module remap_loader (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // packets from the crossing
  input  logic         remap_valid,
  input  logic [104:0] remap_payload,
  output logic         remap_pop,

  // frame timing and map scan from the switch
  input  logic         frame_start,
  input  logic         batch_taken,
  input  logic [1:0]   scan_write,
  input  logic [9:0]   scan_slot,
  input  logic [7:0]   scan_delay,
  input  logic [7:0]   scan_bin_record,
  input  logic [7:0]   scan_slot_record,

  // batch to the switch
  output logic         batch_ready,
  output logic [127:0] batch_member,
  output logic [159:0] batch_shift,
  output logic [31:0]  batch_enable,
  output logic [15:0]  batch_delay,
  output logic [15:0]  batch_holdoff
);

  localparam int BINS = 32;
  localparam int HALF = 16;
  localparam int PACKETS = 4;

  // Count 24 is phase 25 of the switch frame. A pop decided there falls in
  // phase 26, and its last fragment is expanded in the cycle of the next
  // frame_start (phase 1), the last cycle that still joins the batch.
  localparam logic [4:0] LAST_POP_DECISION = 5'd24;

  function automatic logic [3:0] larger(input logic [3:0] first, input logic [3:0] second);
    return (first > second) ? first : second;
  endfunction

  function automatic logic [31:0] rotated(input logic [31:0] value, input logic [4:0] amount);
    return (value << amount) | (value >> (6'd32 - {1'b0, amount}));
  endfunction

  // Count of the switch frame: 0 in the cycle of frame_start, which is phase 1
  (* keep *) logic [4:0] frame_phase_loader;
  logic [4:0] current_phase;

  assign current_phase = frame_start ? 5'd0 : frame_phase_loader;

  // The count stops at 31, so pops wait while no frames arrive.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_phase_loader <= 5'd31;
    end else if (current_phase != 5'd31) begin
      frame_phase_loader <= current_phase + 5'd1;
    end else begin
      frame_phase_loader <= 5'd31;
    end
  end

  // Packet sequencing
  logic       accept;
  logic       busy;
  logic [2:0] fragment_count;
  logic       fragment_last;
  logic       expanding;
  logic       flip;
  logic [2:0] fill_count;
  logic [2:0] batch_count;
  logic       idle_next;
  logic       room_next;
  logic       pop_next;

  // remap_pop is decided a cycle ahead, so during a flush it can meet
  // remap_valid low. Such a pop takes nothing, here and in the crossing.
  assign accept = remap_pop & remap_valid;
  assign fragment_last = busy & (fragment_count == 3'd7);
  assign expanding = remap_pop | busy;
  assign idle_next = ~accept & (~busy | fragment_last);

  // A full shadow has room again when it flips in this cycle. The term is
  // written out rather than taken from flip, whose fanout is large, and it
  // equals flip whenever the loader is free for a pop.
  assign room_next = (fill_count < 3'd4) | (frame_start & ((batch_count == 3'd0) | batch_taken) & ~remap_pop);
  assign pop_next = remap_valid & idle_next & room_next & (current_phase <= LAST_POP_DECISION);

  // The batch is cut only between packets. A packet still expanding when a
  // restart moves the boundary early keeps the batch open for one more frame.
  assign flip = frame_start & ((batch_count == 3'd0) | batch_taken) & (fill_count != 3'd0) & ~remap_pop & (~busy | fragment_last);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remap_pop <= 1'b0;
      busy <= 1'b0;
      fragment_count <= 3'd0;
      fill_count <= 3'd0;
    end else begin
      remap_pop <= pop_next;
      if (accept) begin
        busy <= 1'b1;
        fragment_count <= 3'd1;
      end else if (fragment_last) begin
        busy <= 1'b0;
      end else if (busy) begin
        fragment_count <= fragment_count + 3'd1;
      end
      if (flip) begin
        fill_count <= 3'd0;
      end else if (accept) begin
        fill_count <= fill_count + 3'd1;
      end
    end
  end

  // Packet register
  //
  // The fragment in hand sits in its own register, loaded one cycle ahead.
  // Fragment 0 is taken from the crossing in the cycle before the pop, when
  // remap_valid already shows the head of the FIFO that the pop will take.
  logic        packet_clock;
  logic [71:0] packet_fragments;
  logic [11:0] fragment;
  logic [4:0]  fragment_start;
  logic [1:0]  fragment_packet;
  logic [PACKETS-1:0][3:0] fill_delay;

  logic        fragment_used;
  logic        fragment_drop;
  logic [4:0]  fragment_span;
  logic [4:0]  fragment_slot;
  logic [31:0] span_mask;
  logic [31:0] covered;
  logic [31:0] targeted;
  logic [4:0]  fragment_shift;
  logic [4:0]  next_start;

  // Gates open while reset_n is low, so a two-state simulation that starts in
  // reset still clears the flip-flops behind them.
  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (expanding | pop_next | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_fragments <= '0;
      fill_delay <= '0;
    end else if (accept) begin
      packet_fragments <= remap_payload[95:24];
      fill_delay[fragment_packet] <= remap_payload[99:96];
    end else begin
      packet_fragments <= {12'd0, packet_fragments[71:12]};
    end
  end

  always_ff @(posedge packet_clock or negedge reset_n) begin
    if (!reset_n) begin
      fragment <= 12'd0;
      fragment_start <= 5'd0;
      fragment_packet <= 2'd0;
    end else if (accept) begin
      fragment <= remap_payload[23:12];
      fragment_start <= next_start;
    end else if (pop_next) begin
      fragment <= remap_payload[11:0];
      fragment_start <= remap_payload[104:100];
      fragment_packet <= flip ? 2'd0 : fill_count[1:0];
    end else begin
      fragment <= packet_fragments[11:0];
      fragment_start <= next_start;
    end
  end

  // Fragment decode
  assign fragment_used = fragment[11] & expanding;
  assign fragment_drop = fragment[10];
  assign fragment_span = fragment[9:5];
  assign fragment_slot = fragment[4:0];

  assign span_mask = 32'hFFFF_FFFF >> (~fragment_span);
  assign covered = fragment_used ? rotated(span_mask, fragment_start) : 32'd0;
  assign targeted = (fragment_used & ~fragment_drop) ? rotated(span_mask, fragment_slot) : 32'd0;
  assign fragment_shift = fragment_slot - fragment_start;
  assign next_start = fragment_used ? fragment_start + fragment_span + 5'd1 : fragment_start;

  // Filling shadow. Its clock waits for remap_valid in the cycle of a pop,
  // which keeps the crossing's flag off the decode paths.
  logic                 fill_clock;
  logic [BINS-1:0][3:0] fill_member;
  logic [BINS-1:0][4:0] fill_shift;
  logic [BINS-1:0]      fill_enable;
  logic [BINS-1:0][3:0] fill_target;
  logic [BINS-1:0][3:0] expanded_member;
  logic [BINS-1:0][4:0] expanded_shift;
  logic [BINS-1:0]      expanded_enable;
  logic [BINS-1:0][3:0] expanded_target;
  logic [3:0]           packet_bit;

  assign packet_bit = 4'b0001 << fragment_packet;

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      expanded_member[bin] = fill_member[bin] | ({4{covered[bin]}} & packet_bit);
      expanded_shift[bin] = covered[bin] ? fragment_shift : fill_shift[bin];
      expanded_enable[bin] = covered[bin] ? ~fragment_drop : fill_enable[bin];
      expanded_target[bin] = fill_target[bin] | ({4{targeted[bin]}} & packet_bit);
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (accept | busy | flip | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_member <= '0;
      fill_shift <= '0;
      fill_enable <= '0;
      fill_target <= '0;
    end else begin
      fill_member <= flip ? '0 : expanded_member;
      fill_shift <= expanded_shift;
      fill_enable <= expanded_enable;
      fill_target <= flip ? '0 : expanded_target;
    end
  end

  // Batch shadow. Its masks stay after the switch has taken it, and
  // batch_count alone says whether it holds packets.
  logic                 batch_clock;
  logic [BINS-1:0][3:0] batch_target;

  clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (flip | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (batch_clock)
  );

  always_ff @(posedge batch_clock or negedge reset_n) begin
    if (!reset_n) begin
      batch_member <= '0;
      batch_shift <= '0;
      batch_enable <= '0;
      batch_target <= '0;
      batch_delay <= '0;
    end else begin
      batch_member <= expanded_member;
      batch_shift <= expanded_shift;
      batch_enable <= expanded_enable;
      batch_target <= expanded_target;
      batch_delay <= fill_delay;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      batch_count <= 3'd0;
    end else if (flip) begin
      batch_count <= fill_count;
    end else if (batch_taken) begin
      batch_count <= 3'd0;
    end
  end

  // Scan position
  //
  // The switch's scan data arrives two cycles after frame_start. The position
  // runs one cycle ahead of it, because the batch masks of the position are
  // registered before they meet the data.
  (* keep *) logic frame_start_delayed;
  logic       scanning;
  logic [2:0] scan_tail;
  logic       scan_done;
  logic [HALF-1:0] bin_index_scan_member;
  logic [HALF-1:0] bin_index_scan_member_upper;
  logic [HALF-1:0] bin_index_scan_target;

  assign scan_done = scan_tail[2];

  // Equal to the first bit of each scan position, so kept apart from them
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_start_delayed <= 1'b0;
    end else begin
      frame_start_delayed <= frame_start;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      scan_tail <= 3'd0;
    end else begin
      scanning <= ~frame_start & (frame_start_delayed | (scanning & ~scan_tail[0]));
      scan_tail <= {scan_tail[1:0], bin_index_scan_member[HALF-1]} & {3{~frame_start}};
    end
  end

  // Three copies of the position, each with its own share of the selects.
  // Synthesis spreads each position bit over about three times the gates
  // that the selects below suggest, so the upper half of the bins gets a
  // member copy of its own.
  scan_position #(.STEPS(HALF)) u_member_position (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_start (frame_start),
    .position    (bin_index_scan_member)
  );

  scan_position #(.STEPS(HALF)) u_member_upper_position (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_start (frame_start),
    .position    (bin_index_scan_member_upper)
  );

  scan_position #(.STEPS(HALF)) u_target_position (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_start (frame_start),
    .position    (bin_index_scan_target)
  );

  // Common start
  //
  // For each packet we keep the largest of: the new records of its bins, the
  // aged records of its target slots, and the delay of every bin that writes
  // one of its target slots in this frame. When the scan has passed, that is
  // the record at the start of the next frame. The target lookup by slot is
  // registered first, so those delays join one cycle after the rest.
  logic [7:0]              member_selected;
  logic [7:0]              target_selected;
  logic [7:0]              entry_member;
  logic [7:0]              entry_target;
  logic [7:0]              written_hit;
  logic [7:0]              written_delay;
  logic [8*PACKETS-1:0]    bin_term;
  logic [8*PACKETS-1:0]    slot_term;
  logic [8*PACKETS-1:0]    write_term;
  logic [PACKETS-1:0][3:0] bin_pair;
  logic [PACKETS-1:0][3:0] slot_pair;
  logic [PACKETS-1:0][3:0] write_pair;
  logic [PACKETS-1:0][3:0] candidate;
  logic [PACKETS-1:0][3:0] common_record;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      member_selected[4*half +: 4] = 4'd0;
      target_selected[4*half +: 4] = 4'd0;
      for (int step = 0; step < HALF; step++) begin
        member_selected[4*half +: 4] = member_selected[4*half +: 4] | ({4{half == 0 ? bin_index_scan_member[step] : bin_index_scan_member_upper[step]}} & batch_member[4*(HALF*half+step) +: 4]);
        target_selected[4*half +: 4] = target_selected[4*half +: 4] | ({4{bin_index_scan_target[step]}} & batch_target[HALF*half + step]);
      end
    end
  end

  always_comb begin
    for (int packet = 0; packet < PACKETS; packet++) begin
      for (int half = 0; half < 2; half++) begin
        bin_term[8*packet + 4*half +: 4] = entry_member[4*half + packet] ? scan_bin_record[4*half +: 4] : 4'd0;
        slot_term[8*packet + 4*half +: 4] = entry_target[4*half + packet] ? scan_slot_record[4*half +: 4] : 4'd0;
        write_term[8*packet + 4*half +: 4] = written_hit[4*half + packet] ? written_delay[4*half +: 4] : 4'd0;
      end
      bin_pair[packet] = larger(bin_term[8*packet +: 4], bin_term[8*packet + 4 +: 4]);
      slot_pair[packet] = larger(slot_term[8*packet +: 4], slot_term[8*packet + 4 +: 4]);
      write_pair[packet] = larger(write_term[8*packet +: 4], write_term[8*packet + 4 +: 4]);
      candidate[packet] = larger(larger(bin_pair[packet], slot_pair[packet]), larger(write_pair[packet], common_record[packet]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_member <= 8'd0;
      entry_target <= 8'd0;
      written_hit <= 8'd0;
      written_delay <= 8'd0;
      common_record <= '0;
      batch_holdoff <= '0;
      batch_ready <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        written_hit[4*half +: 4] <= {4{~frame_start & scanning & scan_write[half]}} & batch_target[scan_slot[5*half +: 5]];
      end
      written_delay <= scan_delay;
      entry_member <= member_selected & {8{~frame_start}};
      entry_target <= target_selected & {8{~frame_start}};
      for (int packet = 0; packet < PACKETS; packet++) begin
        if (frame_start) begin
          common_record[packet] <= 4'd0;
        end else begin
          common_record[packet] <= candidate[packet];
        end
        if (scan_done) begin
          if (common_record[packet] > batch_delay[4*packet +: 4]) begin
            batch_holdoff[4*packet +: 4] <= common_record[packet] - batch_delay[4*packet +: 4];
          end else begin
            batch_holdoff[4*packet +: 4] <= 4'd0;
          end
        end
      end
      if (frame_start) begin
        batch_ready <= 1'b0;
      end else if (scan_done) begin
        batch_ready <= (batch_count != 3'd0);
      end
    end
  end

endmodule
