module quarry_mce (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  output logic         cluster0_request_valid,
  input  logic         cluster0_request_ready,
  output logic [21:0]  cluster0_request_address,
  output logic [1:0]   cluster0_request_width,
  input  logic         cluster0_response_valid,
  input  logic [127:0] cluster0_response_data,
  input  logic         cluster0_notify_valid,
  input  logic [12:0]  cluster0_notify_page,

  output logic         cluster1_request_valid,
  input  logic         cluster1_request_ready,
  output logic [21:0]  cluster1_request_address,
  output logic [1:0]   cluster1_request_width,
  input  logic         cluster1_response_valid,
  input  logic [127:0] cluster1_response_data,
  input  logic         cluster1_notify_valid,
  input  logic [12:0]  cluster1_notify_page,

  output logic         cluster2_request_valid,
  input  logic         cluster2_request_ready,
  output logic [21:0]  cluster2_request_address,
  output logic [1:0]   cluster2_request_width,
  input  logic         cluster2_response_valid,
  input  logic [127:0] cluster2_response_data,
  input  logic         cluster2_notify_valid,
  input  logic [12:0]  cluster2_notify_page,

  output logic         cluster3_request_valid,
  input  logic         cluster3_request_ready,
  output logic [21:0]  cluster3_request_address,
  output logic [1:0]   cluster3_request_width,
  input  logic         cluster3_response_valid,
  input  logic [127:0] cluster3_response_data,
  input  logic         cluster3_notify_valid,
  input  logic [12:0]  cluster3_notify_page,

  output logic         cluster4_request_valid,
  input  logic         cluster4_request_ready,
  output logic [21:0]  cluster4_request_address,
  output logic [1:0]   cluster4_request_width,
  input  logic         cluster4_response_valid,
  input  logic [127:0] cluster4_response_data,
  input  logic         cluster4_notify_valid,
  input  logic [12:0]  cluster4_notify_page,

  output logic         cluster5_request_valid,
  input  logic         cluster5_request_ready,
  output logic [21:0]  cluster5_request_address,
  output logic [1:0]   cluster5_request_width,
  input  logic         cluster5_response_valid,
  input  logic [127:0] cluster5_response_data,
  input  logic         cluster5_notify_valid,
  input  logic [12:0]  cluster5_notify_page,

  output logic         cluster6_request_valid,
  input  logic         cluster6_request_ready,
  output logic [21:0]  cluster6_request_address,
  output logic [1:0]   cluster6_request_width,
  input  logic         cluster6_response_valid,
  input  logic [127:0] cluster6_response_data,
  input  logic         cluster6_notify_valid,
  input  logic [12:0]  cluster6_notify_page,

  output logic         cluster7_request_valid,
  input  logic         cluster7_request_ready,
  output logic [21:0]  cluster7_request_address,
  output logic [1:0]   cluster7_request_width,
  input  logic         cluster7_response_valid,
  input  logic [127:0] cluster7_response_data,
  input  logic         cluster7_notify_valid,
  input  logic [12:0]  cluster7_notify_page,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [63:0]  drain_header,
  output logic         drain_first,
  output logic         drain_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  // protection type is ignored
  input  logic [2:0]   axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  // protection type is ignored
  input  logic [2:0]   axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         freeze_request,
  input  logic         freeze_acknowledge,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // chains 32 to 39 are stitched after synthesis
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // Requests are aligned to 32-bit words, so address bits 1:0 are zero. They are tied
  // here rather than taken from the slice, whose timing view has no arc for a constant pin.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] slice_address_low [8];
  // verilator lint_on UNUSEDSIGNAL

  assign cluster0_request_address[1:0] = 2'b00;
  assign cluster1_request_address[1:0] = 2'b00;
  assign cluster2_request_address[1:0] = 2'b00;
  assign cluster3_request_address[1:0] = 2'b00;
  assign cluster4_request_address[1:0] = 2'b00;
  assign cluster5_request_address[1:0] = 2'b00;
  assign cluster6_request_address[1:0] = 2'b00;
  assign cluster7_request_address[1:0] = 2'b00;

  // resets
  logic             core_reset_root;
  logic             core_reset;
  logic             cfg_reset;

  // slice ports
  logic [7:0]        slice_drain_valid;
  logic [7:0]        slice_drain_ready;
  logic [7:0][255:0] slice_drain_data;
  // verilator lint_off UNUSEDSIGNAL
  // header bits 63:32 are zero and 15:13 are replaced by the slice number
  logic [7:0][63:0]  slice_drain_header;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]        slice_drain_first;
  logic [7:0]        slice_drain_last;
  logic [7:0]        config_valid;
  logic [3:0]        config_write;
  logic [3:0][7:0]   config_address;
  logic [3:0][31:0]  config_write_data;
  logic [3:0][3:0]   config_strobe;
  logic [7:0]        status_valid;
  logic [7:0]        status_error;
  logic [7:0][31:0]  status_read_data;
  logic [7:0]        capture_start;
  logic [3:0][7:0]   capture_sequence;
  logic              slice_freeze_acknowledge;
  logic [3:0]        column_bist_start;
  logic [7:0]        capture_live_done;
  logic [7:0]        capture_frozen_done;
  logic [7:0]        capture_idle;
  logic [7:0]        bist_busy;
  logic [7:0][4:0]   bist_done;
  logic [7:0][4:0]   bist_fail;

  // register block, bridge and controller
  logic              access_valid;
  logic              access_write;
  logic [2:0]        access_slice;
  logic [5:0]        access_word;
  logic [31:0]       access_write_data;
  logic [3:0]        access_strobe;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_read_data;
  logic              core_reset_seen;
  logic              capture_request;
  logic              bist_request;
  logic [7:0]        slice_enable;
  logic              start_answer;
  logic              capture_refused;
  logic              bist_refused;
  logic              capture_done;
  logic              capture_busy;
  logic              capture_live;
  logic [7:0]        sequence_number;
  logic              freeze_acknowledge_seen;
  logic              bist_running;
  logic              bist_last_refused;
  logic              bist_all_done;
  logic [39:0]       macro_done;
  logic [39:0]       macro_fail;
  logic              tap_request;
  logic              tap_acknowledge;

  // drain tree
  logic [7:0][31:0]  leaf_header;
  logic [5:0]        node_valid;
  logic [5:0]        node_ready;
  logic [5:0][255:0] node_data;
  logic [5:0][31:0]  node_header;
  logic [5:0]        node_first;
  logic [5:0]        node_last;
  logic [5:0]        node_occupied;
  logic [3:2]        stage_valid;
  logic [3:2]        stage_ready;
  logic [3:2][255:0] stage_data;
  logic [3:2][31:0]  stage_header;
  logic [3:2]        stage_first;
  logic [3:2]        stage_last;
  logic [3:2]        stage_occupied;
  logic [31:0]       drain_header_low;
  logic              east_occupied;
  logic [3:0]        column_drain_busy;

  // reset synchronizers
  quarry_reset_synchronizer u_core_reset_synchronizer (
    .clock      (core_clk),
    .test_mode  (test_mode),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset_root)
  );

  quarry_reset_synchronizer u_cfg_reset_synchronizer (
    .clock      (cfg_clk),
    .test_mode  (test_mode),
    .reset_n_in (cfg_rst_n),
    .reset_out  (cfg_reset)
  );

  // one register stage after the synchronizer feeds every core register and slice, so that a reset of four
  // cycles reaches the whole core domain before it ends. Each column has its own copy, kept apart in synthesis,
  // because a single register in the east region missed setup at the west slices' reset pins.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_root;
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    (* keep *)
    logic core_reset_copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset_copy <= core_reset_root;
    end
  end

  // configuration
  quarry_axi_lite u_axi_lite (
    .cfg_clk            (cfg_clk),
    .cfg_reset          (cfg_reset),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_slice       (access_slice),
    .access_word        (access_word),
    .access_write_data  (access_write_data),
    .access_strobe      (access_strobe),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .core_reset_seen    (core_reset_seen),
    .capture_request    (capture_request),
    .bist_request       (bist_request),
    .slice_enable       (slice_enable),
    .start_answer       (start_answer),
    .capture_refused    (capture_refused),
    .bist_refused       (bist_refused),
    .capture_done       (capture_done),
    .capture_busy       (capture_busy),
    .capture_live       (capture_live),
    .freeze_request     (freeze_request),
    .freeze_acknowledge (freeze_acknowledge_seen),
    .capture_sequence   (sequence_number),
    .bist_running       (bist_running),
    .bist_all_done      (bist_all_done),
    .macro_done         (macro_done),
    .macro_fail         (macro_fail)
  );

  quarry_config_bridge u_config_bridge (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_slice      (access_slice),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .core_reset_seen   (core_reset_seen),
    .config_valid      (config_valid),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_strobe     (config_strobe),
    .status_valid      (status_valid),
    .status_error      (status_error),
    .status_read_data        (status_read_data)
  );

  // capture controller and freeze handshake
  quarry_freeze u_freeze (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .test_mode                 (test_mode),
    .capture_request           (capture_request),
    .bist_request              (bist_request),
    .slice_enable              (slice_enable),
    .start_answer              (start_answer),
    .capture_refused           (capture_refused),
    .bist_refused              (bist_refused),
    .capture_done              (capture_done),
    .capture_busy              (capture_busy),
    .capture_live              (capture_live),
    .sequence_number           (sequence_number),
    .freeze_acknowledge_seen   (freeze_acknowledge_seen),
    .bist_running              (bist_running),
    .bist_last_refused         (bist_last_refused),
    .bist_all_done             (bist_all_done),
    .macro_done                (macro_done),
    .macro_fail                (macro_fail),
    .tap_request               (tap_request),
    .tap_acknowledge           (tap_acknowledge),
    .freeze_request            (freeze_request),
    .freeze_acknowledge        (freeze_acknowledge),
    .capture_start             (capture_start),
    .capture_sequence          (capture_sequence),
    .slice_freeze_acknowledge  (slice_freeze_acknowledge),
    .column_bist_start         (column_bist_start),
    .capture_live_done         (capture_live_done),
    .capture_frozen_done       (capture_frozen_done),
    .capture_idle              (capture_idle),
    .bist_busy                 (bist_busy),
    .bist_done                 (bist_done),
    .bist_fail                 (bist_fail),
    .column_drain_busy         (column_drain_busy),
    .east_drain_busy           (east_occupied)
  );

  quarry_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_request     (tap_request),
    .bist_acknowledge (tap_acknowledge),
    .bist_running     (bist_running),
    .bist_refused     (bist_last_refused),
    .macro_done       (macro_done),
    .macro_fail       (macro_fail)
  );

  // drain tree, one column step per cycle: node c merges column c, node 4 sits in column 1 and node 5 in column 3.
  // Node 4 reaches node 6 in the east region through spine stages in columns 2 and 3.
  for (genvar s = 0; s < 8; s++) begin : g_leaf
    assign leaf_header[s] = {slice_drain_header[s][31:16], 3'(s), slice_drain_header[s][12:0]};
  end

  quarry_drain_merge u_drain_node0 (
    .core_clk      (core_clk),
    .core_reset    (g_column[0].core_reset_copy),
    .scan_en       (scan_en),
    .input0_valid  (slice_drain_valid[0]),
    .input0_ready  (slice_drain_ready[0]),
    .input0_data   (slice_drain_data[0]),
    .input0_header (leaf_header[0]),
    .input0_first  (slice_drain_first[0]),
    .input0_last   (slice_drain_last[0]),
    .input1_valid  (slice_drain_valid[4]),
    .input1_ready  (slice_drain_ready[4]),
    .input1_data   (slice_drain_data[4]),
    .input1_header (leaf_header[4]),
    .input1_first  (slice_drain_first[4]),
    .input1_last   (slice_drain_last[4]),
    .output_valid  (node_valid[0]),
    .output_ready  (node_ready[0]),
    .output_data   (node_data[0]),
    .output_header (node_header[0]),
    .output_first  (node_first[0]),
    .output_last   (node_last[0]),
    .occupied      (node_occupied[0])
  );

  quarry_drain_merge u_drain_node1 (
    .core_clk      (core_clk),
    .core_reset    (g_column[1].core_reset_copy),
    .scan_en       (scan_en),
    .input0_valid  (slice_drain_valid[1]),
    .input0_ready  (slice_drain_ready[1]),
    .input0_data   (slice_drain_data[1]),
    .input0_header (leaf_header[1]),
    .input0_first  (slice_drain_first[1]),
    .input0_last   (slice_drain_last[1]),
    .input1_valid  (slice_drain_valid[5]),
    .input1_ready  (slice_drain_ready[5]),
    .input1_data   (slice_drain_data[5]),
    .input1_header (leaf_header[5]),
    .input1_first  (slice_drain_first[5]),
    .input1_last   (slice_drain_last[5]),
    .output_valid  (node_valid[1]),
    .output_ready  (node_ready[1]),
    .output_data   (node_data[1]),
    .output_header (node_header[1]),
    .output_first  (node_first[1]),
    .output_last   (node_last[1]),
    .occupied      (node_occupied[1])
  );

  quarry_drain_merge u_drain_node2 (
    .core_clk      (core_clk),
    .core_reset    (g_column[2].core_reset_copy),
    .scan_en       (scan_en),
    .input0_valid  (slice_drain_valid[2]),
    .input0_ready  (slice_drain_ready[2]),
    .input0_data   (slice_drain_data[2]),
    .input0_header (leaf_header[2]),
    .input0_first  (slice_drain_first[2]),
    .input0_last   (slice_drain_last[2]),
    .input1_valid  (slice_drain_valid[6]),
    .input1_ready  (slice_drain_ready[6]),
    .input1_data   (slice_drain_data[6]),
    .input1_header (leaf_header[6]),
    .input1_first  (slice_drain_first[6]),
    .input1_last   (slice_drain_last[6]),
    .output_valid  (node_valid[2]),
    .output_ready  (node_ready[2]),
    .output_data   (node_data[2]),
    .output_header (node_header[2]),
    .output_first  (node_first[2]),
    .output_last   (node_last[2]),
    .occupied      (node_occupied[2])
  );

  quarry_drain_merge u_drain_node3 (
    .core_clk      (core_clk),
    .core_reset    (g_column[3].core_reset_copy),
    .scan_en       (scan_en),
    .input0_valid  (slice_drain_valid[3]),
    .input0_ready  (slice_drain_ready[3]),
    .input0_data   (slice_drain_data[3]),
    .input0_header (leaf_header[3]),
    .input0_first  (slice_drain_first[3]),
    .input0_last   (slice_drain_last[3]),
    .input1_valid  (slice_drain_valid[7]),
    .input1_ready  (slice_drain_ready[7]),
    .input1_data   (slice_drain_data[7]),
    .input1_header (leaf_header[7]),
    .input1_first  (slice_drain_first[7]),
    .input1_last   (slice_drain_last[7]),
    .output_valid  (node_valid[3]),
    .output_ready  (node_ready[3]),
    .output_data   (node_data[3]),
    .output_header (node_header[3]),
    .output_first  (node_first[3]),
    .output_last   (node_last[3]),
    .occupied      (node_occupied[3])
  );

  quarry_drain_merge u_drain_node4 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input0_valid  (node_valid[0]),
    .input0_ready  (node_ready[0]),
    .input0_data   (node_data[0]),
    .input0_header (node_header[0]),
    .input0_first  (node_first[0]),
    .input0_last   (node_last[0]),
    .input1_valid  (node_valid[1]),
    .input1_ready  (node_ready[1]),
    .input1_data   (node_data[1]),
    .input1_header (node_header[1]),
    .input1_first  (node_first[1]),
    .input1_last   (node_last[1]),
    .output_valid  (node_valid[4]),
    .output_ready  (node_ready[4]),
    .output_data   (node_data[4]),
    .output_header (node_header[4]),
    .output_first  (node_first[4]),
    .output_last   (node_last[4]),
    .occupied      (node_occupied[4])
  );

  quarry_drain_merge u_drain_node5 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input0_valid  (node_valid[2]),
    .input0_ready  (node_ready[2]),
    .input0_data   (node_data[2]),
    .input0_header (node_header[2]),
    .input0_first  (node_first[2]),
    .input0_last   (node_last[2]),
    .input1_valid  (node_valid[3]),
    .input1_ready  (node_ready[3]),
    .input1_data   (node_data[3]),
    .input1_header (node_header[3]),
    .input1_first  (node_first[3]),
    .input1_last   (node_last[3]),
    .output_valid  (node_valid[5]),
    .output_ready  (node_ready[5]),
    .output_data   (node_data[5]),
    .output_header (node_header[5]),
    .output_first  (node_first[5]),
    .output_last   (node_last[5]),
    .occupied      (node_occupied[5])
  );

  quarry_spine_stage u_drain_stage2 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input_valid   (node_valid[4]),
    .input_ready   (node_ready[4]),
    .input_data    (node_data[4]),
    .input_header  (node_header[4]),
    .input_first   (node_first[4]),
    .input_last    (node_last[4]),
    .output_valid  (stage_valid[2]),
    .output_ready  (stage_ready[2]),
    .output_data   (stage_data[2]),
    .output_header (stage_header[2]),
    .output_first  (stage_first[2]),
    .output_last   (stage_last[2]),
    .occupied      (stage_occupied[2])
  );

  quarry_spine_stage u_drain_stage3 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input_valid   (stage_valid[2]),
    .input_ready   (stage_ready[2]),
    .input_data    (stage_data[2]),
    .input_header  (stage_header[2]),
    .input_first   (stage_first[2]),
    .input_last    (stage_last[2]),
    .output_valid  (stage_valid[3]),
    .output_ready  (stage_ready[3]),
    .output_data   (stage_data[3]),
    .output_header (stage_header[3]),
    .output_first  (stage_first[3]),
    .output_last   (stage_last[3]),
    .occupied      (stage_occupied[3])
  );

  quarry_drain_merge #(.PORT_NODE(1'b1)) u_drain_node6 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .input0_valid  (stage_valid[3]),
    .input0_ready  (stage_ready[3]),
    .input0_data   (stage_data[3]),
    .input0_header (stage_header[3]),
    .input0_first  (stage_first[3]),
    .input0_last   (stage_last[3]),
    .input1_valid  (node_valid[5]),
    .input1_ready  (node_ready[5]),
    .input1_data   (node_data[5]),
    .input1_header (node_header[5]),
    .input1_first  (node_first[5]),
    .input1_last   (node_last[5]),
    .output_valid  (drain_valid),
    .output_ready  (drain_ready),
    .output_data   (drain_data),
    .output_header (drain_header_low),
    .output_first  (drain_first),
    .output_last   (drain_last),
    .occupied      (east_occupied)
  );

  assign drain_header = {32'd0, drain_header_low};

  // beats in the tree, reported per column so that the capture is done only after its last page left
  assign column_drain_busy = {node_occupied[3] || node_occupied[5] || stage_occupied[3], node_occupied[2] || stage_occupied[2], node_occupied[1] || node_occupied[4], node_occupied[0]};

  // slices: north 0 to 3, south 4 to 7, column s mod 4
  quarry_slice u_slice0 (
    .core_clk                (core_clk),
    .core_reset              (g_column[0].core_reset_copy),
    .cluster_request_valid   (cluster0_request_valid),
    .cluster_request_ready   (cluster0_request_ready),
    .cluster_request_address ({cluster0_request_address[21:2], slice_address_low[0]}),
    .cluster_request_width   (cluster0_request_width),
    .cluster_response_valid  (cluster0_response_valid),
    .cluster_response_data   (cluster0_response_data),
    .cluster_notify_valid    (cluster0_notify_valid),
    .cluster_notify_page     (cluster0_notify_page),
    .drain_valid             (slice_drain_valid[0]),
    .drain_ready             (slice_drain_ready[0]),
    .drain_data              (slice_drain_data[0]),
    .drain_header            (slice_drain_header[0]),
    .drain_first             (slice_drain_first[0]),
    .drain_last              (slice_drain_last[0]),
    .config_valid            (config_valid[0]),
    .config_write            (config_write[0]),
    .config_address          (config_address[0]),
    .config_write_data       (config_write_data[0]),
    .config_strobe           (config_strobe[0]),
    .status_valid            (status_valid[0]),
    .status_error            (status_error[0]),
    .status_read_data        (status_read_data[0]),
    .capture_start           (capture_start[0]),
    .capture_sequence        (capture_sequence[0]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[0]),
    .capture_frozen_done     (capture_frozen_done[0]),
    .capture_idle            (capture_idle[0]),
    .bist_start              (column_bist_start[0]),
    .bist_busy               (bist_busy[0]),
    .bist_done               (bist_done[0]),
    .bist_fail               (bist_fail[0]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3:0]),
    .scan_out                (scan_out[3:0])
  );

  quarry_slice u_slice1 (
    .core_clk                (core_clk),
    .core_reset              (g_column[1].core_reset_copy),
    .cluster_request_valid   (cluster1_request_valid),
    .cluster_request_ready   (cluster1_request_ready),
    .cluster_request_address ({cluster1_request_address[21:2], slice_address_low[1]}),
    .cluster_request_width   (cluster1_request_width),
    .cluster_response_valid  (cluster1_response_valid),
    .cluster_response_data   (cluster1_response_data),
    .cluster_notify_valid    (cluster1_notify_valid),
    .cluster_notify_page     (cluster1_notify_page),
    .drain_valid             (slice_drain_valid[1]),
    .drain_ready             (slice_drain_ready[1]),
    .drain_data              (slice_drain_data[1]),
    .drain_header            (slice_drain_header[1]),
    .drain_first             (slice_drain_first[1]),
    .drain_last              (slice_drain_last[1]),
    .config_valid            (config_valid[1]),
    .config_write            (config_write[1]),
    .config_address          (config_address[1]),
    .config_write_data       (config_write_data[1]),
    .config_strobe           (config_strobe[1]),
    .status_valid            (status_valid[1]),
    .status_error            (status_error[1]),
    .status_read_data        (status_read_data[1]),
    .capture_start           (capture_start[1]),
    .capture_sequence        (capture_sequence[1]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[1]),
    .capture_frozen_done     (capture_frozen_done[1]),
    .capture_idle            (capture_idle[1]),
    .bist_start              (column_bist_start[1]),
    .bist_busy               (bist_busy[1]),
    .bist_done               (bist_done[1]),
    .bist_fail               (bist_fail[1]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[7:4]),
    .scan_out                (scan_out[7:4])
  );

  quarry_slice u_slice2 (
    .core_clk                (core_clk),
    .core_reset              (g_column[2].core_reset_copy),
    .cluster_request_valid   (cluster2_request_valid),
    .cluster_request_ready   (cluster2_request_ready),
    .cluster_request_address ({cluster2_request_address[21:2], slice_address_low[2]}),
    .cluster_request_width   (cluster2_request_width),
    .cluster_response_valid  (cluster2_response_valid),
    .cluster_response_data   (cluster2_response_data),
    .cluster_notify_valid    (cluster2_notify_valid),
    .cluster_notify_page     (cluster2_notify_page),
    .drain_valid             (slice_drain_valid[2]),
    .drain_ready             (slice_drain_ready[2]),
    .drain_data              (slice_drain_data[2]),
    .drain_header            (slice_drain_header[2]),
    .drain_first             (slice_drain_first[2]),
    .drain_last              (slice_drain_last[2]),
    .config_valid            (config_valid[2]),
    .config_write            (config_write[2]),
    .config_address          (config_address[2]),
    .config_write_data       (config_write_data[2]),
    .config_strobe           (config_strobe[2]),
    .status_valid            (status_valid[2]),
    .status_error            (status_error[2]),
    .status_read_data        (status_read_data[2]),
    .capture_start           (capture_start[2]),
    .capture_sequence        (capture_sequence[2]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[2]),
    .capture_frozen_done     (capture_frozen_done[2]),
    .capture_idle            (capture_idle[2]),
    .bist_start              (column_bist_start[2]),
    .bist_busy               (bist_busy[2]),
    .bist_done               (bist_done[2]),
    .bist_fail               (bist_fail[2]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[11:8]),
    .scan_out                (scan_out[11:8])
  );

  quarry_slice u_slice3 (
    .core_clk                (core_clk),
    .core_reset              (g_column[3].core_reset_copy),
    .cluster_request_valid   (cluster3_request_valid),
    .cluster_request_ready   (cluster3_request_ready),
    .cluster_request_address ({cluster3_request_address[21:2], slice_address_low[3]}),
    .cluster_request_width   (cluster3_request_width),
    .cluster_response_valid  (cluster3_response_valid),
    .cluster_response_data   (cluster3_response_data),
    .cluster_notify_valid    (cluster3_notify_valid),
    .cluster_notify_page     (cluster3_notify_page),
    .drain_valid             (slice_drain_valid[3]),
    .drain_ready             (slice_drain_ready[3]),
    .drain_data              (slice_drain_data[3]),
    .drain_header            (slice_drain_header[3]),
    .drain_first             (slice_drain_first[3]),
    .drain_last              (slice_drain_last[3]),
    .config_valid            (config_valid[3]),
    .config_write            (config_write[3]),
    .config_address          (config_address[3]),
    .config_write_data       (config_write_data[3]),
    .config_strobe           (config_strobe[3]),
    .status_valid            (status_valid[3]),
    .status_error            (status_error[3]),
    .status_read_data        (status_read_data[3]),
    .capture_start           (capture_start[3]),
    .capture_sequence        (capture_sequence[3]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[3]),
    .capture_frozen_done     (capture_frozen_done[3]),
    .capture_idle            (capture_idle[3]),
    .bist_start              (column_bist_start[3]),
    .bist_busy               (bist_busy[3]),
    .bist_done               (bist_done[3]),
    .bist_fail               (bist_fail[3]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[15:12]),
    .scan_out                (scan_out[15:12])
  );

  quarry_slice u_slice4 (
    .core_clk                (core_clk),
    .core_reset              (g_column[0].core_reset_copy),
    .cluster_request_valid   (cluster4_request_valid),
    .cluster_request_ready   (cluster4_request_ready),
    .cluster_request_address ({cluster4_request_address[21:2], slice_address_low[4]}),
    .cluster_request_width   (cluster4_request_width),
    .cluster_response_valid  (cluster4_response_valid),
    .cluster_response_data   (cluster4_response_data),
    .cluster_notify_valid    (cluster4_notify_valid),
    .cluster_notify_page     (cluster4_notify_page),
    .drain_valid             (slice_drain_valid[4]),
    .drain_ready             (slice_drain_ready[4]),
    .drain_data              (slice_drain_data[4]),
    .drain_header            (slice_drain_header[4]),
    .drain_first             (slice_drain_first[4]),
    .drain_last              (slice_drain_last[4]),
    .config_valid            (config_valid[4]),
    .config_write            (config_write[0]),
    .config_address          (config_address[0]),
    .config_write_data       (config_write_data[0]),
    .config_strobe           (config_strobe[0]),
    .status_valid            (status_valid[4]),
    .status_error            (status_error[4]),
    .status_read_data        (status_read_data[4]),
    .capture_start           (capture_start[4]),
    .capture_sequence        (capture_sequence[0]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[4]),
    .capture_frozen_done     (capture_frozen_done[4]),
    .capture_idle            (capture_idle[4]),
    .bist_start              (column_bist_start[0]),
    .bist_busy               (bist_busy[4]),
    .bist_done               (bist_done[4]),
    .bist_fail               (bist_fail[4]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[19:16]),
    .scan_out                (scan_out[19:16])
  );

  quarry_slice u_slice5 (
    .core_clk                (core_clk),
    .core_reset              (g_column[1].core_reset_copy),
    .cluster_request_valid   (cluster5_request_valid),
    .cluster_request_ready   (cluster5_request_ready),
    .cluster_request_address ({cluster5_request_address[21:2], slice_address_low[5]}),
    .cluster_request_width   (cluster5_request_width),
    .cluster_response_valid  (cluster5_response_valid),
    .cluster_response_data   (cluster5_response_data),
    .cluster_notify_valid    (cluster5_notify_valid),
    .cluster_notify_page     (cluster5_notify_page),
    .drain_valid             (slice_drain_valid[5]),
    .drain_ready             (slice_drain_ready[5]),
    .drain_data              (slice_drain_data[5]),
    .drain_header            (slice_drain_header[5]),
    .drain_first             (slice_drain_first[5]),
    .drain_last              (slice_drain_last[5]),
    .config_valid            (config_valid[5]),
    .config_write            (config_write[1]),
    .config_address          (config_address[1]),
    .config_write_data       (config_write_data[1]),
    .config_strobe           (config_strobe[1]),
    .status_valid            (status_valid[5]),
    .status_error            (status_error[5]),
    .status_read_data        (status_read_data[5]),
    .capture_start           (capture_start[5]),
    .capture_sequence        (capture_sequence[1]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[5]),
    .capture_frozen_done     (capture_frozen_done[5]),
    .capture_idle            (capture_idle[5]),
    .bist_start              (column_bist_start[1]),
    .bist_busy               (bist_busy[5]),
    .bist_done               (bist_done[5]),
    .bist_fail               (bist_fail[5]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[23:20]),
    .scan_out                (scan_out[23:20])
  );

  quarry_slice u_slice6 (
    .core_clk                (core_clk),
    .core_reset              (g_column[2].core_reset_copy),
    .cluster_request_valid   (cluster6_request_valid),
    .cluster_request_ready   (cluster6_request_ready),
    .cluster_request_address ({cluster6_request_address[21:2], slice_address_low[6]}),
    .cluster_request_width   (cluster6_request_width),
    .cluster_response_valid  (cluster6_response_valid),
    .cluster_response_data   (cluster6_response_data),
    .cluster_notify_valid    (cluster6_notify_valid),
    .cluster_notify_page     (cluster6_notify_page),
    .drain_valid             (slice_drain_valid[6]),
    .drain_ready             (slice_drain_ready[6]),
    .drain_data              (slice_drain_data[6]),
    .drain_header            (slice_drain_header[6]),
    .drain_first             (slice_drain_first[6]),
    .drain_last              (slice_drain_last[6]),
    .config_valid            (config_valid[6]),
    .config_write            (config_write[2]),
    .config_address          (config_address[2]),
    .config_write_data       (config_write_data[2]),
    .config_strobe           (config_strobe[2]),
    .status_valid            (status_valid[6]),
    .status_error            (status_error[6]),
    .status_read_data        (status_read_data[6]),
    .capture_start           (capture_start[6]),
    .capture_sequence        (capture_sequence[2]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[6]),
    .capture_frozen_done     (capture_frozen_done[6]),
    .capture_idle            (capture_idle[6]),
    .bist_start              (column_bist_start[2]),
    .bist_busy               (bist_busy[6]),
    .bist_done               (bist_done[6]),
    .bist_fail               (bist_fail[6]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[27:24]),
    .scan_out                (scan_out[27:24])
  );

  quarry_slice u_slice7 (
    .core_clk                (core_clk),
    .core_reset              (g_column[3].core_reset_copy),
    .cluster_request_valid   (cluster7_request_valid),
    .cluster_request_ready   (cluster7_request_ready),
    .cluster_request_address ({cluster7_request_address[21:2], slice_address_low[7]}),
    .cluster_request_width   (cluster7_request_width),
    .cluster_response_valid  (cluster7_response_valid),
    .cluster_response_data   (cluster7_response_data),
    .cluster_notify_valid    (cluster7_notify_valid),
    .cluster_notify_page     (cluster7_notify_page),
    .drain_valid             (slice_drain_valid[7]),
    .drain_ready             (slice_drain_ready[7]),
    .drain_data              (slice_drain_data[7]),
    .drain_header            (slice_drain_header[7]),
    .drain_first             (slice_drain_first[7]),
    .drain_last              (slice_drain_last[7]),
    .config_valid            (config_valid[7]),
    .config_write            (config_write[3]),
    .config_address          (config_address[3]),
    .config_write_data       (config_write_data[3]),
    .config_strobe           (config_strobe[3]),
    .status_valid            (status_valid[7]),
    .status_error            (status_error[7]),
    .status_read_data        (status_read_data[7]),
    .capture_start           (capture_start[7]),
    .capture_sequence        (capture_sequence[3]),
    .freeze_acknowledge      (slice_freeze_acknowledge),
    .capture_live_done       (capture_live_done[7]),
    .capture_frozen_done     (capture_frozen_done[7]),
    .capture_idle            (capture_idle[7]),
    .bist_start              (column_bist_start[3]),
    .bist_busy               (bist_busy[7]),
    .bist_done               (bist_done[7]),
    .bist_fail               (bist_fail[7]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[31:28]),
    .scan_out                (scan_out[31:28])
  );

  // top chains are inserted after synthesis
  assign scan_out[39:32] = 8'd0;

endmodule
