Review rate case and the credit that admission counts
=====================================================

The review run's rate case still fails at ``fbc38ac``, with 99.333% of cycles taking a descriptor with equal headers and 91.200% with differing ones. The bench check of the sign-off, ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml``, passes 14 of 15 items at both levels, with review failing on both rates. The review run alone is the sign-off's bench binary run with ``+test=review +period_ns=0.941``, which its command file beside the run's log gives. No RTL was changed for this record. The grants fall behind the descriptors because the specification's admission rule counts each burst's carried credit in full, the slice follows that rule, and without the credit that the run's earlier cases leave both rates reach 100%.

From the review log of ``fbc38ac``::

    NOTE review:     equal headers, open-word reads for every descriptor: slice 0 took 1490 descriptors in 1500 cycles (99.333%) and sent 1279 requests in 1280 cycles with cells due (99.922%)
    NOTE review: differing headers, open-word reads for every descriptor: slice 0 took 1368 descriptors in 1500 cycles (91.200%) and sent 1085 requests in 1085 cycles with cells due (100.000%)
    NOTE run review: 6723 cycles, 3596 descriptors accepted, 3596 delivered, 787 empty answers, 680 short bursts, 0 grants without certain backlog

Where the grants fall behind
----------------------------

A copy of the RTL and bench outside the repository printed every grant that slice 0 took with its queue's credit, every cycle in which a grant waited at the slice with ``gnt_ready`` low, and the cycle in which the bench's projection lets the slice take each grant. The table counts rounds of 128 grants from the first grant of each rate case, with the cycles in which a grant waited with ``gnt_ready`` low. The credit columns count the granted queues by their credit at acceptance.

========= ============ ====== ======= ======== ======== ======== ======== ========
Headers   Round from   Cycles Refused Credit 0 Credit 1 Credit 2 Credit 3 Credit 4
========= ============ ====== ======= ======== ======== ======== ======== ========
equal     1447 to 3098 150    22      114      1        10       2        1
differing 3580         335    207     0        0        114      1        13
differing 3916         292    164     0        70       45       4        9
differing 4209         207    79      70       17       32       9        0
differing 4997         158    30      86       38       4        0        0
========= ============ ====== ======= ======== ======== ======== ======== ========

All twelve rounds of the equal-header case were alike. Every refused cycle in them followed a grant of a queue that carried credit from the run's joined grant, credit and follower cases and from the drain after them: queues 5, 40 to 48 and 64 at 2 cells, 58 and 63 at 3 and 62 at 4, with queue 65 at 1 cell right behind them. The specification counts such a burst with its full B = c + credit requests until its last request is at the slice port, so a one-cell grant on 2 cells of credit holds ``gnt_ready`` low for one cycle after it is taken and one on 4 cells for three, and bursts taken close together add up. Each of these grants found one descriptor and sent one request, so its queue's credit stayed at the smaller of 4 and B - 1, which is the credit it started with. The same 22 cycles were lost in every round, and the grants fell 22 cycles further behind the descriptors each round.

From cycle 2059 the lag passed a round, and 256 bursts sent two descriptors in their one request. The last grants of the case then found their queues empty (256 empty answers from cycle 3132), and each empty answer added a cell of credit. The differing-header case therefore began with credit on every queue, took 335 cycles for its first 128 grants, and its lag grew as run record ``bench_605f9a1`` describes. That record traced the lost enqueue cycles of both cases to closes that find the close queue full while a burst holds the open-word read port, once the lag has passed a round. They were not traced again here, since the rates are those of that record.

Admission against the specification
-----------------------------------

No grant of the run was taken later than the cycle in which the specification's projection lets the slice take it. Of 3,359 grants, 3,303 were taken in that cycle, so admission is not more conservative than the rule. The other 56 were taken earlier, 45 by one cycle, 5 by two and 6 by three, each after bursts that ended before their projected count. The first requests still left 4 to 6 cycles after the slice took the grant (4 only for followers).

The rule itself is exact. The slice drives ``gnt_ready`` high in cycle t+1 only when P(t) is at most t+6, and P(t) counts every burst that has not sent its last request by t+1 with its full B. None of these bursts can send its last request before the fifth cycle after its acceptance, so the slice cannot take the grants behind them sooner without departing from the specification. The credit of such a burst is never sent while its queue holds one descriptor. The rule still counts it, because the number of requests is not fixed at acceptance, when descriptors that arrive before the burst starts may or may not be sent.

Rate case without carried credit
--------------------------------

A copy of the bench outside the repository ran the review run with the joined grant, credit and follower cases left out, so that the rate cases started with no credit. Both rates reached 100%, with no empty answer, every grant taken in the cycle of its projection and every first request 5 cycles later. With the grants keeping pace, each burst drains its open word before the word closes, and no close needs a read.

============================================ =============================== ===============================
Figure                                       ``fbc38ac``                     copy without the joined cases
============================================ =============================== ===============================
bench items passing, slice and top           14 of 15 and 14 of 15           not run
enqueue_pct                                  99.996                          not run
request_pct                                  99.997                          not run
grant_latency_max                            6                               not run
review rate case, equal headers              99.333% (1,490 of 1,500)        100.000% (1,500 of 1,500)
review rate case, differing headers          91.200% (1,368 of 1,500)        100.000% (1,500 of 1,500)
review requests while cells due              99.922% and 100.000%            100.000% and 100.000%
review empty answers                         787                             0
grants taken before their projection         56 of 3,359                     0 of 3,404
random seeds 1 to 100                        all pass                        not run
============================================ =============================== ===============================

The random run was run with seeds 1 to 100 on the sign-off's slice bench binary, as ``+verilator+seed+1 +test=random +seed=N +period_ns=0.941``, and every seed passed.

Decision needed
---------------

Within the specification and the limits on macros, the link chase, the offset loop and the close queue, the rate case cannot reach 99.9%. It needs a decision on the specification. One way is a projection that counts a burst's credit only as far as descriptors can be found for it, which would need a count of each queue's unsent descriptors at admission, a rule that stops a burst at that count, and the same projection in the bench. Another is a rate case that begins without the credit of the earlier cases, which changes the test. Neither was made.

Weakness found
--------------

The 56 early acceptances depart from the specification's rule that ``gnt_ready`` is low when P(t) is above t+6. The same copy ran the random run with seeds 1 to 100. Of the grants whose latency the bench judges, 285 were taken a cycle before their projection and 16 two cycles before. In 12 seeds (9, 25, 26, 28, 38, 45, 56, 57, 68, 82, 86 and 99) 16 grants taken a cycle early sent their first request 7 cycles after the slice took them, with ``req_ready`` high throughout, which breaks the limit of 6. In seed 25 the slice took a two-cell grant of queue 8 in cycle 288, behind a five-cell burst of queue 3 taken in cycle 285 that could not start before cycle 290, while the follower of queue 9 ahead of it ended a cell short in cycle 288. In the monitor's lines, ACC is a grant taken by slice 0 with its cells and its queue's credit, and REQ a request at the slice port with its slots and its last and first marks::

    ACC 285 q3 c2 cr3
    REQ 288 q9 tk1 last1 first1
    ACC 288 q8 c2 cr2
    REQ 290 q3 tk3 last0 first1
    REQ 294 q3 tk3 last1 first0
    REQ 295 q8 tk2 last1 first1

The projection of the specification gives cycle 289 for that grant (P(287) = 294), The monitor showed the slice's owed count and horizon at 7 in cycle 287, and the accounts took the follower's unsent cell off both, as if queue 3's burst could start a cycle earlier. The bench does not see such a case, because it takes a grant's acceptance at the slice to be the cycle of its projection, reads this one as a latency of 6, and fails only a first request that comes at or before that cycle. The accounts were not changed for this record, since an exact projection must keep the earliest start of each waiting burst beside the horizon, and that reaches the admission paths whose timing was not measured here.

Not done: no RTL change, so no synthesis, timing, revision aging bench or aging patch check. The bench's coverage and mutants still stop at the failing review run.
