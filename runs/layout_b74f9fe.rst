Slice of the RTL of 61e764c, base, through the clock tree
==========================================================

The RTL is that of ``61e764c`` (closes that wait one a queue, with each queue's first slot in flops), built at ``b74f9fe`` in the main checkout with ``make THREADS=8 slice``, ``slice-cts`` and ``slice-grt``, on the floorplan and flow of ``3bc8398``. Figures are at SS unless a corner is named, from each stage's summary report.

=============================== ========= ========== ============= ===========
Stage                           WNS (ps)  TNS (ns)   Hold (ps)     Utilization
=============================== ========= ========== ============= ===========
synthesis (156,328 cells)       n/a       n/a        n/a           24,634 um2 of cells
placement                       -1,544.89 -5,183     +39.79        56.4%
clock tree                      -1,463.43 -5,535     +7.92 (FF)    60.3%
global route, before repair     -2,106.73 -6,236     -319.03 (SS)  not read
=============================== ========= ========== ============= ===========

Synthesis gave 17,600 flops, 20.8% of the cell area. The waiting closes of ``61e764c`` add 25,868 cells to the 130,460 of ``3c18e63``, mostly each queue's first slot, old word address and waiting and released flags, and their selects over 128 queues. Utilization is from the floorplan check on ``3_1_global`` and ``4_cts``, over the 52% that leaves revision aging room under 55%, and is listed as ``base_utilization``.

The worst path at placement runs from bank 3's read data through about 55 levels to the packer's ``p1_release``, which selects the released flag of the issuing queue, with the per-queue waiting and released flags behind it (5,849 violating endpoints). After the clock tree it runs from the packer's ``view_queue`` into a grant context's ``held_equal``, and before the hold repair of global routing from bank 3's write buffer row (``last_row[1]``) into a grant context's held word (``g_context[4].held_word[1][35]``), with a worst slew of 1,275.84 ps. These are the selects over 128 queues that the waiting closes added, beside the read of a word still in the write buffer that limited the earlier RTL, and they call for pipelining in the RTL.

.. image:: pictures/slice_place_b74f9fe.png
   :alt: placed slice of the RTL of 61e764c, flops orange and logic blue, the seven macros green

``signoff run signoff/voq_slice.toml --early`` passed its 5 checks (73,676 timed endpoints) on the globally placed database, and the floorplan check passed its items with utilization open while its row stands in ``signoff/pending``.

The hold repair of global routing found 1,107 endpoints and was still running, single-threaded, 35 minutes after it started when the run was stopped, so global routing has no figures after repair. Not run: detailed routing and everything after it, and the top on this slice.
