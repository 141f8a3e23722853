Norwood-VOQ interface specification
====================================

Norwood-VOQ is the virtual output queue descriptor buffer of one ingress core. It holds 1,024 queues in eight slices of 128 queues each. A queue is addressed by a slice number (0 to 7) and a queue number (0 to 127) within the slice. The queue number is the destination port (0 to 15) times eight plus the traffic class (0 to 7).

Descriptors enter on eight enqueue streams and are stored, two to four to a 128-bit queue word, in the queue of their slice. When the fabric grants a queue some cells, the slice of that queue sends one cell request for each granted cell on its request lane, each request carrying up to four slots of descriptors that fit a 256-byte fabric cell.

The block has one clock, ``clk``, at 1.0625 GHz (period 0.941 ns) in functional mode, and one active-low reset, ``rst_n``. Every port is sampled and driven on the rising edge of ``clk``. All interfaces use a valid/ready handshake. A transfer takes place in every cycle in which both valid and ready are high at the rising edge. A source that raises valid keeps valid high and its data stable until the transfer takes place.

This document gives what is seen at the ports of the top level (``norwood_voq``) and of the slice (``voq_slice``). It is the reference from which the testbench and the reference model are written.

Top-level ports
---------------

================ ===== ========= ===========================================================
Port             Width Direction Function
================ ===== ========= ===========================================================
clk              1     in        core clock, or the scan clock in scan shift mode
rst_n            1     in        reset, active low, asynchronous assertion
enq_valid        8     in        enqueue stream n valid (bit n)
enq_ready        8     out       enqueue stream n ready (bit n)
enq_data         448   in        enqueue word of stream n at bits 56n+55 to 56n
gnt_valid        2     in        grant stream g valid (bit g)
gnt_ready        2     out       grant stream g ready (bit g)
gnt_data         24    in        grant of stream g at bits 12g+11 to 12g
req_valid        8     out       request lane n valid (bit n)
req_ready        8     in        request lane n ready (bit n)
req_data         1152  out       cell request of lane n at bits 144n+143 to 144n
scan_en          1     in        scan enable, low in functional mode
scan_in          8     in        scan chain inputs
scan_out         8     out       scan chain outputs
================ ===== ========= ===========================================================

Request lane n carries the requests of slice n. Lane 0 also carries the responses to configuration packets.

Slice ports
-----------

The slice is hardened once and placed eight times. Its ports are driven and sampled by registers of the top, and every slice port is registered inside the slice.

================ ===== ========= ===========================================================
Port             Width Direction Function
================ ===== ========= ===========================================================
clk              1     in        clock
rst_n            1     in        synchronous reset, active low, from the top's reset tree, registered once
enq_valid        1     in        descriptor valid
enq_ready        1     out       descriptor ready
enq_data         44    in        slice descriptor (see `Slice descriptor`_)
epoch            4     in        current epoch from the top's epoch counter
cfg_valid        1     in        register access valid (one cycle, no handshake)
cfg_write        1     in        register access is a write
cfg_addr         8     in        register address
cfg_wdata        32    in        register write data
cfg_rvalid       1     out       register access done (one cycle)
cfg_rdata        32    out       register read data, zero for a write
gnt_valid        1     in        grant valid
gnt_ready        1     out       grant ready
gnt_data         9     in        slice grant (see `Grant`_)
req_valid        1     out       request valid
req_ready        1     in        request ready
req_data         144   out       cell request (see `Cell request`_); the response bit is always zero
scan_en          1     in        scan enable
scan_in          8     in        scan chain inputs
scan_out         8     out       scan chain outputs
================ ===== ========= ===========================================================

The slice answers a register access on ``cfg_rvalid`` exactly two cycles after ``cfg_valid``. The top never issues a new access before the previous one is answered.

Formats
-------

Enqueue word
~~~~~~~~~~~~

======== ======= ====================================================================
Bits     Field   Meaning
======== ======= ====================================================================
55       mark    0 for a descriptor, 1 for a configuration packet
54:52    slice   destination slice
51:45    queue   queue within the slice (destination port 51:48, traffic class 47:45)
44:36    page    buffer page
35:32    flags   descriptor flags
31:8     body    length in bytes (31:23) and buffer offset (22:8)
7:0      spare   ignored
======== ======= ====================================================================

A marked word on stream 0 is a configuration packet (see `Configuration packets`_). A marked word on streams 1 to 7 is accepted and discarded, and counts in the top register ``DISCARDED``. It leaves its stream in the cycle in which it is the stream's oldest word, as a descriptor that waits for nothing does.

Slice descriptor
~~~~~~~~~~~~~~~~

The slice descriptor is the enqueue word less its mark, slice and spare fields: queue (43:37), page (36:28), flags (27:24) and body (23:0).

Descriptor header
~~~~~~~~~~~~~~~~~

The header of a descriptor is 17 bits: page (16:8), flags (7:4) and epoch (3:0). The epoch is the value of the slice's ``epoch`` input in the cycle in which the descriptor is accepted at the slice's enqueue port.

Queue word
~~~~~~~~~~

========== ========== ==============================================================
Bits       Field      Meaning
========== ========== ==============================================================
127:117    link       address of the queue's next word: bank (127:125), row (124:117)
116:113    slot ends  bit 113+i is set when slot i is the last slot of a descriptor
112:96     header     word header: page, flags and epoch
95:0       slots      slot i at bits 24i+23 to 24i
========== ========== ==============================================================

The first descriptor put into a word sets the word's header and takes one slot, which holds its body. A later descriptor whose header equals the word's header takes one slot, which holds its body. Any other descriptor takes two slots: the first holds its header (bits 16:0, upper bits zero) and the second its body. A descriptor is appended to the queue's open word if its slots fit in the four. Otherwise the open word is closed, and a new open word is started with that descriptor as its first.

Slot 0 always starts a descriptor, a slot starts one when the slot before it ends one, and slots after the last end are empty. A descriptor is one slot long when its first slot has its end bit set, else two. The word's descriptor count is the number of end bits set. Packing depends only on the order of a queue's descriptors and their headers, never on timing.

Grant
~~~~~

======== ============ ===================================
Bits     Field        Meaning
======== ============ ===================================
11:9     slice        granted slice (top level only)
8:2      queue        granted queue
1:0      cells        cells granted less one (1 to 4 cells)
======== ============ ===================================

The slice grant is bits 8:0 of the top-level grant.

Cell request
~~~~~~~~~~~~

========== ============ =======================================================================
Bits       Field        Meaning
========== ============ =======================================================================
95:0       slots        request slot i at bits 24i+23 to 24i, empty slots zero
112:96     header       header of the one-slot descriptors in the request
119:113    queue        queue of the request
122:120    slot count   slots used, 0 to 4
126:123    slot ends    bit 123+i set when request slot i is the last slot of a descriptor
130:127    drop flags   bit 127+i set when the descriptor ending in slot i is stale (zero in revision base)
131        last         last request of a grant
132        response     the word is a configuration response (lane 0 only)
143:133    spare        zero
========== ============ =======================================================================

Request formation
-----------------

A grant for queue q with c cells starts a burst of at most B = c + credit(q) requests, where credit(q) is the queue's carried credit (0 to 4). The slice sends one request per cycle while ``req_ready`` is high.

A request takes the queue's descriptors in order, starting at the oldest one not yet sent. The first descriptor is always taken. The next descriptor is taken as well when all of the following hold:

* its slots fit: the request's slots used plus its own (one or two) are at most four;
* its length fits: the sum of the lengths of the descriptors taken, with its own, is at most 256 bytes;
* it is a two-slot descriptor, or it is a one-slot descriptor whose word header equals the request's header.

A request that fails one of these ends before that descriptor, which is then the first of the next request. The request's header is the word header of the word that holds its first descriptor. Request slots are filled from slot 0 with the descriptors' slots as they stand in the queue words (a two-slot descriptor keeps its header slot and body slot), and the slot ends mark the last slot of each descriptor taken. A descriptor longer than 256 bytes leaves alone in its request.

A request can take slots from two consecutive words of a queue. No request takes slots from three words.

The burst ends with the request that has ``last`` set. That is the B-th request, or an earlier request after which the queue holds no visible descriptor. A grant that finds its queue holding no visible descriptor is answered by a single request with no slots (slot count 0) and ``last`` set. Such an empty answer carries the granted queue, and its header, slots, slot ends and drop flags are zero. When an empty answer ends the burst, the queue's credit becomes the smaller of 4 and B. Every other burst leaves the queue with no credit. The cells of a burst that sent descriptors and then found its queue empty are not carried, because admission counts a queue's credit in full at its next grant, whether or not descriptors arrive to fill it.

Bursts of one slice are sent in the order in which the slice accepted their grants, one after another, and never interleave. A grant for a queue whose earlier burst is still running or waiting starts after that burst ends, with the head and credit that it leaves.

Visibility
~~~~~~~~~~

A descriptor accepted at the slice's enqueue port in cycle t is visible to every burst whose grant the slice accepts in cycle t+8 or later. A burst whose grant was accepted earlier may or may not send it. Whether it does is free, but descriptors of one queue are always sent in the order in which the slice accepted them, and each exactly once.

Within a burst, every request takes the longest run of visible descriptors that the rules above allow. A request never ends early because the slice has not yet read a word, except in revision aging at the end of a word, where whether a request ends before a descriptor that fits is free.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

========================================================== =========================
Figure                                                     Value
========================================================== =========================
slice grant accepted to first request at the slice port    at most 6 cycles with req_ready high, 5 when the slice is idle
descriptors accepted per slice                             one per cycle
requests issued per slice                                  one per cycle while a burst has cells left
========================================================== =========================

The slice accepts a grant only when its first request can leave within 6 cycles, counted while ``req_ready`` is high, given the bursts already accepted. Admission follows the projected end of those bursts. In cycle t, take every burst that the slice has accepted up to and including cycle t. A burst that has sent its last request at the slice port by cycle t+1 counts with that request. Every other burst is assumed to send its full count of B requests, one a cycle, the first in the later of the cycle five after its acceptance and the cycle after the previous burst's last request. A burst accepted in cycle a while an earlier burst of its own queue has its last request at the slice port after cycle a+1 is the exception: its credit is known only when that burst ends, so until then it counts with its granted cells and one cell of credit, and its first request is in the later of the cycle four after its acceptance and the cycle after the previous burst's last request. Once the earlier burst has ended, it counts with its actual B. The projected end P(t) is the slice-port cycle of the last of these requests, or t if there is none. Cycles in which ``req_ready`` is low are not counted. Once its initialisation is done, the slice drives ``gnt_ready`` high in cycle t+1 when P(t) is at most t+6, and low otherwise. The slice never sends a burst's first request before the cycle that this projection gives it, so a burst that could start sooner waits for that cycle.

A grant accepted in cycle a sends its first request at the slice port no later than cycle a+6, counted while ``req_ready`` is high. When the slice is idle in cycle a, which means that every burst accepted before a has sent its last request at the slice port by cycle a, the first request leaves no later than a+5. When the grant was accepted at least five cycles before the previous burst's last request, its first request follows that request without an idle cycle. Because P only moves earlier when a burst ends early, a grant waiting at the port is taken in the first cycle that the admission rule allows.

Above the reserve (see `Capacity`_), a slice takes one descriptor in every cycle, except in the two cases at the end of this paragraph. A close reads the slots of its queue's open word through the read port that also serves the bursts' reads of open words, and a burst's read goes first. A close that finds the port taken, or the write buffer of its bank full, waits, and each queue has at most one waiting close. Waiting closes take the port in the cycles that the bursts leave free, the close of the queue whose descriptor waits at the slice's input first and the others in turn by queue number from the one after the queue last served, so no close waits longer than the bursts' reads hold the port. A descriptor that appends to the new word behind a waiting close is taken like any other. Its slots are held in a register beside the open-word macros until that close has read its word, and every read of the new word, including one while the close waits, returns them. The register holds the slots of one queue at a time. A descriptor that appends to the new word of a second waiting queue while the register holds slots behind a close that still waits is taken no earlier than the cycle in which its own close reads its word, or the cycle after the other close reads its word. A descriptor that closes its queue's word again while the queue's close waits is taken no earlier than the cycle in which that close reads its word, and its own close then waits in turn. A burst's read takes no port when the word holds no descriptor or only its first slot, when it is the new word behind a waiting close, or when it holds only descriptors already sent with none appended since.

Capacity
~~~~~~~~

Each slice has four banks of 256 words, 1,024 words in all. Every queue always owns one word, its open word, so 128 words are held by open words. A word leaves the bank when its last descriptor has been sent and is free again from then on. A word can be sent before the slice has begun to write it to its bank, and it is then free only once that write has begun, so ``FREE_WORDS`` may count it some cycles after its last request.

While its enqueue and grants are enabled, the slice deasserts ``enq_ready`` when 8 or fewer words are free (the reserve), so that the descriptors already in its pipeline can always close their words. The register ``FREE_WORDS`` gives the number of free words.

Stored descriptors are never lost. A descriptor is gone from the slice only once it has been sent in a request.

Top-level timing
----------------

Each top-level port is registered beside its pin. Between its register and its pin, each of ``enq_ready``, ``gnt_ready`` and ``req_valid`` passes one AND gate with the reset synchroniser of its edge (see `Reset`_). The number of top stages is fixed.

================================= ============================================================
Path                              Cycles
================================= ============================================================
enqueue pins to slice             3 (skid, crossbar output, column register)
grant pins to slice               2 (pin register, column register)
slice to request pins             2 (column register, output skid)
================================= ============================================================

A descriptor accepted on enqueue stream s in cycle t reaches its slice in cycle t+3, a grant accepted on grant stream g in cycle t reaches its slice in cycle t+2, and a request that leaves a slice in cycle t is valid on its lane in cycle t+2. These counts are exact for a transfer that waits for nothing. A descriptor can wait for descriptors of other streams and for its slice's enqueue port, a grant for the grants queued ahead of it for its slice, and a request for a stalled lane. A slice's enqueue port takes one descriptor per cycle at most, and in every cycle under the conditions of `Latency and throughput`_. The crossbar sees only the oldest descriptor of each stream. When the oldest descriptors of several streams are for one slice, the crossbar passes one of them per cycle in round-robin order over the streams, so while all eight streams wait for one slice each of them gets one of every eight descriptors that the slice takes. A stream's oldest descriptor therefore waits for at most seven descriptors of other streams for its slice. The wait in cycles is bounded only by this rule and by the slice's enqueue port. A stream whose oldest descriptor waits holds back its later descriptors, whatever their slices, and a slice can then go without a descriptor in a cycle in which descriptors for it wait behind others. One descriptor per cycle at every slice is therefore promised only while each slice is the target of the oldest descriptor of at most one stream, as when every stream sends to a slice of its own. Descriptors of one stream for one queue keep their order. The order of descriptors of one queue from different streams follows the crossbar's arbitration and is otherwise free.

Grants of both streams are queued for each slice at the top, in a queue of 4 entries behind the slice's column register, so that up to 5 grants wait for one slice between the pin registers and the slice. A grant stream stalls when the queue of the grant's slice is full, so a stream accepts up to 6 grants for a slice that takes none, 5 waiting behind its pin register and 1 in it. When the slice takes a grant at its port in cycle t, the queue's count catches up in 2 cycles, and the stalled stream is ready again in cycle t+2 unless the other stream holds an older grant for that slice. Grants for one slice accepted in the same cycle on both streams are queued stream 0 first.

Configuration packets
---------------------

A configuration packet is a marked enqueue word on stream 0.

======== ========= ===========================================================
Bits     Field     Meaning
======== ========= ===========================================================
55       mark      1
54       write     1 for a write, 0 for a read
53:50    select    0 to 7 for slice 0 to 7, 8 for the top registers
49:42    address   register address
41:32    tag       returned in the response
31:0     data      write data, ignored for a read
======== ========= ===========================================================

Packets are executed one at a time in the order of arrival. Every packet is answered by one response on request lane 0, whether it is a read or a write. A read returns the value that the register held in one cycle between the packet's transfer and its response's transfer. Stream 0 is not ready for a further word while a packet waits for its response to leave. A write followed by a read of the same register returns the written value.

The decoder takes a packet from stream 0's skid at the earliest in the cycle after the pins take it and after the word ahead of it has left the skid, and a slice register access reaches the slice in the next cycle, w. A packet reaches the head of the skid once the descriptors ahead of it have been taken, which a slice with its grants disabled also does at its reserve (see `Slice registers`_). A write of CONTROL sets the enqueue enable for the descriptors that the slice accepts from cycle w+3 on, which is before the response leaves lane 0, so the written value governs every descriptor behind the packet on stream 0. A descriptor ahead of the packet on stream 0 is in the crossbar output register no later than cycle w-1 and, unless descriptors that the slice has not yet taken wait in its column, is offered to the slice by cycle w. The earlier value governs it if the slice accepts it by cycle w+2. Only a slice that holds ``enq_ready`` low leaves descriptors waiting in its column, and the written value governs one that it accepts in cycle w+3 or later. The order of a write of CONTROL against the descriptors ahead of it on stream 0 is therefore free only for descriptors that wait for a stalled slice until cycle w+3 or later. A slice with its enqueue disabled stalls only during its initialisation, so every descriptor for it that stream 0 carries between a write that clears bit 0 and the next write that sets it is discarded.

Responses
~~~~~~~~~

A response is a cell request word with ``response`` and ``last`` set and the fields below. All other fields are zero.

======== ========= ===========================================================
Bits     Field     Meaning
======== ========= ===========================================================
31:0     data      read data, zero for a write
41:32    tag       the packet's tag
42       write     1 for a write
43       error     the select or the address names no register
132      response  1
131      last      1
======== ========= ===========================================================

A read of an address that names no register returns zero with ``error`` set. A write to it changes nothing and is answered with ``error`` set. A write to a read-only register changes nothing and is answered without error.

With lane 0 ready, the response to a packet transferred in cycle t is valid on the lane in cycle t+8 for a slice register and in cycle t+5 for a top register, an address that names no register, or a select that names no register set. Requests of slice 0 that are already between the slice port and the pins leave first, at most four of them, so they delay the response by up to four cycles while lane 0 is ready. When a response and a request of slice 0 are ready for lane 0 in the same cycle, the response goes first and slice 0's request waits. Any other order between them is free.

Slice registers
~~~~~~~~~~~~~~~

======= ============= ====== ============== ===============================================================
Address Name          Access Reset          Function
======= ============= ====== ============== ===============================================================
0x00    VERSION       RO     0x0001_0000    revision base
0x01    CONTROL       RW     0x0000_0003    bit 0 enqueue enable, bit 1 grant enable
0x02    FREE_WORDS    RO     896            free words in the banks, open words and reserve not counted out
0x03    ENQ_COUNT     RO     0              descriptors stored, wraps at 2^32
0x04    REQ_COUNT     RO     0              requests sent with at least one slot, wraps at 2^32
0x05    GNT_COUNT     RO     0              grants accepted, wraps at 2^32
0x06    EMPTY_COUNT   RO     0              grants answered by a request with no slots, wraps at 2^32
0x07    SCRATCH       RW     0              no function
======= ============= ====== ============== ===============================================================

A write of CONTROL whose access reaches the slice in cycle w (``cfg_valid`` high) sets the enqueue enable (bit 0) for the descriptors that the slice accepts from cycle w+3 on. With the enable clear, the slice keeps ``enq_ready`` high from cycle w+3, except during its initialisation, and discards every descriptor that it accepts. A discarded descriptor is neither stored nor counted in ENQ_COUNT. Clearing bit 1 holds the slice's ``gnt_ready`` low. Bursts already accepted finish. A slice with grants disabled frees words only through the bursts that it accepted before. It stores the descriptors that it accepts while more than 8 words are free, and at most three that it accepts after the one whose close leaves 8 or fewer free. Otherwise it keeps ``enq_ready`` high and discards what it accepts, as with its enqueue disabled, until a write sets bit 1 again. Descriptors for it therefore never hold back their streams. Unused bits read zero. FREE_WORDS reads 896 after reset because every queue's open word is allocated.

Top registers
~~~~~~~~~~~~~

======= ============== ====== ============== ===============================================================
Address Name           Access Reset          Function
======= ============== ====== ============== ===============================================================
0x00    VERSION        RO     0x0001_0000    revision base
0x01    EPOCH_PERIOD   RW     0x0000_0FFF    the epoch advances every EPOCH_PERIOD + 1 cycles (bits 19:0)
0x02    EPOCH          RO     0              current epoch (bits 3:0)
0x03    DISCARDED      RO     0              marked words discarded on streams 1 to 7, wraps at 2^32
0x04    SCRATCH        RW     0              no function
======= ============== ====== ============== ===============================================================

Unused bits read zero.

Epoch
-----

The top's epoch counter is 4 bits wide and advances by one, wrapping from 15 to 0, once every EPOCH_PERIOD + 1 cycles. It reaches every slice through one register stage. A write to EPOCH_PERIOD restarts the cycle count.

Revision aging
--------------

Revision aging flags descriptors that waited too long in their queue. Everything above holds in it except where this section says otherwise. Revision base has no aging, its drop flags are always zero, and its slice addresses 0x08 to 0x10 name no register.

Stamp and generation
~~~~~~~~~~~~~~~~~~~~

The slice registers its ``epoch`` input twice. The result is the aging epoch, so the aging epoch of cycle t is the ``epoch`` input of cycle t-2. A descriptor is stamped with the aging epoch of the cycle in which the slice stores it in its queue, which is at least one cycle after its acceptance at the slice port and is otherwise free. In revision aging the epoch of a descriptor's header is its stamp. A generation is the 16 epochs from one wrap of the aging epoch to the next. The slice stores no descriptor in the last cycle of aging epoch 15, so that a descriptor is stored in the generation of its stamp. The enqueue port therefore loses one cycle at each wrap, one cycle in 16 at EPOCH_PERIOD 0.

The first descriptor of a queue stored after each wrap starts a new word, even when it would fit in the open word. Packing therefore depends on the wraps as well as on the order and headers of the descriptors.

Age and drop flags
~~~~~~~~~~~~~~~~~~

The age of a descriptor is E - S epochs, with S its stamp and E the aging epoch of the cycle before the slice forms the request that carries it, both counted since reset without wrapping. A request is formed at least one cycle before it is valid at the slice port. While ``req_ready`` is low it can be formed earlier, because the slice holds up to two formed requests and the top holds up to four more of the lane between the slice port and the pins, one in the column's skid and three in its send register, the pins' output register and the two entries behind it.

A descriptor of class c is stale when the limit L of class c (AGE_LIMITS bits 4c+3 to 4c) is not zero and the age is L or more. The rule holds for every epoch period and however long the queue waits. In particular, no later enqueue to a queue makes an older descriptor of it fresh. A limit of zero turns aging off for its class.

A stale descriptor counts as zero bytes in the length rule of `Request formation`_. It still takes its slots, and the slot and header rules are unchanged. The request sets its drop flag, bit 127+i for the descriptor that ends in request slot i. The flags of header slots and of empty slots are zero. Top lane n carries slice n's drop flags unchanged.

Registers
~~~~~~~~~

Revision aging adds these slice registers and reads 0x0001_0001 from VERSION, in each slice and at the top.

========= ================ ====== ======= ============================================================
Address   Name             Access Reset   Function
========= ================ ====== ======= ============================================================
0x08      AGE_LIMITS       RW     0       limit of class c in epochs at bits 4c+3 to 4c, 0 for no aging
0x09+c    DROP_COUNT_c     RO     0       descriptors of class c sent with their drop flag set, wraps at 2^32
========= ================ ====== ======= ============================================================

A write to AGE_LIMITS applies to the requests that the slice forms from the third cycle after the write reaches the slice. A read of DROP_COUNT_c counts the flagged descriptors of every request that left the slice port before the cycle in which the read reaches the slice.

Reset
-----

The block has one clock domain, so a reset always resets the whole block. ``rst_n`` is asserted asynchronously. Its release is synchronised to ``clk`` by the two-stage synchroniser of the reset tree inside the top and then reaches the top's logic and the slices through the registered reset tree, which clears them at least two cycles after ``rst_n`` falls.

While ``rst_n`` is low, every ready output (``enq_ready``, ``gnt_ready``) and every ``req_valid`` is low. Each pin edge has a reset synchroniser of its own beside its pins, which ``rst_n`` clears at once and whose output gates that edge's outputs: ``enq_ready`` on the west edge, ``gnt_ready`` on the south edge and ``req_valid`` on the east edge. The outputs therefore fall asynchronously, about 1 ns after ``rst_n`` at the slow corner, before the reset tree clears any register behind them. No port accepts a transfer while the logic behind it is in reset. A transfer taken at a rising edge between the fall of ``rst_n`` and the fall of the outputs is discarded by the reset like every other stored item. A receiver that is not itself reset by ``rst_n`` must treat the fall of these outputs as asynchronous.

Each edge's synchroniser releases its gate four or five cycles after ``rst_n`` rises, and the edges may release in different cycles. A pulse of ``rst_n`` of any width, including one shorter than a clock period, resets the whole block in this way. The outputs stay low until the logic behind them raises them, as below. After ``rst_n`` rises, each slice initialises the state of its 128 queues in 128 cycles, and ``enq_ready`` and ``gnt_ready`` stay low until that is done. All ready outputs are high no later than 160 cycles after ``rst_n`` rises, when nothing stalls them.

A reset in mid-traffic discards every stored descriptor, every grant accepted or queued, every response and all credit. Registers return to their reset values and the epoch to 0. A transfer offered in the first cycle after reset ends is held by its source until ready rises, and is then accepted as in normal operation.

Meeting requests
----------------

=================================================================== =============================================================================================
Requests that meet                                                  Outcome
=================================================================== =============================================================================================
enqueue and grant for one queue in one cycle at the slice           the descriptor is visible to a later grant per `Visibility`_; this grant may or may not send it
a word close and an open-word read by the burst                     the burst's read goes first; the close waits for a free port cycle and the descriptor order holds; a read that needs no port (see `Latency and throughput`_) leaves it to the close; the close of an open word whose every descriptor has been sent, with none appended since, reads nothing and issues in its own cycle unless a waiting close issues in that cycle
a bank read and a bank write to one bank in one cycle               the read goes first; the write waits in the bank's write buffer, and reads of it are served from there
a configuration response and slice 0's request on lane 0            the response goes first
two grants for one slice in one cycle at the top                    stream 0's first
two enqueue streams for one slice in one cycle                      round-robin, one a cycle
a grant for the queue of a running burst                            served after that burst, from the state it leaves
a register write and a read of the same register                    in packet order
a write of CONTROL and descriptors for its slice on stream 0        the written value governs the descriptors behind the packet and the earlier one those ahead of it, except one that a stalled slice accepts from the third cycle after the write reaches it (see `Configuration packets`_)
a reset in mid-traffic                                              everything is discarded (see `Reset`_)
=================================================================== =============================================================================================

Scan
----

Every flip-flop is on one of eight scan chains except the stages of the four reset synchronisers. In scan shift mode ``scan_en`` is high and ``clk`` carries the 100 MHz scan clock. Top chain k runs from ``scan_in[k]`` through the top's own segment k and then through chain k of slices 0 to 7 to ``scan_out[k]``. In functional mode ``scan_en`` is low and ``scan_out`` is don't-care.
