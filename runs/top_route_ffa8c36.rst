Top on the frozen RTL's routed slice, commit ffa8c36
====================================================

The top of ``058b382``, placed on the frozen RTL's placed slice views (run record slice_route_1a35cd5), was taken through its scan chains, clock tree and global routing on early hand-off views of the routed slice. These views are written by ``make slice-handoff-route`` from the slice's detailed routing database before its ECO, each corner in a session of its own. They have the slice's outline, pins and clock insertion delay as routed (523.5 ps at SS and 360.7 ps at FF), so the top's tree balances against the routed slice, and its ECO and sign-off take the final views.

Global routing overflow
-----------------------

``make top-grt THREADS=6 TOP_SLICE_VIEWS=<early views>`` stopped with 5,848 overflow after its 12 extra iterations, 5,054 of it on M6. All of it lay between x = 450 and 650 um, in the channel between the slice rows and over the slices beside the middle column channel, where the two middle channels cross. Of it, 4,806 stood on gcells without capacity, over the slices, where a net pushed out of the crowded crossing found no horizontal layer::

    (500, 200) um  1,052 overflow    (550, 200) um  905    (550, 150) um  805
    197 gcells over slices on clock_middle_net, 181 on g_column[6].enq_register[20]

The crossing held 1,148 placement repeaters, 394 wire repeaters, 372 hold buffers and 241 cells of the grant decoder's queues (``u_gnt_decode.g_slice``). Since ``3e363c0`` the decoder's pin side stands beside the south grant pins, and the placer drew the eight queues, which sit between that side and the columns, to the middle of the die, so the queues' wires and the repeaters of the long grant nets met the column enqueue and request nets there.

The same clock tree database was routed again in a session of its own with a tenth of the capacity held back above M2 instead of a quarter and 30 extra iterations. It ended with 164 overflow, 96 on M6 and 54 on M4.

Change
------

Two changes went into the flow:

- The power stage places each slice's grant queue (its ``entry`` and ``entries`` registers, ``returned`` and its clock gate) beside that column's grant registers at the slice's grant pins, before global placement (``76a76f7``).
- Global routing holds back a tenth of the capacity on M3 to M7 and a quarter on M2, and runs up to 30 extra iterations (``ffa8c36``).

The top was rebuilt from its power stage in a checkout of these commits with ``make top-place`` on the placed slice views and ``make top-grt THREADS=6`` on the early views.

.. image:: pictures/top_place_ffa8c36.png
   :width: 600

Results
-------

================================== ========================== ==========================
Figure at SS                       058b382 flow               ffa8c36 flow
================================== ========================== ==========================
placement WNS, TNS                 -636 ps, -228.3 ns         -679 ps, -253.6 ns
clock tree WNS, hold               -574 ps, +9.8 ps           -588 ps, -2.1 ps
global routing overflow            5,848 after 12 iterations  0 after 3 iterations
global routing WNS                 not reached                -731 ps
global routing hold, SS and FF     not reached                -92.6 and -147.2 ps
================================== ========================== ==========================

Global routing now ends with no overflow on any layer, after 3 extra iterations, and the crossing no longer holds the queues. Setup did not improve. The worst placed path runs from column 0's ``gnt_ready_to_pop`` to its queue's ``entry[0]``, which now stand together at the upper row's north edge, but the pop and arrival gates between them, which also take ``push`` from the pin side, stand far to the south, and the path runs there and back through 14 repeaters (-679 ps). After global routing the worst path is a scan input of lane 3's column skid from ``scan_in[7]`` (-731 ps), over a chain of BUFx16f wire repeaters. Hold is left to the ECO stage, as before.

Detailed routing
----------------

``make top-route THREADS=8`` on the same views started at 13:15, beside the slice's ECO fill, hand-off views and whole sign-off, which held up to 21 GB and kept the machine's cores busy. Its passes left::

    iteration 0   20,916
    iteration 1    3,942
    iteration 2    2,854
    iteration 3      117
    iteration 4       10
    iterations 5 on    5, then 1 to the end

It ended at 17:02 after 3 h 37 min at a peak of 13.8 GB, with no antenna violation and one violation left, a short on M6 between ``net54635`` and slice 1's obstruction at (536.31, 316.80) um, at the slice's edge beside the middle channel::

    violation type: Short
        srcs: inst:u_slice_1 net:net54635
        bbox = (536.3090, 316.8000) - (536.3520, 316.8320) on Layer M6

The routed database (5_2_route.odb) is the first of the top on the frozen RTL. Its ECO on the slice's final views, which would also route that net again, fill, the stream and the sign-off were not run.

Not done
--------

The decoder's pop and arrival gates were not placed with their queue. Setup at the top still misses by 600 to 730 ps, and the crossing from the pin side through an empty queue's bypass to the columns still needs a register between queue and column, an RTL change.
