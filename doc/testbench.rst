Testbench
=========

The testbench ``norwood_voq_tb`` drives the ports of the top level and checks every response and cell request against the reference model in ``voq_model_pkg`` through the scoreboard in ``voq_scoreboard_pkg``. It is written from the interface specification. The slice level runs the same bench with the instance ``u_slice_0`` as its design.

The scoreboard checks, for every request, the order and exactly-once delivery of each queue's descriptors, the slot layout, header and length limit of the request, the burst length from the granted cells and the carried credit, the ``last`` mark, empty answers, the visibility rule, and the admission and latency rule through the projected end P(t). Register responses are checked against the register model. Every run ends by granting each queue until nothing is left and reading ``FREE_WORDS`` of every slice, so a lost descriptor or a word that is never freed fails the run.

The specification bounds the enqueue path only from below, so a descriptor counts as certainly at its slice once every enqueue stream has been ready for 21 cycles after its three top stages. Rules that depend on visibility are enforced only for descriptors known in this way, and first-request latency only where no lane was stalled near the grant. The bench cannot see the cycle in which a slice takes a grant, so it takes it to be the cycle that the projection gives. A slice that takes a grant earlier than the rule allows and sends its first request 7 cycles after taking it is therefore not caught. A copy of the RTL with a monitor inside the slice found such grants at ``fbc38ac`` in 12 of the random run's seeds 1 to 100, and none after the admission change of ``b57b45b`` (run record bench_b57b45b).

Runs
----

Each run is selected by its ``+test=`` plusarg and listed in ``design.json`` and ``designs/voq_slice.json``.

============ ================================================================= ===================================================================
Run          Traffic                                                           Checked beyond the scoreboard
============ ================================================================= ===================================================================
workload     every stream to a slice of its own, shifted through the slices,   figures ``enqueue_pct``, ``request_pct`` and ``grant_latency_max``,
             grants of 1 to 4 cells on certain backlog at the full rate of     round-robin share of eight streams that send to one slice
             both grant streams, then all streams to one slice, then rotating
reset        a reset of 12 cycles and one shorter than a cycle, each in        outputs low in reset and during initialisation, ready within 160
             mid-traffic, with transfers offered at the release                cycles, register values after reset
backpressure random enqueues and grants with gaps, every lane stalled at       a stalled request held unchanged
             random
config       reads and writes of every register of slices 0, 3 and 7 and of    every response, error bit and tag, ``DISCARDED``, enqueue and grant
             the top, unmapped addresses, read-only writes, marked words on    enables of slice 0
             streams 1 to 7
fill         stream 1 alone fills slice 0 to the reserve, keeps it there for   ``ENQ_COUNT`` and ``FREE_WORDS`` against the packing of the words
             400 cycles while grants free words, then drains it, then a word   taken, the closing-word reads at every offset (see below)
             close meets a burst's read of that word
empty        grants to empty and nearly empty queues, then racing enqueues     credit from empty answers and its cap of 4, no credit after a short
             and grants on 16 queues                                           burst
closes       closes of drained open words on slice 0, then a close with every  no lost cycle for the drained closes, 99% of cycles taking a
             descriptor on slices 1 to 7 while bursts read closed words, then  descriptor with bursts in closed words, and at most one lost cycle
             open words                                                        for each burst that may read an open word
bursts       closes on slices 1 to 7 while their bursts read one bank (see     a descriptor taken every cycle by slices 1 to 7, request rate inside
             below), then back-to-back grants of mixed size on 8 queues of     and between the bursts of slice 0
             slice 0, often to one queue on both grant streams in one cycle
race         an enqueue, a close and a grant of one queue meeting at offsets
             of -6 to 10 cycles
layouts      alternating headers on 16 queues                                  every closed-word layout and every request layout formed
review       two 4-cell grants for one deep queue, bursts on the credit of an  each grant's own count and ``last``, a burst of c + credit = 8 after
             empty answer and the grants after them, then one descriptor and   an empty answer, no credit after a burst that sent descriptors,
             one 1-cell grant a cycle on slice 0 with every head in the open   enqueue and request rates of at least 99.9% with equal and with
             word                                                              differing headers
random       six queues of slice 0 on four streams with random rates and
             header changes, grants of 1 to 4 cells to them and to other
             slices, lane 0 stalled in alternate phases, a short epoch period
             in some phases
============ ================================================================= ===================================================================

Fill at the reserve
-------------------

Once ``FREE_WORDS`` has been read, the ``fill`` run holds slice 0 at its reserve for 400 cycles. Stream 1 keeps offering descriptors with a new header each, and a 4-cell grant for one of the filled queues follows every 10 cycles. Words are freed by the bursts and taken again by the closes, so the rows freed first are the next to be taken while nearly every other row is in use. The slice must hold ``enq_ready`` of stream 1 low in at least 40 of the 400 cycles, or the run reports a bench error.

Word close and burst read
-------------------------

The ``fill`` run ends by closing a word while a burst reads it. The fill has first written words of other queues at nearly every bank address, so a read that reaches the bank before the closed word does returns another queue's descriptors. Each of 19 queues holds a sent closed word and an open word of two descriptors (head and tail at the open word), and a two-cell grant reads the open word as its head. Each of 19 more holds a closed word of two descriptors and an open word of two, and a four-cell grant reaches the open word through the closed word's link. A descriptor with a new header then closes the open word, and the grant is accepted at the top from 8 cycles before to 10 cycles after that descriptor, one offset for each queue. Every grant must send exactly its cells with the stored descriptors.

Drained closes
--------------

The closes run begins on slice 0, with stream 1 alone. Each even queue gets an open word of three slots (a one-slot descriptor and a two-slot one), which a one-cell grant then sends in full. Each odd queue gets two descriptors of 200 bytes in its open word. The enqueue path is filled while slice 0 holds ``enq_ready`` low through its CONTROL register, with a two-slot descriptor that closes the drained word and a one-slot descriptor behind it for every even queue. Two one-cell grants for every odd queue are then queued and enqueue is enabled again, so that bursts read open words in nearly every cycle while the closes arrive. A close of an open word whose every descriptor has been sent reads nothing and does not wait, so the slice must take a descriptor in every cycle from the first one that the pins take after the enable to the last. The run reports a bench error when fewer than 64 bursts that may read an open word fall inside that window.

Closes beside bank reads
------------------------

The ``bursts`` run begins on slices 1 to 7, each fed by its own stream, so that the specification's rate of one descriptor a cycle applies. In each slice, sixteen reader queues (8r) hold two closed words of four one-slot descriptors and an open word, and sixteen writer queues (8r + 4) hold open words of three slots. While the slice holds ``enq_ready`` low through its CONTROL register, the enqueue path is filled with an append to each writer, three closes of writers placed after 3 + s of the appends on slice s, and one descriptor for each of sixteen empty queues. A one-cell grant for each reader is then queued and enqueue is enabled again, so that bursts read closed head words back to back while the appends and closes arrive. No burst reads an open word, so the slice must take a descriptor in every cycle from the first one that the pins take after the enable to the last. The run reports a bench error when the closes of no slice fall among its bursts' head reads, which are estimated from the first requests.

After reset the slice places the first words of queues 8r and 8r + 4 in one bank, so the closes write the bank that the bursts read. The specification does not say where words are placed, so the case keeps its purpose only while the RTL places them in this way.

Joined grants and open-word reads
---------------------------------

The ``review`` run sends slice 0's descriptors on stream 1 alone, so that the specification's rate of one descriptor a cycle applies. Two 4-cell grants for one queue holding ten descriptors are offered 0 to 8 cycles apart, and each burst must send exactly four requests with its own ``last``. Offered up to 6 cycles apart, the second grant is a follower of the first.

Three cases concern credit. In the first, seven queues each get 4 cells of credit through an empty answer, and four of them then hold 12, 1, 4 and 6 descriptors. A 4-cell grant for each of the four is a burst of c + credit = 8. The queue of 12 must send exactly 8 requests, and the others must send every descriptor and end short. Each of the four is then given 5 descriptors, and a second 4-cell grant must send exactly 4 requests with slots, because a burst that sent descriptors leaves no credit, whether it ended at its count or short. A slice that kept the cells that carried no descriptor would give the three queues that ended short a second burst of 8, 8 and 6 cells, and they would send their fifth descriptor.

In the second case, each of the other three queues holds 4 descriptors on its credit of 4, and two 4-cell grants are offered 4 cycles apart while 12 more descriptors arrive from 6, 4 or 2 cycles before the first grant. The first burst must send at least its 4 descriptors, and the second is a burst of its own 4 cells. Which burst sees the later descriptors is free, so the run requires only that some offset gives a first burst that ends short and a second burst that sends exactly 4 requests with slots. The scoreboard stops every burst at its count.

In the third case, a 4-cell grant for an empty queue is followed by another while its empty answer is due, with 12 descriptors at offsets of -6 to 4 cycles. Admission forms a follower on 4 cells of credit only in this way, behind an empty answer, and the descriptors that such a follower is certain to see are ones that the empty answer was free to ignore, so the number of requests it sends is free up to its 8.

The first two cases were run on the RTL before and after the credit rule took its present form, with the bench of ``4285a31``. On the later RTL the review run ends at cycle 5,117, against 5,148 with the earlier credit case, which fails there because it expects credit after a burst that ended short.

=========================== ====================================================================================
RTL                         Review run
=========================== ====================================================================================
``2bb4103``, earlier rule   fails at cycle 720, where queue 53, whose burst of 8 sent its one descriptor, sends a
                            fifth request in its second burst (``request 4 of a burst of 4 is not last``)
``54adf7c``, present rule   passes (merge ``47ead9e``), the first bursts sending 8, 1, 4 and 6 requests and the
                            second ones 4 each, and at offset -4 a first burst of 6 requests followed by a
                            follower that sends its 4
=========================== ====================================================================================

The rate case offers one descriptor a cycle to slice 0, rotating over its 128 queues, and a 1-cell grant for each queue 40 cycles after its descriptor was taken, so that every burst reads an open word. With equal headers every fourth descriptor closes a word, with differing ones every second. Over a window of 1,500 cycles the slice must take a descriptor in 99.9% of cycles and send a request in 99.9% of the cycles in which granted cells are due. The rate case runs after the joined cases and the drain of the same run, so it begins with the credit that they leave, which the run prints. Only an empty answer leaves credit, and at ``47ead9e`` no queue holds any when the rate case begins, which then takes a descriptor and sends a request in all 1,500 cycles with either header setting. Before the credit rule took its present form the earlier cases left 2 to 4 cells on 13 queues, which held the rates at 99.3% and 91.6% (run record bench_b57b45b).

Random run
----------

The ``random`` run exercises slice 0 on six queues fed on four streams, two queues to each of streams 0 and 1, in eight phases of 400 cycles. Each phase draws its enqueue rate, the share of descriptors with a new header (90% in every third phase), the grant rate and the rate of grants for other slices. Lane 0 is stalled at random in alternate phases, and the epoch advances every 151 cycles in the third to fifth phases. Buffer offsets take random values over all 15 bits, and ``scan_in`` changes every cycle, which must change nothing while ``scan_en`` is low. The scoreboard judges every request, and the final drain and ``FREE_WORDS`` reads find lost descriptors and words never freed.

The scoreboard learns of a write to ``EPOCH_PERIOD`` only from its response, which can leave lane 0 long after the write has taken effect. While such a write is outstanding, the epoch of a descriptor is bounded from below by its value when the write was accepted and from above by the faster of the two periods.

Coverage and mutants
--------------------

Both checks need every run to pass with no mutant on, so neither gives a verdict while a run fails. CI runs each at both levels (``ci-coverage`` and ``ci-mutants``) and prints them as open while their rows stand in ``signoff/pending``.

Coverage was measured on a copy of the bench whose rate checks in the closes and review runs print instead of failing, which leaves every run's traffic unchanged. Both levels pass with 99.9% of lines, and with 99.5% (slice) and 99.6% (top) of branches. Three points are not reached. The slice's default read arm cannot be reached from the top, whose decoder answers unmapped slice addresses itself. The unpacker's clamp of a lead above 15 cycles needs more than 15 requests owed ahead of a waiting grant, and the arrival into a full window in the unpacker's window update was not shown to be reachable. No exclusion is used.

The mutants check reads the slice through Yosys and simulates Yosys's Verilog in Verilator. The packer's stores ``write_slots_next[24*position +: 24]`` come out of Yosys as part-selects with a negative base on a 24-bit wire, which Verilator evaluates wrongly, so every run fails with no mutant on and the check stops. With those stores written as constant part-selects in a loop, in a copy of the RTL of 9367b3b, the slice's draw caught 24 of 30 mutants (85% required) and 14 of 20 in control logic (70% required). The top level has not been run.

The RTL has changed since that draw, so each of its six survivors was made again by hand in a copy of the RTL of 8ff43cb, at the place where its change now stands. The bench, built as the bench check builds it, ran all twelve runs on one copy of each mutant, and some runs, among them those named in the table, on the further copies of mutants 13 and 18. Review fails its rate case with no mutant on, so a mutant counts as caught when another run fails or review fails in another way. The table names the runs that failed.

======== ============================================================= ===============================================================
Mutant   Change, as made again                                         Outcome
======== ============================================================= ===============================================================
8        write clock of ``voq_regfile_128x64`` inverted, in the        survives, no difference at the ports (see below)
         open-word and the state macros alike
13       slot 3 end of a waiting context's head word read as clear     survives, no difference at the ports (see below)
         when counting its used slots, in the check whether its
         first request reaches the next word (the place of the draw)
13       the same in the used slots that a waiting context's held      caught by bursts and layouts, for every context at once and for
         words take into the window as its burst starts                each of four alone (context 0 in either held word, 3 in the
                                                                       first, 5 in the second)
17       drained mark of queue 22 never set                            caught by closes, whose drained closes take 121 descriptors in
                                                                       222 cycles
18       a free map written by the releases of the neighbouring        caught by fill and random, for bank 0 on either release port and
         bank in place of its own                                      for bank 2 on the first (on the first port of bank 0 also by
                                                                       workload, reset, backpressure, config, closes and review)
19       drain mark allowed while the queue's close waits in entry 0   survives, no difference at the ports (see below)
         of the close queue
29       closed-word push on every cycle that takes a descriptor       caught by bursts, which loses 1 to 7 cycles on each of slices 1
         with an open-word read, whether it closes or not              to 7 in its closes beside bank reads
======== ============================================================= ===============================================================

The new case for mutant 29 was also run through the bench check on a copy of the repository with the mutant, at both levels, which gave 13 of 15 items with bursts and review failing. The same bench on the RTL of 8ff43cb (commit 5ac7b1a) gives 14 of 15 at both levels with the figures of before, enqueue_pct 99.996, request_pct 99.997 and grant_latency_max 6. Mutants 17 and 18 are caught by the drained closes and the fill at the reserve, which were added after the draw. The mutants check itself has not been run on these results, because the review run still fails with no mutant on.

Three survivors cannot be caught at the ports.

Mutant 8 stores a write on the falling edge. The write inputs of the three macros are formed from registers, so they change only at the rising edge, and the write stores the same data half a cycle earlier. The only read that could see the difference is one of the same entry at the next rising edge, and the macro model returns unknown data in the written bits for that read on either edge. The packer merges the previous cycle's write over such a read, and the state unit forwards a write to a read in its cycle, so both deliver the written data in either case.

Mutant 13, in the place of the draw, leaves the check unchanged for every word that the packer can form. When slot 3 ends a descriptor, the check passes for every offset above 0 through its own test of that bit. At offset 0 it fails with either count, because the first descriptor of a word ends in slot 0 or 1, so the count without slot 3 is still above 0.

Mutant 19 marks a word drained only when the mark is true. While a queue's close waits in the close queue, its new open word holds only the closing descriptor, and no descriptor of that queue is appended until the close leaves. A drain in that time can only name this one-slot word once its descriptor has been sent. The mark is read only by a close, and the word cannot close before an append, because any descriptor fits beside one slot. The append clears the mark. This holds in revision base, on which the check runs. Revision aging closes a word at a wrap of the epoch as well, and its patched RTL was not looked at for this mutant.

Initial values
--------------

The gate-level check runs each run from three random starts and from all ones. Verilator's ``+verilator+rand+reset`` setting also changes the bench's ``$urandom`` streams, so those starts run different traffic from the bench check's run. The RTL bench, built as the bench check builds it, fails the random run from all ones and from random starts 1 and 3 in the same way as the synthesized netlist (lane 0, a first request 7 cycles after its grant was due, at cycle 416). The same RTL from all zeros fails the random run in the same way with ``+seed=3`` (lane 0, cycle 519). The miss therefore follows the traffic and not a register's value before its first load, and no such register has been found. The other nine runs that pass at RTL pass at gate level from every start.

Revision aging
--------------

``make aging-bench`` builds the bench of revision aging from the patched copy and runs the three aging runs below and every base run on it. These runs are not in ``design.json``, because the design there is revision base. In revision aging the scoreboard also checks every drop flag. For each descriptor sent it takes the range of aging epochs in which the request may have been formed, from the grant's acceptance, the lane's stalls and the requests that the slice and the top can hold in front of a stalled lane, and requires the flag to be set when the descriptor was stale over the whole range and clear when it was fresh over the whole range. A descriptor whose state changes inside the range is not judged, and neither is the rule that its request takes the longest run. Flags of header slots and of empty answers must be zero, stale descriptors count no bytes toward the 256-byte limit, and the eight DROP_COUNT registers of slice 0 must equal the flags seen.

============= ======================================================================= =====================================================================
Run           Traffic                                                                 Checked beyond the scoreboard
============= ======================================================================= =====================================================================
aging_refill  epochs of 100 cycles, limits 4 (class 3), 1 (class 1) and 15 (class 2).  at least 20 stale and 5 fresh descriptors judged
              Queue 3 gets a descriptor in epoch 0 and another in epoch 17 and is
              granted 40 cycles later. Queue 19 gets one descriptor in each of
              epochs 1 to 20 and is granted in epoch 21. Queue 26 is stamped in
              epochs 0 and 20 and granted in epoch 33.
aging_wait    epochs of 100 cycles, limit 2 for class 4. 20 descriptors of 200 bytes  at least 8 stale and 2 fresh descriptors judged
              are stamped in epoch 1 on queues 4 and 12, five 4-cell grants follow
              in epoch 2, and lane 0 is held low from the first request to epoch 6.
aging_limits  epochs of 50 cycles, limits 1 (class 0) and 15 (class 7). Descriptors   at least 16 stale and 1 fresh descriptor judged
              stamped in epochs 1 to 4, 10 and 14 to 17 are granted in epoch 19.
============= ======================================================================= =====================================================================

The first queue of ``aging_refill`` is the case of a later enqueue that would make an expired descriptor look fresh. Its first descriptor is 17 epochs old when its request is formed, while its 4-bit stamp reads an age of (17 - 0) mod 16 = 1 and a count of the epochs since the queue's last enqueue reads 0. It must leave flagged and be counted in DROP_COUNT_3. Queue 19 is the case that an idle count leaves open, a queue fed in every epoch and not served for 16.

``aging_wait`` holds words in the window and in waiting bursts while the epoch moves from 2 to 6. The descriptors are fresh when their words are read, in epoch 2, and stale from epoch 3 on, so a flag formed once as a word enters the window and then kept is wrong in every request after the stall.
