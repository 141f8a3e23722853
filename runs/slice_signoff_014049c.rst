Whole sign-off of the frozen RTL's slice, commit 014049c
========================================================

The final database, stream and hand-off views of run record slice_eco_014049c were signed off in the main checkout with ``signoff run signoff/voq_slice.toml -D rev=base -j 7``, beside the top's detailed routing. The project's shift simulation (``make slice-scan-shift``) ran beside it.

Shift simulation
----------------

The shift simulation of the hand-off netlist passes, with every flop on a chain::

    chain 7: 1625 flops
    scan shift: PASS, 12993 flops in 8 chains

Results
-------

The run ended after 2 h 50 min with its verdict::

    SIGNOFF OPEN voq_slice-base (not signed off): 18 passed; open: coverage, mutants, gatesim, size, rtl, ir,
        slack, clocks, electrical, record

Every check that fails stands in signoff/pending. By check:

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
bench       PASS   15 of 15
lvs         PASS   7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
macros      PASS   11 of 11
parasitics  PASS   3 of 3
corners     PASS   11 of 11
exceptions  PASS   3 of 3
constrained PASS   19 of 19
sdc         PASS   20 of 20
size        OPEN   113,460 cells, buffers and ties aside, against 78,000 (listed)
coverage    OPEN   the random run fails in the coverage build, so no figure (listed)
electrical  OPEN   796 pins over the 320 ps slew limit at SS, worst 1,347 ps
slack       OPEN   13 of 36 items fail: setup -1,798 ps at SS, hold -61 ps (SS), -90 ps (TT), -106 ps (FF),
                   output setup -30 ps at ``scan_out[0]``, pulse width -274 ps at 6 clock pins
clocks      OPEN   clock pin slew 720 ps at TT against 60 ps at 59 pins; port skew passes
drc         PASS   3 of 3, 110 of the die's 546 windows, 49,339 markers in 14 rules that stock blocks break too
routing     PASS   5 of 5
gatesim     OPEN   23 of 24: the random run fails on the final netlist from every start (R13's late start)
mutants     OPEN   25 of 30 over all modules (85% required), survivors 8, 20, 21, 26, 28, 90, 96, 104, 107
rtl         OPEN   4 of 6: 4,346 of 12,045 registers and 142 of 994 macro inputs not proved, unpaired array elements
power       PASS   3 of 3, 79.7 mW at TT on the workload run (an estimate, the macros having typical views only)
ir          OPEN   static drop 0.93% on VDD and 0.89% on VSS against 0.5%, worst at the state macro
record      OPEN   runs/signoff.csv has no row for the slice; the run was made without --record
levels      N/A    no hardened block inside the slice
=========== ====== ===========================================================================================

Setup, hold and pulse width::

    setup/func/SS: -1.7982 ns, u_bank_ctl.u_bank_3.u_buffer.count[2]$_SDFF_PN0_/QN to
        u_unpacker.g_context[0].held_word[0][202]$_DFF_P_/D; 5666 of 27396 endpoints miss
    hold/func/FF: -0.10604 ns, u_unpacker.g_context[1].held_word[0][86]$_DFF_P_/QN to
        u_unpacker.g_context[0].held_word[0][86]$_DFF_P_/SI; 168 of 27396 endpoints miss
    pulse_width/func/SS: -0.27405 ns, u_bank_ctl.u_bank_3.u_buffer.g_held[1].stored_word[1]$_DFF_P_/CLK

Causes
------

Setup is the link chase of review finding R12, now from bank 3's write buffer count into grant context 0's held words. The ECO's threshold swaps and hold buffers cost it 76 ps. The hold misses are scan inputs between the grant contexts' held words, which the ECO's buffers did not close because they were sized on wire load models before their nets were routed (run record slice_eco_014049c). Compared with the slice of ``8ff43cb`` without an ECO, hold at FF went from -122 ps on 251 endpoints to -106 ps on 168, and port skew now passes.

The worst pulse width and the worst clock slew are at the same clock pin of bank 3's write buffer, ``g_held[1].stored_word[1]`` (720 ps of slew at TT, 59 clock pins over the limit in all); the clock nets behind them were not traced for this record. The worst data slew is at a BUFx2 of the placement's repair, ``place40997``, that drives six gates up to 33 um away (1,347 ps at SS). The ECO's slew repair buffered 177 nets on the routed parasitics, before about 27,000 nets were routed again.

Gate-level runs and record
--------------------------

The gatesim runs of the final netlist that fail are the random run's, from cycle 5081 or 5143, with the late start that the coverage build also shows; on the synthesized netlist every run passes. runs/signoff.csv has no row for the slice yet, since the run was made without ``--record``. The static drop is unchanged from the slice of ``8ff43cb``, at the same power.
