Placement at commit 2a680ed
===========================

Commit ``2a680ed`` holds the slice RTL after the request rate work (see the request rate record): admission with the full burst of a grant taken in the same cycle, four-entry bank write buffers, the changed read priorities and the fixes of review findings R20 and R21. The top holds the edge synchronisers of four stages. Both levels were built from a clean worktree with ``make slice top THREADS=6`` (the slice on five threads).

.. image:: pictures/slice_place_2a680ed.png
   :width: 400

Slice, from ``3_place.summary.rpt``::

    wns max -973.30
    tns max -4426887.00
    worst slack min 13.17
    Design area 19902 um^2 65% utilization.

================== ============================ ============================
Figure             1d5ac5a                      2a680ed
================== ============================ ============================
synthesized cells  82,024                       88,330
worst setup slack  -961 ps                      -973 ps
total setup slack  -3,766 ns                    -4,427 ns
failing endpoints  8,855                        9,977
worst hold slack   +13.2 ps                     +13.2 ps
utilization        61%                          65%
SLVT, placed       8.3%                         10.2%
================== ============================ ============================

The worst path is unchanged in kind: from bank 2's output through the write buffer's hit select, the unpacker's context read choice and the open-word view into ``u_packer.view_ends``, with a buffer tree of fanout 100 on the way (1,844 ps of arrival against 871 ps required). The 6,300 added cells are the four-entry write buffers (about 1,100 flops and their shift and hit selects) and the admission logic that looks up the credit and same-queue bursts of the grant at the port. The restructure of the unpacker that review findings R11 to R13 plan is what removes this path and most of the cells.

.. image:: pictures/top_place_2a680ed.png
   :width: 600

Top, on the slice's views from this placement, from ``3_place.summary.rpt``::

    wns max -633.27
    tns max -9157.82
    worst slack min 15.64
    Design area 258638 um^2 67% utilization.

================== ============================ ============================
Figure             558ba24 (top reset gate)     2a680ed
================== ============================ ============================
synthesized cells  26,985                       26,792
worst setup slack  -219 ps                      -633 ps
total setup slack  -2.2 ns                      -9.2 ns
failing endpoints  54                           66
worst hold slack   +15.6 ps                     +15.6 ps
================== ============================ ============================

The top's RTL differs from ``558ba24`` only in the four-stage edge synchronisers, and the slice's views are new. The worst paths are lane 4's handshake between its column registers and the request skid at the east pins (-633 ps, about 900 um of wire, which the top reset gate record already named at -219 ps) and the grant column registers into every slice's ``gnt_data`` (-202 ps), whose budget comes from the new slice views. The edge synchronisers meet the one-cycle bound on ``rst_n`` with 206 ps to spare. SLVT cells are 5.7% of the top's placed cells. A third lane entry with credit, as that record proposes, is still the planned fix for lane 4.

Not run: clock tree, routing and sign-off on these databases.
