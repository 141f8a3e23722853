Random run at commit cb84196
============================

At ``961b25e``, whose RTL is that of ``b57b45b``, the bench run ``random`` passed seeds 1 to 100 and failed three of seeds 101 to 400. Seeds 123 and 168 failed by one idle cycle inside a burst, and seed 264 by a follower's first request 7 cycles after the slice took it::

    BENCH FAIL cycle 3184: lane 0: 1 idle cycles inside the burst of queue 0
    BENCH FAIL cycle 807: lane 0: 1 idle cycles inside the burst of queue 8
    BENCH FAIL cycle 185: lane 0 queue 1: first request 7 cycles after the grant was due to be taken (top grant 158, taken by 176, P 181)

The bench was built with Verilator as the sign-off's bench check builds it (``--x-initial unique``, ``-O1``), from the project's macro and clock gate models, and each seed ran as ``+verilator+seed+1 +test=random +seed=N +period_ns=0.941``. The same bench serves the slice and the top level. The failures were traced on slice 0 with a monitor of the unpacker's contexts, window, reads and admission, added to a copy of the RTL outside the repository. Cycles below are the unpacker's, in which a request formed in cycle n reaches the slice port in cycle n+1. Both kinds of failure are faults of the RTL against the specification's rules on request rate and first-request latency, and none is an error of the bench.

Idle cycle after a join
-----------------------

Each context keeps a record of the close of the open word that it holds as its youngest word, so that a refresh of that word also reads the word that the close linked. A burst that joined the ending burst of its queue took that burst's window but cleared the record. A later grant of the queue then marked the window's open copy stale, the refresh found the word closed and brought its link, and the chase read the linked word only in the next cycle, one cycle after the window needed it.

In seed 168 the burst of queue 8 taken first held word 0x326 as an open copy and the record of its close (link 0x227). Its follower joined in cycle 799 with the record cleared. A grant of queue 8 marked the copy in cycle 801, the refresh read 0x326 from bank 3, and 0x227 was read in cycle 802. The request of cycle 803 reached the end of 0x326 and waited for 0x227 (``need_word``). Seed 123 is the same case over two joins. The record of word 0x220 of queue 0 was cleared by the join in cycle 3175, the refresh went out in cycle 3178, the linked word 0x125 in cycle 3179, and cycle 3180 had no request.

Commit ``ee72015`` lets a burst that joins the ending burst, or takes over its words, take that burst's record with the words, including a close recorded in that cycle. With the record, the refresh of cycle 801 in seed 168 read 0x227 beside it, and the request of cycle 803 left with both words in the window.

Follower behind another queue's burst
-------------------------------------

In seed 264 a one-cell grant of queue 1 on 2 cells of credit was taken in cycle 173, a one-cell grant of queue 2 in cycle 175, and a three-cell grant of queue 1 in cycle 176. The last is a follower behind the burst of queue 2, so the projection gives its first request the slice-port cycle 182, six cycles after acceptance. Its grant marked the open copy of word 0x222 held by the running burst of queue 1 in cycle 177. That refresh is a look-ahead read of the open word, because the running burst needed no further word, and it waited behind a close in the close queue in cycles 177 to 179. The follower took over the words at the burst's end in cycle 179 and refreshed in cycle 180. The read was still landing when the follower first formed a request in cycle 181, so the request left in cycle 183.

A change that made every refresh of the running burst urgent (not committed) passed seed 264 but failed eight others among seeds 1 to 400 by an idle cycle inside a burst (14, 75, 170, 182, 194, 210, 291 and 332). In seed 291 the refresh, urgent and older, took the open-word port in cycle 241 from the next burst's urgent read of its open word 0x324, so that burst had no request in cycle 243.

Commit ``cb84196`` lets the running burst's refresh go before a waiting close only while a follower of its queue is due to start within three cycles, from that follower's registered lead. The refresh stays below the urgent reads of other bursts. In seed 264 the refresh now goes out in cycle 178, the follower sends an empty answer at the slice port in cycle 182, and the descriptor of word 0x122 leaves at the slice port in cycle 186 with the next grant of queue 1. The scoreboard accepts the empty answer, so that descriptor was not one that the follower had to send.

Both changes take their new terms from registers. The record is loaded under the enables that already load the close record at a join, and the new condition on the open-word port joins the blocking of look-ahead reads beside ``close_pressure``. Neither adds logic after the bank outputs on the link chase or inside the offset loop. The slice was not synthesized or timed with them.

Results
-------

The random run's latency rows come from a monitor of every grant that slice 0 took, set against the bench's projection, for the grants whose latency the bench judges. At ``cb84196`` those grants of seeds 1 to 400 sent their first request 4 cycles after the slice took them 1,731 times, 5 cycles 36,444 times and 6 cycles 4,930 times. The figures of ``961b25e`` are those of run record bench_b57b45b for the same RTL.

=================================== =================== =================== ===================
Run                                 ``961b25e``         ``ee72015``         ``cb84196``
=================================== =================== =================== ===================
random, seeds 1 to 400 failing      123, 168, 264       264                 none
first requests 7 cycles after the   1 (seed 264)        seed 264, others    none
slice took the grant                                    not measured
grants taken a cycle late           3                   not measured        3 of 43,105
sign-off bench, slice level         14 of 15 (review)   14 of 15 (review)   14 of 15 (review)
enqueue_pct                         99.996              99.996              99.989
request_pct                         99.997              99.997              100.000
grant_latency_max                   6                   6                   6
review rate case                    99.333%, 91.600%    99.333%, 91.600%    99.333%, 91.600%
=================================== =================== =================== ===================

The sign-off runs were ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2``. At ``ee72015`` every run's log is the same line for line as in the sign-off run of that record. At ``cb84196`` only the workload's log differs. Its worst slice takes descriptors in 99.942% of its enqueue cycles, against 99.983% before. This is the cost to be expected from refreshes that now go before some closes, but the lost cycles were not traced::

    FIGURE enqueue_pct 99.989
    FIGURE request_pct 100.000
    FIGURE grant_latency_max 6
    NOTE workload: enqueue 12000 cycles in 8 shifts, slices from 99.942% to 100.000%

The top level's bench check at ``cb84196`` (``signoff/norwood_voq.toml``, same options) also passes 14 of 15 items, with the review run failing at its listed rate case and the same three figures. It noted that the runs took 51 s in all, against 40 s. The slice-level runs of ``cb84196`` took 29 s against 27 s at ``ee72015``, and the top's review run, whose traffic is unchanged, took 6.9 s against 4.3 s in the top-level run of record bench_b57b45b, so the excess follows the load of the shared machine rather than the change. It was not measured on an idle machine.

Not checked
-----------

The gate-level runs, coverage, mutants and revision aging's bench were not run. The aging patch applies to ``cb84196`` with no fuzz. Seeds above 400 and the other runs with other seeds were not run. The slice was not synthesized, placed or timed with the changes, so their effect on the slack of the arbitration is not measured.

A follower taken in the cycle in which its leader ends, behind a one-cell burst of another queue, would have its refresh made only by itself in the next cycle and could still send its first request a cycle late, since no lead is known for it in the cycle of the mark. No seed showed it, and no directed case for it was written. The head-read conflict of design review finding R13, which run record random_7d72406 lists, is also still open.
