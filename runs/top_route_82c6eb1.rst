Top from placement to routing at commit 82c6eb1
===============================================

The top of commit ``82c6eb1`` (the RTL of ``d60082c``, with request lanes on credits and the grant column's ready in two copies) was built from a clean build folder with ``make -j2 THREADS=4 top``, which placed the slice and wrote its views first, and then taken on with ``make THREADS=4 top-chains top-cts top-grt`` and ``top-route`` under the route lock. Every stage ran on four threads. The slice's views are those of the placed slice of the same build, with its chains stitched. The routed slice's hand-off views did not exist when the top's clock tree was built, so every top figure here rests on the placed slice's views. Timing is at SS for setup and at SS and FF for hold, with the 5% derates, 28 ps of setup and 8 ps of hold uncertainty, and port delays counted from the mean clock arrival once the tree is built.

.. image:: pictures/top_cts_82c6eb1.png
   :width: 600

The picture shows the top after the clock tree: scan flops in orange, other cells in blue, the slices in green and the keep-out in red. The registers of the clock tree's trunk and of the slices' branch stand in the middle channel.

Figures
-------

========== ======== ======== =================== ======== ============ ======================
Stage      WNS (ps) TNS (ns) Hold (ps)           Overflow DRC          Area
========== ======== ======== =================== ======== ============ ======================
placement  -429     -11.4    +15.3 (SS)          not run  not run      259,175 um2, 67%
clock tree -545     -257.7   -99.9 SS, -151.5 FF not run  not run      260,948 um2, 67%
========== ======== ======== =================== ======== ============ ======================

The slice of the same build placed at -1,445 ps (TNS -5,696 ns, hold +13.1 ps, 19,836 um2 at 64%). Area at the top counts each slice as one macro.

Placement
---------

From ``3_place.summary.rpt`` and ``3_place.endpoints.rpt``::

    wns max -428.70
    tns max -11383.38
    worst slack min 15.26
    u_slice_2/gnt_data[3] (voq_slice)    -249.56  179.14 -428.70 (VIOLATED)
    u_gnt_decode.ready[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  860.97 1014.84 -153.87 (VIOLATED)

The 48 worst endpoints are the slices' ``gnt_data[2]`` to ``gnt_data[5]`` inputs. Their required times come from the placed slice's view, whose setup check at ``gnt_data[3]`` stands 733 ps after the slice's own clock tree (430 ps), so the slice's path from that pin misses its own budget. The top's part of the path is 179 ps from the grant column register. The top's own worst path runs from the ``gnt_data[11]`` pin (500 ps input delay) through eight levels of the grant decoder into ``u_gnt_decode.ready[1]`` (-154 ps), and the decoder's queue entries of slice 3 follow at -98 to -24 ps.

Lane 4 holds. The worst path through lane 4's cells runs from ``u_slice_4/req_data[79]`` to ``g_lane[4].u_req_retime.send_data[79]`` with +13.4 ps, against +20 ps on the routed slice's views in the change that put the lanes on credits. Through the other lanes the worst paths have +14 to +188 ps.

The placed slice's views, as written before this run, stopped the top's floorplan, since the top's constraints take the slices' scan inputs as endpoints of multicycle paths and the unstitched slice has no check there::

    [WARNING STA-1551] constraints/norwood_voq.func.sdc line 75, 'u_slice_0/scan_in[0]' is not a valid endpoint.

The views are now written from the slice's database after its chains are stitched (``3_4_chains.odb``).

Scan chains
-----------

The 9,476 top flops are cut into eight strips of equal count from the west, ordered as in the slice, and segment k runs from ``scan_in[k]`` into ``u_slice_0/scan_in[k]``, whose net the RTL fed from the port. From ``3_4_chains.rpt``::

    chain 0: 1184 top flops, 3938 um between flops, from u_enq_skid_0.ready$_SDFF_PN0_ to g_stream\[1\].u_enq_skid.skid_data\[20\]$_DFF_P_, then u_slice_0 to u_slice_7
    chain 4: 1184 top flops, 7725 um between flops, from u_req_retime_0.send_data\[17\]$_DFF_P_ to g_column\[3\].gnt_ready_to_pop$_DFF_P_, then u_slice_0 to u_slice_7
    chain 7: 1185 top flops, 854 um between flops, from u_req_retime_0.lane_entry\[174\]$_DFF_P_ to u_req_retime_0.lane_entry\[173\]$_DFF_P_, then u_slice_0 to u_slice_7

The floorplan check (``scripts/check_floorplan.tcl``) on the clock tree's database passes every item, among them::

    PASS scan_flops             9476 scan flops, 0 plain flops outside the reset synchroniser, 0 scan enables open
    PASS scan_chains            9476 of 9476 scan inputs fed by another flop or a port

No port was added, and the rewired ports are the scan ports that the ``[[inserted]]`` entry already lists. The shift simulation (``make top-scan-shift``, here with ``TOP_NETLIST`` set to the top's ``3_4_chains.v``) runs the top's netlist with the eight slices as the slice's stitched netlist in Verilator, shifts a different pseudo-random sequence into each chain and finds, for each scan output, the input and depth that it repeats::

    chain 0: 13000 flops
    chain 7: 13001 flops
    scan shift: PASS, 104004 flops in 8 chains

Each chain holds its top segment and 8 x 1,477 slice flops. Verilator's conversion took 35 minutes of the 36-minute build, and the simulation 58 s. The same netlist with ``u_slice_0/scan_in[2]`` and ``scan_in[5]`` exchanged fails, as it should, and the script exits with 1::

    chain 2: FAIL, scan_out[2] repeats scan_in[5] after 13001 flops
    chain 5: FAIL, scan_out[5] repeats scan_in[2] after 13000 flops
    scan shift: FAIL, 2 faults

Clock tree
----------

The tree was built three times before it served.

The stock tree builder with the slices left on the clock net put the slices and the 144 clock gates on one tree, clustered up to 412 um wide (average sink wire 926 um), and its latency balance then inserted 453 delay buffers: the top's registers came at 2,098 ps at SS and the slices 29 to 580 ps before them. With the slices taken off the net, the builder's one tree over the die still placed its branch buffers beside the slices, far from their leaves, and left the registers at 1,767 ps with 2.4 ns of slew at a leaf buffer::

    net clknet_2_3_0_clk: driver clkbuf_2_3_0_clk (447.7 71.7), leaves clkbuf_leaf_14_clk .. _18_clk at (867 to 876, 345 to 424)
    clkbuf_leaf_14_clk/A                  320.00 2394.14 -2074.14 (VIOLATED)

The stage now builds the tree from the floorplan. The clock pin stands at the foot of the middle channel. A trunk of buffers up that channel feeds a root for the south channel, one for the channel between the rows and one for the band. The channel between the rows gets an H of buffers along its length, and a register in a channel beside the slices hangs on a buffer at that channel's end. The tree builder then builds a tree for each of these nets and each gated clock. The slices' clock pins hang on a branch of their own from the clock pin, with an H for each row. Delay buffers bring the regions together and set each slice's registers, taken at its pin arrival plus the view's insertion delay (504 ps at SS, 263 ps at FF, midway between the earliest and latest clock tree path), against the mean arrival of the top's registers. From ``4_cts.log``::

    trees as built, SS: top registers at 759.4 ps, slice registers +221.0 +220.3 +214.2 +213.5 +123.6 +122.8 +116.8 +116.0 ps from them
    repaired, SS: top registers at 1038.4 ps, slice registers +3.4 +3.1 -3.5 -3.9 -0.4 -0.8 -7.3 -7.7 ps from them
    repaired, FF: top registers at 658.7 ps, slice registers -51.7 -52.0 -57.6 -58.0 -69.8 -70.1 -75.7 -76.0 ps from them

The slices stand within 8 ps of the top's registers at SS and 52 to 76 ps early at FF, since the delay buffers and the slice's tree scale differently between the corners. The top has no SRAM, so no SRAM clock pin is on the tree.

The tree is not good enough yet. The top's registers are clocked at about 1 ns at SS, a leaf of the band's tree still sees 653 ps of slew, and gated branches are not balanced against the regions' trees, since the tree builder does not balance nets that it is given one by one::

    clkbuf_leaf_9_clock_band_net/A        320.00  653.16 -333.16 (VIOLATED)

The hold repair with ``scan_en`` free found 4,909 endpoints, most of them scan inputs between gated and ungated branches, and stopped at its buffer limit (RSZ-0060) after 12,340 buffers with -152 ps left. The stage now goes on when the repair stops there. In mode func the worst hold paths are the inputs of lane 0's column skid (``u_req_retime_0.column_skid_data[131]``, -99.9 ps at SS and -151.5 ps at FF), whose gated clock comes late. The worst setup paths are the slices' ``gnt_data[3]`` inputs again (-545 ps), on the same slice budget as at placement.

Global routing
--------------

The global routing stage (``make top-grt``, layers M2 to M7 with 25% of each held back, the tree's non-default rules taken off) did not converge in its first pass and was still in its extra iterations, at about 50 s each, when this record was written. A separate run on the same database with no extra iterations shows where the demand stands::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3758971        862943           22.96%            28 /  0 / 25525
    M3             4735334        527202           11.13%             1 /  6 / 72051
    M4             3621723        498554           13.77%            14 /  0 / 11559
    M5             3488004        173652            4.98%             1 /  1 / 19815
    M6             2226204        186059            8.36%             7 /  0 / 2967
    M7             2242460          8792            0.39%             0 /  0 /  0
    Total         20072696       2257202           11.25%            51 /  7 / 131917

Of its 18,533 congested gcells, 14,136 have no capacity: they lie over the slices, whose abstract blocks M1 to M6, and the first pass routed nets straight across them. The worst such nets join the same pin of an upper and a lower slice in one column from a placement buffer in the channel between them (``net23375``: ``u_slice_0/cfg_addr[1]`` and ``u_slice_4/cfg_addr[1]`` from ``place23375`` at 220.6, 271.2 um, over 367 gcells). Those nets have a legal way down the side channel and along the channel between the rows, which the extra iterations may find. The gcells with real capacity that overflow stand at the east end of the band beside the request pins (x 850 to 877 um, 13 to 24 tracks against 21 to 28 asked), where the 1,168 request pins and their skids meet.

Early sign-off
--------------

``signoff run signoff/norwood_voq.toml -D rev=base --early build/norwood_voq/base/4_cts.odb`` on the clock tree's database, with the chains stitched::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 27 s
    PASS  exceptions   3 of 3 items passed, 71 s
    PASS  constrained  19 of 19 items passed, 71 s
    PASS  sdc          20 of 20 items passed, 72 s
    SIGNOFF PARTIAL norwood_voq-base (not signed off): 5 passed

Not run
-------

Detailed routing, antenna repair, fill, the stream and the sign-off of the top had not run when this record was written, and the top's ECO stage was not run. The shift simulation of the routed top was not run, and the sign-off of the top was not run beyond the early run above, so signoff/pending has no new row from it.
