// Tap history: one macro per tap and its read capture registers
module tap_history #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  history_write,
  input  logic [7:0]            history_address,
  input  logic [23:0]           history_data,
  input  logic                  read_enable,
  input  logic [TAPS-1:0][7:0]  read_address,
  output logic [TAPS-1:0][23:0] read_data
);

  generate
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [31:0] macro_read_data;

      sram_2p_256x32 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .a_enable     (history_write),
        .a_write      (1'b1),
        .a_address    (history_address),
        .a_write_data ({8'd0, history_data}),
        .a_read_data  (),
        .b_enable     (read_enable),
        .b_write      (1'b0),
        .b_address    (read_address[tap]),
        .b_write_data (32'd0),
        .b_read_data  (macro_read_data)
      );

      // The macro's data arrives late in the cycle, so it goes straight into
      // this register, which is placed beside the pins.
      always_ff @(posedge clk) begin
        read_data[tap] <= macro_read_data[23:0];
      end
    end
  endgenerate

endmodule
