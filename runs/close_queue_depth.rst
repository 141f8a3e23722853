Close queue depth and the enqueue rate beside open-word reads
=============================================================

The closes run fails in its open-word reads, and ``make bench-open-reads-rate`` gives ``open_reads_enqueue_pct`` 88.333, because every close and every burst read of an open word that the first-slot flops cannot answer needs the one read port of the open-word macros. In a round of closes the slice asks for one close a cycle, so each burst read that takes the port leaves a close waiting, and once both entries of the close queue are full the next such read costs an enqueue cycle.

A build of the RTL of ``3c18e63`` with a close queue of ``CLOSES`` entries was tried, not committed to the main line. Entries stay in age order and close up behind one that leaves out of turn, the unpacker checks every entry when it classes a word, and the allocator holds back up to ``CLOSES`` released rows. With two entries it behaves as the committed RTL. A monitor of slices 0 to 3 in the first open-word case counted about 1,530 burst reads that took the port in 1,600 cycles. About 45% of them read words that held only slot 0 but had been started 8 to 128 starts earlier, beyond the eight first-slot flops, and the rest read words of three slots. Queued without limit, 21 to 26 closes would wait at the peak in that case and about 56 in ``make bench-open-reads-rate``.

======= ============================================= =============== =========================
Entries closes run, first case (slices 0 to 3)        eight-queue     ``open_reads_enqueue_pct``
                                                       case
======= ============================================= =============== =========================
2       1,451 to 1,494 of 1,536                       999 of 1,000    88.333
8       1,518 to 1,530                                1,000 of 1,000  91.100
16      1,532 to 1,534                                1,000 of 1,000  93.917
32      1,531 to 1,534                                1,000 of 1,000  97.017
======= ============================================= =============== =========================

With 32 entries every remaining lost cycle is an append to a queue whose own close is still the oldest entry while a burst's read holds the port, because the backlog of one round of closes has not cleared when the next round reaches the same queues. Giving a free port cycle to the close of the queue at the input, tried with 16 entries, changed nothing (1,532 to 1,534 and 93.917). The 16-entry build synthesized to 161,421 cells against 128,660, most of the growth in the unpacker's compares of every entry, which design review finding R27 ruled out for the slice's worst paths. Its timing was not run. With 16 entries the top's bench check gave 13 of 15, the closes run (1,532 to 1,534) and random (R13) failing as before, and revision aging's bench 12 of 17 with the same five runs failing.

A deeper queue is therefore not the mend, and the build was not merged. Two designs remain, neither built: a backlog in which each grant context follows only its own queue's waiting close (each queue has at most one), with the word's old header and slot ends kept in the 16 spare bits of each open-word macro row, and closes issued ahead of their queue's next append; or a copy of every queue's first slot in flops (about 3,000 flops), which would serve about 45% of the reads without the port and is not enough alone. The miss stays listed under ``open_reads_enqueue_pct`` and the closes run's rows.
