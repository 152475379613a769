module quarry_descriptor_table #(
  parameter int DESCRIPTOR_ENTRIES = 16
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        write_valid,
  input  logic [4:0]  write_index,
  // bits 31:30 and 13 of a descriptor are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  write_strobe,
  input  logic [4:0]  config_read_index,
  output logic [31:0] config_read_data,
  input  logic [4:0]  walker_read_index,
  output logic [31:0] walker_read_data
);

  // stored fields: width 29:28, page count 27:14, base page 12:0
  logic [28:0] entries [DESCRIPTOR_ENTRIES];
  logic [28:0] write_fields;
  logic [28:0] write_mask;
  logic [28:0] config_select;
  logic [28:0] walker_select;

  assign write_fields = {write_data[29:14], write_data[12:0]};
  assign write_mask = {{6{write_strobe[3]}}, {8{write_strobe[2]}}, {7{write_strobe[1]}}, {8{write_strobe[0]}}};

  // entries
  for (genvar i = 0; i < DESCRIPTOR_ENTRIES; i++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        entries[i] <= '0;
      end else if (write_valid && write_index == 5'(i)) begin
        entries[i] <= (entries[i] & ~write_mask) | (write_fields & write_mask);
      end
    end
  end

  // read ports, zero beyond the last entry
  always_comb begin
    config_select = '0;
    walker_select = '0;
    for (int i = 0; i < DESCRIPTOR_ENTRIES; i++) begin
      if (config_read_index == 5'(i)) begin
        config_select = entries[i];
      end
      if (walker_read_index == 5'(i)) begin
        walker_select = entries[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    config_read_data <= {2'b00, config_select[28:13], 1'b0, config_select[12:0]};
    walker_read_data <= {2'b00, walker_select[28:13], 1'b0, walker_select[12:0]};
  end

endmodule
