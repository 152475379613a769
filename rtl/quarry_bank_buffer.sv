module quarry_bank_buffer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         half_valid,
  output logic         half_ready,
  input  logic [127:0] half_data,
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [7:0]   bank_address0,
  output logic [7:0]   bank_address1,
  output logic [7:0]   bank_address2,
  output logic [7:0]   bank_address3,
  output logic [127:0] column_a_data,
  output logic [127:0] column_b_data,
  input  logic [127:0] bank_read_data0,
  input  logic [127:0] bank_read_data1,
  input  logic [127:0] bank_read_data2,
  input  logic [127:0] bank_read_data3,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [63:0]  drain_header,
  output logic         drain_first,
  output logic         drain_last,
  output logic         banks_empty
);

  // writer
  logic [8:0]   write_line;
  logic         write_high;
  logic [4:0]   record_line;
  logic [9:0]   used_lines;
  logic         half_take;
  logic         record_end;
  logic         conflict;
  logic         hold_a_valid;
  logic         hold_b_valid;
  logic         hold_pair;
  logic [7:0]   hold_address;
  logic         hold_last;
  logic         hold_a_clock;
  logic [127:0] hold_a_data;
  logic         hold_b_clock;
  logic [127:0] hold_b_data;
  logic         write_a;
  logic         write_a_pair;
  logic [7:0]   write_a_address;
  logic         write_b;
  logic         write_b_pair;
  logic [7:0]   write_b_address;
  logic         record_written;
  logic [4:0]   records_complete;

  // reader
  logic [8:0]   read_line;
  logic [4:0]   read_position;
  logic [1:0]   slots;
  logic         read_header;
  logic         read_beat;
  logic         read_now;
  logic         read_pair0;
  logic         read_pair1;
  logic         header_arrive;
  logic         beat_arrive;
  logic         beat_first;
  logic         beat_last;
  logic         arrive_pair;
  logic [127:0] column_a_read;
  logic [127:0] column_b_read;
  logic [28:0]  header_next;
  logic [28:0]  header_fields;

  // output queue
  logic         drain_free;
  logic         drain_take;
  logic [1:0]   skid_count;
  logic         skid_write;
  logic         skid_read;
  logic         skid_first0;
  logic         skid_last0;
  logic         skid_first1;
  logic         skid_last1;
  logic         skid_clock0;
  logic         skid_clock1;
  logic [255:0] skid_data0;
  logic [255:0] skid_data1;
  logic         from_skid;
  logic         beat_to_drain;
  logic         beat_to_skid;
  logic         drain_clock;
  logic         first_to_drain;

  // Line i of the 512-line ring is at address i/2 of pair i mod 2. Free
  // space is counted in lines, so 30 records and two lines fit.
  assign half_ready = write_high || !used_lines[9];
  assign half_take = half_valid && half_ready;
  assign record_end = write_high && record_line == 5'd16;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_line <= '0;
      write_high <= 1'b0;
      record_line <= '0;
    end else if (half_take) begin
      write_high <= !write_high;
      if (write_high) begin
        write_line <= write_line + 9'd1;
        record_line <= record_end ? 5'd0 : record_line + 5'd1;
      end
    end
  end

  // A half line whose pair is being read waits one cycle in its column's
  // hold register. The reader never reads one pair in two consecutive
  // cycles, and halves alternate columns, so the hold is free again
  // before its column's next half arrives. At most one hold is full in
  // any cycle, so the two share their line fields.
  assign conflict = read_now && read_line[0] == write_line[0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_a_valid <= 1'b0;
      hold_b_valid <= 1'b0;
    end else begin
      hold_a_valid <= half_take && !write_high && conflict;
      hold_b_valid <= half_take && write_high && conflict;
    end
  end

  always_ff @(posedge core_clk) begin
    if (half_take && conflict) begin
      hold_pair <= write_line[0];
      hold_address <= write_line[8:1];
      hold_last <= record_end;
    end
  end

  quarry_clock_gate u_hold_a_gate (
    .clock       (core_clk),
    .enable      (half_take && !write_high && conflict),
    .test_enable (scan_en),
    .gated_clock (hold_a_clock)
  );

  always_ff @(posedge hold_a_clock) begin
    hold_a_data <= half_data;
  end

  quarry_clock_gate u_hold_b_gate (
    .clock       (core_clk),
    .enable      (half_take && write_high && conflict),
    .test_enable (scan_en),
    .gated_clock (hold_b_clock)
  );

  always_ff @(posedge hold_b_clock) begin
    hold_b_data <= half_data;
  end

  // column writes
  assign write_a = hold_a_valid || (half_take && !write_high && !conflict);
  assign write_a_pair = hold_a_valid ? hold_pair : write_line[0];
  assign write_a_address = hold_a_valid ? hold_address : write_line[8:1];
  assign column_a_data = hold_a_valid ? hold_a_data : half_data;
  assign write_b = hold_b_valid || (half_take && write_high && !conflict);
  assign write_b_pair = hold_b_valid ? hold_pair : write_line[0];
  assign write_b_address = hold_b_valid ? hold_address : write_line[8:1];
  assign column_b_data = hold_b_valid ? hold_b_data : half_data;

  // bank pins
  assign read_pair0 = read_now && !read_line[0];
  assign read_pair1 = read_now && read_line[0];
  assign bank_write[0] = write_a && !write_a_pair;
  assign bank_write[1] = write_a && write_a_pair;
  assign bank_write[2] = write_b && !write_b_pair;
  assign bank_write[3] = write_b && write_b_pair;
  assign bank_enable[0] = bank_write[0] || read_pair0;
  assign bank_enable[1] = bank_write[1] || read_pair1;
  assign bank_enable[2] = bank_write[2] || (read_pair0 && !read_header);
  assign bank_enable[3] = bank_write[3] || (read_pair1 && !read_header);
  assign bank_address0 = bank_write[0] ? write_a_address : read_line[8:1];
  assign bank_address1 = bank_write[1] ? write_a_address : read_line[8:1];
  assign bank_address2 = bank_write[2] ? write_b_address : read_line[8:1];
  assign bank_address3 = bank_write[3] ? write_b_address : read_line[8:1];

  // records in the banks
  // A record is complete when its last half reaches column B, directly or
  // from the hold register, since every other half is in by then.
  assign record_written = write_b && (hold_b_valid ? hold_last : record_end);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      used_lines <= '0;
      records_complete <= '0;
    end else begin
      used_lines <= used_lines + 10'(half_take && !write_high) - 10'(read_now);
      records_complete <= records_complete + 5'(record_written) - 5'(read_header);
    end
  end

  // reader
  // A record is read as its header line, which only fills the drain header,
  // and then 16 data lines, each only when a slot of the output queue is
  // free. Slots count the beat in flight from the banks.
  assign read_header = read_position == 5'd0 && records_complete != 5'd0;
  assign read_beat = read_position != 5'd0 && slots != 2'd3;
  assign read_now = read_header || read_beat;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_line <= '0;
      read_position <= '0;
      header_arrive <= 1'b0;
      beat_arrive <= 1'b0;
    end else begin
      header_arrive <= read_header;
      beat_arrive <= read_beat;
      if (read_now) begin
        read_line <= read_line + 9'd1;
        read_position <= read_position == 5'd16 ? 5'd0 : read_position + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      arrive_pair <= read_line[0];
      beat_first <= read_position == 5'd1;
      beat_last <= read_position == 5'd16;
    end
  end

  assign column_a_read = arrive_pair ? bank_read_data1 : bank_read_data0;
  assign column_b_read = arrive_pair ? bank_read_data3 : bank_read_data2;

  always_ff @(posedge core_clk) begin
    if (header_arrive)
      header_next <= {column_a_read[31:16], column_a_read[12:0]};
  end

  // output queue: drain register and a two-entry skid
  // Three slots cover the read, the bank output and the drain register, so
  // the drain runs at one beat per cycle.
  assign drain_free = !drain_valid || drain_ready;
  assign drain_take = drain_valid && drain_ready;
  assign from_skid = drain_free && skid_count != 2'd0;
  assign beat_to_drain = drain_free && skid_count == 2'd0 && beat_arrive;
  assign beat_to_skid = beat_arrive && !beat_to_drain;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slots <= '0;
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      drain_valid <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      slots <= slots + 2'(read_beat) - 2'(drain_take);
      skid_count <= skid_count + 2'(beat_to_skid) - 2'(from_skid);
      if (beat_to_skid)
        skid_write <= !skid_write;
      if (from_skid)
        skid_read <= !skid_read;
      drain_valid <= from_skid || beat_to_drain || (drain_valid && !drain_ready);
      if (from_skid) begin
        drain_first <= skid_read ? skid_first1 : skid_first0;
        drain_last <= skid_read ? skid_last1 : skid_last0;
      end else if (beat_to_drain) begin
        drain_first <= beat_first;
        drain_last <= beat_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_to_skid && !skid_write) begin
      skid_first0 <= beat_first;
      skid_last0 <= beat_last;
    end
    if (beat_to_skid && skid_write) begin
      skid_first1 <= beat_first;
      skid_last1 <= beat_last;
    end
  end

  quarry_clock_gate u_skid_gate0 (
    .clock       (core_clk),
    .enable      (beat_to_skid && !skid_write),
    .test_enable (scan_en),
    .gated_clock (skid_clock0)
  );

  always_ff @(posedge skid_clock0) begin
    skid_data0 <= {column_b_read, column_a_read};
  end

  quarry_clock_gate u_skid_gate1 (
    .clock       (core_clk),
    .enable      (beat_to_skid && skid_write),
    .test_enable (scan_en),
    .gated_clock (skid_clock1)
  );

  always_ff @(posedge skid_clock1) begin
    skid_data1 <= {column_b_read, column_a_read};
  end

  quarry_clock_gate u_drain_gate (
    .clock       (core_clk),
    .enable      (from_skid || beat_to_drain),
    .test_enable (scan_en),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (from_skid)
      drain_data <= skid_read ? skid_data1 : skid_data0;
    else
      drain_data <= {column_b_read, column_a_read};
  end

  // drain header
  // The next record's header is read while the current packet is still
  // queued, so it waits in header_next until that record's first beat
  // enters the drain register.
  assign first_to_drain = from_skid ? (skid_read ? skid_first1 : skid_first0) : beat_to_drain && beat_first;

  always_ff @(posedge core_clk) begin
    if (first_to_drain)
      header_fields <= header_next;
  end

  assign drain_header = {32'b0, header_fields[28:13], 3'b0, header_fields[12:0]};

  assign banks_empty = used_lines == 10'd0 && slots == 2'd0;

  // a column's hold register is empty when its next half arrives
  assert property (@(posedge core_clk) disable iff (core_reset) !(hold_a_valid && half_take && !write_high));
  assert property (@(posedge core_clk) disable iff (core_reset) !(hold_b_valid && half_take && write_high));

  // one hold at a time, and never against a read of its pair
  assert property (@(posedge core_clk) disable iff (core_reset) !(hold_a_valid && hold_b_valid));
  assert property (@(posedge core_clk) disable iff (core_reset) !((hold_a_valid || hold_b_valid) && read_now && read_line[0] == hold_pair));

  // the output queue never overflows
  assert property (@(posedge core_clk) disable iff (core_reset) !(beat_to_skid && skid_count == 2'd2));

endmodule
