Slice timing at commit 7bfd6cc
==============================

Commit ``7bfd6cc`` forms the window after each cycle for every shift (0 to 3), with the arriving word placed behind the words kept and a refreshed word replaced, and the shift selects the result. The address compares of a refresh and the placement of an arrival then no longer follow the offset loop. The offset loop's results, the leads and the admission registers (``owed``, ``horizon``, ``gnt_ready``) are selected by AND-OR trees on the decoded offset, shift or outcome rather than by an index, and each lead is summed as a balanced tree of its seven terms instead of a chain.

Every run log of the bench equals that of ``4d6064d`` at both levels (14 of 15 items, only the review run's rate case fails). Over the 12 bench runs and the random run with seeds 1 to 60, every log equals that of ``f836400``. The aging patch was regenerated with its content unchanged, and every log of ``make aging-bench`` equals that of ``7a89cc6`` (13 of 15, ``closes`` and ``review`` fail).

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -3351775.50
    wns max -1174.29
    Design area 23678 um^2 77% utilization.

============================================ ================ ================ ================
Placed, SS                                   e9b4829          f836400          7bfd6cc
============================================ ================ ================ ================
worst setup slack                            -1,070 ps        -1,490 ps        -1,174 ps
total setup slack                            -3,640 ns        -3,474 ns        -3,352 ns
utilization                                  75%              77%              77%
synthesized cells                            not read         119,060          122,572
lead registers                               none             -1,490 ps        -1,174 ps
``ring_count`` to the leads                  none             -1,243 ps        -890 ps
packer view registers                        -1,070 ps        -1,053 ps        -1,056 ps
bank address pins                            -1,049 ps        -991 ps          -974 ps
contexts' close records                      -1,017 ps        -1,003 ps        -1,057 ps
window words                                 -965 ps          -889 ps          -872 ps
contexts' held words                         -967 ps          -888 ps          -837 ps
offset loop                                  -650 ps          -624 ps          -630 ps
``owed``                                     -745 ps          -738 ps          -643 ps
``gnt_ready``                                -901 ps          -844 ps          -889 ps
============================================ ================ ================ ================

Total slack improves by 122 ns and the wide window and context registers by 17 to 51 ps, but the worst endpoints are still the 24 lead registers. Their worst path starts at the window's used-slot counts and is 50 cells deep. Its cells up to 1,250 ps are compare and select cells (``AO``, ``OA``, ``OR``, ``AND``), and from there a chain of ``MAJx2`` and ``XNOR2x2`` cells, an adder's carry and sum, runs to 1,813 ps before the last AND-OR levels::

    Startpoint: u_unpacker.window_used[0][1]$_DFFE_PP_
    Endpoint:   u_unpacker.lead[0][0]$_SDFF_PN1_/D
    ... 1247 MAJx2_R  1298 XNOR2x2_R ... 1703 MAJx2_R  1753 XNOR2x2_R  1813 XNOR2x2_SL  1843 AND2x2_R ...
    2056 data arrival time

So synthesis still puts an adder of the leads behind the loop's result. From ``ring_count`` the leads now end at -890 ps, so the sums alone are within reach of the other groups. Which adder follows the loop, and whether it is the sharing of the four outcome cases, was not found on the netlist. Behind the leads, the next groups start at the window's used-slot counts and reach the allocator's spare rows and free counts, the contexts' tail copies and close records and the packer's view and close queue registers at -1,040 to -1,081 ps, through the offset loop and the window cover, which reach the running burst's chain and the read arbitration.

.. image:: pictures/slice_place_7bfd6cc.png
   :width: 400

Not done: registered urgency, fixed slots, and a next read address registered at each arrival. The SLVT share, the top's placement on this slice and every stage after placement were not run.
