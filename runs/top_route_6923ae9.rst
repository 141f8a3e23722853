Top global routing over the slices at commit 6923ae9
====================================================

The top of commit ``6923ae9`` (the RTL of ``9367b3b``) was built with ``make top-grt THREADS=4`` from its synthesis to global routing. The slice came from a build of ``9367b3b`` with identical slice sources, copied with its content stamps up to its stitched database (``3_4_chains.odb``), and its placed views were written in this build by the ``views_ff``, ``views_tt`` and ``views_ss`` stages on four threads. Every top figure here rests on those placed views. Timing is at SS for setup and at SS and FF for hold, with the derates and uncertainties of the top route record.

.. image:: pictures/top_place_6923ae9.png
   :width: 600

The picture shows the placed top: scan flops in orange, other cells in blue, the slices in green, and the keep-out and the blocked channels in red. Top cells stand only in the band, the channel between the rows, the south channel and the clock trunk's window halfway up each row of the middle channel.

Cause of the overflow
---------------------

The global router reported 2,242,460 tracks of M7 in the top route record, about what M7 has outside the slices alone, so it had no M7 over them. With the slices blocking M1 to M6 and nothing on M7, every net between the band and the lower row had to go down the channels beside the slices, which filled, and the router then ran nets straight across the slices' blocked layers.

A small case showed why. A block of 97 x 50 um with obstructions on M1 to M6 and two buffers south and north of it, routed on M2 to M7, left 24 overflow on M2 to M4 and no wire on M7. With obstructions on M1 to M5 and M7 as the top layer, M6 lost about half its tracks over the block and M7 none, and with M1 to M5 and M6 as the top layer M6 lost all of them. The global router thus takes a block's obstructions onto the layer above them, wholly where that layer is the top routing layer. The same block with its master set to a plain cell type, or without obstructions and with routing blockages on M1 to M6 in the top, kept M7 whole, and the net went straight over it on M7. On the slice's own abstract (obstructions on M1 to M6 over the whole slice, signal pins on M5 at the north edge), that case routed over the slice on M7 and into a ``gnt_data`` pin, and the detailed router finished it with no violation.

Fixes
-----

* The top's global routing and ECO take the slices as plain cells while the global router works, and as blocks again for every other step (``route_over_slices`` in ``flow/top/route.tcl``). The resources table shows M7 whole again::

      Layer     Direction    Resources     Resources    Reduction (%)
      M7         Vertical      9471299       6397766          32.45%

* The channels beside the slices, in both rows and at both die edges, are hard placement blockages with their rows cut, except a 10 um window halfway up each row of the middle channel for the clock trunk. Cells that the global placer or a repair leaves in a blocked channel or over a slice are moved straight north or south out of it before each legalisation (``flow/top/legalize.tcl``): 1,675 at placement, 321 after the chains, 359 after the hold repair of the clock tree stage. Without the move, the legaliser stopped on 60 cells up to 76 um from a legal row (DPL-0036), and taps left in blocked rows failed the placement check (DPL-0033).
* Each scan segment takes its strip's gated flops before its ungated ones, since a shift from an ungated flop into a gated one had missed hold by up to 260 ps.
* The top's detailed routing rule passes the stage names that ``flow/route.tcl`` reads, and the ECO rule gets the detailed routing session of the slice's rule. Neither has run.

Global routing
--------------

The first pass of the global router, without extra iterations, on the clock tree database (a session of its own, ``-congestion_iterations 0``), against the same pass in the top route record::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3826696        906775           23.70%            25 /  0 / 26710
    M3             4767110        395950            8.31%             1 /  4 / 374
    M4             3646925        477442           13.09%            13 /  0 / 9411
    M5             3494188         89394            2.56%             1 /  3 / 15
    M6             2236491        167027            7.47%             7 /  0 / 3234
    M7             6397766        230892            3.61%             0 /  0 /  0
    Total         24369176       2267480            9.30%            47 /  7 / 39744

In the table, before is the same first pass in the top route record, whose M7 demand was 8,792.

===== ========= ======== =============
Layer Before    After    M7 demand
===== ========= ======== =============
M2    25,525    26,710
M3    72,051    374
M4    11,559    9,411
M5    19,815    15
M6    2,967     3,234
M7    0         0        230,892
total 131,917   39,744
===== ========= ======== =============

Of the 7,829 congested gcell edges, 43 lie over the slices (14,136 before), 17 in the channel between the rows and the rest in the band. The band's overflow has two causes:

* The east end, x 840 to 884 um, holds about 32,800 of the overflow, all on edges with capacity, mostly horizontal on M2 and M4. The 1,168 request pins on M4 and M6 and the three registers that the power stage places beside each request pin (the output register and the two entries behind it) stand within the last 20 um of the band, and every lane's data arrives there from the west.
* About 6,600 overflow lies on the keep-out's edges (x 275 to 315 um, y 342 to 382 um), which have no capacity on any layer: the first pass ran nets through it. The stage's extra iterations can move them above or below it.

The stage itself (``make top-grt``, up to 100 extra iterations) was stopped in its 21st extra iteration, after 44 minutes at about two minutes an iteration, since the overflow at the request pins is short of capacity rather than of a better path. Neither its final overflow nor the repair after it is known, and no ``5_1_grt.odb`` was written.

Timing
------

========== ======== ========= ======================= ================ ==================
Stage      WNS (ps) TNS (ns)  Hold (ps)               Cells (synth)    Area
========== ======== ========= ======================= ================ ==================
placement  -412     -20.1     +15.3 (SS)              30,494           258,968 um2, 67%
clock tree -741     -361.8    -1,271 SS, -654 FF      30,494           260,271 um2, 67%
========== ======== ========= ======================= ================ ==================

At placement the 56 worst endpoints are the slices' ``gnt_data`` inputs on the placed slice's budget (-412 ps at ``u_slice_6/gnt_data[2]``), as in the top route record. The top's own worst path got worse: the grant decoder's ready from the south grant pins misses by 281 ps (``u_gnt_decode.ready[1]``), against 154 ps when the decoder could stand in the middle channel, and its queue entries of slice 3 follow at -173 ps. The middle channel's lower row lies on the way from the grant pins to the band, so the blockage there costs the decoder its place.

The clock tree is not usable. Two clock gates of the request lanes and a rib buffer of the channel between the rows appear as clones (``clone_1_g_lane[4].u_req_retime.u_column_skid_gate.u_icg``, ``clone_1_g_lane[6].u_req_retime.u_send_gate.u_icg``, ``clone_1_clock_middle_east_near``) in the clock tree stage. None exists in the chains database, so they come from that stage, which step was not traced. The clones stand in the band, hang on the channel's H, and drive 95 and 127 flops over 270 um with no tree, since the gated nets given to the tree builder are collected before they exist::

    g_lane[6].u_req_retime.send_data[11]$_DFF_P_/CLK  320.00 2005.98 -1685.98 (VIOLATED)
    2148.02 source latency g_lane[4].u_req_retime.column_skid_data[43]$_DFF_P_/CLK ^
    -896.72 target latency g_column[3].g_entry[3].entry[42]$_DFF_P_/CLK ^

The hold repair then stopped at its buffer limit again (RSZ-0060, 10,252 buffers, against 12,340 in the top route record), and the effect of the new chain order on hold cannot be judged from this tree.

Not run
-------

Detailed routing, the ECO, fill, the stream and the sign-off of the top were not run: global routing has not converged and timing is far from met. The shift simulation of the new chain order was not run. The next run needs the clones traced and kept off the clock (or their nets given trees), the request registers at the east edge spread over a wider part of the band, and the grant decoder given room between the grant pins and the band, for example by leaving the lower row of the middle channel open.
