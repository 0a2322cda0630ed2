DMA engine and packet buffers
=============================

The DMA engine moves frame data and descriptors between host memory and the two packet buffers. Its read channel turns requests from the descriptor fetch unit and the six transmit engines into host reads, and places the completion data in the transmit buffer or the descriptor store. Its write channel reads frames from the receive buffer and sends them to the host as write packets for the six receive engines. The engine also holds the transmit-buffer read mux of the transmit engines and the receive-buffer write mux of the receive engines. Everything runs on the 70 MHz core clock.

The unit is ``lnic_dma`` in ``rtl/dma/``, with the submodules ``lnic_dma_read``, ``lnic_dma_write``, ``lnic_dma_arbiter`` and two instances of ``lnic_pkt_buffer``.

Packet buffers
--------------

Each buffer holds 32 KB and is byte addressed with a 15-bit address. It is split into four segments of 64 bits, interleaved by 8-byte word, so consecutive words sit in consecutive segments.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - 14:5
     - row, the same in every segment for one 32-byte line
   * - 4:3
     - segment
   * - 2:0
     - byte lane within the 64-bit word

Each segment is 1,024 rows of 64 bits and is built from four DP16KD blocks in 1024 x 18 mode, 16 bits of each used with two byte enables. Yosys infers them from a byte-enabled array, without the block output register (``REGMODE`` ``NOREG``), so a fabric register follows each block. A buffer therefore takes 16 EBRs, and the two buffers 32. The synthesis log shows 32 DP16KD for ``lnic_dma`` and 16 for ``lnic_pkt_buffer`` alone.

A 16-byte access at any offset touches two or three consecutive words, which always lie in different segments, so every segment is accessed at most once and each gets its own row address. A segment numbered below the access's first segment (address bits 4:3) takes the next row. Both ports accept one access every cycle whatever the alignment. An access that runs past byte 32,767 wraps to byte 0. The DMA engine never writes across the end, because it rejects requests whose buffer range would wrap. Its last 16-byte read of a request near the end may wrap, but the bytes beyond the request are not used.

Steering
--------

The write port takes 1 to 16 bytes packed from byte 0 and places them at any offset in three register stages.

1. The data is shifted left by the byte lane (address bits 2:0) into a 24-byte window, and a byte mask of ``wr_bytes`` ones is shifted the same way.
2. Beside each segment, a register takes window word ``(segment - first segment) mod 4`` with its eight enables, and the row. Word 3 means the segment is not written.
3. The segment block writes the enabled bytes.

The read port returns 16 bytes packed from byte 0 from any offset. The rows are registered per segment, the blocks are read, each segment output is registered beside its block, window word ``k`` is taken from segment ``(first segment + k) mod 4``, and the window is shifted right by the byte lane. No rotate feeds a block directly, and every block input comes from a register of its own segment.

Example: a 16-byte write at address 13 (row 0, first segment 1, byte lane 5). Stage 1 places data bytes 0 to 15 in window bytes 5 to 20.

.. list-table::
   :header-rows: 1

   * - Segment
     - Window word
     - Row
     - Byte lanes written
     - Data bytes
     - Buffer addresses
   * - 0
     - 3 (none)
     - 1
     - none
     - none
     - none
   * - 1
     - 0
     - 0
     - 5 to 7
     - 0 to 2
     - 13 to 15
   * - 2
     - 1
     - 0
     - 0 to 7
     - 3 to 10
     - 16 to 23
   * - 3
     - 2
     - 0
     - 0 to 4
     - 11 to 15
     - 24 to 28

A 16-byte read at address 13 reads row 0 of segments 1, 2 and 3 as window words 0, 1 and 2 and drops the first five window bytes, which leaves addresses 13 to 28. At address 29 the access starts in segment 3, so segments 0 and 1 are read at row 1.

Latencies
---------

All figures are core cycles. A request or read counts from the cycle in which it is accepted.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Checked by
   * - ``lnic_pkt_buffer`` read, ``rd_valid`` to ``rd_data``
     - 5
     - buffer testbench, exact
   * - ``lnic_pkt_buffer`` write to a read that returns it
     - read issued 2 or more cycles after the write
     - buffer testbench, exact
   * - transmit-buffer read port, accept to ``txb_rd_data_valid``
     - 6
     - DMA testbench, exact
   * - receive-buffer write port, accept to the buffer write
     - 1
     - design
   * - last completion beat on ``cpl_*`` to the client's done
     - 5
     - DMA testbench, shortest seen
   * - read request accepted to first ``rd_req_valid``
     - 3
     - DMA testbench, shortest seen
   * - write request accepted to first ``wr_valid``
     - 11
     - DMA testbench, shortest seen
   * - final write beat accepted to the client's done
     - 1
     - DMA testbench, exact

A read client may read its data from the transmit buffer or the descriptor store in the cycle in which it sees its done, because the last buffer write happens two cycles before the done. A receive engine may offer its write request in the same cycle as its last receive-buffer write, because the write channel reads the buffer no earlier than four cycles after it accepts a request. The testbench exercises the request in the cycle after the last write is accepted, and the transmit-buffer read in the cycle after the done.

Read channel
------------

Transmit engines 0 to 5 are clients 0 to 5 and the descriptor fetch unit is client 6. The channel accepts one request at a time. While the descriptor fetch unit offers a request, the transmit clients are held back, so the descriptor read is the next request accepted. The transmit clients are otherwise served round-robin. A request takes one of 16 request slots from acceptance until its reads are issued, and a client may have several requests outstanding. A request that needs more than one host read keeps its slot until its done, because the slot counts its outstanding reads and keeps its first error. A request of one read gives its slot back when the read is issued, and its tag carries the client and requester from then on. Every request of at most 193 bytes is a single read, so at 64 bytes (frame reads and descriptor reads of up to four entries) the slots are held for about three cycles each and only the 64 tags limit the reads in flight. With 16 slots held for the whole host read latency (about 211 cycles) the channel took one request per 13 cycles, which held the transmit rate of six ports to 0.64 to 0.84 M frames/s.

The splitter registers and the client and requester of the free slot are loaded in every cycle in which the channel is idle, and a slot's count and status are cleared when the slot is freed. An acceptance therefore only sets the slot's busy and issuing bits and moves the splitter state. The ready outputs and the acceptance are gated by the grant registers alone, which the reset clears, and not by ``rst_n``. The reset net comes from a flip-flop that is placed with other units, and in the placed whole design its route into the acceptance cost 0.97 ns at grade 7.

The number of the next free slot is held in a register and is picked from the busy set of the cycle before, without the acceptance of that cycle. The slot taken by an acceptance therefore still shows as free for one cycle, but the channel is then checking the new request and accepts nothing, so the stale pick is never used. Acceptance is cycle for cycle the same as with a pick that includes the acceptance. In the placed whole design this removes the path from a client's valid through the acceptance into the lowest-set-bit carry chain, which had 10 logic levels and 8 carry steps and missed the 70 MHz clock by 1.96 ns.

The priority matters at line rate. A frame read takes up to seven tags, and under two-way traffic the transmit engines keep all 64 tags in use. In plain round-robin a 16-byte descriptor read then waited about 11 us for its turn, which held up every receive engine. The descriptor fetch unit has at most twelve short requests open, so the transmit clients cannot be starved. The engine checks every request before it issues anything:

.. list-table::
   :header-rows: 1

   * - Condition
     - Done status
   * - length 0 or above 1,522 bytes
     - ``ST_BAD_LENGTH``
   * - buffer address plus length above 32,768
     - ``ST_BAD_LENGTH``
   * - descriptor-store request whose host address, buffer address or length is not a multiple of 16
     - ``ST_BAD_OFFSET``

A rejected request issues no read and writes nothing, and its done follows within a few cycles, so it never stalls the channel.

The priority only orders requests inside the channel. The host answers reads in the order they were sent, so a descriptor read still waits for every frame byte requested before it. The channel therefore keeps a window of frame data in flight. It counts the bytes of every transmit request from its acceptance until each of its reads has completed (descriptor reads are not counted), and it holds the transmit clients back while a request of the largest frame (1,522 bytes) would take the count past the window, 8,192 bytes (parameter ``DATA_WINDOW``). A rejected request gives its bytes back when it is checked, and a ``link_down`` clears the count. The read left offered at the pulse may still complete later, so the count never goes below zero. The window bounds the data ahead of a descriptor read to about 8 us of the link. Six ports at line rate need far less in flight, about 2.6 KB (0.74 GB/s for the 3.5 us that a host read took in ``full_64``).

The window matters at the start of ``full_1518``, when every transmit engine fills its region of the transmit buffer at once. Without it, each engine may request the three frames its region holds, 27 KB for six ports, and the first descriptor reads of the receive engines waited behind them long enough for every port to drop one or two frames for want of buffer space. The figures below come from the top-level testbench with the rest of the design as it is now.

.. list-table::
   :header-rows: 1

   * - Window of frame data in flight
     - none
     - 8,192 bytes
     - 16,384 bytes
   * - ``full_1518``, received frames per port (of 400)
     - 398 or 399
     - 400
     - 398 or 399
   * - ``tb_lnic_dma`` with that window, most reads in flight (of 64 tags)
     - 64
     - 42
     - 64

The unit testbench requires that every tag is in use at some point, so that tag exhaustion is exercised. Its clients have at most two requests open each, so with the design's window their frame reads reach only 42 tags. The testbench therefore builds the engine with a window of 16,384 bytes and checks that the frame data in flight never exceeds it by more than the one read left offered at a ``link_down``. Its traffic reaches about 15,000 bytes, above the 14,862 at which that window closes. In the whole design the window still leaves room for all 64 tags, because 64 reads of a 64-byte frame take only 4 KB.

A valid request is cut into host reads. The first read runs from the host address up to the next 64-byte boundary that is at most 256 bytes away, or to the end of the request if that comes first. Every later read starts on a 64-byte boundary and is 256 bytes or the rest of the request. For example, 600 bytes from host address ``0x1_0000_0013`` become reads of 237 bytes at ``0x1_0000_0013``, 256 bytes at ``0x1_0000_0100`` and 107 bytes at ``0x1_0000_0200``, placed at buffer offsets 0, 237 and 493. A request of 1,522 bytes needs at most seven reads. One read is issued per cycle while a tag is free and ``rd_req_ready`` allows.

Each read takes one of 64 tags (``rd_req_tag``). A tag table in one DP16KD, 36 bits wide, holds the buffer address of the read, its destination, its length and a flag for a request of one read. The remaining 11 bits hold the slot, or for a request of one read its client and requester. It is addressed by ``cpl_tag`` straight from the port, and its output is registered once more before the checks, so a beat sees its entry at the same stage as before. A completion beat is placed at the read's buffer address plus the bytes already received for that read, so ``lnic_pkt_buffer`` does the byte steering. Descriptor-store beats go out on ``desc_wr_*`` as 16-byte entries (entry index = buffer address / 16). The beats of one completion must arrive in order from ``cpl_first`` to ``cpl_last`` with no beat of another tag between them, which the transaction layer guarantees because it passes up whole packets. A beat carries 1 to 16 bytes, and each beat continues at the byte after the one before. Beats other than the last carry 16 bytes, except that a short completion of three data records can start with an 8-byte beat. A descriptor read asks for whole entries, so its short completions have two or four data records and every beat is a whole entry. Every beat of a completion with an error status carries that status.

A completion with a status other than ``ST_OK`` writes nothing, and the request reports that status. A completion that carries more or fewer bytes than its read asked for reports ``ST_BAD_LENGTH``, and bytes beyond the read's length are never written. The first error of a request is kept. A request reports done with its status once all its reads have completed. The done of a request of one read is taken from the tag table and passes two registers, so it keeps the same latency as a done from the request table. When both have a done in the same cycle, the request of one read goes first and the request table waits. Requests are accepted at most one every third cycle, so after a burst of at most 64 dones of one read the request table gets at least two cycles in three.

Reads are issued in the order in which requests are accepted, and the host may answer them in any order. Dones come out in the order in which requests finish, one per cycle, so dones of different requests of one client can arrive in a different order from their requests. Requests that finish in the same cycle, as after a ``link_down`` pulse or during a drain, report lowest request slot first. You match them by the requester id. A completion for a tag that is not in use is dropped.

Link down
---------

A ``link_down`` pulse ends every host read outstanding at the transaction layer at once. The port is registered before it reaches the request table and the tags, so the engine acts on the pulse one cycle later. In that cycle it accepts no request and issues no read. A request accepted in the cycle of the pulse is therefore ended with the others. Completion beats presented in the cycle of the pulse, and beats still in the engine's first pipeline stage, are dropped. Every request still in the request table, including one being checked or cut into reads, reports done with ``ST_LINK_DOWN`` unless it already carries an error. These dones start four cycles after the pulse, one per cycle, so 16 requests take 16 cycles. Every tag becomes free at once.

Requests of one read that are already issued are found by a sweep of the tag table. It starts in the cycle after the registered pulse and reads one tag a cycle, 64 cycles in all, through the table's read port, and every tag that was in use at the pulse and holds a request of one read reports done with ``ST_LINK_DOWN``. A read whose completion was cut short by the pulse keeps an error that its earlier beats carried. The orphan of the previous pulse is skipped, because its request has had its done already. No read is issued while the sweep runs, so no tag is reused before it is swept and no beat is owned while the sweep holds the read port. A second pulse during the sweep finds no new read to sweep and does not restart it. The sweep dones start seven cycles after the pulse and take turns with the request-table dones as described above.

While a cold restart drains (``restart_drain`` high, from the cold status until every unit has finished its restart work) the channel still accepts requests, but ends each one at its check with ST_LINK_DOWN and sends no host read for it, whatever its length or offset. The level is registered once in the channel. No read can be sent before the link is active, and the requesters' flush must finish before the link layer enters ACTIVE, so a read issued in this time would hold the restart for ever. The write channel is not affected, because the transaction layer discards posted work during the drain.

Host reads leave through a slice of two registers, the ``rd_req_*`` port register and one skid entry, so ``rd_req_ready`` only loads registers. A read that is offered on ``rd_req_*`` but not accepted in the cycle of the pulse stays offered, because a valid may not be withdrawn. Its tag stays in use, and its completion, when it arrives, is dropped and frees the tag. If the transaction layer never answers it, the tag is freed by the next ``link_down``, and 63 tags remain in the meantime. The skid entry and a read issued in the cycle of the pulse never reach the port and are dropped. A read accepted in the cycle of the pulse counts as outstanding at the pulse.

Requests accepted after the pulse are served as usual. The transaction layer holds their reads until the link is up, and adds the new epoch bit.

Write channel
-------------

The six write clients are served round-robin, one request at a time, with the same length and range checks as the read channel (``ST_BAD_LENGTH``). A valid request is cut into write packets with the same rule as reads: the first ends at a 64-byte host boundary at most 256 bytes away or at the end of the request, and later packets start on 64-byte boundaries and carry at most 256 bytes. Each packet is sent as ``ceil(length / 16)`` beats with the payload packed from byte 0, and ``wr_address`` and ``wr_length`` are valid on the first beat. The bytes after the payload in the last beat are zero, as the transaction layer requires.

The write channel keeps its own round-robin grant. The grant is a register that names the first waiting client after the one last accepted, and it stays on that client while its request waits. An accept closes the channel for at least two cycles (accept and check), so the grant picked in the accept cycle, which still sees the old turn, is never taken. The shared arbiter of the buffer ports is not used here, because its grant moves to another waiting client in every cycle in which nothing is taken. With accepts an even number of cycles apart it passed over clients 1 and 4 for as long as the others kept requesting. In ``full_64``, with four descriptor fetches in flight per engine, that grant left receive port 1 at 0.70 M frames/s while ports 0 and 5 took every frame. The register grant serves the six ports evenly (1.073 to 1.075 M frames/s each on ``94730cc``).

The channel reads the receive buffer 16 bytes at a time at any offset and keeps up to 16 beats in a FIFO in LUT RAM, counting the beats still in the buffer pipeline against its depth, so ``wr_ready`` may stall for any time. The FIFO feeds the ``wr_*`` port register directly. The FIFO itself holds a beat that ``wr_ready`` refuses, so no skid entry is needed. The read pointer and the credit count select between values computed a cycle ahead, so ``wr_ready`` passes through at most two LUTs before a register. A packet is sent one beat per cycle. Each packet costs one extra cycle to size, and each request two more (accept and check).

The done reports ``ST_OK`` one cycle after the transaction layer accepts the final beat. A rejected request reports ``ST_BAD_LENGTH`` through the same FIFO, so the dones of one client come in the order of its requests. DMA writes are posted and the transaction layer keeps them across a link loss, so the write channel ignores ``link_down``.

Engine-side buffer ports
------------------------

The transmit-buffer read port and the receive-buffer write port each serve the six engines round-robin. The arbiters register their grant to keep the wide data muxes off the arbitration logic. A request is therefore granted at the earliest in the cycle after its valid rises, and a valid must hold until ready, as on every handshake. The engine just served is left out of the next grant, so one engine alone gets an access every second cycle, and the port takes one access every cycle while two or more engines request. Read data is shared on ``txb_rd_data`` and marked for its engine by ``txb_rd_data_valid``.

Reset
-----

While ``rst_n`` is low, every ready and valid output is low and nothing is accepted. Requests and reads in flight are lost, and no done is reported for them, because the clients share the reset. The buffers keep their contents, except that writes accepted in the last three cycles before the reset may or may not land. A request offered in the first cycle after the reset can be granted in the cycle after it. The DMA testbench offers a request on every client in that first cycle.

Ports of lnic_pkt_buffer
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - core clock and its reset
   * - wr_valid
     - in
     - 1
     - write 1 to 16 bytes
   * - wr_address
     - in
     - 15
     - byte address of the first byte
   * - wr_data
     - in
     - 128
     - data packed from byte 0 (bits 7:0)
   * - wr_bytes
     - in
     - 5
     - byte count, 1 to 16; 0 writes nothing
   * - rd_valid
     - in
     - 1
     - read 16 bytes
   * - rd_address
     - in
     - 15
     - byte address of the first byte
   * - rd_data
     - out
     - 128
     - data packed from byte 0, 5 cycles after ``rd_valid``

Ports of lnic_dma
-----------------

Arrays indexed by port are packed, port 0 in the lowest element. ``dma_read_req_t``, ``dma_write_req_t`` and ``dma_done_t`` are defined in ``lnic_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type or width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - core clock and its reset
   * - desc_read_valid, desc_read_ready, desc_read_req
     - in, out, in
     - ``dma_read_req_t``
     - read request of the descriptor fetch unit
   * - desc_read_done_valid, desc_read_done
     - out
     - ``dma_done_t``
     - its done pulse with requester id and status
   * - desc_wr_valid, desc_wr_address, desc_wr_data
     - out
     - 1, 11, 128
     - descriptor-store write, entry index = buffer address / 16
   * - tx_read_valid, tx_read_ready, tx_read_req
     - in, out, in
     - 6 x ``dma_read_req_t``
     - read requests of the transmit engines
   * - tx_read_done_valid, tx_read_done
     - out
     - 6 x ``dma_done_t``
     - their done pulses
   * - rx_write_valid, rx_write_ready, rx_write_req
     - in, out, in
     - 6 x ``dma_write_req_t``
     - write requests of the receive engines
   * - rx_write_done_valid, rx_write_done
     - out
     - 6 x ``dma_done_t``
     - their done pulses
   * - txb_rd_valid, txb_rd_ready, txb_rd_address
     - in, out, in
     - 6 x 15
     - transmit-buffer reads of the transmit engines
   * - txb_rd_data, txb_rd_data_valid
     - out
     - 128, 6
     - read data, 6 cycles after acceptance, and its owner
   * - rxb_wr_valid, rxb_wr_ready, rxb_wr_address, rxb_wr_data, rxb_wr_bytes
     - in, out, in, in, in
     - 6 x (15, 128, 5)
     - receive-buffer writes of the receive engines
   * - rd_req_valid, rd_req_ready, rd_req_tag, rd_req_address, rd_req_length_m1
     - out, in, out, out, out
     - 1, 1, 6, 48, 8
     - host read toward the transaction layer
   * - cpl_valid, cpl_tag, cpl_status, cpl_data, cpl_first, cpl_last, cpl_bytes
     - in
     - 1, 6, 4, 128, 1, 1, 5
     - read completion beats
   * - link_down
     - in
     - 1
     - pulse, every outstanding read has ended
   * - restart_drain
     - in
     - 1
     - level, high while a cold restart drains, every read request ends at its check
   * - wr_valid, wr_ready, wr_address, wr_length, wr_data, wr_first, wr_last
     - out, in, out, out, out, out, out
     - 1, 1, 48, 10, 128, 1, 1
     - write packet beats toward the transaction layer

Resources and timing
--------------------

Both modules were synthesized alone with Yosys 0.69 and placed and routed alone with nextpnr-ecp5 0.11.1, out of context, at a 93 MHz target (a third above the 70 MHz core clock). The synthesis command, from the repository root, for ``lnic_dma`` is::

   yosys -p "read_slang rtl/common/lnic_pkg.sv rtl/dma/lnic_dma_arbiter.sv rtl/dma/lnic_dma_read.sv \
     rtl/dma/lnic_dma_write.sv rtl/dma/lnic_pkt_buffer.sv rtl/dma/lnic_dma.sv --top lnic_dma; \
     synth_ecp5 -top lnic_dma -json build/dma/syn/lnic_dma_wide.json; tee -o build/dma/syn/lnic_dma_wide.stat stat"

``lnic_pkt_buffer`` uses ``--top lnic_pkt_buffer`` and ``-top lnic_pkt_buffer`` with the same files, and the second variant adds ``-nowidelut`` to ``synth_ecp5``. Each run of the table below is::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 93 --seed 1 --threads 1 \
     --json build/dma/syn/lnic_dma_wide.json --report build/dma/syn/lnic_dma_wide_s8_seed1.report.json \
     --log build/dma/syn/lnic_dma_wide_s8_seed1.log

with the module, variant, speed grade and seed of its row.

.. list-table:: Cells after synthesis (Yosys ``stat``) and placement (nextpnr)
   :header-rows: 1

   * - Module
     - LUT4
     - PFUMX, L6MUX21
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - TRELLIS_COMB
   * - lnic_pkt_buffer
     - 2,332
     - 434, 20
     - 46
     - 1,790
     - 0
     - 16
     - 2,482
   * - lnic_pkt_buffer, ``-nowidelut``
     - 2,255
     - 0, 0
     - 46
     - 1,790
     - 0
     - 16
     - 2,405
   * - lnic_dma, both buffers included
     - 7,692
     - 948, 22
     - 327
     - 5,731
     - 82
     - 32
     - 9,092
   * - lnic_dma, ``-nowidelut``
     - 7,604
     - 0, 0
     - 327
     - 5,731
     - 82
     - 32
     - 9,004

The DMA engine without the buffers therefore takes about 3,000 LUT4 and no EBR. Its request-table fields and write FIFO sit in LUT RAM (82 DPR16X4 in these runs, 54 once the tag table moved to block RAM, as given below).

.. list-table:: Maximum frequency of the single clock ``clk`` in MHz, target 93 MHz
   :header-rows: 1

   * - Module
     - Synthesis
     - Grade
     - Seed 1
     - Seed 2
     - Seed 3
   * - lnic_pkt_buffer
     - default
     - 8
     - 176.2
     - 161.8
     - 172.9
   * - lnic_pkt_buffer
     - default
     - 7
     - 154.1
     - 141.5
     - 153.0
   * - lnic_pkt_buffer
     - ``-nowidelut``
     - 8
     - 165.4
     - not run
     - not run
   * - lnic_pkt_buffer
     - ``-nowidelut``
     - 7
     - 146.2
     - not run
     - not run
   * - lnic_dma
     - default
     - 8
     - 119.4
     - 126.3
     - 117.6
   * - lnic_dma
     - default
     - 7
     - 110.1
     - 99.5
     - 109.1
   * - lnic_dma
     - ``-nowidelut``
     - 8
     - 111.2
     - 114.5
     - 107.5
   * - lnic_dma
     - ``-nowidelut``
     - 7
     - 101.6
     - not run
     - not run

Every run meets 93 MHz at both grades. The default mapping, with wide-LUT muxes, is the better one for both modules and is kept. The slowest run of ``lnic_dma`` (grade 7, seed 2, 10.05 ns) starts at the registered set of finished requests in ``lnic_dma_read``, runs through the lowest-set-bit carry chain and the slot index, reads the client number from LUT RAM and ends at ``tx_read_done_valid``. At grade 8 the critical path of seeds 1 and 2 is the same done pick, ending at the done register, and that of seed 3 runs from a returning tag into the tag-candidate carry chain. In ``lnic_pkt_buffer`` the critical path of every run goes from a segment block's output to the register beside it, so the steering logic itself has more slack.

The read and write slices toward the transaction layer and the registered ``link_down`` were
added later. ``lnic_dma`` was synthesized again and placed at grade 8 with ``--placer static``,
seeds 1 and 2. Grade 7 and the ``-nowidelut`` variant were not rerun.

.. list-table:: lnic_dma before and after the slices
   :header-rows: 1

   * - RTL
     - LUT4
     - FF
     - CCU2C
     - DPR16X4
     - DP16KD
     - Seed 1
     - Seed 2
   * - before
     - 7,709
     - 5,730
     - 326
     - 82
     - 32
     - 124.36 MHz
     - 119.80 MHz
   * - after
     - 8,000
     - 5,994
     - 326
     - 82
     - 32
     - 123.72 MHz
     - 122.06 MHz

These runs time setup on ``clk`` alone. They report no hold figure and include neither I/O nor the placement pressure of the rest of the design.

The tag table was then moved to one DP16KD, and the skid entry of the write slice was removed.
The figures below come from ``synth_ecp5`` with its default mapping and nextpnr-ecp5 at grade 8
with ``--placer static``. With ``-nowidelut`` the same RTL gives 7,579 LUT4 (7,869 before), 329
CCU2C, 54 DPR16X4 and 5,794 FF. Grade 7 was not rerun.

.. list-table:: lnic_dma before and after the block RAM move
   :header-rows: 1

   * - RTL
     - LUT4
     - FF
     - CCU2C
     - DPR16X4
     - DP16KD
     - TRELLIS_COMB
     - Seed 1
     - Seed 2
   * - before
     - 8,000
     - 5,994
     - 326
     - 82
     - 32
     - not recorded
     - 123.72 MHz
     - 122.06 MHz
   * - after
     - 7,709
     - 5,794
     - 329
     - 54
     - 33
     - 8,949
     - 115.74 MHz
     - 123.67 MHz

Requests of one read were then taken out of the request table. The figures below come from
``synth_ecp5 -nowidelut`` and nextpnr-ecp5 at grade 8 with ``--placer static``, seeds 1 and 2.
The change adds 165 LUT4 and 3 CCU2C, 171 LUT sites in all. Grade 7 was not rerun.

.. list-table:: lnic_dma before and after requests of one read left the request table
   :header-rows: 1

   * - RTL
     - LUT4
     - FF
     - CCU2C
     - DPR16X4
     - DP16KD
     - Seed 1
     - Seed 2
   * - before
     - 7,579
     - 5,794
     - 329
     - 54
     - 33
     - 114.80 MHz
     - 107.85 MHz
   * - after
     - 7,744
     - 5,955
     - 332
     - 54
     - 33
     - 109.79 MHz
     - 112.78 MHz

The window of frame data in flight was added later. Its first version summed the new request, the refused bytes and the returned bytes in the cycle they occurred and reached 84.13 MHz at grade 7 (seed 1), on a path from the splitter's registers through the sum and the compare into the count. The three amounts are now registered first, so the sum starts at flip-flops and the compare works on the registered count. Both versions were placed with ``flow/ooc.sh lnic_dma 7 SEED``.

.. list-table:: lnic_dma before and after the window, grade 7
   :header-rows: 1

   * - RTL
     - LUT4
     - FF
     - CCU2C
     - TRELLIS_COMB
     - Seed 1
     - Seed 2
   * - before
     - 7,706
     - 5,955
     - 332
     - 8,956
     - 99.35 MHz
     - 101.64 MHz
   * - after
     - 7,834
     - 6,003
     - 352
     - 9,136
     - 101.31 MHz
     - 94.49 MHz

The critical path of the later seed 2 run lies in the write channel, from ``split_remaining`` through the packet sizing into ``issue_valid``, which the window does not touch. The same path was the critical one before the change (101.64 MHz). Grade 8 was not rerun.

The write channel's own grant replaced its instance of the shared arbiter later. Both versions were placed with ``flow/ooc.sh lnic_dma 7 SEED`` on the RTL of the same day, and nextpnr reports the cells below.

.. list-table:: lnic_dma before and after the write channel's own grant, grade 7
   :header-rows: 1

   * - RTL
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - Seed 1
     - Seed 2
   * - before
     - 9,136
     - 5,967
     - 33
     - 95.41 MHz
     - 93.58 MHz
   * - after
     - 9,109
     - 5,967
     - 33
     - 100.61 MHz
     - 95.62 MHz

The critical path of both runs before the change, and of seed 2 after it, still runs from ``split_remaining`` into the reject decision of the write channel. Seed 1 after the change ends in the tag candidates of the read channel, starting at the registered ``link_down``. The grant logic is not on either path. Grade 8 was not rerun.

Verification
------------

Both testbenches are SystemVerilog and run under Verilator 5 with ``--timing``. ``tests/dma/run.sh`` lints the unit with Verilator ``-Wall`` and runs both testbenches on two seeds. ``tests/dma/run.sh mutants`` also plants sixteen bugs, one at a time, in copies of the RTL and fails unless the testbenches catch every one. The seven bugs in the handling of ``restart_drain`` must each be counted by the drain check they aim at.

The buffer testbench offers a random write of 0 to 16 bytes and a random 16-byte read in three cycles out of four, across the whole buffer, in a 96-byte corner and across the wrap at the top, and compares every byte against a byte-array model exactly five cycles later. Bytes written in the same cycle as the read or the one before are not compared. It resets the buffer in mid-traffic three times and accesses it in the first cycle after each reset.

The DMA testbench drives all thirteen clients, both engine-side ports and a model of the transaction layer. The model accepts reads with random stalls, answers them out of order with gaps between beats, starts half of the answers of 17 to 24 bytes with an 8-byte beat, returns about 2 % of them with an error status in one or two beats, stalls the host now and then until all 64 tags are in use, and pulses ``link_down`` about 40 times in mid-traffic. The testbench predicts every host read from the splitting rule and checks its address, length and tag. After each good read done the transmit engines read back their range and 16 guard bytes on each side through the transmit-buffer port, and descriptor entries are compared when their done arrives. Every transmit-buffer and descriptor-store write is checked to fall inside a request in flight, which shows that dropped and orphan completions write nothing. Every write packet is checked byte by byte against the receive-buffer contents, with its header, length, boundary and beat marks, and the bytes after the payload in its last beat must be zero. Rejected requests of every kind, a reset in mid-traffic and requests in the first cycle after the reset are included. Every second ``link_down`` is a cold restart, with ``restart_drain`` raised in the same cycle and held for 1 to 24 or 100 to 400 cycles while all clients keep offering reads. Each request accepted while the drain is high, other than in the cycle of the pulse, must report ``ST_LINK_DOWN`` exactly once within 200 cycles even when it is illegal, no host read other than the orphan may be offered until three cycles after the drain falls, and after the fall a frame read must be accepted within 300 cycles and all 64 tags must come into use again in a host stall. The testbench fails if a transmit request is accepted while a descriptor request waits, and it requires at least ten cycles in which both wait. It builds the engine with a window of 16,384 bytes of frame data, fails if the frame data of the host reads in flight ever exceeds the window by more than one read of 256 bytes, and prints the most it saw. The throughput figures above are derived from the design and were not measured.
