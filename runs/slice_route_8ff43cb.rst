Slice of 8ff43cb rebuilt on the grown outline
=============================================

The slice was rebuilt from an empty build folder with ``make slice`` and then ``make slice-gds slice-handoff SLICE_FINAL_FROM=5_2_route THREADS=8``, on the RTL and flow of ``8ff43cb``. That RTL is the merged one of ``d561595`` (the enqueue changes of ``605f9a1`` and the unpacker and packer restructure of ``03de480``), so this is the first layout of it. The outline, channels and placement density are those of ``5c846bc`` (256.18 by 203.58 um, bank channels of 30 um, density 0.55). Figures are at SS with OCV and uncertainty, from each stage's summary report, and hold is the worse of SS and FF.

.. image:: pictures/slice_place_8ff43cb.png
   :width: 480

Stages
------

=============== ============ ========= =========== ========== =========== ========
Stage           Run time     WNS (ps)  TNS (ns)    Hold (ps)  Utilization Overflow
=============== ============ ========= =========== ========== =========== ========
synthesis       26 min       n/a       n/a         n/a        n/a         n/a
placement       64 min       -1,130    -3,809      +13.6      47%         not run
clock tree      50 min       -1,193    -4,029      +6.6 FF    50%         not run
global route    16 min       -1,779    -5,074      -366 FF    not read    0
after repair    135 min      -1,480    -4,868      -128 FF    51%         0
=============== ============ ========= =========== ========== =========== ========

The global route row is before repair (``5_1_grt_before_repair``), and the next row is the whole stage with its repair (``5_1_grt``). Synthesis gave 123,477 cells (20,868 um2, of which 18% sequential), against 115,688 at ``7a89cc6``. The chains hold 12,962 flops, 1,620 or 1,621 a chain. The clock tree stage found 3,474 hold endpoints at FF and inserted 8,266 hold buffers, almost all on shift paths. Global routing removed its overflow in 16 extra iterations.

The placed slack is 84 ps better than at ``7a89cc6`` on the same outline (-1,214 ps) and 221 ps worse than the restructure gave on the earlier outline (-909 ps at ``03de480``). The worst path is still the link chase, from bank 2's read data through 44 cells to bank 0's address pins::

    u_bank_ctl.u_bank_2.u_macro.u_macro/rd_out[119] (fakeram_256x128)       239.80    239.80
    _128759_/Y (INVx1_ASAP7_75t_R)                                          132.74    372.54
    ...
    _139657_/Y (NAND2x1_ASAP7_75t_R)                                        130.65   1835.51
    u_bank_ctl.u_bank_0.u_macro.u_macro/addr_in[3] (fakeram_256x128)          0.80   1992.67
    slack (VIOLATED)                                                                -1129.67

The next endpoints are bank 0's write buffer row and grant context 2's close record and copy registers, all within 40 ps of the worst. The clock tree leaves 313 ps of skew between a context's pair register (533 ps) and the gated tree of context 3's word (248 ps).

Hold repair after global routing
--------------------------------

On the global route's parasitics, 1,686 endpoints missed hold at FF, the worst a scan input of grant context 0's held word (``u_unpacker.g_context[0].held_word[0][184]/SI``, -365.7 ps), where the clock tree stage had left +6.6 ps on its own wire estimates. The stage repairs hold inside the incremental global route, and a stack of the running process showed the global router rerouting after every inserted buffer (``RepairHold::makeHoldDelay``, ``EstimateParasitics::updateParasitics``, ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::getOverflow2D``). Repair of slew inserted 1,483 buffers on 716 nets, and the hold repair then ran for about 70 minutes, inserted 203 hold buffers and stopped with RSZ-0064, leaving -127.8 ps at FF and -79.2 ps at SS (TNS -8.5 ns). At ``5c846bc`` the same repair needed only 36 buffers, because hold there read -230 ps on a few endpoints. The gap between the tree's estimate and the routed clock wires of the gated trees is the cause to look at, rather than the repair's speed.

Memory
------

Detailed routing of the slice of ``5c846bc`` peaked at 48.5 GB, more than the machine's 47 GB, and the machine has no swap of its own. A swap file of 40 GB was added on the machine for this run. It is not part of the repository, and the detailed routing stage needs about 50 GB of memory with it or without it.

Not done
--------

Detailed routing was started at the end of the stage, paused for 47 minutes while a clean-clone CI run held up to 36 GB, and stopped by hand after about 30 minutes of running, a tenth of the way through its first iteration with no violation counted yet and 15 GB in use, since it could not end within the time left. Fill, the stream, the hand-off views and the slice's sign-off have not been run on this RTL. The RTL of ``7d72406`` (the random run's fixes in the unpacker) is newer than this build and has not been synthesized or placed.
