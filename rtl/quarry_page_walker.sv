module quarry_page_walker #(
  parameter int DESCRIPTOR_ENTRIES = 16
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        capture_start,
  input  logic [7:0]  capture_sequence,
  input  logic        freeze_acknowledge,
  output logic        capture_live_done,
  output logic        capture_frozen_done,
  output logic        walker_busy,
  output logic        live_pass,
  output logic        frozen_pass,
  output logic [4:0]  descriptor_index,
  // bits 31:30 and 13 of a descriptor read as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] descriptor_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fill_busy,
  output logic        clear_valid,
  output logic [6:0]  clear_word,
  output logic [63:0] clear_mask,
  input  logic        clear_room,
  output logic        map_read_valid,
  output logic [6:0]  map_read_word,
  input  logic        map_read_data_valid,
  input  logic [63:0] map_read_data,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [21:0] word_address,
  output logic [1:0]  word_width,
  output logic        page_valid,
  input  logic        page_ready,
  output logic [63:0] page_header,
  output logic        page_started,
  output logic        page_started_frozen,
  output logic        clear_skipped
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_TAKE,
    STEP_SETUP,
    STEP_MASK,
    STEP_READ,
    STEP_CLEAR,
    STEP_EMIT,
    STEP_END
  } step_t;

  // bit positions whose index has bit k set
  localparam logic [63:0] INDEX_BITS [6] = '{
    64'hAAAA_AAAA_AAAA_AAAA,
    64'hCCCC_CCCC_CCCC_CCCC,
    64'hF0F0_F0F0_F0F0_F0F0,
    64'hFF00_FF00_FF00_FF00,
    64'hFFFF_0000_FFFF_0000,
    64'hFFFF_FFFF_0000_0000
  };

  step_t       step;
  logic        freeze_registered;
  logic        waiting;
  logic        begin_pass;
  logic        pass_finished;

  // descriptor prefetch
  logic [4:0]  fetch_pointer;
  logic [4:0]  data_index;
  logic        data_fresh;
  logic        fetch_rewound;
  logic [13:0] descriptor_count;
  logic        descriptor_hit;
  logic        take;
  logic        hold;
  logic        table_end;
  logic        table_exhausted;

  // current descriptor and run
  logic [12:0] cursor;
  logic [13:0] remaining;
  logic [4:0]  current_index;
  logic [1:0]  current_width;
  logic [6:0]  run_word;
  logic [6:0]  run_end;
  logic        last_run;
  logic [63:0] pending;
  logic [5:0]  run_start;
  logic [6:0]  word_room;
  logic        run_fits;
  logic [7:0]  group_any;
  logic [63:0] lowest_bit;
  logic [5:0]  lowest_index;
  logic        emit;

  // page command, next page and word request
  logic [12:0] page_number;
  logic [1:0]  page_width;
  logic [4:0]  page_index;
  logic        page_transfer;
  logic        next_valid;
  logic [12:0] next_page;
  logic [1:0]  next_width;
  logic [12:0] word_page;
  logic [6:0]  word_offset;
  logic [6:0]  word_step;
  logic        word_last;
  logic        word_advance;
  logic        next_take;

  // capture phases
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      freeze_registered <= 1'b0;
    end else begin
      freeze_registered <= freeze_acknowledge;
    end
  end

  assign waiting = capture_live_done && !frozen_pass && !capture_frozen_done;
  assign walker_busy = live_pass || (capture_live_done && !capture_frozen_done);
  assign begin_pass = (live_pass && step == STEP_IDLE && !fill_busy) || (waiting && freeze_registered);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      live_pass <= 1'b0;
      frozen_pass <= 1'b0;
      capture_live_done <= 1'b0;
      capture_frozen_done <= 1'b0;
    end else if (capture_start) begin
      live_pass <= 1'b1;
      frozen_pass <= 1'b0;
      capture_live_done <= 1'b0;
      capture_frozen_done <= 1'b0;
    end else begin
      if (live_pass && pass_finished) begin
        live_pass <= 1'b0;
        capture_live_done <= 1'b1;
      end
      if (waiting && freeze_registered) begin
        frozen_pass <= 1'b1;
      end
      if (frozen_pass && pass_finished) begin
        frozen_pass <= 1'b0;
        capture_frozen_done <= 1'b1;
      end
    end
  end

  // descriptor prefetch
  // The table answers one cycle late, so the pointer runs one entry ahead
  // and skips an empty entry per cycle. A found entry that the walker cannot
  // take yet pulls the pointer back to it and holds it there.
  assign descriptor_index = fetch_pointer;
  assign descriptor_count = descriptor_data[27:14];
  assign descriptor_hit = data_fresh && descriptor_count != 14'd0;
  assign take = step == STEP_TAKE && descriptor_hit;
  assign hold = descriptor_hit && !take;
  assign table_end = fetch_pointer == 5'(DESCRIPTOR_ENTRIES);
  assign table_exhausted = table_end && !data_fresh;

  always_ff @(posedge core_clk) begin
    if (core_reset || step == STEP_IDLE) begin
      fetch_pointer <= '0;
      data_fresh <= 1'b0;
      fetch_rewound <= 1'b0;
    end else if (hold) begin
      fetch_pointer <= data_index;
      data_fresh <= fetch_pointer == data_index;
      fetch_rewound <= fetch_pointer != data_index;
    end else if (fetch_rewound) begin
      data_fresh <= 1'b1;
      fetch_rewound <= 1'b0;
    end else begin
      if (!table_end) begin
        fetch_pointer <= fetch_pointer + 5'd1;
      end
      data_fresh <= !table_end && !(data_fresh && fetch_pointer == data_index);
    end
  end

  always_ff @(posedge core_clk) begin
    data_index <= fetch_pointer;
  end

  // run bounds
  assign run_start = cursor[5:0];
  assign word_room = 7'd64 - {1'b0, run_start};
  assign run_fits = remaining <= {7'd0, word_room};

  // lowest pending page, found in groups of eight to keep the prefix short
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pending[8*g +: 8];
    end
    for (int b = 0; b < 64; b++) begin
      lowest_bit[b] = pending[b]
                    && (pending[8*(b/8) +: 8] & 8'((9'd1 << (b % 8)) - 9'd1)) == 8'd0
                    && (group_any & 8'((9'd1 << (b / 8)) - 9'd1)) == 8'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      lowest_index[k] = |(lowest_bit & INDEX_BITS[k]);
    end
  end

  assign emit = step == STEP_EMIT && pending != '0 && !page_valid && !next_valid;

  // walk steps
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (begin_pass) begin
            step <= STEP_TAKE;
          end
        end
        STEP_TAKE: begin
          if (take) begin
            step <= STEP_SETUP;
          end else if (table_exhausted) begin
            step <= STEP_END;
          end
        end
        STEP_SETUP: begin
          step <= STEP_MASK;
        end
        STEP_MASK: begin
          step <= frozen_pass ? STEP_READ : STEP_CLEAR;
        end
        STEP_READ: begin
          if (map_read_data_valid) begin
            if ((pending & map_read_data) != '0) begin
              step <= STEP_CLEAR;
            end else begin
              step <= last_run ? STEP_TAKE : STEP_SETUP;
            end
          end
        end
        STEP_CLEAR: begin
          if (clear_room || live_pass) begin
            step <= STEP_EMIT;
          end
        end
        STEP_EMIT: begin
          if (pending == '0) begin
            step <= last_run ? STEP_TAKE : STEP_SETUP;
          end
        end
        default: begin
          if (pass_finished) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // descriptor and run registers
  always_ff @(posedge core_clk) begin
    if (take) begin
      cursor <= descriptor_data[12:0];
      remaining <= descriptor_count[13] ? 14'd8192 : descriptor_count;
      current_index <= data_index;
      current_width <= {descriptor_data[29], descriptor_data[28] && !descriptor_data[29]};
    end

    // the next run always starts at bit 0 of the next word
    if (step == STEP_SETUP) begin
      cursor <= {cursor[12:6] + 7'd1, 6'd0};
      remaining <= remaining - {7'd0, word_room};
      run_word <= cursor[12:6];
      run_end <= run_fits ? {1'b0, run_start} + remaining[6:0] : 7'd64;
      last_run <= run_fits;
    end
  end

  // pending pages of the run, also the clear mask
  always_ff @(posedge core_clk) begin
    case (step)
      STEP_SETUP: begin
        pending <= ~64'd0 << run_start;
      end
      STEP_MASK: begin
        pending <= pending & (run_end[6] ? ~64'd0 : ~(~64'd0 << run_end[5:0]));
      end
      STEP_READ: begin
        if (map_read_data_valid) begin
          pending <= pending & map_read_data;
        end
      end
      STEP_EMIT: begin
        if (emit) begin
          pending <= pending & ~lowest_bit;
        end
      end
      default: begin
      end
    endcase
  end

  // map read and clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      map_read_valid <= 1'b0;
    end else begin
      map_read_valid <= step == STEP_SETUP && frozen_pass;
    end
  end

  assign map_read_word = run_word;
  assign clear_word = run_word;
  assign clear_mask = pending;
  assign clear_valid = step == STEP_CLEAR && clear_room;
  assign clear_skipped = step == STEP_CLEAR && !clear_room && live_pass;

  // page command
  assign page_transfer = page_valid && page_ready;
  assign page_started = page_transfer;
  assign page_started_frozen = page_transfer && frozen_pass;
  assign page_header = {32'd0, capture_sequence, page_index, frozen_pass, page_width, 3'd0, page_number};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      page_valid <= 1'b0;
    end else if (emit) begin
      page_valid <= 1'b1;
    end else if (page_transfer) begin
      page_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit) begin
      page_number <= {run_word, lowest_index};
      page_width <= current_width;
      page_index <= current_index;
    end
  end

  // next page, its command already taken
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_valid <= 1'b0;
    end else if (page_transfer) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (page_transfer) begin
      next_page <= page_number;
      next_width <= page_width;
    end
  end

  // word requests
  assign word_address = {word_page, word_offset, 2'b00};
  assign word_step = 7'd1 << word_width;
  assign word_last = (word_offset | {5'd0, word_width[1], |word_width}) == 7'h7F;
  assign word_advance = !word_valid || word_ready;
  assign next_take = word_advance && (!word_valid || word_last) && next_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else if (word_advance) begin
      word_valid <= (word_valid && !word_last) || next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_advance && word_valid && !word_last) begin
      word_offset <= word_offset + word_step;
    end else if (next_take) begin
      word_page <= next_page;
      word_width <= next_width;
      word_offset <= '0;
    end
  end

  assign pass_finished = step == STEP_END && !page_valid && !next_valid && (!word_valid || (word_ready && word_last));

  // clears only with room
  assert property (@(posedge core_clk) disable iff (core_reset) clear_valid |-> clear_room);

  // no frozen map read before two edges after the acknowledge
  assert property (@(posedge core_clk) disable iff (core_reset) map_read_valid |-> frozen_pass && $past(freeze_registered));

  // map data only for the read in flight
  assert property (@(posedge core_clk) disable iff (core_reset) map_read_data_valid |-> step == STEP_READ);

  // next page register free at a command transfer
  assert property (@(posedge core_clk) disable iff (core_reset) page_transfer |-> !next_valid);

  // no start while a capture runs
  assert property (@(posedge core_clk) disable iff (core_reset) capture_start |-> !walker_busy);

endmodule
