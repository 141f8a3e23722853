Random run at commit 3e73cf9
============================

On the RTL of ``c368aae`` the bench run ``random`` failed for 9 of the seeds 1 to 60, with two kinds of failure:

* a first request 7 cycles after the grant was due to be taken (seeds 1 and 52)
* one idle cycle inside a burst (seeds 4, 7, 12, 24, 31, 39 and 50)

Seeds 1 and 4 were traced cycle by cycle on slice 0, with a monitor of the unpacker's context, window and arbitration signals added to a copy of the testbench outside the repository. Cycles below are the unpacker's, in which a request formed in cycle n reaches the slice port in cycle n+1.

Cause
-----

Both failures come from one sequence. A running burst holds its queue's open word as its youngest window word. A grant for the same queue arrives and marks that copy stale, so the burst refreshes the word. The word has closed in the meantime, and the refresh returns it with its link. Only then does the chase read the linked word, which enters the window two cycles after the refresh arrived. A request that needs that word waits one cycle.

Seed 4, queue 0 on lane 0::

    BENCH FAIL cycle 1938: lane 0: 1 idle cycles inside the burst of queue 0

The grant's head 0x002 and its second word 0x125 were read together in cycle 1930, 0x125 through the packer as the open word. It closed in cycle 1931 (link 0x222), which the context's close record held from cycle 1932. In cycle 1932 the burst started and a grant for queue 0 marked the copy stale, so 0x125 was refreshed from bank 1. The refresh arrived in cycle 1933 and the chase read 0x222 then. The request of cycle 1933 took three of the four slots of 0x125, and in cycle 1934 the last slot could not leave without the next word (``need_word``), so no request formed. Seeds 12, 24, 31, 39 and 50 fail in the same way (all pass with the fix, not traced one by one).

Seed 1, queue 0 on lane 0::

    BENCH FAIL cycle 417: lane 0 queue 0: first request 7 cycles after the grant was due to be taken (top grant 382, taken by 408, P 413)

Here the stall hit a follower. A burst of queue 0 ended in cycle 402 with a refresh of its open word 0x024, which had closed (link 0x200) and was already in its close record. Its follower joined the window, the chase read 0x200 in cycle 403, and the follower's first request, due in cycle 404, formed in cycle 405. The slice's own projection counted the lost cycle, so it accepted the next grant (queue 9) in cycle 406, one cycle later than the specification's projection, which counts the follower from its due cycle. Queue 9's burst then ran one cycle later, and the grant of queue 0 accepted in cycle 409 sent its first request 6 cycles after its own acceptance but 7 after the cycle 408 that the specification's rule gives. The head-read conflict of design review finding R13 (a new head read that loses its bank) did not occur in this case. Seed 52 passes with the fix but was not traced.

Fix
---

When the running burst refreshes an open word whose close is already in its context's close record, the word that the close linked is read in the same cycle, on a port that no urgent read, new head read or new second word uses. The refresh and the linked word arrive together, the refresh replaces the window word and the linked word is appended behind it, and the chase goes on from the linked word's link as for a second word read beside a head. The read uses the registered close record and the existing second-word registers of the context (``context_pair``), and it reaches a bank's enable and row through the same AND-OR as the other grants. Admission and ``gnt_ready`` are unchanged. A read of the open word made this way counts as a read issued for the queue, so a follower does not read the word again.

Results
-------

Bench built with Verilator (``voq_unpacker.sv`` only changed), ``+period_ns=0.941``:

=============================== ============================== ==============================
Run                             ``c368aae``                    ``3e73cf9``
=============================== ============================== ==============================
random, seeds 1 to 60 failing   1, 4, 7, 12, 24, 31, 39, 50, 52 7
random, default seed            fails (seed 1)                 passes
workload                        passes                         passes
enqueue_pct                     99.797                         99.797
request_pct                     99.995                         99.995
grant_latency_max               6                              6
other ten runs                  pass, except review            pass, except review
=============================== ============================== ==============================

At ``3e73cf9`` the sign-off runs ``signoff run signoff/voq_slice.toml --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml`` give lock and design passing and bench open with 14 of 15 items, the one failure being the review run's known rate case::

    figures: bench_enqueue_pct=99.797 bench_request_pct=99.995 bench_grant_latency_max=6

The workload log is identical line for line between the two commits. The review run fails at the same open-word read rate case as before (97.333%). Three of its follower cases now send one request fewer in the second burst, and it counts 846 short bursts instead of 845.

Still failing
-------------

Seed 7 still fails (``BENCH FAIL cycle 2548: lane 0: 1 idle cycles inside the burst of queue 2``). It is the same sequence one step earlier. The stale open word 0x224 was held by the next burst to start, not by the running one, and its close (link 0x12a) was on record from cycle 2536. The grant that marked it came in cycle 2541, the refresh went out in cycle 2542 while the context still waited, the burst started in cycle 2543 and the chase read 0x12a then, so cycle 2544 had no request. The linked-word read covers only the running burst. Extending it to the next burst to start needs the arrival of the second word beside a refresh in the held words, or a refresh as soon as a held open word's close is recorded, which would also change how far bursts without a follower read. Neither was made.
