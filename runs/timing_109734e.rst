Slice timing at commit 109734e
==============================

Commits ``61fab62`` and ``109734e`` restructure the bank read arbitration and the write buffers' drain, the first steps of the restructure that review finding R12 plans. Both keep the cycle-level behaviour: the 12 bench runs of ``signoff run signoff/voq_slice.toml --only lock,design,bench -j 2`` print logs equal line for line to those of ``9367b3b``, with the same 10 passes, the same misses (``closes``, ``review``) and the same figures (``enqueue_pct`` 99.737, ``request_pct`` 100, ``grant_latency_max`` 6).

The write buffer writes its oldest word to the bank in a cycle without a read and shifts it out one cycle later, so the read enable, which comes from the arbitration late in the cycle, reaches only the macro's pins and one flag. Before, it selected the shift of all four 136-bit entries and their clock gates. In the unpacker, each read names one port as a one-hot vector and the grants of a port are exclusive, so each bank's row is an AND-OR rather than a priority chain. The use of a bank that a second word wants is taken from the urgent reads and the new head read alone, which is exact because such a bank is closed to every other read. Each context's ring position is a register, the leads are summed over the contexts ahead at once, and the links of arriving words are taken from the bank outputs by an AND-OR on registered selects and classed apart from the registered addresses.

Both netlists were synthesized by ``make slice-synth THREADS=4`` and timed in OpenROAD at SS with the func constraints after ``repair_design`` with a fanout limit of 16 and no wires (a script in the build folder, not part of the repository). Without that repair, unbuffered nets of a fanout of 40 and more take over the report. These figures are estimates to compare the two netlists. Placement adds wire delay to them.

================================= ================================= =======================
Figure                            9367b3b                           109734e
================================= ================================= =======================
synthesized cells                 105,498                           103,517
worst setup slack                 -1,575 ps                         -1,186 ps
total setup slack                 -6,847 ns                         -2,212 ns
bank output to next bank address  1,501 ps, 39 cells                1,246 ps, 30 cells
worst group after the state write -1,575 ps (context close records) -714 ps (``gnt_ready``)
write buffer entries (bank 1)     1,495 ps arrival                  446 ps arrival
================================= ================================= =======================

The required time at a bank's address pins is 863 ps, so the chase path is still 383 ps long before wires. It starts at the registered control now (``context_age``) and runs through the lead and urgency of each context into the per-port grants, since these are still formed in the cycle. The next step is to register lead and urgency, formed for each outcome of the offset loop as admission is. The worst endpoints of both netlists (-1,186 and -1,195 ps) are the state macro's write data behind a NAND2x1 that drives 44 loads and that the repair without placement leaves alone. It was not among the worst paths of the placed slice of ``7ce87d9``.

Registering ``rst_n`` for each unit at the slice port (R14) was built and not kept. The runs that pass without it passed, except ``random``, whose traffic shifts by the cycle of the later release: a grant there sent its first request 7 cycles after it was due to be taken (top grant 382, taken by 408). This looks like the head-read conflict of R13, which has not been traced.

The slice of ``109734e`` was then placed by ``make slice-global THREADS=4`` and ``make slice-place THREADS=4`` on the floorplan of ``7ce87d9``. From ``3_place.summary.rpt``::

    tns max -3404694.00
    wns max -879.32
    Design area 21195 um^2 69% utilization.

.. image:: pictures/slice_place_109734e.png
   :width: 400

================================ =============================== =========================================
Placed, SS                       7ce87d9                         109734e
================================ =============================== =========================================
synthesized cells                104,355                         103,517
worst setup slack                -1,494 ps                       -879 ps
total setup slack                -6,419 ns                       -3,405 ns
bank output to next bank address 2,357 ps arrival                1,559 ps arrival (-696 ps)
write buffer entries             -1,470 to -1,484 ps             +154 ps
worst path                       bank 3 output to bank 1 address ``gnt_data`` to ``gnt_ready`` (admission)
================================ =============================== =========================================

The worst endpoints after placement are now the admission's ``gnt_ready`` from the grant port (-879 ps), the packer's open-word view registers from ``query_queue`` (-843 ps) and the contexts' held words (-819 ps), ahead of the chase into the bank address (-696 ps, from the placement's wire estimates in a session of its own). The chase figure of ``7ce87d9`` is its arrival as its record gives it. Hold stays at +13.2 ps. Cells are 104,355 against 103,517 because the RTL of ``9367b3b`` had grown to 105,498 since ``7ce87d9``. The size check's 78,000 is still far off.

Not done: R11, R13, registered lead and urgency, fixed slots, a next read address registered at each arrival, and anything after placement. The SLVT share was not measured.
