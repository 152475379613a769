module quarry_sram_bank (
  input  logic         core_clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  // bist port select
  always_comb begin
    if (bist_select) begin
      macro_enable = bist_enable;
      macro_write = bist_write;
      macro_address = bist_address;
      macro_write_data = bist_write_data;
    end else begin
      macro_enable = enable;
      macro_write = write;
      macro_address = address;
      macro_write_data = write_data;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (core_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
