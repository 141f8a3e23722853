First placement of the top
==========================

The top of commit ``a9c0cbc`` was synthesized with the slice as a black box and placed on its floorplan with the views of the slice placed in the same run (``make slice top``). The slice views come from a session with the slice's own clock tree, so the top sees 0.42 to 0.58 ns of insertion delay at the slice's clock pin.

.. image:: pictures/top_place_49db439.png
   :width: 600

The band along the north edge holds the top logic and the keep-out (red). The eight slices stand in two rows of four with 12 um channels, and the column and grant registers sit in the channels below their slices.

From ``3_place.summary.rpt``::

    wns max -226.17
    tns max -6408.97
    worst slack min 14.95
    Design area 258391 um^2 67% utilization.

The floorplan check (``scripts/check_floorplan.tcl``) passed every item: outline 884.26 by 441.99 um (2.00:1), band 112.05 um deep, channels 11.88 to 12.00 um, keep-out with a hard placement blockage and routing blockages on M1 to M7 and no instance inside, all slices R0 in two rows, every pin on its edge and layer, the 1,168 request pins in lane order on every third track, routing on M1 to M7, 7,657 scan flops and no plain flop outside the reset synchroniser.

123 endpoints fail setup. The worst groups, from ``3_place.endpoints.rpt``:

=========================================== ========== ================================================
Endpoints                                   Slack (ps) Cause
=========================================== ========== ================================================
``u_gnt_decode.ready[0..1]``                -226       grant pins pass 14 logic levels of the decoder before the first register
``req_valid[0..7]`` (outputs)               -219       ready and valid outputs gated by the central reset synchroniser, 880 um from the east pins
``gnt_ready[0..1]``, ``enq_ready[0..7]``    -184       the same gate at the south and west pins
``enq_return[7]``                           -168       column credit return from the east end of the band
``u_slice_1/gnt_data``                      -150       grant column register to a slice input over M7
=========================================== ========== ================================================

Diagnosis: the handshake outputs were gated with the synchroniser's output so that they drop at once when ``rst_n`` is asserted, as the specification requires. With one synchroniser in the west of the band, that gate's input crosses the die. The grant pins feed the decoder's slice decode and queue-count compare before the first register, so they are not registered beside the pins as the plan requires.

Planned change: one synchroniser pair beside each edge's pins, whose outputs gate only that edge, and a plain register on the grant pins ahead of the decoder, with the grant ready computed from registered per-slice full flags.

Not run: clock tree, routing and sign-off on this database.
