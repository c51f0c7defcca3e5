// Input stream port

module stream_in (
  input  logic         clk,
  input  logic         reset_pin,
  input  logic         reset_early,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         head_valid,
  output logic         head_config,
  output logic         head_last,
  output logic [127:0] head_data,
  input  logic         pop,
  input  logic         record_done,
  input  logic         status_sent,
  output logic         kind_mismatch,
  output logic         rate_exceeded
);

  localparam int QUEUE_DEPTH = 3;

  logic         accept;
  logic         packet_open;
  logic         packet_config;
  logic         word_config;
  logic         record_closing;
  logic         record_closed;
  logic         record_closed_next;
  logic         config_closing;
  logic         config_closed;
  logic         config_closed_next;

  logic         pin_clock;
  logic         pin_load;
  logic         pin_move;
  logic         pin_valid;
  logic         pin_last;
  logic         pin_config;
  logic [127:0] pin_data;

  logic [1:0]   queue_count;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         queue_empty;
  logic         queue_full;
  logic         queue_read;
  logic         queue_write;
  logic [129:0] queue_word [QUEUE_DEPTH];

  logic         head_clock;
  logic         head_free;
  logic         head_load;
  logic [129:0] head_next;
  logic [129:0] head_word;

  logic [2:0]   occupancy;
  logic         room;
  logic         ready_next;

  // Take a word at the pins
  assign accept = s_axis_tvalid & s_axis_tready;

  // Give every word the kind of its packet's first word
  assign word_config = packet_open ? packet_config : s_axis_tuser;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_config <= 1'b0;
    end else if (accept) begin
      packet_open <= ~s_axis_tlast;
      packet_config <= word_config;
    end
  end

  // Hold the port closed from a record's last word to the end of its flush
  assign record_closing = accept & s_axis_tlast & ~word_config;
  assign record_closed_next = record_closing | (record_closed & ~record_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_closed <= 1'b0;
    end else begin
      record_closed <= record_closed_next;
    end
  end

  // Hold the port closed from a configuration packet's last word until the
  // buffer is empty, so that every command of the packet has been applied and
  // the next record's first word is accepted with nothing ahead of it
  assign config_closing = accept & s_axis_tlast & word_config;
  assign config_closed_next = config_closing | (config_closed & (occupancy != 3'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_closed <= 1'b0;
    end else begin
      config_closed <= config_closed_next;
    end
  end

  // Register the word at the pins
  // The register holds its word only while the buffer is full, and tready is low then.
  assign pin_move = pin_valid & (~queue_full | head_free);
  assign pin_load = ~pin_valid | pin_move;

  clock_gate pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
    pin_config <= word_config;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept | (pin_valid & ~pin_move);
    end
  end

  // Route the pin word to the head when nothing waits, else to the queue
  // The consumers read the head straight from its register, so that their decode
  // does not start behind a wide read multiplexer.
  assign head_free = ~head_valid | pop;
  assign queue_empty = (queue_count == 2'd0);
  assign queue_full = (queue_count == 2'(QUEUE_DEPTH));
  assign queue_read = head_free & ~queue_empty;
  assign queue_write = pin_move & ~(head_free & queue_empty);
  assign head_load = head_free & (~queue_empty | pin_valid);

  // Write the queue
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic         entry_clock;
    logic [129:0] stored;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (queue_write & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {pin_config, pin_last, pin_data};
    end

    assign queue_word[i] = stored;
  end

  // Track the queue pointers, which count modulo three
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
      if (queue_write) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_read) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // Load the head with the oldest waiting word
  assign head_next = queue_empty ? {pin_config, pin_last, pin_data} : queue_word[read_pointer];

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | head_load;
    end
  end

  assign head_data = head_word[127:0];
  assign head_last = head_word[128];
  assign head_config = head_word[129];

  // Keep room for one more word after the next edge
  // The head, the queue and the pin register hold five words together, so tready
  // may stay high at four and a word taken in the next cycle still has a place.
  assign occupancy = 3'(head_valid) + 3'(queue_count) + 3'(pin_valid);
  assign room = accept ? (occupancy <= 3'd3) | (pop & (occupancy == 3'd4))
                       : (occupancy <= 3'd4) | pop;

  // Drive tready from a register
  // The rst_n pin and its register clear it ahead of the clones, so that no word
  // is taken in a cycle whose edge resets the logic behind the port.
  assign ready_next = reset_pin & reset_early & reset_n & ~record_closed_next & ~config_closed_next & room;

  always_ff @(posedge clk) begin
    s_axis_tready <= ready_next;
  end

  // Collect the input flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kind_mismatch <= 1'b0;
      rate_exceeded <= 1'b0;
    end else begin
      kind_mismatch <= (accept & packet_open & (s_axis_tuser ^ packet_config))
                       | (kind_mismatch & ~status_sent);
      rate_exceeded <= (occupancy == 3'd5 & ~head_config) | (rate_exceeded & ~status_sent);
    end
  end

endmodule
