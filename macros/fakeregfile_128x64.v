module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // bench fault injection, with the plusargs and path match of fakeram_256x128
  reg        stuck;
  reg [63:0] stuck_mask;
  reg [63:0] stuck_word;
  string     raw_path;
  string     path;
  string     faults;
  string     name;
  integer    bit_index;
  integer    value;

  // every dot-separated part of name is found in path, in order, so that u_slice0.u_bank2 also finds
  // u_slice0.u_u_bank2.u_macro of a netlist flattened with its hierarchy in the instance names
  function automatic bit names_in_order(string path, string name);
    int from;
    string part;
    bit found;
    from = 0;
    part = "";
    name = {name, "."};
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != ".") begin
        part = {part, name.substr(i, i)};
        continue;
      end
      found = 0;
      for (int j = from; part.len() != 0 && j + part.len() <= path.len() && !found; j++)
        if (path.substr(j, j + part.len() - 1) == part) begin
          found = 1;
          from = j + part.len();
        end
      if (part.len() != 0 && !found) return 0;
      part = "";
    end
    return 1;
  endfunction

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
        if (name.len() != 0 && names_in_order(path, name)) stuck = 1;
        name = "";
      end
    end
    if (stuck && bit_index >= 0 && bit_index < 64) begin
      stuck_mask[bit_index] = 1'b1;
      stuck_word[bit_index] = value[0];
      $display("fault: %s read bit %0d stuck at %0d", path, bit_index, value[0]);
    end else begin
      stuck = 0;
    end
  end

  // a read and a write of one word at one edge return the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= stuck ? (memory[raddr_in] & ~stuck_mask) | (stuck_word & stuck_mask) : memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
