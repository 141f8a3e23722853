Descriptors behind a waiting close, and the slice of the RTL of 483f250 placed in both revisions
================================================================================================

A close that finds the open-word read port taken by the bursts' reads waits, and its old slots stay in the queue's row until it reads them. On the RTL of ``0360335``, the merge of the park of ``b446909`` with ``d8206b5``, a slice held a descriptor in two cases while such a close waited: a descriptor that closed its queue's word again, until the cycle after the waiting close read its word, and an append to a second waiting queue while the park held another waiting queue's slots, until its own close issued on a free port. The closes run gained four cases for them (``54feb72``): runs of three of queue 0 and two of queue 2 with grants from cycle 25, and runs of two of queue 0 and one each of queues 2 and 4 with grants from cycle 32, on slices 3 and 0. Each took 200 descriptors in 201 offered cycles on that RTL.

Forced closes
-------------

The first mend (``284b8dd``) made such a descriptor force its queue's waiting close onto the port. The unpacker granted the port to no read in that cycle, the close issued, the descriptor was taken, and a close made by it became the queue's new waiting close. The new cases took 200 descriptors in 200 cycles. A sweep of the closes behind burst reads over grant starts 10 to 40 and six mixes of closing queues on slice 3 (186 cases, in a bench build that is not committed) refused descriptors in none of them, where the RTL of ``0360335`` refused 1 to 3 in 24. Both revisions were synthesized and placed with ``make slice-place slice-picture THREADS=6`` in a worktree, revision aging from ``make aging-src`` with ``REV=aging``.

A review of the change (design review R34) then found that the forced closes break the latency rule. With runs of one descriptor of queue 0 and four of queues 16 to 21 and 1-cell grants of queue 0 back to back, five waiting queues forced their closes in four cycles running while queue 16 held the park, and the bursts lost the reads they needed::

   BENCH FAIL cycle 15544: lane 0 queue 0: first request 9 cycles after the grant was due to be taken (top grant 15526, taken by 15533, P 15537)
   BENCH FAIL cycle 15548: lane 0 queue 0: 1 idle cycles after the previous burst, which ended at 15544 (top grant 15531, taken by 15539)
   NOTE closes: bursts beside waiting closes, stream 1 to slice 0 took 200 descriptors in 200 offered cycles, 17 errors

These lines are from the closes run's new case of bursts beside waiting closes (``b79f10d``) on the RTL of ``284b8dd``. In the reviewer's sweep of that traffic over grant starts 10 to 40, 23 of 31 cases failed on slices 0 and 3 alike, and none on the RTL before. A read that a burst needs soon serves a request whose cycle the admission rule has already fixed, so no close may take it.

Closes held behind the bursts
-----------------------------

``483f250`` withdraws the forced port and keeps the rest. A descriptor that closes its queue's word again is taken in the cycle in which the queue's waiting close issues on a free port, one cycle earlier than before, and its own close then waits. The appends of a second waiting queue are held as before.

============================================== ============== ============== ==============
Case                                           ``0360335``    ``284b8dd``    ``483f250``
============================================== ============== ============== ==============
closes again, grants from 25, slices 3 and 0   201 cycles     200 cycles     200 cycles
second waiting queue, grants from 32           201 cycles     200 cycles     201 cycles
sweep of grant starts, cases refusing          24 of 186      0 of 186       11 of 186
bursts beside waiting closes, errors           0              17             0
reviewer's sweep, slices 0 and 3, failing      0 of 62        46 of 62       0 of 62
============================================== ============== ============== ==============

The first two rows count offered cycles for 200 descriptors. On ``483f250`` the closes run fails in its two cases of a second waiting queue (listed as ``voq_slice:bench:run/test=closes`` and ``norwood_voq:bench:run/test=closes``), and its case of bursts beside waiting closes takes the 200 descriptors in 205 offered cycles with no error. Every other run of the base bench built with Verilator gives the same result as on ``0360335``: workload ``enqueue_pct`` 100.000, ``request_pct`` 99.997 and ``grant_latency_max`` 6, ``open_reads_rate`` 100%, and random failing from cycle 5191 with 11 errors (R13). The sign-off's bench check at both levels reports closes and random open, with the runs at 55 s together at the slice and 54 s at the top.

A probe outside the repository fed every stream to its own slice over 8 queues with 30% header changes, with 1-cell to 4-cell grants on both grant streams in every cycle, three in four for queue 0. In 32 rounds of 3,000 cycles it refused no descriptor on the RTL of ``3074665`` or of ``284b8dd``, and both met 224 late first requests of R13's kind, in the same cycles.

Placement
---------

Both revisions of ``284b8dd`` and then of ``483f250`` were synthesized and placed side by side in a worktree with ``make slice-place slice-picture THREADS=6``, revision aging from ``make aging-src`` with ``REV=aging`` and the patched sources. Revision aging's placement of ``483f250`` and base's placement stage after global placement were stopped when a clean-clone CI run beside them left the machine 257 MB of free memory, and base's placement stage was then run again alone with ``THREADS=4``. Figures are at SS from each stage's summary report, cells and cell area from synthesis, and utilization from the floorplan check (``scripts/check_floorplan.tcl``) on ``3_1_global``.

======================= ==================== ==================== ====================
Revision                ``0360335``          ``284b8dd``          ``483f250``
======================= ==================== ==================== ====================
base cells, cell area   158,839, 24,960 um2  160,188, 25,021 um2  161,218, 25,153 um2
base utilization        56.9%                56.8%                57.2%
base WNS, TNS placed    -1,547 ps, -4,626 ns -1,428 ps, -4,701 ns -1,374 ps, -5,229 ns
base hold, placed       +15.1 ps             +13.3 ps             +39.9 ps
aging cells, cell area  not synthesized      179,228, 27,554 um2  178,402, 27,469 um2
aging utilization       not placed           62.6%                stopped
aging WNS, TNS placed   not placed           -1,341 ps, -6,422 ns stopped
aging hold, placed      not placed           +40.3 ps             stopped
======================= ==================== ==================== ====================

The figures of ``0360335`` are those of run record layout_d8206b5, placed with ``THREADS=4``. On ``284b8dd`` the worst paths run from bank 3's read data (bank 0's in revision aging) through the unpacker's port arbitration into the close's output address, the open-word macros' read address and the waiting flags, as on ``d8206b5``. On ``483f250`` they run from bank 0's read data through the same arbitration into the park's owner register and the grant contexts' records of a close (``u_packer.owner_queue``, -1,373.71 ps, ``u_unpacker.context_first_word``, ``context_tail`` and ``context_close_seen``). Both of these follow the take, which now depends on whether the waiting close issues on a free port in the same cycle, and so on the unpacker's late port request. WNS stays inside the spread of the earlier placements, but TNS is 603 ns worse than on ``0360335``. Cell counts moved by 1,000 to 2,400 between the three RTLs, within the spread of synthesis seen before (layout_d8206b5), and base's utilization by 0.4 points. Revision aging stays over the specification's 55% (``aging_utilization``) and base over 52% (``base_utilization``).

.. image:: pictures/slice_place_483f250.png
   :alt: placed base slice on the RTL of 483f250, flops orange and logic blue, the seven macros green

Not run on this RTL: revision aging's placement to its end, the clock tree, global and detailed routing of either revision, the ECOs and everything after them, and the top.
