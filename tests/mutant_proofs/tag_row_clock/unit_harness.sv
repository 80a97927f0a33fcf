// Fragment queue against its mutant, with row 19's gate clocked inverted
module unit_harness (
  input logic        next_write,
  input logic [4:0]  next_slot,
  input logic [3:0]  next_frame,
  input logic [31:0] next_data,
  input logic        next_tag,
  input logic        next_read_enable,
  input logic [4:0]  next_read_slot,
  input logic [3:0]  next_read_frame,
  input logic        next_clear_enable,
  input logic [4:0]  next_clear_slot,
  input logic [3:0]  next_clear_frame
);

  logic clk;
  logic first;

  clock_source u_clock (
    .clk   (clk),
    .first (first)
  );

  // Port drivers
  // In the channelizer every input of the queue comes from a flip-flop on the
  // rising edge of clk_sample, so the inputs change only at that edge.
  logic        queue_write;
  logic [4:0]  queue_slot;
  logic [3:0]  queue_frame;
  logic [31:0] queue_data;
  logic        queue_tag;
  logic        read_enable;
  logic [4:0]  read_slot;
  logic [3:0]  read_frame;
  logic        clear_enable;
  logic [4:0]  clear_slot;
  logic [3:0]  clear_frame;

  always_ff @(posedge clk) begin
    queue_write <= next_write;
    queue_slot <= next_slot;
    queue_frame <= next_frame;
    queue_data <= next_data;
    queue_tag <= next_tag;
    read_enable <= next_read_enable;
    read_slot <= next_read_slot;
    read_frame <= next_read_frame;
    clear_enable <= next_clear_enable;
    clear_slot <= next_clear_slot;
    clear_frame <= next_clear_frame;
  end

  // Original and mutant
  logic [31:0] gold_even_data;
  logic [31:0] gold_odd_data;
  logic        gold_tag;
  logic [31:0] mutant_even_data;
  logic [31:0] mutant_odd_data;
  logic        mutant_tag;

  gold_fragment_queue gold (
    .clk            (clk),
    .scan_en        (1'b0),
    .queue_write    (queue_write),
    .queue_slot     (queue_slot),
    .queue_frame    (queue_frame),
    .queue_data     (queue_data),
    .queue_tag      (queue_tag),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_frame     (read_frame),
    .clear_enable   (clear_enable),
    .clear_slot     (clear_slot),
    .clear_frame    (clear_frame),
    .even_read_data (gold_even_data),
    .odd_read_data  (gold_odd_data),
    .read_tag       (gold_tag)
  );

  mutant_fragment_queue mutant (
    .clk            (clk),
    .scan_en        (1'b0),
    .queue_write    (queue_write),
    .queue_slot     (queue_slot),
    .queue_frame    (queue_frame),
    .queue_data     (queue_data),
    .queue_tag      (queue_tag),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_frame     (read_frame),
    .clear_enable   (clear_enable),
    .clear_slot     (clear_slot),
    .clear_frame    (clear_frame),
    .even_read_data (mutant_even_data),
    .odd_read_data  (mutant_odd_data),
    .read_tag       (mutant_tag)
  );

  // Environment
  // The schedule proof shows that the channelizer never writes and indexes
  // the same entry of row 19 in one cycle.
  always_comb begin
    assume (!(queue_write && queue_slot == 5'd19 && read_slot == 5'd19 && read_frame == queue_frame));
  end

  // Common start
  for (genvar slot = 0; slot < 32; slot++) begin : g_start
    always_comb begin
      if (first) begin
        assume (gold.g_tag_row[slot].row == mutant.g_tag_row[slot].row);
        assume (gold.g_tag_row[slot].u_gate.u_cell.state == mutant.g_tag_row[slot].u_gate.u_cell.state);
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (gold.tag_stage == mutant.tag_stage);
      assume (gold_tag == mutant_tag);
      assume (gold_even_data == mutant_even_data);
      assume (gold_odd_data == mutant_odd_data);

      // The capture registers load only after a read of their macro
      assume (gold.read_done == mutant.read_done);
      assume (gold.u_even_capture_gate.u_cell.state == mutant.u_even_capture_gate.u_cell.state);
      assume (gold.u_odd_capture_gate.u_cell.state == mutant.u_odd_capture_gate.u_cell.state);
    end
  end

  // Ports and macro pins
  always_comb begin
    assert (gold_even_data == mutant_even_data);
    assert (gold_odd_data == mutant_odd_data);
    assert (gold_tag == mutant_tag);
    assert (gold.u_even_sram.a_select == mutant.u_even_sram.a_select);
    assert (gold.u_even_sram.a_address == mutant.u_even_sram.a_address);
    assert (gold.u_even_sram.a_write_data == mutant.u_even_sram.a_write_data);
    assert (gold.u_even_sram.b_select == mutant.u_even_sram.b_select);
    assert (gold.u_even_sram.b_write == mutant.u_even_sram.b_write);
    assert (gold.u_even_sram.b_address == mutant.u_even_sram.b_address);
    assert (gold.u_odd_sram.a_select == mutant.u_odd_sram.a_select);
    assert (gold.u_odd_sram.a_address == mutant.u_odd_sram.a_address);
    assert (gold.u_odd_sram.a_write_data == mutant.u_odd_sram.a_write_data);
    assert (gold.u_odd_sram.b_select == mutant.u_odd_sram.b_select);
    assert (gold.u_odd_sram.b_write == mutant.u_odd_sram.b_write);
    assert (gold.u_odd_sram.b_address == mutant.u_odd_sram.b_address);
  end

`ifndef PORTS_ONLY
  // Tag rows
  // Every row but 19 matches at all times. Row 19 of the mutant takes its
  // write at the falling edge, so while clk is low it already holds the entry
  // that the original writes at the next rising edge.
  logic row_write;

  assign row_write = queue_write && queue_slot == 5'd19;

  for (genvar slot = 0; slot < 32; slot++) begin : g_row
    if (slot != 19) begin : g_same
      always_comb begin
        assert (gold.g_tag_row[slot].row == mutant.g_tag_row[slot].row);
      end
    end
  end

  for (genvar frame = 0; frame < 16; frame++) begin : g_entry
    always_comb begin
      if (!first && !clk && row_write && queue_frame == 4'(frame)) begin
        assert (mutant.g_tag_row[19].row[frame] == queue_tag);
      end else begin
        assert (mutant.g_tag_row[19].row[frame] == gold.g_tag_row[19].row[frame]);
      end
    end
  end

  always_comb begin
    assert (gold.tag_stage == mutant.tag_stage);
  end

`endif

endmodule
