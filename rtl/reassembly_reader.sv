// Reassembly reader: drains one output frame from the fragment queue per
// drain_start, slot 0 to 31, one slot per cycle, and clears each entry in the
// cycle after its read. The read of slot 0 goes out in the drain_start cycle
// itself, and each slot reaches out_* three cycles after its read.
// Tagged entries are negated, and slots read while drain_valid is low are
// sent as zero with out_valid low.
module reassembly_reader (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        drain_start,
  input  logic [3:0]  drain_frame,
  input  logic        drain_valid,
  output logic        read_enable,
  output logic [4:0]  read_slot,
  output logic [3:0]  read_frame,
  output logic        clear_enable,
  output logic [4:0]  clear_slot,
  output logic [3:0]  clear_frame,
  input  logic [31:0] even_read_data,
  input  logic [31:0] odd_read_data,
  input  logic        read_tag,
  output logic        out_valid,
  output logic        out_frame,
  output logic [4:0]  out_slot,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic        draining;
  (* keep *) logic [4:0] frame_phase_read;
  logic [3:0]  frame_held;

  logic        capture_valid;
  logic [4:0]  capture_slot;
  logic        output_valid;
  logic [4:0]  output_slot;

  logic [31:0]        entry;
  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;

  // Read sequence
  // drain_start comes from a switch register and selects slot 0 directly,
  // because the read of slot 0 is due in that same cycle.
  assign read_enable = drain_start | draining;
  assign read_slot = drain_start ? 5'd0 : frame_phase_read;
  assign read_frame = drain_start ? drain_frame : frame_held;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      frame_phase_read <= 5'd0;
    end else if (drain_start) begin
      draining <= 1'b1;
      frame_phase_read <= 5'd1;
    end else if (draining) begin
      draining <= (frame_phase_read != 5'd31);
      frame_phase_read <= frame_phase_read + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      frame_held <= drain_frame;
    end
  end

  // Clear of the entry read in the cycle before
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_enable <= 1'b0;
    end else begin
      clear_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot <= read_slot;
    clear_frame <= read_frame;
  end

  // Slot pipeline: macro access, then capture at the macro pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      capture_valid <= read_enable & drain_valid;
      output_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= read_slot;
    output_slot <= capture_slot;
  end

  // Negation of tagged entries, with -(-32768) held at 32767
  assign entry = output_slot[0] ? odd_read_data : even_read_data;
  assign entry_i = entry[31:16];
  assign entry_q = entry[15:0];

  always_comb begin
    if (!read_tag) begin
      value_i = entry_i;
    end else if (entry_i == -16'sd32768) begin
      value_i = 16'sd32767;
    end else begin
      value_i = -entry_i;
    end
  end

  always_comb begin
    if (!read_tag) begin
      value_q = entry_q;
    end else if (entry_q == -16'sd32768) begin
      value_q = 16'sd32767;
    end else begin
      value_q = -entry_q;
    end
  end

  // Output registers, all zero outside a valid frame
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_slot <= 5'd0;
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else if (output_valid) begin
      out_valid <= 1'b1;
      out_frame <= (output_slot == 5'd0);
      out_slot <= output_slot;
      out_i <= value_i;
      out_q <= value_q;
    end else begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_slot <= 5'd0;
      out_i <= 16'd0;
      out_q <= 16'd0;
    end
  end

endmodule
