// Remap FIFO crossing at a fabric reset that reaches stage one unevenly
`timescale 1ns/1ps
module crossing_skew_tb;

  localparam logic [2:0] BEAM = 3'd5;
  localparam int WORDS_MAX = 16;
  localparam realtime PUSH_EDGE = 605.0;

  // Run settings, in picoseconds
  int sample_phase_ps;
  int fall_lead_ps;
  int reset_skew_ps;
  int queued;
  int queue_gap;

  logic clk_fabric = 1'b0;
  logic clk_sample = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_sample_n = 1'b0;
  logic [135:0] bus_in = '0;

  // Clocks
  initial begin
    forever begin
      #5.0 clk_fabric = 1'b1;
      #5.0 clk_fabric = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("phase_ps=%d", sample_phase_ps)) sample_phase_ps = 25;
    if (!$value$plusargs("lead_ps=%d", fall_lead_ps)) fall_lead_ps = 300;
    if (!$value$plusargs("skew_ps=%d", reset_skew_ps)) reset_skew_ps = 600;
    if (!$value$plusargs("queued=%d", queued)) queued = 0;
    if (!$value$plusargs("gap=%d", queue_gap)) queue_gap = 1;
    #(sample_phase_ps / 1000.0);
    forever begin
      clk_sample = 1'b1;
      #3.675 clk_sample = 1'b0;
      #3.675;
    end
  end

  // Resets as channelizer wires them
  logic fabric_reset_n;
  logic sample_reset_n;
  logic sample_reset_fabric_n;
  logic fabric_reset_sample_n;

  reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .reset_n_in  (rst_fabric_n),
    .test_mode   (1'b0),
    .reset_n_out (fabric_reset_n)
  );

  reset_sync u_sample_reset (
    .clk         (clk_sample),
    .reset_n_in  (rst_sample_n),
    .test_mode   (1'b0),
    .reset_n_out (sample_reset_n)
  );

  reset_sync u_sample_reset_fabric (
    .clk         (clk_fabric),
    .reset_n_in  (rst_sample_n),
    .test_mode   (1'b0),
    .reset_n_out (sample_reset_fabric_n)
  );

  reset_sync u_fabric_reset_sample (
    .clk         (clk_sample),
    .reset_n_in  (rst_fabric_n),
    .test_mode   (1'b0),
    .reset_n_out (fabric_reset_sample_n)
  );

  // Late branch of the fabric reset tree
  // Only the first-slot bits of fragment 0 in stage one see the fabric reset
  // as it leaves u_fabric_reset. The snoop flag, the rest of stage one and the
  // write side of the crossing see it reset_skew_ps later.
  logic fabric_reset_late_n;

  initial fabric_reset_late_n = 1'b0;

  always @(fabric_reset_n) begin
    fabric_reset_late_n <= #(reset_skew_ps / 1000.0) fabric_reset_n;
  end

  // Bus stages, split by reset arrival
  logic [135:0] bus_out;
  logic [135:0] bus_out_early;
  logic         evt_config_drop;
  logic         evt_config_drop_early;
  logic         fifo_push;
  logic         fifo_push_early;
  logic [104:0] fifo_payload;
  logic [104:0] payload_late;
  logic [104:0] payload_early;
  logic         fifo_ready;
  logic         fifo_open;

  passthrough_bus u_bus_early (
    .clk             (clk_fabric),
    .reset_n         (fabric_reset_n),
    .bus_in          (bus_in),
    .bus_out         (bus_out_early),
    .beam_id         (BEAM),
    .evt_config_drop (evt_config_drop_early),
    .fifo_push       (fifo_push_early),
    .fifo_payload    (payload_early),
    .fifo_ready      (fifo_open)
  );

  passthrough_bus u_bus_late (
    .clk             (clk_fabric),
    .reset_n         (fabric_reset_late_n),
    .bus_in          (bus_in),
    .bus_out         (bus_out),
    .beam_id         (BEAM),
    .evt_config_drop (evt_config_drop),
    .fifo_push       (fifo_push),
    .fifo_payload    (payload_late),
    .fifo_ready      (fifo_open)
  );

  assign fifo_payload = {payload_late[104:5], payload_early[4:0]};

  // Crossing
  logic         remap_valid;
  logic [104:0] remap_payload;
  logic         remap_pop;

  remap_crossing u_remap_crossing (
    .clk_fabric            (clk_fabric),
    .fabric_reset_n        (fabric_reset_late_n),
    .clk_sample            (clk_sample),
    .sample_reset_n        (sample_reset_n),
    .sample_reset_fabric_n (sample_reset_fabric_n),
`ifdef FABRIC_RESET_SAMPLE
    .fabric_reset_sample_n (fabric_reset_sample_n),
`endif
    .scan_en               (1'b0),
    .fifo_push             (fifo_push),
    .fifo_payload          (fifo_payload),
    .fifo_ready            (fifo_ready),
    .fifo_open             (fifo_open),
    .remap_valid           (remap_valid),
    .remap_payload         (remap_payload),
    .remap_pop             (remap_pop)
  );

  // Idle loader
  // The pop is decided a cycle ahead from remap_valid, and a pop takes the
  // word only where remap_valid is still high. Each word taken keeps the
  // loader busy for eight cycles, as the expansion of its fragments does.
  logic       accept;
  logic       busy;
  logic [2:0] fragment_count;
  logic       fragment_last;
  logic       idle_next;

  assign accept = remap_pop & remap_valid;
  assign fragment_last = busy & (fragment_count == 3'd7);
  assign idle_next = ~accept & (~busy | fragment_last);

  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      remap_pop <= 1'b0;
      busy <= 1'b0;
      fragment_count <= 3'd0;
    end else begin
      remap_pop <= remap_valid & idle_next;
      if (accept) begin
        busy <= 1'b1;
        fragment_count <= 3'd1;
      end else if (fragment_last) begin
        busy <= 1'b0;
      end else if (busy) begin
        fragment_count <= fragment_count + 3'd1;
      end
    end
  end

  // Words sent, pushed and taken
  logic [104:0] sent_payload [WORDS_MAX];
  int           sent_count;
  logic [104:0] pushed_payload [WORDS_MAX];
  realtime      pushed_time [WORDS_MAX];
  int           pushed_count;

  realtime fall_time;
  realtime fall_cycle_end;
  realtime start_time;
  bit      fall_seen;
  bit      resume_sent;
  int      taken_count;
  int      unsent_count;
  int      late_count;
  int      fall_cycle_count;
  int      resumed;
  int      unknown_count;

  function automatic logic [135:0] remap_word(input logic [4:0] first_bin, input logic [11:0] fragment_zero);
    return {1'b1, BEAM, 4'd1, first_bin, 4'd0, 23'd0, 84'd0, fragment_zero};
  endfunction

  function automatic logic [104:0] payload_of(input logic [135:0] word);
    return {word[127:123], word[122:119], word[95:0]};
  endfunction

  function automatic bit was_sent(input logic [104:0] payload);
    for (int i = 0; i < sent_count; i++) begin
      if (sent_payload[i] === payload) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The sent word that differs from a taken one in the fewest bits
  function automatic logic [104:0] nearest_sent(input logic [104:0] payload);
    int best_index;
    int best_distance;
    int distance;
    best_index = 0;
    best_distance = 106;
    for (int i = 0; i < sent_count; i++) begin
      distance = $countones(sent_payload[i] ^ payload);
      if (distance < best_distance) begin
        best_index = i;
        best_distance = distance;
      end
    end
    return sent_payload[best_index];
  endfunction

  function automatic int pushed_index(input logic [104:0] payload);
    for (int i = 0; i < pushed_count; i++) begin
      if (pushed_payload[i] === payload) return i;
    end
    return -1;
  endfunction

  task automatic send(input logic [135:0] word);
    @(posedge clk_fabric);
    #1.0 bus_in = word;
    sent_payload[sent_count] = payload_of(word);
    sent_count++;
  endtask

  // Push monitor
  always @(posedge clk_fabric) begin
    if (fifo_push === 1'b1 && pushed_count < WORDS_MAX) begin
      pushed_payload[pushed_count] = fifo_payload;
      pushed_time[pushed_count] = $realtime;
      pushed_count++;
    end else if (fifo_push !== 1'b0 && sample_reset_fabric_n === 1'b1) begin
      unknown_count++;
    end
  end

  // Take monitor
  // The clk_sample cycle in which rst_fabric_n falls ends at the first rising
  // edge after the fall. A pop that ends at that edge may take its word, and
  // a pop that ends later, before the FIFO has reopened, must take nothing.
  always @(posedge clk_sample) begin
    int index;
    logic [104:0] nearest;
    if (fall_seen && fall_cycle_end == 0.0) begin
      fall_cycle_end = $realtime;
    end
    if (accept === 1'b1) begin
      taken_count++;
      index = pushed_index(remap_payload);
      if (!was_sent(remap_payload)) begin
        unsent_count++;
        nearest = nearest_sent(remap_payload);
        $display("FAIL took a word never sent %0.2f ns after the fall: first bin %0d, fragment 0 0x%03h (first slot %0d) in place of 0x%03h (first slot %0d)",
                 $realtime - fall_time, remap_payload[104:100], remap_payload[11:0], remap_payload[4:0],
                 nearest[11:0], nearest[4:0]);
      end
      if (fall_seen && $realtime == fall_cycle_end) begin
        fall_cycle_count++;
      end
      if (fall_seen && $realtime > fall_cycle_end && !resume_sent) begin
        late_count++;
        if (index >= 0 && pushed_time[index] < fall_time) begin
          $display("FAIL took first bin %0d %0.2f ns after the fall, in fall cycle + %0d, written %0.2f ns before the fall",
                   remap_payload[104:100], $realtime - fall_time, $rtoi(($realtime - fall_cycle_end) / 7.35 + 0.5),
                   fall_time - pushed_time[index]);
        end else if (index >= 0) begin
          $display("FAIL took first bin %0d %0.2f ns after the fall, in fall cycle + %0d, written %0.2f ns after the fall",
                   remap_payload[104:100], $realtime - fall_time, $rtoi(($realtime - fall_cycle_end) / 7.35 + 0.5),
                   pushed_time[index] - fall_time);
        end else begin
          $display("FAIL took first bin %0d %0.2f ns after the fall, a word never written into the FIFO",
                   remap_payload[104:100], $realtime - fall_time);
        end
      end
      if (resume_sent && remap_payload === sent_payload[sent_count - 1]) begin
        resumed = 1;
      end else if (resume_sent) begin
        late_count++;
        $display("FAIL took first bin %0d after the FIFO reopened, in place of the remap sent then", remap_payload[104:100]);
      end
    end else if (accept !== 1'b0 && sample_reset_n === 1'b1) begin
      unknown_count++;
    end
  end

  // Reset sequence
  initial begin
    sent_count = 0;
    pushed_count = 0;
    taken_count = 0;
    unsent_count = 0;
    late_count = 0;
    fall_cycle_count = 0;
    unknown_count = 0;
    resumed = 0;
    fall_seen = 1'b0;
    resume_sent = 1'b0;
    fall_time = 0.0;
    fall_cycle_end = 0.0;

    // Both resets, then the first flush
    #203.2;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_open();

    // The push edge is fixed at 605 ns, so the phase steps move clk_sample
    // evenly against it. The first flush can take a different time in each run.
    start_time = PUSH_EDGE - 29.5;
    if (queued > 0) begin
      start_time -= 10.0 * (queue_gap + queued - 1);
    end
    if ($realtime > start_time) begin
      $display("FAIL the FIFO opened too late, at %0.2f ns", $realtime);
      $finish;
    end
    #(start_time - $realtime);

    // Remaps queued ahead of the one in stage one
    // The last of them is pushed queue_gap fabric cycles before the push edge.
    for (int i = 0; i < queued; i++) begin
      send(remap_word(5'(1 + i), 12'h880 | 12'(i)));
    end
    if (queued > 0) begin
      repeat (queue_gap - 1) begin
        @(posedge clk_fabric);
        #1.0 bus_in = '0;
      end
    end

    // The remap in stage one at the fall, first slot 16
    send(remap_word(5'd9, 12'h870));
    @(posedge clk_fabric);
    #1.0 bus_in = '0;
    #(9.0 - fall_lead_ps / 1000.0);
    rst_fabric_n = 1'b0;
    fall_time = $realtime;
    fall_seen = 1'b1;

    // Fabric reset held for two and a half periods
    #25.0;
    rst_fabric_n = 1'b1;
    wait_open();

    // A fresh remap once the FIFO has reopened
    resume_sent = 1'b1;
    send(remap_word(5'd20, 12'h874));
    @(posedge clk_fabric);
    #1.0 bus_in = '0;
    repeat (40) @(posedge clk_sample);

    $display("RUN phase_ps=%0d lead_ps=%0d skew_ps=%0d queued=%0d gap=%0d pushed=%0d taken=%0d fall_cycle=%0d unsent=%0d late=%0d resumed=%0d unknown=%0d",
             sample_phase_ps, fall_lead_ps, reset_skew_ps, queued, queue_gap, pushed_count, taken_count, fall_cycle_count,
             unsent_count, late_count, resumed, unknown_count);
    $finish;
  end

  task automatic wait_open();
    int cycles;
    cycles = 0;
    @(posedge clk_fabric);
    while (fifo_open !== 1'b1) begin
      cycles++;
      if (cycles > 60) begin
        $display("FAIL the FIFO did not open within 60 fabric cycles");
        $finish;
      end
      @(posedge clk_fabric);
    end
  endtask

  // Watchdog
  initial begin
    #20000.0;
    $display("FAIL watchdog at 20 us");
    $finish;
  end

endmodule
