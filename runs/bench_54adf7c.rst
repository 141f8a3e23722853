Review rate case on the new credit rule
=======================================

The review run's rate case failed at ``b57b45b`` with 99.333% of cycles taking a descriptor with equal headers and 91.600% with differing ones (run record ``bench_b57b45b``). The run's earlier cases left 2 to 4 cells of credit on 13 queues. The specification's admission rule counts a burst with its full B = c + credit until its last request has left, and each one-cell grant of those queues sent one descriptor and kept its credit, so 22 cycles of admission were lost in every round of 128 grants and the grants fell behind without bound.

The specification now carries credit only from an empty answer (section Request formation). When an empty answer ends a burst, the queue's credit becomes the smaller of 4 and B, and every other burst leaves the queue with no credit. The reference model's ``credit_after`` follows the same rule. A queue's credit then lasts only until its next burst that sends a descriptor.

RTL change
----------

Commit ``54adf7c`` changes ``voq_unpacker.sv`` only. The credit that an ending burst writes to the credit table and hands to a follower of its queue (``credit_end``) is the smaller of 4 and the burst's count when the last request carries no slot, and zero otherwise. Only the first request of a burst can be empty, so that request is the whole burst. The admission accounts are formed for four outcomes of the offset loop. A last request with slots now leaves no credit in every account (``credit_case`` and ``head_credit`` are zero), and an empty last request leaves the smaller of 4 and the burst's count, as before. The count of requests with slots (``burst_filled``) and the subtractions and compares that formed the old credit from it are gone, so the credit write and the accounts lose logic and gain none. The follower's projection with one cell of credit is unchanged. After an empty answer the follower's count grows by at most the cells that the answer leaves unsent, and after any other burst it shrinks by one, so the projected end never moves later.

The slice was not synthesized in the flow or timed with the change. A generic-gate synthesis of the unpacker alone with Yosys, at ``2bb4103`` and at ``54adf7c``, counted the logic levels into some registers. The credit write's cone fell from 57 to 49 levels and the burst count's from 64 to 53, and the offset loop stayed at 52. The admission registers came out 2 or 3 levels deeper (``gnt_ready`` 76 against 74, ``owed`` 55 against 52). Their longest paths start in the offset loop, and the part up to the loop's last request, whose RTL is unchanged, is itself a level deeper, while the outcome's select after it takes 6 levels against 4. Whether synthesis in the flow also moves the accounts behind that select was not checked. A mapped timing of the unpacker alone, without buffering, differed by more than a nanosecond on the unchanged offset loop and was not used.

The figures come from ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml``, at ``b57b45b`` before and at ``47ead9e`` after, which joins ``54adf7c`` with the bench's new joined credit case. The random seeds ran on the sign-off's bench binary as ``+verilator+seed+1 +test=random +seed=N +period_ns=0.941``.

======================================== =========================== ===========================
Figure                                   ``b57b45b``                 ``47ead9e``
======================================== =========================== ===========================
bench items passing, slice and top       14 of 15 and 14 of 15       14 of 15 and 14 of 15
failing run                              review (rate case)          reset
enqueue_pct                              99.996                      99.996
request_pct                              99.997                      99.997
grant_latency_max                        6                           6
credit when the rate case begins         2 to 4 cells on 13 queues   none
review rate case, equal headers          99.333% (1,490 of 1,500)    100.000% (1,500 of 1,500)
review rate case, differing headers      91.600% (1,374 of 1,500)    100.000% (1,500 of 1,500)
review requests while cells due          99.922% and 100.000%        100.000% and 100.000%
random seeds 1 to 100                    all pass                    87 pass
random seeds 123, 168 and 264            fail                        123 and 168 pass, 264 fails
revision aging bench                     13 of 15 (closes, review)   13 of 15 (closes, reset)
======================================== =========================== ===========================

The bench items count the sign-off's runs after the two pending rows of the review run were removed. Both levels build the same bench and give the same figures.

From the review log at ``47ead9e``::

    NOTE review: the rate case begins with 0 cells of credit on 0 queues of slice 0
    NOTE review:     equal headers, open-word reads for every descriptor: slice 0 took 1500 descriptors in 1500 cycles (100.000%) and sent 1500 requests in 1500 cycles with cells due (100.000%)
    NOTE review: differing headers, open-word reads for every descriptor: slice 0 took 1500 descriptors in 1500 cycles (100.000%) and sent 1500 requests in 1500 cycles with cells due (100.000%)

Late starts
-----------

With the new rule the grants of the bench's runs change, since each burst's count follows the queue's credit, and the ``reset`` run and 13 of the random seeds 1 to 100 (6, 12, 20, 22, 23, 31, 34, 40, 41, 44, 47, 52 and 80) now fail at both levels::

    BENCH FAIL cycle 1657: lane 5 queue 0: first request 7 cycles after the grant was due to be taken (top grant 1645, taken by 1648, P 1653)

A copy of the RTL outside the repository printed every grant that a slice took (TAKE, with the owed count and horizon), every cycle in which a grant waited with ``gnt_ready`` low (REF), every request at the slice port (REQ) and every burst end with the credit it leaves (END), here in the bench's cycles. In the ``reset`` run, slice 5 took a one-cell grant of queue 2 in cycle 1645. Its head word 0x12a in bank 1 had every slot sent, and the state held no link for it. Its head read lost bank 1 in cycle 1646 to the urgent chase of the running burst of queue 1, so the head arrived in 1648, its link was read then, and the first request left in 1651 instead of 1650::

    TAKE 1645 q2 c1 owed4 hor4
    REQ  1649 q1 tk3 last1
    REQ  1651 q2 tk2 last1
    REQ  1652 q31 tk4 last1
    REQ  1653 q27 tk3 last0
    REQ  1654 q27 tk3 last1
    REQ  1655 q0 tk3 last1

The bursts of queues 31 and 27 then ran a cycle after their projections, and queue 0, taken in cycle 1648 as the projection allows, sent its first request 7 cycles later. No burst in this sequence carried credit.

A script over the same lines compared each burst's first request with the later of the cycle five after its acceptance (four for a follower) and the cycle after the previous burst's last request. In every random seed that fails with a 7 or 8 cycle first request, a burst a few cycles ahead of it, or the burst itself, started one to three cycles late for want of a word. In seed 6 a head read of its queue's open word lost the port in two cycles to the running burst of queue 0, and in seed 41 the second word of a head with one slot left lost the port to a new grant's head read while the running burst's read was not yet urgent, so that burst started three cycles late. The five seeds that fail with idle cycles inside a burst (20, 22, 23, 40 and 52) are bursts that wait for a word as well. These are the read conflicts that design review finding R13 and run records ``random_7d72406`` and ``bench_b57b45b`` describe, a head read that loses its port while its head has no slot left and a burst that waits for a word. The credit rule does not enter them. The bursts of the new traffic end at their granted count more often, so more heads are exhausted words and open words, and the conflicts come more often. They were not fixed here.

Revision aging
--------------

The patch of revision aging no longer applied, because its hunk in the reference model held the old ``credit_after`` as context. Commit ``728749a`` gives that hunk the new context, and the patch applies again with no fuzz. ``make aging-bench THREADS=2`` then passes 13 of its 15 runs. Its review run reaches 100% at both header settings, its ``reset`` run fails as the base run does (lane 5, queue 0, cycle 1657), and ``closes`` fails as in run record ``bench_605f9a1`` (slices 2, 3 and 4 took the 128 descriptors of a round in 130 or 131 cycles).

Not checked
-----------

The slice was not synthesized, placed or timed in the flow with the change, and coverage, mutants and the gate-level runs were not run. Random seeds above 100 were run only for 123, 168 and 264. The late starts were traced in the ``reset`` run and in seeds 6 and 41, and the other seeds were sorted by the script alone. The testbench document still describes the joined credit case and the rate case's starting credit under the old rule.
