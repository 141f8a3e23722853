Random run at the merge of three mends, commit 9814faa
======================================================

Merge ``9814faa`` joins three mends of the frozen RTL: a read of an empty or drained open word of the latest grant's queue leaves the open-word read port to a close (``a9ae2a3``), a slice with its enqueue disabled takes and discards its descriptors (``9819604``), and a fully sent word is freed when it closes (``d2dd1ea``). The top's bench check, ``signoff run signoff/norwood_voq.toml --only lock,design,bench -j 2``, fails the ``random`` run in its first closing-word phase, drawn from seed 27::

    fail run/test=random: BENCH FAIL cycle 5315: lane 0 queue 5: first request 7 cycles after the grant was due to be taken (top grant 5300, taken by 5306, P 5311)

The bench was built as the check builds it, from the command and the models of its own build folder, on the merged RTL and on three copies outside the repository, each with one mend's RTL change reverted. Each run was started as the check starts it (``+verilator+seed+1 +test=random +period_ns=0.941``). A monitor of slice 0's ports and of the unpacker's grant contexts, reads, window and close queue was added to the copies. A cycle below is counted by the rising edge that ends it, and a transfer belongs to the cycle that its edge ends, as in the bench's own lines.

============================== ==================================================================================
RTL                            ``random`` run
============================== ==================================================================================
``9814faa``                    fails at cycle 5315 with the line above
without the change of 9819604  fails at cycle 5315 with the same line
without the change of a9ae2a3  passes; slice 0's port transfers equal those of ``9814faa`` up to cycle 5304, but
                               for one descriptor taken in cycle 5148 instead of 5147
without the change of d2dd1ea  passes; slice 0's port transfers part from those of ``9814faa`` at cycle 295
============================== ==================================================================================

Trace
-----

Slice 0 took a grant of queue 4 in cycle 5302, of queue 5 in 5304, of queue 4 again in 5305 and of queue 5 again in 5306. The burst of queue 4 taken in 5302 sent an empty answer, so the grant of 5305 became a burst of 2 cells on its credit, due to send its first request at the slice port in cycle 5310, after the last request of the burst of queue 5 taken in 5304. Its context held a copy of queue 4's open word 0x024, which closed in cycle 5306 with link 0x320, so the burst had to refresh that word before its first request.

In cycle 5307 that refresh lost the open-word port. The burst of queue 5 taken in 5304, next to start, was marked in that cycle by the grant of queue 5 taken in 5306 and refreshed its open word 0x200 in the cycle of the mark, for that later burst of its own queue, which starts after the burst of queue 4. Both reads were urgent, and the older context won. The refresh of 0x024 went out in cycle 5308 and brought 0x320 behind the close, the burst of queue 4 formed no request in cycle 5309, and its first request reached the slice port in cycle 5311 instead of 5310. The burst of queue 5 taken in 5306 followed in cycle 5313, 7 cycles after the slice took it.

This is the read conflict of design review finding R13 that run record random_aa1a21e traced in seed 82: a read that a burst makes for a later burst of its own queue takes the port from the burst that runs between them. The refresh in the cycle of the mark comes from ``aa1a21e``, and no mend changed the unpacker's read arbitration. The mend of ``d2dd1ea`` adds the release at a burst's end and the restart of a drained word in place, and the mend of ``a9ae2a3`` decides only whether the packer serves a close beside a read that the unpacker has already granted. Neither takes part in the cycles above.

Without the change of ``a9ae2a3`` the traffic parts earlier. In cycle 5303 the new grant of queue 4 read its head, queue 4's open word, and on the merge the packer found that word empty or drained and served the close of queue 6's word 0x323, which had waited in the close queue, beside the read. Only the mend's term makes that difference, since the copy answers the same read from the port and the close waited on. There, queue 6's next grant read its head as a closing word in cycle 5304, and the slice took the next descriptor, one of queue 6, in cycle 5306 instead of 5305. The enqueue traffic is then a cycle apart, and the conflict of cycle 5307 does not arise. The only earlier difference, a descriptor that the merge takes in cycle 5147 and the copy in 5148, leaves the transfers after it unchanged.

Seeds
-----

With ``+seed=N`` the run plays eight phases of seed N and no closing-word phases. On the same bench, seeds 1 to 160 fail 4 on the merge (56, 61, 64 and 153) and 8 on the frozen RTL of ``aa1a21e`` (6, 21, 61, 82, 107, 129, 137 and 153). Every failure is a first request 7 cycles after its grant was due or an idle cycle inside a burst, the kinds of R13.

Result
------

The failure is R13's known late start, met because the first mend lets the slice take a descriptor a cycle sooner. The RTL is frozen, and the run's draws, seeds and phases are kept, so the run stays failing and is listed in ``signoff/pending`` at both levels. Seeds above 160 were not run on either RTL, seed 56 and seed 64 were not traced, and the slice-level run was judged by the sign-off's bench check only.
