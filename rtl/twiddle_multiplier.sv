// Complex multiply by a 12-bit twiddle, rounded to 16 bits.
// Each part is a sum of two products, which we form as twelve radix-4 Booth
// rows and reduce to a sum and a carry word in the first cycle. The second
// cycle adds the two words and rounds, and the saturation is left as logic on
// the outputs for the caller's register.
module twiddle_multiplier (
  input  logic               clk,
  input  logic               reset_n,
  input  logic signed [15:0] data_real,
  input  logic signed [15:0] data_imag,
  input  logic signed [11:0] twiddle_real_next,
  input  logic signed [11:0] twiddle_imag_next,
  output logic signed [15:0] product_real,
  output logic signed [15:0] product_imag
);

  localparam int WIDTH = 29;
  localparam int DIGITS = 6;

  // Booth digits of both twiddle parts, registered as they arrive a cycle
  // ahead of the data. Each part of the product gets its own copy, so that a
  // digit drives one row of 17 bits. Synthesis keeps such copies apart only
  // on flops with a reset, which is why these take reset_n.
  logic [DIGITS-1:0] real_one [0:1];
  logic [DIGITS-1:0] real_two [0:1];
  logic [DIGITS-1:0] real_negative [0:1];
  logic [DIGITS-1:0] imag_one [0:1];
  logic [DIGITS-1:0] imag_two [0:1];
  logic [DIGITS-1:0] imag_negative [0:1];

  for (genvar part = 0; part < 2; part++) begin : g_digits
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        real_one[part] <= '0;
        real_two[part] <= '0;
        real_negative[part] <= '0;
        imag_one[part] <= '0;
        imag_two[part] <= '0;
        imag_negative[part] <= '0;
      end else begin
        for (int digit = 0; digit < DIGITS; digit++) begin
          real_one[part][digit] <= booth_one(twiddle_real_next, digit);
          real_two[part][digit] <= booth_two(twiddle_real_next, digit);
          real_negative[part][digit] <= booth_negative(twiddle_real_next, digit);
          imag_one[part][digit] <= booth_one(twiddle_imag_next, digit);
          imag_two[part][digit] <= booth_two(twiddle_imag_next, digit);
          imag_negative[part][digit] <= booth_negative(twiddle_imag_next, digit);
        end
      end
    end
  end

  // Partial products. The real part subtracts data_imag * twiddle_imag, so
  // those rows take the opposite sign. Each negated row is complemented here
  // and its +1 goes into the correction word, which also carries the half
  // (1024) for rounding. The half shares bits 11:10 with the +1s of digit 5,
  // and the three together stay below 4.
  logic [WIDTH-1:0] real_rows [0:2*DIGITS];
  logic [WIDTH-1:0] imag_rows [0:2*DIGITS];

  always_comb begin
    real_rows[2*DIGITS] = '0;
    imag_rows[2*DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      real_rows[2*digit] = booth_row(data_real, real_one[0][digit], real_two[0][digit], real_negative[0][digit], digit);
      real_rows[2*digit+1] = booth_row(data_imag, imag_one[0][digit], imag_two[0][digit], ~imag_negative[0][digit], digit);
      imag_rows[2*digit] = booth_row(data_real, imag_one[1][digit], imag_two[1][digit], imag_negative[1][digit], digit);
      imag_rows[2*digit+1] = booth_row(data_imag, real_one[1][digit], real_two[1][digit], real_negative[1][digit], digit);
      real_rows[2*DIGITS][2*digit +: 2] = {1'b0, real_negative[0][digit]} + {1'b0, ~imag_negative[0][digit]};
      imag_rows[2*DIGITS][2*digit +: 2] = {1'b0, imag_negative[1][digit]} + {1'b0, real_negative[1][digit]};
    end
    real_rows[2*DIGITS][11:10] = real_rows[2*DIGITS][11:10] + 2'd1;
    imag_rows[2*DIGITS][11:10] = imag_rows[2*DIGITS][11:10] + 2'd1;
  end

  // carry-save reduction, 13 rows to 2
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  always_ff @(posedge clk) begin
    {real_carry, real_sum} <= reduce(real_rows);
    {imag_carry, imag_sum} <= reduce(imag_rows);
  end

  // Full products plus one half. The upper bits are the result rounded half
  // up, and a tie (low bits all zero) clears bit 0 to round to even.
  logic [WIDTH-1:0] full_real;
  logic [WIDTH-1:0] full_imag;

  assign full_real = real_sum + real_carry;
  assign full_imag = imag_sum + imag_carry;

  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imag;

  always_ff @(posedge clk) begin
    rounded_real <= {full_real[28:12], full_real[11] & (full_real[10:0] != 11'd0)};
    rounded_imag <= {full_imag[28:12], full_imag[11] & (full_imag[10:0] != 11'd0)};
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

  function automatic logic booth_one(input logic [11:0] twiddle, input int digit);
    logic [12:0] padded;
    padded = {twiddle, 1'b0};
    return padded[2*digit+1] ^ padded[2*digit];
  endfunction

  function automatic logic booth_two(input logic [11:0] twiddle, input int digit);
    logic [12:0] padded;
    padded = {twiddle, 1'b0};
    return (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
         | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
  endfunction

  function automatic logic booth_negative(input logic [11:0] twiddle, input int digit);
    return twiddle[2*digit+1];
  endfunction

  // One row, d * data at weight 4^digit, with -d taken as the complement of
  // d * data. The missing +1 is added through the correction word.
  function automatic logic [WIDTH-1:0] booth_row(input logic signed [15:0] data, input logic one,
                                                 input logic two, input logic negative, input int digit);
    logic signed [17:0] multiple;
    logic signed [WIDTH-1:0] extended;
    if (two) begin
      multiple = 18'(data) <<< 1;
    end else if (one) begin
      multiple = 18'(data);
    end else begin
      multiple = '0;
    end
    if (negative) begin
      multiple = ~multiple;
    end
    extended = WIDTH'(multiple);
    return extended << (2 * digit);
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                  input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Three rows become two at every step: 13, 9, 6, 4, 3, 2.
  function automatic logic [2*WIDTH-1:0] reduce(input logic [WIDTH-1:0] rows [0:2*DIGITS]);
    logic [WIDTH-1:0] level_one [0:8];
    logic [WIDTH-1:0] level_two [0:5];
    logic [WIDTH-1:0] level_three [0:3];
    logic [WIDTH-1:0] level_four [0:2];
    for (int group = 0; group < 4; group++) begin
      {level_one[2*group+1], level_one[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_one[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      {level_two[2*group+1], level_two[2*group]} = compress(level_one[3*group], level_one[3*group+1], level_one[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_three[2*group+1], level_three[2*group]} = compress(level_two[3*group], level_two[3*group+1], level_two[3*group+2]);
    end
    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    return compress(level_four[0], level_four[1], level_four[2]);
  endfunction

endmodule
