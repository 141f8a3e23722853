Random run at commit 7d72406
============================

On the merged RTL of ``8ff43cb`` the bench run ``random`` failed for 15 of the seeds 1 to 400, in two ways:

* a first request 7 cycles after the grant was due to be taken (seeds 83, 100, 125, 130, 242, 253, 281, 309, 314, 327, 332 and 346)
* one idle cycle inside a burst (seeds 71, 245 and 317)

Seeds 1 to 60 passed, as at ``d561595``. The bench was built with Verilator as the sign-off's bench check builds it (``--x-initial unique``, ``-O1``) from the project's macro models and clock gate model, and each seed ran as ``+verilator+seed+1 +test=random +seed=N +period_ns=0.941``. Both levels' bench checks build the same sources into the same bench and differ only in the sign-off's own probes, so one build served both.

The failures were traced on slice 0 with a monitor of the unpacker's ring, window, reads and admission added to a copy of the RTL and bench outside the repository. The copy also printed, for each grant, the cycle in which the specification's projection lets the slice take it beside the cycle in which the slice took it. Every latency failure traced began a run of grants taken one cycle after the projection. A burst had sent its first request one cycle after the cycle that the projection gives it, the slice's own projection counted that cycle, and the delay carried over from burst to burst until a first request came 7 cycles after its due acceptance::

    BENCH FAIL cycle 2817: lane 0 queue 0: first request 7 cycles after the grant was due to be taken (top grant 2787, taken by 2808, P 2813)

Cycles below are the unpacker's, in which a request formed in cycle n reaches the slice port in cycle n+1.

Causes
------

Five causes were found. The first four lie in the open-word refresh that a follower needs, the fifth is the head-read conflict of design review finding R13.

1. A grant for the queue of the burst about to start marks that burst's copy of the open word stale. Only the running burst refreshed in the cycle of the mark, and a waiting burst did so a cycle later from its registered stale flag. When the mark came in the cycle in which the waiting burst started, the refresh left a cycle late and the follower's first request with it. In seed 130 the follower of queue 0 was taken in cycle 171, its leader started in cycle 172 and refreshed in cycle 173, and the follower formed its first request in cycle 175 for the slice port in 176, against 175. Seed 83 is the same case (queue 2, taken in cycle 523).

2. When the refreshed word is still in the close queue, its linked word is the pending word behind that close, which the packer returns beside a closing word on the same read of the open-word port. The linked-word read asked for the open-word port a second time and lost it to the refresh. In seed 71 the refresh of word 0x025 of queue 2 and the read of 0x228 went in cycles 959 and 960, and the request of cycle 961 waited for 0x228 (``need_word``).

3. A follower needs a read of its queue's open word issued after its acceptance. The pending word returned beside a closing refresh is that word as the read's cycle holds it, since appends to the queue wait behind its close, but it did not count, so the follower waited for a further refresh. In seed 100 the follower of queue 8 taken in cycle 481 sent its first request at 486 instead of 485, and seed 314 is the same case.

4. The next burst to start read the linked word beside its refresh only while it held one word. With two held words, or when its linked word lost the open-word port to a later burst's urgent read, the chase waited for the refreshed link. Seeds 118 and 307 failed this way once the first fix let the next burst refresh earlier, and seed 317 failed this way on ``8ff43cb`` (queue 2, the read of 0x021 taken by the next burst's read of 0x325 in cycle 2421).

5. In seeds 281 and 332 a new grant's head read lost its bank to the running burst's chase. The head word had no slot left, its successor was the queue's open word, and the successor's read beside the head was held back by a waiting close, as every open second word then was. The head arrived a cycle late and the successor a cycle after it, so the first request left a cycle after the projection. In seed 281 the grant of queue 3 taken in cycle 2789 read its head 0x020 in cycle 2791 (bank 0 went to queue 0's chase in 2790) and 0x123 in 2792, and sent its first request at 2795 against 2794.

Seeds 125, 242, 245, 253, 309, 327 and 346 pass with the fixes but were not traced one by one.

Fix
---

All changes are in ``voq_unpacker.sv``. The burst about to start refreshes in the cycle of the mark when no word reaches it in that cycle. Letting it refresh while its head arrives made seed 381 fail, since the refreshed head then showed its close and the request waited for the linked word, so that case keeps the registered flag. A refresh whose class is a closing word and whose linked word is the pending word of the same close queue entry takes that word on its own read, and this counts as a read of the open word for a follower. The next burst may read the linked word beside two held words, and keeps it only if it has started when the word arrives. Otherwise the chase does not count it. The running burst's linked word goes before every later burst's read and before the new grant's head and second word. An open second word yields to a waiting close only while its head read goes ahead, and to a full close queue always.

The new terms come from registers or from grants already formed in the cycle. The linked word's claim on its port is formed from the close records and the refresh's request and joins the arbitration's blocked ports beside the grants of older reads, so the bank-to-bank link chase gains no level after the bank outputs. Nothing reaches the offset loop.

Results
-------

====================================== ======================================== ========================================
Run                                    ``8ff43cb``                              ``7d72406``
====================================== ======================================== ========================================
random, seeds 1 to 400 failing         15 (listed above)                        none
random, default seed                   passes                                   passes
sign-off bench, slice level            14 of 15 (review)                        14 of 15 (review)
sign-off bench, top level              14 of 15 (review)                        14 of 15 (review)
enqueue_pct, request_pct               99.996, 99.997                           99.996, 99.997
grant_latency_max                      6                                        6
aging bench (``make aging-bench``)     closes and review fail, rest not run     13 of 15 (closes, review)
====================================== ======================================== ========================================

The sign-off runs were ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench`` and the same with ``signoff/norwood_voq.toml``. At both commits the review run fails at its listed rate case (99.333% and 91.200%), and the log of every run, the review run's included, is the same line for line at both commits and both levels apart from wall-clock times.

The aging patch applies to ``7d72406`` with no fuzz and no change. ``make aging-bench`` then passes 13 of its 15 runs. The review run fails at the same rate case as base, and the closes run at its rate check with bursts in closed words only::

    BENCH FAIL cycle 2869: closes: slice 2 took 128 descriptors of round 3 in 131 cycles, with bursts in closed words only

The same patch applied to ``8ff43cb`` and built in the same way fails both runs with the same lines, the closes run a cycle later (cycle 2870, with the same five counts). Its other runs were not run there.

The random run also passes at ``7d72406`` from all ones (``+verilator+rand+reset+1``) and from random starts 1 and 3. From all ones it passes at ``8ff43cb`` as well, so the first-request failure that the testbench document names under initial values was not reproduced here, and that section is left as it stands.

Not checked
-----------

The gate-level runs, coverage, mutants and timing were not run. The new terms were not timed, so their effect on the placed slack of the chase is not measured. Seeds above 400, other runs with other seeds, and revision aging's bench with other seeds were not run. A head read that loses its bank while its head has no slot left and its successor lies in a bank that is also taken would still send its first request a cycle late (design review finding R13). No seed showed it, and no directed case for it was written.
