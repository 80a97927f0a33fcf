// Scan shift through all eight chains of a netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MATCHED_BITS = 256;
  localparam real HALF_PERIOD_NS = 20.0;

  logic         clk_sample;
  logic         clk_fabric;
  logic         rst_sample_n;
  logic         rst_fabric_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         out_valid;
  logic         out_frame;
  logic [4:0]   out_slot;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         evt_frame_slip;
  logic [135:0] bus_out;
  logic         evt_config_drop;

  channelizer dut (
    .clk_sample      (clk_sample),
    .rst_sample_n    (rst_sample_n),
    .in_valid        (1'b0),
    .in_frame        (1'b0),
    .in_i            (12'd0),
    .in_q            (12'd0),
    .out_valid       (out_valid),
    .out_frame       (out_frame),
    .out_slot        (out_slot),
    .out_i           (out_i),
    .out_q           (out_q),
    .evt_frame_slip  (evt_frame_slip),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .bus_in          (136'd0),
    .bus_out         (bus_out),
    .beam_id         (3'd0),
    .evt_config_drop (evt_config_drop),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bit shifted_in [CHAINS][MAX_CYCLES];
  bit shifted_out [CHAINS][MAX_CYCLES];
  logic [63:0] state [CHAINS];
  int cycles;
  int delay;
  int inverted;
  int failures;

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // The first delay at which every later output bit is the input bit of
  // that many cycles before, as it is or inverted
  task automatic find_delay(input int chain, output int found, output int polarity);
    found = -1;
    polarity = 0;
    for (int candidate = 1; candidate + MATCHED_BITS <= cycles && found < 0; candidate++) begin
      for (int flip = 0; flip < 2 && found < 0; flip++) begin
        bit matched;
        matched = 1;
        for (int index = candidate; index < cycles && matched; index++) begin
          matched = shifted_out[chain][index] == (shifted_in[chain][index - candidate] ^ flip[0]);
        end
        if (matched) begin
          found = candidate;
          polarity = flip;
        end
      end
    end
  endtask

  // Both clocks at 25 MHz
  // No chain leaves its clock domain, so both clocks can share one waveform.
  // scan_in changes and scan_out is read at the falling edge.
  initial begin
    clk_sample = 1'b0;
    forever #(HALF_PERIOD_NS) clk_sample = ~clk_sample;
  end

  assign clk_fabric = clk_sample;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles <= MATCHED_BITS) begin
      $display("shift failed: +cycles must be %0d to %0d", MATCHED_BITS + 1, MAX_CYCLES);
      $finish;
    end
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9E3779B97F4A7C15 + 64'(chain + 1) * 64'hD1B54A32D192ED03;
    end

    // Shift
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk_sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][index] = scan_out[chain];
        state[chain] = step(state[chain]);
        shifted_in[chain][index] = state[chain][32];
        scan_in[chain] = state[chain][32];
      end
    end

    // Measure
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      find_delay(chain, delay, inverted);
      if (delay < 0) begin
        $display("chain %0d: the pattern never came out", chain);
        failures++;
      end else begin
        $display("chain %0d delay %0d inverted %0d", chain, delay, inverted);
      end
    end
    if (failures == 0) begin
      $display("shift done");
    end else begin
      $display("shift failed: %0d chains lost the pattern", failures);
    end
    $finish;
  end

endmodule
