Slice timing at commit e12dfa9
==============================

At ``3b26caf`` the 24 lead registers were the worst endpoints (-1,230 ps), behind a chain of adder cells that followed the offset loop, although each lead is formed for every outcome of the loop from registers and the outcome selects it only at the end. The coarse netlist of ``3b26caf`` (Yosys up to its ``share`` pass, unpacker alone) shows why. ``opt_merge`` joins the reads ``context_cells[start_index]`` and ``context_cells[target_index]`` of the burst registers with the same reads in the four lead cases, and ``share`` then merges the two reads into one, whose address is selected by an activation function of ``start`` and ``join_burst``::

    Found 1 candidates: $15741
      Analyzing resource sharing with $15741 ($memrd_v2):
      Found 43 activation_patterns using ctrl signal { ... \start \join_burst \target_new ... }.
      According to the SAT solver this pair of cells can be shared.
      New cell: $auto$share.cc:711:make_supercell$54316 ($memrd_v2)

Of the seven reads of ``context_cells`` that feed the lead sums, only this merged one lies in the forward cone of ``window_used`` and ``offset`` (``select`` with the flip-flops as stops), so every lead sum waited for the end of burst. Commit ``e12dfa9`` reads both counts by AND-OR trees on the decoded indices. Timed with OpenSTA on the synthesized netlist without wires, the worst lead path goes from -1,133 ps to -459 ps.

Every log of the bench's 12 runs and of the random run with seeds 1 to 60 equals that of ``3b26caf``, apart from the simulator's own time lines. The aging patch applies.

From ``3_place.summary.rpt`` of ``make slice-place THREADS=3``::

    tns max -3020478.00
    wns max -953.50
    Design area 23742 um^2 77% utilization.

The worst endpoint per group, from the placed databases of each commit:

================================ ================ ================ ================
Placed, SS                       7a89cc6          3b26caf          e12dfa9
================================ ================ ================ ================
worst setup slack                -1,088 ps        -1,230 ps        -954 ps
total setup slack                -3,691 ns        -3,036 ns        -3,020 ns
synthesized cells                115,688          122,664          121,911
lead registers                   none             -1,230 ps        -691 ps
close queue registers            -1,078 ps        -986 ps          -954 ps
packer view registers            -1,087 ps        -1,003 ps        -949 ps
bank address pins                -1,035 ps        -933 ps          -933 ps
contexts' close records          -1,084 ps        -964 ps          -922 ps
contexts' tail copies            -1,084 ps        -954 ps          -908 ps
allocator free words and rows    -1,088 ps        -964 ps          -910 ps
window words                     -975 ps          -810 ps          -744 ps
``gnt_ready``                    -917 ps          -892 ps          -732 ps
offset loop                      -733 ps          -595 ps          -611 ps
================================ ================ ================ ================

Every one of the 200 worst endpoints now starts at a bank's read data, as at ``7a89cc6``. Grouped by end they are the packer's close queue, view, hold and write registers (180), the contexts' close records (10), the bank address pins (7), the allocator's free words (2) and ``link_write_queue``. The worst path takes 240 ps to the bank's output and 46 cells from there::

    Startpoint: u_bank_ctl.u_bank_3.u_macro.u_macro
    Endpoint: u_packer.cq_body[1][8]$_DFFE_PP_
      239.80  239.80 v u_bank_ctl.u_bank_3.u_macro.u_macro/rd_out[119] (fakeram_256x128)
    ...
                       1823.86   data arrival time
                        -953.50   slack (VIOLATED)

The link, the slot ends and the class of the arriving word decide the contexts' next reads, which decide the unpacker's use of the open-word port, and the packer's close decision waits for that use. Synthesized alone, with the grant and want nets kept and the bank words arriving at a fixed time, the unpacker's port grants settle 726 ps after the bank words (no wires). A variant in which an arriving link could read the open-word port only in the next cycle, from the held word, was run on the bench and not committed. It fails 68 of the 72 runs, because an idle slice then answers a grant whose head links to the open word in 6 cycles instead of 5, and a burst that reaches its open word loses a cycle. The open-word port therefore stays in the cycle of the arrival.

.. image:: pictures/slice_place_e12dfa9.png
   :width: 400

Not run: the SLVT share, the top's placement on this slice and every stage after placement.
