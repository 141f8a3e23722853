Top on the grown slice at commit 8ff43cb
========================================

The top of ``8ff43cb`` was built from synthesis through its clock tree and global routing on the placed views of the grown slice (256.18 x 203.58 um), copied from that slice's build once its views were written. Every stage ran with ``THREADS=4``. The floorplan again gives a die of 1,084.7 by 542.7 um with a south channel of 11.61 um, and 9,476 flops took scan.

.. image:: pictures/top_place_8ff43cb.png
   :width: 600

Global placement took 1 h 39 min, of which about 90 minutes went to 29 routability iterations. Their weighted congestion fell from 1.129 to about 1.05 and then stayed there.

Clock tree
----------

The clock tree repair stage printed no join of an open clone input, so the tree builder left none this time. A read of ``4_cts.odb`` found 9,602 clock pins (9,476 scan flops, 14 reset synchroniser flops, 104 clock gates and the eight slices), none of them open or on an undriven net. The tree builder again cloned three column clock gates and the middle channel's rib buffers, and the worst slew is at the input of one such clone (``clone_1_clock_middle_west_far/A``, 824 ps against 320). The hold repair stopped at its buffer limit (12,377 buffers, RSZ-0060) with -153 ps left at FF.

Keep-out overflow
-----------------

Global routing (``make top-grt``) ended with no overflow after 10 of its 12 extra iterations, in 9 min 42 s. To find what the extra iterations clear, the clock tree database was routed again in a session of its own with the stage's 8 iterations and its layer adjustment. That session read no constraints, so it found no clock nets and let them use M2, where the stage keeps them on M4 to M7. It ended with 277 overflow, 174 on M6 and 93 on M4. Seventy gcells of the band's clock root run straight through the keep-out, where no layer has capacity::

    violation type: Horizontal congestion
        srcs: net:clock_band_net
        comment: capacity:0 usage:1 overflow:1
        bbox = (349.9800, 454.2900) - (350.5500, 454.8600) on Layer -

The three pins of ``clock_band_net`` lie in the channel below the keep-out, at y = 436.73 um (x = 271.6, 543.2 and 813.9 um), where the hand-built tree places the band's root and ribs. That channel is full. Most of the other overflow lies in it, on gcells that carry the column enqueue nets::

    srcs: ... net:g_column\[1\].enq_register\[32\] net:g_column\[2\].enq_register\[17\] ...
    comment: capacity:25 usage:26 overflow:1
    bbox = (357.3900, 432.0600) - (357.9600, 432.6300) on Layer -

On the placed database, 340 nets in the band span the keep-out's width, and 255 of them have every pin below its south side. The column registers sit at the slices' north edges, so these nets take the 12 um channel rather than the 60 um of band above the keep-out. The router then appears to move the root, a long net with a long detour, into the keep-out, and clears it only after more iterations. The cause is therefore the demand in the channel below the keep-out, and the root of the band's clock placed in that channel.

A capacity cut of half on M2, M4 and M6 over that channel, 10 um wider than the keep-out on each side, was tried in the same session. The overflow after 8 iterations fell to 113, with 3 on the keep-out and 13 in the channel, but new overflow appeared on M7 over slice 1 below the keep-out (y = 400 um). It was not taken into the flow. The flow keeps its 12 extra iterations, so the stage ends with no overflow, but the cause is not yet removed. Two fixes remain to be tried: the band's root and ribs placed north of the keep-out, or the column enqueue registers of columns 2 and 3 drawn into the band so that their nets pass above it.

Figures
-------

=================== ================ ================
Figure              e079fa2          this run
=================== ================ ================
placed WNS          -700 ps          -736 ps
placed TNS          -152.6 ns        -137.8 ns
placed hold         +41.1 ps         +42.0 ps
clock tree WNS      -840 ps          -767 ps
clock tree TNS      -567.3 ns        -498.0 ns
clock tree hold     -177 ps (FF)     -153 ps (FF)
hold buffers        12,423, limit    12,377, limit
global routing      164 overflow     0 overflow
                    after 8          after 10
=================== ================ ================

Before its hold repair, the global routing stage read -880 ps WNS, -557.5 ns TNS and -331 ps of hold at SS (-317 ps at FF). The repair was stopped by hand after 32 minutes, once the slice's detailed routing had started and the machine had 9 GB available. No ``5_1_grt.odb`` was written, so there is no timing after the repair.

Sign-off configuration
----------------------

The core's bump sites are now ``power.sources`` of the top. ``scripts/bump_sources.tcl`` (``make top-bump-sources``) reads the M9 straps of the power grid and writes 210 VDD and 220 VSS bumps, each as five points along its strap within its 16 um pad. The two rails' rows lie half a pitch apart. ``-D top_stage`` and ``-D slice_views`` name an earlier database and the placed slice's views. With them, the grid check passed all seven of its items on ``2_2_power.odb``, and its pending row was removed.

With signoff 1.6d, ``[[inserted]]`` ports still take only ports of the final netlist. ``u_slice_0/scan_in*``, ``u_slice_0/scan_in[0]`` and ``voq_slice/scan_in*`` each stop equiv with "matches no port of the final netlist", so the two tool rows for the rewired slice scan inputs remain.

On the routed slice's hand-off views
-----------------------------------

The top was then built again from its chains on the hand-off views of the routed slice of ``8ff43cb`` (slice_detail_8ff43cb), with ``make top-route TOP_SLICE_VIEWS=<the routed slice's handoff folder> THREADS=8``, the placed database and placement being those above. The chains and the tree were rebuilt for the new views. The tree's hold repair finished this time, with 10,654 hold buffers, and the stage ends at -752 ps (TNS -503.6 ns) with hold +15.0 ps at SS and +9.7 ps at FF. The cloned rib buffer ``clone_1_clock_middle_west_far`` still has 824 ps at its input. The worst path enters at ``gnt_data[21]`` on the south edge and ends at the grant decoder's ``ready[1]`` register, 540 um north in the band::

    500.00 1693.29 v input external delay
    148.54 1919.16 v place53416/Y (BUFx6f_ASAP7_75t_SL)
    169.68 2658.05 v place42542/Y (BUFx12f_ASAP7_75t_SL)
     29.39 2687.44 v u_gnt_decode.ready[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                   -751.91   slack (VIOLATED)

Global routing ended with no overflow after its extra iterations. Before its repair the stage read -915 ps and -329 ps of hold at SS (-290 ps at FF) on 4,077 endpoints. The worst hold path runs between the scan inputs of two columns' read data registers, with the launch clock through the cloned rib buffer of column 5 (``clone_1_clock_middle_west_near``, 197 ps) and the capture clock through ``clock_band_west`` and ``clock_band_west_near`` (197 and 252 ps), so the band's rib wires, which the tree built on its own wire estimate, are slow on the global routes::

    196.59  678.26 ^ clone_1_clock_middle_west_near/Y (BUFx12_ASAP7_75t_L)
      1.35  725.19 ^ g_column[5].rdata_register[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    251.68  830.03 ^ clock_band_west_near/Y (BUFx12_ASAP7_75t_L)
      2.36 1074.80 ^ g_column[1].rdata_register[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   -289.74   slack (VIOLATED)

The stage's hold repair within incremental routing had not ended after 85 minutes and was stopped. Run outside incremental routing, with the die to be routed again after it (``76418a8``), it had not ended after 45 minutes either and was stopped. The stage now repairs slew only and leaves hold to the ECO stage on extracted parasitics (``bfe92c0``). The build ran in a checkout of ``b783897``, whose RTL is that of ``8ff43cb``, with this stage's script taken from ``bfe92c0``, and the table of runs names the two commits so. It then ends at -953 ps (TNS -673.9 ns) with no overflow and the hold as above. Detailed routing was started on that database with eight threads. Its first iteration took 1 h 44 min at 13.3 GB and left 19,268 violations, against 66 minutes on four threads for the earlier top. The second iteration had reached 20% with 16,364 after 24 minutes, which put the end of routing past the session, so the run was stopped, and no routed database of this top exists.

================== ================= ==================
Stage              Placed views      Routed views
================== ================= ==================
clock tree WNS     -767 ps           -752 ps
clock tree hold    -153 ps (FF)      +9.7 ps (FF)
global routing     -880 ps, -331 ps  -953 ps, -329 ps
(WNS, hold at SS)  hold, no repair   hold, slew repair
================== ================= ==================

The right fix of the hold after global routing is in the band's clock tree, whose rib wires and cloned rib buffers set the skew. It was not made.

Not run
-------

The hold repair and incremental routing of global routing, detailed routing, the ECO, the shift simulation, and every sign-off check but grid and the name checks of equiv were not run. The top on the routed slice's views has no detailed routing (stopped in its second iteration), ECO, stream or sign-off yet.
