Slice and top of the mended RTL to placement
============================================

The RTL of ``22c4d6e`` carries four mends of the frozen RTL, each with a bench case that failed before it: reads of empty or drained open words leave the read port to a close (``a9ae2a3``), a slice with enqueue disabled discards descriptors (``9819604``), a fully sent word is freed when it closes (``d2dd1ea``), and a word freed while its close waits stays out of the free maps until that close issues (``8eecd60``). The slice was built with ``make THREADS=8 slice`` in the main checkout, first on the merge of the first three mends (``edc7589``) and then on ``22c4d6e``. The top was built with ``make THREADS=6 top`` on the RTL of ``22c4d6e``, on the placed views of the slice of ``edc7589``, since the views of ``22c4d6e`` were not yet built. Figures are at SS with ideal clocks and the placement's wire estimates, from each stage's summary report. The machine was shared with the top's mutant check, whose Yosys session held about 40 GB, so the run times include swapping.

.. image:: pictures/slice_place_22c4d6e.png
   :width: 480

Stages
------

========= ===== ============================ ======== ========= ========= ========= =========== ========
RTL       Level Stage                        Run time WNS (ps)  TNS (ns)  Hold (ps) Cells       Util.
========= ===== ============================ ======== ========= ========= ========= =========== ========
frozen    slice placement (``950ce40``)      60 min   -1,130    -3,947    +39.8     127,418     48%
edc7589   slice placement                    60 min   -1,260    -4,550    +13.5     125,121     48%
22c4d6e   slice synthesis                    21 min   n/a       n/a       n/a       128,194     n/a
22c4d6e   slice placement                    36 min   -1,179    -4,470    +39.8     128,194     49%
22c4d6e   slice clock tree                   15 min   -1,191    -4,657    +9.6 (FF) 128,194     52%
22c4d6e   slice global route, before repair  18 min   -2,328    -6,275    -433 (SS) 128,194     52%
22c4d6e   slice global route                 17 min   -1,663    -5,734    -433 (SS) 128,194     52%
22c4d6e   slice detailed route               2 h      not read  not read  not read  128,194     52%
frozen    top   placement (``ffa8c36``)      n/a      -679      -253.6    +42.9     35,577      73%
22c4d6e   top   placement                    47 min   -655      -241.8    +41.5     35,577      73%
22c4d6e   top   placement, own views         35 min   -764      -286.3    +42.0     35,577      73%
22c4d6e   top   clock tree, own views        14 min   -597      -706.9    +9.2 (SS) 35,577      73%
22c4d6e   top   global route, own views      n/a      -857      -796.3    -67 (FF)  35,577      73%
========= ===== ============================ ======== ========= ========= ========= =========== ========

Cells are those of synthesis. Utilization counts standard cells, taps and macros over the core. The allocator's deferral of rows whose close waits adds about 3,000 cells at synthesis (125,121 at ``edc7589`` against 128,194).

Slice
-----

The worst placed path of ``22c4d6e`` runs from the packer's registered view of the grant's queue into the record of a grant context's first close after its last open-word read, which ``d2dd1ea`` added so that a burst's end can free a sent word::

    Startpoint: u_packer.view_queue[1]$_DFF_P_
    Endpoint: u_unpacker.context_close_word[1][4]$_DFFE_PP_
                                   -1179.06   slack (VIOLATED)

The next endpoints are the same record of context 1 and the window's header compare, within 15 ps. On the merge of ``edc7589`` the worst path was the link chase from bank 3's read data into bank 2's write buffer (-1,260 ps), the path of review finding R12, as on the frozen RTL. The spread between the two builds is within what placement alone moves, so neither mend is shown to have lengthened the slice's worst path. After the clock tree (``make THREADS=6 slice-grt``, which builds the chains, views and tree first) setup is -1,191 ps and hold +13.0 ps at SS and +9.6 ps at FF. 
Global routing
~~~~~~~~~~~~~~

The global route was run again with ``make THREADS=8 slice-grt`` at ``9074443``, which also writes the database before the stage's slew repair. It ended with no overflow after 24 extra iterations, in 18 minutes, with usage at 41.4%::

    M2             1178426        627156           53.22%             0 /  0 /  0
    M3             1577264        833622           52.85%             0 /  0 /  0
    Total          6454394       2674675           41.44%             0 /  0 /  0

Setup fell from -1,191 ps after the clock tree to -2,328 ps on the global routes, and hold from +13.0 ps to -433 ps at SS. The slew repair inserted 1,612 buffers on 843 nets and brought setup to -1,663 ps, and left hold as it was, since hold is repaired in the ECO stage.

The extra iterations removed the overflow by detours. On the routed database, 1,727 nets have guides whose extent exceeds their pins' by more than 20 um, up to 174 um for a net of two pins 27 um apart. All but one of them have a pin below y = 100 um, among the bank pairs, which hold the banks' write buffers and the contexts' held words, and 1,017 of them lie at the east pair. 36 are clock nets. The leaf of the clock of bank 3's write buffer entry 1 spans 55 um of sinks and its guides 127 by 99 um, which puts 397 ps of wire between its buffer and a flop's clock pin and 1,190 ps of slew there. That late clock makes the hold miss: the scan path from entry 2 into entry 1 arrives 433 ps before the late clock's hold edge::

    Startpoint: u_bank_ctl.u_bank_3.u_buffer.g_held[2].stored_word[11]$_DFF_P_
    Endpoint: u_bank_ctl.u_bank_3.u_buffer.g_held[1].stored_word[11]$_DFF_P_
     396.56  868.71 ^ u_bank_ctl.u_bank_3.u_buffer.g_held[1].stored_word[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                   -433.45   slack (VIOLATED)

The worst setup path after the repair runs from bank 0's write buffer row to a grant context's held word (-1,663 ps). A session that reconnected one pin of each of the 36 clock nets inside an incremental global route, with every layer's adjustment at zero, left all 36 on the same guides and the slack unchanged, so the incremental router does not route a net again for that. The cause is the crowding among the bank pairs, which only a new placement can relieve: keeping the write buffers and held words in the channels at a lower density, or the clock leaves of each write buffer entry near their flops. Neither was tried, since a placement and clock tree cost an hour before the three hours of detailed routing. Detailed routing was started on this database.

Detailed routing
~~~~~~~~~~~~~~~~

``make THREADS=8 slice-route`` ended with no violation and no antenna violation after 2 h 0 min, 1 h 53 min of it in the router's passes (13 h 21 min of processor time), with 1,555,872 um of wire and 2,077,563 vias. The router's peak was 46.6 GB, so the machine's swap file held up to 5.6 GB of it while the top's global placement and revision aging's synthesis ran beside the first pass. The top's global routing was paused for the first two passes, after which the router ran on all eight threads. The passes, against those of the frozen RTL (slice_route_1a35cd5):

========= ===================== ========== ========= ===========
Iteration Violations (frozen)   Violations Run time  Memory (GB)
========= ===================== ========== ========= ===========
0         70,889                80,205     28 min    45.1 (46.0)
1         17,430                21,837     34 min    43.0 (46.6)
2         14,841                19,181     28 min    39.8
3         706                   1,380      14 min    38.8
4         31                    230        5 min     38.7
5 and on  14, 10, 10, 0         44, 2, 1,  5 min     38.7
                                1, 0
========= ===================== ========== ========= ===========

The first pass's violations were end-of-line keep-outs and shorts on M2, as on the frozen RTL::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0      1   8155    348   2159     49   1231     36    367     26    181
    eolKeepOut           0      0  30126      0   4679      0   2727      0    225      0      3

Timing is read after the ECO stage's extraction.

ECO
~~~

``make THREADS=8 slice-eco`` extracted the routed database in 2 minutes. On those parasitics setup is -1,743 ps at SS and hold -319 ps at SS and -279 ps at FF, and the worst slew is 1,056 ps against 320 ps. The ECO's global routing session then made these edits::

    [INFO RSZ-0038] Inserted 47 buffers in 258 nets.            (slew, scan_en free)
    round 1: 1824 paths under 5 ps, 316 cells moved to a slower threshold
    round 5: 1730 paths under 5 ps, 0 cells moved to a slower threshold
    494 threshold swaps for hold
    final |       0 |    5616 |            0 |    +1.5% |   5.003 |   0.000 | u_bank_ctl.u_bank_1.u_macro.u_macro/wd_in[100]

The hold repair needed 5,616 buffers, against 2,555 on the frozen RTL, most of them on the shift paths behind the late clock leaves among the banks. The incremental global routing of the nets that those edits touched then ran on one thread for 100 minutes without ending, in the router's maze routing (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, read with gdb), and was stopped, because the ECO's detailed routing after it takes about two hours and the session could not hold both. The ECO was not finished, so the final slice below is the routed database without it.

Fill, stream and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make THREADS=8 slice-final slice-gds slice-layout-picture slice-handoff SLICE_FINAL_FROM=5_2_route`` filled the routed database with 202,010 filler and decap cells and wrote the stream, its picture and the hand-off views (LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, each corner in a session of its own) in 12 minutes. On the extracted parasitics of the final database setup is -1,743 ps at SS and hold -319 ps, with the clock of bank 3's write buffer entry 1 arriving 789 ps after the source against 376 ps at the grant contexts' held words.

.. image:: pictures/slice_route_22c4d6e.png
   :width: 480

The picture shows M3 (blue) and M4 (orange) of the stream.

Sign-off of the routed slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of this slice was run in two parts at ``6b42534``, each with ``--only``, so neither is a sign-off: ``signoff run signoff/voq_slice.toml -D rev=base --only routing,antenna,lvs,placement,grid,macros,parasitics,corners,slack,clocks,electrical,power,ir,size,structure,sdc,constrained,exceptions,crossings -j 6`` in 37 minutes, and ``--only drc -j 6`` beside it in 15 minutes. The bench, coverage and mutant checks are those of CI, and equiv, rtl and gatesim were not run. The scan shift simulation of the hand-off netlist (``scripts/scan_shift.sh`` on it, as ``make slice-scan-shift`` runs it) passes with 13,302 flops in 8 chains of 1,662 or 1,663::

    SIGNOFF PARTIAL voq_slice-base (not signed off): 13 passed; open: size, ir, slack, clocks, electrical; not applicable: antenna
    PASS  drc          3 of 3 items passed, 890 s
    scan shift: PASS, 13302 flops in 8 chains

=========== ====== ===========================================================================================
Check       Result Items and figures
=========== ====== ===========================================================================================
placement   PASS   4 of 4
structure   PASS   7 of 7
grid        PASS   7 of 7
crossings   PASS   2 of 2
macros      PASS   11 of 11
lvs         PASS   7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
parasitics  PASS   3 of 3
corners     PASS   11 of 11
exceptions  PASS   3 of 3
constrained PASS   19 of 19
sdc         PASS   20 of 20
power       PASS   3 of 3, 81.2 mW at TT on the workload run
routing     PASS   5 of 5
drc         PASS   3 of 3, 110 of the die's 546 windows, 50,778 markers in 15 rules that stock blocks break too
antenna     N/A    the kit has no antenna rules
size        OPEN   114,460 cells, buffers and ties aside, against 78,000
slack       OPEN   13 of 36 items fail: setup -1,743 ps at SS (-1,071 ps at TT, -695 ps at FF), hold -319 ps at
                   SS (-298 ps at TT, -279 ps at FF) in both modes, output setup -20 ps at ``scan_out[1]``, pulse
                   width -470 ps at 45 clock pins of bank 3's write buffer entry 1
clocks      OPEN   clock pin slew 913 ps at TT against 60 ps at 181 pins, worst on that entry's clock leaf
electrical  OPEN   886 pins over the 320 ps slew limit at SS, worst 1,056 ps
ir          OPEN   0.93% on VDD and 0.89% on VSS against 0.5%, worst at the state macro
=========== ====== ===========================================================================================

Every open check stands in ``signoff/pending`` with these figures. Against the frozen RTL's slice after its ECO (slice_signoff_014049c), setup is 55 ps better, and hold is 213 ps worse at FF because no ECO repaired it. The hold misses, the pulse width misses and the worst clock slews all lie on the clock leaves among the bank pairs that global routing detoured, and the same leaf of bank 3's write buffer held the worst clock slew on the frozen RTL too.

Top
---

The top's placement:

.. image:: pictures/top_place_22c4d6e.png
   :width: 480

Its worst placed paths end at the grant queues' entries of slices 7 and 0 (-655 ps), as on the frozen RTL (-679 ps). The reset synchronisers beside the east and south pins miss the bound on their clear inputs by 229 and 181 ps at placement.

The top was then placed again at ``c49a2e3`` on the placed views of the slice of ``22c4d6e``, whose clock tree the views now build once in the slow session, and taken on those views through its chains, clock tree and global routing with ``make THREADS=4 top-grt TOP_SLICE_VIEWS=build/voq_slice/base/views``. On those views placement read -764 ps at the same grant queue entries. The clock tree met the plan's balance at SS in four rounds, with the regions' mean latencies within 1.7 ps (1,069.7 to 1,071.3 ps) and the slices' clock pins from 7.1 ps early to 4.5 ps late::

    round 4, region means at SS: band 1071.303482792146 middle 1069.6508412203557 south 1070.798046045467
    round 4, slices at SS: -3.3 -2.8 -6.6 -7.1 -4.2 -1.0 +4.4 +4.5

Global routing ended with no overflow at 6.9% usage, and its slew repair inserted 177 buffers. The worst setup path of the stage's report is the shift path from ``scan_in[6]`` to lane 3's column skid (-857 ps), which the flow times with ``scan_en`` free and which sign-off times in the shift mode at 10 ns. The worst path of the functional mode was not separated from it. Hold is -67 ps at FF between the columns' read data registers and is left to the ECO stage. The global routing stage's run time is not known, because it was paused for about 80 minutes while the slice's router needed the memory.

Once the slice's hand-off views existed, the top's chains, clock tree and global routing were run again on them at ``d835ce6`` with ``make THREADS=4 top-grt SLICE_FINAL_FROM=5_2_route``, from the same placement, in 25 minutes. The clock tree again met the plan's balance at SS, with the regions within 1.7 ps (1,041.4 to 1,043.0 ps) and the slices' clock pins from 4.7 ps early to 5.6 ps late, and setup is -640 ps. Hold at FF is -56 ps after the tree and -157 ps after global routing, from the slices' register read data into the columns' read data registers::

    Startpoint: u_slice_6 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_column[6].rdata_register[16]$_DFF_P_
     331.90  722.47 v u_slice_6/cfg_rdata[16] (voq_slice)
                                   -156.93   slack (VIOLATED)

Global routing ended with no overflow at 6.9% usage, and its slew repair inserted 184 buffers. Hold is repaired in the top's ECO stage, which was not run.

Not run
-------

The slice's ECO to its end, and the whole sign-off of the slice in one run. The top's detailed routing and every stage after it, on either views. Revision aging's layout beyond the slice's clock tree (aging_22c4d6e).
