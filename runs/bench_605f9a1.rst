Workload enqueue rate and the review rate case at 605f9a1
=========================================================

The workload's ``enqueue_pct`` stood at 99.819% on the merge of the first-slot entries with the main line, against a goal of 99.9%. Commit ``605f9a1`` lets an append follow its queue's waiting close in the cycle in which that close issues, which brings the figure to 99.996%. The same commit and ``eedcdef`` before it fix two faults of the unpacker that the random run showed on the way. The review run's rate case still fails, and the section on it below gives the port demand that stops it. The figures of ``605f9a1`` come from ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml``. The before column is the merge commit ``71ce02f``, whose RTL is that of ``3771de3``, built with Verilator in the same way as the sign-off builds it.

================================== =============================== ===============================
Figure                             ``71ce02f``                     ``605f9a1``
================================== =============================== ===============================
bench items passing, both levels   14 of 15                        14 of 15
enqueue_pct                        99.819                          99.996
enqueue, slowest and fastest slice 99.758% and 99.842%             99.983% and 100.000%
request_pct                        99.995                          99.997
grant_latency_max                  6                               6
review rate case, equal headers    99.333% (1,490 of 1,500)        99.333% (1,490 of 1,500)
review rate case, differing        91.467% (1,372 of 1,500)        91.200% (1,368 of 1,500)
random seeds 1 to 60               all pass                        all pass
random seed 233                    queue 0 sent from a wrong word  passes
slice cells at synthesis           117,517 (20,199 um2)            119,298 (20,352 um2)
================================== =============================== ===============================

From the logs of ``605f9a1``::

    FIGURE enqueue_pct 99.996
    NOTE workload: enqueue 12000 cycles in 8 shifts, slices from 99.983% to 100.000%
    NOTE review:     equal headers, open-word reads for every descriptor: slice 0 took 1490 descriptors in 1500 cycles (99.333%) and sent 1279 requests in 1280 cycles with cells due (99.922%)
    NOTE review: differing headers, open-word reads for every descriptor: slice 0 took 1368 descriptors in 1500 cycles (91.200%) and sent 1085 requests in 1085 cycles with cells due (100.000%)

Where the workload lost its cycles
----------------------------------

A trace of the packer's decision in every slice over the workload run (a probe bound into the packer in a build outside the repository) found 181 cycles in which a descriptor stood at the packer's input and was not taken. In every one of them the descriptor was an append to a queue whose close waited in the close queue. In 176 of them that close issued in the same cycle without the unpacker, in 4 the unpacker held the port, and in 1 the close could not issue because the holder of a first slot was full. The reserve never lowered ``enq_ready`` (the allocator's flag stayed high in every slice), the close queue was full in only one of these cycles, and the enqueue figure is taken long after the 128 cycles of initialisation. The input skid has three entries behind the input register, and its ``enq_ready`` falls after a single cycle in which the packer takes nothing, so each such cycle cost one cycle of the enqueue port. The workload gives each slice four queues on one stream, so a close that waits behind a burst's read often has its queue's next descriptor right behind it.

Nothing required the wait. The close reads the old slots in the cycle in which it issues, and an append writes the macros a cycle after its decision, so the append cannot disturb the close's read. The append now goes ahead in that cycle and writes the new word's first slot, held by the close queue entry, beside its own slots, in place of the holder that a close issued beside an append of another queue uses. The term is formed only in the branch of the decision where the unpacker does not take the port, which is computed ahead of the unpacker's late request, so it does not reach the path from the unpacker's read arbitration. Four such cycles remain in the workload at ``605f9a1``, two while the unpacker held the port and two while the holder was full. They are left, because the first would need the unpacker's late request, and in the second the close waits for a cycle in which the holder can be written to the macros.

Faults of the unpacker found on the way
---------------------------------------

With the packer change alone, random seeds 11 and 59 failed with an idle cycle inside a burst. In both, the running burst held its queue's open word as its youngest word, the queue closed that word and then the next, and a later grant of the queue marked the burst's copy stale two requests before the burst needed it. The refresh reads the word that the refreshed word's close linked in the same cycle only when the context's record of the queue's latest close names the refreshed word. By then the record named the newer close, so the burst read the refreshed word and its link one after the other and missed a cycle. Each context now also keeps the close of the open word it holds as its youngest word, until another word arrives, and the refresh takes its link from whichever record names that word. Both seeds pass.

Seeds beyond 60 were run on the merge commit to see whether the change had only moved a miss. Seed 233 sent descriptors 125 to 127 of queue 0 from another word of the queue. A grant that joined the ending burst of its queue in the cycle of its creation took the close record from the state it had read, which the ending burst writes back only in the next cycle. That record named word 323 with its link from before, and the queue had since released 323 and been given it again, so the burst's write-back stored the old link with the new word. Commit ``eedcdef`` gives such a grant the ending burst's record, and seed 233 passes.

Seeds 61 to 400 were then run on the main line (``b025c87``) and on ``605f9a1``. Each fails 15 of the 340, and none of those failures is a descriptor lost, altered or out of order. On the main line 7 seeds have an idle cycle inside a burst and 8 send a first request 7 cycles after the cycle in which the admission rule lets the slice take the grant. At ``605f9a1`` the counts are 3 and 12. Seeds 71 and 317 fail in the first way on both, and seeds 130, 253, 309, 314, 327, 332 and 346 in the second way on both. In seed 83 at ``605f9a1`` the burst before the late one was a grant behind a burst of its own queue, which waited one cycle for a read of the open word issued after its acceptance, so its empty answer left a cycle after its projection and the slice took the next grant a cycle after the bench's rule allowed. These misses are left open. The sign-off runs the random run with its default seed, and seeds 1 to 60 pass at ``605f9a1``.

The workload run was also run with seeds 2 to 17 at ``605f9a1``, where ``enqueue_pct`` lies between 99.991 and 99.999, and with seeds 2 to 7 on the main line, where it lies between 99.792 and 99.818. Seed 2 fails at ``605f9a1`` with one first request on lane 7 seven cycles after the grant was due to be taken, and passes on the main line and at ``eedcdef``. There the burst ahead of that grant started a cycle late for want of its second word, because its head read had lost bank 0 to the running burst's urgent read in the cycle of its acceptance and its second word came a cycle after the head. This is the second kind of miss above, and it is left open with them.

Why the rate case still fails
-----------------------------

The same probe traced the review run. The grants fall behind the descriptors without bound, as in bench_63ff288, and the lost cycles are still closes that find the two-entry close queue full while a burst reads an open word. The table counts each round of 128 descriptors of the differing-header case from the descriptor of queue 0. A close needs a read of the open-word port unless a burst has sent every descriptor of its word, and the bursts' reads are those that the port served (reads answered from the first-slot entries and pending words are not counted). The longest run is the most consecutive cycles in which a burst held the port.

========== ====== ==== ================== ============== =========== =========== ===========
Round from Cycles Lost Closes with a read Closes without Burst reads Reads asked Longest run
========== ====== ==== ================== ============== =========== =========== ===========
3541       128    0    0                  9              36          36          1
3669       161    33   77                 42             52          129         1
3830       131    3    9                  0              52          61          1
3961       179    51   93                 26             65          158         2
4140       128    0    1                  8              58          59          2
4268       137    9    80                 39             33          113         2
4405       128    0    5                  4              43          48          2
4533       129    1    0                  119            98          98          64
4662       128    0    8                  1              85          93          46
4790       159    31   38                 81             92          130         18
4949       132    4    0                  9              90          90          42
5081       128    0    0                  119            106         106         63
========== ====== ==== ================== ============== =========== =========== ===========

With differing headers every queue closes a word in the same round, one round in two. Over the measured window the closes that needed a read and the bursts' reads came to 296 and 773 in 1,500 cycles, 0.71 a cycle, so the port has room on average, and the loss comes from their bunching. In the round from cycle 3961, 93 of the 128 descriptors closed a word that still held unsent descriptors, and bursts read the port in 65 of the round's 179 cycles (0.36 a cycle). Taken at one descriptor a cycle, that round asks for about 93 + 46 = 139 reads in 128 cycles, so about 11 closes must wait into the next round, which asked for 59, and more wait while bursts hold the port in runs. In the round from cycle 4790 the bursts held the port for up to 18 cycles in a row while the closes came. Replaying the window's closes at one descriptor a cycle against the bursts' reads as they fell gives up to 35 closes waiting at once. That replay leaves out the drains and the shared reads that can let a waiting close go without a read of its own, which were rare here (one shared read in the window). With equal headers the 10 lost cycles fell in two rounds, 9 of them in the round from cycle 2945, with 56 closes that needed a read while bursts held the port for up to 45 cycles in a row. There, most waiting closes leave beside a burst's read of their word or after a drain, so the replay does not apply.

To take one descriptor a cycle through these rounds with one read port, the close queue would have to hold tens of waiting closes. A waiting close's word is in neither a bank nor the open-word macros as the unpacker sees them, so each entry must be compared by every classification of a read in the unpacker, which the RTL makes 26 times a cycle (three for each of the six contexts, one for each context's follow read and two for the new grant). Those classes feed the read arbitration that already starts the worst paths into the packer, and with 35 entries they would take about 900 comparisons of an 11-bit address. This was not built. A second read port would take a copy of the open-word macros, nine macros a slice against the 56 of the requirements. The rate of one descriptor a cycle in this pattern therefore needs a decision on the specification or on the macros.

Size and timing
---------------

Both commits were synthesized with ``make slice-synth THREADS=2``, the earlier one through the same target with its sources in a scratch folder. The slice grows by 1,781 cells (0.8% of the area), of which 138 are flops, the copy record's known bit, word and link in each of the six contexts. The RTL of ``63ff288``, which differs from that of ``71ce02f`` only in the order of its lines, gave 116,492 cells with one thread (bench_63ff288), so the synthesis itself moves by about 1,000 cells with the thread count. The append that follows its close adds a compare of the input's queue with the oldest entry's queue and one more source for slot 0 of the macro write, and the grant that joins an ending burst adds one more source for each context's close record.

Both netlists were timed in OpenROAD at SS with the func constraints after ``repair_design`` with a fanout limit of 16 and no wires, as in bench_63ff288 (a script in the build folder, not part of the repository). These are estimates to compare the two netlists, not a figure of the slice.

============================================ ============= =============
Worst setup slack, unplaced                  ``71ce02f``   ``605f9a1``
============================================ ============= =============
slice                                        -1,195 ps     -1,187 ps
packer stage register (the decision)         -757 ps       -705 ps
packer macro write slots                     -818 ps       -760 ps
close queue valid                            -795 ps       -722 ps
open-word macro read address                 -786 ps       -766 ps
open-word view header                        -823 ps       -743 ps
unpacker second-word address                 -778 ps       -720 ps
unpacker latest close record                 -799 ps       -768 ps
unpacker copy record                         none          -789 ps
============================================ ============= =============

Every path in the table starts in the unpacker's read arbitration or window, as before, and none of them became worse. The new term of the decision is formed in the branch where the unpacker does not take the port, so it is not on the path from the unpacker's late request, and the copy record's compare ends at its own flops or at the follow read's address beside the existing record's. The slice was not placed for this record.

The aging patch in eco/ still applies to ``605f9a1`` without fuzz, and its bench (``make aging-bench THREADS=2``) passes 13 of its 15 runs, with ``enqueue_pct`` at 99.996. Its review run fails with the same rates as the base, and its closes run with five rounds of 130 and 131 cycles on four slices, the two runs that failed at ``3771de3`` (bench_63ff288).

Not done: placement and timing of the slice after placement, and the bench's coverage and mutants, which stop at the failing review run.
