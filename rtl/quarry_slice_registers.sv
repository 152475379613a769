module quarry_slice_registers #(
  parameter int DESCRIPTOR_ENTRIES = 16
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        config_valid,
  input  logic        config_write,
  // bits 1:0 are zero, every access is a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  config_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] config_write_data,
  input  logic [3:0]  config_strobe,
  output logic        status_valid,
  output logic        status_error,
  output logic [31:0] status_read_data,
  output logic        descriptor_write_valid,
  output logic [4:0]  descriptor_write_index,
  output logic [31:0] descriptor_write_data,
  output logic [3:0]  descriptor_write_strobe,
  output logic [4:0]  descriptor_read_index,
  input  logic [31:0] descriptor_read_data,
  input  logic        descriptor_locked,
  input  logic        live_pass,
  input  logic        capture_live_done,
  input  logic        frozen_pass,
  input  logic        capture_frozen_done,
  input  logic        banks_empty,
  input  logic        fill_busy,
  input  logic        bist_busy,
  input  logic [4:0]  bist_done,
  input  logic [4:0]  bist_fail,
  input  logic        capture_start,
  input  logic        page_started,
  input  logic        page_started_frozen,
  input  logic        clear_skipped
);

  localparam logic [7:0] SLICE_STATUS = 8'h80;
  localparam logic [7:0] PAGES_COPIED = 8'h84;
  localparam logic [7:0] PAGES_RECOPIED = 8'h88;
  localparam logic [7:0] CLEARS_SKIPPED = 8'h8C;

  // access register
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= config_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_valid) begin
      access_write <= config_write;
      access_word <= config_address[7:2];
      access_data <= config_write_data;
      access_strobe <= config_strobe;
    end
  end

  // decode
  logic is_descriptor;
  logic is_status;
  logic is_copied;
  logic is_recopied;
  logic is_skipped;
  logic access_error;

  always_comb begin
    is_descriptor = !access_word[5] && 32'(access_word[4:0]) < DESCRIPTOR_ENTRIES;
    is_status = access_word == SLICE_STATUS[7:2];
    is_copied = access_word == PAGES_COPIED[7:2];
    is_recopied = access_word == PAGES_RECOPIED[7:2];
    is_skipped = access_word == CLEARS_SKIPPED[7:2];
  end

  // a start taken at this edge already locks the table
  always_comb begin
    if (access_write) begin
      access_error = !is_descriptor || descriptor_locked || capture_start;
    end else begin
      access_error = !(is_descriptor || is_status || is_copied || is_recopied || is_skipped);
    end
  end

  assign descriptor_write_valid = access_valid && access_write && !access_error;
  assign descriptor_write_index = access_word[4:0];
  assign descriptor_write_data = access_data;
  assign descriptor_write_strobe = access_strobe;
  assign descriptor_read_index = access_word[4:0];

  // answer stage, waits one cycle for the table read
  logic       answer_valid;
  logic       answer_error;
  logic [4:0] answer_select;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      answer_error <= access_error;
      answer_select[0] <= !access_write && is_descriptor;
      answer_select[1] <= !access_write && is_status;
      answer_select[2] <= !access_write && is_copied;
      answer_select[3] <= !access_write && is_recopied;
      answer_select[4] <= !access_write && is_skipped;
    end
  end

  // counters
  logic [15:0] pages_copied;
  logic [15:0] pages_recopied;
  logic [15:0] clears_skipped;

  always_ff @(posedge core_clk) begin
    if (core_reset || capture_start) begin
      pages_copied <= '0;
      pages_recopied <= '0;
      clears_skipped <= '0;
    end else begin
      if (page_started && !(&pages_copied)) begin
        pages_copied <= pages_copied + 16'd1;
      end
      if (page_started_frozen && !(&pages_recopied)) begin
        pages_recopied <= pages_recopied + 16'd1;
      end
      if (clear_skipped && !(&clears_skipped)) begin
        clears_skipped <= clears_skipped + 16'd1;
      end
    end
  end

  // read data
  logic [31:0] slice_status;
  logic [31:0] read_data;

  always_comb begin
    slice_status = '0;
    slice_status[0] = live_pass;
    slice_status[1] = capture_live_done;
    slice_status[2] = frozen_pass;
    slice_status[3] = capture_frozen_done;
    slice_status[4] = banks_empty;
    slice_status[5] = fill_busy;
    slice_status[6] = bist_busy;
    slice_status[12:8] = bist_done;
    slice_status[20:16] = bist_fail;
    slice_status[31:24] = 8'(DESCRIPTOR_ENTRIES);
  end

  always_comb begin
    read_data = ({32{answer_select[0]}} & descriptor_read_data)
              | ({32{answer_select[1]}} & slice_status)
              | ({32{answer_select[2]}} & {16'd0, pages_copied})
              | ({32{answer_select[3]}} & {16'd0, pages_recopied})
              | ({32{answer_select[4]}} & {16'd0, clears_skipped});
  end

  // answer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_valid <= 1'b0;
      status_error <= 1'b0;
      status_read_data <= '0;
    end else begin
      status_valid <= answer_valid;
      status_error <= answer_valid && answer_error;
      status_read_data <= answer_valid && !answer_error ? read_data : '0;
    end
  end

endmodule
