Review rate case, carried credit and exact admission
====================================================

The review run's rate case still fails, with 99.333% of cycles taking a descriptor with equal headers and 91.600% with differing ones at ``b57b45b``. The grants fall behind the descriptors because the specification's admission rule counts each burst's carried credit in full, and without the credit that the run's earlier cases leave, both rates reach 100%. Tracing the admission also showed that the slice took some grants before the rule allows, and that some of those sent their first request 7 cycles after the slice took them. Commit ``b57b45b`` makes admission exact. The figures come from ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml``, at ``fbc38ac`` before and ``b57b45b`` after. The review run alone is the sign-off's bench binary run with ``+test=review +period_ns=0.941``, as the command file beside the run's log gives.

================================================ =========================== =========================== ===============================
Figure                                           ``fbc38ac``                 ``b57b45b``                 ``fbc38ac`` without joined cases
================================================ =========================== =========================== ===============================
bench items passing, slice and top               14 of 15 and 14 of 15       14 of 15 and 14 of 15       not run
enqueue_pct                                      99.996                      99.996                      not run
request_pct                                      99.997                      99.997                      not run
grant_latency_max                                6                           6                           not run
review rate case, equal headers                  99.333% (1,490 of 1,500)    99.333% (1,490 of 1,500)    100.000% (1,500 of 1,500)
review rate case, differing headers              91.200% (1,368 of 1,500)    91.600% (1,374 of 1,500)    100.000% (1,500 of 1,500)
review requests while cells due                  99.922% and 100.000%        99.922% and 100.000%        100.000% and 100.000%
review grants taken before their projection      56 of 3,359                 0 of 3,365                  0 of 3,404
random seeds 1 to 100                            all pass                    all pass                    not run
random seeds 101 to 400                          all pass                    297 pass                    not run
random 1 to 100, grants taken early              301 of 10,433               0 of 11,021                 not run
random 1 to 400, first requests 7 cycles late    52 in 44 seeds              1 (seed 264)                not run
revision aging bench                             not run                     13 of 15 (closes, review)   not run
================================================ =========================== =========================== ===============================

Grants taken early are those that the slice took before the cycle of their projection, and a first request 7 cycles late is counted from the slice's own acceptance, both for the grants of slice 0 whose latency the bench judges, as a monitor in a copy of the RTL found them (see below).

From the review log of ``b57b45b``::

    NOTE review:     equal headers, open-word reads for every descriptor: slice 0 took 1490 descriptors in 1500 cycles (99.333%) and sent 1279 requests in 1280 cycles with cells due (99.922%)
    NOTE review: differing headers, open-word reads for every descriptor: slice 0 took 1374 descriptors in 1500 cycles (91.600%) and sent 1119 requests in 1119 cycles with cells due (100.000%)

Where the grants fall behind
----------------------------

A copy of the RTL and bench outside the repository printed every grant that slice 0 took with its queue's credit, every cycle in which a grant waited at the slice with ``gnt_ready`` low, every request at the slice port, and the cycle in which the bench's projection lets the slice take each grant. The table counts rounds of 128 grants from the first grant of each rate case at ``fbc38ac``, with the cycles in which a grant waited with ``gnt_ready`` low. The credit columns count the granted queues by their credit at acceptance.

========= ============ ====== ======= ======== ======== ======== ======== ========
Headers   Round from   Cycles Refused Credit 0 Credit 1 Credit 2 Credit 3 Credit 4
========= ============ ====== ======= ======== ======== ======== ======== ========
equal     1447 to 3098 150    22      114      1        10       2        1
differing 3580         335    207     0        0        114      1        13
differing 3916         292    164     0        70       45       4        9
differing 4209         207    79      70       17       32       9        0
differing 4997         158    30      86       38       4        0        0
========= ============ ====== ======= ======== ======== ======== ======== ========

All twelve rounds of the equal-header case were alike. Every refused cycle in them came within four cycles of a grant of a queue that carried credit from the run's joined grant, credit and follower cases and from the drain after them: queues 5, 40 to 48 and 64 at 2 cells, 58 and 63 at 3 and 62 at 4, with queue 65 at 1 cell right behind them. The specification counts such a burst with its full B = c + credit requests until its last request is at the slice port, so a one-cell grant on 2 cells of credit holds ``gnt_ready`` low for one cycle after it is taken and one on 4 cells for three, and bursts taken close together add up. Each of these grants found one descriptor and sent one request, so its queue's credit stayed at the smaller of 4 and B - 1, which is the credit it started with. The same 22 cycles were lost in every round, and the grants fell 22 cycles further behind the descriptors each round.

From cycle 2059 the lag passed a round, and 256 bursts sent two descriptors in their one request. The last grants of the case then found their queues empty (256 empty answers from cycle 3132), and each empty answer added a cell of credit. The differing-header case therefore began with credit on every queue, took 335 cycles for its first 128 grants, and its lag grew as run record ``bench_605f9a1`` describes. That record traced the lost enqueue cycles of both cases to closes that find the close queue full while a burst holds the open-word read port, once the lag has passed a round. They were not traced again here, since the rates are those of that record.

The rule itself is exact. The slice drives ``gnt_ready`` high in cycle t+1 only when P(t) is at most t+6, and P(t) counts every burst that has not sent its last request by t+1 with its full B. None of these bursts can send its last request before the fifth cycle after its acceptance, so the slice cannot take the grants behind them sooner without departing from the specification. The credit of such a burst is never sent while its queue holds one descriptor. The rule still counts it, because the number of requests is not fixed at acceptance, when descriptors that arrive before the burst starts may or may not be sent.

Rate case without carried credit
--------------------------------

A copy of the bench outside the repository ran the review run at ``fbc38ac`` with the joined grant, credit and follower cases left out, so that the rate cases started with no credit. Both rates reached 100%, with no empty answer, every grant taken in the cycle of its projection and every first request 5 cycles later. With the grants keeping pace, each burst drains its open word before the word closes, and no close needs a read.

Grants taken before the projection
----------------------------------

At ``fbc38ac`` no grant was taken later than the cycle that the specification's projection gives, but some were taken earlier: 56 of the review run's 3,359 grants (45 by one cycle, 5 by two and 6 by three), and in the random run with seeds 1 to 100, 301 of the 10,433 grants of slice 0 whose latency the bench judges. In 12 of those seeds (9, 25, 26, 28, 38, 45, 56, 57, 68, 82, 86 and 99) 16 grants taken a cycle early sent their first request 7 cycles after the slice took them, with ``req_ready`` high throughout. In seed 25 the slice took a two-cell grant of queue 8 in cycle 288, behind a five-cell burst of queue 3 taken in cycle 285 that could not start before cycle 290, while the follower of queue 9 ahead of it ended a cell short in cycle 288. In the monitor's lines, ACC is a grant taken by slice 0 with its cells and its queue's credit, REF a cycle in which a grant waited with the slice's owed count and horizon, and REQ a request at the slice port with its slots and its last and first marks::

    ACC 285 q3 c2 cr3
    REF 287 q8 owed7 hor7
    REQ 288 q9 tk1 last1 first1
    ACC 288 q8 c2 cr2
    REQ 290 q3 tk3 last0 first1
    REQ 294 q3 tk3 last1 first0
    REQ 295 q8 tk2 last1 first1

The projection gives cycle 289 for that grant (P(287) = 294). In cycle 287 the accounts took the follower's unsent cell off the horizon as if queue 3's burst could start in cycle 289, although it can start no earlier than its fifth cycle. The bench does not see such a case, because it cannot see the cycle in which the slice takes a grant. It takes that to be the cycle of the projection, read this grant's latency as 6, and fails only a first request that comes at or before that cycle.

The accounts already place a grant taken in the cycle before at its earliest start. Apart from it, only the burst taken two cycles before is still bound by its own start when the next horizon is formed, since a burst taken earlier than that may start in the next cycle and its count is already in the owed requests. In ``b57b45b`` that burst, unless it is a follower, bounds the next horizon by its count and the one cycle left before its earliest start. The bound is a register formed a cycle ahead and joins the accounts that are formed for each outcome of the offset loop, before the outcome selects them. A follower's count can still change when its leader ends, and a follower taken two cycles before may already start in the next cycle, so none is needed for followers. With the change every grant of slice 0 whose latency the bench judges, in every run and in the random run's seeds 1 to 100, was taken in the cycle of its projection, and every first request left within 6 cycles of the slice's acceptance. The slice now refuses the review run's early grants as the rule requires, and the differing-header rate moved from 91.200% to 91.600% with the changed traffic.

Seeds 101 to 400 were then run on both commits with the same monitor. At ``fbc38ac`` every seed passes the bench, while 792 grants were taken before their projection and 36 in 32 seeds sent their first request 7 cycles after the slice took them. At ``b57b45b`` no grant is taken early, and three seeds fail the bench:

* seed 264: a follower of queue 1, taken in cycle 176 in the cycle of its projection, sends its first request in cycle 183, a cycle after the burst before it ended. At ``fbc38ac`` the slice took it in cycle 175 and the same wait ended within the bench's reading of 6.
* seeds 123 and 168: an idle cycle inside a burst (queue 0 in cycle 3184, queue 8 in cycle 807), where the traffic has moved away from that of ``fbc38ac``.

These are the kinds of miss that run records ``random_7d72406`` and ``bench_605f9a1`` trace to the unpacker's reads, a follower waiting for its open word and a burst waiting for a word, and they were not traced further here. In four grants at ``fbc38ac`` and three at ``b57b45b`` (seeds 135 and 234) the slice took a grant a cycle after its projection. In seed 234 the burst of queue 3 ahead of it had started a cycle after its projected start, which the specification's projection does not follow and the slice's accounts do. A grant taken at a tight projection behind such a burst could send its first request 7 cycles after acceptance, so the accounts were left to follow the late start.

Decision needed
---------------

Within the specification and the limits on macros, the link chase, the offset loop and the close queue, the rate case cannot reach 99.9%. It needs a decision on the specification. One way is a projection that counts a burst's credit only as far as descriptors can be found for it, which would need a count of each queue's unsent descriptors at admission, a rule that stops a burst at that count, and the same projection in the bench. Another is a rate case that begins without the credit of the earlier cases, which changes the test. Neither was made.

Not done: the slice was not synthesized or timed with the change, so its effect on the admission paths is not known. The patch of revision aging still applies without fuzz, and its bench (``make aging-bench THREADS=2``) passes 13 of 15 runs, with closes (five rounds of 130 and 131 cycles on four slices) and review (99.333% and 91.600%) failing, the runs that fail in run record ``bench_605f9a1``. The bench's coverage and mutants still stop at the failing review run.
