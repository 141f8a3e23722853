Revision aging on the mended RTL: synthesis and outlines
========================================================

Revision aging was built from the RTL of ``22c4d6e`` with the patch in ``eco/`` by ``make aging-src`` and then ``make compare-def THREADS=2`` in the main checkout at ``c49a2e3``. The target synthesizes and floorplans revision aging at both levels and compares each floorplan's DEF with revision base's. The base slice's floorplan came from the build of ``22c4d6e`` (layout_22c4d6e), and the base top's floorplan from the same checkout on that slice's placed views. The detailed routing of the base slice ran beside it, so the machine swapped.

Synthesis
---------

From each level's ``synth_stat.txt``:

========== ======== ======== ========== =========== ============
Level      Revision Cells    Flip-flops Clock gates Area (um2)
========== ======== ======== ========== =========== ============
slice      base     128,194  13,302     541         21,517
slice      aging    149,357  16,859     807         23,997
top        base     35,577   n/a        n/a         5,301
top        aging    36,082   n/a        n/a         5,379
========== ======== ======== ========== =========== ============

Without the macros' 6,329 um2, revision aging adds 16.3% of cell area to the slice (15,188 um2 to 17,668 um2) and 21,163 cells, where the requirements estimate about 2,000 cells a slice. On the frozen RTL at ``c655fb2`` the increase was 17.5%; the base has grown since by the four mends, and the aging logic has not. The top adds 505 cells.

Outlines and pins
-----------------

Both comparisons pass::

    outline and pins: PASS, DIEAREA ( 0 0 ) ( 256176 203580 ) ; and 301 pins equal in .../voq_slice/base/2_floorplan.def and .../voq_slice/aging/2_floorplan.def
    outline and pins: PASS, DIEAREA ( 0 0 ) ( 1084704 542700 ) ; and 1679 pins equal in .../norwood_voq/base/2_floorplan.def and .../norwood_voq/aging/2_floorplan.def

The comparison is of floorplans. Pins are placed only in the floorplan stage of each level, whose script places both revisions' pins from the same port list, and no later stage moves a pin. The routed databases of revision aging have not been compared, since none exists.

Placement and clock tree
------------------------

The slice of revision aging was then placed in the frozen outline at ``7d389c4`` and given its chains and clock tree at ``6b42534`` with ``make THREADS=4 slice-cts REV=aging`` and revision aging's sources, beside the base slice's ECO. The commits between them change only documents. Its synthesis and floorplan were those above. From each stage's summary report, against the base slice of ``22c4d6e`` (layout_22c4d6e):

=============== ======== ======== ========= ========== ============= ============
Stage           Revision WNS (ps) TNS (ns)  Hold (ps)  Area (um2)    Utilization
=============== ======== ======== ========= ========== ============= ============
placement       base     -1,179   -4,470    +39.8      25,094        49%
placement       aging    -1,221   -6,555    +39.9      27,819        54%
clock tree      base     -1,191   -4,657    +9.6 (FF)  26,396        52%
clock tree      aging    -1,349   -7,104    +6.4 (FF)  29,746        58%
=============== ======== ======== ========= ========== ============= ============

Revision aging fills 58% of the core after the clock tree, against the requirement of 55% with the final RTL, and is listed as ``aging_utilization``. Its worst placed path runs from the unpacker's active flag into the packer's slot write data, and its worst path after the clock tree from bank 1's write buffer row into the clock gate enable of queue 24's current start in the aging unit.

Not run
-------

Revision aging's routing at either level, and the top of revision aging beyond its floorplan.
