// Sample input and tap history against the mutant, with the filter's reads
module history_harness (
  input logic        rst_sample_n,
  input logic        next_valid,
  input logic        next_frame,
  input logic [11:0] next_i,
  input logic [11:0] next_q
);

  localparam int TAPS = 4;

  logic clk;
  logic first;
  logic reset_n;

  clock_source u_clock (
    .clk   (clk),
    .first (first)
  );

  gold_reset_sync u_reset (
    .clk         (clk),
    .reset_n_in  (rst_sample_n),
    .test_mode   (1'b0),
    .reset_n_out (reset_n)
  );

  // Sample port, driven from flip-flops on the rising edge
  logic        in_valid;
  logic        in_frame;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge clk) begin
    in_valid <= next_valid;
    in_frame <= next_frame;
    in_i <= next_i;
    in_q <= next_q;
  end

  // Original and mutant sample input
  logic        gold_write;
  logic [7:0]  gold_address;
  logic [23:0] gold_data;
  logic        gold_restart;
  logic        gold_locked;
  logic        gold_slip;
  logic        mutant_write;
  logic [7:0]  mutant_address;
  logic [23:0] mutant_data;
  logic        mutant_restart;
  logic        mutant_locked;
  logic        mutant_slip;

  gold_sample_input gold_input (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_frame        (in_frame),
    .in_i            (in_i),
    .in_q            (in_q),
    .history_write   (gold_write),
    .history_address (gold_address),
    .history_data    (gold_data),
    .frame_restart   (gold_restart),
    .frame_locked    (gold_locked),
    .evt_frame_slip  (gold_slip)
  );

  mutant_sample_input mutant_input (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_frame        (in_frame),
    .in_i            (in_i),
    .in_q            (in_q),
    .history_write   (mutant_write),
    .history_address (mutant_address),
    .history_data    (mutant_data),
    .frame_restart   (mutant_restart),
    .frame_locked    (mutant_locked),
    .evt_frame_slip  (mutant_slip)
  );

  // One read schedule for both histories. Its inputs are proved equal below,
  // so the mutant's own filter would issue exactly these reads.
  logic                  read_enable;
  logic [TAPS-1:0][7:0]  read_address;
  logic [TAPS-1:0][23:0] gold_read_data;

  gold_polyphase_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk            (clk),
    .reset_n        (reset_n),
    .frame_restart  (gold_restart),
    .frame_locked   (gold_locked),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (gold_read_data),
    .branch_valid   (),
    .branch_first   (),
    .branch_restart (),
    .branch_i       (),
    .branch_q       ()
  );

  gold_tap_history #(
    .TAPS (TAPS)
  ) gold_history (
    .clk             (clk),
    .scan_en         (1'b0),
    .history_write   (gold_write),
    .history_address (gold_address),
    .history_data    (gold_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (gold_read_data)
  );

  mutant_tap_history #(
    .TAPS (TAPS)
  ) mutant_history (
    .clk             (clk),
    .scan_en         (1'b0),
    .history_write   (mutant_write),
    .history_address (mutant_address),
    .history_data    (mutant_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       ()
  );

  // Common start: reset applied, the same registers and the same memory
  always_comb begin
    if (first) begin
      assume (!rst_sample_n);
      assume (gold_input.sample_i == mutant_input.sample_i);
      assume (gold_input.sample_q == mutant_input.sample_q);
      assume (gold_input.u_input_gate.u_cell.state == mutant_input.u_input_gate.u_cell.state);
      assume (gold_input.u_history_gate.u_cell.state == mutant_input.u_history_gate.u_cell.state);
    end
  end

  logic [7:0] watch;

  assign watch = gold_history.g_tap[0].u_sram.u_macro.watch;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_start
    always_comb begin
      if (first) begin
        assume (gold_history.g_tap[tap].u_sram.u_macro.watch == watch);
        assume (mutant_history.g_tap[tap].u_sram.u_macro.watch == watch);
        assume (gold_history.g_tap[tap].u_sram.u_macro.word == mutant_history.g_tap[tap].u_sram.u_macro.word);
      end
    end
  end

  // Ports of the sample input other than history_write
  always_comb begin
    assert (gold_address == mutant_address);
    assert (gold_data == mutant_data);
    assert (gold_restart == mutant_restart);
    assert (gold_locked == mutant_locked);
    assert (gold_slip == mutant_slip);
  end

  // Reads
  // A read takes the word as it was before the edge, so we compare in the low
  // phase. Both histories get their read pins from the one filter.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_read
    always_comb begin
      if (!clk && gold_history.g_tap[tap].u_sram.u_macro.B_MEN
          && gold_history.g_tap[tap].u_sram.u_macro.B_REN
          && gold_history.g_tap[tap].u_sram.u_macro.B_ADDR == watch) begin
        assert (gold_history.g_tap[tap].u_sram.u_macro.word == mutant_history.g_tap[tap].u_sram.u_macro.word);
      end
    end
  end

  // Collision of the extra write with a read
  // The macro has no conflict handling between its ports, so we look for an
  // edge at which only the mutant writes the address that the filter reads.
  always_comb begin
    if (!clk) begin
      cover (mutant_history.g_tap[3].u_sram.u_macro.A_MEN
             && !gold_history.g_tap[3].u_sram.u_macro.A_MEN
             && mutant_history.g_tap[3].u_sram.u_macro.B_MEN
             && mutant_history.g_tap[3].u_sram.u_macro.A_ADDR == mutant_history.g_tap[3].u_sram.u_macro.B_ADDR
             && gold_locked);
    end
  end

`ifndef PORTS_ONLY
  // Invariants
  // From a reset until the first real write, the mutant writes zero to
  // address 0, so only that word may differ, and the filter does not read it
  // before the first sample lands there. After that every extra write repeats
  // the word that is already stored at the current address.
  logic pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b1;
    end else if (gold_write) begin
      pending <= 1'b0;
    end
  end

  always_comb begin
    assert (gold_input.frame_phase == mutant_input.frame_phase);
    assert (gold_input.sample_taken == mutant_input.sample_taken);
    assert (gold_input.sample_i == mutant_input.sample_i);
    assert (gold_input.sample_q == mutant_input.sample_q);
    assert (gold_input.u_input_gate.u_cell.state == mutant_input.u_input_gate.u_cell.state);
    assert (gold_input.u_history_gate.u_cell.state == mutant_input.u_history_gate.u_cell.state);
    assert (!gold_input.sample_taken || gold_locked);
    assert (!gold_restart || gold_input.sample_taken);
    if (pending && !gold_write) begin
      assert (gold_address == 8'd0);
      assert (gold_data == 24'd0);
      assert (!gold_locked || (gold_restart && gold_input.sample_taken));
    end
    if (pending && read_enable) begin
      assert (gold_write);
    end
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_invariant
    always_comb begin
      assert (gold_history.g_tap[tap].u_sram.u_macro.watch == watch);
      assert (mutant_history.g_tap[tap].u_sram.u_macro.watch == watch);
      if (pending && read_enable) begin
        assert (read_address[tap] == 8'(144 + 32 * tap));
      end
      if (gold_history.g_tap[tap].u_sram.u_macro.word != mutant_history.g_tap[tap].u_sram.u_macro.word) begin
        assert (pending && watch == 8'd0);
      end
      if (!pending && !gold_write && gold_address == watch) begin
        assert (mutant_history.g_tap[tap].u_sram.u_macro.word == {8'd0, gold_data});
      end
    end
  end

`endif

endmodule
