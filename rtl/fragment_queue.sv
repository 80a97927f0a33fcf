// Fragment queue: two 256x32 macros (even and odd slots) and the tag array.
// Port A takes the switch's writes. Port B takes the reader's read and, one
// cycle later, the clear of the same entry, so the two macros alternate
// between read and clear. Each entry address is {slot[4:1], frame[3:0]}.
module fragment_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        queue_write,
  input  logic [4:0]  queue_slot,
  input  logic [3:0]  queue_frame,
  input  logic [31:0] queue_data,
  input  logic        queue_tag,
  input  logic        read_enable,
  input  logic [4:0]  read_slot,
  input  logic [3:0]  read_frame,
  input  logic        clear_enable,
  input  logic [4:0]  clear_slot,
  input  logic [3:0]  clear_frame,
  output logic [31:0] even_read_data,
  output logic [31:0] odd_read_data,
  output logic        read_tag
);

  logic        clear_blocked;
  logic        clear_active;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [7:0]  clear_address;
  logic [1:0]  write_hit;
  logic [1:0]  read_hit;
  logic [1:0]  clear_hit;
  logic [31:0] even_macro_data;
  logic [31:0] odd_macro_data;

  logic [511:0] tags;
  logic         tag_stage;

  // A clear that meets a write to the same entry is dropped, so the write stands
  assign clear_blocked = queue_write & (queue_slot == clear_slot) & (queue_frame == clear_frame);
  assign clear_active = clear_enable & ~clear_blocked;

  assign write_address = {queue_slot[4:1], queue_frame};
  assign read_address = {read_slot[4:1], read_frame};
  assign clear_address = {clear_slot[4:1], clear_frame};

  // Macro selects
  assign write_hit[0] = queue_write & ~queue_slot[0];
  assign write_hit[1] = queue_write & queue_slot[0];
  assign read_hit[0] = read_enable & ~read_slot[0];
  assign read_hit[1] = read_enable & read_slot[0];
  assign clear_hit[0] = clear_active & ~clear_slot[0];
  assign clear_hit[1] = clear_active & clear_slot[0];

  sram_2p_256x32 u_even_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (write_hit[0]),
    .a_write      (1'b1),
    .a_address    (write_address),
    .a_write_data (queue_data),
    .a_read_data  (),
    .b_enable     (read_hit[0] | clear_hit[0]),
    .b_write      (~read_hit[0]),
    .b_address    (read_hit[0] ? read_address : clear_address),
    .b_write_data (32'd0),
    .b_read_data  (even_macro_data)
  );

  sram_2p_256x32 u_odd_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (write_hit[1]),
    .a_write      (1'b1),
    .a_address    (write_address),
    .a_write_data (queue_data),
    .a_read_data  (),
    .b_enable     (read_hit[1] | clear_hit[1]),
    .b_write      (~read_hit[1]),
    .b_address    (read_hit[1] ? read_address : clear_address),
    .b_write_data (32'd0),
    .b_read_data  (odd_macro_data)
  );

  // Read data arrives 5.3 ns after the clock, so it goes straight into a flop.
  // The reader takes each macro's data only in the cycle after a read of that
  // macro, which is every second cycle, so each capture register is clocked
  // only then.
  logic [1:0] read_done;
  logic       even_capture_clock;
  logic       odd_capture_clock;

  always_ff @(posedge clk) begin
    read_done <= read_hit;
  end

  clock_gate u_even_capture_gate (
    .clk         (clk),
    .enable      (read_done[0]),
    .test_enable (scan_en),
    .gated_clk   (even_capture_clock)
  );

  clock_gate u_odd_capture_gate (
    .clk         (clk),
    .enable      (read_done[1]),
    .test_enable (scan_en),
    .gated_clk   (odd_capture_clock)
  );

  always_ff @(posedge even_capture_clock) begin
    even_read_data <= even_macro_data;
  end

  always_ff @(posedge odd_capture_clock) begin
    odd_read_data <= odd_macro_data;
  end

  // Tag rows, one clock gate per slot
  // A tag is never cleared: a cleared entry reads as zero, and zero comes out
  // the same whether it is negated or not.
  for (genvar slot = 0; slot < 32; slot++) begin : g_tag_row
    logic        row_write;
    logic        row_clk;
    logic [15:0] row;

    assign row_write = queue_write & (queue_slot == 5'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int frame = 0; frame < 16; frame++) begin
        if (queue_frame == 4'(frame)) begin
          row[frame] <= queue_tag;
        end
      end
    end

    assign tags[slot * 16 +: 16] = row;
  end

  // Tag read, aligned with the captured read data
  always_ff @(posedge clk) begin
    tag_stage <= tags[{read_slot, read_frame}];
    read_tag <= tag_stage;
  end

endmodule
