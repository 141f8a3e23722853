Slice ECO, fill, stream and hand-off views of the frozen RTL, commit 014049c
===========================================================================

The frozen RTL's slice, detail-routed with no violation in run record slice_route_1a35cd5, was taken through the ECO stage, fill, the stream and the hand-off views in the main checkout with ``make THREADS=8 slice-eco``, then ``make THREADS=4 slice-final slice-gds slice-layout-picture slice-handoff``. The ECO's detailed routing stopped twice on a pin without an access point, so the flow was changed twice during the run, as described below.

.. image:: pictures/slice_final_014049c.png
   :width: 500

The picture shows M3 (blue) and M4 (orange) of the stream.

Repair
------

Extraction of the routed database gave setup -1,722 ps, hold -240 ps at SS and -218 ps at FF (740 endpoints), and a worst slew of 1,170 ps. The ECO's global routing session then made these edits::

    [INFO RSZ-0038] Inserted 42 buffers in 177 nets.            (slew, scan_en free)
    round 1: 1008 paths under 5 ps, 251 cells moved to a slower threshold
    round 4: 919 paths under 5 ps, 3 cells moved to a slower threshold
    366 threshold swaps for hold
    [INFO RSZ-0032] Inserted 2555 hold buffers.
    14080 nets routed again

The hold repair sized the new buffers' nets without parasitics (``EST-0027``, wire load models), since incremental global routing had not yet given them routes.

Access points
-------------

The ECO's detailed routing stopped after about half of its first pass with ``DRT-1231`` on ``u_packer.g_tag[59].word_header[6]/D``, a flop that had not moved. Its scan enable net had been taken up, since the slew repair had rebuffered part of that tree, and the wires on its other pins were kept. ``flow/unblock.tcl`` (``2972197``) now takes up the wires of every net on such a cell and on the cells within a micron and a row of it, and the ECO's routing runs again, three times at most. The second run stopped in the same way on ``u_unpacker.context_copy_link[2][4]/SE``.

The ECO stage now also takes up every net of each register and clock gate that has a pin on a net routed again, the clock aside (``014049c``). That was applied by hand to this run's global routing database with the same rule, which added 12,404 nets, and the routing ran a third time. It ended with no violation and no antenna violation in 2 h 6 min on eight threads at a peak of 47.7 GB::

    iteration 0   55,902
    iteration 1    5,581
    iteration 2    3,409
    iteration 3      173
    iteration 4        8
    iterations 5 to 8   2, 2, 1, 1, then 0

Fill placed 201,621 filler and decap cells, and the stream has no orphan cell. The fake macros are let through empty.

Hand-off views
--------------

``make slice-handoff`` wrote the LEF, the netlist, the SPEF, the SDC and Liberty at SS, TT and FF, each corner in a session of its own. Timing on the extracted parasitics of the final database:

=================== ============= ============= ============= =============
Figure              before ECO SS after ECO SS  after ECO TT  after ECO FF
=================== ============= ============= ============= =============
setup WNS           -1,722 ps     -1,798 ps     -1,239 ps     -894 ps
hold WNS            -240 ps       -61 ps        -90 ps        -106 ps
hold TNS            -21.4 ns      -1.6 ns       -5.1 ns       -9.1 ns
worst slew          1,170 ps      1,347 ps      not read      not read
=================== ============= ============= ============= =============

The ECO took hold from -240 ps to -61 ps at SS and from -218 ps to -106 ps at FF, but did not close it. The new buffers were sized on wire load models, and about 27,000 nets were routed again after the repair, so the parasitics that sign-off reads differ from those that the repair saw. Setup lost 76 ps to the threshold swaps and the hold buffers on the link chase (review finding R12). The worst slew input, ``_208307_/A2``, is still over the limit.

Not done
--------

A second ECO round on the extracted parasitics of this database, which would size the hold buffers on routed nets, was not run: its routing holds about 47 GB for about two hours, and the top's detailed routing needed the machine's memory beside the slice's sign-off.
