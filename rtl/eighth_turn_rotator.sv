// Rotation of stage 3 by W32^4, W32^8 or W32^12, rounded to 16 bits.
// The table gives these as (c, -c), (0, -2048) and (-c, -c) with c = 1448, so
// each part of the product is c times a sum or difference of the two parts,
// and W32^8 needs no multiply at all. The result equals the full twiddle
// product of the table entry bit for bit.
module eighth_turn_rotator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [1:0]         eighth_next,
  input  logic signed [15:0] data_real,
  input  logic signed [15:0] data_imag,
  output logic signed [15:0] product_real,
  output logic signed [15:0] product_imag
);

  import channelizer_tables_pkg::TWIDDLE_REAL;

  localparam logic signed [11:0] DIAGONAL = TWIDDLE_REAL[4];

  // operands
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] negated_sum;
  logic signed [17:0] plain_imag;
  logic signed [17:0] negated_real;

  assign sum = 18'(data_real) + 18'(data_imag);
  assign difference = 18'(data_imag) - 18'(data_real);
  assign negated_sum = -sum;
  assign plain_imag = 18'(data_imag);
  assign negated_real = -18'(data_real);

  // Select copies, three for each part, so that none drives more than 15
  // loads. Copy k steers operand bits 6k to 6k + 5.
  localparam int COPIES = 3;
  localparam int COPY_BITS = 6;

  logic [1:0] frame_phase_eighth_real [0:COPIES-1];
  logic [1:0] frame_phase_eighth_imag [0:COPIES-1];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        frame_phase_eighth_real[copy] <= 2'd0;
        frame_phase_eighth_imag[copy] <= 2'd0;
      end else begin
        frame_phase_eighth_real[copy] <= eighth_next;
        frame_phase_eighth_imag[copy] <= eighth_next;
      end
    end
  end

  // W32^8 takes the operands as they are, with no rounding
  logic signed [17:0] operand_real;
  logic signed [17:0] operand_imag;
  logic               exact;

  always_ff @(posedge clk) begin
    exact <= frame_phase_eighth_real[COPIES-1] == 2'd2;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      case (frame_phase_eighth_real[bit_index / COPY_BITS])
        2'd2: operand_real[bit_index] <= plain_imag[bit_index];
        2'd3: operand_real[bit_index] <= difference[bit_index];
        default: operand_real[bit_index] <= sum[bit_index];
      endcase
      case (frame_phase_eighth_imag[bit_index / COPY_BITS])
        2'd2: operand_imag[bit_index] <= negated_real[bit_index];
        2'd3: operand_imag[bit_index] <= negated_sum[bit_index];
        default: operand_imag[bit_index] <= difference[bit_index];
      endcase
    end
  end

  // Products plus one half. The upper bits are the result rounded half up,
  // and a tie (low bits all zero) clears bit 0 to round to even.
  logic [28:0] full_real;
  logic [28:0] full_imag;

  assign full_real = 29'(operand_real) * 29'(DIAGONAL) + 29'd1024;
  assign full_imag = 29'(operand_imag) * 29'(DIAGONAL) + 29'd1024;

  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imag;

  always_ff @(posedge clk) begin
    if (exact) begin
      rounded_real <= operand_real;
      rounded_imag <= operand_imag;
    end else begin
      rounded_real <= {full_real[28:12], full_real[11] & (full_real[10:0] != 11'd0)};
      rounded_imag <= {full_imag[28:12], full_imag[11] & (full_imag[10:0] != 11'd0)};
    end
  end

  // saturate
  always_comb begin
    if (rounded_real > 18'sd32767) begin
      product_real = 16'sd32767;
    end else if (rounded_real < -18'sd32768) begin
      product_real = -16'sd32768;
    end else begin
      product_real = rounded_real[15:0];
    end
  end

  always_comb begin
    if (rounded_imag > 18'sd32767) begin
      product_imag = 16'sd32767;
    end else if (rounded_imag < -18'sd32768) begin
      product_imag = -16'sd32768;
    end else begin
      product_imag = rounded_imag[15:0];
    end
  end

endmodule
