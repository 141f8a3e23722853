Top reset gate at the pin edges
===============================

The top of commit ``ddb7368`` gated ``enq_ready``, ``gnt_ready`` and ``req_valid`` with the output of the one reset synchroniser in the west of the band, so the gate's input crossed the die, and it formed the grant ready from the grant pins through the decoder. Its placement missed setup at SS by 226 ps, with every gated output and the grant ready among the worst endpoints (see the top's first placement).

Changes
-------

Commit ``558ba24`` keeps the gate, since the specification requires the outputs to be low while ``rst_n`` is low, and moves it to the pins. Each pin edge has its own ``reset_sync`` instance fed by the raw ``rst_n``, whose output gates only that edge's outputs, and the central synchroniser drives only the registered reset tree (now ``norwood_reset_tree``). The bound on ``rst_n`` is one cycle (941 ps), since it must reach the east and south edges, and ``rst_n`` is listed as a crossing of scheme ``reset`` in the sign-off configuration.

The top's long paths were cut as follows:

* The grant ready and the grant push are registers, formed for each outcome of the cycle's accepts and selected by the incoming slice, with the inputs of that selection kept as nets through synthesis.
* The grant column register has a skid entry and a registered ready toward the queue.
* The enqueue credit returns through a register at the column and one at the crossbar, with a fourth column entry and five credits.
* Register read data is registered at the column, and the slices' started flags are registered once more.
* The power stage places the port registers of ``enq_ready``, ``gnt_ready``, ``req_valid`` and ``req_data``, the edge synchronisers and the grant column registers beside their pins before global placement.

The number of top stages on the enqueue, grant and request paths is unchanged. A configuration response leaves one cycle later.

Results
-------

Both rows were built with ``make top THREADS=4`` on the same slice views. From ``3_place.summary.rpt``::

    tns max -2230.86
    wns max -219.37
    worst slack min 15.58
    Design area 258694 um^2 67% utilization.

============================= ============== ==============
Figure                        ``ddb7368``    ``558ba24``
============================= ============== ==============
worst setup slack             -226 ps        -219 ps
total setup slack             -6.41 ns       -2.23 ns
failing endpoints             123            54
worst hold slack              +15.0 ps       +15.6 ps
synthesized cells             25,271         26,985
placed cells, taps aside      33,367         34,787
SLVT share after placement    5.5%           4.8%
worst gated output slack      -219 ps        +103 ps
============================= ============== ==============

``rst_n`` reaches the far synchroniser's clear pin with 266 ps to spare against its bound. Timed with the clear arcs enabled, ``rst_n`` reaches the gated outputs in at most 1.03 ns (``req_valid[7]``), against 1.05 ns with the central gate. That figure is measured and is not held by a constraint.

Three intermediate runs of the same changes taught the following. Writing the request lane's output skid as two registers read in turn took the select off the wire from the column but put it and its fanout between the registers and the pins, and 180 ``req_data`` outputs failed (-171 ps worst). Copying the skid's select for each 16 bits drew the copies toward the column and made them the worst endpoints (-280 ps). Without placement by hand, the placer drew the east synchroniser and the gate of ``req_valid[0]`` toward the lane's far inputs (-744 ps).

What is still open
------------------

The run misses the target of -47 ps. The worst endpoints, from ``3_place.endpoints.rpt``:

============================================================= ========== =====================================================
Endpoints                                                     Slack (ps) Cause
============================================================= ========== =====================================================
``g_lane[4].u_req_retime`` lane main gate and valid           -219       lane 4's column logic, about 900 um from its pins
``u_gnt_decode.ready[1]``, ``ready[0]``, ``push[1]``          -174       the grant pins still pass about eight gates
``g_column[6].enq_register[20]``                              -112       crossbar data reaching column 6 in one cycle
``g_lane[4]``, ``g_lane[6]`` column skid and slice ready      -99        the lane's registered ready, across the die
``u_cfg.answer_data``                                         -81        read data of the far columns
============================================================= ========== =====================================================

Paths from lane 4's column (slice 4, in the south-west) to its east pins carry the lane's handshake both ways in one cycle. A credit scheme with registers at both ends would need a third lane entry. The grant pins' remaining depth is in the selection among the kept nets and in the wire from the pins.

Not run: the bench, the clock tree, routing, and sign-off beyond ``--early`` (partial, nothing failed) and ``--only lock,design`` (design passed, no lock to compare). The top's behaviour at the ports is meant to be unchanged apart from the later response. The grant decoder was compared with its previous RTL over 400,000 random cycles and matched. The grant column skid, the enqueue credit and the read-back register were not simulated. The RTL passes ``verilator --lint-only -Wall``.
