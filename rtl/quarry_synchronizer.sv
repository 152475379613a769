module quarry_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clock) begin
    stage_first <= data_in;
    stage_second <= stage_first;
  end

  // scan drives the destination directly in test mode
  always_comb begin
    data_out = test_mode ? data_in : stage_second;
  end

endmodule
