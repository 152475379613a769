module quarry_spine_stage (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         input_valid,
  output logic         input_ready,
  input  logic [255:0] input_data,
  input  logic [31:0]  input_header,
  input  logic         input_first,
  input  logic         input_last,
  output logic         output_valid,
  input  logic         output_ready,
  output logic [255:0] output_data,
  output logic [31:0]  output_header,
  output logic         output_first,
  output logic         output_last,
  output logic         occupied
);

  logic         incoming;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         main_clock;
  logic         skid_clock;
  logic [289:0] incoming_beat;
  logic [289:0] main_beat;
  logic [289:0] skid_beat;

  assign incoming = input_valid && input_ready;
  assign incoming_beat = {input_first, input_last, input_header, input_data};
  assign main_free = !output_valid || output_ready;
  assign main_load = main_free && (skid_valid || incoming);
  assign skid_load = incoming && !main_free;
  assign skid_valid_next = (skid_valid || incoming) && !main_free;

  // beat registers
  quarry_clock_gate u_main_gate (
    .clock       (core_clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clock (main_clock)
  );

  quarry_clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_beat <= skid_valid ? skid_beat : incoming_beat;
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= incoming_beat;
  end

  // occupancy and ready
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      output_valid <= !main_free || skid_valid || incoming;
      skid_valid <= skid_valid_next;
      input_ready <= !skid_valid_next;
    end
  end

  assign {output_first, output_last, output_header, output_data} = main_beat;
  assign occupied = output_valid || skid_valid;

  // skid register never overwritten
  assert property (@(posedge core_clk) disable iff (core_reset) !incoming || !skid_valid);

endmodule
