Placement of both levels at commit 1d5ac5a
==========================================

Commit ``1d5ac5a`` holds the slice RTL after four timing rounds (see the slice RTL timing record) and the top RTL with the drop flags of revision base held at zero. Both levels were built from a clean checkout with ``make slice top``.

.. image:: pictures/slice_place_1d5ac5a.png
   :width: 400

Slice, from ``3_place.summary.rpt``::

    wns max -961.06
    tns max -3766195.75
    worst slack min 13.21
    Design area 18851 um^2 61% utilization.

================== ============================ ============================
Figure             a9c0cbc (slice RTL 49db439)  1d5ac5a
================== ============================ ============================
synthesized cells  81,791                       82,024
worst setup slack  -944 ps                      -961 ps
total setup slack  -6,424 ns                    -3,766 ns
failing endpoints  11,270                       8,855
worst hold slack   +13.1 ps                     +13.2 ps
utilization        61.1%                        61%
================== ============================ ============================

The worst placed path now runs from a bank write buffer's row register (``u_bank_ctl.u_bank_0.u_buffer.last_row``) through the buffer hit compare, the unpacker's context read choice and the open-word view into ``u_packer.view_ends``, 47 cells deep. The total negative slack fell by 41% with the packer's registered skid head and staged tag writes, but the worst path is unchanged in kind: the read choice of the grant contexts still decides, in the same cycle, which word the open-word view and the window take.

.. image:: pictures/top_place_1d5ac5a.png
   :width: 600

Top, from ``3_place.summary.rpt``::

    wns max -260.46
    tns max -9529.46
    worst slack min 15.62
    Design area 258387 um^2 67% utilization.

The top's RTL differs from ``a9c0cbc`` only in the drop flags of revision base, so its misses are the same as in the top's first placement: the eight ``req_valid`` outputs (-260 to -212 ps) behind the reset gate of the west-edge synchroniser, ``gnt_ready`` and ``enq_ready`` behind the same gate, and the grant decoder's ready behind unregistered grant pins. 133 endpoints fail. The floorplan check passed every item but ``scan_chains``, which is listed as open because the chains are not stitched yet.

SLVT cells are 15.6% of the slice and 11.9% of the top at synthesis, and 8.3% and 5.5% after placement, against the limit of 25%.

Not run: clock tree, routing and sign-off on these databases.
