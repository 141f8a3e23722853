Detailed routing of the slice of 8ff43cb
========================================

The globally routed slice of ``8ff43cb`` (slice_route_8ff43cb) was taken into detailed routing from its saved ``5_1_grt.odb`` with ``make slice-route THREADS=8``, in a checkout of ``8ff43cb`` whose build folder held that run's databases, so that no earlier stage was redone. The database carries -1,480 ps of setup and -128 ps of hold at FF after the global routing stage's repair. Detailed routing was started on it to learn how the router converges and how much memory and time it needs on the grown outline, and not because timing was near. A slice build of ``7d72406`` ran beside it with six threads.

Router memory and time
----------------------

A first attempt ran with the C library's allocator limited to two arenas (``MALLOC_ARENA_MAX=2``), to see whether the router's growth to about 45 GB came from per-thread arenas. Pin access then took 305 minutes of processor time in 59 minutes and had done 50,000 of its 93,707 groups, with 14% of the machine's time in the kernel, so it was stopped. Without the limit, pin access took 12 minutes for all of them (1 h 35 min of processor time), about eight times faster. The allocator setting is not used, and the memory stays as it was.

Without the limit, the routing stage ended with no violation and no antenna violation after 3 h 19 min of detailed routing (24 h 13 min of processor time on eight threads), with a peak of 47.1 GB by the router's count:

========= ========== ========== ===========
Iteration Violations Run time   Memory (GB)
========= ========== ========== ===========
0         73,775     61 min     43.7
1         18,441     57 min     47.1 (peak)
2         15,591     48 min     40.1
3         794        25 min     39.2
4         59         4 min      39.2
5 to 7    10, 2, 2   1 min      39.1
8         0          2 min      39.1
========= ========== ========== ===========

The first two iterations held 44 to 47 GB, so the machine's swap file held 6 to 11 GB while the other build ran beside them. The violations after the first iteration were mostly end-of-line keep-outs and shorts on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    EOL                  0   1624      0    401      0    244      0     21      0
    Metal Spacing      144    437      0   2186      0    256      0     20      0
    Short                0   1263     46    701      7    348      5     27      0
    eolKeepOut           0   6969      0   1328      0   1197      0    114      0

The slice of ``d60082c`` on the smaller outline had 9,149 violations after its first iteration and 347 after its fourth (slice_route_d60082c), with 91,838 cells against 123,477 here.

Fill then placed 198,632 filler instances, and the stream was written from the final DEF (``make slice-gds SLICE_FINAL_FROM=5_2_route``) in two minutes, with the fake macros let through empty. This is the first routed database and stream of the slice on the grown outline. The ECO stage was not run, so the hold left by global routing (-128 ps at FF) stands in this database.

.. image:: pictures/slice_final_8ff43cb.png
   :width: 480

Hand-off views
--------------

The hand-off views were written from the final database, each corner in its own session (``make slice-handoff``). The SS session extracted 1,721,728 wires, and its timing on those parasitics reads::

    worst slack max -1522.71
    tns max -4943282.00
    worst slack min -76.57
     336.66 setup skew

The FF session gives -122.47 ps of hold. Setup is 43 ps worse than after global routing (-1,480 ps), and hold at FF is 6 ps better than there (-128 ps).

Sign-off
--------

The whole sign-off of the slice (``signoff run signoff/voq_slice.toml -D rev=base -j 4``) was started on the final database and stream in the checkout of ``8ff43cb``, which has no lock folder beside it, so lock was not compared. These checks had ended when this record was written:

=========== ====== =============================================================
Check       Result Items
=========== ====== =============================================================
design      PASS   14 of 14
structure   PASS   7 of 7
placement   PASS   4 of 4
crossings   PASS   2 of 2
grid        PASS   7 of 7
equiv       PASS   6 of 6, compared with scan_en = 0
lvs         PASS   7 of 7, metal and vias traced to the cells' pins, no deck
size        OPEN   109,910 cells, buffers and ties aside, against 78,000 (listed)
bench       OPEN   14 of 15, the review run's rate case (listed); runs took 49 s
coverage    ERROR  stops at the failing review run (listed)
=========== ====== =============================================================

Timing, electrical, clocks, gatesim, mutants, power, ir and drc were still running when this record was written, and the run was then stopped, so they give no result here, and no verdict line was written. The project's shift simulation passes on the hand-off netlist (``make slice-scan-shift``): 12,962 flops in 8 chains of 1,620 or 1,621.
RTL of 7d72406 and b57b45b
--------------------------

The RTL of ``7d72406`` (the unpacker changes of random_7d72406) was synthesized and placed on the same outline with ``make slice slice-grt THREADS=6`` and stopped at the start of global routing, once ``b57b45b`` had changed the unpacker's admission (bench_b57b45b). The RTL of ``b57b45b`` was then built with ``make slice slice-cts THREADS=6``, and its clock tree database is kept for global routing. Neither change moves the placed worst slack by more than 30 ps from that of ``8ff43cb`` (-1,130 ps):

======= ============= ========= ========= ========= ===========
RTL     Stage         WNS (ps)  TNS (ns)  Hold (ps) Utilization
======= ============= ========= ========= ========= ===========
7d72406 placement     -1,103    -3,820    +39.9     48%
7d72406 clock tree    -1,141    -3,980    +9.1 FF   50%
b57b45b placement     -1,134    -4,091    +39.7     48%
b57b45b clock tree    -1,184    -4,286    +9.8 FF   51%
======= ============= ========= ========= ========= ===========

Synthesis gave 125,627 cells at ``7d72406`` and 126,178 at ``b57b45b``. At ``7d72406`` the clock tree's setup skew is 300 ps, between a window register (505 ps) and the clock gate of grant context 2's word (233 ps).

Not done
--------

The ECO stage (hold and slew on extracted parasitics, and the detailed routing of the touched nets) was not run, so hold stays as global routing left it. The top has not been built on these views past its clock tree. The databases belong to ``8ff43cb``, whose unpacker differs from that of ``b57b45b``, so none of this is the layout of the current RTL.
