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
