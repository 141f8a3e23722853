Top global routing with no overflow at commit 79a3e67
=====================================================

The top of commit ``2789bbf`` (the RTL of ``7a89cc6``, with the request registers of ``b7cb503`` and ``bc79eaa`` and the register-only enables of ``5d9b5b4``) was built from its synthesis to global routing with ``THREADS=4``. Its clock tree was then built again at ``79a3e67``, which changes only the tree stage, and routed globally. The slice came from a build of the same commit outside this build, up to its stitched database (``3_4_chains.odb``). Its placed views were written from that database by ``flow/views.tcl`` (the ``views_ff``, ``views_tt`` and ``views_ss`` stages, one thread each) into a folder of their own and given to the top as ``PLACED_SLICE_VIEWS`` and ``TOP_SLICE_VIEWS``. Every figure here rests on those placed views. Setup is at SS and hold at SS and FF, with the derates and uncertainties of the record of ``6923ae9``.

.. image:: pictures/top_place_2789bbf.png
   :width: 600

Placement
---------

The placed top misses by 364 ps (TNS -59.5 ns, hold +43.0 ps, 259,819 um2, 67% of the core). The worst 56 endpoints are again the slices' ``gnt_data`` inputs, where the placed slice's view asks for 661 ps of setup after its clock pin::

                         -439.37  473.62   macro clock tree delay
                         -661.34 -187.72   library setup time
    -----------------------------------------------------------------------------
                                 -364.24   slack (VIOLATED)

The grant column register that drives it stands beside the slice's pin, and the top's part of the path is 177 ps. The top's own worst paths are these:

====================================================== ========= =================================================
Endpoint                                               Slack     Path
====================================================== ========= =================================================
``u_gnt_decode.ready[1]``                              -293 ps   ``gnt_data[9]`` pin through the decoder's queue check
``g_column[5].enq_register[15]``                       -224 ps   slice 5's ``enq_ready`` across the band, 173 ps of wire
``g_lane[7].u_req_retime.lane_main_data[0]``           -222 ps   ``req_ready[7]`` through the load select, 164 ps of wire
====================================================== ========= =================================================

The request output registers are 273 of the 528 failing endpoints of the top's own logic. On lane 7 the path from ``req_ready`` reaches its register over 164 ps of wire after the load select, so the select does not stand beside the registers that it drives.

Global routing
--------------

A first pass of the global router without extra iterations, run by hand on the placed database, left 8,706 overflow against 39,744 in the record of ``6923ae9`` (whose pass ran on the clock tree database)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3826806        793433           20.73%             4 /  0 / 5666
    M3             4767110        368918            7.74%             0 /  8 / 12
    M4             3646925        437368           11.99%             4 /  0 / 2642
    M6             2236491        126560            5.66%             3 /  0 / 384
    Total         24369286       1992377            8.18%            11 / 10 / 8706

The congestion map holds no overflow at the east end of the band. With the request output registers a flop's width apart and their entries and column registers placed elsewhere, the request pins no longer crowd the last 20 um of the band. Of the 8,412 overflow in the map, 7,942 lie on 3,657 edges of the keep-out, which have no capacity on any layer, and about 420 on edges just west of it. The first pass lays nets straight through the keep-out, and only the extra iterations route around obstructions, so this overflow is left by the pass and not by a lack of tracks. The stage (``make top-grt``, 8 extra iterations) cleared all of it in 2 min 35 s on the first clock tree and in 2 min 40 s on the second. The stage on the first tree was stopped in its hold repair once the second tree was built::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3826535        839909           21.95%             0 /  0 /  0
    M4             3646925        465826           12.77%             0 /  0 /  0
    M7             6397766        225241            3.52%             0 /  0 /  0
    Total         24369015       2138794            8.78%             0 /  0 /  0

=================================== ======================== ==========================
Global routing                      ``6923ae9``              this run
=================================== ======================== ==========================
first pass, total                   39,744                   8,706 (placed database)
first pass, east end of the band    about 32,800             0
first pass, on the keep-out         about 6,600              7,942
after extra iterations              stopped in the 21st      0 after 8
=================================== ======================== ==========================

Clock tree
----------

The first tree (``2789bbf``) gave the band's registers to one tree over the whole band. The builder hung twelve leaf buffers of the request registers at the east end (x 866 to 879 um) on a branch buffer at x 401 um, so they saw 1.3 ns of slew::

    clkbuf_leaf_331_clock_band_net_regs/A  320.00 1322.78 -1002.78 (VIOLATED)

The band now gets the H of hand-placed buffers that the channel between the rows has, placed in the channel below the keep-out, and each band register joins the nearest of its four ribs (``79a3e67``). The east rib takes the 2,894 registers at the east end.

.. image:: pictures/top_tree_2789bbf.png
   :width: 600

.. image:: pictures/top_tree_79a3e67.png
   :width: 600

The pictures show the clock nets before and after the change. The bundle of branch wires along the band to the east end is gone.

Timing
------

=============================== ======== ========= ========== ======================= ==============
Stage                           WNS (ps) TNS (ns)  Hold (ps)  Clock pins over 60 ps   Worst slew
=============================== ======== ========= ========== ======================= ==============
placement                       -364     -59.5     +43.0
clock tree, band tree           -734     -455.8    -433.5     304 of 9,498            1,323 ps
clock tree, band H              -591     -297.2    +2.3       189 of 9,498            915 ps
global route, before repair     -620     -400.1    -63.4
global route                    -620     -398.4    +8.3 (FF)  not measured            802 ps
=============================== ======== ========= ========== ======================= ==============

The global routing stage's repair adds 1,166 hold buffers, after which the incremental routing leaves no overflow and hold is met at both corners (+12.6 ps at SS, +8.3 ps at FF). With the band H the hold repair of the clock tree stage finishes and every slice's registers stand within 7 ps of the top's at SS (16 to 41 ps early at FF). The worst setup paths after the tree are the slices' ``gnt_data`` inputs, with 661 ps of the view's setup behind a grant register launched 1,223 ps after the clock pin. In a session of its own on the clock tree database, 3,049 endpoints fail at SS, 2,295 of them the request lanes' output registers and entries and the enqueue skids. The mean arrival at the top's registers is 1,066 ps at SS.

The worst slew left is 915 ps at the input of ``clone_1_clock_middle_west_near``. The read data registers of columns 3, 4 and 7 lie up to 400 um apart (column 7's from x 319 to 707 um in the channel between the rows, column 4's both there and in the band), so the builder clones their clock gates and the rib buffers above them. This clone stands at x 692 um and is fed from ``clock_middle_west`` at x 221 um, and another stands in the band and is fed across the upper row.

Entries beside the request pins
-------------------------------

Commit ``b4d51e2`` placed each request lane's two entries 40 um west of their output registers, where the placer had put those of lanes 0 to 6. Left to the placer, lane 7's entries were legalised into the channel between the rows (mean y 171 um, against 339 um for its output registers), so the load select from ``req_ready[7]`` ran 170 um south and back. Its stages were run by hand with the Makefile's settings in a folder of their own, from this run's scan database.

.. image:: pictures/top_place_b4d51e2.png
   :width: 600

====================================== ===================== =====================
Figure                                 ``79a3e67``           ``b4d51e2``
====================================== ===================== =====================
placed, failing top endpoints          528                   269
placed, TNS                            -59.5 ns              -23.3 ns
placed, the top's own worst            -293 ps               -278 ps
placed, worst request lane path        -222 ps               -167 ps
first pass, total overflow             8,706                 3,809
first pass, east end of the band       0                     7
clock tree stage                       -591 ps, hold +2.3    -566 ps, hold -126.5
global routing, 8 extra iterations     0                     687
====================================== ===================== =====================

The 687 overflow lies in the channel between the rows and the clock trunk's window above it, at x 360 to 490 um, on nets of buffers that the placer put in the window and of slice 6's enqueue column registers. The global routing stage stops on overflow, so ``b4d51e2`` was reverted (``e48b42a``). Why the placement there changed was not traced.

Not run
-------

Detailed routing, the ECO, fill, the stream and the sign-off of the top were not run, since setup misses by about 600 ps. The shift simulation was not run. The read data registers of the columns were not gathered, and the request lanes' entries stand where the placer puts them. Every figure comes from the placed slice's views, and the chains check against the hand-off abstract has not run.
