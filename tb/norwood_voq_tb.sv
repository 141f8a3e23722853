`timescale 1ns/1ps

module norwood_voq_tb;

  import voq_model_pkg::*;
  import voq_scoreboard_pkg::*;

  logic clk;
  logic rst_n;
  logic [7:0] enq_valid;
  logic [7:0] enq_ready;
  logic [447:0] enq_data;
  logic [1:0] gnt_valid;
  logic [1:0] gnt_ready;
  logic [23:0] gnt_data;
  logic [7:0] req_valid;
  logic [7:0] req_ready;
  logic [1151:0] req_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  norwood_voq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .enq_valid (enq_valid),
    .enq_ready (enq_ready),
    .enq_data  (enq_data),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_data  (gnt_data),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int STREAM_WAIT_MAX = 100;
  localparam int HOT_SPREAD_MAX = 2;

  // the slices initialise one queue a cycle once their reset has ended
  localparam int READY_LOW_CYCLES = QUEUES;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_ROTATING = 1;
  localparam int TRAFFIC_SHIFTED = 2;
  localparam int TRAFFIC_RANDOM = 3;
  localparam int TRAFFIC_HOT = 4;

  localparam int PHASE_CYCLES = 1500;
  localparam int PHASE_SETTLE = 40;

  localparam int RANDOM_PHASES = 8;
  localparam int RANDOM_PHASE_CYCLES = 400;
  localparam int RANDOM_LEAD_SEED = 24;
  localparam int RANDOM_LEAD_PHASES = 4;
  localparam int CLOSING_SEEDS[2] = '{27, 17};
  localparam int CLOSING_PHASES[2] = '{2, 1};

  localparam int RATE_WARMUP = 200;
  localparam int RATE_WINDOW = 1500;
  localparam int RATE_LAG = 40;
  localparam real RATE_PCT_MIN = 99.9;

  localparam int LINKED_CASES = 4;
  localparam int LINKED_CONTEXT = 5;

  localparam int CLOSING_OFFSET_LOW = -8;
  localparam int CLOSING_OFFSET_HIGH = 10;

  localparam int SENT_OFFSET_LOW = -6;
  localparam int SENT_OFFSET_HIGH = 6;

  localparam int BANK_QUEUES = 16;
  localparam int BANK_CLOSES = 3;

  localparam int TRAIN_DELAY = 2;

  localparam int DISABLED_AHEAD = 10;
  localparam int DISABLED_ANSWER_CYCLES = 100;

  localparam int FULL_FIRST_QUEUE = 16;
  localparam int FULL_DESCRIPTORS = 2100;
  localparam int FULL_ANSWER_CYCLES = 100;
  localparam int FULL_AFTER = 16;
  localparam int FULL_HELD_CYCLES = 50;
  localparam int FULL_WRITE_CYCLES = 24;

  localparam int CLOSES_ROUNDS = 8;
  localparam int CLOSES_PHASE_B = 5 * QUEUES;

  localparam int EMPTY_CLOSING = 10;
  localparam int EMPTY_STARTING = 24;
  localparam int EMPTY_SECOND_AT = 128;
  localparam int EMPTY_FIRST_GRANTED = 64;
  localparam int EMPTY_GRANT_CYCLES = 42;
  localparam int EMPTY_TRAIN_AT = 22;

  localparam int OPEN_RATE_SLICES = 4;
  localparam int OPEN_RATE_HEADERS = 3;
  localparam int OPEN_RATE_DEPTH = 3;
  localparam int OPEN_RATE_WARMUP = 4 * QUEUES;
  localparam int OPEN_RATE_CYCLES = 6000;

  localparam int OPEN_READS_SLICES = 4;
  localparam int OPEN_READS_PAGE = 11;
  localparam int OPEN_READS_CYCLES = 1536;
  localparam int OPEN_READS_FEW = 8;
  localparam int OPEN_READS_FEW_CYCLES = 1000;
  localparam int OPEN_READS_CHANGE_PCT = 30;

  localparam int HELD_DESCRIPTORS = 80;
  localparam int HELD_READERS = 8;
  localparam int HELD_READER_PAGE = 7;
  localparam int HELD_LENGTH = 20;
  localparam int HELD_IDLE = 60;
  localparam int HELD_FIRST_GRANT = 9;
  localparam int HELD_GRANT_GAP = 7;

  localparam int BEHIND_DESCRIPTORS = 200;
  localparam int BEHIND_READER = 0;
  localparam int BEHIND_ONE_CLOSER[2] = '{2, 2};
  localparam int BEHIND_TWO_CLOSERS[2] = '{2, 4};
  localparam int BEHIND_READER_PAGE = 7;
  localparam int BEHIND_FIRST_GRANT = 20;
  localparam int BEHIND_AGAIN_GRANT = 25;
  localparam int BEHIND_PARK_GRANT = 32;
  localparam int CROWD_FIRST = 16;
  localparam int CROWD_QUEUES = 6;
  localparam int CROWD_RUN = 4;
  localparam int CROWD_GRANT = 10;
  localparam int BEHIND_CELLS = 2;

  voq_scoreboard sb;
  string test;
  int seed;
  bit seed_given;
  real period_ns;
  longint cycle;
  longint rise_cycle;
  bit in_reset;
  bit first_edge_checked;
  bit ready_seen;

  // sources
  enqueue_word_t enq_fifo[STREAMS][$];
  bit enq_fifo_exact[STREAMS][$];
  bit enq_busy[STREAMS];
  bit enq_done[STREAMS];
  bit enq_exact[STREAMS];
  logic [11:0] gnt_fifo[GRANT_STREAMS][$];
  bit gnt_busy[GRANT_STREAMS];
  bit gnt_done[GRANT_STREAMS];
  int enq_gap_pct;
  int gnt_gap_pct;
  int traffic;
  int traffic_rate_pct;
  int traffic_queues;
  int traffic_slices;
  int traffic_shift;
  bit planner;
  int planner_slices;
  int planner_queues;
  bit planner_same_queue;
  bit planner_loose;
  bit planner_exact;
  longint planned_last[GRANT_STREAMS];
  int loose_grants;
  int grants_taken[SLICES];
  int stall_lanes;
  int lane_hold[SLICES];
  bit lane_high[SLICES];
  bit lane_forbidden[SLICES];
  bit lane_held[SLICES];
  bit progress_checked;
  int enq_waiting[STREAMS];
  int enq_wait_longest;
  bit hot_counting;
  int hot_count[STREAMS];

  // per queue content
  int sequence_number[SLICES][QUEUES];
  logic [8:0] queue_page[SLICES][QUEUES];
  logic [3:0] queue_flags[SLICES][QUEUES];
  int offered_stream[SLICES][QUEUES];
  longint offered_cycle[SLICES][QUEUES];
  int next_tag;

  // observation
  bit req_stalled[SLICES];
  logic [143:0] req_held[SLICES];
  bit enq_stalled[STREAMS];
  logic [55:0] enq_held[STREAMS];
  longint enq_window_count;
  longint enq_slice_count[SLICES];
  longint enq_window_from[$];
  longint enq_window_to[$];
  longint closes_taken[STREAMS][$];
  bit closes_logging;
  bit closes_closed_only;
  enqueue_word_t fill_log[$];
  logic [11:0] gnt_last[GRANT_STREAMS];
  request_word_t responses[$];
  longint enq_accepted_at[STREAMS];
  longint gnt_accepted_at[GRANT_STREAMS];
  bit rate_logging;
  int rate_stream;
  longint rate_taken[$];
  bit open_counting;
  longint open_offered[STREAMS];
  longint open_taken[STREAMS];
  longint open_refused[STREAMS][$];
  bit random_offsets;
  bit scan_noise;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // outputs are sampled on the rising edge, inputs change on the falling edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    now = cycle;
    // outputs are judged from the fourth edge of the power-up reset, once it has acted
    if (!rst_n) begin
      if (cycle > 3)
        check_reset_outputs("at a rising edge");
    end else begin
      if (!first_edge_checked) begin
        first_edge_checked = 1;
        rise_cycle = cycle;
        sb.reset_released(cycle);
      end
      if (cycle - rise_cycle < READY_LOW_CYCLES && (enq_ready != 0 || gnt_ready != 0 || req_valid != 0))
        fail($sformatf("%0d cycles after reset ends, before the slices can be initialised: enq_ready %b gnt_ready %b req_valid %b",
                       cycle - rise_cycle, enq_ready, gnt_ready, req_valid));
      if (!ready_seen && enq_ready == 8'hFF && gnt_ready == 2'b11) begin
        ready_seen = 1;
        if (cycle - rise_cycle > INIT_CYCLES_MAX)
          fail($sformatf("ready outputs rose %0d cycles after reset", cycle - rise_cycle));
      end
      observe();
    end
    if (sb.waiting_grants() == 0 || !rst_n)
      sb.last_progress = cycle;
    if (cycle > WATCHDOG_CYCLES || cycle - sb.last_progress > PROGRESS_CYCLES) begin
      fail($sformatf("watchdog: %0d grants waiting, last request at %0d; enq_ready %b gnt_valid %b gnt_ready %b req_valid %b req_ready %b",
                     sb.waiting_grants(), sb.last_progress, enq_ready, gnt_valid, gnt_ready, req_valid, req_ready));
      for (int s = 0; s < SLICES; s++)
        if (sb.grants[s].size() > 0)
          $display("NOTE slice %0d: %0d grants waiting, first for queue %0d accepted at %0d", s, sb.grants[s].size(),
                   sb.grants[s][0].queue, sb.grants[s][0].accepted);
      finish_run();
    end
  end

  always @(negedge clk)
    drive();

  always @(negedge rst_n) begin
    #(period_ns / 10.0);
    if (!rst_n && cycle > 3)
      check_reset_outputs("just after reset was asserted");
  end

  function automatic void check_reset_outputs(string when);
    if (enq_ready != 0 || gnt_ready != 0 || req_valid != 0)
      fail($sformatf("reset is low %s but enq_ready %b gnt_ready %b req_valid %b", when, enq_ready, gnt_ready, req_valid));
  endfunction

  task automatic observe();
    bit stalled;
    bit packet_open;
    bit response_now;
    response_now = req_valid[0] && req_ready[0] && req_data[132];
    packet_open = sb.packets.size() > (response_now ? 1 : 0);

    for (int n = 0; n < STREAMS; n++) begin
      enqueue_word_t word;
      word = enq_data[56*n +: 56];
      enq_done[n] = enq_valid[n] && enq_ready[n];
      if (open_counting && enq_valid[n] && !word[55]) begin
        open_offered[n]++;
        if (!enq_ready[n])
          open_refused[n].push_back(cycle);
      end
      if (enq_valid[n] && enq_ready[n]) begin
        if (n == 0 && packet_open)
          fail("stream 0 took a word while a configuration packet waited for its response");
        if (!word[55] && in_enqueue_window(cycle)) begin
          enq_window_count++;
          enq_slice_count[word[54:52]]++;
        end
        if (hot_counting && !word[55])
          hot_count[n]++;
        if (closes_logging && n > 0 && !word[55])
          closes_taken[n].push_back(cycle);
        if (n == 1 && !word[55] && word[54:52] == 0)
          fill_log.push_back(word);
        if (rate_logging && n == rate_stream && !word[55])
          rate_taken.push_back(cycle);
        if (open_counting && !word[55])
          open_taken[n]++;
        enq_accepted_at[n] = cycle;
        sb.on_enqueue(n, word, enq_exact[n]);
      end
    end

    for (int g = 0; g < GRANT_STREAMS; g++) begin
      logic [11:0] grant;
      grant = gnt_data[12*g +: 12];
      gnt_done[g] = gnt_valid[g] && gnt_ready[g];
      if (gnt_valid[g] && gnt_ready[g]) begin
        int s;
        int q;
        s = int'(grant[11:9]);
        q = int'(grant[8:2]);
        sb.on_grant(g, grant);
        grants_taken[s]++;
        gnt_last[g] = grant;
        gnt_accepted_at[g] = cycle;
        if (offered_stream[s][q] == g)
          offered_stream[s][q] = -1;
      end else if (gnt_valid[g] && ready_seen) begin
        int s;
        s = int'(grant[11:9]);
        if (sb.unstarted(s) < GRANT_QUEUE_DEPTH && sb.unstarted(int'(gnt_last[g][11:9])) < GRANT_QUEUE_DEPTH)
          fail($sformatf("grant stream %0d stalled while slice %0d has %0d grants outstanding", g, s, sb.unstarted(s)));
      end
    end

    for (int n = 0; n < SLICES; n++) begin
      request_word_t word;
      word = req_data[144*n +: 144];
      if (req_stalled[n] && (!req_valid[n] || word !== req_held[n]))
        fail($sformatf("lane %0d dropped or changed a stalled request", n));
      if (!req_ready[n])
        sb.lane_dirty[n] = cycle;
      if (req_valid[n] && req_ready[n]) begin
        if (word[132]) begin
          sb.lane_dirty[n] = cycle;
          responses.push_back(word);
        end else if (lane_forbidden[n])
          fail($sformatf("lane %0d sends a request while its slice has grants disabled", n));
        sb.on_request(n, word);
      end
      req_stalled[n] = req_valid[n] && !req_ready[n];
      req_held[n] = word;
    end

    // every stream is served in turn, whatever the other streams offer
    for (int n = 0; n < STREAMS; n++) begin
      if (enq_valid[n] && !enq_ready[n] && !(n == 0 && sb.packets.size() > 0))
        enq_waiting[n]++;
      else
        enq_waiting[n] = 0;
      if (progress_checked && enq_waiting[n] > enq_wait_longest)
        enq_wait_longest = enq_waiting[n];
      if (progress_checked && enq_waiting[n] == STREAM_WAIT_MAX)
        fail($sformatf("enqueue stream %0d offered a word for %0d cycles without a transfer", n, STREAM_WAIT_MAX));
    end

    stalled = 0;
    for (int n = 0; n < STREAMS; n++)
      if (!enq_ready[n] && !(n == 0 && sb.packets.size() > 0))
        stalled = 1;
    sb.record_stall(stalled || !ready_seen);
  endtask

  // sources

  task automatic drive();
    for (int n = 0; n < STREAMS; n++) begin
      bit done;
      done = enq_done[n];
      enq_done[n] = 0;
      if (enq_busy[n] && !done)
        continue;
      enq_busy[n] = 0;
      if (enq_fifo[n].size() == 0 && traffic != TRAFFIC_NONE && !in_reset)
        generate_descriptor(n);
      if (enq_fifo[n].size() > 0 && $urandom_range(99) >= enq_gap_pct) begin
        enq_data[56*n +: 56] = enq_fifo[n].pop_front();
        enq_exact[n] = enq_fifo_exact[n].pop_front();
        enq_busy[n] = 1;
      end else begin
        enq_data[56*n +: 56] = {$urandom, $urandom};
      end
      enq_valid[n] = enq_busy[n];
    end

    for (int g = 0; g < GRANT_STREAMS; g++) begin
      bit done;
      done = gnt_done[g];
      gnt_done[g] = 0;
      if (gnt_busy[g] && !done)
        continue;
      gnt_busy[g] = 0;
      if ($urandom_range(99) >= gnt_gap_pct) begin
        if (gnt_fifo[g].size() == 0 && planner && !in_reset)
          plan_grant(g);
        if (gnt_fifo[g].size() > 0) begin
          gnt_data[12*g +: 12] = gnt_fifo[g].pop_front();
          gnt_busy[g] = 1;
        end
      end
      if (!gnt_busy[g])
        gnt_data[12*g +: 12] = 12'($urandom);
      gnt_valid[g] = gnt_busy[g];
    end

    // scan_in is free while scan_en is low
    scan_in = scan_noise ? 8'($urandom) : '0;

    for (int n = 0; n < SLICES; n++) begin
      if (n < stall_lanes) begin
        if (lane_hold[n] == 0) begin
          lane_high[n] = !lane_high[n];
          lane_hold[n] = lane_high[n] ? $urandom_range(40, 1) : $urandom_range(60, 1);
        end
        lane_hold[n]--;
        req_ready[n] = lane_high[n];
      end else begin
        req_ready[n] = !lane_held[n];
      end
    end
  endtask

  function automatic bit in_enqueue_window(longint t);
    foreach (enq_window_from[i])
      if (t >= enq_window_from[i] && t <= enq_window_to[i])
        return 1;
    return 0;
  endfunction

  function automatic int stream_of(int queue);
    return queue % STREAMS;
  endfunction

  function automatic int pick_length(int kind);
    int r;
    r = $urandom_range(99);
    case (kind)
      0: begin
        if (r < 60) return $urandom_range(64, 8);
        if (r < 90) return $urandom_range(128, 65);
        if (r < 98) return $urandom_range(256, 129);
        return $urandom_range(511, 257);
      end
      1: begin
        if (r < 55) return $urandom_range(64, 1);
        if (r < 85) return $urandom_range(128, 65);
        if (r < 95) return $urandom_range(256, 129);
        return $urandom_range(300, 257);
      end
      default: return kind;
    endcase
  endfunction

  function automatic enqueue_word_t make_descriptor(int s, int q, int length);
    logic [23:0] body;
    body = {9'(length), 15'(sequence_number[s][q])};
    if (random_offsets)
      body[14:0] = 15'($urandom);
    sequence_number[s][q]++;
    return descriptor_word(s, q, queue_page[s][q], queue_flags[s][q], body, 8'($urandom));
  endfunction

  function automatic void new_header(int s, int q);
    logic [8:0] page;
    logic [3:0] flags;
    page = queue_page[s][q];
    flags = queue_flags[s][q];
    while (page == queue_page[s][q] && flags == queue_flags[s][q]) begin
      page = 9'($urandom);
      flags = 4'($urandom);
    end
    queue_page[s][q] = page;
    queue_flags[s][q] = flags;
  endfunction

  function automatic void push_descriptor(int s, int q, int length);
    push_on(stream_of(q), s, q, length);
  endfunction

  function automatic void push_on(int n, int s, int q, int length);
    enq_fifo[n].push_back(make_descriptor(s, q, length));
    enq_fifo_exact[n].push_back(1'b1);
  endfunction

  // shifted traffic sends stream n to one slice, so that each slice has one source; rotating and
  // random traffic make streams meet at a slice
  function automatic void generate_descriptor(int n);
    int s;
    int q;
    if ($urandom_range(99) >= traffic_rate_pct)
      return;
    case (traffic)
      TRAFFIC_SHIFTED: s = (n + traffic_shift) % traffic_slices;
      TRAFFIC_RANDOM: s = $urandom_range(traffic_slices - 1);
      TRAFFIC_HOT: s = traffic_shift;
      default: s = int'((longint'(n) + cycle) % traffic_slices);
    endcase
    q = n + STREAMS * $urandom_range(traffic_queues - 1);
    if ($urandom_range(99) < 10)
      new_header(s, q);
    enq_fifo[n].push_back(make_descriptor(s, q, pick_length(0)));
    enq_fifo_exact[n].push_back(1'b1);
  endfunction

  // grants cover only backlog that is certainly visible, so every planned burst is exact; when the
  // enqueue streams stall so often that nothing is certain, grants fall back to any waiting queue
  function automatic void plan_grant(int g);
    int first_slice;
    int first_queue;
    first_slice = $urandom_range(planner_slices - 1);
    first_queue = $urandom_range(planner_queues - 1);
    for (int pass = 0; pass < 2; pass++) begin
      bit loose;
      loose = pass == 1;
      if (loose && (planner_exact || (!planner_loose && cycle - planned_last[g] <= 64)))
        return;
      if (!loose && planner_loose)
        continue;
      for (int i = 0; i < planner_slices; i++) begin
        int s;
        s = (first_slice + i) % planner_slices;
        for (int j = 0; j < planner_queues; j++) begin
          int q;
          int cells;
          q = (first_queue + j) % planner_queues;
          if (offered_stream[s][q] >= 0 &&
              !(planner_same_queue && g == 1 && offered_stream[s][q] == 0 && offered_cycle[s][q] == cycle))
            continue;
          if (loose) begin
            if (sb.queues[s][q].waiting() == 0 || sb.queues[s][q].pending_grants > 0)
              continue;
            cells = $urandom_range(4, 1);
            loose_grants++;
          end else begin
            cells = sb.plan(s, q, $urandom_range(4, 1), closed_only(s));
            if (cells == 0)
              continue;
            planned_last[g] = cycle;
          end
          gnt_fifo[g].push_back({3'(s), 7'(q), 2'(cells - 1)});
          offered_stream[s][q] = g;
          offered_cycle[s][q] = cycle;
          return;
        end
      end
    end
  endfunction

  // the closes run plans bursts in closed words until the slice's stream reaches its second phase
  function automatic bit closed_only(int s);
    return closes_closed_only && closes_taken[s].size() < CLOSES_PHASE_B;
  endfunction

  // test steps

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic at_negedge();
    @(negedge clk);
  endtask

  // from a falling edge at which a lane holds a request
  task automatic apply_reset(int cycles);
    #(period_ns / 7.0);
    rst_n = 1'b0;
    discard_sources();
    wait_cycles(cycles);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  // a pulse of 0.3 of a period between two rising edges, which no register samples
  task automatic apply_short_reset();
    #(period_ns / 10.0);
    rst_n = 1'b0;
    discard_sources();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  task automatic discard_sources();
    in_reset = 1;
    sb.clear();
    for (int n = 0; n < STREAMS; n++) begin
      enq_fifo[n].delete();
      enq_fifo_exact[n].delete();
    end
    for (int g = 0; g < GRANT_STREAMS; g++)
      gnt_fifo[g].delete();
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < QUEUES; q++)
        offered_stream[s][q] = -1;
    enq_busy = '{default: 0};
    gnt_busy = '{default: 0};
    req_stalled = '{default: 0};
    responses.delete();
    ready_seen = 0;
    first_edge_checked = 0;
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!ready_seen) begin
      wait_cycles(1);
      limit++;
      if (limit > 400) begin
        fail("ready outputs never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_sources();
    int limit;
    limit = 0;
    forever begin
      bit empty;
      empty = 1;
      for (int n = 0; n < STREAMS; n++)
        if (enq_fifo[n].size() > 0 || enq_busy[n])
          empty = 0;
      for (int g = 0; g < GRANT_STREAMS; g++)
        if (gnt_fifo[g].size() > 0 || gnt_busy[g])
          empty = 0;
      if (empty)
        break;
      wait_cycles(1);
      limit++;
      if (limit > 6000) begin
        fail("sources never emptied");
        finish_run();
      end
    end
  endtask

  function automatic bit enqueue_idle();
    for (int n = 0; n < STREAMS; n++)
      if (enq_fifo[n].size() > 0 || enq_busy[n])
        return 0;
    return 1;
  endfunction

  task automatic wait_grants();
    int limit;
    limit = 0;
    while (gnt_fifo[0].size() > 0 || gnt_fifo[1].size() > 0 || gnt_busy[0] || gnt_busy[1] ||
           sb.waiting_grants() > 0 || sb.packets.size() > 0) begin
      wait_cycles(1);
      limit++;
      if (limit > 6000) begin
        fail($sformatf("%0d grants and %0d packets never answered", sb.waiting_grants(), sb.packets.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_bursts();
    int limit;
    limit = 0;
    wait_sources();
    while (sb.waiting_grants() > 0 || sb.packets.size() > 0) begin
      wait_cycles(1);
      limit++;
      if (limit > 6000) begin
        fail($sformatf("%0d grants and %0d packets never answered", sb.waiting_grants(), sb.packets.size()));
        finish_run();
      end
    end
  endtask

  task automatic grant(int g, int s, int q, int cells);
    gnt_fifo[g].push_back({3'(s), 7'(q), 2'(cells - 1)});
  endtask

  task automatic config_access(bit write, int select, int address, logic [31:0] data, bit exact);
    enq_fifo[0].push_back(config_word(write, select, address, next_tag, data));
    enq_fifo_exact[0].push_back(exact);
    next_tag = (next_tag + 37) % 1024;
  endtask

  task automatic config_write(int select, int address, logic [31:0] data);
    config_access(1, select, address, data, 1);
  endtask

  task automatic config_read(int select, int address, bit exact);
    config_access(0, select, address, $urandom, exact);
  endtask

  task automatic wait_packets();
    int limit;
    limit = 0;
    while (enq_fifo[0].size() > 0 || enq_busy[0] || sb.packets.size() > 0) begin
      wait_cycles(1);
      limit++;
      if (limit > 4000) begin
        fail("configuration packets never answered");
        finish_run();
      end
    end
  endtask

  // grant every queue that holds descriptors until nothing is left
  task automatic drain(bit random_cells);
    for (int round = 0; round < 400; round++) begin
      int issued;
      wait_grants();
      wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
      if (sb.waiting_descriptors() == 0 && enqueue_idle())
        return;
      // slices interleaved, so that both grant streams keep every slice busy
      issued = 0;
      for (int q = 0; q < QUEUES; q++)
        for (int s = 0; s < SLICES; s++)
          if (sb.queues[s][q].waiting() > 0) begin
            int grants;
            grants = 1 + sb.queues[s][q].waiting() / 8;
            if (grants > 8)
              grants = 8;
            repeat (grants) begin
              grant(issued % GRANT_STREAMS, s, q, random_cells ? $urandom_range(4, 1) : 4);
              issued++;
            end
          end
    end
    fail($sformatf("%0d descriptors never drained", sb.waiting_descriptors()));
  endtask

  task automatic final_checks();
    traffic = TRAFFIC_NONE;
    planner = 0;
    stall_lanes = 0;
    enq_gap_pct = 0;
    gnt_gap_pct = 0;
    drain(0);
    check_discarded();
    for (int s = 0; s < SLICES; s++)
      config_read(s, SLICE_FREE_WORDS, 1);
    config_read(0, SLICE_ENQ_COUNT, 1);
    config_read(0, SLICE_REQ_COUNT, 1);
    config_read(0, SLICE_GNT_COUNT, 1);
    config_read(0, SLICE_EMPTY_COUNT, 1);
    config_read(SELECT_TOP, TOP_DISCARDED, 1);
    wait_packets();
    wait_cycles(20);
    if (sb.waiting_descriptors() != 0 || sb.waiting_grants() != 0)
      fail($sformatf("run ends with %0d descriptors and %0d grants outstanding", sb.waiting_descriptors(), sb.waiting_grants()));
    if (req_valid != 0)
      fail($sformatf("requests still valid at the end: %b", req_valid));
    for (int s = 0; s < SLICES; s++)
      if (sb.undecided[s].size() > 0)
        fail($sformatf("bench error: %0d descriptors of slice %0d never known as stored or discarded", sb.undecided[s].size(), s));
  endtask

  // a queue whose descriptors were all discarded answers a grant without slots, and its slice's
  // ENQ_COUNT leaves them out
  task automatic check_discarded();
    int issued;
    bit counted[SLICES];
    issued = 0;
    counted = '{default: 0};
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < QUEUES; q++)
        if (sb.discards[s][q].size() > 0) begin
          counted[s] = 1;
          if (sb.queues[s][q].waiting() == 0) begin
            grant(issued % GRANT_STREAMS, s, q, 1);
            issued++;
          end
        end
    for (int s = 0; s < SLICES; s++)
      if (counted[s])
        config_read(s, SLICE_ENQ_COUNT, 1);
    wait_grants();
  endtask

  task automatic finish_run();
    $display("NOTE run %s: %0d cycles, %0d descriptors accepted, %0d delivered, %0d empty answers, %0d short bursts, %0d grants without certain backlog",
             test, cycle, sb.accepted_descriptors, sb.delivered, sb.empty_answers, sb.early_ends, loose_grants);
    $display("NOTE run %s: grant latency checked for %0d grants, not for %0d that a stalled lane or a response made uncertain",
             test, sb.latency_checked, sb.latency_unchecked);
    if (sb.discarded_descriptors > 0)
      $display("NOTE run %s: %0d descriptors discarded by slices with enqueue disabled", test, sb.discarded_descriptors);
    if (enq_wait_longest > 0)
      $display("NOTE run %s: longest wait of an enqueue stream under contention %0d cycles", test, enq_wait_longest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // runs

  task automatic start_traffic(int kind, int rate, int queues, int slices);
    traffic = kind;
    traffic_shift = 0;
    traffic_rate_pct = rate;
    traffic_queues = queues;
    traffic_slices = slices;
  endtask

  task automatic start_planner(int slices, int queues);
    planned_last = '{default: cycle};
    planner = 1;
    planner_slices = slices;
    planner_queues = queues;
  endtask

  task automatic stop_sources();
    traffic = TRAFFIC_NONE;
    planner = 0;
    progress_checked = 0;
    wait_bursts();
  endtask

  // the enqueue figure is taken while stream n feeds slice n + p alone, for each shift p in turn, and
  // not in the cycles after a shift, when a stream's older descriptors still go to its last slice
  task automatic run_workload();
    longint cycles;
    real enqueue_pct;
    real slice_low;
    real slice_high;
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();
    start_traffic(TRAFFIC_SHIFTED, 100, 4, SLICES);
    start_planner(SLICES, STREAMS * 4);
    wait_cycles(300);
    sb.measure_from = cycle;
    enq_window_count = 0;
    enq_slice_count = '{default: 0};
    cycles = 0;
    for (int p = 0; p < SLICES; p++) begin
      traffic_shift = p;
      enq_window_from.push_back(cycle + PHASE_SETTLE);
      enq_window_to.push_back(cycle + PHASE_SETTLE + PHASE_CYCLES - 1);
      cycles += PHASE_CYCLES;
      wait_cycles(PHASE_SETTLE + PHASE_CYCLES);
    end
    sb.measure_to = cycle;
    enqueue_pct = 100.0 * real'(enq_window_count) / real'(SLICES * cycles);
    slice_low = 100.0;
    slice_high = 0.0;
    foreach (enq_slice_count[s]) begin
      real pct;
      pct = 100.0 * real'(enq_slice_count[s]) / real'(cycles);
      if (pct < slice_low)
        slice_low = pct;
      if (pct > slice_high)
        slice_high = pct;
    end

    // every stream sends to one slice, whose round-robin serves them in turn
    traffic = TRAFFIC_HOT;
    progress_checked = 1;
    for (int p = 0; p < 4; p++) begin
      int low;
      int high;
      traffic_shift = 2 * p + 1;
      wait_cycles(PHASE_SETTLE);
      hot_count = '{default: 0};
      hot_counting = 1;
      wait_cycles(160);
      hot_counting = 0;
      low = hot_count.min()[0];
      high = hot_count.max()[0];
      $display("NOTE workload: all streams to slice %0d, each took %0d to %0d descriptors in 160 cycles", traffic_shift, low, high);
      if (high - low > HOT_SPREAD_MAX || low == 0)
        fail($sformatf("streams sharing slice %0d took from %0d to %0d descriptors each", traffic_shift, low, high));
    end

    // streams meeting at the slices, with no rate expected
    traffic = TRAFFIC_ROTATING;
    wait_cycles(200);
    stop_sources();
    $display("FIGURE enqueue_pct %0.3f", enqueue_pct);
    $display("FIGURE request_pct %0.3f", sb.request_pct());
    $display("FIGURE grant_latency_max %0d", sb.latency_max);
    $display("NOTE workload: %0d latency samples, %0d requests over %0d outstanding slice cycles, %0d short bursts, %0d empty answers",
             sb.latency_samples, sum(sb.outstanding_requests), sum(sb.outstanding_cycles), sb.early_ends, sb.empty_answers);
    $display("NOTE workload: enqueue %0d cycles in %0d shifts, slices from %0.3f%% to %0.3f%%",
             cycles, SLICES, slice_low, slice_high);
    if (sb.latency_samples < 100)
      fail("workload measured too few grant latencies");
    final_checks();
  endtask

  function automatic longint sum(longint values[SLICES]);
    longint total;
    total = 0;
    foreach (values[i])
      total += values[i];
    return total;
  endfunction

  task automatic run_backpressure();
    start_traffic(TRAFFIC_RANDOM, 70, 4, SLICES);
    start_planner(SLICES, STREAMS * 4);
    progress_checked = 1;
    enq_gap_pct = 30;
    gnt_gap_pct = 40;
    stall_lanes = SLICES;
    wait_cycles(3000);
    stop_sources();
    final_checks();
  endtask

  task automatic run_reset();
    reset_in_traffic(0);
    reset_in_traffic(1);
    final_checks();
  endtask

  // the last slice holds its grants and the planner leaves it out, so that the grant streams keep
  // moving and requests are in flight when the reset falls
  task automatic reset_in_traffic(bit short_pulse);
    start_traffic(TRAFFIC_ROTATING, 100, 4, SLICES);
    start_planner(SLICES - 1, STREAMS * 4);
    progress_checked = 1;
    config_write(0, SLICE_SCRATCH, 32'h1234_5678);
    config_write(SELECT_TOP, TOP_SCRATCH, 32'h8765_4321);
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_0100);
    config_write(SLICES - 1, SLICE_CONTROL, 32'h0000_0001);
    wait_cycles(600);
    if (sb.waiting_descriptors() == 0)
      fail("bench error: no traffic stored before the reset");
    progress_checked = 0;
    at_request_negedge();
    stop_sources_now();
    if (short_pulse)
      apply_short_reset();
    else
      apply_reset(12);
    offer_after_reset();
    wait_ready();
    wait_bursts();
    config_read(0, SLICE_SCRATCH, 1);
    config_read(SLICES - 1, SLICE_CONTROL, 1);
    config_read(SELECT_TOP, TOP_SCRATCH, 1);
    config_read(SELECT_TOP, TOP_EPOCH_PERIOD, 1);
    config_read(SELECT_TOP, TOP_EPOCH, 1);
    config_read(0, SLICE_FREE_WORDS, 1);
    config_read(0, SLICE_GNT_COUNT, 1);
    wait_packets();
    start_traffic(TRAFFIC_ROTATING, 100, 4, SLICES);
    start_planner(SLICES, STREAMS * 4);
    progress_checked = 1;
    wait_cycles(400);
    stop_sources();
  endtask

  // driven at once, so that the pins offer them at the first rising edge after the release and hold
  // them until ready rises
  task automatic offer_after_reset();
    enq_fifo[0].push_back(make_descriptor(0, 0, 40));
    enq_fifo_exact[0].push_back(1'b1);
    enq_fifo[1].push_back(make_descriptor(2, 1, 40));
    enq_fifo_exact[1].push_back(1'b1);
    grant(0, 0, 0, 1);
    grant(1, 2, 1, 2);
    for (int n = 0; n < STREAMS; n++) begin
      enq_busy[n] = enq_fifo[n].size() > 0;
      if (enq_busy[n]) begin
        enq_data[56*n +: 56] = enq_fifo[n].pop_front();
        enq_exact[n] = enq_fifo_exact[n].pop_front();
      end
      enq_valid[n] = enq_busy[n];
    end
    for (int g = 0; g < GRANT_STREAMS; g++) begin
      gnt_data[12*g +: 12] = gnt_fifo[g].pop_front();
      gnt_busy[g] = 1;
      gnt_valid[g] = 1;
    end
  endtask

  task automatic at_request_negedge();
    for (int i = 0; i < 200; i++) begin
      at_negedge();
      if (req_valid != 0)
        return;
    end
    fail("bench error: no request in flight for the reset");
  endtask

  task automatic stop_sources_now();
    traffic = TRAFFIC_NONE;
    planner = 0;
  endtask

  task automatic run_config();
    int s;
    int enq_before;
    int gnt_before;
    // reset values and plain accesses
    for (int k = 0; k < 3; k++) begin
      s = k == 0 ? 0 : (k == 1 ? 3 : 7);
      for (int a = 0; a <= SLICE_SCRATCH; a++)
        config_read(s, a, 1);
    end
    for (int a = 0; a <= TOP_SCRATCH; a++)
      config_read(SELECT_TOP, a, 1);
    wait_packets();

    // traffic with packets between descriptors on stream 0
    start_traffic(TRAFFIC_ROTATING, 60, 2, SLICES);
    start_planner(SLICES, STREAMS * 2);
    planner_loose = 1;
    config_write(0, SLICE_SCRATCH, 32'hA5A5_0F0F);
    config_read(0, SLICE_SCRATCH, 1);
    config_write(3, SLICE_SCRATCH, 32'hFFFF_FFFF);
    config_write(7, SLICE_SCRATCH, 32'h0000_0001);
    config_read(3, SLICE_SCRATCH, 1);
    config_read(7, SLICE_SCRATCH, 1);
    config_write(0, SLICE_CONTROL, 32'hFFFF_FFFF);
    config_read(0, SLICE_CONTROL, 1);
    config_write(SELECT_TOP, TOP_SCRATCH, 32'hC3C3_3C3C);
    config_read(SELECT_TOP, TOP_SCRATCH, 1);
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'hFFFF_FFFF);
    config_read(SELECT_TOP, TOP_EPOCH_PERIOD, 1);
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'd47);
    config_read(SELECT_TOP, TOP_EPOCH_PERIOD, 1);

    // unmapped addresses and read-only registers
    config_read(0, 8'h08, 1);
    config_read(5, 8'hFF, 1);
    config_read(SELECT_TOP, 8'h05, 1);
    config_read(9, 8'h00, 1);
    config_read(15, 8'h01, 1);
    config_write(0, 8'h08, 32'h1111_1111);
    config_write(12, 8'h07, 32'h2222_2222);
    config_write(SELECT_TOP, 8'h80, 32'h3333_3333);
    config_read(0, SLICE_SCRATCH, 1);
    config_write(0, SLICE_VERSION, 32'hDEAD_BEEF);
    config_write(0, SLICE_FREE_WORDS, 32'h0000_0001);
    config_write(1, SLICE_ENQ_COUNT, 32'h0000_0001);
    config_write(SELECT_TOP, TOP_VERSION, 32'hDEAD_BEEF);
    config_write(SELECT_TOP, TOP_EPOCH, 32'h0000_0005);
    config_write(SELECT_TOP, TOP_DISCARDED, 32'h0000_0009);
    config_read(0, SLICE_VERSION, 1);
    config_read(0, SLICE_FREE_WORDS, 0);
    config_read(1, SLICE_ENQ_COUNT, 0);
    config_read(SELECT_TOP, TOP_VERSION, 1);
    config_read(SELECT_TOP, TOP_EPOCH, 1);
    wait_cycles(100);
    for (int i = 0; i < 12; i++) begin
      config_read(SELECT_TOP, TOP_EPOCH, 1);
      config_read($urandom_range(7), $urandom_range(SLICE_SCRATCH), 0);
      config_write(SELECT_TOP, TOP_SCRATCH, $urandom);
      wait_cycles($urandom_range(40, 5));
    end

    // marked words on the other streams are dropped and counted
    for (int n = 1; n < STREAMS; n++) begin
      enq_fifo[n].push_back(config_word(1, 0, SLICE_SCRATCH, 5, 32'h0BAD_0BAD) | (56'(n) << 8));
      enq_fifo_exact[n].push_back(1'b1);
    end
    wait_cycles(600);
    stop_sources();
    config_read(0, SLICE_SCRATCH, 1);
    config_read(SELECT_TOP, TOP_DISCARDED, 1);
    wait_packets();

    // enqueue and grant enables of slice 0, whose descriptors on streams 1 to 7 are discarded
    planner_loose = 0;
    drain(0);
    config_write(0, SLICE_CONTROL, 32'h0000_0000);
    wait_packets();
    lane_forbidden[0] = 1;
    enq_before = sb.enq_count[0];
    gnt_before = sb.gnt_count[0];
    for (int q = 1; q < 8; q++)
      repeat (2) begin
        push_descriptor(0, q * 9, 64);
        push_descriptor(0, q * 9 + 64, 64);
      end
    grant(0, 0, 9, 2);
    grant(1, 0, 18, 1);
    config_read(0, SLICE_CONTROL, 1);
    wait_cycles(150);
    if (!enqueue_idle())
      fail("streams wait with descriptors for slice 0, whose enqueue is disabled");
    responses.delete();
    config_access(0, 0, SLICE_ENQ_COUNT, 0, 0);
    config_access(0, 0, SLICE_GNT_COUNT, 0, 0);
    wait_packets();
    check_count("ENQ_COUNT with enqueue disabled", 0, enq_before);
    check_count("GNT_COUNT with grants disabled", 1, gnt_before);
    config_write(0, SLICE_CONTROL, 32'h0000_0001);
    wait_packets();
    wait_cycles(60);
    responses.delete();
    config_access(0, 0, SLICE_ENQ_COUNT, 0, 0);
    config_access(0, 0, SLICE_GNT_COUNT, 0, 0);
    wait_packets();
    check_count("ENQ_COUNT with enqueue enabled again", 0, enq_before);
    check_count("GNT_COUNT with grants disabled", 1, gnt_before);
    lane_forbidden[0] = 0;
    config_write(0, SLICE_CONTROL, 32'h0000_0003);
    wait_packets();
    grants_held_in_bursts();
    packet_behind_disabled();
    packet_behind_full_slice();
    final_checks();
  endtask

  // descriptors for slice 2, whose enqueue is disabled, fill stream 0 ahead of the write that
  // enables it again; the slice discards them, so the write is answered, and the slice holds none
  // of them afterwards
  task automatic packet_behind_disabled();
    longint offered;
    config_write(2, SLICE_CONTROL, 32'h0000_0002);
    wait_packets();
    for (int i = 0; i < DISABLED_AHEAD; i++)
      push_on(0, 2, 9, 64);
    config_write(2, SLICE_CONTROL, 32'h0000_0003);
    offered = cycle;
    while (enq_fifo[0].size() > 0 || enq_busy[0] || sb.packets.size() > 0) begin
      wait_cycles(1);
      if (cycle - offered > DISABLED_ANSWER_CYCLES) begin
        fail($sformatf("the write of slice 2's CONTROL behind %0d descriptors for the slice, whose enqueue is disabled, is not answered in %0d cycles; enq_ready %b",
                       DISABLED_AHEAD, DISABLED_ANSWER_CYCLES, enq_ready));
        finish_run();
      end
    end
    $display("NOTE config: the write behind %0d descriptors for slice 2 answered %0d cycles after it was queued",
             DISABLED_AHEAD, cycle - offered);
    config_read(2, SLICE_CONTROL, 1);
    config_read(2, SLICE_ENQ_COUNT, 1);
    config_read(2, SLICE_FREE_WORDS, 1);
    push_descriptor(2, 9, 64);
    wait_packets();
  endtask

  // slice 2's grants are disabled while stream 0 carries more descriptors for it than fit above its
  // reserve, each held at the pins until taken, and behind them the write that enables the grants
  // again; the slice takes them all, so the write is answered, and it stores those up to its reserve
  task automatic packet_behind_full_slice();
    longint queued;
    int enq_before;
    int stored;
    // the scoreboard counts the slice's free words only when it knows every stored descriptor's
    // epoch, and under the run's short period it learns some of them only as they are sent
    drain(0);
    wait_epoch_steady(FULL_WRITE_CYCLES);
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    config_write(2, SLICE_CONTROL, 32'h0000_0001);
    wait_packets();
    enq_before = sb.enq_count[2];

    // each queue's flags take the values 1, 2 and 3 in turn, so every word closes after two descriptors
    for (int q = FULL_FIRST_QUEUE; q < QUEUES; q++) begin
      queue_page[2][q] = 9'd1;
      queue_flags[2][q] = 4'd3;
    end
    for (int i = 0; i < FULL_DESCRIPTORS; i++)
      push_full(FULL_FIRST_QUEUE + i % (QUEUES - FULL_FIRST_QUEUE));
    config_write(2, SLICE_CONTROL, 32'h0000_0003);
    queued = cycle;
    while (enq_fifo[0].size() > 0 || enq_busy[0] || sb.packets.size() > 0) begin
      wait_cycles(1);
      if (cycle - queued > FULL_DESCRIPTORS + FULL_ANSWER_CYCLES) begin
        fail($sformatf("the write of slice 2's CONTROL behind %0d descriptors for the slice, whose grants are disabled, is not answered in %0d cycles; enq_ready %b, %0d words of stream 0 not taken",
                       FULL_DESCRIPTORS, FULL_DESCRIPTORS + FULL_ANSWER_CYCLES, enq_ready, enq_fifo[0].size() + enq_busy[0]));
        finish_run();
      end
    end
    $display("NOTE config: the write behind %0d descriptors for slice 2 with its grants disabled answered %0d cycles after they were queued",
             FULL_DESCRIPTORS, cycle - queued);

    // the count of stored descriptors tells which of them the slice kept
    responses.delete();
    config_access(0, 2, SLICE_ENQ_COUNT, 0, 0);
    wait_packets();
    wait_cycles(ENQUEUE_STAGES + SETTLE + 2);
    if (responses.size() == 0) begin
      fail("config: no response to the read of slice 2's ENQ_COUNT");
      finish_run();
    end
    stored = int'(responses[0][31:0]) - sb.enq_count[2];
    if (int'(responses[0][31:0]) - enq_before >= FULL_DESCRIPTORS)
      fail("bench error: slice 2 stored every descriptor, so it never reached its reserve");
    sb.settle_reserve(2, stored);
    config_read(2, SLICE_FREE_WORDS, 1);
    config_read(2, SLICE_ENQ_COUNT, 1);
    wait_packets();

    // with its grants enabled the slice holds its stream at the reserve again, until bursts free words
    for (int i = 0; i < FULL_AFTER; i++)
      push_full(FULL_FIRST_QUEUE + i);
    wait_cycles(FULL_HELD_CYCLES);
    if (enq_ready[0] || !enq_busy[0])
      fail($sformatf("config: slice 2 at its reserve with its grants enabled took all but %0d of %0d descriptors in %0d cycles; enq_ready %b",
                     enq_fifo[0].size() + enq_busy[0], FULL_AFTER, FULL_HELD_CYCLES, enq_ready));
    drain(0);
  endtask

  // waits for a stretch in which the running period cannot advance the epoch, so that a period
  // written now leaves the epoch known
  task automatic wait_epoch_steady(int span);
    longint low;
    longint high;
    longint later_low;
    longint later_high;
    for (int i = 0; i < 1000; i++) begin
      sb.epochs.bounds(cycle, low, high);
      sb.epochs.bounds(cycle + span, later_low, later_high);
      if (low == later_high)
        return;
      wait_cycles(1);
    end
    fail($sformatf("bench error: the epoch is never certain for %0d cycles", span));
  endtask

  task automatic push_full(int q);
    queue_flags[2][q] = queue_flags[2][q] % 3 + 1;
    push_on(0, 2, q, 40);
  endtask

  // grants are disabled on slice 2 while bursts that it took before still wait behind its stalled
  // lane, the last of them empty answers, and a grant for the slice waits at the top; the slice
  // must take no grant while those bursts end
  task automatic grants_held_in_bursts();
    int taken;
    lane_held[2] = 1;
    for (int i = 0; i < 8; i++) begin
      push_descriptor(2, 2, 64);
      push_descriptor(2, 3, 64);
    end
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    grant(0, 2, 2, 4);
    grant(1, 2, 3, 4);
    for (int k = 1; k <= 3; k++)
      grant(k % GRANT_STREAMS, 2, 8 * k + 2, 1);
    wait_cycles(40);
    config_write(2, SLICE_CONTROL, 32'h0000_0001);
    wait_packets();
    responses.delete();
    config_access(0, 2, SLICE_GNT_COUNT, 0, 0);
    wait_packets();
    taken = responses.size() > 0 ? int'(responses[0][31:0]) : -1;
    if (taken != sb.gnt_count[2])
      fail($sformatf("bench error: slice 2 took %0d grants before they were disabled, %0d offered", taken, sb.gnt_count[2]));
    grant(0, 2, 34, 1);
    wait_cycles(20);
    lane_held[2] = 0;
    wait_cycles(60);
    responses.delete();
    config_access(0, 2, SLICE_GNT_COUNT, 0, 0);
    wait_packets();
    check_count("GNT_COUNT of slice 2 with grants disabled while its bursts end", 0, taken);
    config_write(2, SLICE_CONTROL, 32'h0000_0003);
    wait_packets();
  endtask

  task automatic check_count(string name, int index, int expected);
    if (responses.size() <= index)
      fail($sformatf("%s: no response", name));
    else if (responses[index][31:0] != 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, responses[index][31:0], expected));
  endtask

  task automatic run_fill();
    int queues[$];
    int count;
    int free;
    int closed;
    pack_state_t states[QUEUES];
    int low_run;
    int index;
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();

    // stream 1 alone fills slice 0, so the slice takes the words in stream order
    for (int q = 1; q < QUEUES; q += STREAMS)
      queues.push_back(q);
    fill_log.delete();
    low_run = 0;
    index = 0;
    while (low_run < 64) begin
      if (enq_fifo[1].size() < 4) begin
        int q;
        q = queues[index % queues.size()];
        new_header(0, q);
        push_descriptor(0, q, $urandom_range(120, 1));
        index++;
      end
      wait_cycles(1);
      low_run = enq_ready[1] ? 0 : low_run + 1;
      if (cycle > 6000) begin
        fail("slice 0 never filled");
        break;
      end
    end
    enq_fifo[1].delete();
    enq_fifo_exact[1].delete();
    responses.delete();
    config_access(0, 0, SLICE_ENQ_COUNT, 0, 0);
    config_access(0, 0, SLICE_FREE_WORDS, 0, 0);
    wait_packets();
    if (responses.size() != 2) begin
      fail("fill: missing responses");
    end else begin
      count = int'(responses[0][31:0]);
      free = int'(responses[1][31:0]);
      closed = 0;
      for (int q = 0; q < QUEUES; q++)
        states[q] = pack_reset();
      // replay the first ENQ_COUNT descriptors in the order the slice took them
      for (int i = 0; i < count && i < fill_log.size(); i++) begin
        int size;
        header_t word_header;
        int word;
        int q;
        q = int'(fill_log[i][51:45]);
        pack_step(states[q], make_header(fill_log[i][44:36], fill_log[i][35:32], 0), size, word_header, word);
      end
      for (int q = 0; q < QUEUES; q++)
        closed += states[q].word;
      $display("NOTE fill: slice 0 took %0d of %0d descriptors, %0d words closed, FREE_WORDS %0d",
               count, fill_log.size(), closed, free);
      if (count > fill_log.size() || count < fill_log.size() - 12)
        fail($sformatf("fill: ENQ_COUNT %0d against %0d accepted at the top", count, fill_log.size()));
      if (free != FREE_AFTER_RESET - closed)
        fail($sformatf("fill: FREE_WORDS %0d, expected %0d", free, FREE_AFTER_RESET - closed));
      if (free > RESERVE_WORDS)
        fail($sformatf("fill: enqueue stopped with %0d free words", free));
      if (closed < BANK_WORDS - QUEUES - RESERVE_WORDS)
        fail($sformatf("fill: only %0d words stored", closed));
    end
    fill_churn(queues);
    refill_half(queues);
    drain(0);
    closing_reads();
    sent_words_freed();
    final_checks();
  endtask

  // the full slice keeps taking descriptors while grants free words, so words are freed and taken
  // again at the reserve; the words freed first are then the next to be taken
  task automatic fill_churn(int queues[$]);
    int index;
    int held;
    held = 0;
    index = 0;
    for (int i = 0; i < 400; i++) begin
      if (enq_fifo[1].size() < 4) begin
        int q;
        q = queues[$urandom_range(queues.size() - 1)];
        new_header(0, q);
        push_descriptor(0, q, $urandom_range(120, 1));
      end
      if (i % 10 == 0) begin
        grant(index % GRANT_STREAMS, 0, queues[index % queues.size()], 4);
        index++;
      end
      wait_cycles(1);
      if (!enq_ready[1])
        held++;
    end
    enq_fifo[1].delete();
    enq_fifo_exact[1].delete();
    $display("NOTE fill: %0d grants beside the full slice, enq_ready of stream 1 low in %0d of 400 cycles", index, held);
    if (held < 40)
      fail($sformatf("bench error: fill: the slice was held at its reserve in only %0d cycles", held));
  endtask

  // every other queue of the fill is drained and the slice is filled again, so that the words that
  // those queues leave all over the banks are taken again while the other queues still hold theirs
  task automatic refill_half(int queues[$]);
    int emptied[$];
    int low_run;
    int index;
    foreach (queues[i])
      if (i % 4 == 0)
        emptied.push_back(queues[i]);
    for (int round = 0; round < 100; round++) begin
      int left;
      int issued;
      wait_grants();
      wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
      left = 0;
      issued = 0;
      foreach (emptied[i])
        if (sb.queues[0][emptied[i]].waiting() > 0) begin
          left += sb.queues[0][emptied[i]].waiting();
          repeat (sb.queues[0][emptied[i]].waiting() / 8 + 1) begin
            grant(issued % GRANT_STREAMS, 0, emptied[i], 4);
            issued++;
          end
        end
      if (left == 0)
        break;
    end

    low_run = 0;
    index = 0;
    while (low_run < 64) begin
      if (enq_fifo[1].size() < 4) begin
        int q;
        q = queues[index % queues.size()];
        new_header(0, q);
        push_descriptor(0, q, $urandom_range(120, 1));
        index++;
      end
      wait_cycles(1);
      low_run = enq_ready[1] ? 0 : low_run + 1;
      if (index > 4000) begin
        fail("fill: slice 0 never filled again");
        break;
      end
    end
    enq_fifo[1].delete();
    enq_fifo_exact[1].delete();
    $display("NOTE fill: %0d queues drained and the slice filled again with %0d descriptors", emptied.size(), index);
  endtask

  // a word closes while a burst reads it as its head (two cells) or through the link of a closed
  // head word (four cells); the fill has left other queues' words at every bank address, so a read
  // that reaches the bank before the closed word does returns another queue's descriptors
  task automatic closing_reads();
    int queues[$];
    int offsets[$];
    bit linked[$];
    int realized[2][int];
    int q;
    q = 64;
    for (int variant = 0; variant < 2; variant++)
      for (int offset = CLOSING_OFFSET_LOW; offset <= CLOSING_OFFSET_HIGH; offset++) begin
        while (q % STREAMS == 1)
          q++;
        queues.push_back(q);
        offsets.push_back(offset);
        linked.push_back(variant == 1);
        q++;
      end

    // every queue gets a closed word of two descriptors and an open word of two
    foreach (queues[i])
      repeat (4) begin
        new_header(0, queues[i]);
        push_descriptor(0, queues[i], 200);
      end
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    // without a link, the closed word is sent first so that the head is the open word
    foreach (queues[i])
      if (!linked[i])
        grant(i % GRANT_STREAMS, 0, queues[i], 2);
    wait_bursts();
    wait_cycles(8);

    // the closing descriptor and the grant at the given offset between their top acceptances
    foreach (queues[i]) begin
      int cells;
      int stream;
      int offset;
      cells = linked[i] ? 4 : 2;
      stream = stream_of(queues[i]);
      at_negedge();
      new_header(0, queues[i]);
      if (offsets[i] >= 0) begin
        push_descriptor(0, queues[i], 200);
        repeat (offsets[i]) at_negedge();
        grant(0, 0, queues[i], cells);
      end else begin
        grant(0, 0, queues[i], cells);
        repeat (-offsets[i]) at_negedge();
        push_descriptor(0, queues[i], 200);
      end
      wait_bursts();
      offset = int'(gnt_accepted_at[0] - enq_accepted_at[stream]);
      realized[linked[i]][offset] = 1;
      if (sb.history[0].size() == 0 || sb.history[0][sb.history[0].size() - 1].queue != queues[i])
        fail($sformatf("closing reads: no burst of queue %0d", queues[i]));
      else if (sb.history[0][sb.history[0].size() - 1].slot_requests != cells)
        fail($sformatf("closing reads: queue %0d sent %0d requests with slots for %0d cells",
                       queues[i], sb.history[0][sb.history[0].size() - 1].slot_requests, cells));
      wait_cycles(8);
    end
    for (int variant = 0; variant < 2; variant++) begin
      string text;
      text = "";
      foreach (realized[variant][offset])
        text = {text, $sformatf(" %0d", offset)};
      $display("NOTE fill: closing word read %s at grant minus descriptor offsets%s",
               variant == 1 ? "through a link" : "as the head", text);
      if (realized[variant].size() < CLOSING_OFFSET_HIGH - CLOSING_OFFSET_LOW - 1)
        fail($sformatf("bench error: closing reads met only %0d offsets", realized[variant].size()));
    end
  endtask

  // eight descriptors of one header fill a closed word and a full open word, and a ninth closes the
  // open word around a grant that sends both words; once the slice is quiet neither word may still
  // be counted, whichever side of the burst's end the close falls on
  task automatic sent_words_freed();
    int queues[$];
    int cells[$];
    int offsets[$];
    int realized[2][int];
    int q;
    drain(0);
    q = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int offset = SENT_OFFSET_LOW; offset <= SENT_OFFSET_HIGH; offset++) begin
        while (q % STREAMS == 1)
          q++;
        queues.push_back(q);
        cells.push_back(2 + variant);
        offsets.push_back(offset);
        q++;
      end
    foreach (queues[i]) begin
      queue_page[0][queues[i]] = 9'd0;
      queue_flags[0][queues[i]] = 4'd3;
      repeat (8)
        push_descriptor(0, queues[i], 20);
    end
    wait_sources();
    wait_cycles(30);

    // the grant at the given offset from the ninth descriptor, both counted at the top
    foreach (queues[i]) begin
      int stream;
      int offset;
      int expected;
      stream = stream_of(queues[i]);
      at_negedge();
      if (offsets[i] >= 0) begin
        push_descriptor(0, queues[i], 20);
        repeat (offsets[i]) at_negedge();
        grant(0, 0, queues[i], cells[i]);
      end else begin
        grant(0, 0, queues[i], cells[i]);
        repeat (-offsets[i]) at_negedge();
        push_descriptor(0, queues[i], 20);
      end
      wait_bursts();
      wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
      offset = int'(gnt_accepted_at[0] - enq_accepted_at[stream]);
      realized[cells[i] - 2][offset] = 1;
      responses.delete();
      config_access(0, 0, SLICE_FREE_WORDS, 0, 0);
      wait_packets();
      expected = sb.free_words(0);
      if (expected < 0)
        fail($sformatf("bench error: sent words: FREE_WORDS of slice 0 not known after queue %0d", queues[i]));
      else if (responses.size() != 1)
        fail("sent words: missing response");
      else if (int'(responses[0][31:0]) != expected)
        fail($sformatf("sent words: FREE_WORDS %0d after a %0d-cell grant of queue %0d at grant minus descriptor offset %0d, expected %0d",
                       responses[0][31:0], cells[i], queues[i], offset, expected));
    end
    for (int variant = 0; variant < 2; variant++) begin
      string text;
      text = "";
      foreach (realized[variant][offset])
        text = {text, $sformatf(" %0d", offset)};
      $display("NOTE fill: sent words freed after %0d-cell grants at grant minus descriptor offsets%s", variant + 2, text);
      if (realized[variant].size() < SENT_OFFSET_HIGH - SENT_OFFSET_LOW - 1)
        fail($sformatf("bench error: sent words met only %0d offsets", realized[variant].size()));
    end
  endtask

  task automatic run_empty();
    // credit from empty answers, capped at four
    grant(0, 0, 3, 4);
    wait_bursts();
    grant(0, 0, 3, 2);
    wait_bursts();
    grant(1, 0, 3, 3);
    grant(0, 0, 5, 1);
    grant(1, 0, 5, 1);
    wait_bursts();
    for (int i = 0; i < 10; i++)
      push_descriptor(0, 3, 200);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    grant(0, 0, 3, 1);
    wait_bursts();

    // short bursts on nearly empty queues
    push_descriptor(0, 4, 30);
    push_descriptor(1, 4, 30);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    grant(0, 0, 4, 3);
    grant(1, 1, 4, 4);
    wait_bursts();
    grant(0, 0, 4, 1);
    wait_bursts();
    push_descriptor(0, 4, 150);
    push_descriptor(0, 4, 150);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    grant(1, 0, 4, 1);
    wait_bursts();

    // racing enqueues and grants on a few queues
    for (int i = 0; i < 400; i++) begin
      int q;
      q = $urandom_range(15);
      if ($urandom_range(99) < 30) begin
        if ($urandom_range(99) < 20)
          new_header(0, q);
        push_descriptor(0, q, pick_length(1));
      end
      if ($urandom_range(99) < 25)
        grant($urandom_range(1), 0, $urandom_range(15), $urandom_range(4, 1));
      if ($urandom_range(99) < 10)
        grant($urandom_range(1), 1 + $urandom_range(6), $urandom_range(127), $urandom_range(4, 1));
      wait_cycles(1);
    end
    final_checks();
    if (sb.credit_cap_seen == 0 || sb.credit_burst_seen == 0)
      fail("bench error: credit cap or credit burst not exercised");
  endtask

  // stream s feeds slice s with its queues in turn, each descriptor with a new header, so that a
  // queue's words hold two descriptors and every second round closes a word in every queue
  task automatic push_closes_round(int queues);
    for (int q = 0; q < queues; q++)
      for (int s = 1; s < SLICES; s++) begin
        new_header(s, q);
        enq_fifo[s].push_back(make_descriptor(s, q, $urandom_range(100, 1)));
        enq_fifo_exact[s].push_back(1'b1);
      end
  endtask

  // after round 0, odd rounds close a word with every descriptor: rounds 1 to 4 form phase a, with
  // bursts in closed words only, and rounds 5 to 7 phase b, with bursts that also reach open words;
  // slices 1 to 7 take part, each fed by its own stream
  task automatic run_closes();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();
    drained_closes();

    // two closed words and one open descriptor in every queue
    repeat (5)
      push_closes_round(QUEUES);
    wait_sources_enqueue();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    sb.log_bursts = 1;
    closes_closed_only = 1;
    planner_exact = 1;
    start_planner(SLICES, QUEUES);
    wait_cycles(TRAIN_DELAY);
    closes_logging = 1;
    repeat (CLOSES_ROUNDS)
      push_closes_round(QUEUES);
    push_closes_round(32);
    while (closes_taken[1].size() < CLOSES_PHASE_B)
      wait_cycles(1);
    planner_exact = 0;
    wait_sources_enqueue();
    closes_logging = 0;
    stop_sources();
    sb.log_bursts = 0;
    closes_closed_only = 0;
    for (int s = 1; s < SLICES; s++)
      check_closes(s);
    final_checks();
    empty_reads_beside_closes();
    final_checks();

    // bursts reading open words beside a close every cycle, after a reset,
    // since the earlier parts fed slice 0's queues from other streams
    at_negedge();
    apply_reset(12);
    wait_ready();
    run_open_reads();
    descriptors_behind_waiting_closes(3, 3);
    descriptors_behind_waiting_closes(0, 1);
    closes_behind_burst_reads(3, 3, 3, BEHIND_ONE_CLOSER, BEHIND_FIRST_GRANT);
    closes_behind_burst_reads(3, 3, 2, BEHIND_ONE_CLOSER, BEHIND_FIRST_GRANT);
    closes_behind_burst_reads(0, 1, 3, BEHIND_ONE_CLOSER, BEHIND_FIRST_GRANT);
    closes_behind_burst_reads(0, 1, 2, BEHIND_ONE_CLOSER, BEHIND_FIRST_GRANT);

    // a close again while the queue's close waits, then appends of two waiting queues
    closes_behind_burst_reads(3, 3, 3, BEHIND_ONE_CLOSER, BEHIND_AGAIN_GRANT);
    closes_behind_burst_reads(3, 3, 2, BEHIND_TWO_CLOSERS, BEHIND_PARK_GRANT);
    closes_behind_burst_reads(0, 1, 3, BEHIND_ONE_CLOSER, BEHIND_AGAIN_GRANT);
    closes_behind_burst_reads(0, 1, 2, BEHIND_TWO_CLOSERS, BEHIND_PARK_GRANT);
    bursts_beside_waiting_closes(0, 1);
  endtask

  // slice s, fed by stream n alone from reset: one descriptor of queue 0 (page 7), then four of
  // queues 16 to 21 in turn, whose pages take 1, 2 and 3 in turn, so that many closes wait at once
  // while 1-cell grants of queue 0 wait back to back and its bursts read its open word; the
  // scoreboard's latency rule must hold for every burst, however the descriptors are taken
  task automatic bursts_beside_waiting_closes(int s, int n);
    enqueue_word_t train[$];
    int closes_sent[QUEUES];
    int closer;
    int errors_before;

    at_negedge();
    apply_reset(12);
    wait_ready();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();

    queue_page[s][BEHIND_READER] = 9'(BEHIND_READER_PAGE);
    queue_flags[s][BEHIND_READER] = 4'd0;
    closes_sent = '{default: 0};
    for (int j = 0; j < CROWD_QUEUES; j++)
      queue_flags[s][CROWD_FIRST + j] = 4'd0;
    closer = 0;
    for (int i = 0; i < BEHIND_DESCRIPTORS; i++) begin
      if (i % (CROWD_RUN + 1) == 0) begin
        train.push_back(make_descriptor(s, BEHIND_READER, HELD_LENGTH));
      end else begin
        int q;
        q = CROWD_FIRST + closer % CROWD_QUEUES;
        queue_page[s][q] = 9'(1 + closes_sent[q] % 3);
        closes_sent[q]++;
        closer++;
        train.push_back(make_descriptor(s, q, HELD_LENGTH));
      end
    end

    errors_before = errors;
    open_offered = '{default: 0};
    open_taken = '{default: 0};
    open_counting = 1;
    at_negedge();
    for (int t = 0; t == 0 || enq_fifo[n].size() > 0 || enq_busy[n]; t++) begin
      if (t == 0)
        foreach (train[i]) begin
          enq_fifo[n].push_back(train[i]);
          enq_fifo_exact[n].push_back(1'b1);
        end
      if (t >= CROWD_GRANT && gnt_fifo[0].size() == 0)
        grant(0, s, BEHIND_READER, 1);
      at_negedge();
    end
    open_counting = 0;
    wait_bursts();
    $display("NOTE closes: bursts beside waiting closes, stream %0d to slice %0d took %0d descriptors in %0d offered cycles, %0d errors",
             n, s, open_taken[n], open_offered[n], errors - errors_before);
    final_checks();
  endtask

  // slice 0, fed by stream 1 alone from reset: queues 0 to 9 get open words of three slots, and while
  // 4-cell grants for queues that never held a descriptor are read, descriptors with a third header
  // close those ten words one a cycle and start words on further queues; a read of a word that holds
  // no slot needs no read port, so the slice must take a descriptor every cycle
  task automatic empty_reads_beside_closes();
    int gaps[GRANT_STREAMS][5];
    logic [8:0] first_page[EMPTY_CLOSING];
    logic [3:0] first_flags[EMPTY_CLOSING];
    enqueue_word_t train[$];
    longint grant_at[GRANT_STREAMS];
    int gap_index[GRANT_STREAMS];
    int next_empty;
    int reads;
    longint span;
    gaps = '{'{2, 5, 3, 6, 4}, '{3, 6, 2, 4, 5}};

    at_negedge();
    apply_reset(12);
    wait_ready();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();

    // one header, then a second one that takes two slots
    for (int q = 0; q < EMPTY_CLOSING; q++) begin
      first_page[q] = queue_page[0][q];
      first_flags[q] = queue_flags[0][q];
      push_on(1, 0, q, 60);
    end
    wait_cycles(EMPTY_SECOND_AT);
    for (int q = 0; q < EMPTY_CLOSING; q++) begin
      new_header(0, q);
      push_on(1, 0, q, 60);
    end
    wait_sources_enqueue();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    // a third header closes each word, then words start on other queues
    for (int q = 0; q < EMPTY_CLOSING; q++) begin
      do
        new_header(0, q);
      while (queue_page[0][q] == first_page[q] && queue_flags[0][q] == first_flags[q]);
      train.push_back(make_descriptor(0, q, 60));
    end
    for (int q = EMPTY_CLOSING; q < EMPTY_CLOSING + EMPTY_STARTING; q++)
      train.push_back(make_descriptor(0, q, 60));

    // grants for queues that never held a descriptor, on both streams, and the train among them at
    // one descriptor a cycle on stream 1, whose lost cycles at the slice show at the pins
    rate_taken.delete();
    rate_logging = 1;
    sb.log_bursts = 1;
    grant_at = '{0, 1};
    gap_index = '{0, 0};
    next_empty = EMPTY_FIRST_GRANTED;
    at_negedge();
    for (int t = 0; t < EMPTY_GRANT_CYCLES; t++) begin
      for (int g = 0; g < GRANT_STREAMS; g++)
        if (t == grant_at[g]) begin
          grant(g, 0, next_empty, 4);
          next_empty++;
          grant_at[g] += gaps[g][gap_index[g]];
          gap_index[g] = (gap_index[g] + 1) % 5;
        end
      if (t == EMPTY_TRAIN_AT)
        foreach (train[i]) begin
          enq_fifo[1].push_back(train[i]);
          enq_fifo_exact[1].push_back(1'b1);
        end
      at_negedge();
    end
    wait_sources_enqueue();
    rate_logging = 0;
    wait_bursts();
    sb.log_bursts = 0;

    span = rate_taken[rate_taken.size() - 1] - rate_taken[0] + 1;
    reads = 0;
    foreach (sb.burst_log[0][i])
      if (sb.burst_log[0][i].first_lane >= rate_taken[0] && sb.burst_log[0][i].first_lane <= rate_taken[rate_taken.size() - 1] + 8)
        reads++;
    sb.burst_log[0].delete();
    $display("NOTE closes: reads of empty queues, slice 0 took %0d descriptors in %0d cycles with %0d empty queues read",
             rate_taken.size(), span, reads);
    if (rate_taken.size() < EMPTY_CLOSING + EMPTY_STARTING)
      fail($sformatf("bench error: reads of empty queues: only %0d descriptors measured", rate_taken.size()));
    else if (span > longint'(rate_taken.size()))
      fail($sformatf("reads of empty queues: slice 0 took %0d descriptors in %0d cycles while its words closed",
                     rate_taken.size(), span));
    if (reads < 4)
      fail($sformatf("bench error: reads of empty queues: only %0d grants read beside the closes", reads));
  endtask

  // slice 0 closes open words that bursts have sent in full while other bursts hold its open-word
  // read port: each closing queue (even below 64, odd above) gets a two-slot descriptor that closes
  // such a word of three slots and a one-slot descriptor behind it, in consecutive cycles on stream
  // 1, while one-cell grants for the other queues, whose heads are in their open words, arrive at the
  // full rate; a close of a drained word reads nothing and does not wait, so the slice must take a
  // descriptor every cycle
  task automatic drained_closes();
    int closing[$];
    int reading[$];
    logic [8:0] word_page[QUEUES];
    logic [3:0] word_flags[QUEUES];
    enqueue_word_t train[$];
    int reads;
    longint span;
    for (int q = 0; q < QUEUES; q += 2) begin
      closing.push_back(q < QUEUES / 2 ? q : q + 1);
      reading.push_back(q < QUEUES / 2 ? q + 1 : q);
    end

    // open words of three slots on the even queues and of two on the odd ones
    foreach (closing[i]) begin
      word_page[closing[i]] = queue_page[0][closing[i]];
      word_flags[closing[i]] = queue_flags[0][closing[i]];
      push_on(1, 0, closing[i], 60);
      new_header(0, closing[i]);
      push_on(1, 0, closing[i], 60);
    end
    foreach (reading[i])
      repeat (2)
        push_on(1, 0, reading[i], 200);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    // one request sends both descriptors of an even queue
    foreach (closing[i])
      grant(i % GRANT_STREAMS, 0, closing[i], 1);
    wait_bursts();
    wait_cycles(20);

    foreach (closing[i]) begin
      do
        new_header(0, closing[i]);
      while (queue_page[0][closing[i]] == word_page[closing[i]] && queue_flags[0][closing[i]] == word_flags[closing[i]]);
      train.push_back(make_descriptor(0, closing[i], 60));
      train.push_back(make_descriptor(0, closing[i], 60));
    end

    // each odd queue is granted twice, one descriptor a burst, and the closes follow at the full rate
    rate_taken.delete();
    rate_logging = 1;
    sb.log_bursts = 1;
    for (int round = 0; round < 2; round++)
      foreach (reading[i])
        grant((round + i) % GRANT_STREAMS, 0, reading[i], 1);
    offer_train(1, train);
    wait_bursts();
    rate_logging = 0;
    sb.log_bursts = 0;

    span = rate_taken[rate_taken.size() - 1] - rate_taken[0] + 1;
    reads = 0;
    foreach (sb.burst_log[0][i])
      if (sb.burst_log[0][i].open_read && sb.burst_log[0][i].first_lane >= rate_taken[0] &&
          sb.burst_log[0][i].first_lane <= rate_taken[rate_taken.size() - 1] + 8)
        reads++;
    sb.burst_log[0].delete();
    $display("NOTE closes: drained closes, slice 0 took %0d descriptors in %0d cycles with %0d bursts reading open words",
             rate_taken.size(), span, reads);
    if (rate_taken.size() < closing.size())
      fail($sformatf("bench error: drained closes: only %0d descriptors measured", rate_taken.size()));
    else if (span > longint'(rate_taken.size()))
      fail($sformatf("drained closes: slice 0 took %0d descriptors in %0d cycles while bursts read open words",
                     rate_taken.size(), span));
    if (reads < closing.size())
      fail($sformatf("bench error: drained closes: only %0d bursts read open words beside the closes", reads));
    drain(0);
  endtask

  task automatic check_closes(int s);
    longint taken[$];
    longint phase_a_from;
    longint phase_b_from;
    longint phase_b_to;
    string rounds;
    int grants;
    int open_reads;
    int latency_max;
    int cycles;
    taken = closes_taken[s];
    if (taken.size() != CLOSES_ROUNDS * QUEUES + 32) begin
      fail($sformatf("closes: stream %0d took %0d descriptors, %0d pushed", s, taken.size(), CLOSES_ROUNDS * QUEUES + 32));
      return;
    end
    phase_a_from = taken[QUEUES];
    phase_b_from = taken[CLOSES_PHASE_B];
    phase_b_to = taken[CLOSES_ROUNDS * QUEUES];

    // phase a: one descriptor a cycle in every round, bursts in closed words only
    rounds = "";
    for (int k = 1; k < CLOSES_PHASE_B / QUEUES; k++) begin
      cycles = int'(taken[(k + 1) * QUEUES] - taken[k * QUEUES]);
      rounds = {rounds, $sformatf(" %0d", cycles)};
      if (real'(QUEUES) < 0.99 * real'(cycles))
        fail($sformatf("closes: slice %0d took %0d descriptors of round %0d in %0d cycles, with bursts in closed words only",
                       s, QUEUES, k, cycles));
    end
    grants = 0;
    latency_max = 0;
    foreach (sb.burst_log[s][i]) begin
      burst_record_t b;
      b = sb.burst_log[s][i];
      if (b.accepted >= phase_a_from && b.accepted < phase_b_from) begin
        grants++;
        if (b.latency > latency_max)
          latency_max = b.latency;
      end
      if (b.open_read && b.accepted + GRANT_STAGES <= phase_b_from && b.last_lane >= phase_a_from - 64)
        fail($sformatf("bench error: closes: a burst of slice %0d accepted at %0d may read an open word in phase a", s, b.accepted));
    end
    if (grants < 20)
      fail($sformatf("bench error: closes: only %0d grants for slice %0d in phase a", grants, s));

    // phase b: a burst reads its queue's open word at most once and that read goes before a close,
    // which waits in the close queue, so with a close due every cycle each burst that may have read
    // an open word costs at most one enqueue cycle; appends need no read, so round 4 leaves the close
    // queue empty, and one cycle is allowed for the window's edge
    open_reads = 0;
    foreach (sb.burst_log[s][i])
      if (sb.burst_log[s][i].open_read && sb.burst_log[s][i].accepted <= phase_b_to &&
          sb.burst_log[s][i].last_lane >= phase_b_from - 64)
        open_reads++;
    cycles = int'(phase_b_to - phase_b_from);
    $display("NOTE closes: slice %0d, phase a %0d grants, latency at most %0d, rounds of %0d descriptors in%s cycles; phase b %0d descriptors in %0d cycles with %0d bursts that may read an open word",
             s, grants, latency_max, QUEUES, rounds, CLOSES_ROUNDS * QUEUES - CLOSES_PHASE_B, cycles, open_reads);
    if (cycles - (CLOSES_ROUNDS * QUEUES - CLOSES_PHASE_B) > open_reads + 1)
      fail($sformatf("closes: slice %0d took %0d descriptors in %0d cycles with %0d bursts that may read an open word",
                     s, CLOSES_ROUNDS * QUEUES - CLOSES_PHASE_B, cycles, open_reads));
    if (open_reads < 10)
      fail($sformatf("bench error: closes: only %0d bursts of slice %0d reach an open word in phase b", open_reads, s));
  endtask

  // descriptors offered one a cycle on stream n, which reach the slice from the third cycle after
  // the first of the grants queued just before them
  task automatic offer_train(int n, enqueue_word_t words[$]);
    wait_cycles(TRAIN_DELAY);
    foreach (words[i]) begin
      enq_fifo[n].push_back(words[i]);
      enq_fifo_exact[n].push_back(1'b1);
    end
  endtask

  task automatic wait_sources_enqueue();
    int limit;
    limit = 0;
    forever begin
      bit empty;
      empty = 1;
      for (int n = 0; n < STREAMS; n++)
        if (enq_fifo[n].size() > 0 || enq_busy[n])
          empty = 0;
      if (empty)
        break;
      wait_cycles(1);
      if (++limit > 5000) begin
        fail("enqueue sources never emptied");
        finish_run();
      end
    end
  endtask

  // back-to-back bursts of mixed size, often to one queue, with both grant streams on slice 0
  task automatic run_bursts();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();
    bank_read_closes();
    for (int i = 0; i < 64; i++)
      for (int q = 0; q < 8; q++) begin
        if ($urandom_range(99) < 30)
          new_header(0, q);
        push_descriptor(0, q, pick_length(1));
      end
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    sb.measure_from = cycle;
    planner_same_queue = 1;
    start_planner(1, 8);
    wait_cycles(500);
    stop_sources();
    $display("NOTE bursts: request rate %0.2f%% over %0d outstanding cycles of slice 0, latency at most %0d over %0d grants",
             100.0 * real'(sb.outstanding_requests[0]) / real'(sb.outstanding_cycles[0] > 0 ? sb.outstanding_cycles[0] : 1),
             sb.outstanding_cycles[0], sb.latency_max, sb.latency_samples);
    if (sb.outstanding_cycles[0] < 200)
      fail("bench error: too few back-to-back bursts");
    final_checks();
  endtask

  // slices 1 to 7, each fed by its own stream, append to the open words of sixteen queues and close
  // three or four of them while one-cell bursts read closed head words back to back, and no burst
  // reads an open word, so the slice must take a descriptor every cycle; the readers are the queues
  // 8r + b and the writers the queues 8r + b + 4, whose first words the slice places in bank b after
  // reset, and each slice closes after another number of appends
  task automatic bank_read_closes();
    enqueue_word_t train[$];
    int met;
    for (int s = 1; s < SLICES; s++)
      for (int r = 0; r < BANK_QUEUES; r++) begin
        repeat (9)
          push_on(s, s, 8 * r + read_bank(s), 60);
        repeat (3)
          push_on(s, s, 8 * r + read_bank(s) + 4, 60);
      end
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    met = 0;
    for (int s = 1; s < SLICES; s++) begin
      longint span;
      longint reads_from;
      longint reads_to;
      longint closes_at;
      int closes;
      int bank;
      int after;
      closes = s < 4 ? BANK_CLOSES : BANK_CLOSES + 1;
      bank = read_bank(s);
      after = bank == 1 ? 1 : 0;
      train.delete();
      for (int w = 0; w < BANK_QUEUES; w++) begin
        train.push_back(make_descriptor(s, 8 * w + bank + 4, 60));
        if (w == closes + s - 1)
          for (int c = 0; c < closes + after; c++)
            train.push_back(make_descriptor(s, 8 * (c < closes ? c : closes - 1) + bank + 4, 60));
      end
      for (int w = 0; w < BANK_QUEUES; w++)
        train.push_back(make_descriptor(s, 8 * w + (bank == 1 ? 3 : 1), 60));
      rate_taken.delete();
      rate_stream = s;
      rate_logging = 1;
      sb.log_bursts = 1;
      for (int r = 0; r < BANK_QUEUES; r++)
        grant(r % GRANT_STREAMS, s, 8 * r + bank, 1);
      offer_train(s, train);
      wait_bursts();
      rate_logging = 0;
      sb.log_bursts = 0;
      rate_stream = 1;

      // a head word is read two cycles after the slice takes its grant, and a descriptor reaches the
      // slice three cycles after the pins take it
      reads_from = -1;
      reads_to = -1;
      foreach (sb.burst_log[s][i]) begin
        longint read;
        read = sb.burst_log[s][i].first_lane - REQUEST_STAGES - SLICE_LATENCY_IDLE + 2;
        if (reads_from < 0 || read < reads_from)
          reads_from = read;
        if (read > reads_to)
          reads_to = read;
      end
      sb.burst_log[s].delete();
      span = rate_taken[rate_taken.size() - 1] - rate_taken[0] + 1;
      // with no cycle lost, the last close reaches the slice one cycle ahead of each descriptor after it
      closes_at = rate_taken[rate_taken.size() - 1] + ENQUEUE_STAGES - (2 * BANK_QUEUES - closes - s + after);
      $display("NOTE bursts: slice %0d took %0d descriptors in %0d cycles at its pins, %0d closes in bank %0d at the slice from %0d, head reads from %0d to %0d",
               s, rate_taken.size(), span, closes, bank, closes_at - closes + 1, reads_from, reads_to);
      if (rate_taken.size() < BANK_QUEUES)
        fail($sformatf("bench error: closes beside bank reads: only %0d descriptors of slice %0d measured", rate_taken.size(), s));
      else if (span > longint'(rate_taken.size()))
        fail($sformatf("closes beside bank reads: slice %0d took %0d descriptors in %0d cycles", s, rate_taken.size(), span));
      if (closes_at - closes + 1 >= reads_from && closes_at <= reads_to)
        met++;
    end
    if (met == 0)
      fail("bench error: closes beside bank reads: no slice closed a word while its bursts read");
    drain(0);
  endtask

  // slice 1 reads bank 0, slices 2 and 3 bank 1, where the last closed queue takes an append right
  // after its close, and slices 4 to 7 bank 2, where four closes fill the write buffer
  function automatic int read_bank(int s);
    return s < 2 ? 0 : (s < 4 ? 1 : 2);
  endfunction

  // enqueue, close and grant of one queue meeting at the slice, at every offset
  task automatic run_race();
    int q;
    q = 0;
    for (int scenario = 0; scenario < 4; scenario++)
      for (int offset = -6; offset <= 10; offset++) begin
        int count;
        count = scenario == 0 ? 0 : (scenario == 1 ? 2 : (scenario == 2 ? 2 : 5));
        for (int i = 0; i < count; i++) begin
          if (scenario == 2 || scenario == 3)
            new_header(0, q);
          push_descriptor(0, q, $urandom_range(90, 10));
        end
        q++;
      end
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    q = 0;
    for (int scenario = 0; scenario < 4; scenario++)
      for (int offset = -6; offset <= 10; offset++) begin
        at_negedge();
        if (scenario >= 2)
          new_header(0, q);
        // the descriptor reaches the slice 3 cycles after the top, the grant 2
        if (offset >= 0) begin
          push_descriptor(0, q, $urandom_range(90, 10));
          repeat (offset) at_negedge();
          grant(q % 2, 0, q, scenario == 3 ? 2 : 1);
        end else begin
          grant(q % 2, 0, q, scenario == 3 ? 2 : 1);
          repeat (-offset) at_negedge();
          push_descriptor(0, q, $urandom_range(90, 10));
        end
        q++;
        repeat (4) at_negedge();
      end
    wait_bursts();
    waiting_close_links(1);
    held_close_reuse();
    idle_close_slot();
    final_checks();
  endtask

  // the word after a burst's second word is still closing, behind another close, when the head and
  // second word arrive, and the burst is next to start and wants that word at once
  task automatic waiting_close_links(int s);
    int linked[$];
    int closing[$];
    int reading[$];
    for (int r = 0; r < LINKED_CASES; r++) begin
      linked.push_back(12 * r + 6);
      closing.push_back(12 * r + 7);
      reading.push_back(12 * r + 8);
    end

    // queue words
    foreach (linked[r])
      repeat (11)
        push_on(1, s, linked[r], 60);
    foreach (closing[r])
      repeat (3)
        push_on(1, s, closing[r], 60);
    foreach (reading[r])
      repeat (2)
        push_on(1, s, reading[r], 200);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    // two closes, then the grants 1 to 4 cycles later
    foreach (linked[r]) begin
      // slice 1 has taken no grant before this task, and it takes its contexts in turn
      while ((grants_taken[s] + 1) % 6 != LINKED_CONTEXT) begin
        grant(0, s, 120 + grants_taken[s] % 8, 1);
        wait_bursts();
      end
      at_negedge();
      new_header(s, closing[r]);
      push_on(1, s, closing[r], 60);
      new_header(s, linked[r]);
      push_on(1, s, linked[r], 60);
      repeat (r + 1) at_negedge();
      grant(0, s, reading[r], 1);
      grant(0, s, linked[r], 4);
      wait_bursts();
    end
  endtask

  // Two closes wait while reading bursts hold the open-word port, and the first issues beside an
  // append, so the second waits behind the first one's held slot while a descriptor arrives every
  // cycle. A burst then sends the second word and frees its row, and closes of other queues take the
  // row again and close it before the waiting close writes it.
  task automatic held_close_reuse();
    for (int s = 2; s < SLICES; s++) begin
      int readers[$];
      int starters[$];
      int waiting;
      int closing;
      int filled;
      enqueue_word_t train[$];
      waiting = 8;
      closing = 9;
      filled = 0;
      for (int r = 0; r < 8; r++)
        readers.push_back(r);
      for (int p = 0; p < 12; p++)
        starters.push_back(16 + p);

      // queue words
      foreach (readers[r])
        repeat (2)
          push_on(s, s, readers[r], 200);
      repeat (3)
        push_on(s, s, waiting, 60);
      repeat (3)
        push_on(s, s, closing, 60);
      foreach (starters[p])
        repeat (3)
          push_on(s, s, starters[p], 60);
      wait_sources();
      wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

      // appends to fresh queues fill every cycle that carries no close
      repeat (s - 2)
        train.push_back(make_descriptor(s, 32 + filled++ % 16, 20));
      new_header(s, waiting);
      train.push_back(make_descriptor(s, waiting, 60));
      new_header(s, closing);
      train.push_back(make_descriptor(s, closing, 60));
      repeat (14)
        train.push_back(make_descriptor(s, 32 + filled++ % 16, 20));
      for (int round = 0; round < 3; round++)
        foreach (starters[p]) begin
          new_header(s, starters[p]);
          train.push_back(make_descriptor(s, starters[p], 60));
        end
      foreach (readers[r])
        grant(r % GRANT_STREAMS, s, readers[r], 1);
      grant(0, s, closing, 1);
      offer_train(s, train);
      wait_bursts();
      $display("NOTE race: slice %0d, closes of queues %0d and %0d after %0d appends, then closes of queues %0d to %0d",
               s, waiting, closing, s - 2, starters[0], starters[starters.size() - 1]);
    end
  endtask

  // two closes wait while reading bursts hold the open-word port, and a third one ends the train.
  // the first issues beside an append and keeps its slot in the holder, and the last close waits
  // behind the second and issues after the stream has gone idle, while the packer's input still
  // shows its closing descriptor, whose body a later append and a grant of that queue must read
  // back from the new word
  task automatic idle_close_slot();
    for (int round = 0; round < 3; round++)
      for (int s = 2; s < SLICES; s++) begin
        int base;
        int readers[$];
        int fresh[$];
        int first;
        int second;
        int last;
        int lead;
        int between;
        int filled;
        enqueue_word_t train[$];
        base = 48 + 24 * round;
        for (int r = 0; r < 8; r++)
          readers.push_back(base + r);
        first = base + 8;
        second = base + 9;
        last = base + 10;
        for (int f = 0; f < 13; f++)
          fresh.push_back(base + 11 + f);
        lead = round == 2 ? 2 : 0;
        between = s - 2 + (round == 1 ? 6 : 0);
        filled = 0;

        // queue words
        foreach (readers[r])
          repeat (2)
            push_on(s, s, readers[r], 200);
        repeat (3)
          push_on(s, s, first, 60);
        repeat (3)
          push_on(s, s, second, 60);
        repeat (3)
          push_on(s, s, last, 60);
        wait_sources();
        wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

        // closes, appends and the last close, then nothing
        repeat (lead)
          train.push_back(make_descriptor(s, fresh[filled++], 20));
        new_header(s, first);
        train.push_back(make_descriptor(s, first, 60));
        new_header(s, second);
        train.push_back(make_descriptor(s, second, 60));
        repeat (between)
          train.push_back(make_descriptor(s, fresh[filled++], 20));
        new_header(s, last);
        train.push_back(make_descriptor(s, last, 60));
        foreach (readers[r])
          grant(r % GRANT_STREAMS, s, readers[r], 1);
        offer_train(s, train);
        wait_bursts();
        wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

        // a second slot in the new word, so that the grant reads the word and not the first-slot table
        push_on(s, s, last, 60);
        wait_sources();
        wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
        grant(0, s, last, 4);
        wait_bursts();
      end
  endtask

  // every slot layout of a word and of a request
  task automatic run_layouts();
    int request_layouts[$] = '{1, 2, 4, 5, 7, 13, 14, 16, 22, 40};
    for (int i = 0; i < 160; i++)
      for (int s = 0; s < 2; s++)
        for (int q = 0; q < 8; q++) begin
          int r;
          r = $urandom_range(99);
          if (r < 45) begin
            logic [8:0] page;
            logic [3:0] flags;
            // alternate between two headers so that one-slot descriptors follow two-slot ones
            page = queue_page[s][q] ^ 9'h1;
            queue_page[s][q] = page;
          end
          push_descriptor(s, q, pick_length(1));
        end
    wait_sources();
    drain(1);
    foreach (request_layouts[i])
      if (!sb.request_layout_seen.exists(request_layouts[i]))
        fail($sformatf("layouts: request layout %0d never seen", request_layouts[i]));
    foreach (word_layouts_expected[i])
      if (!closed_word_layouts.exists(word_layouts_expected[i]))
        fail($sformatf("layouts: closed word layout %0d never formed", word_layouts_expected[i]));
    final_checks();
  endtask

  int word_layouts_expected[$] = '{40, 14, 16, 13, 5};

  // random enqueues, grants and lane stalls on six queues of slice 0, in phases of different rates,
  // header changes (closes with every second descriptor at the most) and epoch periods, with random
  // buffer offsets and scan_in changing every cycle
  task automatic run_random();
    int queues[6] = '{0, 1, 2, 3, 8, 9};
    random_offsets = 1;
    scan_noise = 1;
    if (!seed_given) begin
      random_phases(RANDOM_LEAD_PHASES, queues);
      void'($urandom(seed));
    end
    random_phases(RANDOM_PHASES, queues);
    if (!seed_given)
      foreach (CLOSING_SEEDS[k]) begin
        stall_lanes = 0;
        drain(0);
        void'($urandom(CLOSING_SEEDS[k]));
        closing_word_phases(CLOSING_PHASES[k]);
      end
    stall_lanes = 0;
    final_checks();
  endtask

  // queues 4 to 7 of slice 0 from empty, at most one descriptor a cycle, with new headers that close
  // words often, grants of up to 4 cells on both grant streams and a few grants for empty queues
  task automatic closing_word_phases(int phases);
    for (int phase = 0; phase < phases; phase++) begin
      int enqueue_pct;
      int header_pct;
      int grant_pct;
      int empty_pct;
      int cells;
      enqueue_pct = $urandom_range(90, 30);
      header_pct = $urandom_range(60);
      grant_pct = $urandom_range(70, 17);
      empty_pct = $urandom_range(5);
      cells = $urandom_range(4, 1);
      stall_lanes = phase % 2;
      $display("NOTE random: closing-word phase %0d, enqueue %0d%%, new header %0d%%, grants %0d%% of up to %0d cells, empty queues %0d%%",
               phase, enqueue_pct, header_pct, grant_pct, cells, empty_pct);
      repeat (RANDOM_PHASE_CYCLES) begin
        if ($urandom_range(99) < enqueue_pct) begin
          int q;
          q = 4 + $urandom_range(3);
          if (enq_fifo[stream_of(q)].size() < 4) begin
            if ($urandom_range(99) < header_pct)
              new_header(0, q);
            push_descriptor(0, q, pick_length(1));
          end
        end
        for (int g = 0; g < GRANT_STREAMS; g++) begin
          if ($urandom_range(99) < grant_pct && gnt_fifo[g].size() < 3)
            grant(g, 0, 4 + $urandom_range(3), $urandom_range(cells, 1));
          if ($urandom_range(99) < empty_pct && gnt_fifo[g].size() < 3)
            grant(g, 0, 100 + $urandom_range(27), $urandom_range(4, 1));
        end
        wait_cycles(1);
      end
    end
  endtask

  task automatic random_phases(int phases, int queues[6]);
    for (int phase = 0; phase < phases; phase++) begin
      int enqueue_pct;
      int header_pct;
      int grant_pct;
      int other_pct;
      int kind;
      enqueue_pct = $urandom_range(100, 20);
      header_pct = phase % 3 == 0 ? 90 : $urandom_range(30);
      grant_pct = $urandom_range(70, 10);
      other_pct = $urandom_range(20);
      kind = $urandom_range(1);
      stall_lanes = phase % 2;
      if (phase == 2)
        config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'd150);
      if (phase == 5)
        config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
      $display("NOTE random: phase %0d, enqueue %0d%%, new header %0d%%, grants %0d%%, lane 0 stalls %0d",
               phase, enqueue_pct, header_pct, grant_pct, stall_lanes);
      repeat (RANDOM_PHASE_CYCLES) begin
        foreach (queues[i]) begin
          int q;
          q = queues[i];
          if ($urandom_range(599) < enqueue_pct && enq_fifo[stream_of(q)].size() < 8) begin
            if ($urandom_range(99) < header_pct)
              new_header(0, q);
            push_descriptor(0, q, pick_length(kind));
          end
        end
        for (int g = 0; g < GRANT_STREAMS; g++) begin
          if ($urandom_range(99) < grant_pct && gnt_fifo[g].size() < 4)
            grant(g, 0, queues[$urandom_range(5)], $urandom_range(4, 1));
          if ($urandom_range(99) < other_pct && gnt_fifo[g].size() < 4)
            grant(g, 1 + $urandom_range(6), $urandom_range(127), $urandom_range(4, 1));
        end
        wait_cycles(1);
      end
    end
  endtask

  // streams 0 to 3 each feed a slice of their own, one descriptor a cycle over its 128 queues in
  // turn with three headers in turn, so that every other round closes a word with each descriptor,
  // while 4-cell grants of queues holding three or more descriptors come on both grant streams; the
  // single open-word read port serves the closes and the bursts' reads of open words, so the slices
  // lose cycles, and the figure is printed without a bound while delivery is checked as in every run
  task automatic run_open_reads_rate();
    int next_descriptor[OPEN_RATE_SLICES];
    int next_queue[OPEN_RATE_SLICES];
    int grant_slice;
    longint from;
    longint to;
    real low;
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();
    next_descriptor = '{default: 0};
    next_queue = '{default: 0};
    grant_slice = 0;
    open_offered = '{default: 0};
    open_taken = '{default: 0};
    from = cycle + OPEN_RATE_WARMUP;
    to = from + OPEN_RATE_CYCLES;
    while (cycle < to) begin
      at_negedge();
      open_counting = cycle >= from && cycle < to;

      // one descriptor a cycle on each stream, its header the round's
      for (int n = 0; n < OPEN_RATE_SLICES; n++)
        while (enq_fifo[n].size() < 4) begin
          int q;
          q = next_descriptor[n] % QUEUES;
          queue_page[n][q] = 9'((next_descriptor[n] / QUEUES) % OPEN_RATE_HEADERS);
          push_on(n, n, q, 64);
          next_descriptor[n]++;
        end

      // a 4-cell grant for the next queue that holds three or more descriptors and has no grant
      for (int g = 0; g < GRANT_STREAMS; g++) begin
        bit found;
        if (gnt_fifo[g].size() > 0)
          continue;
        found = 0;
        for (int i = 0; i < OPEN_RATE_SLICES && !found; i++) begin
          int s;
          s = (grant_slice + i) % OPEN_RATE_SLICES;
          for (int j = 0; j < QUEUES && !found; j++) begin
            int q;
            q = (next_queue[s] + j) % QUEUES;
            if (sb.queues[s][q].waiting() >= OPEN_RATE_DEPTH && sb.queues[s][q].pending_grants == 0 && offered_stream[s][q] < 0) begin
              grant(g, s, q, 4);
              offered_stream[s][q] = g;
              next_queue[s] = (q + 1) % QUEUES;
              grant_slice = (s + 1) % OPEN_RATE_SLICES;
              found = 1;
            end
          end
        end
      end
    end
    open_counting = 0;
    stop_sources();

    low = 100.0;
    for (int n = 0; n < OPEN_RATE_SLICES; n++) begin
      real pct;
      pct = 100.0 * real'(open_taken[n]) / real'(open_offered[n] > 0 ? open_offered[n] : 1);
      if (pct < low)
        low = pct;
      $display("NOTE open_reads_rate: stream %0d to slice %0d took %0d descriptors in %0d offered cycles", n, n, open_taken[n], open_offered[n]);
      $display("FIGURE open_reads_enqueue_pct_%0d %0.3f", n, pct);
      if (open_offered[n] < OPEN_RATE_CYCLES)
        fail($sformatf("bench error: open_reads_rate: stream %0d offered descriptors in only %0d of %0d cycles", n, open_offered[n], OPEN_RATE_CYCLES));
    end
    $display("FIGURE open_reads_enqueue_pct %0.3f", low);
    final_checks();
  endtask

  // streams 0 to 3 each feed a slice of their own, one descriptor a cycle over its 128 queues in
  // turn, with pages 11, 12 and 13 in turn, so that every other round closes a word with each
  // descriptor, while both grant streams send 4-cell grants back to back for random queues holding
  // three or more descriptors; then every stream feeds a slice of its own over 8 queues with 30% of
  // header changes, and the grants go to those queues
  task automatic run_open_reads();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();
    open_reads_case("pages in turn", OPEN_READS_SLICES, QUEUES, 0, 3, OPEN_READS_CYCLES);
    final_checks();
    open_reads_case("eight queues", SLICES, OPEN_READS_FEW, OPEN_READS_CHANGE_PCT, 1, OPEN_READS_FEW_CYCLES);
    final_checks();
  endtask

  task automatic open_reads_case(string name, int slices, int queues, int change_pct, int depth, int cycles);
    int next_descriptor[SLICES];
    longint from;
    longint to;
    next_descriptor = '{default: 0};
    open_offered = '{default: 0};
    open_taken = '{default: 0};
    from = cycle + 4 * queues;
    to = from + cycles;
    while (cycle < to) begin
      at_negedge();
      open_counting = cycle >= from && cycle < to;

      // one descriptor a cycle on stream n, for slice n
      for (int n = 0; n < slices; n++)
        while (enq_fifo[n].size() < 4) begin
          int q;
          q = next_descriptor[n] % queues;
          if (change_pct == 0) begin
            queue_page[n][q] = 9'(OPEN_READS_PAGE + (next_descriptor[n] / queues) % 3);
            queue_flags[n][q] = 4'd0;
          end else if ($urandom_range(99) < change_pct) begin
            new_header(n, q);
          end
          push_on(n, n, q, $urandom_range(199, 1));
          next_descriptor[n]++;
        end

      // a 4-cell grant on each idle grant stream, for a random queue with enough descriptors
      for (int g = 0; g < GRANT_STREAMS; g++) begin
        int first_slice;
        int first_queue;
        bit found;
        if (gnt_fifo[g].size() > 0)
          continue;
        found = 0;
        first_slice = $urandom_range(slices - 1);
        first_queue = $urandom_range(queues - 1);
        for (int i = 0; i < slices && !found; i++)
          for (int j = 0; j < queues && !found; j++) begin
            int s;
            int q;
            s = (first_slice + i) % slices;
            q = (first_queue + j) % queues;
            if (sb.queues[s][q].waiting() >= depth && sb.queues[s][q].pending_grants == 0 && offered_stream[s][q] < 0) begin
              grant(g, s, q, 4);
              offered_stream[s][q] = g;
              found = 1;
            end
          end
      end
    end
    open_counting = 0;
    stop_sources();

    for (int n = 0; n < slices; n++) begin
      $display("NOTE open_reads: %s, stream %0d to slice %0d took %0d descriptors in %0d offered cycles",
               name, n, n, open_taken[n], open_offered[n]);
      if (open_offered[n] < cycles)
        fail($sformatf("bench error: open_reads: %s, stream %0d offered descriptors in only %0d of %0d cycles",
                       name, n, open_offered[n], cycles));
      else if (open_taken[n] < open_offered[n])
        fail($sformatf("open_reads: %s, stream %0d to slice %0d took %0d descriptors in %0d offered cycles",
                       name, n, n, open_taken[n], open_offered[n]));
    end
  endtask

  // slice s, fed by stream n alone from reset: queue 0 takes one descriptor a cycle with pages 1, 2
  // and 3 in turn, so every second one from the third closes its word, while 1-cell grants every 7
  // cycles make queues 1 to 8 read their open words of two slots; a close that loses the port to such
  // a read waits, and the next descriptor of its queue must still be taken in the next cycle
  task automatic descriptors_behind_waiting_closes(int s, int n);
    enqueue_word_t train[$];
    longint first;
    longint last;
    int reads;
    string lost;

    at_negedge();
    apply_reset(12);
    wait_ready();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();

    // open words of two slots
    for (int q = 1; q <= HELD_READERS; q++) begin
      queue_page[s][q] = 9'(HELD_READER_PAGE);
      queue_flags[s][q] = 4'd0;
      repeat (2)
        push_on(n, s, q, HELD_LENGTH);
    end
    wait_sources_enqueue();
    wait_cycles(HELD_IDLE);

    queue_flags[s][0] = 4'd0;
    for (int i = 0; i < HELD_DESCRIPTORS; i++) begin
      queue_page[s][0] = 9'(1 + i % 3);
      train.push_back(make_descriptor(s, 0, HELD_LENGTH));
    end

    // the train from cycle 0 and the grants from cycle 9, both sources loaded at the same edges
    rate_taken.delete();
    rate_stream = n;
    rate_logging = 1;
    open_offered = '{default: 0};
    open_taken = '{default: 0};
    open_refused[n].delete();
    open_counting = 1;
    sb.log_bursts = 1;
    at_negedge();
    for (int t = 0; t <= HELD_FIRST_GRANT + (HELD_READERS - 1) * HELD_GRANT_GAP; t++) begin
      if (t == 0)
        foreach (train[i]) begin
          enq_fifo[n].push_back(train[i]);
          enq_fifo_exact[n].push_back(1'b1);
        end
      if (t >= HELD_FIRST_GRANT && (t - HELD_FIRST_GRANT) % HELD_GRANT_GAP == 0)
        grant(0, s, 1 + (t - HELD_FIRST_GRANT) / HELD_GRANT_GAP, 1);
      at_negedge();
    end
    wait_sources_enqueue();
    open_counting = 0;
    rate_logging = 0;
    rate_stream = 1;
    wait_bursts();
    sb.log_bursts = 0;

    if (rate_taken.size() != HELD_DESCRIPTORS) begin
      fail($sformatf("bench error: descriptors behind waiting closes: %0d of %0d descriptors of slice %0d measured",
                     rate_taken.size(), HELD_DESCRIPTORS, s));
      sb.burst_log[s].delete();
      final_checks();
      return;
    end
    first = rate_taken[0];
    if (open_refused[n].size() > 0 && open_refused[n][0] < first)
      first = open_refused[n][0];
    last = rate_taken[HELD_DESCRIPTORS - 1];

    // each reading burst must meet the train at the slice
    reads = 0;
    foreach (sb.burst_log[s][i]) begin
      burst_record_t b;
      b = sb.burst_log[s][i];
      if (b.open_read && b.accepted + GRANT_STAGES > first + ENQUEUE_STAGES &&
          b.first_lane - REQUEST_STAGES <= last + ENQUEUE_STAGES)
        reads++;
    end
    sb.burst_log[s].delete();

    lost = "";
    foreach (open_refused[n][i])
      lost = {lost, $sformatf(" %0d", open_refused[n][i] - first)};
    $display("NOTE closes: descriptors behind waiting closes, stream %0d to slice %0d took %0d descriptors in %0d offered cycles with %0d bursts reading open words",
             n, s, open_taken[n], open_offered[n], reads);
    if (reads < HELD_READERS)
      fail($sformatf("bench error: descriptors behind waiting closes: only %0d of %0d bursts of slice %0d read open words among the descriptors",
                     reads, HELD_READERS, s));
    if (open_taken[n] < open_offered[n])
      fail($sformatf("descriptors behind waiting closes: stream %0d to slice %0d took %0d descriptors in %0d offered cycles, refused in cycles%s of the train",
                     n, s, open_taken[n], open_offered[n], lost));
    final_checks();
  endtask

  // slice s, fed by stream n alone from reset: runs of r descriptors of queue 0, all on one page,
  // each followed by one descriptor of each of the two closer queues, whose pages take 1, 2 and 3
  // in turn, so that every second descriptor of a closer from the third closes its word; 2-cell
  // grants of queue 0 wait back to back from the given cycle, so that its bursts read its open word
  // while the closes come, and the slice must still take a descriptor every cycle
  task automatic closes_behind_burst_reads(int s, int n, int r, int closers[2], int first_grant);
    enqueue_word_t train[$];
    longint first;
    longint last;
    int closer;
    int closes_sent[QUEUES];
    int reads;
    string name;
    string lost;

    name = $sformatf("closes behind burst reads, runs of %0d with queues %0d and %0d, grants from cycle %0d",
                     r, closers[0], closers[1], first_grant);
    at_negedge();
    apply_reset(12);
    wait_ready();
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();

    queue_page[s][BEHIND_READER] = 9'(BEHIND_READER_PAGE);
    queue_flags[s][BEHIND_READER] = 4'd0;
    closes_sent = '{default: 0};
    foreach (closers[c])
      queue_flags[s][closers[c]] = 4'd0;
    closer = 0;
    for (int i = 0; i < BEHIND_DESCRIPTORS; i++) begin
      if (i % (r + 2) < r) begin
        train.push_back(make_descriptor(s, BEHIND_READER, HELD_LENGTH));
      end else begin
        int q;
        q = closers[closer % 2];
        queue_page[s][q] = 9'(1 + closes_sent[q] % 3);
        closes_sent[q]++;
        closer++;
        train.push_back(make_descriptor(s, q, HELD_LENGTH));
      end
    end

    // the train from cycle 0, and from the first grant cycle a grant waits whenever the one before it is taken
    rate_taken.delete();
    rate_stream = n;
    rate_logging = 1;
    open_offered = '{default: 0};
    open_taken = '{default: 0};
    open_refused[n].delete();
    open_counting = 1;
    sb.log_bursts = 1;
    at_negedge();
    for (int t = 0; t == 0 || enq_fifo[n].size() > 0 || enq_busy[n]; t++) begin
      if (t == 0)
        foreach (train[i]) begin
          enq_fifo[n].push_back(train[i]);
          enq_fifo_exact[n].push_back(1'b1);
        end
      if (t >= first_grant && gnt_fifo[0].size() == 0)
        grant(0, s, BEHIND_READER, BEHIND_CELLS);
      at_negedge();
    end
    open_counting = 0;
    rate_logging = 0;
    rate_stream = 1;
    wait_bursts();
    sb.log_bursts = 0;

    if (rate_taken.size() != BEHIND_DESCRIPTORS) begin
      fail($sformatf("bench error: %s: %0d of %0d descriptors of slice %0d measured",
                     name, rate_taken.size(), BEHIND_DESCRIPTORS, s));
      sb.burst_log[s].delete();
      final_checks();
      return;
    end
    first = rate_taken[0];
    if (open_refused[n].size() > 0 && open_refused[n][0] < first)
      first = open_refused[n][0];
    last = rate_taken[BEHIND_DESCRIPTORS - 1];

    reads = 0;
    foreach (sb.burst_log[s][i]) begin
      burst_record_t b;
      b = sb.burst_log[s][i];
      if (b.open_read && b.accepted + GRANT_STAGES > first + ENQUEUE_STAGES &&
          b.first_lane - REQUEST_STAGES <= last + ENQUEUE_STAGES)
        reads++;
    end
    sb.burst_log[s].delete();

    lost = "";
    foreach (open_refused[n][i])
      lost = {lost, $sformatf(" %0d", open_refused[n][i] - first)};
    $display("NOTE closes: %s, stream %0d to slice %0d took %0d descriptors in %0d offered cycles with %0d bursts reading open words",
             name, n, s, open_taken[n], open_offered[n], reads);
    if (reads == 0)
      fail($sformatf("bench error: %s: no burst of slice %0d read an open word among the descriptors", name, s));
    if (open_taken[n] < open_offered[n])
      fail($sformatf("%s: stream %0d to slice %0d took %0d descriptors in %0d offered cycles, refused in cycles%s of the train",
                     name, n, s, open_taken[n], open_offered[n], lost));
    final_checks();
  endtask

  // slice 0 traffic of the review run comes on stream 1 alone, so that its enqueue port can take
  // one descriptor a cycle whatever the queue
  task automatic run_review();
    int credited;
    int cells;
    config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
    wait_packets();
    joined_grants();
    joined_credit();
    joined_follower();
    drain(0);
    credited = 0;
    cells = 0;
    for (int q = 0; q < QUEUES; q++)
      if (sb.queues[0][q].credit > 0) begin
        credited++;
        cells += sb.queues[0][q].credit;
      end
    $display("NOTE review: the rate case begins with %0d cells of credit on %0d queues of slice 0", cells, credited);
    open_read_rate(0);
    open_read_rate(1);
    final_checks();
  endtask

  function automatic voq_grant burst_back(int back);
    int n;
    n = sb.history[0].size();
    if (n <= back)
      return null;
    return sb.history[0][n - 1 - back];
  endfunction

  // two four-cell grants for one deep queue, the second taken 0 to 8 cycles after the first: eight
  // requests, each burst with its own four and its own last
  task automatic joined_grants();
    int queues[$];
    for (int d = 0; d <= 8; d++)
      queues.push_back(d == 4 ? 5 : 40 + d);
    foreach (queues[d])
      repeat (10)
        push_on(1, 0, queues[d], 200);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    foreach (queues[d]) begin
      voq_grant first;
      voq_grant second;
      at_negedge();
      grant(0, 0, queues[d], 4);
      repeat (d) at_negedge();
      grant(1, 0, queues[d], 4);
      wait_bursts();
      first = burst_back(1);
      second = burst_back(0);
      if (first == null || first.queue != queues[d] || second.queue != queues[d]) begin
        fail($sformatf("joined grants: bursts of queue %0d missing", queues[d]));
        continue;
      end
      $display("NOTE review: queue %0d, grants %0d cycles apart at the top: first burst %0d requests at %0d to %0d, second %0d at %0d to %0d",
               queues[d], gnt_accepted_at[1] - gnt_accepted_at[0], first.requests, first.first_slice, first.last_slice,
               second.requests, second.first_slice, second.last_slice);
      if (first.requests != 4 || first.slot_requests != 4 || second.requests != 4 || second.slot_requests != 4)
        fail($sformatf("joined grants: queue %0d sent %0d and %0d requests (%0d and %0d with slots) for two grants of 4 cells",
                       queues[d], first.requests, second.requests, first.slot_requests, second.slot_requests));
      wait_cycles(8);
    end
  endtask

  function automatic voq_grant burst_of(int queue, int back);
    for (int k = sb.history[0].size() - 1; k >= 0; k--)
      if (sb.history[0][k].queue == queue) begin
        if (back == 0)
          return sb.history[0][k];
        back--;
      end
    return null;
  endfunction

  // every queue first gets 4 cells of credit from an empty answer, so its next 4-cell grant is a
  // burst of 8; with 12 descriptors held it must send exactly 8, and with fewer it sends them all
  // and ends short, which leaves no credit, so a second 4-cell grant with 5 descriptors waiting
  // must send exactly 4
  task automatic joined_credit();
    int queues[4] = '{52, 53, 54, 55};
    int held[4] = '{12, 1, 4, 6};
    int refill[4] = '{1, 5, 5, 5};
    int joined[3] = '{56, 57, 58};
    int offsets[3] = '{-6, -4, -2};
    int shown;

    // credit from empty answers
    foreach (queues[i])
      grant(i % GRANT_STREAMS, 0, queues[i], 4);
    foreach (joined[i])
      grant(i % GRANT_STREAMS, 0, joined[i], 4);
    wait_bursts();
    foreach (queues[i])
      repeat (held[i])
        push_on(1, 0, queues[i], 200);
    foreach (joined[i])
      repeat (4)
        push_on(1, 0, joined[i], 200);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);

    // bursts of 8 that send 8 or end short
    foreach (queues[i])
      grant(i % GRANT_STREAMS, 0, queues[i], 4);
    wait_bursts();
    foreach (queues[i]) begin
      voq_grant first;
      int expected;
      expected = held[i] < 8 ? held[i] : 8;
      first = burst_of(queues[i], 0);
      if (first == null) begin
        fail($sformatf("joined credit: burst of queue %0d missing", queues[i]));
        continue;
      end
      $display("NOTE review: queue %0d, %0d descriptors held after an empty answer of 4: burst of %0d cells sent %0d requests (%0d with slots)",
               queues[i], held[i], first.burst, first.requests, first.slot_requests);
      if (first.burst != 8 || first.requests != expected || first.slot_requests != expected)
        fail($sformatf("joined credit: queue %0d, burst of %0d cells after an empty answer of 4 sent %0d requests (%0d with slots) with %0d descriptors held",
                       queues[i], first.burst, first.requests, first.slot_requests, held[i]));
    end

    // the next burst is its own 4 cells
    foreach (queues[i])
      repeat (refill[i])
        push_on(1, 0, queues[i], 200);
    wait_sources();
    wait_cycles(ENQUEUE_STAGES + SETTLE + VISIBLE_AFTER + 2);
    foreach (queues[i])
      grant(i % GRANT_STREAMS, 0, queues[i], 4);
    wait_bursts();
    foreach (queues[i]) begin
      voq_grant second;
      second = burst_of(queues[i], 0);
      if (second == null) begin
        fail($sformatf("joined credit: second burst of queue %0d missing", queues[i]));
        continue;
      end
      $display("NOTE review: queue %0d, 5 descriptors waiting: second burst of %0d cells sent %0d requests (%0d with slots)",
               queues[i], second.burst, second.requests, second.slot_requests);
      if (second.burst != 4 || second.requests != 4 || second.slot_requests != 4)
        fail($sformatf("joined credit: queue %0d, 4-cell grant after a burst that sent descriptors is a burst of %0d cells and sent %0d requests (%0d with slots) with 5 descriptors waiting",
                       queues[i], second.burst, second.requests, second.slot_requests));
    end

    // two 4-cell grants 4 cycles apart while 12 descriptors arrive; which burst sees them is free,
    // so some offset must show a first burst ending short and a second one of exactly its 4 cells
    shown = 0;
    foreach (joined[i]) begin
      voq_grant first;
      voq_grant second;
      int low;
      low = offsets[i] < 0 ? offsets[i] : 0;
      for (int c = low; c <= 4; c++) begin
        at_negedge();
        if (c == 0)
          grant(0, 0, joined[i], 4);
        if (c == 4)
          grant(1, 0, joined[i], 4);
        if (c == offsets[i])
          repeat (12)
            push_on(1, 0, joined[i], 200);
      end
      wait_bursts();
      first = burst_of(joined[i], 1);
      second = burst_of(joined[i], 0);
      if (first == null || second == null) begin
        fail($sformatf("joined credit: bursts of queue %0d missing", joined[i]));
        continue;
      end
      $display("NOTE review: queue %0d, descriptors from offset %0d: first burst of %0d cells sent %0d requests, second burst of %0d cells %s sent %0d (%0d with slots)",
               joined[i], offsets[i], first.burst, first.slot_requests, second.burst,
               second.follower ? "as a follower" : "after it", second.requests, second.slot_requests);
      if (first.burst != 8 || first.slot_requests < 4)
        fail($sformatf("joined credit: queue %0d, first burst of %0d cells sent %0d requests with slots with 4 descriptors held",
                       joined[i], first.burst, first.slot_requests));
      if (second.burst != 4)
        fail($sformatf("joined credit: queue %0d, second burst of %0d cells after a burst that sent descriptors", joined[i], second.burst));
      if (first.slot_requests < 8 && second.slot_requests == 4)
        shown++;
      wait_cycles(8);
    end
    if (shown == 0)
      fail("bench error: joined credit: no offset gave a short first burst and a second burst of its own 4 cells");
  endtask

  // a 4-cell grant for an empty queue, and a second one behind it while the empty answer is due, so
  // that the second follows on 4 cells of credit: c + credit = 8; admission forms such a follower
  // only behind an empty answer, and the only descriptors that it is certain to see arrived in the
  // cycles that the empty answer was free to ignore, so how many it sends is free up to its 8
  task automatic joined_follower();
    int queues[$];
    int offsets[$];
    int shown;
    for (int e = -6; e <= 4; e++) begin
      queues.push_back(59 + queues.size());
      offsets.push_back(e);
    end
    shown = 0;
    foreach (queues[i]) begin
      voq_grant first;
      voq_grant second;
      int low;
      int high;
      low = offsets[i] < 0 ? offsets[i] : 0;
      high = offsets[i] > 1 ? offsets[i] : 1;
      for (int c = low; c <= high; c++) begin
        at_negedge();
        if (c == 0)
          grant(0, 0, queues[i], 4);
        if (c == 1)
          grant(1, 0, queues[i], 4);
        if (c == offsets[i])
          repeat (12)
            push_on(1, 0, queues[i], 200);
      end
      wait_bursts();
      first = burst_back(1);
      second = burst_back(0);
      if (first == null || first.queue != queues[i] || second.queue != queues[i]) begin
        fail($sformatf("joined follower: bursts of queue %0d missing", queues[i]));
        continue;
      end
      $display("NOTE review: queue %0d, descriptors from offset %0d: first burst sent %0d requests (%0d with slots), second burst of %0d cells %s sent %0d",
               queues[i], offsets[i], first.requests, first.slot_requests, second.burst,
               second.follower ? "as a follower" : "after it", second.requests);
      if (first.burst != 4)
        fail($sformatf("joined follower: queue %0d, first burst of %0d cells on an unused queue", queues[i], first.burst));
      if (second.follower && second.burst == 8)
        shown++;
      wait_cycles(8);
    end
    if (shown == 0)
      fail("bench error: joined follower: no follower of 8 cells formed");
  endtask

  // slice 0 takes one descriptor a cycle over its 128 queues on one stream, and each queue gets a
  // one-cell grant about a third of a round later, when it holds that one descriptor in its open
  // word; equal headers close a word with every fourth descriptor, differing ones with every second
  task automatic open_read_rate(bit differing);
    longint from;
    longint to;
    int next_descriptor;
    int next_grant;
    int taken;
    real enqueue_pct;
    real request_pct;
    wait_bursts();
    wait_cycles(20);
    rate_taken.delete();
    rate_logging = 1;
    sb.outstanding_cycles[0] = 0;
    sb.outstanding_requests[0] = 0;
    from = cycle + RATE_WARMUP;
    to = from + RATE_WINDOW - 1;
    sb.measure_from = from;
    sb.measure_to = to;
    next_descriptor = 0;
    next_grant = 0;
    while (cycle <= to || enq_fifo[1].size() > 0 || enq_busy[1] || next_grant < rate_taken.size()) begin
      at_negedge();
      while (cycle <= to && enq_fifo[1].size() < 4) begin
        if (differing)
          new_header(0, next_descriptor % QUEUES);
        push_on(1, 0, next_descriptor % QUEUES, 64);
        next_descriptor++;
      end
      if (next_grant < rate_taken.size() && rate_taken[next_grant] + RATE_LAG <= cycle &&
          gnt_fifo[next_grant % GRANT_STREAMS].size() < 2) begin
        grant(next_grant % GRANT_STREAMS, 0, next_grant % QUEUES, 1);
        next_grant++;
      end
    end
    rate_logging = 0;
    wait_bursts();
    taken = 0;
    foreach (rate_taken[i])
      if (rate_taken[i] >= from && rate_taken[i] <= to)
        taken++;
    enqueue_pct = 100.0 * real'(taken) / real'(RATE_WINDOW);
    request_pct = 100.0 * real'(sb.outstanding_requests[0]) / real'(sb.outstanding_cycles[0] > 0 ? sb.outstanding_cycles[0] : 1);
    $display("NOTE review: %s headers, open-word reads for every descriptor: slice 0 took %0d descriptors in %0d cycles (%0.3f%%) and sent %0d requests in %0d cycles with cells due (%0.3f%%)",
             differing ? "differing" : "equal", taken, RATE_WINDOW, enqueue_pct,
             sb.outstanding_requests[0], sb.outstanding_cycles[0], request_pct);
    sb.measure_from = -1;
    sb.measure_to = -1;
    if (sb.outstanding_cycles[0] < RATE_WINDOW / 2)
      fail($sformatf("bench error: open-word read rate with %s headers had only %0d cycles with cells due",
                     differing ? "differing" : "equal", sb.outstanding_cycles[0]));
    if (enqueue_pct < RATE_PCT_MIN)
      fail($sformatf("open-word read rate, %s headers: slice 0 took descriptors in %0.3f%% of cycles",
                     differing ? "differing" : "equal", enqueue_pct));
    if (request_pct < RATE_PCT_MIN)
      fail($sformatf("open-word read rate, %s headers: slice 0 sent requests in %0.3f%% of the cycles with cells due",
                     differing ? "differing" : "equal", request_pct));
  endtask

  initial begin
    enq_valid = '0;
    enq_data = '0;
    gnt_valid = '0;
    gnt_data = '0;
    req_ready = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cycle = 0;
    in_reset = 1;
    errors = 0;
    next_tag = 1;
    traffic = TRAFFIC_NONE;
    planner = 0;
    planner_same_queue = 0;
    stall_lanes = 0;
    enq_gap_pct = 0;
    gnt_gap_pct = 0;
    gnt_last = '{default: '0};
    planner_loose = 0;
    planner_exact = 0;
    progress_checked = 0;
    enq_waiting = '{default: 0};
    enq_wait_longest = 0;
    hot_counting = 0;
    closes_logging = 0;
    closes_closed_only = 0;
    rate_logging = 0;
    rate_stream = 1;
    open_counting = 0;
    random_offsets = 0;
    scan_noise = 0;
    enq_accepted_at = '{default: 0};
    gnt_accepted_at = '{default: 0};
    enq_done = '{default: 0};
    gnt_done = '{default: 0};
    lane_high = '{default: 1};
    lane_hold = '{default: 0};
    lane_forbidden = '{default: 0};
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < QUEUES; q++) begin
        sequence_number[s][q] = 0;
        queue_page[s][q] = 9'(s * 64 + q);
        queue_flags[s][q] = 4'(q);
        offered_stream[s][q] = -1;
      end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed_given = $value$plusargs("seed=%d", seed);
    if (!seed_given)
      seed = 1;
    if (!$value$plusargs("fail_limit=%d", print_limit))
      print_limit = 40;
    void'($urandom(test == "random" && !seed_given ? RANDOM_LEAD_SEED : seed));
    sb = new();

    wait_cycles(6);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    in_reset = 0;
    wait_ready();
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "config": run_config();
      "fill": run_fill();
      "empty": run_empty();
      "closes": run_closes();
      "bursts": run_bursts();
      "open_reads_rate": run_open_reads_rate();
      "open_reads": run_open_reads();
      "race": run_race();
      "layouts": run_layouts();
      "review": run_review();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
