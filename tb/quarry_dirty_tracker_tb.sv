`timescale 1ns/1ps

module quarry_dirty_tracker_tb;

  localparam int SPECIFIED_CYCLES = 3;
  localparam int REQUIRED_CYCLES = 5;
  localparam int LAST_OFFSET = 8;
  localparam int RESPONSE_TIMEOUT = 16;
  localparam int SETTLE_CYCLES = 20;
  localparam int STRESS_PHASES = 30;
  localparam int STRESS_NOTIFIES = 64;
  localparam int EDGE_LIMIT = 100000;
  localparam int ORDER_PAGE = 9 * 64 + 17;
  localparam int ORDER_NEIGHBOUR = 9 * 64 + 40;

  logic        core_clk = 1'b0;
  logic        core_reset = 1'b1;

  // bench drive
  logic        drive_notify_valid = 1'b0;
  logic [12:0] drive_notify_page = '0;
  logic        clear_valid = 1'b0;
  logic [6:0]  clear_word = '0;
  logic [63:0] clear_mask = '0;
  logic        map_read_valid = 1'b0;
  logic [6:0]  map_read_word = '0;

  // tracker and map
  logic        notify_valid;
  logic [12:0] notify_page;
  logic        clear_room;
  logic        map_read_data_valid;
  logic [63:0] map_read_data;
  logic        fill_busy;
  logic        map_read_enable;
  logic [6:0]  map_read_address;
  logic [63:0] map_read_data_raw;
  logic        map_write_enable;
  logic [6:0]  map_write_address;
  logic [63:0] map_write_data;
  logic [63:0] map_write_mask;

  always #0.5 core_clk = ~core_clk;

`ifdef LATE_NOTIFY
`ifndef LATE_NOTIFY_REGISTERS
`define LATE_NOTIFY_REGISTERS 1
`endif
  // edges still count from the bench's own drive, so each register adds one cycle to the figures
  logic        late_notify_valid [`LATE_NOTIFY_REGISTERS];
  logic [12:0] late_notify_page [`LATE_NOTIFY_REGISTERS];

  always @(posedge core_clk) begin
    late_notify_valid[0] <= drive_notify_valid && !core_reset;
    late_notify_page[0] <= drive_notify_page;
    for (int i = 1; i < `LATE_NOTIFY_REGISTERS; i++) begin
      late_notify_valid[i] <= late_notify_valid[i - 1] && !core_reset;
      late_notify_page[i] <= late_notify_page[i - 1];
    end
  end

  assign notify_valid = late_notify_valid[`LATE_NOTIFY_REGISTERS - 1];
  assign notify_page = late_notify_page[`LATE_NOTIFY_REGISTERS - 1];
`else
  assign notify_valid = drive_notify_valid;
  assign notify_page = drive_notify_page;
`endif

  quarry_dirty_tracker u_tracker (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .notify_valid        (notify_valid),
    .notify_page         (notify_page),
    .clear_valid         (clear_valid),
    .clear_word          (clear_word),
    .clear_mask          (clear_mask),
    .clear_room          (clear_room),
    .map_read_valid      (map_read_valid),
    .map_read_word       (map_read_word),
    .map_read_data_valid (map_read_data_valid),
    .map_read_data       (map_read_data),
    .bist_active         (1'b0),
    .bist_finished       (1'b0),
    .fill_busy           (fill_busy),
    .map_read_enable     (map_read_enable),
    .map_read_address    (map_read_address),
    .map_read_data_raw   (map_read_data_raw),
    .map_write_enable    (map_write_enable),
    .map_write_address   (map_write_address),
    .map_write_data      (map_write_data),
    .map_write_mask      (map_write_mask)
  );

  quarry_sram_dirty_map u_dirty_map (
    .core_clk           (core_clk),
    .read_enable        (map_read_enable),
    .read_address       (map_read_address),
    .read_data          (map_read_data_raw),
    .write_enable       (map_write_enable),
    .write_address      (map_write_address),
    .write_data         (map_write_data),
    .write_mask         (map_write_mask),
    .bist_select        (1'b0),
    .bist_read_enable   (1'b0),
    .bist_read_address  (7'd0),
    .bist_write_enable  (1'b0),
    .bist_write_address (7'd0),
    .bist_write_data    (64'd0)
  );

  int errors = 0;
  int edge_count = 0;
  int read_return = -1;
  int stress_misses = 0;
  int pending_edges[$];
  logic [63:0] response_data[int];

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  function automatic logic [63:0] page_bit(int page);
    return 64'd1 << (page % 64);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("notify-latency: pass");
      $finish;
    end else begin
      $display("notify-latency: FAIL with %0d errors", errors);
      $fatal(1);
    end
  endfunction

  // every input changes on the falling edge, and edge t is the rising edge that samples it
  always @(posedge core_clk) begin
    edge_count++;

    if (map_read_data_valid) begin
      if (pending_edges.size() == 0) begin
        fail($sformatf("map read data at edge %0d with no read outstanding", edge_count));
      end else begin
        if (read_return < 0)
          read_return = edge_count - pending_edges[0];
        else if (edge_count - pending_edges[0] != read_return)
          fail($sformatf("map read issued at edge %0d answered after %0d edges, others after %0d", pending_edges[0],
                         edge_count - pending_edges[0], read_return));
        response_data[pending_edges.pop_front()] = map_read_data;
      end
    end
    if (map_read_valid)
      pending_edges.push_back(edge_count);
    if (pending_edges.size() != 0 && edge_count - pending_edges[0] > RESPONSE_TIMEOUT) begin
      fail($sformatf("map read issued at edge %0d has no data after %0d edges", pending_edges[0], RESPONSE_TIMEOUT));
      void'(pending_edges.pop_front());
    end

    if (clear_valid && !clear_room)
      fail($sformatf("clear issued at edge %0d without clear_room", edge_count));

    if (edge_count > EDGE_LIMIT) begin
      fail($sformatf("bench still running at edge %0d", edge_count));
      finish_bench();
    end
  end

  // drive steps
  task automatic next_cycle(output int sample_edge);
    @(negedge core_clk);
    drive_notify_valid = 1'b0;
    clear_valid = 1'b0;
    map_read_valid = 1'b0;
    sample_edge = edge_count + 1;
  endtask

  task automatic idle(input int cycles);
    int sample_edge;
    repeat (cycles) next_cycle(sample_edge);
  endtask

  function automatic void set_notify(int page);
    drive_notify_valid = 1'b1;
    drive_notify_page = 13'(page);
  endfunction

  function automatic void set_clear(int word, logic [63:0] mask);
    clear_valid = 1'b1;
    clear_word = 7'(word);
    clear_mask = mask;
  endfunction

  function automatic void set_read(int word);
    map_read_valid = 1'b1;
    map_read_word = 7'(word);
  endfunction

  task automatic wait_response(input int read_edge, output logic [63:0] data);
    while (!response_data.exists(read_edge)) begin
      if (edge_count > read_edge + RESPONSE_TIMEOUT + 1) begin
        data = 'x;
        return;
      end
      @(posedge core_clk);
    end
    data = response_data[read_edge];
    response_data.delete(read_edge);
  endtask

  task automatic read_word(input int word, output logic [63:0] data);
    int read_edge;
    next_cycle(read_edge);
    set_read(word);
    idle(1);
    wait_response(read_edge, data);
  endtask

  task automatic clear_bits(input int word, input logic [63:0] mask);
    int sample_edge;
    int waited;
    waited = 0;
    next_cycle(sample_edge);
    while (!clear_room) begin
      waited++;
      if (waited > 32) begin
        fail($sformatf("clear_room low for %0d cycles", waited));
        return;
      end
      next_cycle(sample_edge);
    end
    set_clear(word, mask);
    idle(1);
  endtask

  task automatic clean_words(input int words[$]);
    logic [63:0] data;
    foreach (words[i])
      clear_bits(words[i], '1);
    idle(SETTLE_CYCLES);
    foreach (words[i]) begin
      read_word(words[i], data);
      if (data !== '0)
        fail($sformatf("word %0d reads %h after its clear", words[i], data));
    end
  endtask

  task automatic clean_word(input int word);
    int words[$];
    words.push_back(word);
    clean_words(words);
  endtask

  // called once the queue has drained, so the macro and a fresh read must agree with the outcome
  task automatic settle_check(input string name, input int word, input logic [63:0] expected);
    logic [63:0] data;
    if (u_dirty_map.u_macro.memory[word] !== expected)
      fail($sformatf("%s: map macro word %0d holds %h, expected %h", name, word, u_dirty_map.u_macro.memory[word],
                     expected));
    read_word(word, data);
    if (data !== expected)
      fail($sformatf("%s: late read of word %0d returns %h, expected %h", name, word, data, expected));
  endtask

  function automatic int first_offset_seen(logic [LAST_OFFSET:0] seen);
    int offset;
    offset = LAST_OFFSET + 1;
    for (int k = LAST_OFFSET; k >= 0 && seen[k]; k--)
      offset = k;
    return offset;
  endfunction

  function automatic string offsets_text(logic [LAST_OFFSET:0] seen);
    string text;
    text = "";
    for (int k = 0; k <= LAST_OFFSET; k++)
      text = {text, seen[k] ? "1" : "0"};
    return text;
  endfunction

  // reset and map fill
  task automatic reset_and_fill();
    int waited;
    logic [63:0] data;
    core_reset = 1'b1;
    idle(6);
    @(negedge core_clk);
    core_reset = 1'b0;

    waited = 0;
    while (!fill_busy && waited < 8) begin
      idle(1);
      waited++;
    end
    if (!fill_busy)
      fail("fill_busy never rose after the reset");
    waited = 0;
    while (fill_busy && waited < 400) begin
      idle(1);
      waited++;
    end
    if (fill_busy)
      fail("map fill still running 400 cycles after the reset");
    idle(2);

    read_word(0, data);
    if (data !== '1)
      fail($sformatf("word 0 reads %h after the fill, expected all ones", data));
    read_word(127, data);
    if (data !== '1)
      fail($sformatf("word 127 reads %h after the fill, expected all ones", data));
  endtask

  // single notify against read offset
  task automatic notify_trial(input int page, input int offset, output logic seen);
    int word;
    int notify_edge;
    int read_edge;
    int edge_now;
    logic [63:0] data;
    word = page / 64;
    clean_word(word);

    next_cycle(notify_edge);
    set_notify(page);
    read_edge = notify_edge + offset;
    edge_now = notify_edge;
    while (edge_now != read_edge)
      next_cycle(edge_now);
    set_read(word);
    idle(1);
    wait_response(read_edge, data);

    seen = data[page % 64] === 1'b1;
    if ((data & ~page_bit(page)) !== '0)
      fail($sformatf("notify of page %0d, read at t+%0d: word %0d reads %h", page, offset, word, data));
    idle(SETTLE_CYCLES);
    settle_check($sformatf("notify of page %0d", page), word, page_bit(page));
  endtask

  task automatic measure_notify(input int page, output int offset);
    logic [LAST_OFFSET:0] seen;
    for (int k = 0; k <= LAST_OFFSET; k++)
      notify_trial(page, k, seen[k]);
    offset = first_offset_seen(seen);
    $display("page %0d seen by reads at t+0 to t+%0d: %s", page, LAST_OFFSET, offsets_text(seen));
    for (int k = 0; k < offset - 1; k++)
      if (seen[k])
        $display("note: page %0d seen at t+%0d, then missed by a later read", page, k);
  endtask

  // two notifies to one word
  task automatic forward_trial(input int first_page, input int second_page, input int offset,
                               output logic first_seen, output logic second_seen);
    int word;
    int first_edge;
    int second_edge;
    int read_edge;
    int edge_now;
    logic [63:0] data;
    logic [63:0] expected;
    word = first_page / 64;
    expected = page_bit(first_page) | page_bit(second_page);
    clean_word(word);

    next_cycle(first_edge);
    set_notify(first_page);
    next_cycle(second_edge);
    set_notify(second_page);
    read_edge = second_edge + offset;
    edge_now = second_edge;
    while (edge_now != read_edge)
      next_cycle(edge_now);
    set_read(word);
    idle(1);
    wait_response(read_edge, data);

    first_seen = data[first_page % 64] === 1'b1;
    second_seen = data[second_page % 64] === 1'b1;
    if ((data & ~expected) !== '0)
      fail($sformatf("notifies of pages %0d and %0d, read at t+1+%0d: word %0d reads %h",
                     first_page, second_page, offset, word, data));
    idle(SETTLE_CYCLES);
    settle_check($sformatf("notifies of pages %0d and %0d", first_page, second_page), word, expected);
  endtask

  // notify and clear order
  task automatic order_case(input string name, input int notify_slot, input int clear_slot, input logic expect_set);
    int sample_edge;
    int notify_edge;
    string outcome;
    logic [63:0] data;
    logic [63:0] expected;
    expected = page_bit(ORDER_NEIGHBOUR) | (expect_set ? page_bit(ORDER_PAGE) : 64'd0);
    clean_word(ORDER_PAGE / 64);
    next_cycle(sample_edge);
    set_notify(ORDER_NEIGHBOUR);
    idle(SETTLE_CYCLES);

    for (int slot = 0; slot < 2; slot++) begin
      next_cycle(sample_edge);
      if (slot == clear_slot) begin
        if (!clear_room)
          fail($sformatf("%s: clear_room low with an idle queue", name));
        set_clear(ORDER_PAGE / 64, page_bit(ORDER_PAGE));
      end
      if (slot == notify_slot) begin
        set_notify(ORDER_PAGE);
        notify_edge = sample_edge;
      end
    end

    if (expect_set) begin
      while (sample_edge != notify_edge + SPECIFIED_CYCLES)
        next_cycle(sample_edge);
      set_read(ORDER_PAGE / 64);
      idle(1);
      wait_response(notify_edge + SPECIFIED_CYCLES, data);
      if (data !== expected)
        fail($sformatf("%s: read at t+%0d of the notify returns %h, expected %h", name, SPECIFIED_CYCLES, data,
                       expected));
    end
    idle(SETTLE_CYCLES);
    settle_check(name, ORDER_PAGE / 64, expected);
    outcome = u_dirty_map.u_macro.memory[ORDER_PAGE / 64][ORDER_PAGE % 64] === 1'b1 ? "set" : "clear";
    $display("%s: bit %s", name, outcome);
  endtask

  // full-rate stress phase
  task automatic stress_phase(inout int visible);
    int words[$];
    int count;
    int word;
    int page;
    int sample_edge;
    int first_notify[int];
    int read_edges[$];
    int read_words[$];
    logic [63:0] responses[$];
    logic [63:0] data;
    logic [63:0] required;
    logic [63:0] allowed;
    logic [63:0] expected;

    count = 1 + $urandom_range(4);
    while (words.size() < count) begin
      word = $urandom_range(127);
      foreach (words[i])
        if (words[i] == word)
          word = -1;
      if (word >= 0)
        words.push_back(word);
    end
    clean_words(words);

    word = words[0];
    for (int cycle = 0; cycle < STRESS_NOTIFIES + SPECIFIED_CYCLES + 1; cycle++) begin
      next_cycle(sample_edge);
      if (cycle < STRESS_NOTIFIES) begin
        if ($urandom_range(1) == 0)
          word = words[$urandom_range(words.size() - 1)];
        page = word * 64 + $urandom_range(63);
        set_notify(page);
        if (!first_notify.exists(page))
          first_notify[page] = sample_edge;
      end
      set_read(words[$urandom_range(words.size() - 1)]);
      read_edges.push_back(sample_edge);
      read_words.push_back(map_read_word);
    end
    idle(1);
    foreach (read_edges[i]) begin
      wait_response(read_edges[i], data);
      responses.push_back(data);
    end

    // the walker has a notify of edge t at edge t + 3, so a read issued at edge r must show pages first
    // notified at r + return - 3 or earlier, and none first notified at r or later
    foreach (read_edges[i]) begin
      required = '0;
      allowed = '0;
      for (int b = 0; b < 64; b++) begin
        page = read_words[i] * 64 + b;
        if (first_notify.exists(page)) begin
          required[b] = first_notify[page] <= read_edges[i] + read_return - SPECIFIED_CYCLES;
          allowed[b] = first_notify[page] <= read_edges[i] - 1;
        end
      end
      for (int b = 0; b < 64; b++) begin
        page = read_words[i] * 64 + b;
        if (allowed[b] && responses[i][b] !== 1'b1 && read_edges[i] - first_notify[page] + 1 + read_return > visible)
          visible = read_edges[i] - first_notify[page] + 1 + read_return;
      end
      if ((responses[i] & required) !== required || (responses[i] & ~allowed) !== '0) begin
        stress_misses++;
        if (stress_misses <= 10)
          fail($sformatf("stress: read of word %0d at edge %0d returns %h, required %h, allowed %h",
                         read_words[i], read_edges[i], responses[i], required, allowed));
      end
    end

    idle(SETTLE_CYCLES);
    foreach (words[i]) begin
      expected = '0;
      for (int b = 0; b < 64; b++)
        expected[b] = first_notify.exists(words[i] * 64 + b);
      settle_check("stress", words[i], expected);
    end
  endtask

  initial begin
    int seed;
    int offset;
    int probe_pages[2];
    int stress_visible;
    int notify_read;
    int notify_visible;
    int map_forward;
    logic [LAST_OFFSET:0] first_seen;
    logic [LAST_OFFSET:0] second_seen;
    logic [LAST_OFFSET:0] both_seen;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
`ifdef LATE_NOTIFY
    $display("notifies pass %0d extra registers on their way to the tracker", `LATE_NOTIFY_REGISTERS);
`endif

    reset_and_fill();

    if (read_return < 0)
      fail("no map read was answered");

    // notify to walker data, the read's issue offset plus its return
    notify_read = 0;
    probe_pages = '{2 * 64 + 37, 127 * 64 + 63};
    foreach (probe_pages[i]) begin
      measure_notify(probe_pages[i], offset);
      if (offset > notify_read)
        notify_read = offset;
    end
    notify_visible = notify_read + read_return;
    $display("notify seen by map reads issued from t+%0d on, whose data reaches the walker %0d edges later", notify_read,
             read_return);
    $display("FIGURE notify_visible_cycles %0d", notify_visible);
    $display("notify_visible_cycles limits: %0d specified, %0d required", SPECIFIED_CYCLES, REQUIRED_CYCLES);
    if (notify_read > LAST_OFFSET)
      fail($sformatf("a notify is still missed by a read issued at t+%0d", LAST_OFFSET));
    else if (notify_visible > REQUIRED_CYCLES)
      fail($sformatf("notify_visible_cycles %0d above the required %0d", notify_visible, REQUIRED_CYCLES));
    else if (notify_visible > SPECIFIED_CYCLES)
      fail($sformatf("notify_visible_cycles %0d above the specified %0d", notify_visible, SPECIFIED_CYCLES));

    // back-to-back updates to one word
    for (int k = 0; k <= LAST_OFFSET; k++)
      forward_trial(5 * 64 + 3, 5 * 64 + 60, k, first_seen[k], second_seen[k]);
    both_seen = first_seen & second_seen;
    map_forward = first_offset_seen(both_seen) + read_return;
    $display("pages %0d and %0d seen by reads at t+1+0 to t+1+%0d: %s and %s", 5 * 64 + 3, 5 * 64 + 60, LAST_OFFSET,
             offsets_text(first_seen), offsets_text(second_seen));
    $display("FIGURE map_forward_cycles %0d", map_forward);
    if (map_forward > notify_visible)
      fail($sformatf("map_forward_cycles %0d later than a single notify (%0d)", map_forward, notify_visible));
    if (map_forward > SPECIFIED_CYCLES)
      fail($sformatf("map_forward_cycles %0d above the specified %0d", map_forward, SPECIFIED_CYCLES));

    order_case("notify and clear in one cycle", 0, 0, 1'b1);
    order_case("notify, then clear", 0, 1, 1'b0);
    order_case("clear, then notify", 1, 0, 1'b1);

    stress_visible = 1 + read_return;
    for (int phase = 0; phase < STRESS_PHASES; phase++)
      stress_phase(stress_visible);
    $display("stress: %0d phases of %0d notifies, seed %0d, %0d edges in all", STRESS_PHASES, STRESS_NOTIFIES, seed,
             edge_count);
    $display("stress: every notify reaches the walker by t+%0d", stress_visible);
    if (stress_misses > 10)
      fail($sformatf("stress: %0d more reads off the rule", stress_misses - 10));

    finish_bench();
  end

endmodule
