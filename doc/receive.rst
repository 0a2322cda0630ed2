Receive path, completions and registers
=======================================

Each port has its own receive engine (``lnic_rx_engine``). It takes frames from its MAC's receive FIFO, stores them in its own region of the receive packet buffer, computes a checksum and a Toeplitz flow hash on the way in, and picks a receive queue from the hash. It fetches one receive descriptor per frame and writes the frame to the host only once the frame's end and status are known. The completion writer (``lnic_cpl_writer``) gathers the transmit and receive completions of all twelve engines into batches per completion queue. The event writer (``lnic_event_writer``) puts events into event queues and sends interrupts. The register decoder (``lnic_regs``) turns host register accesses into local reads and writes, queue-manager operations or accesses to other units. All four run on the 70 MHz core clock.

Receive engine
--------------

Frame storage
~~~~~~~~~~~~~

Port p owns bytes 5,120p to 5,120p + 5,119 of the receive buffer, which is 320 lines of 16 bytes. A frame starts on a line boundary and takes ceil(L/16) lines, so a 1,518-byte frame takes 95 lines and the region holds three of them. Lines are handed out in ring order and freed in the same order, once a frame's DMA write is done or the frame is dropped, so two line pointers describe the region: the fill line and the start line of the oldest held frame. The region is full when the fill line reaches that start line while a frame is held. The engine assembles four MAC words into a line and writes it with one ``rxb_wr`` transfer of 1 to 16 bytes.

Each held frame has one entry in a 16-entry frame table, written once when the frame ends. The table is split in two memories. The distributed RAM part holds the length, the line after the frame, checksum bits [15:4] and the receive queue, which the descriptor requests read in the same cycle. The block RAM part (one DP16KD, 36 bits wide) holds two words a frame: the hash with checksum bits [3:0], written in the last hash cycle, and the timestamp, written in the cycle the last word is taken because the MAC presents the timestamp only with that word. Its 32 slots are addressed by the whole 5-bit fill pointer, so a frame's words never land on one of the 16 held frames, even before the frame is known to be kept. The write side reads the hash word in the cycle it takes a frame and the timestamp word in the next one, so the block RAM adds no cycle to a frame.

The region fills at line rate in 41 us. A frame that finds no free line, or a full frame table (16 frames), is dropped and counted as RX_DROP_NO_BUFFER. A stalled host therefore costs this port its frames and never holds the MAC FIFO or another port's space.

A frame that wraps past the end of the region is written with two DMA requests, the first up to the region end and the second from the region start, because the DMA engine takes one contiguous buffer range per request.

Checksum
~~~~~~~~

The checksum is the 16-bit ones' complement sum of the frame from byte 14 to its last byte, taken as big-endian 16-bit words. An odd last byte is padded with a zero low byte. Carries are folded back in, and the sum is not complemented. Byte 14 is a fixed offset, so for an untagged IPv4 frame the sum covers the IP header and everything after it, Ethernet padding included. You can subtract the parts you do not want in software.

Flow hash
~~~~~~~~~

The hash is the Toeplitz hash of the port's 40-byte key (HASH_KEY0 to HASH_KEY9, key byte 0 in bits [31:24] of HASH_KEY0) over the input below, with bit 0 of the input the most significant bit of its first byte. Input bit i, when set, adds key bits i to i + 31 (bit 0 being the most significant bit of key byte 0) into the 32-bit result by exclusive or.

.. list-table::
   :header-rows: 1

   * - Frame
     - Hash input
   * - EtherType 0x0800 at byte 12, version 4, IHL 5 or more, protocol TCP (6) or UDP (17), not a fragment (MF clear, offset zero), long enough to hold the ports
     - source address, destination address, source port, destination port (12 bytes)
   * - any other IPv4 frame at least 34 bytes long
     - source address, destination address (8 bytes)
   * - anything else, VLAN-tagged frames included
     - none, the hash is zero

The port fields are found after the IP header, at byte 14 + 4 IHL. The engine captures the input fields as the words pass. After the frame's last word it produces one hash bit a cycle, most significant first, so the hash takes 32 cycles. The key is read from the HASH_KEY registers during those cycles, so a key written while frames arrive can give one frame a hash from parts of both keys. Write the key while MAC_CONTROL bit1 is clear to avoid this.

As a worked example, take the key 6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4 77cb2da3 8030f20c 6a42b73b beac01fa and a TCP segment from 66.9.149.187 port 2794 to 161.142.100.80 port 1766. The input is 42 09 95 bb a1 8e 64 50 0a ea 06 e6 and the hash is 0x51ccc178. The same addresses with another protocol give 0x323e8fc2. These are published values of the RSS verification suite, and the unit testbench checks them.

Queue selection and drops
~~~~~~~~~~~~~~~~~~~~~~~~~

The receive queue is (hash & RX_HASH_MASK) + RX_QUEUE_OFFSET, computed when the frame ends. Frames are handled in arrival order, and each frame ends in exactly one of the outcomes below.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - rx_status bit3 (MAC FIFO overflow)
     - dropped
     - RX_DROP_NO_BUFFER
   * - rx_status bit0, bit1 or bit2 (FCS error, runt or too long, aborted by reset), or longer than 1,518 bytes
     - dropped
     - RX_DROP_FCS
   * - queue marked empty, and a frame of it still waits for its answer (see below)
     - dropped when it ends, no descriptor requested
     - RX_DROP_QUEUE
   * - no free line, or 16 frames already held
     - dropped
     - RX_DROP_NO_BUFFER
   * - queue above 1,023
     - dropped, no descriptor requested
     - RX_DROP_QUEUE
   * - descriptor fetch answers with no descriptor (queue empty, disabled or poisoned)
     - dropped, with every other frame of the same request
     - RX_DROP_QUEUE
   * - descriptor fetch answers with fewer descriptors than asked (ring ran out)
     - the frames of the request past the grant are dropped
     - RX_DROP_QUEUE
   * - descriptor fetch answers with a descriptor and an error status (ST_LINK_DOWN)
     - completion with that status and length zero, no data written
     - RX_DROP_QUEUE
   * - descriptor buffer address above 48 bits
     - completion with ST_BAD_OFFSET, no data written
     - RX_DROP_QUEUE
   * - buffer length smaller than the frame
     - first buffer-length bytes written, completion with ST_TRUNCATED
     - RX_FRAMES, RX_BYTES
   * - otherwise
     - frame written, completion with ST_OK
     - RX_FRAMES, RX_BYTES

RX_BYTES counts the frame length without FCS, including the bytes that truncation left out. Frames that start while MAC_CONTROL bit1 is clear are discarded and not counted.

Descriptors, writes and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine asks the descriptor fetch unit for descriptors once a frame has ended and its queue is known. It gathers the frames that wait for the same queue into one request. Starting at the oldest frame not yet asked for, it counts the following frames that have ended and selected the same queue, up to four. A flag per frame slot, set when a frame selects the same queue as the frame before it, is enough for this count. Up to four requests can be in flight, for any mix of queues, and the answers come back in request order. A request covers consecutive frame slots. Its first slot, its frame count, its queue and, once answered, its granted count are kept in a ring of 16 requests in distributed RAM, which is enough because every request holds at least one frame of the table. The answer beats are stored at the request's slots in turn.

While no request is in flight, a batch goes out as soon as gathering stops. While others are in flight, a batch goes out only once it cannot grow: at four frames, or when a frame of another queue has ended behind it. A batch still gathering at a cold restart is not sent. Frames of different queues therefore never wait for each other's answers, and a queue at line rate still asks for four descriptors at a time, as it did with one request in flight, so the link toward the host carries no more descriptor reads than before.

The fetch unit joins the two parts of a request that meets the ring end, so a grant falls short of the count only when the ring holds fewer descriptors. A short grant drops the frames of the request past the grant, and a grant of zero drops every frame of the request, because the queue had no descriptor for them. Both are counted in RX_DROP_QUEUE. Asking again would place those frames behind the later requests of the same queue that are already in flight, and the queue's descriptors would no longer follow its frame order.

Empty queues
~~~~~~~~~~~~

A queue that answers with a grant of zero is marked empty. The engine keeps one mark, for the queue of the latest such answer, and clears it when that queue next answers with a descriptor. While the mark is set, the first frame of the queue that ends is kept and asked for as usual, and it serves as a probe. Every later frame of the queue that ends while the probe still waits for its answer is dropped at its end and counted in RX_DROP_QUEUE. It takes no frame slot and no line, and it needs no request. A frame ending in the cycle of an answer is not taken as a probe. When the probe's answer is zero, the next frame of the queue becomes the new probe, and when it carries a descriptor, the mark is cleared. A cold restart clears the mark, and the answers to requests that were in flight at the restart neither set nor clear it.

The mark keeps the frames of an empty queue out of the frame table, so the frames of other queues follow each other in the table and gather into full requests. Without it, a starved queue whose frames alternate with those of another queue cuts every request of that queue to one or two frames, and the table fills while each request waits out a host read. Note that a frame dropped under the mark could have found a descriptor if the host refilled the ring after the empty answer. It would only have been asked for behind the probe, so such drops end with the probe's answer. If an ingest drop and a freed frame are counted in the same cycle, the ingest drop reaches RX_DROP_QUEUE one cycle later.

Descriptors are kept in distributed RAM, one entry per frame slot of the frame table, so the entry of a frame is found at its own slot and nothing moves between entries. The address, the low 11 bits of the buffer length, the ring index and the target go into the RAM in the cycle the fetch unit sends the beat. The count, the status and the upper address and length bits are registered first, and the final status and bit 11 of the buffer length are written one cycle later. No logic lies between the answer bus and these RAM inputs or registers. A flag per frame slot in distributed RAM notes whether the frame was asked for. A frame that was asked for belongs to the oldest request with frames left, and it may be written once that request has been answered and its place in the request is below the granted count. A frame's DMA write is issued only after its descriptor has arrived and all earlier frames of the port have been written or dropped. The length written is min(frame length, buffer length). The receive completion is posted once the DMA engine reports the write done. Its length field holds the bytes written, and its timestamp is the one the MAC gave with the frame's last word. The completion, its target and ring index included, is held in flip-flops until the writer takes it, and the frame is freed in the cycle after, so ``cpl_ready`` reaches only the completion's valid flip-flop.

A frame rate of 1,000,000 frames/s per port leaves 70 core cycles a frame. Taking a 64-byte frame costs the engine 16 word cycles, up to 4 line-write stalls, 33 hash cycles and 1 more, so about 54 cycles. Writing it costs one DMA request and one completion. A frame's descriptor must also arrive before the frame can be written, and in the worst pattern, where consecutive frames select different queues, every frame needs its own request. A request takes the assumed host read latency of 2 us, about 10 cycles in the queue manager and about 12 in the registers of the fetch unit and the engine, so 2.3 us. At 1 M frames/s a port then needs 2.3 requests in flight. Under load in ``full_64`` a descriptor read took 3.5 us, which needs 3.8. The engine and the fetch unit keep four, which covers round trips of up to 4 us at one frame per request. A frame then waits about 5 us from its end to its write done, which is five frames at that rate and well inside the 16 of the frame table. The same four requests let a queue at line rate ask for four descriptors while earlier answers are still on their way, which lifts the bound of four frames per round trip that one request in flight set.

A frame whose last word carries a nonzero ``rx_status`` is dropped without the hash, so it costs the engine its words and two cycles. This matters when a PHY sends 64-byte frames back to back, one every 47 core cycles. The engine then keeps one frame every 56 cycles (1.25 M frames/s), the MAC receive FIFO fills, and the MAC hands over most of the frames it has no room for as a lone end word with the overflow bit. Those end words pass in two cycles each, so the engine's time goes to the frames it keeps. With transmit idle a port then receives 1.28 M frames/s.

The figures below come from the top-level cases on ``94730cc``, and those of ``full_64_line_rate`` from ``f5681c9``, with the host read latency of 140 to 160 host cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Offered per port
     - Received per port
   * - ``full_64``, one queue per port, both directions loaded
     - 1.09 M frames/s of 64 bytes
     - 1.073 to 1.075 M frames/s, the rest dropped for want of buffer space
   * - ``full_64_line_rate``, as ``full_64`` with the PHYs sending back to back
     - 1.49 M frames/s of 64 bytes
     - 1.058 to 1.081 M frames/s, the rest dropped at the MAC FIFO or for want of frame slots, while every port transmits 1.107 to 1.109 M frames/s
   * - ``dr2_rx64_four_queues``, port 2 alone, four queues
     - 200 frames of 64 bytes at 1 M frames/s
     - all 200
   * - ``dr2_rx512_four_queues``, four queues a port, both directions loaded
     - 30 frames of 512 bytes at line rate
     - all 30

In ``full_64`` the link toward the host is busy in 96.3 % of its flit times and the requests still carry four descriptors on average.

Buffer occupancy at line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame holds its lines from its first word until its DMA write is done. At line rate a frame of L bytes (FCS included) arrives every (L + 20) x 8 ns, and each waiting frame holds ceil((L - 4) / 16) lines. If the time from a frame's end to its write done is D, then frame k must be retired before frame k + n needs the lines it holds, where n is the number of frames the region takes. The largest D the region allows is therefore (n - 1) frame times plus the time to fill the lines left over after n frames.

.. list-table::
   :header-rows: 1

   * - Frame, bytes with FCS
     - Frame time
     - Lines a frame
     - Frames in 320 lines
     - Largest D
     - Measured D, mean and largest
     - Margin
   * - 1,518
     - 12.30 us
     - 95
     - 3 (35 lines left)
     - 2 x 12.30 + 4.5 = 29.1 us
     - 21.6 us, 35.5 us
     - minus 6.4 us, not met
   * - 512
     - 4.26 us
     - 32
     - 10 (no lines left)
     - 9 x 4.26 = 38.3 us
     - 13.8 us, 21.6 us
     - 16.7 us

D was measured from waveforms of the top-level testbench with both directions at line rate on all six ports. The 1,518 row comes from the ``phy_drift`` case, whose frames are 1,000 to 1,514 bytes, and the 512 row from the same case with every frame 508 bytes long. D is made up of the descriptor round trip and the DMA write (about 1.5 us for 1,514 bytes). The round trip is long because the host returns read completions in order, and the transmit engines keep about 12 KB of frame reads queued ahead of each descriptor read. A 16-byte descriptor read then takes 11 us (median) and up to 18 us from issue to data, against 2 us (A) on an idle link. The frame table (16 entries) never limits these two sizes.

At 1,518 bytes the margin is negative, and ``phy_drift`` dropped 3 of its 120 received frames when D was measured. The DMA read channel now limits the frame data in flight to 8,192 bytes (see the DMA chapter), which bounds the reads a descriptor read waits behind, and ``full_1518`` receives all 400 frames on every port. ``phy_drift`` now completes all 120 of its received frames. D has not been measured again.

Cold restart and reset
~~~~~~~~~~~~~~~~~~~~~~

A ``cold_restart`` pulse cancels every frame already held. A held frame that has not yet got a descriptor is dropped without a request. A frame whose descriptor was dequeued gets a completion with ST_CANCELLED and length zero, so its receive queue's outstanding count still returns to zero. A DMA write already issued finishes first, and the transaction layer discards its data. The frame being received at the pulse is not affected. Every cancelled frame is counted in RX_DROP_QUEUE. ``restart_busy`` stays high until the last cancelled completion has been taken, and the link stays out of ACTIVE until then.

While ``rst_n`` is low the engine drives every ready and valid low. Its frame table and line counters restart empty.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - clk, rst_n
     - in
     - core clock and its reset
   * - rx_enable
     - in
     - MAC_CONTROL bit1 of this port
   * - hash_key[319:0]
     - in
     - HASH_KEY0 to HASH_KEY9, key byte 0 in bits [319:312]
   * - hash_mask[9:0], queue_offset[9:0]
     - in
     - RX_HASH_MASK and RX_QUEUE_OFFSET
   * - cold_restart
     - in
     - pulse from the transaction layer
   * - rx_valid, rx_ready, rx_data[31:0], rx_first, rx_last, rx_bytes[1:0], rx_status[3:0], rx_timestamp[31:0]
     - in, out
     - MAC receive FIFO, core side; status and timestamp are read with the last word
   * - rxb_wr_valid, rxb_wr_ready, rxb_wr_address[14:0], rxb_wr_data[127:0], rxb_wr_bytes[4:0]
     - out, in
     - receive-buffer write, 16-byte aligned
   * - desc_req_valid, desc_req_ready, desc_req_queue[9:0], desc_req_count[2:0]
     - out, in
     - descriptor request for 1 to 4 descriptors
   * - desc_rsp_valid, desc_rsp_desc (rx_desc_t), desc_rsp_ring_index[14:0], desc_rsp_target[11:0], desc_rsp_status[3:0], desc_rsp_count[2:0]
     - in
     - answer in request order with up to four requests in flight, always taken and registered on entry; count 0 means nothing was dequeued
   * - dma_req_valid, dma_req_ready, dma_req (dma_write_req_t)
     - out, in
     - DMA write request
   * - dma_done_valid, dma_done (dma_done_t)
     - in
     - one per request, in order
   * - cpl_valid, cpl_ready, cpl_queue[9:0], cpl_target[9:0], cpl_ring_index[14:0], cpl_length[10:0], cpl_checksum[15:0], cpl_hash[31:0], cpl_timestamp[31:0], cpl_status[3:0]
     - out, in
     - receive completion toward the completion writer, from flip-flops
   * - count_frame, count_bytes[10:0], count_drop_fcs, count_drop_no_buffer, count_drop_queue
     - out
     - one-cycle increments for RX_FRAMES, RX_BYTES, RX_DROP_FCS, RX_DROP_NO_BUFFER and RX_DROP_QUEUE
   * - restart_busy
     - out
     - high from a ``cold_restart`` pulse until every held frame has been cancelled and its completion taken, from a flip-flop

Completion writer
-----------------

The completion writer takes the transmit and receive completions of all twelve engines, gathers them into batches per completion queue, and writes each batch to its ring. It has three parts: an input side that holds one completion per engine and streams it into one block RAM, a coalescing table of 8 slots whose tags are kept in flip-flops, and a reader that formats one 16-byte short write at a time from the RAM output.

Input and coalescing
~~~~~~~~~~~~~~~~~~~~

Each engine's completion is taken into its own register when its valid meets ``tx_cpl_ready`` or ``rx_cpl_ready``. The ready is a flip-flop. It is low from the cycle after a completion is taken until two cycles after the completion's last word has been written to the RAM. An engine placed far from the writer therefore sees a flip-flop on its ready, and its valid meets one gate before a flip-flop. One round-robin pointer chooses among the held completions. The chosen completion waits in a next register until the input register is empty. As it moves into the input register, its target completion queue and kind are compared with the tags of the 8 slots, and the result is kept in one flip-flop per slot. Only the input's own allocation writes a tag, and that allocation also empties the input register, so the kept result stays valid. A slot matches when its flip-flop is set and the slot is collecting. A slot holds up to 4 completions of one transmit or receive completion queue, and its tags are the queue, the count, the age and the state (free, collecting or enqueued). A completion joins the slot collecting for its queue, or opens a free slot. It is then copied from its register into the RAM one 32-bit word a cycle, two words for a transmit completion and four for a receive completion.

The RAM is one EBR, addressed by slot, position in the slot and word. Each entry is kept in its host format with the phase bit clear. A one-hot register with one bit for every word of every engine (36 bits) selects the word being copied, so the selection is an AND-OR tree that takes two data bits per LUT in its first level. The reader takes only enqueued slots and the copy goes only into collecting ones, so a read never meets a write to the same word, and the RAM carries the Yosys attribute ``no_rw_check`` to avoid a collision bypass.

A collecting slot is enqueued in these cases:

- it holds 4 completions,
- it has been open for 130 to 145 core cycles (1.86 to 2.07 us),
- the link's posted queue is idle (``posted_idle``),
- a completion finds neither its slot nor a free one. Each completion queue manager without an ENQUEUE in flight then takes one collecting slot, so the reader finds the next answer waiting while the input is blocked.

Slot ages are counted in ticks of 16 cycles from one prescaler shared by all slots, and a slot is old after 9 ticks, so it is never flushed before 128 cycles and at most 17 cycles after. A slot is never enqueued while a completion is still being copied into it. If the input joins a slot in the same cycle in which that slot would be enqueued for age, idle link or starvation, the completion joins first and the slot is enqueued after the copy. This keeps the enqueue choice off the path that starts the copy. A full slot cannot be joined, so it is never delayed this way. A completion whose slot is full waits until that slot is enqueued and then opens a new one, so order is kept.

Enqueue and write
~~~~~~~~~~~~~~~~~

The slot states are kept one-hot, and the slot to enqueue is chosen one-hot, so its queue, count and kind reach the request register through an AND-OR tree. The writer issues one ENQUEUE with the slot's count to the completion queue manager. Each manager has one ENQUEUE in flight at a time. Every answer of the manager is registered as it arrives, together with a flag that it carries the writer's requester code. A flagged answer is copied in the next cycle and stays there until the reader copies it. The answer gives the producer pointer, ring base and size, target event queue, the granted count and whether the queue was armed. A granted count below the slot's count means the queue was full. The queue manager marks it overflowed, the writer drops the rest, pulses ``overflow`` with the number dropped in ``dropped``, and the error interrupt follows from ERROR_STATUS bit2. A disabled or poisoned queue grants nothing and is handled the same way.

The reader takes the held answers of the two managers in turn. For each step of a batch it reads the words of one write from the RAM, one word a cycle, and hands them to the short-write register. The last word goes from the RAM output straight into the short-write register if the output stage is free in the cycle it arrives. The earlier words, and the last one when the output stage is busy, come from a staging register. The step's decisions (pairing, last step, event, host address and phase bit) are registered while its words are read, which keeps the ring-size arithmetic off the hand-over. Granted completions are written at base + (pointer mod size) times the entry size, with the phase bit set to the inverse of bit log2(size) of the entry's pointer. A receive completion takes one 16-byte write. Two transmit completions share one 16-byte write unless the first sits in the last slot of the ring, so no write crosses the ring end.

Every completion of the batch, written or dropped, gets one COMPLETE operation on its source transmit or receive queue. Each step handed to the short-write register leaves a record (kind, one or two source queues, written or dropped) in a queue of 8 records. The event writer pulses ``sw_sent`` for each completion write that the transaction layer accepts at its own output (``sw_valid`` and ``sw_ready``). Because the event writer passes these writes in order, the writer counts the pulses, and the oldest written record is completed only when a pulse is waiting for it. A dropped record needs no pulse, but it waits behind the records ahead of it. The COMPLETE is sent only from an empty request register, so the far ready signals meet one gate each. A queue therefore reaches zero outstanding descriptors, and shows quiesced, only after the transaction layer has accepted every write of its completions. If the queue was armed, an event goes to the event writer once the last write of the batch has been accepted, carrying the producer pointer after the batch. The slot is freed when its last step is handed over.

Batches of each completion queue manager are written in the order they were enqueued, so one completion queue is always written in slot order. Short writes, events and interrupts reach the link in the order in which the transaction layer accepts them.

The writer also serves the event writer's fence for an arm-raised event (``fence_valid``, ``fence_receive``, ``fence_queue``). The request is registered on entry. In the next cycle the writer marks every enqueued slot of that kind and completion queue, leaving out a slot freed in that cycle. A mark clears when its slot's last step is handed over. ``fence_done`` is set once no mark is left and the short-write register is empty, so every write of those batches has been accepted by the event writer. It clears when ``fence_valid`` has been seen low. A slot enqueued after the arm was answered may be marked too, which only lengthens the wait.

Rate
~~~~

A receive completion takes 4 cycles to copy in and a transmit completion 2. On the read side a receive step takes 5 cycles and a transmit step 3 (5 for a pair), with the short-write port always ready. At the 64-byte rate of six ports each way (12 million completions/s) and one completion per batch, that is about 48 million of the 70 million core cycles a second. An ENQUEUE takes about 8 cycles from the request register to the registered answer with the real queue manager, and a manager can take its next slot in the cycle after the reader copies the answer. Each manager therefore carries a batch about every 10 cycles (7 million batches/s), against the 6 million it needs with one completion per batch. The testbench checks that no engine waits a full frame time (70 cycles) for ready at this rate, with four completion queues of each kind and with twelve.

The choice of the next completion and its tag compare overlap the copy of the current one, so the input side still takes a completion every 2 or 4 cycles. One engine can hand over a completion at best every 7 cycles (transmit) or 9 (receive), because its register is freed only after its copy. A completion reaches its slot three cycles later than it did when the words were copied straight from the engine's port. The output stage needs 3 cycles for a step and 4 for a pair with the queue managers ready, which is no more than the read side.

The ``full_64`` case (twelve completion queues, one per engine) was measured with cycle counters on the writer added to the top-level testbench for the run. Before the change, a completion that found the table full let only one slot be enqueued, and none while another batch was still being written. A completion waited for a slot in 62 % of the cycles, batches carried 1.4 completions on average, and the reader waited for an ENQUEUE answer in 31 % of the cycles. Now both managers keep an ENQUEUE going while the table is full, and the reader is idle in about 27 % of the cycles with the engines waiting for ready in under 0.5 % of theirs.

.. list-table::
   :header-rows: 1

   * - ``full_64``, per port
     - Before
     - After
   * - Transmit
     - 0.82 M frames/s
     - 0.987 to 0.988 M frames/s
   * - Receive
     - 0.74 M frames/s
     - 0.979 to 0.982 M frames/s
   * - Completions, six ports each way
     - 9.4 M/s
     - 11.8 M/s

The case still misses the specification's 1,000,000 frames/s on every port in both directions by 1 to 2 %. Each receive port drops 40 to 45 of its 2,400 frames in that run. The cause of the remaining shortfall has not been traced.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - tx_cpl_valid[5:0], tx_cpl_ready[5:0], tx_cpl_queue[5:0][11:0], tx_cpl_target[5:0][9:0], tx_cpl_ring_index[5:0][14:0], tx_cpl_status[5:0][3:0], tx_cpl_timestamp[5:0][31:0]
     - in, out
     - transmit completions, one port per engine, ready from flip-flops
   * - rx_cpl_valid[5:0], rx_cpl_ready[5:0] and the receive completion fields, indexed by port
     - in, out
     - receive completions, one port per engine, ready from flip-flops
   * - posted_idle
     - in
     - the transaction layer has no posted record waiting, registered on entry
   * - txcq_req_valid, txcq_req_ready, txcq_req, txcq_rsp_valid, txcq_rsp
     - out, in
     - transmit completion queue manager, ENQUEUE
   * - rxcq_req_valid, rxcq_req_ready, rxcq_req, rxcq_rsp_valid, rxcq_rsp
     - out, in
     - receive completion queue manager, ENQUEUE
   * - txq_req_valid, txq_req_ready, txq_req, rxq_req_valid, rxq_req_ready, rxq_req
     - out, in
     - COMPLETE on the source queue; the answers are not used
   * - sw_valid, sw_ready, sw (short_write_t)
     - out, in
     - short writes, passed through the event writer
   * - sw_sent
     - in
     - pulse for each completion write that the transaction layer accepted from the event writer
   * - fence_valid, fence_receive, fence_queue[9:0], fence_done
     - in, out
     - fence of an arm-raised event, four-phase handshake
   * - ev_valid, ev_ready, ev_queue[8:0], ev_kind, ev_source[11:0], ev_pointer[15:0]
     - out, in
     - event for an armed completion queue
   * - overflow, dropped[2:0]
     - out
     - completions dropped on a full, disabled or poisoned queue
   * - busy
     - out
     - a completion is held, streamed, batched, enqueued, written or waiting for its COMPLETE, from a flip-flop

Event writer
------------

Each request (error interrupt, arm result, completion event) is taken into its own register while that register is empty, and its ready is a flip-flop, so a far partner meets one gate. The answer of the event queue manager is registered as it arrives. The event writer serves one request at a time: the error interrupt first, then arm results from the register decoder, then events from the completion writer. For an event it issues ENQUEUE with count 1 to the event queue manager, writes the 8-byte event at base + 8 (pointer mod size) with its phase bit, and then, if the event queue was armed, sends an interrupt with the event queue's vector (its TARGET field). The interrupt is offered only after the event write has been accepted. An arm result with ``aev_interrupt`` set waits in the same way until the short-write register is empty, because the event that put entries past your consumer index can still be waiting there, and the transaction layer may take an interrupt ahead of a waiting short write. A full event queue drops the event and pulses ``overflow``. A disabled or poisoned event queue drops it silently.

An arm result for a completion queue (``aev_interrupt`` clear) waits in its register until the completion writer's fence for that queue is done. Meanwhile completion events can pass it, because the batches that the fence waits for may need their own events taken first. The fence starts only after ``fence_done`` of the last one has dropped.

The event writer also owns the transaction layer's short-write port. The completion writer's writes pass through it, and when both have a write waiting they take turns. An event write never passes a completion write that the event writer held when the event write became ready. The port is driven from one register with a skid register behind it, so the merge sees only flip-flops and ``sw_ready`` meets one or two gates. ``cpl_sw_sent`` pulses in the cycle after the transaction layer accepts a completion write.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - cev_valid, cev_ready, cev_queue, cev_kind, cev_source, cev_pointer
     - in, out
     - events from the completion writer
   * - aev_valid, aev_ready, aev_interrupt, aev_queue, aev_kind, aev_source, aev_pointer, aev_vector
     - in, out
     - arm results; with aev_interrupt set only the interrupt aev_vector is sent
   * - err_valid, err_ready, err_vector[15:0]
     - in, out
     - error interrupt
   * - cpl_sw_valid, cpl_sw_ready, cpl_sw, cpl_sw_sent
     - in, out
     - short writes of the completion writer, and a pulse for each one accepted by the transaction layer
   * - fence_valid, fence_receive, fence_queue[9:0], fence_done
     - out, in
     - fence of an arm-raised event in the completion writer
   * - eq_req_valid, eq_req_ready, eq_req, eq_rsp_valid, eq_rsp
     - out, in
     - event queue manager, ENQUEUE
   * - sw_valid, sw_ready, sw, irq_valid, irq_ready, irq_vector[15:0]
     - out, in
     - transaction layer
   * - overflow
     - out
     - an event was dropped on a full event queue
   * - busy
     - out
     - a request, event write or interrupt is held, from a flip-flop

Register decoder
----------------

The register bus has one access outstanding, and you must not expect more. The decoder answers every access once, writes included, and sorts each access as it is taken. A posted queue write is a write to a queue window that the table below turns into an operation (a doorbell, an arm, a field write or an INIT). It is answered with ST_OK and zero data in the next cycle, because the answer of a write never returns to the host. In that cycle the operation is loaded into the decoder's issue register, and in the cycle after it the decoder takes the next access. Posted queue writes are therefore taken at one per two cycles while the queue managers take their operations at once. A new operation is loaded only into an empty issue register, so all operations leave in bus order and each queue manager executes them in that order.

Every other access is decoded into registered selects in the cycle after it is taken, waits until every operation in flight has been answered and every arm event has been handed to the event writer, and is acted on in the cycle after that. A read therefore sees the effect of every earlier write, error bits and arm events included. Local registers answer four cycles after the request is accepted when nothing is in flight. A queue-window read becomes exactly one operation of its queue manager and answers with that manager's status and data. An access to another unit is forwarded on that unit's request port and answered when the unit answers, or with ST_TIMEOUT after 4,096 cycles. The bridges into the eth_tx and eth_rx domains answer well within that time, so a slow domain holds the bus for one access at most and never holds up later doorbells. Unmapped addresses, and addresses with bits [1:0] not zero, read zero with ST_OK, and writes to them are ignored.

After a reset of the core the decoder clears its read-back copy of the port settings (256 cycles) and keeps ``reg_req_ready`` low until the copy is clear. The first access after that is answered normally. ``reg_req_ready`` is a flip-flop that is high only while the decoder is idle.

.. list-table::
   :header-rows: 1

   * - Access
     - Where it goes
   * - ID, VERSION, CONTROL, STATUS, ERROR_STATUS, ERROR_QUEUE, ERROR_VECTOR, ECC_INJECT, LINK_STATUS and the link counters
     - local
   * - PTP registers (0x0040 to 0x0050), per-port slot registers (0x200 to 0x24C)
     - eth_tx bridge, ``ext`` port 0
   * - MDIO_COMMAND, MDIO_DATA
     - MDIO master, ``ext`` port 1
   * - per-port counters (0x100 to 0x13C)
     - counter block, ``ext`` port 2
   * - GROUP_SET (0x400 to 0x4FC)
     - schedulers, ``ext`` port 3
   * - MAC_CONTROL, MAC_STATUS, RX_HASH_MASK, RX_QUEUE_OFFSET, SCHED_STATUS, RX_DELAY, HASH_KEY0 to HASH_KEY9
     - local, exported to the engines and MACs
   * - SCHED_ENABLE write
     - ``sched_enable`` port of that port's scheduler
   * - queue windows
     - queue manager, as below

.. list-table::
   :header-rows: 1

   * - Queue access
     - Operation
   * - read of any field
     - REG_READ with the field number (offset / 4)
   * - write of BASE_LOW, BASE_HIGH, TARGET, or CONTROL with bit31 clear
     - REG_WRITE with the field number and value
   * - write of CONTROL with bit31 set
     - INIT with the value
   * - write of PRODUCER of a transmit or receive queue
     - DOORBELL
   * - write of CONSUMER of a completion or event queue
     - ARM with the value
   * - write of PRODUCER of a completion or event queue, CONSUMER of a transmit or receive queue, or STATUS
     - refused here with ST_REFUSED after the operations in flight are answered, no operation
   * - offset 0x1C, or an event queue above 255
     - unmapped

ERROR_STATUS bits are set by the queue managers' ECC pulses, the writers' overflow pulses, a doorbell that its queue manager answers with ST_REFUSED, the link-down pulse and a falling edge of the Ethernet PLL lock. Whenever a bit goes from clear to set, one interrupt with ERROR_VECTOR is sent through the event writer. A bit stays set until you write a one to it. ERROR_QUEUE records the queue of the latest double-bit error. ECC_INJECT bit31 clears when the queue managers report the injection done.

An ARM answered with ``raise_event`` (entries already past your consumer index) is passed to the event writer. For a completion queue this is an event in the queue's event queue, for an event queue it is the interrupt with the queue's vector. The decoder keeps four places for these events in distributed RAM and reserves one when it issues an ARM. An ARM that finds all four reserved waits in the issue step, so no event is ever lost. The events reach the event writer in the order of their arms. An arm event can follow later posted queue writes, but it always reaches the event writer before any other access is acted on.

The queue managers answer a fixed number of cycles after they take an operation, and the decoder issues at most one operation a cycle. Two answers to the decoder therefore never arrive in the same cycle, and the decoder takes each answer, its error bit and its arm event from whichever manager gives it.

Access rate
~~~~~~~~~~~

The rate was measured in the ``full_64`` case with cycle counters in the top-level testbench (``+rate_probe``), over core cycles 35,000 to 175,000 and only in the cycles in which the transaction layer had register records waiting. The figures are cycles per access.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Record engine picks the record (``ENGINE_PICK``), front entry ready
     - 1.2
     - 1.2
   * - Record engine waits for the next front entry after a flit is popped
     - 0.9
     - 1.0
   * - Request offered and taken (``ENGINE_REQUEST``)
     - 1
     - 1
   * - Decoder decode, execute and send, one cycle each
     - 3
     - none for a posted queue write
   * - Queue-manager answer after the operation is taken
     - 6.0
     - none for a posted queue write
   * - Decoder answer, seen by the record engine a cycle later
     - 2
     - 1
   * - Total
     - 14.2 (5,098 accesses in 72,202 cycles)
     - 4.2 (4,791 accesses in 20,270 cycles)

The decoder now takes a posted queue write every two cycles, and the remaining limit lies in the transaction layer's record engine. It waits for the answer of every write before it picks the next record, which takes three cycles a record, and after the second record of a flit its block-RAM front copy is stale for one more cycle, so two records take seven cycles. Two records in four cycles (one per two) would need two changes in the record engine. It must offer the next record in the cycle in which the current one is taken instead of waiting for the write's answer (reads still wait for theirs, and the answers of writes are only counted), and it must pop the flit when it picks the flit's second record, so that the next front copy is ready two cycles later. At 4.2 cycles an access the bus carries 16.7 M accesses/s, well above the 6 M doorbells/s of the worst 64-byte pattern.

Port settings and their read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port settings (MAC_CONTROL, RX_HASH_MASK, RX_QUEUE_OFFSET, RX_DELAY and HASH_KEY0 to HASH_KEY9) reach the engines and MACs from flip-flops, because a receive engine uses its key bits in parallel during every hash. A read does not come from these flip-flops. Every write of a setting also goes into a copy held in one block RAM, cut to the register's width, at entry 32p + offset / 4 for port p. A read of a setting returns the copy. This replaces a 60-way multiplexer over the 1,920 key bits, which made up most of the decoder's size. All other read data (the global registers, MAC_STATUS, SCHED_STATUS and the answers of the queue managers and other units) passes through one multiplexer whose select is registered when the address is decoded.

The receive engine reads only the first 16 key bytes (``hash_key`` bits [319:192]), so the flip-flops of the other 24 bytes have no load in the whole design. The read-back returns the full key from the copy either way. Whether synthesis of the whole design removes those flip-flops has not been checked.

Size and timing
~~~~~~~~~~~~~~~

The decoder alone was synthesized with Yosys (``read_slang``, ``synth_ecp5``) and placed and routed out of context at grade 8 with two seeds, before and after the read-back copy and the registered decode:

::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93 --seed 1 --json lnic_regs.json
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93 --seed 2 --json lnic_regs.json

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4 from Yosys
     - 4,374
     - 952
   * - TRELLIS_COMB after packing
     - 4,498
     - 984
   * - flip-flops
     - 2,506
     - 2,508
   * - EBR
     - 0
     - 1
   * - Fmax, clk, after routing, seed 1 (target 93 MHz)
     - 111.33 MHz
     - 124.52 MHz
   * - Fmax, clk, after routing, seed 2
     - 116.90 MHz
     - 127.36 MHz

The target for the decoder is 2,000 LUT4. The critical path after the change runs from the block RAM output through the answer multiplexer into the answer register (8.03 ns of the 10.75 ns period at seed 1). About 400 of the remaining LUTs are the answer multiplexer, which takes 32-bit data from 25 sources. The other large parts are the address decode, the access state machine, the arm-event fields and the 84 write enables of the setting flip-flops. The block RAM is one more than the unit estimates give the registers. Only grade 8 was run.

In the placed whole design every failing path that was counted to the decoder ran from its request register through the top level's MDIO address decode into the enables of the MDIO master's frame flip-flops, which are placed at the far side of the die (up to 1.45 ns short, 6 logic levels). Two changes remove these paths. The MDIO master registers its command strobe and data as they arrive, so the top-level decode ends at two flip-flops instead of the enables of the frame. The units outside the decoder (``ext_req``, ``sched_enable_queue`` and ``sched_enable_on``) are driven from a kept copy of the request register, which shares no LUT with the decoder's own address decode and can be placed near those units. ``reg_req_ready`` is a flip-flop as well. The copy adds 57 flip-flops and no control set, because it loads with the request register. With ``synth_ecp5 -nowidelut`` and ``--placer static`` the decoder came to 974 LUT4, 13 CCU2C, 2,508 flip-flops and 1,014 LUT sites before the change and to 979 LUT4, 13 CCU2C, 2,566 flip-flops and 1,019 LUT sites after it. The answers of the queue managers, ``ext_req_ready`` and ``sched_enable_ready`` still pass more than two LUT levels, because registering a ready signal would let a unit take one request twice. The registered status inputs and unit answers that an earlier version had were taken out, because the whole design then had too many flip-flops to legalise, and were not put back.

The posted-write path was timed out of context at grade 7 with ``flow/ooc.sh lnic_regs 7 SEED`` (``--placer static --router router1``, target 93.4 MHz), before and after the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4 from Yosys
     - 979
     - 1,142
   * - CCU2C
     - 13
     - 11
   * - TRELLIS_DPR16X4 (arm events)
     - 0
     - 11
   * - flip-flops
     - 2,566
     - 2,648
   * - TRELLIS_COMB after packing
     - 1,019
     - 1,240
   * - Fmax, clk, seed 1
     - 112.89 MHz
     - 114.40 MHz
   * - Fmax, clk, seed 2
     - 114.43 MHz
     - 116.43 MHz

The critical path at seed 1 is still the one from the block RAM output through the answer multiplexer into the answer register (8.74 ns). The posted-write test decodes the offered request (``reg_req``) a second time at the input, and the issue register, the counts of operations in flight and the arm-event pointers add 82 flip-flops.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two completions to one completion queue in one batch or in batches in flight together
     - Each gets its own slot in ENQUEUE order, and the batches are written in that order.
   * - Arm write and a batch in flight to the same completion queue
     - The queue manager orders them. ARM first: the ENQUEUE sees the queue armed and the writer raises the event after its writes. ENQUEUE first: the ARM sees the producer past your consumer index and the decoder passes the event to the event writer at once. The event writer holds it until the completion writer has handed every write of that completion queue enqueued before the arm to the event writer, and the event's write then follows those writes on the short-write port. In either order the event reaches you after the completions that it reports.
   * - Completion arriving while its queue's slot is full and not yet enqueued
     - The completion waits until the slot is enqueued (at most the four cycles of a copy into that slot, then the enqueue), then opens a new slot. Order is kept.
   * - Completion writer and event writer both writing
     - They alternate on the short-write port. An event write never passes a completion write that the event writer already held when the event write became ready, so an event never reaches the link before the writes of its batch, and an interrupt never before its event.
   * - Arm write and an event in flight to the same event queue
     - The queue manager orders them. ARM first: the ENQUEUE sees the queue armed and the interrupt follows the event write. ENQUEUE first: the ARM sees the producer past your consumer index and the decoder raises the interrupt at once, and the event writer holds it until the event's write has left the short-write register. In either order the event reaches you before its interrupt.
   * - Full completion or event queue
     - Its entries are dropped and counted, the error interrupt is raised, and other queues carry on.
   * - Two ports selecting one receive queue
     - Each gets its own descriptor from the queue manager. The order between ports is free.
   * - Frames of one queue in several requests in flight from one port
     - The requests are dequeued and answered in their order, and one that meets the ring end is completed from the ring start before the next, so the port's frames of the queue take its descriptors in frame order.
   * - Cold restart with frames held
     - As described under cold restart: no frame is written after the pulse unless its DMA write had started.
   * - Register access during a reset of the core
     - Not accepted (ready low). The first access after the reset ends is answered normally.

Verification
------------

The unit testbenches are in ``tests/rx/`` and run with ``bash tests/rx/run.sh``, which builds each one with Verilator into ``build/rx/`` (``BUILD=dir`` picks another folder) and fails unless every one ends with "0 failed". The stand-ins for the MAC, buffer, descriptor fetch, DMA engine, queue managers and transaction layer are written in the testbenches.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it does
     - Checks
   * - check_toeplitz_vectors.py
     - recomputes the published Toeplitz values in ``tests/fixtures/rss_toeplitz_vectors.txt`` bit by bit
     - 5 vectors, both input lengths
   * - tb_rx_engine
     - the published vectors as TCP and ICMP frames, 400 random frames of 14 to 1,518 bytes with bad FCS, runts, aborts, fragments, IHL 5 to 8, disabled, poisoned, empty, link-down and nearly empty queues, queue sums above 1,023 and short buffers, then a host stall, a cold restart, a ring that runs out under a batch, a cold restart while a batch of two frames gathers behind a request whose empty answer arrives after the pulse followed by two frames of the refilled queue sent back to back with answers 300 cycles after the request, a reset in mid-frame, 200 back-to-back 64-byte frames with every port ready, 200 64-byte frames over four queues at 70 cycles a frame with descriptor answers 140 to 170 cycles after the request, and 100 lone end words with the overflow bit. The fetch stand-in answers in request order, a cycle apart, and takes a fifth request if offered.
     - every byte written to the host, length, status, checksum, hash (also against the published values), timestamp, target, no write past a host buffer or outside the port's region, every frame completed once or counted, the frames past a short grant dropped, no descriptor request after a cold restart for the frames held at it and no frame of the refilled queue dropped, ports quiet during reset, at most 70 cycles a 64-byte frame, waiting frames of one queue sharing a request, never more than four requests in flight, with the slow answers three or more in flight and every frame delivered, and at most four cycles a lone end word
   * - tb_cpl_writer
     - 1,440 completions from twelve engines into four transmit and four receive completion queues of 4 to 64 entries starting near the pointer wrap, one queue never consumed, events and interrupts with re-arming, an error interrupt, then a lone completion on a busy link, then 720 more with every engine offering one completion each 70 cycles, then 720 more at that pace with each engine on its own completion queue (twelve in all, unarmed) and every far port ready, then 40 arm results placed 0 to 39 cycles after a batch's ENQUEUE with the host side stalling 40 cycles after every third, then six completions held by a 300-cycle host stall
     - every completion written once in slot order with the right phase and fields or dropped on a full queue, no write past a ring end, one COMPLETE per completion and only after the host side took its write, no COMPLETE during the stall, every completion write passed on by the event writer unchanged and in order, every event written after the completions below its pointer (arm results included), one event per arm, interrupts after events, the flush time, no engine waiting 70 cycles or more for ready
   * - tb_regs
     - every register group, error bits, a silent bridge, every queue window and operation, arm events, a refused doorbell, a reset in mid-access
     - data and status of every answer, the operation sent, the exported settings

.. list-table::
   :header-rows: 1

   * - Testbench
     - Result
   * - check_toeplitz_vectors.py
     - 5 passed, 0 failed
   * - tb_rx_engine
     - 8,749 passed, 0 failed
   * - tb_cpl_writer
     - 34,577 passed, 0 failed
   * - tb_regs
     - 685 passed, 0 failed

Each testbench was also run once against a copy of its unit with one fault put in (no wrap split in the receive engine, transmit pairs allowed across the ring end, the receive queue window moved), and each failed. The receive engine testbench also failed against a copy limited to three descriptors, and its 64-byte rate check failed with the bound lowered to 50 cycles (the engine takes 53). Its four-queue phase fails against the engine with one request in flight, which delivered 123 of the 200 frames and dropped the rest for want of buffer space. Its end-word phase fails against the engine that ran the hash for every frame, which took 3,566 cycles for the 100 end words. The COMPLETE-after-write check is made where the host side takes the write from the event writer, and it fails on any COMPLETE that arrives earlier. Against a copy of the writer that completes a record without waiting for ``sw_sent`` it failed 1,499 times, and 4 COMPLETE operations arrived during the host stall. The arm check failed 9 times against a copy of the event writer that ignores the fence, and 2 times against a copy in which an event write can pass a held completion write. The check that the event writer passes every completion write on unchanged and in order failed 5,217 times against a copy of the event writer that inverts bit 0 of each such write. The rate check with twelve completion queues failed against the writer that enqueued one slot at a time from a full table (an engine waited 146 cycles). With the same testbench, the receive engine before its registered interfaces gave 6,252 checks. Not tested here: the real descriptor fetch, DMA engine, queue managers and transaction layer, which meet these units only in the top-level testbench.

Timing and size
---------------

The receive engine alone was synthesized with Yosys (``read_slang``, ``synth_ecp5``) and placed and routed out of context at grade 8 with two seeds, before and after its descriptor answers and completion handshake were registered:

::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93 --placer static --seed 1 --json rx_engine.json
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93 --placer static --seed 2 --json rx_engine.json

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 146.37 and 155.26 MHz
     - 139.00 and 148.39 MHz
   * - LUT4 (Yosys)
     - 612
     - 584
   * - CCU2C
     - 117
     - 117
   * - TRELLIS_COMB (nextpnr)
     - 1,130
     - 1,102
   * - flip-flops
     - 1,100
     - 1,213
   * - distributed RAM (DPR16X4)
     - 33
     - 33
   * - EBR
     - 0
     - 0

In the placed whole design ``cpl_ready`` reached the frame table, the descriptor chain and the retire pointer through six LUT levels, and the descriptor answer went through the buffer-address compare that Yosys had merged between the engines. Now ``cpl_ready`` meets one gate before the completion's valid flip-flop, and the answer fields go straight into registers with no logic in front, so there is nothing for Yosys to merge between the engines.

The hash, timestamp and low checksum bits of the frame table were then moved into one block RAM, as described under frame storage, and several carry chains were replaced by plain logic:

- the length limit, because a frame that is not too long exceeds 1,518 bytes only at 1,519 or 1,520 bytes, so two equality compares are enough,
- the frame length and the byte count of a short last line, which now come from the word counter's increment,
- the word that holds the source port, which is looked up from the IHL in a table, while the word after it follows from a flag,
- the byte-lane selects of the checksum,
- the cold-restart bookkeeping, which keeps the fill pointer at the pulse and two flags instead of a count and two subtractions.

The address adder of a split write is four bits narrower, because the first piece always ends on a line. Both columns below were synthesized with ``synth_ecp5 -nowidelut`` and placed with the commands above, which is why the first column differs slightly from the table above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 138.72 and 127.86 MHz
     - 130.89 and 133.30 MHz
   * - LUT4 (Yosys)
     - 591
     - 600
   * - CCU2C
     - 116
     - 87
   * - distributed RAM (DPR16X4)
     - 33
     - 15
   * - flip-flops
     - 1,213
     - 1,218
   * - EBR (DP16KD)
     - 0
     - 1
   * - LUT sites, LUT4 + 2 x CCU2C + 6 x DPR16X4
     - 1,021
     - 864
   * - TRELLIS_COMB (nextpnr)
     - 1,107
     - 918

For six engines this comes to about 940 LUT sites fewer by the count above and six DP16KD. The worst path after the change runs from the frame length through the truncation compare and the split-length subtraction into ``dma_req.length`` (7.64 ns of the 10.75 ns period at seed 1). The whole design has not been placed and routed with this change.

The answer chain was later lengthened from four to eight descriptors, so that a port can take four frames per descriptor round trip. The new stages load from the stage above without a multiplexer, so the chain costs flip-flops and almost no LUTs. The figures come from the same commands (``-nowidelut``, seeds 1 and 2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain of four
     - Chain of eight
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 130.89 and 133.30 MHz
     - 134.30 and 128.60 MHz
   * - LUT4 (Yosys)
     - 600
     - 616
   * - CCU2C
     - 87
     - 87
   * - distributed RAM (DPR16X4)
     - 15
     - 15
   * - flip-flops
     - 1,218
     - 1,583
   * - EBR (DP16KD)
     - 1
     - 1
   * - TRELLIS_COMB (nextpnr)
     - 918
     - 934

With the chain of eight the engine held 1,583 flip-flops against 934 LUTs, so its flip-flops set the number of slices it needed. The chain alone was 720 of them. The descriptors were therefore moved into distributed RAM by frame slot, as described under descriptors, and the wide answer fields go straight into that RAM instead of through registers. The timestamp is written to the block RAM with the last word instead of being held in flip-flops until the frame ends, and checksum bits [7:4] moved into the distributed frame table to make room. Three smaller changes removed further copies:

- the request gathering reads a one-bit same-queue flag per slot instead of a second copy of the 11-bit queues,
- the descriptor request is driven by the batch registers, which hold still while the request is out,
- the length of the second piece of a split write comes from the split logic when the first piece is done, because its inputs hold until the frame is freed.

The figures come from the same commands:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain of eight
     - Descriptor RAM
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 134.30 and 128.60 MHz
     - 114.53 and 110.94 MHz
   * - LUT4 (Yosys)
     - 616
     - 614
   * - CCU2C
     - 87
     - 87
   * - distributed RAM (DPR16X4)
     - 15
     - 36
   * - flip-flops
     - 1,583
     - 757
   * - EBR (DP16KD)
     - 1
     - 1
   * - LUT sites, LUT4 + 2 x CCU2C + 6 x DPR16X4
     - 880
     - 1,004
   * - TRELLIS_COMB (nextpnr)
     - 934
     - 1,058

The LUT sites rise by 124 because every DPR16X4 counts as six, but the slices that the engine needs fall from about 790, set by its flip-flops, to about 530, set by its LUTs. The worst path now runs from the retire pointer through the descriptor RAM read, the truncation compare and the split-length subtraction into ``dma_req`` (8.73 ns of the 10.75 ns period at seed 1, 9.01 ns at seed 2). The output of ``tb_rx_engine`` and of the top-level case ``ci_short`` is the same line for line as before the change, check counts included. The whole design has not been placed and routed with this change.

Four requests in flight replaced the chain of eight and its occupancy flags by the ring of 16 requests and the asked flags, both in distributed RAM. The figures below come from ``flow/ooc.sh`` at grade 7 against the 93.4 MHz target, with the same Yosys and nextpnr for both columns:

.. list-table::
   :header-rows: 1

   * - Figure
     - One request in flight
     - Four requests in flight
   * - Fmax, clk, after routing, seeds 1 and 2
     - 99.39 and 99.34 MHz
     - 101.75 and 102.70 MHz
   * - LUT4 (Yosys)
     - 650
     - 657
   * - CCU2C
     - 87
     - 99
   * - distributed RAM (DPR16X4)
     - 36
     - 44
   * - flip-flops
     - 773
     - 779
   * - EBR (DP16KD)
     - 1
     - 1
   * - TRELLIS_COMB (nextpnr)
     - 1,098
     - 1,193

The unit estimates allow about 500 LUTs for one receive engine, and the targets for one engine are 700 LUT sites and 900 flip-flops. The engine meets the flip-flop target and misses the other two (1,004 LUT sites). Its LUTs go to the parts below, which every frame needs:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
   * - descriptor store (23 distributed RAMs, six LUT positions each)
     - 138
   * - frame table and same-queue flags (13 distributed RAMs)
     - 78
   * - select of the block RAM write data (hash or timestamp)
     - 32
   * - flow hash (96-bit input shifter and a 127-term parity tree)
     - about 220
   * - checksum (two 16-bit half sums, folded three cycles after the last word)
     - about 55
   * - writes split at the region end (44-bit host address adder, piece lengths)
     - about 115
   * - ingest, line pointers, descriptor requests, cancellation and completion
     - the rest

The engine of ``324135e`` (port 0, ``flow/ooc.sh`` at grade 7) packs into 1,086 TRELLIS_COMB with 824 flip-flops and reaches 107.45 MHz on seed 1 and 99.40 MHz on seed 2. Over the six ports of that commit it packs into 6,551 LUT sites.

Allocating frames so that none wraps past the region end would remove the split and save about 115 LUTs, at the cost of up to 94 unused lines at the region end. That changes the buffering described above and has not been done. The completion writer alone was run the same way, before and after its interfaces were registered:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 92.11 and 97.74 MHz
     - 107.63 and 105.79 MHz
   * - LUT4 (Yosys)
     - 2,261
     - 2,189
   * - CCU2C
     - 84
     - 78
   * - TRELLIS_COMB (nextpnr)
     - 2,483
     - 2,395
   * - flip-flops
     - 1,026
     - 2,523
   * - distributed RAM
     - 0
     - 0
   * - EBR
     - 1
     - 1
   * - critical path
     - ring size of the batch through the pair and last-step decision into the batch register enables
     - streaming slot through the enqueue choice and the slot-tag compare into the input and request registers

Both columns were taken with ``--placer static``. The earlier runs without it gave 90.60 and 92.39 MHz for the version before. In the placed whole design the twelve engines' completion ports met in one round-robin multiplexer in front of the input register, and the worst path ran from a transmit engine's report block RAM through 14 LUT levels into that register (5.8 ns short of the 70 MHz core clock). Now each engine's fields go straight into its own register (about 1,200 flip-flops), its valid meets one gate, and ``tx_cpl_ready`` and ``rx_cpl_ready`` come from flip-flops. The answers of the completion queue managers (about 190 flip-flops) and ``posted_idle`` are registered on entry. The step decisions of the reader are registered, which removes the former critical path, and the round-robin choice is one-hot with the source being streamed masked by its own flag.

The writer then took 2,345 LUT positions (LUT4 plus two per CCU2C) against a target of 2,000. It meets 93 MHz on both seeds. The largest part is the multiplexer that brings a word of any of the twelve input registers to the RAM write port. It selects among about 1,100 bits and maps to about 900 LUT4 in Yosys. Other measured parts, taken from the first version of the new structure by removing each in turn, were the slot tag compare (about 130 LUT4) and the slot ages (66 LUT4 and 32 CCU2C). Only grade 8 was run. Grade 7, other seeds, the event writer and the register decoder have not been placed and routed.

The enqueue rule for a full table and the direct hand-over of the last word were run the same way, with the current Yosys and nextpnr on both versions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 98.73 and 98.29 MHz
     - 107.08 and 112.83 MHz
   * - LUT4 (Yosys)
     - 1,927
     - 2,029
   * - CCU2C
     - 78
     - 78
   * - TRELLIS_COMB (nextpnr)
     - 2,133
     - 2,235
   * - flip-flops
     - 2,523
     - 2,523
   * - distributed RAM
     - 0
     - 0
   * - EBR
     - 1
     - 1
   * - critical path
     - slot flags through the enqueue choice into the enable of the receive ENQUEUE request (10.13 ns on seed 1)
     - input target through the slot-tag compare into the slot ages (9.34 ns on seed 1)

The 102 added LUT4 are mostly the selection between the RAM output and the staging register in front of two words of the short-write register. The change adds no logic at the ports. The new selection lies between the RAM output and the short-write register, which still drives ``sw`` directly.

In the routed whole design the only failing core-clock endpoint was the enable of ``stream_busy``. Its path ran from ``in_target`` through the slot-tag compare, the encoded matching slot and its compare with the enqueue choice into the insert decision, 10 LUT levels and 14.54 ns against 14.29 ns. The tag compare is now made a cycle earlier, as the chosen completion moves from the next register into the input register, and kept per slot. A slot that the input joins is left out of the enqueue choice, instead of the enqueue choice blocking the input. The matching and free slots are encoded from one-hot vectors, and each slot keeps its full flag in a flip-flop. The figures below come from ``synth_ecp5 -nowidelut`` and the placement commands above. LUT levels were counted in the Yosys netlist from the ``in_target`` or tag-match flip-flops to the flip-flops of the streamer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Fmax, clk, after routing, seeds 1 and 2 (target 93 MHz)
     - 102.80 and 105.26 MHz
     - 107.96 and 106.66 MHz
   * - LUT4 (Yosys)
     - 1,844
     - 1,865
   * - CCU2C
     - 46
     - 46
   * - TRELLIS_COMB (nextpnr)
     - 1,954
     - 1,975
   * - flip-flops
     - 2,286
     - 2,329
   * - distributed RAM (DPR16X4)
     - 0
     - 0
   * - EBR
     - 1
     - 1
   * - LUT levels, input target to ``stream_busy`` enable
     - 11
     - 6

The next register adds one cycle between an engine's handshake and the start of its copy when the input side is idle. Under load the compare overlaps the copy of the previous completion, so the rates above are unchanged. The ``full_64`` case gave 0.991 to 0.993 M transmit and 0.983 to 0.986 M receive frames/s per port after the change, which still misses the specification's 1 M frames/s. Paths of 10 to 11 LUT levels remain out of context in the round-robin choice, the enqueue choice into the request and hold registers, and from the slot states into the streamer. They have not been placed in the whole design since this change.

Completion and event writer timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both writers were placed and routed out of context at grade 7 with ``flow/ooc.sh``, at the 93.4 MHz target of the core clock:

::

   bash flow/ooc.sh lnic_cpl_writer 7 SEED
   bash flow/ooc.sh lnic_event_writer 7 SEED

Before the change the completion writer's slot to enqueue was encoded to a number and then used to index the slot tags and states, 10 and 11 LUT levels from ``posted_idle_seen`` to ``hold_queue``. The choice now stays one-hot, the states are one-hot flip-flops, and the slot being copied into and the copy's last word are flip-flops too. The event writer's readies were gates over the partner's valid, and its event queue answer went straight into the address adder. Every input of both units now meets at most two LUT levels before a flip-flop, and every output comes from a flip-flop, counted on the synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - completion writer Fmax, seeds 1, 2 and 3
     - 92.43 MHz (seed 1)
     - 101.56, 99.86 and 100.84 MHz
   * - completion writer TRELLIS_COMB and flip-flops
     - 1,975 and 2,329
     - 2,266 and 2,762
   * - event writer Fmax, seeds 1, 2 and 3
     - 183.59 MHz (seed 1)
     - 138.68, 139.10 and 139.76 MHz
   * - event writer TRELLIS_COMB and flip-flops
     - 309 and 514
     - 610 and 922

The completion writer's worst path after the change has 9 LUT levels into ``hold_queue`` (10.01 ns of the 10.71 ns period at seed 2). The added flip-flops are the request registers of the event writer, its skid register, the registered answers and the 8 COMPLETE records.
