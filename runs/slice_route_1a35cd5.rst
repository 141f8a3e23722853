Slice of the frozen RTL to detailed routing
===========================================

This is the build of the base RTL as frozen at ``aa1a21e``, made with ``make`` in the main checkout. Synthesis, floorplan, scan swap, grid and placement come from the same RTL and flow at ``950ce40`` (127,418 cells, -1,130 ps placed, random_aa1a21e), which the content stamps carried over unchanged. The chains, the views for the top, the clock tree and both global routes were run here with ``make THREADS=8 slice-chains slice-views slice-route``. Figures are at SS with OCV and uncertainty, from each stage's summary report, and hold is given at SS and FF.

.. image:: pictures/slice_place_950ce40.png
   :width: 480

Stages
------

=========================== ============ ========= =========== ================= =========== ========
Stage                       Run time     WNS (ps)  TNS (ns)    Hold (ps)         Utilization Overflow
=========================== ============ ========= =========== ================= =========== ========
placement (``950ce40``)     about 60 min -1,130    -3,947      +39.8             48%         not run
chains and views            7 min        n/a       n/a         n/a               48%         n/a
clock tree                  24 min       -1,172    -4,132      +13.9 SS, +9.5 FF 51%         not run
global route, first         98 min       n/a       n/a         n/a               51%         79
global route, ``1a35cd5``   9 min        -1,807    -4,920      -277 SS, -252 FF  51%         0
after slew repair           15 min       -1,631    -4,870      -277 SS, -252 FF  51%         0
=========================== ============ ========= =========== ================= =========== ========

The chains hold 12,993 flops in eight chains. The clock tree stage inserted 5,767 hold buffers and met hold on its own wire estimates. After global routing the slice has 165,826 cells, 6,018 of them taps.

Overflow over the inner banks
-----------------------------

The first global route, with the flow of ``bb392eb``, stopped with overflow after 67 of its 100 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1348565        559884           41.52%             1 /  0 /  5
    M5             1234338        340116           27.55%             0 /  1 / 32
    M6              844550        186355           22.07%             1 /  0 / 40
    Total          6185020       2530490           40.91%             2 /  2 / 79
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 50 congested places in its report, 44 were horizontal, in two rows of gcells (y = 35 and 53 um) over bank 2, which stands at x = 191.7 to 208.4 um in orientation MY. Over a bank only M5 and M6 are open, and the inner banks' write buffers stand behind their banks while the pins face the channel, so their nets cross the bank on M6. The six others were vertical, at the north corners of banks 1 and 3 (y = 84.4 um), where the channels' nets climb past the bank on M5. A separate session of 15 extra iterations on the same database ended with 14 overflow, all six at those corners, so the later iterations had moved demand onto bank 2 rather than removed it.

The stage holds back a quarter of every layer for the detailed router, and 15% on M4. Since ``1a35cd5`` it holds back 15% on M5 and M6 too, because over the banks nothing else routes and the detailed router has no pins to reach there. The stage then ended with no overflow after 15 extra iterations, in 9 minutes, with usage at 36.6%.

The same commit removes the hold repair from this stage. Inside the incremental router every hold buffer rerouted its gcells, and the repair took 70 minutes for 203 buffers on the RTL of ``8ff43cb`` (slice_route_8ff43cb). Hold is now left to the ECO stage, which repairs it on extracted parasitics at SS and FF. The stage's slew repair inserted 660 buffers on 404 nets and left one pin at 1,019 ps against 320 ps (``_199900_/A2``).

The worst path after the stage runs from bank 3's write buffer to the window, through the read of a word still in the buffer::

    Startpoint: u_bank_ctl.u_bank_3.u_buffer.last_row[2]$_DFFE_PP_
    Endpoint: u_unpacker.window_word[1][51]$_DFFE_PP_
                                   -1631.05   slack (VIOLATED)

Detailed routing
----------------

Detailed routing started at once from the new ``5_1_grt.odb`` on eight threads, beside the top's placement. Its first pass took 50 minutes and ended with 70,889 violations, against 73,775 in 61 minutes on the RTL of ``8ff43cb`` (slice_detail_8ff43cb), mostly end-of-line keep-outs and shorts on M2 as there::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0      2   7207    295   1856     43    984     24    211     19    134
    eolKeepOut           0      0  27009      0   3975      0   2096      0    132      0      0

Detailed routing ended with no violation and no antenna violation after 2 h 58 min on eight threads (21 h 52 min of processor time), with 1,381,465 um of wire and 1,958,939 vias. Its passes, against those of ``8ff43cb``:

========= ========================= ========== ============ ======================
Iteration Violations (``8ff43cb``)  Violations Run time     Memory (GB)
========= ========================= ========== ============ ======================
0         73,775                    70,889     50 min       43.3 (45.2 peak)
1         18,441                    17,430     56 min       42.8 (47.6 peak)
2         15,591                    14,841     43 min       39.9
3         794                       706        23 min       38.7
4         59                        31         4 min        38.1
5 to 8    10, 2, 2, 0               14, 10,    3 min        38.1
                                    10, 0
========= ========================= ========== ============ ======================

The router reached 47.6 GB in its second pass, and the machine's swap file held up to 6 GB while the top's placement and the bench ran beside it. Timing was not read on the routed database, since the ECO stage extracts its parasitics first.

.. image:: pictures/slice_route_1a35cd5.png
   :width: 480

Top placed on this slice
------------------------

The top of ``058b382``, which holds the grant decoder's pin side beside the south pins (top_grant_3e363c0), was synthesized and placed on this slice's placed views with ``make THREADS=4 top`` beside the slice's routing. It placed at -636 ps (TNS -228.3 ns, 1,571 failing endpoints, hold +42.4 ps) with 58,660 cells at 73% of the band and channels, against -519 ps on the placed views of ``8ff43cb`` in top_grant_3e363c0.

.. image:: pictures/top_place_058b382.png
   :width: 600

The worst path is the one that record leaves open: the grant decoder's ``push`` through an empty queue's bypass to a column's grant registers, across the die in one cycle::

    Startpoint: u_gnt_decode.push[0]$_SDFF_PN0_
    Endpoint: g_column[2].gnt_ready_to_pop$_DFF_P_
    g_column[2].gnt_ready_to_pop$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  876.46 1512.51 -636.05 (VIOLATED)

Lane 4's request data from its send register to the output register follows. ``rst_n`` reaches the south and east edge synchronisers 247 ps and 219 ps later than its one-cycle bound, because placement leaves the 880 um wire from the west pin unbuffered. Both are for the top's later stages, which have not been run on this slice.

Not run
-------

The ECO, fill, the stream, the hand-off views and the sign-off of this slice have not been run, and neither has a timing read of its routed database. The top's stages after placement need the hand-off views, so they have not been run on this slice either.
