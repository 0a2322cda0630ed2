Interface
=========

The front end is seen from the host through 32-bit registers, reached with register-write and register-read records over the host link, and through the rings in host memory. This chapter gives every top-level port, every register and every host-memory format. The link itself is described in the link-layer chapter.

Top-level ports
---------------

Differential pairs are named by their P side. The N side is implied by the LVDS I/O standard. Ball names, banks and standards are in the pin plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Function
   * - clk_ref
     - 1
     - in
     - LVCMOS25
     - 25 MHz reference for both PLLs
   * - rst_board_n
     - 1
     - in
     - LVCMOS25
     - board reset, active low
   * - link_rx_clk
     - 1
     - in
     - LVDS
     - forwarded receive clock, 280 MHz
   * - link_rx_frame
     - 1
     - in
     - LVDS
     - receive frame lane
   * - link_rx_data
     - 16
     - in
     - LVDS
     - receive data lanes, 560 Mb/s each
   * - link_tx_clk
     - 1
     - out
     - LVDS
     - forwarded transmit clock, centre-aligned
   * - link_tx_frame
     - 1
     - out
     - LVDS
     - transmit frame lane
   * - link_tx_data
     - 16
     - out
     - LVDS
     - transmit data lanes
   * - rgmii_txc
     - 6
     - out
     - LVCMOS25
     - RGMII transmit clock of port p at bit p
   * - rgmii_tx_ctl
     - 6
     - out
     - LVCMOS25
     - RGMII TX_CTL
   * - rgmii_txd
     - 24
     - out
     - LVCMOS25
     - RGMII TXD, port p at [4p+3:4p]
   * - rgmii_rxc
     - 6
     - in
     - LVCMOS25
     - RGMII receive clock from each PHY
   * - rgmii_rx_ctl
     - 6
     - in
     - LVCMOS25
     - RGMII RX_CTL
   * - rgmii_rxd
     - 24
     - in
     - LVCMOS25
     - RGMII RXD, port p at [4p+3:4p]
   * - mdc
     - 1
     - out
     - LVCMOS25
     - management clock, shared by the six PHYs
   * - mdio
     - 1
     - inout
     - LVCMOS25
     - management data
   * - phy_reset_n
     - 1
     - out
     - LVCMOS25
     - shared PHY hardware reset, used at power-up only
   * - phy_int_n
     - 1
     - in
     - LVCMOS25
     - shared PHY interrupt, level, read in MDIO_DATA bit31 (it raises no host interrupt, so poll it)

Register access
---------------

Every register is 32 bits wide at a 4-byte aligned byte address in a 24-bit space. You reach it with the register-write and register-read records of the link-layer chapter. The register bus has one access outstanding, and accesses are executed in the order you send them, so a read sees the effect of every write sent before it.

A register write is posted. Its answer ends inside the front end and never returns over the link, so the outcome of a write shows only in its effects. A refused write changes nothing, and of all refused writes only a refused doorbell is reported (ERROR_STATUS bit3). A read is answered with one register read completion that carries the data and a status code (ST_OK, ST_POISONED or ST_TIMEOUT, see Status codes).

A write to a queue window that becomes a queue operation (field write, INIT, doorbell or arm) is passed to its queue manager without waiting for earlier ones to finish. Such writes reach each queue manager in the order you sent them. Every other access waits until all of them have taken effect, their error bits and arm events included.

Reads of an unmapped address, and of an address with bits [1:0] not zero, return zero with ST_OK, and writes to them are ignored. Writes to an RO register are ignored, except that a counter write acts as a read (see Port registers). A WO register reads zero.

After every core reset the register block clears its copy of the port settings for 256 core cycles before it takes the first access. An access sent in that time waits and is then answered normally. The queue managers clear their entries for 4,096 core cycles after the reset, and the link does not leave training before they have finished, so no queue access can arrive earlier.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0000
     - ID
     - RO
     - 0x4C4E4943
     - identification ("LNIC")
   * - 0x0004
     - VERSION
     - RO
     - 0x00010000
     - register map version
   * - 0x0008
     - CONTROL
     - RO
     - 0
     - reserved, reads 0
   * - 0x000C
     - STATUS
     - RO
     - 0
     - bit0 queue-state sweep finished, bit1 link active, bit2 PTP time valid, bit3 Ethernet PLL locked
   * - 0x0010
     - ERROR_STATUS
     - RW1C
     - 0
     - bit0 ECC single-bit error corrected, bit1 ECC double-bit error (entry poisoned), bit2 a completion dropped (full, disabled or poisoned completion queue) or an event dropped (full event queue), bit3 doorbell refused, bit4 host link went down, bit5 Ethernet PLL lost lock. Writing 1 clears a bit. A bit that goes from 0 to 1 sends one interrupt with ERROR_VECTOR. An error interrupt that is still waiting when a cold restart comes is discarded, and its bit stays set. Read ERROR_STATUS after every cold restart.
   * - 0x0014
     - ERROR_QUEUE
     - RO
     - 0
     - [14:12] queue manager (0 TX, 1 RX, 2 TX completion, 3 RX completion, 4 event), [11:0] queue of the latest double-bit error
   * - 0x0018
     - ERROR_VECTOR
     - RW
     - 0
     - [15:0] vector of the error interrupt
   * - 0x001C
     - ECC_INJECT
     - RW
     - 0
     - bit31 arm, [30:28] queue manager, [27:16] queue, [15:8] first bit to flip, [7:0] second bit. Bits 0 to 136 of the stored code word can be flipped, and a value of 137 to 255 flips nothing (0xFF for none). Applied once, to the next write of that entry by any accepted operation other than a read, then bit31 clears.
   * - 0x0020
     - LINK_STATUS
     - RO
     - 0
     - [2:0] state (0 down, 1 training, 2 status exchange, 3 active, 4 retrain), bit4 epoch
   * - 0x0024
     - LINK_CRC_ERRORS
     - RO
     - 0
     - packets and control flits received with a CRC error. After a header CRC error each following flit is judged as a flit of its own, so one damaged packet can count once for each of its flits.
   * - 0x0028
     - LINK_REPLAYS
     - RO
     - 0
     - replays started by a nak or the replay timer, the four that start a retrain included. The resend of a warm restart is not counted.
   * - 0x002C
     - LINK_RETRAINS
     - RO
     - 0
     - retrains started
   * - 0x0030
     - CPL_DROPS
     - RO
     - 0
     - completions dropped on full, disabled or poisoned completion queues
   * - 0x0034
     - EVENT_DROPS
     - RO
     - 0
     - events dropped on full event queues. Events for a disabled or poisoned event queue are dropped without a count.
   * - 0x0040
     - PTP_TIME_LOW
     - RO
     - 0
     - time in ns [31:0]. The read latches the high word for PTP_TIME_HIGH.
   * - 0x0044
     - PTP_TIME_HIGH
     - RO
     - 0
     - time in ns [63:32] as latched by the last read of PTP_TIME_LOW
   * - 0x0048
     - PTP_SET_LOW
     - RW
     - 0
     - new time [31:0]
   * - 0x004C
     - PTP_SET_HIGH
     - WO
     - n/a
     - new time [63:32]. The write loads {PTP_SET_HIGH, PTP_SET_LOW}, clears the fraction and marks the time valid.
   * - 0x0050
     - PTP_INCREMENT
     - RW
     - 0x08000000
     - ns added per 8 ns tick, 8.24 fixed point
   * - 0x0060
     - MDIO_COMMAND
     - RW
     - 0
     - bit31 start (reads 1 while a frame runs), bit30 read, [25:21] PHY address, [20:16] register, [15:0] write data. Reads back the last command taken. A write with bit31 clear stores the fields without starting a frame.
   * - 0x0064
     - MDIO_DATA
     - RO
     - 0
     - [15:0] data of the last read, bit31 the shared PHY interrupt (1 while ``phy_int_n`` is low, synchronized to the core clock)

The 32-bit counters at 0x0024 to 0x0034 count from the last core reset and wrap. They are never cleared by a read or a write.

The registers at 0x0040 to 0x0050 are in the eth_tx domain. An eth_tx reset (a lock loss of the Ethernet PLL) clears the time, the PTP_TIME_HIGH latch and STATUS bit2, so you must set the time again. PTP_SET_LOW and PTP_INCREMENT are kept, because only a core reset clears them.

An MDIO frame takes 64 MDC periods of 32 core cycles (29.3 us). Read MDIO_DATA only once MDIO_COMMAND bit31 reads 0, because a read frame shifts its bits into MDIO_DATA as they arrive.

Port registers
~~~~~~~~~~~~~~

Port p (0 to 5) has a 4 KB window at 0x010000 + 0x1000 * p.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - MAC_CONTROL
     - RW
     - 0
     - bit0 transmit enable, bit1 receive enable. The bit is taken at each frame's start-of-frame delimiter, so a frame that has started is received whole.
   * - 0x004
     - MAC_STATUS
     - RO
     - 0
     - bit0 receive clock present, bit1 eth_rx domain in reset
   * - 0x008
     - RX_HASH_MASK
     - RW
     - 0
     - [9:0] mask applied to the flow hash
   * - 0x00C
     - RX_QUEUE_OFFSET
     - RW
     - 0
     - [9:0] added to the masked hash to give the receive queue. A sum above 1,023 drops the frame and counts it in RX_DROP_QUEUE.
   * - 0x010
     - SCHED_ENABLE
     - WO
     - n/a
     - bit31 enable (1) or disable (0), [11:0] transmit queue to enable or disable on this port. The write is taken only once SCHED_STATUS bit0 is set.
   * - 0x014
     - SCHED_STATUS
     - RO
     - 0
     - bit0 the scheduler's sweep after reset has finished
   * - 0x020
     - RX_DELAY
     - RW
     - 0
     - [6:0] DELAYF setting of the receive data and control pins
   * - 0x040 to 0x064
     - HASH_KEY0 to HASH_KEY9
     - RW
     - 0
     - 40-byte Toeplitz key, key byte 0 in bits [31:24] of HASH_KEY0
   * - 0x100 + 8c
     - counter c, low word
     - RO
     - 0
     - counter [31:0]. The read latches the counter's high word in the port's latch.
   * - 0x104 + 8c
     - counter c, high word
     - RO
     - 0
     - the port's latch, that is counter [63:32] as latched by the last low-word read of this port
   * - 0x200 + 8s
     - SLOT_DURATION s
     - RW
     - 0
     - duration of slot s (0 to 7) in ns. A zero ends the cycle of slots.
   * - 0x204 + 8s
     - SLOT_SETS s
     - RW
     - 0
     - [7:0] sets open during slot s
   * - 0x240
     - SLOT_CONTROL
     - RW
     - 0
     - bit0 schedule enable. While it is clear every set is open.
   * - 0x248, 0x24C
     - SLOT_BASE_LOW, SLOT_BASE_HIGH
     - RW
     - 0
     - PTP time at which the first cycle starts, two independent words without a latch
   * - 0x400 + 4g
     - GROUP_SET g
     - RW
     - 0xFF
     - [7:0] sets that group g (transmit queues 64g to 64g+63) belongs to

The counters c are 0 TX_FRAMES, 1 TX_BYTES, 2 RX_FRAMES, 3 RX_BYTES, 4 RX_DROP_FCS, 5 RX_DROP_NO_BUFFER, 6 RX_DROP_QUEUE and 7 TX_ERRORS. RX_DROP_NO_BUFFER counts every frame dropped for want of room in the MAC's receive FIFO or stamp FIFO or in the receive engine's packet buffer or frame table. The counters are 64 bits wide, wrap, and are cleared only by a core reset, never by a read or a domain reset. Read the low word and then the high word of the same counter, with no other low-word read of the same port in between. A write to a counter changes no count, but it is handled as a read, so a write to a low word also reloads the port's latch. A counter shows an event at most 192 core cycles after it. For 128 core cycles after a core reset every counter reads zero.

The port setting registers keep only their defined bits (MAC_CONTROL [1:0], RX_HASH_MASK and RX_QUEUE_OFFSET [9:0], RX_DELAY [6:0]), so other bits read zero. The slot registers (0x200 to 0x24C) are in the eth_tx domain. They keep their values over an eth_tx reset and are cleared only by a core reset. Offset 0x244 lies in that range but holds no register, and an access to it is answered with ST_TIMEOUT and zero data after 64 core cycles. Write the slot registers while SLOT_CONTROL bit0 is clear. GROUP_SET is kept over a cold restart of the link.

Queue registers
~~~~~~~~~~~~~~~

Each queue has a 32-byte window. Transmit queue q is at 0x100000 + 32q (q up to 4,095), receive queue q at 0x200000 + 32q, transmit completion queue q at 0x280000 + 32q, receive completion queue q at 0x300000 + 32q (q up to 1,023 each) and event queue q at 0x380000 + 32q (q up to 255). Offset 0x1C and event queues above 255 are unmapped. Every other access becomes exactly one operation of that queue manager, and a read is answered with that manager's data and status.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - BASE_LOW
     - RW
     - ring base [31:4]. Bits [3:0] are stored as zero, so the base is 16-byte aligned.
   * - 0x04
     - BASE_HIGH
     - RW
     - [15:0] ring base [47:32], [19:16] log2 of the ring size (2 to 15)
   * - 0x08
     - TARGET
     - RW
     - [11:0]. Transmit and receive queues use [9:0] as their completion queue. Completion queues use [8:0] as their event queue, which must be below 256. Event queues use [11:0] as their interrupt vector.
   * - 0x0C
     - CONTROL
     - RW
     - bit0 enable. A write with bit31 set is INIT. Bit31 reads 0.
   * - 0x10
     - PRODUCER
     - RW (TX, RX), RO (CQ, EQ)
     - [15:0] producer pointer. A write to a transmit or receive queue is a doorbell.
   * - 0x14
     - CONSUMER
     - RO (TX, RX), RW (CQ, EQ)
     - [15:0] consumer pointer. On a completion or event queue a write is an arm: [15:0] your consumer index, bit31 arm.
   * - 0x18
     - STATUS
     - RO
     - bit0 enabled, bit1 quiesced (disabled and nothing outstanding), bit2 poisoned, bit3 overflowed (CQ, EQ), bit4 armed (CQ, EQ), [31:16] outstanding descriptors (TX, RX)

All queue registers read zero after any reset, except STATUS, which reads 0x2 (disabled and quiesced). A read of a poisoned entry is answered with ST_POISONED and zero data, except STATUS, which reads 0x4. A queue stays poisoned until INIT rewrites it, and every operation on it other than INIT sets ERROR_STATUS bit1 and ERROR_QUEUE again. STATUS bit3 stays set until INIT.

Writes to a queue window are accepted or refused as follows. Pointers are 16 bits and compared modulo 65,536, and size is 2 to the power of log2 size.

.. list-table::
   :header-rows: 1

   * - Write
     - Operation
     - Accepted when
     - Effect
   * - BASE_LOW, BASE_HIGH, TARGET
     - field write
     - the queue is disabled, and for BASE_HIGH [19:16] is 2 or more
     - the field is replaced
   * - CONTROL, bit31 clear
     - field write
     - always
     - enable = bit0. Pointers and outstanding count are kept.
   * - CONTROL, bit31 set
     - INIT
     - always, a poisoned entry included
     - the whole entry is set to zero, then enable = bit0
   * - PRODUCER of TX or RX queue, value v
     - doorbell
     - (producer − consumer) ≤ (v − consumer) ≤ size
     - producer = v. A refused doorbell sets ERROR_STATUS bit3.
   * - CONSUMER of CQ or EQ, value v
     - arm
     - (v − consumer) ≤ (producer − consumer)
     - consumer = v. With bit31 set, an event (CQ) or interrupt (EQ) is raised at once if producer ≠ v, and otherwise the queue is armed. With bit31 clear, the armed flag is unchanged.
   * - PRODUCER of CQ or EQ, CONSUMER of TX or RX queue, STATUS
     - none
     - never
     - none

Every write except INIT is refused on a poisoned entry. Doorbells and arms are accepted while a queue is disabled. The consumer of a completion or event queue moves only by your arm writes, so write CONSUMER (bit31 clear) as you reap entries to return their slots.

Host-memory formats
-------------------

Rings are arrays of fixed-size entries. The entry at pointer p lies at base + entry size × (p mod size), and its ring index is p mod size. A ring holds up to size entries, because the producer may run exactly size ahead of the consumer. Multi-byte fields are little-endian, and bit 0 of a field is bit 0 of its lowest byte.

No host read or write of the front end crosses a ring end. A batch of descriptors is cut at the ring end and the rest is fetched from the ring base by a later request. Two transmit completions share one 16-byte write unless the first sits in the last slot of the ring.

Transmit descriptor, 16 bytes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - buffer address (bits 63:48 must be zero)
   * - 79:64
     - frame length in bytes without FCS, 14 to 1,518
   * - 87:80
     - checksum start, byte offset in the frame
   * - 95:88
     - checksum offset, where the 16-bit result is stored
   * - 102:96
     - flags, reserved zero
   * - 103
     - checksum enable
   * - 127:104
     - reserved zero

Receive descriptor, 16 bytes: bits 63:0 buffer address (bits 63:48 must be zero), bits 79:64 buffer length in bytes, the rest reserved zero.

Transmit completion, 8 bytes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - transmit timestamp, PTP ns [31:0] at the start-of-frame delimiter, zero for a frame that was not sent
   * - 46:32
     - ring index of the descriptor
   * - 58:47
     - transmit queue
   * - 62:59
     - status
   * - 63
     - phase

Receive completion, 16 bytes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - reserved zero
   * - 35:4
     - receive timestamp, PTP ns [31:0] at the start-of-frame delimiter
   * - 67:36
     - Toeplitz flow hash
   * - 83:68
     - ones' complement sum of the frame from byte 14, not complemented
   * - 94:84
     - bytes written to the host buffer, zero when nothing was written
   * - 109:95
     - ring index of the descriptor
   * - 119:110
     - receive queue
   * - 122:120
     - port
   * - 126:123
     - status
   * - 127
     - phase

Event, 8 bytes: bits 31:0 reserved zero, bits 47:32 producer pointer of the source completion queue after its write, bits 59:48 source completion queue, bits 62:60 kind (0 transmit completions, 1 receive completions), bit 63 phase. Kinds 2 to 7 are reserved and never written.

The phase bit of a completion or event is the inverse of bit log2(size) of the pointer at which it was written. A zeroed ring therefore reads as empty, and the first pass writes phase 1. An entry at your consumer index c is new when its phase equals the inverse of bit log2(size) of c.

An interrupt is an interrupt record (kind 0xB) with the 16-bit vector in bits [15:0], and it writes no memory. An armed event queue sends its TARGET as the vector, and the error interrupt sends ERROR_VECTOR. Completions reach host memory in slot order for each completion queue, an event after the completions that it reports, and an interrupt after the event that raised it.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Carried by
     - When
   * - 0
     - ST_OK
     - all
     - success
   * - 1
     - ST_LINK_DOWN
     - TX and RX completions
     - the host link went down while the descriptor or frame was read, and the frame was not sent (TX) or not written (RX)
   * - 2
     - ST_BAD_LENGTH
     - TX and RX completions
     - transmit frame length outside 14 to 1,518, or a host read of the descriptor or frame answered with the wrong number of bytes
   * - 3
     - ST_TRUNCATED
     - RX completions
     - the frame was longer than its buffer and was cut to the buffer length
   * - 4
     - ST_DISABLED
     - none
     - used inside the front end only
   * - 5
     - ST_POISONED
     - register reads
     - the queue entry holds a double-bit error
   * - 6
     - ST_BAD_OFFSET
     - TX and RX completions
     - buffer address bits 63:48 not zero, or (TX, checksum enabled) checksum start at or past the frame end or the 2-byte result past it
   * - 7
     - ST_TX_ERROR
     - TX completions
     - the frame was lost in the MAC by an eth_tx reset (Ethernet PLL lock lost)
   * - 8
     - ST_CANCELLED
     - TX and RX completions
     - the descriptor was dequeued before a cold restart of the link. The completion always meets its disabled completion queue and is dropped, so you never find this status in a ring.
   * - 9
     - ST_TIMEOUT
     - register reads
     - a PTP or slot register was read during an eth_tx reset, within four core cycles after it, or without an answer from eth_tx within 64 core cycles
   * - 10
     - ST_REFUSED
     - none
     - a refused write, whose answer you never receive

A completion whose host read was answered by the host bridge with an error status carries that status. A frame that fails a transmit check sends nothing.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as follows, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes to one register
     - They take effect in the order that you sent them, and the later value stays.
   * - A queue write followed by any read
     - The read is answered only after the write has taken effect, with its error bits and arm event.
   * - Doorbell and dequeue on one transmit queue, any spacing
     - Both take effect in queue-manager pipeline order. The scheduler sees the queue's empty state after each, in the same order, so the doorbell's wake-up is never lost.
   * - Two ports dequeue one transmit queue, or two ports select one receive queue
     - The order between the ports is free. Each gets distinct descriptors, and every descriptor is used exactly once.
   * - Arm write and a completion in flight to the same completion queue
     - If the completion is committed before the arm, the arm sees producer ahead of your consumer index and raises the event at once. If after, the armed queue raises the event on the completion. Exactly one event follows in either order, and in either order its write reaches you after the write of every completion that was committed before the arm.
   * - Arm write and an event in flight to the same event queue
     - If the event is committed before the arm, the arm raises the interrupt at once, otherwise the armed queue raises it on the event. Exactly one interrupt follows, and in either order it reaches you after the write of that event. An arm takes effect only when the queue manager executes it, which under register load can be tens of microseconds after you send it. Wait for the answer of a register read sent after the arm before you conclude that no interrupt will follow.
   * - Arm write whose consumer index lies outside consumer to producer
     - Refused without a report. Nothing changes, and no event follows.
   * - Two completions to one completion queue
     - Each gets its own slot in pipeline order. The host sees them in slot order.
   * - Doorbell that moves the producer back, or more than size ahead of the consumer
     - Refused. ERROR_STATUS bit3 is set and the entry is unchanged. No event is written.
   * - Ring-field write (BASE_LOW, BASE_HIGH, TARGET) to an enabled queue
     - Refused without a report. The entry is unchanged.
   * - Register write and an operation of the hardware on the same queue
     - They take effect in pipeline order, and the later one sees the result of the earlier one.
   * - Disable while descriptors are in flight, parked frames included
     - New dequeues stop at once. Descriptors already dequeued, parked ones included, complete normally. STATUS shows quiesced only when the outstanding count reaches zero. A descriptor leaves the count only after the transaction layer has accepted the short write that carries its completion, or at once if the completion was dropped on a full, disabled or poisoned completion queue.
   * - INIT while descriptors are outstanding
     - INIT sets the outstanding count to zero. The descriptors still complete into the completion queue that they were dequeued with, and each completion lowers the new count if it is not zero, so the count of a queue used again at once can be too low. Wait for quiesced before INIT.
   * - SCHED_ENABLE disable while a grant of that queue is pending
     - The pending grant is served, and a queue just disabled can be granted once more within about ten core cycles. Later grants stop.
   * - GROUP_SET write during a search
     - The change reaches the scheduler's open-group mask within 16 walk cycles. A grant raised before is served.
   * - Completion or event queue full
     - The queue is marked overflowed, the entry is dropped and counted (CPL_DROPS, EVENT_DROPS), and ERROR_STATUS bit2 is set. Later entries of other queues are not held up.
   * - Completion for a disabled or poisoned completion queue
     - Dropped, counted in CPL_DROPS and ERROR_STATUS bit2 is set. The source queue's outstanding count is lowered at once.
   * - Event for a disabled or poisoned event queue
     - Dropped without a count or error bit.
   * - Receive frame for an empty, disabled or poisoned queue
     - Dropped and counted in RX_DROP_QUEUE. Other queues are not held up.
   * - HASH_KEY, RX_HASH_MASK or RX_QUEUE_OFFSET written while frames arrive
     - The queue is chosen when a frame ends, so a frame takes the value in force at its end. A key written while a hash is formed can give one frame a hash from parts of both keys. Write the key while MAC_CONTROL bit1 is clear to avoid this.
   * - Slot close while frames of that set are granted or in the MAC FIFO
     - A frame already started ends. A frame not yet started returns to its engine, is parked with every later frame of its set in order, and is sent first when the set next opens. A resend-marked frame of a closed set waits at the head of the MAC FIFO for up to 12.3 us, and frames of other sets behind it wait with it.
   * - Slot register written while SLOT_CONTROL bit0 is set
     - The value is used from a later visit of the port (one every seven eth_tx cycles), so the slot in progress can run on old and new values in turn. Write the schedule while the bit is clear.
   * - PTP_SET_HIGH while the time runs
     - The loaded value replaces the count at once. Every enabled schedule then starts again from SLOT_BASE with all sets closed until it has caught up.
   * - Read of PTP_TIME_LOW and PTP_TIME_HIGH while the time counts
     - The pair is consistent, because the high word is latched by the low-word read. A read of PTP_TIME_HIGH alone returns the value of the last low-word read.
   * - Read of a counter's two words while it counts
     - The pair is consistent, because the low-word read latches the high word. The latch is shared by the eight counters of a port, so a low-word read of another counter of that port between your two reads replaces it.
   * - Write of 1 to an ERROR_STATUS bit in the cycle that the same error is raised again
     - The bit stays set. The error interrupt is sent only when a bit goes from 0 to 1, so a bit that was never cleared raises no second interrupt. Bits set while an error interrupt still waits to be sent share that interrupt.
   * - Double-bit errors in two queue managers in the same cycle
     - Both set ERROR_STATUS bit1. ERROR_QUEUE keeps the error of the lower-numbered queue manager.
   * - ECC_INJECT write while an injection is armed
     - The new value replaces the old one. A write taken in the cycle that the previous injection is reported done is kept with bit31 set, but it is never applied if it names the same queue manager. Read ECC_INJECT until bit31 is 0 before you arm the next injection.
   * - MDIO_COMMAND write while a frame is running (bit31 reads 1)
     - Ignored.
   * - Any access during a core reset
     - Not accepted. The first access after the reset waits for the 256-cycle clear and is then answered normally.
   * - PTP or slot register access during an eth_tx reset
     - Answered with ST_TIMEOUT at once, and the access is not carried out. An access taken within four core cycles after the reset ends is also answered ST_TIMEOUT, and a later one normally. An access that eth_tx has already taken when the reset starts is answered normally or with ST_TIMEOUT, and whether such a write took effect is free.
   * - Any access during an eth_rx reset of a port
     - Answered normally. No register is held in eth_rx, and MAC_STATUS bit1 shows the reset.
   * - Register access across a link retrain or warm restart
     - Register writes and reads sent before it take effect exactly once, and their answers are only delayed.
   * - Register access across a cold restart of the link
     - Register writes received but not yet executed are discarded, and a read in flight is executed but its answer is dropped. Every queue is disabled and its outstanding count cleared, its pointers kept. The front end takes no register access until all work from before the restart has ended, as Warm and cold restart in the link-layer chapter describes. Each descriptor dequeued before the restart completes with ST_CANCELLED into its disabled completion queue, where it is dropped, counted in CPL_DROPS and sets ERROR_STATUS bit2. Your first access after the restart therefore already sees these counts, and no completion, event or interrupt of earlier work follows it. The producer pointer of a completion or event queue can count entries that were discarded and never written, so INIT every queue before you enable it again.
