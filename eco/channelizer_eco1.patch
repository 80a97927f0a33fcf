diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -54,7 +54,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "eco/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -65,7 +66,7 @@
       "+test=burst",
       "+test=collision",
       "+test=fullscale",
-      "+test=reset_sample",
+      "+test=reset_sample +cases=eco/cases",
       "+test=reset_parity",
       "+test=reset_fabric",
       "+test=slip",
diff -ruN a/rtl/channelizer.sv b/rtl/channelizer.sv
--- a/rtl/channelizer.sv
+++ b/rtl/channelizer.sv
@@ -267,6 +267,7 @@
   logic         fifo_push;
   logic [104:0] fifo_payload;
   logic         fifo_ready;
+  logic         fifo_open;
 
   passthrough_bus u_passthrough_bus (
     .clk             (clk_fabric),
@@ -277,7 +278,7 @@
     .evt_config_drop (evt_config_drop),
     .fifo_push       (fifo_push),
     .fifo_payload    (fifo_payload),
-    .fifo_ready      (fifo_ready)
+    .fifo_ready      (fifo_open)
   );
 
   remap_crossing u_remap_crossing (
@@ -289,6 +290,7 @@
     .fifo_push      (fifo_push),
     .fifo_payload   (fifo_payload),
     .fifo_ready     (fifo_ready),
+    .fifo_open      (fifo_open),
     .remap_valid    (remap_valid),
     .remap_payload  (remap_payload),
     .remap_pop      (remap_pop)
diff -ruN a/rtl/remap_crossing.sv b/rtl/remap_crossing.sv
--- a/rtl/remap_crossing.sv
+++ b/rtl/remap_crossing.sv
@@ -13,6 +13,7 @@
   input  logic         fifo_push,
   input  logic [104:0] fifo_payload,
   output logic         fifo_ready,
+  output logic         fifo_open,
   output logic         remap_valid,
   output logic [104:0] remap_payload,
   input  logic         remap_pop
@@ -37,6 +38,7 @@
   logic         flush_ack_seen;
   logic         read_halted_seen;
   logic [3:0]   read_gray_seen;
+  logic         write_open;
 
   logic [7:0][104:0] fifo_words;
 
@@ -167,6 +169,21 @@
     end
   end
 
+  // Write side closed by a sample reset
+  // read_halted takes two fabric edges to arrive here, and fifo_ready falls
+  // one edge later. write_open closes the FIFO from the fall of the sample
+  // reset itself and opens again once read_halted_seen has taken over, so a
+  // remap in that window is dropped with an event.
+  always_ff @(posedge clk_fabric or negedge sample_reset_n) begin
+    if (!sample_reset_n) begin
+      write_open <= 1'b0;
+    end else if (read_halted_seen) begin
+      write_open <= 1'b1;
+    end
+  end
+
+  assign fifo_open = fifo_ready & write_open;
+
   // Pointers and the request have no asynchronous reset. They change only on
   // a clock edge of their own domain, also while that domain is in reset.
   always_ff @(posedge clk_fabric) begin
diff -ruN a/tb/channelizer_tb.sv b/tb/channelizer_tb.sv
--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -5,6 +5,7 @@
 
   localparam real FABRIC_FIRST_EDGE_NS = 5.01;
   localparam real FABRIC_HALF_NS = 5.0;
+  localparam real FABRIC_PERIOD_NS = 2.0 * FABRIC_HALF_NS;
   localparam int MAX_LINES = 32768;
   localparam int MAX_ENTRIES = 1024;
   localparam int MAX_EPOCHS = 128;
@@ -21,6 +22,7 @@
   localparam int MUST_DROP = 1;
   localparam int MAY_DROP = 2;
   localparam int EITHER = 3;
+  localparam int AT_RESET = 4;
 
   // Ports
   logic         clk_sample;
@@ -73,7 +75,7 @@
 
   // Case files
   logic [31:0]  setup [0:15];
-  logic [27:0]  samples [0:MAX_LINES-1];
+  logic [31:0]  samples [0:MAX_LINES-1];
   logic [175:0] entries [0:MAX_ENTRIES-1];
   logic [127:0] epochs [0:MAX_EPOCHS-1];
   logic [31:0]  frames [0:MAX_WORDS-1];
@@ -81,6 +83,7 @@
   logic [31:0]  slips [0:MAX_SLIPS-1];
 
   string test_name;
+  string case_folder;
   real   period_ns;
 
   int line_count;
@@ -114,13 +117,16 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 7.35;
     end
-    $readmemh({"tests/cases/", test_name, "/setup.hex"}, setup);
-    $readmemh({"tests/cases/", test_name, "/samples.hex"}, samples);
-    $readmemh({"tests/cases/", test_name, "/bus.hex"}, entries);
-    $readmemh({"tests/cases/", test_name, "/epochs.hex"}, epochs);
-    $readmemh({"tests/cases/", test_name, "/frames.hex"}, frames);
-    $readmemh({"tests/cases/", test_name, "/frames_dropped.hex"}, frames_dropped);
-    $readmemh({"tests/cases/", test_name, "/slips.hex"}, slips);
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
+    $readmemh({case_folder, "/", test_name, "/setup.hex"}, setup);
+    $readmemh({case_folder, "/", test_name, "/samples.hex"}, samples);
+    $readmemh({case_folder, "/", test_name, "/bus.hex"}, entries);
+    $readmemh({case_folder, "/", test_name, "/epochs.hex"}, epochs);
+    $readmemh({case_folder, "/", test_name, "/frames.hex"}, frames);
+    $readmemh({case_folder, "/", test_name, "/frames_dropped.hex"}, frames_dropped);
+    $readmemh({case_folder, "/", test_name, "/slips.hex"}, slips);
     line_count = int'(setup[0]);
     entry_count = int'(setup[1]);
     beam_id = setup[2][2:0];
@@ -370,6 +376,19 @@
     end
   endtask
 
+  // Reset falls off the sample grid
+  // A case can delay the fall of rst_sample_n within the clk_sample period,
+  // so that it also lands just before and after a rising edge. The rise
+  // stays on the falling edge.
+  task automatic late_fall(input real delay_ns);
+    fork
+      begin
+        #(delay_ns);
+        rst_sample_n <= 1'b0;
+      end
+    join_none
+  endtask
+
   always @(negedge clk_sample) begin
     if (loaded && !done) begin
       if (cycle >= FIRST_CHECKED_CYCLE) begin
@@ -378,7 +397,11 @@
       end
 
       if (cycle < line_count) begin
-        rst_sample_n <= samples[cycle][27];
+        if (rst_sample_n && !samples[cycle][27] && samples[cycle][31:28] != 0) begin
+          late_fall(period_ns * samples[cycle][31:28] / 16.0);
+        end else begin
+          rst_sample_n <= samples[cycle][27];
+        end
         in_valid <= samples[cycle][26];
         in_frame <= samples[cycle][25];
         in_i <= samples[cycle][23:12];
@@ -404,6 +427,7 @@
   int compare_from;
   logic [135:0] driven [0:7];
   int driven_entry [0:7];
+  realtime driven_edge [0:7];
   int bus_delay_low;
   int bus_delay_high;
   int bus_checks;
@@ -424,6 +448,7 @@
     for (int index = 0; index < 8; index++) begin
       driven[index] = '0;
       driven_entry[index] = -1;
+      driven_edge[index] = 0.0;
     end
   end
 
@@ -487,11 +512,117 @@
     end
   endtask
 
+  // Sample resets seen from the bus
+  realtime fabric_edge_time;
+  realtime sample_edge_time;
+  realtime fall_time;
+  realtime fall_phase;
+  realtime fall_sample_phase;
+  realtime rise_time;
+  realtime lost_fall_time;
+  int sent_before_fall;
+
+  initial begin
+    fabric_edge_time = 0.0;
+    sample_edge_time = 0.0;
+    fall_time = -1.0e9;
+    fall_phase = 0.0;
+    fall_sample_phase = 0.0;
+    rise_time = -1.0e9;
+    lost_fall_time = -1.0e9;
+    sent_before_fall = 0;
+  end
+
+  function automatic bit remap_for_us(input logic [135:0] word);
+    return word[135] && word[134:132] == beam_id && word[131:128] == 4'd1;
+  endfunction
+
+  always @(posedge clk_fabric) begin
+    fabric_edge_time = $realtime;
+  end
+
+  always @(posedge clk_sample) begin
+    sample_edge_time = $realtime;
+  end
+
+  always @(negedge rst_sample_n) begin
+    fall_time = $realtime;
+    fall_phase = fall_time - fabric_edge_time;
+    fall_sample_phase = fall_time - sample_edge_time;
+    sent_before_fall = 0;
+
+    // Edge times carry rounding, so a word counts as earlier only when it is
+    // half a cycle or more ahead of the last edge.
+    for (int index = 0; index < 8; index++) begin
+      if (remap_for_us(driven[index]) && driven_edge[index] < fabric_edge_time - FABRIC_HALF_NS) begin
+        sent_before_fall++;
+      end
+    end
+  end
+
+  always @(posedge rst_sample_n) begin
+    rise_time = $realtime;
+  end
+
+  // Offset 0 is the first clk_fabric edge after the fall of rst_sample_n
+  function automatic string reset_position(input realtime bus_time);
+    string text;
+    int offset;
+    offset = int'($floor((bus_time - fall_time) / FABRIC_PERIOD_NS));
+    text = $sformatf("offset %0d, rst_sample_n fell at %0.2f ns, %0.2f ns after a clk_fabric edge", offset, fall_time,
+                     fall_phase);
+    text = {text, $sformatf(" and %0.2f ns after a clk_sample edge", fall_sample_phase)};
+    text = {text, $sformatf(", remaps in the cycles before: %0d", sent_before_fall)};
+    if (rise_time > fall_time && bus_time > rise_time) begin
+      offset = int'($floor((bus_time - rise_time) / FABRIC_PERIOD_NS)) + 1;
+      text = {text, $sformatf(", edge %0d after the rise", offset)};
+    end
+    return text;
+  endfunction
+
+  // A remap placed at a sample reset is never applied, and its event is
+  // judged here from where it lands against rst_sample_n. The start values of
+  // the two clocks move their grids against each other by up to one cycle,
+  // so the case files cannot give the offset.
+  // The drop is required up to the second fabric edge after the rise. The
+  // sample side leaves reset two clk_sample edges after the rise, and its
+  // acknowledgment of the flush needs two more fabric edges to reach the
+  // write side.
+  task automatic check_reset_remap(input int source, input realtime bus_time);
+    string text;
+    bit outside;
+    text = $sformatf("fabric cycle %0d: remap of bus entry %0d", fabric_cycle, source);
+
+    // A word judged before its reset has fallen still sees the previous one
+    outside = bus_time < fall_time - FABRIC_PERIOD_NS;
+    outside |= rise_time > fall_time && bus_time > rise_time + 2.0 * FABRIC_PERIOD_NS;
+    if (outside) begin
+      if (evt_config_drop) begin
+        fail($sformatf("%s: evt_config_drop for a remap taken before the sample reset", text));
+      end
+    end else if (bus_time < fall_time && evt_config_drop) begin
+      $display("%s (%s) at the last edge before the fall was dropped with evt_config_drop", text,
+               reset_position(bus_time));
+    end else if (bus_time < fall_time) begin
+      $display("%s (%s) at the last edge before the fall was taken without an event", text, reset_position(bus_time));
+    end else if (!evt_config_drop) begin
+      $display("%t LOST %s (%s), no evt_config_drop", $time, text, reset_position(bus_time));
+      if (lost_fall_time != fall_time) begin
+        lost_fall_time = fall_time;
+        fail($sformatf("%s: remaps lost without evt_config_drop at the sample reset of %0.2f ns", text, fall_time));
+      end
+    end
+  endtask
+
   task automatic check_drop_event();
     int source;
     int code;
     source = driven_entry[1];
     code = (source >= 0) ? int'(entries[source][171:168]) : NO_EVENT;
+    if (code == AT_RESET) begin
+      check_reset_remap(source, driven_edge[1]);
+      return;
+    end
     if (evt_config_drop) begin
       if (in_fabric_reset) begin
         fail($sformatf("fabric cycle %0d: evt_config_drop during a fabric reset", fabric_cycle));
@@ -529,9 +660,11 @@
       for (int index = 7; index > 0; index--) begin
         driven[index] = driven[index - 1];
         driven_entry[index] = driven_entry[index - 1];
+        driven_edge[index] = driven_edge[index - 1];
       end
       driven[0] = filler();
       driven_entry[0] = -1;
+      driven_edge[0] = $realtime + FABRIC_HALF_NS;
       while (next_entry < entry_count && int'(entries[next_entry][167:136]) == fabric_cycle) begin
         if (entries[next_entry][175:172] == 4'd2) begin
           rst_fabric_n <= 1'b0;
