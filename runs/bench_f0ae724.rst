Bench after the head-link records and drained closes
====================================================

Twelve bench runs at the top level, built with Verilator as the sign-off's bench check builds them, on the slice RTL of four commits. The last row is the sign-off's own run, ``signoff run signoff/norwood_voq.toml --only lock,design,bench``, at commit ``ec11609`` (RTL equal to ``f0ae724``), which also passes lock and design. The slice level (``signoff/voq_slice.toml``) gives the same bench result on the same commit.

=========== ============== =========== =========== ======= ====================== ===============================
RTL         Runs passing   enqueue_pct request_pct latency Closes, worst round    Review rate case, enqueue
=========== ============== =========== =========== ======= ====================== ===============================
``d60082c`` 8 of 12        99.724      99.989      6       134 cycles for 128     68.3% (equal), 57.5% (differing)
``8e31efe`` 10 of 12       99.740      99.997      6       145 cycles for 128     68.7%, 58.1%
``70964de`` 10 of 12       99.756      100.000     6       134 cycles for 128     68.7%, 56.9%
``ec11609`` 10 of 12       99.756      100.000     6       134 cycles for 128     86.3%, 91.1%
=========== ============== =========== =========== ======= ====================== ===============================

The figures are the workload's FIGURE lines. ``d60082c`` failed reset, closes, review and random. The runs that pass from ``8e31efe`` on are workload, reset, backpressure, config, fill, empty, bursts, race, layouts and random.

First requests 7 cycles after acceptance
----------------------------------------

In the random and reset runs a grant whose head word had closed after the queue's state was last written found no link in the state, so its second word was read only when the head arrived, and the first request left a cycle late. Each late start then made the slice's admission hold ``gnt_ready`` low a cycle longer than the bench's projection, and the grants behind it were taken late too. The state now keeps the closed word and its link from the packer's close, written when no burst writes the state back, and a burst that saw the close of its new head word while it ran writes that link with the head. An open second word is read beside its head through the open-word port. A grant behind a burst of its own queue forms its first request once a read of the open word issued after its own acceptance has arrived. Before, a later grant of that queue marked the copy stale again and cost a cycle.

Closes and the open-word port
-----------------------------

Look-ahead reads of the open word and open second words wait while a close waits or a close was made in the cycle before, which brought back the closes run to its earlier worst round (134 cycles, against 145 with the open second words alone). Making open-word reads of waiting bursts yield to running closes as well, tried once, left one round of 130 cycles but failed five runs that had passed, on late first requests and idle cycles, and was dropped.

In the review run's rate case every burst reads its queue's open word. A burst that has sent every descriptor of that word now marks it drained in the packer, and the close of a drained word reads nothing. The slice then takes a descriptor in 86.3% and 91.1% of cycles. A trace of slice 0 over the measured window showed 122 of about 1,020 burst ends refused as drained, 104 of them because a descriptor had reached the open word after the burst's read, and 113 stalls of the enqueue port with the close queue full, 92 of them beside a burst's read of a word still in the close queue. Restarting a drained word at slot 0 was built as well and lifted the rates to 100% and 96.1%, but it makes the packing of later descriptors depend on timing, which the reference model does not predict, so seven runs failed on slot counts and it was dropped.

Checks of the tests
-------------------

With the write buffer's forwarding of a word pushed in the read cycle taken out, the ``fill`` and ``race`` runs fail. This is the review case R28 of the design review.

Not done: the bench's mutants and coverage, which wait for a bench that passes, and timing of the changed RTL.
