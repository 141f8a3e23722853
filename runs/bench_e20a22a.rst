Late starts on the merged credit rule, commit e20a22a
=====================================================

Merge ``7df8a1a`` joins the credit rule of ``54adf7c`` with the two unpacker fixes of ``cb84196``. On the merge the slice-level bench check passed 14 of its 15 runs, with the ``reset`` run failing as in run record bench_54adf7c, and the ``random`` run failed for 49 of the seeds 1 to 400, 37 of them by a first request 7 or 8 cycles after the grant was due and 12 by an idle cycle inside a burst::

    fail run/test=reset: BENCH FAIL cycle 1657: lane 5 queue 0: first request 7 cycles after the grant was due to be taken (top grant 1645, taken by 1648, P 1653)

The failing seeds were 6, 12, 20, 22, 23, 31, 34, 40, 41, 44, 46, 47, 80, 124, 138, 140, 173, 180, 187, 205, 221, 222, 228, 233, 251, 257, 259, 271, 276, 277, 278, 292, 301, 304, 306, 307, 309, 333, 335, 339, 343, 345, 348, 349, 355, 369, 375, 380 and 393. The seeds ran on a bench built as the sign-off's bench check builds it (``--x-initial unique``, ``-O1``), each as ``+verilator+seed+1 +test=random +seed=N +period_ns=0.941``. The failures were traced with a monitor of the unpacker's contexts, reads, window and admission, added to a copy of the RTL outside the repository. Cycles below are those of the monitor, in which a request formed in cycle n is at the slice port in cycle n+1.

Lost link record
----------------

The ``reset`` run fails on slice 5. The burst of queue 2 that ended in cycle 1603 left its head at word 0x12a, the queue's open word, with every slot sent, so the state it wrote held no link. Word 0x12a closed in cycle 1619 with link 0x225. The close's record is written into the state macro's link bits in the next cycle, but in cycle 1620 the burst of queue 14 wrote its state back, the write-back took the macro's one write port and the record was dropped. The grant of queue 2 taken in cycle 1645 therefore read its state without a link. Its head read lost bank 1 to the chase of the running burst of queue 1 in cycle 1646, the head arrived in 1648 with no slot left, its link was read then, and the first request left at the slice port in cycle 1651 instead of 1650. The two bursts behind it started a cycle late as well, and the grant of queue 0 sent its first request 7 cycles after the cycle of its projection.

In seed 12 the link was lost another way. Queue 9's head word 0x224 closed in the cycle in which the grant was taken, so its record was not in the state read by the grant, and the second word 0x320 was read only after the head had arrived. That read lost the open-word port twice, and the first request left a cycle late.

Commit ``df2de8c`` keeps a record that meets a write-back in a register of one entry and writes it in the next cycle without a write-back. A record that arrives while that register waits to be written is dropped, as before. A new grant takes its head's link from the record of the cycle before, or from the waiting register, when the record names the head, and each source of the link is classed on its own, so that only the choice between them follows the state macro's output. With the link known, the head and its second word are read together, and the head read has the cycle of slack that the plan counts on. The change adds no logic to the bank-to-bank link chase or to the offset loop.

Read priorities tried
---------------------

In seeds 6, 12, 20 and 41 the late start came from a read of the running burst that served a later burst of its own queue. The running burst refreshed its open word in the cycle in which a grant of its queue marked the copy, or read the word linked beside that refresh, and these reads went before the head read or second-word read of the burst about to start, although the later burst of the queue started several cycles after it. In seed 41 a running burst that held only a closed word with every slot sent was also not urgent, so its chase lost the port for three cycles.

Commit ``df2de8c`` also made the running burst's refresh urgent only while its follower starts within three cycles, let such reads pass a waiting close, and made a window with no slot left urgent. With it, the ``reset`` run passed and 21 of the 27 failing seeds that were run passed, but the ``workload`` run failed, and seeds 71, 92, 128, 152, 153 and 185, which had passed on the merge, failed::

    fail run/test=workload: BENCH FAIL cycle 12769: lane 5 queue 6: first request 7 cycles after the grant was due to be taken (top grant 12758, taken by 12760, P 12765)

In seed 71 the refresh, no longer urgent, still won its bank but the linked word was no longer read beside it, so the running burst found its word closed and waited a cycle for the next one. A variant that kept the refresh urgent while its close was on record passed seeds 71, 92, 128 and 185, but still failed the ``workload`` run in the same cycle. There, the grant of queue 14 had no known link, and its second word lost bank 0 to a read of the burst of queue 6 ahead of it, whose one-cell burst already held the two words that its request could use. That read was urgent by the sum of its lead and held words, so the late start follows from the urgency rule of a waiting context and not from the refresh. Commit ``e20a22a`` returns the read priorities to those of the merge and keeps the link record.

Results
-------

The sign-off runs were ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench`` and the same with ``signoff/norwood_voq.toml``, each with its own ``--out``.

=================================== ======================= ======================= =======================
Run                                 ``7df8a1a``             ``df2de8c``             ``e20a22a``
=================================== ======================= ======================= =======================
sign-off bench, slice level         14 of 15 (reset)        14 of 15 (workload)     15 of 15
sign-off bench, top level           not run                 not run                 15 of 15
enqueue_pct                         99.989                  not printed             99.989
request_pct                         100.000                 not printed             100.000
grant_latency_max                   6                       not printed             6
random, seeds 1 to 400 failing      49                      not run in full         35
=================================== ======================= ======================= =======================

At ``df2de8c`` the random run was stopped after seeds 1 to 185 and a further list, which together held 27 of the merge's 49 failing seeds. Six of those 27 failed (31, 124, 257, 278, 301 and 380), and six seeds of 1 to 185 that pass on the merge failed (71, 92, 128, 152, 153 and 185).

The slice-level run at ``e20a22a`` first reported the two pending rows of the ``reset`` run, under which nothing failed any more, and they were removed. After that removal both levels passed all 15 runs (slice 433 s, top 450 s, each with ``-j 1``). From the slice's workload log at ``e20a22a``, the same figures as on the merge::

    FIGURE enqueue_pct 99.989
    FIGURE request_pct 100.000
    FIGURE grant_latency_max 6
    NOTE workload: enqueue 12000 cycles in 8 shifts, slices from 99.942% to 100.000%

Remaining failures
------------------

At ``e20a22a`` 35 of the seeds 1 to 400 fail, 24 by a first request 7 or 8 cycles after the grant was due (6, 31, 41, 80, 124, 140, 152, 153, 221, 222, 233, 257, 264, 271, 278, 301, 304, 306, 307, 316, 345, 350, 355 and 380) and 11 by an idle cycle inside a burst (22, 40, 126, 173, 239, 339, 348, 353, 359, 369 and 393). Of the merge's 49, 23 pass. Nine seeds that passed on the merge fail (126, 152, 153, 239, 264, 316, 350, 353 and 359). The record changes which heads are read together with their second word, and so the order of the reads after them, but these nine were not traced, and no seed was traced on ``e20a22a`` itself. Traced on ``df2de8c`` and the variant before it, whose priorities differ, the failures that remain were of three kinds, each a burst that waits for a word:

* A grant whose head is its queue's open word, closing in the cycle of acceptance. The head read lost the open-word port to the running burst's chase, and when it was made again a cycle later the close's record gave the link, but a head read made again reads no second word beside it (seed 31).
* A burst about to start whose head arrives in the cycle in which a grant of its queue marks it. It refreshes a cycle later, so the follower starts a cycle late (seeds 124 and 278). This is the case that run record random_cb84196 left open.
* A head with no known link, whose second word loses its bank to an older urgent read that the older burst's own request does not need (the ``workload`` trace above).

These are the read conflicts of design review finding R13. The target of every seed of 1 to 400 passing is not met.

Bench time
----------

The bench check reports the simulation time of its runs as the figure ``rtl_simulation_s``. On a loaded machine the runs at ``e20a22a`` took 42 s at the slice and 41 s at the top. The same checks at ``22106d5``, whose RTL and bench are those of ``e20a22a``, were run one after the other on an idle machine (``-j 2``, nothing else running) and took 31.0 s at the slice and 28.9 s at the top, against 40 s, with 15 of 15 items and the same three figures at both levels.

Revision aging
--------------

The aging patch did not apply to the merge, because its unpacker hunk took the burst-cover block as it stood before ``cb84196`` added the follower's refresh above it. Its unpacker section was made again on ``e20a22a`` and the patch applies with no fuzz. Its bench, ``make aging-bench THREADS=3``, passes 14 of its 15 runs. The ``reset`` and ``review`` runs pass, and ``closes`` fails at its rate check as in run record bench_605f9a1::

    BENCH FAIL cycle 2869: closes: slice 2 took 128 descriptors of round 3 in 131 cycles, with bursts in closed words only

Not checked
-----------

The slice was not synthesized, placed or timed with the change, so the effect of the link's new sources on the path from the state macro to the bank address pins is not measured. The gate-level runs, coverage and mutants were not run, and seeds above 400 were not run. The failing seeds at ``e20a22a`` other than those named above were not traced. The waiting record has one entry, and how often a second record is dropped while it waits was not counted.
