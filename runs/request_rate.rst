Request rate and grant latency
==============================

The workload run of commit ``1d5ac5a`` reported ``FIGURE request_pct 84.362`` and ``FIGURE grant_latency_max 7``, and seven of the ten bench runs failed on idle cycles inside bursts or first requests 7 cycles after acceptance. To find where the cycles went, a copy of the bench printed one line per burst (the cycle from which it counts as outstanding, its first and last request, the bench's estimate of its acceptance), and a copy of the unpacker printed the grant contexts of slice 0 every cycle: admission, context creation, reads wanted and lost, window starts and formation stalls. Neither copy is committed.

Where the cycles went
---------------------

Of 38,642 outstanding slice cycles in the workload, 6,043 carried no request. Only 88 of them were inside bursts. The rest were single cycles in front of a burst, in two kinds:

* The slice took a grant one cycle later than it could. ``gnt_ready`` came from a horizon test one cycle too strict, and a grant taken in one cycle lowered ``gnt_ready`` in the next unless it owed a single request, because the burst of a grant at the port was not looked up.
* The previous burst ended short (its queue ran out of visible descriptors), and the next burst's words were still being fetched at the depth meant for a full-length predecessor.

The bench's own estimate of when a grant had to be taken was also wrong. It took the previous burst's start from what happened, so an early end of the burst before that one counted as known a cycle before the slice could see it. The specification now states admission exactly, through the projected end P(t) of the accepted bursts, and the bench computes its estimate from that rule. It also states the three latency promises separately: 6 cycles, 5 when the slice is idle at acceptance, and no idle cycle after the previous burst when the grant came at least five cycles before that burst's last request.

Changes
-------

In order, each judged by the ten bench runs. The bench changed during this work (the enqueue measurement, the closes run's phases and the acceptance estimate), so figures of different steps do not all come from one bench.

* ``911bb65``: admission at the specification's bound, counting a grant taken in the same cycle at its full burst (its credit looked up at the port). The next burst launches its third read while the running one holds the open word. The running burst's look-ahead reads are urgent while it holds fewer than four words. ``request_pct`` rose from 84.362 to 98.981, and ``bursts`` and ``reset`` passed.
* ``a1be8dd``: a grant that joins a running burst refreshes its open-word copy in its first cycle. Back-pressure failures fell from 6 to 2. This change also brought the fault of review finding R20.
* ``abddaee``: four-entry bank write buffers (R19), look-ahead while two requests remain, and a waiting close before look-ahead reads of the open word. The closes run's rounds fell from 169 to 180 cycles to 131 to 138 for 128 descriptors.
* ``14b72d9``: R20 and R21 fixed. A waiting context never follows a word that it drops, and a grant behind a burst of its own queue is projected with one cell of credit and starts right after that burst.

A three-level read priority (the window's next word, then the next bursts' heads, then the running burst's third word ahead) was tried and withdrawn: the workload fell back to 98.703% with 94 failures, because the running burst then lost its third word to head reads and stalled two cycles later.

What remains
------------

The figures and failures at the end of this work are in the README and the list of misses. The remaining late first requests and idle cycles are bank conflicts: two bursts whose reads need one bank in the same cycle with no slack left. A grant's head read and then its successor's read each lost their bank to a running burst, or a look-ahead read of an open word waited behind closes. Reads of a queue's words follow its links, one per cycle, so a lost read is not made up inside the burst. The restructure planned for timing (review findings R11 to R13) gives each of these reads a cycle of slack: the queue state, with the head's link, read from the slice's grant port register, so that the head and its successor are read together in the cycle after acceptance.

Not run: a sign-off of the slice bench on each intermediate commit. Each step above was judged by a local Verilator build of the same bench.
