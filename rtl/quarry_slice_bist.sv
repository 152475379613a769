module quarry_slice_bist (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         bist_start,
  output logic         bist_active,
  output logic         bist_finished,
  output logic [4:0]   bist_done,
  output logic [4:0]   bist_fail,
  output logic         bist_select,
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_write_data,
  input  logic [127:0] bank_read_data0,
  input  logic [127:0] bank_read_data1,
  input  logic [127:0] bank_read_data2,
  input  logic [127:0] bank_read_data3,
  output logic         map_read_enable,
  output logic [6:0]   map_read_address,
  output logic         map_write_enable,
  output logic [6:0]   map_write_address,
  output logic [63:0]  map_write_data,
  input  logic [63:0]  map_read_data
);

  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       start_taken;
  logic       single;
  logic       descending;
  logic       write_now;
  logic       inverted;
  logic       address_last;
  logic       element_end;
  logic       run_end;
  logic [2:0] element_next;

  logic       operation_enable;
  logic       operation_write;
  logic       operation_last;
  logic [7:0] operation_address;
  logic       pattern_even;
  logic       pattern_odd;

  logic        compare_banks;
  logic        compare_map;
  logic        compare_last;
  logic        expected_even;
  logic        expected_odd;
  logic [15:0] expected;

  logic [511:0] bank_read_data;
  logic [31:0]  bank_mismatch;
  logic [3:0]   map_mismatch;
  logic         mismatch_last;
  logic         run_done;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  always_comb begin
    start_taken = bist_start && !bist_active;
    single = element == 3'd0 || element == 3'd5;
    descending = element >= 3'd3;
    write_now = element == 3'd0 || second;
    inverted = second ^ (element == 3'd2 || element == 3'd4);
    address_last = descending ? address == 8'd0 : address == 8'd255;
    element_end = address_last && (single || second);
    run_end = element_end && element == 3'd5 && checkerboard;
    element_next = element == 3'd5 ? 3'd0 : element + 3'd1;
  end

  // sequencer, solid background first, then checkerboard
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running <= 1'b0;
    end else if (start_taken) begin
      running <= 1'b1;
    end else if (run_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_taken) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      second <= !single && !second;
      if (element_end) begin
        element <= element_next;
        address <= {8{element_next >= 3'd3}};
      end else if (single || second) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
      if (element_end && element == 3'd5) begin
        checkerboard <= 1'b1;
      end
    end
  end

  // operation registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      operation_enable <= 1'b0;
      operation_write <= 1'b0;
      map_read_enable <= 1'b0;
      map_write_enable <= 1'b0;
      operation_last <= 1'b0;
    end else begin
      operation_enable <= running;
      operation_write <= running && write_now;
      // the map takes addresses 0 to 127, so its last read is also the last read of the banks
      map_read_enable <= running && !write_now && !address[7];
      map_write_enable <= running && write_now && !address[7];
      operation_last <= running && run_end;
    end
  end

  always_ff @(posedge core_clk) begin
    operation_address <= address;
    pattern_even <= inverted ^ (checkerboard && address[0]);
    pattern_odd <= inverted ^ (checkerboard && !address[0]);
  end

  // macro ports
  assign bist_select = bist_active;
  assign bank_enable = {4{operation_enable}};
  assign bank_write = {4{operation_write}};
  assign bank_address = operation_address;
  assign bank_write_data = {64{pattern_odd, pattern_even}};
  assign map_read_address = operation_address[6:0];
  assign map_write_address = operation_address[6:0];
  assign map_write_data = {32{pattern_odd, pattern_even}};

  // read data arrives the cycle after the read
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      compare_banks <= 1'b0;
      compare_map <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_banks <= operation_enable && !operation_write;
      compare_map <= map_read_enable;
      compare_last <= operation_last;
    end
  end

  always_ff @(posedge core_clk) begin
    expected_even <= pattern_even;
    expected_odd <= pattern_odd;
  end

  assign expected = {8{expected_odd, expected_even}};
  assign bank_read_data = {bank_read_data3, bank_read_data2, bank_read_data1, bank_read_data0};

  // compare in 16-bit groups, merged into fail one cycle later
  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 32; group++) begin
      bank_mismatch[group] <= compare_banks && bank_read_data[16*group +: 16] != expected;
    end
    for (int group = 0; group < 4; group++) begin
      map_mismatch[group] <= compare_map && map_read_data[16*group +: 16] != expected;
    end
  end

  // finished is raised in the last active cycle, so the tracker's fill follows active without a gap
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mismatch_last <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      mismatch_last <= compare_last;
      bist_finished <= mismatch_last;
    end
  end

  // results
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bist_active <= 1'b0;
      bist_fail <= 5'd0;
      run_done <= 1'b0;
    end else if (start_taken) begin
      bist_active <= 1'b1;
      bist_fail <= 5'd0;
      run_done <= 1'b0;
    end else begin
      bist_fail <= bist_fail | {|map_mismatch, |bank_mismatch[31:24], |bank_mismatch[23:16], |bank_mismatch[15:8], |bank_mismatch[7:0]};
      if (bist_finished) begin
        bist_active <= 1'b0;
        run_done <= 1'b1;
      end
    end
  end

  assign bist_done = {5{run_done}};

  // macros driven only while selected
  assert property (@(posedge core_clk) core_reset || !(operation_enable || map_read_enable || map_write_enable) || bist_select);

  // no compare left once done
  assert property (@(posedge core_clk) core_reset || !run_done || !(compare_banks || compare_map || |bank_mismatch || |map_mismatch));

endmodule
