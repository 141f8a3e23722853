Slice timing at commit 03de480
==============================

At ``1f23e5a`` the packer's view registers were the worst endpoints (-941 ps). They loaded the header and slot ends of the word that the unpacker's port request names, through a 128-way select of the tags on ``open_queue``, which arrives late. The close decision, which the contexts' tail copies and close records, the allocator and the close queue follow, also compared ``open_queue`` with the appended descriptor's queue after the request.

Commit ``03de480`` registers the request's queue (``view_queue``) and reads an open or pending word's header and slot ends from the tags in the next cycle. The tags then hold exactly what the old view formed in the request's cycle, the tag or the stage's write to it, because that write lands at the same edge. A closing word's fields are still registered from the close queue. The unpacker also sends ``open_same``, whether its request names the appended queue, formed from a compare of each candidate's queue with the descriptor's queue and selected by the port grants as ``open_queue`` is. The packer's changes are the input ``open_same``, the ``view_queue`` register, the view block and its two compares of ``open_queue`` with ``queue``.

Every log of the bench's 12 runs and of the random run with seeds 1 to 60 equals that of ``3b26caf``, apart from the simulator's own time lines. ``signoff run`` with ``--only lock,design,bench`` passes 14 of 15 items at both levels (only the review run's rate case fails), with ``bench_enqueue_pct=99.797``, ``bench_request_pct=99.995`` and ``bench_grant_latency_max=6``. The aging patch applies, and ``make aging-bench`` passes 13 of 15 runs, as at ``7a89cc6`` (``closes`` and ``review`` fail).

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -2759137.50
    wns max -908.74
    Design area 24094 um^2 78% utilization.

================================ ================ ================
Placed, SS                       1f23e5a          03de480
================================ ================ ================
worst setup slack                -941 ps          -909 ps
total setup slack                -2,994 ns        -2,759 ns
failing endpoints                4,876            4,867
synthesized cells                123,044          124,947
utilization                      78%              78%
packer view registers            -941 ps          -725 ps
bank address pins                -851 ps          -909 ps
contexts' tail copies            -925 ps          -851 ps
contexts' close records          -912 ps          -850 ps
allocator free words and rows    -918 ps          -844 ps
close queue registers            -911 ps          -837 ps
state write-back data            -920 ps          -800 ps
lead registers                   -758 ps          -663 ps
window words                     -732 ps          -672 ps
offset loop                      -642 ps          -571 ps
``gnt_ready``                    -744 ps          -679 ps
================================ ================ ================

The close decision's groups gain 62 to 120 ps and total slack 235 ns. The worst endpoints are now the bank address pins, from bank 2's output this time, which lose 58 ps against ``1f23e5a`` with no change to their logic::

    Startpoint: u_bank_ctl.u_bank_2.u_macro.u_macro
    Endpoint: u_bank_ctl.u_bank_0.u_macro.u_macro
      239.80  239.80 v u_bank_ctl.u_bank_2.u_macro.u_macro/rd_out[126] (fakeram_256x128)
    ...
                       1771.74   data arrival time

Of the 200 worst endpoints, the bank address pins and the write buffers' row registers hold 17, the contexts' tail copies and close records 75, the packer's close queue, hold and write registers 92, and the allocator 16. Every one starts at bank 2's output. The new path from ``view_queue`` through the tags into the unpacker's next reads ends at the bank address pins at -800 ps, 109 ps short of the worst.

Not run: the SLVT share, the top's placement on this slice and every stage after placement. The change to the packer's synthesized cell count (1,903 more cells than ``1f23e5a``) was not broken down.
