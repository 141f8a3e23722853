Norwood-VOQ implementation plan
===============================

Norwood-VOQ is the virtual output queue descriptor buffer of one 4.8 Tb/s ingress core. It holds 1,024 queues in eight identical slices of 128 queues (16 destination ports by 8 traffic classes). The slice, ``voq_slice``, is hardened once and placed eight times as ``u_slice_0`` to ``u_slice_7`` under the top, ``norwood_voq``, which holds the shared logic. The block runs on one clock, ``core_clk``, at 1.0625 GHz (0.941 ns), which is the 106.25 Gb/s fabric lane rate at 100 bits a cycle. The kit is ASAP7.

What is seen at the ports is specified in the interface specification. This document gives the implementation: units, memories, floorplan, clocking, reset, scan, power and the budgets, with the derivation of the main sizes and margins.

Slice
-----

Units
~~~~~

=============== ==========================================================================================
Unit            Function
=============== ==========================================================================================
voq_enq_in      input register and two-entry skid for the descriptor from the top
voq_packer      per-queue tags and first slots in flops, masked appends, waiting closes, bypass, open-word reads for the unpacker, epoch stamp
voq_alloc       per-bank free bitmaps in flops, one prefetched free address per bank, bank choice
voq_bank_ctl    per-bank read and write arbitration, four-entry write buffer per bank
voq_state       the unpacker's queue state, initialisation sweep, forwarding of a write-back
voq_unpacker    grant queue, admission, head fetch, window, offset loop, request build, word release
voq_req_out     request output register and skid
voq_slice_regs  slice registers and counters
=============== ==========================================================================================

Memories
~~~~~~~~

========================= =================== =================================================================
Instance                  Macro               Contents
========================= =================== =================================================================
u_open_lo, u_open_hi      fakeregfile_128x64  slots 0 and 1, and slots 2 and 3, of each queue's open word
u_state                   fakeregfile_128x64  head address, slot offset and head link of each queue
u_bank_0 to u_bank_3      fakeram_256x128     closed queue words, 1,024 words with four banks
========================= =================== =================================================================

The state macro holds each queue's head address, its slot offset and, when it is known, the link of a word (bits 2:0 offset, 13:3 head, 24:14 link, 25 link known, 36:26 the word that the link belongs to). It is read with the queue of the grant at the slice's grant port in the cycle of acceptance, so that the head and its link are both at hand in the next cycle and a burst's first two words are read side by side, the second from a bank or from the open-word macros. The link counts only while the word it belongs to is the head. A burst that ends writes the state back with the link of the new head word when it holds that word closed, or when it saw the close of that word while it ran. A burst that ends on a head word whose every descriptor it has sent and that has closed releases that word and writes the word after it as the head, at offset 0 and with no link. The burst knows the word closed from its held copy, or from the first close of its queue after its last read of the open-word port, which is the close of the word that read returned. A close of a queue whose state has no link records the closed word and its link in bits 36:14, in a cycle in which no burst writes the state back, which covers a queue that was drained to its open word before that word closed. The credit of each queue (3 bits) stays in flops, because admission needs it in the cycle of acceptance.

The macros are reached only through the wrappers ``voq_regfile_128x64`` and ``voq_sram_256x128``. Their contents are unknown at power-up. The state macro is written by a 128-cycle sweep after reset, and everything that must be valid before the first enqueue of a queue (the open word's header and slot ends, its tail address) is held in flops. A read and a write of one macro address in one cycle are never relied on, because the project's macro models return unknown data there.

Bank count
~~~~~~~~~~

The bank count is a parameter of the slice, legal from 3 to 5. Four banks give 7 macros a slice and 56 in the block, which is the macro count that the requirements name. Capacity is 256 words a bank, so 768, 1,024 or 1,280 words.

The slice was synthesized at each bank count (see the bank count run record). The cell counts are those of the project's synthesis, and the block total adds a top of about 22,000 cells.

===== ========= ============================= ============
Banks Slice     Block                         SRAMs
===== ========= ============================= ============
3     82,109    about 679,000                 48
4     86,781    about 716,000                 56
5     92,677    about 763,000                 64
===== ========= ============================= ============

The requirements estimate about 223,000 instances and 56 SRAMs. Only four banks give 56 SRAMs, and no bank count brings the instance count near the estimate, because the slice logic is about three times the planned 26,000 cells. The slice is built with four banks.

Enqueue
~~~~~~~

A descriptor enters through the input register and the skid. The packer reads the queue's tag, compares the descriptor's header (page, flags and the stamped epoch) with the word's header, and decides between an append and a close in one cycle. An append is a masked write of one or two slots into the open-word macros in the next cycle. A close reads the old slots, adds the header, slot ends and link, and sends the full word to the bank controller, which writes it at the address that the allocator gave the queue when its previous word closed. The closing descriptor becomes slot 0 of the queue's new open word. A word's first slot is kept in a copy of 24 bits for each queue in flops and reaches the macros only with the queue's next append, which writes it to slot 0 beside its own slots.

The burst's reads of an open word take the open-word read port before a close, so a close does not read in its own cycle unless the port is free, the unpacker reads the same open word in that cycle, or the word is drained (below). Any other close is marked waiting for its queue, and each queue has at most one. Its old word's header, slot ends and link are written to the spare bits 63:48 of the queue's row in both macros, with the masked write of the close's own cycle, which carries no slot because the new word's first slot goes to the copy. The old word's address is kept beside the tail in the queue's tags. The old slots therefore stay in the row until the close reads them. An append to the new word in the meantime is not written to the row but parked in one register of four slots with a mask and a queue number, shared by the 128 queues, and later appends of that queue collect there. The parked slots go to the row with the queue's next write of the row, in place of the write of another queue that parks, or in a cycle with no write, once the close has read its word. Every read of the row other than a close's takes the parked slots over the macros' data, and the new word behind a waiting close is answered from the tags, the first-slot copy and the park. The park's owner is known at the decision from two registers, so the input decision gains one compare. A descriptor for a second waiting queue is held while the park's owner still waits, and a descriptor that closes its queue's word again is held while the close waits, because the tags keep one old word a queue and the park one queue's slots. Either is taken in the cycle in which its queue's close issues on a free port. A close that issues beside the unpacker's read of its closing word does not release its held descriptor in that cycle. A close made by the released descriptor becomes the queue's new waiting close. Its word is the new word behind the close that issues, with its first slot and later slots in the park or, for a word closed at its first slot, in the copy, and the masked write of the next cycle moves the park, the copy's slot and the word's header, slot ends and link into the row, after the issuing close has read it. The unpacker is told whether a take's close waits, so that its contexts keep the queue waiting across the issue. A release of the word that issued comes back to the packer in the cycle after the issue, when the queue may already wait for its next close, so the unpacker marks whether a released word is the waiting close's word, and only a release of the word that closes in that cycle is then held. The close's take and the word it allocates depend on registers and the allocator, except that whether a held descriptor of a waiting queue is taken in its close's cycle depends on the unpacker's late port request. The bursts' reads keep the port before every close, because a read that a burst needs soon serves a request whose cycle the admission rule has already fixed. A waiting close issues in any cycle in which the unpacker leaves the port free and its bank's write buffer has room, the close of the queue held at the input first and otherwise the next waiting queue in turn from the one after the queue last served, so at most 127 closes issued in turn, besides those of descriptors held at the input, go before any waiting close. A waiting close also issues in the cycle of the unpacker's read of its own closing word, and the burst and the close share that read. The closed word takes its header, slot ends and link from the spare bits that the read returns, and its address from the tags. A burst that ends having sent every descriptor of its queue's open word tells the packer, which marks the word drained if nothing was appended since. When no burst of the queue is held or being taken, the close of a drained word restarts that word in place. The closing descriptor takes its slot 0 at the same address, no word is taken or pushed, and the queue's next grant reads the head at offset 0. The packing is the same as after any other close, because the descriptor does not fit in the drained word. Otherwise the close of a drained word pushes its link, ends and header to the bank in its own cycle without reading the open-word macros, because no descriptor will be taken from its slots, and the held burst releases the word. Only a waiting close issued in the same cycle makes it wait. Either way a queue that is emptied by each grant closes its words without using the port. A drain is also taken while the queue's next descriptor waits at the packer's input without being taken in that cycle, so that the close it brings in the next cycle needs no read. A drain is refused while the queue's close waits. A burst's read of a word that holds no slot or only its first slot, of a waiting close's new word, or of a drained word is answered from the tags and the first-slot copies rather than the macros, so the port is then free for a waiting close. The copy, the tags and the drained mark are selected by the request's queue, with the stage's write forwarded. A bank's read goes before its write, so a closed word waits in the bank's write buffer while the bank is read. With closes every cycle the buffers take runs of closes to one bank, and two entries filled often enough to stall the enqueue port (see the design review, R19), so each bank has four. The allocator gives a closing queue its next word in a bank other than the one being read and other than the queue's current word where it can, taking the banks in turn from the one after the bank it took last. A word is written when its queue closes again, and in a round of closes that comes in the order of the allocations, so a run of allocations to one bank (as choosing the bank with the most free words gave) became a run of writes that filled its buffer while it was read. A buffer writes its oldest word in a cycle in which the bank is not read and shifts it out one cycle later, so that the late read enable reaches only the macro's pins and one flag. The next write in the meantime takes the second entry, and the free room counts the written word as gone, so the buffer behaves at its ports as one that shifts at once.

Dequeue
~~~~~~~

A grant is accepted when its first request can leave within 6 cycles. The state read starts in the cycle after acceptance. The head word and its successor are read together, from a bank, from a bank's write buffer, or through the packer when the head is the open word. The words enter the window, and the offset loop forms one request a cycle. The loop runs from the registered slot offset through slot select, descriptor boundary decode, cell fit and count back to the offset, in one cycle. The loop is formed from the window registers for each offset from 0 to 4, the slots of one word, with the slot positions fixed, and the registered offset selects the slots taken, the shift and the next offset at the end, so that the offset's fanout is not on the loop. The window after each cycle is formed for every shift, with the arrival placed and the refreshed word replaced, and the shift selects it. These selects, and the outcome's selects of the leads and of admission, are AND-OR trees on decoded selects, so that synthesis does not share the adders of the separate cases behind one multiplexer. The counts of the starting context and of the context that joins the burst are read by AND-OR trees on their indices as well, because synthesis otherwise shares one read between the two and its address select then follows the loop's end of burst. Slot lengths, descriptor starts, header equality between window words and per-slot flags are computed when a word enters the window, so that the stale flag of revision aging joins the loop without lengthening it.

Up to six accepted grants are held in a ring of grant contexts. Each context follows its own chain of word links, and one read arbiter serves the four banks and the open-word port, reads that a burst needs soon before look-ahead reads, judged by when each waiting burst starts. The running burst stops its chain once its held words cover the requests it has left: when their slots from the offset give four to each request left, or when its held closed words of fewer than four slots number at least the requests left. Such a word was closed by a descriptor of another header, so every request that reaches its end ends there and none needs the next word. A burst that another burst of its queue follows reads on, since the follower takes over its window. In revision aging a generation's first descriptor closes a word even when it fits, so only the slot count is used there. A waiting close, or a close in the cycle before, goes before a look-ahead read of an open word, and before an open second word read beside its head while that head read goes ahead at slot offset 0. A head read at a later offset, or one that has lost its bank, may find its word with no slot left, so its open second word is then read at once unless a descriptor at the packer's input waits for its queue's close. A head read that is made again after losing its port also reads the word after it, when the queue's close of the head word is recorded, on a port that the urgent reads, the new grant's reads and the running burst's linked word leave free. The oldest such context takes this second read, and only in a cycle in which no refresh wants it. A read of a waiting close's closing word also returns the queue's pending word behind it, whose header and first slot the packer's tags and first-slot copy hold and whose further slots, if any, the park holds, so that a closing head and its successor take one cycle of the open-word port. A new grant's head read takes this pair when the queue state knows the head's link, and so does a waiting context that holds no word. Such a context cannot start before the read arrives, so both words reach its held words or, if it starts in that cycle, the window. The running burst refreshes an open word that it holds when a later grant of its queue marks that copy stale. While that later burst is due to start within three cycles, the refresh goes before a waiting close, because the later burst can start right after a short burst of another queue. It still yields to the urgent reads of other bursts, which start sooner. The next burst to start refreshes in the cycle of the mark as well, so that a follower taken while its leader starts still runs four cycles after its acceptance. This holds also when a word reaches that burst in the cycle of the mark, because the read that brings it was issued before the follower's acceptance. The refresh then reads the arriving word again. When the queue's close of that word is already recorded, the word that the close linked is read in the same cycle beside the refresh, so that the chase does not wait a cycle for the refreshed link and the window is not left a word short. Each context keeps two such records. One is the queue's latest close, and the other is the close of the open word that the context holds as its youngest word, kept until another word arrives, which still gives the refresh its link after the queue has closed further words. A burst that joins the ending burst or takes over its words takes this record with the words, and a joining burst takes a linked word in flight only when the running burst read it. A grant that joins the ending burst of its queue takes that burst's latest close rather than the one in the state it read, because the burst writes the state back only in the next cycle, and the old record can name a word that has since been released and allocated to the queue again. The next burst to start does the same when it holds a stale copy of its queue's open word as its youngest word, or receives one in that cycle, and that word has closed, unless the running burst needs this read for itself. Beside a second held word the linked word is kept only if that burst has started when it arrives. Its refresh can lose its bank to the running burst, and the linked word is then not read either. For the running burst this read goes before the reads of every later burst and before the new grant's head and second word. For the next burst it takes a port that no urgent read, new head read or new second word uses. It is not held back by a waiting close, and closes its port to reads that are not urgent, as a second word does. When the refreshed word's close still waits and the linked word is its pending word, the refresh's read of the open-word port returns both, and that read counts as a read of the open word for a follower of the queue. Admission projects the end of the requests already owed, at their full cell count and including a grant taken in the same cycle, and raises ``gnt_ready`` when a new grant's first request would still leave within 6 cycles. When a burst ends short, its unsent cells come off the projected end, which never falls below the end that a burst taken two cycles before sets by its own earliest start and count. A grant for a queue whose burst is running or waiting takes no state from the table and continues in that burst's window when the burst ends. The state is written in the cycle after a burst's end, and that write is forwarded to a grant that read the macro in the cycle before. An idle slice answers a grant in 5 cycles. A grant's head word and, where the state gives its link, its second word are read in the cycle after acceptance. The link can also come from a close that the state macro does not hold yet, either the close of the cycle before or one whose write met a burst's write-back. The state macro has one write port and the write-back goes first, so such a record waits in a register of one entry for a cycle without a write-back. A lost record leaves the queue's next grant to read its head and second word one after the other, and a head read that then loses its bank can send the first request a cycle late. Each burst sends its first request five cycles after acceptance (four for a grant behind a burst of its own queue, which needs the time to refresh the open word that burst holds), and never sooner, so it runs exactly as admission projects it. Such a follower forms a request from the open word once a read of that word issued after its own acceptance has arrived. A later grant of the same queue does not make it wait again. Reading the first two words together leaves a cycle of slack for a read that loses its bank.

The read arbitration is split by port. Each context's read names one bank or the open-word port as a one-hot vector, and a read loses its port to an older or more urgent read of that port, to a second word known from the queue state or read beside the running burst's refresh, to the new grant's head read and, for a look-ahead read of the open word, to a waiting close. The reads granted on one port are exclusive, so each bank's row is an AND-OR of the grants. A bank that a second word wants is closed to every read that is not urgent, so its use is known from the urgent reads and the new head read alone. Each context's ring position is a register beside the ring head, and a context's lead is the sum over the contexts ahead of it, formed at once. The links of arriving words are taken from the bank outputs by an AND-OR on registered selects and classed on their own (open word, closing word or bank), apart from the registered candidates, so that only the choice between them follows the bank output. The compares that class an arriving link (with the context's tail and the old word of its queue's waiting close) and the check whether an arriving head's first request reaches its second word are made on each bank's output and on the open word, and their results are selected like the words, so that the compares do not wait for the select. The packer takes the header and slot ends of an open or pending word from its tags in the cycle after the unpacker's request, when they hold what the request's cycle saw together with that cycle's append, so that the late request selects no tag in its own cycle. The unpacker also tells the packer whether its request names the queue of the descriptor being appended, compared for each candidate from registers, so that the packer's issue of a close beside that read compares no queue after the request. Each context keeps its queue's waiting flag and the old word of its waiting close, loaded at the grant from the packer's tags and kept up to date by the closes and issues of its queue, so that a class needs no lookup by queue. Each context's lead is a register. It is formed in the cycle before for each outcome of the offset loop, from the ring, burst and context state that the outcome leaves, and the outcome selects it, as for admission. Urgency is still formed in the cycle from the lead, the held words and the arrivals.

A word whose descriptors have all been sent is returned to the allocator. A burst can send a word from the open-word macros while its close still waits, and the word reaches its bank only when that close issues. The allocator therefore keeps a returned word out of its free maps and out of ``FREE_WORDS`` while it is the old word of its queue's waiting close, and frees it once that close has issued. A word freed earlier could be taken by another queue and written by that queue's close before the waiting close, whose write would then replace it. The unpacker marks a release whose word is its queue's waiting close, or closes in that cycle, from its context's copy of the queue's waiting state. The packer keeps one flag a queue for such a word and returns the word as a third release in the cycle after its close issues, and since one close issues a cycle at most, the allocator frees one such word a cycle beside the unpacker's two releases. An issued close's write keeps its order in the bank's write buffer, and a read of a buffered row takes the youngest entry. The running burst's state is kept in registers and written back once at its end. A grant for the running queue, or for a queue whose write-back is in flight, takes the forwarded state.

Revision aging
~~~~~~~~~~~~~~

Revision aging is built from the base sources with the patch in ``eco/``, which adds four units and small hooks in the packer, the unpacker, the slice registers and the top. ``make aging-src`` applies it to a copy, and ``make aging-bench`` and ``make aging-synth`` run the bench and the synthesis on that copy. The flow beyond synthesis builds revision base only.

================= ==========================================================================================
Unit              Function
================= ==========================================================================================
voq_aging         aging epoch, AGE_LIMITS, each queue's generation starts and head generation, drop counters
voq_stale         stale flags of the four slots of one word
voq_window_aging  generations of the contexts' head words and of the window's words, registered flags beside the offset loop
voq_window_drop   a sent word's exit from the window once a word follows it, and the release of a burst's sent head word
================= ==========================================================================================

A 4-bit stamp gives no age once a descriptor has waited past a wrap of the epoch, and a count of the epochs since a queue's last enqueue is reset by any later enqueue, which would make the older descriptors of that queue look fresh. The slice therefore counts generations, the 16 epochs from one wrap of the aging epoch to the next. The packer starts a new word with the first descriptor of each queue after a wrap, so that every word holds one generation, and ``voq_aging`` records that word's address as the queue's current start. At a wrap every current start becomes the previous start and the current start is cleared. An address with both upper bank bits set is no word and marks a queue with no start.

A word's generation, counted back from the current one, is 0, 1 or 2, where 2 stands for every older generation. The unpacker follows it along the chain of words: a word at the current start is 0, a word at the previous start after a word of 2 is 1, and any other word takes the generation of the word before it. The head word's generation is written for the queue at the end of each burst, beside its head address, and counts up at each wrap. Each grant context keeps its own copy of its queue's two starts, which follow the packer's new starts and the wraps. A word that is still in a queue cannot have the address of a later start, because its address is not free, so the chain never takes an older word for a start.

With its generation g, a descriptor's age A is exact. For g = 0, A = (E - S) mod 16. For g = 1, A = 16 + E - S, so the descriptor is stale at any limit when S is at most E, and otherwise when (E - S) mod 16 reaches the limit. For g = 2, A is at least 17, above every limit. No descriptor older than its limit therefore leaves unflagged, whatever its queue receives later, and the epoch period needs no bound. Descriptors are stamped with the aging epoch at the packer's decision, and the packer takes no descriptor in the last cycle before a wrap, so that a stamp and its word's generation never disagree.

``voq_stale`` forms the flags of the four window words and of the arriving word every cycle, from the registered words and the aging epoch and ahead of the window's shift, and the shift selects them as it selects the words. The word that a close linked, read beside the refresh of the closed word, arrives in the same cycle and enters the window behind it. It gets flags of its own, from its own slot ends and a generation taken from the refreshed word's along the chain, since the refreshed word's flags would mark another word's slots. Only the two words that the offset loop reads keep registered flags, as the slot ends of fresh descriptors and the slot ends of stale ones. The loop's length sum selects the first where base selects the slot ends, at the same depth, so aging adds no logic to the loop. Because the flags are formed again in every cycle, a word that waits in the window while ``req_ready`` is low never carries a flag from an earlier epoch. The words of a waiting burst hold no flags, and get them as the burst starts. The head generation's write is registered and forwarded to a grant that reads it in the next cycle, as the credit is, so that the loop does not reach the 128 enables.

The offset loop reads the first two window words, so a request that starts in the second word cannot reach the third. In revision base it never needs to, because a closed word of fewer than four slots is always followed by a word of another header. A generation's first descriptor breaks that rule, since it starts a word even when it has the header of the word before. A closed word whose slots have all been sent therefore leaves the window as soon as a word follows it. In a cycle without a request the window shifts it out and releases it on the first release port. A burst that starts on such a head word with its second word held loads the window from the second word at slot offset 0, and the head word is released in the next cycle on the second release port. In that cycle a request that uses up both window words keeps the second one, as the last word is kept when nothing follows it, so no cycle releases more than two words. The shift and next offset of a cycle without a request, and the condition that keeps a word, are formed from registers, so the loop's path is not lengthened. Words of one slot can be used up two in a request, so the chase must hold the word after them a cycle ahead. The running burst therefore reads a fifth word while it holds four when the request of that cycle takes the last descriptor of a closed head word, because that request shifts the head word out before the new word arrives. This condition is formed from registers beside the loop as well.

The slice was synthesized in both revisions from the RTL of ``22c4d6e`` with the patch in ``eco/`` (``make slice-synth`` and ``make aging-synth``). Area is the synthesized area of cells and macros, and the cell area leaves out the macros' 6,329 um2 of Liberty area.

========== ======== ========== =========== ============ ================
Revision   Cells    Flip-flops Clock gates Area (um2)   Cell area (um2)
========== ======== ========== =========== ============ ================
base       128,194  13,302     541         21,517       15,188
aging      149,357  16,859     807         23,997       17,668
========== ======== ========== =========== ============ ================

Revision aging adds 21,163 cells, 3,557 flip-flops and 16.3% of cell area, where the requirements estimate about 2,000 cells. The cell count moves by about 2,400 between sources of the same logic, since on the frozen RTL the patch of ``5d843f2``, which differs only in the module that forms two signals, gave 145,447 cells against 147,838 at ``c655fb2``. The two starts and the head generation of each queue in ``voq_aging`` are 3,072 of the flip-flops, and each of them is read through a 128-way select. Both revisions share one outline, so it is sized from revision aging, as derived under `Slice floorplan`_ below.

Top
---

=================== ==========================================================================================
Unit                Function
=================== ==========================================================================================
norwood_enq_skid    registered skid at each enqueue pin (8)
norwood_xbar        8x8 crossbar with a round-robin arbiter for each slice; configuration packets taken off stream 0
norwood_cfg         configuration decoder, slice register bus, top registers, responses into lane 0
norwood_epoch       epoch counter with its prescaler, registered to every slice
norwood_gnt_decode  grant registers at the south pins and a 4-entry grant queue for each slice
norwood_req_retime  request send register and skid at the column, output register and two entries at the pins, on credits; lane 0 merging responses
reset_sync          reset synchroniser wrapper, two stages before the reset tree and four beside the pins of the west, south and east edges
norwood_reset_tree  registered reset tree to the top's units and to each slice
=================== ==========================================================================================

Every top port is registered next to its pin and every slice port inside the slice. The top adds three stages to the enqueue path, two to the grant path and two to the request path.

Wires between the west end of the band, the south pins, the east end and the far slices are up to about 900 um long, which takes most of a cycle at SS. Each such wire therefore runs from a register to a register with little logic on it, and the logic that decides sits at one end:

* The grant pin register's ready and its push into the queues are registers of their own. Both are formed for each outcome of the cycle's accepts from registers, and the incoming grant's slice only selects among those outcomes.
* The grant column register has a skid entry, so that the slice's ``gnt_ready`` stays at the column. The queue pops on a registered ready, which takes any pop as made, so the queue's head reaches only the column's loads and valid bits.
* The enqueue column returns its credit through a register at the column and another at the crossbar. The credit loop is then five cycles, so the column holds four entries behind its register and the crossbar starts each slice with five credits.
* A request lane crosses the die on credits as well. The column's send register is loaded only while the column holds a credit, and the pins' end takes whatever arrives into its output register or one of two entries behind it. Each request that leaves at the pins returns a credit through a register there. The loop is two cycles, so the lane holds three requests at the pins and the column starts with three credits. The column's skid takes a request that finds no credit, and its registered ready to the slice falls while the skid is full.
* Register read data is registered at each column before the configuration decoder's read select. A response leaves one cycle later than without it.
* The slices' started flags are registered once more before the top combines them.

The placer draws a register toward its far inputs, which leaves too little of the cycle on its output side. The power stage therefore places the registers of the ready, valid and request outputs beside their pins, the edge synchronisers beside the middle of their edge's gated pins, and the grant column registers beside their slice's grant pins, before global placement. The request output registers stand a flop's width apart, so that their load multiplexers and the pins' wires have room between them, and the two entries behind each are left to the placer. Each lane's column skid and send registers stand beside its slice's request pins, since the placer drew them to the east end as well. With the entries beside the pins, the last 20 um of the band had held most of the global router's overflow.

The grant decoder's pin side stands beside the middle of the grant pins in the south channel, a flop's width apart: the pin registers, their valid and order bits, the push registers and each slice's count register. A grant reaches these registers within the 441 ps that its budget leaves, and the counts form the outcomes that the incoming grant selects among. Left to the placer, they followed the queues' loads into the band, so that the path from the grant pins to ``ready`` ran north to the band and back. The queues themselves, which feed the columns, are left to the placer. A grant that finds its queue empty passes it in the same cycle, so the path from these registers to the column's grant register and clock gate crosses the die with the queue's bypass and the column's load logic on it.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice is a rectangle sized for 55% utilization with the revision aging RTL after the routing stages. Utilization counts standard cells, taps and macros over the core area. The placement and clock tree of the base RTL of ``7a89cc6`` on the earlier outline of 206.0 by 153.1 um (run record Slice of 7a89cc6 to detailed routing) used 24,317 um2 after the clock tree, of which 17,856 um2 were standard cells and taps, 1.31 times the synthesized cell area. The same factor on revision aging's cell area, with 3% for the repair of the routing stages, gives 21,684 um2, and with the macros 28,145 um2. At 55% that is a core of 51,170 um2. The frozen base RTL, larger than that of ``7a89cc6``, measures 48% placed and 51% after the clock tree and global routing in this outline (run record Slice of the frozen RTL to detailed routing). The base RTL of ``22c4d6e`` measures 49% placed and 52% after the clock tree (run record Slice and top of the mended RTL to placement). Revision aging on that RTL measures 54% placed and 58% after the clock tree in this outline (run record Revision aging on the mended RTL), over the 55% target. On the present RTL, whose waiting closes add about 26,000 cells, revision base measures 56% placed and 60% after the clock tree, over the 52% that the floorplan check allows it, and revision aging 62% placed and 67% after the clock tree (run record Both revisions of the slice of the RTL of 3a8ef09 through the clock tree, and the top placed), so the 55% target is missed. The outline and pins stay frozen, and both misses are listed.

The slice is 52.6 um wider than tall, so that the top, with four slices across and two rows under the band, comes out at 2:1. The core is 1.08 um inside the outline on each side, the width is a whole number of 0.432 um steps (eight sites and nine M5 tracks) and the height a whole number of rows.

=================================== ==========================================
Item                                Value
=================================== ==========================================
outline                             256.18 by 203.58 um (593 x 0.432, 754 rows)
core                                254.02 by 201.42 um, 51,164 um2
bank macro (fakeram_256x128)        16.72 by 84.0 um
register file (fakeregfile_128x64)  8.36 by 33.6 um
macro area                          6,461 um2
base, frozen RTL, placed            48% (measured)
base, frozen RTL, clock tree        51% (measured)
revision aging after the clock tree 67% (measured)
=================================== ==========================================

The four banks stand along the south edge in two pairs, with a channel of 30 um between the banks of each pair. The west pair stands in orientation MY and the east pair in R0, so the pins of an outer bank, which lie on one edge of the macro, face its pair's channel, and those of an inner bank face the core. Only M6 crosses a bank from west to east, so the wires over an inner bank are those of its outer neighbour alone: its read data on the way to the unpacker and the held words that its write buffer takes from the packer. After global placement every register and clock gate of a bank's write buffer is moved beside its bank's pins, the outer banks' into the channel and the inner banks' into the core, because a gated clock leaf that served registers on both sides of a bank ran about 150 um round it. With the pins of both banks of a pair facing the channel, every wire of an inner bank crossed that bank too, and global routing overflowed over the inner banks. The channel holds the outer bank's write buffer, the hold buffers on its inputs and the first registers of its read data. The open-word and state macros sit north-west of the banks near the packer, and the window and request logic sit north of the bank channels.

All slice pins are on the north edge on M5: reset, scan, configuration, epoch and enqueue in the west half, grants and the clock in the middle and requests in the east half. The edge has 301 signal pins, which need 301 of its 5,337 M5 tracks.

Top floorplan
~~~~~~~~~~~~~

The top is a rectangle of about 2:1. A band 112 um deep runs along the north edge and holds all top logic and the long wires. Its depth is the keep-out's 40 um, the 60 um between the keep-out and the north edge, and a 12 um channel below the keep-out. The slices stand below the band in two rows of four, all in orientation R0, with channels of 12 um between them and at the die edges. Vertical channels are 11.88 um (44 rows), so that every slice stands on whole rows and on the M5 pin tracks. The south channel gives up whole rows where needed, so that the north edge of each slice row lies at least a pin's depth (0.192 um) inside a gcell of the global router (0.57 um from the die's corner). Where that edge falls on a gcell boundary, each slice pin's gcell lies wholly inside the slice, and a pin beside an M7 strap has no track out. A slice 153.09 um high keeps 11.88 um, and one 203.58 um high gets 11.61 um (43 rows).

========================================= =================================================================
Item                                      Value
========================================= =================================================================
width                                     4 x 256.18 + 5 x 12 = 1,084.7 um
height                                    112.05 + 2 x 203.58 + 11.88 + 11.61 = 542.7 um
aspect                                    2.0
keep-out                                  40 x 40 um, centred at one third of the width, north side 60 um below the north edge
========================================= =================================================================

The keep-out holds the core's repair fuse bank. It is a placement blockage and a routing blockage on M1 to M7. Horizontal top wiring runs in the band on M2, M4 and M6 and passes the keep-out above and below it. The slices route up to M6, and M7 runs north and south over them, so the top reaches the lower row over the upper row on M7 and no top wire turns east or west over a slice.

========== ====== ==========================================================================
Edge       Pins   Contents
========== ====== ==========================================================================
west       482    rst_n, enq_valid, enq_ready, enq_data, scan_en, scan_in, scan_out, in the band
east       1,168  req_valid, req_ready, req_data in lane order, in the band
south      29     clk (centre), gnt_valid, gnt_ready, gnt_data
========== ====== ==========================================================================

The request pins use every third track of M4 (0.048 um pitch) and M6 (0.064 um pitch) on the band's 112 um of the east edge, about 1,360 sites for 1,168 pins. The enqueue pins use the same pattern on the west edge. The grant registers stand in the south channel, and M7 carries the grants north to the band.

The top is floorplanned and placed on the abstract and timing views of the placed slice. Its stages from the scan chains on take the routed slice's hand-off views, and the chains stage stops if the hand-off abstract gives the slice another size or moves any of its pins.

Clocks and reset
----------------

``core_clk`` (0.941 ns) and ``scan_clk`` (10 ns) reach the block on the one port ``clk``, because the core's clock controller selects between them upstream. The two clocks never exist in one mode, so no path is timed between them.

Each level has one clock tree. The top's tree balances its own registers against the insertion delay that the slice's timing views give. Clock gates are explicit instances of ``clock_gate`` on register groups with a common enable, with the test enable tied to ``scan_en``. No clock gate takes its enable from a slice port. A gate is clocked ahead of the registers that it drives, so every register whose load follows a port's handshake loads through its own enable, which keeps the registers on port paths on the common tree. In the slice these are the input register and the request output and skid registers. At the top they are the enqueue skids, the grant decoder's pin registers, and each request lane's output register and the two entries behind it. Their enables are formed from registers alone, because a pin's valid or ready, and the lane's send valid, which crosses the die, leave too little of the cycle to fan out to the data. Each of them loads whenever it is free, and what it takes without a transfer is never marked valid. The macros' clock pins hang on the register tree.

The top's clock pin stands at the foot of the middle channel, and its registers lie in three regions: the south channel, the channel between the slice rows (with the lower row's column registers) and the band (with the upper row's channels). A trunk of buffers up the middle channel feeds a root for each region. The channel between the rows (12 um high and 884 um long) and the band each get an H of buffers along their length, the band's in the channel below the keep-out, and every register of those regions hangs on the nearest of its region's four ribs. A register in a channel beside the slices hangs on a buffer of its own at that channel's end in its region. Each of these nets and each gated clock then gets a tree of its own. The tree builder splits a clock gate whose registers lie far apart into clones after it has collected the nets that it is given, so the clones' nets are given their trees by a second run of the builder, in a session of its own. Delay cells at the region roots bring each region's mean arrival to within 12 ps of the latest one. One BUFx2 adds about 32 ps at SS, more than that tolerance, so each root ends on a cell chosen among buffers of several drives and thresholds, whose delays lie 1.4 to 6.6 ps apart. Every region holds at least one such cell, the latest too, so that each can be trimmed in either direction. A tree over the whole die put its branch buffers beside the slices, far from their leaves, which is why the regions are built apart.

The slices' clock pins are fed by a branch of their own from the clock pin: a trunk up the middle channel and, for each row, a row buffer, one buffer for each pair of slices and one buffer at each slice's clock pin, which presents 18 fF in the placed slice's view. A slice's registers are clocked at its pin arrival plus its view's insertion delay, taken midway between the view's earliest and latest clock tree path. Delay cells of the same kinds, at the root of the register trunk while a slice without cells of its own is late and then ahead of the pin buffer of each slice outside the range, set every slice's registers within 8 ps after or 12 ps before the mean arrival at the top's registers at SS. The split at the clock pin leaves the slices' insertion delay and the register trunk outside the common clock path of every slice boundary path.

``rst_n`` is asserted asynchronously and released through a two-stage synchroniser in the top. The synchronised reset is then registered through a tree (a trunk register and one register per leaf) to the top logic and to each slice, where it acts synchronously. Each slice registers its ``rst_n`` once more at the port and drives every unit from that register, so that only one slice register lies on the reset's port path and its fan-out has a whole cycle. The logic behind the ports is therefore cleared at least two cycles after ``rst_n`` falls, and a slice's logic a cycle after its ``rst_n`` falls. Because the slices' ready outputs stay low through their 128-cycle initialisation, the extra cycle does not move the release seen at the pins.

The ready outputs and ``req_valid`` must be low while ``rst_n`` is low, ahead of that. Each of the three pin edges has a synchroniser of its own beside its pins, fed by the raw ``rst_n``: ``enq_ready`` on the west edge, ``gnt_ready`` on the south edge and ``req_valid`` on the east edge. Its output gates that edge's registered outputs with one AND gate, so the outputs fall as soon as ``rst_n`` reaches the synchroniser, and no gate input crosses the die. The edge synchronisers have four stages against the central one's two, so each gate stays closed two cycles longer than the tree takes to clear the registers behind it. A pulse of ``rst_n`` shorter than a cycle, or one that the two ends see up to a cycle apart, therefore never reopens a port over registers that the tree has not yet cleared. The four synchronisers may release in different cycles, which is harmless because the gated registers stay low for the 128 cycles of the slices' initialisation. ``rst_n`` is bounded to one cycle (941 ps) to every synchroniser, which covers the wire of about 880 um from the west pin to the east and south edges.

Scan
----

Every flip-flop is on a chain except the stages of the four reset synchronisers, which have an asynchronous clear and no scan twin. No chain starts or ends at a synchroniser stage. ASAP7's scan flop has no asynchronous reset and only an inverted output, so all functional flops use a synchronous reset and the chains invert. A slice has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, which are declared in its RTL. Top chain k runs through the top's own segment k and then through chain k of slices 0 to 7. The top's flops are stitched after placement in eight strips of equal count from the west, each ordered as in the slice, and segment k runs from ``scan_in[k]`` into ``scan_in[k]`` of slice 0. Shift runs at 100 MHz with ``scan_en`` high.

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The M5 straps stand every 5.4 um over the core and every 2.16 um over the three 128x64 register files, which are only 8.4 um wide. The top's grid has the same in the band and channels, M7 straps over the whole die that reach the slices' M6 pins, and M8 and M9 straps. Sign-off feeds the top at the core's bump sites, one each 50 um for each rail, each bump given as points spread over its 16 um pad on the M9 straps.

The static drop limit of 3% of the supply is shared between the levels because their drops add: 0.5% inside a slice and 2.5% in the top. Macro power for the drop analysis is 3.5 mW for each 256x128 bank and 2 mW for each 128x64 register file, 20 mW a slice.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with extracted parasitics, 5% derates on cells and nets, 10% on the macros, which have only a typical view, 28 ps of setup uncertainty and 8 ps of hold uncertainty.

================================ ======== =================================================================
Budget                           Value    Derivation
================================ ======== =================================================================
enqueue ports of the top         470 ps   the specification's input and output delay
grant ports of the top           500 ps   the specification's input and output delay
request ports of the top         420 ps   the specification's output delay
slice ports                      565 ps   60% of 941 ps given to the top, 376 ps left to the slice's port register
macro clock to output            240 ps   218 ps at the typical corner plus the 10% derate
macro setup                      55 ps    50 ps plus the 10% derate
bank to bank link path           618 ps   941 less 28, 240 and 55 for the link mux and the address wiring
================================ ======== =================================================================

Every slice boundary path starts or ends at a flop inside the slice, so the 376 ps left to the slice covers its port buffers, the wire to the port register and that register's setup.

SLVT cells stay at or below 25% of the cells of each level, which is the chip's leakage budget.
