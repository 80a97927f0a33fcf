// One halving radix-2 stage of the transform, single-path delay feedback.
// Elements L = 32 >> STAGE apart meet in the butterfly. While the first L
// elements of a group pass, the delay line fills with them and the stage emits
// the lower outputs of the group before. During the second L it emits the upper
// outputs and refills the delay line with the halved differences, which come
// out rotated one group later.
module fft_sdf_stage #(
  parameter int STAGE = 1
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start_now,
  input  logic               start_next,
  input  logic               lower_start_next,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  import channelizer_tables_pkg::TWIDDLE_REAL;
  import channelizer_tables_pkg::TWIDDLE_IMAG;

  localparam int SPAN_BITS = 5 - STAGE;
  localparam int SPAN = 1 << SPAN_BITS;
  localparam int LOWER_BITS = (SPAN_BITS > 0) ? SPAN_BITS : 1;
  localparam int PHASE_BITS = SPAN_BITS + 1;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 16 / GROUPS;

  // Position of the element at the input. Element 0 of a frame comes with
  // start_now in stage 1 and is announced a cycle ahead by start_next in the
  // later stages. Only the half select is read, so the count stops at that
  // bit, and the bits above it would only count themselves.
  logic [PHASE_BITS-1:0] frame_phase;
  logic [PHASE_BITS-1:0] position_next;

  always_comb begin
    if (start_next) begin
      position_next = '0;
    end else if (start_now) begin
      position_next = PHASE_BITS'(1);
    end else begin
      position_next = frame_phase + 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= position_next;
    end
  end

  // Selects, one copy for each group of bits, kept apart so that no copy
  // drives more than 15 loads. In stage 1 start_now forces the first half,
  // because element 0 enters before the count knows of it.
  logic              upper_next;
  logic [GROUPS-1:0] frame_phase_store;
  logic [GROUPS-1:0] frame_phase_upper;
  logic [GROUPS-1:0] frame_phase_turn;
  logic [GROUPS-1:0] store_difference;
  logic [GROUPS-1:0] take_upper;

  assign upper_next = position_next[SPAN_BITS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        frame_phase_store[group] <= 1'b0;
        frame_phase_upper[group] <= 1'b0;
      end else begin
        frame_phase_store[group] <= upper_next;
        frame_phase_upper[group] <= upper_next;
      end
    end

    assign store_difference[group] = frame_phase_store[group] & ~start_now;
    assign take_upper[group] = frame_phase_upper[group] & ~start_now;
  end

  // Rotated lower outputs, j other than 0 or j = 1 in stage 4. They take j
  // from their own count, which restarts L cycles after the input count. A
  // realignment that cuts the next frame short then still leaves the lower
  // outputs of the frame before with their own twiddles.
  logic [LOWER_BITS-1:0] frame_phase_lower;

  if (STAGE <= 4) begin : g_turn
    logic [LOWER_BITS-1:0] lower_next;
    logic                  turn_next;

    assign lower_next = lower_start_next ? '0 : frame_phase_lower + 1'b1;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        frame_phase_lower <= '0;
      end else begin
        frame_phase_lower <= lower_next;
      end
    end

    assign turn_next = lower_next != '0;

    for (genvar group = 0; group < GROUPS; group++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          frame_phase_turn[group] <= 1'b0;
        end else begin
          frame_phase_turn[group] <= turn_next;
        end
      end
    end
  end else begin : g_straight
    assign frame_phase_turn = '0;
  end

  // butterfly
  logic signed [15:0] early_real;
  logic signed [15:0] early_imag;

  // Halving rounds to nearest even by adding bit 1 of the exact result
  // before the shift, which keeps it to one carry chain.
  logic sum_round_real;
  logic sum_round_imag;
  logic difference_round_real;
  logic difference_round_imag;

  assign sum_round_real = early_real[1] ^ in_real[1] ^ (early_real[0] & in_real[0]);
  assign sum_round_imag = early_imag[1] ^ in_imag[1] ^ (early_imag[0] & in_imag[0]);
  assign difference_round_real = early_real[1] ^ in_real[1] ^ (~early_real[0] & in_real[0]);
  assign difference_round_imag = early_imag[1] ^ in_imag[1] ^ (~early_imag[0] & in_imag[0]);

  logic [17:0] sum_total_real;
  logic [17:0] sum_total_imag;
  logic [17:0] difference_total_real;
  logic [17:0] difference_total_imag;

  assign sum_total_real = 18'(early_real) + 18'(in_real) + 18'(sum_round_real);
  assign sum_total_imag = 18'(early_imag) + 18'(in_imag) + 18'(sum_round_imag);
  assign difference_total_real = 18'(early_real) - 18'(in_real) + 18'(difference_round_real);
  assign difference_total_imag = 18'(early_imag) - 18'(in_imag) + 18'(difference_round_imag);

  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic signed [15:0] difference_real;
  logic signed [15:0] difference_imag;

  assign sum_real = halve(sum_total_real);
  assign sum_imag = halve(sum_total_imag);
  assign difference_real = halve(difference_total_real);
  assign difference_imag = halve(difference_total_imag);

  // delay line
  logic signed [15:0] store_real;
  logic signed [15:0] store_imag;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (store_difference[bit_index / GROUP_BITS]) begin
        store_real[bit_index] = difference_real[bit_index];
        store_imag[bit_index] = difference_imag[bit_index];
      end else begin
        store_real[bit_index] = in_real[bit_index];
        store_imag[bit_index] = in_imag[bit_index];
      end
    end
  end

  // In stages 1 and 2 all but the last three places form a ring of words,
  // each behind its own clock gate. We write the new element over the oldest
  // word, which moves on into the last three places in the same cycle. Those
  // stay a shift register, so the tap and the butterfly read flip-flops as
  // before and only the ring's read mux is added, in front of a register.
  logic signed [15:0] delay_real [0:SPAN-1];
  logic signed [15:0] delay_imag [0:SPAN-1];

  if (SPAN >= 8) begin : g_ring
    localparam int RING = SPAN - 3;

    logic [SPAN_BITS-1:0]  write_address;
    logic [RING-1:0]       write_select;
    logic [RING-1:0][15:0] ring_real;
    logic [RING-1:0][15:0] ring_imag;
    logic signed [15:0]    oldest_real;
    logic signed [15:0]    oldest_imag;

    // The address runs on in every cycle, as the shift register would
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_address <= '0;
      end else if (write_address == SPAN_BITS'(RING - 1)) begin
        write_address <= '0;
      end else begin
        write_address <= write_address + 1'b1;
      end
    end

    assign write_select = RING'(1) << write_address;

    for (genvar word = 0; word < RING; word++) begin : g_word
      logic word_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[word]),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        ring_real[word] <= store_real;
        ring_imag[word] <= store_imag;
      end
    end

    always_comb begin
      oldest_real = '0;
      oldest_imag = '0;
      for (int word = 0; word < RING; word++) begin
        oldest_real = oldest_real | ({16{write_select[word]}} & ring_real[word]);
        oldest_imag = oldest_imag | ({16{write_select[word]}} & ring_imag[word]);
      end
    end

    always_ff @(posedge clk) begin
      delay_real[RING] <= oldest_real;
      delay_imag[RING] <= oldest_imag;
      for (int index = RING + 1; index < SPAN; index++) begin
        delay_real[index] <= delay_real[index-1];
        delay_imag[index] <= delay_imag[index-1];
      end
    end
  end else begin : g_shift
    always_ff @(posedge clk) begin
      delay_real[0] <= store_real;
      delay_imag[0] <= store_imag;
      for (int index = 1; index < SPAN; index++) begin
        delay_real[index] <= delay_real[index-1];
        delay_imag[index] <= delay_imag[index-1];
      end
    end
  end

  assign early_real = delay_real[SPAN-1];
  assign early_imag = delay_imag[SPAN-1];

  // Rotation of the lower outputs. The rotation starts two cycles before its
  // result is due, so it reads the delay line two places early.
  logic signed [15:0] turned_real;
  logic signed [15:0] turned_imag;

  if (STAGE <= 2) begin : g_twiddle
    // Table index, a cycle ahead of the multiplier's own twiddle register.
    // Each copy reads the upper or lower six bits of one part.
    logic [SPAN_BITS-1:0] frame_phase_twiddle [0:3];
    logic [SPAN_BITS-1:0] index_next;

    assign index_next = frame_phase_lower + SPAN_BITS'(4);

    for (genvar copy = 0; copy < 4; copy++) begin : g_index
      (* keep *)
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          frame_phase_twiddle[copy] <= '0;
        end else begin
          frame_phase_twiddle[copy] <= index_next;
        end
      end
    end

    logic signed [11:0] entry [0:3];

    assign entry[0] = TWIDDLE_REAL[4'(frame_phase_twiddle[0]) << (STAGE - 1)];
    assign entry[1] = TWIDDLE_REAL[4'(frame_phase_twiddle[1]) << (STAGE - 1)];
    assign entry[2] = TWIDDLE_IMAG[4'(frame_phase_twiddle[2]) << (STAGE - 1)];
    assign entry[3] = TWIDDLE_IMAG[4'(frame_phase_twiddle[3]) << (STAGE - 1)];

    twiddle_multiplier u_multiplier (
      .clk               (clk),
      .reset_n           (reset_n),
      .data_real         (delay_real[SPAN-3]),
      .data_imag         (delay_imag[SPAN-3]),
      .twiddle_real_next ({entry[1][11:6], entry[0][5:0]}),
      .twiddle_imag_next ({entry[3][11:6], entry[2][5:0]}),
      .product_real      (turned_real),
      .product_imag      (turned_imag)
    );
  end else if (STAGE == 3) begin : g_eighth
    eighth_turn_rotator u_rotator (
      .clk          (clk),
      .reset_n      (reset_n),
      .eighth_next  (frame_phase_lower + 2'd3),
      .data_real    (delay_real[SPAN-3]),
      .data_imag    (delay_imag[SPAN-3]),
      .product_real (turned_real),
      .product_imag (turned_imag)
    );
  end else if (STAGE == 4) begin : g_minus_j
    assign turned_real = early_imag;
    assign turned_imag = (early_real == -16'sd32768) ? 16'sd32767 : -early_real;
  end else begin : g_no_rotation
    assign turned_real = early_real;
    assign turned_imag = early_imag;
  end

  // output
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (take_upper[bit_index / GROUP_BITS]) begin
        out_real[bit_index] <= sum_real[bit_index];
        out_imag[bit_index] <= sum_imag[bit_index];
      end else if (frame_phase_turn[bit_index / GROUP_BITS]) begin
        out_real[bit_index] <= turned_real[bit_index];
        out_imag[bit_index] <= turned_imag[bit_index];
      end else begin
        out_real[bit_index] <= early_real[bit_index];
        out_imag[bit_index] <= early_imag[bit_index];
      end
    end
  end

  // Only 32767 - (-32768) overflows, as 32767.5 rounds up to 32768.
  function automatic logic signed [15:0] halve(input logic [17:0] total);
    if (!total[17] && total[16]) begin
      return 16'sd32767;
    end
    return total[16:1];
  endfunction

endmodule
