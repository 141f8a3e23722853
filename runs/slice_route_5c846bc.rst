Slice of 7a89cc6 on the outline for revision aging
===================================================

The slice's outline was set from revision aging's synthesis at the RTL of ``7a89cc6`` (135,226 cells, 16,063 um2 of cells against base's 13,625), as the plan derives it: 256.18 by 203.58 um, for 55% after routing with revision aging. The bank channels were widened from 25 to 30 um and the placement density lowered from 0.65 to 0.55. ``make slice slice-gds slice-handoff SLICE_FINAL_FROM=5_2_route THREADS=8`` then ran on the RTL of ``7a89cc6`` with the flow of ``5c846bc``. Figures are at SS with OCV and uncertainty, from each stage's summary report, and hold is the worse of SS and FF.

.. image:: pictures/slice_place_5c846bc.png
   :width: 480

Write buffers beside their banks
--------------------------------

The first run (flow of ``32b1cc7``) moved every register and clock gate of each bank's write buffer into the channel beside the bank's pins after global placement, so that no gated clock leaf would serve registers on both sides of a bank. Placement and the clock tree went through (-1,170 ps placed, -1,216 ps after the tree), but global routing was still removing overflow in its 44th extra iteration after an hour and was stopped. A global route without extra iterations on the placed database gave 59,008 overflow, 34,865 of it over bank 1 and 21,270 over bank 2, where only M6 crosses a bank and a gcell holds six wires. The wires were the held words of banks 1 and 2. The four entries of a write buffer are read by the unpacker, which sits in the core, so a buffer in the channel of an inner bank sends 512 wires across that bank, where the placer had put most of bank 1's buffer behind the bank for that reason.

The flow of ``5c846bc`` keeps each buffer on one side of its bank, but chooses the side by the bank's place: the outer banks (0 and 3) keep theirs in the channel at their pins, and the inner banks (1 and 2) keep theirs behind the bank, next to the core. 358 registers and clock gates were moved, and the same probe gave 25,528 overflow.

=============================================== =============== ========== =========== ==========
Write buffer registers and clock gates          Bank 0          Bank 1     Bank 2      Bank 3
=============================================== =============== ========== =========== ==========
after global placement, on the pin side         557 of 560      71         287         527
after the move of ``5c846bc``, on one side      557 (pins)      560 (core) 560 (core)  560 (pins)
=============================================== =============== ========== =========== ==========

Stages
------

=============== ========= =========== ========== =========== ========
Stage           WNS (ps)  TNS (ns)    Hold (ps)  Utilization Overflow
=============== ========= =========== ========== =========== ========
placement       -1,214    -3,565      +13.7      45%         not run
clock tree      -1,241    -3,871      +5.3       48%         not run
global route    -2,143    -4,863      -147.7 FF  49%         0
=============== ========= =========== ========== =========== ========

The clock tree stage inserted 7,793 hold buffers, nearly all on the scan paths. Global routing removed its overflow in 20 extra iterations and 12 minutes. On the routed parasitics, before repair, setup read -2,330 ps and hold -230 ps at FF. Repair inserted 2,007 buffers on 794 nets for slew and 36 hold buffers, and stopped with RSZ-0064. The incremental global routing after it took under five minutes, where on the 79% outline of ``7a89cc6`` it had not ended after 100.

Two faults of this placement remain after global routing. Registers of one gated group still stand on both sides of an inner bank, now in the unpacker: 29 of the 256 held-word registers of grant context 3 stand in the channel of banks 2 and 3, beside bank 3's read data, and the rest in the core. The branch buffer of their gated tree stands west of bank 2 (x = 188.7 um) and its leaf buffer in the channel (x = 218.1 um), and that wire and buffer take 270 ps at FF. This sets the worst hold (a scan input from bank 3's write buffer, -148 ps after repair). And the paths from the inner banks' held words to the grant contexts' held words and the window run up to 300 um, with slews of 550 to 930 ps on single-drive cells (bank 2's held row to context 5, -2,143 ps)::

    u_bank_ctl.u_bank_2.u_buffer.g_held[3].stored_row[7]$_DFF_P_/QN   44.20 fF  725.07 ps slew  282.64 ps
    _170375_/Y (AO222x2_ASAP7_75t_R)                                   70.49 fF  548.94 ps slew  116.52 ps
    hold72282/Y (BUFx2_ASAP7_75t_R)                                     1.33 fF   69.15 ps slew  743.50 ps
    slack (VIOLATED)                                                                          -2142.79

Detailed routing
----------------

Detailed routing ran on eight threads under the route lock and was stopped by hand in its second iteration, after 41 minutes, with 48.5 GB resident on a machine of 47 GB and the violations not falling. The first iteration ended with 67,174 violations, against 18,854 at the top and none left after the fifth iteration of the slice of ``d60082c`` at 69%::

    Completing 80% with 43137 violations.     elapsed time = 00:19:19, memory = 42541.46 (MB).
    Completing 100% with 55892 violations.    elapsed time = 00:27:37, memory = 44276.21 (MB).
    [INFO DRT-0199]   Number of violations = 67174.
    Completing 30% with 52965 violations.     elapsed time = 00:08:29, memory = 46489.71 (MB).

A second detailed route of the same database on four threads, to write the violation report after two iterations, gave the same 67,174 violations after the first iteration and was stopped in the second at 43.8 GB, when the machine had under 3 GB left, so its report was not written either. The router writes its violation report only at the end, so where the violations lie was not read. The global route's usage was 36% with no overflow, so the count points at local causes. The likely ones are the wires across the inner banks, where only M6 runs east and west and the global route needed 20 extra iterations to fit them, and the tracks beside the bank pins, which the M4 guards of the routing settings narrow. Neither was measured. The placement also leaves the north-east quarter of the outline empty, since the density of 0.55 packs the logic round the banks' channels.

Not done
--------

The routed database, the ECO, fill, the stream, the hand-off views and the sign-off of this slice. The next run should read the router's violation report on a short detailed route of one bank's channel and crossing, and hold the inner banks' crossings down further, for example by keeping the outer banks' held-word readers north of the channels.
