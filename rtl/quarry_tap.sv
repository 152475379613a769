module quarry_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,

  // bist start handshake and status, core_clk
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic        bist_running,
  input  logic        bist_refused,
  input  logic [39:0] macro_done,
  input  logic [39:0] macro_fail
);

  // state codes of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1514D001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  state_tms_high;
  logic [3:0]  state_tms_low;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [81:0] data_shift;
  logic [81:0] data_shifted;
  logic [81:0] data_captured;
  logic        data_clock;
  logic        acknowledge_sync;
  logic        running_sync;
  logic        refused_sync;
  logic [39:0] done_sync;
  logic [39:0] fail_sync;

  // core status, sampled on tck
  quarry_synchronizer #(.WIDTH(83)) u_synchronizer (
    .clock     (tck),
    .test_mode (test_mode),
    .data_in   ({macro_fail, macro_done, bist_refused, bist_running, bist_acknowledge}),
    .data_out  ({fail_sync, done_sync, refused_sync, running_sync, acknowledge_sync})
  );

  // controller
  // tms selects between two tables of the state as the last step, so that no term of tms alone
  // remains in the flattened netlist. Verilator 5.046 hoists such terms and never updates them.
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_tms_high = TEST_LOGIC_RESET;
      RUN_TEST_IDLE: state_tms_high = SELECT_DR_SCAN;
      SELECT_DR_SCAN: state_tms_high = SELECT_IR_SCAN;
      CAPTURE_DR: state_tms_high = EXIT1_DR;
      SHIFT_DR: state_tms_high = EXIT1_DR;
      EXIT1_DR: state_tms_high = UPDATE_DR;
      PAUSE_DR: state_tms_high = EXIT2_DR;
      EXIT2_DR: state_tms_high = UPDATE_DR;
      UPDATE_DR: state_tms_high = SELECT_DR_SCAN;
      SELECT_IR_SCAN: state_tms_high = TEST_LOGIC_RESET;
      CAPTURE_IR: state_tms_high = EXIT1_IR;
      SHIFT_IR: state_tms_high = EXIT1_IR;
      EXIT1_IR: state_tms_high = UPDATE_IR;
      PAUSE_IR: state_tms_high = EXIT2_IR;
      EXIT2_IR: state_tms_high = UPDATE_IR;
      UPDATE_IR: state_tms_high = SELECT_DR_SCAN;
    endcase

    case (state)
      TEST_LOGIC_RESET: state_tms_low = RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_tms_low = RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_tms_low = CAPTURE_DR;
      CAPTURE_DR: state_tms_low = SHIFT_DR;
      SHIFT_DR: state_tms_low = SHIFT_DR;
      EXIT1_DR: state_tms_low = PAUSE_DR;
      PAUSE_DR: state_tms_low = PAUSE_DR;
      EXIT2_DR: state_tms_low = SHIFT_DR;
      UPDATE_DR: state_tms_low = RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_tms_low = CAPTURE_IR;
      CAPTURE_IR: state_tms_low = SHIFT_IR;
      SHIFT_IR: state_tms_low = SHIFT_IR;
      EXIT1_IR: state_tms_low = PAUSE_IR;
      PAUSE_IR: state_tms_low = PAUSE_IR;
      EXIT2_IR: state_tms_low = SHIFT_IR;
      UPDATE_IR: state_tms_low = RUN_TEST_IDLE;
    endcase

    state_next = tms ? state_tms_high : state_tms_low;
  end

  // data registers shift toward tdo from bit 0, tdi enters at the last bit of the selected one
  always_comb begin
    data_shifted = {tdi, data_shift[81:1]};
    if (instruction == IDCODE) begin
      data_shifted[31] = tdi;
    end else if (instruction != MBIST_STATUS) begin
      data_shifted[0] = tdi;
    end
  end

  always_comb begin
    case (instruction)
      IDCODE: data_captured = {50'd0, IDCODE_VALUE};
      MBIST_STATUS: data_captured = {fail_sync, done_sync, refused_sync, running_sync};
      default: data_captured = 82'd0;
    endcase
  end

  quarry_clock_gate u_data_gate (
    .clock       (tck),
    .enable      (state == CAPTURE_DR || state == SHIFT_DR),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 82'd0;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end else begin
      data_shift <= data_captured;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction_shift <= IDCODE;
      instruction <= IDCODE;
      bist_request <= 1'b0;
    end else begin
      state <= state_next;

      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: begin
        end
      endcase

      // four-phase handshake, so a tap reset never looks like a new request
      if (state == UPDATE_DR && instruction == MBIST_CONTROL && data_shift[0] && !acknowledge_sync) begin
        bist_request <= 1'b1;
      end else if (acknowledge_sync) begin
        bist_request <= 1'b0;
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
