Top detailed routing, stream and sign-off at commit b025c87
===========================================================

The top's database of the record of ``79a3e67`` (globally routed with no overflow, on the placed slice views of ``7a89cc6``) was taken through detailed routing, fill and the stream at ``b025c87``, whose top flow equals that of ``79a3e67``, and then through the sign-off. The top was also built again from its floorplan on the views of the grown slice (256.2 x 203.6 um). Every make and sign-off command ran with ``THREADS=4`` or ``-j 4``.

.. image:: pictures/top_route_b025c87.png
   :width: 600

The picture shows M3 (blue) and M4 (orange) of the routed top. The slices are empty in the stream, since only their placed views exist.

Detailed routing
----------------

``make top-route`` ran under the route lock from ``5_1_grt.odb`` and ended with no violation and no antenna violation after 2 h 40 min, with a peak of 15.2 GB. The first two iterations took 66 and 69 minutes, so the top needs about three hours on four threads::

    iteration 0   18,854
    iteration 1    3,295
    iteration 2    2,470
    iteration 3      123
    iteration 4        6
    iteration 5        0

It left 1,228,041 um of wire (459,454 um on M2, 128,424 um on M7) and 604,095 vias. Fill (``TOP_FINAL_FROM=5_2_route``) placed 371,765 filler and decap cells, and the stream had no orphan cell. The ECO stage was not run. The row of this stage in the table of runs takes its timing from the sign-off below, on extracted parasitics.

Sign-off
--------

``signoff run signoff/norwood_voq.toml -D rev=base -j 4`` was run on this database with every check but drc, coverage and mutants, and drc was run alone after it. The top's mutant check needed 36 GB in an earlier run, and coverage and mutants stop at the failing review run. A first run on the globally routed database, filled and streamed the same way, gave the same results in the checks that do not read wires.

Nine checks passed: design, size, placement, macros, routing (no rule violation, open or short), corners, parasitics, sdc and exceptions. These failed:

================ ======= ===================================================================================
Check            Result  Figure and cause
================ ======= ===================================================================================
bench            OPEN    14 of 15, the review run's rate case (listed)
structure        FAIL    ``clone_1_clock_channel_middle_2.A`` undriven
crossings        FAIL    four grant pin registers take no clock (the same clone)
constrained      FAIL    the same four registers, and their nine inputs unconstrained
equiv, rtl       FAIL    the same four registers' clocks; ``u_slice_0/scan_in[7:0]`` rewired by the chains
gatesim          FAIL    10 of 24, every run on the final netlist (the same four registers) and two on the synthesized one
slack            FAIL    setup -581 ps at SS (2,190 of 19,946 endpoints), hold -66 ps at TT and -53 ps at FF (213 endpoints)
clocks           FAIL    port skew 95 ps at SS against 47 ps; clock pin slew 201 ps at TT against 60 ps
electrical       FAIL    294 pins over the slew limit at SS, worst 729 ps at a cloned rib buffer's input
grid             FAIL    VDD and VSS have no block pin and no ``power.sources``
power, ir        ERROR   the workload fails on the final netlist (the same four registers)
drc, lvs, levels ERROR   no stream of the slice (``build/voq_slice/base/final.gds``)
goals            FAIL    ``bench_enqueue_pct`` 99.797 against 99.9
record           ERROR   ``runs/signoff.csv`` has no row for the top
================ ======= ===================================================================================

The tree builder's clone of the channel buffer ``clock_channel_middle_2`` was created in ``4_1_tree.odb`` with its input open, and four registers of the grant decoder's pin stage (``u_gnt_decode.g_pin[0].grant[3]`` and ``g_pin[1].grant[1]``, ``[4]`` and ``[8]``) hang on it. Their bits are queue numbers of the grants, so on the final netlist every bench run fails with a request for the wrong queue (``lane 6: request for queue 4 during the burst of queue 6``), which also stops power and ir. No stage of the flow reports an unclocked register after global placement. The clock tree repair stage now joins an open input of a clone to its original's net (``3045792``). The join was checked on ``4_1_tree.odb``, and no build has used it yet.

The first run's structure check also failed on 56 unread inputs, bits 7 to 0 of enqueue streams 1 to 7, which the interface specification leaves spare on those streams. They are listed with that reason since ``7d22c72``, and the second run passed them.

The setup misses at SS are the known ones: the slices' ``gnt_data`` inputs (-581 ps) and the request lanes' output registers and entries (1,336 of the 2,190 endpoints). Of the 213 hold misses at FF, 138 end at slice inputs, mostly ``enq_data`` of slices 0 and 4 from the column registers above them (-53 ps), where the placed slice view asks for hold that the global routing stage's estimate met (+8.3 ps at FF). The other 75 are scan inputs of top registers (-26 ps at worst). The ECO stage repairs hold on the extracted parasitics and was not run. The slew misses are at the cloned rib buffers (``clone_1_clock_middle_west_near``, ``clone_1_clock_band_east_far``), fed from the far side of the die, as in the record of ``79a3e67``.

On the synthesized netlist, gatesim fails workload from seeds 1 and 3 and all ones with a first request 7 cycles after its grant, and review as on RTL. That is the failure under seeded initial values that the record of ``d60082c`` left open.

The equiv and rtl checks compare ``u_slice_0/scan_in`` with scan_en at 0. In the RTL it is the top's ``scan_in`` port, and in the netlist the last register of the top's scan segment. ``[[inserted]]`` takes only port names, so this stands in ``signoff/pending``, with the top's shift simulation as the check of the chains. The rtl check also leaves ``u_xbar.discarded[1]`` undecided, beside those differences.

The grid check needs the bump sites of the plan as ``power.sources``, which the configuration does not give yet, so the drop was not judged.

The grown slice
---------------

The top was built again from its floorplan (``make top-grt top-picture``) on the placed views of the grown slice, whose abstract is 256.176 by 203.58 um, copied from the slice's build into a build folder of the top's own. The top's netlist is that of the record of ``79a3e67``.

The first build kept the south channel at 11.88 um. The die was 1,084.7 by 543.0 um (2.00:1), and the floorplan check passed every item on the placed database but the chains, which are stitched later, with channels of 11.88 to 12.00 um and the keep-out and pin sides as specified. Global routing stopped with 217 overflow after its 8 extra iterations, all of it in the 44 gcells that hold slice pins::

    violation type: Vertical congestion
        srcs: net:g_lane\[6\].u_req_retime.slice_data\[22\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (699.3900, 214.8900) - (699.9600, 215.4600) on Layer -

The slices' north edges stood at 215.46 and 430.92 um, both multiples of the global router's 0.57 um gcell, so the gcell of every slice pin lay wholly inside its slice. The overflowing gcells lie at or just east of the M7 straps (10.8 um pitch), where the pin's net finds no track out of the slice on M5 or M6. On the 153.09 um slice those edges lie 0.24 and 0.48 um into a gcell, and the pins routed there. ``global_route -grid_origin`` did not move the grid: with an origin of 0.285 um the first pass gave the same gcells and the same overflow. The floorplan now takes rows off the south channel until both edges lie at least a pin's depth (0.192 um) into a gcell (``e079fa2``), which gives 11.61 um (43 rows) here and leaves the 153.09 um slice's floorplan as it was.

The second build has a die of 1,084.7 by 542.7 um, and the floorplan check passes every item, with channels of 11.61 to 12.00 um, and the chains on the stitched database (9,476 of 9,476 scan inputs). Its global routing has no overflow at the slice pins. The stage stopped with 164 overflow after its 8 extra iterations, all on the keep-out (70 gcells of the band's clock root net ``clock_band_net`` at y = 454 um) and in the channel below it (column enqueue nets). A session on the same clock tree database with more extra iterations reached no overflow after the 9th, so the stage now allows 12 (``baed4ec``). Its rerun was stopped in the hold repair, since the slice's detailed routing then held 37.5 GB and the machine had 5 GB free, so the grown top has no global routing database and no timing after global routing.

.. image:: pictures/top_place_e079fa2.png
   :width: 600

=================== ================ ==================================
Figure              south 11.88 um   south 11.61 um
=================== ================ ==================================
placed WNS          -754 ps          -700 ps
placed TNS          -149.8 ns        -152.6 ns
placed area         425,117 um2, 73% 425,215 um2, 73%
clock tree WNS      -910 ps          -840 ps
clock tree hold     -436 ps (SS)     -177 ps (FF)
hold buffers        12,358, limit    12,423, limit
worst clock slew    1,273 ps         1,234 ps
global routing      217 overflow     164 overflow, none with 9 iterations
=================== ================ ==================================

The worst placed path runs from ``gnt_data`` on the south edge to the grant decoder's ``ready`` register beside ``gnt_ready``. The decoder's selection gates were placed in the band at y = 435 um, so the path climbs the middle channel and comes back (-293 ps on the 442 um die, -754 ps here). Those gates belong beside the pins, with ``one_free`` and ``two_free`` carried south. In both builds the hold repair of the clock tree stage stopped at its buffer limit. The worst hold paths end at column 7's read data registers behind a cloned clock gate, whose cloned rib buffer is fed from the far side of the die (461 ps through ``clone_1_clock_middle_west_near``), the cause named in the record of ``79a3e67``.

Not run
-------

The ECO stage, the shift simulation, the top's drc, coverage and mutants, and the whole sign-off of a top built with ``3045792`` were not run. The routed database of the 206.1 by 153.1 um slice's top still holds the unclocked grant pin registers. The grown top was not routed, and no figure here rests on a routed slice or its hand-off views.
