Slice and top of the mended RTL, through placement
==================================================

The RTL is that of ``fccda33``: the stream-0 packet register of ``d68fbc7``, withdrawn after this run for the slice's discard at its reserve (``68642aa``), which changes ``voq_slice`` by one term of its store enable, the packer's four-slot holder of ``709ae4d``, and the synthesis of ``c1c0def``, which maps unpacked arrays to flops ahead of Yosys's memory passes so that every flop keeps its element's name. Both levels were started from nothing in the main checkout, the slice with ``make THREADS=8`` up to global routing and the top with ``make THREADS=6 top`` on the placed slice's views. Figures are at SS unless a corner is named, from each stage's summary report.

================================ ======== ========= ============ =========== ==========================
Stage                            Ended    WNS (ps)  Hold (ps)    Cells       Area
================================ ======== ========= ============ =========== ==========================
slice synthesis                  06:17    n/a       n/a          128,660     21,654 um2 of cells
slice placement                  07:00    -1,255.43 +32.52       128,660     25,256 um2, 49%
slice clock tree                 07:21    -1,315.06 +7.37        128,660     26,658 um2, 52%
slice global route, unrepaired   07:37    -2,195.76 -216.70      128,660     1,866,984 um of wire
slice global route, hold repair  08:12    -1,678.33 -134.67      128,660     not measured
top synthesis                    06:01    n/a       n/a          36,761      5,488 um2 of cells
top placement                    07:37    -575.64   +42.65       36,761      425,691 um2, 73%
================================ ======== ========= ============ =========== ==========================

Against ``380b60f`` the slice has 466 more cells (the holder's three more slots and its compares) and places 76 ps worse, on the same path as before, from a bank write buffer's held row into the next bank's address pins (``u_bank_ctl.u_bank_2.u_buffer.last_row[1]`` to ``u_bank_ctl.u_bank_3.u_macro``). The chains hold 1,674 or 1,675 flops each, with element names such as ``u_packer.g_tag[95].tail[6]`` where the netlist of ``380b60f`` had merged words. The top's worst placed path is the recovery of the east edge's reset synchroniser from ``rst_n`` (-575.64 ps), where ``380b60f`` placed at -764 ps on the grant decoder's push registers.

.. image:: pictures/slice_place_fccda33.png
   :alt: placed slice of fccda33, flops orange and logic blue, the seven macros green

.. image:: pictures/top_place_fccda33.png
   :alt: placed top of fccda33

Global routing left no overflow. Its first session repaired slew and then hold from -216.70 ps to -134.67 ps with 22 hold buffers (``u_unpacker.g_context[0].held_word[0][47]``, a shift path), where ``380b60f`` started that repair from -433.45 ps and ended at -181.2 ps. The second session, which routes every net again after the repair, was running when this record was committed. Not reached in this record: the end of the slice's global routing stage and its detailed routing, the top's clock tree and routing, and a sign-off of either level. The rtl check of the sign-off command was not run on a netlist of the new synthesis, so whether its registers now pair with the RTL's is not known.
