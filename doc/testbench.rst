Testbench
=========

The testbench ``norwood_voq_tb`` drives the ports of the top level and checks every response and cell request against the reference model in ``voq_model_pkg`` through the scoreboard in ``voq_scoreboard_pkg``. It is written from the interface specification. The slice level runs the same bench with the instance ``u_slice_0`` as its design.

The scoreboard checks, for every request, the order and exactly-once delivery of each queue's descriptors, the slot layout, header and length limit of the request, the burst length from the granted cells and the carried credit, the ``last`` mark, empty answers, the visibility rule, and the admission and latency rule through the projected end P(t). Register responses are checked against the register model. A descriptor offered while its slice's enqueue is disabled must never be sent, and a queue that took only such descriptors must answer a grant at the end of the run with no slots. The bench offers no descriptor whose side of a write of CONTROL the specification leaves free, and reports one as a bench error. Every run ends by granting each queue until nothing is left and reading ``FREE_WORDS`` of every slice, so a lost descriptor or a word that is never freed fails the run.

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
             the top, unmapped addresses, read-only writes, marked words on    enables of slice 0, with its descriptors on streams 1 to 7 taken
             streams 1 to 7, grants of slice 2 disabled while its lane is      and discarded, ``GNT_COUNT`` of slice 2 while bursts that it took
             stalled, then descriptors for slice 2 with its enqueue disabled   before its grants were disabled end, the answers to the writes
             ahead of the write that enables it again on stream 0, then        behind slice 2's descriptors (see below)
             stream 0 fills slice 2 to its reserve with its grants disabled
             ahead of the write that enables them
fill         stream 1 alone fills slice 0 to the reserve, keeps it there for   ``ENQ_COUNT`` and ``FREE_WORDS`` against the packing of the words
             400 cycles while grants free words, drains a quarter of its       taken, the closing-word reads at every offset, ``FREE_WORDS`` after
             queues and fills it again, then drains it, then a word close      each grant that sends a closing word (see below)
             meets a burst's read of that word, then a grant sends a word
             that closes around it
empty        grants to empty and nearly empty queues, then racing enqueues     credit from empty answers and its cap of 4, no credit after a short
             and grants on 16 queues                                           burst
closes       closes of drained open words on slice 0, then a close with every  no lost cycle for the drained closes, 99% of cycles taking a
             descriptor on slices 1 to 7 while bursts read closed words, then  descriptor with bursts in closed words, at most one lost cycle for
             open words, then after a reset closes on slice 0 beside reads of  each burst that may read an open word, no lost cycle beside the
             empty queues, then every stream to a slice of its own at one      reads of empty queues, and a descriptor taken in every cycle that
             descriptor a cycle with words closing while bursts read open      each stream offers one beside open-word reads, and on streams 3
             words, then closes of one queue on slice 3 and then on slice 0    and 1 behind the waiting closes of its queue, and beside the
             while bursts of other queues read open words, then closes of one  reads of a queue that bursts read back to back
             or two queues among appends to a queue with grants waiting back
             to back, then bursts beside closes of six queues (see below)
bursts       closes on slices 1 to 7 while their bursts read one bank (see     a descriptor taken every cycle by slices 1 to 7, request rate inside
             below), then back-to-back grants of mixed size on 8 queues of     and between the bursts of slice 0
             slice 0, often to one queue on both grant streams in one cycle
race         an enqueue, a close and a grant of one queue meeting at offsets
             of -6 to 10 cycles, then closes that wait while a burst's
             second word arrives on slice 1, then rows freed and taken
             again while a close of them waits on slices 2 to 7 (see below)
layouts      alternating headers on 16 queues                                  every closed-word layout and every request layout formed
review       two 4-cell grants for one deep queue, bursts on the credit of an  each grant's own count and ``last``, a burst of c + credit = 8 after
             empty answer and the grants after them, then one descriptor and   an empty answer, no credit after a burst that sent descriptors,
             one 1-cell grant a cycle on slice 0 with every head in the open   enqueue and request rates of at least 99.9% with equal and with
             word                                                              differing headers
random       six queues of slice 0 on four streams with random rates and
             header changes, grants of 1 to 4 cells to them and to other
             slices, lane 0 stalled in alternate phases, a short epoch period
             in some phases, then closing-word phases on queues 4 to 7
============ ================================================================= ===================================================================

Fill at the reserve
-------------------

Once ``FREE_WORDS`` has been read, the ``fill`` run holds slice 0 at its reserve for 400 cycles. Stream 1 keeps offering descriptors with a new header each, and a 4-cell grant for one of the filled queues follows every 10 cycles. Words are freed by the bursts and taken again by the closes, so the rows freed first are the next to be taken while nearly every other row is in use. The slice must hold ``enq_ready`` of stream 1 low in at least 40 of the 400 cycles, or the run reports a bench error.

Every fourth of the filled queues is then granted until it is empty, and stream 1 fills the slice to its reserve again over all 16 queues. The queues emptied in this way held words at rows spread over every bank, so the refill takes each of those rows again while the other twelve queues still hold theirs. A free map that marks a row free while its word is still queued lets the refill write another queue's word into that row, and the final drain then finds the first queue's descriptors altered. Which rows the emptied queues hold depends on where the RTL places words, which the specification leaves free.

Word close and burst read
-------------------------

The ``fill`` run then closes a word while a burst reads it. The fill has first written words of other queues at nearly every bank address, so a read that reaches the bank before the closed word does returns another queue's descriptors. Each of 19 queues holds a sent closed word and an open word of two descriptors (head and tail at the open word), and a two-cell grant reads the open word as its head. Each of 19 more holds a closed word of two descriptors and an open word of two, and a four-cell grant reaches the open word through the closed word's link. A descriptor with a new header then closes the open word, and the grant is accepted at the top from 8 cycles before to 10 cycles after that descriptor, one offset for each queue. Every grant must send exactly its cells with the stored descriptors.

The run then gives each of 26 empty queues eight descriptors of one header, which fill a closed word and a full open word. A ninth descriptor closes the open word, and a grant of 2 or 3 cells that sends both words is accepted at the top from 6 cycles before to 6 cycles after it, so ``FREE_WORDS`` must count both words as free once the slice is quiet. The final read of a run does not see a word that stays allocated until its queue's next burst, because the final grants free it.

Drained closes
--------------

The closes run begins on slice 0, with stream 1 alone. The closing queues are the even queues below 64 and the odd queues from 64 on, and the other 64 queues are the reading queues. Each closing queue gets an open word of three slots (a one-slot descriptor and a two-slot one), which a one-cell grant then sends in full. Each reading queue gets two descriptors of 200 bytes in its open word. Two one-cell grants for every reading queue are then queued, and stream 1 follows two cycles later with a two-slot descriptor that closes the drained word and a one-slot descriptor behind it for every closing queue, one a cycle, so that bursts read open words in nearly every cycle while the closes arrive. A close of an open word whose every descriptor has been sent reads nothing and does not wait, so the slice must take a descriptor in every cycle from the first one that the pins take to the last. The crossbar's credits for a slice cover exactly the cycles of their return, so a cycle that the slice loses while a stream offers a descriptor every cycle is lost at the pins as well. The run reports a bench error when fewer than 64 bursts that may read an open word fall inside that window.

Closes beside reads of empty queues
-----------------------------------

The closes run then resets and turns to a case on slice 0, again fed by stream 1 alone. Queues 0 to 9 get open words of three slots. 4-cell grants for queues that have never held a descriptor then arrive on both grant streams every 2 to 6 cycles, and 22 cycles after the first of them stream 1 offers 34 descriptors one a cycle. The first ten have a third header and close the ten words, and the other 24 start words on queues 10 to 33. The bursts' reads of the latest grant's empty open word take no port, so the slice must take a descriptor in every cycle from the first one that the pins take to the last. As in the drained closes, a cycle that the slice loses while the stream still offers descriptors is lost at the pins as well. The run reports a bench error when fewer than four of these bursts send their empty answer on the lane from the first descriptor to 8 cycles after the last.

Closes beside open-word reads
-----------------------------

After another reset the closes run turns to two cases of open-word reads. In the first, streams 0 to 3 each feed a slice of their own with one descriptor a cycle, rotating over the slice's 128 queues, with flags 0 and pages 11, 12 and 13 in turn from one round to the next, and lengths drawn from 1 to 199 bytes. Each word then holds two descriptors, and every other round closes a word with each descriptor. Both grant streams offer 4-cell grants back to back, each for a queue of slices 0 to 3, drawn at random, that holds three or more descriptors and has no grant outstanding, so the bursts read open words while the words close. In the second case every stream feeds a slice of its own over 8 queues, one descriptor a cycle with a new header in 30% of them, and the grants go to those queues once they hold a descriptor. ``EPOCH_PERIOD`` is 0xFFFFF throughout.

After four rounds of its queues each case counts, over 1,536 and 1,000 cycles, the cycles in which each stream offers a descriptor and the descriptors that it transfers. A stream that does not transfer a descriptor in every cycle in which it offers one fails the run, and a stream that offered in fewer cycles than counted is a bench error. With the RTL of ``3c18e63``, whose close queue held two closes, the first case took 1,451 to 1,494 descriptors in 1,536 offered cycles (94.5% to 97.3%) and the second 999 in 1,000 on slices 5 and 7, so the closes run failed. With the waiting closes kept per queue (RTL of ``61e764c``) every stream of both cases transfers a descriptor in every offered cycle, 1,536 of 1,536 and 1,000 of 1,000.

Descriptors behind a waiting close
----------------------------------

The closes run ends with this case on slice 3, fed by stream 3 alone, and then on slice 0, fed by stream 1 alone, each after a reset. ``EPOCH_PERIOD`` is 0xFFFFF and every descriptor is 20 bytes long with flags 0. Queues 1 to 8 each get two descriptors of page 7, which leave an open word of two slots, and the slice is then idle for 60 cycles. From cycle 0 the stream offers 80 descriptors of queue 0, one a cycle, with pages 1, 2 and 3 in turn, so that every second descriptor from the third closes the queue's word. In cycles 9, 16 and so on to 58, grant stream 0 carries a 1-cell grant for each of queues 1 to 8 in turn, and each burst reads its queue's open word. A close that finds the read port taken by such a read waits, and the next descriptor of queue 0 arrives while it waits. The slice must still take a descriptor in every cycle in which the stream offers one, from the first descriptor to the last. The run reports a bench error when fewer than eight of these bursts read an open word between the arrivals of the first and last descriptors at the slice. A slice that held the descriptor after such a close until the cycle after the close had read its word would refuse it nine cycles after each grant from the second on, and take the 80 descriptors in 87 offered cycles.

Closes behind burst reads
-------------------------

Eight more cases follow, each after a reset, with ``EPOCH_PERIOD`` at 0xFFFFF and descriptors of 20 bytes with flags 0. Every row of the table below runs on slice 3 fed by stream 3 and on slice 0 fed by stream 1. From cycle 0 the stream offers 200 descriptors, one a cycle, in runs of r descriptors of queue 0 (page 7). Each run is followed by one descriptor of each closing queue that the table gives, in that order, and the pages of each closing queue take the values 1, 2 and 3 in turn, so that every second descriptor of a closing queue from the third closes its word. From cycle g grant stream 0 holds a 2-cell grant of queue 0 whenever the one before it has been taken, so the bursts of queue 0 read its open word while the closes arrive, and a close that finds the read port taken waits.

=== ============== === ==============================================================================
r   Closing queues g   Case
=== ============== === ==============================================================================
3   2, 2           20  each close of queue 2 is followed in the next cycle by an append to its new word
2   2, 2           20  as above, with shorter runs
3   2, 2           25  a descriptor closes queue 2's word again while its earlier close waits
2   2, 4           32  an append to queue 4's new word arrives while both closes wait and an append to
                       queue 2's new word is held behind its close
=== ============== === ==============================================================================

In every case the slice must take a descriptor in every cycle in which the stream offers one. The run reports a bench error when no burst reads an open word among the descriptors. The cycle in which a close waits depends on when the bursts' reads take the port, which the specification leaves to the slice, so the last two rows meet their case only while the RTL reads in this way. Cycle numbers count from the first descriptor offered, and a refused cycle is reported in the same count.

Bursts beside waiting closes
----------------------------

The closes run ends on slice 0, fed by stream 1 alone after a reset, with ``EPOCH_PERIOD`` at 0xFFFFF and descriptors of 20 bytes with flags 0. From cycle 0 the stream offers 200 descriptors, one a cycle, in runs of one descriptor of queue 0 (page 7) followed by four of queues 16 to 21 in turn, whose pages take the values 1, 2 and 3 in turn. From cycle 10 grant stream 0 holds a 1-cell grant of queue 0 whenever the one before it has been taken. The bursts of queue 0 then read its open word while closes of several queues wait for the read port at once, and appends of those queues wait behind them. Every burst must meet the latency rule and start without an idle cycle after the burst before it, whichever cycles the slice takes the descriptors in. The run prints the descriptors taken and the cycles offered, which this case does not judge.

Closes beside bank reads
------------------------

The ``bursts`` run begins on slices 1 to 7, each fed by its own stream, so that the specification's rate of one descriptor a cycle applies. Slice 1 uses bank b = 0, slices 2 and 3 bank b = 1 and slices 4 to 7 bank b = 2. In each slice, sixteen reader queues (8r + b) hold two closed words of four one-slot descriptors and an open word, and sixteen writer queues (8r + b + 4) hold open words of three slots. A one-cell grant for each reader is queued, and the slice's stream follows two cycles later, one descriptor a cycle, with an append to each writer, c closes of writers placed after c + s of the appends on slice s, and one descriptor for each of sixteen empty queues (8r + 1, or 8r + 3 on bank 1). The number of closes c is three on slices 1 to 3 and four on slices 4 to 7. On slices 2 and 3 the last writer closed takes one more append right after its close. Bursts then read closed head words back to back while the appends and closes arrive. No burst reads an open word, so the slice must take a descriptor in every cycle from the first one that the pins take to the last. The run reports a bench error when the closes of no slice fall among its bursts' head reads, which are estimated from the first requests.

After reset the slice places the first words of queues 8r + b and 8r + b + 4 in bank b, so the closes write the bank that the bursts read. The four closes of slices 4 to 7 fill the write buffer of bank 2, whose entries then move down by one at each write to the macro. On bank 1 the three closes come while the buffer does not drain, so each close after the first needs the buffer's room for a second write, and the append after the last close must not wait for it. The specification does not say where words are placed, so the case keeps its purpose only while the RTL places them in this way.

Closes behind a second word
---------------------------

The ``race`` run ends on slice 1, which it has not used before. Each of four linked queues (12r + 6) gets eleven one-slot descriptors, which fill a head word and a second word and leave three slots in its open word. A closing queue (12r + 7) gets three slots in its open word, and a reading queue (12r + 8) two descriptors of 200 bytes. For each linked queue in turn, a descriptor with a new header closes the open word of the closing queue, and the next one closes the open word of the linked queue. A 1-cell grant for the reading queue and a 4-cell grant for the linked queue follow r + 1 cycles later. The reading burst takes the open-word read port for its head, so both closes wait. The linked grant reads its head and second word together, and as they arrive its burst is next to start and wants the word after them. That word must be read as a closing word from the open-word macros, because its bank row has not been written yet.

Before each case, 1-cell grants for the empty queues 120 to 127 bring the number of grants that slice 1 has accepted to the value that places the linked grant in grant context 5, since the slice takes its contexts in turn. With the RTL of ``3c18e63`` the second words of queues 18, 30 and 42 are in bank 3, and in the case of queue 18 the arrival meets the waiting close (see Coverage and mutants). The specification leaves the placement of words and the use of contexts free, so the case keeps its purpose only while the RTL places words and grants in this way.

Closes behind a held slot
-------------------------

The ``race`` run then turns to slices 2 to 7, each fed by its own stream. In each slice the reading queues 0 to 7 hold two descriptors of 200 bytes in their open words, and queues 8 and 9 and the starting queues 16 to 27 hold three slots each. Eight 1-cell grants for the reading queues and one for queue 9 are queued, and the slice's stream follows two cycles later, one descriptor a cycle. On slice s it offers s - 2 appends to the fresh queues 32 to 47, closes of queues 8 and 9, fourteen more appends, and three descriptors with a new header for each starting queue, which close its open word and then the word that this close started. The reading bursts take the open-word read port for their heads, so both closes wait. With the RTL of ``3c18e63`` the first issued beside an append, and its new word's first slot waited in a holder of four entries, which kept the second close waiting as long as a descriptor arrived every cycle. The burst of queue 9 reads the waiting close's word, sends it and frees its row, and the starting queues' closes take that row again and write it before the waiting close does. The final drain reads the newer word, which the late write of the waiting close must not have replaced.

With the RTL of ``3c18e63`` the closes meet the reading bursts on slices 2 to 4, where queue 9's burst frees row 2 of bank 1, queue 9's first word, while that word's close waits. An allocator that makes the row free at once gives it to queue 27, which then sends queue 9's descriptors in place of its own, so the run fails. The specification leaves the placement of words free, so the case keeps its purpose only while the RTL places words and issues closes in this way.

The run ends with three rounds on slices 2 to 7 in which two closes wait for the reading bursts, the first issues beside an append, and a third close is the stream's last descriptor, so that it issues after the stream has gone idle. A later append and a 4-cell grant of its queue must send the new word's first descriptor. With the RTL of ``3c18e63`` the idle issue met a slot still kept in the holder on slice 5 in the first round and on slice 3 in the third.

Grant enable during bursts
--------------------------

The ``config`` run then turns to slice 2, whose lane the bench holds stalled. Two queues hold eight descriptors each, and slice 2 takes a 4-cell grant for each and 1-cell grants for three empty queues, whose empty answers queue behind the eight requests. Its CONTROL register then disables grants, a read of ``GNT_COUNT`` must return every grant offered so far, and one more grant for slice 2 waits at the top. The lane is released, so the bursts that slice 2 took before end, and ``GNT_COUNT`` must still read the same value 60 cycles later, because the specification keeps ``gnt_ready`` low while grants are disabled and lets only the bursts already taken finish.

Enqueue disabled ahead of a packet
----------------------------------

The ``config`` run then disables slice 2's enqueue and offers ten descriptors for its queue 9 on stream 0, followed on stream 0 by the write that enables slice 2 again. Slice 2 must take and discard the ten, so the write must be answered within 100 cycles of being queued, after which slice 2 must read CONTROL 3 with ``ENQ_COUNT`` and ``FREE_WORDS`` unchanged, and queue 9 must then send only the descriptor offered after the write.

Grants disabled ahead of a packet
---------------------------------

The ``config`` run ends with slice 2's CONTROL at 1 (grants disabled) and ``EPOCH_PERIOD`` at 0xFFFFF. The scoreboard counts the slice's free words only when it knows the epoch of every descriptor that the slice holds. Under the run's period of 48 cycles it learns some of them only as they are sent, so every queue is drained first. The period is then written in a stretch of 24 cycles in which the running period cannot advance the epoch, so that the frozen epoch is known. Stream 0 then carries 2,100 descriptors for queues 16 to 127 of slice 2 in turn, page 1 and 40 bytes each, with each queue's flags taking the values 1, 2 and 3 in turn, so that every word closes after two descriptors, and behind them the write that sets CONTROL to 3. The source holds each word at the pins until it is taken. The slice must take every descriptor, so the write must be answered within 2,200 cycles of the descriptors being queued. A read of ``ENQ_COUNT`` then gives the number that the slice stored. The scoreboard follows the packing from the slice's free words to the descriptor whose close leaves 8 or fewer words free. The slice must store every descriptor up to that one and at most three more, and discard the rest. The run reports a bench error if the slice stores every descriptor. With grants enabled, 16 more descriptors for slice 2 follow on stream 0, and the slice must still hold one of them at the pins 50 cycles later, because it is at its reserve. A drain then grants slice 2 until every stored descriptor has been sent.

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

The ``random`` run exercises slice 0 on six queues fed on four streams, two queues to each of streams 0 and 1, in eight phases of 400 cycles. Without a ``+seed`` plusarg it first plays four phases drawn from seed 24, which reach a head read made again beside its second word (see Coverage and mutants), and then the eight phases drawn from seed 1. Each phase draws its enqueue rate, the share of descriptors with a new header (90% in every third phase), the grant rate and the rate of grants for other slices. Lane 0 is stalled at random in alternate phases, and the epoch advances every 151 cycles in the third to fifth phases. Buffer offsets take random values over all 15 bits, and ``scan_in`` changes every cycle, which must change nothing while ``scan_en`` is low. The scoreboard judges every request, and the final drain and ``FREE_WORDS`` reads find lost descriptors and words never freed.

Without a ``+seed`` plusarg the run then drains slice 0 and plays closing-word phases on queues 4 to 7, which are empty at that point: two phases drawn from seed 27 and, after another drain, one drawn from seed 17. Each phase offers a descriptor for one of the four queues in 30% to 90% of cycles, each on its own stream, so that the slice can take one a cycle. Up to 60% of them carry a new header, so that words close often while grants read them. Grants for the four queues are offered on both grant streams in 17% to 70% of cycles, each of 1 to c cells with c drawn from 1 to 4 for the phase, and up to 5% of cycles add a grant for an empty queue (100 to 127). Lane 0 is stalled at random in the second phase from seed 27. With the RTL of ``9814faa`` the run fails in the first phase from seed 27, at cycle 5315, with a first request 7 cycles after its grant was due, the late start of design review finding R13, and the failure is listed (run record random_9814faa).

The scoreboard learns of a write to ``EPOCH_PERIOD`` only from its response, which can leave lane 0 long after the write has taken effect. While such a write is outstanding, the epoch of a descriptor is bounded from below by its value when the write was accepted and from above by the faster of the two periods.

Enqueue rate beside open-word reads
-----------------------------------

The test ``open_reads_rate`` is selected by ``+test=open_reads_rate`` but is not one of the runs of ``design.json``, and ``make bench-open-reads-rate`` builds the bench and runs it. Streams 0 to 3 each feed a slice of their own with one descriptor a cycle, rotating over the slice's 128 queues. A queue's descriptors take three headers in turn, so each word holds two descriptors and every other round closes a word with each descriptor. 4-cell grants for queues that hold three or more descriptors are offered on both grant streams, so the bursts read open words while the words close. The one open-word read port serves the closes and these reads, so closes wait while the bursts read, and the slice must still take a descriptor in every offered cycle (interface specification, Latency and throughput).

After four rounds the test counts, over 6,000 cycles, the cycles in which each stream offers a descriptor and the descriptors that it transfers. It prints ``FIGURE open_reads_enqueue_pct_n`` for stream and slice n and ``FIGURE open_reads_enqueue_pct`` for the lowest of the four, with no bound. It fails on the scoreboard's checks, the final drain and the ``FREE_WORDS`` reads, as every run does, and reports a bench error when a stream did not offer a descriptor in every counted cycle. With the RTL of ``709ae4d`` each of the four slices took 88.33% of the offered cycles (5,300 descriptors in 6,000 cycles), and with the RTL of ``61e764c`` each takes 100% (6,000 in 6,000).

Coverage and mutants
--------------------

Both checks need every run to pass with no mutant on in their own builds. CI runs each at both levels (``ci-coverage`` and ``ci-mutants``), and prints a check as open while its rows stand in ``signoff/pending``. The mutants check has no verdict, because its random run fails by R13's late first request. The coverage build draws the random run's traffic differently, and there every run passes.

On the RTL of ``3a8ef09`` the coverage check stops at both levels, because under its coverage build the random run fails at cycle 5464 by the late first request of review finding R13. In the CI run of a clean clone of ``b74f9fe`` (RTL of ``61e764c``) it passed at both levels with no exclusion: 99.76% of lines and 99.72% of branches at the slice, and 99.80% and 99.76% at the top. Two points are not reached. The slice's default read arm cannot be reached from the top, whose decoder answers unmapped slice addresses itself, and no slice run reads an unmapped address either. No run takes the unpacker's arm that records the queue's new open word as a grant context's second word when the context's read of a closing word is granted while it neither runs nor holds a word (``closing_pair``).

The mutants check reads the slice through Yosys, puts the mutant in every slice of the top and simulates Yosys's Verilog in Verilator, with every register and memory starting at all ones. The packer stores its slots through constant selects, because Verilator evaluates wrongly the part-selects with a negative base that Yosys writes for variable ones, and with them the runs pass with no mutant on.

The slice's check at 749cfb0, whose RTL is the RTL of this bench, caught 21 of the 30 mutants drawn over all modules (85% required) and 13 of the 20 in control logic (70% required), with four more proved equivalent. Each of its sixteen survivors was made again by hand in a copy of that RTL outside the repository, at the place that the check's mutated netlist gives, with a plusarg selecting it. Yosys numbers the bits of an ascending range and the elements of an unpacked array from the other end, so mutant 17 is the drained mark of queue 105 and mutants 90, 96 and 104 concern grant contexts 1, 2 and 5. The bench of 22106d5, built as the bench check builds it and started as the mutants check starts it, passed all twelve runs on every one of these mutants. The cases added since then catch four of them, each in the run named below, and pass with no mutant on. Mutant 19 was first made again as a release of that row written to bank 1, which the fill run catches, but the mutated netlist gives the write as the reset's, and the check confirms that this one survives.

======== ============================================================= ===============================================================
Mutant   Change, as made again                                         Outcome
======== ============================================================= ===============================================================
3        row of write buffer entry 3 of bank 2 moved to entry 2 with   caught by bursts, whose four closes into bank 2 fill its buffer
         bit 6 inverted
8        write clock of the low open-word macro inverted               survives, no difference at the ports (see below)
14       close queue entry 0 dropped from the class of grant context   survives, not reached (see below)
         2's second word from bank 0 or 1
15       close queue dropped from the class of context 5's second      survives, not reached
         word from bank 3
17       drained mark of queue 105 never set                           caught by closes, whose drained closes now use queue 105
19       reset of row 132 of bank 0 written to row 132 of bank 1       survives, no difference at the ports (see below)
20       drain mark allowed while the queue's close waits in entry 0   survives, no difference at the ports (see below)
         of the close queue
25       bit 3 of context 4's weight inverted in the lead of context   survives, not reached
         2 formed for an empty answer
27       entry 7 of the packer's first-slot table valid after reset    survives, no difference that the specification bounds (see below)
90       context 1's close queue entry reaches the open-word read in   survives, not reached
         every cycle, granted or not
94       grant enable ignored in the cycle of an empty answer          caught by config, which disables grants while empty answers wait
96       context 2's second-word read kept due after its grant         survives, not reached
102      copy record of context 2 set in every cycle without a close   survives, not reached
         of its word, and held at such a close
103      every release of bank 0 on the first port also frees row 191  caught by fill, through the refill after a quarter of its
         of bank 0                                                     queues are drained
104      context 5's refresh taken to bring the pending word without   survives, not reached
         its own read
107      every claim in bank 2 also marks row 58 taken                 survives, no difference at the ports (see below)
======== ============================================================= ===============================================================

Five survivors cannot be caught at the ports.

Mutant 8 stores a write into the low half of the open-word macros on the falling edge. The write inputs are formed from registers, so they hold through the cycle and the write stores the same data half a cycle earlier. Only a read of the same entry at the next rising edge could see the difference, and the macro model returns unknown data in the written bits for that read on either edge. The packer merges the previous cycle's write over such a read, so the unpacker receives the written data in both cases.

Mutant 20 lets a burst mark a queue's open word drained while that queue's close waits in entry 0 of the close queue. In that time the open word is the new word that the close started, which holds the closing descriptor alone in one slot, and no descriptor of the queue is appended until the close issues. The mark is read only when that word closes, and a word of one slot cannot close, because any descriptor fits beside it. The first append clears the mark, and a mark set while the close waits is always older than that append, so it is gone before the word can close. This holds in revision base, on which the check runs. Revision aging closes a word at a wrap of the epoch as well, and its patched RTL was not looked at for this mutant.

Mutant 27 leaves entry 7 of the packer's table of first slots valid after reset, naming the queue that the entry held before (queue 127 from the check's start). That queue holds no descriptor, and its first append clears every entry that names it before any of its slots exists. Until then a read of its open word finds no slot either way, because the slot ends come from the queue's tag. The only difference is that such a read leaves the open-word read port to a close in its cycle, which can let a waiting close go a cycle sooner. The specification bounds the enqueue rate only from below, so no check derived from it can fail on that.

Mutant 107 marks row 58 of bank 2 taken at every claim of a row in that bank. The row is free after reset, so the first claim in bank 2 retires it, and the slice works on with one word fewer than ``FREE_WORDS`` counts. A take fails only when no bank holds a prefetched row. The reserve stops enqueue at 8 free words, and the fill run, which fills the slice as far as it goes, reads 5 free words there, so with the lost row at least 4 rows remain and no take fails. What is left is that bank 2 runs out of rows one row sooner, which moves later words to other banks, and the specification leaves placement free.

Mutant 19 writes the reset value of row 132 of bank 0 into row 132 of bank 1, where the reset writes the same value. From the check's all-ones start the row is free either way. After a reset in traffic, or from a start of zeros, the row stays taken, which loses one word as mutant 107 does, and the same argument applies.

Mutants 14 and 15 drop a close queue match from the class of the second word that a new burst reads beside its head word. They matter only when that second word links to a word whose close waits in the close queue as the second word arrives, and the context wants the next word at once, which it does only while its burst runs or is about to start. A case that put eight queues of three words each behind one-cell bursts reading open words, with the closing descriptor at nine offsets, was tried with a monitor in a copy of the RTL. It met a waiting close at the arrival of a second word in 12 of 336 arrivals and in none of them while the context wanted the next word. A second arrangement, with each 4-cell burst starting on an idle slice and one-cell grants for open words taken behind it, did not catch mutants 14 and 15 either, so neither was kept. Mutants 90, 96 and 104 act only when two closes wait at once beside a read of one of them, when a second-word read of context 2 is granted before its head word arrives, and when context 5's refresh of a closing word loses its port, and no run reaches these. Mutant 25 adds 8 cycles to the lead of context 2 for one cycle after an empty answer while context 4 waits ahead of it, which matters only if context 2 then competes for a port. Mutant 102 leaves context 2's record of a close nearly always set, which matters only when a refresh of context 2 reads the word that a stale record names.

The mutants check on this bench (commit 20d96d4, slice level, three jobs, 33 minutes) caught 23 of the 30 mutants over all modules (76.7%, 85% required) and 15 of the 20 in control logic (75%, 70% required), with one and three more proved equivalent. It catches 3, 17, 94 and 103 as the table gives, and its survivors are 8, 14, 15, 19, 20, 25 and 27 over all modules and 90, 96, 102, 104 and 107 in control logic. The control logic passes its bar and the check over all modules does not. Of the seven survivors over all modules, four cannot be caught at the ports, so at most 26 of 30 can be reached, and only by catching 14, 15 and 25.

The check at ``950ce40``, whose RTL holds the unpacker's read fixes of run record random_aa1a21e and whose bench is that of ``20d96d4`` (slice level, three jobs, 32 minutes), caught 23 of the 30 mutants over all modules (76.7%, 85% required) and 13 of the 20 in control logic (65%, 70% required). Its survivors over all modules are 8, 14, 16, 20, 21, 26 and 28, whose descriptions name the same changes as 8, 14, 15, 19, 20, 25 and 27 of the draw above. In control logic 90, 96, 102, 104 and 107 survive as before, and 98 and 109 are new with this RTL. Both were made again by hand in a copy of the RTL outside the repository, and the bench of ``950ce40``, started as the mutants check starts it, passed all twelve runs on each.

======== ============================================================= ===============================================================
Mutant   Change, as made again                                         Outcome
======== ============================================================= ===============================================================
98       room for a second write in bank 1's write buffer only in a    caught by bursts, whose slices 2 and 3 close three words in bank
         cycle in which the buffer writes its macro                    1 and append to the last of them at once
109      no second read beside a refresh or a head read made again     caught by random, in its four lead phases from seed 24
         for grant context 1
======== ============================================================= ===============================================================

Mutant 109 is ``follow_want[4]``, which is grant context 1 in Yosys's numbering. The copy made by hand and the bench that the check built for its mutated netlist fail the random run of ``+seed=24`` from all ones in the same cycle, with an idle cycle inside a burst of queue 8 at cycle 1239, and both pass with no mutant on. Of the random run's seeds 1 to 40 from all ones, only 23 and 24 fail with this mutant and pass without it. Seed 1's traffic did not reach the case, and neither did four or eight further phases drawn from seeds 5, 7, 9, 11, 23 or 24 after seed 1's, because the driver's gaps and stalls then differ from those of the seed's own run. Seed 24 alone would lose mutant 10, which the random run of seed 1 catches, so the run without a ``+seed`` plusarg now plays four phases of seed 24 from reset and then the eight phases drawn from seed 1. The check is the specification's request rate of one request a cycle while a burst has cells left. With these lead phases the bench check at ``b1648d9`` passes 15 of 15 at both levels, with ``enqueue_pct`` 99.990, ``request_pct`` 100.000 and ``grant_latency_max`` 6 as at ``950ce40``, and the random run passes from all ones as well.

Mutant 98 withholds the room for a second write from bank 1's write buffer while the packer's write stage holds a write to that bank, unless the buffer writes its macro in that cycle. A close that finds no room waits in the close queue and issues in a later cycle with room. Moving slices 2 and 3 of the bursts run to bank 1 with three or four closes beside their bank reads did not catch it, since the close queue took every close that the mutant deferred and the descriptors after the closes went to other queues. Slices 2 and 3 now read bank 1, and the last queue that they close there takes an append in the cycle after its close. With the mutant that append meets its queue's close still waiting and the slice loses a cycle, which the run's rate check of one descriptor a cycle fails (slice 2, 29 descriptors in 30 cycles). Slice 1 still reads bank 0, and slices 4 to 7 bank 2 as before.

The bench check at ``7c2a181``, with both cases, passes 15 of 15 at both levels with the figures above. The runs that caught other mutants of the draw at ``950ce40`` were not run again on those mutants, except mutant 10 on the random run. The mutants check was then run again at ``2664dec``, the merge of both cases, in 31 minutes with three jobs. It caught 23 of 30 over all modules (76.7%, against 85%) and 15 of 20 in control logic (75%, against 70%), with 98 and 109 now caught. The all-modules survivors are 8, 14, 16, 20, 21, 26 and 28, and the control survivors are 90, 96, 102, 104 and 107.

The seven survivors of ``2664dec`` other than the five that cannot be caught at the ports were made again by hand in a copy of the RTL outside the repository, at the places that the check's mutated netlist gives. The netlist names the elements of an unpacked array of registers by their own index, as the RTL does, while a flattened vector such as ``context_grant`` or ``pair_granted`` counts its elements from the other end. Mutants 14 and 102 therefore concern grant context 2, mutant 16 context 5 and mutant 26 the weight of context 4 in the lead of context 2, while ``context_grant[39]`` of mutant 90 is context 1, and ``pair_granted[3]`` and ``granted_read[0]`` of mutants 96 and 104 are contexts 2 and 5. The twelve runs of the bench of ``bb392eb``, built as the bench check builds it and started as the mutants check starts them, passed on each copy. The first copy of mutant 102 cleared the record at the context's creation and at each arrival, where the mutated netlist sets it. The corrected copy passes the eleven runs that are unchanged since ``bb392eb`` and the random run up to its closing-word phases. The closing-word phases of the random run (see Random run) catch mutants 14 and 102, and the hand-made copies and the bench built with the check's own mutated netlist fail in the same cycles.

======== ============================================================= ===============================================================
Mutant   Change, as made again                                         Outcome
======== ============================================================= ===============================================================
14       close queue entry 0 dropped from the class of context 2's     caught by random in the phases from seed 27, where the word after
         second word when that word comes from bank 0 or 1 or from     the second one is read as a bank word while its close still
         the open-word port                                            waits (queue 5, descriptor 59 altered at cycle 5,403)
16       close queue dropped from the class of context 5's second      survives, not reached
         word from bank 3
26       bit 3 of context 4's weight inverted in the lead of context   survives, not reached
         2 formed for an empty answer
90       context 1's close queue entry reaches the open-word read in   survives, not reached
         every cycle, granted or not
96       context 2's second-word read kept due after its grant         survives, not reached
102      copy record of context 2 set in every cycle in which it       caught by random in the phase from seed 17, where a refresh reads
         takes over no burst's words and records no close, its         a word after it from a stale record (queue 4, descriptor 174
         creation and arrivals included, and held at such a close      altered at cycle 6,279)
104      context 5's refresh taken to bring the pending word without   survives, not reached
         its own read
======== ============================================================= ===============================================================

The seeds were chosen by drawing such phases in a copy of the bench built with the check's mutated netlist, and a draw was kept only when it failed on its mutant and passed with no mutant on. The kept phases, and 40 draws of six phases from reset on queues 0 to 3 fed on stream 1 alone, caught none of 16, 26, 90, 96 and 104. These draws also meet the known misses of the random run. Nine of the 40 draws from reset fail with no mutant on, with a first request 7 cycles after its grant was due or an idle cycle inside a burst, as random seeds beyond 60 do (run record bench_605f9a1).

Mutant 90 needs a read of the open-word port by another context for the closing word in entry 0 of the close queue, while both entries are full and context 1 is classed to entry 1. Mutant 104 needs context 5, next behind the running burst, to lose a refresh or a repeated head read of its closing word to an older urgent read of the same port while the close is recorded. A directed case on slice 1 of the race run was tried in a copy of the bench. One-cell bursts read bank 2 back to back while the closes of up to eight queues waited for room in that bank's write buffer, and grants for two of the closing queues followed. Both entries filled, but the older grant always read its closing word in the cycle after it was taken, before the younger grant was taken, so neither cycle arose. A 4-cell grant for an empty queue ahead of the two, whose early end makes both urgent at once, did not give one either, and the case was not kept. Mutant 16 needs context 5 to receive a second word from bank 3 whose successor still waits in the close queue, and to want that successor in the cycle of the arrival.

Mutant 26 changes the lead of context 2 by 8 cycles for one cycle, and only when the ring holds every context at once, context 3 ends with an empty answer and context 4 waits ahead of context 2 without starting. The lead only ranks context 2's reads as urgent or not in that cycle. Mutant 96 repeats context 2's read of its second word in every cycle until its head word arrives. Each read returns the same closed word, so the held copy does not change, but each takes a cycle of that bank, which can put off a read of another context that is not urgent, or a write into the bank. No run was found in which either of the two changes what the ports show, and neither is shown to be unobservable, so both stay listed as survivors.

The bench check at ``0a049f9``, with the closing-word phases, passes 15 of 15 at both levels with ``enqueue_pct`` 99.990, ``request_pct`` 100.000 and ``grant_latency_max`` 6. Its runs took 27.6 s at the slice level and 29.0 s at the top (``rtl_simulation_s``), of which the random run took 3.3 s and 3.4 s.

The slice's mutants check at ``708337f``, whose bench is that of ``0a049f9`` (three jobs, 27 minutes), caught 24 of the 30 mutants over all modules (80%, against 85%) and 16 of the 20 in control logic (80%, against 70%), with 3 more proved equivalent. Mutants 14 and 102 are caught by the random run. The survivors over all modules are 8, 16, 20, 21, 26 and 28, and those in control logic 90, 96, 104 and 107. Of the six over all modules, 8, 20, 21 and 28 cannot be caught at the ports, so the bar of 85% needs both of 16 and 26.

Mutant 16 was made again by hand, as above, in a copy of the RTL with a monitor that reports each arrival of a second word while the close of the word after it waits. The case of Closes behind a second word now ends the race run. On the copy with mutant 16, the second word of queue 18 arrives from bank 3 in context 5 while the close of the next word waits in entry 0 of the close queue, and the burst wants that word at once. The mutant classes it as a bank word, so the burst reads its bank row, which has not been written since the start, and the run fails at cycle 1,200 with descriptor 8 of queue 18 altered. The bench built with the check's mutated netlist, started as the mutants check starts it, fails in the same cycle, and both pass with no mutant on. Mutants 2, 12 and 23, which the race run caught before, still fail it on that bench.

======== ============================================================= ===============================================================
Mutant   Change, as made again                                         Outcome
======== ============================================================= ===============================================================
16       close queue dropped from the class of context 5's second      caught by race in the case of queue 18, where the word after the
         word from bank 3                                              second one is read from its bank row while its close still waits
                                                                       (descriptor 8 altered at cycle 1,200)
26       bit 3 of context 4's weight inverted in the lead of context   survives, not reached (see below)
         2 formed for an empty answer
======== ============================================================= ===============================================================

Mutant 26 changes the lead of context 2 for one cycle, after context 3 ends its burst with an empty answer while context 4 waits ahead of context 2 without starting. The slice takes its contexts in turn, so contexts 4, 5, 0 and 1 are then held and context 2 is held or being created. Six grants were therefore accepted in six different cycles, the last of them no later than the cycle before the answer, and the answer, which is the first request of context 3, leaves the slice at least 7 cycles after its grant was accepted. The specification allows that only when ``req_ready`` was low in some of those cycles. Context 4 must also lack its head word, although its grant was accepted at least five cycles before the answer, so the reads of other contexts, new grants or waiting closes must have taken its port in each of those cycles. Where all of this holds, the mutated lead differs by 8, and it can change the order of reads only in two cases. In the first, context 2 holds no word and its correct lead is 4, with contexts 4, 5, 0 and 1 owing one cell each. Context 2 was accepted no later than the cycle before the answer and then forms its first request at least five cycles after it, so that request, too, leaves within 6 cycles only if ``req_ready`` is low in some of them. In the second, context 4 owes 8 cells (4 cells and 4 of credit). Admission then takes no later grant before context 4 has started, because that grant's first request would be projected at least 9 cycles away, so contexts 5, 0, 1 and 2 cannot be held and this case does not arise. Read from the RTL, one way to hold context 4's head read off for that long is to take its port with refreshes by context 3, which grants of context 3's queue accepted as contexts 5, 0 and 1 mark stale. The nearest of them then takes the credit of context 3's empty answer, at least 1 cell, so the correct lead is at least 5 and context 2's reads are not urgent with or without the mutant. A monitor in the hand-made copy found the mutated lead in none of the twelve runs and in none of the random run's seeds 1 to 30. An empty answer that ended while the next context did not start was seen three times, twice in the random run without a seed and once with seed 1, each time with three contexts held. No case was found that reaches the mutant, and it is not shown to be unreachable, so it stays listed as a survivor.

Mutants 90, 96 and 104 were not caught in this round. For mutant 90, a copy of the bench placed grants for reading queues, the closing queue and the linked queue of Closes behind a second word around their two closes in fourteen orders, at offsets from -6 to 8 cycles, with the linked grant in context 1. While both entries of the close queue are full, only urgent reads of contexts can take the open-word port, and a monitor in the hand-made copy found none that read the closing word in entry 0 while context 1 was classed to entry 1. Where a grant for the closing queue had already sent every descriptor of the closing word, that close was marked drained and did not wait at all.

The bench check at ``c233254``, with the case of Closes behind a second word, passes 15 of 15 at both levels with ``enqueue_pct`` 99.990, ``request_pct`` 100.000 and ``grant_latency_max`` 6. Its runs took 29.5 s at the slice level and 29.6 s at the top (``rtl_simulation_s``), of which the race run took 1.0 s and 0.9 s, against 0.7 s at ``0a049f9``. An earlier slice-level check of the same commit, while other simulations shared the machine, took 43.0 s. The other runs are unchanged, and the race run still fails on mutants 2, 12 and 23, so with mutant 16 the draw at ``708337f`` should give 25 of 30 over all modules. The mutants check at ``7cc6cfb``, whose bench is that of ``c233254`` with comments changed, gave 25 of 30 over all modules (83.3%, against 85%) and 16 of 20 in control logic (80%, against 70%), so the bar still needs mutant 26.

Initial values
--------------

The gate-level check runs each run from three random starts and from all ones. Verilator's ``+verilator+rand+reset`` setting also changes the bench's ``$urandom`` streams, so those starts run different traffic from the bench check's run. The RTL bench, built as the bench check builds it, fails the random run from all ones and from random starts 1 and 3 in the same way as the synthesized netlist (lane 0, a first request 7 cycles after its grant was due, at cycle 416). The same RTL from all zeros fails the random run in the same way with ``+seed=3`` (lane 0, cycle 519). The miss therefore follows the traffic and not a register's value before its first load, and no such register has been found. The other nine runs that pass at RTL pass at gate level from every start.

Revision aging
--------------

``make aging-bench`` builds the bench of revision aging from the patched copy and runs the five aging runs below and every base run on it. These runs are not in ``design.json``, because the design there is revision base. The closes run passes in revision aging, and its rounds with bursts in closed words only take 128 cycles each in both revisions. The random run fails in revision aging as in revision base, on lane 0 queue 4 with its first request 7 cycles after the grant was due, the late start of review finding R13, seven cycles earlier than in revision base; it was not traced further. In revision aging the scoreboard also checks every drop flag. For each descriptor sent it takes the range of aging epochs in which the request may have been formed, from the grant's acceptance, the lane's stalls and the requests that the slice and the top can hold in front of a stalled lane, and requires the flag to be set when the descriptor was stale over the whole range and clear when it was fresh over the whole range. A descriptor whose state changes inside the range is not judged, and neither is the rule that its request takes the longest run. Flags of header slots and of empty answers must be zero, stale descriptors count no bytes toward the 256-byte limit, and the eight DROP_COUNT registers of slice 0 must equal the flags seen.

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
aging_renew   epochs of 16 cycles, aging off. 36 groups of six queues on slices       none
              1 to 3, each with a word of three slots closed just before a wrap
              and closed again at once by the first descriptor after it.
aging_reach   epochs of 16 cycles, aging off. Requests that reach a word that a       the requests of the two cases below
              wrap started, on slice 1 queue 30 and slice 4 queue 51.
============= ======================================================================= =====================================================================

The first queue of ``aging_refill`` is the case of a later enqueue that would make an expired descriptor look fresh. Its first descriptor is 17 epochs old when its request is formed, while its 4-bit stamp reads an age of (17 - 0) mod 16 = 1 and a count of the epochs since the queue's last enqueue reads 0. It must leave flagged and be counted in DROP_COUNT_3. Queue 19 is the case that an idle count leaves open, a queue fed in every epoch and not served for 16.

``aging_wait`` holds words in the window and in waiting bursts while the epoch moves from 2 to 6. The descriptors are fresh when their words are read, in epoch 2, and stale from epoch 3 on, so a flag formed once as a word enters the window and then kept is wrong in every request after the stall.

Both runs end with directed cases, each on a queue of its own outside slice 0, whose requests are logged and checked beyond the scoreboard. The cases of ``aging_refill`` read the word that the close of an open word links beside the refresh of that open word. Descriptors fill three slots of a word, 40 cycles later (200 in the cases under a limit of one) a descriptor of another header closes it and one more joins the new word, and the queue gets a 1-cell grant on grant stream 1 in the next cycle, a 2-cell grant on stream 0 in the cycle after and a 2-cell grant on stream 1 after that.

======================== ================================================================ ================================================
Case                     Queue and traffic                                                Checked
======================== ================================================================ ================================================
linked word lengths      slice 3 queue 32, aging off: 222 and 179 bytes, then 152 and 128 the last two, 280 bytes, leave in two requests
                         bytes
linked word header bytes slice 3 queue 40, aging off: three of 20 bytes, then 85 bytes    the last two, 256 bytes with a header slot
                         and a two-slot descriptor of 171 bytes with page 0x1FF           between them, leave in one request
linked word header flag  slice 6 queue 127, limit 1, epochs of 100 cycles: two one-slot   the first three flagged, the last two not, and
                         descriptors and a two-slot one, two epochs later a one-slot and  no drop bit in their request
                         a two-slot one
linked word drop count   slice 6 queue 126, as above with three one-slot descriptors      DROP_COUNT_6 grows by 3
                         first
linked word generation   slice 7 queue 122, limit 2, epochs of 16 cycles: two descriptors the first two flagged, the last two not
                         in epoch 14, two just after the next wrap
linked word ages         slice 5 queue 127, limit 14, epochs of one cycle: 43 bytes, then the first flagged, the second not
                         3 bytes 21 cycles later, and 4-cell and 3-cell grants 2 cycles
                         after that
======================== ================================================================ ================================================

The cases of ``aging_wait`` run on slice 4 with epochs of 16 cycles. A queue's only descriptor D is sent by a grant 30 cycles after it, X comes 300 cycles after D, and Y 255 cycles after X, so that a wrap between them gives Y the header of X, epoch included, and starts a word with it. The word of D, drained and with no burst of its queue, is restarted in place by X, which takes its slot 0, so the burst reads the word of X at offset zero and none of the cases starts a burst on a head word with every slot sent. A 4-cell grant 40 cycles after Y must send X and Y in one request. The grant comes alone (queue 11), one cycle behind a 4-cell grant of a queue whose two descriptors of 200 bytes are in its open word (queue 19), so that the burst waits a cycle before its first request, and behind one whose three such descriptors are in its open word (queue 35), so that the burst starts as the word of Y arrives and sends at once.

The bench's epoch model cannot place the epoch once it has run at one cycle an epoch, so drop flags under a limit after ``linked word ages`` go unjudged, and that case comes last.

In each group of ``aging_renew``, X closes its queue's word of three slots in the last cycles before a wrap, while 1-cell bursts of two other queues read their open words. Its close then waits, and with the RTL of ``3c18e63`` could issue beside the next descriptor, of another queue, which left X's body in the packer's holder. With the waiting closes kept per queue, X's body stays in its queue's first-slot copy. Z, the queue's first descriptor after the wrap, closes the word of X at once, W joins the word of Z, and a 4-cell grant 51 cycles later sends the queue. The cycle of X is swept over three settings and the delay of the two grants over twelve, one group a setting.

The first case of ``aging_reach`` runs on slice 1's queue 30 with epochs of 16 cycles. A and B (page 6) come a generation apart with one header, C and D (page 2) share a word, X (page 3) has a word of its own and Y comes a generation after X with its header, and one 4-cell grant 40 cycles after Y must send [A, B], [C, D] and [X, Y]. The word of Y must be read while the window still holds the words of A and B, so that it is in the window when the request of X is formed. The second case is that of ``aging_wait`` with four descriptors of 200 bytes in the open word ahead (queue 51 behind queue 59), which must send X and Y in one request and does.

Own checks
----------

The project's own checks that read text files are run on small inputs written by hand in ``tests/cases/`` by ``make check-cases``, which CI runs as a part of its own. Every good case must pass and every bad case must fail with the message that names its fault.

=================== ============================================== ==============================================================
Check               Good cases                                     Bad cases
=================== ============================================== ==============================================================
grant latency       a workload log with ``grant_latency_max`` 6    7 cycles, 09 cycles, no figure, two figures, a figure of 6.5,
                                                                   a missing log, no log named
pending rows of an  a passing check without its row, a failing     a failing check without its row (a row of
own check           check with its row                             ``grant_latency_max`` does not count), a passing check with
                                                                   its row
summed IR drop      the reports of both levels, alone and with     a sum over 3% on VDD from the reports and on VSS with the
                    the output of the top's own drop check         top's own drop, one report, a missing report, a truncated
                                                                   report, no items of the ir check, an unreadable drop, a top
                                                                   that counts each slice at another power or at none, rails
                                                                   that differ, a missing or unreadable own drop, an own drop
                                                                   that loads each slice with another power
DEF comparison      the same pins in another order and layout,     a pin moved, a pin missing, a pin added, fewer pins than the
                    with components between                        PINS line declares, a wider die, other units, no DIEAREA, no
                                                                   PINS section, an unreadable pin statement, a missing DEF of
                                                                   either revision
aging bench rows    a summary whose failing runs are listed        a run missing from the summary, a missing summary, a failing
                                                                   run without its row, a listed run that passes, a row that
                                                                   names no run, a missing pending list
=================== ============================================== ==============================================================

The checks on databases and simulations have no cases. They were run once on the bad inputs below, and each failed.

=================== ============================================================= ==========================================================
Check               Bad input                                                     Result
=================== ============================================================= ==========================================================
four-state          a copy of the RTL without the reset of ``lane_main_valid``    FAIL, ``req_valid`` unknown in 2,197 of 2,200 cycles,
                    in ``norwood_req_retime``                                     where the present RTL passes
floorplan           a missing database, a file that is not a database, an         FAIL, check did not run
                    unknown stage
SLVT share          a missing database, a file that is not a database             FAIL, check did not run
flat timing         a missing SPEF, an unknown mode                               FAIL, check did not run
top's own drop      a missing slice report, a top report that counts each slice   stops with an error (status 1)
                    at another power, a missing database
=================== ============================================================= ==========================================================

Their judgements of a built database were not seen to fail on a bad one (an SLVT share over 25%, a misplaced pin or macro, negative slack, a drop over the limit). The shift simulations of the slice and the top were not run on a bad input, since they need a routed netlist.
