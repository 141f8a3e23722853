Slice of the RTL of d8206b5 placed in both revisions
====================================================

The RTL is that of ``d8206b5``, which changes only the timing of the waiting closes in the packer on the RTL of ``3a8ef09``. The close's take is formed from the input, ``closes``, ``take_ok`` and the waiting flag without the read port's decision, which cannot change it, since a closing descriptor of a waiting queue never proceeds. The released flag of the issuing queue is read and cleared from registers in the cycle after the issue, when the queue no longer waits and no release can mark it again. A waiting flag is cleared by each kind of issue (at once, beside the unpacker's read of the closing word, or on a free port) decoded on its own queue, and the close's output stage loads the decision's header, ends and link in every cycle, since they are used only after a close that issues at once.

Every log of the base bench built with Verilator on this RTL, apart from its wall-clock lines, equals that of the RTL of ``3a8ef09`` in all 13 runs (11 pass, ``open_reads_rate`` passes and ``random`` fails with the same 11 errors from cycle 5191). ``make aging-bench THREADS=4`` passes 16 of 17 runs, ``random`` failing from cycle 5184 as before.

Both revisions were built side by side in a worktree with the flow and floorplan of ``3bc8398``: revision base with ``make slice-place slice-picture THREADS=6`` and then ``slice-cts``, and revision aging with ``make aging-src`` and the same targets at ``THREADS=6`` with ``REV=aging`` and the patched sources. Figures are at SS from each stage's summary report, and utilization is from the floorplan check (``scripts/check_floorplan.tcl``) on ``3_1_global``.

================= ================ ================ ================ ================
Stage             WNS on 3a8ef09   TNS on 3a8ef09   WNS on d8206b5   TNS on d8206b5
================= ================ ================ ================ ================
base placement    -1,656.96 ps     -5,562 ns        -1,397.88 ps     -4,693 ns
aging placement   -1,560.61 ps     -6,809 ns        -1,503.68 ps     -6,680 ns
================= ================ ================ ================ ================

======================= ==================== ====================
Revision                RTL of 3a8ef09       RTL of d8206b5
======================= ==================== ====================
base cells, cell area   156,044, 24,628 um2  157,389, 24,744 um2
base utilization        55.9%                56.3%
base hold, placed       +13.34 ps            +40.19 ps
aging cells, cell area  176,707, 27,279 um2  174,731, 27,142 um2
aging utilization       62.0%                61.8%
aging hold, placed      +41.04 ps            +32.27 ps
======================= ==================== ====================

Base gains 259 ps of WNS and about 870 ns of TNS, and revision aging 57 ps and 129 ns. The worst base paths now start at bank 3's read data and end at the open-word macros' read address (-1,397.88 ps), the read's queue register and the close's old word address, or start at the packer's registered view queue and end at the waiting flags (-1,358.32 ps). In revision aging they start at bank 0's read data and end at the grant contexts' copies of the waiting flags (``u_unpacker.context_waits``, -1,503.68 ps) and at the close's old word address. Each of them passes through the unpacker's link, class and port arbitration before it reaches the packer. The placed RTL of ``738b57a``, the last before the waiting closes, was at -1,204 ps on this flow (layout_3bc8398), so the waiting closes still cost base about 190 ps. The remaining packer part of these paths is the selection of the old word address over 128 queues by the unpacker's read queue, and the issuing queue's compares in the grant contexts. Moving those would need the unpacker to send the closing word's address with its read, which was not made.

The figures of ``3a8ef09`` in both tables are those of run record layout_3a8ef09. Utilization did not move beyond synthesis noise: base rose by 0.4 points with 1,345 more cells, and revision aging fell by 0.2 points with 1,976 fewer. Revision aging stays over the specification's 55% (``aging_utilization``) and base over 52% (``base_utilization``).

The present RTL, the merge ``0360335`` of this RTL with the park of appends behind a waiting close (``b446909``), was then placed in revision base alone with ``make slice-place THREADS=4`` in another worktree, beside a clean-clone CI run. It has 158,839 cells and 24,960 um2 of cells at synthesis (1,450 and 216 um2 more than ``d8206b5``), places at 56.9%, and gives -1,547.16 ps, TNS -4,626 ns and hold +15.11 ps. Its worst paths start at the unpacker's registered grant queue (``u_unpacker.query_queue``) and end at the open-word macros' read address, a path that the park does not change. The 149 ps against ``d8206b5`` was not traced. It may come from the park's load on shared nets, or from the variation of synthesis and placement with another thread count. Revision aging of the present RTL was not synthesized or placed.

.. image:: pictures/slice_place_d8206b5.png
   :alt: placed base slice on the RTL of d8206b5, flops orange and logic blue, the seven macros green

Not run to an end on this RTL: the clock tree of either revision. Base's ``slice-cts`` was stopped after 65 minutes in its hold repair, and revision aging's after 8 minutes, to leave the machine's memory to a clean-clone CI run. Not run: global and detailed routing of either revision, the ECOs and everything after them, and the top.
