Verification
============

The top-level testbench runs the real top level, ``lnic_top``, at its pins in Verilator with ``--timing``. The ECP5 primitives that Yosys leaves as black boxes are simulated by the behavioural models in ``sim/ecp5``. Everything outside the FPGA is C++: a host bridge that speaks the link protocol over the 18 LVDS lanes, a host memory, a driver that programs queues and posts work, six RGMII PHYs, and a reference model that predicts what the front end must do. The testbench compares every frame, completion, event, interrupt and final queue pointer with the model and fails on any difference.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Role
   * - Wrapper
     - ``tb/tb_top.sv``
     - instantiates ``lnic_top``, resolves the MDIO pin
   * - Harness
     - ``tb/main.cpp``, ``tb/scenario.*``
     - clocks, lane and RGMII pin drivers, fault schedule, progress and tally
   * - Reference model
     - ``tb/model/``
     - queue managers with SECDED, schedulers, host-memory formats, frame checksums and flow hash, scoreboard
   * - Host bridge
     - ``tb/host/``
     - link layer, lane serializer and deserializer, transaction layer, host memory, driver
   * - PHYs
     - ``tb/phy/``
     - six RGMII PHY models, each on its own clock
   * - Taps and monitor
     - ``tb/tb_top.sv``, ``tb/monitor.*``
     - queue-manager, register-bridge and reset taps, operation-pair and timing coverage

Clocks
~~~~~~

The harness keeps time in picoseconds and drives every external clock from its own offset. Positive ppm means a faster clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Nominal
     - Offset key
   * - ``clk_ref``
     - 25 MHz
     - ``fpga_ppm``
   * - host link unit interval and forwarded clock
     - 560 Mb/s, 280 MHz
     - ``host_ppm``
   * - ``rgmii_rxc[p]``
     - 125 MHz
     - ``phy_ppm``, one value per port

The forwarded clock toggles in the middle of each unit interval. Every data lane and the frame lane switch at the interval boundary plus their own skew (``lane_skew_ps``), so the front end has to find each lane's eye and word boundary. RGMII receive data switches a quarter period before each RXC edge, as a PHY with its own clock delay does. The host samples the FPGA's lanes on both edges of ``link_tx_clk``, and each PHY samples TXD and TX_CTL on both TXC edges.

Host bridge
-----------

The host bridge sends one flit per eight unit intervals. Flit bit 16 * slot + lane goes out on that lane in that slot, slot 0 first. The frame lane carries 0x0F per flit (slots 0 to 3 high), and slot 7 is also high on the idle, skip and training flits that the physical layer makes itself (0x8F). The receiver hunts for the marker and locks after four flits in a row on the same phase. It loses lock after four bad markers. It drops idle and skip flits marked in slot 7 before the link layer, also between the flits of a packet, because the front end places a skip wherever its count falls due. A skip flit replaces every thousandth flit. Training, idle and skip flits carry no CRC.

The link layer follows the link-layer chapter: sequence numbers, cumulative acknowledges, go-back-N replay from a negative acknowledge or the replay timer, cumulative credit limits per class, the status exchange with warm and cold restart, and retrain and link down. Sequence numbers and the replay buffer are kept across a warm restart, and a cold restart zeroes them and leaves every credit limit at zero until the first credit update. After a retrain the host bridge enters the status exchange only once it has seen the front end send training again, so packets from before the front end's own retrain are never taken as a breach. A protocol breach by the front end is a test failure: an acknowledge outside the replay window, a packet or nak before the status exchange, a status flit that disagrees, or a credit update without the unlimited-completion flag in bit 87 or with that flag and a non-zero completion limit. The host bridge's own figures are test settings and assumed, not measured.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - replay buffer
     - 64 packets
   * - status flit
     - every 64 cycles in the status exchange, retrain after 1,024 cycles without completing it
   * - replay timer
     - 512 host cycles, restarted only by an acknowledge that frees a packet or by the start of a replay, retrain after four replays without progress
   * - acknowledge
     - after 4 packets, or 16 cycles after the first unacknowledged one, and every 64 cycles
   * - credit update
     - on change (at most every 8 cycles) and every 128 cycles
   * - receive buffers
     - 256 flits posted, 64 flits non-posted, 64 flits completion
   * - read latency
     - ``read_latency`` host cycles plus a random spread, completions out of order
   * - retrains without progress
     - 2, the third goes to link down
   * - retrain timeout
     - 32,768 cycles

The transaction layer packs register writes into posted record packets and register reads into non-posted record packets, up to 16 records each. A read is packed only when every write queued before it has its sequence number, because the link lets a non-posted packet pass a posted one that still waits for credit, and the driver relies on a read seeing the writes it sent first. It answers host reads of 16 bytes or less with a short-completion record and longer ones with a read-completion packet. With ``short_completions`` it answers reads of up to 32 bytes with short completions and holds each for 32 host cycles, so that those due together share one record packet and their headers and data records fall on both halves of a flit. It writes memory-write packets and write-address records into host memory and hands interrupt records to the driver. Every write is checked against the rings and receive buffers the driver has set up, so a write past a ring end or past a buffer fails the test. Every read request is checked too: it must lie inside a descriptor ring or inside the slot of one transmit buffer. A register read tag is never reused while its read is outstanding.

Driver
~~~~~~

The driver waits for the link, polls ``STATUS`` until the queue-state sweep is finished, reads ``ID`` and ``VERSION``, reads ``CPL_DROPS`` and ``ERROR_STATUS`` and writes the value back to clear it, and then programs the queues below. The cold restart at the first status exchange pulses ``link_down``, so bit4 must be set at this point on every start, and bit2 must be set whenever ``CPL_DROPS`` has changed since the last start (runs without stalled queues). The link stays out of ACTIVE until every manager has ended its cold-restart sweep and the work behind it has drained, so the first register access waits at least 58.5 us. After the last write the driver reads ``MAC_CONTROL`` of the last port back and waits 4 us more before it sends the first receive frame, because a frame that starts while receive enable is still clear in eth_rx is discarded. Each port p gets its own set.

.. list-table::
   :header-rows: 1

   * - Queues
     - Index
     - Target
   * - transmit queues
     - (p * ``tx_queues_per_port`` + i) * ``tx_queue_stride``
     - transmit completion queue p, enabled on port p only
   * - receive queues
     - p * ``rx_queues_per_port`` + i
     - receive completion queue p, selected by ``RX_HASH_MASK`` = count - 1 and ``RX_QUEUE_OFFSET`` = p * count
   * - transmit and receive completion queues
     - p
     - event queue p
   * - event queues
     - p
     - interrupt vector 16 + p

``ERROR_VECTOR`` is 63. The hash key is the 40-byte key of the published RSS verification suite. Transmit frames carry Ethernet, IPv4 and UDP headers with the queue in the addresses, followed by random bytes. Received frames carry the same headers with one of 64 flows in the addresses and ports, or with ``rx_headers`` random addresses and ports. The driver posts transmit descriptors in batches of ``tx_batch`` with one doorbell each, while the ring has room. It sends receive frames into a PHY only while the queue they hash to has a free descriptor and the link is active, so a frame is dropped for want of a buffer only when the doorbell that posted its descriptor is still on its way. It reaps completion and event rings by their phase bits, returns consumed slots by writing ``CONSUMER``, and arms a queue again only after the event of its last arm has arrived. On an interrupt it reaps the event queues with that vector before the interrupt is checked, because the event write reaches host memory ahead of its interrupt. Every cold restart, a repeated one included, sends the driver back to its set-up, and it first rewrites every queue it has ever used with the whole-entry rewrite, because the front end keeps the pointers of the queues it disables.

The driver never owes a completion queue more entries than it holds. It posts a transmit descriptor or sends a receive frame only while the descriptors outstanding against the queue's completion queue, and the slots it has reaped but not yet returned, leave room. An overflow is legal behaviour of the front end, so a driver that overcommitted its completion queue would turn correct drops into test failures. Only the stall steps below overcommit a queue on purpose. Each ring is surrounded by 64 guard bytes in host memory, and the guard bytes are compared at the end.

With ``update_every`` N above 1 the driver spares the register bus. The register decoder takes one access about every 13 core cycles (5.4 M accesses/s), and a driver that returns every reaped slot at once can keep it busy for tens of microseconds. The driver then rings a receive doorbell only once N descriptors are waiting, returns completion-queue slots once N are reaped (or half the ring, whichever is less), and posts transmit descriptors only in whole batches. A receive frame is sent only against descriptors whose doorbell has been written.

The final reads keep at most 192 register reads in flight, because a register read tag has 8 bits and a case with many queues would otherwise reuse one.

Receive frames that are still missing after 80 us in which the link was active, nothing arrived and nothing was sent are taken as dropped, and their descriptors are free again. Time in which the host end of the link has waited a replay timeout for acknowledge progress counts as link down, because a replay delays frames without losing them. The drop counters settle them at the end.

Reference model
---------------

The queue-manager model holds every entry of the five managers as a 144-bit word with its SECDED code. Data bit i sits at Hamming position i + 3 counting past the powers of two, so positions 1 to 136 hold the eight check bits at the powers of two and the 128 data bits elsewhere. Bits [127:0] of the word are the data, bits [135:128] the check bits, bit 136 the overall parity and bits [143:137] are spare. A read that corrects a single error reports it, and the next write stores a clean word. A double error poisons the entry, which then accepts only the whole-entry rewrite. Injections from ``ECC_INJECT`` apply once to the next write of their entry.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect in the model
   * - doorbell
     - accepted when the new producer lies between the old producer and consumer + ring size, else refused with no event from the manager, ``ERROR_STATUS`` bit3 and the error interrupt
   * - dequeue
     - up to the count asked, never past the producer or the ring end, outstanding raised by the count, ``ST_DISABLED`` with nothing when disabled
   * - complete
     - outstanding lowered by one per operation, refused at zero
   * - enqueue
     - as many as fit, answered ``ST_OK`` with the short count and overflowed set when the queue is full; an armed queue that takes at least one raises its event and disarms
   * - arm
     - consumer set to the driver's index; an event at once when the producer is ahead, else armed; refused when the index passes the producer
   * - ring-field write
     - refused while enabled, and ``BASE_HIGH`` also when its log2 size is outside 2 to 15
   * - any operation on a poisoned entry
     - ``ST_POISONED`` and no write, except the whole-entry rewrite; ``STATUS`` reads 4 and every other field 0
   * - any operation on a transmit queue
     - an update to the schedulers, empty when the queue is disabled, poisoned or has producer equal to consumer afterwards

The model mirrors the dequeue and complete behind each completion when the driver reaps it, which can be after a disable that the model has already applied. The mirrored dequeue therefore ignores the enable bit, because the front end took it before the disable.

The scheduler model keeps each port's enable and active bits and serves round-robin from the last queue served, masked by the closed sets' groups.

Monitor
~~~~~~~

Some findings need to know when two requests met inside the design, which the pins do not show. Every build on the RTL therefore has taps in ``tb_top`` that read the design through hierarchical names and report to the monitor through DPI: every operation taken by each of the five queue managers with its answer, every access taken by the eth_tx register bridge with its answer, and every edge of the domain resets (core, link_rx, link_tx, eth_tx, eth_rx0 to eth_rx5). Because the taps follow the instance names of ``lnic_top``, the gate-level build, which alone defines ``NO_INCLUDES``, has none, and a case that needs them fails there. The coverage build has them.

The monitor matches each answer with the oldest operation taken on its queue, since answers leave in pipeline order. It fails the run when a queue manager takes a request during the core reset, when an answer matches no operation, or when the eth_tx bridge answers an access taken during its reset with anything but ST_TIMEOUT within 8 cycles, or an access taken 8 cycles or more after the reset ended with anything but ST_OK. It counts the following, and a case can require each.

.. list-table::
   :header-rows: 1

   * - Count
     - Meaning
   * - operation pairs
     - two operations on one queue of one manager taken with 0 to 12 idle cycles between them, by manager and by both operations. ARM with bit31 clear is counted apart as ``return``.
   * - doorbell after drain
     - an accepted doorbell taken 0 to 12 idle cycles after the dequeue that emptied its ring
   * - arm after commit
     - an arm (bit31 set) taken after the last enqueue that added entries to its queue, in 0.1 us bins
   * - reset windows
     - assertion and release time of every domain reset, and the core cycles from the release of the core reset to the first queue-manager operation
   * - eth_tx bridge
     - the accesses answered ST_TIMEOUT, and the closest access to the end of an eth_tx reset that was answered normally

Checks
~~~~~~

The order between queues, between ports and between completion batches is free, so the scoreboard checks what the specification fixes and nothing more.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - transmit frame
     - equal byte for byte to the head of one of the port's enabled queues (padded to 60 bytes), good preamble, start delimiter and FCS, at least 12 idle bytes before it
   * - transmit completion
     - in ring order per queue, in the queue's target completion queue, right ring index, status and phase, written after its frame left
   * - transmit timestamp
     - moves with the frame's wire time within 200 ns plus 300 ppm of the elapsed time
   * - receive completion
     - in arrival order per queue, right ring index, port, length, status (``ST_TRUNCATED`` when cut to the buffer), flow hash, checksum and phase; the host buffer holds the frame's bytes
   * - event
     - only for an armed queue, once per arm, pointer past the armed consumer, in the queue's target event queue, right phase
   * - interrupt
     - only for an armed event queue, once per arm, with its vector
   * - error interrupt
     - ``ERROR_VECTOR`` only after something that sets an ``ERROR_STATUS`` bit: a refused doorbell, a link down or a drop on a stalled queue (bit2, read back by the driver). A cold restart sends none, because the error interrupts that it raises are discarded.
   * - receive drops
     - a frame missing at the host is accepted only when the next completion of its queue matches a later frame, or nothing arrives and nothing is sent for 40 us at the end, and ``RX_DROP_NO_BUFFER`` plus ``RX_DROP_QUEUE`` of its port must then equal the frames missing
   * - host writes
     - inside a ring or a posted receive buffer, and bytes of a receive buffer past the frame unchanged
   * - host reads
     - inside a descriptor ring or one transmit buffer slot
   * - guard words
     - the 64 bytes before and after every ring unchanged at the end
   * - events owed
     - at the end, every completion or event queue armed behind which an entry landed has raised its event or interrupt
   * - transmit latency
     - with ``tx_latency_limit_us``, every frame leaves within that time of being posted
   * - frames cut by a reset
     - a frame with a bad FCS is accepted only if it started before a board reset or an Ethernet PLL lock loss and ended within 20 us after it
   * - frames whole at a full reset
     - a good frame whose last byte started at the pins before a board reset or a link PLL lock loss is judged against the frames outstanding at that reset, as the next frame of a queue then enabled on its port, once, and it is not counted in TX_FRAMES or TX_BYTES. Every other good frame that ends after the reset must belong to work posted after it.
   * - final registers
     - ``PRODUCER``, ``CONSUMER`` and ``STATUS`` of every queue in use equal to the model
   * - link protocol
     - no breach seen by the host bridge
   * - flit format
     - in every packet from the front end the bytes of the last flit past the payload are zero, and so are the header fields that its type does not use (the tag outside read completions, the address outside memory writes). In every ack, nak, credit update and status flit the bits that its type does not use are zero. The first eight breaches are reported one by one and the rest as one count at the end.
   * - statistics counters
     - at the end, all eight counters of every port read as 64-bit values (low word first) and compared with the model: TX_FRAMES and TX_BYTES (descriptor length) count the good frames seen at the pins, TX_ERRORS the ``ST_TX_ERROR`` completions, RX_FRAMES and RX_BYTES (whole frame length) the receive completions with ``ST_OK`` or ``ST_TRUNCATED``, RX_DROP_FCS at most the frames cut by a clock stop, and RX_FRAMES plus the three drop counters equal to the frames the PHY sent whole, plus at most the cut ones
   * - RAM collisions
     - a taken read of the descriptor store or of the completion RAM never meets a write of the same word in one core cycle
   * - slot close
     - no frame of a port whose sets are all closed starts at the pins more than 12.3 us after the close that ended the last open one
   * - receive timestamp at the pins
     - with ``check_rx_timestamps``, the stamp of every receive completion within 4 ns (modulo 2^32) of the PTP time at the RXC edge that samples the first nibble of the frame's delimiter

The counters live in the core, so they are compared with counts kept since the last full reset (a board reset or a link PLL lock loss), and every domain reset in between must leave them intact. A cold restart of the host bridge leaves the fate of the receive frames held at that moment open, so each of them may show in RX_FRAMES or in RX_DROP_QUEUE. After a full reset the frames queued in the PHYs may be discarded uncounted, because receive is disabled until the driver sets it up again.

The timestamp check takes ``time_ns`` and ``time_valid`` at every eth_tx edge through a tap in ``tb_top``, and interpolates the time between the two edges around the delimiter. The delimiter is sampled on the RXC edge of the eighth wire byte, seven PHY periods after the frame's first edge. A frame is judged only when the 32 eth_tx edges around it carry a valid time that steps by 7 to 9 ns, so a frame close to a setting of the time is left out and counted as not judged. The run prints the smallest and largest error. A write to PTP_SET_HIGH also restarts the transmit timestamp check 20 us after it is sent.

The collision check is a set of taps in ``tb_top``. A read of the descriptor store counts as taken while ``deliver_busy`` is set, and a read of the completion RAM while the reader is in its lane state, because both RAMs are read every cycle and only those reads reach the output. The slot check takes the gates from ``gate_open_eth`` in eth_tx and judges each frame at its first preamble byte, 56 ns before the start delimiter.

Two further checks are turned on per case. With ``check_event_order`` every event written to host memory must find every completion from the driver's consumer up to its pointer already in host memory. An event whose pointer is behind the driver's consumer passes, because the driver has already reaped the completions it reports. This is normal for an event raised by an arm, which can be written after completions committed later than the arm. An event whose pointer is more than a ring past the consumer fails. The fourth argument of ``quiesce`` polls STATUS every 16 host cycles (at most 32 reads outstanding), counts the queue's completions in host memory when quiesced is first seen, holds the queue disabled for that many microseconds and fails if the count has grown.

Transmit descriptors with a length outside 14 to 1,518 bytes are expected to complete with ``ST_BAD_LENGTH`` and send nothing. After a link-down fault a transmit completion with ``ST_LINK_DOWN`` is accepted in place of ``ST_OK`` for a frame that had not yet left, and that frame must then never appear. Such a completion can reach the host after a later frame of the same queue has left, so up to eight frames ahead of a frame on the wire are passed over and must then complete with ``ST_LINK_DOWN``. A receive completion with ``ST_LINK_DOWN`` and length zero is accepted for the frame at the head of its queue, as the receive chapter specifies for a descriptor read that failed at link down, and it counts as a drop. After an Ethernet PLL lock loss a transmit completion with ``ST_TX_ERROR`` is accepted for a frame sent or not, and transmit timestamps are measured afresh from the first frame after the lock returns, because the PTP clock counts again from zero. After a host-bridge reset or a board reset the driver rewrites every entry with the whole-entry rewrite and starts again. After a host-bridge reset a frame of the cancelled work may still leave the MAC once. After a board reset it may not, but a frame can end whole just after the reset, because the transmit ODDRX1F cells are not reset and still send the byte that they captured before it. The PHY model reports such a frame one TXC edge after its last byte, when the driver has already restarted.

With ``cold_watch_us`` the host bridge marks the moment the link is active again after a cold restart. From then on, while the driver watches, every memory write, every record write and every interrupt other than the error interrupt fails the run, because the driver has posted nothing new and every queue was disabled. The failure names the ring slot that the write hit and decodes its entry. The driver rewrites its queues with the whole-entry rewrite only after the watch. After the watch a completion with ``ST_CANCELLED`` still fails, wherever it lands. The error interrupt is allowed, because the link-down pulse of the restart sets ERROR_STATUS bit4, and cancelled completions that meet a disabled queue set bit2. A watch of 65 us is longer than the slowest cold-restart sweep (58.5 us). A case with the key fails if no cold restart with queues in use was watched.

Every cold restart is also timed through a tap in ``tb_top``. It reports the cycle in which the link layer takes a cold status (``cold_start``), the end of the queue-manager sweep that follows, the fall of ``restarting`` and the entry into ACTIVE, and every completion that a transmit or receive engine hands to the completion writer with ``ST_CANCELLED``. The run prints one line per cold status with the core cycles to ACTIVE, the same time in microseconds, the cycles to the end of the sweep and to the end of the restart work, the cancelled completions of each kind with the number of completion queues they target, and the completion entries that the managers refused meanwhile. A refused entry is counted from the answers of the transmit and receive completion managers as the ENQUEUE count asked less the count granted, so it covers disabled, poisoned and full queues alike. A completion with ``ST_CANCELLED`` handed over after ACTIVE fails the run in every case.

With ``cold_active_limit_cycles`` each of these times is compared with the limit, the first start of the link included. With ``require_cancelled`` every cold restart after the traffic has started is judged at ACTIVE. With ``check_cold_drops`` the driver's reading of ``CPL_DROPS`` at each start that follows a restart with cancelled completions must equal the entries refused since the last core reset, and its rise across the restart must be at least the number cancelled. A case with any of the three keys fails if a cold status never reaches ACTIVE, if no cold restart during the traffic reaches ACTIVE, or, with ``check_cold_drops``, if no such start was judged.

Stalled consumers
~~~~~~~~~~~~~~~~~

A queue named in ``stall_consumer`` is read but never returned, so its entries stay in host memory and every entry past a full ring must be dropped. The scoreboard checks each entry that lands as usual. It accepts a missing transmit completion only once the model holds the completion queue full and the frame has left, and it then applies the dequeue, the complete and the short enqueue to the model, which marks the queue overflowed. The driver finds ring room for the transmit queues of that completion queue from their CONSUMER and STATUS registers. Every arm of a completion queue whose event queue is stalled owes one event. The driver arms such a queue again as soon as entries have landed behind the last arm, and an event that never lands is accepted only when the model holds the event queue full at the end. A host write into a slot of a stalled ring that holds an entry not yet returned fails the run. Behind every error interrupt the driver reads ERROR_STATUS, which must show bit2, and clears that bit. The final register check then compares PRODUCER, CONSUMER and STATUS, the overflowed bit included, with the model.

Frames sent to a starved receive queue after its descriptors are spoken for must show in RX_DROP_QUEUE of their port, and no frame of another queue of that port may go missing. The final reads compare CPL_DROPS and EVENT_DROPS with the completions and events that the model dropped on the stalled queues.

Running
-------

``tb/run.sh NAME`` builds the testbench into ``build/tb/sim`` once, with at most four jobs, runs ``tests/cases/NAME.txt`` and keeps the output in ``build/tb/NAME.log``. It prints progress every 50 us of simulated time and ends with the line ``N passed, N failed``. The run passes only when it exits with status 0 and that line shows no failure. ``tb/run.sh unit`` builds and runs the unit tests of the models, which need neither the RTL nor Verilator.

The design files come from ``flow/rtl.f``. The link-layer files that the list does not name yet are added from ``rtl/link``. Verilator runs with ``--timing -O2 --x-assign fast --x-initial fast``, and no tracing. A build from clean takes about 60 s of wall time on two jobs. A run covers about 30 us of simulated time per wall second on one core: ``smoke`` (338 us) takes 10 s and ``ci_short`` (469 us) 16 s. Under full load it is slower: ``full_64`` (4.9 ms) takes 171 s and ``full_1518`` (5.3 ms) 231 s.

Set ``TB_BUILD`` if you want to build and run in another folder, so that two people working in one tree do not share one binary (``TB_BUILD=build/mine tb/run.sh smoke``).

For a waveform, build a second binary with ``make -f tb/Makefile sim TRACE=1``, which goes to ``build/tb/sim_trace``, and run it with ``+waves=FILE.fst``, and ``+start_us=US`` to start late. The trace slows the run several times over. Three lighter traces print to the log instead: ``+qm_trace=M,Q`` every operation and answer of queue Q of manager M (0 transmit to 4 event), ``+mem_trace=ADDRESS,LENGTH`` every host write into that region (hexadecimal), and ``+engine_trace`` the parking state of the port 0 transmit engine at every grant, frame start, report, park and drain.

.. code-block:: sh

   tb/run.sh unit
   tb/run.sh ci_short
   tb/run.sh smoke link_errors stalls

Case files
~~~~~~~~~~

A case file holds one setting per line and ``#`` starts a comment. A line that does not parse fails the run. Times given with ``at`` count from the moment the driver has configured the queues. The driver holds the final register check until every step has run and ``settle_us`` has passed.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``name``, ``seed``, ``time_limit_us``, ``settle_us``
     - case name, random seed, simulated time limit, quiet time after the last step
   * - ``host_ppm``, ``fpga_ppm``, ``phy_ppm`` (six values)
     - clock offsets
   * - ``lane_skew_ps`` (17 values, or ``random MAX``)
     - skew of data lanes 0 to 15 and the frame lane
   * - ``ports``, ``tx_queues_per_port``, ``rx_queues_per_port``
     - ports in use and queues on each
   * - ``traffic_ports PORT ...``
     - the ports in use that send and receive frames, every port in use when not given. The others are set up and stay idle, and the rate and drop goals leave them out.
   * - ``tx_queue_stride``
     - distance between transmit queue numbers (after ``tx_queues_per_port``), 64 puts each queue in its own group
   * - ``tx_queue_base``
     - number of the first transmit queue, added to every transmit queue number
   * - ``tx_frames``, ``tx_length MIN MAX``, ``tx_batch``, ``tx_gap_cycles``, ``tx_bad_length_every``
     - transmit workload per queue
   * - ``tx_post_all``
     - 1 posts every transmit frame in the first posting round, a batch of ``tx_batch`` with one doorbell at a time in turn over the queues, as far as the rings and completion queues have room
   * - ``tx_doorbell_pace MIN MAX``
     - one descriptor per doorbell, in pairs whose second doorbell follows the first after MIN to MAX host cycles in turn, then a rest of 4 MAX + 200 cycles
   * - ``rx_frames``, ``rx_length MIN MAX``, ``rx_buffer``, ``rx_ifg_bytes``
     - receive workload per port, host buffer size, idle bytes between received frames (12 or more)
   * - ``rx_descriptors``
     - descriptors posted on each receive ring at the start, at most the smallest ring, a full ring when not given. The driver posts a new one for every completion.
   * - ``rx_headers tcp|udp``
     - received frames carry TCP or UDP headers with random addresses and ports, so the flow hash spreads them over the port's queues
   * - ``rx_feed_cycles``
     - host cycles (1 to 64, default 64) between the driver's looks at each PHY's receive backlog, which it tops up to two frames. At 64 a port receives at most one frame per 0.91 us (1.09 M frames/s). At 8 the PHYs send back to back, at line rate.
   * - ``tx_lengths``, ``rx_lengths``
     - frame lengths (14 to 1,518) taken in turn in place of the random length, over all queues or all ports of that direction
   * - ``tx_ring_log``, ``rx_ring_log``, ``cq_ring_log``, ``eq_ring_log`` (one or two values), ``use_events``
     - log2 ring sizes, spread from the first to the second value over the queues, and whether the driver arms its queues
   * - ``update_every``
     - entries the driver gathers before a receive doorbell or a slot return
   * - ``traffic_delay_us``
     - time after the configuration before any frame is posted or sent, so that register steps land first
   * - ``poll_reads CYCLES``, ``poll_target MANAGER QUEUE``
     - random reads of ``PRODUCER``, ``CONSUMER`` or ``STATUS`` about every CYCLES host cycles, of the targets named (``txq``, ``rxq``, ``txcq``, ``rxcq``, ``eq``) or else of every queue in use
   * - ``tx_latency_limit_us``
     - longest time from posting a descriptor to its frame on the wire
   * - ``read_latency CYCLES SPREAD``
     - host read latency
   * - ``short_completions MAX``
     - the host answers reads of up to MAX bytes (1 to 32) with short completions, and those due within 32 host cycles share a record packet
   * - ``require_pairs MANAGER FIRST SECOND LOW HIGH``
     - operation pairs (by name, or ``any``) at every gap from LOW to HIGH
   * - ``require_drain_doorbell LOW HIGH``
     - doorbells at every gap from LOW to HIGH after a draining dequeue
   * - ``require_arm_delay LOW HIGH``
     - arms in every 0.1 us bin from LOW to HIGH microseconds after a commit
   * - ``require_bridge_after_release CYCLES``
     - an eth_tx bridge access answered normally at most CYCLES after an eth_tx reset ended, and one answered ST_TIMEOUT during it
   * - ``require_count CHECK MIN``
     - at least MIN passes of the named check (spaces written as underscores), or of the host link counters ``host_duplicates``, ``host_naks``, ``host_replay_timeouts``, ``host_link_downs``, ``host_short_completions`` and ``host_shared_short_completions`` (short completions sent, and those sent in one record packet with another)
   * - ``require_rate tx|rx FRAMES_PER_SECOND``
     - frames per second on every port that carries frames, from the first tenth of its frames to the last. A transmit frame counts at its start on the wire. A received frame counts at the time its PHY started it, and only if it completed at the host, so frames the front end dropped lower the figure.
   * - ``limit_count CHECK MAX``
     - at most MAX passes of the named check
   * - ``limit_rx_drops MAX``
     - at most MAX received frames missing at the host on every port that carries frames, as the receive drop check settles them. The run prints each port's frames sent and their rate at the PHY, the frames delivered and dropped, RX_DROP_NO_BUFFER and RX_DROP_QUEUE.
   * - ``check_event_order``
     - 1 checks every event against the completions in host memory
   * - ``check_rx_timestamps FLAG [SKEW]``
     - 1 compares every receive stamp with the PTP time at the pins (below); SKEW in ns moves the expected time, to plant a latency fault
   * - ``check_every_rx_timestamp``
     - 1 fails the run if the stamp of any delivered frame could not be judged
   * - ``cold_watch_us US``
     - after a cold restart of the host bridge, the driver enables its old completion and event queues with their pointers kept as soon as the link is active, and for US microseconds fails every host write and every interrupt other than the error interrupt (below)
   * - ``own_completion_queues``
     - 1 gives every transmit and receive queue a completion queue of its own. Queue i of port p completes into completion queue p * count + i of its kind, where count is the queues per port, and every completion queue of port p raises its events in event queue p.
   * - ``cold_active_limit_cycles CYCLES``
     - every cold status must reach ACTIVE within CYCLES core cycles (below)
   * - ``require_cancelled COUNT``
     - a cold restart during the traffic must hand at least COUNT completions with ``ST_CANCELLED`` to the completion writer before ACTIVE
   * - ``check_cold_drops FLAG [SKEW]``
     - 1 compares ``CPL_DROPS`` at every start that follows a cold restart with cancelled work against the completions that the completion managers refused (below). SKEW moves the expected count, to plant a fault.
   * - ``tx_special_lengths``
     - descriptor lengths (0 to 65,535) taken in turn by every ``tx_bad_length_every``-th descriptor in place of 13 and 1,519. A legal length gets a buffer of that length.
   * - ``tx_checksum_every``
     - every n-th other descriptor asks for a checksum, in turn with the field at byte 24, on the last two bytes, across the end, at 255, and with the start at the end of the frame
   * - ``rx_runt_every``
     - a runt of 0 to 59 bytes with a good FCS follows every n-th received frame of a port, and RX_DROP_FCS must count it
   * - ``rx_buffer_guards``
     - 1 places 64 guard bytes before and after every receive buffer
   * - ``rx_queue_offset PORT OFFSET``
     - RX_QUEUE_OFFSET of that port, whose queues then run from OFFSET up to 1,023. Frames whose queue lies above 1,023 are sent too and must show in RX_DROP_QUEUE.
   * - ``require_progress WINDOW MIN``
     - from the first ``stall_consumer`` or ``starve_rx`` step, every queue in use that no such step names, and every port each way, must take at least MIN entries (completions, events or frames) within WINDOW microseconds. The transmit queues of a stalled completion queue count the descriptors that their CONSUMER and STATUS registers show completed.
   * - ``expect_failure TEXT``
     - the case plants a fault, and it passes only when a failure containing TEXT is reported with no failure before it. The run ends there.
   * - ``repair_bound_cycles CYCLES``
     - every packet with a flipped header (``flip_header``) must be accepted at most CYCLES core cycles after its first sending, each one counted as ``repair within the bound``. Toward the front end a packet counts as accepted when the acknowledge or nak that frees it reaches the host bridge, which is later than its acceptance, so the check is on the strict side. Toward the host it is timed from its first arrival at the host bridge to its acceptance there.
   * - ``require_line_rate tx|rx PPM``
     - on every port in use, the wire time of its frames (the bytes, the FCS, 8 bytes of preamble and the 12-byte gap, at 8 ns a byte) from the first tenth of its frames to the last, divided by the time they took, at least 1 - PPM / 1,000,000. Frames are timed as for ``require_rate``, so a port with frames of mixed sizes passes only if no frame was spaced wider than line rate.
   * - ``at US STEP ARGS``
     - a fault or register step, listed below

.. list-table::
   :header-rows: 1

   * - Step
     - Arguments
     - Action
   * - ``bit_errors``
     - count, lane
     - flips single bits on one lane (16 is the frame lane) while the link is active
   * - ``drop_flits``
     - count
     - replaces link-layer flits with idle flits
   * - ``flip_header``
     - header bit, count, direction
     - flips that bit in the next packet headers (tag at 102:96, length at 112:103), toward the front end (direction 0, the default), only in packets that the host bridge resends in a replay (1), or toward the host (2)
   * - ``credit_stall``
     - microseconds
     - the host advertises no new credit
   * - ``slow_reads``
     - cycles, spread
     - new host read latency
   * - ``retrain``
     - none
     - the host falls back to training
   * - ``stop_host_clock``
     - microseconds
     - the forwarded clock and lanes toward the front end stop
   * - ``host_reset``
     - none
     - the host bridge resets alone (cold restart)
   * - ``board_reset``
     - microseconds
     - ``rst_board_n`` is held low
   * - ``rx_clock_stop``
     - port, microseconds, hold
     - that PHY's receive clock stops and its partial frame is lost. With hold set the PHY starts no frame until the eth_rx reset of its port ends, and then starts one in the next receive cycle.
   * - ``eth_lock_loss``
     - microseconds
     - the lock output of the Ethernet PLL is held low, which resets eth_tx alone. Both PLLs take ``clk_ref``, so the reference of the Ethernet PLL cannot be stopped by itself.
   * - ``link_lock_loss``
     - microseconds
     - the lock output of the link PLL is held low, which resets every domain as a board reset does
   * - ``stop_both_link_clocks``
     - microseconds
     - the forwarded clock and lanes toward the front end stop, and the host stops sampling the front end's lanes for the same time
   * - ``time_pairs``
     - microseconds
     - reads of ``PTP_TIME_LOW`` and ``PTP_TIME_HIGH`` as pairs every 2 us, each pair no earlier than the one before and no more than 20 us plus the time between the answers later
   * - ``plant_collision``
     - 0 or 1
     - forces the next taken read of the descriptor store (0) or completion RAM (1) onto the word being written, for one cycle
   * - ``plant_gate_closed``
     - none
     - the gate tap reports set 0 of port 0 closed from then on
   * - ``gates_held``
     - port
     - from now until the driver sends a write to PTP_SET_HIGH, no frame of that port may start at the pins
   * - ``link_tx_restart``
     - none
     - ``link_tx_restart`` is forced high for one core cycle through ``tb_top``, which resets link_tx alone
   * - ``hold_acks``
     - microseconds
     - the host sends no acknowledge
   * - ``drop_fpga_packets``
     - count
     - the next packets from the front end are lost whole on their way to the host
   * - ``lose_fpga_packets``
     - none
     - every packet from the front end from the host's next expected number on is lost whole until a status flit of the front end shows its epoch flipped, so the host sends no nak and acknowledges none of them. From then on, every warm status exchange in which the front end owes packets must be followed by the packet that the host expects, before the front end sends training again.
   * - ``poll_register``
     - address, microseconds
     - 48 reads of the register are kept queued, enough to cover a read's round trip of up to 470 core cycles, each answered ST_OK or ST_TIMEOUT
   * - ``quiesce``
     - transmit queue, move, count, watch
     - once STATUS shows at least count descriptors outstanding: a ring write that must be refused, a disable, STATUS read until quiesced (bit1 must equal outstanding zero in every read, and one read must see work outstanding), then with move set the ring with its waiting descriptors moves to a new base, and the queue is enabled and rung again
   * - ``stall_consumer``
     - ``txcq`` or ``eq``, queue
     - the driver stops returning slots and arming on that queue but still reads its entries, so the queue fills and drops what follows (below)
   * - ``starve_rx``
     - receive queue
     - the driver posts no more descriptors to that queue and, once its descriptors are spoken for, still sends the frames that hash to it, each of which must be dropped into RX_DROP_QUEUE
   * - ``overrange_doorbell``
     - transmit queue
     - once the queue is idle, a doorbell one entry past a full ring, then ``PRODUCER`` checked with the model, ``ERROR_STATUS`` bit3 read and cleared
   * - ``write``
     - address, data
     - register write
   * - ``read``
     - address, value, mask
     - register read compared with a value under a mask
   * - ``check``
     - address, mask
     - register read compared with the model

Cases
~~~~~

The result column of the table below gives the run that added or last changed each case. The table after it gives every case run on commit ``94730cc``, the commit whose netlist was routed for both grades, each with its own seed, ten at a time from one build of ``tb/Makefile``. A result in the first table that says a case fails is its run on the RTL before the mend that the case was written for.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - What it checks
     - Finding
     - Result
   * - ``smoke``
     - short frames both ways on all six ports, clocks slightly apart
     - every frame, completion, event and final pointer
     -
     - pass, 258 checks
   * - ``ci_short``
     - 16 frames on each of two queues per port and 24 received frames per port, with a credit stall, slow and reordered reads, bit errors on a data lane and on the frame lane and a receive-clock stop, all within the first 45 us of traffic, PHYs at +-200 ppm and random lane skew
     - as smoke, under faults
     -
     - pass, 978 checks
   * - ``link_errors``
     - bit errors on data and frame lanes, dropped flits
     - replay hides every error from the layers above
     - DR15
     - pass, 676 checks
   * - ``stalls``
     - no posted credit for 40 us, reads 20 times slower and reordered
     - nothing lost or reordered, no deadlock
     - DR15
     - pass, 979 checks
   * - ``retrain``
     - host-initiated retrain, then errors on data lanes only
     - traffic continues after the retrain
     - DR14
     - pass, 471 checks
   * - ``link_down``
     - forwarded clock stopped for 60 us in mid-traffic, which resets link_rx and pulses the link_tx reset
     - warm restart, in-flight reads end with ``ST_LINK_DOWN``, posted writes land once, the host's flits are taken from the first cycle after the reset
     - DR12, DR13, DR19
     - pass, 529 checks
   * - ``cold_restart``
     - host bridge reset alone
     - link returns, queues disabled, nothing from before lands after
     - DR14
     - pass, 616 checks
   * - ``cold_late_writes``
     - port 0 alone, host reads answered after 43 us. Transmit queue 42 holds eight 1,000-byte descriptors and receive queue 0 four frames with their reads outstanding when the host bridge is reset 50 us into the traffic. As soon as the link is active the driver enables its old completion and event queues with their pointers kept, and watches them for 65 us before it sets up again
     - nothing from before the reset reaches the host once the link is active: no memory or record write, no interrupt other than the error interrupt, and no ``ST_CANCELLED`` completion at any later time
     - DR14
     - fails, 127 checks and 10 failures: 15.2 to 16.0 us after the link became active, transmit ring indices 1 to 7 and receive ring indices 2 to 4 land with ``ST_CANCELLED``, with two events and interrupt vector 16. Transmit index 0 and receive index 1 reach their completion queues ahead of the enables and are dropped
   * - ``cold_cancel_96_queues``
     - 16 transmit queues a port (96 in all) and 8 receive queues a port (48), each completing into its own completion queue, two 1,518-byte frames on every transmit queue, PHYs receiving back to back, host reads answered after about 20 us. The host bridge is reset 90 us into the traffic, reads are fast again 1 us later, and the driver watches the old queues for 150 us once the link is active before it sets up again
     - the cold status reaches ACTIVE within 5,376 core cycles (76.8 us, the bound of Warm and cold restart in the link-layer chapter) with at least 96 cancelled completions handed to the completion writer, ``CPL_DROPS`` and ``ERROR_STATUS`` after the restart as the interface chapter states, nothing from before the reset reaches the host, and the traffic completes after the new set-up
     - R3-4
     - pass on ``db5adab``, 2,972 checks: 74 transmit and 29 receive completions cancelled on 66 completion queues, ACTIVE 4,801 cycles (68.6 us) after the cold status, 699 cycles after the sweep. On ``94730cc`` the front end never left STATUS: the reads issued after the cold status waited for an active link, the transmit engines' flush waited for those reads and descriptor fetch took no request, so the run reached its time limit
   * - ``cold_rx_empty_mark``
     - port 3 alone receives 64-byte UDP frames at 0.73 M frames/s, spread by the hash over receive queues 624 and 625, with host reads answered after about 43 us. The host bridge is reset 20 us into the traffic, reads are answered after about 6 us from 1 us later, and the port receives 40 frames after the new set-up
     - no received frame dropped after the new set-up (``limit_rx_drops 0``), so no empty mark from before the reset holds a frame of a refilled queue
     -
     - fails on ``2ad0993``, 216 checks and 1 failure: after the new set-up 2 frames of queue 624 are dropped into RX_DROP_QUEUE behind the first one, which went out as the probe of an empty mark. A build with the port-3 engine's requests and answers printed showed a batch of two frames of queue 624 gathering at the ``cold_restart`` pulse with four requests in flight, its request sent 17 cycles after the pulse and answered with count 0 and ST_DISABLED about 1,000 cycles later. Passes with the receive engine of ``79af1f9`` (225 checks). Seeds 22, 23 and 24 give the same outcome on both engines, with 1 to 4 frames dropped on ``2ad0993`` Passes on ``529a54e`` with 225 checks, 40 frames delivered and none dropped.
   * - ``cold_active_limit_planted``
     - as ``cold_late_writes`` with ``cold_active_limit_cycles`` 4,096
     - the limit check fails
     -
     - pass, the check reported the first start of the link at 4,142 cycles
   * - ``cold_cancel_count_planted``
     - as ``cold_late_writes`` with ``require_cancelled`` 96
     - the cancellation count fails
     -
     - pass, the check reported 11 cancelled completions on 2 completion queues
   * - ``cold_drops_planted``
     - as ``cold_late_writes`` with the expected ``CPL_DROPS`` moved by one
     - the drop check fails
     -
     - pass, the check reported ``CPL_DROPS`` 11 against 12 expected
   * - ``phy_drift``
     - PHYs at +200 and -200 ppm, long frames
     - no frame lost or damaged across the clock offsets
     - DR21
     - pass, 1,046 checks
   * - ``rx_clock_stop``
     - receive clocks stop in mid-frame on several ports
     - partial frames never reach the host, later frames whole
     - DR20
     - pass, 506 checks
   * - ``dr1_qm_pairs``
     - traffic on two transmit queues and one receive queue per port, random reads of receive completion queue 0 and event queue 0, back-to-back register writes on queue 200 of each manager
     - operation pairs at every gap of 0 to 8 idle cycles in all five managers (monitor), every result against the model
     - DR1
     - pass, 32,472 checks
   * - ``dr3_doorbell_after_drain``
     - pairs of one-descriptor doorbells on two ports, the second at a swept spacing
     - a doorbell 0 to 12 idle cycles after the draining dequeue at every gap (monitor), every frame sent within 25 us of being posted
     - DR3
     - pass, 4,027 checks
   * - ``dr4_arm_race``
     - one descriptor per doorbell on 16-entry completion and event queues while the driver arms again
     - arms in every 0.1 us bin from 0 to 2 us after a commit (monitor), one event per arm, one interrupt per event-queue arm, no arm left without its event
     - DR4
     - pass, 6,155 checks
   * - ``dr6_ring_end``
     - rings of 4, 8 and 16 entries wrapped many times, batches of three, frames longer than their buffers
     - reads inside a ring or buffer, writes inside a slot or buffer, guard words unchanged, truncation status
     - DR6, DR24
     - pass, 2,097 checks
   * - ``dr7_ring_full``
     - four-entry rings filled exactly by each doorbell, then a doorbell one past a full ring on an idle queue
     - full rings drain, producer kept, ``ERROR_STATUS`` bit3, the error interrupt, nothing sent twice
     - DR7
     - pass, 569 checks
   * - ``dr9_reconfigure``
     - quiesce step on transmit queue 0 with at least four descriptors out, ring moved to a new base
     - ring write refused while enabled, quiesced exactly at zero outstanding, work seen in flight, the rest sent from the new ring
     - DR9
     - pass, 881 checks
   * - ``dr11_reset_mid_traffic``
     - board reset for 3 us in mid-traffic, which resets every domain
     - nothing old sent after the reset, a frame cut on the wire accepted once, no queue-manager request during the reset, the first doorbells after the sweep work
     - DR11
     - pass, 577 checks
   * - ``dr16_header_flips``
     - bit flips in header tag and length fields, toward the front end and toward the host, and one packet flipped again in its replay after the nak
     - header CRC stops them, replay repairs them, at least one host replay-timer expiry, every flipped packet accepted within the worst repair time of the link-layer chapter (800 cycles)
     - DR16
     - pass, 862 checks, 14 packets repaired in 17 to 584 cycles, one host replay-timer expiry
   * - ``dr16_repair_bound_planted``
     - as ``dr16_header_flips`` with a repair bound of 50 cycles
     - the repair check fails
     -
     - pass, the check reported a packet repaired in 79 cycles
   * - ``warm_replay_once``
     - forwarded clock stopped twice with arm writes and doorbells unacknowledged
     - each delivered write takes effect once, no receive buffer written past its frame
     - R2-1
     - pass, 787 checks
   * - ``cex_warm_renumber``
     - host holds its acks, then the forwarded clock stops for 40 us
     - packets delivered but unacknowledged are not delivered again, and the run shows such packets at the stop
     - R2-1, DR12
     - pass, 850 checks
   * - ``cex_held_acks``
     - host holds its acks for 30 us and two packets from the front end are lost
     - the front end's replay timer resends, the host drops the copies (at least one)
     - DR15
     - pass, 911 checks
   * - ``cex_unsent_read``
     - no new credit while the forwarded clock stops
     - read tags free after the warm restart, traffic finishes
     - DR13
     - pass, 1,072 checks
   * - ``cex_epoch_wrap``
     - host reads held for 600 us across two link downs
     - the front end drops completions from two epochs back, no stale frame data, at least one such completion sent
     - DR13
     - pass, 410 checks
   * - ``quiesce_parked``
     - port 0 alternates 20 us slots of set 0 and set 1, transmit queue 0 in set 1, quiesce step with frames parked
     - quiesced exactly at zero outstanding, parked frames included, every frame completes
     - R2-2, DR5
     - pass, 1,041 checks
   * - ``parked_order``
     - transmit queues 0 and 64 of port 0 in sets 0 and 1, 15 us slots
     - per-queue order across parking, every frame completes
     - R2-4, DR5
     - pass, 1,130 checks
   * - ``reset_eth_tx``
     - Ethernet PLL lock held low for 20 us in mid-traffic, register reads kept queued across it
     - ST_TIMEOUT during the reset, a normal answer soon after it ends, frames the MACs held complete, traffic goes on
     - DR22, DR23
     - pass, 2,872 checks, 92 accesses answered ST_TIMEOUT, a normal answer 11 cycles after the reset ended
   * - ``reset_eth_rx``
     - receive clock stops in mid-frame on four ports, the next frame starts in the first receive cycle after each eth_rx reset
     - partial frames lost, the first frame after each reset arrives whole
     - DR20, DR22
     - pass, 720 checks
   * - ``full_64``
     - 64-byte frames both ways on all six ports, each PHY topped up every 64 host cycles (about 1.09 M frames/s offered per port)
     - at least 1,000,000 frames/s per port each way
     - DR2
     - pass on ``94730cc``: transmit 1,003,197 to 1,004,115 frames/s per port, receive 1,072,523 to 1,075,040 frames/s
   * - ``full_64_line_rate``
     - as ``full_64`` with ``rx_feed_cycles 8``, so the PHYs send back to back at line rate (1,488,095 frames/s per port)
     - at least 1,000,000 frames/s per port each way
     - DR2
     - pass on ``f5681c9``: transmit 1,107,370 to 1,109,031 frames/s per port, receive 1,057,900 to 1,081,141 frames/s, link toward the host busy 89.9 %
   * - ``full_64_both_line_rate``
     - 64-byte frames both ways at line rate on all six ports. Each PHY sends 700 frames back to back into one receive queue with 1,000 posted 128-byte buffers on a 1,024-entry ring, four transmit queues a port with 256-entry rings get 175 frames each, all posted at the start (``tx_post_all``), and every completion queue holds 8,192 entries. Host reads take 140 to 160 cycles
     - at least 1,000,000 frames/s per port each way, the receive rate over the time the PHYs send
     - DR2
     - fails on ``2ad0993``, 15,681 checks and 1 failure: transmit 1,222,841 to 1,228,669 frames/s per port, receive 987,492 to 990,535 frames/s, 479 to 482 of the 700 frames of each port delivered and 218 to 221 counted in RX_DROP_NO_BUFFER, link toward the host busy 92.6 % of its flit times. The run covers 1,016 us and takes 28 s of wall time. Passes on ``529a54e``, 16,010 checks: transmit 1,092,499 to 1,094,020 frames/s per port, receive 1,110,313 to 1,112,034 frames/s, 534 to 536 of the 700 frames of each port delivered, link toward the host busy 90.0 %
   * - ``full_512``
     - 512-byte frames both ways at line rate on all six ports
     - 234,962 frames/s per port each way (line rate, clocks without offset)
     -
     - fails on transmit: 234,522 frames/s on every port, one byte time per frame longer than line rate. Receive carries 234,962 frames/s on every port with no frame dropped
   * - ``full_mixed``
     - frames of 512 to 1,518 bytes (uniform) both ways at line rate on all six ports
     - every port at its frames' own line time less 1 ppm, each way (``require_line_rate``)
     -
     - fails on transmit: 0.99902 to 0.99905 of line rate on every port, one byte time per frame. Receive at line rate on every port with no frame dropped
   * - ``full_1518``
     - 1,518-byte frames both ways at line rate on all six ports
     - at least 81,266 frames/s per port each way (line rate less 100 ppm)
     -
     - fails on transmit: 81,222 frames/s on every port, one byte time per frame longer than line rate. Receive carries 81,274 frames/s on every port with none of its 400 frames dropped
   * - ``dr2_rx64_four_queues``
     - 64-byte UDP frames with random addresses and ports at 1,000,000 frames/s (53-byte gap) into port 2 alone, spread by the hash over four receive queues (RX_HASH_MASK 3, RX_QUEUE_OFFSET 300) with 500 posted 128-byte buffers each
     - every frame delivered (``limit_rx_drops 0``)
     - DR2
     - fails: 95 of 200 frames delivered, the other 105 counted in RX_DROP_NO_BUFFER. With one receive queue on the port all 200 arrive
   * - ``dr2_rx512_four_queues``
     - 512-byte frames both ways at line rate on all six ports, 30 received TCP frames a port with random addresses and ports over four receive queues with 60 posted buffers each
     - no received frame dropped (``limit_rx_drops 0``)
     - DR2
     - fails: 11 of 180 received frames dropped (0 to 3 a port), all counted in RX_DROP_NO_BUFFER. With one receive queue a port none is dropped
   * - ``dr2_tx64_frame_per_queue``
     - 64-byte frames from 24 transmit queues a port (144) on four-entry rings, each queue given one frame with its own doorbell, in two rounds
     - at least 1,000,000 frames/s per port
     - DR2
     - fails: 0.597 to 0.613 M frames/s per port, every frame and completion correct
   * - ``reset_eth_tx_5us``
     - as ``reset_eth_tx`` with a 5 us lock loss
     - as ``reset_eth_tx``
     - DR22, DR23
     - fails: the closest access answered normally comes 218 core cycles after the reset ended (40 asked), 19 accesses answered ST_TIMEOUT
   * - ``reset_link_pll``
     - link PLL lock held low for 3 us in mid-traffic
     - as ``dr11_reset_mid_traffic``, counters restart from zero
     - DR11
     - pass, 665 checks
   * - ``dr17_outage_under_load``
     - forwarded clock stopped for 1 ms with 64-entry transmit rings backlogged
     - at most 96 transmit completions with ``ST_LINK_DOWN`` (41 seen), the rest sent after the warm restart
     - DR17
     - pass, 3,998 checks
   * - ``dr19_both_clocks``
     - both link clocks stopped for 60 us at once
     - both ends train again and the traffic finishes
     - DR19
     - pass, 552 checks
   * - ``dr25_counters_across_resets``
     - receive clocks of two ports stopped, PTP time set 45 us short of a carry into its high word
     - counters hold their counts across the eth_rx resets, no torn PTP time pair across the carry
     - DR25
     - pass, 650 checks, 33 time pairs, one across the carry
   * - ``slot_close_pins``
     - port 0 with two sets in alternating 30 us slots, 1,518-byte backlogs on queues 0 and 64
     - no frame of a closed set starts more than 12.3 us after a close, at least eight closes
     - DR5
     - pass, 531 checks, 168 gate changes to closed, no frame of a closed set started after a close
   * - ``slot_close_planted``
     - as ``slot_close_pins`` with ``plant_gate_closed`` at 200 us
     - the slot check fails
     -
     - pass, the check reported a frame 402 us after the planted close
   * - ``quiesce_order``
     - transmit queue 0 disabled with four descriptors out, STATUS read every 16 host cycles, 30 us watch
     - quiesced never seen before host memory holds the completions
     - DR9
     - pass, 939 checks, quiesced seen with 4 completions in host memory and none later
   * - ``arm_order``
     - one descriptor per doorbell on 16-entry completion and event queues, with the event-order check
     - arms in every 0.1 us bin from 0 to 2 us after a commit, no event ahead of its completions
     - DR4
     - pass, 8,336 checks, at least 3 arms in every bin
   * - ``event_order_faults``
     - ``ci_short`` with the event-order check
     - no event ahead of its completions
     - DR4
     - pass, 1,093 checks
   * - ``dr21_rx_timestamps``
     - receive stamps at the pins on six ports, a runt after every third frame, a receive clock stop in mid-frame on port 2 with the next frame in the first cycle after the reset, port 1 at +200 ppm, the low word of the time wrapping in the run
     - every receive stamp within 4 ns of the time at the pins, runts counted in RX_DROP_FCS
     - DR21
     - pass, 1,130 checks, 240 stamps judged, error -3.97 to +3.99 ns, the frame that ended just before the clock stop delivered
   * - ``dr21_timestamp_planted``
     - as ``dr21_rx_timestamps`` with the expected stamps moved by 8 ns
     - the timestamp check fails
     -
     - pass, the check reported the first stamp of port 0 at -8.00 ns
   * - ``rx_stamps_overload``
     - 64-byte frames both ways on all six ports, the PHYs receiving at line rate (``rx_feed_cycles`` 8) into one queue of 1,024 buffers per port, 240 received and 240 sent frames per port
     - every delivered frame stamped within 4 ns of its own delimiter time, every delivered stamp judged, frames missing at the host counted in RX_DROP_NO_BUFFER or RX_DROP_QUEUE
     - DR21
     - fails, 6,858 checks and 38 failures: 5 to 7 delivered frames per port complete with ``ST_OK`` and a stamp of 0, from frame 195 or 196 of each port on (about 130 us after the first frame), 28 of them right after a dropped frame. The other 1,153 stamps pass, and the drop counters account for the 249 frames missing at the host
   * - ``dr23_lock_loss_gates``
     - Ethernet PLL lock loss for 5 us while port 0 runs two 20 us slots, port 1 without a schedule, the time set again 50 us later
     - PTP time invalid and ERROR_STATUS bit5 after the loss, the error interrupt, no frame of port 0 started at the pins before the new time is sent, time valid and port 0 sending again after it
     - DR23
     - pass, 879 checks, no frame of port 0 started before the time was sent, 58 after it, error interrupt seen, STATUS bit2 as specified. Transmit queue 0 sends its parked ring indices 0 to 7 first and then completes indices 8 and 9, which were in the MAC at the loss, with ST_TX_ERROR
   * - ``dr23_gates_planted``
     - lock loss as in ``dr23_lock_loss_gates`` without a schedule, the held-closed check put on port 1
     - the held-closed check fires
     -
     - pass, caught a frame of port 1 5.6 us after the loss
   * - ``dr24_out_of_range``
     - transmit descriptor lengths 0, 13, 14, 1,518, 1,519 and 65,535, checksum fields inside, on the last two bytes, across the end and past the frame, 256-byte receive buffers with guard bytes, port 2 with RX_QUEUE_OFFSET 1,022 and a two-bit hash mask
     - ST_BAD_LENGTH and ST_BAD_OFFSET with nothing sent or read, legal boundary lengths sent, ST_TRUNCATED with no byte written past a buffer, frames above queue 1,023 counted in RX_DROP_QUEUE, guard words and final registers unchanged
     - DR24
     - pass, 658 checks
   * - ``dr8_stalled_consumers``
     - two transmit and two receive queues on all six ports, 16-entry completion and 4-entry event queues. Thirty microseconds into the traffic transmit completion queue 1 and event queue 2 are stalled and receive queue 9 (port 4) is starved, all at once
     - the stalled queues fill and then drop, with the overflowed bit, ERROR_STATUS bit2 and the error interrupt, every other queue and port moves in the 60 us after the stalls (``require_progress``), all frames complete, frames for the empty ring in RX_DROP_QUEUE, final registers against the model
     - DR8
     - fails: every other queue and port moves (6 to 41 entries in the window), 133 completions and 217 events are dropped on the full queues, and CPL_DROPS and EVENT_DROPS match the model. Port 4 counts 51 of the 54 frames sent to its empty ring in RX_DROP_QUEUE and 4 frames in RX_DROP_NO_BUFFER, and 1 frame of its receive queue 8 is lost, while no other port loses a frame. Before the empty-queue mark and the drop of a whole zero-grant request these were 44 of 56, 22 and 10. The remaining drops happen while the last descriptors of queue 9 are still being fetched, before its first empty answer, when the frame table is full of frames that wait behind one outstanding request
   * - ``dr8_progress_planted``
     - as ``dr8_stalled_consumers``, with transmit completion queue 3 disabled at the same moment while the case still expects progress on it
     - the progress check names it
     -
     - pass, the check reported txq 6 (2), txq 7 (1) and txcq 3 (3) entries in the window
   * - ``reset_link_tx``
     - link_tx reset alone, twice in mid-traffic, through a forced ``link_tx_restart`` pulse
     - every packet lost in the transmit FIFO recovered by replay, traffic finishes
     -
     - pass, 1,126 checks, link_tx in reset for 382 ns each time, two CRC errors seen by the host after each
   * - ``ram_collision_planted``
     - a collision forced in the descriptor store
     - the collision check fires
     -
     - pass, caught at core cycle 23,143 (word 32)
   * - ``ram_collision_planted_cpl``
     - a collision forced in the completion RAM
     - the collision check fires
     -
     - pass, caught at core cycle 23,215 (word 32)
   * - ``link_short_completion``
     - transmit queues 3 and 4 of port 0, first one descriptor of a 30-byte frame on queue 3, then frames of 14 to 32 bytes and of 257 to 288 bytes, read latency without spread, every read of 32 bytes or less answered with a short completion
     - every frame byte for byte with its completion, at least 25 short completions and two sharing a record packet
     -
     - fails: frames whose last read is 17 to 32 bytes long leave with the bytes past the 16th of that read wrong and complete with ST_OK (the 30-byte frame with bytes 16 to 29 zero), one with a 32-byte last read completes with ST_BAD_LENGTH, and two frames never complete, so the run reaches its time limit. With ``short_completions 16`` the same frames pass (199 checks).
   * - ``link_write_padding``
     - receive queue 5 on port 0 with 2,048-byte buffers, five frames of 1,024 bytes that fill the port's region of the receive buffer once, then frames of 60 and 77 bytes
     - flit format of every packet, every frame and completion
     -
     - fails: the memory writes of the 60-byte and 77-byte frames carry 4 and 3 non-zero bytes past their payload
   * - ``link_down_after_retrains``
     - 8 frames of 60 to 700 bytes on each of six transmit queues, every packet from the front end lost 3 us into the traffic (``lose_fpga_packets``) until the front end goes down at its third retrain
     - the front end resends from the host's next expected number after each warm restart, its epoch flips, every frame and completion reaches its end
     -
     - fails: the front end resends after the two warm restarts before its link down. After the link down its status is warm and flips the epoch, but it sends none of the 32 packets it owes and trains again 0.8 us after its status, at every later exchange too, so no frame completes before the time limit

The run prints the link use toward and from the host while traffic runs, counted in flits that are neither idle nor skip against all flit times. On ``94730cc`` the figures were 96.3 and 83.3 % in ``full_64`` (the same on ``db5adab``), 86.7 and 85.8 % in ``full_512``, 83.4 and 83.6 % in ``full_mixed`` and 82.3 and 83.0 % in ``full_1518``. They include the acknowledge and credit flits and the start and end of each run.

.. list-table:: Top-level cases on 94730cc
   :header-rows: 1

   * - Case
     - Checks passed
     - Checks failed
     - Result
   * - ``arm_order``
     - 11,432
     - 0
     - pass
   * - ``cex_epoch_wrap``
     - 486
     - 0
     - pass
   * - ``cex_held_acks``
     - 1,147
     - 0
     - pass
   * - ``cex_unsent_read``
     - 1,183
     - 0
     - pass
   * - ``cex_warm_renumber``
     - 1,019
     - 0
     - pass
   * - ``ci_short``
     - 1,199
     - 0
     - pass
   * - ``cold_late_writes``
     - 126
     - 0
     - pass
   * - ``cold_restart``
     - 725
     - 0
     - pass
   * - ``dr11_reset_mid_traffic``
     - 726
     - 0
     - pass
   * - ``dr16_header_flips``
     - 863
     - 0
     - pass
   * - ``dr16_repair_bound_planted``
     - 5
     - 0
     - pass
   * - ``dr17_outage_under_load``
     - 4,078
     - 0
     - pass
   * - ``dr19_both_clocks``
     - 583
     - 0
     - pass
   * - ``dr1_qm_pairs``
     - 38,605
     - 0
     - pass
   * - ``dr21_rx_timestamps``
     - 1,125
     - 0
     - pass
   * - ``dr21_timestamp_planted``
     - 9
     - 0
     - pass
   * - ``dr23_gates_planted``
     - 207
     - 0
     - pass
   * - ``dr23_lock_loss_gates``
     - 884
     - 0
     - pass
   * - ``dr24_out_of_range``
     - 648
     - 0
     - pass
   * - ``dr25_counters_across_resets``
     - 678
     - 0
     - pass
   * - ``dr2_rx512_four_queues``
     - 934
     - 0
     - pass
   * - ``dr2_rx64_four_queues``
     - 541
     - 0
     - pass
   * - ``dr2_tx64_frame_per_queue``
     - 1,420
     - 0
     - pass
   * - ``dr3_doorbell_after_drain``
     - 3,815
     - 0
     - pass
   * - ``dr4_arm_race``
     - 8,000
     - 0
     - pass
   * - ``dr6_ring_end``
     - 2,613
     - 0
     - pass
   * - ``dr7_ring_full``
     - 649
     - 0
     - pass
   * - ``dr8_progress_planted``
     - 1,253
     - 0
     - pass
   * - ``dr8_stalled_consumers``
     - 5,053
     - 0
     - pass
   * - ``dr9_reconfigure``
     - 963
     - 0
     - pass
   * - ``event_order_faults``
     - 1,378
     - 0
     - pass
   * - ``full_1518``
     - 9,761
     - 0
     - pass
   * - ``full_512``
     - 14,561
     - 0
     - pass
   * - ``full_64``
     - 57,567
     - 0
     - pass
   * - ``full_64_line_rate``
     - 51,862
     - 1
     - fails, listed miss
   * - ``full_mixed``
     - 7,361
     - 0
     - pass
   * - ``link_down``
     - 588
     - 0
     - pass
   * - ``link_down_after_retrains``
     - 362
     - 0
     - pass
   * - ``link_errors``
     - 824
     - 0
     - pass
   * - ``link_short_completion``
     - 199
     - 0
     - pass
   * - ``link_write_padding``
     - 84
     - 0
     - pass
   * - ``parked_order``
     - 1,267
     - 0
     - pass
   * - ``phy_drift``
     - 1,120
     - 0
     - pass
   * - ``quiesce_order``
     - 1,249
     - 0
     - pass
   * - ``quiesce_parked``
     - 1,128
     - 0
     - pass
   * - ``ram_collision_planted``
     - 3
     - 0
     - pass
   * - ``ram_collision_planted_cpl``
     - 33
     - 0
     - pass
   * - ``reset_eth_rx``
     - 776
     - 0
     - pass
   * - ``reset_eth_tx``
     - 3,030
     - 0
     - pass
   * - ``reset_eth_tx_5us``
     - 2,933
     - 0
     - pass
   * - ``reset_link_pll``
     - 698
     - 0
     - pass
   * - ``reset_link_tx``
     - 1,116
     - 0
     - pass
   * - ``retrain``
     - 540
     - 0
     - pass
   * - ``rx_clock_stop``
     - 550
     - 0
     - pass
   * - ``rx_stamps_overload``
     - 6,985
     - 0
     - pass
   * - ``slot_close_pins``
     - 434
     - 0
     - pass
   * - ``slot_close_planted``
     - 40
     - 0
     - pass
   * - ``smoke``
     - 308
     - 0
     - pass
   * - ``stalls``
     - 1,046
     - 0
     - pass
   * - ``warm_replay_once``
     - 917
     - 0
     - pass

On ``db5adab``, which changes only the drain after a cold restart, the 59 cases that are not ``full_*`` runs were run again from one build of ``tb/Makefile``, three at a time, and all pass, ``cold_cancel_96_queues`` and the three planted ``cold_*`` cases included. ``full_64``, ``full_512``, ``full_mixed`` and ``full_1518`` pass with the same frame rates as on ``94730cc``, port for port, and the same link use, and ``full_64_line_rate`` fails as it does there (receive 841,992 to 843,320 frames/s per port, transmit 1,345,460 to 1,348,883).

On ``f5681c9``, where the receive engine skips the hash of frames that the MAC marked bad, the same 59 cases were run again from one build of ``tb/Makefile``, three at a time, and all pass. ``full_64``, ``full_512`` and ``full_mixed`` pass with the same frame rates as on ``94730cc``, port for port, and the same link use. ``full_64_line_rate`` now passes (53,902 checks), with the rates in the case table above. ``full_1518`` was not run on ``f5681c9``.

On ``529a54e``, which joins that change with the receive engine's handling of a cold restart (no request for cancelled frames, no empty mark from the answers to requests in flight at it), the 60 cases that are not ``full_*`` runs pass under coverage (``JOBS=3 SIMS=3 flow/coverage.sh``, 733 s of runs), ``cold_rx_empty_mark`` included with 225 checks. ``full_64``, ``full_512``, ``full_mixed``, ``full_1518`` and ``full_64_line_rate`` pass with the same frame rates as on ``f5681c9`` and ``94730cc``, port for port, and the same link use, and ``full_64_both_line_rate`` passes with the rates in the case table above.

On ``5841e87``, which takes the reset off the data registers of every unit (clock and reset plan, Resets), the 60 cases that are not ``full_*`` runs pass under coverage (``JOBS=3 SIMS=3 flow/coverage.sh``), and the log of every case, the six ``full_*`` runs included, is identical line for line to that of ``2df5912``, whose RTL is that of ``21d66f2``, once the wall-clock figures are left out. The rates in the README are therefore those of both commits.

Registers without a reset start at 0 in these runs, the value that their reset gave them before, so the same 60 cases were also run from a build with ``--x-initial unique`` and ``+verilator+rand+reset+2 +verilator+seed+7``, which starts every variable at a random value. The logs of ``5841e87`` and of ``2df5912`` built the same way are identical for all 60 cases. Both builds fail in every case before the first reset, because the random MAC state sends frames with a bad preamble, so these runs are compared with each other and never judged alone. With the transmit engine's ``scan_index``, whose reset value the first grant uses, planted without its reset, ``ci_short``, ``stalls`` and ``dr2_tx64_frame_per_queue`` differ from the reference.

The CI subset is ``ci_short``. The other cases are run by hand or at a release.

Domain resets
~~~~~~~~~~~~~

Each domain reset of the design is tested alone and in mid-traffic, with an access as close to the end of the reset as the pins allow. The monitor logs every reset window and fails the run if a queue manager takes a request during the core reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Case
     - How it is caused
     - Access after the reset ends
   * - core (all domains)
     - ``dr11_reset_mid_traffic``
     - ``rst_board_n`` low for 3 us
     - The link does not leave training before the queue-state sweep has ended, so the first access from the pins is the driver's first read after the link is active. The monitor reports the core cycles from the release to the first queue-manager operation. A request in the first open cycle itself is covered by the ``reset`` test of the queue-manager testbench.
   * - link_rx, with a link_tx pulse
     - ``link_down``, ``cex_warm_renumber``, ``cex_unsent_read``, ``cex_epoch_wrap``
     - forwarded clock stopped
     - The host sends flits on every unit interval, so the receive lanes carry data from the first cycle after the reset ends.
   * - eth_tx
     - ``reset_eth_tx``
     - lock of the Ethernet PLL held low through a force in ``tb_top``, because both PLLs take ``clk_ref``
     - A 20 us lock loss, so that the driver's writes after the first error completions are over before it ends, and 48 reads of ``PTP_INCREMENT`` queued through it. The monitor requires ST_TIMEOUT during the reset and an access answered normally at most 40 core cycles after it ends.
   * - core (all domains), link PLL
     - ``reset_link_pll``
     - lock of the link PLL held low for 3 us through a force in ``tb_top``
     - As for the board reset.
   * - eth_tx, 5 us
     - ``reset_eth_tx_5us``
     - as ``reset_eth_tx``
     - As ``reset_eth_tx``, with the 5 us loss that the specification names.
   * - link_tx alone
     - ``reset_link_tx``
     - ``link_tx_restart`` forced high for one core cycle through ``tb_top``. The design raises it only when the receive clock is lost, which also resets link_rx, so no pin resets link_tx alone.
     - link_tx has no register port. The core writes flits into the transmit FIFO in every cycle, so the first cycle after the reset ends carries a flit, and the host must receive every packet.
   * - link_rx and link_tx on both ends
     - ``dr19_both_clocks``
     - forwarded clock stopped and the host deaf to the front end's lanes
     - As for ``link_down``.
   * - eth_rx0 to eth_rx5
     - ``reset_eth_rx``, ``rx_clock_stop``, ``ci_short``
     - PHY receive clock stopped
     - With the hold argument of ``rx_clock_stop`` the PHY starts its next frame in the first receive cycle after the tap sees the reset end, and the frame must arrive whole.

Unit tests
----------

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``test_model``
     - SECDED shape, every single error corrected and double errors detected on random words, entry layout, ring arithmetic (exact fill, over-range and backward doorbells, split at the ring end, overflow, arm), injection and poison, scheduler order and masking, host-memory formats, Ethernet CRC check value, Toeplitz values of the RSS verification suite, scoreboard catching a wrong frame and an unexpected completion, and at a full reset accepting once a frame whose last byte started before it while failing a frame that was not outstanding or that ended later
   * - ``test_host``
     - CRC-16 and CRC-32 check values and a bitwise cross-check, record and packet formats, two link ends over a channel with latency (clean, bit errors and dropped flits, credit stall, retrain and link down, host-bridge cold reset), transaction layer records, lane serializer and deserializer lock and loss of lock
   * - ``test_phy``
     - one PHY's receive stream captured by another at -200 and +200 ppm, FCS check, 12-byte gap, abort of a partial frame

Release checks
--------------

Three stages of the release flow judge the testbench itself: line coverage of the RTL, the ``smoke`` case on the synthesized netlist, and a four-state run in Icarus. The chapter Release flow describes how each runs. On the RTL of ``94730cc`` each was run through the release script on a machine that was also routing twelve layouts, with the commands below.

.. code-block:: sh

   JOBS=3 bash flow/release.sh --only coverage,four_state
   bash flow/synth.sh
   JOBS=2 bash flow/release.sh --only gate

Coverage
~~~~~~~~

The coverage run on ``de380cd`` (the RTL of ``94730cc``) took the 55 cases in ``tests/cases`` that have a ``name`` line and are not ``full_*`` runs, three at a time, through ``flow/release.sh --only coverage``. Every case passed, and the runs took 646 s. The merged data covers 6,014 of 6,227 line points (96.6 %), so the 90 % target is met and the stage passes. On ``db5adab`` ``JOBS=2 SIMS=2 flow/coverage.sh`` ran the 59 such cases, and all passed. They cover 6,022 of 6,233 line points (96.6 %), and the runs took 1,636 s. On ``529a54e`` ``JOBS=3 SIMS=3 flow/coverage.sh`` ran the 60 cases, every one passed, and the merged data covers 6,028 of 6,244 line points (96.5 %).

.. list-table::
   :header-rows: 1

   * - Unit
     - Points
     - Hit
     - Percent
   * - ``rtl/common``
     - 215
     - 210
     - 97.7
   * - ``rtl/dma``
     - 495
     - 488
     - 98.6
   * - ``rtl/engine``
     - 1,858
     - 1,839
     - 99.0
   * - ``rtl/link``
     - 1,563
     - 1,509
     - 96.5
   * - ``rtl/mac``
     - 632
     - 585
     - 92.6
   * - ``rtl/ptp``
     - 314
     - 310
     - 98.7
   * - ``rtl/qm``
     - 477
     - 441
     - 92.5
   * - ``rtl/sched``
     - 199
     - 199
     - 100.0
   * - ``rtl/top``
     - 474
     - 433
     - 91.4
   * - total
     - 6,227
     - 6,014
     - 96.6

The largest blocks that no case reached in the earlier run on ``f271710`` are listed below, from its ``build/coverage/summary.txt``. They were not read again on this run.

.. list-table::
   :header-rows: 1

   * - Points
     - Lines
     - Block
   * - 30
     - ``lnic_link_crc_pkg.sv`` 9 to 56
     - ``crc32_serial`` and the table functions, which Verilator evaluates while it elaborates, so they never run in simulation
   * - 20
     - ``lnic_mdio.sv`` 98 to 125
     - the MDIO shift sequence of a read
   * - 18
     - ``lnic_secded_encode.sv`` 10 to 38
     - ``positions()``, a constant function as above
   * - 10
     - ``lnic_mdio.sv`` 87 to 96
     - the start of an MDIO command
   * - 9
     - ``lnic_secded_correct.sv`` 12 to 21
     - ``positions()``, a constant function
   * - 7
     - ``lnic_mac_delay_control.sv`` 44 to 51
     - the stepping states, which only a non-zero delay setting reaches
   * - 7
     - ``lnic_group_regs.sv`` 49 to 55
     - the two-cycle read of a group-set register, which no case reads
   * - 7
     - ``lnic_regs.sv`` 575 to 581
     - reads of the seven global registers from ``ERROR_QUEUE`` to ``RETRAINS``
   * - 5
     - ``lnic_link_train.sv`` 461 to 465
     - an alignment evaluation without the training symbol, which starts the gearing again

No case issues an MDIO command, so ``lnic_mdio.sv`` hits only 27 of its 57 points, the lowest of any file apart from those whose misses are constant functions.

Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~

On ``94730cc`` ``flow/synth.sh`` took 483 s and gave 193 ``DP16KD``, 48,761 ``LUT4``, 47,235 ``TRELLIS_FF`` and 4,069 ``CCU2C``. ``flow/ebr_outreg.py`` then moved 703 flip-flops into the output registers of 35 read ports, and ``flow/ebr_hold.py`` added 841 buffers, whose nets Yosys reads back as they are. ``sim/ecp5/DP16KD.v`` models the block RAMs, and the ``ebr`` unit suite compares it with small RTL RAMs (chapter Release flow, Block RAM model).

``smoke`` passes on the netlist with 308 checks and no failure, the same count as on the RTL in the coverage run. The build took 900 s on two jobs and the run 47 s. On the netlist of ``db5adab`` (``flow/release.sh --only four_state,gate`` on ``a8852a8``, beside twelve routes) it passes with the same 308 checks, after a build of 1,918 s and a run of 206 s. On the netlist of ``6869609``, which adds the carry-chain repacking and the ten DCCA buffers to that of ``db5adab``, it passes with the same 308 checks after a build of 1,389 s on three jobs and a run of 124 s, with ``sim/ecp5/DCCA.v`` as the buffer model. The build methods that were tried on an earlier netlist are below. On the netlist of ``529a54e`` (``GATE_BUILD=dir JOBS=3 flow/gate_sim.sh --netlist build/synth/lnic_top.json``, beside eight routes) it passes with the same 308 checks, after a build of 806 s and a run of 59 s. On the netlist of ``21d66f2`` (same command, beside ten routes) it passes with 311 checks, the count of the RTL in the coverage run, after a build of 1,027 s on two jobs and a run of 63 s.

.. list-table::
   :header-rows: 1

   * - Build of the generated C++
     - Jobs
     - Verilator
     - C++ compiler
     - ``smoke``
   * - one file per job, about 300 MB each
     - 2
     - about 5 minutes
     - stopped after 3 minutes
     - not run
   * - four groups per job
     - 3
     - 270 s
     - 1,607 s
     - pass, 45 s
   * - four groups per job, functions split at 3,000 statements
     - 2
     - 265 s
     - 545 s
     - pass, 43 s

Without the split one group held functions of up to 24,403 lines and alone kept the compiler busy for about 28 minutes.

Four-state run
~~~~~~~~~~~~~~

``flow/four_state.sh`` passes with 48 checks: the 47 signals (every top-level output and the listed resets, locks, link state and handshakes) hold no x or z at any sample from 6 to 10 us, and the core reset, link PLL lock and Ethernet PLL lock are as required when the window opens. On ``94730cc`` Yosys wrote 221,415 lines of plain Verilog, Icarus compiled them in 139 s, and the run took 8 s. On ``db5adab`` it passes with the same 48 checks, from 221,455 lines compiled in 1,443 s beside twelve routes, and a run of 20 s. With ``FORCE_UNKNOWN_OUTPUT`` defined the same run fails on ``phy_reset_n`` (47 passed, 1 failed), as the self-test expects. On ``529a54e`` it passes with the same 48 checks.

What was not run
~~~~~~~~~~~~~~~~

The runs above were made through ``flow/release.sh --only`` in a working tree, not from a fresh checkout, so they are not a release. The self-tests of the release checks, ``tests/release/run.sh`` without ``--quick``, were not run again on ``94730cc``. No netlist with a planted fault was simulated at gate level. The planted output register of the ``ebr`` suite is the check that the comparison catches a wrong block RAM netlist.

Limits
------

Receive timestamps are compared with the wire only in cases that set ``check_rx_timestamps``.

The flow hash is taken over the IPv4 source and destination addresses and, for TCP and UDP frames that are not fragments, the two ports. The receive checksum is the folded ones'-complement sum of the frame from byte 14, not inverted. The transmit checksum is the inverted sum from the start offset to the end of the frame, the field included as the buffer holds it.

The monitor measures operation pairs where the queue managers take them, so ``dr1_qm_pairs`` shows that every gap of 0 to 8 idle cycles occurs in each manager with the results checked against the model. It does not show every pair of operation kinds at every gap. Those are covered by the pairs test of the queue-manager testbench and by the queue-manager model check.

The link model's repeated-cold counterexample is not expressed here. It needs a retrain in the few cycles between the host entering the active state and the front end receiving its first acknowledge, which a step time cannot place.

The Ethernet PLL lock loss is forced on the lock signal, so the PLL clock runs on through it. A real lock loss would also disturb eth_tx_clk.

Gray-pointer skew between bits is a timing check on routed delays and is not part of this testbench.
