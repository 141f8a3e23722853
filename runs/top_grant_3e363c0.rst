Grant decoder beside the south pins, commit 3e363c0
===================================================

The routed top of run record top_route_aa2090e misses setup by 886 ps at SS, worst from ``gnt_data[11]`` to the grant decoder's ``ready[1]`` register. The input budget on the grant pins is 500 ps of the 941 ps cycle, so the registers that ``gnt_valid`` and ``gnt_data`` reach in one cycle must stand beside those pins. The power stage already placed ``ready[0]`` and ``ready[1]`` there, and a read of the power stage's database confirmed them at (540.0, 4.05) and (541.35, 4.05) um. Everything else on the pins' side of the decoder was left to the placer.

Cause
-----

To see where the placer puts that side, the power stage's database of ``bb392eb`` was placed once more in a session of its own, with timing-driven global placement at a density of 0.60 and without the routability mode, so that it took about 15 minutes. Its worst grant path runs north and back::

    500.00  500.00 v input external delay
     35.53  546.49 v wire16923/Y (BUFx12f_ASAP7_75t_R)
     78.54  778.84 v place52646/Y (BUFx2_ASAP7_75t_L)
     61.91  964.70 v _36580_/Y (NOR2x1_ASAP7_75t_R)
     36.48 1130.90 v _36634_/Y (AO221x2_ASAP7_75t_SL)
     74.33 1386.57 v place42030/Y (BUFx6f_ASAP7_75t_L)
     30.66 1417.23 v u_gnt_decode.ready[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                   -549.70   slack (VIOLATED)

The input buffer ``wire16923`` stands at y = 4.3 um beside the pins, ``place52646`` at 329.2 um, the NOR and the AO221 at 428 to 431 um, and ``place42030`` at 115.5 um on the way back.

In that placement, before legalisation, 61 of the 63 registers on the pins' side other than ``ready`` stood in the band between y = 432 and 445 um, and two pin register bits at y = 196 um. These are the pin registers (``g_pin[g].grant``, ``g_pin[g].slice_onehot``), ``push``, ``pin_valid``, ``stream_1_older`` and every slice's ``count``. The pin registers load the queues' 288 entry bits, which stood beside them. The fit that selects on the incoming grant reads ``one_free`` and ``two_free``, which come from the counts, so its gates followed them there, and only ``ready`` stayed at the pins.

Change
------

The power stage now places the decoder's pin side before global placement, found by instance name, around the mean position of the grant pins and 3 um inside the core: both ``push`` and ``pin_valid`` registers, ``stream_1_older``, the 24 ``count`` registers and the 34 pin registers. Each stands a flop's width from the next, so that the logic between them has room. The 63 registers took nine rows from x = 531.5 to 552.7 um and y = 2.97 to 5.13 um in the south channel, beside ``ready``. The queues, their clock gates and the ``returned`` registers are left to the placer, since they are reached from registers and have a whole cycle for the crossing.

The top was then built from synthesis through placement with ``make top PLACED_SLICE_VIEWS=<copy of the placed slice's views> THREADS=4``, on the views with which run record top_8ff43cb was placed. Global placement took 61 minutes with 24 routability iterations, against 1 h 39 min and 29 iterations there.

.. image:: pictures/top_grant_3e363c0.png
   :width: 600

Results
-------

======================================== ================ ================
Figure at SS, placed                     8ff43cb          3e363c0
======================================== ================ ================
WNS                                      -736 ps          -519 ps
TNS                                      -137.8 ns        -188.0 ns
hold                                     +42.0 ps         +41.8 ps
failing endpoints                        not recorded     1,449
worst path from the grant pins           not recorded     +12.2 ps
worst path to ``ready`` or ``push``      not recorded     -427.0 ps
worst path from the pin side to a column not recorded     -385.0 ps
area (cells and macros, of core)         425,201 um2, 73% 425,314 um2, 73%
======================================== ================ ================

Every path from the grant pins now meets timing. The worst of them ends at ``push[1]`` and the next at ``ready[1]``::

    u_gnt_decode.push[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  872.90  860.66   12.24 (MET)
    u_gnt_decode.ready[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  872.06  854.86   17.20 (MET)

The decoder's worst path now starts at one of its own registers. From ``push[0]`` it runs north to a NOR and an XNOR at y = 226.8 um, in the channel between the slice rows, back to an OAI21 at y = 10.5 um, north again to an OA21 at y = 220.6 um, and back to ``ready[0]``::

     94.40   94.40 ^ u_gnt_decode.push[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
    106.70  616.01 ^ _41548_/Y (XNOR2x2_ASAP7_75t_R)
     61.56  976.99 v _41555_/Y (OA21x2_ASAP7_75t_SL)
     37.52 1305.48 v _51786_/Y (OA211x2_ASAP7_75t_SL)
                   -426.99   slack (VIOLATED)

The queues now stand in that channel (``entries`` at y = 219 to 223 um), between the pin registers and the columns. Synthesis shares gates between a slice's count update and its queue's arrival logic, both of which take ``push`` and ``pin_slice``, and the placer put those shared gates beside the queue. In all, 209 of the decoder's endpoints fail:

=================================== ========= =========
Endpoints                           Failing   Worst
=================================== ========= =========
``ready`` and ``push``              4         -427 ps
``count``                           6         -114 ps
``returned``                        6         -271 ps
queue entries and ``entries``       193       -142 ps
=================================== ========= =========

The queue misses come from the column side. The queue of slice 0, whose column stands at the upper row's north edge (y = 430 um), now lies in the channel between the rows, so the pop from ``g_column[0].gnt_ready_to_pop`` crosses the upper row to it (-112 ps at ``g_slice[0].entry[3]``). The column resets cross in the same way (-142 ps from ``u_reset_tree.g_leaf[12]`` to ``g_slice[4].entries[1]``). Six of the eight ``returned`` registers were drawn into the south channel by the counts and two into the middle channel at y = 108 and 118 um, so that the column's reset and ``slice_take`` cross to them, and ``returned`` of slice 4 misses by 271 ps, while the worst path from a ``returned`` register on to its count has 99 ps to spare. Held beside its column, a queue would take these misses off the column side.

The paths from the pin side to the columns are the decoder's hardest. A grant that finds its queue empty passes it in the same cycle (``head_valid`` takes ``first_valid`` and ``head_data`` takes ``first_data``), so the pin registers, ``push`` and ``stream_1_older`` reach the column's grant register, skid and clock gate enable through the queue's bypass and the column's load logic, across the die in one cycle. Of the column endpoints, 154 fail on such paths, the worst by 385 ps::

     96.47   96.47 v u_gnt_decode.push[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
    348.16 1128.95 v _35815_/Y (AO21x2_ASAP7_75t_R)
     29.07 1239.10 ^ _35819_/Y (AND2x2_ASAP7_75t_R)
      0.01 1239.11 ^ g_column[0].u_gnt_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                   -385.01   slack (VIOLATED)

These paths crossed the die before the change as well, from the queues in the band down to the lower row's columns (see the diagnostic placements below). ``push`` shows why placement alone cannot settle both: its input is formed from the grant pins in the same cycle (12 ps to spare here), and its output reaches the column's clock gate enable in the next, so one of its two cycles must hold the crossing together with logic at both ends. A register between the queue's bypass and the column would give the crossing a cycle of its own, which changes the RTL and the grant path's stage count, and was not tried.

The worst path of the top is now lane 4's request data, from the send register at slice 4's request pins to the output register at the east pins (-519 ps, with 705 of the failing endpoints in the request lanes). The change does not touch that path. Run record top_8ff43cb gives no placed figure for it, so whether it moved is not known. The other failing groups are the grant column registers' paths into the slices' ``gnt_data`` pins (-254 ps), which the slice view's input check and the ideal clock at placement set, and ``rst_n`` to the south and east edge synchronisers (-256 and -245 ps).

Diagnostic placements
---------------------

The placement without routability was repeated on the power stage's database of this commit, with the same settings, so that the two diagnostics compare with each other (but not with the flow's runs, since they have neither the routability mode nor the place stage's repair):

========================================= ================ ================
Figure at SS, global placement only       bb392eb          3e363c0
========================================= ================ ================
WNS                                       -967 ps          -867 ps
worst path from the grant pins            -550 ps          +44 ps
worst path from the pin side to a column  -832 ps          -546 ps
worst path into a queue                   -452 ps          -146 ps
========================================= ================ ================

Before the change, the worst path of the diagnostic ended at column 4 at the lower row's north edge (``g_column[4].gnt_ready_to_pop``, -967 ps), and the worst from the decoder's registers reached the same register from the band (-832 ps), so the crossing from the decoder to the columns is not new. After it, the worst column path runs from ``g_pin[0].grant[5]`` in the south channel to ``g_column[0].gnt_register[5]`` at the upper row::

    326.17  326.17 ^ u_gnt_decode.g_pin[0].grant[5]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_R)
    148.94 1023.31 v place42983/Y (BUFx6f_ASAP7_75t_L)
    322.98 1413.27 v _46138_/Y (OA21x2_ASAP7_75t_R)
                   -545.80   slack (VIOLATED)

A placement region was also tried in these diagnostics. The fan-in of the decoder's placed registers, traced back to registers and ports, holds 676 cells (66.6 um2). Put in an exclusive region over the south channel, 60 um wide around the grant pins, they made global placement stop at its first iteration (GPL-0304). A region 200 um wide with an initial density penalty of 1e-5, and one 200 um wide that reached 60 um north over the lower row, stopped the same way::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

The placer gave those two regions 64 and 8 bins. The region was not taken into the flow.

Not run
-------

The project's floorplan check (``scripts/check_floorplan.tcl``) passed all its items on the placed database. No stage after placement was run, nor the sign-off. There was no second flow placement, neither with the shared gates of the decoder held at the pins by some means other than a region, nor with the queues and ``returned`` held beside their columns. The placements without routability were diagnostics, run outside the flow.
