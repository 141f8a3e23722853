Slice timing at commit f836400
==============================

Each waiting context's lead counts the cycles until its first request from the requests owed ahead of it. Up to ``e9b4829`` it was summed in the cycle from the ring's count, the contexts' ring positions, cells, credit and waits, and the running burst's remaining cells, and it set the urgency of every read and so the order of the read arbitration. Commit ``f836400`` registers it. In the cycle before, the lead is formed for each of the four outcomes of the offset loop (no request, a request that goes on, a last request with slots, an empty last request) from the state that outcome leaves: the ring positions after a burst's end, the ring's count with the grant taken, the new burst's cells after a start or a join, the running burst's remaining cells after the request, and each context's cells, credit and wait after a creation, a join or a forward. The outcome selects one of them at the edge, as it does for admission.

The registered lead was checked against the former sum on a copy of the sources that kept both: over the 12 bench runs and the random run with seeds 1 to 60, the two were equal in every cycle after reset. On the commit itself every bench log equals that of ``4d6064d`` at both levels (14 of 15 items, only the review run's rate case fails), and the random run passes with seeds 1 to 60.

The aging patch in ``eco/`` no longer applied from ``4d6064d`` on, because its hunks for the window cover and the loop's slot lengths met the registered used-slot counts and the per-offset loop. It was renewed. The loop of revision aging takes the slot lengths of fresh descriptors (``counted``) inside the per-offset loop where base takes the slot ends. ``make aging-bench`` gives 13 of 15 runs passing (``closes`` and ``review`` fail), and every run log equals that of the patch on ``7a89cc6``.

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -3474493.00
    wns max -1490.43
    Design area 23626 um^2 77% utilization.

============================================ ================ ================
Placed, SS                                   e9b4829          f836400
============================================ ================ ================
worst setup slack                            -1,070 ps        -1,490 ps
total setup slack                            -3,640 ns        -3,474 ns
utilization                                  75%              77%
synthesized cells                            not read         119,060
lead registers                               none             -1,490 ps
packer view registers                        -1,070 ps        -1,053 ps
bank address pins                            -1,049 ps        -991 ps
contexts' close records                      -1,017 ps        -1,003 ps
window words                                 -965 ps          -889 ps
contexts' held words                         -967 ps          -888 ps
``gnt_ready``                                -901 ps          -844 ps
============================================ ================ ================

The chase gains little and the worst slack is lost in the new registers. The 24 worst endpoints are the lead registers, from the window's used-slot counts through the offset loop to the outcome, which then selects the leads. From ``ring_count`` the worst path also ends at a lead register (-1,243 ps), and from ``context_age`` at -1,016 ps, so the four sums themselves are long. The register's paths onward to the packer's view end at -633 ps, while from bank 3's read data they end at -975 ps and from the window's valid bits at -1,053 ps. The outcome was an index into the four results, and Yosys's ``share`` pass, which runs in the synthesis, merges arithmetic cells whose results one multiplexer selects, which would put the outcome ahead of the sums. This was not confirmed on the netlist. The next commit selects by an AND-OR and sums each lead as a balanced tree.

The synthesized cell counts of ``4d6064d`` and ``e9b4829`` were overwritten before they were read. ``7a89cc6`` synthesized to 115,688 cells in the same flow.
