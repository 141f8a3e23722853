Enqueue rate of the workload
============================

The workload run of commit ``1d5ac5a`` reports ``FIGURE enqueue_pct 79.956`` against 99.9. Every slice holds ``enq_ready`` high in all but a few cycles, so the loss was traced ahead of the slice port with a per-cycle monitor on the crossbar and column signals, in a copy of the bench that changed nothing else (its figure was identical). Two variants were built and a cycle model of the bench's generator, the enqueue skids, the round-robin crossbar, its credit and the column buffer was run beside them. None of this is committed: the variants were diagnostic.

Figures over the 12,000-cycle measurement window:

============================================================ ======================================
Measure                                                      Value
============================================================ ======================================
cycles in which no stream head targets a given slice          about 2,400 (20%)
cycles in which two heads target a given slice                about 2,400 (20%)
crossbar grants per slice                                     79.9 to 80.0% of cycles
cycles with the crossbar's credit for a slice at zero         0
credit loop (grant to credit usable again)                    4 cycles, equal to the 4 credits
head-of-line waits, streams 1, 4, 7                           about 4,800 each (40%)
============================================================ ======================================

Diagnosis: the bench offers exactly one descriptor per slice per cycle and rotates each stream's target slice with the cycle. A stream that is held for one cycle resumes with its held descriptor out of phase with the rotation, so from then on it targets the slice that another stream's fresh head targets, in every cycle. With no spare capacity at any slice, the collision never clears and the crossbar settles at 80%. The first lost slot came from a slice that dropped ``enq_ready`` for one cycle (cycle 412) while the crossbar's credit had no slack over its 4-cycle loop. The credit is not the steady-state limit.

=============================================== =============== =============================================
Variant                                         ``enqueue_pct`` Result
=============================================== =============== =============================================
as committed                                    79.956          locked head-of-line blocking after cycle 451
16 credits and a 15-entry column buffer         84.3            lock-in delayed, then the same
stream n always to slice n (bench change)       99.835          no collisions; the loss equals the slices' stalls
=============================================== =============== =============================================

In the cycle model, one lost slot locks a round-robin crossbar at 87.5% or below with this pattern, and fixed-priority, oldest-first and youngest-first arbitration do no better. Reaching 99.9% with the rotating pattern needs a crossbar that does not block at its stream heads (per-slice queues for each stream, or speedup), and in every case slices that do not drop ``enq_ready``: those stalls alone cost 0.10 to 0.22%.

Open: the specification's round-robin crossbar with one head per stream cannot hold 99.9% under the rotating pattern after a single lost slot. Either the top gets per-slice queues at each stream (virtual output queues at the crossbar input), or the figure is measured with a fixed stream-to-slice mapping, which matches the plan's wording but no longer exercises arbitration. The choice is open, and the slices' own ``enq_ready`` stalls must go in either case.
