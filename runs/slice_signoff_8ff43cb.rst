Whole sign-off of the routed slice of 8ff43cb
=============================================

The routed, filled and streamed slice of ``8ff43cb`` (run record slice_detail_8ff43cb) has now been through every check of its sign-off. The first run (``signoff run signoff/voq_slice.toml -D rev=base -j 4``) was stopped once design, structure, placement, crossings, grid, equiv, lvs, size, bench and coverage had ended. The other checks were then run on the same database in a run of their own with ``--only`` and ``-j 4``, and power and ir once more with the configuration's patience at 3 (see below). All runs were made in a checkout of ``8ff43cb``, which has no lock folder beside it, so lock was not compared. The ECO stage had not been run on this database.

Results
-------

=========== ====== ===========================================================================================
Check       Result Items and figures
=========== ====== ===========================================================================================
design      PASS   14 of 14
structure   PASS   7 of 7
placement   PASS   4 of 4
crossings   PASS   2 of 2
grid        PASS   7 of 7
equiv       PASS   6 of 6, compared with scan_en = 0
lvs         PASS   7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
routing     PASS   5 of 5, 161,486 signal nets, no open, short or rule violation, none above M6
drc         PASS   3 of 3, 258 rules on 110 of the die's 546 windows, 50,208 markers in 14 rules that stock blocks break too
macros      PASS   11 of 11
corners     PASS   11 of 11
parasitics  PASS   3 of 3, 159,648 loaded nets with parasitics at each corner
sdc         PASS   20 of 20
constrained PASS   19 of 19
exceptions  PASS   3 of 3, two exceptions, each with its reason
size        OPEN   109,910 cells, buffers and ties aside, against 78,000 (listed)
bench       OPEN   14 of 15, the review run's rate case (listed at ``8ff43cb``)
coverage    ERROR  stops at the failing review run (listed)
mutants     ERROR  with no mutant on, the review run fails (listed)
gatesim     FAIL   22 of 24, the review run's rate case on the synthesized and the final netlist, every other run passes from three random starts and from all ones
slack       FAIL   23 of 36: setup -1,523 ps at SS (6,019 of 27,335 endpoints), hold -77 ps at SS and -122 ps at FF, pulse width -307 ps on one clock pin
clocks      FAIL   6 of 10: port skew 66 ps at SS against 47 ps (1 of 412 port registers), clock pin slew 749 ps at TT against 60 ps (4 pins)
electrical  FAIL   7 of 13: 849 pins over the 320 ps slew limit at SS, worst 986 ps
rtl         FAIL   4 of 6: 180 of 180 outputs proved, 4,334 of 12,052 registers' next states and 142 of 994 macro inputs not matched
power       PASS   3 of 3, 80.1 mW at TT on the workload run (an estimate, since the macros have typical views only)
ir          FAIL   0 of 2, static drop 0.93% on VDD and 0.89% on VSS against the slice's 0.5%, worst at the state macro
record      ERROR  runs/signoff.csv has no row for the slice
levels      N/A    no hardened block inside the slice
=========== ====== ===========================================================================================

Causes
------

Setup is the known miss of the link chase, from a bank's read data into the unpacker and the enqueue path (``u_bank_ctl.u_bank_2.u_macro.u_macro/rd_out[117]`` to the clock gate enable of ``u_enq_in.g_entry[1]``), which review finding R12 is to shorten. Shift mode meets setup by 2.7 ns at SS.

Hold misses at every corner start and end on scan inputs of the grant contexts' held words (``u_unpacker.g_context[0].held_word[0][61]`` to ``g_context[1].held_word[0][81]/SI``, -122 ps at FF, 251 endpoints). They are the hold left by global routing (-128 ps at FF), which the ECO stage repairs on extracted parasitics and which was not run.

The pulse width, the clock slew and most of the slew misses have one cause: a few nets that the global routing stage's repair left long after detailed routing moved their wires. The worst slew is on ``net49359``, a BUFx3 that drives 17 AO21 inputs (986 ps at SS). The clock pin of ``u_unpacker.g_context[0].held_word[0][184]`` sees 749 ps at TT, the register of grant context 0 that lies across bank 2 from the rest of its gated group (the placement named in the README). The ECO stage's repair of slew on extracted parasitics was not run.

The rtl check proves every output equal to the RTL, but pairs only part of the registers. 998 registers of the RTL and 971 of the final netlist have no partner, and the cones that read them are not proved. The unpaired registers are elements of unpacked arrays, whose names differ between the two netlists (``u_alloc.freed_valid[0]`` in the RTL and ``u_alloc.freed_valid[0][0]`` in the final netlist, ``u_packer.cq_address[1][9]`` against registers named ``_229323_`` and so on). The names were read from the check's list of points, and the naming was not traced further into synthesis. equiv, which compares the final netlist with the synthesized one, passes.

power and ir did not run in the second run, because the check's Verilator build of the activity bench on the final netlist had not ended after 60 minutes on a machine that was also routing. The configurations now set patience to 3, and a third run (``--only power,ir``) built it in 89 minutes (5,331 s, one thread)::

    PASS  power        3 of 3 items passed, 8404 s
    FAIL  ir           0 of 2 items passed, 9389 s
            fail drop/VDD: 0.92886 % (at most 0.5), 6.5 mV at u_state_ctl.u_state.u_macro (38.3, 106.368)
            fail drop/VSS: 0.88814 % (at most 0.5), 6.22 mV at u_state_ctl.u_state.u_macro (38.3, 105.984)

The workload draws 80.1 mW at TT (46.1 mW internal, 12.8 mW switching, 10.0 mW in the clock network, 1.1 mW leakage), nearly three times the 28 mW a slice on which review finding R10 shared the drop out between the levels. The worst drop lies at the state macro in the slice's north-west corner, 2 mW by the specification's figure for a 128x64. Both follow the slice's size, which is 2.4 times the plan's estimate of cells. A grid denser over the north-west macros or a power estimate of a smaller slice would be needed to meet 0.5%, and neither was tried. The summed drop over both levels needs the top's ir as well, which has not run.

Placement of the merged RTL
---------------------------

The RTL of ``7df8a1a``, which holds the new credit rule and the unpacker fixes of run record random_cb84196 but not the link record of bench_e20a22a, was synthesized and placed on the same outline with ``make slice THREADS=4``. It has 127,382 cells at synthesis and places at -1,092 ps (TNS -3,813 ns) with hold +30.6 ps and 48% utilization, against -1,134 ps at ``b57b45b``. The credit rule took adders out of the admission accounts, and the placed worst slack moved by 42 ps, within the spread of earlier placements of the same outline.

ECO on the routed slice
-----------------------

The ECO stage (``make slice-eco THREADS=4``) was later started on this database. Its extraction and its global routing session ran to the end. On the extracted parasitics it found 218 slew misses, which 40 buffers and 4 resized cells repaired, and hold misses on 351 endpoints (-122 ps at FF before the ECO). It moved 44 cells on short paths to a slower threshold of the same footprint and inserted 1,149 hold buffers, and marked 10,917 nets to be routed again::

    round 1: 414 paths under 5 ps, 44 cells moved to a slower threshold
    [INFO RSZ-0046] Found 351 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1149 hold buffers.
    10917 nets routed again

Its detailed routing session reads the whole slice, and it held 34 GB after 16 minutes, at a fifth of its first pass, with no violation so far. With the top's detailed routing beside it the machine had no memory left, so the session was first held and then stopped, and the ECO has no routed result.

Not done
--------

The ECO's detailed routing did not end, so the hold, slew and clock pin misses above stand. The record check needs a committed row in runs/signoff.csv, which was not written for a database of an earlier RTL. The RTL of this database lacks the unpacker changes since ``8ff43cb`` and the credit rule of run record bench_54adf7c, so bench, coverage, mutants and gatesim judge an RTL that main no longer has.
