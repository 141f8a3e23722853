Review rate case with the first slots of new words in flops
===========================================================

Commit ``63ff288`` keeps the first slot of each of the last eight words started in the packer, until that word takes a second slot. A burst's read of a word that still holds only its first slot is answered from these flops, so the open-word read port is free in that cycle for a waiting close or a close at the input. The rate case still fails. The figures of ``63ff288`` come from ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml``, and ``3771de3``, which only moves the new lines so that the aging patch applies, gave the same. The before column comes from a Verilator build of the bench at ``7a89cc6``, run in the same way as the sign-off runs build it.

================================== =============================== ===============================
Figure                             ``7a89cc6``                     ``63ff288``
================================== =============================== ===============================
bench runs passing                 11 of 12                        11 of 12 (14 of 15 items)
enqueue_pct                        99.797                          99.819
request_pct                        99.995                          99.995
grant_latency_max                  6                               6
review rate case, equal headers    98.800% (1,482 of 1,500)        99.333% (1,490 of 1,500)
review rate case, differing        88.800% (1,332 of 1,500)        91.467% (1,372 of 1,500)
review requests while cells due    99.922% and 100.000%            99.922% and 100.000%
random seeds 1 to 60               all pass                        all pass
slice cells at synthesis           115,688 (19,954 um2)            116,492 (20,079 um2)
================================== =============================== ===============================

From the review log of ``63ff288``::

    NOTE review:     equal headers, open-word reads for every descriptor: slice 0 took 1490 descriptors in 1500 cycles (99.333%) and sent 1279 requests in 1280 cycles with cells due (99.922%)
    NOTE review: differing headers, open-word reads for every descriptor: slice 0 took 1372 descriptors in 1500 cycles (91.467%) and sent 1076 requests in 1076 cycles with cells due (100.000%)

The random run was also run with seeds 1 to 60 on Verilator builds of both commits, and every seed passed. The bench of revision aging (``make aging-bench`` at ``3771de3``) passes 13 of its 15 runs. Its review run fails with the same rates as the base, and its closes run fails with rounds of 130 to 132 cycles on five slices. It was not run at ``7a89cc6``, so whether these two misses changed is not known.

Where the cycles went
---------------------

A trace of the packer's decisions over the review run (kept outside the repository) showed that the grants fall behind the descriptors without bound. The lag from a descriptor to its grant grew from 40 cycles to about 350 by the end of the equal-header case and to about 1,270 by the end of the differing one, because bursts that find several descriptors leave the next grants of their queues empty, and the credit that these empty answers leave is counted in full by admission. With the lag between one and two rounds, most bursts read an open word, the new word that a close has just started or a word whose older descriptors were sent, and most closes need a read for the descriptors appended since the last burst.

Before this commit, 145 of the 168 lost cycles with differing headers and 17 of the 18 with equal headers fell where the close queue was full and the unpacker held the port. Most of those reads were of a word that held only the slot of the descriptor that had just closed the queue's previous word. The others (23 and 1) were appends held behind their queue's waiting close. In the stretch examined, that close had not issued for a whole round, because in every cycle the unpacker took the port or the holder of a first slot was busy.

With this commit every lost cycle is still a close that finds the close queue full while the unpacker holds the port:

================================================ ============= =================
Unpacker read in the lost cycle                  equal headers differing headers
================================================ ============= =================
word with only its first slot, started earlier   4             100
than the last eight words
word with only its first slot, among the last 8  0             1
word with two or three slots                     6             27
lost cycles in all                               10            128
================================================ ============= =================

In the equal-header case the reads of words with three slots came from bursts that sent slots 1 and 2, while each close needed its slot 3. Builds with 16 and 32 entries, which were not kept, gave 99.600% and 92.933%, and 99.600% and 95.400%. The entries cover a read only while the word is among the last ones started, and with the lag past a round the read came up to 34 word starts after the start of its word.

Why 99.9% was not reached
-------------------------

In the differing-header case of the trace of ``63ff288``, the unpacker's reads of the port and the closes that needed a read came to 130 in the worst stretch of 128 cycles, against 128 cycles, and 51 cycles were lost in that stretch. Over the worst 256 cycles they came to 224. The one read port can carry such a load only if closes can wait for about a round, which means tens of waiting closes. A waiting close's word is in neither a bank nor the open-word macros as far as the unpacker knows, so every waiting entry must be classed by each of the unpacker's reads, and with two entries that compare already sits on the unpacker's read arbitration. That was not built.

Three other ways were judged from the trace and not built. Separate read addresses for the two open-word macros would have served at most the 4 equal-header cycles in which the burst read slot 0 and the close needed slot 3. In the others the burst read slots 1 and 2, or the close needed slots 1 and 2 (the second descriptor's header and body) beside a burst's read of slot 0, so both asked for the low macro. Answering every read of a single-slot word from flops would take the first slot of every queue (3,072 flops) and would still leave the 33 lost cycles with reads of longer words. Closing a full word early, in a free cycle, changes ``FREE_WORDS``, which the specification ties to the packing of the descriptors taken so far and the fill run checks. A second read port for closes would take a copy of the open-word macros, nine macros a slice and 72 in the block against the 56 of the requirements.

Size and timing
---------------

The packer gains 8 entries of a valid flag, a 7-bit queue and a 24-bit slot, a 24-bit stage register for the slot and the view's flag, 284 flops in all by the synthesis report, with a compare of the unpacker's queue against each entry and an AND-OR of the slots. ``make slice-synth THREADS=1`` gave 115,688 cells (19,954 um2) at ``7a89cc6`` and 116,492 cells (20,079 um2) at ``63ff288``, 804 cells and 0.6% of the area more.

The hit is part of the unpacker's port request in the packer, beside the existing compare of the unpacker's queue with the input's queue, so it lies on the path from the unpacker's read arbitration to the packer's decision. Both netlists were timed in OpenROAD at SS with the func constraints after ``repair_design`` with a fanout limit of 16 and no wires, as in timing_109734e (a script in the build folder, not part of the repository). These are estimates to compare the two netlists.

============================================ ============= =============
Worst setup slack, unplaced                  ``7a89cc6``   ``63ff288``
============================================ ============= =============
slice                                        -1,187 ps     -1,195 ps
packer stage register (the decision)         -590 ps       -680 ps
close queue valid                            -680 ps       -767 ps
holder valid                                 -667 ps       -747 ps
open-word macro read enable and address      -625 ps       -787 ps
open-word view header                        -685 ps       -817 ps
============================================ ============= =============

Every packer endpoint in the table starts in the unpacker's read arbitration. The worst path to the view header holds none of the new logic, and it differs from that of ``7a89cc6`` in the mapping of the tag multiplexer behind the same buffer tree of the unpacker's queue, so part of the loss is the synthesis's own variation. The decision and the read enable depend on the new compare, and their worst paths may run through it. Keeping the hit out of the decision, so that only the close queue used the freed port, was built and not kept, because the rates fell to 99.267% and 84.867%. The slice was not placed for this record.

Not done: placement and timing of the slice after placement, and the bench's coverage and mutants, which stop at the failing review run.
