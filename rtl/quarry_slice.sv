module quarry_slice #(
  parameter int DESCRIPTOR_ENTRIES = 24
) (
  input  logic         core_clk,
  input  logic         core_reset,
  output logic         cluster_request_valid,
  input  logic         cluster_request_ready,
  output logic [21:0]  cluster_request_address,
  output logic [1:0]   cluster_request_width,
  input  logic         cluster_response_valid,
  input  logic [127:0] cluster_response_data,
  input  logic         cluster_notify_valid,
  input  logic [12:0]  cluster_notify_page,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [63:0]  drain_header,
  output logic         drain_first,
  output logic         drain_last,
  input  logic         config_valid,
  input  logic         config_write,
  input  logic [7:0]   config_address,
  input  logic [31:0]  config_write_data,
  input  logic [3:0]   config_strobe,
  output logic         status_valid,
  output logic         status_error,
  output logic [31:0]  status_read_data,
  input  logic         capture_start,
  input  logic [7:0]   capture_sequence,
  input  logic         freeze_acknowledge,
  output logic         capture_live_done,
  output logic         capture_frozen_done,
  output logic         capture_idle,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic [4:0]   bist_done,
  output logic [4:0]   bist_fail,
  input  logic         scan_en,
  // the slice has no synchronizer, and its chains are inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // walker
  logic         walker_busy;
  logic         descriptor_locked;
  logic         live_pass;
  logic         frozen_pass;
  logic [4:0]   walker_descriptor_index;
  logic [31:0]  walker_descriptor_data;
  logic         page_started;
  logic         page_started_frozen;
  logic         clear_skipped;

  // configuration
  logic         descriptor_write_valid;
  logic [4:0]   descriptor_write_index;
  logic [31:0]  descriptor_write_data;
  logic [3:0]   descriptor_write_strobe;
  logic [4:0]   config_descriptor_index;
  logic [31:0]  config_descriptor_data;

  // dirty tracking
  logic         clear_valid;
  logic [6:0]   clear_word;
  logic [63:0]  clear_mask;
  logic         clear_room;
  logic         map_read_valid;
  logic [6:0]   map_read_word;
  logic         map_read_data_valid;
  logic [63:0]  map_read_data;
  logic         fill_busy;
  logic         map_read_enable;
  logic [6:0]   map_read_address;
  logic [63:0]  map_read_data_raw;
  logic         map_write_enable;
  logic [6:0]   map_write_address;
  logic [63:0]  map_write_data;
  logic [63:0]  map_write_mask;

  // data path
  logic         word_valid;
  logic         word_ready;
  logic [21:0]  word_address;
  logic [1:0]   word_width;
  logic         page_valid;
  logic         page_ready;
  logic [63:0]  page_header;
  logic         read_valid;
  logic         read_ready;
  logic [127:0] read_data;
  logic         half_valid;
  logic         half_ready;
  logic [127:0] half_data;
  logic         requester_empty;
  logic         request_idle;
  logic         walker_live_done;
  logic         walker_frozen_done;
  logic         coalescer_empty;
  logic         banks_empty;

  // banks
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address0;
  logic [7:0]   bank_address1;
  logic [7:0]   bank_address2;
  logic [7:0]   bank_address3;
  logic [127:0] column_a_data;
  logic [127:0] column_b_data;
  logic [127:0] bank_read_data0;
  logic [127:0] bank_read_data1;
  logic [127:0] bank_read_data2;
  logic [127:0] bank_read_data3;

  // BIST
  logic         bist_active;
  logic         bist_finished;
  logic         bist_select;
  logic [3:0]   bist_bank_enable;
  logic [3:0]   bist_bank_write;
  logic [7:0]   bist_bank_address;
  logic [127:0] bist_bank_write_data;
  logic         bist_map_read_enable;
  logic [6:0]   bist_map_read_address;
  logic         bist_map_write_enable;
  logic [6:0]   bist_map_write_address;
  logic [63:0]  bist_map_write_data;

  quarry_page_walker #(
    .DESCRIPTOR_ENTRIES (DESCRIPTOR_ENTRIES)
  ) u_walker (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .capture_start       (capture_start),
    .capture_sequence    (capture_sequence),
    .freeze_acknowledge  (freeze_acknowledge),
    .capture_live_done   (walker_live_done),
    .capture_frozen_done (walker_frozen_done),
    .walker_busy         (walker_busy),
    .live_pass           (live_pass),
    .frozen_pass         (frozen_pass),
    .descriptor_index    (walker_descriptor_index),
    .descriptor_data     (walker_descriptor_data),
    .fill_busy           (fill_busy),
    .clear_valid         (clear_valid),
    .clear_word          (clear_word),
    .clear_mask          (clear_mask),
    .clear_room          (clear_room),
    .map_read_valid      (map_read_valid),
    .map_read_word       (map_read_word),
    .map_read_data_valid (map_read_data_valid),
    .map_read_data       (map_read_data),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_address        (word_address),
    .word_width          (word_width),
    .page_valid          (page_valid),
    .page_ready          (page_ready),
    .page_header         (page_header),
    .page_started        (page_started),
    .page_started_frozen (page_started_frozen),
    .clear_skipped       (clear_skipped)
  );

  quarry_descriptor_table #(
    .DESCRIPTOR_ENTRIES (DESCRIPTOR_ENTRIES)
  ) u_descriptors (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .write_valid       (descriptor_write_valid),
    .write_index       (descriptor_write_index),
    .write_data        (descriptor_write_data),
    .write_strobe      (descriptor_write_strobe),
    .config_read_index (config_descriptor_index),
    .config_read_data  (config_descriptor_data),
    .walker_read_index (walker_descriptor_index),
    .walker_read_data  (walker_descriptor_data)
  );

  quarry_slice_registers #(
    .DESCRIPTOR_ENTRIES (DESCRIPTOR_ENTRIES)
  ) u_registers (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .config_valid            (config_valid),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_write_data       (config_write_data),
    .config_strobe           (config_strobe),
    .status_valid            (status_valid),
    .status_error            (status_error),
    .status_read_data        (status_read_data),
    .descriptor_write_valid  (descriptor_write_valid),
    .descriptor_write_index  (descriptor_write_index),
    .descriptor_write_data   (descriptor_write_data),
    .descriptor_write_strobe (descriptor_write_strobe),
    .descriptor_read_index   (config_descriptor_index),
    .descriptor_read_data    (config_descriptor_data),
    .descriptor_locked       (descriptor_locked),
    .live_pass               (live_pass),
    .capture_live_done       (capture_live_done),
    .frozen_pass             (frozen_pass),
    .capture_frozen_done     (capture_frozen_done),
    .banks_empty             (banks_empty),
    .fill_busy               (fill_busy),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .capture_start           (capture_start),
    .page_started            (page_started),
    .page_started_frozen     (page_started_frozen),
    .clear_skipped           (clear_skipped)
  );

  // notifies enter the tracker unregistered, the tracker registers them
  quarry_dirty_tracker u_tracker (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .notify_valid        (cluster_notify_valid),
    .notify_page         (cluster_notify_page),
    .clear_valid         (clear_valid),
    .clear_word          (clear_word),
    .clear_mask          (clear_mask),
    .clear_room          (clear_room),
    .map_read_valid      (map_read_valid),
    .map_read_word       (map_read_word),
    .map_read_data_valid (map_read_data_valid),
    .map_read_data       (map_read_data),
    .bist_active         (bist_active),
    .bist_finished       (bist_finished),
    .fill_busy           (fill_busy),
    .map_read_enable     (map_read_enable),
    .map_read_address    (map_read_address),
    .map_read_data_raw   (map_read_data_raw),
    .map_write_enable    (map_write_enable),
    .map_write_address   (map_write_address),
    .map_write_data      (map_write_data),
    .map_write_mask      (map_write_mask)
  );

  quarry_sram_dirty_map u_dirty_map (
    .core_clk           (core_clk),
    .read_enable        (map_read_enable),
    .read_address       (map_read_address),
    .read_data          (map_read_data_raw),
    .write_enable       (map_write_enable),
    .write_address      (map_write_address),
    .write_data         (map_write_data),
    .write_mask         (map_write_mask),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_map_read_enable),
    .bist_read_address  (bist_map_read_address),
    .bist_write_enable  (bist_map_write_enable),
    .bist_write_address (bist_map_write_address),
    .bist_write_data    (bist_map_write_data)
  );

  quarry_spare_requester u_requester (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .word_valid              (word_valid),
    .word_ready              (word_ready),
    .word_address            (word_address),
    .word_width              (word_width),
    .cluster_request_valid   (cluster_request_valid),
    .cluster_request_ready   (cluster_request_ready),
    .cluster_request_address (cluster_request_address),
    .cluster_request_width   (cluster_request_width),
    .cluster_response_valid  (cluster_response_valid),
    .cluster_response_data   (cluster_response_data),
    .read_valid              (read_valid),
    .read_ready              (read_ready),
    .read_data               (read_data),
    .request_idle            (request_idle),
    .empty                   (requester_empty)
  );

  quarry_coalescer u_coalescer (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .page_valid  (page_valid),
    .page_ready  (page_ready),
    .page_header (page_header),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data),
    .half_valid  (half_valid),
    .half_ready  (half_ready),
    .half_data   (half_data),
    .empty       (coalescer_empty)
  );

  quarry_bank_buffer u_bank_buffer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .half_valid      (half_valid),
    .half_ready      (half_ready),
    .half_data       (half_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address0   (bank_address0),
    .bank_address1   (bank_address1),
    .bank_address2   (bank_address2),
    .bank_address3   (bank_address3),
    .column_a_data   (column_a_data),
    .column_b_data   (column_b_data),
    .bank_read_data0 (bank_read_data0),
    .bank_read_data1 (bank_read_data1),
    .bank_read_data2 (bank_read_data2),
    .bank_read_data3 (bank_read_data3),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_header    (drain_header),
    .drain_first     (drain_first),
    .drain_last      (drain_last),
    .banks_empty     (banks_empty)
  );

  // banks: pair 0 is banks 0 and 2, pair 1 banks 1 and 3
  quarry_sram_bank u_bank0 (
    .core_clk        (core_clk),
    .enable          (bank_enable[0]),
    .write           (bank_write[0]),
    .address         (bank_address0),
    .write_data      (column_a_data),
    .read_data       (bank_read_data0),
    .bist_select     (bist_select),
    .bist_enable     (bist_bank_enable[0]),
    .bist_write      (bist_bank_write[0]),
    .bist_address    (bist_bank_address),
    .bist_write_data (bist_bank_write_data)
  );

  quarry_sram_bank u_bank1 (
    .core_clk        (core_clk),
    .enable          (bank_enable[1]),
    .write           (bank_write[1]),
    .address         (bank_address1),
    .write_data      (column_a_data),
    .read_data       (bank_read_data1),
    .bist_select     (bist_select),
    .bist_enable     (bist_bank_enable[1]),
    .bist_write      (bist_bank_write[1]),
    .bist_address    (bist_bank_address),
    .bist_write_data (bist_bank_write_data)
  );

  quarry_sram_bank u_bank2 (
    .core_clk        (core_clk),
    .enable          (bank_enable[2]),
    .write           (bank_write[2]),
    .address         (bank_address2),
    .write_data      (column_b_data),
    .read_data       (bank_read_data2),
    .bist_select     (bist_select),
    .bist_enable     (bist_bank_enable[2]),
    .bist_write      (bist_bank_write[2]),
    .bist_address    (bist_bank_address),
    .bist_write_data (bist_bank_write_data)
  );

  quarry_sram_bank u_bank3 (
    .core_clk        (core_clk),
    .enable          (bank_enable[3]),
    .write           (bank_write[3]),
    .address         (bank_address3),
    .write_data      (column_b_data),
    .read_data       (bank_read_data3),
    .bist_select     (bist_select),
    .bist_enable     (bist_bank_enable[3]),
    .bist_write      (bist_bank_write[3]),
    .bist_address    (bist_bank_address),
    .bist_write_data (bist_bank_write_data)
  );

  quarry_slice_bist u_bist (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .bist_start        (bist_start),
    .bist_active       (bist_active),
    .bist_finished     (bist_finished),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_select       (bist_select),
    .bank_enable       (bist_bank_enable),
    .bank_write        (bist_bank_write),
    .bank_address      (bist_bank_address),
    .bank_write_data   (bist_bank_write_data),
    .bank_read_data0   (bank_read_data0),
    .bank_read_data1   (bank_read_data1),
    .bank_read_data2   (bank_read_data2),
    .bank_read_data3   (bank_read_data3),
    .map_read_enable   (bist_map_read_enable),
    .map_read_address  (bist_map_read_address),
    .map_write_enable  (bist_map_write_enable),
    .map_write_address (bist_map_write_address),
    .map_write_data    (bist_map_write_data),
    .map_read_data     (map_read_data_raw)
  );

  // status to the top
  assign bist_busy = bist_active || fill_busy;

  // A pass is reported done only once its last request has left for the
  // cluster, because the top unfreezes the emulation clock on the frozen one.
  // Each level then holds until the walker clears its own at the next start,
  // so requests of the frozen pass waiting at the port leave the live one set.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_live_done <= 1'b0;
      capture_frozen_done <= 1'b0;
    end else begin
      capture_live_done <= walker_live_done && (request_idle || capture_live_done);
      capture_frozen_done <= walker_frozen_done && (request_idle || capture_frozen_done);
    end
  end

  // the table stays locked until the frozen pass's last request is accepted at the port
  assign descriptor_locked = walker_busy || (walker_frozen_done && !capture_frozen_done);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      capture_idle <= 1'b1;
    else
      capture_idle <= !walker_busy && requester_empty && coalescer_empty && banks_empty;
  end

  assign scan_out = '0;

endmodule
