// from a cycle that is certainly inside epoch n, plus some cycles
task automatic wait_epoch(longint n, int into);
  longint low;
  longint high;
  forever begin
    sb.epochs.bounds(cycle, low, high);
    if (low >= n)
      break;
    wait_cycles(1);
  end
  wait_cycles(into);
endtask

task automatic aging_setup(int period, logic [31:0] limits);
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, period);
  config_write(0, SLICE_AGE_LIMITS, limits);
  config_read(0, SLICE_AGE_LIMITS, 1);
  wait_packets();
endtask

task automatic aging_counts();
  for (int c = 0; c < 8; c++)
    config_read(0, SLICE_DROP_COUNT + c, 1);
  config_read(0, SLICE_VERSION, 1);
  wait_packets();
endtask

task automatic aging_report(int stale_min, int fresh_min);
  $display("NOTE %s: %0d stale and %0d fresh descriptors checked under a limit, %0d not checked because the request's epoch was uncertain",
           test, sb.stale_checked, sb.fresh_checked, sb.age_unchecked);
  if (sb.stale_checked < stale_min || sb.fresh_checked < fresh_min)
    fail($sformatf("%s: fewer checks than planned (%0d stale, %0d fresh)", test, stale_min, fresh_min));
endtask

// an enqueue after a wrap must not make older descriptors of the queue look fresh; limits of
// 4 (class 3), 1 (class 1) and 15 (class 2), epochs of 100 cycles
task automatic run_aging_refill();
  aging_setup(99, 32'h0000_4F10);
  for (int e = 0; e <= 34; e++) begin
    wait_epoch(e, 20);
    if (e == 0) begin
      push_descriptor(0, 3, 64);
      push_descriptor(0, 11, 64);
      push_descriptor(0, 26, 64);
    end
    // one descriptor an epoch to queue 19, unserved across the wrap
    if (e >= 1 && e <= 20)
      push_descriptor(0, 19, 64);
    if (e == 2) begin
      push_descriptor(0, 9, 64);
      push_descriptor(0, 17, 64);
      wait_cycles(40);
      grant(0, 0, 9, 1);
    end
    if (e == 3) begin
      push_descriptor(0, 11, 64);
      grant(1, 0, 17, 1);
    end
    if (e == 5)
      grant(0, 0, 11, 2);
    if (e == 17) begin
      push_descriptor(0, 3, 64);
      wait_cycles(40);
      grant(0, 0, 3, 2);
    end
    if (e == 20)
      push_descriptor(0, 26, 64);
    if (e == 21)
      repeat (3)
        grant(1, 0, 19, 4);
    if (e == 33)
      grant(0, 0, 26, 2);
  end
  wait_bursts();
  linked_word_lengths();
  linked_word_header_bytes();
  linked_word_header_flag();
  linked_word_drop_count();
  linked_word_generation();
  linked_word_ages();
  aging_counts();
  aging_report(20, 5);
  final_checks();
endtask

// flags must follow the epoch while a word waits in the window or as a prefetched head word:
// limit 2 for class 4, the lane held low for four epochs after the first request
task automatic run_aging_wait();
  aging_setup(99, 32'h0002_0000);
  wait_epoch(1, 20);
  for (int i = 0; i < 12; i++)
    push_descriptor(0, 4, 200);
  for (int i = 0; i < 8; i++)
    push_descriptor(0, 12, 200);
  wait_epoch(2, 20);
  for (int i = 0; i < 3; i++)
    grant(i % 2, 0, 4, 4);
  grant(1, 0, 12, 4);
  grant(0, 0, 12, 4);
  while (sb.grants[0].size() == 0 || sb.grants[0][0].requests == 0)
    wait_cycles(1);
  lane_held[0] = 1;
  wait_epoch(6, 20);
  lane_held[0] = 0;
  wait_bursts();
  sent_word_ahead();
  sent_word_ahead_behind(19, 27, 2);
  sent_word_ahead_behind(35, 43, 3);
  aging_counts();
  aging_report(8, 2);
  final_checks();
endtask

// limits 1 (class 0) and 15 (class 7) across a wrap, every descriptor stale but one queue's
task automatic run_aging_limits();
  aging_setup(49, 32'hF000_0001);
  for (int e = 1; e <= 17; e++) begin
    wait_epoch(e, 15);
    if (e >= 14) begin
      push_descriptor(0, 0, 100);
      push_descriptor(0, 8, 30);
    end
    if (e <= 4) begin
      push_descriptor(0, 7, 100);
      push_descriptor(0, 15, 250);
    end
    if (e == 10)
      push_descriptor(0, 23, 100);
  end
  wait_epoch(19, 15);
  grant(0, 0, 0, 4);
  grant(1, 0, 8, 4);
  grant(0, 0, 7, 4);
  grant(1, 0, 15, 4);
  grant(0, 0, 23, 1);
  wait_bursts();
  aging_counts();
  aging_report(16, 1);
  final_checks();
endtask

// directed cases of the words that enter the window, each logging the requests of its queue

typedef struct {
  int lane;
  request_word_t word;
} aging_request_t;

aging_request_t aging_log[$];
bit aging_logging;

always @(posedge clk)
  if (aging_logging)
    for (int n = 0; n < SLICES; n++)
      if (req_valid[n] && req_ready[n] && !req_data[144 * n + 132])
        aging_log.push_back('{n, req_data[144 * n +: 144]});

// one descriptor with the given header fields; the body it carries is returned
function automatic logic [23:0] push_case(int n, int s, int q, logic [8:0] page, logic [3:0] flags, int length);
  queue_page[s][q] = page;
  queue_flags[s][q] = flags;
  push_on(n, s, q, length);
  return {9'(length), 15'(sequence_number[s][q] - 1)};
endfunction

// request of the lane and queue that carries the body, its slot and drop flag, or -1
function automatic int request_with(int lane, int q, logic [23:0] body, output int slot, output bit dropped);
  foreach (aging_log[r]) begin
    request_word_t word;
    word = aging_log[r].word;
    if (aging_log[r].lane != lane || int'(word[119:113]) != q)
      continue;
    for (int i = 0; i < int'(word[122:120]) && i < SLOTS; i++)
      if (word[123 + i] && request_slot(word, i) == body) begin
        slot = i;
        dropped = word[127 + i];
        return r;
      end
  end
  slot = -1;
  dropped = 0;
  return -1;
endfunction

task automatic expect_sent(string name, int lane, int q, logic [23:0] body, int expected_drop, output int request);
  int slot;
  bit dropped;
  request = request_with(lane, q, body, slot, dropped);
  if (request < 0)
    fail($sformatf("%s: descriptor %h of queue %0d.%0d not seen on its lane", name, body, lane, q));
  else if (expected_drop >= 0 && dropped != 1'(expected_drop))
    fail($sformatf("%s: descriptor %h of queue %0d.%0d has drop flag %0d, expected %0d: %h",
                   name, body, lane, q, dropped, expected_drop, aging_log[request].word));
endtask

task automatic expect_apart(string name, int lane, int q, logic [23:0] first, logic [23:0] second, bit apart);
  int r0;
  int r1;
  string got;
  expect_sent(name, lane, q, first, -1, r0);
  expect_sent(name, lane, q, second, -1, r1);
  got = r0 == r1 ? "in one request" : "in two requests";
  if (r0 >= 0 && r1 >= 0 && (r0 != r1) != apart)
    fail($sformatf("%s: descriptors %h and %h leave %s: %h", name, first, second, got, aging_log[r1].word));
endtask

// drop count of one class of a slice, read through the configuration port
task automatic read_drop_count(int s, int c, output int count);
  wait_packets();
  responses.delete();
  config_access(0, s, SLICE_DROP_COUNT + c, 0, 1);
  wait_packets();
  count = responses.size() > 0 ? int'(responses[0][31:0]) : -1;
endtask

typedef struct {
  logic [8:0] page;
  logic [3:0] flags;
  int length;
} aging_descriptor_t;

// the word linked by a close arrives beside the refresh of the closed word: the closed descriptors
// go in consecutive cycles, the linking ones the given cycles later from cycle t on, one a cycle, and the
// queue gets one cell at t + g on grant stream 1, two at t + g + 1 on stream 0 and two at t + g + 2
// on stream 1
task automatic linked_words(int n, int s, int q, aging_descriptor_t closed[$], int gap, aging_descriptor_t linking[$],
                           int g, output logic [23:0] closed_body[$], output logic [23:0] linking_body[$]);
  closed_body.delete();
  linking_body.delete();
  aging_log.delete();
  aging_logging = 1;
  foreach (closed[i]) begin
    wait_cycles(1);
    closed_body.push_back(push_case(n, s, q, closed[i].page, closed[i].flags, closed[i].length));
  end
  wait_cycles(gap);
  for (int t = 0; t < g + 3 || t < linking.size(); t++) begin
    if (t < linking.size())
      linking_body.push_back(push_case(n, s, q, linking[t].page, linking[t].flags, linking[t].length));
    if (t >= g && t <= g + 2)
      grant((t - g + 1) % 2, s, q, t == g ? 1 : 2);
    wait_cycles(1);
  end
  wait_bursts();
  foreach (aging_log[r])
    if (aging_log[r].lane == s && int'(aging_log[r].word[119:113]) == q)
      $display("NOTE %s: queue %0d.%0d request %h", test, s, q, aging_log[r].word);
  aging_logging = 0;
endtask

// two descriptors of slice 3's queue 32 fill three slots, a third closes their word and a fourth
// joins it, 280 bytes with the third; aging is off, so the last two leave apart
task automatic linked_word_lengths();
  logic [23:0] closed[$];
  logic [23:0] linking[$];
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
  wait_packets();
  linked_words(3, 3, 32, '{'{9'h1FF, 4'd3, 222}, '{9'h1FF, 4'd7, 179}}, 40,
               '{'{9'h1FF, 4'd11, 152}, '{9'h1FF, 4'd11, 128}}, 1, closed, linking);
  expect_apart("linked word lengths", 3, 32, linking[0], linking[1], 1);
endtask

// from the first cycle that is certainly in an epoch of the given value
task automatic wait_epoch_value(int value, int into);
  longint low;
  longint high;
  forever begin
    sb.epochs.bounds(cycle, low, high);
    if (low == high && low % 16 == value)
      break;
    wait_cycles(1);
  end
  wait_cycles(into);
endtask

// epochs of one cycle: the second of two descriptors of slice 5's queue 127, stored a few epochs
// before the grants, leaves fresh under a limit of 14 epochs, while the first, about 28 epochs old,
// is stale; the epoch is uncertain to the bench from here on, so this case comes last
task automatic linked_word_ages();
  logic [23:0] first;
  logic [23:0] second;
  int request;
  config_write(5, SLICE_AGE_LIMITS, 32'hECA8_6420);
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_0000);
  wait_packets();
  aging_log.delete();
  aging_logging = 1;
  wait_cycles(1);
  first = push_case(7, 5, 127, 9'h002, 4'd10, 43);
  wait_cycles(21);
  second = push_case(7, 5, 127, 9'h002, 4'd10, 3);
  wait_cycles(2);
  grant(0, 5, 127, 4);
  grant(1, 5, 127, 3);
  wait_bursts();
  foreach (aging_log[r])
    if (aging_log[r].lane == 5)
      $display("NOTE %s: queue 5.127 request %h", test, aging_log[r].word);
  aging_logging = 0;
  expect_sent("linked word ages", 5, 127, first, 1, request);
  expect_sent("linked word ages", 5, 127, second, 0, request);
endtask

// two one-slot descriptors and a two-slot one of slice 6's queue 127, two epochs of a hundred cycles
// old under a limit of one, closed by a one-slot and a two-slot descriptor stored in the epoch in which
// they leave: only the first three are flagged, and the request of the later two has no drop bit, on
// the header slot least of all
task automatic linked_word_header_flag();
  logic [23:0] closed[$];
  logic [23:0] linking[$];
  int request;
  config_write(6, SLICE_AGE_LIMITS, 32'h1100_0000);
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_0063);
  wait_packets();
  wait_epoch_value(3, 20);
  linked_words(7, 6, 127, '{'{9'h0F0, 4'd9, 30}, '{9'h0F0, 4'd9, 30}, '{9'h0F1, 4'd9, 30}}, 200,
               '{'{9'h100, 4'd9, 51}, '{9'h002, 4'd9, 55}}, 1, closed, linking);
  foreach (closed[i])
    expect_sent("linked word header flag", 6, 127, closed[i], 1, request);
  foreach (linking[i]) begin
    expect_sent("linked word header flag", 6, 127, linking[i], 0, request);
    if (request >= 0 && aging_log[request].word[130:127] != 0)
      fail($sformatf("linked word header flag: drop bits %b in the request of descriptor %h: %h",
                     aging_log[request].word[130:127], linking[i], aging_log[request].word));
  end
endtask

// as above on queue 126, with one one-slot and one two-slot descriptor behind the close: DROP_COUNT
// of class 6 must grow by one for each of the three stale descriptors
task automatic linked_word_drop_count();
  logic [23:0] closed[$];
  logic [23:0] linking[$];
  int count_before;
  int count_after;
  int request;
  read_drop_count(6, 6, count_before);
  wait_epoch_value(6, 20);
  linked_words(6, 6, 126, '{'{9'h0F0, 4'd9, 30}, '{9'h0F0, 4'd9, 30}, '{9'h0F0, 4'd9, 30}}, 200,
               '{'{9'h101, 4'd9, 51}, '{9'h003, 4'd9, 55}}, 1, closed, linking);
  foreach (linking[i])
    expect_sent("linked word drop count", 6, 126, linking[i], 0, request);
  read_drop_count(6, 6, count_after);
  if (count_after - count_before != closed.size())
    fail($sformatf("linked word drop count: DROP_COUNT_6 of slice 6 grew by %0d for %0d stale descriptors",
                   count_after - count_before, closed.size()));
endtask

// two stale descriptors of slice 7's queue 122 (limit 2) stored late in a generation, and two
// stored just after the next wrap, whose first starts a new word: the later two are at most one
// epoch of sixteen cycles old when they leave, so they are fresh
task automatic linked_word_generation();
  logic [23:0] closed[$];
  logic [23:0] linking[$];
  int request;
  config_write(7, SLICE_AGE_LIMITS, 32'h0000_0200);
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_000F);
  wait_packets();
  wait_epoch_value(14, 1);
  linked_words(2, 7, 122, '{'{9'h044, 4'd5, 60}, '{9'h044, 4'd5, 60}}, 40,
               '{'{9'h044, 4'd5, 60}, '{9'h044, 4'd5, 60}}, 1, closed, linking);
  foreach (closed[i])
    expect_sent("linked word generation", 7, 122, closed[i], 1, request);
  foreach (linking[i])
    expect_sent("linked word generation", 7, 122, linking[i], 0, request);
endtask

// a one-slot descriptor of 85 bytes and a two-slot one of 171 bytes with page 0x1FF behind the
// close of three one-slot descriptors, on slice 3's queue 40 with aging off: 256 bytes in all,
// so they leave together
task automatic linked_word_header_bytes();
  logic [23:0] closed[$];
  logic [23:0] linking[$];
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h000F_FFFF);
  wait_packets();
  linked_words(1, 3, 40, '{'{9'h050, 4'd1, 20}, '{9'h050, 4'd1, 20}, '{9'h050, 4'd1, 20}}, 40,
               '{'{9'h060, 4'd2, 85}, '{9'h1FF, 4'd2, 171}}, 1, closed, linking);
  expect_apart("linked word header bytes", 3, 40, linking[0], linking[1], 0);
endtask

// the word of an exhausted head is no longer in the window when the words after it arrive: D is
// sent, X comes a generation later and Y one more generation later with X's header, each starting
// a word, and one four-cell grant sends X and Y in one request from the two words after D's
task automatic sent_word_ahead();
  logic [23:0] x;
  logic [23:0] y;
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_000F);
  wait_packets();
  wait_epoch_value(0, 4);
  aging_log.delete();
  aging_logging = 1;
  void'(push_case(4, 4, 11, 9'h003, 4'd3, 10));
  wait_cycles(30);
  grant(0, 4, 11, 4);
  wait_cycles(270);
  x = push_case(4, 4, 11, 9'h003, 4'd3, 10);
  wait_cycles(255);
  y = push_case(4, 4, 11, 9'h003, 4'd3, 10);
  wait_cycles(40);
  grant(0, 4, 11, 4);
  wait_bursts();
  foreach (aging_log[r])
    if (aging_log[r].lane == 4)
      $display("NOTE %s: queue 4.11 request %h", test, aging_log[r].word);
  aging_logging = 0;
  expect_apart("sent word ahead", 4, 11, x, y, 0);
endtask

// as above, with the queue's burst starting behind a burst of another queue that sends the
// descriptors of its open word, one a request, and ends: behind two the burst waits a cycle before
// its first request, and behind three it starts as the word after X's arrives and sends at once
task automatic sent_word_ahead_behind(int q, int other, int sent);
  logic [23:0] x;
  logic [23:0] y;
  wait_epoch_value(0, 4);
  aging_log.delete();
  aging_logging = 1;
  void'(push_case(5, 4, q, 9'h005, 4'd6, 20));
  wait_cycles(30);
  grant(0, 4, q, 4);
  wait_cycles(270);
  x = push_case(5, 4, q, 9'h005, 4'd6, 20);
  wait_cycles(255);
  y = push_case(5, 4, q, 9'h005, 4'd6, 20);
  wait_cycles(20);
  repeat (sent)
    push_on(6, 4, other, 200);
  wait_cycles(20);
  grant(0, 4, other, 4);
  wait_cycles(1);
  grant(1, 4, q, 4);
  wait_bursts();
  foreach (aging_log[r])
    if (aging_log[r].lane == 4)
      $display("NOTE %s: queue 4.%0d request %h", test, aging_log[r].word[119:113], aging_log[r].word);
  aging_logging = 0;
  expect_apart("sent word ahead behind a burst", 4, q, x, y, 0);
endtask

// X closes a word of three slots in the last cycle of a generation before its wrap, while bursts of
// two other queues read their open words, Y of another queue follows, and Z, the queue's first
// descriptor after the wrap, closes X's word at once, with W behind it; the queue's grant must send
// every one once, in order. The cycle of X and the delay of the two grants are swept, one queue
// group a setting.
task automatic renew_hold(int s, int b, int late, int delay);
  wait_epoch_value(6, 0);
  for (int k = 0; k < 3; k++) begin
    void'(push_case(s, s, k == 0 ? b : b + 3 + k, 9'h001, 4'd1, 30));
    void'(push_case(s, s, k == 0 ? b : b + 3 + k, 9'h001, 4'd2, 30));
  end
  for (int q = b + 2; q <= b + 3; q++)
    repeat (2)
      void'(push_case(s, s, q, 9'h003, 4'd0, 30));
  wait_epoch_value(14, 19 + late);
  void'(push_case(s, s, b + 4, 9'h001, 4'd3, 30));
  void'(push_case(s, s, b + 5, 9'h001, 4'd3, 30));
  void'(push_case(s, s, b, 9'h001, 4'd3, 30));
  void'(push_case(s, s, b + 1, 9'h002, 4'd0, 30));
  void'(push_case(s, s, b, 9'h001, 4'd3, 30));
  void'(push_case(s, s, b, 9'h001, 4'd3, 30));
  wait_cycles(delay);
  grant(0, s, b + 2, 1);
  grant(1, s, b + 3, 1);
  wait_cycles(51);
  grant(0, s, b, 4);
  wait_bursts();
endtask

// A and B a generation apart with one header, C and D in one word, X in a word of its own and Y a
// generation after X with X's header, all on slice 1's queue 30: one 4-cell grant must send
// [A, B], [C, D] and [X, Y], the last request starting in the word after the one that [C, D] used up
task automatic renew_second_word();
  logic [23:0] a;
  logic [23:0] b;
  logic [23:0] c;
  logic [23:0] d;
  logic [23:0] x;
  logic [23:0] y;
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_000F);
  wait_packets();
  wait_epoch_value(0, 4);
  aging_log.delete();
  aging_logging = 1;
  a = push_case(1, 1, 30, 9'h006, 4'd2, 30);
  wait_cycles(256);
  b = push_case(1, 1, 30, 9'h006, 4'd2, 15);
  wait_cycles(256);
  c = push_case(1, 1, 30, 9'h002, 4'd1, 30);
  wait_cycles(1);
  d = push_case(1, 1, 30, 9'h002, 4'd5, 30);
  wait_cycles(3);
  x = push_case(1, 1, 30, 9'h003, 4'd3, 10);
  wait_cycles(256);
  y = push_case(1, 1, 30, 9'h003, 4'd3, 12);
  wait_cycles(40);
  grant(0, 1, 30, 4);
  wait_bursts();
  foreach (aging_log[r])
    if (aging_log[r].lane == 1)
      $display("NOTE %s: queue 1.30 request %h", test, aging_log[r].word);
  aging_logging = 0;
  expect_apart("second word", 1, 30, a, b, 0);
  expect_apart("second word", 1, 30, b, c, 1);
  expect_apart("second word", 1, 30, c, d, 0);
  expect_apart("second word", 1, 30, d, x, 1);
  expect_apart("second word", 1, 30, x, y, 0);
endtask

// words that a wrap starts behind a close that waits
task automatic run_aging_renew();
  config_write(SELECT_TOP, TOP_EPOCH_PERIOD, 32'h0000_000F);
  wait_packets();
  for (int i = 0; i < 36; i++)
    renew_hold(1 + i / 16, 8 * (i % 16), i / 12, i % 12);
  final_checks();
endtask

// requests that reach a word that a wrap started
task automatic run_aging_reach();
  renew_second_word();
  sent_word_ahead_behind(51, 59, 4);
  final_checks();
endtask
