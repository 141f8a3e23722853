Slice of the RTL of 738b57a on the flipped floorplan, with the register files' denser grid
==========================================================================================

The RTL is that of ``738b57a`` (the packer's first-slot load of a close issued while the stream is idle), and the flow that of ``3bc8398``: the floorplan with the inner banks facing the core (``560ac34``) and M5 straps every 2.16 um over the three 128x64 register files. The slice was built in the main checkout with ``make THREADS=8 slice``, ``slice-cts`` and ``slice-grt``. The power stage and everything after it ran again once the grid changed, and synthesis was kept. Figures are at SS unless a corner is named, from each stage's summary report.

=============================== ======== ========= ========== ============ ==================
Stage                           Ended    WNS (ps)  TNS (ns)   Hold (ps)    Area
=============================== ======== ========= ========== ============ ==================
synthesis (129,642 cells)       02:12    n/a       n/a        n/a          21,700 um2 of cells
placement                       03:03    -1,203.53 -4,733     +39.94       25,279 um2, 49%
clock tree                      03:20    -1,182.42 -4,950     +9.85 (FF)   26,650 um2, 52%
global route, before repair     03:28    -1,526.47 -5,542     -196.72 (FF) 1,744,069 um
global route, hold repaired     03:46    -1,319.99 -5,448     -37.03 (FF)  26,829 um2, 52%
global route, routed again      03:57    -1,354.07 -5,430     -76.50 (FF)  26,855 um2, 52%, 1,725,139 um
=============================== ======== ========= ========== ============ ==================

Global routing ended with no overflow after 14 extra iterations in its first session and 10 in its second, each in about five minutes, where the RTL of ``3c18e63`` on the same floorplan took 15 and 42. The hold repair found 461 endpoints and inserted 57 hold buffers before it stopped with ``RSZ-0064``, and routing every net again afterwards brought hold at FF from -37.0 ps back to -76.5 ps. The hold misses are left to the ECO after detailed routing.

The worst path after global routing runs from a bank write buffer's held row to a grant context's held word (``u_bank_ctl.u_bank_1.u_buffer.last_row[2]`` to ``u_unpacker.g_context[0].held_word[1][42]``). At placement it runs from bank 1's read data to the allocator's spare row count. Both are the read of a word still in the write buffer and the link chase that it feeds, and they call for a change of the RTL, not of the flow.

.. image:: pictures/slice_place_3bc8398.png
   :alt: placed slice of 3bc8398, flops orange and logic blue, the seven macros green

The floorplan check (``scripts/check_floorplan.tcl`` on the globally placed database) passed 12 items with the chains not judged at that stage, and ``signoff run signoff/voq_slice.toml --early`` passed its 5 checks (56,728 timed endpoints).

Register files' grid
--------------------

In the slice's sign-off of ``380b60f`` (layout_380b60f) the three worst nodes of the static drop were the state macro (6.5 mV, 0.93%) and the two open-word macros (4.4 and 4.3 mV), and the worst standard cell followed at 3.2 mV. Over the state macro the grid gave each rail one M5 strap, 44 vias to its M4 bars and six to the M6 straps, because the files are 8.4 um wide and the core's straps stand every 5.4 um. The flow's own solver (OpenROAD's ``analyze_power_grid``, M6 pins as sources, the layer resistances of the extraction rules) was run on the placed slice of ``560ac34`` with the macros at their planned 2 and 3.5 mW and 61 mW spread evenly over the other cells. It is not the sign-off's drop analysis, so only its comparison is used.

================================================= ================ ===========================
Grid                                              Worst drop, VDD  Worst node
================================================= ================ ===========================
as before                                         1.99 mV (0.28%)  state macro
M5 every 2.16 um over the register files          1.20 mV (0.17%)  cells at (189.2, 31.1) um
and over the banks                                1.20 mV (0.17%)  cells
and the core's M5 every 2.7 um                    0.72 mV (0.10%)  register files
================================================= ================ ===========================

The first change was taken, since it removes the macros from the worst nodes for a few M5 tracks over 25 um of macro width. The banks' straps changed nothing, and halving the core's M5 pitch would take a further 7% of M5's tracks over the whole slice, where routing has only just come free of overflow. The sign-off's drop on a routed slice of this grid has not been measured.

Not run: detailed routing and everything after it, because the RTL changes next, and the top on this slice.
