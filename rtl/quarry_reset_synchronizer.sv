module quarry_reset_synchronizer (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  // no asynchronous clear, so the reset also rises only on this clock
  always_ff @(posedge clock) begin
    stage_first <= reset_n_in;
    stage_second <= stage_first;
  end

  // scan drives the reset directly in test mode
  always_comb begin
    reset_out = test_mode ? !reset_n_in : !stage_second;
  end

endmodule
