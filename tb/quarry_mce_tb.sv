`timescale 1ns / 1ps

interface quarry_mce_ports;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic request_valid [8];
  logic request_ready [8];
  logic [21:0] request_address [8];
  logic [1:0] request_width [8];
  logic response_valid [8];
  logic [127:0] response_data [8];
  logic notify_valid [8];
  logic [12:0] notify_page [8];
  logic drain_valid;
  logic drain_ready;
  logic [255:0] drain_data;
  logic [63:0] drain_header;
  logic drain_first;
  logic drain_last;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic freeze_request;
  logic freeze_acknowledge;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  bit tck_running;
endinterface

package quarry_mce_bench;
  import quarry_reference_model::*;

  localparam bit [15:0] IDENTITY = 16'h000;
  localparam bit [15:0] CAPTURE_CONTROL = 16'h004;
  localparam bit [15:0] CAPTURE_STATUS = 16'h008;
  localparam bit [15:0] MBIST_CONTROL = 16'h00c;
  localparam bit [15:0] MBIST_DONE_LOW = 16'h010;
  localparam bit [15:0] MBIST_DONE_HIGH = 16'h014;
  localparam bit [15:0] MBIST_FAIL_LOW = 16'h018;
  localparam bit [15:0] MBIST_FAIL_HIGH = 16'h01c;
  localparam int SLICE_STATUS = 'h80;
  localparam int PAGES_COPIED = 'h84;
  localparam int PAGES_RECOPIED = 'h88;
  localparam int CLEARS_SKIPPED = 'h8c;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [31:0] IDENTITY_VALUE = 32'h514d4345;
  localparam bit [31:0] IDCODE_VALUE = 32'h1514d001;

  // traffic on a cluster's notify port
  typedef enum int {
    NO_NOTIFY,
    LIVE_WRITES,
    ROTATING_STREAM,
    SPREAD_STREAM,
    SAME_WORD_STREAM
  } notify_t;

  // a raw reset reaches every register of its domain within this many edges
  localparam int RESET_REACH = 10;

  class quarry_mce_environment;
    virtual quarry_mce_ports ports;

    // run settings
    string test_name;
    int seed;
    real period_ns;
    real quarter_period;
    longint watchdog_cycles;
    reference_model model;

    // cluster and host behaviour
    int request_ready_percent [8];
    bit request_stall [8];
    bit ready_after_valid [8];
    int fixed_latency;
    int stale_latency_until;
    int drain_ready_percent;
    bit drain_hold_low;
    int drain_hold_after_freeze;
    notify_t notify_mode [8];
    int write_percent [8];
    int write_pages [8][$];
    bit stream_excluded_word [128];
    bit final_write_enabled;
    bit fill_upper;
    longint pending_due [8][$];
    int pending_page [8][$];
    longint stream_counter [8];
    int stream_word [8];
    int targeted_slice [$];
    bit [21:0] targeted_address [$];
    bit [31:0] targeted_data [$];

    // values for the next edge
    logic next_request_ready [8];
    logic next_response_valid [8];
    logic [127:0] next_response_data [8];
    logic next_notify_valid [8];
    logic [12:0] next_notify_page [8];
    logic next_drain_ready;
    logic next_freeze_acknowledge;
    logic next_awvalid;
    logic [15:0] next_awaddr;
    logic next_wvalid;
    logic [31:0] next_wdata;
    logic [3:0] next_wstrb;
    logic next_bready;
    logic next_arvalid;
    logic [15:0] next_araddr;
    logic next_rready;

    // time and reset bookkeeping
    longint edge_count;
    longint cfg_edge_count;
    realtime edge_time;
    bit core_rst_previous;
    longint core_assert_edge;
    longint core_release_at;
    longint core_release_edge;
    bit core_flush_pending;
    bit cfg_rst_previous;
    longint cfg_assert_edge;
    longint cfg_release_edge;
    bit cfg_ever_released;
    bit core_ever_released;

    // capture and freeze bookkeeping
    bit capture_running;
    int capture_mask;
    longint capture_start_edge;
    bit freeze_seen;
    bit freeze_fell;
    longint freeze_rise_edge;
    longint freeze_fall_edge;
    longint acknowledge_edge;
    longint acknowledge_release_edge;
    bit acknowledge_state;
    bit freeze_previous;
    longint freeze_change_edge;
    longint acknowledge_change_edge;
    longint core_reset_change_edge;
    int ack_delay_min;
    int ack_delay_max;
    int release_delay_min;
    int release_delay_max;
    longint first_request_edge;
    int copied_count [8];
    int recopied_count [8];
    int skipped_count [8];
    int entries;

    // AXI master
    axi_access write_queue [$];
    axi_access read_queue [$];
    axi_access write_current;
    axi_access read_current;
    bit previous_bvalid;
    bit previous_bready;
    bit [1:0] previous_bresp;
    bit previous_rvalid;
    bit previous_rready;
    bit [31:0] previous_rdata;
    bit [1:0] previous_rresp;

    // TAP
    bit tap_shifting;

    // drain_ready toggles every cycle before this edge
    longint drain_toggle_until;
    longint toggle_ready_cycles;
    longint toggle_idle_cycles;

    // drain_ready flipped late in every cycle
    bit drain_probe;

    // notifies placed at fixed offsets from the acknowledge edge
    int probe_slice;
    int probe_offset [$];
    int probe_page [$];

    // edge at which a slice's port took the last word of its live pass
    longint live_end_edge [8];

    // pages written and notified from the edge at which a slice's live done rises
    int done_notify_slice;
    int done_notify_page [$];

    // request_ready held low once a pass has requested all but the last word of this page
    int hold_slice;
    int hold_page;
    bit hold_frozen;
    longint hold_edge;

    // virus measurement
    longint packet_ready_edge [$];
    bit packet_all_ready [$];

    function bit [15:0] slice_register(int s, int offset);
      return 16'h1000 + 16'(s * 'h100) + 16'(offset);
    endfunction

    function bit [31:0] descriptor_value(int base, int count, int width);
      bit [31:0] value = '0;
      value[12:0] = 13'(base);
      value[27:14] = 14'(count);
      value[29:28] = 2'(width);
      return value;
    endfunction

    function int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction


    function bit drain_held_low(longint cycle);
      if (drain_hold_low) return 1;
      return capture_running && freeze_fell && cycle < freeze_fall_edge + drain_hold_after_freeze;
    endfunction

    // a record counts as ready once its last word has had time to reach the banks
    function bit every_slice_ready(longint cycle);
      for (int s = 0; s < 8; s++) if (model.slices[s].ready_records(cycle, 30) == 0) return 0;
      return 1;
    endfunction

    // drain_ready is sampled by registers alone, so flipping it late in the cycle moves no drain output
    task drain_ready_probe();
      logic valid = ports.drain_valid;
      logic [321:0] beat = {ports.drain_first, ports.drain_last, ports.drain_header, ports.drain_data};
      ports.drain_ready = !ports.drain_ready;
      #(quarter_period / 4.0);
      if (ports.drain_valid !== valid ||
          (valid === 1'b1 && {ports.drain_first, ports.drain_last, ports.drain_header, ports.drain_data} !== beat))
        fail("drain outputs followed a late change of drain_ready");
      ports.drain_ready = !ports.drain_ready;
    endtask

    // cluster model
    function int latency_for(int s);
      if (edge_count < stale_latency_until) return 8;
      if (fixed_latency != 0) return fixed_latency;
      return random_range(2, 8);
    endfunction

    function void add_pending(int s, longint due, int page);
      int i = pending_due[s].size();
      while (i > 0 && pending_due[s][i-1] > due) i--;
      pending_due[s].insert(i, due);
      pending_page[s].insert(i, page);
    endfunction

    function bit notify_allowed(longint cycle);
      if (!capture_running || !freeze_seen) return 1;
      return cycle <= acknowledge_edge;
    endfunction

    function bit writes_allowed(longint cycle);
      if (!capture_running || !freeze_seen) return 1;
      return cycle + 8 < acknowledge_edge;
    endfunction

    function void memory_write(int s, bit [21:0] address, bit [31:0] data, longint notify_edge, longint cycle);
      model.slices[s].write(cycle, address, data);
      add_pending(s, notify_edge, int'(address[21:9]));
    endfunction

    function int stream_page(int s);
      int word;
      int bit_index;
      do begin
        word = int'(stream_counter[s] % 128);
        bit_index = int'(((stream_counter[s] / 128) * 5 + s * 3) % 64);
        stream_counter[s]++;
      end while (stream_excluded_word[word]);
      return word * 64 + bit_index;
    endfunction

    function void cluster_inputs(longint cycle);
      longint next_edge = cycle + 1;
      for (int s = 0; s < 8; s++) begin
        bit [127:0] data;
        // live done is registered from the requester's idle flag, so it rises two edges after the port takes the last live word
        if (s == done_notify_slice && live_end_edge[s] >= 0 && cycle == live_end_edge[s] + 2) begin
          foreach (done_notify_page[i])
            memory_write(s, 22'(done_notify_page[i] * 512 + random_range(0, 127) * 4), $urandom, next_edge + i, next_edge);
          done_notify_slice = -1;
        end
        next_request_ready[s] = !request_stall[s] && (random_range(0, 99) < request_ready_percent[s]);
        if (ready_after_valid[s] && ports.request_valid[s] !== 1'b1) next_request_ready[s] = 0;
        next_response_valid[s] = model.slices[s].response_for(next_edge, data, fill_upper);
        next_response_data[s] = next_response_valid[s] ? data : {$urandom, $urandom, $urandom, $urandom};
        if (notify_mode[s] != NO_NOTIFY && writes_allowed(next_edge) && write_pages[s].size() != 0 &&
            random_range(0, 99) < write_percent[s]) begin
          int page = write_pages[s][random_range(0, write_pages[s].size() - 1)];
          bit [21:0] address = 22'(page * 512 + random_range(0, 127) * 4);
          memory_write(s, address, $urandom, next_edge + random_range(1, 4), next_edge);
        end
        next_notify_valid[s] = 0;
        next_notify_page[s] = 13'($urandom);
        if (notify_allowed(next_edge)) begin
          if (pending_due[s].size() != 0 && pending_due[s][0] <= next_edge) begin
            void'(pending_due[s].pop_front());
            next_notify_valid[s] = 1;
            next_notify_page[s] = 13'(pending_page[s].pop_front());
          end else if (notify_mode[s] == ROTATING_STREAM) begin
            next_notify_valid[s] = 1;
            next_notify_page[s] = 13'(stream_page(s));
          end else if (notify_mode[s] == SAME_WORD_STREAM) begin
            next_notify_valid[s] = 1;
            next_notify_page[s] = 13'(stream_word[s] * 64 + 32 + int'(stream_counter[s] % 32));
            stream_counter[s]++;
          end else if (notify_mode[s] == SPREAD_STREAM) begin
            next_notify_valid[s] = 1;
            next_notify_page[s] = 13'((stream_counter[s] * 67 + s * 1031) % PAGES);
            stream_counter[s]++;
          end
        end
        if (s == probe_slice && capture_running && freeze_seen)
          foreach (probe_offset[i])
            if (next_edge == acknowledge_edge + probe_offset[i]) begin
              next_notify_valid[s] = 1;
              next_notify_page[s] = 13'(probe_page[i]);
            end
      end
      while (targeted_slice.size() != 0) begin
        int s = targeted_slice.pop_front();
        memory_write(s, targeted_address.pop_front(), targeted_data.pop_front(), next_edge + 2, next_edge);
      end
    endfunction

    // freeze handshake, with the emulation clock controller's side
    function void freeze_step(longint cycle, bit checking);
      if (ports.freeze_request != freeze_previous) freeze_change_edge = cycle;
      if (checking && ports.freeze_request && !freeze_previous) begin
        if (!capture_running) fail("freeze_request rose with no capture running");
        else if (freeze_seen) fail("freeze_request rose twice in one capture");
        else if (acknowledge_state) fail("freeze_request rose before freeze_acknowledge fell");
        else begin
          for (int s = 0; s < 8; s++)
            if (capture_mask[s] && !model.slices[s].last_live_request_seen) begin
              report_state();
              fail($sformatf("freeze_request rose before slice %0d issued its last live request", s));
            end
        end
        // the emulation clock stops only after the notify of every write already made
        if (capture_running && !freeze_seen) begin
          freeze_seen = 1;
          freeze_rise_edge = cycle;
          acknowledge_edge = cycle + random_range(ack_delay_min, ack_delay_max);
          for (int s = 0; s < 8; s++)
            if (pending_due[s].size() != 0 && pending_due[s][$] + pending_due[s].size() > acknowledge_edge)
              acknowledge_edge = pending_due[s][$] + pending_due[s].size();
        end
      end
      if (checking && !ports.freeze_request && freeze_previous) begin
        if (!freeze_seen || cycle <= acknowledge_edge) fail("freeze_request fell before freeze_acknowledge rose");
        freeze_fell = 1;
        freeze_fall_edge = cycle;
        acknowledge_release_edge = cycle + random_range(release_delay_min, release_delay_max);
        for (int s = 0; s < 8; s++) if (capture_mask[s]) model.slices[s].frozen_closed = 1;
      end
      if (capture_running && freeze_seen && cycle == acknowledge_edge) begin
        for (int s = 0; s < 8; s++) if (capture_mask[s]) model.slices[s].freeze(cycle);
        if (probe_slice >= 0)
          foreach (probe_offset[i])
            if (probe_offset[i] > 0)
              foreach (model.slices[probe_slice].frozen[j])
                if (model.slices[probe_slice].frozen[j].page == probe_page[i]) begin
                  model.slices[probe_slice].frozen[j].status_with_skips = MAY;
                  model.slices[probe_slice].frozen[j].status_without_skips = MAY;
                end
      end
      freeze_previous = ports.freeze_request;
    endfunction

    function void acknowledge_inputs(longint cycle);
      bit value = acknowledge_state;
      if (capture_running && freeze_seen && !freeze_fell && cycle + 1 >= acknowledge_edge) value = 1;
      if (freeze_fell && cycle + 1 >= acknowledge_release_edge) value = 0;
      if (!capture_running && !ports.freeze_request && acknowledge_state && cycle + 1 >= acknowledge_release_edge) value = 0;
      if (value != acknowledge_state) acknowledge_change_edge = cycle + 1;
      acknowledge_state = value;
      next_freeze_acknowledge = value;
      if (final_write_enabled && capture_running && freeze_seen && cycle + 1 == acknowledge_edge - 3) begin
        for (int s = 0; s < 8; s++) begin
          if (capture_mask[s] && notify_mode[s] != NO_NOTIFY && write_pages[s].size() != 0) begin
            int page = write_pages[s][random_range(0, write_pages[s].size() - 1)];
            int first_page = -1;
            int count = 0;

            // even slices write the first two words that the frozen pass reads, so the last two notifies land there
            for (int d = 0; d < entries && first_page < 0; d++) begin
              count = descriptor_count(model.slices[s].descriptor[d]);
              if (count != 0) first_page = descriptor_base(model.slices[s].descriptor[d]);
            end
            if (s % 2 == 0 && first_page >= 0) begin
              int next_word_page = (first_page / 64 + 1) * 64;
              page = first_page;
              if (next_word_page - first_page < count)
                memory_write(s, 22'((next_word_page % PAGES) * 512 + random_range(0, 127) * 4), $urandom,
                             acknowledge_edge - 1, cycle + 1);
            end
            memory_write(s, 22'(page * 512 + random_range(0, 127) * 4), $urandom, acknowledge_edge, cycle + 1);
          end
        end
      end
    endfunction

    // control outputs are never unknown once reset has acted
    function void unknown_checks(bit core_checking, bit cfg_checking);
      if (core_checking) begin
        for (int s = 0; s < 8; s++) begin
          if ($isunknown(ports.request_valid[s])) fail($sformatf("request_valid %0d unknown", s));
          if (ports.request_valid[s] === 1'b1 && ($isunknown(ports.request_address[s]) || $isunknown(ports.request_width[s])))
            fail($sformatf("request %0d address or width unknown", s));
        end
        if ($isunknown({ports.drain_valid, ports.freeze_request})) fail("drain_valid or freeze_request unknown");
        if (ports.drain_valid === 1'b1 && $isunknown({ports.drain_first, ports.drain_last, ports.drain_header, ports.drain_data}))
          fail("drain beat unknown");
      end
      if (cfg_checking) begin
        if ($isunknown({ports.axi_awready, ports.axi_wready, ports.axi_bvalid, ports.axi_arready, ports.axi_rvalid})) fail("AXI control unknown");
        if (ports.axi_bvalid === 1'b1 && $isunknown(ports.axi_bresp)) fail("axi_bresp unknown");
        if (ports.axi_rvalid === 1'b1 && $isunknown({ports.axi_rresp, ports.axi_rdata})) fail("axi read data unknown");
      end
    endfunction

    // AXI4-Lite master and protocol checks, once per cfg_clk edge
    function void axi_step(longint cycle);
      bit checking;
      cfg_edge_count++;
      if (!ports.cfg_rst_n && cfg_rst_previous) cfg_assert_edge = cfg_edge_count;
      if (ports.cfg_rst_n && !cfg_rst_previous) begin
        cfg_release_edge = cfg_edge_count;
        cfg_ever_released = 1;
      end
      cfg_rst_previous = ports.cfg_rst_n;
      checking = cfg_ever_released && ports.cfg_rst_n && cfg_edge_count > cfg_release_edge + 2;
      unknown_checks(0, checking);

      if (cfg_edge_count >= cfg_assert_edge + 5 && (!ports.cfg_rst_n || cfg_edge_count <= cfg_release_edge + 1)) begin
        if (ports.axi_awready || ports.axi_wready || ports.axi_arready) fail("AXI ready high during cfg_rst_n");
        if (ports.axi_bvalid || ports.axi_rvalid) fail("AXI response valid during cfg_rst_n");
      end

      if (!ports.cfg_rst_n) begin
        if (write_current != null) begin
          write_current.aborted = 1;
          write_current.done = 1;
          write_current = null;
        end
        if (read_current != null) begin
          read_current.aborted = 1;
          read_current.done = 1;
          read_current = null;
        end
        next_awvalid = 0;
        next_wvalid = 0;
        next_arvalid = 0;
        next_bready = 0;
        next_rready = 0;
        previous_bvalid = 0;
        previous_rvalid = 0;
        return;
      end

      if (checking) begin
        if (previous_bvalid && !previous_bready && (!ports.axi_bvalid || ports.axi_bresp != previous_bresp))
          fail("write response changed before axi_bready");
        if (previous_rvalid && !previous_rready && (!ports.axi_rvalid || ports.axi_rdata != previous_rdata || ports.axi_rresp != previous_rresp))
          fail("read response changed before axi_rready");
      end

      // responses belong to handshakes of earlier edges
      if (ports.axi_bvalid && cfg_ever_released) begin
        if (write_current == null || !write_current.address_done || !write_current.data_done) begin
          if (checking) fail("axi_bvalid with no write outstanding");
        end
        else begin
          if (checking && ports.axi_bresp != OKAY && ports.axi_bresp != SLVERR) fail($sformatf("axi_bresp %0d", ports.axi_bresp));
          if (ports.axi_bready) begin
            write_current.response = ports.axi_bresp;
            write_current.response_edge = cycle;
            write_current.done = 1;
            write_current = null;
          end else begin
            write_current.response_wait++;
          end
        end
      end
      if (ports.axi_rvalid && cfg_ever_released) begin
        if (read_current == null || !read_current.address_done) begin
          if (checking) fail("axi_rvalid with no read outstanding");
        end
        else begin
          if (checking && ports.axi_rresp != OKAY && ports.axi_rresp != SLVERR) fail($sformatf("axi_rresp %0d", ports.axi_rresp));
          if (checking && ports.axi_rresp == SLVERR && ports.axi_rdata != 0) fail($sformatf("SLVERR read with data %h", ports.axi_rdata));
          if (ports.axi_rready) begin
            read_current.response = ports.axi_rresp;
            read_current.read_data = ports.axi_rdata;
            read_current.response_edge = cycle;
            read_current.done = 1;
            read_current = null;
          end else begin
            read_current.response_wait++;
          end
        end
      end
      previous_bvalid = ports.axi_bvalid;
      previous_bready = ports.axi_bready;
      previous_bresp = ports.axi_bresp;
      previous_rvalid = ports.axi_rvalid;
      previous_rready = ports.axi_rready;
      previous_rdata = ports.axi_rdata;
      previous_rresp = ports.axi_rresp;

      if (write_current != null) begin
        if (ports.axi_awvalid && ports.axi_awready) write_current.address_done = 1;
        if (ports.axi_wvalid && ports.axi_wready) write_current.data_done = 1;
      end
      if (read_current != null && ports.axi_arvalid && ports.axi_arready) read_current.address_done = 1;

      // values for the next cfg_clk edge
      if (write_current == null && write_queue.size() != 0) begin
        write_current = write_queue.pop_front();
        write_current.issue_edge = cycle;
      end
      if (read_current == null && read_queue.size() != 0) begin
        read_current = read_queue.pop_front();
        read_current.issue_edge = cycle;
      end
      next_awvalid = 0;
      next_wvalid = 0;
      next_bready = 1;
      next_awaddr = 16'($urandom);
      next_wdata = $urandom;
      next_wstrb = 4'($urandom);
      if (write_current != null) begin
        next_awvalid = !write_current.address_done && write_current.age >= write_current.address_delay;
        next_wvalid = !write_current.data_done && write_current.age >= write_current.data_delay;
        next_awaddr = write_current.address;
        next_wdata = write_current.data;
        next_wstrb = write_current.strobe;
        next_bready = write_current.response_delay == 0 || write_current.response_wait + 1 >= write_current.response_delay;
        write_current.age++;
      end
      next_arvalid = 0;
      next_rready = 1;
      next_araddr = 16'($urandom);
      if (read_current != null) begin
        next_arvalid = !read_current.address_done && read_current.age >= read_current.address_delay;
        next_araddr = read_current.address;
        next_rready = read_current.response_delay == 0 || read_current.response_wait + 1 >= read_current.response_delay;
        read_current.age++;
      end
    endfunction

    // state of every slice and of the freeze handshake, printed when a run stalls
    function void report_state();
      $display("capture running %0b mask %h, freeze seen %0b fell %0b, acknowledge edge %0d state %0b, freeze_request %0b",
               capture_running, capture_mask, freeze_seen, freeze_fell, acknowledge_edge, acknowledge_state,
               ports.freeze_request);
      for (int s = 0; s < 8; s++) begin
        slice_model slice = model.slices[s];
        if (!slice.in_capture && slice.records.size() == 0) continue;
        $display("slice %0d: pass %s, live %0d of %0d, frozen position %0d of %0d, records waiting %0d, page %0d word %0d, responses due %0d",
                 s, slice.pass.name(), slice.live_position, slice.live.size(), slice.frozen_position, slice.frozen.size(),
                 slice.records.size(), slice.current == null ? -1 : slice.current.page,
                 slice.current == null ? -1 : slice.current.requested, slice.response_due.size());
      end
    endfunction

    // one core_clk edge, evaluated a quarter period after the falling edge before it
    function void step();
      longint cycle;
      bit core_checking;
      bit core_quiet;
      edge_count++;
      cycle = edge_count;
      current_edge = cycle;
      edge_time = $realtime + quarter_period;

      if (!ports.core_rst_n && core_rst_previous) begin
        core_assert_edge = cycle;
        core_reset_change_edge = cycle;
      end
      if (ports.core_rst_n && !core_rst_previous) begin
        core_release_edge = cycle;
        core_reset_change_edge = cycle;
        core_ever_released = 1;
        core_flush_pending = 1;
      end
      core_rst_previous = ports.core_rst_n;
      if (core_release_at > 0 && cycle >= core_release_at) begin
        ports.core_rst_n = 1;
        core_release_at = 0;
      end

      // the old capture is gone before the first request after a core reset can appear
      if (core_flush_pending && cycle >= core_release_edge + RESET_REACH) begin
        core_flush_pending = 0;
        model.core_reset();
        capture_running = 0;
        freeze_seen = 0;
        freeze_fell = 0;
        acknowledge_release_edge = cycle + 2;
        for (int s = 0; s < 8; s++) begin
          pending_due[s].delete();
          pending_page[s].delete();
          live_end_edge[s] = -1;
        end
      end

      core_checking = core_ever_released && ports.core_rst_n && !core_flush_pending;
      core_quiet = cycle >= core_assert_edge + RESET_REACH &&
                   (!ports.core_rst_n || (core_release_edge > core_assert_edge && cycle < core_release_edge + RESET_REACH));
      unknown_checks(core_checking || core_quiet, 0);

      if (core_quiet) begin
        for (int s = 0; s < 8; s++)
          if (ports.request_valid[s]) fail($sformatf("slice %0d request_valid during or just after core reset", s));
        if (!ports.core_rst_n || cycle <= core_release_edge + 2) begin
          if (ports.freeze_request) fail("freeze_request high during core reset");
          if (ports.drain_valid) fail("drain_valid high during core reset");
        end
      end

      // cluster ports
      for (int s = 0; s < 8; s++) begin
        slice_model slice = model.slices[s];
        bit accepted = slice.request_step(cycle, ports.request_valid[s], ports.request_ready[s], ports.request_address[s],
                                          ports.request_width[s], core_checking, latency_for(s));
        if (accepted && slice.current != null && !slice.current.frozen && slice.live_position == slice.live.size() &&
            slice.current.requested == slice.current.words)
          live_end_edge[s] = cycle;
        if (ports.request_valid[s] && core_checking && first_request_edge < 0) first_request_edge = cycle;
        if (ports.notify_valid[s] && ports.core_rst_n) model.slices[s].notify(cycle, int'(ports.notify_page[s]));
      end
      if (hold_slice >= 0) begin
        page_record held = model.slices[hold_slice].current;
        if (held != null && held.frozen == hold_frozen && held.page == hold_page && held.requested == held.words - 1) begin
          request_stall[hold_slice] = 1;
          hold_edge = cycle + 1;
          hold_slice = -1;
        end
      end

      // drain
      model.drain_step(cycle, ports.drain_valid, ports.drain_ready, ports.drain_data, ports.drain_header, ports.drain_first, ports.drain_last,
                       core_checking);
      if (model.packet_starts.size() > packet_ready_edge.size()) begin
        packet_ready_edge.push_back(cycle);
        packet_all_ready.push_back(every_slice_ready(cycle));
      end

      // a beat on every cycle with drain_ready high while every slice has a record ready, under any drain_ready pattern
      if (core_checking && capture_running && ports.drain_ready && (!ports.drain_valid || cycle < drain_toggle_until) &&
          every_slice_ready(cycle)) begin
        if (cycle < drain_toggle_until) toggle_ready_cycles++;
        if (!ports.drain_valid) begin
          if (cycle < drain_toggle_until) toggle_idle_cycles++;
          else fail("drain_ready high with every slice ready, and no beat");
        end
      end

      freeze_step(cycle, core_checking);

      if (!ports.cfg_clk) axi_step(cycle);

      // inputs for the next edge
      cluster_inputs(cycle);
      next_drain_ready = !drain_held_low(cycle + 1) && random_range(0, 99) < drain_ready_percent;
      if (cycle + 1 < drain_toggle_until) next_drain_ready = !drain_held_low(cycle + 1) && (cycle + 1) % 2 == 1;
      acknowledge_inputs(cycle);

      if (cycle >= watchdog_cycles) begin
        report_state();
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // waits and AXI accesses for the tests
    task cycles(int count);
      repeat (count) @(posedge ports.core_clk);
    endtask

    task run_access(axi_access access);
      longint limit = edge_count + 4000;
      if (access.write) write_queue.push_back(access);
      else read_queue.push_back(access);
      while (!access.done) begin
        @(posedge ports.core_clk);
        if (edge_count > limit) begin
          fail($sformatf("AXI access to %h hung", access.address));
          return;
        end
      end
    endtask

    task axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                   input bit [3:0] strobe = 4'hf);
      axi_access access = new(1, address, data, strobe);
      run_access(access);
      response = access.response;
    endtask

    task axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
      axi_access access = new(0, address, 0, 0);
      run_access(access);
      data = access.read_data;
      response = access.response;
    endtask

    task expect_write(input bit [15:0] address, input bit [31:0] data, input bit [1:0] expected = OKAY,
                      input bit [3:0] strobe = 4'hf);
      bit [1:0] response;
      axi_write(address, data, response, strobe);
      if (response != expected)
        fail($sformatf("write %h to %h answered %0d, expected %0d", data, address, response, expected));
    endtask

    task expect_read(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = '1,
                     input bit [1:0] expected_response = OKAY);
      bit [31:0] data;
      bit [1:0] response;
      axi_read(address, data, response);
      if (response != expected_response)
        fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
      else if ((data & mask) != (expected & mask))
        fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
    endtask

    task read_value(input bit [15:0] address, output bit [31:0] data);
      bit [1:0] response;
      axi_read(address, data, response);
      if (response != OKAY) fail($sformatf("read of %h answered %0d", address, response));
    endtask

    // TAP driver: inputs change on the falling edge of tck, tdo is read just before the rising edge
    task tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge ports.tck);
      ports.tms = tms_value;
      ports.tdi = tdi_value;
      #20;
      tdo_value = ports.tdo;
      if (tap_shifting && $isunknown(ports.tdo)) fail("tdo unknown while shifting");
      @(posedge ports.tck);
    endtask

    task tap_move(input bit tms_value);
      bit ignored;
      tap_clock(tms_value, 0, ignored);
    endtask

    task tap_idle();
      repeat (5) tap_move(1);
      tap_move(0);
    endtask

    // from Run-Test/Idle through a shift and back
    task tap_shift(input bit instruction, input bit [127:0] data_in, input int length,
                   output bit [127:0] data_out);
      tap_move(1);
      if (instruction) tap_move(1);
      tap_move(0);
      tap_move(0);
      data_out = '0;
      tap_shifting = 1;
      for (int i = 0; i < length; i++) begin
        bit value;
        tap_clock(i == length - 1, data_in[i], value);
        data_out[i] = value;
      end
      tap_shifting = 0;
      tap_move(1);
      tap_move(0);
    endtask

    // a shift that passes through Pause and Exit2 after the first part bits, ending through Exit2 as well
    task tap_shift_paused(input bit instruction, input bit [127:0] data_in, input int length, input int part,
                          output bit [127:0] data_out);
      tap_move(1);
      if (instruction) tap_move(1);
      tap_move(0);
      tap_move(0);
      data_out = '0;
      tap_shifting = 1;
      for (int i = 0; i < length; i++) begin
        bit value;
        tap_clock(i == part - 1 || i == length - 1, data_in[i], value);
        data_out[i] = value;
        if (i == part - 1) begin
          tap_shifting = 0;
          tap_move(0);
          tap_move(0);
          tap_move(1);
          tap_move(0);
          tap_shifting = 1;
        end
      end
      tap_shifting = 0;
      tap_move(0);
      tap_move(1);
      tap_move(1);
      tap_move(0);
    endtask

    task tap_instruction(input bit [3:0] code);
      bit [127:0] captured;
      tap_shift(1, 128'(code), 4, captured);
      if (captured[3:0] != 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    endtask

    task tap_mbist_status(output bit [81:0] status);
      bit [127:0] captured;
      tap_instruction(4'b1001);
      tap_shift(0, '0, 82, captured);
      status = captured[81:0];
    endtask

    task tap_mbist_start();
      bit [127:0] captured;
      tap_instruction(4'b1000);
      tap_shift(0, 128'd1, 1, captured);
      if (captured[0] != 0) fail("MBIST_CONTROL Capture-DR loaded 1");
    endtask

    // Power-on: every reset low from time zero, tms high while trst_n rises. A later test in the same run
    // asserts every reset again and starts from the bench's defaults.
    task power_on();
      if (core_ever_released) begin
        @(negedge ports.core_clk);
        while (!ports.cfg_clk) @(negedge ports.core_clk);
        ports.core_rst_n = 0;
        ports.cfg_rst_n = 0;
        ports.trst_n = 0;
        bench_defaults();
      end
      cycles(24);
      ports.tms = 1;
      #5 ports.trst_n = 1;
      @(negedge ports.core_clk);
      while (!ports.cfg_clk) @(negedge ports.core_clk);
      ports.core_rst_n = 1;
      ports.cfg_rst_n = 1;
      cycles(12);
      read_entries();
      wait_fill(0);
    endtask

    task read_entries();
      bit [31:0] status;
      read_value(slice_register(0, SLICE_STATUS), status);
      entries = int'(status[31:24]);
      if (entries < 8 || entries > 24) fail($sformatf("DESCRIPTOR_ENTRIES %0d", entries));
      for (int s = 0; s < 8; s++) model.slices[s].entries = entries;
    endtask

    task wait_fill(int s);
      bit [31:0] status;
      longint limit = edge_count + 2000;
      do begin
        read_value(slice_register(s, SLICE_STATUS), status);
        if (edge_count > limit) begin
          fail("map fill never ended");
          return;
        end
      end while (status[5] || status[6]);
    endtask

    task set_descriptor(int s, int index, int base, int count, int width);
      bit [31:0] value = descriptor_value(base, count, width);
      expect_write(slice_register(s, 4 * index), value);
      model.slices[s].descriptor[index] = value;
    endtask

    task clear_descriptors(int s);
      for (int i = 0; i < entries; i++)
        if (model.slices[s].descriptor[i] != 0) set_descriptor(s, i, 0, 0, 0);
    endtask

    function void use_descriptor_pages(int s, int extra);
      write_pages[s].delete();
      for (int d = 0; d < entries; d++) begin
        int count = descriptor_count(model.slices[s].descriptor[d]);
        int base = descriptor_base(model.slices[s].descriptor[d]);
        for (int k = 0; k < count; k++) write_pages[s].push_back((base + k) % PAGES);
      end
      for (int k = 0; k < extra; k++) write_pages[s].push_back(random_range(0, PAGES - 1));
    endfunction

    function void prepare_capture(int mask);
      model.clear_image();
      model.sequence_number = (model.sequence_number + 1) % 256;
      for (int s = 0; s < 8; s++) if (mask[s]) begin
        model.slices[s].begin_capture(edge_count, model.sequence_number);
        live_end_edge[s] = -1;
      end
      capture_running = 1;
      capture_mask = mask;
      capture_start_edge = edge_count;
      freeze_seen = 0;
      freeze_fell = 0;
      first_request_edge = -1;
    endfunction

    function void withdraw_capture();
      model.sequence_number = (model.sequence_number + 255) % 256;
      for (int s = 0; s < 8; s++) if (capture_mask[s]) begin
        if (model.slices[s].records.size() != 0 || model.slices[s].live_position != 0)
          fail($sformatf("slice %0d copied pages for a refused start", s));
        model.slices[s].in_capture = 0;
        model.slices[s].pass = IDLE;
      end
      capture_running = 0;
    endfunction

    task start_capture(int mask);
      bit [31:0] status;
      prepare_capture(mask);
      expect_write(CAPTURE_CONTROL, 32'(mask) | 32'h100);
      read_value(CAPTURE_STATUS, status);
      if (status[15:8] != 8'(model.sequence_number) || !(status[0] || status[4]))
        fail($sformatf("CAPTURE_STATUS %h right after the start of capture %0d", status, model.sequence_number));
    endtask

    // status bits that mirror the freeze ports are checked when the port held still through the read
    task check_capture_status(output bit [31:0] status);
      axi_access access = new(0, CAPTURE_STATUS, 0, 0);
      longint issued = edge_count;
      run_access(access);
      status = access.read_data;
      if (access.response != OKAY) fail("CAPTURE_STATUS read answered SLVERR");
      if (freeze_change_edge + 8 < issued && status[2] != ports.freeze_request)
        fail($sformatf("CAPTURE_STATUS.FREEZE_REQUEST %0b, port %0b", status[2], ports.freeze_request));
      if (acknowledge_change_edge + 8 < issued && status[3] != ports.freeze_acknowledge)
        fail($sformatf("CAPTURE_STATUS.FREEZE_ACKNOWLEDGE %0b, port %0b", status[3], ports.freeze_acknowledge));
      if (core_reset_change_edge + 16 < issued && status[6] != !ports.core_rst_n)
        fail($sformatf("CAPTURE_STATUS.CORE_RESET %0b with core_rst_n %0b", status[6], ports.core_rst_n));
      if (status[31:16] != 0 || status[7] != 0) fail($sformatf("CAPTURE_STATUS unused bits set: %h", status));
      if (capture_running && issued > capture_start_edge + 16) begin
        if (status[15:8] != 8'(model.sequence_number))
          fail($sformatf("CAPTURE_STATUS.SEQUENCE %0d, expected %0d", status[15:8], model.sequence_number));
        if (!status[4] && !status[0]) fail($sformatf("CAPTURE_STATUS %h, BUSY and DONE both low while a capture runs", status));
        if (status[1] && freeze_seen && freeze_rise_edge + 8 < issued) fail("CAPTURE_STATUS.LIVE high after freeze_request");
        for (int s = 0; s < 8; s++)
          if (capture_mask[s] && model.slices[s].live_position < model.slices[s].live.size() && !status[1])
            fail($sformatf("CAPTURE_STATUS.LIVE low while slice %0d is in its live pass", s));
      end
    endtask

    task finish_capture(int timeout = 60000, bit clear_done = 1, bit read_counters = 1);
      bit [31:0] status;
      longint limit = edge_count + timeout;
      do begin
        cycles(8);
        check_capture_status(status);
        if (edge_count > limit) begin
          report_state();
          fail("capture never reported DONE");
          return;
        end
      end while (!status[4]);
      if (!model.drained(capture_mask)) begin
        for (int s = 0; s < 8; s++)
          if (capture_mask[s] && model.slices[s].records.size() != 0)
            $display("slice %0d still holds %0d records", s, model.slices[s].records.size());
        fail($sformatf("capture DONE before its last beat left the drain port (packet open %0b)", model.packet_open));
      end
      if (status[0] || status[1] || status[2]) fail($sformatf("CAPTURE_STATUS %h with DONE set", status));
      if (!freeze_fell) fail("capture DONE before freeze_request fell");
      if (acknowledge_state) fail("capture DONE while freeze_acknowledge is high");
      while (!model.drained(capture_mask)) begin
        cycles(1);
        if (edge_count > limit) begin
          fail("records never left the drain after DONE");
          return;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (!capture_mask[s]) continue;
        if (!read_counters) begin
          model.check_capture(s, model.slices[s].live_copies + model.slices[s].frozen_copies,
                              model.slices[s].frozen_copies, 0);
          continue;
        end
        read_value(slice_register(s, PAGES_COPIED), status);
        copied_count[s] = int'(status[15:0]);
        read_value(slice_register(s, PAGES_RECOPIED), status);
        recopied_count[s] = int'(status[15:0]);
        read_value(slice_register(s, CLEARS_SKIPPED), status);
        skipped_count[s] = int'(status[15:0]);
        model.check_capture(s, copied_count[s], recopied_count[s], skipped_count[s]);
      end
      capture_running = 0;
      if (!clear_done) return;
      expect_write(CAPTURE_STATUS, 32'h10);
      check_capture_status(status);
      if (status[4]) fail("CAPTURE_STATUS.DONE did not clear on write 1");
    endtask

    task wait_page_started(int s, int page, int words, bit frozen = 0);
      longint limit = edge_count + 5000;
      while (!(model.slices[s].current != null && model.slices[s].current.page == page &&
               model.slices[s].current.frozen == frozen && model.slices[s].current.requested >= words)) begin
        @(posedge ports.core_clk);
        if (edge_count > limit) begin
          fail($sformatf("slice %0d never reached word %0d of page %0d", s, words, page));
          return;
        end
      end
    endtask

    task targeted_write(int s, int page, int word);
      targeted_slice.push_back(s);
      targeted_address.push_back(22'(page * 512 + word * 4));
      targeted_data.push_back($urandom);
    endtask

    function void quiet_traffic();
      for (int s = 0; s < 8; s++) begin
        request_ready_percent[s] = 100;
        request_stall[s] = 0;
        ready_after_valid[s] = 0;
        notify_mode[s] = NO_NOTIFY;
        write_percent[s] = 0;
        write_pages[s].delete();
      end
      drain_ready_percent = 100;
      drain_hold_after_freeze = 0;
      fixed_latency = 0;
    endfunction

    // settings that tests change, at their power-on values
    function void bench_defaults();
      ack_delay_min = 6;
      ack_delay_max = 40;
      release_delay_min = 1;
      release_delay_max = 8;
      done_notify_slice = -1;
      hold_slice = -1;
      hold_edge = -1;
      probe_slice = -1;
      drain_toggle_until = 0;
      drain_probe = 0;
      stale_latency_until = 0;
      drain_hold_low = 0;
      drain_hold_after_freeze = 0;
      final_write_enabled = 1;
      fill_upper = 1;
      for (int w = 0; w < 128; w++) stream_excluded_word[w] = 0;
      quiet_traffic();
    endfunction

    task core_reset_pulse(int length);
      @(negedge ports.core_clk);
      ports.core_rst_n = 0;
      repeat (length) @(negedge ports.core_clk);
      ports.core_rst_n = 1;
    endtask

    task wait_core_reset_done();
      bit [31:0] status;
      do begin
        read_value(CAPTURE_STATUS, status);
      end while (status[6]);
      while (core_flush_pending) @(posedge ports.core_clk);
    endtask

    task bist_wait(int timeout = 60000);
      bit [31:0] status;
      longint limit = edge_count + timeout;
      do begin
        cycles(32);
        read_value(MBIST_CONTROL, status);
        if (edge_count > limit) begin
          fail("BIST never finished");
          return;
        end
      end while (status[1] || !status[3]);
      for (int s = 0; s < 8; s++) model.slices[s].fill_map();
    endtask

    // a run lasts 5,124 cycles from the slice's bist_start to its done bits and 128 more for the map
    // fill, and the margins cover the top's start and status paths
    task bist_timed_run();
      axi_access start = new(1, MBIST_CONTROL, 1, 4'hf);
      bit [31:0] status;
      run_access(start);
      if (start.response != OKAY) fail($sformatf("BIST start answered %0d", start.response));

      // every slice is still in its march well before the end
      while (edge_count < start.response_edge + 4000) @(posedge ports.core_clk);
      for (int s = 0; s < 8; s++)
        expect_read(slice_register(s, SLICE_STATUS), {8'(entries), 24'h50}, 32'h001f1f7f);

      // busy just before the end, idle and done just after
      while (edge_count < start.response_edge + 5124 + 128 - 48) @(posedge ports.core_clk);
      read_value(MBIST_CONTROL, status);
      if (status[1] != 1 || status[3] != 0)
        fail($sformatf("MBIST_CONTROL %h %0d cycles after the start, before the run can end", status,
                       edge_count - start.response_edge));
      while (edge_count < start.issue_edge + 5124 + 128 + 48) @(posedge ports.core_clk);
      read_value(MBIST_CONTROL, status);
      if (status[1] != 0 || status[3] != 1)
        fail($sformatf("MBIST_CONTROL %h %0d cycles after the start, after the run must have ended", status,
                       edge_count - start.issue_edge));
      for (int s = 0; s < 8; s++) model.slices[s].fill_map();
    endtask

    task check_bist_passed(bit refused, bit through_tap = 1);
      check_bist_result('0, refused, through_tap);
    endtask

    // every macro done, and fail on exactly the macros of failing
    task check_bist_result(bit [39:0] failing, bit refused, bit through_tap = 1);
      bit [81:0] tap_status;
      expect_read(MBIST_CONTROL, {28'b0, 1'b1, refused, 2'b00});
      expect_read(MBIST_DONE_LOW, 32'h000fffff);
      expect_read(MBIST_DONE_HIGH, 32'h000fffff);
      expect_read(MBIST_FAIL_LOW, {12'b0, failing[19:0]});
      expect_read(MBIST_FAIL_HIGH, {12'b0, failing[39:20]});
      for (int s = 0; s < 8; s++)
        expect_read(slice_register(s, SLICE_STATUS), {8'(entries), 3'b0, failing[5 * s +: 5], 3'b0, 5'b11111, 1'b0, 7'h10},
                    ~32'ha);
      if (!through_tap) return;
      tap_mbist_status(tap_status);
      if (tap_status != {failing, {40{1'b1}}, refused, 1'b0})
        fail($sformatf("TAP MBIST_STATUS %h after BIST, expected fail %h and every done", tap_status, failing));
    endtask

    // issue an access and return at once
    function axi_access post_access(bit write, bit [15:0] address, bit [31:0] data = 0);
      axi_access access = new(write, address, data, 4'hf);
      if (write) write_queue.push_back(access);
      else read_queue.push_back(access);
      return access;
    endfunction

    task wait_access(axi_access access);
      longint limit = edge_count + 4000;
      while (!access.done) begin
        @(posedge ports.core_clk);
        if (edge_count > limit) begin
          fail($sformatf("AXI access to %h hung", access.address));
          return;
        end
      end
    endtask

    task wait_first_request();
      longint limit = edge_count + 20000;
      while (first_request_edge < 0) begin
        @(posedge ports.core_clk);
        if (edge_count > limit) begin
          fail("no request after a capture start");
          return;
        end
      end
    endtask

    function realtime time_of(longint cycle);
      return edge_time - real'(edge_count - cycle) * period_ns;
    endfunction

    // drain time per packet while every slice has a record waiting
    function real drain_page_mean(longint window_start, longint window_end);
      longint interval_sum = 0;
      int intervals = 0;
      for (int i = 0; i + 1 < packet_ready_edge.size(); i++) begin
        if (!packet_all_ready[i] || packet_ready_edge[i] < window_start || packet_ready_edge[i + 1] > window_end) continue;
        interval_sum += packet_ready_edge[i + 1] - packet_ready_edge[i];
        intervals++;
      end
      if (intervals == 0) begin
        fail("no drain interval with every slice ready");
        return 0;
      end
      return real'(interval_sum) / real'(intervals);
    endfunction

    // Every eight packets in a row with every slice ready hold one packet of each slice. Under back-pressure
    // the tree only fills up some packets after the last slice became ready, so a run may ask for that many
    // earlier packets with every slice ready too.
    function int check_rotation(longint window_start, longint window_end, int lead);
      int checked = 0;
      for (int i = lead; i + 8 <= packet_ready_edge.size(); i++) begin
        bit all_ready = 1;
        bit [7:0] seen = '0;
        for (int j = i - lead; j < i + 8; j++)
          if (!packet_all_ready[j] || packet_ready_edge[j] < window_start || packet_ready_edge[j] > window_end) all_ready = 0;
        if (!all_ready) continue;
        for (int j = i; j < i + 8; j++) seen[model.packet_slices[j]] = 1;
        if (seen != 8'hff) fail($sformatf("packets %0d to %0d with every slice ready cover slices %b", i, i + 7, seen));
        checked++;
      end
      return checked;
    endfunction

    task test_virus();
      bit [127:0] pattern_a = 128'h3c5a96e10f87c3a55aa5c33c69f01e2d;
      bit [127:0] pattern_c = pattern_a ^ {8{16'h00ff}};
      longint window_start;
      longint window_end;
      real slowest = 0;
      real drain_mean;
      watchdog_cycles = 60000;
      power_on();
      quiet_traffic();
      fixed_latency = 3;
      final_write_enabled = 0;
      fill_upper = 0;
      for (int s = 0; s < 8; s++) begin
        model.slices[s].memory.pattern_mode = 1;
        model.slices[s].memory.pattern[0] = pattern_a;
        model.slices[s].memory.pattern[1] = pattern_c;
        model.slices[s].memory.pattern[2] = ~pattern_a;
        model.slices[s].memory.pattern[3] = ~pattern_c;
        set_descriptor(s, 0, 256 * s + 16, 24, 2);
        set_descriptor(s, 1, 4096 + 128 * s + 40, 24, 2);
        notify_mode[s] = SPREAD_STREAM;
      end
      start_capture(8'hff);
      wait_first_request();
      window_start = first_request_edge;
      window_end = window_start + 1000;
      while (edge_count <= window_end) @(posedge ports.core_clk);

      // slowest slice at its request port
      for (int s = 0; s < 8; s++) begin
        longint first = -1;
        longint last = -1;
        int pages = 0;
        foreach (model.slices[s].page_starts[i]) begin
          longint start = model.slices[s].page_starts[i];
          if (start < window_start || start > window_end) continue;
          if (first < 0) first = start;
          last = start;
          pages++;
        end
        if (pages < 2) fail($sformatf("slice %0d started %0d pages in the virus window", s, pages));
        else if (real'(last - first) / real'(pages - 1) > slowest) slowest = real'(last - first) / real'(pages - 1);
      end

      drain_mean = drain_page_mean(window_start, window_end);
      void'(check_rotation(window_start, window_end, 0));
      $display("FIGURE virus_start_ns %0.1f", time_of(window_start));
      $display("FIGURE virus_end_ns %0.1f", time_of(window_end));
      $display("FIGURE slice_page_cycles %0.2f", slowest);
      $display("FIGURE drain_page_cycles %0.2f", drain_mean);
      if (slowest > 34.0) fail($sformatf("slowest slice takes %0.2f cycles per page, limit 34", slowest));
      if (drain_mean > 16.0) fail($sformatf("drain takes %0.2f cycles per page, limit 16", drain_mean));

      for (int s = 0; s < 8; s++) notify_mode[s] = NO_NOTIFY;
      finish_capture();
    endtask

    task test_live();
      watchdog_cycles = 80000;
      power_on();
      quiet_traffic();
      ack_delay_min = 6;
      ack_delay_max = 30;
      set_descriptor(0, 0, 100, 12, 2);
      set_descriptor(0, 1, 120, 10, 2);

      // pairs of descriptors that share a map word, the second holding page 46 of it
      for (int pair = 0; pair < 4; pair++) begin
        int index = 2 * pair + (pair >= 2 ? 1 : 0);
        set_descriptor(4, index, 64 * (40 + pair), 6, 2);
        set_descriptor(4, index + 1, 64 * (40 + pair) + 46, 1, 2);
      end
      set_descriptor(4, 4, 64 * 50 + 5, 1, 2);
      set_descriptor(4, 9, 64 * 60, 3, 2);
      set_descriptor(1, 0, 8000, 6, 1);
      set_descriptor(1, 1, 8003, 4, 2);
      set_descriptor(2, 0, 2000, 5, 0);
      set_descriptor(3, 0, 300, 16, 2);
      set_descriptor(3, 2, 500, 4, 3);
      for (int s = 0; s < 4; s++) begin
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 3;
        request_ready_percent[s] = 85;
      end
      drain_ready_percent = 70;
      start_capture(5'h1f);

      // a write between the clear of a word and the copy of its page
      wait_page_started(3, 302, 1);
      targeted_write(3, 310, 7);

      // a write to a page while it is read, before and after the current word
      wait_page_started(0, 104, 12);
      targeted_write(0, 104, 80);
      targeted_write(0, 104, 4);

      // both descriptors of each shared word are dirty again at freeze, and the frozen clear of the
      // first must leave the bit of the second in whichever queue entry it takes
      wait_page_started(4, 64 * 43 + 46, 4);
      for (int pair = 0; pair < 4; pair++) begin
        targeted_write(4, 64 * (40 + pair) + 2, 9);
        targeted_write(4, 64 * (40 + pair) + 46, 30);
      end
      targeted_write(4, 64 * 50 + 5, 0);
      finish_capture();
      $display("capture 1: recopied %0d %0d %0d %0d", recopied_count[0], recopied_count[1], recopied_count[2],
               recopied_count[3]);

      // with no write since the last capture nothing may be copied twice; the host stops taking
      // beats for a while once freeze_request falls, so the banks still hold records then
      for (int s = 0; s < 4; s++) notify_mode[s] = NO_NOTIFY;
      drain_hold_after_freeze = 600;
      start_capture(4'hf);
      finish_capture();
      drain_hold_after_freeze = 0;
      for (int s = 0; s < 4; s++)
        if (recopied_count[s] != 0) fail($sformatf("slice %0d recopied %0d pages with no writes", s, recopied_count[s]));
    endtask

    task test_notify_stream();
      watchdog_cycles = 120000;
      power_on();
      quiet_traffic();
      for (int s = 0; s < 4; s++) begin
        for (int d = 0; d < 3; d++) set_descriptor(s, d, 64 * (8 + 8 * s + 2 * d) + 50, 22, 2);
        use_descriptor_pages(s, 0);
        notify_mode[s] = ROTATING_STREAM;
      end

      // a notify to a new word every cycle leaves no room for most clears
      start_capture(4'hf);
      finish_capture();
      for (int s = 0; s < 4; s++) begin
        $display("slice %0d: CLEARS_SKIPPED %0d, PAGES_RECOPIED %0d", s, skipped_count[s], recopied_count[s]);
        if (skipped_count[s] == 0) fail($sformatf("slice %0d skipped no clear under a non-merging notify stream", s));
      end

      // live writes in the same stream, whose notifies can merge
      for (int s = 0; s < 4; s++) write_percent[s] = 4;
      start_capture(4'hf);
      finish_capture();
      for (int s = 0; s < 4; s++)
        $display("slice %0d with writes: CLEARS_SKIPPED %0d, PAGES_RECOPIED %0d", s, skipped_count[s], recopied_count[s]);

      // a notify every cycle to the other half of one word keeps one entry pending: the clear of that
      // word merges with it, and every other clear finds room
      for (int s = 0; s < 4; s++) begin
        clear_descriptors(s);
        stream_word[s] = 90 + 8 * s;
        set_descriptor(s, 0, 64 * stream_word[s] + 3, 20, 2);
        for (int d = 1; d < 7; d++) set_descriptor(s, d, 64 * (stream_word[s] + d) + d, 1, d % 2);
        notify_mode[s] = SAME_WORD_STREAM;
        write_percent[s] = 0;
        write_pages[s].delete();
      end
      start_capture(4'hf);
      finish_capture();
      for (int s = 0; s < 4; s++)
        if (recopied_count[s] != 0 || skipped_count[s] != 0)
          fail($sformatf("slice %0d: %0d pages recopied, %0d clears skipped under a merging stream", s,
                         recopied_count[s], skipped_count[s]));

      measure_notify_window();
    endtask

    task test_widths();
      int limit [3] = '{130, 66, 34};
      longint sum [3] = '{0, 0, 0};
      int count [3] = '{0, 0, 0};
      watchdog_cycles = 60000;
      power_on();
      quiet_traffic();
      fixed_latency = 3;

      // page counts beyond the window read back as written
      set_descriptor(3, 0, 17, 9000, 1);
      expect_read(slice_register(3, 0), descriptor_value(17, 9000, 1));
      set_descriptor(3, entries - 1, 8191, 16383, 3);
      expect_read(slice_register(3, 4 * (entries - 1)), descriptor_value(8191, 16383, 3));
      clear_descriptors(3);

      set_descriptor(0, 0, 8191, 2, 0);
      set_descriptor(0, 1, 5, 0, 0);
      set_descriptor(0, 2, 4, 2, 0);
      set_descriptor(1, 0, 8190, 3, 1);
      set_descriptor(1, 1, 8191, 2, 1);
      set_descriptor(1, 2, 200, 3, 1);
      set_descriptor(2, 0, 60, 8, 2);
      set_descriptor(2, 1, 62, 2, 3);
      set_descriptor(2, 3, 8191, 1, 2);
      set_descriptor(2, entries - 1, 7000, 1, 2);
      for (int s = 0; s < 3; s++) begin
        use_descriptor_pages(s, 2);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 2;
      end
      start_capture(3'b111);
      finish_capture();

      for (int s = 0; s < 3; s++) begin
        slice_model slice = model.slices[s];
        for (int i = 0; i + 1 < slice.live.size(); i++) begin
          int width = slice.live[i].width >= 2 ? 2 : slice.live[i].width;
          if (slice.live[i].descriptor != slice.live[i + 1].descriptor) continue;
          sum[width] += slice.page_starts[i + 1] - slice.page_starts[i];
          count[width]++;
        end
      end
      for (int w = 0; w < 3; w++) begin
        real mean = count[w] == 0 ? 0.0 : real'(sum[w]) / real'(count[w]);
        $display("FIGURE page_cycles_%0dbit %0.2f", 32 << w, mean);
        if (count[w] == 0) fail($sformatf("no page interval measured for width code %0d", w));
        else if (mean > real'(limit[w])) fail($sformatf("%0d-bit pages take %0.2f cycles, limit %0d", 32 << w, mean, limit[w]));
      end

      // every width again under random latency and port gaps. Slices 0 and 1 raise request_ready
      // only in answer to request_valid, which the protocol allows.
      fixed_latency = 0;
      for (int s = 0; s < 3; s++) request_ready_percent[s] = 70;
      ready_after_valid[0] = 1;
      ready_after_valid[1] = 1;
      drain_ready_percent = 60;
      start_capture(3'b111);
      finish_capture();
    endtask

    // capture right after a BIST under a stream that fills the tracker queue: skipped clears leave bits set
    task map_after_bist_capture(bit expect_dirty);
      slice_model slice = model.slices[0];
      int groups_copied = 0;
      int group_count [int];
      int group_copied [int];
      notify_mode[0] = ROTATING_STREAM;
      start_capture(1);
      finish_capture();
      notify_mode[0] = NO_NOTIFY;
      foreach (slice.frozen[i]) begin
        int group = slice.frozen[i].group;
        if (!group_count.exists(group)) begin
          group_count[group] = 0;
          group_copied[group] = 0;
        end
        group_count[group]++;
        if (slice.frozen[i].copied) group_copied[group]++;
      end
      foreach (group_count[group]) begin
        if (group_copied[group] != 0 && group_copied[group] != group_count[group])
          fail($sformatf("group %0d recopied in part (%0d of %0d pages)", group, group_copied[group], group_count[group]));
        if (group_copied[group] != 0) groups_copied++;
      end
      $display("map after %s: CLEARS_SKIPPED %0d, groups recopied %0d", expect_dirty ? "BIST" : "a capture",
               skipped_count[0], groups_copied);
      if (skipped_count[0] == 0) fail("no clear was skipped under the stream");
      if (expect_dirty && groups_copied != skipped_count[0])
        fail($sformatf("%0d groups recopied after BIST with %0d clears skipped", groups_copied, skipped_count[0]));
      if (!expect_dirty && groups_copied != 0) fail("pages recopied with a clean map");
    endtask

    // the TAP is left in Exit1-DR of MBIST_CONTROL with a 1 shifted in
    task tap_arm_mbist_start();
      bit ignored;
      tap_instruction(4'b1000);
      tap_move(1);
      tap_move(0);
      tap_move(0);
      tap_clock(1, 1, ignored);
    endtask

    // Update-DR is entered at this rising edge of tck and acts at the falling edge 25 ns later
    task tap_update_then_idle();
      tap_move(1);
      // tms changes on the falling edge, away from the edge that samples it
      @(negedge ports.tck);
      ports.tms = 0;
    endtask

    task test_mbist();
      bit [31:0] status;
      bit [31:0] capture_status;
      bit [81:0] tap_status;
      longint started;
      int captures_taken = 0;
      int bists_taken = 0;
      watchdog_cycles = 280000;
      power_on();
      quiet_traffic();
      tap_idle();
      tap_mbist_status(tap_status);
      if (tap_status != 0) fail($sformatf("TAP MBIST_STATUS %h before any BIST", tap_status));

      // from AXI
      started = edge_count;
      expect_write(MBIST_CONTROL, 1);
      cycles(16);
      expect_read(MBIST_CONTROL, 32'h2);
      expect_read(MBIST_DONE_LOW, 0);
      expect_read(MBIST_DONE_HIGH, 0);
      expect_read(slice_register(5, SLICE_STATUS), 32'h40, 32'h00ff_ff40);
      tap_mbist_status(tap_status);
      if (!tap_status[0]) fail("TAP MBIST_STATUS not busy during BIST");
      bist_wait();
      $display("BIST from AXI took about %0d cycles", edge_count - started);
      check_bist_passed(0);

      // from the TAP; DONE clears once the start reaches the slices
      tap_mbist_start();
      cycles(16);
      expect_read(MBIST_CONTROL, 32'h2);
      expect_read(MBIST_DONE_HIGH, 0);
      bist_wait();
      check_bist_passed(0);

      // capture start during BIST
      set_descriptor(0, 0, 640 + 5, 2, 2);
      expect_write(MBIST_CONTROL, 1);
      cycles(20);
      expect_write(CAPTURE_CONTROL, 32'h101);
      read_value(CAPTURE_STATUS, capture_status);
      if (capture_status[5] != 1 || capture_status[0] != 0 || capture_status[15:8] != 0)
        fail($sformatf("CAPTURE_STATUS %h after a start during BIST", capture_status));
      expect_write(CAPTURE_STATUS, 32'h20);
      expect_read(CAPTURE_STATUS, 32'h0, 32'h20);
      bist_wait();
      check_bist_passed(0, 0);

      // map reads all-dirty after BIST
      for (int w = 10; w < 16; w++) begin
        set_descriptor(0, w - 10, 64 * w + 5, 2, 2);
        stream_excluded_word[w] = 1;
      end
      map_after_bist_capture(1);
      map_after_bist_capture(0);
      for (int w = 0; w < 128; w++) stream_excluded_word[w] = 0;
      clear_descriptors(0);

      // BIST start during a capture, from AXI and from the TAP
      set_descriptor(0, 0, 900, 24, 2);
      set_descriptor(1, 0, 1900, 24, 2);
      drain_ready_percent = 25;
      start_capture(2'b11);
      cycles(40);
      expect_write(MBIST_CONTROL, 1);
      expect_read(MBIST_CONTROL, 32'hc);
      finish_capture();
      expect_write(MBIST_CONTROL, 32'h4);
      expect_read(MBIST_CONTROL, 32'h8);

      start_capture(2'b11);
      cycles(40);
      tap_mbist_start();
      tap_mbist_status(tap_status);
      if (tap_status[1:0] != 2'b10) fail($sformatf("TAP MBIST_STATUS %h after a refused start", tap_status[1:0]));
      expect_read(MBIST_CONTROL, 32'hc);
      finish_capture();
      expect_write(MBIST_CONTROL, 32'h4);
      drain_ready_percent = 100;
      clear_descriptors(1);

      // AXI and TAP starts together give one run
      for (int trial = 0; trial < 3; trial++) begin
        axi_access access;
        tap_arm_mbist_start();
        tap_update_then_idle();
        cycles(38 + 4 * trial);
        access = post_access(1, MBIST_CONTROL, 1);
        wait_access(access);
        bist_wait();
        cycles(200);
        read_value(MBIST_CONTROL, status);
        if (status[1]) fail("a second BIST run followed two starts");
        check_bist_passed(status[2], trial == 0);
        expect_write(MBIST_CONTROL, 32'h4);
      end

      // capture and BIST starts that meet: exactly one is taken
      set_descriptor(0, 0, 77, 1, 2);
      for (int trial = 0; trial < 6; trial++) begin
        int offsets [6] = '{40, 43, 44, 45, 46, 48};
        axi_access access;
        tap_arm_mbist_start();
        prepare_capture(1);
        tap_update_then_idle();
        cycles(offsets[trial]);
        access = post_access(1, CAPTURE_CONTROL, 32'h101);
        wait_access(access);
        cycles(60);
        read_value(CAPTURE_STATUS, capture_status);
        read_value(MBIST_CONTROL, status);
        if (capture_status[5]) begin
          bists_taken++;
          if (status[2]) fail("both the capture and the BIST start were refused");
          withdraw_capture();
          bist_wait();
          check_bist_passed(0, 0);
          expect_write(CAPTURE_STATUS, 32'h20);
        end else begin
          captures_taken++;
          if (!status[2] || status[1]) fail($sformatf("MBIST_CONTROL %h with a capture taken", status));
          finish_capture();
          expect_write(MBIST_CONTROL, 32'h4);
        end
      end
      $display("starts that met: %0d captures taken, %0d BIST runs taken", captures_taken, bists_taken);
    endtask

    // back-to-back slice reads across the end of a core reset: errors, then normal answers only
    task reads_across_release(int delay);
      bit served = 0;
      core_release_at = edge_count + delay;
      for (int i = 0; i < 12; i++) begin
        bit [31:0] data;
        bit [1:0] response;
        axi_read(slice_register(5, 8), data, response);
        if (response == OKAY) begin
          served = 1;
          if (data != 0) fail($sformatf("descriptor read after core reset returned %h", data));
        end else if (served) begin
          fail("slice read answered SLVERR after one was served normally");
        end
      end
      if (!served) fail("no slice read was served after the core reset ended");
    endtask

    // Every slice sees freeze_acknowledge, so a slice that has taken no start since the core reset is given
    // descriptors of its own and must still copy nothing, show no pass and keep its table open to writes.
    task capture_leaving_out(int mask, int base);
      for (int s = 0; s < 8; s++) begin
        expect_read(slice_register(s, SLICE_STATUS), 32'h0, 32'hf);
        set_descriptor(s, 0, base + 100 * s, 3, 1);
      end
      start_capture(mask);
      finish_capture();
      for (int s = 0; s < 8; s++) begin
        if (mask[s]) continue;
        expect_read(slice_register(s, SLICE_STATUS), 32'h10, 32'h7f);
        expect_read(slice_register(s, PAGES_COPIED), 32'h0);
        set_descriptor(s, 0, 0, 0, 0);
      end
    endtask

    task test_core_reset();
      bit [31:0] status;
      axi_access access;
      bit outstanding = 0;
      watchdog_cycles = 120000;
      power_on();
      quiet_traffic();
      bist_timed_run();
      check_bist_passed(0, 0);

      // short reset with reads outstanding and a packet in flight. The page counts of slices 0 and 2
      // (513, and 8193 acting as 8192) are seen to go on past their low bits before the reset.
      for (int s = 0; s < 4; s++) begin
        set_descriptor(s, 0, 1000 + 100 * s, s == 0 ? 513 : s == 2 ? 8193 : 20, 2);
        set_descriptor(s, 1, 1600 + 100 * s, 2, 2);
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 5;
        request_ready_percent[s] = 85;
      end
      drain_ready_percent = 60;
      start_capture(4'hf);
      wait_page_started(0, 1002, 1);
      wait_page_started(2, 1202, 1);
      while (!(model.packet_open && model.packet_beat >= 2 && model.packet_beat <= 12)) @(posedge ports.core_clk);
      drain_hold_low = 1;
      stale_latency_until = edge_count + 1000;
      cycles(10);
      for (int s = 0; s < 4; s++) if (model.slices[s].outstanding()) outstanding = 1;
      if (!outstanding) $display("note: no read outstanding at the core reset");
      access = post_access(0, slice_register(1, 0));
      while (!access.address_done && !access.done) @(posedge ports.core_clk);
      core_reset_pulse(4);
      drain_hold_low = 0;
      wait_access(access);
      $display("slice read on the spine at core reset answered %0d", access.response);
      if (access.response == OKAY && access.read_data != descriptor_value(1100, 20, 2))
        fail($sformatf("slice read across core reset returned %h", access.read_data));
      if (model.interrupted_packets == 0 && !model.packet_open) $display("note: no packet was cut by the reset");

      // the first accesses after the reset start a capture within the map fill, which the slices hold
      do @(posedge ports.core_clk); while (core_flush_pending);
      for (int s = 0; s < 2; s++) begin
        set_descriptor(s, 0, 2000 + 1000 * s, 6, 2);
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 10;
      end
      start_capture(2'b11);
      read_value(slice_register(1, SLICE_STATUS), status);
      if (status[5] != 1 || status[3:0] != 4'b0001)
        fail($sformatf("SLICE_STATUS %h right after a start in the map fill", status));
      stale_latency_until = 0;
      wait_core_reset_done();
      expect_read(slice_register(2, 0), 0);
      expect_read(MBIST_DONE_LOW, 0);
      expect_read(MBIST_DONE_HIGH, 0);
      wait_first_request();
      if (first_request_edge < core_release_edge + 2 + 128)
        fail($sformatf("first request %0d edges after core reset, before the map fill ended",
                       first_request_edge - core_release_edge));
      finish_capture();

      // long reset: accesses on the spine and during the reset
      expect_read(CAPTURE_CONTROL, 32'h3);
      for (int s = 0; s < 4; s++) begin
        set_descriptor(s, 0, 5000 + 64 * s, 20, 2);
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 5;
      end
      start_capture(4'hf);
      cycles(200);
      access = post_access(0, slice_register(2, 0));
      while (!access.address_done && !access.done) @(posedge ports.core_clk);
      @(negedge ports.core_clk);
      ports.core_rst_n = 0;
      cycles(24);
      expect_read(slice_register(2, 0), 0, '1, SLVERR);
      expect_write(slice_register(2, 4), 32'h5, SLVERR);
      expect_write(CAPTURE_CONTROL, 32'h10f, SLVERR);
      expect_write(MBIST_CONTROL, 32'h1, SLVERR);
      expect_read(slice_register(0, SLICE_STATUS), 0, '1, SLVERR);
      expect_read(CAPTURE_STATUS, 32'h40, 32'h40);
      expect_read(IDENTITY, IDENTITY_VALUE);
      expect_write(CAPTURE_CONTROL, 32'h0c);
      expect_write(CAPTURE_STATUS, 32'h30);
      expect_write(MBIST_CONTROL, 32'h4);

      reads_across_release(30);
      wait_access(access);
      if (access.response != SLVERR) fail($sformatf("slice read on the spine at core reset answered %0d", access.response));
      wait_core_reset_done();
      expect_read(slice_register(2, 0), 0);
      expect_read(CAPTURE_STATUS, 32'h0, 32'hff01);
      expect_read(CAPTURE_CONTROL, 32'h0c);
      expect_read(MBIST_DONE_LOW, 0);
      cycles(200);
      expect_read(MBIST_CONTROL, 32'h0);

      // the end of the reset meets the slice reads at every phase
      for (int phase = 0; phase < 10; phase++) begin
        @(negedge ports.core_clk);
        ports.core_rst_n = 0;
        cycles(RESET_REACH);
        reads_across_release(4 + phase);
      end
      wait_core_reset_done();

      // reset in the frozen pass
      for (int s = 0; s < 2; s++) begin
        set_descriptor(s, 0, 7000 + 100 * s, 16, 2);
        use_descriptor_pages(s, 0);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 8;
      end
      for (int s = 2; s < 4; s++) notify_mode[s] = NO_NOTIFY;
      drain_ready_percent = 50;
      start_capture(2'b11);
      while (!(freeze_seen && edge_count > acknowledge_edge + 12) && !freeze_fell && edge_count < capture_start_edge + 20000)
        @(posedge ports.core_clk);
      if (freeze_fell) $display("note: the frozen pass ended before the reset");
      core_reset_pulse(6);
      wait_core_reset_done();
      expect_read(CAPTURE_STATUS, 32'h0, 32'h0f);

      // reset in a BIST run, then a full run
      expect_write(MBIST_CONTROL, 1);
      cycles(1500);
      core_reset_pulse(8);
      wait_core_reset_done();
      cycles(200);
      expect_read(MBIST_CONTROL, 32'h0);
      expect_read(MBIST_DONE_LOW, 0);
      expect_read(MBIST_DONE_HIGH, 0);
      expect_write(MBIST_CONTROL, 1);
      bist_wait();
      check_bist_passed(0, 0);

      // normal operation after it, then after one more reset, each time with half the slices left out
      for (int s = 0; s < 8; s++) notify_mode[s] = NO_NOTIFY;
      capture_leaving_out(8'h0f, 6000);
      core_reset_pulse(6);
      wait_core_reset_done();
      capture_leaving_out(8'hf0, 6400);
    endtask

    task test_cfg_reset();
      axi_access access;
      bit [31:0] status;
      watchdog_cycles = 100000;
      power_on();
      quiet_traffic();

      // sticky bits set before the reset
      set_descriptor(0, 0, 50, 6, 2);
      drain_ready_percent = 40;
      start_capture(1);
      expect_write(MBIST_CONTROL, 1);
      finish_capture();
      start_capture(1);
      finish_capture(60000, 0);
      expect_write(CAPTURE_CONTROL, 32'h100);
      read_value(CAPTURE_STATUS, status);
      if (status[5:4] != 2'b11) fail($sformatf("CAPTURE_STATUS %h before cfg reset", status));
      expect_read(MBIST_CONTROL, 32'h4);

      // a capture in mid-traffic, and a slice read on the spine at the reset
      for (int s = 0; s < 3; s++) begin
        set_descriptor(s, 0, 3000 + 200 * s, 24, 2);
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 3;
        request_ready_percent[s] = 80;
      end
      start_capture(3'b111);
      cycles(300);
      access = post_access(0, slice_register(1, 0));
      while (!access.address_done && !access.done) @(posedge ports.core_clk);
      @(negedge ports.core_clk);
      while (!ports.cfg_clk) @(negedge ports.core_clk);
      ports.cfg_rst_n = 0;
      repeat (12) @(negedge ports.core_clk);
      ports.cfg_rst_n = 1;
      expect_read(slice_register(2, 0), descriptor_value(3400, 24, 2));
      if (!access.aborted) fail("the read on the spine survived cfg reset");
      expect_read(CAPTURE_CONTROL, 32'h0);
      read_value(CAPTURE_STATUS, status);
      if (status[5:4] != 0) fail($sformatf("sticky bits %b survived cfg reset", status[5:4]));
      if (!status[0]) fail("capture not running after cfg reset");
      expect_read(MBIST_CONTROL, 32'h0, 32'h4);
      finish_capture();
    endtask

    task test_tap();
      bit [127:0] captured;
      bit [127:0] pattern;
      bit value;
      watchdog_cycles = 100000;
      power_on();

      // trst_n with tck stopped, then Shift-IR from the first edge
      ports.tck_running = 0;
      #100;
      ports.tms = 1;
      ports.trst_n = 0;
      #200;
      ports.trst_n = 1;
      #10;
      ports.tms = 0;
      ports.tck_running = 1;
      @(posedge ports.tck);
      tap_move(1);
      tap_move(1);
      tap_move(0);
      tap_move(0);
      tap_shifting = 1;
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 3, 0, value);
        captured[i] = value;
      end
      tap_shifting = 0;
      if (captured[3:0] != 4'b0001) fail($sformatf("Capture-IR after trst_n shifted %b", captured[3:0]));
      tap_move(1);
      tap_move(0);

      // BYPASS for code 0000, then every unused code
      tap_shift(0, 128'h3, 2, captured);
      if (captured[1:0] != 2'b10) fail($sformatf("code 0000 is not a one-bit BYPASS: %b", captured[1:0]));
      tap_idle();
      tap_shift(0, 128'h0, 32, captured);
      if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after Test-Logic-Reset %h", captured[31:0]));
      for (int code = 0; code < 16; code++) begin
        if (code == 1 || code == 8 || code == 9) continue;
        pattern = 128'($urandom) | 128'h1;
        tap_instruction(4'(code));
        tap_shift(0, pattern, 17, captured);
        if (captured[0] != 0 || captured[16:1] != pattern[15:0])
          fail($sformatf("code %b is not a one-bit BYPASS: in %h out %h", code, pattern[15:0], captured[16:0]));
      end
      tap_instruction(4'b0001);
      tap_shift(0, 128'h0, 32, captured);
      if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h", captured[31:0]));

      // shifts that pause half way
      tap_shift_paused(1, 128'b1111, 4, 2, captured);
      if (captured[3:0] != 4'b0001) fail($sformatf("paused Capture-IR shifted %b", captured[3:0]));
      tap_shift_paused(0, 128'h5, 3, 1, captured);
      if (captured[2:0] != 3'b010) fail($sformatf("paused BYPASS shifted %b", captured[2:0]));
      tap_shift_paused(1, 128'b0001, 4, 3, captured);
      tap_shift_paused(0, 128'h0, 32, 11, captured);
      if (captured[31:0] != IDCODE_VALUE) fail($sformatf("paused IDCODE %h", captured[31:0]));

      // MBIST_CONTROL with 0 starts nothing, MBIST_STATUS idle
      tap_instruction(4'b1000);
      tap_shift(0, 128'h0, 1, captured);
      if (captured[0] != 0) fail("MBIST_CONTROL Capture-DR loaded 1");
      tap_instruction(4'b1001);
      tap_shift(0, 128'h0, 82, captured);
      if (captured[81:0] != 0) fail($sformatf("MBIST_STATUS %h with no BIST run", captured[81:0]));
      expect_read(MBIST_CONTROL, 32'h0);

      // trst_n in the middle of a shift
      tap_instruction(4'b1001);
      tap_move(1);
      tap_move(0);
      tap_move(0);
      tap_move(0);
      @(negedge ports.tck);
      ports.tms = 1;
      ports.trst_n = 0;
      #60;
      ports.trst_n = 1;
      tap_move(0);
      tap_shift(0, 128'h0, 32, captured);
      if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n in Shift-DR %h", captured[31:0]));

      // a BIST from the TAP, seen by the TAP and by AXI
      tap_mbist_start();
      bist_wait();
      check_bist_passed(0);
    endtask

    task test_axi();
      axi_access first;
      axi_access second;
      bit [31:0] status;
      bit [1:0] response;
      bit [15:0] unmapped [] = '{16'h0020, 16'h0024, 16'h00fc, 16'h0100, 16'h0800, 16'h0ffc, 16'h1090, 16'h10fc,
                                 16'h1790, 16'h1800, 16'h1f00, 16'h2000, 16'h8000, 16'hfffc};
      watchdog_cycles = 150000;
      power_on();
      quiet_traffic();

      expect_read(IDENTITY, IDENTITY_VALUE);
      axi_write(IDENTITY, 32'h0, response);
      expect_read(IDENTITY, IDENTITY_VALUE);
      expect_read(CAPTURE_CONTROL, 32'h0);
      expect_read(CAPTURE_STATUS, 32'h0);
      expect_read(MBIST_CONTROL, 32'h0);
      expect_read(MBIST_DONE_LOW, 32'h0);
      expect_read(MBIST_DONE_HIGH, 32'h0);
      expect_read(MBIST_FAIL_LOW, 32'h0);
      expect_read(MBIST_FAIL_HIGH, 32'h0);

      // SLICE_ENABLE and strobes
      expect_write(CAPTURE_CONTROL, 32'ha5);
      expect_read(CAPTURE_CONTROL, 32'ha5);
      expect_write(CAPTURE_CONTROL, 32'hfffffe5a);
      expect_read(CAPTURE_CONTROL, 32'h5a);
      expect_write(CAPTURE_CONTROL, 32'hc3, OKAY, 4'b1110);
      expect_read(CAPTURE_CONTROL, 32'h5a);
      expect_write(CAPTURE_CONTROL, 32'h0, OKAY, 4'b0001);
      expect_read(CAPTURE_CONTROL, 32'h0);

      // START with SLICE_ENABLE zero, written through byte 1 alone
      expect_write(CAPTURE_CONTROL, 32'h1ff, OKAY, 4'b0010);
      expect_read(CAPTURE_CONTROL, 32'h0);
      expect_read(CAPTURE_STATUS, 32'h20);
      expect_write(CAPTURE_STATUS, 32'hffffffdf);
      expect_read(CAPTURE_STATUS, 32'h20);
      expect_write(CAPTURE_STATUS, 32'h20, OKAY, 4'b0010);
      expect_read(CAPTURE_STATUS, 32'h20);
      expect_write(CAPTURE_STATUS, 32'h20);
      expect_read(CAPTURE_STATUS, 32'h0);

      // MBIST_CONTROL has no stored bits
      expect_write(MBIST_CONTROL, 32'hfffffff0);
      expect_read(MBIST_CONTROL, 32'h0);
      axi_write(MBIST_DONE_LOW, 32'hffffffff, response);
      expect_read(MBIST_DONE_LOW, 32'h0);

      // unmapped addresses and descriptors beyond the table
      foreach (unmapped[i]) begin
        expect_read(unmapped[i], 32'h0, '1, SLVERR);
        expect_write(unmapped[i], 32'hffffffff, SLVERR);
      end
      for (int i = entries; i < 32; i++) begin
        expect_read(slice_register(i % 8, 4 * i), 32'h0, '1, SLVERR);
        expect_write(slice_register(i % 8, 4 * i), 32'h1234, SLVERR);
      end
      for (int s = 0; s < 8; s++) begin
        expect_read(slice_register(s, SLICE_STATUS), {8'(entries), 24'h10});
        expect_read(slice_register(s, PAGES_COPIED), 32'h0);
        expect_read(slice_register(s, PAGES_RECOPIED), 32'h0);
        expect_read(slice_register(s, CLEARS_SKIPPED), 32'h0);
      end
      axi_write(slice_register(3, SLICE_STATUS), 32'h0, response);
      expect_read(slice_register(3, SLICE_STATUS), {8'(entries), 24'h10});

      // descriptor fields and strobes
      for (int s = 0; s < 8; s++) begin
        expect_write(slice_register(s, 12), 32'hffffffff);
        expect_read(slice_register(s, 12), 32'h3fffdfff);
        expect_write(slice_register(s, 12), 32'h12345678, OKAY, 4'b1010);
        expect_read(slice_register(s, 12), ((32'h3fffdfff & ~32'hff00ff00) | (32'h12345678 & 32'hff00ff00)) & 32'h3fffdfff);
        expect_write(slice_register(s, 4 * (entries - 1)), 32'(s * 'h01010101));
        expect_read(slice_register(s, 4 * (entries - 1)), 32'(s * 'h01010101) & 32'h3fffdfff);
      end
      for (int s = 0; s < 8; s++) begin
        set_descriptor(s, 3, 0, 0, 0);
        set_descriptor(s, entries - 1, 0, 0, 0);
      end

      // a write and a read that wait together: the write is served first
      first = new(1, CAPTURE_CONTROL, 32'h3c, 4'hf);
      second = new(0, CAPTURE_CONTROL, 0, 0);
      write_queue.push_back(first);
      read_queue.push_back(second);
      wait_access(first);
      wait_access(second);
      if (second.read_data != 32'h3c) fail($sformatf("read waiting with a write returned %h", second.read_data));
      if (first.response_edge > second.response_edge) fail("the read was answered before the write that waited with it");

      // response back-pressure and channel order
      first = new(1, CAPTURE_CONTROL, 32'h11, 4'hf);
      first.response_delay = 7;
      run_access(first);
      if (first.response_wait < 6) fail("write response was not held against axi_bready");
      second = new(0, CAPTURE_CONTROL, 0, 0);
      second.response_delay = 7;
      run_access(second);
      if (second.read_data != 32'h11 || second.response_wait < 6) fail("read response was not held against axi_rready");
      first = new(1, CAPTURE_CONTROL, 32'h22, 4'hf);
      first.data_delay = 6;
      run_access(first);
      expect_read(CAPTURE_CONTROL, 32'h22);
      first = new(1, CAPTURE_CONTROL, 32'h44, 4'hf);
      first.address_delay = 6;
      run_access(first);
      expect_read(CAPTURE_CONTROL, 32'h44);
      first = new(1, slice_register(6, 8), 32'h0001_4007, 4'hf);
      first.address_delay = 3;
      first.response_delay = 3;
      run_access(first);
      if (first.response != OKAY) fail($sformatf("descriptor write with a late address answered %0d", first.response));
      expect_read(slice_register(6, 8), 32'h0001_4007);
      set_descriptor(6, 2, 0, 0, 0);

      // accesses that meet a running capture; a status read held against axi_rready across the freeze
      set_descriptor(0, 0, 700, 8, 2);
      drain_ready_percent = 30;
      start_capture(1);
      expect_write(slice_register(0, 0), descriptor_value(1, 1, 1), SLVERR);
      expect_read(slice_register(0, 0), descriptor_value(700, 8, 2));
      set_descriptor(1, 0, 5, 1, 2);
      expect_write(CAPTURE_CONTROL, 32'h103);
      read_value(CAPTURE_STATUS, status);
      if (status[5] != 1 || status[15:8] != 1) fail($sformatf("CAPTURE_STATUS %h after a start during a capture", status));
      read_value(slice_register(0, SLICE_STATUS), status);
      if (status[4]) fail("SLICE_STATUS shows empty banks in a running capture");
      second = new(0, CAPTURE_STATUS, 0, 0);
      second.response_delay = 200;
      run_access(second);
      if (second.read_data[15:8] != 1 || second.read_data[1:0] != 2'b11)
        fail($sformatf("CAPTURE_STATUS %h in a running capture", second.read_data));
      finish_capture();
      expect_write(CAPTURE_STATUS, 32'h20);
      expect_read(slice_register(0, SLICE_STATUS), {8'(entries), 24'h1a});
      expect_read(slice_register(1, SLICE_STATUS), {8'(entries), 24'h10});
      expect_read(slice_register(0, PAGES_COPIED), 32'd8);
      set_descriptor(0, 0, 701, 1, 2);
      expect_read(CAPTURE_STATUS, 32'h100);

      // the sequence number wraps after 255 further captures
      ack_delay_min = 1;
      ack_delay_max = 4;
      drain_ready_percent = 100;
      for (int i = 0; i < 256; i++) begin
        start_capture(1);
        finish_capture(60000, 1, i % 64 == 0);
      end
      expect_read(CAPTURE_STATUS, 32'h100);
    endtask

    task test_backpressure();
      longint stall_start;
      int packets_before;
      int others = 0;
      watchdog_cycles = 160000;
      power_on();
      quiet_traffic();
      for (int s = 0; s < 8; s++) begin
        set_descriptor(s, 0, 200 * s + 10, 16, 2);
        set_descriptor(s, 1, 4000 + 200 * s, 8, 1);
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 2;
        request_ready_percent[s] = random_range(60, 90);
      end
      drain_ready_percent = 50;
      start_capture(8'hff);

      // one slice stalls in the middle of a page for a long time
      wait_page_started(2, 413, 5);
      request_stall[2] = 1;
      stall_start = edge_count;
      packets_before = model.packet_slices.size();
      cycles(2500);
      for (int i = packets_before; i < model.packet_slices.size(); i++) if (model.packet_slices[i] != 2) others++;
      $display("%0d packets of other slices drained while slice 2 stalled", others);
      if (others < 40) fail($sformatf("only %0d packets of other slices drained during the stall", others));
      if (model.slices[2].current.requested >= model.slices[2].current.words) fail("stalled slice finished its page");
      request_stall[2] = 0;
      finish_capture();

      // the host takes nothing until every slice has filled its banks
      for (int s = 0; s < 8; s++) begin
        clear_descriptors(s);
        set_descriptor(s, 0, 2000 + 300 * s, 40, 2);
        use_descriptor_pages(s, 2);
      end
      drain_hold_low = 1;
      start_capture(8'hff);
      cycles(2500);
      for (int s = 0; s < 8; s++) begin
        int held = model.slices[s].records.size();
        $display("slice %0d holds %0d records with the drain stopped", s, held);
        if (held < 30 || held > 32) fail($sformatf("slice %0d holds %0d records with the drain stopped", s, held));
      end
      drain_hold_low = 0;
      finish_capture();

      // the port stalls on the last words of the live pass, so freeze_request must wait for them
      for (int s = 0; s < 8; s++) begin
        clear_descriptors(s);
        request_ready_percent[s] = 100;
      end
      set_descriptor(0, 0, 300, 2, 0);
      set_descriptor(1, 0, 400, 1, 2);
      start_capture(2'b11);
      wait_page_started(0, 301, 126);
      request_stall[0] = 1;
      cycles(300);
      request_stall[0] = 0;
      finish_capture();
    endtask

    task test_random();
      watchdog_cycles = 200000;
      power_on();
      for (int round = 0; round < 5; round++) begin
        int mask = random_range(1, 255);
        quiet_traffic();
        fixed_latency = random_range(0, 1) == 0 ? 0 : random_range(2, 8);
        drain_ready_percent = random_range(30, 100);
        ack_delay_min = random_range(1, 10);
        ack_delay_max = ack_delay_min + random_range(0, 60);
        for (int s = 0; s < 8; s++) begin
          if (!mask[s]) continue;
          for (int d = 0; d < 3; d++) begin
            int index = random_range(0, entries - 1);
            int width = random_range(0, 3);
            int count = random_range(0, width == 0 ? 2 : 5);
            int base = random_range(0, 3) == 0 ? random_range(8185, 8191) : random_range(0, 8191);
            set_descriptor(s, index, base, count, width);
          end
          use_descriptor_pages(s, 3);
          notify_mode[s] = random_range(0, 4) == 0 ? ROTATING_STREAM : LIVE_WRITES;
          write_percent[s] = random_range(0, 8);
          request_ready_percent[s] = random_range(40, 100);
        end
        start_capture(mask);
        if (round == 2) begin
          cycles(random_range(50, 600));
          core_reset_pulse(random_range(4, 12));
          wait_core_reset_done();
          for (int s = 0; s < 8; s++) wait_fill(s);

          // a short capture may have finished before the reset
          expect_write(CAPTURE_STATUS, 32'h30);
        end else begin
          finish_capture();
          for (int s = 0; s < 8; s++) if (mask[s]) clear_descriptors(s);
        end
        if (round == 3) begin
          expect_write(MBIST_CONTROL, 1);
          bist_wait();
          check_bist_passed(0, 0);
        end
      end
    endtask

    task test_drain_toggle();
      longint window_start;
      longint rotation_start;
      int rotations;
      real drain_mean;
      watchdog_cycles = 100000;
      power_on();
      quiet_traffic();
      drain_probe = 1;
      for (int s = 0; s < 8; s++) begin
        set_descriptor(s, 0, 300 * s + 20, 16, 2);
        set_descriptor(s, 1, 5000 + 200 * s, 6, s % 3);
        set_descriptor(s, 2, 7000 + 100 * s, 4, 2);
        use_descriptor_pages(s, 4);
        notify_mode[s] = LIVE_WRITES;
        write_percent[s] = 3;
        request_ready_percent[s] = random_range(75, 100);
      end

      // toggling from the start, then random for the rest of the capture
      drain_ready_percent = 45;
      drain_toggle_until = edge_count + 2500;
      rotation_start = edge_count;
      start_capture(8'hff);
      finish_capture();

      // random first, toggling across the freeze
      drain_ready_percent = 70;
      start_capture(8'hff);
      while (!freeze_seen && edge_count < capture_start_edge + 20000) @(posedge ports.core_clk);
      drain_toggle_until = edge_count + 1500;
      finish_capture();
      drain_toggle_until = 0;
      $display("drain_ready high with every slice ready while toggling: %0d cycles, %0d without a beat",
               toggle_ready_cycles, toggle_idle_cycles);
      if (toggle_ready_cycles == 0) fail("no toggling cycle with every slice ready");
      if (toggle_idle_cycles != 0)
        fail($sformatf("%0d cycles with drain_ready high and every slice ready carried no beat", toggle_idle_cycles));
      rotations = check_rotation(rotation_start, edge_count, 8);
      $display("%0d runs of eight packets with every slice ready while drain_ready toggled or was random", rotations);
      if (rotations == 0) fail("no run of eight packets with every slice ready under back-pressure");

      // the virus conditions again, with drain_ready held high
      quiet_traffic();
      fixed_latency = 3;
      for (int s = 0; s < 8; s++) begin
        clear_descriptors(s);
        set_descriptor(s, 0, 256 * s + 16, 24, 2);
        set_descriptor(s, 1, 4096 + 128 * s + 40, 24, 2);
      end
      start_capture(8'hff);
      wait_first_request();
      window_start = first_request_edge;
      while (edge_count <= window_start + 1000) @(posedge ports.core_clk);
      drain_mean = drain_page_mean(window_start, window_start + 1000);
      $display("FIGURE drain_page_cycles %0.2f", drain_mean);
      if (drain_mean > 16.0) fail($sformatf("drain takes %0.2f cycles per page after toggling, limit 16", drain_mean));
      finish_capture();
    endtask

    // macros that +stuck_macro names, by the match rule of the macro models, as numbers 5 s + k
    function bit [39:0] stuck_macros();
      string faults;
      bit [39:0] found = '0;
      if (!$value$plusargs("stuck_macro=%s", faults)) return found;
      faults = {faults, ":"};
      for (int m = 0; m < 40; m++) begin
        string path = m % 5 == 4 ? $sformatf("quarry_mce_tb.dut.u_slice%0d.u_dirty_map.u_macro", m / 5)
                                 : $sformatf("quarry_mce_tb.dut.u_slice%0d.u_bank%0d.u_macro", m / 5, m % 5);
        string name = "";
        for (int i = 0; i < faults.len(); i++) begin
          if (faults[i] != ":") begin
            name = {name, faults.substr(i, i)};
            continue;
          end
          for (int j = 0; name.len() != 0 && j + name.len() <= path.len(); j++)
            if (path.substr(j, j + name.len() - 1) == name) found[m] = 1;
          name = "";
        end
      end
      return found;
    endfunction

    task test_bist_fail();
      bit [39:0] failing = stuck_macros();
      int count = 0;
      watchdog_cycles = 60000;
      for (int m = 0; m < 40; m++) count += failing[m];
      $display("macros with a stuck read bit: %h (%0d of 40)", failing, count);
      if (count == 0) fail("+stuck_macro names no macro");
      power_on();
      quiet_traffic();
      tap_idle();

      expect_write(MBIST_CONTROL, 1);
      bist_wait();
      check_bist_result(failing, 0);

      tap_mbist_start();
      bist_wait();
      check_bist_result(failing, 0);
    endtask

    // An 82-bit MBIST_STATUS shift, or its first length bits, from Run-Test/Idle back to it. The register
    // loads at the rising tck edge that leaves Capture-DR, the third of the shift.
    task tap_status_snapshot(input int length, output bit [81:0] status, output longint capture_edge);
      bit [127:0] captured;
      bit value;
      tap_move(1);
      tap_move(0);
      tap_move(0);
      capture_edge = edge_count;
      captured = '0;
      tap_shifting = 1;
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, 0, value);
        captured[i] = value;
      end
      tap_shifting = 0;
      tap_move(1);
      tap_move(0);
      status = captured[81:0];
    endtask

    // a voided run shows no done bit
    function void check_no_done(bit [81:0] status, longint capture_edge, string when);
      if (status[41:2] != 0)
        fail($sformatf("TAP MBIST_STATUS shows done %h %s, %0d core cycles after the last core_rst_n fall",
                       status[41:2], when, capture_edge - core_assert_edge));
    endfunction

    // A run from AXI, sampled through the TAP from its start until it shows every done bit. The 42-bit
    // shifts hold busy, refused and every done bit, so a sample is taken every 47 tck cycles.
    task bist_reset_new_run();
      bit [81:0] status;
      bit [39:0] seen = '0;
      longint capture_edge;
      longint start_edge = edge_count;
      axi_access start = post_access(1, MBIST_CONTROL, 1);
      bit ended = 0;
      for (int snapshot = 0; snapshot < 8 && !ended; snapshot++) begin
        tap_status_snapshot(42, status, capture_edge);
        if (capture_edge < start_edge + 4000) check_no_done(status, capture_edge, "early in a new run");
        if ((seen & ~status[41:2]) != 0) fail($sformatf("done bits %h fell during a run", seen & ~status[41:2]));
        seen |= status[41:2];
        ended = !status[0] && status[41:2] == '1;
      end
      if (start.response != OKAY) fail("BIST start of a new run not answered OKAY");
      if (!ended) fail("a new BIST run never showed every done bit to the TAP");
      bist_wait();
    endtask

    // A run from AXI or the TAP, cut by a core reset about 2,900 cycles in. The reset falls d core cycles
    // (plus 0.7 ns) ahead of the tck edge that lies k tck cycles before a Capture-DR. At d 3 it reaches the
    // core registers in the core cycle that this tck edge samples, and k 2 fits a two-flop synchronizer.
    // Each trial follows a finished run, so done bits were set until this start cleared them.
    task bist_reset_trial(bit through_tap, int k, int d);
      bit [81:0] status;
      longint capture_edge;
      realtime capture_time;
      realtime reset_time;
      axi_access start = null;
      if (through_tap) begin
        tap_mbist_start();
        tap_instruction(4'b1001);
      end else begin
        start = post_access(1, MBIST_CONTROL, 1);
      end
      repeat (10) tap_move(0);

      // the spacer ends in Run-Test/Idle at a rising tck edge, and the next shift captures three edges later
      capture_time = $realtime + (42 + 5) * 50.0 + 3 * 50.0;
      reset_time = capture_time - k * 50.0 - d * period_ns - period_ns;
      fork
        begin
          #(reset_time - $realtime);
          core_reset_pulse(6);
        end
      join_none
      tap_status_snapshot(42, status, capture_edge);
      check_no_done(status, capture_edge, "in a run before its reset");
      if (start != null && (!start.done || start.response != OKAY)) fail("BIST start through AXI not answered OKAY");
      tap_status_snapshot(42, status, capture_edge);
      $display("reset at k %0d d %0d: core_rst_n fell %0d core cycles before the capture, done %h", k, d,
               capture_edge - core_assert_edge, status[41:2]);
      check_no_done(status, capture_edge, $sformatf("after a reset placed at k %0d d %0d", k, d));
    endtask

    task test_bist_reset();
      bit [81:0] status;
      longint capture_edge;
      watchdog_cycles = 250000;
      power_on();
      quiet_traffic();
      tap_idle();
      tap_instruction(4'b1001);
      tap_status_snapshot(82, status, capture_edge);
      if (status != 0) fail($sformatf("TAP MBIST_STATUS %h before any BIST", status));
      bist_reset_new_run();

      // starts from AXI
      for (int k = 2; k <= 3; k++)
        for (int d = 3; d <= 5; d++) begin
          bist_reset_trial(0, k, d);
          bist_reset_new_run();
        end
      check_bist_passed(0);

      // starts from the TAP
      for (int d = 3; d <= 5; d++) begin
        bist_reset_trial(1, 2, d);
        bist_reset_new_run();
      end
      check_bist_passed(0);
    endtask

    // Notifies at edge A + offset, where A is the edge at which freeze_acknowledge is first sampled high,
    // to clean pages of the first map word that the frozen pass reads. A page is recopied only if the
    // frozen pass's map read saw its notify.
    task notify_probe_capture(int offsets [$], int pages [$], output bit copied [$]);
      slice_model slice = model.slices[0];
      probe_slice = 0;
      probe_offset = offsets;
      probe_page = pages;
      start_capture(1);
      finish_capture();
      probe_slice = -1;
      copied.delete();
      foreach (pages[i]) begin
        bit found = 0;
        foreach (slice.frozen[j]) if (slice.frozen[j].page == pages[i] && slice.frozen[j].copied) found = 1;
        copied.push_back(found);
      end
    endtask

    // The ports show only how late after A a notify still reaches the frozen pass, which is the walker's
    // first map read less the notify's latency to it. The latency itself is internal.
    task measure_notify_window();
      int page = 64 * 30 + 10;
      int single_window = -1;
      int pair_window = -1;
      for (int s = 0; s < 4; s++) begin
        clear_descriptors(s);
        notify_mode[s] = NO_NOTIFY;
        write_percent[s] = 0;
        write_pages[s].delete();
      end
      ack_delay_min = 2;
      ack_delay_max = 6;
      set_descriptor(0, 0, page, 6, 2);
      start_capture(1);
      finish_capture();

      // one notify
      for (int offset = 0; offset <= 8; offset++) begin
        bit copied [$];
        notify_probe_capture('{offset}, '{page + 2}, copied);
        $display("notify at A + %0d: recopied %0b", offset, copied[0]);
        if (offset == 0 && !copied[0]) fail("a notify at the acknowledge edge was not recopied");
        if (copied[0]) begin
          if (single_window != offset - 1) fail($sformatf("a notify at A + %0d was recopied after a later miss", offset));
          single_window = offset;
        end
      end

      // two notifies to one map word on consecutive edges
      for (int offset = -1; offset <= 8; offset++) begin
        bit copied [$];
        notify_probe_capture('{offset, offset + 1}, '{page + 1, page + 4}, copied);
        $display("notifies at A + %0d and A + %0d: recopied %0b %0b", offset, offset + 1, copied[0], copied[1]);
        if (offset == -1 && !(copied[0] && copied[1])) fail("notifies at A - 1 and A were not both recopied");
        if (copied[1] && !copied[0]) fail($sformatf("the first of two notifies at A + %0d was lost", offset));
        if (copied[1]) pair_window = offset + 1;
      end
      clear_descriptors(0);

      $display("FIGURE notify_window_cycles %0d", single_window);
      $display("FIGURE map_forward_window_cycles %0d", pair_window);
    endtask

    // CAPTURE_STATUS is read back to back until DONE, from the acknowledge edge and one core cycle later in each
    // capture, so that every cfg_clk edge around the end of the capture is sampled. Slice 5 has no page to recopy,
    // so the end of its frozen pass shows at no port, and the reads start at the edge that begins the pass.
    task test_capture_end();
      watchdog_cycles = edge_count + 40000;
      power_on();
      quiet_traffic();
      ack_delay_min = 1;
      ack_delay_max = 1;
      release_delay_min = 1;
      release_delay_max = 1;
      set_descriptor(5, 0, 2400, 2, 2);
      for (int phase = 0; phase < 8; phase++) begin
        axi_access reads [$];
        longint limit = edge_count + 5000;
        bit ended = 0;
        expect_write(CAPTURE_STATUS, 32'h10);
        start_capture(8'h20);
        while (!(freeze_seen && edge_count >= acknowledge_edge)) begin
          @(posedge ports.core_clk);
          if (edge_count > limit) begin
            fail("freeze_request never rose");
            return;
          end
        end
        cycles(phase);

        // two reads queued at every moment keep the read channel busy
        while (!ended) begin
          if (read_queue.size() < 2 && reads.size() < 64) reads.push_back(post_access(0, CAPTURE_STATUS));
          @(posedge ports.core_clk);
          while (reads.size() != 0 && reads[0].done) begin
            axi_access access = reads.pop_front();
            if (access.response != OKAY) fail("CAPTURE_STATUS read answered SLVERR");
            else if (!access.read_data[0] && !access.read_data[4])
              fail($sformatf("CAPTURE_STATUS %h, BUSY and DONE both low, read issued %0d cycles after freeze_request fell",
                             access.read_data, access.issue_edge - freeze_fall_edge));
            if (access.read_data[4]) ended = 1;
          end
          if (edge_count > limit) begin
            fail("capture not DONE within 5000 cycles of its start");
            return;
          end
        end
        foreach (reads[i]) wait_access(reads[i]);
        finish_capture(60000, 0);
      end
    endtask

    // A notify to a page that the live pass has copied, so that the frozen pass copies it again. SLICE_STATUS
    // is read back to back from the end of the live pass until the capture has drained, and live done and
    // frozen done must never fall once read high.
    task test_live_done_hold();
      axi_access reads [$];
      bit [31:0] status;
      bit live_seen = 0;
      bit frozen_seen = 0;
      bit drained = 0;
      int frozen_reads = 0;
      longint limit;
      watchdog_cycles = edge_count + 40000;
      power_on();
      quiet_traffic();
      set_descriptor(0, 0, 700, 3, 2);
      done_notify_slice = 0;
      done_notify_page = '{701};
      start_capture(1);
      limit = edge_count + 5000;
      while (live_end_edge[0] < 0) begin
        @(posedge ports.core_clk);
        if (edge_count > limit) begin
          fail("slice 0 never finished its live pass");
          return;
        end
      end

      // two reads queued at every moment keep the read channel busy
      while (!drained || reads.size() != 0) begin
        if (!drained && read_queue.size() < 2 && reads.size() < 64)
          reads.push_back(post_access(0, slice_register(0, SLICE_STATUS)));
        @(posedge ports.core_clk);
        drained = freeze_fell && model.drained(capture_mask);
        while (reads.size() != 0 && reads[0].done) begin
          axi_access access = reads.pop_front();
          if (access.response != OKAY) fail("SLICE_STATUS read answered SLVERR");
          if (live_seen && !access.read_data[1])
            fail($sformatf("SLICE_STATUS %h, live done fell, read issued %0d cycles after the live pass ended",
                           access.read_data, access.issue_edge - live_end_edge[0]));
          if (frozen_seen && !access.read_data[3])
            fail($sformatf("SLICE_STATUS %h, frozen done fell, read issued %0d cycles after the live pass ended",
                           access.read_data, access.issue_edge - live_end_edge[0]));
          if (access.read_data[1] && !access.read_data[3]) frozen_reads++;
          live_seen |= access.read_data[1];
          frozen_seen |= access.read_data[3];
        end
        if (edge_count > limit) begin
          fail("capture not drained within 5000 cycles of its start");
          return;
        end
      end
      if (!frozen_seen) fail("no SLICE_STATUS read showed frozen done");
      if (frozen_reads == 0) fail("no SLICE_STATUS read landed before frozen done");
      finish_capture();

      // both levels hold until the next start
      read_value(slice_register(0, SLICE_STATUS), status);
      if (status[3:0] != 4'b1010) fail($sformatf("SLICE_STATUS %h after the capture", status));
      if (recopied_count[0] != 1) fail($sformatf("PAGES_RECOPIED %0d, expected 1", recopied_count[0]));
    endtask

    // The last request of a pass is held at the port for 50 cycles, and a descriptor write meanwhile
    // must be refused. The request must still be waiting when the write is answered.
    task held_descriptor_write(int s, bit frozen);
      bit [31:0] status;
      bit [21:0] last_address = 22'(hold_page * 512 + 31 * 16);
      longint limit = edge_count + 5000;
      while (hold_edge < 0) begin
        @(posedge ports.core_clk);
        if (edge_count > limit) begin
          fail($sformatf("slice %0d never reached the last word of page %0d", s, hold_page));
          return;
        end
      end
      cycles(50);
      expect_write(slice_register(s, 0), descriptor_value(4000, 5, 1), SLVERR);
      expect_read(slice_register(s, 0), model.slices[s].descriptor[0]);
      read_value(slice_register(s, SLICE_STATUS), status);
      if (status[frozen ? 3 : 1]) fail($sformatf("SLICE_STATUS %h with the last request held", status));
      if (!(model.slices[s].previous_valid && !model.slices[s].previous_ready &&
            model.slices[s].previous_address == last_address))
        fail($sformatf("slice %0d: request %h no longer waiting at the port", s, last_address));
      request_stall[s] = 0;
      hold_edge = -1;
    endtask

    task test_descriptor_lock();
      watchdog_cycles = edge_count + 40000;
      power_on();
      quiet_traffic();
      set_descriptor(0, 0, 200, 2, 2);
      set_descriptor(0, 1, 300, 1, 2);

      // live pass
      hold_slice = 0;
      hold_page = 300;
      hold_frozen = 0;
      start_capture(1);
      held_descriptor_write(0, 0);
      finish_capture();

      // frozen pass, with pages 200 and 300 written after the live pass
      hold_slice = 0;
      hold_page = 300;
      hold_frozen = 1;
      done_notify_slice = 0;
      done_notify_page = '{200, 300};
      start_capture(1);
      held_descriptor_write(0, 1);
      finish_capture();
      if (recopied_count[0] != 2) fail($sformatf("PAGES_RECOPIED %0d, expected 2", recopied_count[0]));

      set_descriptor(0, 0, 4000, 5, 1);
      expect_read(slice_register(0, 0), descriptor_value(4000, 5, 1));
    endtask

    task run_test();
      case (test_name)
        "virus": test_virus();
        "live": begin
          test_live();
          test_live_done_hold();
          test_descriptor_lock();
        end
        "notify_stream": test_notify_stream();
        "widths": test_widths();
        "mbist": test_mbist();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "tap": test_tap();
        "axi": begin
          test_axi();
          test_capture_end();
        end
        "backpressure": test_backpressure();
        "random": test_random();
        "drain_toggle": test_drain_toggle();
        "bist_reset": test_bist_reset();
        "bist_fail": test_bist_fail();
        "capture_end": test_capture_end();
        "live_done_hold": test_live_done_hold();
        "descriptor_lock": test_descriptor_lock();
        default: fail({"unknown test ", test_name});
      endcase
    endtask

    function void apply();
      for (int s = 0; s < 8; s++) begin
        ports.request_ready[s] = next_request_ready[s];
        ports.response_valid[s] = next_response_valid[s];
        ports.response_data[s] = next_response_data[s];
        ports.notify_valid[s] = next_notify_valid[s];
        ports.notify_page[s] = next_notify_page[s];
      end
      ports.drain_ready = next_drain_ready;
      ports.freeze_acknowledge = next_freeze_acknowledge;
      if (ports.cfg_clk) begin
        ports.axi_awvalid = next_awvalid;
        ports.axi_awaddr = next_awaddr;
        ports.axi_wvalid = next_wvalid;
        ports.axi_wdata = next_wdata;
        ports.axi_wstrb = next_wstrb;
        ports.axi_bready = next_bready;
        ports.axi_arvalid = next_arvalid;
        ports.axi_araddr = next_araddr;
        ports.axi_rready = next_rready;
      end
    endfunction

    function new(virtual quarry_mce_ports ports);
      this.ports = ports;
      ports.core_rst_n = 0;
      ports.cfg_rst_n = 0;
      ports.trst_n = 0;
      ports.tms = 1;
      ports.tdi = 0;
      ports.tck_running = 1;
      tap_shifting = 0;
      toggle_ready_cycles = 0;
      toggle_idle_cycles = 0;
      period_ns = 1.0;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
      quarter_period = period_ns / 4.0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(seed));
      model = new(32'(seed) * 32'h2545f491);
      watchdog_cycles = 300000;
      edge_count = 0;
      cfg_edge_count = 0;
      edge_time = 0;
      core_rst_previous = 0;
      core_assert_edge = 0;
      core_release_at = 0;
      core_release_edge = -1;
      core_flush_pending = 0;
      core_ever_released = 0;
      cfg_rst_previous = 0;
      cfg_assert_edge = 0;
      cfg_release_edge = -1;
      cfg_ever_released = 0;
      capture_running = 0;
      capture_mask = 0;
      capture_start_edge = 0;
      freeze_seen = 0;
      freeze_fell = 0;
      freeze_rise_edge = -1;
      freeze_fall_edge = -1;
      acknowledge_edge = -1;
      acknowledge_release_edge = -1;
      acknowledge_state = 0;
      freeze_previous = 0;
      freeze_change_edge = 0;
      acknowledge_change_edge = 0;
      core_reset_change_edge = 0;
      first_request_edge = -1;
      entries = 16;
      write_current = null;
      read_current = null;
      previous_bvalid = 0;
      previous_bready = 0;
      previous_bresp = 0;
      previous_rvalid = 0;
      previous_rready = 0;
      previous_rdata = 0;
      previous_rresp = 0;
      for (int s = 0; s < 8; s++) begin
        stream_counter[s] = 0;
        stream_word[s] = 0;
        live_end_edge[s] = -1;
        copied_count[s] = 0;
        recopied_count[s] = 0;
        skipped_count[s] = 0;
        next_request_ready[s] = 0;
        next_response_valid[s] = 0;
        next_response_data[s] = '0;
        next_notify_valid[s] = 0;
        next_notify_page[s] = '0;
        ports.request_ready[s] = 0;
        ports.response_valid[s] = 0;
        ports.response_data[s] = '0;
        ports.notify_valid[s] = 0;
        ports.notify_page[s] = '0;
      end
      bench_defaults();
      next_drain_ready = 0;
      next_freeze_acknowledge = 0;
      next_awvalid = 0;
      next_awaddr = '0;
      next_wvalid = 0;
      next_wdata = '0;
      next_wstrb = '0;
      next_bready = 0;
      next_arvalid = 0;
      next_araddr = '0;
      next_rready = 0;
      ports.drain_ready = 0;
      ports.freeze_acknowledge = 0;
      ports.axi_awvalid = 0;
      ports.axi_awaddr = '0;
      ports.axi_wvalid = 0;
      ports.axi_wdata = '0;
      ports.axi_wstrb = '0;
      ports.axi_bready = 0;
      ports.axi_arvalid = 0;
      ports.axi_araddr = '0;
      ports.axi_rready = 0;
    endfunction

    task run();
      $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
      run_test();
      cycles(20);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    endtask

  endclass

endpackage

module quarry_mce_tb;
  import quarry_mce_bench::*;

  quarry_mce_ports ports ();
  logic [39:0] scan_out;
  quarry_mce_environment environment;

  quarry_mce dut (
    .core_clk(ports.core_clk),
    .cfg_clk(ports.cfg_clk),
    .core_rst_n(ports.core_rst_n),
    .cfg_rst_n(ports.cfg_rst_n),
    .cluster0_request_valid(ports.request_valid[0]),
    .cluster0_request_ready(ports.request_ready[0]),
    .cluster0_request_address(ports.request_address[0]),
    .cluster0_request_width(ports.request_width[0]),
    .cluster0_response_valid(ports.response_valid[0]),
    .cluster0_response_data(ports.response_data[0]),
    .cluster0_notify_valid(ports.notify_valid[0]),
    .cluster0_notify_page(ports.notify_page[0]),
    .cluster1_request_valid(ports.request_valid[1]),
    .cluster1_request_ready(ports.request_ready[1]),
    .cluster1_request_address(ports.request_address[1]),
    .cluster1_request_width(ports.request_width[1]),
    .cluster1_response_valid(ports.response_valid[1]),
    .cluster1_response_data(ports.response_data[1]),
    .cluster1_notify_valid(ports.notify_valid[1]),
    .cluster1_notify_page(ports.notify_page[1]),
    .cluster2_request_valid(ports.request_valid[2]),
    .cluster2_request_ready(ports.request_ready[2]),
    .cluster2_request_address(ports.request_address[2]),
    .cluster2_request_width(ports.request_width[2]),
    .cluster2_response_valid(ports.response_valid[2]),
    .cluster2_response_data(ports.response_data[2]),
    .cluster2_notify_valid(ports.notify_valid[2]),
    .cluster2_notify_page(ports.notify_page[2]),
    .cluster3_request_valid(ports.request_valid[3]),
    .cluster3_request_ready(ports.request_ready[3]),
    .cluster3_request_address(ports.request_address[3]),
    .cluster3_request_width(ports.request_width[3]),
    .cluster3_response_valid(ports.response_valid[3]),
    .cluster3_response_data(ports.response_data[3]),
    .cluster3_notify_valid(ports.notify_valid[3]),
    .cluster3_notify_page(ports.notify_page[3]),
    .cluster4_request_valid(ports.request_valid[4]),
    .cluster4_request_ready(ports.request_ready[4]),
    .cluster4_request_address(ports.request_address[4]),
    .cluster4_request_width(ports.request_width[4]),
    .cluster4_response_valid(ports.response_valid[4]),
    .cluster4_response_data(ports.response_data[4]),
    .cluster4_notify_valid(ports.notify_valid[4]),
    .cluster4_notify_page(ports.notify_page[4]),
    .cluster5_request_valid(ports.request_valid[5]),
    .cluster5_request_ready(ports.request_ready[5]),
    .cluster5_request_address(ports.request_address[5]),
    .cluster5_request_width(ports.request_width[5]),
    .cluster5_response_valid(ports.response_valid[5]),
    .cluster5_response_data(ports.response_data[5]),
    .cluster5_notify_valid(ports.notify_valid[5]),
    .cluster5_notify_page(ports.notify_page[5]),
    .cluster6_request_valid(ports.request_valid[6]),
    .cluster6_request_ready(ports.request_ready[6]),
    .cluster6_request_address(ports.request_address[6]),
    .cluster6_request_width(ports.request_width[6]),
    .cluster6_response_valid(ports.response_valid[6]),
    .cluster6_response_data(ports.response_data[6]),
    .cluster6_notify_valid(ports.notify_valid[6]),
    .cluster6_notify_page(ports.notify_page[6]),
    .cluster7_request_valid(ports.request_valid[7]),
    .cluster7_request_ready(ports.request_ready[7]),
    .cluster7_request_address(ports.request_address[7]),
    .cluster7_request_width(ports.request_width[7]),
    .cluster7_response_valid(ports.response_valid[7]),
    .cluster7_response_data(ports.response_data[7]),
    .cluster7_notify_valid(ports.notify_valid[7]),
    .cluster7_notify_page(ports.notify_page[7]),
    .drain_valid(ports.drain_valid),
    .drain_ready(ports.drain_ready),
    .drain_data(ports.drain_data),
    .drain_header(ports.drain_header),
    .drain_first(ports.drain_first),
    .drain_last(ports.drain_last),
    .axi_awvalid(ports.axi_awvalid),
    .axi_awready(ports.axi_awready),
    .axi_awaddr(ports.axi_awaddr),
    .axi_awprot(3'b000),
    .axi_wvalid(ports.axi_wvalid),
    .axi_wready(ports.axi_wready),
    .axi_wdata(ports.axi_wdata),
    .axi_wstrb(ports.axi_wstrb),
    .axi_bvalid(ports.axi_bvalid),
    .axi_bready(ports.axi_bready),
    .axi_bresp(ports.axi_bresp),
    .axi_arvalid(ports.axi_arvalid),
    .axi_arready(ports.axi_arready),
    .axi_araddr(ports.axi_araddr),
    .axi_arprot(3'b000),
    .axi_rvalid(ports.axi_rvalid),
    .axi_rready(ports.axi_rready),
    .axi_rdata(ports.axi_rdata),
    .axi_rresp(ports.axi_rresp),
    .freeze_request(ports.freeze_request),
    .freeze_acknowledge(ports.freeze_acknowledge),
    .tck(ports.tck),
    .tms(ports.tms),
    .tdi(ports.tdi),
    .tdo(ports.tdo),
    .trst_n(ports.trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  // clocks: cfg_clk rises on every second rising edge of core_clk
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", half)) half = 1.0;
    half = half / 2.0;
    ports.core_clk = 0;
    ports.cfg_clk = 0;
    forever begin
      #(half);
      ports.core_clk = 1;
      ports.cfg_clk = ~ports.cfg_clk;
      #(half);
      ports.core_clk = 0;
    end
  end

  initial begin
    ports.tck = 0;
    #13.7;
    forever begin
      if (ports.tck_running) begin
        #25 ports.tck = 1;
        #25 ports.tck = 0;
      end else begin
        #5;
      end
    end
  end


  // Every input changes on the falling edge of core_clk, AXI inputs only after a cfg_clk edge. The drain probe
  // then flips drain_ready for a moment once the outputs are sampled, and restores it before the rising edge.
  always @(negedge ports.core_clk) begin
    environment.apply();
    #(environment.quarter_period);
    environment.step();
    if (environment.drain_probe && environment.core_ever_released) environment.drain_ready_probe();
  end

  // Registers hold random values until every reset has reached them, and the design's own
  // assertions would fire on those, so they are enabled only once the power-on reset has settled.
  initial begin
    $assertoff;
    repeat (20) @(posedge ports.core_clk);
    $asserton;
  end

  initial begin
    environment = new(ports);
    environment.run();
  end

endmodule
