Waiting closes per queue and the enqueue rate beside open-word reads, commit 61e764c
====================================================================================

Up to ``3c18e63`` a close read its queue's open word through the one read port of the open-word macros in the cycle of its decision, or waited in a close queue of two entries, and a burst's read of an open word went first. With a word closing in every cycle the port was oversubscribed, the close queue stayed full, and each further burst read cost the slice an enqueue cycle. A deeper queue did not mend this (run record close_queue_depth).

Commit ``685ebbf`` replaces the close queue, the eight first-slot flops and the four-slot holder. A close no longer needs the port in its own cycle. Its queue is marked waiting, the old word's header, slot ends and link go to the spare bits 63:48 of the queue's row in both macros, and the old word's address is kept beside the tail. The new word's first slot goes to a copy of 24 bits for each queue and reaches the macros with the queue's next append. A waiting close issues in any cycle that the bursts leave the port free, the close of the queue held at the input first and otherwise in turn by queue number, or beside a burst's read of its closing word. A descriptor for a waiting queue is held until the cycle after that close has issued, so the enqueue decision no longer depends on the unpacker's port request. Each grant context keeps its queue's waiting flag and old word for the class of its reads, and a released word that is its queue's waiting close is held in the packer until that close issues, then returned to the allocator.

Revision aging's bench on ``685ebbf`` failed five runs with descriptor bodies that came back as zeros or older bodies::

    BENCH FAIL cycle 1565: lane 4 queue 11: descriptor 1 out of order or altered: got page 003 flags 3 body 000000, expected page 003 flags 3 body 050001

A generation's first descriptor closes a word at its first slot, and a close that issued in its own cycle read the row a cycle before its own write put that slot there. Commit ``61e764c`` pushes such a slot from the copy. Revision base never closes a word below three slots, and its runs are the same on both commits.

Results
-------

Bench figures are from ``signoff run signoff/NAME.toml --only lock,design,bench -j 2`` at both levels, ``make bench-open-reads-rate THREADS=2`` and ``make aging-bench THREADS=4``. The RTL of ``3c18e63`` gives the figures of the earlier records (close_queue_depth, random_9814faa).

======================================================= ============================== ==============================
Measure                                                 ``3c18e63``                    ``61e764c``
======================================================= ============================== ==============================
closes run, open-word reads, slices 0 to 3              1,451 to 1,494 of 1,536        1,536 of 1,536
closes run, open-word reads, eight queues               999 of 1,000 on slices 5, 7    1,000 of 1,000 on every slice
``open_reads_enqueue_pct``                              88.333                         100.000
bench check items (both levels)                         13 of 15                       14 of 15
``bench_enqueue_pct``                                   99.815                         99.815
revision aging's bench                                  15 of 17                       16 of 17
slice cells at synthesis                                130,460                        156,328
======================================================= ============================== ==============================

The random run fails at both levels as before, by the late first request of review finding R13, now at cycle 5269::

    fail run/test=random: BENCH FAIL cycle 5269: lane 0 queue 5: first request 7 cycles after the grant was due to be taken (top grant 5254, taken by 5260, P 5265)

Revision aging's random run fails in the same way at cycle 5337 (lane 0, queue 5, 7 cycles), and its closes run, which lost up to 6 cycles in a round of 128 closes, now passes.

``make slice-synth THREADS=4`` gives 156,328 cells, 25,868 (19.8%) more than the 130,460 of the RTL of ``3c18e63``, with 17,600 flops and 541 clock gates. The per-queue state adds 3,072 flops of first slots, 1,408 of old word addresses and 256 waiting and held flags. Most of the rest goes to the selects of that state by a queue number: the first slot by the input's queue and by the read's queue, the old word by the read's queue, the chosen waiting queue and the grant's queue, and the waiting flags. The close queue, the eight first-slot flops and the holder that were removed held about 570 flops (counted from the RTL of ``3c18e63``).

Trace of the random run
-----------------------

A monitor of slice 0's grant contexts, open-word reads, closes and issues was added to a copy of the bench, built with the check's command and started as the check starts the run (``+verilator+seed+1 +test=random +period_ns=0.941``). Its cycles count the rising edges of the bench's clock.

The burst of queue 6 was running in cycle 5261, the burst of queue 5 next to start held word 0x001, and the burst of queue 4 behind it held a copy of queue 4's open word 0x201, which closed in cycle 5260 with link 0x126. That burst had to read 0x201 again, now a closing word. In cycle 5261 a grant of queue 5 marked the burst of queue 5 next to start, which refreshed 0x001 in the cycle of its mark for that later grant, whose burst runs behind the burst of queue 4. Both reads were urgent, the older context won, and the burst of queue 4 read 0x201 in cycle 5262, where its waiting close issued beside the read. The burst of queue 4 started a cycle late and the later grant of queue 5 sent its first request 7 cycles after it was taken.

This is R13's read conflict as in random_9814faa: a read that a burst makes for a later burst of its own queue takes the port from the burst between them. One cycle earlier, in 5260, the running burst of queue 4 wanted to refresh 0x201 for the grant of queue 4 taken then, and as a look-ahead read it gave way to the waiting close of queue 6, which issued in that cycle. Whether that refresh would have spared the read of cycle 5262 was not traced, and neither was the cycle where the traffic of the two RTLs parts.

Monitor counts
--------------

A second copy of the bench, built in the same way with a monitor of each slice's packer, counted the closes by how they issued, the descriptors held behind their queue's waiting close, the most closes waiting at once and the released words held for their close:

=================== ============================ ========================== ============== ============
Run                 closes at once / waiting     held descriptors            most waiting   held words
=================== ============================ ========================== ============== ============
closes              720 to 1,198 / 282 to 694    0                          6 to 10        1 to 7
open_reads_rate     1,147 to 1,156 / 1,039 to    0                          22             0 or 16
                    1,048
race                13 to 46 / 0 to 10           0                          0 to 3         0
random (slice 0)    1,075 / 187                  23                         2              9
=================== ============================ ========================== ============== ============

In the random run 19 of the waiting closes issued for the queue of a held descriptor. No close issued at once on a word of one slot, which revision base never closes.

Not checked
-----------

Timing was not run on the new RTL. The per-queue lookups of the waiting flags, the first-slot copies and the old words are new 128-way selects, and the turn among waiting closes is a priority search over 128 flags into the macro's read address. The enqueue decision no longer reads the unpacker's request, which was the slice's worst path (bank read data to the input's clock gate enable), but the request still reaches the macro address and the issue of a close through the select of the closing row's old word. Coverage, mutants and gate-level simulation were not run. Seeds 1 to 160 of the random run were not run on this RTL. The race run's case of a held close's reuse, written for the close queue, holds no released word on the new RTL (above), so it no longer reaches the rule that keeps such a word out of the free maps, which the closes and random runs reach. No run catches that rule either: a copy of the RTL with the hold taken out (every released word freed at once), built and started as the check builds and starts the bench, passed open_reads_rate and every run of the check but random, which failed at cycle 5269 as above. A case in which a new owner's close writes a released row before the waiting close of its old owner was not written. Whether its other cases still meet a waiting close in the way their descriptions give for the RTL of ``3c18e63`` was not traced, and they pass.
