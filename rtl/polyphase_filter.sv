// Polyphase filter.
//
// From each frame_restart on, we read one branch per cycle from the history
// macros, branch 31 last, so that it takes the newest sample one cycle after
// that sample is written. Each tap's sample is multiplied by its prototype
// coefficient, the taps are summed exactly, and the sum is rounded to 16 bits
// with ties to even and saturation.
module polyphase_filter #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  frame_restart,
  input  logic                  frame_locked,
  output logic                  read_enable,
  output logic [TAPS-1:0][7:0]  read_address,
  input  logic [TAPS-1:0][23:0] read_data,
  output logic                  branch_valid,
  output logic                  branch_first,
  output logic                  branch_restart,
  output logic [15:0]           branch_i,
  output logic [15:0]           branch_q
);

  localparam int BRANCHES = channelizer_tables_pkg::BRANCHES;
  localparam int SLICES = 3;
  localparam int PRODUCT_BITS = 26;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);

  // Oldest sample of branch 0 of frame 0, at 16m - 112 modulo 256
  localparam logic [7:0] WINDOW_START = 8'd144;

  // Branch counts
  // Every tap keeps its own count, which feeds SLICES delayed copies for the
  // coefficient select, so that no copy drives more than 15 loads. The count
  // of tap 0 also times the reads.
  (* keep *) logic [TAPS-1:0][4:0] frame_phase_tap;
  (* keep *) logic [TAPS-1:0][SLICES-1:0][4:0] frame_phase_coefficient;

  generate
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_count
      // Synthesis takes the keep from the block, not from the declaration,
      // when it decides whether two flip-flops may be merged.
      (* keep *)
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          frame_phase_tap[tap] <= 5'd0;
        end else begin
          frame_phase_tap[tap] <= frame_restart ? 5'd0 : frame_phase_tap[tap] + 5'd1;
        end
      end

      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        (* keep *)
        always_ff @(posedge clk or negedge reset_n) begin
          if (!reset_n) begin
            frame_phase_coefficient[tap][slice] <= 5'd0;
          end else begin
            frame_phase_coefficient[tap][slice] <= frame_phase_tap[tap];
          end
        end
      end
    end
  endgenerate

  // Read schedule
  logic frame_end;
  logic read_first;
  logic read_restart;

  assign frame_end = &frame_phase_tap[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
      read_restart <= 1'b0;
    end else begin
      read_enable <= frame_restart | (read_enable & frame_locked);
      read_first <= frame_restart | frame_end;
      read_restart <= frame_restart;
    end
  end

  // Each tap steps by one sample per branch and goes back 15 at the end of a
  // frame, since the next frame starts 16 samples later.
  generate
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_address
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          read_address[tap] <= 8'd0;
        end else if (frame_restart) begin
          read_address[tap] <= WINDOW_START + 8'(BRANCHES * tap);
        end else if (frame_end) begin
          read_address[tap] <= read_address[tap] - 8'd15;
        end else begin
          read_address[tap] <= read_address[tap] + 8'd1;
        end
      end
    end
  endgenerate

  // Flags alongside the data
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_restart;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_restart <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], read_enable};
      stage_first <= {stage_first[3:0], read_enable & read_first};
      stage_restart <= {stage_restart[3:0], read_enable & read_restart};
    end
  end

  assign branch_valid = stage_valid[4];
  assign branch_first = stage_first[4];
  assign branch_restart = stage_restart[4];

  // Coefficient select
  logic [TAPS-1:0][13:0] coefficient;

  function automatic logic [13:0] prototype_at(int tap, logic [4:0] branch);
    return channelizer_tables_pkg::PROTOTYPE[BRANCHES * tap + int'(branch)];
  endfunction

  generate
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_coefficient
      logic [SLICES-1:0][13:0] slice_word;

      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        assign slice_word[slice] = prototype_at(tap, frame_phase_coefficient[tap][slice]);
      end

      // Copy k serves every third coefficient bit from bit k on, so that each
      // copy has some of the busy low bits and all of its bits are used.
      for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_bit
        always_ff @(posedge clk) begin
          coefficient[tap][bit_index] <= slice_word[bit_index % SLICES][bit_index];
        end
      end
    end
  endgenerate

  // Tap products
  logic signed [PRODUCT_BITS-1:0] product_i [TAPS];
  logic signed [PRODUCT_BITS-1:0] product_q [TAPS];

  generate
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
      always_ff @(posedge clk) begin
        product_i[tap] <= $signed(read_data[tap][23:12]) * $signed(coefficient[tap]);
        product_q[tap] <= $signed(read_data[tap][11:0]) * $signed(coefficient[tap]);
      end
    end
  endgenerate

  // Tap sum
  logic signed [SUM_BITS-1:0] total_i;
  logic signed [SUM_BITS-1:0] total_q;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      total_i = total_i + SUM_BITS'(product_i[tap]);
      total_q = total_q + SUM_BITS'(product_q[tap]);
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // Rounding and saturation
  function automatic logic [15:0] round_branch(logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-9:0] rounded;
    logic round_up;

    round_up = sum[8] & ((|sum[7:0]) | sum[9]);
    rounded = (SUM_BITS-8)'($signed(sum[SUM_BITS-1:9])) + (SUM_BITS-8)'(round_up);
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    branch_i <= round_branch(sum_i);
    branch_q <= round_branch(sum_q);
  end

endmodule
