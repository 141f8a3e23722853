`timescale 1ns/1ps
package voq_scoreboard_pkg;

  import voq_model_pkg::*;

  // the specification bounds the enqueue path only from below, so a descriptor is taken to be at its
  // slice once every enqueue stream has been ready for SETTLE + 1 cycles after its three stages
  localparam int SETTLE = 20;

  // descriptors that a slice with grants disabled may still store once it is at its reserve; its
  // store setting reaches the port two registers after the close that reaches the reserve, and the
  // input register and skid hold no more than three descriptors in that time
  localparam int RESERVE_LATE = 3;

  localparam int HISTORY_DEPTH = 32;

  longint now;
  int errors;
  int print_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= print_limit)
      $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  class voq_grant;
    int slice;
    int queue;
    int cells;
    int stream;
    longint accepted;
    int burst;
    int requests;
    int slot_requests;
    int requests_counted;
    longint first_slice;
    longint last_slice;
    longint last_lane;
    longint estimate;
    longint outstanding_from;
    int latency;
    bit started;
    bit uncertain;
    bit timing_uncertain;
    bit follower;
    longint leader_last;
  endclass

  // a finished burst, kept for the closes run
  typedef struct {
    longint accepted;
    longint first_lane;
    longint last_lane;
    int latency;
    bit open_read;
  } burst_record_t;

  class voq_packet;
    bit write;
    int select;
    int address;
    int tag;
    logic [31:0] data;
    longint accepted;
    bit exact;
    bit enable_change;
  endclass

  class voq_scoreboard;
    voq_queue_model queues[SLICES][QUEUES];
    voq_grant grants[SLICES][$];
    voq_grant previous[SLICES];
    voq_grant history[SLICES][$];
    bit history_dropped[SLICES];
    voq_packet packets[$];
    voq_register_model registers;
    voq_epoch_model epochs;

    int enq_count[SLICES];
    int req_count[SLICES];
    int gnt_count[SLICES];
    int empty_count[SLICES];
    int discarded;
    int delivered;
    int accepted_descriptors;

    // descriptors that a slice with enqueue disabled took and discarded
    voq_descriptor discards[SLICES][QUEUES][$];
    int discarded_descriptors;

    // descriptors that a slice with grants disabled took near its reserve, each stored or discarded
    // as the slice's count of stored descriptors later shows
    voq_descriptor undecided[SLICES][$];

    int quiet_run[$];
    longint lane_dirty[SLICES];
    longint packet_open_since;
    longint last_progress;

    // figures
    longint measure_from;
    longint measure_to;
    int latency_max;
    int latency_samples;
    int latency_checked;
    int latency_unchecked;
    longint outstanding_cycles[SLICES];
    longint outstanding_requests[SLICES];
    longint covered_until[SLICES];
    int early_ends;
    int empty_answers;

    // coverage of layouts
    bit request_layout_seen[int];
    bit word_layout_seen[int];
    int credit_cap_seen;
    int credit_burst_seen;

    // finished bursts of each lane, while logging is on
    bit log_bursts;
    burst_record_t burst_log[SLICES][$];

    function new();
      registers = new();
      epochs = new();
      measure_from = -1;
      measure_to = -1;
      latency_max = 0;
      latency_samples = 0;
      latency_checked = 0;
      latency_unchecked = 0;
      early_ends = 0;
      empty_answers = 0;
      discarded_descriptors = 0;
      credit_cap_seen = 0;
      credit_burst_seen = 0;
      log_bursts = 0;
      clear();
    endfunction

    // reset discards every descriptor, grant, response and credit
    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < QUEUES; q++) begin
          queues[s][q] = new();
          discards[s][q].delete();
        end
        grants[s].delete();
        undecided[s].delete();
        previous[s] = null;
        history[s].delete();
        history_dropped[s] = 0;
        enq_count[s] = 0;
        req_count[s] = 0;
        gnt_count[s] = 0;
        empty_count[s] = 0;
        lane_dirty[s] = now;
        covered_until[s] = -1;
      end
      packets.delete();
      registers.reset();
      epochs.clear();
      discarded = 0;
    endfunction

    function void reset_released(longint rise);
      epochs.clear();
      epochs.restart(rise, rise + INIT_CYCLES_MAX + 40, 0, 0, longint'(EPOCH_PERIOD_RESET) + 1);
    endfunction

    // cycles since an enqueue stream was last not ready, one entry per cycle
    function void record_stall(bit stalled);
      while (longint'(quiet_run.size()) < now)
        quiet_run.push_back(0);
      if (stalled || quiet_run.size() == 0)
        quiet_run.push_back(0);
      else
        quiet_run.push_back(quiet_run[quiet_run.size() - 1] + 1);
    endfunction

    // first cycle by which the descriptor has certainly reached its slice, or -1 if not yet
    function longint arrival(voq_descriptor d);
      longint t;
      if (d.arrival > 0)
        return d.arrival;
      t = d.accepted + ENQUEUE_STAGES + SETTLE;
      if (d.scan > t)
        t = d.scan;
      while (t < longint'(quiet_run.size()) && quiet_run[t] <= SETTLE)
        t++;
      if (t >= longint'(quiet_run.size())) begin
        d.scan = t;
        return -1;
      end
      d.arrival = t;
      return t;
    endfunction

    function bit settled(voq_descriptor d);
      return arrival(d) >= 0;
    endfunction

    function bit visible_to(voq_descriptor d, longint grant_accepted);
      longint t;
      t = arrival(d);
      return t >= 0 && t + VISIBLE_AFTER <= grant_accepted + GRANT_STAGES;
    endfunction

    // the epoch model learns of a period write only from its response, so while one is outstanding
    // the epoch is held from below by its value at the write's acceptance and from above by the
    // faster of the two periods
    function void epoch_bounds(longint from, longint to, output longint low, output longint high);
      epochs.range(from, to, low, high);
      foreach (packets[i]) begin
        voq_packet p;
        longint before_low;
        longint before_high;
        longint ceiling;
        p = packets[i];
        if (!p.write || p.select != SELECT_TOP || p.address != TOP_EPOCH_PERIOD || p.accepted > to)
          continue;
        epochs.range(from < p.accepted ? from : p.accepted, p.accepted, before_low, before_high);
        if (before_low < low)
          low = before_low;
        ceiling = before_high + (to - p.accepted) / (longint'(p.data[19:0]) + 1) + 1;
        if (ceiling > high)
          high = ceiling;
        break;
      end
    endfunction

    // headers become known once the epoch of the arrival window is certain
    function void refresh(voq_queue_model m);
      for (int i = m.packed_count; i < m.size(); i++) begin
        voq_descriptor d;
        longint low;
        longint high;
        d = m.items[i];
        if (d.header_known)
          continue;
        if (!settled(d))
          break;
        epoch_bounds(d.accepted + ENQUEUE_STAGES, arrival(d), low, high);
        if (low != high)
          break;
        d.epoch = low;
        d.header_known = 1;
      end
      m.advance();
    endfunction

    // transfers seen at the top ports

    function void on_enqueue(int stream, enqueue_word_t word, bit exact);
      if (word[55]) begin
        if (stream == 0) begin
          voq_packet p;
          p = new();
          p.write = word[54];
          p.select = int'(word[53:50]);
          p.address = int'(word[49:42]);
          p.tag = int'(word[41:32]);
          p.data = word[31:0];
          p.accepted = now;
          p.exact = exact;
          if (p.write && p.select < SLICES && p.address == SLICE_CONTROL)
            p.enable_change = p.data[0] != enabled_after_packets(p.select);
          if (packets.size() == 0)
            packet_open_since = now;
          packets.push_back(p);
        end else begin
          discarded++;
        end
        return;
      end
      begin
        voq_descriptor d;
        voq_queue_model m;
        d = new();
        d.slice = int'(word[54:52]);
        d.queue = int'(word[51:45]);
        d.stream = stream;
        d.page = word[44:36];
        d.flags = word[35:32];
        d.body = word[31:8];
        d.accepted = now;
        if (enabled_after_packets(d.slice) != registers.control[d.slice][0])
          fail($sformatf("bench error: descriptor for queue %0d.%0d offered while a write of its slice's enqueue enable waits",
                         d.slice, d.queue));
        if (!registers.control[d.slice][0]) begin
          discards[d.slice][d.queue].push_back(d);
          discarded_descriptors++;
          return;
        end
        if (!registers.control[d.slice][1] && (undecided[d.slice].size() > 0 || !room_certain(d.slice))) begin
          undecided[d.slice].push_back(d);
          return;
        end
        store(d);
      end
    endfunction

    function void store(voq_descriptor d);
      voq_queue_model m;
      m = queues[d.slice][d.queue];
      if (m.size() > 0 && m.items[m.size() - 1].stream != d.stream)
        fail($sformatf("bench error: queue %0d.%0d fed from two streams", d.slice, d.queue));
      m.items.push_back(d);
      enq_count[d.slice]++;
      accepted_descriptors++;
    endfunction

    // a waiting descriptor holds at most one closed word, and a word sent in full may still wait in
    // a write buffer (four banks of four entries)
    function bit room_certain(int slice);
      int waiting;
      waiting = 16;
      for (int q = 0; q < QUEUES; q++)
        waiting += queues[slice][q].waiting();
      return FREE_AFTER_RESET - waiting > RESERVE_WORDS;
    endfunction

    // with its grants disabled a slice stores the descriptors that it accepts until the words they
    // close leave no more than the reserve free, then at most RESERVE_LATE more, and discards the
    // rest; stored is how many of the undecided ones its ENQ_COUNT counts
    function void settle_reserve(int slice, int stored);
      pack_state_t pack[QUEUES];
      bit holding[QUEUES];
      int free;
      int at_reserve;
      int count;
      count = undecided[slice].size();
      free = free_words(slice);
      if (free < 0) begin
        fail($sformatf("bench error: slice %0d's free words unknown before its undecided descriptors", slice));
        return;
      end
      for (int q = 0; q < QUEUES; q++) begin
        pack[q] = queues[slice][q].pack;
        holding[q] = queues[slice][q].waiting() > 0;
      end
      at_reserve = free <= RESERVE_WORDS ? 0 : -1;
      for (int i = 0; i < count; i++) begin
        voq_descriptor d;
        longint low;
        longint high;
        int size;
        header_t word_header;
        int word;
        int closed;
        d = undecided[slice][i];
        if (!settled(d)) begin
          fail($sformatf("bench error: undecided descriptor %0d of slice %0d not yet at its slice", i, slice));
          return;
        end
        epoch_bounds(d.accepted + ENQUEUE_STAGES, arrival(d), low, high);
        if (low != high) begin
          fail($sformatf("bench error: epoch of undecided descriptor %0d of slice %0d uncertain", i, slice));
          return;
        end
        d.epoch = low;
        d.header_known = 1;
        closed = pack[d.queue].word;
        pack_step(pack[d.queue], d.header(), size, word_header, word);
        if (holding[d.queue] && word != closed)
          free--;
        holding[d.queue] = 1;
        if (at_reserve < 0 && free <= RESERVE_WORDS)
          at_reserve = i + 1;
      end
      if (at_reserve < 0 && stored != count)
        fail($sformatf("slice %0d with grants disabled stored %0d of %0d descriptors before reaching its reserve",
                       slice, stored, count));
      if (at_reserve >= 0 && (stored < at_reserve || stored > at_reserve + RESERVE_LATE || stored > count))
        fail($sformatf("slice %0d with grants disabled stored %0d of %0d descriptors, where its reserve is reached after %0d and at most %0d more are stored",
                       slice, stored, count, at_reserve, RESERVE_LATE));
      $display("NOTE slice %0d with grants disabled: reserve reached after %0d of %0d descriptors, %0d stored",
               slice, at_reserve, count, stored);
      for (int i = 0; i < count; i++) begin
        voq_descriptor d;
        d = undecided[slice][i];
        if (i < stored) begin
          store(d);
        end else begin
          discards[d.slice][d.queue].push_back(d);
          discarded_descriptors++;
        end
      end
      undecided[slice].delete();
    endfunction

    // enqueue enable of the slice once the packets already accepted have been executed
    function bit enabled_after_packets(int slice);
      bit enabled;
      enabled = registers.control[slice][0];
      foreach (packets[i])
        if (packets[i].write && packets[i].select == slice && packets[i].address == SLICE_CONTROL)
          enabled = packets[i].data[0];
      return enabled;
    endfunction

    // a write of CONTROL taken at the pins in cycle a governs what the slice accepts from
    // a + ENABLE_STAGES on, and a slice with enqueue disabled discards every descriptor for it ahead of
    // the write on stream 0; any other descriptor of the slice must be certainly at the slice by
    // then, since the specification leaves its side of the write free
    function void check_enable_order(voq_packet p);
      int s;
      s = p.select;
      for (int q = 0; q < QUEUES; q++) begin
        voq_queue_model m;
        m = queues[s][q];
        for (int i = m.size() - 1; i >= 0; i--) begin
          longint t;
          t = arrival(m.items[i]);
          if (t >= 0 && t < p.accepted + ENABLE_STAGES)
            break;
          fail($sformatf("bench error: descriptor %0d of queue %0d.%0d may have reached the slice after the write of CONTROL accepted at %0d",
                         i, s, q, p.accepted));
        end
        for (int i = discards[s][q].size() - 1; i >= 0; i--) begin
          voq_descriptor d;
          longint t;
          d = discards[s][q][i];
          t = arrival(d);
          if (d.stream == 0 || (t >= 0 && t < p.accepted + ENABLE_STAGES))
            continue;
          fail($sformatf("bench error: descriptor of queue %0d.%0d discarded at %0d may have reached the slice after the write of CONTROL accepted at %0d",
                         s, q, d.accepted, p.accepted));
        end
      end
    endfunction

    function bit was_discarded(int slice, int queue, logic [23:0] body);
      foreach (discards[slice][queue][i])
        if (discards[slice][queue][i].body == body)
          return 1;
      return 0;
    endfunction

    function void on_grant(int stream, logic [11:0] data);
      voq_grant g;
      g = new();
      g.slice = int'(data[11:9]);
      g.queue = int'(data[8:2]);
      g.cells = int'(data[1:0]) + 1;
      g.stream = stream;
      g.accepted = now;
      grants[g.slice].push_back(g);
      queues[g.slice][g.queue].pending_grants++;
      gnt_count[g.slice]++;
    endfunction

    function int unstarted(int slice);
      int n;
      n = 0;
      foreach (grants[slice][i])
        if (!grants[slice][i].started)
          n++;
      return n;
    endfunction

    function int waiting_descriptors();
      int n;
      n = 0;
      for (int s = 0; s < SLICES; s++)
        for (int q = 0; q < QUEUES; q++)
          n += queues[s][q].waiting();
      return n;
    endfunction

    function int waiting_grants();
      int n;
      n = 0;
      for (int s = 0; s < SLICES; s++)
        n += grants[s].size();
      return n;
    endfunction

    function int free_words(int slice);
      int held;
      held = 0;
      for (int q = 0; q < QUEUES; q++) begin
        int h;
        refresh(queues[slice][q]);
        if (queues[slice][q].packed_count < queues[slice][q].size())
          return -1;
        h = queues[slice][q].words_held();
        if (h < 0)
          return -1;
        held += h;
      end
      return FREE_AFTER_RESET - held;
    endfunction

    // lane 0 responses

    function void on_response(request_word_t word);
      voq_packet p;
      logic [31:0] value;
      bit known;
      bit error;
      request_word_t expected;
      if (packets.size() == 0) begin
        fail("response without a configuration packet");
        return;
      end
      p = packets.pop_front();
      if (packets.size() > 0)
        packet_open_since = now;
      error = !register_exists(p.select, p.address);
      known = 1;
      value = '0;
      if (p.write) begin
        if (p.enable_change)
          check_enable_order(p);
        if (!error)
          registers.write(p.select, p.address, p.data);
        if (!error && p.select == SELECT_TOP && p.address == TOP_EPOCH_PERIOD) begin
          longint low;
          longint high;
          epochs.range(p.accepted, now, low, high);
          epochs.restart(p.accepted, now, low, high, longint'(registers.epoch_period) + 1);
        end
      end else if (!error && !registers.read_stored(p.select, p.address, value)) begin
        known = p.exact;
        value = status(p.select, p.address, known);
        if (p.select == SELECT_TOP && p.address == TOP_EPOCH) begin
          longint low;
          longint high;
          epochs.range(p.accepted, now, low, high);
          known = 0;
          if (!epoch_in_range(int'(word[3:0]), low, high) || word[31:4] != 0)
            fail($sformatf("EPOCH read %0d outside the epochs %0d to %0d of its interval", word[31:0], low % 16, high % 16));
        end
      end
      expected = response_word(value, p.tag, p.write, error);
      if (!known) begin
        expected[31:0] = word[31:0];
      end
      if (word !== expected)
        fail($sformatf("response to %s select %0d address 0x%02x tag %0d: got %h, expected %h",
                       p.write ? "write" : "read", p.select, p.address, p.tag, word, expected));
    endfunction

    function logic [31:0] status(int select, int address, inout bit known);
      if (select == SELECT_TOP) begin
        if (address == TOP_DISCARDED)
          return 32'(discarded);
        return '0;
      end
      case (address)
        SLICE_FREE_WORDS: begin
          int free;
          free = free_words(select);
          if (free < 0)
            known = 0;
          return 32'(free);
        end
        SLICE_ENQ_COUNT: return 32'(enq_count[select]);
        SLICE_REQ_COUNT: return 32'(req_count[select]);
        SLICE_GNT_COUNT: return 32'(gnt_count[select]);
        SLICE_EMPTY_COUNT: return 32'(empty_count[select]);
        default: return '0;
      endcase
    endfunction

    function bit epoch_in_range(int value, longint low, longint high);
      if (high - low >= 15)
        return 1;
      return ((value - int'(low % 16) + 16) % 16) <= int'(high - low);
    endfunction

    // requests on lane s

    function void on_request(int lane, request_word_t word);
      voq_grant g;
      voq_queue_model m;
      int count;
      logic [3:0] ends;
      bit last;
      header_t request_header;
      int slots;
      int bytes;
      int taken;
      int layout;
      if (word[132]) begin
        if (lane != 0)
          fail($sformatf("response bit set on lane %0d", lane));
        else
          on_response(word);
        return;
      end
      if (grants[lane].size() == 0) begin
        fail($sformatf("request on lane %0d without a grant: %h", lane, word));
        return;
      end
      g = grants[lane][0];
      m = queues[lane][g.queue];
      last_progress = now;
      if (!g.started)
        start_burst(lane, g, m);
      else if (lane_dirty[lane] < g.last_lane - 4 && now != g.last_lane + 1)
        fail($sformatf("lane %0d: %0d idle cycles inside the burst of queue %0d", lane, now - g.last_lane - 1, g.queue));
      g.requests++;
      g.last_lane = now;
      g.last_slice = now - REQUEST_STAGES;
      if (g.last_slice >= g.outstanding_from && in_window(g.last_slice))
        g.requests_counted++;

      count = int'(word[122:120]);
      ends = word[126:123];
      last = word[131];
      request_header = word[112:96];
      if (int'(word[119:113]) != g.queue)
        fail($sformatf("lane %0d: request for queue %0d during the burst of queue %0d", lane, word[119:113], g.queue));
      if (word[143:133] != 0 || word[130:127] != 0)
        fail($sformatf("lane %0d: spare or drop bits set: %h", lane, word));
      if (count > SLOTS) begin
        fail($sformatf("lane %0d: slot count %0d", lane, count));
        count = SLOTS;
      end
      for (int i = count; i < SLOTS; i++)
        if (request_slot(word, i) != 0 || ends[i])
          fail($sformatf("lane %0d: slot %0d beyond the count %0d is not empty: %h", lane, i, count, word));

      slots = 0;
      bytes = 0;
      taken = 0;
      layout = 0;
      if (count == 0) begin
        if (g.requests != 1)
          fail($sformatf("lane %0d: request without slots inside the burst of queue %0d", lane, g.queue));
        if (!last)
          fail($sformatf("lane %0d: empty answer to queue %0d without last", lane, g.queue));
        if (m.head < m.size() && visible_to(m.items[m.head], g.accepted))
          fail($sformatf("lane %0d: empty answer to queue %0d while a visible descriptor waits", lane, g.queue));
        empty_count[lane]++;
        empty_answers++;
      end else begin
        if (!ends[count - 1])
          fail($sformatf("lane %0d: last slot %0d ends no descriptor: %h", lane, count - 1, word));
        while (slots < count) begin
          voq_descriptor d;
          int size;
          header_t header;
          logic [23:0] body;
          longint low;
          longint high;
          if (ends[slots]) begin
            size = 1;
            header = request_header;
            body = request_slot(word, slots);
          end else begin
            logic [23:0] header_slot;
            size = 2;
            header_slot = request_slot(word, slots);
            if (header_slot[23:17] != 0)
              fail($sformatf("lane %0d: header slot %0d has upper bits set: %h", lane, slots, word));
            header = header_slot[16:0];
            body = slots + 1 < SLOTS ? request_slot(word, slots + 1) : '0;
            if (slots + 1 >= count || !ends[slots + 1])
              fail($sformatf("lane %0d: two-slot descriptor at slot %0d has no end: %h", lane, slots, word));
          end
          layout = layout * 3 + size;
          if (was_discarded(lane, g.queue, body))
            fail($sformatf("lane %0d: queue %0d sends a descriptor that its slice took with enqueue disabled: body %h",
                           lane, g.queue, body));
          if (m.head >= m.size()) begin
            fail($sformatf("lane %0d: queue %0d sends a descriptor that was never enqueued or was sent earlier: body %h",
                           lane, g.queue, body));
            slots += size;
            continue;
          end
          d = m.items[m.head];
          if (d.body != body || d.page != header[16:8] || d.flags != header[7:4])
            fail($sformatf("lane %0d queue %0d: descriptor %0d out of order or altered: got page %h flags %h body %h, expected page %h flags %h body %h",
                           lane, g.queue, m.head, header[16:8], header[7:4], body, d.page, d.flags, d.body));
          if (d.accepted + ENQUEUE_STAGES + 1 + REQUEST_STAGES > now)
            fail($sformatf("lane %0d queue %0d: descriptor %0d sent before it could reach the slice", lane, g.queue, m.head));
          epoch_bounds(d.accepted + ENQUEUE_STAGES, now - REQUEST_STAGES, low, high);
          if (!epoch_in_range(int'(header[3:0]), low, high))
            fail($sformatf("lane %0d queue %0d: descriptor %0d has epoch %0d outside %0d to %0d",
                           lane, g.queue, m.head, header[3:0], low % 16, high % 16));
          learn(m, d, int'(header[3:0]), low);
          if (d.layout_known) begin
            if (d.size != size)
              fail($sformatf("lane %0d queue %0d: descriptor %0d takes %0d slots, packing gives %0d",
                             lane, g.queue, m.head, size, d.size));
            if (taken == 0 && d.word_header != request_header)
              fail($sformatf("lane %0d queue %0d: request header %h is not the word header %h of its first descriptor",
                             lane, g.queue, request_header, d.word_header));
            if (d.word == 0 || m.items.size() == 0)
              word_layout_note(m, d);
          end
          if (taken > 0 && bytes + d.length() > CELL_BYTES)
            fail($sformatf("lane %0d queue %0d: request holds %0d bytes", lane, g.queue, bytes + d.length()));
          d.delivered = 1;
          m.head++;
          delivered++;
          taken++;
          slots += size;
          bytes += d.length();
        end
        request_layout_seen[layout] = 1;
        g.slot_requests++;
        req_count[lane]++;
        check_maximal(lane, g, m, slots, bytes, request_header, last);
      end

      if (!last && g.requests >= g.burst) begin
        fail($sformatf("lane %0d queue %0d: request %0d of a burst of %0d is not last", lane, g.queue, g.requests, g.burst));
        last = 1;
      end
      if (!last && m.head >= m.size()) begin
        fail($sformatf("lane %0d queue %0d: burst goes on with no descriptor left", lane, g.queue));
        last = 1;
      end
      if (last)
        end_burst(lane, g, m);
    endfunction

    function void learn(voq_queue_model m, voq_descriptor d, int field, longint low);
      longint value;
      value = low + longint'((field - int'(low % 16) + 16) % 16);
      if (m.head > 0 && m.items[m.head - 1].epoch > value)
        fail($sformatf("queue %0d.%0d: epoch goes back from %0d to %0d", d.slice, d.queue,
                       m.items[m.head - 1].epoch % 16, field));
      if (d.header_known) begin
        if (d.epoch != value)
          fail($sformatf("queue %0d.%0d: descriptor %0d has epoch %0d, expected %0d",
                         d.slice, d.queue, m.head, field, d.epoch % 16));
      end else begin
        d.epoch = value;
        d.header_known = 1;
        m.advance();
      end
    endfunction

    function void word_layout_note(voq_queue_model m, voq_descriptor d);
    endfunction

    // the request must end at a rule, or before a descriptor that the burst may not yet see
    function void check_maximal(int lane, voq_grant g, voq_queue_model m, int slots, int bytes,
                                header_t request_header, bit last);
      voq_descriptor d;
      if (m.head >= m.size())
        return;
      d = m.items[m.head];
      refresh(m);
      if (d.layout_known && request_takes(slots, bytes, request_header, d.size, d.length(), d.header())) begin
        if (visible_to(d, g.accepted))
          fail($sformatf("lane %0d queue %0d: request ends before descriptor %0d, which fits and is visible",
                         lane, g.queue, m.head));
        else if (!last)
          fail($sformatf("lane %0d queue %0d: request ends before descriptor %0d, which fits, yet the burst goes on",
                         lane, g.queue, m.head));
      end
      if (last && g.requests < g.burst && visible_to(d, g.accepted))
        fail($sformatf("lane %0d queue %0d: burst ends after %0d of %0d requests while descriptor %0d is visible",
                       lane, g.queue, g.requests, g.burst, m.head));
    endfunction

    // slice acceptance is taken as the cycle a in which the admission rule requires it: the first
    // cycle from the grant's arrival at the slice, and after the previous grant's acceptance, in which
    // P(a - 1) is at most a + 5
    function void start_burst(int lane, voq_grant g, voq_queue_model m);
      voq_grant p;
      longint arrival;
      longint projected;
      longint clean_from;
      bit idle;
      bit follows;
      int latency;
      g.started = 1;
      g.burst = g.cells + m.credit;
      if (m.credit > 0)
        credit_burst_seen++;
      g.first_slice = now - REQUEST_STAGES;
      arrival = g.accepted + GRANT_STAGES;
      g.estimate = arrival;
      p = previous[lane];
      clean_from = g.accepted;
      if (p != null) begin
        if (p.estimate + 1 > g.estimate)
          g.estimate = p.estimate + 1;
        if (p.first_slice < clean_from)
          clean_from = p.first_slice;
      end
      g.uncertain = lane_dirty[lane] >= clean_from - 8;
      projected = projected_end(lane, g.estimate - 1, g.uncertain);
      while (projected > g.estimate - 1 + SLICE_LATENCY_MAX) begin
        g.estimate++;
        projected = projected_end(lane, g.estimate - 1, g.uncertain);
      end

      // taken while an earlier burst of its queue ends after a + 1
      for (int k = history[lane].size() - 1; k >= 0; k--)
        if (history[lane][k].queue == g.queue) begin
          g.follower = history[lane][k].last_slice > g.estimate + 1;
          g.leader_last = history[lane][k].last_slice;
          break;
        end

      // first request by a + 6, by a + 5 when the slice is idle at a, and right after the previous
      // burst's last when a is at least five cycles before that request
      idle = p == null || p.last_slice <= g.estimate;
      follows = p != null && g.estimate + SLICE_LATENCY_IDLE <= p.last_slice;
      g.outstanding_from = g.estimate + SLICE_LATENCY_IDLE;
      latency = int'(g.first_slice - g.estimate);
      g.latency = latency;
      if (g.first_slice <= arrival)
        fail($sformatf("lane %0d: request of queue %0d before its grant reached the slice", lane, g.queue));
      if (g.uncertain) begin
        latency_unchecked++;
        return;
      end
      latency_checked++;
      if (in_window(g.first_slice)) begin
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
      end
      if (latency <= 0)
        fail($sformatf("lane %0d queue %0d: first request at %0d, before the admission rule lets the slice take the grant at %0d",
                       lane, g.queue, g.first_slice, g.estimate));
      if (latency > SLICE_LATENCY_MAX)
        fail($sformatf("lane %0d queue %0d: first request %0d cycles after the grant was due to be taken (top grant %0d, taken by %0d, P %0d)",
                       lane, g.queue, latency, g.accepted, g.estimate, projected));
      if (idle && latency > SLICE_LATENCY_IDLE)
        fail($sformatf("lane %0d queue %0d: first request %0d cycles after the grant was due to be taken with the slice idle, the previous burst ended at %0d (top grant %0d, taken by %0d)",
                       lane, g.queue, latency, p != null ? p.last_slice : -1, g.accepted, g.estimate));
      if (follows && g.first_slice > p.last_slice + 1)
        fail($sformatf("lane %0d queue %0d: %0d idle cycles after the previous burst, which ended at %0d (top grant %0d, taken by %0d)",
                       lane, g.queue, g.first_slice - p.last_slice - 1, p.last_slice, g.accepted, g.estimate));
    endfunction

    // P(t): ended bursts count with their last request at the slice port up to t + 1, every later
    // one with its full count, first no earlier than five cycles after its acceptance; a burst taken
    // in cycle a while an earlier burst of its queue ends after a + 1 starts no earlier than four cycles
    // after its acceptance and counts with one cell of credit until that earlier burst has ended by t + 1; a burst whose
    // lane was stalled or whose own estimate was uncertain makes the result uncertain, because the
    // bench cannot tell how long the slice's req_ready was low
    function longint projected_end(int lane, longint t, inout bit uncertain);
      longint last;
      int k;
      last = t;
      k = history[lane].size();
      while (k > 0 && history[lane][k - 1].last_slice > t + 1)
        k--;
      if (k > 0) begin
        last = history[lane][k - 1].last_slice;
        if (history[lane][k - 1].timing_uncertain)
          uncertain = 1;
      end else if (history_dropped[lane])
        fail($sformatf("bench error: lane %0d has more than %0d bursts running", lane, HISTORY_DEPTH));
      for (int j = k; j < history[lane].size(); j++) begin
        longint first;
        int count;
        if (history[lane][j].estimate > t)
          break;
        if (history[lane][j].uncertain || history[lane][j].timing_uncertain)
          uncertain = 1;
        first = history[lane][j].estimate + SLICE_LATENCY_IDLE;
        count = history[lane][j].burst;
        if (history[lane][j].follower) begin
          first = history[lane][j].estimate + SLICE_LATENCY_IDLE - 1;
          if (history[lane][j].leader_last > t + 1)
            count = history[lane][j].cells + 1;
        end
        if (last + 1 > first)
          first = last + 1;
        last = first + count - 1;
      end
      return last;
    endfunction

    function bit in_window(longint t);
      return measure_from >= 0 && t >= measure_from && (measure_to < 0 || t <= measure_to);
    endfunction

    function void end_burst(int lane, voq_grant g, voq_queue_model m);
      longint from;
      longint to;
      void'(grants[lane].pop_front());
      previous[lane] = g;
      g.timing_uncertain = lane_dirty[lane] >= g.first_slice - 8;
      history[lane].push_back(g);
      if (history[lane].size() > HISTORY_DEPTH) begin
        void'(history[lane].pop_front());
        history_dropped[lane] = 1;
      end
      if (g.slot_requests < g.burst && g.slot_requests > 0)
        early_ends++;
      if (g.burst > MAX_CREDIT && g.slot_requests == 0)
        credit_cap_seen++;
      m.credit = credit_after(g.burst, g.slot_requests);
      m.pending_grants--;
      if (log_bursts) begin
        burst_record_t record;
        record.accepted = g.accepted;
        record.first_lane = g.first_slice + REQUEST_STAGES;
        record.last_lane = now;
        record.latency = g.latency;
        record.open_read = may_read_open(m, g);
        burst_log[lane].push_back(record);
      end
      if (m.pending_grants == 0 && m.reserved < m.head)
        m.reserved = m.head;

      from = g.outstanding_from;
      if (from <= covered_until[lane])
        from = covered_until[lane] + 1;
      to = g.last_slice;
      if (to > covered_until[lane])
        covered_until[lane] = to;
      if (measure_from >= 0) begin
        if (from < measure_from)
          from = measure_from;
        if (measure_to >= 0 && to > measure_to)
          to = measure_to;
        if (to >= from) begin
          outstanding_cycles[lane] += to - from + 1;
          outstanding_requests[lane] += g.requests_counted;
        end
      end
    endfunction

    // a burst reads words up to the one that holds the descriptor after its last, which is the
    // open word unless a descriptor of a later word was visible to the burst
    function bit may_read_open(voq_queue_model m, voq_grant g);
      int reach;
      refresh(m);
      if (m.head >= m.size() || !m.items[m.head].layout_known)
        return 1;
      reach = m.items[m.head].word;
      for (int i = m.head + 1; i < m.size(); i++) begin
        if (!m.items[i].layout_known)
          return 1;
        if (m.items[i].word > reach)
          return !visible_to(m.items[i], g.accepted);
      end
      return 1;
    endfunction

    // grant planning: cells that the queue's certainly visible backlog fills exactly; with
    // closed_only the burst ends in a word that a later visible descriptor has closed
    function int plan(int slice, int queue, int want, bit closed_only = 0);
      voq_queue_model m;
      int credit;
      int start;
      int limit;
      int parts;
      int ends[$];
      int i;
      int next;
      m = queues[slice][queue];
      credit = m.pending_grants == 0 ? m.credit : 0;
      start = m.reserved > m.head ? m.reserved : m.head;
      refresh(m);
      limit = start;
      while (limit < m.size() && limit < start + 40 && visible_to(m.items[limit], now))
        limit++;
      if (closed_only) begin
        int last_word;
        while (limit > start && !m.items[limit - 1].layout_known)
          limit--;
        last_word = limit > start ? m.items[limit - 1].word : 0;
        while (limit > start && m.items[limit - 1].word >= last_word)
          limit--;
      end
      i = start;
      parts = 0;
      while (parts < want + credit && form_part(m, i, limit, next)) begin
        parts++;
        ends.push_back(next);
        i = next;
      end
      if (parts <= credit)
        return 0;
      m.reserved = ends[parts - 1];
      return parts - credit;
    endfunction

    function bit form_part(voq_queue_model m, int first, int limit, output int next);
      return m.form_request(first, limit, next) != 0;
    endfunction

    function real request_pct();
      longint cycles;
      longint requests;
      cycles = 0;
      requests = 0;
      for (int s = 0; s < SLICES; s++) begin
        cycles += outstanding_cycles[s];
        requests += outstanding_requests[s];
      end
      if (cycles == 0)
        return 0.0;
      return 100.0 * real'(requests) / real'(cycles);
    endfunction
  endclass

endpackage
