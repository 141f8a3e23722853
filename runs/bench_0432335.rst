Bench after the bank turn and the covered burst
===============================================

The closes run passes and the review run's rate case still fails. The figures come from the sign-off's own runs, ``signoff run signoff/voq_slice.toml --only lock,design,bench -j 2`` and the same with ``signoff/norwood_voq.toml``, at commit ``0432335``. Both give 11 of 12 bench runs passing, design passing and lock not applicable. The before column is the bench built with Verilator from ``9367b3b``, as the sign-off builds it.

=========================== =============================== ===============================
Figure                      ``9367b3b``                     ``0432335``
=========================== =============================== ===============================
bench runs passing          10 of 12                        11 of 12
enqueue_pct                 99.737                          99.795
request_pct                 100.000                         99.997
grant_latency_max           6                               6
closes, slice 1 rounds      128 128 128 128, b 421          128 128 128 128, b 406
closes, slice 2 rounds      130 128 136 129, b 400          128 128 128 128, b 390
closes, slice 3 rounds      129 128 131 128, b 406          128 128 128 128, b 388
closes, slice 4 rounds      128 128 130 128, b 405          128 128 128 128, b 390
closes, slice 5 rounds      128 128 128 128, b 401          128 128 128 128, b 391
closes, slice 6 rounds      130 128 129 128, b 394          128 128 128 128, b 392
closes, slice 7 rounds      128 128 128 128, b 409          128 128 128 128, b 396
review rate case, enqueue   97.333% (equal), 89.467%        97.333%, 89.467%
=========================== =============================== ===============================

A round is the cycles that a slice took for 128 descriptors in phase a of the closes run, where the limit is 129 (99%). The b figure is the cycles for the 384 descriptors of phase b.

Where the closes run lost its cycles
------------------------------------

A cycle-level trace of every slice's enqueue port, input skid and packer decision over phase a (kept outside the repository) found that each lost cycle at the pins was one cycle in which the packer stalled with a descriptor at its input. The enqueue path did not lose more than the stall: a one-cycle stall dropped the slice's ``enq_ready`` for one cycle, the skid refilled at the full rate, and the pins lost one cycle a little later. A deeper skid cannot win such a cycle back, because the packer takes at most one descriptor a cycle. The stalls of slice 2's third round (137 cycles at the slice port) fell into three kinds:

* six with the word's bank write buffer full. The allocator took the bank with the most free words, so a bank that had gained free words was taken for dozens of new words in a row. Those words are written when their queues close again, which in a round of closes comes in the order of the takes, so bank 0 received one write a cycle and its buffer filled whenever it was read.
* two with the close queue full beside the running burst's read of an open word. A burst of two cells that held two closed words of three slots read its queue's open word as look-ahead, although neither request could reach it.
* one with a descriptor held behind its queue's waiting close. The first slot of a close issued beside an append waited in the packer's holder, which drains only in a cycle without a macro write, so it blocked the close queue for the whole append round.

Fixes
-----

The allocator now takes banks in turn, starting from the bank after the last one taken, and keeps its preference for a bank other than the read bank and the queue's current bank. The per-bank free counts that ordered the banks are gone.

The running burst reads no further word while its held words cover every request it has left: either the held slots give four to each request left, or the held closed words of fewer than four slots, each of which ends a request, number at least the requests left. A closed word of fewer than four slots was closed by a descriptor of another header, so no request goes on past its end. A burst followed by a later burst of its queue still reads ahead. With both changes no packer stall remained in phase a, including the holder's.

Revision aging closes a word at a generation's first descriptor even when it fits, so that descriptor can share the closed word's header. The aging patch therefore keeps only the slot rule. The aging bench (``make aging-bench`` at ``0432335`` with the patch of this record) passes 13 of 15 runs as before, and its closes run still fails on three slices (worst round 133).

The rate case of the review run
-------------------------------

The rate case remains at 97.3% and 89.5%. Three findings from the same trace, all on slice 0:

* The grants fall behind the descriptors from the start of each window, by about 15 cycles in every 60 grants with equal headers. The slice refuses about one grant in seven (``gnt_ready`` low in 118 of 800 cycles with equal headers, 495 of 1,400 with differing ones) because queues 40 to 69 carry credit left by the earlier cases of the run, so their one-cell grants are bursts of three cells, which admission counts in full. Once the lag passes a round, a burst reads the open word just before the queue's next descriptor arrives, the word is not drained, and its close needs the port.
* Bursts then read open words in nearly every cycle. A head read that lost the port takes it in the next cycle and displaces the next grant's head read, so a close waits for a cycle without a grant (33 cycles once, for queue 6 at cycle 2957).
* With differing headers 165 of the closes in the window needed a read, and none of their queues had been read in the 30 reads before, so a copy of a recent read cannot serve them.

Three changes that let such closes go sooner were built and dropped. A close-queue issue beside the unpacker's read of that same closing word changed nothing (it met its case once in the run, because such reads mostly found the second entry or the holder busy). A first slot written to the low macro beside an append to the high one, with a write address for each macro, and a copy of each of the last four open-word reads, kept up to date with the writes that follow, for a close of that queue, both let closes through sooner. That moved bursts' heads into the close queue, where a head and its pending successor take two cycles of the open-word arbitration, so first requests left 7 to 13 cycles after acceptance and the run failed with over 100 errors (equal headers 96.3% enqueue and 96.3% to 97.0% requests, differing headers 85.8% to 87.9%). Serving a closing word and its pending successor in one cycle belongs to the restructure of the unpacker's read arbitration.

Size
----

The allocator loses 36 flops (four 9-bit free counts) and gains 3 (the turn), 33 fewer in all. A generic Yosys synthesis of ``voq_alloc`` alone gives 12,928 cells against 13,305. The coverage check adds combinational logic beside the window and no flops. The slice was not synthesized.

Not done: the slice's synthesis and timing on the new RTL, the bench's mutants and coverage, and a run of revision aging beyond its bench.
