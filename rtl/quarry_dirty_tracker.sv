module quarry_dirty_tracker (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        notify_valid,
  input  logic [12:0] notify_page,
  input  logic        clear_valid,
  input  logic [6:0]  clear_word,
  input  logic [63:0] clear_mask,
  output logic        clear_room,
  input  logic        map_read_valid,
  input  logic [6:0]  map_read_word,
  output logic        map_read_data_valid,
  output logic [63:0] map_read_data,
  input  logic        bist_active,
  input  logic        bist_finished,
  output logic        fill_busy,
  output logic        map_read_enable,
  output logic [6:0]  map_read_address,
  input  logic [63:0] map_read_data_raw,
  output logic        map_write_enable,
  output logic [6:0]  map_write_address,
  output logic [63:0] map_write_data,
  output logic [63:0] map_write_mask
);

  localparam int ENTRIES = 4;

  logic               notify_held;
  logic [12:0]        notify_held_page;
  logic [6:0]         notify_word;
  logic [63:0]        notify_bit;
  logic               same_word;
  logic [63:0]        joined_mask;

  logic [ENTRIES-1:0] entry_valid;
  logic [6:0]         entry_word [ENTRIES];
  logic [63:0]        entry_data [ENTRIES];
  logic [63:0]        entry_mask [ENTRIES];
  logic [1:0]         head;
  logic [1:0]         tail;

  logic [ENTRIES-1:0] notify_hit;
  logic [ENTRIES-1:0] clear_hit;
  logic [63:0]        merged_data [ENTRIES];
  logic [63:0]        merged_mask [ENTRIES];
  logic               notify_allocate;
  logic               clear_allocate;
  logic [1:0]         clear_slot;
  logic [ENTRIES-1:0] notify_into;
  logic [ENTRIES-1:0] clear_into;
  logic [ENTRIES-1:0] entry_valid_next;
  logic               moving;
  logic               crowded;

  logic               write_valid;
  logic [6:0]         write_word;
  logic [63:0]        write_data;
  logic [63:0]        write_mask;
  logic [6:0]         fill_word;

  logic               read_pending;
  logic [6:0]         read_word;
  logic               collision;
  logic [63:0]        collision_data;
  logic [63:0]        collision_mask;
  logic               stage_hit;
  logic [63:0]        stage_data;
  logic [63:0]        stage_mask;
  logic [63:0]        queue_data;
  logic [63:0]        queue_mask;
  logic [63:0]        forward_data;
  logic [63:0]        forward_mask;

  // notify input register
  always_ff @(posedge core_clk) begin
    if (core_reset)
      notify_held <= 1'b0;
    else
      notify_held <= notify_valid;
  end

  always_ff @(posedge core_clk) begin
    notify_held_page <= notify_page;
  end

  assign notify_word = notify_held_page[12:6];
  assign notify_bit = 64'd1 << notify_held_page[5:0];

  // word compare and merge, the held notify before the clear
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      notify_hit[i] = notify_held && entry_valid[i] && entry_word[i] == notify_word;
      clear_hit[i] = clear_valid && entry_valid[i] && entry_word[i] == clear_word;
      merged_data[i] = entry_data[i];
      merged_mask[i] = entry_mask[i];
      if (notify_hit[i]) begin
        merged_data[i] = merged_data[i] | notify_bit;
        merged_mask[i] = merged_mask[i] | notify_bit;
      end
      if (clear_hit[i]) begin
        merged_data[i] = merged_data[i] & ~clear_mask;
        merged_mask[i] = merged_mask[i] | clear_mask;
      end
    end
  end

  // new entries at the tail
  assign same_word = notify_held && clear_valid && notify_word == clear_word;
  assign joined_mask = same_word ? clear_mask : 64'd0;
  assign notify_allocate = notify_held && notify_hit == '0;
  assign clear_allocate = clear_valid && clear_hit == '0 && !same_word;
  assign clear_slot = tail + {1'b0, notify_allocate};
  assign moving = entry_valid[head];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      notify_into[i] = notify_allocate && tail == 2'(i);
      clear_into[i] = clear_allocate && clear_slot == 2'(i);
      entry_valid_next[i] = (entry_valid[i] && !(moving && head == 2'(i))) || notify_into[i] || clear_into[i];
    end
  end

  // BIST owns the map, so nothing is queued. During the fill the write stage takes fill
  // writes and the entry at the head is dropped, because the fill sets every bit.
  always_ff @(posedge core_clk) begin
    if (core_reset || bist_active) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      head <= head + {1'b0, moving};
      tail <= tail + {1'b0, notify_allocate} + {1'b0, clear_allocate};
    end
  end

  // a free slot loads every cycle, which keeps the clear compare out of its select
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (notify_into[i]) begin
        entry_word[i] <= notify_word;
        entry_data[i] <= notify_bit & ~joined_mask;
        entry_mask[i] <= notify_bit | joined_mask;
      end else if (!entry_valid[i]) begin
        entry_word[i] <= clear_word;
        entry_data[i] <= '0;
        entry_mask[i] <= clear_mask;
      end else if (notify_hit[i] || clear_hit[i]) begin
        entry_data[i] <= merged_data[i];
        entry_mask[i] <= merged_mask[i];
      end
    end
  end

  // room for a clear and a notify together, without reusing the slot that leaves,
  // and none during the fill
  assign crowded = (entry_valid_next[0] && entry_valid_next[1] && (entry_valid_next[2] || entry_valid_next[3]))
                || (entry_valid_next[2] && entry_valid_next[3] && (entry_valid_next[0] || entry_valid_next[1]));

  always_ff @(posedge core_clk) begin
    if (core_reset || bist_finished)
      clear_room <= 1'b0;
    else
      clear_room <= !crowded && !(fill_busy && fill_word != 7'd127);
  end

  // write stage, the head entry with this cycle's updates merged
  always_ff @(posedge core_clk) begin
    if (core_reset)
      write_valid <= 1'b0;
    else
      write_valid <= fill_busy || moving;
  end

  always_ff @(posedge core_clk) begin
    if (fill_busy) begin
      write_word <= fill_word;
      write_data <= '1;
      write_mask <= '1;
    end else begin
      write_word <= entry_word[head];
      write_data <= merged_data[head];
      write_mask <= merged_mask[head];
    end
  end

  assign map_write_enable = write_valid;
  assign map_write_address = write_word;
  assign map_write_data = write_data;
  assign map_write_mask = write_mask;

  // map fill
  always_ff @(posedge core_clk) begin
    if (core_reset || bist_finished) begin
      fill_busy <= 1'b1;
      fill_word <= '0;
    end else if (fill_busy) begin
      fill_busy <= fill_word != 7'd127;
      fill_word <= fill_word + 7'd1;
    end
  end

  // map read, data two cycles after the request
  assign map_read_enable = map_read_valid;
  assign map_read_address = map_read_word;

  // the macro returns the old word when the write stage writes the word being read
  assign collision = map_read_valid && write_valid && write_word == map_read_word;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      map_read_data_valid <= 1'b0;
    end else begin
      read_pending <= map_read_valid;
      map_read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    read_word <= map_read_word;
    collision_data <= write_data & {64{collision}};
    collision_mask <= write_mask & {64{collision}};
  end

  // forwarding, oldest first: collision write, write stage, queue entry
  always_comb begin
    stage_hit = write_valid && write_word == read_word;
    stage_data = stage_hit ? write_data : 64'd0;
    stage_mask = stage_hit ? write_mask : 64'd0;
    queue_data = '0;
    queue_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_word[i] == read_word) begin
        queue_data = queue_data | entry_data[i];
        queue_mask = queue_mask | entry_mask[i];
      end
    end
  end

  // masks are combined first so that the macro output passes one gate level
  assign forward_mask = collision_mask | stage_mask | queue_mask;
  assign forward_data = queue_data | (stage_data & ~queue_mask) | (collision_data & ~stage_mask & ~queue_mask);

  always_ff @(posedge core_clk) begin
    map_read_data <= (map_read_data_raw & ~forward_mask) | forward_data;
  end

  // queue never overflows
  assert property (@(posedge core_clk) disable iff (core_reset) !(notify_allocate && entry_valid[tail]));
  assert property (@(posedge core_clk) disable iff (core_reset) !(clear_allocate && entry_valid[clear_slot]));

  // at most three entries pending
  assert property (@(posedge core_clk) disable iff (core_reset) entry_valid != '1);

  // clears only with room
  assert property (@(posedge core_clk) disable iff (core_reset) !clear_valid || clear_room);

  // one entry per word
  assert property (@(posedge core_clk) disable iff (core_reset) (notify_hit & (notify_hit - 1'b1)) == '0 && (clear_hit & (clear_hit - 1'b1)) == '0);

  // an entry waits at most three cycles, so a notify reaches the map within five cycles
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_age
    assert property (@(posedge core_clk) disable iff (core_reset)
      !(entry_valid[i] && $past(entry_valid[i]) && $past(entry_valid[i], 2) && $past(entry_valid[i], 3)));
  end

endmodule
