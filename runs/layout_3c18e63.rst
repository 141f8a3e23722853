Slice and top of the present RTL, and global routing over the inner banks
=========================================================================

The RTL is that of ``3c18e63``, the first layout of the RTL with the slice's discard at its reserve while its grants are disabled (``68642aa``). Both levels were started from an empty slice build in the main checkout, the slice with ``make THREADS=8 slice``, ``slice-cts`` and ``slice-grt``, and the top with ``make THREADS=4 top`` on the placed slice's views. Figures are at SS unless a corner is named, from each stage's summary report.

================================ ======== ========= ============ =========== ==========================
Stage                            Ended    WNS (ps)  Hold (ps)    Cells       Area
================================ ======== ========= ============ =========== ==========================
slice synthesis                  14:48    n/a       n/a          130,460     21,753 um2 of cells
slice placement                  15:33    -1,144.79 +35.75       130,460     25,430 um2, 50%
slice clock tree                 15:49    -1,221.36 +9.77 (FF)   130,460     26,758 um2, 52%
slice global route               17:43    failed    n/a          130,460     1,978,453 um, 120 overflow
top placement                    16:12    -833.56   +42.78       35,669      425,466 um2, 73%
================================ ======== ========= ============ =========== ==========================

The slice's worst path after the clock tree runs from a bank write buffer's held row (``u_bank_ctl.u_bank_2.u_buffer.last_row[2]``) through about 50 levels of the allocator's room, the packer's decision and its stall to the enqueue skid's clock gate (``u_enq_in.g_entry[1].u_gate.u_icg/ENA``), with the clock gate clocked 183 ps ahead of the launching register. The top's worst placed path runs from the grant decoder's push register in the south channel to slice 4's grant queue entries (``u_gnt_decode.push[1]`` to ``u_gnt_decode.g_slice[4].entry[13]``), 353 ps of it on one wire buffer of the crossing.

.. image:: pictures/slice_place_3c18e63.png
   :alt: placed slice of 3c18e63, flops orange and logic blue, the seven macros green

.. image:: pictures/top_place_3c18e63.png
   :alt: placed top of 3c18e63

Global routing
--------------

The stage stopped after 64 extra iterations and 114 minutes, where the slice of ``fccda33`` had needed 23 and 16 minutes::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    M3             1577264        901135           57.13%             0 /  1 / 14
    M4             1348565        607599           45.06%             1 /  1 /  4
    M5             1386751        405699           29.26%             0 /  2 / 54
    M6              963388        235778           24.47%             2 /  0 / 48
    Total          6453810       2797261           43.34%             3 /  4 / 120
    [ERROR GRT-0116] Global routing finished with congestion.

A global route of the same clock tree database with three extra iterations and congestion allowed, run outside the flow to see the map, left 9,050 of overflow, 8,929 of it horizontal, all on gcells over the two inner banks (bank 1 and bank 2), marked red below. Only M6 crosses a bank from west to east. Each pair's pins face the channel between its banks, and every write buffer register of an inner bank is held behind the bank, beside the logic that reads its held words, so every wire of an inner bank's write port and read data crosses that bank, beside the outer bank's read data and held words on their way to the core.

.. image:: pictures/slice_congestion_3c18e63.png
   :alt: gcells with overflow after three extra iterations, over the inner banks

The cause is the floorplan's. The placement of ``fccda33``, which differs little from this one in the pictures, cleared its overflow after 23 extra iterations, so the margin was small.

The inner banks turned to the core
----------------------------------

Commit ``560ac34`` turns each inner bank so that its pins face the core (``MY MY R0 R0`` from west to east) and keeps every bank's write buffer beside its pins, the outer banks' in the channel and the inner banks' in the core, so that only the outer banks' wires cross an inner bank. The same synthesized netlist was placed again from the floorplan in a build of its own with ``THREADS=6``, and its clock tree database went through the same three-iteration global route and then through the stage itself.

=============================================== ==================== ====================
Figure                                          pins to the channel  inner banks to core
=============================================== ==================== ====================
placed WNS                                      -1,144.79 ps         -1,172.28 ps
WNS after the clock tree                        -1,221.36 ps         -1,202.95 ps
hold after the clock tree (FF)                  +9.77 ps             +9.86 ps
overflow after three extra iterations           9,050                2,253
wire after three extra iterations               1,720,467 um         1,635,462 um
global routing stage                            stopped, 120 after   no overflow after 15
                                                64 iterations        iterations, 11 minutes
wire at the end of global routing               1,978,453 um         1,738,375 um
WNS before the hold repair                      not reached          -1,691.72 ps
hold before the hold repair (SS)                not reached          -264.22 ps
WNS after the hold repair                       not reached          -1,419.11 ps
hold after the hold repair (worse corner)       not reached          -41.77 ps (+7.81 at SS)
=============================================== ==================== ====================

The remaining overflow of the three-iteration route lies over the east inner bank (bank 2), marked red below, because the held words of bank 3 come from the packer at the west of the slice and cross bank 2 on their way to the channel. The stage cleared it. The floorplan check and the early sign-off pass on the new placement (4 checks passed, 56,728 timed endpoints).

.. image:: pictures/slice_place_560ac34.png
   :alt: placed slice with the inner banks facing the core, each write buffer beside its bank's pins

.. image:: pictures/slice_congestion_560ac34.png
   :alt: gcells with overflow after three extra iterations, over bank 2 only

The rtl check on the new synthesis
----------------------------------

The sign-off's rtl check was run on the placed and chained slice of this run (``3_4_chains.odb``), with a copy of the slice's configuration, outside the repository, naming that database as the final one::

    FAIL  rtl          7 of 10 items passed, 3172 s
            fail pending/registers: nothing fails under the pending row voq_slice:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row voq_slice:rtl:macros: remove the row
            fail pending/outputs: nothing fails under the pending row voq_slice:rtl:outputs: remove the row
            note: not a full proof: 4127 of 41701 compare points rest on 20000 random cycles

Registers, macros and outputs now pair with the RTL, where the routed slice of ``380b60f`` had 5,009 registers, 169 macro inputs and 16 outputs reported different, so the three rows became one that says no final slice of the present RTL has been checked. The database lacks the clock tree, the repairs and the routing, which equiv compares against the synthesized netlist on the final slice.

Not reached in this record: the second half of the slice's global routing stage, which routes every net again after the hold repair, its detailed routing, the top's clock tree and routing on the new slice, and a sign-off of either level. The packer's mend of ``738b57a`` came after this synthesis.
