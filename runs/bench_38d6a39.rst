Review rate case after the closing word's pending pair
=====================================================

The review run's rate case offers slice 0 one descriptor a cycle on one stream, rotating over its 128 queues, and a one-cell grant for each queue 40 cycles after its descriptor was taken, or later when the slice refuses grants. Commit ``38d6a39`` serves a closing word and the pending word behind it in one read of the open-word port and lets a waiting close go out beside the burst's read of it. The rate case still fails. The figures come from ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml`` at ``38d6a39``, and the before column from the bench built with Verilator from ``6fb403a`` in the same way.

================================== =============================== ===============================
Figure                             ``6fb403a``                     ``38d6a39``
================================== =============================== ===============================
bench runs passing, slice and top  11 of 12                        11 of 12
enqueue_pct                        99.797                          99.797
request_pct                        99.995                          99.995
grant_latency_max                  6                               6
review rate case, equal headers    97.333% (1,460 of 1,500)        98.800% (1,482 of 1,500)
review rate case, differing        89.467% (1,342 of 1,500)        88.800% (1,332 of 1,500)
review requests while cells due    100.000% and 99.901%            99.922% and 100.000%
review empty answers               531                             787
closes, phase b cycles, slices 1-7 406 389 391 400 395 392 397     407 391 387 393 392 387 398
random seeds 1 to 60               seed 7 fails                    seed 7 fails, the same miss
revision aging bench               13 of 15                        13 of 15
================================== =============================== ===============================

From the review log of ``38d6a39``::

    NOTE review:     equal headers, open-word reads for every descriptor: slice 0 took 1482 descriptors in 1500 cycles (98.800%) and sent 1279 requests in 1280 cycles with cells due (99.922%)
    NOTE review: differing headers, open-word reads for every descriptor: slice 0 took 1332 descriptors in 1500 cycles (88.800%) and sent 1048 requests in 1048 cycles with cells due (100.000%)

The rate case and the specification
-----------------------------------

The interface specification gives one descriptor accepted per slice per cycle, with no condition on the grants, under Latency and throughput, and the requirements state that each slice accepts one descriptor and issues one request per cycle. The only exception that the specification makes is at the top level, where several streams wait for one slice, and the rate case sends slice 0's descriptors on stream 1 alone. Admission is specified exactly: a burst counts with its full B = c + credit requests until it has sent its last one. Queues 40 to 69 carry credit from the run's earlier cases, so their one-cell grants count as bursts of up to five cells, and the slice refuses grants as the specification requires. The grants therefore fall behind the descriptors, but nothing in the specification lets the enqueue rate follow the grants. The bench asks no more than the specification and was not changed.

Where the cycles were lost
--------------------------

A trace of the packer's decision and the unpacker's open-word reads over the review run (kept outside the repository) showed, with equal headers, one stall of 33 cycles for queue 6 at cycle 2957. Queue 6's burst had ended in the cycle in which its next descriptor waited at the packer's input, and the packer refused the drain because a descriptor of that queue was at its input, although it was not taken in that cycle. The descriptor then closed a word that needed a read, with both close queue entries waiting behind bursts that read an open word in every cycle.

With differing headers the queues close their words in alternate rounds, all in the same round. The bursts in a round of closes found their heads in the close queue. Each burst read its head as a closing word in one cycle and the pending word behind it in the next, so a burst took two cycles of the open-word arbitration, and the close queue issued only in the cycle of the pending read. The slice took a descriptor in one cycle of two through such a round.

Changes
-------

In the packer:

* A drain is taken while the queue's next descriptor waits at the input and is not taken in that cycle. Its close in the next cycle then needs no read.
* A drain that matches a waiting close's word and descriptor count, or that comes in the cycle in which that close is queued, marks the close entry. A marked entry issues without a read, also in a cycle in which the unpacker holds the port.
* A waiting close in either entry issues in the cycle of the unpacker's read of its closing word and takes the closed word from that read. The first slot of the new word goes to the write port or the holder as before.
* Each close queue entry keeps the header of the new word, and the packer returns the pending word (that header, the first slot, one slot end) beside the view of a closing word.

In the unpacker, small changes that leave the arbitration as it was:

* A new grant whose head is a closing word and whose link, known from the queue state, is the pending word behind it takes the pending word as its second word when the head read is granted.
* A waiting context that holds no word and is granted a read of a closing word takes the pending word as its second word, at its tail address. Such a context cannot start in the cycle of the read, because it holds nothing to start with, so both words reach its held words, or the window if it starts in the next cycle.
* The second word of a context is taken from the banks, the open-word view or the pending word by an AND-OR on registered selects.

The packer's changes without the pending pair failed the run with 41 errors: first requests left 7 to 13 cycles after their grant was due, because a head issued beside its closing read left the close queue, and the word behind it became an open word that took the port in the next cycle. With the pair, no first request was late in any run.

Why the rate case still fails
-----------------------------

The grants fall further behind than before, with 787 empty answers against 531, because the slice now takes descriptors faster than admission takes grants. Once the lag passes a round, the queue's previous descriptor is still unsent when the next one closes its word, so most closes need a read, and each burst also reads the word behind the closed one. In a round of closes that is two reads of the one port for each descriptor. A close that waits in the close queue until its burst comes shares the burst's read, but with two entries and a close every cycle that works only while the burst comes within about two cycles of the close. With equal headers 14 of the remaining 18 lost cycles fall in one stretch where the lag was 3 to 8 cycles past the round. With differing headers the lag reached about one and a half rounds, and the slice took a descriptor in about every other cycle through each round of closes, where each burst read its head from a bank and its second word through the port. A deeper close queue would need every entry classed by the unpacker's reads, and reading the two open-word macros with addresses of their own would give a second port for closes and bursts that need one half of a word. Neither was built.

Size and timing
---------------

The packer gains 53 flops (a drained mark and a 17-bit header for each close queue entry, and the 17-bit pending header register), compares for the drains of the two entries, and a selection of the issued entry into the bank push, the holder and the macro write. The late terms of the unpacker's port request reach the stall and the issue through one more AND beside the existing compare of the open queue. The unpacker gains the pending word's 128 bits into each context's second-word selection, which is now an AND-OR rather than a chain with the open-word view at its end, and a flop input term for the pair. The slice was not synthesized or timed for this record, so whether the admission, open-word view and held-word paths of timing_109734e moved is not known.

Not done: synthesis and timing of the slice, the bench's coverage and mutants (both stop at the failing review run), and the random seed 7 miss, which is unchanged.
