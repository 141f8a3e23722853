Slice from synthesis to routing at commit d60082c
=================================================

The slice RTL of commit ``d60082c`` was built from a clean build folder with ``make THREADS=8 slice`` and then taken on through the scan chains, clock tree, global routing and detailed routing (``make THREADS=8 slice-chains slice-cts slice-grt slice-route``, detailed routing under the route lock). Timing is at SS for setup, with the 5% derates and 28 ps of setup uncertainty, and at SS and FF for hold once the tree is built, with port delays counted from the mean clock arrival.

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
