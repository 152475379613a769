`timescale 1ns/1ps

`define CLUSTER_PORTS(s) \
  wire          cluster``s``_request_valid; \
  logic         cluster``s``_request_ready = 1'b1; \
  wire  [21:0]  cluster``s``_request_address; \
  wire  [1:0]   cluster``s``_request_width; \
  logic         cluster``s``_response_valid = 1'b0; \
  logic [127:0] cluster``s``_response_data = '0; \
  logic         cluster``s``_notify_valid = 1'b0; \
  logic [12:0]  cluster``s``_notify_page = '0;

module four_state_tb;

  // tck runs at 10 ns rather than 50 to keep the run short, which a zero-delay netlist does not notice
  localparam real TCK_HALF = 5.0;
  localparam int CORE_REACH = 6;
  localparam int CFG_REACH = 6;
  localparam logic [31:0] IDENTITY = 32'h514D4345;
  localparam logic [31:0] IDCODE = 32'h1514D001;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  `CLUSTER_PORTS(0)
  `CLUSTER_PORTS(1)
  `CLUSTER_PORTS(2)
  `CLUSTER_PORTS(3)
  `CLUSTER_PORTS(4)
  `CLUSTER_PORTS(5)
  `CLUSTER_PORTS(6)
  `CLUSTER_PORTS(7)

  wire          drain_valid;
  logic         drain_ready = 1'b1;
  wire  [255:0] drain_data;
  wire  [63:0]  drain_header;
  wire          drain_first;
  wire          drain_last;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          freeze_request;
  logic         freeze_acknowledge = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         trst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  quarry_mce dut (.*);

  wire [7:0] request_valid = {cluster7_request_valid, cluster6_request_valid, cluster5_request_valid,
                              cluster4_request_valid, cluster3_request_valid, cluster2_request_valid,
                              cluster1_request_valid, cluster0_request_valid};

  // the synthesized netlist keeps the name of the tap's request to the core domain
  wire tap_request = dut.tap_request;

  // clocks
  always begin
    #0.5 core_clk = 1'b1;
    cfg_clk = !cfg_clk;
    #0.5 core_clk = 1'b0;
  end

  // checks
  int errors = 0;
  bit core_checking = 0;
  bit cfg_checking = 0;
  bit tap_checking = 0;
  string phase = "power-on";

  // each finding is printed once a phase
  string reported[$];

  task automatic fail(input string message);
    string key;
    bit seen = 0;
    errors++;
    key = {phase, ": ", message};
    foreach (reported[index])
      if (reported[index] == key)
        seen = 1;
    if (!seen) begin
      reported.push_back(key);
      $display("%8.1f ns  %s", $realtime, key);
    end
  endtask

  task automatic known(input string name, input logic [7:0] value);
    if ($isunknown(value))
      fail($sformatf("%s unknown", name));
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      known("drain_valid", drain_valid);
      known("drain_first", drain_first);
      known("drain_last", drain_last);
      known("cluster*_request_valid", request_valid);
      known("freeze_request", freeze_request);
    end
    if (cfg_checking) begin
      known("axi_awready", axi_awready);
      known("axi_wready", axi_wready);
      known("axi_arready", axi_arready);
      known("axi_bvalid", axi_bvalid);
      known("axi_rvalid", axi_rvalid);
    end
    if (tap_checking) begin
      known("tdo", tdo);
      if (tap_request !== 1'b0)
        fail($sformatf("tap request to the core domain %b", tap_request));
    end
  end

  // core and configuration reset reach
  int core_low_edges = 0;
  int cfg_low_edges = 0;

  always @(posedge core_clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges == CORE_REACH)
      core_checking = 1;
  end

  always @(posedge cfg_clk) begin
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (cfg_low_edges == CFG_REACH)
      cfg_checking = 1;
  end

  always @(negedge trst_n)
    #1 tap_checking = 1;

  // inputs change at a falling edge of core_clk before a rising edge of cfg_clk
  task automatic before_cfg_edge;
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    before_cfg_edge();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (axi_arready !== 1'b1 && waited < 64) begin
      before_cfg_edge();
      waited++;
    end
    before_cfg_edge();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 64) begin
      before_cfg_edge();
      waited++;
    end
    data = axi_rdata;
    before_cfg_edge();
    if (waited >= 64)
      fail($sformatf("no answer to the read of 0x%h", address));
  endtask

  task automatic check_identity;
    logic [31:0] data;
    axi_read(16'h0000, data);
    if (data !== IDENTITY)
      fail($sformatf("IDENTITY read 0x%h", data));
  endtask

  // tap: tms and tdi change after the falling edge of tck, tdo is read before the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    out = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_moves(input logic [7:0] modes, input int count);
    logic out;
    for (int step = 0; step < count; step++)
      tap_step(modes[step], 1'b0, out);
  endtask

  task automatic tap_shift(input logic [31:0] data_in, input int count, output logic [31:0] data_out);
    logic out;
    data_out = '0;
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      tap_step(bit_index == count - 1, data_in[bit_index], out);
      known("tdo while shifting", out);
      data_out[bit_index] = out;
    end
    tap_moves(8'b01, 2);
  endtask

  // from Test-Logic-Reset to Shift-DR, and 32 bits out
  task automatic tap_read_idcode;
    logic [31:0] shifted;
    tap_moves(8'b0010, 4);
    tap_shift('0, 32, shifted);
    if (shifted !== IDCODE)
      fail($sformatf("Shift-DR after reset gave 0x%h, expected IDCODE 0x%h", shifted, IDCODE));
  endtask

  task automatic tap_load_bypass;
    logic [31:0] shifted;
    tap_moves(8'b0011, 4);
    tap_shift(32'hF, 4, shifted);
  endtask

  task automatic trst_pulse;
    tms = 1'b1;
    #(TCK_HALF);
    trst_n = 1'b0;
    #(4 * TCK_HALF);
    trst_n = 1'b1;
    #(4 * TCK_HALF);
  endtask

  initial begin
    // power-on: core and configuration resets low from time zero, tck stopped
    phase = "power-on, tck stopped";
    core_cycles(4);
    trst_pulse();
    core_cycles(16);
    before_cfg_edge();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    phase = "after power-on";
    core_cycles(200);
    check_identity();

    phase = "core reset";
    core_rst_n = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    phase = "after core reset";
    core_cycles(160);
    check_identity();

    phase = "configuration reset";
    before_cfg_edge();
    cfg_rst_n = 1'b0;
    core_cycles(16);
    before_cfg_edge();
    cfg_rst_n = 1'b1;
    phase = "after configuration reset";
    core_cycles(32);
    check_identity();

    // Test-Logic-Reset selects IDCODE, while the IR holds BYPASS before the second pulse
    phase = "tap after power-on";
    tap_read_idcode();
    tap_load_bypass();
    phase = "tap reset, tck stopped";
    trst_pulse();
    core_cycles(16);
    phase = "tap after its reset";
    tap_read_idcode();
    core_cycles(16);

    if (errors == 0)
      $display("four-state: PASS (drain, cluster, freeze, AXI and TAP controls known after every reset)");
    else
      $display("four-state: FAIL (%0d unknown or wrong values)", errors);
    $finish;
  end

endmodule
