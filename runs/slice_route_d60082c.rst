Slice from synthesis to routing at commit d60082c
=================================================

The slice RTL of commit ``d60082c`` was built from a clean build folder with ``make THREADS=8 slice`` and then taken on through the scan chains, clock tree, global routing and detailed routing (``make THREADS=8 slice-chains slice-cts slice-grt slice-route``, detailed routing under the route lock) and into the ECO (``slice-eco``), whose detailed routing needed two fixes. Timing is at SS for setup, with the 5% derates and 28 ps of setup uncertainty, and at SS and FF for hold once the tree is built, with port delays counted from the mean clock arrival.

.. image:: pictures/slice_place_d60082c.png
   :width: 400

The picture shows the placed slice: scan flops in orange, other cells in blue, macros in green.

Figures
-------

=================== ========== ========== =================== ========== ============== ==================
Stage               WNS (ps)   TNS (ns)   Hold (ps)           Overflow   DRC            Area
=================== ========== ========== =================== ========== ============== ==================
placement           -1,445     -5,696     +13.1 (SS)          not run    not run        19,836 um2, 64%
tree, before repair -1,723     -6,355     -74.1 SS, -69.2 FF  not run    not run        20,625 um2, 67%
clock tree          -1,549     -6,165     +28.6 SS, +8.4 FF   not run    not run        21,197 um2, 69%
global route        -1,782     -7,176     +30.3 SS, -49.0 FF  0          not run        21,317 um2, 69%
routed (extracted)  -1,798     -7,156     +25.1 SS, -50.4 FF  n/a        0 (router)     21,317 um2, 69%
=================== ========== ========== =================== ========== ============== ==================

Against the earlier netlist of ``2a680ed`` (see the run table), synthesis now gives 91,838 cells against 88,330 and the placed worst slack is -1,445 ps against -973 ps, with 8,731 failing endpoints. The floorplan is unchanged, so the slice starts at 57% and is placed at 64% against the plan's 52%. SLVT cells are 8.7% of the placed cells.

Placement
---------

From ``3_place.summary.rpt``::

    wns max -1445.36
    tns max -5695799.00
    worst slack min 13.12
    Design area 19836 um^2 64% utilization.

Every failing path starts at a bank's read data. The five worst groups, by start and end point, from a timing session on ``3_place.odb`` (one path for each endpoint, grouped with bit and bank indices taken out). All of them start at ``u_bank_ctl.u_bank_*.u_macro.u_macro/rd_out``:

========================================================= ========== =========
Endpoint group                                            Worst (ps) Endpoints
========================================================= ========== =========
``u_bank_*.u_buffer.g_held[*].u_gate.u_icg`` (enable)     -1,445     16
``u_bank_*.u_buffer.macro_write_data[*]``                 -1,443     508
``u_bank_*.u_buffer.g_held[*].stored_row[*]``             -1,440     96
``u_bank_*.u_buffer.g_held[*].stored_word[*]``            -1,440     1,016
``u_bank_*.u_buffer.count[*]``                            -1,438     12
========================================================= ========== =========

The worst path runs from ``u_bank_2`` (``rd_out[125]``) to the write buffer of ``u_bank_3`` through 55 cells, with 2,306 ps of arrival against 860 ps required. The next groups end at the other banks' address pins (-1,419 ps), the write buffers' last rows (-1,402 ps), the banks' enables (-1,348 ps), and the packer's view registers (``u_packer.view_header``, -1,157 ps).

Clock tree
----------

The tree took the ten macro clock pins off the net as before. Its setup repair resized 491 cells and inserted 6 buffers, and hold repair at both corners with ``scan_en`` free inserted 7,832 buffers for 2,732 endpoints. The first run of this stage did not end: after the setup repair's main phase it stayed in the repair's last-gasp phase, which works every failing endpoint in turn, for 45 minutes before it was stopped (a stack sample showed ``RepairSetup::repairSetup_LastGasp`` restoring its trial moves). That phase contradicts the stage's aim of repairing the worst paths only while the RTL is being restructured, so the stage now passes ``-skip_last_gasp``, and the whole stage then took 13 minutes. From ``4_cts.summary.rpt``::

    worst slack max -1549.44
    hold at SS   core_clk   28.60
    hold at FF   core_clk    8.44
    Design area 21197 um^2 69% utilization.

The tree uses 3,729 clock buffers and 409 clock inverters. The worst setup skew reported is 325 ps, from the state macro's read clock to the write buffers' clock gates.

Global routing
--------------

Global routing converged after 13 extra iterations with no overflow::

    M2              624127        354514           56.80%             0 /  0 /  0
    M3              862110        446173           51.75%             0 /  0 /  0
    M4              738668        279485           37.84%             0 /  0 /  0
    Total          3444955       1318831           38.28%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 973188 um

Hold repair on the global routes' parasitics inserted 1,486 buffers and ended at +10.0 ps. After legalisation and the incremental routing of the new nets, the stage's own report gives -49.0 ps at FF, all of it on the write data pins of ``u_bank_0``, whose clock arrives through ``clkbuf_leaf_127_clk_regs`` at 72 ps of buffer delay against 35 ps in the clock tree stage. The ECO's hold repair on extracted parasitics is the step that must cover it.

Detailed routing
----------------

Detailed routing started from the global routes kept in ``5_1_grt.odb``, on eight threads, and ended with no violation after 70 minutes, with a peak of 33.4 GB by the router's count (34.2 GB resident). The M4 blocks beside the macro pins were in place, and no end-of-line keep-out was left at the state macro. The violations after each iteration::

    iteration 0   46,140
    iteration 1    9,149
    iteration 2    7,556
    iteration 3      347
    iteration 4       21
    iteration 5        3
    iteration 8        0

    Total wire length = 775038 um.
    Total number of vias = 1315006.

As before, the antenna check found nothing to judge, since the kit's technology LEF carries no antenna rules.

ECO
---

Timing on the parasitics extracted from the routed wires (``5_3_eco_before.summary.rpt``) gave -1,798 ps of setup slack, hold of +25.1 ps at SS and -50.4 ps at FF, and one slew miss, the scan enable of a tag clock gate (``u_packer.g_tag[62].u_gate_tail.u_icg/SE``, 399 ps against 320 ps). The ECO session repaired 21 slew violations with 8 buffers, moved 51 cells to a slower threshold for hold, inserted 139 hold buffers for the 57 endpoints left (all at the write data of ``u_bank_0``, from -46.5 ps to +5.0 ps), and took up the wires of 294 nets for incremental global routing. It peaked at about 5 GB.

The earlier attempt at this ECO ran its detailed routing in the same session and ran out of memory. The routing stage alone has now been seen to peak at 34 GB of the machine's 47 GB, and the ECO session holds both corners' parasitics and the timing graph beside it. The ECO session therefore ends after incremental global routing and writes ``5_3_eco_grt.odb``, and the detailed routing runs in a session of its own with the routing stage's script (``ROUTE_FROM=5_3_eco_grt ROUTE_TO=5_3_eco``).

The detailed routing of the ECO, in its own session, read the guides of every net and worked the whole slice again, as the routing stage does: pin access took 7 minutes, and 2.5 minutes into the first iteration it held 26 GB, with no violation left in the part routed so far. It then stopped::

    [ERROR DRT-1231] Pin u_alloc.free_map\[0\]\[168\]$_DFFE_PP_/SI does not have access point

Pin access itself had found points for every pin and printed no warning. The flop and every other pin of its scan net (``_001246_``) stand where they stood in ``5_2_route.odb``, and that net was not among the 294 whose wires were taken up. The only change within 3 um of the flop is a new hold buffer (``hold52756``, BUFx2) legalised into the row below, at that row's east end beside its end cap, under the flop's east end and 0.5 um east of the SI pin.

A scratch session on ``5_3_eco_grt.odb`` that took up only the wires of that scan net routed past the point where the stage had stopped, with 408 violations at half of the first iteration and no error, and was then stopped. The flop's pin access changes with its new neighbour while the kept wire still ends where the old access point was. The ECO therefore also takes up the wires of every net with a pin on a cell that stands within one row and 0.3 um of a new, moved or resized cell, so that the router connects those pins afresh. With that change the ECO session made the same repairs and took up the wires of 1,698 nets against 294, with a peak of 4.7 GB. Its detailed routing passed half of the first iteration at 32 GB with no error (2,082 violations there).

ECO routing, fill and stream
---------------------------

The ECO's detailed routing, with the neighbours' nets taken up, was started again from ``5_3_eco_grt.odb`` in a session of its own and finished with no violation and no antenna violation, at about 32 GB. Fill then placed 106,260 filler instances, and the stream was written from the final DEF, with the kit's fake macros let through empty (``GDS_ALLOW_EMPTY``) and no orphan cell reported.

.. image:: pictures/slice_stream_d60082c.png
   :width: 400

Hand-off views
--------------

``make slice-handoff`` wrote the LEF, the netlist, the SPEF, the SDC and Liberty at SS, TT and FF, each corner in a session of its own, from the final database. The sessions' reports (``handoff_ss.rpt`` and the others) give the timing of the finished slice on its extracted parasitics:

====== ============== ============== ==========
Corner Setup WNS (ps) Setup TNS (ns) Hold (ps)
====== ============== ============== ==========
SS     -1,797.0       -7,166         +27.9
TT     -1,135.2       -3,483         +16.3
FF     -772.2         -1,728         +5.2
====== ============== ============== ==========

Hold is met at every corner after the ECO, against -50.4 ps at FF before it. Setup is unchanged, since the miss lies in the RTL.

Sign-off run, partial
---------------------

``signoff run signoff/voq_slice.toml -D rev=base -j 8`` on this build, in a worktree of ``d60082c`` with its own RTL, bench and pending rows, had judged these checks when this record was written; the rest were still running::

    PASS  lock, placement, grid, crossings, design, lvs, equiv, parasitics, macros, corners,
          exceptions, sdc, drc, routing
    FAIL  size         82422 cells (at most 78000), buffers and ties aside; 52000 planned
    FAIL  structure    2 combinational loops; 16 constant outputs (req_data[127..132] and more)
    FAIL  electrical   slew: 95 pins over at SS, worst 0.361 ns (at most 0.32); 179 at FF,
                       the scan enable of grant-context held words
    FAIL  slack        setup/func/SS -1.797 ns, bank 0's read data to its write buffer's
                       clock gate, 8938 of 24990 endpoints; output_setup to scan_out[0] -13.6 ps
    FAIL  constrained  loops/func and loops/shift: 2 arcs cut without set_disable_timing
    FAIL  clocks       port skew 143 ps at SS against 47 ps (1196 of 4357 port registers);
                       clock slew 94 ps at TT against 60 ps at 21 flops
    FAIL  gatesim      the synthesized and final netlists fail workload, closes, review and
                       random with some of the seeded initial values and with all ones
    FAIL  bench        the RTL of d60082c, as the bench record lists
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)

The loops are those of the second-word arbitration that the current RTL no longer has (bench record). The gate-level failures under seeded initial values, which the RTL bench does not show, point at registers whose value before their first load matters, and were not traced further. None of these failures stands in ``signoff/pending`` yet, since the run was on the older RTL and had not ended.
