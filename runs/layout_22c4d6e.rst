Slice and top of the mended RTL to placement
============================================

The RTL of ``22c4d6e`` carries four mends of the frozen RTL, each with a bench case that failed before it: reads of empty or drained open words leave the read port to a close (``a9ae2a3``), a slice with enqueue disabled discards descriptors (``9819604``), a fully sent word is freed when it closes (``d2dd1ea``), and a word freed while its close waits stays out of the free maps until that close issues (``8eecd60``). The slice was built with ``make THREADS=8 slice`` in the main checkout, first on the merge of the first three mends (``edc7589``) and then on ``22c4d6e``. The top was built with ``make THREADS=6 top`` on the RTL of ``22c4d6e``, on the placed views of the slice of ``edc7589``, since the views of ``22c4d6e`` were not yet built. Figures are at SS with ideal clocks and the placement's wire estimates, from each stage's summary report. The machine was shared with the top's mutant check, whose Yosys session held about 40 GB, so the run times include swapping.

.. image:: pictures/slice_place_22c4d6e.png
   :width: 480

Stages
------

========= ===== ============================ ======== ========= ========= ========= =========== ========
RTL       Level Stage                        Run time WNS (ps)  TNS (ns)  Hold (ps) Cells       Util.
========= ===== ============================ ======== ========= ========= ========= =========== ========
frozen    slice placement (``950ce40``)      60 min   -1,130    -3,947    +39.8     127,418     48%
edc7589   slice placement                    60 min   -1,260    -4,550    +13.5     125,121     48%
22c4d6e   slice synthesis                    21 min   n/a       n/a       n/a       128,194     n/a
22c4d6e   slice placement                    36 min   -1,179    -4,470    +39.8     128,194     49%
22c4d6e   slice clock tree                   15 min   -1,191    -4,657    +9.6 (FF) 128,194     52%
frozen    top   placement (``ffa8c36``)      n/a      -679      -253.6    +42.9     35,577      73%
22c4d6e   top   placement                    47 min   -655      -241.8    +41.5     35,577      73%
========= ===== ============================ ======== ========= ========= ========= =========== ========

Cells are those of synthesis. Utilization counts standard cells, taps and macros over the core. The allocator's deferral of rows whose close waits adds about 3,000 cells at synthesis (125,121 at ``edc7589`` against 128,194).

Slice
-----

The worst placed path of ``22c4d6e`` runs from the packer's registered view of the grant's queue into the record of a grant context's first close after its last open-word read, which ``d2dd1ea`` added so that a burst's end can free a sent word::

    Startpoint: u_packer.view_queue[1]$_DFF_P_
    Endpoint: u_unpacker.context_close_word[1][4]$_DFFE_PP_
                                   -1179.06   slack (VIOLATED)

The next endpoints are the same record of context 1 and the window's header compare, within 15 ps. On the merge of ``edc7589`` the worst path was the link chase from bank 3's read data into bank 2's write buffer (-1,260 ps), the path of review finding R12, as on the frozen RTL. The spread between the two builds is within what placement alone moves, so neither mend is shown to have lengthened the slice's worst path. After the clock tree (``make THREADS=6 slice-grt``, which builds the chains, views and tree first) setup is -1,191 ps and hold +13.0 ps at SS and +9.6 ps at FF. Its global routing was still in its extra iterations for overflow when this record was written.

Top
---

The top's placement:

.. image:: pictures/top_place_22c4d6e.png
   :width: 480

Its worst placed paths end at the grant queues' entries of slices 7 and 0 (-655 ps), as on the frozen RTL (-679 ps). The reset synchronisers beside the east and south pins miss the bound on their clear inputs by 229 and 181 ps at placement.

Not run
-------

The top's clock tree, the slice's global routing to its end, detailed routing, ECO, fill, GDS, hand-off views and sign-off of either level, the top on the views of the slice of ``22c4d6e``, and revision aging's layout.
