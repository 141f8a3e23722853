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

The first run of this RTL, with the flow of ``0fb4106``, read hold -173 ps at FF after global routing, against +8.9 ps after the clock tree. The worst path ended on bank 2's write buffer, whose leaf net added 170 ps of wire delay at FF. That net drives 15 registers in the 25 um strip between bank 2 and bank 3, but the tree builder had placed its buffer at x = 143.5 um, on the other side of bank 2. The net's global route went 56 um up beside the bank, over it on M5 and M6 and down again, about 150 um in all. The hold repair then ran for over 100 minutes on one thread in the incremental router and was stopped.

The clock tree stage now moves a clock buffer to the middle of its sinks when a macro lies between them, which moved 72 of 3,054 buffers (2,070 um in all). The global routing stage routes in full after its repair instead of incrementally. On the new tree, bank 2's write buffer still shows a long leaf net after global routing (hold -187 ps before repair, 132 ps through the leaf buffer and 114 ps of wire), so the strip between the banks is still routed round for the clock. The clock nets are held to M4 and above, and M4 in that strip carries the pins of both banks. The hold repair needed only 12 buffers.

Not done
--------

Global routing, detailed routing, the ECO, fill, GDS, hand-off views and the sign-off run of this slice were still running when this record was written.
