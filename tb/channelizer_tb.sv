// Self-checking top-level testbench of the channelizer
`timescale 1ns/1ps

module channelizer_tb;

  localparam real FABRIC_FIRST_EDGE_NS = 5.01;
  localparam real FABRIC_HALF_NS = 5.0;
  localparam real FABRIC_PERIOD_NS = 2.0 * FABRIC_HALF_NS;
  localparam int MAX_LINES = 32768;
  localparam int MAX_ENTRIES = 1024;
  localparam int MAX_EPOCHS = 128;
  localparam int MAX_SLIPS = 16;
  localparam int MAX_WORDS = 16384;
  localparam int FIRST_VALID_FRAME = 16;
  localparam int LATENCY_BOUND = 88;
  localparam int SLIP_WINDOW = 16;
  localparam int EPOCH_SEPARATION = 300;
  localparam int FIRST_CHECKED_CYCLE = 2;
  localparam int MAX_ERRORS = 20;

  localparam int NO_EVENT = 0;
  localparam int MUST_DROP = 1;
  localparam int MAY_DROP = 2;
  localparam int EITHER = 3;
  localparam int AT_RESET = 4;

  // Ports
  logic         clk_sample;
  logic         rst_sample_n;
  logic         in_valid;
  logic         in_frame;
  logic [11:0]  in_i;
  logic [11:0]  in_q;
  logic         out_valid;
  logic         out_frame;
  logic [4:0]   out_slot;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         evt_frame_slip;
  logic         clk_fabric;
  logic         rst_fabric_n;
  logic [135:0] bus_in;
  logic [135:0] bus_out;
  logic [2:0]   beam_id;
  logic         evt_config_drop;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  channelizer dut (
    .clk_sample      (clk_sample),
    .rst_sample_n    (rst_sample_n),
    .in_valid        (in_valid),
    .in_frame        (in_frame),
    .in_i            (in_i),
    .in_q            (in_q),
    .out_valid       (out_valid),
    .out_frame       (out_frame),
    .out_slot        (out_slot),
    .out_i           (out_i),
    .out_q           (out_q),
    .evt_frame_slip  (evt_frame_slip),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .bus_in          (bus_in),
    .bus_out         (bus_out),
    .beam_id         (beam_id),
    .evt_config_drop (evt_config_drop),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Case files
  logic [31:0]  setup [0:15];
  logic [31:0]  samples [0:MAX_LINES-1];
  logic [175:0] entries [0:MAX_ENTRIES-1];
  logic [127:0] epochs [0:MAX_EPOCHS-1];
  logic [31:0]  frames [0:MAX_WORDS-1];
  logic [31:0]  frames_dropped [0:MAX_WORDS-1];
  logic [31:0]  slips [0:MAX_SLIPS-1];

  string test_name;
  string case_folder;
  real   period_ns;

  int line_count;
  int entry_count;
  int epoch_count;
  int slip_count;
  int either_entry;
  int initial_fabric_reset;
  int fewest_drops;
  int most_drops;
  bit print_latency;
  bit print_throughput;
  bit loaded;

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("%t ERROR %s", $time, text);
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    errors = 0;
    loaded = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.35;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    $readmemh({case_folder, "/", test_name, "/setup.hex"}, setup);
    $readmemh({case_folder, "/", test_name, "/samples.hex"}, samples);
    $readmemh({case_folder, "/", test_name, "/bus.hex"}, entries);
    $readmemh({case_folder, "/", test_name, "/epochs.hex"}, epochs);
    $readmemh({case_folder, "/", test_name, "/frames.hex"}, frames);
    $readmemh({case_folder, "/", test_name, "/frames_dropped.hex"}, frames_dropped);
    $readmemh({case_folder, "/", test_name, "/slips.hex"}, slips);
    line_count = int'(setup[0]);
    entry_count = int'(setup[1]);
    beam_id = setup[2][2:0];
    epoch_count = int'(setup[3]);
    print_latency = setup[4][0];
    print_throughput = setup[5][0];
    either_entry = (setup[6] == 32'hFFFFFFFF) ? -1 : int'(setup[6]);
    initial_fabric_reset = int'(setup[7]);
    slip_count = int'(setup[8]);
    fewest_drops = int'(setup[10]);
    most_drops = int'(setup[11]);
    if (line_count < 100 || line_count > MAX_LINES || epoch_count > MAX_EPOCHS || slip_count > MAX_SLIPS) begin
      $display("BENCH FAIL cannot read the case files of run %s", test_name);
      $finish;
    end
    $display("run %s: %0d sample cycles, %0d bus entries, %0d epochs, beam %0d", test_name, line_count,
             entry_count, epoch_count, beam_id);
    loaded = 1;
  end

  // Clocks and resets
  initial begin
    clk_sample = 1'b0;
    wait (loaded);
    forever #(period_ns / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_fabric = 1'b0;
    wait (loaded);
    #(FABRIC_FIRST_EDGE_NS);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_HALF_NS);
      clk_fabric = 1'b0;
      #(FABRIC_HALF_NS);
    end
  end

  initial begin
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    in_valid = 1'b0;
    in_frame = 1'b0;
    in_i = '0;
    in_q = '0;
    bus_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #1;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((line_count + 400) * period_ns * 1.5);
    $display("BENCH FAIL watchdog: the run did not end");
    $finish;
  end

  // Epoch lookup
  function automatic int strobe_of(input int epoch);
    return int'(epochs[epoch][127:96]);
  endfunction

  function automatic int end_of(input int epoch);
    return int'(epochs[epoch][95:64]);
  endfunction

  function automatic int base_of(input int epoch);
    return int'(epochs[epoch][63:32]);
  endfunction

  function automatic int count_of(input int epoch);
    return int'(epochs[epoch][31:0]);
  endfunction

  function automatic int epoch_at(input int cycle);
    int found;
    found = -1;
    for (int index = 0; index < epoch_count; index++) begin
      if (strobe_of(index) + EPOCH_SEPARATION <= cycle) begin
        found = index;
      end
    end
    return found;
  endfunction

  // Sample side
  int  cycle;
  int  latency;
  bit  framing;
  int  slot;
  int  epoch;
  int  frame;
  int  word_index;
  int  last_epoch;
  int  last_frame;
  int  frames_seen [0:MAX_EPOCHS-1];
  int  previous_pulse;
  longint interval_sum;
  int  interval_count;
  bit  slip_seen [0:MAX_SLIPS-1];
  bit  branch_known;
  bit  branch_dropped;
  int  mismatches;
  bit  done;

  initial begin
    cycle = 0;
    latency = -1;
    framing = 0;
    slot = 0;
    epoch = -1;
    frame = 0;
    word_index = 0;
    last_epoch = -1;
    last_frame = 0;
    previous_pulse = -1;
    interval_sum = 0;
    interval_count = 0;
    branch_known = 0;
    branch_dropped = 0;
    mismatches = 0;
    done = 0;
    for (int index = 0; index < MAX_EPOCHS; index++) begin
      frames_seen[index] = 0;
    end
    for (int index = 0; index < MAX_SLIPS; index++) begin
      slip_seen[index] = 0;
    end
  end

  task automatic start_frame();
    int offset;
    epoch = epoch_at(cycle);
    if (epoch < 0) begin
      fail($sformatf("cycle %0d: a valid frame before any aligning strobe", cycle));
      return;
    end
    if (latency < 0) begin
      latency = cycle - (strobe_of(epoch) + 2 * (16 * FIRST_VALID_FRAME + 15));
      $display("cycle %0d: first valid frame, latency %0d cycles", cycle, latency);
      if (latency > LATENCY_BOUND || latency < 0) begin
        fail($sformatf("latency %0d cycles is outside 0 to %0d", latency, LATENCY_BOUND));
      end
    end
    offset = cycle - strobe_of(epoch) - 30 - latency;
    if (offset % 32 != 0) begin
      fail($sformatf("cycle %0d: frame start off the schedule of latency %0d (epoch %0d)", cycle, latency, epoch));
      epoch = -1;
      return;
    end
    frame = offset / 32;
    if (epoch != last_epoch && frame != FIRST_VALID_FRAME) begin
      fail($sformatf("cycle %0d: epoch %0d starts with frame %0d, not %0d", cycle, epoch, frame, FIRST_VALID_FRAME));
    end
    if (epoch == last_epoch && frame != last_frame + 1) begin
      fail($sformatf("cycle %0d: frame %0d follows frame %0d in epoch %0d", cycle, frame, last_frame, epoch));
    end
    if (frame - FIRST_VALID_FRAME >= count_of(epoch) || frame < FIRST_VALID_FRAME) begin
      fail($sformatf("cycle %0d: valid frame %0d of epoch %0d, whose inputs ended earlier", cycle, frame, epoch));
      epoch = -1;
      return;
    end
    word_index = (base_of(epoch) + frame - FIRST_VALID_FRAME) * 32;
    last_epoch = epoch;
    last_frame = frame;
    frames_seen[epoch]++;
  endtask

  task automatic stream_stopped();
    if (framing && last_epoch >= 0 && cycle < end_of(last_epoch)) begin
      fail($sformatf("cycle %0d: out_valid fell in epoch %0d, which lasts to cycle %0d", cycle, last_epoch,
                     end_of(last_epoch)));
    end
    framing = 0;
    previous_pulse = -1;
  endtask

  task automatic check_slot_output();
    logic [31:0] expected;
    logic [31:0] seen;
    if (!out_valid) begin
      if (out_frame || out_slot != 0 || out_i != 0 || out_q != 0) begin
        fail($sformatf("cycle %0d: out_frame %0b out_slot %0d out_i %0d out_q %0d while out_valid is low",
                       cycle, out_frame, out_slot, out_i, out_q));
      end
      if (framing) begin
        stream_stopped();
      end
      return;
    end

    if (!rst_sample_n) begin
      fail($sformatf("cycle %0d: out_valid high during a sample reset", cycle));
    end

    if (!framing || slot == 31) begin
      if (!out_frame || out_slot != 0) begin
        fail($sformatf("cycle %0d: expected a frame start, got out_frame %0b out_slot %0d", cycle, out_frame, out_slot));
      end
      if (framing && previous_pulse >= 0) begin
        interval_sum += cycle - previous_pulse;
        interval_count++;
      end
      previous_pulse = cycle;
      framing = 1;
      slot = 0;
      start_frame();
    end else begin
      slot++;
      if (out_frame || out_slot != 5'(slot)) begin
        fail($sformatf("cycle %0d: expected slot %0d, got out_frame %0b out_slot %0d", cycle, slot, out_frame, out_slot));
      end
    end

    if (epoch < 0) begin
      return;
    end
    expected = (branch_known && branch_dropped) ? frames_dropped[word_index + slot] : frames[word_index + slot];
    seen = {out_i, out_q};
    if (seen !== expected) begin
      mismatches++;
      fail($sformatf("cycle %0d: epoch %0d frame %0d slot %0d: expected I %0d Q %0d, got I %0d Q %0d", cycle, epoch,
                     frame, slot, $signed(expected[31:16]), $signed(expected[15:0]), $signed(out_i), $signed(out_q)));
    end
  endtask

  task automatic check_slip_event();
    bit matched;
    if (!evt_frame_slip) begin
      return;
    end
    matched = 0;
    for (int index = 0; index < slip_count; index++) begin
      if (!matched && !slip_seen[index] && cycle > int'(slips[index]) && cycle <= int'(slips[index]) + SLIP_WINDOW) begin
        slip_seen[index] = 1;
        matched = 1;
      end
    end
    if (!matched) begin
      fail($sformatf("cycle %0d: evt_frame_slip without a loss of alignment", cycle));
    end
  endtask

  // Reset falls off the sample grid
  // A case can delay the fall of rst_sample_n within the clk_sample period,
  // so that it also lands just before and after a rising edge. The rise
  // stays on the falling edge.
  task automatic late_fall(input real delay_ns);
    fork
      begin
        #(delay_ns);
        rst_sample_n <= 1'b0;
      end
    join_none
  endtask

  always @(negedge clk_sample) begin
    if (loaded && !done) begin
      if (cycle >= FIRST_CHECKED_CYCLE) begin
        check_slot_output();
        check_slip_event();
      end

      if (cycle < line_count) begin
        if (rst_sample_n && !samples[cycle][27] && samples[cycle][31:28] != 0) begin
          late_fall(period_ns * samples[cycle][31:28] / 16.0);
        end else begin
          rst_sample_n <= samples[cycle][27];
        end
        in_valid <= samples[cycle][26];
        in_frame <= samples[cycle][25];
        in_i <= samples[cycle][23:12];
        in_q <= samples[cycle][11:0];
      end

      cycle++;
      if (cycle == line_count) begin
        finish_run();
      end
      if (errors > MAX_ERRORS) begin
        $display("too many errors, stopping at cycle %0d", cycle);
        finish_run();
      end
    end
  end

  // Fabric side
  int fabric_cycle;
  int next_entry;
  int release_cycle;
  bit in_fabric_reset;
  int compare_from;
  logic [135:0] driven [0:7];
  int driven_entry [0:7];
  realtime driven_edge [0:7];
  int bus_delay_low;
  int bus_delay_high;
  int bus_checks;
  logic [63:0] lfsr;
  int may_drops;

  initial begin
    fabric_cycle = 0;
    next_entry = 0;
    release_cycle = -1;
    in_fabric_reset = 1;
    compare_from = 1 << 30;
    bus_delay_low = 1 << 30;
    bus_delay_high = 0;
    bus_checks = 0;
    lfsr = 64'h9E3779B97F4A7C15;
    may_drops = 0;
    for (int index = 0; index < 8; index++) begin
      driven[index] = '0;
      driven_entry[index] = -1;
      driven_edge[index] = 0.0;
    end
  end

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // Filler traffic never addresses this beam with a remap; the case files
  // place every remap for this beam themselves.
  function automatic logic [135:0] filler();
    logic [191:0] bits;
    lfsr = step(lfsr);
    bits[63:0] = lfsr;
    lfsr = step(lfsr);
    bits[127:64] = lfsr;
    lfsr = step(lfsr);
    bits[191:128] = lfsr;
    if (bits[191:188] == 4'd0) begin
      return '0;
    end
    if (bits[135] && bits[134:132] == beam_id && bits[131:128] == 4'd1) begin
      bits[128] = 1'b0;
    end
    return bits[135:0];
  endfunction

  task automatic check_bus();
    int found;
    int hits;
    if (in_fabric_reset || fabric_cycle < compare_from) begin
      if (bus_out != '0) begin
        fail($sformatf("fabric cycle %0d: bus_out is not zero during or right after a fabric reset", fabric_cycle));
      end
      return;
    end
    // driven[k] was on bus_in k + 1 cycles ago. Only a word that stands out
    // from its neighbours measures the delay.
    found = -1;
    hits = 0;
    for (int delay = 1; delay <= 8; delay++) begin
      if (bus_out == driven[delay - 1] && driven[delay - 1] != '0) begin
        found = delay;
        hits++;
      end
    end
    if (hits > 1) begin
      found = -1;
    end
    if (bus_out != driven[1]) begin
      fail($sformatf("fabric cycle %0d: bus_out %h is not bus_in of two cycles before (%h), delay found %0d",
                     fabric_cycle, bus_out, driven[1], found));
    end
    if (found > 0) begin
      bus_checks++;
      if (found < bus_delay_low) bus_delay_low = found;
      if (found > bus_delay_high) bus_delay_high = found;
    end
  endtask

  // Sample resets seen from the bus
  realtime fabric_edge_time;
  realtime sample_edge_time;
  realtime fall_time;
  realtime fall_phase;
  realtime fall_sample_phase;
  realtime rise_time;
  realtime lost_fall_time;
  int sent_before_fall;

  initial begin
    fabric_edge_time = 0.0;
    sample_edge_time = 0.0;
    fall_time = -1.0e9;
    fall_phase = 0.0;
    fall_sample_phase = 0.0;
    rise_time = -1.0e9;
    lost_fall_time = -1.0e9;
    sent_before_fall = 0;
  end

  function automatic bit remap_for_us(input logic [135:0] word);
    return word[135] && word[134:132] == beam_id && word[131:128] == 4'd1;
  endfunction

  always @(posedge clk_fabric) begin
    fabric_edge_time = $realtime;
  end

  always @(posedge clk_sample) begin
    sample_edge_time = $realtime;
  end

  always @(negedge rst_sample_n) begin
    fall_time = $realtime;
    fall_phase = fall_time - fabric_edge_time;
    fall_sample_phase = fall_time - sample_edge_time;
    sent_before_fall = 0;

    // Edge times carry rounding, so a word counts as earlier only when it is
    // half a cycle or more ahead of the last edge.
    for (int index = 0; index < 8; index++) begin
      if (remap_for_us(driven[index]) && driven_edge[index] < fabric_edge_time - FABRIC_HALF_NS) begin
        sent_before_fall++;
      end
    end
  end

  always @(posedge rst_sample_n) begin
    rise_time = $realtime;
  end

  // Offset 0 is the first clk_fabric edge after the fall of rst_sample_n
  function automatic string reset_position(input realtime bus_time);
    string text;
    int offset;
    offset = int'($floor((bus_time - fall_time) / FABRIC_PERIOD_NS));
    text = $sformatf("offset %0d, rst_sample_n fell at %0.2f ns, %0.2f ns after a clk_fabric edge", offset, fall_time,
                     fall_phase);
    text = {text, $sformatf(" and %0.2f ns after a clk_sample edge", fall_sample_phase)};
    text = {text, $sformatf(", remaps in the cycles before: %0d", sent_before_fall)};
    if (rise_time > fall_time && bus_time > rise_time) begin
      offset = int'($floor((bus_time - rise_time) / FABRIC_PERIOD_NS)) + 1;
      text = {text, $sformatf(", edge %0d after the rise", offset)};
    end
    return text;
  endfunction

  // A remap placed at a sample reset is never applied, and its event is
  // judged here from where it lands against rst_sample_n. The start values of
  // the two clocks move their grids against each other by up to one cycle,
  // so the case files cannot give the offset.
  // The drop is required up to the second fabric edge after the rise. The
  // sample side leaves reset two clk_sample edges after the rise, and its
  // acknowledgment of the flush needs two more fabric edges to reach the
  // write side.
  task automatic check_reset_remap(input int source, input realtime bus_time);
    string text;
    bit outside;
    text = $sformatf("fabric cycle %0d: remap of bus entry %0d", fabric_cycle, source);

    // A word judged before its reset has fallen still sees the previous one
    outside = bus_time < fall_time - FABRIC_PERIOD_NS;
    outside |= rise_time > fall_time && bus_time > rise_time + 2.0 * FABRIC_PERIOD_NS;
    if (outside) begin
      if (evt_config_drop) begin
        fail($sformatf("%s: evt_config_drop for a remap taken before the sample reset", text));
      end
    end else if (bus_time < fall_time && evt_config_drop) begin
      $display("%s (%s) at the last edge before the fall was dropped with evt_config_drop", text,
               reset_position(bus_time));
    end else if (bus_time < fall_time) begin
      $display("%s (%s) at the last edge before the fall was taken without an event", text, reset_position(bus_time));
    end else if (!evt_config_drop) begin
      $display("%t LOST %s (%s), no evt_config_drop", $time, text, reset_position(bus_time));
      if (lost_fall_time != fall_time) begin
        lost_fall_time = fall_time;
        fail($sformatf("%s: remaps lost without evt_config_drop at the sample reset of %0.2f ns", text, fall_time));
      end
    end
  endtask

  task automatic check_drop_event();
    int source;
    int code;
    source = driven_entry[1];
    code = (source >= 0) ? int'(entries[source][171:168]) : NO_EVENT;
    if (code == AT_RESET) begin
      check_reset_remap(source, driven_edge[1]);
      return;
    end
    if (evt_config_drop) begin
      if (in_fabric_reset) begin
        fail($sformatf("fabric cycle %0d: evt_config_drop during a fabric reset", fabric_cycle));
      end else if (code == NO_EVENT) begin
        fail($sformatf("fabric cycle %0d: evt_config_drop, but the word two cycles before may not be dropped",
                       fabric_cycle));
      end
      if (code == MAY_DROP) begin
        may_drops++;
      end
    end else if (code == MUST_DROP) begin
      fail($sformatf("fabric cycle %0d: no evt_config_drop for the word of bus entry %0d", fabric_cycle, source));
    end
    if (code == EITHER && source == either_entry) begin
      branch_known = 1;
      branch_dropped = evt_config_drop;
      $display("fabric cycle %0d: the remap right after the reset was %s", fabric_cycle,
               evt_config_drop ? "dropped" : "taken");
    end
  endtask

  // Fabric reset falls off the fabric grid
  // A case can let rst_fabric_n fall a given time after the clk_fabric rising
  // edge that ends its cycle, so that the fall sweeps the crossing's sample
  // edges. The bus is judged as in reset only from the fall on. The rise
  // stays on the falling edge. The delay waits in a process of its own,
  // because Verilator 5.032 drops the fraction of a real delay inside a
  // forked task.
  real  fabric_fall_delay;
  event fabric_fall_due;

  always @(fabric_fall_due) begin
    #(fabric_fall_delay);
    rst_fabric_n <= 1'b0;
    in_fabric_reset = 1;
  end

  always @(negedge clk_fabric) begin
    if (loaded && !done) begin
      if (fabric_cycle >= 1) begin
        check_bus();
        check_drop_event();
      end

      // Reset release, then this cycle's word
      if (fabric_cycle == initial_fabric_reset || fabric_cycle == release_cycle) begin
        rst_fabric_n <= 1'b1;
        in_fabric_reset = 0;
        compare_from = fabric_cycle + 4;
      end
      for (int index = 7; index > 0; index--) begin
        driven[index] = driven[index - 1];
        driven_entry[index] = driven_entry[index - 1];
        driven_edge[index] = driven_edge[index - 1];
      end
      driven[0] = filler();
      driven_entry[0] = -1;
      driven_edge[0] = $realtime + FABRIC_HALF_NS;
      while (next_entry < entry_count && int'(entries[next_entry][167:136]) == fabric_cycle) begin
        if (entries[next_entry][175:172] == 4'd2) begin
          rst_fabric_n <= 1'b0;
          in_fabric_reset = 1;
          release_cycle = fabric_cycle + int'(entries[next_entry][31:0]);
        end else if (entries[next_entry][175:172] == 4'd3) begin
          fabric_fall_delay = FABRIC_HALF_NS + real'(entries[next_entry][63:32]) / 1000.0;
          -> fabric_fall_due;
          release_cycle = fabric_cycle + int'(entries[next_entry][31:0]);
        end else begin
          driven[0] = entries[next_entry][135:0];
          driven_entry[0] = next_entry;
        end
        next_entry++;
      end
      bus_in <= driven[0];
      fabric_cycle++;
    end
  end

  // End of run
  task automatic finish_run();
    int expected_first;
    if (done) begin
      return;
    end
    done = 1;

    for (int index = 0; index < epoch_count; index++) begin
      expected_first = strobe_of(index) + 2 * (16 * FIRST_VALID_FRAME + 15) + (latency < 0 ? 60 : latency);
      if (count_of(index) > 0 && frames_seen[index] == 0 && expected_first + 32 < end_of(index)) begin
        fail($sformatf("epoch %0d (strobe at cycle %0d) gave no valid frame", index, strobe_of(index)));
      end
    end
    for (int index = 0; index < slip_count; index++) begin
      if (!slip_seen[index] && int'(slips[index]) + SLIP_WINDOW < cycle) begin
        fail($sformatf("no evt_frame_slip for the loss of alignment at cycle %0d", slips[index]));
      end
    end
    if (next_entry < entry_count) begin
      fail($sformatf("only %0d of %0d bus entries were played", next_entry, entry_count));
    end
    if (may_drops < fewest_drops || may_drops > most_drops) begin
      fail($sformatf("%0d remaps dropped in the long burst, expected %0d to %0d", may_drops, fewest_drops,
                     most_drops));
    end
    if (bus_checks == 0 || bus_delay_low != bus_delay_high) begin
      fail($sformatf("bus delay not constant: %0d to %0d fabric cycles", bus_delay_low, bus_delay_high));
    end
    if (bus_delay_high != 2) begin
      fail($sformatf("bus delay %0d fabric cycles, not 2", bus_delay_high));
    end

    $display("frames checked per epoch: %0d of %0d in epoch 0, mismatching slot samples %0d, may-drops flagged %0d",
             frames_seen[0], count_of(0), mismatches, may_drops);
    $display("FIGURE bus_cycles %0d", bus_delay_high);
    if (print_throughput) begin
      if (interval_count == 0) begin
        fail("no two consecutive valid frames to measure the frame interval");
      end else if (interval_sum % interval_count == 0) begin
        $display("FIGURE cycles_per_frame %0d", interval_sum / interval_count);
      end else begin
        $display("FIGURE cycles_per_frame %0.3f", real'(interval_sum) / real'(interval_count));
      end
    end
    if (print_latency && latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (latency < 0) begin
      fail("no valid frame in the whole run");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

endmodule
