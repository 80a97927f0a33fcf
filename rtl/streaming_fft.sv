// 32-point transform of the branch stream, five halving radix-2 stages in
// single-path delay feedback, natural order in and bit-reversed order out.
// Each stage counts its own element position and restarts it when
// branch_first, delayed along with the data, reaches it, so a frame that came
// in whole leaves exact even when a realignment cuts the next one short.
// Output 0 of a frame leaves five cycles after its branch 31 arrives.
module streaming_fft (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               branch_valid,
  input  logic               branch_first,
  input  logic               branch_restart,
  input  logic signed [15:0] branch_i,
  input  logic signed [15:0] branch_q,
  output logic               bin_valid,
  output logic               bin_first,
  output logic               bin_restart,
  output logic signed [15:0] bin_i,
  output logic signed [15:0] bin_q
);

  // Markers are delayed by the 31 cycles of a frame plus the pipeline.
  localparam int MARKER_DELAY = 36;

  logic [2:0]         marker_delay [0:MARKER_DELAY-1];
  logic signed [15:0] stage_real [0:5];
  logic signed [15:0] stage_imag [0:5];

  assign stage_real[0] = branch_i;
  assign stage_imag[0] = branch_q;

  // Stages. Element 0 of a frame reaches stage s after the delay lines of
  // the stages before it and one output register each, so each stage restarts
  // its count from the delayed branch_first. Its lower outputs start L cycles
  // later.
  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage
    localparam int START_DELAY = 32 - (32 >> (stage - 1)) + stage - 1;
    localparam int LOWER_DELAY = START_DELAY + (32 >> stage);
    logic start_now;
    logic start_next;
    logic lower_start_next;

    if (stage == 1) begin : g_input
      assign start_now = branch_first;
      assign start_next = 1'b0;
    end else begin : g_delayed
      assign start_now = 1'b0;
      assign start_next = marker_delay[START_DELAY-2][1];
    end

    if (stage <= 4) begin : g_lower
      assign lower_start_next = marker_delay[LOWER_DELAY-2][1];
    end else begin : g_no_lower
      assign lower_start_next = 1'b0;
    end

    fft_sdf_stage #(
      .STAGE (stage)
    ) u_stage (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .start_now        (start_now),
      .start_next       (start_next),
      .lower_start_next (lower_start_next),
      .in_real          (stage_real[stage-1]),
      .in_imag          (stage_imag[stage-1]),
      .out_real         (stage_real[stage]),
      .out_imag         (stage_imag[stage])
    );
  end

  assign bin_i = stage_real[5];
  assign bin_q = stage_imag[5];

  // markers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < MARKER_DELAY; index++) begin
        marker_delay[index] <= 3'b000;
      end
    end else begin
      marker_delay[0] <= {branch_valid, branch_first, branch_restart};
      for (int index = 1; index < MARKER_DELAY; index++) begin
        marker_delay[index] <= marker_delay[index-1];
      end
    end
  end

  assign bin_valid = marker_delay[MARKER_DELAY-1][2];
  assign bin_first = marker_delay[MARKER_DELAY-1][1];
  assign bin_restart = marker_delay[MARKER_DELAY-1][0];

endmodule
