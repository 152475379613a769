module quarry_drain_merge #(
  // set on the node that drives the drain port
  parameter bit PORT_NODE = 1'b0
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         input0_valid,
  output logic         input0_ready,
  input  logic [255:0] input0_data,
  input  logic [31:0]  input0_header,
  input  logic         input0_first,
  input  logic         input0_last,
  input  logic         input1_valid,
  output logic         input1_ready,
  input  logic [255:0] input1_data,
  input  logic [31:0]  input1_header,
  input  logic         input1_first,
  input  logic         input1_last,
  output logic         output_valid,
  input  logic         output_ready,
  output logic [255:0] output_data,
  output logic [31:0]  output_header,
  output logic         output_first,
  output logic         output_last,
  output logic         occupied
);

  logic         grant;
  logic         grant_next;
  logic         in_packet;
  logic         in_packet_next;
  logic         granted_valid;
  logic         other_valid;
  logic         incoming;
  logic         incoming_last;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         main_enable;
  logic         skid_enable;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         main_clock;
  logic         skid_clock;
  logic [289:0] input0_beat;
  logic [289:0] input1_beat;
  logic [289:0] incoming_beat;
  logic [287:0] main_beat;
  logic [289:0] next_beat;
  logic [289:0] skid_beat;

  // selected input
  assign incoming = (input0_valid && input0_ready) || (input1_valid && input1_ready);
  assign input0_beat = {input0_first, input0_last, input0_header, input0_data};
  assign input1_beat = {input1_first, input1_last, input1_header, input1_data};
  assign incoming_last = grant ? input1_last : input0_last;
  assign granted_valid = grant ? input1_valid : input0_valid;
  assign other_valid = grant ? input0_valid : input1_valid;

  // packet round robin
  assign in_packet_next = incoming ? !incoming_last : in_packet;

  always_comb begin
    grant_next = grant;
    if (!in_packet_next && other_valid && ((incoming && incoming_last) || !granted_valid)) begin
      grant_next = !grant;
    end
  end

  // output register with skid
  assign main_free = !output_valid || output_ready;
  assign main_load = main_free && (skid_valid || incoming);
  assign skid_load = incoming && !main_free;
  assign skid_valid_next = (skid_valid || incoming) && !main_free;

  // At the drain port output_ready arrives late in the cycle and must reach no clock gate. There both gates
  // open on registered state alone (the skid's on every beat that meets a full output register), and
  // output_ready only selects whether the output register holds.
  assign main_enable = PORT_NODE ? skid_valid || incoming : main_load;
  assign skid_enable = PORT_NODE ? incoming && output_valid : skid_load;

  quarry_clock_gate u_main_gate (
    .clock       (core_clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clock (main_clock)
  );

  quarry_clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  // The grant and the skid's valid flag each select all 290 bits of a beat. Each group of 29 bits takes
  // both selects from registers of its own, loaded as grant and skid_valid are and kept apart in synthesis,
  // so that no select net spans the node's registers: one register drove 290 mux selects across the spine
  // and set the top's worst setup path after routing.
  localparam int SELECT_GROUPS = 10;
  localparam int GROUP_BITS = 29;

  logic [SELECT_GROUPS-1:0] grant_copy;
  logic [SELECT_GROUPS-1:0] skid_valid_copy;

  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_select
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        grant_copy[group] <= 1'b0;
        skid_valid_copy[group] <= 1'b0;
      end else begin
        grant_copy[group] <= grant_next;
        skid_valid_copy[group] <= skid_valid_next;
      end
    end

    assign incoming_beat[group*GROUP_BITS +: GROUP_BITS] = grant_copy[group]
      ? input1_beat[group*GROUP_BITS +: GROUP_BITS] : input0_beat[group*GROUP_BITS +: GROUP_BITS];
    assign next_beat[group*GROUP_BITS +: GROUP_BITS] = skid_valid_copy[group]
      ? skid_beat[group*GROUP_BITS +: GROUP_BITS] : incoming_beat[group*GROUP_BITS +: GROUP_BITS];
  end

  always_ff @(posedge main_clock) begin
    if (!PORT_NODE || main_free) begin
      main_beat <= next_beat[287:0];
    end
  end

  // The framing flags are reset so that the drain never shows an unknown
  // first or last flag, which the header and data may do before the first beat.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_first <= 1'b0;
      output_last <= 1'b0;
    end else if (main_load) begin
      output_first <= next_beat[289];
      output_last <= next_beat[288];
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= incoming_beat;
  end

  // the readies are registered, so the grant is decided one cycle ahead
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant <= 1'b0;
      in_packet <= 1'b0;
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      input0_ready <= 1'b0;
      input1_ready <= 1'b0;
    end else begin
      grant <= grant_next;
      in_packet <= in_packet_next;
      output_valid <= !main_free || skid_valid || incoming;
      skid_valid <= skid_valid_next;
      input0_ready <= !skid_valid_next && !grant_next;
      input1_ready <= !skid_valid_next && grant_next;
    end
  end

  assign {output_header, output_data} = main_beat;
  assign occupied = output_valid || skid_valid;

  // one input at a time
  assert property (@(posedge core_clk) disable iff (core_reset) !(input0_ready && input1_ready));

  // skid register never overwritten
  assert property (@(posedge core_clk) disable iff (core_reset) !incoming || !skid_valid);

  // every select copy follows its register
  assert property (@(posedge core_clk) disable iff (core_reset)
    grant_copy == {SELECT_GROUPS{grant}} && skid_valid_copy == {SELECT_GROUPS{skid_valid}});

  // no switch inside a packet
  assert property (@(posedge core_clk) disable iff (core_reset) !in_packet || grant == $past(grant));

endmodule
