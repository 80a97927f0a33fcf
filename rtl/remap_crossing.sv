// Eight-entry FIFO that carries remap payloads from clk_fabric to clk_sample.
// The pointers cross as Gray codes through two-stage synchronizers, and the
// read side keeps the oldest word in an output register (remap_valid).
// A reset of either domain empties the FIFO through a request and acknowledge
// handshake, so the pointers are only ever cleared synchronously and never
// while the other side can use them.
module remap_crossing (
  input  logic         clk_fabric,
  input  logic         fabric_reset_n,
  input  logic         clk_sample,
  input  logic         sample_reset_n,
  input  logic         sample_reset_fabric_n,
  input  logic         fabric_reset_sample_n,
  input  logic         scan_en,
  input  logic         fifo_push,
  input  logic [104:0] fifo_payload,
  output logic         fifo_ready,
  output logic         fifo_open,
  output logic         remap_valid,
  output logic [104:0] remap_payload,
  input  logic         remap_pop
);

  typedef enum logic [1:0] {
    RUN            = 2'd0,
    STOP_REQUESTED = 2'd1,
    CLEARED        = 2'd2
  } write_state_t;

  write_state_t write_state;
  write_state_t write_state_next;
  logic         stop_request;
  logic         stop_request_next;
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_next;
  logic         clear_write_pointer;
  logic         full_next;
  logic         flush_ack_seen;
  logic         read_halted_seen;
  logic [3:0]   read_gray_seen;
  logic         write_open;

  logic [7:0][104:0] fifo_words;

  logic         read_running;
  logic         read_halted;
  logic         flush_ack;
  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_next;
  logic [3:0]   popped_next;
  logic [3:0]   read_gray;
  logic         load_output;
  logic         remap_valid_next;
  logic         stop_request_seen;
  logic [3:0]   write_gray_seen;
  logic         output_clk;

  // Crossings into clk_fabric
  bit_sync u_sync_flush_ack (
    .clk      (clk_fabric),
    .reset_n  (1'b1),
    .data_in  (flush_ack),
    .data_out (flush_ack_seen)
  );

  bit_sync u_sync_read_halted (
    .clk      (clk_fabric),
    .reset_n  (1'b1),
    .data_in  (read_halted),
    .data_out (read_halted_seen)
  );

  // The synchronizers carry no reset, so the copy on the other side always
  // follows the real pointer and no reset can fake an empty FIFO.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
    bit_sync u_sync (
      .clk      (clk_fabric),
      .reset_n  (1'b1),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  // Crossings into clk_sample
  bit_sync u_sync_stop_request (
    .clk      (clk_sample),
    .reset_n  (1'b1),
    .data_in  (stop_request),
    .data_out (stop_request_seen)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
    bit_sync u_sync (
      .clk      (clk_sample),
      .reset_n  (1'b1),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  // Write side flush control
  // A stop request is raised only while the acknowledge is seen low, so every
  // acknowledge seen high answers the current request. After a fabric reset
  // the request keeps its value and STOP_REQUESTED first waits for the old
  // acknowledge to fall.
  always_comb begin
    write_state_next = write_state;
    stop_request_next = stop_request;
    case (write_state)
      RUN: begin
        if (read_halted_seen) begin
          write_state_next = STOP_REQUESTED;
          stop_request_next = 1'b1;
        end
      end
      STOP_REQUESTED: begin
        if (stop_request) begin
          if (flush_ack_seen) begin
            write_state_next = CLEARED;
          end
        end else if (!flush_ack_seen) begin
          stop_request_next = 1'b1;
        end
      end
      CLEARED: begin
        if (stop_request) begin
          if (!read_halted_seen) begin
            stop_request_next = 1'b0;
          end
        end else if (!flush_ack_seen) begin
          if (read_halted_seen) begin
            write_state_next = STOP_REQUESTED;
            stop_request_next = 1'b1;
          end else if (read_gray_seen == 4'd0) begin
            // the read pointer copy must show zero too, or the first pushes
            // would be judged against a stale fill level
            write_state_next = RUN;
          end
        end
      end
      default: begin
        write_state_next = STOP_REQUESTED;
      end
    endcase
  end

  assign clear_write_pointer = (write_state == STOP_REQUESTED) & stop_request & flush_ack_seen;

  always_comb begin
    if (clear_write_pointer) begin
      write_pointer_next = 4'd0;
    end else if (fifo_push) begin
      write_pointer_next = write_pointer + 4'd1;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
  assign full_next = (write_gray_next == {~read_gray_seen[3:2], read_gray_seen[1:0]});

  always_ff @(posedge clk_fabric or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      write_state <= STOP_REQUESTED;
      fifo_ready <= 1'b0;
    end else begin
      write_state <= write_state_next;
      fifo_ready <= (write_state_next == RUN) & ~full_next;
    end
  end

  // Write side closed by a sample reset
  // read_halted takes two fabric edges to arrive here, and fifo_ready falls
  // one edge later. write_open closes the FIFO at the fall of rst_sample_n,
  // through the sample reset's own synchronizer in this domain, and opens
  // again only once read_halted_seen has taken over. A remap in that window
  // is dropped with an event.
  always_ff @(posedge clk_fabric or negedge sample_reset_fabric_n) begin
    if (!sample_reset_fabric_n) begin
      write_open <= 1'b0;
    end else if (read_halted_seen) begin
      write_open <= 1'b1;
    end
  end

  assign fifo_open = fifo_ready & write_open;

  // Pointers and the request have no asynchronous reset. They change only on
  // a clock edge of their own domain, also while that domain is in reset.
  always_ff @(posedge clk_fabric) begin
    stop_request <= stop_request_next;
    write_pointer <= write_pointer_next;
    write_gray <= write_gray_next;
  end

  // FIFO words
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [104:0] word;

    clock_gate u_gate (
      .clk         (clk_fabric),
      .enable      (fifo_push & (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= fifo_payload;
    end

    assign fifo_words[entry] = word;
  end

  // Read side flush control
  // A sample reset sets read_halted, which the write side answers with a stop
  // request. The read side resumes only after that request has come and gone,
  // and the acknowledge is raised only in answer to a request.
  //
  // A fabric reset halts the read side as a sample reset does, from the first
  // clk_sample edge after the fall of rst_fabric_n: fabric_reset_sample_n
  // falls with the port, through the fabric reset's own synchronizer in this
  // domain, and clears read_halted's, read_running's and remap_valid's next
  // state. A word written at or after the fall shows in write_gray_seen two
  // sample edges later at the earliest, so it is never loaded. The halt acts
  // at an edge, not through the reset pins, because remap_valid reaches the
  // loader's registers within the cycle: cleared at once, it could be taken
  // by some of them and not by others.
  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      read_halted <= 1'b1;
    end else if (!fabric_reset_sample_n) begin
      read_halted <= 1'b1;
    end else if (stop_request_seen) begin
      read_halted <= 1'b0;
    end
  end

  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      read_running <= 1'b0;
    end else if (!fabric_reset_sample_n) begin
      read_running <= 1'b0;
    end else if (read_running) begin
      if (stop_request_seen) begin
        read_running <= 1'b0;
      end
    end else if (!stop_request_seen && !read_halted && flush_ack && write_gray_seen == 4'd0) begin
      read_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (!read_running) begin
      if (stop_request_seen) begin
        if (read_gray == 4'd0) begin
          flush_ack <= 1'b1;
        end
      end else if (read_halted) begin
        flush_ack <= 1'b0;
      end else if (flush_ack && write_gray_seen == 4'd0) begin
        flush_ack <= 1'b0;
      end
    end
  end

  // Read pointer and output word
  // read_pointer counts the words moved into the output register. The write
  // side is shown the popped count instead, so the word in the output register
  // still takes its entry and the FIFO holds exactly eight words.
  assign load_output = read_running & ~stop_request_seen & (~remap_valid | remap_pop)
                     & ((read_pointer ^ (read_pointer >> 1)) != write_gray_seen);

  always_comb begin
    if (!read_running || stop_request_seen) begin
      read_pointer_next = 4'd0;
      remap_valid_next = 1'b0;
    end else if (load_output) begin
      read_pointer_next = read_pointer + 4'd1;
      remap_valid_next = 1'b1;
    end else begin
      read_pointer_next = read_pointer;
      remap_valid_next = remap_valid & ~remap_pop;
    end
  end

  assign popped_next = read_pointer_next - {3'd0, remap_valid_next};

  always_ff @(posedge clk_sample) begin
    read_pointer <= read_pointer_next;
    read_gray <= popped_next ^ (popped_next >> 1);
  end

  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      remap_valid <= 1'b0;
    end else begin
      remap_valid <= remap_valid_next & fabric_reset_sample_n;
    end
  end

  // The word was written at least two sample edges before the synchronized
  // write pointer enables this load, so the crossing is qualified.
  clock_gate u_output_gate (
    .clk         (clk_sample),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    remap_payload <= fifo_words[read_pointer[2:0]];
  end

endmodule
