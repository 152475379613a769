module quarry_freeze (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            test_mode,

  // starts from the register block, launched on cfg_clk
  input  logic            capture_request,
  input  logic            bist_request,
  input  logic [7:0]      slice_enable,
  output logic            start_answer,
  output logic            capture_refused,
  output logic            bist_refused,
  output logic            capture_done,

  // status
  output logic            capture_busy,
  output logic            capture_live,
  output logic [7:0]      sequence_number,
  output logic            freeze_acknowledge_seen,
  output logic            bist_running,
  output logic            bist_last_refused,
  output logic            bist_all_done,
  output logic [39:0]     macro_done,
  output logic [39:0]     macro_fail,

  // start handshake with the tap
  input  logic            tap_request,
  output logic            tap_acknowledge,

  // emulation clock controller
  output logic            freeze_request,
  input  logic            freeze_acknowledge,

  // slices
  output logic [7:0]      capture_start,
  output logic [3:0][7:0] capture_sequence,
  output logic            slice_freeze_acknowledge,
  output logic [3:0]      column_bist_start,
  input  logic [7:0]      capture_live_done,
  input  logic [7:0]      capture_frozen_done,
  input  logic [7:0]      capture_idle,
  input  logic [7:0]      bist_busy,
  input  logic [39:0]     bist_done,
  input  logic [39:0]     bist_fail,
  input  logic [3:0]      column_drain_busy,
  input  logic            east_drain_busy
);

  typedef enum logic [2:0] {
    IDLE,
    LIVE,
    FREEZE,
    FROZEN,
    DRAIN,
    BIST
  } state_t;

  // covers the longest round trip from a start to the slices' status at the controller (10 cycles), with margin for the slices
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  state_t          state;
  logic [3:0]      settle_count;
  logic            settled;
  logic [7:0]      capture_mask;
  logic            capture_pulse;
  logic            bist_pulse;
  logic            capture_request_seen;
  logic            bist_request_seen;
  logic            capture_event;
  logic            axi_bist_event;
  logic            bist_event;
  logic            tap_request_sync;
  logic            tap_event;
  logic            take_capture;
  logic            take_bist;
  logic            all_live_done;
  logic            all_frozen_done;
  logic            all_idle;
  logic            drained;
  logic            finish;
  logic            bist_finish;
  logic            bist_running_next;
  logic            macros_all_done;
  logic [3:0]      event_now;
  logic [3:0]      event_last;
  logic [3:0]      event_hold;
  logic [3:0][7:0] start_stage;
  logic [3:0][7:0] sequence_stage;
  logic [3:0]      bist_stage;
  logic [3:0][7:0] live_stage;
  logic [3:0][7:0] frozen_stage;
  logic [3:0][7:0] idle_stage;
  logic [3:0][39:0] done_stage;
  logic [3:0][39:0] fail_stage;
  logic [3:0]      bist_busy_stage;
  logic [3:0]      drain_busy_stage;

  // requests from the register block last one cfg_clk cycle, two core_clk cycles
  assign capture_event = capture_request && !capture_request_seen;
  assign axi_bist_event = bist_request && !bist_request_seen;
  assign bist_event = axi_bist_event || tap_event;

  // tap handshake: the acknowledge follows the request
  quarry_synchronizer #(.WIDTH(1)) u_tap_synchronizer (
    .clock     (core_clk),
    .test_mode (test_mode),
    .data_in   (tap_request),
    .data_out  (tap_request_sync)
  );

  assign tap_event = tap_request_sync && !tap_acknowledge;

  // the acknowledge also follows during a core reset, so a request taken before the reset is not taken again
  always_ff @(posedge core_clk) begin
    tap_acknowledge <= tap_request_sync;
  end

  // start decision
  assign take_capture = capture_event && state == IDLE && slice_enable != 8'd0;
  assign take_bist = bist_event && !capture_event && state == IDLE;

  // slice status at the east end of the spine
  assign all_live_done = &(live_stage[3] | ~capture_mask);
  assign all_frozen_done = &(frozen_stage[3] | ~capture_mask);
  assign all_idle = &(idle_stage[3] | ~capture_mask);
  assign drained = !drain_busy_stage[3] && !east_drain_busy;
  assign settled = settle_count == 4'd0;
  assign finish = state == DRAIN && !freeze_acknowledge_seen && all_idle && drained;
  assign bist_finish = state == BIST && settled && !bist_busy_stage[3];
  assign bist_running_next = take_bist || (bist_running && !bist_finish);

  // controller
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      settle_count <= 4'd0;
      capture_pulse <= 1'b0;
      bist_pulse <= 1'b0;
      freeze_request <= 1'b0;
      bist_running <= 1'b0;
      bist_last_refused <= 1'b0;
      sequence_number <= 8'd0;
      capture_mask <= 8'd0;
      capture_request_seen <= 1'b0;
      bist_request_seen <= 1'b0;
    end else begin
      capture_request_seen <= capture_request;
      bist_request_seen <= bist_request;
      capture_pulse <= take_capture;
      bist_pulse <= take_bist;
      bist_running <= bist_running_next;

      if (take_capture || take_bist) begin
        settle_count <= SETTLE_CYCLES;
      end else if (!settled) begin
        settle_count <= settle_count - 4'd1;
      end

      if (take_capture) begin
        sequence_number <= sequence_number + 8'd1;
        capture_mask <= slice_enable;
      end

      if (take_bist) begin
        bist_last_refused <= 1'b0;
      end else if (bist_event) begin
        bist_last_refused <= 1'b1;
      end

      // verilator lint_off CASEINCOMPLETE
      // the state register holds only state_t values
      case (state)
        IDLE: begin
          if (take_capture) begin
            state <= LIVE;
          end else if (take_bist) begin
            state <= BIST;
          end
        end
        LIVE: begin
          if (settled && all_live_done) begin
            state <= FREEZE;
            freeze_request <= 1'b1;
          end
        end
        FREEZE: begin
          if (freeze_acknowledge_seen) begin
            state <= FROZEN;
          end
        end
        FROZEN: begin
          if (all_frozen_done) begin
            state <= DRAIN;
            freeze_request <= 1'b0;
          end
        end
        DRAIN: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        BIST: begin
          if (bist_finish) begin
            state <= IDLE;
          end
        end
      endcase
      // verilator lint_on CASEINCOMPLETE
    end
  end

  assign capture_busy = state == LIVE || state == FREEZE || state == FROZEN || state == DRAIN;
  assign capture_live = state == LIVE;

  // answers to the register block last two core_clk cycles, so cfg_clk samples each once
  assign event_now = {finish, bist_event && !take_bist, capture_event && !take_capture, capture_event || axi_bist_event};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_last <= 4'd0;
      event_hold <= 4'd0;
    end else begin
      event_last <= event_now;
      event_hold <= event_now | event_last;
    end
  end

  assign {capture_done, bist_refused, capture_refused, start_answer} = event_hold;

  // freeze acknowledge: the port register, then one spine register that reaches column 0 in one cycle
  always_ff @(posedge core_clk) begin
    freeze_acknowledge_seen <= freeze_acknowledge;
    slice_freeze_acknowledge <= freeze_acknowledge_seen;
  end

  // starts travel west, one column per cycle
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (core_reset) begin
        start_stage[c] <= 8'd0;
        bist_stage[c] <= 1'b0;
      end else if (c == 3) begin
        start_stage[c] <= capture_pulse ? capture_mask : 8'd0;
        bist_stage[c] <= bist_pulse;
      end else begin
        start_stage[c] <= start_stage[c + 1] & slices_through(c);
        bist_stage[c] <= bist_stage[c + 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    sequence_stage[3] <= sequence_number;
    sequence_stage[2:0] <= sequence_stage[3:1];
  end

  assign capture_start = (start_stage[3] & column_slices(3)) | (start_stage[2] & column_slices(2)) | (start_stage[1] & column_slices(1)) | (start_stage[0] & column_slices(0));
  assign capture_sequence = sequence_stage;
  assign column_bist_start = bist_stage;

  // status travels east, one column per cycle
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (core_reset) begin
        live_stage[c] <= 8'd0;
        frozen_stage[c] <= 8'd0;
        idle_stage[c] <= 8'd0;
        done_stage[c] <= 40'd0;
        fail_stage[c] <= 40'd0;
        bist_busy_stage[c] <= 1'b0;
        drain_busy_stage[c] <= 1'b0;
      end else if (c == 0) begin
        live_stage[c] <= capture_live_done & column_slices(c);
        frozen_stage[c] <= capture_frozen_done & column_slices(c);
        idle_stage[c] <= capture_idle & column_slices(c);
        done_stage[c] <= bist_done & column_macros(c);
        fail_stage[c] <= bist_fail & column_macros(c);
        bist_busy_stage[c] <= |(bist_busy & column_slices(c));
        drain_busy_stage[c] <= column_drain_busy[c];
      end else begin
        live_stage[c] <= live_stage[c - 1] | (capture_live_done & column_slices(c));
        frozen_stage[c] <= frozen_stage[c - 1] | (capture_frozen_done & column_slices(c));
        idle_stage[c] <= idle_stage[c - 1] | (capture_idle & column_slices(c));
        done_stage[c] <= done_stage[c - 1] | (bist_done & column_macros(c));
        fail_stage[c] <= fail_stage[c - 1] | (bist_fail & column_macros(c));
        bist_busy_stage[c] <= bist_busy_stage[c - 1] || |(bist_busy & column_slices(c));
        drain_busy_stage[c] <= drain_busy_stage[c - 1] || column_drain_busy[c];
      end
    end
  end

  // done bits of the last run reach the controller only after the new start, so a running test hides them
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      macros_all_done <= 1'b0;
    end else begin
      macros_all_done <= &done_stage[3];
    end
  end

  assign bist_all_done = macros_all_done && !bist_running;

  // The masked bits are registered because the TAP samples them on tck, and a core reset in the middle of a
  // run clears the mask and the done bits at one edge. The mask takes the next value of bist_running, so the
  // bits read 0 in every cycle in which bist_running is high.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      macro_done <= 40'd0;
    end else begin
      macro_done <= done_stage[3] & {40{!bist_running_next}};
    end
  end

  assign macro_fail = fail_stage[3];

  // slice s sits in column s mod 4
  function automatic logic [7:0] column_slices(input int column);
    column_slices = 8'h11 << column;
  endfunction

  function automatic logic [7:0] slices_through(input int column);
    slices_through = {2{4'((5'd1 << (column + 1)) - 5'd1)}};
  endfunction

  // macro m = 5 s + k
  function automatic logic [39:0] column_macros(input int column);
    column_macros = (40'h1F << (5 * column)) | (40'h1F << (5 * (column + 4)));
  endfunction

  // a start is never taken outside idle
  assert property (@(posedge core_clk) disable iff (core_reset) !(take_capture || take_bist) || state == IDLE);

  // capture and bist exclude each other
  assert property (@(posedge core_clk) disable iff (core_reset) !(take_capture && take_bist));

endmodule
