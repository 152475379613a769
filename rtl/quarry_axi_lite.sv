module quarry_axi_lite (
  input  logic        cfg_clk,
  input  logic        cfg_reset,

  // axi4-lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  // byte offset in the word is ignored
  input  logic [15:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  // byte offset in the word is ignored
  input  logic [15:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // slice windows through the bridge
  output logic        access_valid,
  output logic        access_write,
  output logic [2:0]  access_slice,
  output logic [5:0]  access_word,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic        core_reset_seen,

  // capture controller, core_clk
  output logic        capture_request,
  output logic        bist_request,
  output logic [7:0]  slice_enable,
  input  logic        start_answer,
  input  logic        capture_refused,
  input  logic        bist_refused,
  input  logic        capture_done,
  input  logic        capture_busy,
  input  logic        capture_live,
  input  logic        freeze_request,
  input  logic        freeze_acknowledge,
  input  logic [7:0]  capture_sequence,
  input  logic        bist_running,
  input  logic        bist_all_done,
  input  logic [39:0] macro_done,
  input  logic [39:0] macro_fail
);

  typedef enum logic [2:0] {
    IDLE,
    BRIDGE,
    COMMAND,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  localparam logic [31:0] IDENTITY = 32'h514D4345;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t      state;
  state_t      state_next;
  logic        address_ready;
  logic        data_ready;
  logic        read_ready;
  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:2] read_address;
  logic        serving_write;
  logic        write_waiting;
  logic        serve_write;
  logic        serve_read;
  logic        selected_write;
  logic [15:2] address;
  logic        global_hit;
  logic        slice_hit;
  logic [2:0]  index;
  logic        control_write;
  logic        status_write;
  logic        bist_write;
  logic        capture_start_write;
  logic        bist_start_write;
  logic        start_write;
  logic        write_finish;
  logic        read_finish;
  logic        response_error;
  logic [31:0] register_data;
  logic        done_sticky;
  logic        status_busy;
  logic        start_refused_sticky;
  logic        bist_refused_sticky;

  // The controller leaves its busy states at the edge that starts the two-cycle done event, and the sticky
  // DONE is set only at the next cfg_clk edge, so BUSY is held over the event to never read 0 without DONE.
  assign status_busy = capture_busy || capture_done;

  // readies are low while the block is in reset
  assign axi_awready = address_ready && !cfg_reset;
  assign axi_wready = data_ready && !cfg_reset;
  assign axi_arready = read_ready && !cfg_reset;

  assign address_take = axi_awvalid && axi_awready;
  assign data_take = axi_wvalid && axi_wready;
  assign read_take = axi_arvalid && axi_arready;

  always_ff @(posedge cfg_clk) begin
    if (address_take) begin
      write_address <= axi_awaddr[15:2];
    end
    if (data_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (read_take) begin
      read_address <= axi_araddr[15:2];
    end
  end

  // a complete write goes before a read
  assign write_waiting = write_address_held && write_data_held;
  assign serve_write = state == IDLE && write_waiting;
  assign serve_read = state == IDLE && !write_waiting && read_address_held;
  assign selected_write = state == IDLE ? write_waiting : serving_write;

  // address decode
  assign address = selected_write ? write_address : read_address;
  assign global_hit = address[15:5] == 11'd0;
  assign slice_hit = address[15:11] == 5'b00010;
  assign index = address[4:2];

  // global register writes
  assign control_write = serve_write && global_hit && index == 3'd1;
  assign status_write = serve_write && global_hit && index == 3'd2;
  assign bist_write = serve_write && global_hit && index == 3'd3;
  assign capture_start_write = control_write && write_strobe[1] && write_data[8];
  assign bist_start_write = bist_write && write_strobe[0] && write_data[0];
  assign start_write = capture_start_write || bist_start_write;

  // verilator lint_off CASEINCOMPLETE
  // the state register holds only state_t values
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (serve_write) begin
          if (slice_hit) begin
            state_next = BRIDGE;
          end else if (start_write && !core_reset_seen) begin
            state_next = COMMAND;
          end else begin
            state_next = WRITE_RESPONSE;
          end
        end else if (serve_read) begin
          if (slice_hit) begin
            state_next = BRIDGE;
          end else begin
            state_next = READ_RESPONSE;
          end
        end
      end
      BRIDGE: begin
        if (access_done && serving_write) begin
          state_next = WRITE_RESPONSE;
        end else if (access_done) begin
          state_next = READ_RESPONSE;
        end
      end
      COMMAND: begin
        if (start_answer || core_reset_seen) begin
          state_next = WRITE_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (axi_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (axi_rready) begin
          state_next = IDLE;
        end
      end
    endcase
  end
  // verilator lint_on CASEINCOMPLETE

  // a start that meets a core reset is answered SLVERR
  always_comb begin
    case (state)
      IDLE: response_error = serve_write ? !(control_write || status_write || bist_write) || (start_write && core_reset_seen) : !global_hit;
      BRIDGE: response_error = access_error;
      COMMAND: response_error = !start_answer;
      default: response_error = 1'b0;
    endcase
  end

  always_comb begin
    case (index)
      3'd0: register_data = IDENTITY;
      3'd1: register_data = {24'd0, slice_enable};
      3'd2: register_data = {16'd0, capture_sequence, 1'b0, core_reset_seen, start_refused_sticky, done_sticky, freeze_acknowledge, freeze_request, capture_live, status_busy};
      3'd3: register_data = {28'd0, bist_all_done, bist_refused_sticky, bist_running, 1'b0};
      3'd4: register_data = {12'd0, macro_done[19:0]};
      3'd5: register_data = {12'd0, macro_done[39:20]};
      3'd6: register_data = {12'd0, macro_fail[19:0]};
      3'd7: register_data = {12'd0, macro_fail[39:20]};
    endcase
  end

  // channel bookkeeping
  assign write_finish = state == WRITE_RESPONSE && axi_bready;
  assign read_finish = state == READ_RESPONSE && axi_rready;
  assign write_address_held_next = write_finish ? 1'b0 : write_address_held || address_take;
  assign write_data_held_next = write_finish ? 1'b0 : write_data_held || data_take;
  assign read_address_held_next = read_finish ? 1'b0 : read_address_held || read_take;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      address_ready <= 1'b1;
      data_ready <= 1'b1;
      read_ready <= 1'b1;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      serving_write <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      address_ready <= state_next == IDLE && !write_address_held_next;
      data_ready <= state_next == IDLE && !write_data_held_next;
      read_ready <= state_next == IDLE && !read_address_held_next;
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      if (state == IDLE) begin
        serving_write <= write_waiting;
      end
      axi_bvalid <= state_next == WRITE_RESPONSE;
      axi_rvalid <= state_next == READ_RESPONSE;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state != WRITE_RESPONSE && state_next == WRITE_RESPONSE) begin
      axi_bresp <= response_error ? SLVERR : OKAY;
    end
    if (state != READ_RESPONSE && state_next == READ_RESPONSE) begin
      axi_rresp <= response_error ? SLVERR : OKAY;
      axi_rdata <= response_error ? 32'd0 : state == BRIDGE ? access_read_data : register_data;
    end
  end

  // registers, starts and sticky status
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      slice_enable <= 8'd0;
      done_sticky <= 1'b0;
      start_refused_sticky <= 1'b0;
      bist_refused_sticky <= 1'b0;
      capture_request <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      if (control_write && write_strobe[0]) begin
        slice_enable <= write_data[7:0];
      end
      if (capture_done) begin
        done_sticky <= 1'b1;
      end else if (status_write && write_strobe[0] && write_data[4]) begin
        done_sticky <= 1'b0;
      end
      if (capture_refused) begin
        start_refused_sticky <= 1'b1;
      end else if (status_write && write_strobe[0] && write_data[5]) begin
        start_refused_sticky <= 1'b0;
      end
      if (bist_refused) begin
        bist_refused_sticky <= 1'b1;
      end else if (bist_write && write_strobe[0] && write_data[2]) begin
        bist_refused_sticky <= 1'b0;
      end
      capture_request <= capture_start_write && !core_reset_seen;
      bist_request <= bist_start_write && !core_reset_seen;
    end
  end

  // bridge payload
  assign access_valid = state == BRIDGE;
  assign access_write = serving_write;
  assign access_slice = address[10:8];
  assign access_word = address[7:2];
  assign access_write_data = write_data;
  assign access_strobe = write_strobe;

  // nothing taken while a response waits
  assert property (@(posedge cfg_clk) disable iff (cfg_reset) !(axi_bvalid || axi_rvalid) || !(axi_awready || axi_wready || axi_arready));

endmodule
