Revision aging on the base of d60082c
=====================================

The aging patch had been written against the unpacker of ``34a1166``. Since then the state macro holds each queue's head, offset and head link, a burst's first two words are read together, and the top's request lanes run on credits. Applied to ``d60082c`` the patch failed one hunk in the unpacker and one in the bench, and most of its unpacker hunks landed at offsets of 93 to 106 lines inside logic that had changed.

The patch was rebuilt on ``d60082c``. The unpacker's aging (the generations of the contexts and of the window's words, and the registered flags of the two words of the offset loop) moved into a new unit, ``voq_window_aging``, which takes the unpacker's own signals through one instance. What is left in the unpacker is its ports, two selects beside the slot select, the length sum taking counted slot ends, and the drop bits of the request. The aging runs of the bench moved into ``eco/tb/norwood_voq_tb_aging.svh`` behind one include. ``make aging-src`` now applies the patch with no fuzz, so a hunk whose context has moved fails instead of landing on similar lines. The patch went from 1,117 lines to 800.

Two changes were made in ``voq_aging`` on the way. The previous starts of the 128 queues all move at a wrap, so one clock gate now serves them, where each queue had its own. A burst's head generation is written a cycle after the burst's end and forwarded to a grant that reads it in that cycle, as the credit is, so that the end of the offset loop does not reach the 128 enables.

Bench
-----

``make aging-bench THREADS=2`` on this commit's patch, and the base bench built from ``d60082c`` with the same Verilator command and run with the same plusargs. Both use the Verilator of the machine (5.046).

============= ============================ ============================
Run           Revision aging               Revision base
============= ============================ ============================
aging_refill  pass (21 stale, 7 fresh)     not in base
aging_wait    pass (12 stale, 2 fresh)     not in base
aging_limits  pass (16 stale, 1 fresh)     not in base
workload      pass                         pass
reset         fail, 2 errors               fail, the same 2 errors
backpressure  pass                         pass
config        fail, 3 errors               pass
fill          pass                         pass
empty         pass                         pass
closes        fail, 6 errors               fail, the same 6 errors
bursts        pass                         pass
race          pass                         pass
layouts       pass                         pass
review        fail, 37 errors              fail, the same 37 errors
random        fail, 8 errors               fail, the same 8 errors
============= ============================ ============================

The figures in parentheses are the descriptors whose drop flag was judged. The workload's figures are equal in both revisions: ``enqueue_pct`` 99.724, ``request_pct`` 99.989 and ``grant_latency_max`` 6.

The failures of reset, closes, review and random are line for line those of base, first-request latency of 7 to 11 cycles and enqueue rounds of 130 to 134 cycles. Config fails only in revision aging, on slices 2 and 5, which have no aging limit in that run::

    BENCH FAIL cycle 1187: lane 2 queue 0: first request 7 cycles after the grant was due to be taken (top grant 1163, taken by 1178, P 1183)
    BENCH FAIL cycle 1187: lane 2 queue 0: 1 idle cycles after the previous burst, which ended at 1183 (top grant 1163, taken by 1178)
    BENCH FAIL cycle 1240: lane 5 queue 5: first request 7 cycles after the grant was due to be taken (top grant 1220, taken by 1231, P 1236)

These are the same kind of miss as base's reset and review runs, and they depend on the run's random traffic rather than on aging. Config was run again with seeds 2 to 14 (``+seed=N``) in both revisions. Base fails with seeds 11 and 13 (lane 5 queue 5 and lane 0 queue 14, first request 7 cycles after the grant was due), and aging with seed 6 (lane 5 queues 10 and 11, 7 cycles). Every other seed passes in both. Two copies of the patched sources, one stamping descriptors at the slice port as base does and one without the new word after a wrap, fail seed 1 with the same three lines, so neither the later stamp nor the extra closes cause them. The difference in timing is in the register traffic: in revision aging the config run's accesses to slice address 0x08, which the top answers with an error in base without reaching the slice, go to slice 0's AGE_LIMITS and take longer, so the packets on stream 0 and the descriptors behind them move.

The same patch applies with no fuzz to ``70964de``, whose unpacker records each head word's link from its close and reads an open second word beside its head. Its hooks are insertions after each module's ``scan_en`` port and connection, which is what lets it stand across that change. On ``70964de`` the three aging runs pass as above, and every base run gives the same result in both revisions: closes (5 errors) and review (39 errors) fail line for line as in base, and the other ten pass. The workload's figures are equal in both: ``enqueue_pct`` 99.756, ``request_pct`` 100.000 and ``grant_latency_max`` 6.

Directed cases
--------------

Each fix of the review cases on revision aging was removed in a copy of the patched sources, and the run that covers it was seen to fail.

* Without the new word at a queue's first descriptor after a wrap, the descriptor of queue 3 in ``aging_refill`` stamped in epoch 0 and sent in epoch 17, after a later enqueue in epoch 17, leaves unflagged: ``descriptor 0 of epoch 0 has drop flag 0, expected 1 in epochs 17 to 17 with limit 4`` (11 errors, the others are word layouts that no longer match the model's packing).
* With the flags of a window word kept while it stays in its place, ``aging_wait`` fails with 7 errors, among them ``descriptor 8 of epoch 1 has drop flag 0, expected 1 in epochs 6 to 6 with limit 2``.

Synthesis
---------

``make slice-synth THREADS=2`` (base) and ``make aging-synth THREADS=1`` on this commit, from ``synth_stat.txt`` of each run. Area includes the seven macros (6,326 um2).

========== ======== ========== =========== ============
Revision   Cells    Flip-flops Clock gates Area (um2)
========== ======== ========== =========== ============
base       91,838   11,816     544         17,410
aging      108,262  15,361     810         19,539
========== ======== ========== =========== ============

Revision aging adds 16,424 cells, 3,545 flip-flops and 266 clock gates (one for each queue's current start, one for each queue's head generation, one for the previous starts, one for the limits and eight for the drop counters). The requirements estimate 2,000 cells. With the outline sized for aging at 55%, base stands at 49.0%.

Not run in this record: timing of revision aging, its placement, and the sign-off checks on it.
