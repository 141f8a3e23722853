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
