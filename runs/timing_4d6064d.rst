Slice timing at commit 4d6064d
==============================

Commit ``4d6064d`` keeps the number of used slots of every word beside the word, in the window and in the contexts' held words, so that the offset loop reads it from a register. It also gives the packer's tag read a register of its own loaded with the grant's queue, and forms the admission bounds of a grant taken at the edge from registers for each cell count and credit, so that ``gnt_data`` only selects among them.

The bench is unchanged. ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 3`` and the same with ``signoff/norwood_voq.toml`` pass 14 of 15 items, and only the review run's rate case fails (98.8%). The figures are ``bench_enqueue_pct=99.797``, ``bench_request_pct=99.995`` and ``bench_grant_latency_max=6``. The random run passes with seeds 1 to 60.

The slice was placed by ``make slice-place THREADS=3``. The RTL of ``7a89cc6`` was placed by the same flow for comparison. From ``3_place.summary.rpt``::

    tns max -3788518.50
    wns max -1120.57
    Design area 23034 um^2 75% utilization.

============================================= ================ ================
Placed, SS                                    7a89cc6          4d6064d
============================================= ================ ================
worst setup slack                             -1,088 ps        -1,121 ps
total setup slack                             -3,691 ns        -3,789 ns
utilization                                   74%              75%
``gnt_ready``                                 -917 ps          -943 ps
packer view registers (``view_header``)       -1,087 ps        -1,103 ps
bank address pins                             -1,035 ps        -1,120 ps
contexts' close records                       -1,084 ps        -1,121 ps
contexts' held words                          -970 ps          -966 ps
window words                                  -975 ps          -956 ps
============================================= ================ ================

The changes gain nothing at placement. Every one of the 200 worst endpoints starts at ``ring_count``. Grouped by end, they are the contexts' close records (77), their tail copies (41), the packer's close queue, view, hold and write registers (62), the bank address pins (9), the allocator's spare rows and counts (9) and two enqueue clock gates. The path runs from ``ring_count`` through the leads and urgency of the contexts into the per-port grants, then through the packer's decision on its port into ``tail_update``, which loads the close records. The worst paths to a bank's address pins and to a close record share their first 1,380 ps::

    Startpoint: u_unpacker.ring_count[2]$_SDFF_PN0_
    Endpoint: u_unpacker.context_close_link[1][0]$_DFFE_PP_
    1992   data arrival time
     871   data required time

Other groups start at the offset register. The offset loop itself (``offset`` to ``offset``) misses by 711 ps, the window words and the contexts' held words by 956 and 966 ps through the window shift, and ``owed`` by 748 ps. ``gnt_ready`` starts at ``gnt_data[2]``.

The margin of ``7a89cc6`` was not read path by path, so how much of the 33 ps is the change and how much is placement was not separated.
