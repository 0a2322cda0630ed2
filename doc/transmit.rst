Transmit
========

Each port has its own scheduler and transmit engine. The scheduler decides which transmit queue the port serves next and hands the engine a grant of up to four frames from that queue. The engine dequeues the descriptors through the shared descriptor fetch unit, reads each frame from host memory into its own part of the transmit packet buffer, inserts the checksum if the descriptor asks for it, and streams the frame to its MAC. When the MAC reports the frame, the engine posts a transmit completion to the completion writer. All three units run in the core clock (70 MHz) and use the formats of ``lnic_pkg``.

Scheduler
---------

Active map
~~~~~~~~~~

The scheduler (``lnic_scheduler``) keeps one active bit per transmit queue. The 4,096 bits are held in one EBR (``active_map``) as 256 chunks of 16 bits, and queue q is bit q[3:0] of chunk q[11:4] (group x 4 + chunk). Port A of the EBR only writes and port B only reads, because updates can arrive in every cycle and each needs a read and a write. Each group keeps one flag per chunk that is set while the chunk is non-zero (``chunk_flags``), and a summary holds one bit per group, the OR of its four flags. Both are kept in distributed RAM, the summary as 16 words of four groups with one read port per word of a chunk, so a summary write rewrites four bits and the search still reads 16 groups at a time. A second EBR holds the port-enable bit of every queue.

The transmit queue manager is the only source of active-bit changes. After every operation on a transmit queue (doorbell, dequeue, read, field write, INIT and the others), it sends the queue index and whether the ring is now empty on one channel (``active_valid``, ``active_update``) to all six schedulers, in pipeline order, at up to one update per cycle. The channel has no back-pressure. Each scheduler sets the bit when the queue is enabled on its port and not empty, and clears it otherwise. Because the last update for a queue always carries its latest state, a doorbell can never be overtaken by the clear of an earlier dequeue.

An update passes four stages:

0. The port-enable EBR is read.
1. The enable is registered, and the update's chunk is read through port B of the map.
2. One bit of the chunk is changed and the chunk is written back through port A.
3. The chunk's flag and the group's summary bit are rewritten.

In stage 1 the chunk read can meet the stage-2 write of the update just ahead, in the same cycle. The EBR returns undefined data when one port reads the address that the other port writes in the same cycle, so when the previous write went to the same chunk, stage 2 uses the written value, held in a register, instead of the EBR output. The match is found in stage 1. A write two or more cycles earlier is already in the array, so only back-to-back updates (spacing 0) take the bypass. Every update therefore sees all earlier ones, and the last update of a queue always wins.

Port enable
~~~~~~~~~~~

A write to SCHED_ENABLE reaches the scheduler as ``enable_valid``, ``enable_queue`` and ``enable_on``. The scheduler writes the port-enable bit and then sends a queue-manager read of the queue's STATUS field (``QOP_REG_READ``, field 6, its own requester code) on ``qm_req``. That read makes the queue manager repeat the queue's state on the channel, which sets or clears the active bit through the normal path. The answer to the read itself is not used. Enabling and disabling use the same sequence. Until the read's update arrives, about ten cycles, a queue that was just disabled can still be granted once. Such a grant is treated as if it had been issued before the write.

``enable_ready`` is low while the status read is pending, and also in any cycle in which an update is in stages 0 to 2. An enable is therefore never written between an update's enable lookup and its map write, and every update applies the enable that was in force when it was looked up. Nothing has to be forwarded around the EBR. The channel carries at most 12 M updates/s against 70 M cycles, so an enable write waits only a few cycles.

Search
~~~~~~

The search is round-robin from the last queue served. It starts at the next queue (last plus one, wrapping from 4,095 to 0) and runs in steps. A step loads one 16-bit chunk into a register, and in the next cycle a single 16-bit find-first picks the lowest set bit at or above a start position. A map chunk is loaded from the EBR output one cycle after its read, so the first step of a level that reads the map takes three cycles. The pick cycle reads the group's next chunk at once, so each later step of that level takes two. The same find-first serves both levels of the search. A search has three levels:

1. Start group. The chunks of the next queue's group are read from the next queue's chunk upwards, the first one from the next queue's bit.
2. Summary. The summary chunks, masked by the open-group mask, are read starting one group after the start group. The search takes four steps round and a fifth on the first chunk again from bit 0, so the start group itself is found last.
3. Chosen group. The chunks of the group found at the summary level are read from bit 0.

A bit found at the first or third level is granted if its group has an open set at that moment. If the start group has no later active queue, or its sets are closed, the search moves to the summary level. If the chosen group turns out empty or closed, because the summary or the open-group mask lags the map, the search ends without a grant and starts again.

With no competing updates, a decision takes the cycles below, counted from the grant being taken to the next grant being taken with ``grant_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Level
     - Cycles, at most
   * - Start group (four chunk steps, 3 + 2 + 2 + 2)
     - 9
   * - Summary (five chunk steps of two cycles)
     - 10
   * - Chosen group (four chunk steps, 3 + 2 + 2 + 2)
     - 9
   * - Total
     - 28

The total is reached when the only active queue is the last one of its group. It is well inside the 70 cycles per frame that 1 M frames/s on a port allows.

Port B of the map is shared with the updates, which take it in stage 1, so a map read of the search waits for a cycle without an update in stage 1. It also waits while stage 2 writes the same chunk, to avoid the undefined read. A summary step likewise waits for a cycle without a summary write.

Sets and gates
~~~~~~~~~~~~~~

GROUP_SET g gives the sets that group g belongs to (reset value 0xFF). The time-slot unit supplies ``gate_open``, a core-domain copy of the open sets. A group is open when any of its sets is open. A group that belongs to no set is never served.

The table is kept in distributed RAM in four lanes by group index bits [1:0], so one read returns four neighbouring groups. A second copy, 64 entries deep, serves the register read port (``group_set_read_index``, ``group_set_read_data``). The open-group mask is not recomputed for each search. A walk reads the four-lane table one word per cycle, checks the four groups against ``gate_open`` and writes the mask back into distributed RAM 16 groups at a time, so every change of a gate or of the table reaches the mask within 16 walk cycles. The walk gives way to the search while the search is at a level that reads the map.

A close takes effect in the search at once, because a grant is raised only if the group's own table entry, read in that cycle, has a set that ``gate_open`` shows open. The grant names the lowest-numbered such set. A group whose set has just opened is found once the walk has passed it. Until then a search that picks a group that has just closed ends without a grant, as described above.

Grant rules
~~~~~~~~~~~

* A grant (``grant_t``) names the queue, the set and four frames. The engine takes fewer when the ring holds fewer.
* The grant is held, unchanged, until the engine takes it. The next search starts only after that, so every grant is decided on fresh state.
* No search starts while ``link_active`` is low, and a search that finds a queue while it is low ends without a grant. A grant raised before the link went down stays valid, because a valid is never withdrawn. The descriptor fetch unit holds its dequeue until the link is back.

Reset and cold restart
~~~~~~~~~~~~~~~~~~~~~~

After any reset the scheduler clears every port-enable bit, one per cycle (4,096 cycles). In the first 256 of those cycles it clears the map chunks, and in the first 64 it loads both copies of the group-to-set table with 0xFF. The chunk flags and the summary are cleared through the normal update path. ``sweep_done`` (SCHED_STATUS bit0) then rises. Nothing is granted, no enable is accepted and the channel is ignored during the sweep. The queue managers sweep for the same time and the link does not leave training before they finish, so no update or GROUP_SET write is lost. A ``cold_restart`` pulse clears the 256 map chunks again (256 cycles) but keeps the port enables and the table, because those are configuration that the host may rely on after it restarts. The channel is ignored during that clear too. No update that could set a bit is lost, because after the pulse the transmit queue manager disables its queues one per cycle (4,096 cycles), sends an update for each, and accepts no request meanwhile.

Scheduler ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, core reset
   * - ``link_active``, ``cold_restart``
     - in
     - from the transaction layer
   * - ``active_valid``, ``active_update`` (``active_update_t``)
     - in
     - active-bit channel from the transmit queue manager
   * - ``enable_valid``, ``enable_ready``, ``enable_queue[11:0]``, ``enable_on``
     - in, out, in, in
     - SCHED_ENABLE write from the register decoder (``enable_ready`` depends on ``active_valid`` in the same cycle)
   * - ``qm_req_valid``, ``qm_req_ready``, ``qm_req`` (``qm_request_t``)
     - out, in, out
     - status read toward the transmit queue manager
   * - ``group_set_write``, ``group_set_index[5:0]``, ``group_set_data[7:0]``
     - in
     - GROUP_SET write
   * - ``group_set_read_index[5:0]``, ``group_set_read_data[7:0]``
     - in, out
     - GROUP_SET read, combinational
   * - ``gate_open[7:0]``
     - in
     - open sets, core-domain copy
   * - ``grant_valid``, ``grant_ready``, ``grant`` (``grant_t``)
     - out, in, out
     - grant to the port's transmit engine
   * - ``sweep_done``
     - out
     - SCHED_STATUS bit0

The parameter ``REQUESTER`` sets the requester code carried in ``qm_req``.

Descriptor fetch
----------------

The descriptor fetch unit (``lnic_desc_fetch``) serves twelve requesters: the six transmit engines (0 to 5) use transmit rings and the six receive engines (6 to 11) use receive rings. A request names the queue and a count of 1 to 4. Each requester can have four requests in flight, for the same queue or for different ones, and its answers come in the order of its requests.

A request first passes the front of the unit, where it is dequeued and its read is issued. The front holds one request per requester. It sends a queue-manager dequeue (``QOP_DEQUEUE`` with the count) to the transmit or receive queue manager, and each port is arbitrated round-robin among its six requesters. The queue manager answers with the consumer pointer before the dequeue, the granted count (never across the ring end, never past the producer), the ring base and size, and the target completion queue, or with a status (disabled, poisoned) and a count of zero. An empty ring gives a count of zero with ST_OK. With a non-zero count, the unit issues one DMA read of 16 bytes per descriptor from base + 16 x (pointer mod ring size) into the request's entries of the descriptor store (``DMA_DEST_DESC``). The request then leaves the front and waits in one of its requester's four job slots until its read is done, so the front is free for the next request after about 12 cycles instead of a whole host read.

For a receive request, a dequeue that stops at the ring end with fewer descriptors than asked is followed by a second dequeue of the rest, once the first read has been issued. The second part is read into the entries after the first, and the answer carries both parts as one, so a receive request is granted its full count unless the ring holds fewer. The receive engine relies on this, because it drops the frames that a short grant leaves without a descriptor. The second part's ring index is kept per requester, so a requester splits one job at a time and waits with its next split until the earlier one has been answered. A transmit request takes the short grant, because the transmit engine then sends fewer frames and the scheduler grants the queue again.

The requester code in ``requester`` carries the requester in bits [3:0], the job slot in bits [5:4] and the second part of a split in bit 7. The queue managers and the DMA engine return it unchanged. The DMA engine writes the store through ``desc_wr_*``, one 16-byte entry per beat with the entry index (buffer address / 16), and reports done for the job. Jobs are answered oldest first per requester, once their reads are done, and a job with two reads waits for both. The second read of a split is issued only after the first is done. Requesters with a job ready are answered round-robin.

The store is four EBRs wide (128 bits) and 256 entries deep, with four entries for each job slot at entry 16 x requester + 4 x slot. An entry is read only after its job's reads are done, so a read never meets a write to the same entry, and the store carries the Yosys attribute ``no_rw_check``. Without it Yosys builds a 128-bit bypass around the EBR for that collision, which costs about 130 LUTs and 260 flip-flops.

The read context of the request in the front (host address, granted count, job slot and store offset) is kept per requester in distributed RAM, one copy per queue manager, so both answers of one cycle are stored through their own write ports. The answer context of each job (ring index, target, granted count and the queue manager's status) is kept in one block RAM per queue manager, because it is read only when the job is answered. The host address is kept without its bits [3:0], which are always zero because ring bases are stored 16-byte aligned. The status of each job's reads is kept in a small RAM written by ``dma_done``, which keeps the first failure of a split job.

Interface timing
~~~~~~~~~~~~~~~~

The requesters, the queue managers and the DMA engine are placed far from the unit, so every output is driven by a flip-flop and every input passes at most two LUT levels before it reaches a flip-flop or a RAM port. This costs about seven cycles on each request's round trip.

.. list-table::
   :header-rows: 1

   * - Interface
     - Register
     - Added latency
   * - ``req_*``
     - Each requester's queue and count are taken into its own register. ``req_ready`` is a flip-flop, high while the requester has no request in the front, one of its job slots is free, the link is active and no cold restart is seen.
     - one cycle to the dequeue, and one cycle before ``req_ready`` returns after the front or a job slot frees
   * - ``link_active``, ``cold_restart``
     - sampled into flip-flops, so the unit reacts to both one cycle late
     - one cycle
   * - ``txq_rsp``, ``rxq_rsp``, ``dma_done``
     - registered as they arrive
     - one cycle each
   * - ``txq_req_ready``, ``rxq_req_ready``, ``dma_req_ready``
     - reach only the last gate of each take, which loads the request register and a sent flag. The requester's state follows the flag one cycle later, and the requester is masked from arbitration in that cycle.
     - none
   * - read issue
     - the requester to read for is picked a cycle ahead, and the pick is used only if it still waits
     - one cycle
   * - answer context
     - read from block RAM in two load cycles after the job is picked, the second in the RAM's output register
     - two cycles
   * - ``ans_*``
     - the store output and the beat fields are registered once more
     - one cycle

Answers
~~~~~~~

An answer is one beat per dequeued descriptor, or one beat when nothing was dequeued. Beats come on consecutive cycles with a one-hot ``ans_valid`` and shared data, and the requester must take them (there is no ready). Answers to one requester come in the order of its requests, and at least three cycles lie between the last beat of one answer and the first beat of the next, so a requester can retire its request with the beat after the last one.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - ``ans_status``
     - ``ans_count``
   * - Descriptors read
     - one per descriptor, with ``ans_descriptor`` and its ``ans_index``
     - ST_OK
     - granted count
   * - Ring empty
     - one
     - ST_OK
     - 0
   * - Queue disabled or poisoned
     - one
     - status from the queue manager
     - 0
   * - Read failed (link down)
     - one per descriptor, with its ``ans_index``, no data
     - ST_LINK_DOWN
     - granted count
   * - Cancelled by a cold restart
     - one per dequeued descriptor, or one
     - ST_CANCELLED
     - dequeued count

``ans_index`` is the ring index (pointer mod ring size) of that beat's descriptor, so it starts again after the ring end within a split answer. ``ans_target`` is the queue's completion queue, and ``ans_last`` marks the last beat. When descriptors were dequeued but not read, the requester must complete each of them by ring index with the given status, so the queue's outstanding count returns to zero.

No request is accepted, and no dequeue or DMA read starts, once ``link_active`` has been low for more than one cycle. A dequeued request whose read has not started waits for the link. The drain after a cold restart counts as an active link here (the top level gives the unit ``link_active`` or the host link's ``restart_drain``), so the requests that the engines' restart work waits for are taken and answered. By the time a dequeue is taken the sweep has disabled every queue, so it returns nothing, and the DMA engine ends any read at once. A ``cold_restart`` pulse cancels every job that has been dequeued and whose answer has not started, the one in the front included. A cancelled job whose read has not started gets no read, a second part that has not been dequeued is dropped, and a job whose read is in flight waits for its done. Each is answered with ST_CANCELLED and the count dequeued so far. Because the unit sees the pulse one cycle late, a dequeue sent in the cycle of the pulse counts as one sent before it. No dequeue or read starts in the two cycles after the pulse is seen, so apart from a read sent in the cycle of the pulse, no descriptor dequeued before a cold restart is fetched after it. A request that is held but not yet sent to the queue manager is not affected and is dequeued after the pulse.

Descriptor fetch ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``req_valid[11:0]``, ``req_ready[11:0]``, ``req_queue[11:0][11:0]``, ``req_count[11:0][2:0]``
     - in, out, in, in
     - requests, index 0 to 5 transmit engines, 6 to 11 receive engines (receive queues use bits 9:0), four in flight per requester, ``req_ready`` from flip-flops
   * - ``ans_valid[11:0]``, ``ans_status[3:0]``, ``ans_count[2:0]``, ``ans_index[14:0]``, ``ans_target[11:0]``, ``ans_descriptor[127:0]``, ``ans_last``
     - out
     - answers, one-hot valid and shared data, all from flip-flops
   * - ``txq_req_valid``, ``txq_req_ready``, ``txq_req``, ``txq_rsp_valid``, ``txq_rsp``
     - out, in, out, in, in
     - transmit queue manager client
   * - ``rxq_req_valid``, ``rxq_req_ready``, ``rxq_req``, ``rxq_rsp_valid``, ``rxq_rsp``
     - out, in, out, in, in
     - receive queue manager client
   * - ``dma_req_valid``, ``dma_req_ready``, ``dma_req`` (``dma_read_req_t``), ``dma_done_valid``, ``dma_done`` (``dma_done_t``)
     - out, in, out, in, in
     - DMA read client
   * - ``desc_wr_valid``, ``desc_wr_address[7:0]``, ``desc_wr_data[127:0]``
     - in
     - descriptor-store write from the DMA engine
   * - ``link_active``, ``cold_restart``
     - in
     - from the transaction layer

Transmit engine
---------------

Frame table
~~~~~~~~~~~

The engine (``lnic_tx_engine``) holds up to 16 frames. An entry is taken when a descriptor beat arrives and is given back when the frame's completion is taken, so parked frames keep their entries. Frames pass four stages in one order ring, which holds entry indices:

1. Tail. An answer beat with a descriptor takes the lowest free entry. Its fields are stored at once and checked in the next cycle (see below).
2. Issue. The frame gets space in the buffer and its DMA read is issued, in order. Frames that failed a check, and frames of a set that has parked frames, skip this stage.
3. Stream. Once its data has arrived, the frame is handed to the streamer, in order. The frame's buffer space is released when the streamer has read its last line, or when it is skipped.
4. Head. The oldest frame waits for the MAC's report (``txd_*``) and then either posts its completion or is parked.

The engine holds one grant from the scheduler in a register and takes it only when at least four entries are neither in use nor promised to a fetch in flight, fewer than four fetches are in flight, no parked list is due or ready to move and the link is active. Taking a grant sends its fetch request and promises the grant's four entries, because answers cannot be held back. The answer gives back the entries it did not fill once its last beat is in. The fetches in flight are kept in order with their queue and set, and each answer takes the oldest one's queue and set. A held grant is dropped when its queue has a fetch in flight under another set, as for frames of the queue under another set in the table. The scan compares the grant with the fetches in flight in its first four cycles, and with every fetch that is answered while the grant is held. A parked list is moved back only while no fetch is in flight, because both append to the order ring.

The wide per-frame fields are kept in block RAM and the narrow ones in distributed RAM (DPR16X4). Each array has one write port and is written from one place. A distributed RAM that is read at two stages is read twice (Yosys builds one copy per read port). A block RAM has a single registered read, so each block-RAM array is read at one stage only.

.. list-table::
   :header-rows: 1

   * - Array
     - Contents
     - Memory
     - Written at
     - Read at
   * - issue
     - host address (48 bits), length, set
     - 2 EBR
     - answer beat
     - issue
   * - stream
     - length, checksum enable, start and offset, set
     - 1 EBR
     - answer beat
     - stream
   * - head
     - queue, set, ring index, target
     - 2 EBR
     - answer beat
     - head
   * - report
     - MAC status and timestamp, in arrival order
     - 1 EBR
     - MAC report
     - head
   * - owner
     - queue, set
     - DPR16X4
     - answer beat
     - grant scan
   * - check status
     - result of the descriptor checks
     - DPR16X4
     - tail
     - head
   * - space
     - first buffer unit, units released with the frame
     - DPR16X4
     - issue
     - stream
   * - read status
     - status of the frame's DMA read
     - DPR16X4
     - DMA done
     - head
   * - order, next, park first, park last
     - order ring, parking links
     - DPR16X4
     - tail, head
     - every stage, resend
   * - set last
     - order position of each set's newest frame
     - DPR16X4
     - tail
     - head
   * - issued, sent
     - stage outcome per order position
     - DPR16X4
     - issue, stream
     - stream, head

The block-RAM reads are registered, so a stage sees its fields one cycle after it reaches an entry. The stream and head stages read their array every cycle at their current entry. Both act only when their order position has not moved since the previous cycle. The issue stage reads when it picks an entry and copies the EBR output into flip-flops in the next cycle. It holds both until the next pick. The stream-field output feeds the streamer's job registers and the resend mark through up to four LUT levels, and the word FIFO output reaches ``tx_data`` through two. The issue-field output passes only the size adder (one LUT and its carry chain), and every other EBR output of the engine at most one LUT before a flip-flop. A report becomes visible at the head one cycle after it is written. The frame fields are written in the cycle the answer beat arrives, one cycle before the entry joins the order ring, and the issue stage reads them two cycles later at the earliest. An entry is therefore never read in the cycle in which it is written, so the EBR collision rule is never relied on.

The head goes one step further. It registers the frame's set, whether the frame was sent and whether its report says sent or gated, and decides one cycle later whether to complete or park the frame. The block-RAM outputs arrive about 4.3 ns into the cycle, and the decision drives every head pointer and flag, so the two are kept in separate cycles. The head therefore takes three cycles per frame.

Three flags per entry are kept in flops (in use, read finished, failed), because they are set by events that arrive out of order. The failed flag is set by a failed check, by a failed read and by a frame lost in the MAC (see Parking), so the issue and stream stages test one bit, and only the head reads the check status. A failed frame whose check and read both passed was lost, and it completes with ST_TX_ERROR. One live flag per set (``set_live``) is also kept in flops. The descriptor is not kept whole. Only the fields that the checks need are registered with the beat. The others go from the answer port straight into the block RAMs, the buffer address keeps bits 47:0, and the reserved fields and flags are dropped.

The MAC reports frames in the order they were streamed, and the head visits the streamed frames in the same order. Reports are therefore queued in arrival order and matched to frames by position, and ``txd_tag`` is not used. ``tx_tag`` still carries the entry index.

Frames in flight
~~~~~~~~~~~~~~~~

A 64-byte frame stays in the engine for about 3.2 us: 2 us of host read latency (an assumed figure of the host bridge), 0.1 us for the transfer, 0.3 us in the streamer, 0.7 us for the MAC to send the frame and report it, and 0.14 us (ten cycles) in the registers at the engine's interfaces and between its stages. At 1 M frames/s a port therefore holds about three frames. Its descriptors must be fetched before that, which takes about 2.3 us per fetch at the same latency (2 us for the host read, about 10 cycles for the dequeue and 12 in the registers of the fetch unit and the engine). With one frame per grant and per queue, which is the worst pattern, a port needs 2.3 fetches in flight to reach 1 M frames/s, so the engine keeps up to four. Each fetch in flight holds four promised entries, so the 16 entries cover three fetches in flight beside the three frames being read and sent, which allows 3 / 2.3 us = 1.3 M frames/s. With grants of four frames, one fetch in flight already covers 1.7 M frames/s. The engine keeps 16 entries because a DPR16X4 is 16 deep. They also let a set that closes park the frames it had in flight (about eight at full rate) while the next set's grants still find four entries.

Descriptor checks
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Completion status
   * - Length below 14 or above 1,518 bytes (without FCS, VLAN tag included)
     - ST_BAD_LENGTH
   * - Checksum enabled and checksum start at or past the end, or the 2-byte field past the end
     - ST_BAD_OFFSET
   * - Buffer address bits 63:48 not zero
     - ST_BAD_OFFSET

A frame that fails a check sends nothing and completes with its status, in ring order.

Buffer allocation
~~~~~~~~~~~~~~~~~

Each port owns 5,120 bytes of the transmit buffer, starting at 5,120 x port. A frame occupies ceil(length/16) 16-byte units, contiguous. Space is allocated in order at the issue stage and released in the same order at the stream stage, so the region works as a ring of 320 units. A frame that does not fit before the end of the region starts at the region base, and the units it skipped are released with it. The largest frame (95 units) always fits in an empty region, so the issue stage never deadlocks.

The issue stage takes four cycles per frame. It reads the entry index from the order ring and the frame's fields from block RAM, sizes the frame in units, plans the first unit and span, and starts the read once the span fits. In the sizing step the fields are copied into flip-flops, and only the rounding adder of the size works on the EBR output itself. The skip decision in the planning step and the DMA request use the copy. The EBR output comes about 4.3 ns after the clock without its output register, and the RAM can be placed far from the logic. When the skip decision took the set straight from the EBR output, the path to the issue pointer had seven LUT levels and failed the core clock in the placed design. Space given back by the stream stage is added to the free count one cycle late, which keeps the stream conditions out of the adder and only makes the check more cautious.

Checksum
~~~~~~~~

When ``csum_enable`` is set, the streamer adds the frame's bytes from ``csum_start`` to the end as 16-bit words with the first byte high, zero-padding an odd last byte, and folds the carries back in. The ones' complement of the sum is stored at byte ``csum_offset`` (high byte first) and ``csum_offset`` + 1. Both offsets are counted from the first byte of the frame, and any ``csum_offset`` up to 255 is allowed. The sum includes the field itself, so software must seed the field as usual (with the pseudo-header sum, for example). A result of 0x0000 is sent as it is.

The sum is taken while the frame is read for sending, so every frame costs one buffer read per 16-byte line whether or not the checksum is inserted. Each word written to the FIFO is masked to the bytes inside the sum, its two halves are added as 16-bit words aligned to byte 0 of the frame, and the pair sum goes into a 26-bit accumulator in the same cycle. A frame of 380 words cannot overflow it. The accumulator is folded to 16 bits as the frame's record moves to the sender. When ``csum_start`` is odd, the folded sum is byte-swapped before it is complemented, which gives the same result as pairing from ``csum_start``.

Streaming
~~~~~~~~~

The streamer (``lnic_tx_stream``) has a reader and a sender joined by a word FIFO of 512 x 35 bits in one EBR (data, last mark and ``tx_bytes``).

The reader reads the frame from the buffer (``txb_rd_*``) 16 bytes at a time, at most one read every four cycles. Because the buffer port has a fixed latency, lines return at least four cycles apart, and one line register writes each line into the FIFO one word per cycle while the sum is updated. The line register shifts down by one word per write, so every word leaves from bits 31:0. The reader counts lines, not words. It reads ceil(length/16) lines, and the lane of the last word and the bytes in it come from length - 1.

The reader keeps a credit of free FIFO words, 512 after reset. Raising a read takes the line's words (four, or fewer for the last line) from the credit, and every word that leaves the FIFO gives one back. A read is raised only while the credit is at least four, so the FIFO never overflows. The reader runs at 4 bytes per cycle, which is the rate of the MAC port.

Once the last word is in the accumulator, the frame's record (set, tag, resend mark, checksum offset and the folded checksum) moves to the sender, and the engine is told that the frame's buffer space is free. The sender fetches words only up to the end of frames whose record has moved. A frame is at most 380 words, so the 9-bit read pointer meets that limit only when every moved word has been fetched. The sender counts the words of the frame and lays the checksum over the FIFO output at the word that holds the high byte of the field. The low byte is in the same word, or in the next one when the high byte is in lane 3. The word then passes an output register on its way to the MAC. The next record moves in the cycle after the last word of the current frame has entered the output register, which keeps ``tx_ready`` out of the reader. Every frame is thus held in the engine until it is complete, and the reader can read the next frame while the sender sends the current one.

The MAC port carries 32-bit words with byte 0 in bits 7:0, ``tx_first`` on the first word, ``tx_last`` and ``tx_bytes`` (bytes in the last word minus one) on the last, and ``tx_set``, ``tx_tag`` (entry index) and ``tx_resend`` on every word.

Parking
~~~~~~~

The MAC checks the gate of ``tx_set`` when a frame is about to start. It returns a frame of a closed set as gated (``txd_status`` 1), and after that returns every later frame of the set as gated until a frame of that set arrives with ``tx_resend`` set. A frame with ``tx_resend`` set that finds its set closed is kept at the head of the MAC until the set opens, for at most one maximum frame time. The engine handles this as follows:

* A gated frame at the head is appended to its set's parking list, in order. It keeps its entry and descriptor fields, its buffer space is already free, and its data will be read from the host again.
* A frame at the head that was never sent is parked too while its set has parked frames. It then completes after them, so completions of one queue stay in ring order. Such a frame failed a check or a read, or was not read at all.
* A frame that the MAC returns with ``txd_status`` 2 is parked in the same way while its set has parked frames. An eth_tx reset returns every frame in the MAC with that status, and the MAC's hold on the set had kept such a frame off the wire. The frame is marked failed, so it is not read again, and it completes with ST_TX_ERROR once the frames parked ahead of it have been sent or completed.
* While a set has parked frames, the issue stage does not read the later frames of that set, because the MAC would return them. They skip the stream stage and are parked at the head.
* A list is moved back to the tail, one frame per cycle, as soon as no frame of its set is left in the order ring. Frames of other sets can still be in flight. The first frame of that set that is streamed after the move carries ``tx_resend``.
* A list whose set is open is moved at once. A list whose set is closed is moved early, once per closed period, so that its data is read while the set is closed and its first frame waits in the MAC for the opening. After that the list waits for the set to open.
* While any open set has parked frames, or any list is ready to move, no grant is taken. The parked frames therefore go to the MAC before any new grant of their set.

The move waits until none of the set's frames is in the order ring. Every later frame of the set is then behind the list, and the MAC never holds two resend marks of one set at once. Two such marks could release a frame ahead of an earlier one that the gate caught again. The engine keeps a live flag per set (``set_live``) and the order position of the set's newest frame (``set_last``). The flag is set when a frame of the set enters the ring and cleared when the head leaves that position. The resend mark is kept per set until a frame of the set is streamed, so a list whose frames all fail still leaves the mark for the next frame of that set.

A parked frame needs a new host read and two store-and-forward passes before the MAC can start it, one through the streamer's reader and one into the MAC FIFO. For a 1,514-byte frame each pass takes about 5.4 us at 4 bytes per core cycle, and more when six ports share the buffer read port. With six ports loaded in the top-level testbench, 17 us were measured from the move to the MAC's gate check (about 5 us of read latency and 12 us in the streamer). A list moved at the opening of a 15 us or 20 us slot therefore misses its slot, while a list moved early is read during the closed period, so its first frame can wait in the MAC and start within a few cycles of the opening. Note that the specification's minimum useful slot (16.3 us) applies to a frame granted at the opening, not to a parked list moved early.

A list moved early into a long closed period waits in the MAC for one maximum frame time and then returns gated. It is moved again when its set opens. The frames of other sets behind it wait for that time, at most once per closed period. This is the same delay that a close already allows for the frame of the closed set that is on the wire.

A grant whose queue still has frames under another set is taken and dropped without a dequeue. The queue stays active and is granted again later. This keeps one queue from being sent under two sets at once, which could reorder it. The engine finds such frames by scanning the owner array, one entry per cycle (16 cycles), while the grant waits. A fetch that runs during the scan can fill entries that were already passed, so the queue and set of that fetch are compared as well. The scan normally overlaps the previous fetch and adds no delay.

Link down and cold restart
~~~~~~~~~~~~~~~~~~~~~~~~~~

No frame starts its DMA read while ``link_active`` is low. Reads that were in flight end with ST_LINK_DOWN from the DMA engine, and those frames complete with ST_LINK_DOWN without being sent. Descriptors answered with ST_LINK_DOWN by the fetch unit complete the same way. A ``cold_restart`` pulse cancels every frame held, parked ones included. Frames not yet given to the MAC are dropped, frames in the MAC complete when the MAC reports them, and every completion carries ST_CANCELLED. Parked lists are moved back whatever the gates, once none of their set's frames is in the order ring. No grant is taken until every entry is free again, and every frame that arrives before that is cancelled too. ``restart_busy`` stays high until then and until the last completion has been taken, and the link stays out of ACTIVE meanwhile. A frame whose read was issued but not yet raised when the link went down has its ``dma_req_valid`` raised at once by the flush, and the DMA engine ends it with ST_LINK_DOWN while the restart drains.

Interface timing
~~~~~~~~~~~~~~~~

The scheduler, the descriptor fetch unit, the DMA engine, the transmit buffer, the completion writer and the MAC are treated as far from the engine. Every output toward them is driven by a flip-flop, and every input from them passes at most two LUT levels before it reaches a flip-flop or a RAM port. The MAC is placed in the same port region, but its transmit side is spread far enough that a combinational ``tx_ready`` path failed in the placed design.

.. list-table::
   :header-rows: 1

   * - Interface
     - Register
     - Added latency
   * - ``grant_*``
     - The engine holds one grant. ``grant_ready`` is a flip-flop, high while no grant is held. The owner scan and the take or drop work on the held grant.
     - one cycle before the scan starts
   * - ``link_active``, ``cold_restart``, ``gate_open``
     - sampled into flip-flops, so the engine reacts to all three one cycle late
     - one cycle
   * - ``fetch_req_*``
     - driven by flip-flops. ``fetch_req_ready`` reaches only ``fetch_req_valid``.
     - none
   * - ``fetch_ans_*``
     - The frame fields go from the port straight into the three frame-field block RAMs and the owner array, whose writes are the register stage. The fields that the checks need (length, checksum start and offset, and one flag each for nonzero high bits of the length and the address) are registered with the status, count and last mark, the data loaded by this port's own valid bit. The checks run on these registers, and their result is written to the check-status RAM and the failed flag. The fetch counts as finished when its last beat leaves the register.
     - one cycle
   * - ``dma_req_*``
     - The issue stage loads ``dma_req`` and marks it waiting. ``dma_req_valid`` rises only after a cycle in which ``link_active`` itself was high, or during the flush of a cold restart, so no read starts while the link is down. ``dma_req_ready`` reaches only ``dma_req_valid``, and the next frame is issued once the request has been taken.
     - one cycle per read
   * - ``dma_done_*``
     - registered as it arrives
     - one cycle
   * - ``txb_rd_*``
     - ``txb_rd_valid`` is a flip-flop, raised when the line's words are taken from the FIFO credit and held until taken. The gap to the next read is counted from the take, so reads stay four cycles apart.
     - one cycle per frame
   * - ``tx_*``
     - Every output is a flip-flop of the streamer's output register. ``tx_data`` is loaded from the word FIFO's EBR output with the checksum laid over it, and ``tx_last`` and ``tx_bytes`` from the same output. ``tx_ready`` passes at most two LUT levels to the output register, the FIFO read enable and the sender's flip-flops, and never reaches the reader.
     - one cycle per frame
   * - ``txd_*``
     - ``txd_valid`` writes the report RAM and moves its write pointer directly
     - none
   * - ``cpl_*``
     - one output register, loaded only while it is empty, so ``cpl_ready`` reaches only ``cpl_valid``. The head keeps the status and whether the frame was sent in flip-flops, and the register is loaded in the next cycle by a flip-flop. The head's block-RAM outputs still show the retired frame in that cycle, because they were read at its position.
     - three cycles, one in the head decision, one in the load and one in the register

The head decides at most once every three cycles, and the completion register empties in the cycle after it is loaded when ``cpl_ready`` is high, so the single register does not slow the head. The issue stage needs four cycles per frame, and the request register is free again three cycles after a frame is issued when the DMA engine takes the request at once, so the DMA port still carries one read per frame without a wait. The MAC port still carries one word per cycle while ``tx_ready`` stays high. The registers add about ten cycles to the time a frame spends in the engine and two cycles (the held grant and the beat register) to each fetch. Neither changes the derived frame rates of this chapter at the precision they are given: 8 entries still give about 1.4 M frames/s, and a grant still costs about 2.3 us.

Transmit engine ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``, ``link_active``, ``cold_restart``
     - in
     - core clock and reset, link state
   * - ``gate_open[7:0]``
     - in
     - open sets, core-domain copy
   * - ``grant_valid``, ``grant_ready``, ``grant``
     - in, out, in
     - grant from the port's scheduler, ``grant_ready`` from a flip-flop
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_queue[11:0]``, ``fetch_req_count[2:0]``
     - out, in, out, out
     - request to the descriptor fetch unit, from flip-flops
   * - ``fetch_ans_valid``, ``fetch_ans_status``, ``fetch_ans_count``, ``fetch_ans_index``, ``fetch_ans_target``, ``fetch_ans_descriptor``, ``fetch_ans_last``
     - in
     - this port's answer beats
   * - ``dma_req_valid``, ``dma_req_ready``, ``dma_req`` (``dma_read_req_t``), ``dma_done_valid``, ``dma_done`` (``dma_done_t``)
     - out, in, out, in, in
     - frame reads from flip-flops, requester code = entry index
   * - ``txb_rd_valid``, ``txb_rd_ready``, ``txb_rd_address[14:0]``, ``txb_rd_data[127:0]``, ``txb_rd_data_valid``
     - out, in, out, in, in
     - transmit buffer read port, fixed read latency, at most one read every four cycles, request from flip-flops
   * - ``tx_valid``, ``tx_ready``, ``tx_data[31:0]``, ``tx_first``, ``tx_last``, ``tx_bytes[1:0]``, ``tx_set[2:0]``, ``tx_tag[7:0]``, ``tx_resend``
     - out, in, out, ...
     - frame to the MAC, from flip-flops
   * - ``txd_valid``, ``txd_tag[7:0]``, ``txd_status[1:0]``, ``txd_timestamp[31:0]``
     - in
     - MAC report, one per frame in frame order (``txd_tag`` is not used)
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_queue[11:0]``, ``cpl_target[11:0]``, ``cpl_ring_index[14:0]``, ``cpl_status[3:0]``, ``cpl_timestamp[31:0]``
     - out, in, out, ...
     - transmit completion to the completion writer, in ring order per queue, from flip-flops
   * - ``restart_busy``
     - out
     - high from a ``cold_restart`` pulse until every entry is free again and the last completion has been taken, from a flip-flop

The parameter ``PORT`` places the engine's buffer region. A completion's status is ST_OK for a sent frame, ST_TX_ERROR for ``txd_status`` 2, or the status of the check or read that failed. Its timestamp is the MAC's, or zero for a frame that was not sent.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Doorbell and the clear of an earlier dequeue on one queue, any spacing
     - Both pass the one ordered channel. The scheduler applies them in order, so the bit ends set while descriptors wait.
   * - Two ports dequeue one queue
     - The order between the ports is free. The queue manager gives each dequeue distinct descriptors, and each engine keeps its own in ring order.
   * - SCHED_ENABLE write and an update of the same queue in the same cycles
     - The write waits until no update is between its enable lookup and its map write. The read that follows the write repeats the queue's state, so the bit is right once it arrives.
   * - Disable on a port while a grant of that queue is pending
     - The pending grant is served. Later grants stop once the read's update arrives.
   * - A set closes during a search
     - The grant step checks the group's sets against ``gate_open`` in the cycle it grants, so no grant names a group that is closed by then. A grant already raised is served, and the MAC's gate check parks its frames.
   * - A set closes while frames of a grant are in the engine or the MAC FIFO
     - A frame that has started ends. Every later frame of that set returns gated or is held back by the engine, is parked in order and is sent first when the set opens.
   * - A list moved early reaches the MAC while its set is closed
     - Its first frame waits at the head of the MAC, with every frame behind it, until the set opens. If the set stays closed for one maximum frame time, the frame returns gated and the list is moved again when the set opens.
   * - Grant for a queue with frames parked under another set
     - Dropped without a dequeue. The queue is granted again later.
   * - Failed descriptor behind parked frames of its set
     - Parked with them, completed after them.
   * - Ethernet PLL lock loss while a set has parked frames
     - The set's frames in the MAC return with an error and are parked behind the list. The list is sent when the set opens, and those frames then complete with ST_TX_ERROR, in ring order.
   * - Link goes down during a fetch or a frame read
     - The read ends with ST_LINK_DOWN and the descriptors complete by ring index with that status. Nothing new is dequeued or read until the link is active again.
   * - Cold restart with frames held
     - Every held frame completes with ST_CANCELLED. No descriptor dequeued before the restart is read after it.
   * - Both queue managers answer the fetch unit in one cycle
     - Both are taken. Transmit and receive requesters use different contexts.
   * - Two fetches of one queue in flight from one engine
     - The fetch unit dequeues a requester's requests one at a time in their order and answers them in that order, so the frames enter the order ring in ring order.
   * - Grant for a queue that has a fetch in flight under another set
     - Dropped without a dequeue, as for frames of the queue under another set in the table.

Operation rates
---------------

The figures are per second at 1 M frames/s on every port in both directions, with one frame per doorbell and per grant (the worst pattern). Capacities are at 70 MHz.

.. list-table::
   :header-rows: 1

   * - Resource
     - Needed
     - Capacity
   * - Active-bit channel (doorbell and dequeue, 6 ports)
     - 12 M updates
     - 70 M
   * - Scheduler decisions, per port
     - 1 M
     - 2.5 M (28 cycles at most, more when updates take the read ports)
   * - Transmit queue manager: doorbells, dequeues and completes
     - 18 M operations
     - 70 M
   * - Receive queue manager: dequeues from the fetch unit
     - 6 M
     - 70 M
   * - Fetch unit DMA reads (12 requesters)
     - 12 M
     - 70 M
   * - Fetch unit answer cycles (a pick, two load cycles and one beat per answer)
     - 48 M
     - 70 M
   * - Transmit engine DMA reads, 6 ports
     - 6 M
     - 70 M
   * - DMA reads in flight, fetch unit and 6 ports, about 213 cycles each
     - 18 M x 3.0 us = 55
     - 64 tags
   * - Completion writer, 6 ports each way
     - 12 M completions
     - about 14 M with one completion per batch (two ENQUEUE loops of about 10 cycles), 11.8 M carried in ``full_64``
   * - Transmit buffer reads, 64-byte frames with checksum, 6 ports
     - 6 M x 4 = 24 M
     - 70 M
   * - Streamer cycles per 64-byte frame, per port
     - about 28 per frame (reader), 17 (sender), overlapped
     - 70 per frame

At line rate with 1,518-byte frames (81,274 frames/s per port), every frame needs 95 buffer reads with or without checksum insertion, 46 M reads/s for six ports against the 70 M that the shared read port gives. The reader needs about 390 cycles for such a frame and the sender 380, against 860 cycles of wire time.

A DMA read request of one host read holds no request slot while its read is in flight, so at 64 bytes only the 64 tags bound the reads in flight. The completion writer used to limit the ``full_64`` case to 0.82 and 0.74 M frames/s, because a full coalescing table let only one batch be enqueued at a time.

At 64 bytes a fetch takes about 280 cycles from the request to the last answer beat under the load of ``full_64``, because the host read alone takes 3.5 us against the assumed host-bridge latency of 140 to 160 host cycles. The read also crosses the link both ways and waits behind the reads sent before it, which the host answers in order. The parts were measured with cycle counters in the top-level testbench (``+rate_probe``) over core cycles 35,000 to 175,000 of ``full_64``, with one fetch in flight per engine (cycles per fetch, six ports):

.. list-table::
   :header-rows: 1

   * - Step of a fetch
     - Cycles
   * - Request held, then taken by the fetch unit's arbiter
     - 2.0
   * - Queue-manager dequeue
     - 7.0
   * - DMA read request issued
     - 2.0
   * - Host read, from the DMA read port to the last completion beat
     - 247
   * - DMA completion stages and done
     - 13
   * - Answer beats of four descriptors
     - 5.0
   * - Engine registers (grant take, request, beat, busy flag)
     - about 4

With up to four fetches in flight the round trip does not set the rate, but more reads wait ahead of each one, and in ``full_64`` a descriptor read takes 419 cycles on average from the DMA read port to its last beat and a frame read 411. A transmit port then holds about six frames being read and sent, which leaves room in the 16 entries for one or two fetches of four frames in flight. In ``full_64`` on ``94730cc`` every port sends 1.003 to 1.004 M frames/s and receives 1.073 to 1.075 M frames/s, and the link toward the host is busy in 96.3 % of its flit times.

At 512 bytes and above every port sends at line rate. The MAC transmitter keeps 12 idle bytes between frames, and ``full_512`` and ``full_1518`` send 234,962 and 81,274 frames/s on every port.

With one frame per grant and per queue, every frame needs its own fetch, and the fetches in flight set the rate, as derived under frames in flight. In ``dr2_tx64_frame_per_queue`` (24 transmit queues per port in rings of 4, one 64-byte frame per queue and doorbell, two rounds, no receive load) every port sends 1.09 to 1.14 M frames/s on ``94730cc``.

Verification
------------

Three self-checking Verilator testbenches are in ``tests/tx``. Run them with ``tests/tx/run.sh`` (``SEED=n`` picks the random seed, ``BUILD=dir`` the build folder). Each ends with a line "N passed, N failed".

.. list-table::
   :header-rows: 1

   * - Testbench
     - Stand-ins
     - Checks
   * - ``tb_scheduler``
     - queue manager with an ordered channel and a status read that repeats the state
     - Sweep length and no grant before it. Round-robin order over 24 queues in many groups, and the gap between grants against the derived 28 cycles. The slowest decision (one active queue, the last of its group) reaching exactly that bound. GROUP_SET masking and read-back. Every grant naming the lowest open set of its group. Every raised grant held unchanged until taken. No enable taken while an update is in flight. A doorbell 0 to 12 cycles after the draining dequeue. Disable. No new grant while the link is down. 20,000 cycles of random updates and enables, then every active bit against the model. The map cleared by a cold restart.
   * - ``tb_desc_fetch``
     - two queue managers with rings, DMA engine writing the store and finishing reads out of order now and then, twelve requesters that ask whenever they have fewer than five requests out, the link down for 400 cycles and a cold restart in mid-traffic
     - Dequeues on the right queue manager. DMA length, host address and store entries, never across the ring end. A second dequeue only for a receive request whose first part ended at the ring end, for the rest of its count. Every beat's status, count, ring index, target, descriptor and last mark, across the ring end for split answers, in request order per requester, and no beat for a requester without a request outstanding. Failed reads answered by ring index. Four requests in flight per requester (five as the requester sees it, because a job is freed two cycles before its last beat arrives), never more, and every requester answered at least a quarter of its share. No request accepted, and no dequeue or read started, once the link has been down for more than one cycle. After the cold restart, jobs cancelled only if they were dequeued before the unit saw it, with their dequeued count, and no read or second part of such a job offered after that.
   * - ``tb_tx_engine``
     - scheduler offering random grants (5 % with another set), fetch unit answering in request order with ring ends and failed fetches, one fetch in ten as slow as a host read, and a fifth request taken if offered, DMA engine with random delay and failed reads, buffer read port with a 3-cycle latency, MAC with the sticky gate rule, gates seen 6 cycles late, a resend frame of a closed set kept at the head for up to 860 cycles, and a completion writer that stops for 8 to 40 cycles now and then, with 48 descriptors on each of 8 queues
     - Every frame byte, the inserted checksum included, with checksum fields at offsets 252 to 255, in the last two bytes of a frame, and after odd and even starts. Tag and set held over each frame. Each descriptor sent at most once, under its grant's set, in ring order per queue. Every descriptor completed once, in ring order, with the expected status, target and timestamp (the MAC's for a sent frame, zero otherwise). Exactly one buffer read per 16-byte line handed to the MAC. Bad lengths and offsets never sent. DMA only inside the port's region, and none started while the link is down. Frames gated and resent during the run. Never two resend frames of one set in the MAC. Parked frames read again and handed to the MAC while their set has stayed closed since they were returned. Every fetch request, DMA request, buffer read and completion held unchanged until it is taken. Never more than four fetches in flight, and three or more reached. No queue fetched under one set while a fetch of it under another set is in flight.

Results with seed 1, and the seeds run without failure:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks passed, seed 1
     - Seeds run, all passing
   * - ``tb_scheduler``
     - 27,223
     - 1 to 8
   * - ``tb_desc_fetch``
     - 132,541
     - 1 to 8
   * - ``tb_tx_engine``
     - 93,013
     - 1 to 24

The count of ``tb_tx_engine`` depends on how many frames are gated and resent, so it varies from seed to seed (83,099 to 120,049 over seeds 1 to 24, 2,367,793 in all).

The check on parked frames read again while their set stayed closed fails against the engine that moved a list only when its set was open and the order ring was empty (seeds 1 to 3). Each new engine check was run once against a unit that breaks it. The check that requests are held until taken fails against four copies of the engine, each broken at one port (a completion loaded while the register is full, a DMA request reloaded before it was taken, the fetch request and the buffer read dropped without their ready). The completion case failed only once the stand-in was given its stalls. The buffer-read check fails against the earlier two-pass streamer (10,180 reads for 7,208 lines with seed 1), and the frame data check fails when the byte swap for an odd ``csum_start`` is removed. Earlier, each testbench was run once against a copy of its unit with one planted fault (the port enable ignored in the map update, the ring index not advanced per beat, the checksum not complemented), and each failed.

The checks on ``req_ready`` while the link is down and on the requester of every beat were run once against a copy of the unit that breaks each, and both failed. The check on fetches of one queue under two sets fails in five of six seeds against a copy of the engine that does not compare the held grant with the fetches in flight. The cold-restart checks fail in seeds 1 to 3 against a copy of the unit that never cancels the job in the front, and in seeds 2 and 3 (not 1) against a copy that issues the reads of cancelled jobs. The check on each requester's share fails against a copy of the unit that picks answers at a fixed priority, in which requesters 6 to 11 got 4 to 6 answers each with seed 1.

The scheduler checks added with the current design were each run once against a copy of the scheduler that breaks them (enable writes not held off, the highest open set granted, a raised grant dropped when the link goes down, one extra address cycle per group), and each failed.

The following are not tested here: a cold restart in the engine, a reset in mid-traffic and a request in the first cycle after it, the queue-manager status read against the real queue manager, and the rates above. They are left to the top-level testbench.

Implementation
--------------

Each unit was synthesized alone with ``yosys`` (``read_slang``, ``synth_ecp5``) and placed and routed alone with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93 --seed N``. Grade 7 was not run. The LUT4 column is the Yosys count of logic LUTs. Distributed RAM is counted separately, and the last column gives the LUT sites that nextpnr reports (TRELLIS_COMB), which include the RAM, the carry chains and the wide multiplexers.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Flip-flops
     - DPR16X4
     - EBR
     - Fmax, grade 8
     - LUT sites
   * - ``lnic_scheduler``
     - 761
     - 171
     - 88
     - 1
     - 138.87 MHz (seed 1), 133.01 MHz (seed 2)
     - 1,333
   * - ``lnic_desc_fetch``
     - 1,135
     - 1,094
     - 45
     - 4
     - 121.58 MHz (seed 1), 130.14 MHz (seed 2)
     - 1,563
   * - ``lnic_tx_engine`` with ``lnic_tx_stream``
     - 999
     - 767
     - 22
     - 7
     - 112.93 MHz (seed 1), 113.56 MHz (seed 2)
     - 1,515

The fetch unit's figures are for the registered interfaces and were taken with ``--placer static``. The same flow gave 1,104 LUT4, 498 flip-flops, 1,532 LUT sites and 139.37 and 131.70 MHz for the unit before that change. The 596 added flip-flops are the request registers, the registered answers of the queue managers and the answer bus with its descriptor. In the placed whole design the store output went straight to the six transmit engines and, through logic that Yosys had merged between the engines, failed the 70 MHz core clock by 1.5 ns.

The first versions of the fetch unit and the engine kept their per-requester and per-frame state in flops, read at several places through wide multiplexers. They came to 2,380 LUT4 and 1,475 flip-flops (2,538 LUT sites) for the fetch unit and 4,662 LUT4 and 3,642 flip-flops (5,732 LUT sites) for the engine, which reached 55.06 MHz (seed 1). Moving that state into distributed RAM, keeping only the parsed fields, and queueing the MAC reports in order brought both under their shares of the device (about 1,000 LUT4 per transmit engine with its streamer, and 1,200 for the fetch unit).

Moving parked lists early added the per-set live flags and newest positions and the set field of the issue array. Before that the engine came to 1,112 LUT4, 706 flip-flops and 19 DPR16X4 (1,718 LUT sites, 94.10 MHz on seed 1 and 91.27 MHz on seed 2, which fails 93 MHz). Seed 2 was not run again.

The engine's figures are for the registered interfaces and were taken with ``--placer static``. The same flow gave 1,115 LUT4, 725 flip-flops, 1,733 LUT sites and 101.62 and 101.67 MHz for the engine before that change, whose critical path ran from the head-field EBR output through the parking decision to the enable of the report pointer (9.84 ns). The 256 added flip-flops are the answer beat with the parsed descriptor, the completion register, the held grant, the registered DMA done, the decision fields of the head and the sampled broadcasts. The LUT count fell by 20, which is within the spread that ABC gives for small changes to the RTL. The critical path now runs from the stream-field EBR output through the stream-stage conditions to the enables of the streamer's job registers (9.31 ns on seed 1). The out-of-context runs do not time the paths through the unit's ports. At that point every output except the MAC stream was driven by a flip-flop, and every input reached a flip-flop or a RAM port through at most two LUT levels, counting the slice multiplexers as levels. Before the change ``link_active`` and ``fetch_ans_descriptor`` passed eight levels and ``cpl_ready`` five, and ``grant_ready`` and the completion outputs came from LUTs and from the head-field EBR.

The whole design, synthesized with ``synth_ecp5 -nowidelut`` and placed at grade 8, then failed the core clock inside the engines and at the MAC port. The causes were the descriptor checks running through carry chains and a long wire into the three frame-field EBRs (up to 2.4 ns short), the issue-field EBR output driving the skip decision that moves the issue pointer (1.1 ns), the head decision driving the enables of the completion flip-flops next to the completion writer (1.0 ns), the word FIFO's EBR output driving the MAC directly (0.24 ns), and ``tx_ready`` running through the record handover into the FIFO read enable (3.4 ns, starting in the MAC). The checked beat, the issue stage's skip fields, the stream stage's fields and space entry, and the completion load are now registered as described above, and the MAC port has its own output stage. In the synthesized netlist every output, the MAC stream included, is now driven by a flip-flop, and every input reaches a flip-flop or a RAM port through at most two LUT levels.

.. list-table::
   :header-rows: 1

   * - ``lnic_tx_engine``, ``-nowidelut``, ``--placer static``
     - Before
     - After
   * - LUT4, CCU2C, DPR16X4
     - 1,016, 175, 21
     - 1,021, 175, 21
   * - Flip-flops
     - 981
     - 1,202
   * - EBR
     - 7
     - 7
   * - LUT sites (TRELLIS_COMB)
     - 1,634
     - 1,639
   * - Fmax, seed 1 and seed 2
     - 113.53 and 105.12 MHz
     - 125.98 and 130.62 MHz

The critical path after the change runs from the stream point through the stream-stage conditions to the enables of the streamer's job registers (7.94 ns on seed 1). The whole design has not been placed again with these changes.

Each engine uses one EBR for its word FIFO and six for its frame fields (issue 2, stream 1, head 2, report 1), 42 in all, where the plan counted none for the engines. The whole design then needs 166 of the 208 EBRs. With the frame fields in distributed RAM the engine came to 978 LUT4, 196 CCU2C, 63 DPR16X4 and 1 EBR (1,898 LUT sites, 108.92 and 116.04 MHz). Moving them to block RAM and narrowing the descriptor checks to 9-bit compares and constant logic saves 180 LUT sites per engine, which is short of the 600 that the whole-design fit needs. The head path from the head-field EBR output through the parking decision to the report pointer then failed 93 MHz on seed 2. Registering the whole output once more in the fabric gave 111.22 and 107.87 MHz but 1,917 LUT sites, because ABC then rebuilt the head logic with wide multiplexers, so that version was not kept. The current head registers only the set, the sent flag and two flags of the report (sent and gated).

After the whole design was routed, the core clock still failed by 0.38 ns (seed 3) on a path from the issue-field EBR output through 3.59 ns of routing and seven LUT levels to the issue pointer. The issue fields are now copied into flip-flops in the sizing step, as described above, so the issue stage keeps its four cycles. The head takes whether the report says sent from its decision register instead of the EBR output.

Registering every EBR read of the engine was tried first. That added a copy step to the issue stage, a second wait cycle to the stream stage and a word register after the word FIFO, which left two idle cycles between frames on the MAC port. Each of the three extra cycles lowered the ``full_64`` rates on its own, so none of them was kept. The rate bar is at least 0.991 M transmit and 0.985 M receive frames/s on every port.

.. list-table::
   :header-rows: 1

   * - ``full_64``, frames/s per port
     - Transmit
     - Receive
   * - Before the change
     - 0.9913 to 0.9933 M
     - 0.9852 to 0.9889 M
   * - Every read registered
     - 0.9894 to 0.9905 M
     - 0.9787 to 0.9806 M
   * - Same, without the word register
     - 0.9881 to 0.9904 M
     - 0.9764 to 0.9787 M
   * - Issue copy step and head change only
     - 0.9903 to 0.9917 M
     - 0.9806 to 0.9857 M
   * - Stream wait cycle and head change only
     - 0.9903 to 0.9918 M
     - 0.9824 to 0.9843 M
   * - Copy in the sizing step, head change and word register
     - 0.9912 to 0.9931 M
     - 0.9843 to 0.9880 M
   * - Copy in the sizing step and head change (current)
     - 0.9913 to 0.9933 M
     - 0.9852 to 0.9889 M

The figures below were taken with ``synth_ecp5 -nowidelut`` and ``--placer static`` at 93 MHz. LUT levels are counted on the synthesized netlist from each EBR output to the first flip-flop, RAM port or unit output, and a carry chain counts as one level.

.. list-table::
   :header-rows: 1

   * - ``lnic_tx_engine`` with ``lnic_tx_stream``
     - Before
     - After
   * - LUT4, CCU2C, DPR16X4
     - 999, 135, 22
     - 995, 135, 22
   * - Flip-flops
     - 767
     - 830
   * - LUT sites (TRELLIS_COMB)
     - 1,515
     - 1,511
   * - Fmax, seed 1 and seed 2
     - 112.93 and 113.56 MHz
     - 136.15 and 135.80 MHz
   * - LUT levels after the issue-field EBR
     - 7
     - 1
   * - LUT levels after the stream-field EBR
     - 4
     - 4
   * - LUT levels after the word FIFO EBR
     - 2
     - 2
   * - LUT levels after the report EBR
     - 1
     - 1
   * - LUT levels after the head-field EBR
     - 0
     - 0

The critical path on seed 2 now starts at the stream-field EBR output (4.26 ns clock to output, four LUT levels, 7.36 ns in all). The whole design has not been placed again with this change.

Parking the frames that an eth_tx reset returns behind a parked list raised the engine to 1,021 LUT4 with the same 830 flip-flops, synthesized alone as above. It was not placed.

The first scheduler came to 2,035 LUT4, 1,289 flip-flops, 80 DPR16X4 and 141 CCU2C (2,827 LUT sites, 105.65 and 105.85 MHz). Most of that was in the search and the set masking: two 64-bit lowest-bit searches on the carry chain with 64-bit encoders, 64-bit masks of the bits above the last group and the last queue, eight 64-bit search registers, the group-to-set table in 512 flip-flops, and an open-group mask of 64 eight-input terms recomputed every cycle. The current design searches 16 bits per step with one shared find-first, keeps the table and the open-group mask in distributed RAM and refreshes the mask by a walk, holds the summary in distributed RAM, and replaces the enable forwarding by holding off enable writes. Its decisions take up to 28 cycles instead of three to five.

The scheduler is still above its share of the estimate (700 LUTs). The read-modify-write of the 64-bit group word needs about 300 LUT4 on its own, because a 64-bit read from 64-deep distributed RAM costs three LUT4 per bit for the depth multiplexer and the bit change adds one more. Synthesized alone, the group-to-set table with its walk comes to about 140 LUT4, the summary to 40, and the enable lookup with the sweep to 75. The rest is the search. ABC also decomposes some wide functions into LUT4 with constant inputs, so the count moves by about 30 LUT4 with small changes to the RTL. The critical path runs from the search group through the table read address and the lane multiplexer to the lowest open set and the grant.

Four fetches in flight per requester changed the fetch unit and the engine as follows. The figures come from ``flow/ooc.sh`` at grade 7 against the 93.4 MHz target, with the same Yosys and nextpnr for both columns. Flip-flops are the Yosys count, before the block-RAM output registers take some of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fetch unit, one request
     - Fetch unit, four jobs
     - Engine, one fetch
     - Engine, four fetches
   * - Fmax, seeds 1 and 2
     - 103.28 and 96.82 MHz
     - 103.04 and 103.86 MHz
     - 115.15 and 108.05 MHz
     - 117.88 and 107.00 MHz
   * - LUT4
     - 744
     - 1,457
     - 1,016
     - 1,088
   * - CCU2C
     - 68
     - 84
     - 135
     - 138
   * - DPR16X4
     - 43
     - 35
     - 22
     - 29
   * - flip-flops
     - 818
     - 1,195
     - 875
     - 896
   * - DP16KD
     - 4
     - 6
     - 7
     - 7
   * - TRELLIS_COMB (nextpnr)
     - 1,160
     - 1,867
     - 1,563
     - 1,672

In the fetch unit about 180 LUT4 go to splitting receive requests at the ring end and about 120 to cancelling the jobs of a cold restart. The rest is the job state of twelve requesters: read flags per job, head, tail and cancel pointers, and the in-order delivery. The answer contexts are kept in two DP16KD, because in distributed RAM they would take about 50 DPR16X4 and 32-deep read multiplexers. In the engine the added logic is the list of fetches in flight in distributed RAM, its compare with the held grant and the count of promised entries. The held grant is compared with one fetch in flight per cycle during the scan of the table, because comparing all four at once took about 70 LUT4 more. The dequeue pick, the read pick and the answer pick each take their cancel and split conditions from registers, so no dequeue or read starts in the two cycles after a restart is seen, and the next answer is picked only after the last beat of the one before. The fetch unit's worst path now runs from the answering job through its answer context and beat count into the front state (9.70 ns of the 10.71 ns period on seed 1, 9.63 ns on seed 2). Seed 3 gave 97.06 MHz. The whole design has not been placed and routed with this change.
