module quarry_coalescer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         page_valid,
  output logic         page_ready,
  // only bits 31:16 and 12:0 of a header can be nonzero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  page_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [127:0] read_data,
  output logic         half_valid,
  input  logic         half_ready,
  output logic [127:0] half_data,
  output logic         empty
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_DATA
  } phase_t;

  phase_t       phase;
  logic         pending_valid;
  logic [28:0]  pending_header;
  logic [1:0]   width;
  logic [1:0]   word_count;
  logic [4:0]   half_count;
  logic         half_free;
  logic         start_page;
  logic         header_high;
  logic         word_take;
  logic         word_closes_half;
  logic         half_done;
  logic         data_clock;
  logic [127:0] packed_data;

  // next page command
  assign page_ready = !pending_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      pending_valid <= 1'b0;
    else if (page_valid && page_ready)
      pending_valid <= 1'b1;
    else if (start_page)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (page_valid && page_ready)
      pending_header <= {page_header[31:16], page_header[12:0]};
  end

  // sequencing
  assign half_free = !half_valid || half_ready;
  assign start_page = phase == PHASE_IDLE && pending_valid && half_free;
  assign header_high = phase == PHASE_HEADER && half_free;
  assign read_ready = phase == PHASE_DATA && half_free;
  assign word_take = read_valid && read_ready;

  always_comb begin
    case (width)
      2'd0: word_closes_half = word_count == 2'd3;
      2'd1: word_closes_half = word_count[0];
      default: word_closes_half = 1'b1;
    endcase
  end

  assign half_done = word_take && word_closes_half;

  // Both counters wrap to zero at the end of a page, so a new page
  // needs no clear.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
      half_valid <= 1'b0;
      word_count <= '0;
      half_count <= '0;
    end else begin
      half_valid <= start_page || header_high || half_done || (half_valid && !half_ready);
      if (start_page)
        phase <= PHASE_HEADER;
      if (header_high)
        phase <= PHASE_DATA;
      if (word_take)
        word_count <= word_closes_half ? 2'd0 : word_count + 2'd1;
      if (half_done) begin
        half_count <= half_count + 5'd1;
        if (half_count == 5'd31)
          phase <= PHASE_IDLE;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_page)
      width <= pending_header[14:13];
  end

  // Words shift in from the top, so the first word of a half line ends
  // up in its low bits.
  always_comb begin
    case (width)
      2'd0: packed_data = {read_data[31:0], half_data[127:32]};
      2'd1: packed_data = {read_data[63:0], half_data[127:64]};
      default: packed_data = read_data;
    endcase
  end

  quarry_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (start_page || header_high || word_take),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  // header line low half, high half zero, then data
  always_ff @(posedge data_clock) begin
    if (start_page)
      half_data <= {96'b0, pending_header[28:13], 3'b0, pending_header[12:0]};
    else if (header_high)
      half_data <= '0;
    else
      half_data <= packed_data;
  end

  assign empty = !pending_valid && phase == PHASE_IDLE && !half_valid;

  // the assembly register is never overwritten while it waits
  assert property (@(posedge core_clk) disable iff (core_reset) !(half_valid && !half_ready && (start_page || header_high || word_take)));

endmodule
