Queue manager
=============

Five queue managers keep the state of every queue in block RAM. Each one is a pipeline that accepts one operation a cycle, reads the queue's entry, corrects it, modifies it, re-encodes it and writes it back. Up to six operations are in flight, and each sees the result of every operation issued before it. The five managers share one design (``lnic_qm``) and differ in depth, in EBR mode and in the operations they serve.

.. list-table::
   :header-rows: 1

   * - Manager
     - Queues
     - Memory entries
     - EBR mode
     - EBRs
     - Operations besides register access
   * - Transmit (TX)
     - 4,096
     - 4,096
     - 2048 x 9, 16 wide, 2 deep
     - 32
     - DOORBELL, DEQUEUE, COMPLETE, CANCEL
   * - Receive (RX)
     - 1,024
     - 1,024
     - 1024 x 18, 8 wide
     - 8
     - DOORBELL, DEQUEUE, COMPLETE, CANCEL
   * - Transmit completion
     - 1,024
     - 1,024
     - 1024 x 18, 8 wide
     - 8
     - ENQUEUE, ARM
   * - Receive completion
     - 1,024
     - 1,024
     - 1024 x 18, 8 wide
     - 8
     - ENQUEUE, ARM
   * - Event (EQ)
     - 256
     - 512
     - 512 x 36 pseudo-dual-port, 4 wide
     - 4
     - ENQUEUE, ARM

Every memory is 144 bits wide (16 x 9, 8 x 18 or 4 x 36). In the transmit manager, queue index bit 11 selects one of the two rows of 16 EBRs, and the row select travels with the operation to the output multiplexer. The event memory has 512 entries, so a later move to 512 event queues needs no new blocks. An operation that is not listed for a manager is answered with ST_REFUSED and changes nothing.

Queue-state entry
-----------------

Each entry is 128 bits. Pointers are 16 bits and count entries, so a ring of 2^n entries is empty when producer equals consumer and full when producer minus consumer equals 2^n (mod 65,536).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [47:0]
     - base
     - ring base, byte address, 16-byte aligned (bits [3:0] are stored as zero)
   * - [51:48]
     - log_size
     - log2 of the ring size, 2 to 15 (4 to 32,768 entries)
   * - [67:52]
     - producer
     - producer pointer
   * - [83:68]
     - consumer
     - consumer pointer
   * - [95:84]
     - target
     - TX and RX queues: their completion queue. Completion queues: their event queue. Event queues: their interrupt vector.
   * - [96]
     - enable
     - queue enabled
   * - [97]
     - armed
     - completion and event queues: the next enqueue raises an event
   * - [98]
     - overflowed
     - completion and event queues: an enqueue found the queue full
   * - [99]
     - reserved
     - written as zero
   * - [115:100]
     - outstanding
     - TX and RX queues: descriptors dequeued whose completion or cancel has not arrived
   * - [127:116]
     - reserved
     - written as zero

The field order is the one of ``queue_state_t`` in ``lnic_pkg``.

Stored word and SECDED
----------------------

An entry is stored with a (137,128) SECDED code in a 144-bit word. The code is an extended Hamming code. Number the code positions 1 to 136. The eight positions that are powers of two (1, 2, 4, ..., 128) hold check bits, and the other 128 positions hold the data bits in ascending order, so data bit 0 is at position 3, data bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and data bit 127 at position 136. Check bit c\ :sub:`k` (k = 0 to 7) is the XOR of the data bits whose position has bit k set. The overall parity bit is the XOR of all 128 data bits and all 8 check bits.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
   * - [127:0]
     - entry bits [127:0], unchanged
   * - [135:128]
     - check bits c\ :sub:`0` to c\ :sub:`7` (word bit 128 + k holds c\ :sub:`k`)
   * - [136]
     - overall parity
   * - [143:137]
     - spare, written as zero, ignored on read

On a read, the syndrome s (8 bits) is the stored check bits XOR the check bits recomputed from the stored data, and p is the XOR of word bits [136:0].

.. list-table::
   :header-rows: 1

   * - s
     - p
     - Result
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - single error in the parity bit, data is good
   * - 1 to 136
     - 1
     - single error at position s, corrected (a check bit if s is a power of two, a data bit otherwise)
   * - 137 to 255
     - 1
     - uncorrectable
   * - not 0
     - 0
     - double error, uncorrectable

An all-zero entry encodes to an all-zero word. Flipping a spare bit with ECC_INJECT has no effect.

Operations
----------

Requests come in on one port (``qm_request_t``) that takes one operation a cycle and has no back-pressure once the manager is out of reset and the sweep has ended. The units that use a manager are merged round-robin in front of the port, and the order between them is free. The answer (``qm_response_t``) leaves in S5, five cycles after the operation is issued in S0, and carries the requester code back. The port registers the request into S0, so at the port the answer is valid six cycles after the cycle in which the request is taken.

.. list-table::
   :header-rows: 1

   * - Operation
     - Inputs
     - Effect on the entry
     - Answer
   * - REG_READ
     - field (offset / 4)
     - none, no write
     - field value. STATUS is bit0 enable, bit1 quiesced (disabled and outstanding zero), bit2 poisoned, bit3 overflowed, bit4 armed, [31:16] outstanding.
   * - REG_WRITE
     - field, value
     - BASE_LOW, BASE_HIGH and TARGET: refused while enabled, and BASE_HIGH also when log2 size is outside 2 to 15. CONTROL: enable = value bit0.
     - ST_OK or ST_REFUSED
   * - INIT
     - value
     - entry set to zero, then enable = value bit0. Accepted in every state, poisoned included.
     - ST_OK
   * - DOORBELL
     - producer value v
     - accepted when (producer − consumer) ≤ (v − consumer) ≤ 2^n, both mod 65,536. Then producer = v.
     - ST_OK, or ST_REFUSED with the entry unchanged
   * - DEQUEUE
     - count k (1 to 4)
     - if enabled: m = min(k, producer − consumer, 2^n − (consumer mod 2^n)), consumer += m, outstanding += m
     - old consumer, m, base, log_size, target. ST_DISABLED with m = 0 when disabled. An empty ring gives m = 0 with ST_OK.
   * - COMPLETE, CANCEL
     - none
     - outstanding −= 1, refused when it is zero
     - ST_OK or ST_REFUSED
   * - ENQUEUE
     - count k (1 to 4)
     - if enabled: m = min(k, 2^n − (producer − consumer)), producer += m. If m < k, overflowed = 1. If m > 0 and armed, armed = 0 and an event is raised.
     - old producer, m, base, log_size, target, raise_event. ST_DISABLED with m = 0 when disabled.
   * - ARM
     - consumer value v, arm bit a
     - refused unless (v − consumer) ≤ (producer − consumer). Then consumer = v. With a set, an event is raised if producer ≠ v, and armed = 1 otherwise. With a clear, armed is unchanged.
     - ST_OK and raise_event, or ST_REFUSED

Every accepted operation except REG_READ writes the whole entry back, also when no field changed (a dequeue of an empty ring, for example). That write is what clears a corrected single-bit error from the RAM. A refused operation and REG_READ do not write.

A dequeued batch never crosses the ring end and never passes the producer. An enqueued batch can cross the ring end, and the completion and event writers split their host writes there. The manager raises no event itself. It answers with raise_event, and the writer that asked sends the event or interrupt after the writes of its batch.

Errors
------

.. list-table::
   :header-rows: 1

   * - Condition
     - Answer
     - Reported
   * - Single-bit error corrected in a word read from the RAM
     - as normal
     - ECC single pulse, ERROR_STATUS bit0
   * - Uncorrectable word read from the RAM, any operation except INIT
     - ST_POISONED, count 0, raise_event 0, no write
     - ECC double pulse with manager and queue, ERROR_STATUS bit1 and ERROR_QUEUE
   * - Doorbell out of range
     - ST_REFUSED
     - ERROR_STATUS bit3
   * - Ring field written while enabled, log2 size out of range, complete or cancel with nothing outstanding, arm out of range
     - ST_REFUSED
     - answer only
   * - Dequeue or enqueue on a disabled queue
     - ST_DISABLED, count 0
     - answer only
   * - Enqueue that does not fit
     - ST_OK with a short count, overflowed set
     - ERROR_STATUS bit2, from the writer

A poisoned entry stays poisoned until INIT rewrites it, because no other operation writes it. Its STATUS reads as bit2 alone, answered with ST_POISONED. A double error is never reported through the event queue or completion queue named in the corrupt word. ERROR_STATUS raises the error interrupt with ERROR_VECTOR instead. ECC errors are judged only on words that the operation actually uses, so a word replaced by the bypass never reports an error.

ECC_INJECT is applied in S6. When its queue manager and queue match the next write, the chosen bits of the 144-bit word are inverted before the RAM write and the manager reports the injection done. The block registers the report, so ``ecc_inject_done`` is asserted in the cycle after that write. A chosen spare bit is not inverted, because the spare bits are always written as zero and never read.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - issue: the registered queue index drives the RAM read address
   * - S1
     - EBR array read
   * - S2
     - EBR output register, data available
   * - S3
     - SECDED syndrome, correction, error flags
   * - S4
     - bypass select, modify, answer and scheduler update formed
   * - S5
     - SECDED encode, answer and scheduler update registered out
   * - S6
     - RAM write port driven, ECC_INJECT applied

Take operation A issued in cycle t and B issued in cycle t + d on the same queue. A drives the write port in cycle t + 6, and the RAM takes the write at the clock edge that ends that cycle. B's read address is taken at the edge that ends cycle t + d. When both fall on the same edge (d = 6), the ECP5 EBR returns the old data on the read port. So B reads A's result from the RAM only when d ≥ 7, and for d = 1 to 6 B must take it from the bypass. When B is in S4 (cycle t + d + 4), A is at the place given below.

.. list-table::
   :header-rows: 1

   * - d
     - A when B modifies
     - Bypass source
   * - 1
     - S5
     - S5 entry
   * - 2
     - S6
     - S6 entry
   * - 3
     - written one cycle ago
     - history 1
   * - 4
     - written two cycles ago
     - history 2
   * - 5
     - written three cycles ago
     - history 3
   * - 6
     - written at the edge of B's read
     - history 4
   * - 7 or more
     - in the RAM before B's read
     - none, RAM word

The bypass window is therefore six operations deep: S5, S6 and a history of the four writes that left S6 in the last four cycles. Each history slot holds the queue index, a valid bit and the 128-bit entry as written (clean, before encoding). A cycle without a write shifts an invalid slot in. In S4 the entry comes from the youngest valid source whose queue index matches, in the order S5, S6, history 1 to history 4, and from the corrected RAM word only when none matches. Sources that did not write (a read, a refused operation) never match. The match bits can be computed one stage early from the registered indices, provided the selection is the same.

The d = 6 source makes the result independent of what the EBR returns on a collision. A bypassed entry is always clean, so a single or double error in a word that was read but replaced by the bypass is ignored and not reported.

Scheduler channel
-----------------

The transmit manager sends (queue, empty) on ``active_valid`` and ``active_update`` after every operation on a transmit queue, in pipeline order, one a cycle, registered out of S4 with the answer. ``empty`` is set when the queue is disabled, poisoned, or has producer equal to consumer after the operation. Because every operation reports the state it left, the last update a scheduler receives for a queue always carries the state of the newest operation, and a doorbell can never be overtaken by the clear of an earlier dequeue. The schedulers' enable sequence relies on the update sent after a REG_READ.

Reset and sweep
---------------

Each manager is reset with the core reset. The RAM is not reset, so a write cut short by the reset can leave a damaged word. After the reset is released, the manager writes the all-zero word to every address of its memory, one a cycle, with the pipeline empty and the request port not ready. The transmit manager needs 4,096 cycles (58.5 us at 70 MHz) and the others finish sooner. Global STATUS bit0 is set when all five have finished. The block registers the common ``sweep_done`` level, so the first request can be taken two cycles after the transmit manager's sweep ends.

Quiesce and reconfiguration
---------------------------

Writing CONTROL with bit0 clear disables a queue. Every dequeue and enqueue issued after it in pipeline order is answered with ST_DISABLED. Descriptors already dequeued, parked ones included, still complete or are cancelled, and each COMPLETE or CANCEL lowers the outstanding count. The queue is quiesced (STATUS bit1) when it is disabled and its outstanding count is zero. You must wait for quiesced before you rewrite the ring fields or use INIT on a queue that has been used. The ring fields are refused while the queue is enabled. INIT is accepted at any time, but if descriptors are still outstanding their later completes find the count at zero and are refused.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Any two operations on one queue, any spacing
     - They take effect in pipeline order, and the later one sees the result of the earlier one.
   * - Doorbell against a dequeue on one transmit queue
     - Pipeline order decides whether the dequeue sees the new producer. The scheduler receives both updates in the same order.
   * - Two ports dequeuing one queue
     - The order between them is free. Each gets its own range of descriptors.
   * - Arm against an enqueue in flight
     - Enqueue first: the arm finds producer ≠ v and raises the event. Arm first: the enqueue finds the queue armed and raises it. Exactly one event follows in either order.
   * - Two enqueues to one queue
     - The order between requesters is free. They get consecutive slots in pipeline order.
   * - Register write to a queue with operations in flight
     - It takes effect at its place in pipeline order. Ring fields are refused while the queue is enabled.
   * - Any operation on a poisoned entry
     - ST_POISONED and no write, except INIT, which rewrites the entry.

Murphi model
------------

``model/qm.m`` checks the pipeline cycle by cycle before the RTL is written. You run it with ``bash model/run.sh qm`` (also part of ``make model``). It has two parts. The pipeline part has stages S0 to S6, the four-deep history, the EBR read-before-write on a collision, the scheduler channel, the ECC states of the stored word, a reset at any cycle and the sweep. The operation part applies every operation to one concrete entry of a 4-entry ring with pointers mod 8, once for transmit-type and once for completion-type queues. Each cycle the model may issue an operation on either of two queues or stay idle, so every issue spacing is covered, including 0 to 8 idle cycles between two operations on one queue.

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - modify stage used an old version of the entry
     - the entry used in S4 is the newest version of that queue
   * - clean value used for a poisoned entry
     - a queue found uncorrectable is never used as if it were clean before INIT
   * - write to a poisoned entry
     - no write lands on a poisoned queue
   * - drained memory holds the newest version
     - once the pipeline is empty, the RAM holds every queue's newest entry
   * - scheduler map matches the queues once the channel drains
     - a scheduler's active bit equals (enabled, not poisoned and producer ≠ consumer)
   * - ring never holds more than its size, armed queue holds no unread entry
     - doorbell and arm rules on the concrete entry
   * - dequeue checks
     - a dequeue never crosses the ring end, never passes the producer, and never returns nothing from a ring that has work

The model makes these choices. In the pipeline part an entry is a version, marked newest or superseded, and not a set of field values. The pipeline moves whole entries and looks inside one only in S4, so using the newest version is the same as using the right field values. The field arithmetic is checked on concrete values in the operation part. The operation in S4 may do anything the operation table allows (no write, a write that leaves the ring with or without work, INIT), which covers every real operation. Only the first queue is tracked in full. The second queue occupies stages and writes, which is what tests the index compare, and by symmetry the same holds for it. The channel is one register.

The model leaves out the concrete fields inside the pipeline, more than one ECC upset in a run, upsets in pipeline registers, errors in the second queue, ARM with the arm bit clear, the two-row transmit memory, the SECDED code itself, and queues that differ only in high index bits. These are left to the directed testbench of the queue manager. A liveness property (the pipeline always drains) was tried and removed, because its proof phase ran past the five-minute limit. The pipeline has no stall, so the only waiting is the sweep. Deadlock is checked only by the checker's own test that every state has a move that changes it.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``bash model/run.sh qm``, one thread
     - 1,323,384
     - 11,644,617
     - 59 s
     - no error found

Counterexamples
~~~~~~~~~~~~~~~

Each row is a copy of the model with one change. Every one failed, and each failure became a case in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Change
     - Property that failed
     - Failing sequence
     - Case
   * - History three deep (window one shorter)
     - old version used
     - write at t, read at t + 6
     - qm_cex_window.txt
   * - History searched before S5 and S6
     - old version used
     - writes at t and t + 2, read at t + 3
     - qm_cex_priority.txt
   * - Clears of the active bit take one more register than sets
     - scheduler map
     - dequeue leaving the ring empty at t, doorbell at t + 1
     - qm_cex_wakeup.txt
   * - Requests taken during the sweep
     - clean value used for a poisoned entry
     - read before the sweep reaches its queue
     - qm_cex_sweep.txt
   * - Poisoned entry written back by a write other than INIT
     - clean value used for a poisoned entry
     - write at t to a poisoned queue, read at t + 1
     - qm_cex_poison_write.txt
   * - Arm without the immediate event
     - armed queue holds no unread entry
     - enqueue, then arm at the old consumer
     - none, in the operation table
   * - Doorbell without the range check
     - ring never holds more than its size
     - doorbell 5 ahead on a 4-entry ring
     - none, in the operation table

An earlier version of the model sent scheduler updates only after doorbells, dequeues and writes. A read that found its queue poisoned then left the queue's active bit set. Every operation on a transmit queue now sends an update, and ``qm_cex_poison_active.txt`` keeps that case.

Each case file has one operation per line as ``cycle op queue operand``, after a first line ``manager NAME`` (tx, rx, txcq, rxcq or eq). Lines starting with ``#`` are comments. The cycle counts core cycles from the first operation, and the testbench presents each operation in exactly that cycle. It waits for the sweep to end before it starts, except after a ``reset`` line. The ops are read (operand: field name), size (log2 size), init, enable, disable, doorbell, dequeue (count), complete, enqueue (count), arm (consumer), inject_double (first bit, the second is the next bit, applied to the next write), scheduler_enable and reset. The testbench checks every answer, every scheduler update and every error report against the reference model.

Implementation
--------------

The five managers are built from one module, ``lnic_qm``, which ``lnic_qm_block`` instantiates with its kind and depth. A round-robin ``lnic_qm_arbiter`` in front of each manager merges its clients. The SECDED code is split into three combinational modules, so that its parts can sit in different stages.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``lnic_qm_block``
     - five managers, their arbiters, the answer ports and the registered sweep-done level
   * - ``lnic_qm_arbiter``
     - round-robin choice among the clients of one manager, starting after the client served last
   * - ``lnic_qm``
     - state memory, stages S0 to S6, bypass with its LUT RAMs of recent writes, reset and cold-restart sweeps, injection, scheduler channel
   * - ``lnic_secded_encode``
     - check bits and overall parity of a 128-bit entry
   * - ``lnic_secded_syndrome``
     - syndrome and overall parity of a stored word
   * - ``lnic_secded_correct``
     - correction and single or double error flags from a syndrome

Clients and answers
~~~~~~~~~~~~~~~~~~~

Every client keeps its own order, and the order between clients of one manager is free. The register decoder drives one request bus with a valid bit per manager. Each manager answers on its own port in S5, and a client that gets no answer simply ignores that cycle.

.. list-table::
   :header-rows: 1

   * - Manager
     - Clients, in arbiter order
     - Answered
   * - Transmit
     - register decoder, descriptor fetch, completion writer (COMPLETE), six schedulers (REG_READ)
     - register decoder, descriptor fetch
   * - Receive
     - register decoder, descriptor fetch, completion writer (COMPLETE)
     - register decoder, descriptor fetch
   * - Transmit and receive completion
     - register decoder, completion writer (ENQUEUE)
     - both
   * - Event
     - register decoder, event writer (ENQUEUE)
     - both

An enqueue that does not fit is answered with ST_OK, the short count and the overflowed bit set, as the operation table states. No separate overflow code is used. The completion writer finds the overflow from the short count, and the event writer from a count of zero with ST_OK. The queue index is reduced to the memory depth (12, 10 or 9 bits), so index bits above it are ignored.

Every port opens in the same cycle, two cycles after the transmit manager's sweep ends, when the registered ``sweep_done`` rises. After a ``cold_restart`` pulse each manager issues one internal operation per memory entry through its own pipeline, one a cycle, and takes no request meanwhile (4,096 cycles for the transmit manager, 512 for the event manager). The internal operation clears enable and outstanding, keeps the pointers and ring fields, leaves a poisoned entry alone and sends a scheduler update like any other transmit operation. ``sweep_done`` stays high during this sweep. ``sweep_busy`` is high, from a flip-flop, while any manager takes no request, which is during either sweep, so the link can stay out of ACTIVE until the cold-restart sweep has ended.

State memory
~~~~~~~~~~~~

The memories are inferred. Each row is a plain array with one write port driven from S6 and one read port addressed from the S0 register, and Yosys maps it to the EBR mode of the first table. The synthesis log of the whole block shows 60 DP16KD cells: 32 at 9 bits on both ports for the transmit manager, 8 at 18 bits for each of the receive and completion managers, and 4 at 36 bits for the event manager. The read port reads the old word when it meets a write to the same address, which the d = 6 bypass makes harmless.

The Yosys ECP5 memory map does not set the EBR output register (REGMODE stays NOREG), so the S2 register is a fabric register placed after the row multiplexer of the transmit memory. Its timing matches the stage table, because the array read still has the whole of S1.

Stage registers
~~~~~~~~~~~~~~~

The stages, latency and bypass window are those of the pipeline table. The work inside the stages is placed as follows to meet the timing.

* S2 forms the syndrome and overall parity from the output register, because the stage has no other logic. S3 corrects the word and sets the error flags.
* The index is compared with the operations one to six issues ahead in S2, against registered indices only.
* S3 already chooses among the sources for d = 2 to 6 (S5, S6 and history 1 to 3 at that time, which are S6 and history 1 to 4 when the operation reaches S4) and the corrected word. S4 then only chooses between the S5 entry (d = 1) and that result. The selection is the same as the table's, so only three history slots are kept.
* S3 forms the fill level (producer minus consumer) of the chosen entry after the choice. The S4 base and S5 carry it beside the entry, and the choice of the S5 entry is registered at the same edge as S5 itself.
* The S4 base and S5 also carry whether the fill level is below eight, where the consumer stands against the ring end (inside the last eight slots or not, and the distance to the end there) and the operation's value minus the consumer (ahead), which the doorbell and arm checks use. S3 forms them from the chosen entry. S4 forms them for S5 without comparing the new pointers, and it forms ahead with the value of the operation then in S3, which is the one that can take the S5 entry. This works because a dequeue of at most seven moves the consumer only by a carry into the last eight slots or by the wrap to the ring start, and the other operations set these values from inputs that are ready early.
* S4 judges the operation on both candidates before the choice. The dequeue count compares the count, the fill level and the distance to the ring end side by side. An enqueue needs no subtraction for the free space, because the count only has to be compared with the last eight slots, and an enqueue that does not fit sets the producer to the consumer plus the ring size.
* The poisoned flag is formed in S3 from the double-error flag and the bypass choice. In S4 it only gates the writes and the answer, after the arithmetic.
* The new pointers are merged as AND-OR terms, and the early terms are kept as nets of their own. With multiplexers, Yosys shares one adder among the operations and puts the late choice of operation in front of its carry chain.
* The scheduler's empty flag is formed from the fill level and the count, without comparing the new pointers.
* Each arbiter keeps its round-robin start as a mask of the later clients, written when a request is taken, so that no subtraction precedes the grant.

The reset sweep enters at S5 with the all-zero word and leaves through S6 like any other write. Its last write reaches the RAM two cycles before the first request can be read, so no request ever needs a sweep write from the bypass. The reset sweep and the cold-restart sweep count with one shared index, because a cold restart is only taken after the reset sweep has ended.

ECC_INJECT is compared in S5 with the registered index of a writing operation other than a sweep write, and the chosen bits are inverted in S6. The injection is taken once. It is not taken again until the register decoder has cleared bit 31 after ``ecc_inject_done``.

Recent writes
~~~~~~~~~~~~~

The entries of S6 and history 1 to 3 are not kept in flip-flops. Two small LUT RAMs, eight deep, are written every cycle at a common pointer, and S3 reads one slot of each. Only the queue indices and write flags of S5, S6 and history 1 and 2 stay in registers, because S2 compares against them.

.. list-table::
   :header-rows: 1

   * - LUT RAM
     - Fields
     - Written from
     - Slots read in S3
   * - configuration
     - base, log_size, target, enable
     - ``next`` at the end of S4
     - S5, S6, history 1 to 3
   * - count
     - producer, consumer, outstanding, armed, overflowed
     - S5
     - S6, history 1 to 3

The configuration fields settle early in S4, so their RAM can be written from S4 and also serves as the S5 source. Their S3 choice is then two-way (a RAM slot or the corrected word). The count fields leave S4 at the end of its critical path, so they are written one cycle later and S3 chooses among S5, a RAM slot and the corrected word. S2 registers the slot of the youngest older match. S3 switches the configuration RAM to the S5 slot when S5 matches, because that match depends on whether the operation in S4 writes.

The sweep leaves garbage in the configuration RAM, because ``next`` is not forced to zero there. This is harmless for the reason given above. A LUT RAM has no reset, and a slot that it returns is used only when a write flag of the same age matches, so stale contents after a reset are never used.

Fields that never change
~~~~~~~~~~~~~~~~~~~~~~~~

Every copy of an entry after the corrector is reduced to the fields that its kind of manager can set. The reserved bits and base bits [3:0] are always zero. Transmit and receive queues never set armed or overflowed, and completion and event queues never have descriptors outstanding. The corrector output and the S5 entry are forced to zero in these fields, so Yosys removes them from every later register, LUT RAM and multiplexer. The stored word keeps all 128 entry bits, so a flip injected into one of these fields is still corrected or reported.

Timing
~~~~~~

``lnic_qm`` was synthesized alone as the transmit manager with nine clients and placed out of context at grade 8 and grade 7, three seeds each. You repeat the runs with ``bash tests/qm/timing.sh 8 7``. It runs these commands and judges each report with ``flow/check_timing.py``:

.. code-block:: text

   yosys: read_slang lnic_pkg.sv lnic_secded_*.sv lnic_qm.sv --top lnic_qm -G CLIENTS=9
          synth_ecp5 -top lnic_qm -json lnic_qm.json
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93
                --json lnic_qm.json --seed N --report report.json --detailed-timing-report

In this synthesis the transmit manager uses 2,453 LUT4, 112 L6MUX21, 72 CCU2C, 28 DPR16X4, 1,691 flip-flops and 32 EBRs (2,807 LUT sites in nextpnr). Before the bypass moved into LUT RAM it used 2,947 LUT4, 78 CCU2C and 2,229 flip-flops (3,149 LUT sites).

The whole block is measured with ``synth_ecp5 -nowidelut -top lnic_qm_block``, and its LUT sites are counted as LUT4 + 2 x CCU2C + 6 x DPR16X4.

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - Flip-flops
     - EBRs
     - LUT sites
   * - bypass in flip-flops, full entries
     - 12,198
     - 390
     - 0
     - 10,299
     - 60
     - 12,978
   * - recent writes in LUT RAM, fixed fields removed
     - 8,786
     - 364
     - 131
     - 7,469
     - 60
     - 10,300
   * - pointer state carried into S4, AND-OR merge
     - 9,788
     - 436
     - 131
     - 7,655
     - 60
     - 11,446

The block is still above the 8,000 LUTs of the plan's estimate. The timing work of the whole block added about 1,150 LUT sites, most of them for judging every operation on both bypass candidates.

.. list-table::
   :header-rows: 1

   * - Version
     - Grade
     - Seed 1
     - Seed 2
     - Seed 3
   * - first, all work in its table stage
     - 8
     - 69.92 MHz
     - 70.20 MHz
     - 71.10 MHz
   * - syndrome in S2, fill level carried
     - 8
     - 92.40 MHz
     - 97.94 MHz
     - 99.06 MHz
   * - choice registered, both candidates measured
     - 8
     - 102.81 MHz
     - 106.43 MHz
     - 104.96 MHz
   * - choice registered, both candidates measured
     - 7
     - 92.90 MHz
     - 95.67 MHz
     - 93.57 MHz
   * - recent writes in LUT RAM
     - 8
     - 114.89 MHz
     - 112.87 MHz
     - 107.83 MHz
   * - recent writes in LUT RAM
     - 7
     - 98.28 MHz
     - 98.43 MHz
     - 91.02 MHz

In the first version the critical path (14.3 ns) ran from the bypass match through the entry multiplexer, the fill subtraction, the dequeue count, the consumer adder and a compare of the new pointers to the scheduler update. The second version moved the syndrome into S2, carried the fill level with the sources and formed the empty flag from it. Its remaining path started at the unregistered S5 choice, whose fanout of about 150 cost a nanosecond of routing.

With the choice registered, five of the six runs end at the same place: from the consumer field of the S4 base register, through the ring-end distance, the dequeue count and the outstanding adder, into the S5 entry. The sixth (grade 8, seed 1) runs from an S5 register into the S5 fill level. Grade 8 holds 93 MHz on all three seeds. Grade 7 misses it by 0.1 % on seed 1 and holds it on seeds 2 and 3, and every grade 7 run keeps at least 32 % above the 70 MHz core clock. The out-of-context runs do not time paths through the ports, and the whole block and the top level were not placed in these runs.

With the recent writes in LUT RAM the S3 choice is narrower and the slowest run (grade 7, seed 3) again goes from an S5 entry register through the ring geometry and the dequeue count into the S5 fill level. Grade 8 holds 93 MHz on all three seeds with at least 15 % to spare. Grade 7 holds it on seeds 1 and 2 and misses it by 2.1 % on seed 3, which still leaves 30 % above the 70 MHz core clock.

Whole block
~~~~~~~~~~~

The whole block is placed out of context with ``OOC_BUILD=<folder> bash flow/ooc.sh lnic_qm_block GRADE SEED``, against the 93.4 MHz target of ``flow/ooc_units.txt``. Before this work it reached 75 to 78 MHz at grade 7. Its critical path (13.15 ns at grade 7, seed 1) ran in a completion manager from the registered double-error flag through the entry multiplexer, the free-space subtraction and the enqueue count into the producer and fill adders.

The fix kept the pipeline depth and the bypass window. Each slower path that appeared in turn was cut as the stage registers list describes: the enqueue without a space subtraction, the round-robin start as a mask, the dequeue count from side-by-side compares, the AND-OR merge of the new pointers, and the fill-below-eight flag, the ring-end position and ahead carried with the entry.

.. list-table::
   :header-rows: 1

   * - Version
     - Grade
     - Seed 1
     - Seed 2
     - Seed 3
   * - before
     - 7
     - 76.06 MHz
     - 78.43 MHz
     - 75.35 MHz
   * - before
     - 8
     - 87.33 MHz
     -
     -
   * - pointer state carried into S4, AND-OR merge
     - 7
     - 95.57 MHz
     - 97.77 MHz
     - 98.02 MHz
   * - pointer state carried into S4, AND-OR merge
     - 8
     - 111.79 MHz
     -
     -

S3 now limits most runs. At grade 7, seed 1 ends in the receive manager, from the LUT RAM read through the early bypass choice, the fill subtraction and the fill-below-eight flag into the S4 base. Seed 3 and the grade 8 run end in the transmit manager, from the S5 write flag through the configuration LUT RAM address, the early bypass choice and the ring-end position into the S4 base. Seed 2 ends in S4 of the event manager, from the S4 base into the S5 entry. Every answer, scheduler update, error report, ``sweep_done`` and ``ecc_inject_done`` leaves the block from a flip-flop. The ready outputs do not. They pass 3 to 7 LUT levels in the synthesized block (5 to 11 before the start mask), because the round-robin grant depends on the valid inputs in the same cycle, and these paths are not timed out of context.

Directed tests
~~~~~~~~~~~~~~

``bash tests/qm/run.sh`` lints the block with Verilator ``-Wall``, builds one testbench of ``lnic_qm_block`` and runs each test below in its own process. The testbench applies every request to a sequential model of the managers in the order in which the ports take them. The model keeps each stored word with its check bits and the last clean write of each entry, and uses that write instead of the word when it was issued up to six cycles earlier. Every answer, scheduler update and ECC report is checked against the model, at its exact cycle. With ``mutants`` as its argument the script also plants eight faults in copies of the RTL, one at a time, and fails unless a test catches each.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Checks
   * - pairs
     - every manager, seven operations (doorbell or enqueue, dequeue or arm, complete or arm without the arm bit, read, write, INIT, over-range doorbell or enqueue of four) as first and second of a pair, 0 to 8 idle cycles between them, on one configured queue
     - 133,285
   * - random
     - every manager, 3,000 steps of mixed operations from several ports at once on three queues (two of them in different transmit rows), scheduler reads included
     - 125,925
   * - wakeup
     - a one-descriptor doorbell 0 to 12 cycles after the dequeue that drains the ring, and the last scheduler update shows the queue not empty
     - 796
   * - ring_end
     - every manager, rings of 4 and 8 entries: dequeues of 1 to 4 from every start position and fill level, and on the other managers two enqueues of five entries in all into a ring that an arm has left 1 to 4 entries short of full
     - 52,363
   * - ring_full
     - transmit and receive rings filled exactly, then over-range and backward doorbells refused
     - 205
   * - quiesce
     - ring fields refused while enabled, quiesced only after the fourth complete, ring field accepted after it
     - 331
   * - poison
     - double error in the target field of a completion queue and of an event queue, no event raised, only INIT clears it
     - 207
   * - single
     - single-bit error on every manager, corrected and reported on each read, written back by the next write, spare bit ignored
     - 465
   * - reset
     - reset in mid-traffic three times, then a request in the first open cycle
     - 1,496
   * - cold
     - cold restart with descriptors outstanding, requests held during the sweep, pointers kept
     - 4,274
   * - qm_cex_* (six cases)
     - the model's counterexamples, each operation in its exact cycle
     - 60 to 259 each

An injection in a case file is handed to the block one answer latency after the line that arms it, so that it reaches the first write taken after that line, as the case files intend. The four-state run, the gate-level run and coverage were not run on this block.
