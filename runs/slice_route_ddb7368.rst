Slice from placement to routing at commit ddb7368
=================================================

The slice's placed database in ``build/`` was taken on through the stages after placement: scan chains (``make slice-chains``), clock tree (``slice-cts``), global routing (``slice-grt``) and detailed routing (``slice-route``). Make held the synthesis, floorplan, scan swap, power grid and placement current for the RTL of commit ``ddb7368``, whose synthesized netlist has 81,791 cells. Timing is at SS for setup and at SS and FF for hold, with the 5% derates, 28 ps of setup and 8 ps of hold uncertainty and port delays counted from the mean clock arrival once the tree is built.

.. image:: pictures/slice_route_ddb7368.png
   :width: 400

The picture shows the slice after global routing: scan flops in orange, other cells in blue, macros in green.

Figures
-------

============== ========== ========== =================== ========== ============== ==================
Stage          WNS (ps)   TNS (ns)   Hold (ps)           Overflow   DRC            Area
============== ========== ========== =================== ========== ============== ==================
placement      -944       -6,424     +13.1 (SS)          not run    not run        18,816 um2, 61%
clock tree     -1,152     -6,862     +21.0 SS, +9.5 FF   not run    not run        20,054 um2, 65%
global route   -1,240     -7,554     +19.7 SS, +9.8 FF   0          not run        20,105 um2, 65%
routed         -1,269     -7,393     +16.8 SS, -4.2 FF   n/a        2 (router)     20,105 um2, 65%
============== ========== ========== =================== ========== ============== ==================

Hold is repaired with ``scan_en`` free, so that the shift paths are covered, and reported with it held low as in mode func.

Scan chains
-----------

The 12,013 scan flops are cut into eight strips of equal count from west to east. Chain k takes strip k and runs south through the strip's west half in bands of four rows, turning at each band's end, and north again through its east half, so that both of its ends lie near the scan pins on the north edge. The last flop of each chain drives the buffer of its ``scan_out`` port in place of the RTL's tie, and each ``scan_in`` port gets a buffer. From ``3_4_chains.rpt``::

    chain 0: 1501 flops, 2333 um between flops
    chain 4: 1502 flops, 2910 um between flops
    chain 7: 1502 flops, 2045 um between flops

The shift simulation (``scripts/scan_shift.sh``, Icarus, cells from the kit's typical Liberty, the clock gate's model of its own) was run on the netlist written from the stitched database. It shifts a different pseudo-random sequence into each chain with ``scan_en`` high and finds, for each scan output, the input and depth that it repeats, inverted at odd depths::

    chain 0: 1501 flops
    chain 7: 1502 flops
    scan shift: PASS, 12013 flops in 8 chains

The same netlist with the buffers of ``scan_out[2]`` and ``scan_out[5]`` exchanged fails, as it should::

    chain 2: FAIL, scan_out[2] repeats scan_in[5] after 1501 flops
    chain 5: FAIL, scan_out[5] repeats scan_in[2] after 1501 flops
    scan shift: FAIL, 2 faults

Clock tree
----------

The ten clock pins of the seven macros were taken off the clock net before the tree was built, so that the tree builder did not give them a tree of their own, and each was then connected to the nearest leaf net of the ungated register tree (3 to 16 um from its buffer). The tree uses LVT buffers, with the clock wires estimated on M5. Before repair, the tree gave -1,377 ps of setup slack and hold misses of -113 ps at SS and -69 ps at FF (3,830 endpoints, most of them scan inputs). Repair of the worst setup path resized 528 cells. Hold repair at both corners with ``scan_en`` free inserted 8,235 buffers (3.1% of area)::

    worst slack max -1151.85
    hold at SS   core_clk   21.01
    hold at FF   core_clk    9.46

The worst setup endpoint is now the enable of a tag clock gate (``u_packer.g_tag[61].u_gate.u_icg/ENA``). Clock gates are clocked about 250 ps before the flops that they gate, and that much is lost on every path into a gate's enable.

Global routing
--------------

The first run did not converge. After 100 extra iterations the router took the non-default rule off the clock nets and started again, and it was stopped after 112. A run with no extra iterations showed 5,500 overflow, most of it in one row of gcells at y = 130.5 um, between x = 76 and 88 um, each asking for about 2,000 tracks against a capacity of about 20::

    violation type: Horizontal congestion
        srcs: ... net:clknet_0_u_packer.g_tag\[88\].gclk_tag ...
        comment: capacity:18 usage:1620 overflow:1602

The 128 tag clock gates stand side by side there, and the root nets of their gated trees leave them with the tree's double-spacing rule. Without that rule the same run gave 2,712 overflow, none of it above 7 tracks in a gcell, mostly on M4 beside the pins of ``u_bank_1``, the east bank of the west pair. The stage now takes the rule off every clock net and keeps less capacity back on M4 (0.15 against 0.25 elsewhere). It then routed with no overflow::

    M4              741228        258109           34.82%             0 /  0 /  0
    Total          3446962       1222512           35.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 896920 um

Hold repair on the routed parasitics added 580 buffers. The stage's repair of slew ran with ``scan_en`` under case analysis and so passed over its tree, which leaves the scan enable of the tag clock gates at 471 ps against a limit of 320 ps (``u_packer.g_tag[62].u_gate.u_icg/SE``). The fix is to release ``scan_en`` for that repair, as the placement does; it is not in the stages yet. Nor do the clock tree and global routing stages join their new buffers to the supplies: the floorplan check of ``5_1_grt.odb`` passes every item but ``supplies`` (24,708 supply pins open) and the listed utilization, and the fill stage's ``global_connect`` closes them, as its trial on the clock tree's database showed (0 open). ``scan_chains`` passes there (12,013 of 12,013 scan inputs fed by another flop or a port).

Detailed routing
----------------

Detailed routing started from the global routes kept in ``5_1_grt.odb``, on five threads and with a peak of 30 GB. Pin access and the first iteration took 29 minutes, the next two about 20 each, and the rest under 20 together, for 717,463 um of wire. The violations after each iteration::

    iteration 0   39,611
    iteration 1    7,327
    iteration 2    6,171
    iteration 3      241
    iteration 4       13
    iteration 63       2

After the third iteration the violations lay mostly on M2 (2,301 end-of-line keep-out, 516 end-of-line, 306 shorts) and M3 (898 spacing), where the cells stand densest, and the fourth removed nearly all of them. Two remain, both end-of-line keep-outs on M4 at the pins of the state macro, between its data nets and a neighbouring net::

    violation type: Lef58EolKeepOut
        srcs: net:net38657 net:u_state_ctl.macro_word\[17\]
        bbox = (42.4790, 91.9440) - (42.4790, 91.9680) on Layer M4

The antenna check found no violation, but the kit's technology LEF carries no antenna rules, so it had nothing to judge.

Fill and stream
---------------

Fill placed 105,344 decap and filler cells in the three threshold flavours, and ``global_connect`` joined every supply pin. The stream (``final.gds``, 146 MB) was written from the final DEF with the kit's cell layouts. It names the two fake macros as empty, which the kit provides no layout for, and finds no orphan cell::

    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

.. image:: pictures/slice_route_ddb7368_stream.png
   :width: 400

The stream is drawn with M3 in blue and M4 in orange over the cell outlines. The macros stand empty.

Not run
-------

The hand-off views were written, each corner in its own session, from parasitics extracted once by OpenRCX. Timing on them, from ``handoff_ss.rpt`` and ``handoff_ff.rpt``::

    worst slack max -1269.00        (SS)
    worst slack min 16.83           (SS)
    worst slack min -4.20           (FF)
    tns min -7.90                   (FF)
    u_packer.g_tag[63].u_gate.u_icg/SE    320.00  546.81 -226.81 (VIOLATED)

Hold at FF misses by 4.2 ps on the extracted parasitics, where the global routes' estimate gave +9.8 ps, so the routed database needs a hold repair on extracted parasitics with a routing ECO. The slew of the scan enable is the one described under global routing.

Not in this record: the shift simulation of the hand-off netlist (``make slice-scan-shift``, still running when it was written) and the sign-off run. Timing up to global routing is from parasitics estimated on placement or on the global routes. The shift simulation was run on the stitched netlist of ``3_4_chains.odb`` with its tap cells left out.
