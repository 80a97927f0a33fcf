// SRAM macro model that keeps only the word at one watched address
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Held forever from an open start, so every address is tried. The read data
  // is left free, because the proof compares the words themselves.
  logic [7:0]  watch;
  logic [31:0] word;

  always_ff @(posedge A_CLK) begin
    watch <= watch;
  end

  // Port A write with the bit mask
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_ADDR == watch) begin
      word <= (word & ~A_BM) | (A_DIN & A_BM);
    end
  end

  // The tap history never writes through port B and uses no BIST input.
  always_comb begin
    assert (!(B_MEN && B_WEN));
    assert (!A_BIST_EN && !B_BIST_EN);
  end

endmodule
