Random run at commit aa1a21e
============================

At ``22106d5``, whose RTL is that of ``e20a22a``, the bench run ``random`` fails for 35 of the seeds 1 to 400, 24 by a first request 7 or 8 cycles after the grant was due and 11 by an idle cycle inside a burst (run record bench_e20a22a). The bench was built as the sign-off's bench check builds it (``--x-initial unique``, ``-O1``), and each seed ran as ``+verilator+seed+1 +test=random +seed=N +period_ns=0.941``, two seeds at a time. The 35 seeds failed again with the same lines, and seeds 1 to 77 gave the results of that record. The failures were traced on slice 0 with the monitor of run record bench_e20a22a in a copy of the RTL outside the repository. Cycles below are the monitor's, in which a request formed in cycle n reaches the slice port in cycle n+1.

Open second word held back at a later offset
--------------------------------------------

Seeds 41, 80 and 222 fail at a new grant's second word. In seed 41 the grant of queue 1 taken in cycle 336 read a state with head 0x021 at slot offset 3 and, from the close's record, its link 0x322, the queue's open word::

    BENCH FAIL cycle 346: lane 0 queue 1: first request 8 cycles after the grant was due to be taken (top grant 325, taken by 336, P 341)

In cycle 337 the head read went to bank 0, but the open second word yielded to the close of the cycle before, as every open second word did while its head read went ahead. Word 0x021 held three slots, all of them sent, so the burst started with nothing to send. Its read of 0x322 in cycle 338 lost the open-word port to the word linked beside the running burst's refresh. In cycles 339 and 340 the burst was running with one cell left, which does not count as urgent, and the read lost the port to a follower's read and to a new head read. It went out in cycle 341, and the request left at the slice port in cycle 344 against 341. Seeds 80 (queue 0, head 0x100 at offset 3, cycle 355) and 222 (queue 8, head 0x221 at offset 3, cycle 391) run through the same sequence.

A head read from slot offset 0 holds the whole first request, since a request takes at most the four slots of one word. From a later offset the first request can reach the second word, and the head can hold no slot left. Since ``433c4e1`` the open second word yields to a waiting close only while its head is read from offset 0, and it still yields to a full close queue.

Head read made again without its second word
--------------------------------------------

In seed 31 the grant of queue 2 taken in cycle 337 found its head 0x320 as the queue's open word, which closed in cycle 338 with link 0x120::

    BENCH FAIL cycle 348: lane 0 queue 2: first request 7 cycles after the grant was due to be taken (top grant 326, taken by 339, P 344)

The head read lost the open-word port in cycle 338 to the chase of the running burst of queue 9 and was made again in cycle 339 from bank 3. The close's record held the link, but a head read made again read only the head. The head arrived in cycle 340 with no slot left, 0x120 was read then, and the first request left at the slice port in cycle 343 against 342. Since ``433c4e1`` a head read made again also reads the word after it when the queue's close of the head is recorded. It uses the second read that a refresh uses for its linked word, on a port that the urgent reads, the new grant's reads and the running burst's linked word leave free. That read serves one context a cycle. A refresh that wants it goes first, and then the oldest head read made again.

Refresh in the cycle of the mark
--------------------------------

In seed 124 the grant of queue 3 taken in cycle 523 lost its head read of the open word 0x200 to another burst's chase. The read was made again in cycle 525, in which 0x200 closed with link 0x321::

    BENCH FAIL cycle 539: lane 0 queue 0: first request 7 cycles after the grant was due to be taken (top grant 514, taken by 530, P 535)

The word arrived in cycle 526, in which a follower of queue 3, taken in cycle 525, marked it. The burst about to start refreshed in the cycle of a mark only when no word reached it in that cycle, so the refresh and the read of 0x321 beside it went out in cycle 527, and the follower's first request left at the slice port in cycle 530 against 529. Since ``aa1a21e`` the refresh goes out in the cycle of the mark also while the word arrives, and the word linked by a recorded close is read beside it. Run record random_7d72406 withdrew such a refresh because the refreshed word then showed its close and the request waited for its linked word, which that refresh did not read.

The second read beside a refresh was loaded into a joining burst's registers whenever it was granted in the cycle of a join, since only the running burst could own it then. A head read made again can own it in that cycle as well, so a joining burst now takes it only when the running burst made it. A first build of the refresh change without this condition failed seeds 21, 61, 82 and 95 of seeds 1 to 95, and 6, 21, 61 and 82 with it.

Every new term comes from registers, apart from the slot offset of the new grant's state, which is compared with zero beside the link's compares at the state macro's output and gates only the open second word's grant. The head read made again takes the second read on the path of the existing read beside a refresh, after the new grant's reads, and the choice among such reads is formed from registers, so the bank-to-bank link chase gains no level after the bank outputs. Nothing reaches the offset loop.

Results
-------

The sign-off runs were ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench`` and the same with ``signoff/norwood_voq.toml``, each with its own ``--out``. The figures of ``22106d5`` are those of run record bench_e20a22a.

=================================== ======================= ======================= =======================
Run                                 ``22106d5``             ``433c4e1``             ``aa1a21e``
=================================== ======================= ======================= =======================
random, seeds 1 to 400 failing      35                      not run in full         20
the 35 seeds failing at ``e20a22a`` 35                      12                      10
random, seeds 1 to 92 failing       6                       9                       4
sign-off bench, slice level         15 of 15                15 of 15                15 of 15
sign-off bench, top level           15 of 15                15 of 15                15 of 15
enqueue_pct                         99.989                  99.989                  99.990
request_pct                         100.000                 100.000                 100.000
grant_latency_max                   6                       6                       6
=================================== ======================= ======================= =======================

From the slice's workload log at ``aa1a21e``::

    FIGURE enqueue_pct 99.990
    FIGURE request_pct 100.000
    FIGURE grant_latency_max 6
    NOTE workload: enqueue 12000 cycles in 8 shifts, slices from 99.958% to 100.000%

At ``433c4e1`` seeds 1 to 92 failed at 6, 23, 25, 35, 52, 61, 79, 83 and 92, and the run was stopped there. In seed 61 the running burst of queue 8 refreshed its open word 0x026 for a follower that a one-cell burst of queue 2 separated from it. The refresh was not urgent, so the word 0x224 that the recorded close linked was not read beside it, and the follower, taking over the words at the burst's end, read 0x224 a cycle before its first request was due and sent it at the slice port in cycle 283 against 282.

Remaining failures
------------------

At ``aa1a21e`` 20 of the seeds 1 to 400 fail, 8 by a first request 7 cycles after the grant was due (6, 61, 107, 153, 257, 264, 304 and 345) and 12 by idle cycles inside a burst (21, 82, 129, 137, 173, 198, 206, 328, 339, 348, 393 and 398). Ten of them failed at ``e20a22a`` too (6, 153, 173, 257, 264, 304, 339, 345, 348 and 393), and 21, 61, 82, 107, 129, 137, 198, 206, 328 and 398 are new. Of the 35, 25 pass.

Every failure traced among them is a read that the running burst makes for a follower of its queue which starts after another burst, and which takes the port from that other burst or is not made in time for the follower. This is the third kind of read conflict of run record bench_e20a22a:

* Seed 6, traced at ``e20a22a``. The grant of queue 2 taken in cycle 276 lost its head read of the open word 0x321 twice, first to the chase of the burst about to start and then to the refresh that the running burst of queue 0 made for a follower behind queue 2. That refresh is urgent because the running burst has three cells left, although its follower starts after the head read's burst.
* Seed 21. The burst of queue 2 taken in cycle 3223 needed the open word 0x222 after two words. Its read lost the open-word port in cycle 3226 to the refresh of the running burst of queue 9 for a follower behind queue 2, went out in cycle 3227, when the burst had started and no longer counted as urgent, and the request of cycle 3228 waited for it.
* Seed 82. The burst of queue 9 taken in cycle 1710 needed the open word 0x220 after two words. Its read lost the port in cycle 1713 to the word linked beside the refresh of the running burst of queue 1, made for a follower behind queue 9, and in cycles 1714 and 1715 to the refresh of the burst after it, made in the cycle of a mark. Running with one or two cells left, the burst did not count as urgent until its request had waited a cycle, so the read went out in cycle 1716 and three cycles had no request.
* Seed 61, traced above at ``433c4e1`` and running the same cycles at ``aa1a21e``, where the refresh for such a follower is not urgent and so reads no linked word.

A running burst whose window holds no slot left for its next request does not count as urgent until that request has waited a cycle, which turned one lost cycle into three in seed 82. Neither this nor the order between the running burst's reads for a later follower and the reads of the burst before that follower was changed, since earlier changes of these priorities failed the ``workload`` run and no change could be run through seeds 1 to 400 and both bench checks in the time left. Design review finding R13 stays open.

Revision aging
--------------

The aging patch applies to ``aa1a21e`` with no fuzz. Its bench, ``make aging-bench THREADS=1`` with the build in a folder of its own, passes 14 of its 15 runs, with ``closes`` failing at its rate check in the same cycle and with the same line as at ``e20a22a`` (run record bench_e20a22a)::

    BENCH FAIL cycle 2869: closes: slice 2 took 128 descriptors of round 3 in 131 cycles, with bursts in closed words only

Placement of the merged RTL
---------------------------

Merge ``7cfd2ba`` brings these changes to main, whose RTL at ``950ce40`` is that of ``aa1a21e``. It was synthesized and placed on the slice's outline with ``make slice-place slice-picture THREADS=6``. It has 127,418 cells at synthesis and places at -1,130 ps (TNS -3,947 ns) with hold +39.8 ps and 48% utilization, against -1,092 ps (TNS -3,813 ns) at ``7df8a1a``. The worst path is again the link chase from a bank's read data to another bank's address pins (bank 0 to bank 3, 44 cells), and the next ones run from the packer's open-word view to the contexts' ``held_equal`` registers, as before the change. No path through the new second read or the retry order appears among the ten worst.

.. image:: pictures/slice_place_950ce40.png
   :width: 500

Not checked
-----------

The placement above gives the slack of the merged RTL with ideal clocks only, and the slice was not routed with the changes. Coverage and the mutant check ran on ``950ce40`` (testbench document, Coverage and mutants), and the gate-level runs were not run, and revision aging's bench ran only its default seeds. Seeds above 400 and the other runs with other seeds were not run. Of the remaining failures, only seeds 6, 21, 61 and 82 were traced.
