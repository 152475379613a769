`timescale 1ns / 1ps

package quarry_reference_model;

  localparam int PAGES = 8192;
  localparam int SLICES = 8;

  typedef bit [4095:0] page_image_t;

  typedef enum int {
    NEVER,
    MUST,
    MAY
  } copy_status_t;

  typedef enum int {
    IDLE,
    LIVE,
    FROZEN
  } pass_t;

  typedef struct {
    int descriptor;
    int page;
    int width;
    int group;
    bit group_first;
  } live_entry_t;

  typedef struct {
    int descriptor;
    int page;
    int width;
    int group;
    copy_status_t status_with_skips;
    copy_status_t status_without_skips;
    bit copied;
  } frozen_entry_t;

  int error_count = 0;
  int error_limit = 5;
  longint current_edge = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at edge %0d (%0t): %s", current_edge, $time, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic int word_bytes(int width);
    if (width == 0) return 4;
    if (width == 1) return 8;
    return 16;
  endfunction

  function automatic int page_words(int width);
    return 512 / word_bytes(width);
  endfunction

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int descriptor_base(bit [31:0] descriptor);
    return int'(descriptor[12:0]);
  endfunction

  function automatic int descriptor_count(bit [31:0] descriptor);
    int count = int'(descriptor[27:14]);
    return count > PAGES ? PAGES : count;
  endfunction

  function automatic int descriptor_width(bit [31:0] descriptor);
    return int'(descriptor[29:28]);
  endfunction

  // cluster memory, sparse over 16-byte lines
  class cluster_memory;
    int slice;
    bit [31:0] seed;
    bit [127:0] lines [int];
    bit pattern_mode;
    bit [127:0] pattern [4];

    function new(int slice, bit [31:0] seed);
      this.slice = slice;
      this.seed = seed;
      pattern_mode = 0;
      for (int i = 0; i < 4; i++) pattern[i] = '0;
    endfunction

    function bit [127:0] default_line(int line);
      bit [127:0] value;
      if (pattern_mode) begin
        int position = line % 32;
        value = pattern[(position / 2) % 4];
        if (position % 2 == 1) value = ~value;
        return value;
      end
      for (int j = 0; j < 4; j++)
        value[32*j +: 32] = mix(32'(line * 4 + j) ^ mix(seed + 32'(slice) * 32'h9e3779b9));
      return value;
    endfunction

    function bit [127:0] read_line(int line);
      if (lines.exists(line)) return lines[line];
      return default_line(line);
    endfunction

    function bit [127:0] read_word(bit [21:0] address, int width);
      bit [127:0] line_value = read_line(int'(address[21:4]));
      int bytes = word_bytes(width);
      bit [127:0] shifted = line_value >> (8 * int'(address[3:0]));
      if (bytes == 4) return {96'b0, shifted[31:0]};
      if (bytes == 8) return {64'b0, shifted[63:0]};
      return shifted;
    endfunction

    function void write_word(bit [21:0] address, bit [31:0] data);
      int line = int'(address[21:4]);
      bit [127:0] value = read_line(line);
      value[32*int'(address[3:2]) +: 32] = data;
      lines[line] = value;
    endfunction

    function page_image_t page_image(int page);
      page_image_t image;
      for (int k = 0; k < 32; k++) image[128*k +: 128] = read_line(page * 32 + k);
      return image;
    endfunction
  endclass

  class page_record;
    int slice;
    int page;
    int width;
    int descriptor;
    int sequence_number;
    bit frozen;
    int words;
    int requested;
    int returned;
    longint start_edge;
    longint last_response_edge;
    page_image_t image;

    function new(int slice, int page, int width, int descriptor, int sequence_number, bit frozen, longint cycle);
      this.slice = slice;
      this.page = page;
      this.width = width;
      this.descriptor = descriptor;
      this.sequence_number = sequence_number;
      this.frozen = frozen;
      words = page_words(width);
      requested = 0;
      returned = 0;
      start_edge = cycle;
      last_response_edge = -1;
      image = '0;
    endfunction

    function bit [63:0] header(int width_code);
      bit [63:0] value = '0;
      value[12:0] = 13'(page);
      value[15:13] = 3'(slice);
      value[17:16] = 2'(width_code);
      value[18] = frozen;
      value[23:19] = 5'(descriptor);
      value[31:24] = 8'(sequence_number);
      return value;
    endfunction

    // width code 3 is carried as 2, the code it is treated as
    function bit header_matches(bit [63:0] observed);
      return observed == header(width == 3 ? 2 : width);
    endfunction

    function void store_word(int index, bit [127:0] data);
      int bytes = word_bytes(width);
      for (int b = 0; b < bytes; b++) image[8*(index*bytes + b) +: 8] = data[8*b +: 8];
    endfunction
  endclass

  class slice_model;
    int index;
    cluster_memory memory;
    bit [31:0] descriptor [32];
    int entries;

    // dirty map as the specification predicts it between captures
    bit dirty [PAGES];
    longint last_notify [PAGES];
    longint last_write [PAGES];
    bit notified_since_start [PAGES];
    bit dirty_at_start [PAGES];

    // capture in progress
    bit in_capture;
    pass_t pass;
    int sequence_number;
    longint start_edge;
    longint freeze_edge;
    bit frozen_closed;
    live_entry_t live [$];
    longint group_start [$];
    int last_group [PAGES];
    int live_position;
    bit last_live_request_seen;
    frozen_entry_t frozen [$];
    int frozen_position;
    page_record current;
    page_record records [$];
    page_record drained [$];
    int live_copies;
    int frozen_copies;
    page_image_t freeze_image [int];

    // cluster port
    bit previous_valid;
    bit previous_ready;
    bit [21:0] previous_address;
    bit [1:0] previous_width;
    longint response_due [$];
    bit [127:0] response_data [$];
    page_record response_record [$];
    longint last_due;
    longint page_starts [$];

    function new(int index, bit [31:0] seed);
      this.index = index;
      memory = new(index, seed);
      for (int i = 0; i < 32; i++) descriptor[i] = '0;
      entries = 16;
      for (int p = 0; p < PAGES; p++) begin
        dirty[p] = 1;
        last_notify[p] = -1;
        last_write[p] = -1;
        notified_since_start[p] = 0;
        dirty_at_start[p] = 1;
        last_group[p] = -1;
      end
      in_capture = 0;
      pass = IDLE;
      sequence_number = 0;
      start_edge = 0;
      freeze_edge = -1;
      frozen_closed = 0;
      live_position = 0;
      last_live_request_seen = 0;
      frozen_position = 0;
      current = null;
      live_copies = 0;
      frozen_copies = 0;
      previous_valid = 0;
      previous_ready = 0;
      previous_address = '0;
      previous_width = '0;
      last_due = -1;
    endfunction

    // the map fill after a core reset or a BIST run
    function void fill_map();
      for (int p = 0; p < PAGES; p++) dirty[p] = 1;
    endfunction

    // everything in flight is lost in a core reset
    function void abandon();
      for (int i = 0; i < 32; i++) descriptor[i] = '0;
      in_capture = 0;
      pass = IDLE;
      current = null;
      records.delete();
      drained.delete();
      live.delete();
      frozen.delete();
      group_start.delete();
      freeze_image.delete();
      frozen_closed = 0;
      previous_valid = 0;
      previous_ready = 0;
      fill_map();
    endfunction

    function void notify(longint cycle, int page);
      dirty[page] = 1;
      last_notify[page] = cycle;
      if (in_capture) notified_since_start[page] = 1;
    endfunction

    function void write(longint cycle, bit [21:0] address, bit [31:0] data);
      memory.write_word(address, data);
      last_write[int'(address[21:9])] = cycle;
    endfunction

    function void begin_capture(longint cycle, int sequence_number);
      int group = -1;
      int previous_word = -1;
      int previous_descriptor = -1;
      this.sequence_number = sequence_number;
      in_capture = 1;
      pass = LIVE;
      start_edge = cycle;
      freeze_edge = -1;
      frozen_closed = 0;
      live.delete();
      frozen.delete();
      group_start.delete();
      records.delete();
      drained.delete();
      freeze_image.delete();
      current = null;
      live_position = 0;
      frozen_position = 0;
      last_live_request_seen = 0;
      live_copies = 0;
      frozen_copies = 0;
      page_starts.delete();
      for (int p = 0; p < PAGES; p++) begin
        notified_since_start[p] = 0;
        dirty_at_start[p] = dirty[p];
        last_group[p] = -1;
      end
      for (int d = 0; d < entries; d++) begin
        int count = descriptor_count(descriptor[d]);
        int base = descriptor_base(descriptor[d]);
        for (int k = 0; k < count; k++) begin
          live_entry_t entry;
          int page = (base + k) % PAGES;
          entry.descriptor = d;
          entry.page = page;
          entry.width = descriptor_width(descriptor[d]);
          entry.group_first = (d != previous_descriptor) || (page / 64 != previous_word) || (k == 0);
          if (entry.group_first) begin
            group++;
            group_start.push_back(-1);
          end
          entry.group = group;
          last_group[page] = group;
          previous_word = page / 64;
          previous_descriptor = d;
          live.push_back(entry);
        end
      end
      if (live.size() == 0) last_live_request_seen = 1;
    endfunction

    function int live_groups();
      return group_start.size();
    endfunction

    // every notify up to the acknowledge edge is in; the frozen pass is now fixed
    function void freeze(longint cycle);
      bit assigned [PAGES];
      freeze_edge = cycle;
      for (int p = 0; p < PAGES; p++) assigned[p] = 0;
      for (int d = 0; d < entries; d++) begin
        int count = descriptor_count(descriptor[d]);
        int base = descriptor_base(descriptor[d]);
        for (int k = 0; k < count; k++) begin
          frozen_entry_t entry;
          int page = (base + k) % PAGES;
          bit must;
          if (assigned[page]) continue;
          assigned[page] = 1;
          entry.descriptor = d;
          entry.page = page;
          entry.width = descriptor_width(descriptor[d]);
          entry.group = last_group[page];
          entry.copied = 0;
          must = last_notify[page] >= 0 && entry.group >= 0 && group_start[entry.group] >= 0 &&
                 last_notify[page] >= group_start[entry.group];
          if (must) entry.status_without_skips = MUST;
          else if (notified_since_start[page]) entry.status_without_skips = MAY;
          else entry.status_without_skips = NEVER;
          if (must) entry.status_with_skips = MUST;
          else if (notified_since_start[page] || dirty_at_start[page]) entry.status_with_skips = MAY;
          else entry.status_with_skips = NEVER;
          frozen.push_back(entry);
          freeze_image[page] = memory.page_image(page);
        end
      end
      pass = FROZEN;
    endfunction

    function int expected_width_code(int width);
      return width == 3 ? 2 : width;
    endfunction

    function void start_page(longint cycle, bit [21:0] address);
      int page = int'(address[21:9]);
      if (!in_capture) begin
        fail($sformatf("slice %0d: request for page %0d with no capture running", index, page));
        return;
      end
      if (frozen_closed) begin
        fail($sformatf("slice %0d: request for page %0d after freeze_request fell", index, page));
        return;
      end
      if (live_position < live.size()) begin
        live_entry_t entry = live[live_position];
        if (page != entry.page) begin
          fail($sformatf("slice %0d: live pass requests page %0d, expected page %0d of descriptor %0d",
                         index, page, entry.page, entry.descriptor));
          return;
        end
        current = new(index, page, entry.width, entry.descriptor, sequence_number, 0, cycle);
        if (entry.group_first) group_start[entry.group] = cycle;
        live_position++;
        live_copies++;
      end else if (pass == FROZEN) begin
        int found = -1;
        if (cycle <= freeze_edge + 2) begin
          fail($sformatf("slice %0d: frozen-pass request at edge %0d, acknowledge at edge %0d",
                         index, cycle, freeze_edge));
        end
        for (int i = frozen_position; i < frozen.size(); i++) begin
          if (frozen[i].page == page) begin
            found = i;
            break;
          end
          if (frozen[i].status_with_skips == MUST) begin
            fail($sformatf("slice %0d: frozen pass passed over dirty page %0d (descriptor %0d) for page %0d",
                           index, frozen[i].page, frozen[i].descriptor, page));
            return;
          end
        end
        if (found < 0) begin
          fail($sformatf("slice %0d: frozen pass requests page %0d out of order or outside every descriptor",
                         index, page));
          return;
        end
        if (frozen[found].status_with_skips == NEVER) begin
          fail($sformatf("slice %0d: frozen pass recopies clean page %0d", index, page));
        end
        frozen[found].copied = 1;
        frozen_position = found + 1;
        current = new(index, page, frozen[found].width, frozen[found].descriptor, sequence_number, 1, cycle);
        frozen_copies++;
      end else begin
        fail($sformatf("slice %0d: request for page %0d after the live pass and before the frozen pass",
                       index, page));
        return;
      end
      records.push_back(current);
      page_starts.push_back(cycle);
    endfunction

    function bit request_step(longint cycle, bit valid, bit ready, bit [21:0] address, bit [1:0] width,
                              bit checking, int latency);
      bit accepted = valid && ready;
      if (checking && previous_valid && !previous_ready) begin
        if (!valid) fail($sformatf("slice %0d: request_valid fell before request_ready", index));
        else if (address != previous_address || width != previous_width)
          fail($sformatf("slice %0d: request changed while waiting (%h/%0d to %h/%0d)", index,
                         previous_address, previous_width, address, width));
      end
      if (valid && checking) begin
        if (current == null || current.requested == current.words) start_page(cycle, address);
        if (current != null && current.requested < current.words) begin
          bit [21:0] expected = 22'(current.page * 512 + current.requested * word_bytes(current.width));
          if (address != expected || width != 2'(expected_width_code(current.width)))
            fail($sformatf("slice %0d: request %h width %0d, expected %h width %0d", index, address, width,
                           expected, expected_width_code(current.width)));
          if (!current.frozen && live_position == live.size() && current.requested == current.words - 1)
            last_live_request_seen = 1;
        end
      end
      if (accepted) begin
        bit [127:0] data = memory.read_word(address, int'(width));
        page_record record = null;
        longint due = cycle + latency;
        if (checking && current != null && current.requested < current.words) begin
          data = memory.read_word(address, current.width);
          current.store_word(current.requested, data);
          current.requested++;
          record = current;
        end
        if (due <= last_due) due = last_due + 1;
        last_due = due;
        response_due.push_back(due);
        response_data.push_back(data);
        response_record.push_back(record);
      end
      previous_valid = valid;
      previous_ready = ready;
      previous_address = address;
      previous_width = width;
      return accepted;
    endfunction

    // the response for the given edge, if one is due
    function bit response_for(longint cycle, output bit [127:0] data, input bit fill_upper);
      page_record record;
      data = '0;
      if (response_due.size() == 0 || response_due[0] != cycle) return 0;
      void'(response_due.pop_front());
      data = response_data.pop_front();
      record = response_record.pop_front();
      if (record != null) begin
        int bytes = word_bytes(record.width);
        if (fill_upper && bytes < 16)
          for (int b = bytes; b < 16; b++) data[8*b +: 8] = 8'($urandom);
        record.returned++;
        record.last_response_edge = cycle;
      end
      return 1;
    endfunction

    function bit outstanding();
      return response_due.size() != 0;
    endfunction

    function int ready_records(longint cycle, int margin);
      int count = 0;
      foreach (records[i])
        if (records[i].returned == records[i].words && records[i].last_response_edge + margin <= cycle) count++;
      return count;
    endfunction
  endclass

  class reference_model;
    slice_model slices [SLICES];
    int sequence_number;
    bit packet_open;
    int packet_beat;
    page_record packet_record;
    bit [63:0] packet_header;
    bit previous_valid;
    bit previous_ready;
    bit [255:0] previous_data;
    bit [63:0] previous_header;
    bit previous_first;
    bit previous_last;
    page_image_t image [int];
    int interrupted_packets;
    longint packet_starts [$];
    int packet_slices [$];

    function new(bit [31:0] seed);
      for (int s = 0; s < SLICES; s++) slices[s] = new(s, seed);
      sequence_number = 0;
      packet_open = 0;
      packet_beat = 0;
      packet_record = null;
      packet_header = '0;
      previous_valid = 0;
      previous_ready = 0;
      previous_data = '0;
      previous_header = '0;
      previous_first = 0;
      previous_last = 0;
      interrupted_packets = 0;
    endfunction

    function void core_reset();
      for (int s = 0; s < SLICES; s++) slices[s].abandon();
      if (packet_open) interrupted_packets++;
      packet_open = 0;
      packet_record = null;
      previous_valid = 0;
      previous_ready = 0;
      sequence_number = 0;
    endfunction

    function void drain_step(longint cycle, bit valid, bit ready, bit [255:0] data, bit [63:0] header,
                             bit first, bit last, bit checking);
      if (checking && previous_valid && !previous_ready) begin
        if (!valid) fail("drain_valid fell before drain_ready");
        else if (data != previous_data || header != previous_header || first != previous_first ||
                 last != previous_last)
          fail("drain payload changed while waiting for drain_ready");
      end

      // once started, a packet waits only for drain_ready
      if (checking && packet_open && ready && !valid)
        fail($sformatf("drain packet paused at beat %0d with drain_ready high", packet_beat));

      if (!checking) begin
        if (valid && ready && packet_open) begin
          interrupted_packets++;
          packet_open = 0;
        end
      end else if (valid && ready) begin
        if (first) begin
          int slice = int'(header[15:13]);
          if (packet_open) fail($sformatf("drain_first at beat %0d of a packet", packet_beat));
          packet_open = 0;
          if (header[63:32] != 0) fail($sformatf("drain header %h has bits 63:32 set", header));
          if (slices[slice].records.size() == 0) begin
            fail($sformatf("drain packet %h from slice %0d, which has no record", header, slice));
          end else begin
            page_record record = slices[slice].records.pop_front();
            if (!record.header_matches(header))
              fail($sformatf("drain header %h, expected %h", header, record.header(record.width == 3 ? 2 : record.width)));
            if (record.returned != record.words || record.last_response_edge >= cycle)
              fail($sformatf("slice %0d offered page %0d before its last word returned", slice, record.page));
            packet_open = 1;
            packet_beat = 0;
            packet_record = record;
            packet_header = header;
            packet_starts.push_back(cycle);
            packet_slices.push_back(slice);
          end
        end else if (!packet_open) begin
          fail("drain beat without drain_first outside a packet");
        end
        if (packet_open) begin
          if (header != packet_header) fail($sformatf("drain header changed within a packet (%h to %h)",
                                                      packet_header, header));
          if (first != (packet_beat == 0) || last != (packet_beat == 15))
            fail($sformatf("drain framing first %0b last %0b at beat %0d", first, last, packet_beat));
          if (data != packet_record.image[256*packet_beat +: 256])
            fail($sformatf("slice %0d page %0d beat %0d: data %h, expected %h", packet_record.slice,
                           packet_record.page, packet_beat, data, packet_record.image[256*packet_beat +: 256]));
          packet_beat++;
          if (packet_beat == 16 || last) begin
            slice_model owner = slices[packet_record.slice];
            image[packet_record.slice * PAGES + packet_record.page] = packet_record.image;
            owner.drained.push_back(packet_record);
            packet_open = 0;
          end
        end
      end
      previous_valid = valid;
      previous_ready = ready;
      previous_data = data;
      previous_header = header;
      previous_first = first;
      previous_last = last;
    endfunction

    function bit drained(int mask);
      if (packet_open) return 0;
      for (int s = 0; s < SLICES; s++)
        if (mask[s] && (slices[s].records.size() != 0 || slices[s].outstanding())) return 0;
      return 1;
    endfunction

    // the host image against memory at freeze, and the counters against the copies seen
    function void check_capture(int s, int copied, int recopied, int skipped);
      slice_model slice = slices[s];
      if (slice.current != null && slice.current.requested != slice.current.words)
        fail($sformatf("slice %0d: page %0d left incomplete at the end of the capture", s, slice.current.page));
      if (slice.live_position != slice.live.size())
        fail($sformatf("slice %0d: live pass copied %0d of %0d pages", s, slice.live_position, slice.live.size()));
      foreach (slice.frozen[i]) begin
        copy_status_t status = skipped == 0 ? slice.frozen[i].status_without_skips : slice.frozen[i].status_with_skips;
        if (status == MUST && !slice.frozen[i].copied)
          fail($sformatf("slice %0d: page %0d was written after its clear and not recopied", s, slice.frozen[i].page));
        if (status == NEVER && slice.frozen[i].copied)
          fail($sformatf("slice %0d: clean page %0d was recopied", s, slice.frozen[i].page));
      end
      foreach (slice.freeze_image[page]) begin
        if (!image.exists(s * PAGES + page))
          fail($sformatf("slice %0d: host has no copy of page %0d", s, page));
        else if (image[s * PAGES + page] != slice.freeze_image[page]) begin
          describe_page(s, page);
          fail($sformatf("slice %0d: host copy of page %0d differs from memory at freeze", s, page));
        end
      end
      foreach (slice.drained[i]) begin
        page_record record = slice.drained[i];
        if (record.frozen && record.image != slice.freeze_image[record.page])
          fail($sformatf("slice %0d: frozen copy of page %0d differs from memory at freeze", s, record.page));
        if (!record.frozen && slice.last_write[record.page] < record.start_edge &&
            record.image != slice.freeze_image[record.page])
          fail($sformatf("slice %0d: live copy of unwritten page %0d differs from memory at freeze", s, record.page));
      end
      if (copied != slice.live_copies + slice.frozen_copies)
        fail($sformatf("slice %0d: PAGES_COPIED %0d, pages copied %0d", s, copied,
                       slice.live_copies + slice.frozen_copies));
      if (recopied != slice.frozen_copies)
        fail($sformatf("slice %0d: PAGES_RECOPIED %0d, frozen copies %0d", s, recopied, slice.frozen_copies));
      if (skipped > slice.live_groups())
        fail($sformatf("slice %0d: CLEARS_SKIPPED %0d with %0d clears", s, skipped, slice.live_groups()));
      foreach (slice.frozen[i]) slice.dirty[slice.frozen[i].page] = 0;
      slice.in_capture = 0;
      slice.pass = IDLE;
    endfunction

    function void describe_page(int s, int page);
      slice_model slice = slices[s];
      $display("page %0d of slice %0d: last write %0d, last notify %0d, capture start %0d, freeze %0d", page, s,
               slice.last_write[page], slice.last_notify[page], slice.start_edge, slice.freeze_edge);
      foreach (slice.live[i])
        if (slice.live[i].page == page)
          $display("  live entry %0d, descriptor %0d, group %0d starting at %0d", i, slice.live[i].descriptor,
                   slice.live[i].group, slice.group_start[slice.live[i].group]);
      foreach (slice.frozen[i])
        if (slice.frozen[i].page == page)
          $display("  frozen entry %0d, status %s (with skips %s), copied %0b", i, slice.frozen[i].status_without_skips.name(),
                   slice.frozen[i].status_with_skips.name(), slice.frozen[i].copied);
      foreach (slice.drained[i])
        if (slice.drained[i].page == page)
          $display("  copy started at %0d, frozen %0b, last response %0d", slice.drained[i].start_edge,
                   slice.drained[i].frozen, slice.drained[i].last_response_edge);
    endfunction

    function void clear_image();
      image.delete();
    endfunction
  endclass

  class axi_access;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
    bit address_done;
    bit data_done;
    bit done;
    bit aborted;
    bit [1:0] response;
    bit [31:0] read_data;
    int age;
    int response_wait;
    longint issue_edge;
    longint response_edge;

    function new(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      address_done = 0;
      data_done = 0;
      done = 0;
      aborted = 0;
      response = '0;
      read_data = '0;
      age = 0;
      response_wait = 0;
      issue_edge = -1;
      response_edge = -1;
    endfunction
  endclass

endpackage
