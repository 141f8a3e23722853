`timescale 1ns/1ps
package voq_model_pkg;

  localparam int SLICES = 8;
  localparam int QUEUES = 128;
  localparam int STREAMS = 8;
  localparam int GRANT_STREAMS = 2;
  localparam int SLOTS = 4;
  localparam int CELL_BYTES = 256;
  localparam int MAX_CREDIT = 4;
  localparam int BANK_WORDS = 1024;
  localparam int RESERVE_WORDS = 8;
  localparam int FREE_AFTER_RESET = BANK_WORDS - QUEUES;
  localparam int GRANT_QUEUE_DEPTH = 4;
  localparam int VISIBLE_AFTER = 8;
  localparam int ENQUEUE_STAGES = 3;
  localparam int GRANT_STAGES = 2;
  localparam int ENABLE_STAGES = 5;
  localparam int REQUEST_STAGES = 2;
  localparam int SLICE_LATENCY_IDLE = 5;
  localparam int SLICE_LATENCY_MAX = 6;
  localparam int INIT_CYCLES_MAX = 160;

  typedef logic [16:0] header_t;
  typedef logic [55:0] enqueue_word_t;
  typedef logic [143:0] request_word_t;

  // enqueue and configuration words

  function automatic enqueue_word_t descriptor_word(int slice, int queue, logic [8:0] page, logic [3:0] flags,
                                                    logic [23:0] body, logic [7:0] spare);
    enqueue_word_t word;
    word = '0;
    word[54:52] = 3'(slice);
    word[51:45] = 7'(queue);
    word[44:36] = page;
    word[35:32] = flags;
    word[31:8] = body;
    word[7:0] = spare;
    return word;
  endfunction

  function automatic enqueue_word_t config_word(bit write, int select, int address, int tag, logic [31:0] data);
    enqueue_word_t word;
    word = '0;
    word[55] = 1'b1;
    word[54] = write;
    word[53:50] = 4'(select);
    word[49:42] = 8'(address);
    word[41:32] = 10'(tag);
    word[31:0] = data;
    return word;
  endfunction

  function automatic header_t make_header(logic [8:0] page, logic [3:0] flags, int epoch);
    return {page, flags, 4'(epoch)};
  endfunction

  function automatic int body_length(logic [23:0] body);
    return int'(body[23:15]);
  endfunction

  // queue word packing

  typedef struct {
    bit started;
    header_t header;
    int slots;
    int word;
  } pack_state_t;

  function automatic pack_state_t pack_reset();
    pack_state_t state;
    state.started = 0;
    state.header = '0;
    state.slots = 0;
    state.word = 0;
    return state;
  endfunction

  // the first descriptor of a word sets its header and is always one slot
  function automatic void pack_step(inout pack_state_t state, input header_t header,
                                    output int size, output header_t word_header, output int word);
    int need;
    need = (state.started && header == state.header) ? 1 : 2;
    if (state.started && state.slots + need <= SLOTS) begin
      state.slots += need;
      size = need;
    end else begin
      if (state.started)
        state.word++;
      state.started = 1;
      state.header = header;
      state.slots = 1;
      size = 1;
    end
    word_header = state.header;
    word = state.word;
  endfunction

  // request formation

  function automatic bit request_takes(int slots, int bytes, header_t request_header,
                                       int size, int length, header_t header);
    if (slots + size > SLOTS)
      return 0;
    if (bytes + length > CELL_BYTES)
      return 0;
    return size == 2 || header == request_header;
  endfunction

  // only an empty answer carries its cells
  function automatic int credit_after(int burst_cells, int slot_requests);
    if (slot_requests > 0)
      return 0;
    return burst_cells > MAX_CREDIT ? MAX_CREDIT : burst_cells;
  endfunction

  // request fields

  function automatic logic [23:0] request_slot(request_word_t word, int i);
    return word[24*i +: 24];
  endfunction

  function automatic request_word_t response_word(logic [31:0] data, int tag, bit write, bit error);
    request_word_t word;
    word = '0;
    word[31:0] = data;
    word[41:32] = 10'(tag);
    word[42] = write;
    word[43] = error;
    word[131] = 1'b1;
    word[132] = 1'b1;
    return word;
  endfunction

  // register map

  localparam int SELECT_TOP = 8;
  localparam logic [31:0] VERSION_BASE = 32'h0001_0000;

  localparam int SLICE_VERSION = 8'h00;
  localparam int SLICE_CONTROL = 8'h01;
  localparam int SLICE_FREE_WORDS = 8'h02;
  localparam int SLICE_ENQ_COUNT = 8'h03;
  localparam int SLICE_REQ_COUNT = 8'h04;
  localparam int SLICE_GNT_COUNT = 8'h05;
  localparam int SLICE_EMPTY_COUNT = 8'h06;
  localparam int SLICE_SCRATCH = 8'h07;

  localparam int TOP_VERSION = 8'h00;
  localparam int TOP_EPOCH_PERIOD = 8'h01;
  localparam int TOP_EPOCH = 8'h02;
  localparam int TOP_DISCARDED = 8'h03;
  localparam int TOP_SCRATCH = 8'h04;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] EPOCH_PERIOD_RESET = 32'h0000_0FFF;

  function automatic bit register_exists(int select, int address);
    if (select < SLICES)
      return address <= SLICE_SCRATCH;
    if (select == SELECT_TOP)
      return address <= TOP_SCRATCH;
    return 0;
  endfunction

  function automatic bit register_writable(int select, int address);
    if (select < SLICES)
      return address == SLICE_CONTROL || address == SLICE_SCRATCH;
    if (select == SELECT_TOP)
      return address == TOP_EPOCH_PERIOD || address == TOP_SCRATCH;
    return 0;
  endfunction

  function automatic logic [31:0] register_write_mask(int select, int address);
    if (select < SLICES && address == SLICE_CONTROL)
      return 32'h0000_0003;
    if (select == SELECT_TOP && address == TOP_EPOCH_PERIOD)
      return 32'h000F_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // writable registers and their reset values; status registers come from the scoreboard
  class voq_register_model;
    logic [31:0] control[SLICES];
    logic [31:0] slice_scratch[SLICES];
    logic [31:0] epoch_period;
    logic [31:0] top_scratch;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        control[s] = CONTROL_RESET;
        slice_scratch[s] = '0;
      end
      epoch_period = EPOCH_PERIOD_RESET;
      top_scratch = '0;
    endfunction

    function void write(int select, int address, logic [31:0] data);
      logic [31:0] value;
      if (!register_writable(select, address))
        return;
      value = data & register_write_mask(select, address);
      if (select < SLICES && address == SLICE_CONTROL)
        control[select] = value;
      else if (select < SLICES)
        slice_scratch[select] = value;
      else if (address == TOP_EPOCH_PERIOD)
        epoch_period = value;
      else
        top_scratch = value;
    endfunction

    // returns 0 for a status register, whose value the caller supplies
    function bit read_stored(int select, int address, output logic [31:0] value);
      value = '0;
      if (!register_exists(select, address))
        return 1;
      if (select < SLICES) begin
        case (address)
          SLICE_VERSION: value = VERSION_BASE;
          SLICE_CONTROL: value = control[select];
          SLICE_SCRATCH: value = slice_scratch[select];
          default: return 0;
        endcase
        return 1;
      end
      case (address)
        TOP_VERSION: value = VERSION_BASE;
        TOP_EPOCH_PERIOD: value = epoch_period;
        TOP_SCRATCH: value = top_scratch;
        default: return 0;
      endcase
      return 1;
    endfunction
  endclass

  // epoch counter as seen from the ports; a segment starts at reset or at a write of EPOCH_PERIOD
  class voq_epoch_model;
    longint start_low[$];
    longint start_high[$];
    longint base_low[$];
    longint base_high[$];
    longint period[$];

    function void restart(longint low, longint high, longint base_lo, longint base_hi, longint cycles);
      start_low.push_back(low);
      start_high.push_back(high);
      base_low.push_back(base_lo);
      base_high.push_back(base_hi);
      period.push_back(cycles);
    endfunction

    function void clear();
      start_low.delete();
      start_high.delete();
      base_low.delete();
      base_high.delete();
      period.delete();
    endfunction

    // bounds of the count of advances since reset at cycle t; one cycle of slack each way
    function void bounds(longint t, output longint low, output longint high);
      int n;
      longint seg_low;
      longint seg_high;
      low = 0;
      high = 0;
      n = start_low.size();
      for (int i = n - 1; i >= 0; i--) begin
        longint elapsed;
        if (t < start_low[i])
          continue;
        elapsed = t - start_low[i] + 1;
        seg_high = base_high[i] + elapsed / period[i];
        elapsed = t - start_high[i] - 2;
        seg_low = base_low[i] + (elapsed < 0 ? 0 : elapsed / period[i]);
        if (t < start_high[i] + 2 && i > 0) begin
          longint prev_low;
          longint prev_high;
          bounds_segment(i - 1, t, prev_low, prev_high);
          if (prev_low < seg_low)
            seg_low = prev_low;
          if (prev_high > seg_high)
            seg_high = prev_high;
        end
        low = seg_low;
        high = seg_high;
        return;
      end
    endfunction

    function void bounds_segment(int i, longint t, output longint low, output longint high);
      longint elapsed;
      elapsed = t - start_low[i] + 1;
      high = base_high[i] + (elapsed < 0 ? 0 : elapsed / period[i]);
      elapsed = t - start_high[i] - 2;
      low = base_low[i] + (elapsed < 0 ? 0 : elapsed / period[i]);
    endfunction

    function void range(longint from, longint to, output longint low, output longint high);
      longint unused;
      bounds(from, low, unused);
      bounds(to, unused, high);
    endfunction
  endclass

  // one stored descriptor; epochs count advances since reset, the field holds them modulo 16
  class voq_descriptor;
    int slice;
    int queue;
    int stream;
    logic [8:0] page;
    logic [3:0] flags;
    logic [23:0] body;
    longint accepted;
    longint arrival;
    longint scan;
    bit header_known;
    longint epoch;
    bit layout_known;
    int size;
    header_t word_header;
    int word;
    bit delivered;

    function header_t header();
      return make_header(page, flags, int'(epoch));
    endfunction

    function int length();
      return body_length(body);
    endfunction
  endclass

  // layouts of closed words, slot sizes in base 3 from slot 0
  bit closed_word_layouts[int];

  // one queue: descriptors in acceptance order, packing, credit
  class voq_queue_model;
    voq_descriptor items[$];
    int head;
    int packed_count;
    pack_state_t pack;
    int credit;
    int reserved;
    int planned_credit;
    int pending_grants;
    int layout;

    function new();
      head = 0;
      packed_count = 0;
      pack = pack_reset();
      credit = 0;
      reserved = 0;
      planned_credit = 0;
      pending_grants = 0;
      layout = 0;
    endfunction

    function int size();
      return items.size();
    endfunction

    function int waiting();
      return items.size() - head;
    endfunction

    // pack forward while headers are known; packing depends only on order and headers
    function void advance();
      while (packed_count < items.size() && items[packed_count].header_known) begin
        voq_descriptor d;
        int size;
        header_t word_header;
        int word;
        d = items[packed_count];
        pack_step(pack, d.header(), size, word_header, word);
        if (packed_count > 0 && word != items[packed_count - 1].word) begin
          closed_word_layouts[layout] = 1;
          layout = 0;
        end
        layout = layout * 3 + size;
        d.size = size;
        d.word_header = word_header;
        d.word = word;
        d.layout_known = 1;
        packed_count++;
      end
    endfunction

    // closed words that still hold an unsent descriptor
    function int words_held();
      int closed;
      int released;
      closed = pack.word;
      if (head >= items.size())
        return 0;
      if (!items[head].layout_known)
        return -1;
      released = items[head].word;
      return closed - released;
    endfunction

    // greedy request boundaries from index first over descriptors [first, limit)
    function int form_request(int first, int limit, output int next);
      int slots;
      int bytes;
      header_t request_header;
      int i;
      next = first;
      if (first >= limit || !items[first].layout_known)
        return 0;
      request_header = items[first].word_header;
      slots = items[first].size;
      bytes = items[first].length();
      i = first + 1;
      while (i < limit && items[i].layout_known &&
             request_takes(slots, bytes, request_header, items[i].size, items[i].length(), items[i].header())) begin
        slots += items[i].size;
        bytes += items[i].length();
        i++;
      end
      next = i;
      // a request is certain only when a known descriptor within the limit ends it
      if (i >= limit || !items[i].layout_known)
        return 0;
      return 1;
    endfunction
  endclass

endpackage
