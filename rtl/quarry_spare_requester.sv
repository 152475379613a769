module quarry_spare_requester (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [21:0]  word_address,
  input  logic [1:0]   word_width,
  output logic         cluster_request_valid,
  input  logic         cluster_request_ready,
  output logic [21:0]  cluster_request_address,
  output logic [1:0]   cluster_request_width,
  input  logic         cluster_response_valid,
  input  logic [127:0] cluster_response_data,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  output logic         request_idle,
  output logic         empty
);

  // One credit per word between the walker handshake and the pop by the
  // coalescer. The loop is the 8-cycle worst response latency plus four
  // register stages, so 12 credits keep one word per cycle in flight.
  localparam int CREDITS = 12;
  localparam int STORE_ENTRIES = CREDITS - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_ENTRIES);

  logic [2:0]               quiet_count;
  logic                     quiet_done;
  logic [3:0]               credits;
  logic                     word_take;
  logic                     request_free;
  logic                     port_take;
  logic                     skid_valid;
  logic [23:0]              skid_payload;
  logic [3:0]               outstanding;
  logic                     response_valid_q;
  logic                     response_clock;
  logic [127:0]             response_data_q;
  logic                     response_keep;
  logic                     read_take;
  logic                     head_free;
  logic [3:0]               store_count;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     to_head;
  logic                     to_store;
  logic                     from_store;
  logic                     head_clock;
  logic [127:0]             store_data [STORE_ENTRIES];

  // quiet time after reset
  // The first request leaves 8 cycles after a reset, later than any
  // response to a request taken before it.
  assign quiet_done = quiet_count == 3'd7;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      quiet_count <= '0;
    else if (!quiet_done)
      quiet_count <= quiet_count + 3'd1;
  end

  // request stage with skid
  // The skid keeps cluster_request_ready out of the walker's logic.
  assign word_ready = quiet_done && !skid_valid && credits != 4'd0;
  assign word_take = word_valid && word_ready;
  assign request_free = !cluster_request_valid || cluster_request_ready;
  assign port_take = cluster_request_valid && cluster_request_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cluster_request_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (request_free) begin
      cluster_request_valid <= skid_valid || word_take;
      skid_valid <= 1'b0;
    end else if (word_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_take)
      skid_payload <= {word_width, word_address};
  end

  always_ff @(posedge core_clk) begin
    if (request_free && (skid_valid || word_take))
      {cluster_request_width, cluster_request_address} <= skid_valid ? skid_payload : {word_width, word_address};
  end

  // credits
  always_ff @(posedge core_clk) begin
    if (core_reset)
      credits <= 4'(CREDITS);
    else
      credits <= credits - 4'(word_take) + 4'(read_take);
  end

  assign empty = credits == 4'(CREDITS);
  assign request_idle = !cluster_request_valid && !skid_valid;

  // response input register
  quarry_clock_gate u_response_gate (
    .clock       (core_clk),
    .enable      (cluster_response_valid),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data_q <= cluster_response_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      response_valid_q <= 1'b0;
    else
      response_valid_q <= cluster_response_valid;
  end

  // Responses to requests taken before a core reset can still arrive
  // after it. They find nothing outstanding and are dropped.
  assign response_keep = response_valid_q && outstanding != 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + 4'(port_take) - 4'(response_keep);
  end

  // response buffer, head register in front of the store
  assign read_take = read_valid && read_ready;
  assign head_free = !read_valid || read_ready;
  assign to_head = response_keep && head_free && store_count == 4'd0;
  assign to_store = response_keep && !to_head;
  assign from_store = head_free && store_count != 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      store_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      read_valid <= to_head || from_store || (read_valid && !read_ready);
      store_count <= store_count + 4'(to_store) - 4'(from_store);
      if (to_store)
        write_pointer <= write_pointer == POINTER_WIDTH'(STORE_ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      if (from_store)
        read_pointer <= read_pointer == POINTER_WIDTH'(STORE_ENTRIES - 1) ? '0 : read_pointer + 1'b1;
    end
  end

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_store
    logic         entry_clock;
    logic [127:0] entry_data;

    quarry_clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (to_store && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= response_data_q;
    end

    assign store_data[entry] = entry_data;
  end

  quarry_clock_gate u_head_gate (
    .clock       (core_clk),
    .enable      (to_head || from_store),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    read_data <= from_store ? store_data[read_pointer] : response_data_q;
  end

  // store never overflows
  assert property (@(posedge core_clk) disable iff (core_reset) !(to_store && store_count == 4'(STORE_ENTRIES)));

  // credits never exceed the buffer
  assert property (@(posedge core_clk) disable iff (core_reset) credits <= 4'(CREDITS) && outstanding <= 4'(CREDITS));

  // nothing is popped that was not requested
  assert property (@(posedge core_clk) disable iff (core_reset) !(read_take && !word_take && credits == 4'(CREDITS)));

endmodule
