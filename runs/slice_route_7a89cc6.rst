Slice of 7a89cc6 to detailed routing
====================================

``make slice-gds slice-handoff THREADS=8`` on the RTL of commit ``7a89cc6`` (bench 14 of 15 items at both levels, the random run passing with seeds 1 to 60) ran synthesis, floorplan, scan flop swap, power grid, placement, chains and clock tree. The flow's stages from the clock tree on are those of ``52ad4cb``. All figures are at SS with OCV and uncertainty, from each stage's summary report, and hold is the worse of SS and FF.

Stages
------

.. image:: pictures/slice_place_7a89cc6.png
   :width: 480

Synthesis gave 115,688 cells (19,954 um2), against 110,320 for the RTL of ``6fb403a``. The closing word's pending pair and the next burst's linked read account for the difference.

=============== ========= =========== ========= ===========
Stage           WNS (ps)  TNS (ns)    Hold (ps) Utilization
=============== ========= =========== ========= ===========
placement       -1,088    -3,691      +35.8     74%
clock tree      -1,231    -4,020      +8.7      79%
=============== ========= =========== ========= ===========

The worst placed paths start at a bank's read data (``rd_out[117]``, the word's slot count) and pass about 40 levels of logic into the allocator's ``free_words``, the packer's ``view_header`` and the grant contexts' ``context_tail``. This is the chase of an arriving word's link and class, which the restructure of review finding R12 registers at the word's arrival.

The clock tree stage inserted 7,959 hold buffers. Most of them sit on the scan paths, where the SI pin's hold time at FF (34 ps) exceeds the register's clock-to-output (38 ps) less the uncertainty and margin, so nearly every register-to-register shift path needs one.

Clock wires round the banks
---------------------------

The first run, with the flow of ``0fb4106``, read hold -173 ps at FF after global routing, against +8.9 ps after the clock tree. The worst path ended on bank 2's write buffer, whose leaf net added 170 ps of wire delay at FF. That net drives 15 registers in the 25 um strip between bank 2 and bank 3, but the tree builder had placed its buffer at x = 143.5 um, on the other side of bank 2 (x = 146.5 to 163.3 um). The net's global route went 56 um up beside the bank, over it on M6 at y = 79 um and down again, about 150 um in all. The hold repair of the global routing stage then ran for over 100 minutes on one thread in the incremental router and was stopped.

The banks obstruct M1 to M4, M5 runs vertically and the slice is routed up to M6, so a wire that crosses a bank from west to east has M6 alone above it. Banks 2 and 3 face each other across the strip, which holds both write buffers and both banks' pins, and every wire between the core and the strip crosses bank 2. The detour is read as M6 over bank 2 being taken by that traffic, which was not measured edge by edge.

Three changes were tried on the same placed database. None is kept.

============================================================== ================== ========================================
Change                                                         Hold before repair Note
============================================================== ================== ========================================
flow of ``0fb4106``                                            -173 ps            bank 2 write buffer leaf, 170 ps of wire
clock buffer moved to its sinks when a macro lies between      -187 ps            72 of 3,054 moved; the same leaf, now
(``52ad4cb``)                                                                     with registers on both sides of bank 2
clock nets allowed on M2 and M3 as well (global routing only)  -373 ps            the same leaf, 401 ps through buffer
                                                                                  and wire
clock nets split where their sinks lie across a macro          -292 ps            73 nets, 291 sinks; the new buffers'
(not committed)                                                                   inputs cross the bank instead
============================================================== ================== ========================================

The registers of bank 2's write buffer are placed on both sides of the bank, since their data comes from the core and leaves at the bank's pins in the strip. On the placed database, 85 of bank 2's 560 write buffer registers and clock gates lie west of the bank, away from its pins, and 96 of bank 1's lie west of or above it, while banks 0 and 3, at the die's edges, have all of theirs beside their pins. A leaf of the gated tree then serves registers on both sides, and any buffer or clock gate among them has a wire across the bank. Bank 1's pins face the strip between banks 0 and 1, but 464 of its write buffer registers lie east of it in the core, so their data wires to the pins cross bank 1 on M6 as well. Moving every write buffer register and clock gate to its bank's pin side after global placement (a trial script outside the repository, 634 moved, 548 of them bank 1's) left placed timing as it was (-1,088 ps, TNS -3,708 ns), but the clock tree stage then stopped in legalisation (DPL-0036), because the strip between banks 0 and 1 had to take both banks' write buffers and their hold buffers. The fix is therefore still open. Holding bank 2's write buffer in the strip beside its pins, and bank 1's on the core side with its pins reached over M6, or turning bank 1 so that its pins face the core, are the next trials, judged at global routing with M6's use over banks 1 and 2 read from the congestion map.

With the flow of ``52ad4cb``, the hold repair of the global routing stage found 920 endpoints, inserted 12 hold buffers and stopped with RSZ-0064, and repair_design inserted 366 buffers on 209 nets for slew. A full second pass of global routing after the repair, in place of the incremental one, was still removing overflow in its 54th extra iteration after 29 minutes (the first pass needed 13) and was stopped (``54305a7`` restores the incremental pass). The incremental pass was stopped in turn once the cause above was found.

Not done
--------

Global routing of this slice did not finish, so there is no routed database, ECO, fill, GDS, hand-off view or sign-off run of the current RTL. The size check was run on the synthesized netlist (``signoff run signoff/voq_slice.toml --only size``) and fails with 102,850 cells against 78,000.
