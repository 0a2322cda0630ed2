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

Every register is 32 bits wide at a 4-byte aligned byte address in a 24-bit space. The register bus has one access outstanding. Every access is answered, writes too, with a status: ST_OK (0), ST_REFUSED (0xA) for a write that the rules below refuse, ST_POISONED (5) for an access to a poisoned queue entry other than a whole-entry rewrite, or ST_TIMEOUT (9) when a bridge into the eth_tx or eth_rx domain did not answer. A refused write changes nothing. Reads of an unmapped address return zero with ST_OK, and writes to it are ignored. A write to a queue window that becomes a queue operation (doorbell, arm, field write or INIT) is answered with ST_OK as soon as the decoder takes it, because the answer of a write never returns over the link. Its outcome shows only in its effects. A doorbell that its queue manager refuses sets ERROR_STATUS bit3, and a poisoned or refused field write leaves the entry unchanged. Such writes reach each queue manager in the order you sent them, and any later read is answered only after all of them have taken effect.

Values wider than 32 bits are read low word first. Reading the low word latches the high word, so the pair is never torn.

After every core reset the register block clears its copy of the port settings for 256 core cycles before it takes the first access. An access sent in that time waits and is then answered normally. The port setting registers keep only their defined bits (MAC_CONTROL [1:0], RX_HASH_MASK and RX_QUEUE_OFFSET [9:0], RX_DELAY [6:0]), so other bits read zero.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4C4E4943
     - identification
   * - 0x0004
     - VERSION
     - RO
     - 0x00010000
     - register map version
   * - 0x0008
     - CONTROL
     - RW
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
     - bit0 ECC single-bit error corrected, bit1 ECC double-bit error (entry poisoned), bit2 completion or event queue overflow, bit3 doorbell rejected, bit4 link went down, bit5 a PLL lost lock
   * - 0x0014
     - ERROR_QUEUE
     - RO
     - 0
     - [14:12] queue manager (0 TX, 1 RX, 2 TX completion, 3 RX completion, 4 event), [11:0] queue of the last double-bit error
   * - 0x0018
     - ERROR_VECTOR
     - RW
     - 0
     - [15:0] interrupt vector sent when any ERROR_STATUS bit is set
   * - 0x001C
     - ECC_INJECT
     - RW
     - 0
     - bit31 arm, [30:28] queue manager, [27:16] queue, [15:8] first bit to flip (0 to 143), [7:0] second bit (0xFF for none). Applied once, to the next write of that entry, then bit31 clears.
   * - 0x0020
     - LINK_STATUS
     - RO
     - 0
     - [2:0] state (0 down, 1 training, 2 status exchange, 3 active, 4 retrain), bit4 epoch
   * - 0x0024
     - LINK_CRC_ERRORS
     - RO
     - 0
     - packets and control flits received with a CRC error
   * - 0x0028
     - LINK_REPLAYS
     - RO
     - 0
     - replays started by this end
   * - 0x002C
     - LINK_RETRAINS
     - RO
     - 0
     - retrains started
   * - 0x0030
     - CPL_DROPS
     - RO
     - 0
     - completions dropped on full or disabled completion queues since the last core reset
   * - 0x0034
     - EVENT_DROPS
     - RO
     - 0
     - events dropped on full event queues since the last core reset
   * - 0x0040
     - PTP_TIME_LOW
     - RO
     - 0
     - time in ns [31:0]; the read latches PTP_TIME_HIGH
   * - 0x0044
     - PTP_TIME_HIGH
     - RO
     - 0
     - time in ns [63:32]
   * - 0x0048
     - PTP_SET_LOW
     - WO
     - 0
     - new time [31:0]
   * - 0x004C
     - PTP_SET_HIGH
     - WO
     - 0
     - new time [63:32]; the write loads the time and marks it valid
   * - 0x0050
     - PTP_INCREMENT
     - RW
     - 0x08000000
     - ns added per 8 ns tick, 8.24 fixed point
   * - 0x0060
     - MDIO_COMMAND
     - RW
     - 0
     - bit31 start (reads 1 while busy), bit30 read, [25:21] PHY address, [20:16] register, [15:0] write data
   * - 0x0064
     - MDIO_DATA
     - RO
     - 0
     - [15:0] data of the last read, bit31 the shared PHY interrupt (1 while ``phy_int_n`` is low, synchronized to the core clock)

Port registers
~~~~~~~~~~~~~~

Port p (0 to 5) has a 4 KB window at 0x010000 + 0x1000 * p.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - MAC_CONTROL
     - RW
     - 0
     - bit0 transmit enable, bit1 receive enable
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
     - [9:0] added to the masked hash to give the receive queue; a sum above 1,023 drops the frame and counts it in RX_DROP_QUEUE
   * - 0x010
     - SCHED_ENABLE
     - WO
     - n/a
     - bit31 enable (1) or disable (0), [11:0] transmit queue to enable on this port
   * - 0x014
     - SCHED_STATUS
     - RO
     - 0
     - bit0 active map cleared after reset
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
   * - 0x100 to 0x13C
     - counters
     - RO
     - 0
     - 64 bits each, low word first: TX_FRAMES, TX_BYTES, RX_FRAMES, RX_BYTES, RX_DROP_FCS, RX_DROP_NO_BUFFER, RX_DROP_QUEUE, TX_ERRORS
   * - 0x200 + 8s
     - SLOT_DURATION s
     - RW
     - 0
     - duration of slot s (0 to 7) in ns; a zero ends the schedule
   * - 0x204 + 8s
     - SLOT_SETS s
     - RW
     - 0
     - [7:0] sets open during slot s
   * - 0x240
     - SLOT_CONTROL
     - RW
     - 0
     - bit0 schedule enable; while it is clear every set is open
   * - 0x248, 0x24C
     - SLOT_BASE_LOW, SLOT_BASE_HIGH
     - RW
     - 0
     - PTP time at which the first cycle starts
   * - 0x400 + 4g
     - GROUP_SET g
     - RW
     - 0xFF
     - [7:0] sets that group g (transmit queues 64g to 64g+63) belongs to

Queue registers
~~~~~~~~~~~~~~~

Each queue has a 32-byte window. Transmit queue q is at 0x100000 + 32q, receive queue q at 0x200000 + 32q, transmit completion queue q at 0x280000 + 32q, receive completion queue q at 0x300000 + 32q and event queue q at 0x380000 + 32q. Every access becomes one operation of that queue manager.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - BASE_LOW
     - RW
     - ring base [31:0], 16-byte aligned; refused while the queue is enabled
   * - 0x04
     - BASE_HIGH
     - RW
     - [15:0] ring base [47:32], [19:16] log2 of the ring size (2 to 15); refused while enabled
   * - 0x08
     - TARGET
     - RW
     - [11:0] completion queue (transmit and receive queues), event queue (completion queues) or interrupt vector (event queues); refused while enabled
   * - 0x0C
     - CONTROL
     - RW
     - bit0 enable. A write with bit31 set first rewrites the whole entry to zero, and is the only write that a poisoned entry accepts.
   * - 0x10
     - PRODUCER
     - RW (TX, RX), RO (CQ, EQ)
     - [15:0] producer pointer; a write to a transmit or receive queue is a doorbell
   * - 0x14
     - CONSUMER
     - RO (TX, RX), WO arm (CQ, EQ)
     - [15:0] consumer pointer. On a completion or event queue a write is the arm write: [15:0] the driver's consumer index, bit31 arm.
   * - 0x18
     - STATUS
     - RO
     - bit0 enabled, bit1 quiesced (disabled, nothing outstanding), bit2 poisoned, bit3 overflowed, bit4 armed, [31:16] outstanding descriptors

All queue registers read zero after reset. The queue managers clear every entry after any reset (4,096 core cycles) and STATUS bit0 of the global registers shows when the sweep has finished. The link does not leave training before it has.

Host-memory formats
-------------------

Rings are arrays of fixed-size entries at the ring base. Multi-byte fields are little-endian, and bit 0 of a field is bit 0 of its lowest byte.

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

Receive descriptor, 16 bytes: bits 63:0 buffer address, bits 79:64 buffer length in bytes, the rest reserved zero.

Transmit completion, 8 bytes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - transmit timestamp, PTP ns [31:0] at the start-of-frame delimiter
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
     - checksum
   * - 94:84
     - frame length written to the host buffer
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

Event, 8 bytes: bits 31:0 reserved zero, bits 47:32 producer pointer of the source queue after the write, bits 59:48 source queue, bits 62:60 kind (0 transmit completions, 1 receive completions, 2 doorbell rejected, 3 overflow, 4 link, 5 PTP), bit 63 phase.

The phase bit of a completion or event is the inverse of bit log2(size) of the producer pointer at which it was written. A zeroed ring therefore reads as empty, and the first pass writes phase 1.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ST_OK
     - success
   * - 1
     - ST_LINK_DOWN
     - the host link went down while the job was in flight
   * - 2
     - ST_BAD_LENGTH
     - a length outside its range
   * - 3
     - ST_TRUNCATED
     - a received frame longer than its host buffer was cut to the buffer
   * - 4
     - ST_DISABLED
     - the queue is disabled
   * - 5
     - ST_POISONED
     - the queue entry holds a double-bit error
   * - 6
     - ST_BAD_OFFSET
     - a checksum start or offset outside the frame
   * - 7
     - ST_TX_ERROR
     - the transmitter stopped (Ethernet PLL lock lost) during the frame
   * - 8
     - ST_CANCELLED
     - the job was cancelled by a cold restart of the link
   * - 9
     - ST_TIMEOUT
     - a register bridge into another clock domain did not answer
   * - 10
     - ST_REFUSED
     - the register write is not allowed in the queue's current state

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as follows, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Doorbell and dequeue on one transmit queue, any spacing
     - Both take effect in queue-manager pipeline order. The scheduler sees the queue's empty state after each, in the same order, so the doorbell's wake-up is never lost.
   * - Two ports dequeue one transmit queue
     - The order between the ports is free. Each gets distinct descriptors, and every descriptor is sent exactly once.
   * - Arm write and a completion in flight to the same queue
     - If the completion is committed before the arm, the arm sees producer ahead of the driver's consumer index and raises the event at once. If after, the armed queue raises the event on the completion. Exactly one event follows in either order, and in either order its write reaches you after the write of every completion that was committed before the arm.
   * - Arm write and an event in flight to the same event queue
     - If the event is committed before the arm, the arm raises the interrupt at once, otherwise the armed queue raises it on the event. Exactly one interrupt follows, and in either order it reaches you after the write of that event, so the event is in the ring when the interrupt arrives. An arm takes effect only when the queue manager executes it, which under register load can be tens of microseconds after you send it. A register read sent after the arm is answered only once the arm has taken effect, so wait for such an answer before you conclude that no interrupt will follow.
   * - Two completions to one completion queue
     - Each gets its own slot in pipeline order. The host sees them in slot order.
   * - Register write to a ring field of an enabled queue
     - Refused with ST_REFUSED, no change.
   * - Disable while descriptors are in flight
     - New dequeues stop at once. Descriptors already dequeued, parked ones included, complete normally. STATUS shows quiesced only when the outstanding count reaches zero. A descriptor leaves the count only after the transaction layer has accepted the short write that carries its completion, or at once if the completion was dropped on a full, disabled or poisoned completion queue.
   * - Doorbell that moves the producer more than the ring size ahead of the consumer
     - Rejected with an error event and ERROR_STATUS bit3. The entry is unchanged.
   * - Completion or event queue full
     - The queue is marked overflowed, the entry is dropped and counted, and the error interrupt is raised. Later entries of other queues are not held up.
   * - Receive frame for an empty, disabled or poisoned queue
     - Dropped and counted in RX_DROP_QUEUE. Other queues are not held up.
   * - Slot close while frames of that set are granted or in the MAC FIFO
     - A frame already started ends. A frame not yet started returns to its engine, is parked with every later frame of its set in order, and is sent first when the set next opens. A resend-marked frame of a closed set waits at the head of the MAC FIFO for up to 12.3 us, and frames of other sets behind it wait with it.
   * - Register access in the first cycle after a domain reset ends
     - Answered normally. During the reset it is answered at once with ST_TIMEOUT.
   * - Two writes to one register
     - The register bus has one access outstanding, so they take effect in the order that they arrive, and the later value stays.
   * - Write of 1 to an ERROR_STATUS bit in the cycle that the same error is raised again
     - The bit stays set. The error interrupt is sent only when a bit goes from 0 to 1, so a bit that was never cleared raises no second interrupt.
   * - Double-bit errors in two queue managers in the same cycle
     - Both set ERROR_STATUS bit1. ERROR_QUEUE keeps the error of the lower-numbered queue manager.
   * - MDIO_COMMAND write while a frame is running (bit31 reads 1)
     - Ignored and answered ST_OK. Read MDIO_DATA only once bit31 reads 0, because a read frame shifts its bits into MDIO_DATA as they arrive.
