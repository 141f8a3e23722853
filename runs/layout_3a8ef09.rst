Both revisions of the slice of the RTL of 3a8ef09 through the clock tree, and the top placed
============================================================================================

The RTL is that of ``3a8ef09``, in which a descriptor of a queue whose close waits is taken in the cycle in which that close issues. Both revisions of the slice were built at ``e5828f4`` in the main checkout, side by side, with the flow and floorplan of ``3bc8398``: revision base with ``make THREADS=6 slice slice-cts``, and revision aging with ``make aging-src``, then ``slice-place``, ``slice-picture`` and ``slice-cts`` at ``THREADS=8`` with ``REV=aging`` and the patched sources. Figures are at SS unless a corner is named, from each stage's summary report. Utilization is from the floorplan check (``scripts/check_floorplan.tcl``) on the named stage.

=============================== ========= ========== ============= ====================
Stage                           WNS (ps)  TNS (ns)   Hold (ps)     Utilization
=============================== ========= ========== ============= ====================
base synthesis (156,044 cells)  n/a       n/a        n/a           24,628 um2 of cells
base placement                  -1,656.96 -5,562     +13.34        55.9%
base clock tree                 -1,639.64 -5,803     +7.83 (FF)    59.7%
aging synthesis (176,707 cells) n/a       n/a        n/a           27,279 um2 of cells
aging placement                 -1,560.61 -6,809     +41.04        62.0%
aging clock tree                -1,657.52 -7,399     +7.97 (FF)    66.8%
=============================== ========= ========== ============= ====================

Revision aging adds 20,663 cells and 10.8% of cell area to base, and 3,557 flops (21,157 scan flops against 17,600). In the frozen outline it places at 62.0% and reaches 66.8% after the clock tree against the specification's 55%, a miss, listed as ``aging_utilization``. Base places at 55.9% and reaches 59.7%, over the 52% that leaves revision aging room under 55%, listed as ``base_utilization``. The floorplan check passed every other item it judges at both stages, with the chains not judged at ``3_1_global``.

The worst placed path of base runs from the unpacker's registered grant queue (``u_unpacker.query_queue[1]``) through about 50 levels into the packer's ``p1_release``, which selects the released flag of the issuing queue. In revision aging it ends in one of those flags (``u_packer.released[63]``). The path was not traced cell by cell, since the netlist is flat. Its ends fit the unpacker's class of a queue's word driving the read port request, the port request deciding the close's issue, and the issuing queue selecting over 128 flags. The mend of ``3a8ef09`` also puts the port request into the packer's decision for a descriptor of a waiting queue, and the placed base WNS is 112 ps worse than on the RTL of ``61e764c`` (layout_b74f9fe). Taking the close's ``take`` from the input, ``closes``, ``take_ok`` and the waiting flag alone, which gives the same function since a closing descriptor of a waiting queue never proceeds, would keep the port request out of it. That change has not been made or run.

.. image:: pictures/slice_aging_place_3a8ef09.png
   :alt: placed slice of revision aging on the RTL of 3a8ef09, flops orange and logic blue, the seven macros green

The base top was then placed on the placed base slice's views with ``make THREADS=4 top`` (35,669 cells at synthesis): WNS -523.59 ps, TNS -304 ns and hold +42.35 ps at placement, 73% of the core with each slice counted as one macro. Its worst endpoints are the grant decoder's entries of slice 4's grant queue (``u_gnt_decode.g_slice[4].entry[11]``), the path that was worst on the RTL of ``3c18e63`` at -834 ps (layout_3c18e63), and the top's RTL has not changed since. The two runs differ in the slice's views and in the placement's random start, and the cause of the gain was not traced.

The picture is revision aging's placed slice. Base's is ``pictures/slice_place_3a8ef09.png`` and the top's ``pictures/top_place_3a8ef09.png``.

``make compare-def THREADS=4``, run at ``386bfb1`` on these floorplans and on both revisions' tops floorplanned on the base slice's placed views, gave ``outline and pins: PASS`` at both levels: 256.176 by 203.580 um with 301 pins at the slice, and 1,084.704 by 542.700 um with 1,679 pins at the top, equal in both revisions' DEF.

Not run: global and detailed routing of either revision at either level, the ECOs and everything after them, the top's clock tree, and revision aging's top beyond its floorplan.
