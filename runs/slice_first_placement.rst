First placement of the slice
============================

The slice RTL of commit ``a002712`` was synthesized with the project's settings and taken through the floorplan, scan flop swap, power grid, timing-driven global placement and detailed placement (``make slice``) on the outline of 206.0 by 153.1 um. Timing is at SS with ideal clocks, estimated wires, the 5% derates and 28 ps of uncertainty.

.. image:: pictures/slice_place_a002712.png
   :width: 400

The banks stand along the south edge in two mirrored pairs, the register files north-west of them. Flip-flops (orange) fill the north band of the slice where the per-queue tags lie, and the logic of the unpacker (blue) sits between the bank pairs.

From ``3_place.summary.rpt``::

    wns max -2004.88
    tns max -14048410.00
    worst slack min 13.73
    Design area 19396 um^2 63% utilization.

=================== ================= =================
Figure              Before (synth)    Placed
=================== ================= =================
cells               86,781            99,915 with taps and buffers
worst setup slack   -1,063 ps         -2,005 ps
failing endpoints   400 or more       10,792
utilization         n/a               63%
=================== ================= =================

The synthesis figure is from a timing run on the synthesized netlist with no wires. The worst placed path starts at the window word's slot-end bits in the unpacker, runs through the open-word view of the packer (the unpacker's read of an open word, its successor compare and the header select) and ends at ``u_packer.view_header``. At synthesis the worst paths ran from the registered slot offset of the offset loop into the admission logic (``gnt_ready`` and the horizon of owed requests) and through the allocator's bank choice into the free bitmaps. The failing endpoints are spread over the packer (4,473), the unpacker (4,332), the allocator (1,108) and the bank controller (628).

Diagnosis: the RTL is not pipelined for the clock. Logic that only consumes the offset loop's result, the allocator's update, and the packer's view for the unpacker are each computed in the same cycle as the values they depend on, about 60 cell levels deep. Placement adds 150 to 900 ps of wire and buffering on these paths, because the tags and the window are spread over the slice.

Fix that followed: the slice RTL is being restructured so that consumers of the offset loop, the allocator and the open-word view work from registered values one cycle later. Utilization of 63% is above the 55% target, so the outline is set again once the restructured RTL's size is known.

Not run: clock tree, routing and any sign-off check on this database.
