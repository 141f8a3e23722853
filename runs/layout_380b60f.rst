Slice of the present RTL with hold repaired at global routing
=============================================================

The RTL is that of ``22c4d6e``, unchanged since. The build folder of the earlier runs was lost with the machine, so the slice and the top were built again from nothing in the main checkout, the slice with ``make THREADS=8`` and the top with ``make THREADS=6``. Figures are at SS unless a corner is named, with the stage's own wire estimates, from each stage's summary report.

Rebuild
-------

Synthesis, placement, chains and clock tree gave the figures of run record layout_22c4d6e again to the hundredth of a picosecond, since every stage ran at the same thread count:

================================ ======== ========= ============ ===========
Stage                            Run time WNS (ps)  Hold (ps)    Cells
================================ ======== ========= ============ ===========
synthesis                        18 min   n/a       n/a          128,194
placement (global and detailed)  47 min   -1,179.06 +39.75       128,194
clock tree                       20 min   -1,191.41 +9.57 (FF)   128,194
global routing, before repair    22 min   -2,328.26 -433.45 (SS) 128,194
================================ ======== ========= ============ ===========

The global route again detours the same nets among the bank pairs. Counted on its database as the nets whose guides' box exceeds their pins' box by more than 20 um in width and height together, 1,720 nets detour, all with a pin below y = 100 um, 36 of them clock nets. The worst clock net is again the leaf of bank 3's write buffer entry 1 (156 um beyond its pins), and the next nine are leaves of the write buffer entries of banks 0 and 3, the outer banks, whose buffers stand in the channels between the banks of each pair, and one leaf of grant context 2's held words.

Global routing stage
--------------------

From ``380b60f`` the stage repairs hold on the global routes' parasitics and routes every net again afterwards, in a second session, so that the ECO after detailed routing is left with the residue. The first session (``5_1_grt_hold``) took 1 h 44 min: 22 minutes of global routing with 24 extra iterations, the slew repair (1,612 buffers on 843 nets, 88 cells resized), five rounds of threshold swaps (472 cells moved to a slower threshold of the same footprint) and the hold repair::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS      | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -438.345 | -47863.328 | u_bank_ctl.u_bank_3.u_buffer.g_held[1].stored_word[11]$_DFF_P_/SI
        final |       0 |       6 |            0 |    +1.2% | -181.211 |   -603.716 | u_bank_ctl.u_bank_3.u_buffer.g_held[1].stored_word[84]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The legaliser then moved 6,246 new and resized cells, at most 20.8 um. On the first routes, with the new nets estimated, setup was -1,544 ps, and hold -20.6 ps at SS and -181.2 ps at FF with -0.6 ns of total. The second session (``5_1_grt``, 27 minutes) routed every net again, with no overflow after 17 extra iterations. The clock leaves among the banks took other detours, and hold came back to -215.5 ps at SS and -214.5 ps at FF, with -25.6 ns of total, on 166 endpoints at SS and 460 at FF (before the repair, 1,141 endpoints lay within its 5 ps margin, with -47.9 ns of total). The latest clock pin is now that of bank 3's write buffer entry 2 (742 ps, against 383 ps at a grant context's held word). The slew repair of that session inserted 598 buffers on 342 nets, and the stage ended at -1,773.9 ps with 6,680 failing endpoints, 53% utilization (27,292 um2)::

    Startpoint: u_bank_ctl.u_bank_3.u_buffer.last_row[3]$_DFFE_PP_
    Endpoint: u_unpacker.window_word[1][49]$_DFFE_PP_
                                   -1773.92   slack (VIOLATED)

So the repair at global routing halves the hold misses that reach the ECO, and the detours among the banks, which the second routing draws again elsewhere, give back a third of what it mended.

Two settings of the global router were tried on the clock tree's database beside the stage, each in a session of its own outside the flow, with the stage's layer adjustments and 100 extra iterations at most:

- The router's ``-use_cugr`` engine ended in minutes with 30,054 of wire overflow on 63,684 nets, so it was not taken further.
- Clock nets allowed on M2 to M6 (the stage gives them M4 to M6) routed with no overflow, setup -2,022 ps before repair (against -2,328 ps), and hold -306 ps at SS and -287 ps at FF (against -433 ps and -375 ps). It still detours 1,740 nets, 40 of them clock nets, the worst a leaf of the register tree (124 um) and the write buffer leaves of banks 0 and 3 behind it. It was not taken into this run, which had started detailed routing, because the crowding that causes the detours remains.

The views of the globally routed slice (``make slice-handoff-grt``, written from its global routes' estimated parasitics, one corner a session) give the same abstract as the placed slice's views, line for line, and setup -1,773.9 ps on the SS session.

Top on the globally routed slice's views
----------------------------------------

The top was placed with ``make THREADS=6 top`` on the placed slice's views (47 minutes beside the slice's stages, -764.1 ps, as in layout_22c4d6e), and its chains, clock tree and global routing ran with ``make THREADS=6 top-grt TOP_ROUTE_SLICE_VIEWS=build/voq_slice/base/handoff_grt`` in 37 minutes beside the slice's detailed routing. The clock tree stage inserted 9,643 hold buffers and met the plan's balance at SS after its second balance, with the region means within 2.3 ps of the latest (12 ps allowed) and the slices' registers from 6.2 ps early to 2.3 ps late (12 ps early to 8 ps late allowed). At FF, which the plan does not balance, the slices' registers are 40 to 66 ps later than the top's. Setup is -637.5 ps after the tree with hold +9.7 ps. Global routing ended with no overflow after 10 extra iterations at 6.9% usage, and its slew repair inserted 174 buffers; setup is -796.0 ps, the reset synchronisers' recovery from ``rst_n`` -407.7 ps, and hold -122.9 ps at SS and -134.8 ps at FF, from a slice's read data into a column's read data register, left to the ECO::

    Startpoint: u_slice_6 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_column[6].rdata_register[11]$_DFF_P_
            -134.83   slack (VIOLATED)

The top's detailed routing was held back until the slice's had ended, since that router held the machine's memory. It is described under the top's routing below.

Detailed routing, fill and hand-off views of the slice
------------------------------------------------------

``make THREADS=8 slice-route`` on this global route ended with no violation and no antenna violation in 2 h 44 min of routing (19 h 44 min of processor time), alone on the machine but for the top's stages in its first 40 minutes, at a peak of 47.8 GB, so that the swap file held up to 8 GB. It left 1,556,181 um of wire and 2,088,314 vias. Violations by pass: 80,283, 20,770, 18,622, 1,280, 184, 32, 5 and 0.

``make THREADS=6 slice-final slice-gds slice-layout-picture slice-handoff SLICE_FINAL_FROM=5_2_route`` filled the routed database without the ECO and wrote its stream, picture and hand-off views in 14 minutes. On the extracted parasitics of the hand-off sessions (one corner a session):

====== ========== ========== ========== ==========
Corner Setup (ps) TNS (ns)   Hold (ps)  Hold TNS (ns)
====== ========== ========== ========== ==========
SS     -1,889.6   -5,995.6   -178.9     -9.8
FF     -802.8     -1,500.5   -181.6     -21.0
====== ========== ========== ========== ==========

Against the routed slice of layout_22c4d6e without its ECO (hold -319 ps at SS and -279 ps at FF), the hold repair at global routing leaves 140 ps and 98 ps less to mend; setup is 147 ps worse (-1,743 ps there), on the detours among the banks and the hold buffers' load.

The ECO (``make THREADS=6 slice-eco``, flow of ``5bff7b5``) was started beside the fill. On the extracted parasitics its repair moved 130 cells to a slower threshold and inserted 2,642 hold buffers for 598 endpoints, against 494 swaps and 5,616 buffers on the slice of layout_22c4d6e. The ECO's session also inserted 24 slew buffers on 102 nets. It then took up the wires of 27,826 nets, gave them guides from a global routing of every net, and wrote its database 55 minutes after the extraction. The ECO's detailed routing (one attempt, no DRT-1231) ended with no violation and no antenna violation after 1 h 41 min, at a peak of 47.8 GB. Violations by pass: 63,751, 4,610, 2,615, 181, 14, 2 and 0. So for the first time on the present RTL the slice's ECO ends.

Its fill and the SS session of its hand-off views (``make THREADS=8 slice-final slice-handoff``) gave far worse timing than the routed slice without the ECO::

    worst slack max -3196.38
    tns max -6570246.00
    worst slack min -723.32
    tns min -16792.95
    place39000/A                          320.00 2648.09 -2328.09 (VIOLATED)

The worst setup path loses 1,150 ps on one wire, from ``place39026`` to ``_182695_`` (103 fF), and the worst hold path ends at a write buffer flop of bank 3 whose clock leaf wire takes 615 ps (1,846 ps of slew). The three pins of that data net lie within 40 um of each other, yet its wire has 3,427 entries against 520 before the ECO and spans the slice from x = 89 to 244 um and y = 10 to 161 um. The ECO's global route gave it those guides (350 boxes over the same span), so the fault lies in the guides and not in the detailed router. Counted over the whole database, 17,590 nets changed their wires, 1,057 of them (7 clock nets) more than doubled and 17 grew over eightfold, and the wire grew from 1,556,181 to 1,591,819 um. So with the wires of the other nets kept, the global router routes the nets that were taken up around them across the slice. The ECO's database was rejected. The fill, stream, picture and hand-off views were written again from the routed database without the ECO (``make THREADS=4 SLICE_FINAL_FROM=5_2_route slice-final slice-handoff slice-gds slice-layout-picture``, 14 minutes), and the SS session gave -1,889.59 ps and hold -178.90 ps again. The sign-off below reads them.

.. image:: pictures/slice_route_380b60f.png
   :alt: routed slice of 380b60f without its ECO, M3 and M4 of the stream

From ``205f8ef`` the ECO takes up the wires of every net after its edits and routes the whole slice again from new guides, as the routing stage does (2 h 44 min and 47.8 GB there). That has not been run yet, because the top's detailed routing needs the memory first. The Makefile now also redoes the fill when ``SLICE_FINAL_FROM`` or ``TOP_FINAL_FROM`` changes, since a fill from another database was otherwise taken as current.

Partial sign-off of the routed slice without its ECO
----------------------------------------------------

``signoff run signoff/voq_slice.toml -D rev=base --only routing,antenna,lvs,placement,grid,macros,parasitics,corners,slack,clocks,electrical,power,ir,size,structure,sdc,constrained,exceptions,crossings -j 6`` ran on this final slice in 42 minutes beside the ECO. Because of ``--only``, the run is not a sign-off, and drc, equiv, rtl and gatesim were not run. Verdict: SIGNOFF PARTIAL, with 13 checks passed (placement, structure, grid, crossings, macros, lvs, parasitics, corners, exceptions, constrained, sdc, power at 81.45 mW, routing) and antenna not applicable. Open:

- slack: setup -1,890 ps at SS and hold -179 ps at SS and -182 ps at FF, with 160 hold endpoints at SS and 453 at FF, on the shift path from bank 3's write buffer entry 3 into entry 1. Pulse width misses by 193 ps at 47 clock pins of entry 2.
- clocks: clock pin slew 638 ps at TT at 184 pins, against 913 ps at 181 pins on the slice of layout_22c4d6e.
- electrical: 465 pins over the slew limit at SS, worst 949 ps, against 886 pins.
- ir: 0.93% on VDD and 0.89% on VSS, at the state macro.
- size: 114,460 cells.

The top's power and ir checks, with the slices loaded at this run's power, were run on the top's global-route database (``-D top_stage=5_1_grt -D slice_report=`` this run's report). Both stopped with "extraction found no routed net", so the top's drop at its real load still needs a routed top.

Sign-off of the routed slice without its ECO
--------------------------------------------

``make THREADS=4 SLICE_FINAL_FROM=5_2_route slice-scan-shift`` passed on the hand-off netlist (13,302 flops in 8 chains of 1,662 or 1,663). ``signoff run signoff/voq_slice.toml -D rev=base -j 6 --record`` then ran every check on the final slice in 1 h 38 min beside the top's detailed routing, the rtl check taking 98 minutes of it, and wrote the slice's row of runs/signoff.csv. Verdict: SIGNOFF FAIL, with 18 checks passed, rtl failed, and bench, mutants, gatesim, size, ir, slack, clocks and electrical open. The record check failed only because the pending row that said the slice had no recorded run was still listed, and that row is removed.

=========== ====== ===========================================================================================
Check       Result Items and figures
=========== ====== ===========================================================================================
lock        PASS   2 of 2
design      PASS   14 of 14
structure   PASS   7 of 7, 16 constant outputs, each listed
placement   PASS   4 of 4
grid        PASS   7 of 7
equiv       PASS   6 of 6, compared with scan_en = 0
crossings   PASS   2 of 2
coverage    PASS   99.77% of lines and 99.73% of branches
lvs         PASS   7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
macros      PASS   11 of 11
parasitics  PASS   3 of 3
corners     PASS   11 of 11
power       PASS   81.45 mW at TT on the workload run (an estimate, the macros having typical views only)
exceptions  PASS   3 of 3
constrained PASS   19 of 19
sdc         PASS   20 of 20
drc         PASS   3 of 3, 110 of the die's 546 windows, 50,079 markers in 15 rules that stock blocks break too
routing     PASS   5 of 5, 1,556,181 um of wire and 2,088,314 vias
bench       OPEN   14 of 15, the random run's late start of review finding R13 (listed)
mutants     OPEN   no figure while the random run fails (listed)
gatesim     OPEN   23 of 24, the random run on the synthesized netlist from every start (R13's late start)
size        OPEN   114,460 cells, buffers and ties aside, against 78,000
slack       OPEN   setup -1,890 ps at SS, hold -179 ps (SS), -188 ps (TT), -182 ps (FF), pulse width -193 ps
                   at 47 clock pins, output setup -25 ps at ``scan_out[0]``
clocks      OPEN   clock pin slew 638 ps at TT against 60 ps at 184 pins; port skew passes
electrical  OPEN   465 pins over the 320 ps slew limit at SS, worst 949 ps
ir          OPEN   0.93% on VDD and 0.89% on VSS against 0.5%, worst at the state macro
rtl         FAIL   3 of 6: 16 of 180 outputs, 5,009 of 12,100 registers and 169 of 994 macro inputs reported
                   different from the RTL
record      FAIL   the stale pending row above
=========== ====== ===========================================================================================

The rtl check's outputs item is new against the frozen RTL's slice, where it passed (slice_signoff_014049c). The 16 outputs are ``req_data[130:127]`` and ``req_data[143:132]``, the drop flags, response and spare bits, which the base RTL loads as zeros into the request register of ``voq_req_out`` (a register without reset) and the final netlist drives as constants. Its registers item reports 5,009 registers where 4,346 were not proved on the frozen RTL's slice, the first ``u_packer.fresh_body[1][0]``. Neither was traced further in this run, and both stand in signoff/pending as ``voq_slice:rtl:outputs`` and ``voq_slice:rtl:registers``.

Top routing, fill and hand-off views
------------------------------------

``make THREADS=8 top-route TOP_ROUTE_SLICE_VIEWS=build/voq_slice/base/handoff_grt`` routed the top in detail in 1 h 57 min, beside the slice's sign-off, at a peak of 14.3 GB, leaving 1,490,808 um of wire and 650,966 vias and no antenna violation. From the 17th iteration to the 64th one short remained::

    violation type: Short
        srcs: net:_23925_ inst:u_slice_5
        bbox = (536.3090, 117.5680) - (536.3520, 117.6000) on Layer M6

The net runs from ``_50327_``, in the channel between the two rows of slices, to the repair buffer ``place42486``, which stands in the 12 um channel east of slice 5, and its M6 wire enters the slice's blockage at the slice's east edge by 43 nm. The top's ECO stage routes again the nets in the routing stage's violations, but it was not run, so the fill, stream and views below carry the short.

``make THREADS=8 SLICE_FINAL_FROM=5_2_route TOP_FINAL_FROM=5_2_route TOP_ROUTE_SLICE_VIEWS=build/voq_slice/base/handoff_grt top-final top-gds top-layout-picture top-handoff`` filled the routed top without an ECO and wrote its stream (with the slice's routed stream merged eight times), picture and hand-off views on the routed slice's hand-off views, in 5 minutes. On the hand-off sessions' extracted parasitics:

====== ========== ========== ========== ==========
Corner Setup (ps) TNS (ns)   Hold (ps)  Hold TNS (ns)
====== ========== ========== ========== ==========
SS     -579.2     -530.5     -106.5     -3.7
TT     -530.0     -70.9      -117.2     -9.9
FF     -431.5     -4.3       -121.1     -14.7
====== ========== ========== ========== ==========

.. image:: pictures/top_final_380b60f.png
   :alt: routed top of 380b60f with the routed slice merged, M3 and M4 of the stream

Flat timing
-----------

``make THREADS=6 flat-timing`` (one session a mode and corner, through ``FLAT_SESSIONS``) read the top's hand-off netlist and parasitics above and the routed slice's hand-off netlist and parasitics for each of the eight copies, with propagated clocks. The sessions of func at SS and FF took about 45 minutes each at up to 29 GB, and those of shift about 20 minutes each::

    flat timing: FAIL func SS setup WNS -1877.0 ps TNS -48088.956 ns, worst through the slices' ports -620.3 ps (propagated clocks)
    flat timing: FAIL func SS hold WNS -192.6 ps TNS -149.190 ns, worst through the slices' ports -192.6 ps (propagated clocks)
    flat timing: INFO func FF setup WNS -801.9 ps TNS -11950.732 ns, worst through the slices' ports -158.6 ps (propagated clocks)
    flat timing: FAIL func FF hold WNS -181.6 ps TNS -248.999 ns, worst through the slices' ports -156.9 ps (propagated clocks)
    flat timing: FAIL shift SS setup WNS -96.5 ps TNS -0.650 ns, worst through the slices' ports 3434.4 ps (propagated clocks)
    flat timing: FAIL shift SS hold WNS -94.8 ps TNS -3.037 ns, worst through the slices' ports -94.8 ps (propagated clocks)
    flat timing: INFO shift FF setup WNS 266.7 ps TNS 0.000 ns, worst through the slices' ports 4010.0 ps (propagated clocks)
    flat timing: FAIL shift FF hold WNS -85.3 ps TNS -22.360 ns, worst through the slices' ports -85.3 ps (propagated clocks)

The worst setup path is the slice's own (slice 2, from bank 3's write buffer to grant context 0's held words), 13 ps better than in the slice alone. The worst hold path at SS crosses a slice boundary, from slice 6's ``u_regs.cfg_rdata[11]`` to column 6's ``rdata_register[11]`` in the band, at -192.6 ps, where the top on the slice's timing views reads -106.5 ps from the same slice pin to the same register, so the views hide 86 ps of this hold miss. At FF the worst hold path is the slice's own (bank 3's write buffer shift path, -181.6 ps) and the worst across a boundary -156.9 ps. The worst boundary setup path runs from the configuration decoder's ``cfg_wdata[5]`` to slice 7's ``u_regs.access_data[5]`` (-620.3 ps). In shift mode the worst setup path is the recovery of the south reset synchroniser from ``rst_n`` (as in the top's own sign-off), and the worst hold paths cross a slice boundary, from slice 1's configuration response valid into ``column_rvalid[1]`` at SS (-94.8 ps) and from slice 1's grant ready into column 1's grant skid at FF (-85.3 ps).

Partial sign-off of the routed top
----------------------------------

``signoff run signoff/norwood_voq.toml -D rev=base --only routing,antenna,lvs,placement,grid,macros,parasitics,corners,slack,clocks,electrical,power,ir,size,structure,sdc,constrained,exceptions,crossings,equiv,rtl,levels,design,lock -j 4 --out build/sig-top-a`` ran on the filled top in 57 minutes beside flat timing. Because of ``--only`` it is not a sign-off, and drc, bench, coverage, mutants and gatesim were not run. Verdict: SIGNOFF FAIL, with 15 checks passed (lock, size, structure, crossings, design, placement, grid, lvs, parasitics, corners, power, macros, exceptions, constrained, sdc):

=========== ====== ===========================================================================================
Check       Result Items and figures
=========== ====== ===========================================================================================
equiv       OPEN   5 of 6, ``u_slice_0/scan_in[7:0]`` rewired by the chains (the 'tool:' row, tried again on
                   signoff 1.6d with the same outcome)
rtl         FAIL   the same macro item open; the registers item passes, so its pending row is removed
routing     FAIL   the M6 short at slice 5's east edge
ir          FAIL   4.18% on VDD and 5.54% on VSS against 2.5%
slack       OPEN   setup -617 ps at SS, hold -106 ps (SS) and -121 ps (FF), recovery -96 ps from ``rst_n``
clocks      OPEN   port skew 85 ps at SS against 47 ps, clock pin slew 299 ps at TT at 95 pins
electrical  OPEN   213 pins over the slew limit at SS, worst 708 ps
levels      OPEN   the slice's whole sign-off says FAIL
=========== ====== ===========================================================================================

The power check counts each slice at the 81.45 mW of the slice's run, 683.9 mW for the block. With that load the top's drop is the largest yet measured::

    drop/VDD: 4.178 % (at most 2.5), 29.2 mV at u_slice_5 (408.264, 113.487)
    drop/VSS: 5.5444 % (at most 2.5), 38.8 mV at u_slice_4 (140.088, 113.103)

    ir sum: FAIL VDD 5.107% (voq_slice-base 0.9291% and norwood_voq-base 4.178% with each slice at 81.45 mW, limit 3.0%)
    ir sum: FAIL VSS 6.433% (voq_slice-base 0.8884% and norwood_voq-base 5.544% with each slice at 81.45 mW, limit 3.0%)

The worst points lie inside the lower row of slices, the farthest from the band, where each slice's current reaches its M6 supply pins only through the top's M7 straps. The earlier figure of 2.21% counted the slices as drawing nothing. A denser M7 grid over the slices, or more of the slice's M6 pins reached from M7, is the next change to judge, and neither was tried here.

Top ECO
-------

``make THREADS=6 SLICE_FINAL_FROM=5_2_route TOP_FINAL_FROM=5_2_route TOP_ROUTE_SLICE_VIEWS=build/voq_slice/base/handoff_grt top-eco`` was started on the routed top after the partial sign-off, on the routed slice's hand-off views. On the extracted parasitics it read the figures of the hand-off sessions (setup -579.2 ps, hold -106.5 ps at SS and -121.1 ps at FF), inserted 134 slew buffers on 153 nets and resized 18 cells, and inserted 1,764 hold buffers for 1,731 endpoints. Its incremental global routing of the 14,645 nets taken up ended within three minutes, at the top's low usage, where the slice's had not ended in 100 minutes. Its detailed routing had 10,940 violations at 80% of the first pass after 40 minutes, and had not ended when this record was committed, so the ECO's result, and a fill, stream and sign-off of it, are left to the next run.

The session that ran it ended with the detailed routing at 70% of its first pass (5,533 violations after 34 minutes), which stopped the run. The top's ECO has no result.

Top IR drop with the slices' load spread
----------------------------------------

The solver behind the ir check joins a hard macro's supply pin to the grid at one node of each pin shape, the node nearest the instance's centre. ``write_pg_spice`` of the top on its power grid, with each slice at 81.45 mW, shows it: slice 5's VDD pin joins 38 nodes, one on each M6 stripe of its abstract, all at x = 408.08 um on its centre line, so the slice's 116 mA enters the top's grid along one column of vias. The grid itself carries 874 via arrays from the top's M7 straps to that slice's M6 pins on VDD and 912 on VSS, spread over the slice. The figures of the partial sign-off measure that column, not the grid.

``scripts/top_ir.tcl`` (``make top-ir``) stands in for the check. It runs the same solver on the final top, with the layer resistances taken from the platform's extraction settings, each rail fed at the bump sites of ``signoff/norwood_voq.toml``, each slice at the power of the slice's own run and the top's cells at the rest of the top's measured power, shared out by cell area. It gives the slice's M6 pins one more shape for each 10.8 um (the pitch of each rail's M7 straps), so that a slice's current enters at every strap that crosses its pins. With timing libraries loaded the solver's drop went wrong by hundreds of millivolts (cells at -0.63 V), so the script reads none. On the top of ``380b60f`` with the slice's and top's reports of the runs above::

    VDD: 1.871% (13.1 mV, at most 2.5%)
    VSS: 0.951% (6.7 mV, at most 2.5%)
    top_ir: pass, 1824 pin shapes added at a pitch of 10.8 um, cells at 32.254791991933075 mW, slices at 81.4510191578222 mW each

    ir sum: PASS VDD 2.8% (voq_slice-base 0.9291% and norwood_voq-base (top_ir.txt) 1.871% with each slice at 81.4510191578222 mW, limit 3.0%)
    ir sum: PASS VSS 1.839% (voq_slice-base 0.8884% and norwood_voq-base (top_ir.txt) 0.951% with each slice at 81.4510191578222 mW, limit 3.0%)

With the added shapes made as long as the stripes, so that the slice joins the grid as the command's solver joins it, the script gives 4.171% on VDD and 5.543% on VSS, the figures of the check within its rounding. On the power grid alone, with only the slices drawing current, the same solver gave 29.2 mV on VDD with the abstract's stripes, 4.5 mV with one shape for each 10.8 um and 3.5 mV with one for each 2.7 um. Widening the M7 straps three times over lowered the centre-line figure only from 29.2 to 25.1 mV, and halving their pitch raised it to 29.9 mV, so the grid was left as it is. The item stays open under ``norwood_voq:ir`` as a fault of the command, and the slice's own 0.93% is still over its 0.5% share.

