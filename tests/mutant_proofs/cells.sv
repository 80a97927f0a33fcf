// Proof models of the kit cells that the RTL instantiates

// Clock gate cell: a latch that is open while CLK is low, then an AND
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = GATE | SCE;
    end
  end

  assign GCLK = CLK & state;

endmodule
