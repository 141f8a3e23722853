Slice timing at commit 1f23e5a
==============================

At ``e12dfa9`` the worst paths ran from a bank's output through the AND-OR that selects each context's arriving word, and only then into the compares that class its link (with the context's tail and the close queue's two words) and into the check whether an arriving head's first request reaches the second word. On the placed database of ``e12dfa9`` the worst path to the packer's ``view_kind`` reaches the select 315 ps after the bank's output, about 115 um west of bank 3, and the compare's XNOR 90 ps later. Commit ``1f23e5a`` makes these compares at every source, each bank's output and the open word, and selects their one-bit results by the same registered selects, so that the compares can stand beside the banks. The cycle behaviour is unchanged.

Every log of the bench's 12 runs and of the random run with seeds 1 to 60 equals that of ``3b26caf``, apart from the simulator's own time lines. The aging patch applies.

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -2994290.50
    wns max -941.42
    Design area 23857 um^2 78% utilization.

================================ ================ ================
Placed, SS                       e12dfa9          1f23e5a
================================ ================ ================
worst setup slack                -954 ps          -941 ps
total setup slack                -3,020 ns        -2,994 ns
failing endpoints                4,861            4,876
synthesized cells                121,911          123,044
utilization                      77%              78%
``view_kind`` (port kind)        -567 ps          -516 ps
bank address pins                -933 ps          -851 ps
packer view registers            -949 ps          -941 ps
close queue registers            -954 ps          -911 ps
contexts' tail copies            -908 ps          -925 ps
contexts' close records          -922 ps          -912 ps
allocator free words and rows    -910 ps          -918 ps
lead registers                   -691 ps          -758 ps
window words                     -744 ps          -732 ps
offset loop                      -611 ps          -642 ps
``gnt_ready``                    -732 ps          -744 ps
================================ ================ ================

The unpacker's port kind reaches the packer 51 ps earlier and the bank address pins gain 82 ps, but the worst slack gains only 13 ps. Every one of the 200 worst endpoints still starts at bank 3's output. Grouped by end they are the packer's view registers (20), the contexts' tail copies and close records (107), the allocator's spare rows and counts (25), the packer's close queue and write registers (38) and the state write-back data (10). The view registers load the tag of the queue that the unpacker's port request names, through a 128-way select behind that request::

    Startpoint: u_bank_ctl.u_bank_3.u_macro.u_macro
    Endpoint: u_packer.view_header[6]$_DFF_P_
      239.80  239.80 v u_bank_ctl.u_bank_3.u_macro.u_macro/rd_out[125] (fakeram_256x128)
    ...
                       1823.48   data arrival time

The contexts' tail copies, close records and the allocator follow the packer's close decision, which waits for the port request. The lead registers, the offset loop and ``gnt_ready`` lose 12 to 67 ps without a change to their logic, which was not traced further.

The unpacker synthesized alone, with the bank words arriving at a fixed time and no wires, gave its port grants 726 ps after the bank words at ``e12dfa9`` and 707 ps here. The slot ends reach the contexts' next reads about as late as the class, so the compares alone could not gain more there.

.. image:: pictures/slice_place_1f23e5a.png
   :width: 400

Not run: the SLVT share, the top's placement on this slice and every stage after placement.
