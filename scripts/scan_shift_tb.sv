`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + 256;

  logic shift_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  bit pattern [0:CHAINS-1][0:CYCLES-1];
  int mismatches [0:CHAINS-1];
  int unknowns [0:CHAINS-1];
  int first_bad [0:CHAINS-1];
  int seed = 1;
  int first_seed;
  string polarity;
  int failed = 0;
  logic observed;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end

    // new bits while the clock is low, outputs read just before it falls
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $random(seed);
        scan_in[chain_port[chain]] = pattern[chain][cycle];
      end
      #5 shift_clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] - 1) begin
          expected = pattern[chain][cycle - chain_length[chain] + 1] ^ chain_inverted[chain];
          observed = scan_out[chain_port[chain]];
          if (observed !== 1'b0 && observed !== 1'b1)
            unknowns[chain]++;
          else if (observed !== expected)
            mismatches[chain]++;
          if (observed !== expected && first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
      end
      #1 shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = chain_inverted[chain] ? "inverting" : "non-inverting";
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %0d  %0d flops  %s  PASS", chain_port[chain], chain_length[chain], polarity);
      end else begin
        $display("chain %0d  %0d flops  %s  FAIL (%0d mismatches, %0d unknown, first at shift %0d)",
                 chain_port[chain], chain_length[chain], polarity, mismatches[chain], unknowns[chain],
                 first_bad[chain]);
        failed++;
      end
    end
    $display("shifted %0d cycles at 10 ns, seed %0d, %0d chains failed", CYCLES, first_seed, failed);
    $finish;
  end

endmodule
