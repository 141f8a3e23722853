Slice timing at commit e9b4829
==============================

The offset loop of ``4d6064d`` started with the registered offset, which selected the four slots of the request from the two window words for every bit of their lengths and ends, so it fanned out to several hundred multiplexer selects ahead of the length sum. Commit ``e9b4829`` forms the loop from the window registers for each offset that a word allows (0 to 4), with the slot positions fixed, and the registered offset selects the count of slots taken, the need for a word, the request's validity and end, the shift and the next offset at the end. The slots of the request word itself are still selected by the offset, since they only feed the request register.

Every run log of ``signoff run signoff/voq_slice.toml -D rev=base --only lock,design,bench -j 3`` equals that of ``4d6064d`` line for line, apart from the simulator's run times. The bench passes 14 of 15 items (only the review run's rate case fails), and the random run passes with seeds 1 to 60.

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -3639747.00
    wns max -1070.08
    Design area 23149 um^2 75% utilization.

============================================ ================ ================
Placed, SS                                   4d6064d          e9b4829
============================================ ================ ================
worst setup slack                            -1,121 ps        -1,070 ps
total setup slack                            -3,789 ns        -3,640 ns
utilization                                  75%              75%
offset loop (``offset`` to ``offset``)       -711 ps          -650 ps
``owed``                                     -748 ps          -745 ps
window words                                 -956 ps          -965 ps
contexts' held words                         -966 ps          -967 ps
``gnt_ready``                                -943 ps          -901 ps
============================================ ================ ================

The loop gains 61 ps. The window words and held words gain nothing, because their worst paths now start at the registered used-slot count of the first window word (``window_used[0]``) and still pass the length sum, the slot count and the shift, whose select drives the 128-bit words of the window and of the contexts. In this placement the 200 worst endpoints all start at bank 3's read data and end in the packer's view and hold registers, the bank address pins, the contexts' tail copies and close records, the state write data and the allocator. The worst path from ``ring_count`` ends at the same view register at -999 ps (-1,121 ps at ``4d6064d``)::

    15   -1070.1  u_bank_ctl.u_bank_3.u_macro.u_macro  ->  u_packer.view_header[]
    24   -1051.1  u_bank_ctl.u_bank_3.u_macro.u_macro  ->  u_packer.hold_body[]
     7   -1049.5  u_bank_ctl.u_bank_3.u_macro.u_macro  ->  u_bank_ctl.u_bank_0.u_macro.u_macro/addr_in[]
    56   -1026.9  u_bank_ctl.u_bank_3.u_macro.u_macro  ->  u_unpacker.context_tail[][]

The bench at the top level was not run on this commit. The aging patch was not applied to it (see timing record of the next commit).
