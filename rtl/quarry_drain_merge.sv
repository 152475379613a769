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

  localparam int SELECT_GROUPS = 10;
  localparam int GROUP_BITS = 29;
  localparam int PORT_GROUP_BITS = 16;
  localparam int PORT_GROUPS = 19;

  logic         grant;
  logic         grant_next;
  logic         in_packet;
  logic         in_packet_next;
  logic         granted_valid;
  logic         other_valid;
  logic         incoming;
  logic         incoming_last;
  logic         next_ready;
  logic [289:0] input0_beat;
  logic [289:0] input1_beat;
  logic [289:0] incoming_beat;

  logic [SELECT_GROUPS-1:0] grant_copy;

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

  // The grant selects all 290 bits of a beat. Each group of 29 bits takes it from a register of its own,
  // loaded as grant is and kept apart in synthesis, so that no select net spans the node's registers: one
  // register drove 290 mux selects across the spine and set the top's worst setup path after routing.
  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_grant
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        grant_copy[group] <= 1'b0;
      end else begin
        grant_copy[group] <= grant_next;
      end
    end

    assign incoming_beat[group*GROUP_BITS +: GROUP_BITS] = grant_copy[group]
      ? input1_beat[group*GROUP_BITS +: GROUP_BITS] : input0_beat[group*GROUP_BITS +: GROUP_BITS];
  end

  if (!PORT_NODE) begin : g_skid
    // output register with skid
    logic         main_free;
    logic         main_load;
    logic         skid_load;
    logic         skid_valid;
    logic         skid_valid_next;
    logic         main_clock;
    logic         skid_clock;
    logic [287:0] main_beat;
    logic [289:0] next_beat;
    logic [289:0] skid_beat;
    logic [SELECT_GROUPS-1:0] skid_valid_copy;

    assign main_free = !output_valid || output_ready;
    assign main_load = main_free && (skid_valid || incoming);
    assign skid_load = incoming && !main_free;
    assign skid_valid_next = (skid_valid || incoming) && !main_free;
    assign next_ready = !skid_valid_next;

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

    // the skid's valid flag selects all 290 bits too, and is copied by group as the grant is
    for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_select
      (* keep *)
      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          skid_valid_copy[group] <= 1'b0;
        end else begin
          skid_valid_copy[group] <= skid_valid_next;
        end
      end

      assign next_beat[group*GROUP_BITS +: GROUP_BITS] = skid_valid_copy[group]
        ? skid_beat[group*GROUP_BITS +: GROUP_BITS] : incoming_beat[group*GROUP_BITS +: GROUP_BITS];
    end

    always_ff @(posedge main_clock) begin
      main_beat <= next_beat[287:0];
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

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        output_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        output_valid <= !main_free || skid_valid || incoming;
        skid_valid <= skid_valid_next;
      end
    end

    assign {output_header, output_data} = main_beat;
    assign occupied = output_valid || skid_valid;

    // skid register never overwritten
    assert property (@(posedge core_clk) disable iff (core_reset) !incoming || !skid_valid);

    // every select copy follows its register
    assert property (@(posedge core_clk) disable iff (core_reset)
      grant_copy == {SELECT_GROUPS{grant}} && skid_valid_copy == {SELECT_GROUPS{skid_valid}});
  end else begin : g_buffer
    // At the drain port output_ready arrives late in the cycle. The node holds up to two beats in two
    // entries that are written in turn and read in turn, and the port shows the entry that the read
    // pointer names. A beat is written on registered state alone and never moves between entries, so
    // output_ready reaches only the pointer, the count and the readies, all registers, and no clock
    // gate or data register.
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   count;
    logic [1:0]   count_kept;
    logic [1:0]   count_taken;
    logic [1:0]   count_next;
    logic         entry0_clock;
    logic         entry1_clock;
    logic [287:0] entry0_beat;
    logic [287:0] entry1_beat;
    logic [1:0]   entry0_flags;
    logic [1:0]   entry1_flags;
    logic [289:0] entry0_full;
    logic [289:0] entry1_full;
    logic [289:0] shown_beat;
    logic [PORT_GROUPS-1:0] read_copy;

    // Every register that output_ready reaches takes it as the last select, between two next values made
    // from registered state, so that its path in the node can be a single gate deep.
    assign count_kept = count + {1'b0, incoming};
    assign count_taken = count_kept - {1'b0, output_valid};
    assign count_next = output_ready ? count_taken : count_kept;
    assign next_ready = output_ready ? count_taken != 2'd2 : count_kept != 2'd2;

    quarry_clock_gate u_entry0_gate (
      .clock       (core_clk),
      .enable      (incoming && !write_pointer),
      .test_enable (scan_en),
      .gated_clock (entry0_clock)
    );

    quarry_clock_gate u_entry1_gate (
      .clock       (core_clk),
      .enable      (incoming && write_pointer),
      .test_enable (scan_en),
      .gated_clock (entry1_clock)
    );

    always_ff @(posedge entry0_clock) begin
      entry0_beat <= incoming_beat[287:0];
    end

    always_ff @(posedge entry1_clock) begin
      entry1_beat <= incoming_beat[287:0];
    end

    // The framing flags are reset so that the drain never shows an unknown
    // first or last flag, which the header and data may do before the first beat.
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        entry0_flags <= 2'b00;
        entry1_flags <= 2'b00;
      end else if (incoming) begin
        if (write_pointer) begin
          entry1_flags <= incoming_beat[289:288];
        end else begin
          entry0_flags <= incoming_beat[289:288];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        count <= count_next;
        write_pointer <= write_pointer ^ incoming;
        read_pointer <= output_ready ? read_pointer ^ output_valid : read_pointer;
        output_valid <= output_ready ? count_taken != 2'd0 : count_kept != 2'd0;
      end
    end

    // The read pointer selects all 290 bits at the port, and is copied by group as the grant is. The
    // groups are of 16 bits, since the port's output paths start at these copies and have 450 ps.
    assign entry0_full = {entry0_flags, entry0_beat};
    assign entry1_full = {entry1_flags, entry1_beat};

    for (genvar group = 0; group < PORT_GROUPS; group++) begin : g_select
      localparam int LOW = group * PORT_GROUP_BITS;
      localparam int WIDTH = 290 - LOW < PORT_GROUP_BITS ? 290 - LOW : PORT_GROUP_BITS;

      (* keep *)
      always_ff @(posedge core_clk) begin
        if (core_reset) begin
          read_copy[group] <= 1'b0;
        end else begin
          read_copy[group] <= output_ready ? read_pointer ^ output_valid : read_pointer;
        end
      end

      assign shown_beat[LOW +: WIDTH] = read_copy[group] ? entry1_full[LOW +: WIDTH] : entry0_full[LOW +: WIDTH];
    end

    assign {output_first, output_last, output_header, output_data} = shown_beat;
    assign occupied = output_valid;

    // no beat is written into a full buffer, and the entry shown is never the one written while it is held
    assert property (@(posedge core_clk) disable iff (core_reset) !(incoming && count == 2'd2));
    assert property (@(posedge core_clk) disable iff (core_reset)
      write_pointer == (read_pointer ^ count[0]) && output_valid == (count != 2'd0));

    // every select copy follows its register
    assert property (@(posedge core_clk) disable iff (core_reset)
      grant_copy == {SELECT_GROUPS{grant}} && read_copy == {PORT_GROUPS{read_pointer}});
  end

  // the readies are registered, so the grant is decided one cycle ahead
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant <= 1'b0;
      in_packet <= 1'b0;
      input0_ready <= 1'b0;
      input1_ready <= 1'b0;
    end else begin
      grant <= grant_next;
      in_packet <= in_packet_next;
      input0_ready <= next_ready && !grant_next;
      input1_ready <= next_ready && grant_next;
    end
  end

  // one input at a time
  assert property (@(posedge core_clk) disable iff (core_reset) !(input0_ready && input1_ready));

  // no switch inside a packet
  assert property (@(posedge core_clk) disable iff (core_reset) !in_packet || grant == $past(grant));

endmodule
