module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Bench fault injection. +stuck_macro=PATH[:PATH...] holds read bit +stuck_bit (default 0) at
  // +stuck_value (default 1) in every instance whose %m contains one PATH. Backslashes and spaces are
  // dropped from %m first, so u_slice5.u_bank2 also finds the escaped \u_bank2.u_macro of a flat netlist.
  reg         stuck;
  reg [127:0] stuck_mask;
  reg [127:0] stuck_word;
  string      raw_path;
  string      path;
  string      faults;
  string      name;
  integer     bit_index;
  integer     value;

  initial begin
    stuck = 0;
    stuck_mask = '0;
    stuck_word = '0;
    raw_path = $sformatf("%m");
    path = "";
    for (int i = 0; i < raw_path.len(); i++)
      if (raw_path[i] != "\\" && raw_path[i] != " ") path = {path, raw_path.substr(i, i)};
    if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 0;
    if (!$value$plusargs("stuck_value=%d", value)) value = 1;
    if ($value$plusargs("stuck_macro=%s", faults)) begin
      faults = {faults, ":"};
      name = "";
      for (int i = 0; i < faults.len(); i++) begin
        if (faults[i] != ":") begin
          name = {name, faults.substr(i, i)};
          continue;
        end
        for (int j = 0; name.len() != 0 && j + name.len() <= path.len(); j++)
          if (path.substr(j, j + name.len() - 1) == name) stuck = 1;
        name = "";
      end
    end
    if (stuck && bit_index >= 0 && bit_index < 128) begin
      stuck_mask[bit_index] = 1'b1;
      stuck_word[bit_index] = value[0];
      $display("fault: %s read bit %0d stuck at %0d", path, bit_index, value[0]);
    end else begin
      stuck = 0;
    end
  end

  // a write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= stuck ? (mem[addr_in] & ~stuck_mask) | (stuck_word & stuck_mask) : mem[addr_in];
  end

endmodule
