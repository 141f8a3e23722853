Cloned rib buffers of the top's clock tree, commit 005bd2a
=========================================================

After global routing on the routed slice's hand-off views, hold read -329 ps at SS on 4,077 endpoints (run record top_8ff43cb). A read of the clock tree database of that build showed where the cloned rib buffers stand. The read data gates of columns 4, 5 and 7 have registers both in the middle channel (y about 221 um) and in the band below the keep-out (y about 436 um). The tree builder split each of these gates, and with it the rib buffer that drives it, and placed the clone beside the far group of registers. Each clone took its input from the rib of the other region, so that ``clock_middle_west`` and ``clock_band_west``, whose loads should lie along one channel, each reached 215 um across the upper row of slices::

    clone_1_clock_middle_west_near  at 338.9 436.3  in clock_middle_west_net
    clone_1_clock_band_west_near    at 473.7 221.9  in clock_band_west_net
    clone_1_clock_middle_west_far   at 185.9 435.2  in clock_middle_west_net
    clock_band_west                 at 271.5 436.6  sinks x 134..473 y 221..485

The clock tree repair stage now moves each load of a cloned rib buffer to the leaf net of the nearest ungated register of the load's own region and removes the clone. The log of the run names the three moves::

    moved clone_1_g_column\[4\].u_rdata_gate.u_icg/CLK from clone_1_clock_middle_west_far to clknet_leaf_109_clock_band_west_far_net_regs, 6.5 um away
    moved clone_1_g_column\[5\].u_rdata_gate.u_icg/CLK from clone_1_clock_middle_west_near to clknet_3_0_0_clock_band_west_near_net_regs, 3.6 um away
    moved clone_1_g_column\[7\].u_rdata_gate.u_icg/CLK from clone_1_clock_band_west_near to clknet_1_0_0_clock_middle_west_near_net_regs, 6.1 um away

The run took the chains and tree databases of the build of record top_8ff43cb and ran the clock tree repair stage and global routing again with ``THREADS=4``, in a checkout of ``aa2090e`` with this commit on top, on the same hand-off views of the routed slice of ``8ff43cb``.

.. image:: pictures/top_grt_005bd2a.png
   :width: 600

Results
-------

============================== ===================== =====================
Figure                         before (bfe92c0)      this commit
============================== ===================== =====================
clock tree WNS                 -752 ps               -765 ps
clock tree hold, SS and FF     +15.0 and +9.7 ps     +16.7 and +9.9 ps
hold buffers of the tree stage 10,654                12,120
global routing, before repair  -915 ps                -797 ps
global routing hold, SS        -329 ps               -121 ps
global routing hold, FF        -290 ps               -156 ps
global routing hold TNS        -129.3 ns             -34.3 ns
global routing, after repair   -953 ps, -673.9 ns    -826 ps, -620.6 ns
overflow                       0                     0
============================== ===================== =====================

The worst hold paths now end at the registers of column 4's read data behind the moved gate, from slice 4's ``cfg_rdata``. The gate hangs at a leaf of the band's tree and its own tree of two levels follows, so its registers are clocked about 100 ps after the band's ungated registers::

   65.20 1353.29 ^ clkbuf_leaf_109_clock_band_west_far_net_regs/Y (BUFx8_ASAP7_75t_L)
   33.30 1386.59 ^ clone_1_g_column[4].u_rdata_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   35.43 1422.02 ^ clkbuf_0_clonenet_1_g_column[4].rdata_clk/Y (BUFx12_ASAP7_75t_L)
   37.80 1459.82 ^ clkbuf_1_1_0_clonenet_1_g_column[4].rdata_clk/Y (BUFx12_ASAP7_75t_L)
                   -156.36   slack (VIOLATED)   (FF)

The next worst, near -80 ps at SS, run from column 2's read data registers to the request lanes' retiming registers and to other columns' registers. The rib stages from the quarter buffers still take 150 to 220 ps on their 135 to 270 um wires.

Not done
--------

The stage's hold repair within incremental routing was then tried again on this database, in a copy of the stage that was not committed. It found 2,093 endpoints with hold violations, against 4,077 before, but had not ended after 41 minutes and was stopped, so the stage still leaves hold to the ECO. The database was not routed in detail: the top's detailed routing of this session runs on the global routing of ``bfe92c0``. Repeaters on the long rib wires, and a gate clone hung at the depth of the region's leaves less its own tree, were not tried.
