// Simulation model of the two-port 256x32 SRAM macro, with a port collision check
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

  logic [31:0] memory [0:255];

  // Port A pins, BIST or functional
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Port B pins, BIST or functional
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // Port A access
  // A write with REN high passes the masked word to A_DOUT, and A_DOUT holds
  // in every cycle that does not read.
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) begin
        A_DOUT <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      end
    end else if (a_enable && a_read) begin
      A_DOUT <= memory[a_address];
    end
  end

  // Port B access
  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read) begin
        B_DOUT <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      end
    end else if (b_enable && b_read) begin
      B_DOUT <= memory[b_address];
    end
  end

  // Port collisions
  // The macro has no conflict handling, so a write meeting any access of the
  // other port on one address at one edge leaves the word or the read data
  // undefined. Each port keeps the time, kind and address of its last access,
  // and the port whose edge is taken second at that time reports the meeting.
  realtime    a_last_time = -1.0;
  logic       a_last_write;
  logic [7:0] a_last_address;
  realtime    b_last_time = -1.0;
  logic       b_last_write;
  logic [7:0] b_last_address;

  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  always @(posedge a_clock) begin
    if (a_enable && (a_write || a_read)) begin
      a_last_time = $realtime;
      a_last_write = a_write;
      a_last_address = a_address;
      if (b_last_time == a_last_time && b_last_address == a_address && (a_write || b_last_write)) begin
        $error("port A (%s) and port B (%s) meet on address %0d",
               access_name(a_write), access_name(b_last_write), a_address);
      end
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && (b_write || b_read)) begin
      b_last_time = $realtime;
      b_last_write = b_write;
      b_last_address = b_address;
      if (a_last_time == b_last_time && a_last_address == b_address && (b_write || a_last_write)) begin
        $error("port A (%s) and port B (%s) meet on address %0d",
               access_name(a_last_write), access_name(b_write), b_address);
      end
    end
  end

endmodule
