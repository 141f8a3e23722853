Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case. The plan and the specification were changed as the fix column says, and each serious finding is covered by a testbench run or a flow run.

Bench runs are named by their ``+test=`` plusarg in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 100 queues each hold a full open word and one descriptor a cycle arrives for queues 0, 1, 2 and so on. Every descriptor closes a word, and with closes using the open-word read port and the state macro a grant waited about 100 cycles for its reads.
     - serious
     - The packer keeps each queue's tail address in its tags and never reads the state macro. The burst wins the open-word read port and a displaced close waits for a free port cycle, at most one a queue (in a two-entry close queue up to ``3c18e63``). ``enq_ready`` drops only when the input skid is full or the free words reach the reserve. A read of a word still in a bank write buffer is served from the buffer.
     - bench run ``closes``
   * - R2
     - Grant A (4 cells) is accepted in cycle 0 and sends in cycles 5 to 8. Grant B, accepted in cycle 1 into a second queue entry in the slice, cannot send before cycle 9. Bursts run one after another gave about 4 requests in 8 cycles.
     - serious
     - ``gnt_ready`` is high only when the grant's first request can leave within 6 cycles. Waiting grants stay in the top's queue of that slice. The next burst's state and head word are fetched during the running burst's last cycles, so bursts follow each other without a gap.
     - bench runs ``workload`` (figures ``request_pct`` and ``grant_latency_max``) and ``bursts``
   * - R3
     - G1 (queue 5, 2 cells) is accepted in cycle 0 and consumes word W0, whose state is written back in cycle 7. G2 (queue 5), accepted in cycle 1, read the stale state, sent W0's descriptors twice and freed W0 twice.
     - serious
     - A grant for the running queue, or for a queue whose write-back is in flight, takes the forwarded state and starts after the running burst.
     - bench run ``bursts`` (same-queue grants in one cycle and back to back)
   * - R4
     - An append to queue 12 and the burst's read of queue 12's open word meet in one cycle, which is a read during a write of one macro entry. A close just after a grant's state read moved the word to a bank while the burst still read the open entry.
     - serious
     - The burst's open-word read is one operation of the packer, ordered against that queue's appends and close and bypassed like them, so tag, tail and slots come from one cycle.
     - bench run ``race``
   * - R5
     - Three one-slot descriptors fill slots 0 to 2 and a two-slot descriptor closes the word. A 4-bit field of slot starts cannot tell this word from one that ends in a two-slot descriptor in slots 2 and 3.
     - serious
     - The 4-bit field holds slot ends. Starts, empty slots and the descriptor count follow from it, in the queue word, the tag and the request.
     - bench run ``layouts``
   * - R6
     - In revision aging, limit 10, stamp 2 and a queue unserved for 20 epochs give an age of (2 + 20) mod 16 - 2 = 4, and the descriptor leaves unflagged.
     - serious
     - Limits run from 1 to 15. The planned count of epochs since a queue's last enqueue fails in R25, so the slice follows the generation of every word instead, which leaves no case open and needs no bound on the epoch period.
     - revision aging bench run ``aging_limits`` (not in revision base)
   * - R7
     - 64 four-cell grants to empty queue 7 carried 256 cells of credit, and a later one-cell grant became a 257-request burst that held every other grant of the slice.
     - serious
     - Credit is capped at 4 cells. A grant that finds its queue empty is answered by one request with no slots and ``last`` set.
     - bench run ``empty``
   * - R8
     - With 3 banks, excluding the bank being read and the queue's current bank leaves one eligible bank. If it is full, the close stalls while other banks hold free words.
     - minor
     - The exclusions are preferences, with a fall-back to any bank with a free word.
     - bench run ``fill`` (4 banks only, the other bank counts are not simulated)
   * - R9
     - 833 of the 1,168 request pins along the whole east edge could only be reached through the 12 um east channel, and lane 7's skid stood about 300 um from its pins.
     - serious
     - The request pins sit on the band's 112 um of the east edge in lane order, every third track of M4 and M6, beside the request skids.
     - floorplan check in CI and the top's global route
   * - R10
     - About 28 mW a slice over 22,500 um2 is 1.24 W/mm2, and one feed point per 50 um bump gives 2.1% of drop at the top, above a 2.0% share.
     - serious
     - The 3% is shared as 0.5% in a slice and 2.5% in the top, and each bump is given as points spread over its 16 um pad on the M9 straps.
     - sign-off ``ir`` at both levels and the project's sum of the two drops

Review of later changes
-----------------------

Two changes made after the first review were reviewed in the same way, by a reviewer who had no part in them: the slice's head address and credit held in flops with a ring of six grant contexts in the unpacker, and the top's ready and valid outputs gated by the reset synchroniser's output. The fixes of R15 to R18 are made. The restructure of the unpacker that R11 to R14 plan is partly made, as each row states. Each serious finding names the run that shows it or will cover the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The head and credit table and the six contexts add about 4,000 flops, 128 clock gates and a 128-way read select, while the state macro stores 3 of its 64 bits. The slice synthesizes to 82,024 cells against the size check's 78,000 and places at 61% against 52%.
     - serious
     - Not made. Planned: hold head, credit and offset in the state macro, read with the address from the slice's grant port register, so that the state still appears in the cycle after acceptance, and hold one word a context, not two. The slice now synthesizes to the cell count of the timing run record, above the size check.
     - slice placement (utilization in the floorplan check) and sign-off ``size``
   * - R12
     - The contexts' age, lead, urgency and link-chase arbitration is about 40 cell levels deep from ``u_unpacker.ring_head`` to ``gnt_ready`` (-715 ps at synthesis, about 200 ps worse placed).
     - serious
     - Partly made, with the cycle-level behaviour unchanged (every bench log equal to the one before). The read arbitration is split by port: each read names one bank or the open-word port as a one-hot vector, and the reads of a port are exclusive, so the bank's row is an AND-OR of grants. Each context's ring position is a register of its own, the leads are summed over the contexts ahead at once, and the arriving links are selected and classed apart from the registered addresses, so that only their selection follows the bank output. The write buffer writes its entry in a cycle without a read and shifts it out one cycle later, so the late read enable reaches only the macro pins and one flag. Each context's lead is now a register, formed for each outcome of the offset loop from the state that outcome leaves and equal to the former sum in every cycle of the bench. The offset loop and the window's shift are formed for each offset and each shift and selected at the end, and the context counts that the leads read are AND-OR trees on their indices, so that synthesis does not share one read behind the end of burst. The arriving links are classed, and an arriving head's slot ends checked, at every bank output before the select. Not made: registered urgency, fixed slots, and a next read address registered at each arrival. An arriving link that reads the open-word port only in the next cycle makes an idle slice answer in 6 cycles, so the bench fails. The packer reads an open word's header and slot ends from its tags a cycle after the request, and the unpacker compares each candidate's queue with the appended one. The slice still misses the clock by 909 ps at placement, from a bank's read data through the contexts' next reads to the bank address pins and to the packer's close decision (timing run records timing_e12dfa9, timing_1f23e5a and timing_03de480).
     - slice placement timing
   * - R13
     - Admission projects a new grant's first request from the requests already owed, but not from the bank read that its head needs. A head read that loses its bank to another context's link chase takes the first request to 7 cycles.
     - serious
     - Made in part, and not as planned, because the failure it was first thought to explain has another cause. The 7-cycle first request of the ``random`` run (seed 1) was traced to a follower whose first request waited a cycle: the running burst refreshed its open word, which had closed, and the chase read the linked word only after the refresh, so the slice took the next grant a cycle after the specification's projection. No head read lost its bank in that case. The running burst now reads the linked word beside such a refresh when the close is on record (run record ``random_3e73cf9``). Seeds 1 to 60 of ``random`` then fail only for seed 7, an idle cycle inside a burst from the same sequence in the next burst to start. With seeds 1 to 400 on the merged RTL the conflict itself appeared (seeds 281 and 332, run record ``random_7d72406``). A new grant's head read lost its bank to the running burst's chase, the head word had no slot left, and its successor, the open word, was held back by a waiting close, so the first request left a cycle after the projection and admission took later grants a cycle late until one reached 7 cycles. An open second word now yields to a waiting close only while its head read goes ahead. The head read's own priority is unchanged, so a head with no slot left whose successor lies in a bank that is also taken would still be late. That case did not occur in seeds 1 to 400. With the credit rule of ``54adf7c`` it fails the ``reset`` run, where the head word has every slot sent and no known link and its read loses its bank, and late starts for want of a word fail 13 of the random seeds 1 to 100 (run record bench_54adf7c). The link was unknown there because the close's record of it met a burst's write-back of the state and was dropped. Since ``e20a22a`` such a record waits for a free cycle of the state macro's write port, and a new grant takes its head's link from a record that the macro does not hold yet, so the head and its second word are read together. The ``reset`` and ``workload`` runs pass at both levels. Priorities that put the running burst's refresh for a later follower behind reads due sooner were tried and withdrawn, because they failed the ``workload`` run. At ``e20a22a`` 35 of the seeds 1 to 400 of ``random`` failed, each traced case by a burst that waits for a word (run record bench_e20a22a). Since ``aa1a21e`` an open second word yields to a waiting close only while its head is read from slot offset 0, a head read made again also reads the word after it when the close of the head is recorded, and the burst about to start refreshes in the cycle of the mark while its word arrives. 20 of the seeds fail, ten of them new, and 25 of the 35 pass. Each failure traced among them (seeds 6, 21, 61 and 82) is a read that the running burst makes for a follower of its queue behind another burst, either taking the port from that burst's read or, not being urgent, made without the linked word that the follower needs (run record random_aa1a21e).
     - bench runs ``bursts``, ``workload``, ``reset`` and ``random`` (``grant_latency_max``)
   * - R14
     - The slice's ``rst_n`` is not registered inside the slice and reaches thousands of synchronous resets and 128 clock-gate enables in what the port budget leaves of the cycle.
     - minor
     - Done. ``rst_n`` is registered once at the slice port, and every unit takes its reset from that register, which placement buffers. Release moves one cycle later, inside the 160-cycle bound. On the slice's clock tree at commit ``9367b3b``, 4,919 of the 5,202 registers on port paths were on the reset's path, and 388 of them lay more than 47 ps from the port registers' mean clock arrival. The later release shifts the traffic of the bench run ``random`` so that its default seed meets the latency failure named under R13, which other seeds already showed without the change.
     - slice placement timing and sign-off ``clocks`` (port skew)
   * - R15
     - The plan does not describe the context ring, its arbiter or the head table written a cycle after a burst's end.
     - minor
     - Add them to the plan's dequeue section. The section now describes the ring, the arbiter, admission and the head table. The cycle-by-cycle latency derivation is still to be written with the restructure of R12.
     - document
   * - R16
     - The gated outputs leave 413 to 493 ps for clock to output, the wire from the west-edge synchroniser and the gate. The top's placement measured -260 ps at ``req_valid``. One synchroniser pair at each edge would need raw ``rst_n`` to cross about 880 um within the 470 ps bound.
     - serious
     - Done, with the gate kept, because removing it would let a port accept a transfer at the edges after ``rst_n`` falls, which the specification forbids. Each pin edge has its own ``reset_sync`` instance beside its pins, fed by raw ``rst_n``, whose output gates only that edge's registered outputs (``enq_ready`` west, ``gnt_ready`` south, ``req_valid`` east). The central synchroniser drives only the registered reset tree. The 470 ps bound was set only to hold one synchroniser beside its pin. Each edge's release is resynchronised and the gated registers stay low through the slices' 128-cycle initialisation, so edges that release in different cycles cannot open a port early, and the bound is now one cycle (941 ps). After placement the gated outputs have at least +103 ps of setup slack at SS (``enq_ready``), against -219 ps before, and ``rst_n`` reaches the far synchronisers with +266 ps to spare.
     - top placement (run record ``top_reset_gate``) and bench run ``reset``
   * - R17
     - ``rst_n`` reaches 18 output pins through the synchroniser's clear arc and the gate, a combinational path from an asynchronous input that the timer does not time by default. A reset 10 ps before a clock edge changes ``req_valid`` inside the consumer's setup window.
     - serious
     - Done. ``rst_n`` is bounded to each synchroniser's clear pins by its maximum delay, and the path on through the clear arc and the gate now stays beside the pins. Timed with clear arcs enabled on the placed top, ``rst_n`` reaches the 18 outputs in at most 1.03 ns at SS (1.05 ns with the central gate), which is measured and not held by a constraint. The fall is asynchronous by specification. The specification now says that a receiver not reset by ``rst_n`` must treat it as asynchronous, and that a transfer taken before the outputs fall is discarded by the reset.
     - run record ``top_reset_gate`` and sign-off ``crossings`` (scheme ``reset`` on ``rst_n``)
   * - R18
     - The specification says every top-level port is registered beside its pin, which no longer holds for the 18 gated outputs, and the constraints say ``rst_n`` reaches only the synchroniser.
     - minor
     - Done. The specification's top-level timing section names the one gate after the register on ``enq_ready``, ``gnt_ready`` and ``req_valid``, and its reset section the four synchronisers. The constraints say that ``rst_n`` reaches the two stages of the four synchronisers.
     - document

The reviewer found no fault in the forwarding of a queue's head between bursts, the hand-over of credit, the reset values, the release of reset at the top's outputs, hold at the outputs, scan shift, or the crossings of the raw reset. The slice change departs from the requirements' sentence that the queue state sits in the third 128x64, which R11 narrows. The tail had already moved into the packer's tags with the fix of R1. The top change does not depart from the requirements.

Review of the admission, write buffer and reset changes
-------------------------------------------------------

A third round covered the changes that followed the bench's throughput runs: the admission rule stated through the projected end of the accepted bursts, bank write buffers of four entries, the unpacker's read priorities and open-word refresh, and at the top a synchroniser beside each pin edge with the grant and credit paths cut. Two reviewers who had no part in them worked cases through the RTL, one of them with a random slice-level bench of its own (six queues, random enqueues, grants and ``req_ready``, checking order, exactly-once delivery, credit and visibility), which is not part of the repository. R19 comes from the bench's closes run and is listed here with its review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A close every cycle across all queues while bursts read words already closed. The closed words reach a bank in runs, the read goes first, and a bank's two-entry write buffer fills. The close queue then fills and ``enq_ready`` drops: 169 to 180 cycles for 128 descriptors in the closes run.
     - serious
     - Done. Four entries a bank, shifted toward the oldest on each drain, which left rounds of 128 to 136 cycles. The remaining stalls came from the allocator, which took the bank with the most free words for long runs of new words that were later written in the same order, and from a running burst that read its queue's open word as look-ahead where no request could reach it. The allocator now takes the banks in turn, and a burst whose held words cover its requests left reads no further word. Every round takes 128 cycles on every slice (run record bench_0432335).
     - bench run ``closes``
   * - R20
     - A waiting grant context that holds two words reads a third, which it keeps only if its burst starts in that cycle. A grant for the same queue in the next cycle refreshed the open word from that third word, the refresh returned a word the context no longer held, and the chain followed its link past it. Descriptors were lost and the bank word leaked (6 of 125 random slice runs).
     - serious
     - Done. A waiting context takes its chain only from a word that it keeps, issues no read in the cycle that it may drop a third word, and the refresh at a joining grant is made only for the running burst. 250 random slice runs of the reviewer's bench delivered every descriptor after the fix.
     - reviewer's random slice runs (outside the repository); bench runs ``race`` and ``bursts``
   * - R21
     - A grant behind an unfinished burst of its own queue was projected with its granted cells only. When that burst ended early, its unsent cells became the follower's credit, and the follower still waited five cycles from its own acceptance, so a grant taken after it sent its first request 7 or 8 cycles after acceptance.
     - serious
     - Done. Such a follower is projected with its cells and one cell of credit (an empty answer hands on one cell more than it leaves unsent) and starts in the cycle after the previous burst's last request. The specification states the exception.
     - bench runs ``bursts`` and ``workload``
   * - R22
     - ``rst_n`` low for less than a clock period. The edge synchronisers reopened their gates two edges after ``rst_n`` rose, while the reset tree cleared the registers behind them only at the third, so one descriptor and one grant were taken at the pins and discarded.
     - serious
     - Done. The edge synchronisers have four stages against the central one's two, which also covers ``rst_n`` seen up to a cycle apart at the two ends.
     - bench run ``reset`` with a pulse shorter than a cycle
   * - R23
     - The reset synchroniser stood in the top's RTL as bare flops, not behind the wrapper library, and is now used four times.
     - minor
     - Done. ``reset_sync`` is a wrapper in the library with a stage count.
     - document
   * - R24
     - The four-entry buffers added about 3,500 cells and 1,088 flops a slice in a generic synthesis, on a slice already over its size check, and the plan still said two entries.
     - minor
     - The plan states four entries and why. A ring form that loads each entry only on a push was tried and was larger in the same generic synthesis (2,826 cells against 1,617 for the shift form), because its oldest entry and its read hits need selects by index. The slice's cell count is measured in the placement run of the record on request rate.
     - slice placement and sign-off ``size``

The reviewers found no fault in the write buffer's service of reads (a push, drain and read in adjacent cycles, a row released and written again while its old copy waits), in the packer's room checks for four entries, in the waiting close's priority over look-ahead reads (no deadlock or starvation either way), in resets of two cycles or more, in the grant column skid and in the enqueue credit count.

Review of revision aging
------------------------

Two cases were raised against the age rule of revision aging, which is kept as a patch in ``eco/`` and is not yet the built design. The rules that settle them are in the specification's section on revision aging, and both fixes are made in the patch. Their runs belong to the bench of revision aging (``make aging-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - With a 4-bit stamp and a count of the epochs since each queue's last enqueue, descriptor A enters an empty queue in epoch 0 and nothing follows for 17 epochs. Descriptor B then arrives in epoch 17 and clears the count, and a grant in the same epoch finds A at an age of (17 - 0) mod 16 = 1, so A leaves unflagged at 17 epochs old.
     - serious
     - Done in revision aging. No descriptor older than its class limit may leave unflagged, whatever its queue receives later. The first descriptor of a queue after each wrap starts a word, whose address is kept as the queue's start for that generation, and the two latest starts of each queue supply the missing upper bits of the age as the unpacker follows the queue's words. A leaves flagged and is counted as a drop. With the new word at a generation's first descriptor left out of the packer, the run fails on A (drop flag 0, expected 1).
     - bench run ``aging_refill`` (queue 3) of revision aging
   * - R26
     - Flags formed when a word enters the window are kept while it waits. With a limit of 2, descriptors stamped in epoch 1 enter the window in epoch 2 and are fresh, the lane is held low until epoch 6, and they leave unflagged at age 5.
     - serious
     - Done in revision aging. The registered flags of the two window words are formed again in every cycle from the held words and the current epoch, ahead of the window's shift and beside the offset loop. The words of a waiting burst, which is where the next grant's head word is held, carry no flags and get them as the burst starts. With the flags kept while a word stays in its place, the run fails.
     - bench run ``aging_wait`` of revision aging

Second review of the plan
-------------------------

A further reading of the plan and the requirements raised five cases, with nothing run. Each was then tried on the design with a directed bench run. R27, R28 and R29 concern the base design, and R25 and R26, in the section on revision aging above, the age rule of revision aging. R30 was raised by a reading of a later change to stream 0's packet path, given only the requirements and the plan, and that change was withdrawn for the fix that the row gives.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - One descriptor a cycle on one slice, rotating over its 128 queues, and a one-cell grant for each queue after its descriptor arrives, so that every burst reads its queue's open word. With equal headers every fourth descriptor also closes a word, and with differing headers every second. Both need the open-word read port, the burst's read goes first, the close queue fills and ``enq_ready`` drops. The slice took a descriptor in 68.3% and 57.5% of cycles.
     - serious
     - Not fixed with the macros as planned. A burst that has sent every descriptor of the open word marks it drained, and the close of a drained word goes to its bank without a read (86.3% and 91.1% at ``ec11609``). Restarting a drained word in place at slot 0 was built and dropped, because it makes the packing of words depend on timing. A read of a closing word returns its pending successor beside it, and a waiting close issues in the cycle of that read, in either entry, or without a read once a burst has drained its word (98.8% and 88.8%, run record bench_38d6a39). The first slots of the last eight words started are kept in flops and answer a burst's read of a word that holds only that slot (99.3% and 91.5%, run record bench_63ff288). The rates stand at 99.3% and 91.6% at ``b57b45b`` (run record bench_b57b45b). The run's earlier cases leave credit of 2 to 4 cells on 13 queues, and the specification's admission rule counts each of their one-cell grants with its full c + credit until its one request has left, so 22 cycles of admission are lost in every round of 128 grants. Each such burst sends one descriptor and keeps its credit, so the grants fall further behind the descriptors in every round. Once the lag passes a round, bursts send two descriptors in one request, the later grants are answered empty and the credit spreads to every queue. Closes then find unsent descriptors in their word and need the open-word read port while bursts read open words too, and every lost cycle is a close that finds the two-entry close queue full while a burst holds the port (run record bench_605f9a1). The slice takes every grant in the cycle that the rule gives since ``b57b45b``, which ended grants taken a cycle or more early after a burst ahead had ended short, and a copy of the run without the earlier cases reaches 100% at both header settings. A close queue deep enough for the lag would have each entry compared by the unpacker's 26 classifications of a read a cycle, on the paths that set the slice's worst slack, and a copy of the open-word macros as a second read port would take the slice past the 56 SRAMs of the requirements. The specification was changed instead, so that only an empty answer carries credit, the smaller of 4 and B, and every other burst leaves its queue with none (interface specification, Request formation). The slice follows the new rule since ``54adf7c``, the rate case begins with no credit, and both rates are 100% at slice and top (run record bench_54adf7c).
     - bench run ``review`` (rate case), passing at both levels at ``47ead9e``
   * - R28
     - A close at cycle t moves a queue's tail from word X to Y, and in t+1 a burst that got head X from the state reads bank address X while the closing word is still on its way to the bank's write buffer.
     - serious
     - Already handled. The bank's write buffer compares the read's row with its held entries in the cycle the data returns, and a word pushed in the read cycle is held by then, so the read returns the closing word. The specification's table of meeting requests states the outcome. With the forwarding of a word pushed in the read cycle taken out of the buffer, the ``fill`` run fails (a descriptor of queue 77 out of order) and so does ``race``.
     - bench run ``fill`` (a close meeting a burst's read of that word at offsets of -8 to 10 cycles)
   * - R29
     - Two four-cell grants for one deep queue, the second accepted while the first still owes three cells, so that a credit limited to four cells would lose cells of the second.
     - serious
     - Already handled. Each grant keeps its own burst of its cells and the credit carried to it, with its own ``last``. The burst count has four bits, and only the credit carried between bursts is capped at four. With the burst count capped at four cells, the ``empty`` run fails (a burst of five cells ends after four requests while a descriptor is visible) and the ``review`` run stops on its watchdog.
     - bench run ``review`` (grants 0 to 8 cycles apart, and bursts of c + credit = 8)
   * - R30
     - A slice with its grants disabled reaches its reserve and holds ``enq_ready`` low. A descriptor for it waits at stream 0's pins, held there by its source until taken, and the configuration packet behind it, the write that would enable the grants again, is never offered.
     - serious
     - Done. At its reserve a slice with grants disabled keeps ``enq_ready`` high and discards the descriptors that it accepts, as with its enqueue disabled, until its grants are enabled again. The packet then reaches the head of stream 0 in order.
     - bench run ``config``

Review of the park and of the waiting closes' timing
----------------------------------------------------

The packer's park of appends behind a waiting close (``b446909``) and the timing change of the waiting closes (``0478acb``, ``d8206b5``) were reviewed by a reviewer who had no part in them, from the requirements, the plan, the specification and the RTL. The reviewer worked cases through the RTL and ran checks of the packer alone, outside the repository. Two packers run in lockstep on the same random inputs and compared in every cycle (34 runs of 20,000 cycles, with and without revision aging's renewing close, with a reset in mid-run and with release checks) found no difference between the RTL before and after the timing change, nor between the park alone and the merged RTL. A random check of the packer against a packing model (80 runs of 100,000 cycles, 2,212,486 closed words and 630,593 appends behind waiting closes) found no lost, doubled or corrupted descriptor, and it failed on each of four faults planted in the park and the released flags. The three findings are about the plan's wording.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - Queues 0 and 1 each close a word while bursts hold the read port, queue 0's next append takes the park, and queue 1's next descriptor is held. When queue 1's close issues beside the unpacker's read of its closing word, the descriptor is still held in that cycle and taken in the next, while the plan said it is taken in the cycle in which its close issues.
     - minor
     - The plan now says that only a close issued on a free port releases the held descriptor in its own cycle. The specification's bound (no earlier than the cycle in which its own close reads its word) holds.
     - reviewer's packer case (outside the repository)
   * - R32
     - In the same case the packer's input pop follows the unpacker's port request through the free-port issue, while the plan said the enqueue decision never depends on that request.
     - minor
     - The plan now says that the close's take and its allocation depend only on registers and the allocator, and the release of a held descriptor in its close's cycle on the port request. Whether that path limits the clock was not measured; run record layout_d8206b5 names other worst paths.
     - document
   * - R33
     - The plan said that the pending word returned beside a closing word holds only the first-slot copy and the tags' header, which no longer holds once appends behind the close are parked.
     - minor
     - The plan now names the park's slots.
     - document

The reviewer did not check the unpacker's real order of reads (its check drove closing and pending reads only for waiting queues), revision aging's wrap and epoch paths beyond the renewing close, unknown values (its runs were two-state), synthesis, timing or scan.

Review of the forced closes
---------------------------

The forced closes of ``284b8dd``, in which a descriptor held behind its queue's waiting close took the open-word read port from the bursts for that close, were reviewed by a reviewer who had no part in them, from the requirements, the plan, the specification and the RTL. The reviewer worked cases through the RTL and ran bench cases of its own in a copy of the testbench, outside the repository. Those cases and the repository's runs found no lost, doubled or corrupted descriptor and no word freed twice or never, also in revision aging with an epoch period of 7, and no fault in the releases of the issuing word and of the next waiting word. The one finding ends the forced closes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - Slice 0 takes runs of one descriptor of queue 0 and four of queues 16 to 21, whose pages change so that they close every second descriptor, while 1-cell grants of queue 0 wait back to back. The closes of queues 17 to 21 wait while queue 16 holds the park, each of their appends forces its close, and the forced closes take the port from the bursts' reads in four cycles running. First requests leave up to 9 cycles after their grants and bursts start with idle cycles, in 23 of 31 grant starts from cycle 10 to 40 on slices 0 and 3, where the RTL before passed every case.
     - major
     - The closes are no longer forced (``483f250``). The bursts' reads keep the port, and a held descriptor is taken when its queue's close issues on a free port. The appends of a second waiting queue are held again (listed).
     - closes run, bursts beside waiting closes

The reviewer did not reach a forced close whose bank's write buffer was full, did not count revision aging's renewing closes, and ran no timing. The change that stands (``483f250``) keeps the forced version's waiting of a second close behind the one that issues and its release marks, which the reviewer's cases exercised, without the forced port.
