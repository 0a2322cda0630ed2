MAC, PTP clock and register bridges
===================================

Each of the six Ethernet ports has one ``lnic_rgmii_mac``. It runs RGMII at 1000 Mb/s full duplex and nothing else. The transmitter works in eth_tx (125 MHz from the Ethernet PLL), the receiver in eth_rx\ *n* (the PHY's own RXC, 125 MHz ±100 ppm), and the side that faces the transmit and receive engines in the 70 MHz core clock. Two frame FIFOs of one EBR each carry frames between the domains. The PTP clock and the time-slot gates run in eth_tx and serve all six ports. Registers in eth_tx are reached through ``lnic_reg_bridge``. The MDIO master and the statistics counters run in the core clock.

All clock crossings use the library in ``rtl/common``:

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``lnic_sync_bit #(STAGES=2)``
     - two-flop synchronizer of a level
   * - ``lnic_reset_sync``
     - reset asserted at once and released after two edges of the destination clock
   * - ``lnic_async_fifo #(WIDTH, DEPTH_LOG2)``
     - FIFO with Gray-coded pointers and two-flop synchronizers
   * - ``lnic_handshake #(WIDTH)``
     - multi-bit value sent with a toggling request and acknowledge
   * - ``lnic_reg_bridge``
     - register access into eth_tx or eth_rx\ *n*

Asynchronous FIFO
-----------------

The memory is a plain array, so Yosys maps it to block RAM or LUT RAM as the size suggests. A 512 x 36 FIFO takes one DP16KD. A non-zero ``BLOCK_BITS`` places that many low bits of the word in block RAM whatever the depth, and any bits above them in LUT RAM. Both parts are then read into the same read registers, so a word slightly wider than 36 bits still takes one DP16KD. ``BLOCK_BITS`` needs ``READ_REGISTERS`` of 1 or more. The pointers cross as Gray code through two flops, and the full and empty flags compare Gray codes directly. In every form the write or the fetch enters its flag only at the last gate. ``WRITE_LOOK_AHEAD`` and ``READ_LOOK_AHEAD`` choose, for each side, how much of the compare is prepared in registers.

.. list-table::
   :header-rows: 1

   * - Value
     - Pointer registers on that side
     - Flag
   * - 2 (default)
     - binary pointer and its successor, Gray pointer and the next two Gray codes
     - both outcomes compared a cycle ahead, against the other side's pointer one cycle older
   * - 1
     - binary pointer, Gray pointer and the next Gray code
     - both outcomes compared in the same cycle, from registers only
   * - 0
     - binary pointer and Gray pointer
     - the next Gray code comes from an adder on the binary pointer, ahead of the compare

Form 2 can hold a flag set for one cycle longer than needed. Forms 1 and 0 see the other side's pointer one cycle sooner. Form 0 puts a carry chain in front of the compare, so it suits the core clock and narrow pointers. The MAC uses form 1 on the Ethernet sides of its two 512-word FIFOs and on the eth_tx side of the frame record FIFO, and form 0 everywhere else. The host link keeps form 2. ``wr_level`` and ``rd_level`` use the other side's pointer converted back to binary in a third register, and Yosys removes them where nothing reads them. Each bit of that conversion is reduced on its own, because a running exclusive or maps to a chain of LUTs as deep as the pointer is wide. ``wr_level`` counts the words written and not yet known to be read, so it never under-reports. ``rd_level`` counts the words still in the array.

``READ_REGISTERS`` sets how many words the read side holds beyond the array.

.. list-table::
   :header-rows: 1

   * - Value
     - Read registers
     - Used by
   * - 0
     - none, ``rd_data`` is read from the array through logic (LUT RAM only)
     -
   * - 1
     - the array is read straight into ``rd_data``
     - frame record FIFO, host link
   * - 2
     - RAM output register and ``rd_data``
     - transmit data, receive, result and stamp FIFOs
   * - 3 (default)
     - RAM output register, a fabric register with a single load, and ``rd_data``
     -
   * - 4
     - as 3, with a spare register beside ``rd_data``
     -

In forms 1 to 3 the enable of every read register is one gate after ``rd_ready``, and ``rd_ready`` reaches the RAM enable and the pointers through a single gate. In forms 2 and 3 a ``has_space`` flag in a register tells whether one of the read registers is empty. In form 2 the RAM's clock-to-output time (4.1 to 4.3 ns) is followed by one route into ``rd_data``. Form 3 adds a register beside the RAM for clocks where that route is too long, and form 4 keeps ``rd_ready`` away from the RAM and the pointers entirely. In form 0 ``rd_valid`` is the inverted empty flag, gated with the side's reset because a two-state simulation starts with the empty flag low.

A reset of either side resets both sides. Each side's reset is combined with the other side's and passed through its own ``lnic_reset_sync``, so a side in reset shows ``wr_ready`` or ``rd_valid`` low in the same instant. The reset sets the full flag, so the FIFO accepts words again three write-clock edges after both resets have ended. The pointer registers that cross carry the attribute ``lnic_gray_crossing`` so that the crossing check can find them. The synchronizer flops carry ``async_reg``. The second stage also carries ``keep``, because Yosys otherwise folds its name into the compare logic and the crossing reports lose it.

Transmit path
-------------

Core side
~~~~~~~~~

The transmit engine offers a frame as 32-bit words with byte 0 in bits 7:0. ``tx_set``, ``tx_tag`` and ``tx_resend`` are taken from the first word. Each word goes into the transmit FIFO (512 x 36). When the last word is taken, a frame record goes into a second FIFO (32 x 12, LUT RAM). The transmitter starts a frame only when its record is there, so every frame is stored whole before it starts (store and forward). The largest frame, 1,518 bytes, takes 380 words.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Bits
     - Content
   * - transmit data, 512 x 36
     - [31:0] data, [33:32] bytes in the last word minus one, [34] last, [35] first
     - frame words
   * - frame record, 32 x 12
     - [7:0] tag, [10:8] set, [11] resend
     - one per frame, written with the last word
   * - result, 16 x 34
     - [31:0] timestamp, [33:32] status
     - one per frame, eth_tx to core

The frame record FIFO sits in LUT RAM and is read into an output register. The result FIFO takes one DP16KD (``BLOCK_BITS`` 34) and is read through two registers, so a result reaches the core side three core cycles after its write pointer has crossed, two more than when the FIFO was in LUT RAM. The core side keeps the tag and byte count of every frame it has accepted and not yet reported, up to 31 frames, so a result needs no tag of its own. It takes no new frame while that list is full. Each result from eth_tx removes the oldest entry and appears on ``txd_*`` one cycle later, in frame order. The list is in LUT RAM and is read at the head pointer itself, so a removal reaches no RAM address. An entry is never read in the cycle in which it is written, because a result or a flush needs a listed frame.

The engine port has a register slice of two entries in front of this logic. ``tx_ready`` is a flip-flop, and a word that arrives while the first entry is held waits in the second, so the port still takes one word per cycle. The two entries are equal slots loaded straight from the port, and a flop marks the one that is at the head. The transmit data FIFO therefore takes its write data from the slot select, a LUT, and the flow adds no hold buffers to its block RAM. The slice is in the core domain and keeps running through an eth_tx reset. It holds at most two words while the eth_tx side refuses them, and those words meet the reset flush in the usual way. The receive port ends in the same kind of slice, so every ``rx_*`` output is a flip-flop and ``rx_ready`` only loads registers. Each slice adds one core cycle to the port's latency.

Transmitter
~~~~~~~~~~~

The transmitter sends seven preamble bytes, the start-of-frame delimiter, the frame, zero padding up to 60 bytes and the FCS. At least 12 idle cycles separate two frames, which is the gap that the standard requires. The count includes the cycle in which the transmitter reports the frame and the cycle in which it checks the next record, so a 1,518-byte frame starts every 1,538 cycles (12,304 ns) at line rate. TXC comes from an ODDRX1F with D0 = 1 and D1 = 0, so it is edge-aligned with the data, and you must set the PHY to add its transmit clock delay over MDIO. TXD and TX_CTL come from ODDRX1F cells with the low nibble and TX_EN on the rising edge, and the high nibble and TX_EN xor TX_ER on the falling edge.

The transmitter is built in two register stages. The state machine fills a line stage (the next byte and its enable, error, fold, FCS and delimiter flags), and the output stage copies it into ``gmii_*`` and keeps the CRC. The CRC folds the registered line byte, and during the FCS it is shifted right by eight bits per byte, so no byte select or state decode sits in front of it. A frame therefore reaches the ODDRX1F cells one eth_tx cycle after the state machine starts it, with the gap and the frame unchanged.

The transmitter reads the data FIFO with a registered request (``take``), decided one cycle ahead. A word is taken in the cycle in which its byte 3 is sent, or in the cycle after the last byte of a shorter last word, and in every cycle of a discard. ``rd_ready`` of the data FIFO is therefore a flip-flop, and only one gate sits between it and the RAM enable, the read registers and the pointers.

The transmit timestamp is the PTP time, in ns [31:0], at which the first nibble of the delimiter leaves the ODDRX1F. It is the time of the cycle in which the delimiter is in the output register, so the stamp does not depend on the PTP increment.

Each MAC keeps its own registered copies of ``time_ns`` and ``gate_open``, so the long route from the PTP clock and the time-slot unit ends in a register beside the port, and the gate decision starts from registers only. The copy of the time is one cycle old. The transmitter samples the copy one cycle after the delimiter cycle, so the transmit stamp is exact for any PTP_INCREMENT. The receive stamp subtracts 52 ns from the copy instead of 60 ns from the time, which is exact while PTP_INCREMENT is 8 ns, as it is in the testbenches. For an increment between 8 and 9 ns a receive stamp is 1 ns early in a fraction of frames equal to the excess over 8 ns (one frame in 1,250 at +100 ppm), and for an increment below 8 ns it is 1 ns late in the same proportion.

While MAC_CONTROL bit0 is clear, no frame starts. Frames already in the FIFO wait.

Gates
~~~~~

When a frame is about to start, the transmitter looks at ``gate_open[tx_set]`` in eth_tx. It registers the gate and the hold mark of the set of the record at the head of the frame record FIFO, and it acts on a record from its second cycle at the head, when both lookups belong to it. The gates pass through the port's own copy first, so a gate change is seen two eth_tx cycles (16 ns) after it, and a frame that starts reaches the pins one cycle later. A record that arrives while the transmitter is idle starts one cycle later than a waiting one. The record is removed from the FIFO in the cycle after it is started or gated, from a register. A frame whose set is closed is not started. Its words are read out of the FIFO and dropped, and it is reported with ``txd_status`` 1 (gated). From then on the transmitter keeps a hold mark on that set and reports every later frame of the set as gated, even if the set opens again, until a frame of the set arrives with ``tx_resend`` set. That frame clears the mark. The hold keeps each queue's order when a later grant's frame would otherwise overtake a parked one.

A frame with ``tx_resend`` set whose set is closed is not dropped at once. It stays at the head of the FIFO, and the frames behind it wait, until its set opens or 1,536 eth_tx cycles (12.3 us, one maximum frame time) have passed. It starts in the cycle in which it sees the set open. When the wait runs out, it is gated like any other frame and the hold mark is set again. The engine reads a parked list again before its set opens, and the wait lets the list's first frame start at the opening. The bound keeps a set that stays closed from holding up the other sets for longer than the frame that a close leaves on the wire.

.. list-table::
   :header-rows: 1

   * - ``txd_status``
     - Meaning
     - Timestamp
   * - 0
     - sent
     - PTP ns [31:0] at the delimiter
   * - 1
     - gated and returned, not sent
     - 0
   * - 2
     - error, the frame may be cut or missing on the wire
     - 0

Receive path
------------

Receiver
~~~~~~~~

Each receive data pin and RX_CTL passes through a DELAYF and an IDDRX1F clocked by the port's RXC. The DELAYF setting follows RX_DELAY [6:0]. When the value changes, the core-side controller holds LOADN low to return to zero taps and then pulses MOVE once per tap with DIRECTION low, which lengthens the delay. Each MOVE pulse is 8 core cycles high and 8 low, so a full setting of 127 taps takes about 29 us. Frames received while the setting moves can be damaged.

The receiver forms bytes in both nibble orders (rising then falling edge, and falling then next rising edge) and locks to the order in which it finds a preamble byte (0x55) followed by the delimiter (0xD5). This covers a receive clock whose routed delay moves the sampling point by half a cycle, as on bank 4. One preamble byte before the delimiter is enough. After a reset, or when MAC_CONTROL bit1 was clear at the delimiter, the receiver waits for RX_DV to go low before it looks for a frame, so it never starts in the middle of one.

The byte of the chosen order passes through one more register before the frame logic, so the receiver spends one cycle after the delimiter before it takes the first data byte. The receiver holds back the last four bytes of the frame as the FCS, checks the CRC over the whole frame and checks the length. The CRC and length checks are registered in the cycle before the end word is written. Bytes beyond 1,518 data bytes are counted but not written. An RX_ER symbol inside the frame is reported as an FCS error.

Receive FIFO
~~~~~~~~~~~~

The receive FIFO (512 x 36) carries data words and one end word per frame:

.. list-table::
   :header-rows: 1

   * - [35:34]
     - Word
     - Fields
   * - 01
     - first data word
     - [31:0] data
   * - 00
     - data word
     - [31:0] data
   * - 10
     - end word
     - [3:0] status, [5:4] bytes in the last data word minus one, [6] data words written, [7] no stamp, [13:8] sequence number, [26:16] data bytes without FCS

The FIFO is reset by the core reset, released in eth_rx, and not by the eth_rx reset. Every frame whose end word was written before the receive clock stopped is therefore delivered. The receiver cannot stall the PHY, so it keeps four words free for end words. The room flag is a register taken from the FIFO's write-side level, which itself lags the writes by two cycles, so three words cover the lag and one the end word. A frame that finds less room stops writing data and ends with the overflow bit. A frame whose stamp finds no room writes its end word alone (see Receive timestamps). If the core does not read for so long that the FIFO fills completely, a frame's end word is lost as well. The core side then ends the open frame with the abort bit when the next frame starts.

The receiver registers each FIFO write. Bits 31:18 and 34 reach DIB inputs of the block RAM, so the receiver registers their sources instead (the byte leaving the FCS delay, the top six bits of the packing register, the data length and the state) and chooses those bits behind the register. A LUT then drives those inputs, and the flow adds a hold buffer only to bit 35, which is the registered FINISH state. The word written is the same in every cycle.

Core side
~~~~~~~~~

The core side holds each data word until the next FIFO word shows whether it was the last one. Status and timestamp are valid with ``rx_last``. A frame without data words (a runt of four bytes or fewer, or an overflow at its start) is delivered as one word with ``rx_first`` and ``rx_last`` set, ``rx_bytes`` = 0 and its status.

.. list-table::
   :header-rows: 1

   * - ``rx_status`` bit
     - Meaning
   * - 0
     - FCS error, or RX_ER inside the frame
   * - 1
     - runt (below 64 bytes with FCS) or too long (above 1,522 bytes with FCS)
   * - 2
     - aborted, the frame was cut by an eth_rx reset or its end word was lost
   * - 3
     - overflow, the frame found no room in the receive FIFO or the stamp FIFO, and its data is incomplete or missing

A frame is never joined to the next one. The core side closes an open frame with the abort bit when it sees a first data word, an end word that says no data was written, or an eth_rx reset with the FIFO empty. An eth_rx reset alone comes only from a lost receive clock, about 400 ns after the last word was written, so by then the core side sees every word that the FIFO holds. If the core side is still reading earlier frames when the reset ends, the cut frame is closed when the next frame starts.

Receive timestamps
~~~~~~~~~~~~~~~~~~

At each delimiter the receiver counts a 6-bit sequence number and sends it to eth_tx through ``lnic_handshake``. In eth_tx the PTP time minus ``RX_STAMP_LATENCY`` (60 ns) is paired with the number and goes to the core through a 32-entry stamp FIFO. The FIFO keeps the time and the four low bits of the number in one DP16KD and the two top bits in LUT RAM (``BLOCK_BITS`` 36), and it is read through two registers. The low bits sit at the bottom of the block RAM word, so that no flop drives a DIB input directly and the flow adds no hold buffer to it. The end word carries the same number. The core side pairs them by number. It drops stamps older than the frame, gives a timestamp of 0 when the stamp is newer than the frame, and waits at most 16 cycles for a stamp that has not arrived yet. The sequence number is reset only by the core reset, so numbers already in flight never match a frame after an eth_rx reset.

Every frame in the receive FIFO must have its stamp in the stamp FIFO, although a runt or an overflowed frame takes only one or two words of the receive FIFO. eth_tx sets a flag while the stamp FIFO holds 28 entries or more, and the receiver takes the flag through two flops. A frame whose delimiter arrives while the flag is set is dropped whole. It sends no start event and takes no sequence number. The receiver writes only its end word, with the overflow bit and the no-stamp bit set and the last number given with its top bit inverted, which matches no waiting stamp. The core side passes the frame on at once as one word with a timestamp of 0 and leaves the stamp FIFO alone. The receive engine counts it in RX_DROP_NO_BUFFER like any other overflow. The flag reaches the receiver up to five cycles late, when up to two earlier starts can still be on their way, so the stamp FIFO holds at most 30 entries and never refuses a stamp. The two read registers hold up to two more stamps, which the level no longer counts. The handshake is free again five to six cycles after a start, and the receiver finds the next delimiter seven cycles after one at the earliest, which means the handshake never refuses a start either.

Because only stamped frames take numbers, the at most 32 stamps that wait for the core lie within 32 numbers of each other, so the 6-bit distance still tells an older stamp from a newer one. A dropped frame or a reset therefore never moves a stamp onto the wrong frame. A frame without the overflow bit gets a timestamp of 0 only when an eth_tx reset has lost its stamp.

The stamp is the PTP time at which the first nibble of the delimiter is sampled by the IDDRX1F, to within -4 ns and +4 ns of the PTP time interpolated between its 8 ns steps (the time to which the transmit stamps belong). The spread of one eth_tx period comes from the synchronizer. The latency of 60 ns is measured in simulation with the cell models in ``sim/ecp5``, and it does not include the PHY or the board.

Resets and lost clocks
----------------------

The MAC expects its three resets from outside. The core side watches the receive clock through a 3-bit counter in eth_rx, whose top bit toggles every 32 ns. The counter's reset comes from the core reset, so it runs while eth_rx is held in reset. ``rx_clock_present`` falls 32 core cycles (about 460 ns) after the last toggle. You build the eth_rx reset from it:

.. code-block:: systemverilog

   lnic_reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst_n(rst_n & rx_clock_present), .rst_n(eth_rx_rst_n));

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - eth_rx\ *n*
     - The receiver and the stamp handshake are cleared. Frames that ended before the clock stopped stay in the receive FIFO and are delivered. The frame that the stop cut ends with the abort bit if any of its words reached the FIFO. MAC_STATUS bit1 shows the reset.
   * - eth_tx
     - Transmission stops. Every frame accepted and not yet reported returns with ``txd_status`` 2, in order, including a frame only partly accepted, whose remaining words are then taken and dropped. New frames are taken once eth_tx is out of reset. Stamps in flight are lost, so frames received meanwhile get a timestamp of 0. The PTP time becomes invalid.
   * - core
     - Everything is cleared. A frame on the wire is cut without TX_ER, so the PHY's far end drops it by its FCS.

A frame that was fully sent just before an eth_tx reset can still be reported with status 2, because its result was in the FIFO that the reset cleared.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core
     - core clock and reset
   * - ``eth_tx_clk``, ``eth_tx_rst_n``
     - in
     - eth_tx
     - transmit clock and reset
   * - ``eth_rx_clk``, ``eth_rx_rst_n``
     - in
     - eth_rx
     - the PHY's RXC and its reset
   * - ``tx_valid``, ``tx_ready``, ``tx_data[31:0]``, ``tx_first``, ``tx_last``, ``tx_bytes[1:0]``, ``tx_set[2:0]``, ``tx_tag[7:0]``, ``tx_resend``
     - in, out
     - core
     - frame to send
   * - ``txd_valid``, ``txd_tag[7:0]``, ``txd_status[1:0]``, ``txd_timestamp[31:0]``
     - out
     - core
     - one result per frame, in frame order, never held back
   * - ``rx_valid``, ``rx_ready``, ``rx_data[31:0]``, ``rx_first``, ``rx_last``, ``rx_bytes[1:0]``, ``rx_status[3:0]``, ``rx_timestamp[31:0]``
     - out, in
     - core
     - received frame without preamble and FCS
   * - ``gate_open[7:0]``
     - in
     - eth_tx
     - open sets from the time-slot unit
   * - ``time_ns[31:0]``
     - in
     - eth_tx
     - PTP time
   * - ``tx_enable``, ``rx_enable``, ``rx_delay[6:0]``
     - in
     - core
     - MAC_CONTROL bits 0 and 1, RX_DELAY
   * - ``rx_clock_present``, ``rx_in_reset``
     - out
     - core
     - MAC_STATUS bits 0 and 1
   * - ``stat_tx_frame``, ``stat_tx_bytes[10:0]``, ``stat_tx_error``
     - out
     - core
     - one pulse per frame sent (bytes as given by the engine, without padding and FCS), or per frame with status 2
   * - ``stat_rx_frame``, ``stat_rx_bytes[10:0]``, ``stat_rx_fcs_error``
     - out
     - core
     - one pulse per frame delivered with status 0, or with status bit0
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - eth_tx
     - RGMII transmit pins
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - eth_rx
     - RGMII receive pins

PTP clock
---------

``lnic_ptp_clock`` counts 64-bit nanoseconds with a 24-bit fraction in eth_tx. Every cycle it adds PTP_INCREMENT (8.24 fixed point, reset 0x08000000 = 8 ns) to the low word and the fraction, and adds the carry to the high word one cycle later. The low word shown is delayed by the same cycle, so the 64-bit value is always consistent. Writing PTP_SET_HIGH loads {PTP_SET_HIGH, PTP_SET_LOW}, clears the fraction and marks the time valid. Reading PTP_TIME_LOW latches the high word for the next read of PTP_TIME_HIGH.

A request from the bridge is registered as it arrives and decoded in the next cycle into one strobe per register and access. The strobes act in the third cycle, so a write lands and its answer is given three eth_tx cycles after the request arrives.

An eth_tx reset (a lock loss of the Ethernet PLL) clears the time and marks it invalid until you set it again. PTP_INCREMENT and PTP_SET_LOW, and the time-slot registers below, are reset only by ``config_rst_n``, so a lock loss keeps them. You make ``config_rst_n`` from the core reset with an ``lnic_reset_sync`` clocked by eth_tx. ``time_valid`` is an eth_tx signal, and STATUS bit2 must take it through ``lnic_sync_bit``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``config_rst_n``
     - in
     - eth_tx clock, eth_tx reset, full reset released in eth_tx
   * - ``reg_valid``, ``reg_req``, ``reg_rsp_valid``, ``reg_rsp``
     - in, out
     - far side of the eth_tx bridge, answered three cycles later for addresses 0x40 to 0x50
   * - ``time_ns[63:0]``, ``time_valid``, ``time_loaded``
     - out
     - time, valid flag, one-cycle pulse when the time is set

Time slots
----------

``lnic_time_slots`` holds the schedule of every port and drives ``gate_open[p][7:0]`` in eth_tx. A cycle of a port's schedule is the slots from 0 up to the first one with a duration of 0, at most eight. During slot *s* the sets in SLOT_SETS *s* are open. The first cycle starts at SLOT_BASE.

.. list-table::
   :header-rows: 1

   * - Condition
     - Gates of the port
   * - SLOT_CONTROL bit0 clear
     - all open
   * - enabled, PTP time invalid, or the time was just set
     - all closed
   * - enabled, time before SLOT_BASE
     - all open
   * - enabled, running
     - SLOT_SETS of the current slot
   * - enabled, a slot boundary reached
     - all closed for one visit at each slot step

The durations and sets of all ports are kept in block RAM and cleared after a full reset. One shared pipeline visits one port per eth_tx cycle in six stages (address, read, compute, judge, plan, commit). Each round of visits ends with one empty cycle, so each port is visited every seven cycles. A visit computes the time elapsed since the slot began in the compute stage and compares it with the slot's duration in 32 bits in the judge stage, and a step adds the duration to the slot's start, so the schedule never drifts. A set closes at most 96 ns after its slot ends and the next slot's sets open at most 152 ns after it begins, measured at ``gate_open``. The judge stage and the empty cycle add 16 ns to the close and 24 ns to the open, and the port's own copy of the gates adds 8 ns more before the transmitter sees them. A close therefore stops new frames within 112 ns, far inside one maximum frame time (12.3 us). SLOT_BASE and each port's current slot start are kept in block RAM as well. Every table is read at the clock edge that ends the address stage. A port's commit lands at least two cycles before that edge of its next visit, so the read never misses it. Each register read of a slot register or of SLOT_BASE holds the pipeline for one cycle more. A frame that has started always ends.

When the time is set, the schedule starts again from SLOT_BASE and catches up one slot per visit with every set closed. The elapsed time is counted in 32 bits, so SLOT_BASE must lie less than 4.29 s before the time when the schedule starts, and a catch-up over n slots takes 7n cycles. If you move the time far ahead, write a SLOT_BASE close to the new time. Write the schedule while SLOT_CONTROL bit0 is clear. A schedule whose first duration is 0 keeps every set closed. The pipeline needs at least six ports, because the round of visits must be seven cycles long for a commit to land before the port's next address stage, and the six ports of the design provide that.

Register accesses are registered as they arrive and decoded in the next cycle into one strobe per register and access, so a write lands three eth_tx cycles after it arrives. Accesses are answered five eth_tx cycles after they arrive, because a read of a table takes its word from the read stage rather than from the slow block RAM output. The pipeline takes ``time_valid`` through one register of its own, so after the time is set every set stays closed for one cycle more than the restart alone would keep it. The gate outputs have a reset stage of their own inside the unit, released one eth_tx cycle after ``rst_n``. The scheduler gets ``gate_open_core``, a copy through one ``lnic_sync_bit`` per set. Each set is an independent level, so a copy that is one cycle apart between sets does no harm.

Register bridge
---------------

``lnic_reg_bridge`` takes one access at a time from the register bus and passes it into a far clock domain. The core side announces a request by flipping a request bit, once the far side has acknowledged the previous one. The far side takes the held request when the flip arrives, flips its acknowledge bit, and hands the request to its unit as a one-cycle ``far_req_valid``. The unit answers with ``far_rsp_valid`` in any later cycle. The answer returns through ``lnic_handshake`` with the 4-bit sequence number of its request. The core side takes only the answer whose number matches the open access and drops any other as stale.

.. list-table::
   :header-rows: 1

   * - Case
     - Answer
   * - normal access
     - the far unit's answer, 8 core cycles after the request when the unit answers in one eth_tx cycle
   * - far domain in reset
     - ST_TIMEOUT in the next cycle
   * - far clock stopped, or no answer
     - ST_TIMEOUT after ``TIMEOUT_CYCLES`` (64 core cycles, 914 ns)
   * - access within four core cycles after the far reset ends
     - ST_TIMEOUT, because the core side has not yet seen the far side leave reset

The bridge never holds an access longer than 65 cycles, which is far inside the register decoder's limit of 4,096 cycles. A reset of either side clears the request and acknowledge bits of both sides, so a request that was announced before the reset is never carried out after it. On the far side the PTP clock and the time-slot unit share one bridge, and each answers only its own addresses, so you combine their answers with an OR of the valid bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``req_valid``, ``req_ready``, ``req`` (``reg_request_t``)
     - in, out
     - access from the register decoder
   * - ``rsp_valid``, ``rsp`` (``reg_response_t``)
     - out
     - one answer per access
   * - ``far_clk``, ``far_rst_n``
     - in
     - far clock and reset
   * - ``far_req_valid``, ``far_req`` (``reg_request_t``)
     - out
     - request in the far domain, one cycle
   * - ``far_rsp_valid``, ``far_rsp`` (``reg_response_t``)
     - in
     - answer in the far domain

MDIO and counters
-----------------

``lnic_mdio`` holds MDIO_COMMAND and MDIO_DATA for the register decoder (``command_write``, ``command_data``, ``command_value``, ``read_data``). MDC is the core clock divided by 32 (2.19 MHz). A write with bit31 set starts a clause 22 frame: 32 preamble bits, start, opcode, PHY address, register, turnaround and 16 data bits. The master changes MDIO at the start of the low half of MDC and samples read data at the end of the low half, just before the rising edge. It releases the line for the turnaround and data of a read. ``command_value`` bit31 reads 1 from the cycle after a starting write until the frame is over, and writes while it is busy are ignored. The master registers ``command_write`` and ``command_data`` before it acts on them, because the strobe is decoded from the register bus in the top-level glue. The frame and the other fields of ``command_value`` therefore follow the write two cycles later, which the register decoder cannot observe, because its next access reaches the master at least six cycles later. Bit31 comes from its own flip-flop, which is set by the write itself and cleared one cycle before the master's own busy flag. ``mdio_in`` passes through ``lnic_sync_bit``. The top level makes the tristate pin from ``mdio_out`` and ``mdio_oe``.

The statistics counters of all six ports live in one ``lnic_mac_counter_bank`` in the core clock, so a domain reset never clears them. The 48 totals of 64 bits are kept as pairs of 32-bit words in one block RAM, together with one high-word latch per port. Events are first counted per port and counter in short registers. The two byte counters of a port are 20-bit binary sums. Each of the six single-event counters is a 9-bit linear feedback shift register (taps 9 and 5, shifting in the inverted exclusive or), which steps without a carry chain and has 511 states. A counter is taken in the cycle before its visit. Its state goes into a register, and a second block RAM turns it back into a number in the cycle that the low word is read. The event of the cycle of the take stays in the short register as its first count. One adder serves the whole bank in a fixed round of four cycles per counter: the low word takes the short count, the high word takes the carry, and the remaining two cycles serve a waiting register read. A total therefore lags its events by at most one round of 192 cycles. The short registers hold one event a cycle over a round plus the 128 cycles of the clear after a full reset, so they never overflow whatever the event rate. Reads during the clear are answered with zero at once.

A read of word ``read_index`` of port ``read_port`` (offset 0x100 + 4 ``read_index`` in that port's window) with ``read_valid`` is answered with ``read_done`` and ``read_data`` between three and seven cycles later. Only one read can be open at a time. Reading a low word copies that counter's high word into the port's latch before the answer, so you read the low word first and the high word next. TX_FRAMES and TX_BYTES count ``stat_tx_frame``, RX_FRAMES and RX_BYTES count frames that the receive engine delivers, and the drop counters count the pulses of whichever unit drops the frame.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset
   * - ``tx_frame``, ``tx_bytes``, ``tx_error``, ``rx_frame``, ``rx_bytes``, ``rx_drop_fcs``, ``rx_drop_no_buffer``, ``rx_drop_queue``
     - in
     - one-cycle events, one bit (or one 11-bit byte count) per port
   * - ``read_valid``, ``read_port[3:0]``, ``read_index[3:0]``
     - in
     - register read, ports 6 to 15 are not answered
   * - ``read_done``, ``read_data[31:0]``
     - out
     - one answer per read

Clock crossings
---------------

Every crossing of these units is listed below, for each port where it applies. The bound is the largest routed delay allowed from the source register to the first destination flop. It follows the rule of the clock and reset plan (Clock crossings), which also limits the spread of a Gray pointer's bits.

.. list-table::
   :header-rows: 1

   * - Source register
     - Destination
     - Synchronizer
     - Bound
   * - ``tx_data_fifo.wr_pointer_gray``, ``tx_info_fifo.wr_pointer_gray`` (core)
     - eth_tx
     - Gray pointer, two flops
     - 8.0 ns
   * - ``tx_data_fifo.rd_pointer_gray``, ``tx_info_fifo.rd_pointer_gray`` (eth_tx)
     - core
     - Gray pointer, two flops
     - 14.29 ns
   * - ``tx_done_fifo.wr_pointer_gray``, ``stamp_fifo.wr_pointer_gray`` (eth_tx)
     - core
     - Gray pointer, two flops
     - 14.29 ns
   * - ``tx_done_fifo.rd_pointer_gray``, ``stamp_fifo.rd_pointer_gray`` (core)
     - eth_tx
     - Gray pointer, two flops
     - 8.0 ns
   * - ``rx_fifo.wr_pointer_gray`` (eth_rx)
     - core
     - Gray pointer, two flops
     - 14.29 ns
   * - ``rx_fifo.rd_pointer_gray`` (core)
     - eth_rx
     - Gray pointer, two flops
     - 8.0 ns
   * - ``start_crossing.request`` (eth_rx)
     - eth_tx
     - toggle, two flops
     - 8.0 ns
   * - ``start_crossing.held_data`` (eth_rx)
     - eth_tx
     - held by the handshake
     - 8.0 ns
   * - ``start_crossing.acknowledge`` (eth_tx)
     - eth_rx
     - toggle, two flops
     - 8.0 ns
   * - ``stamp_full`` (eth_tx)
     - eth_rx
     - level, two flops
     - 8.0 ns
   * - ``activity[2]`` (eth_rx)
     - core
     - level, two flops
     - 14.29 ns
   * - ``tx_enable`` (register, core)
     - eth_tx
     - level, two flops
     - 8.0 ns
   * - ``rx_enable`` (register, core)
     - eth_rx
     - level, two flops
     - 8.0 ns
   * - ``eth_tx_rst_n``, ``eth_rx_rst_n``, ``rst_n`` into every FIFO and handshake side
     - each other domain
     - reset synchronizer, two flops
     - not timed, released after two edges
   * - ``eth_rx_rst_n`` for MAC_STATUS bit1
     - core
     - reset synchronizer, then level, two flops
     - 14.29 ns
   * - DELAYF ``LOADN``, ``MOVE`` (core)
     - DELAYF, no clock
     - static while receiving
     - not timed
   * - ``request_toggle`` (core) in each bridge
     - far domain
     - toggle, two flops
     - 8.0 ns
   * - ``request_hold``, ``request_sequence`` (core)
     - far domain
     - held until acknowledged
     - 8.0 ns
   * - ``acknowledge_toggle`` (far)
     - core
     - toggle, two flops
     - 14.29 ns
   * - ``response_crossing`` request, held data, acknowledge
     - core, far
     - ``lnic_handshake``
     - 14.29 ns, 14.29 ns, 8.0 ns
   * - ``gate_open[p][s]`` (eth_tx)
     - core
     - level, two flops per set
     - 14.29 ns
   * - ``mdio`` pin
     - core
     - level, two flops
     - not timed, the pin changes at most every 228 ns

The worst routed delays between clocks in the placed run of one MAC with its real I/O cells (below) are 1.64 ns (core to eth_rx), 1.12 ns (core to eth_tx), 1.10 ns (eth_rx to core), 0.94 ns (eth_rx to eth_tx), 0.97 ns (eth_tx to core) and 0.92 ns (eth_tx to eth_rx). These are from the nextpnr report of that run. They are not checked per crossing by a script.

Verification
------------

The testbenches are in ``tests/mac``. ``make -C tests/mac`` builds and runs them with Verilator (the FIFO testbench also with Icarus) into ``build/mac/tests``, and every run must print its PASS line. ``make -C tests/mac mutants`` plants ten faults in copies of the RTL, and each must make its testbench report a failure. A fault whose testbench does not build counts as missed.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it does
     - Result
   * - ``tb_async_fifo``
     - Every ``READ_REGISTERS`` value (0 to 4) with every pair of write and read look-ahead forms (0 to 2) on a 16 x 36 FIFO, 45 instances, and the six parameter sets that the design uses at their own sizes, among them the result and stamp FIFOs with ``BLOCK_BITS`` 34 and 36. Each instance runs four phases with the write clock faster in two and the read clock faster in two, random valid and ready on both sides and 40 resets of one side alone in mid-traffic. Checks every word shown on ``rd_valid`` against the words written, order, loss and repeats, that nothing is written, shown or read while either side is in reset and that both ports close with either reset, that ``wr_ready`` returns on the fourth write edge after the resets, the full flag against the pointer it compared (form 2 may hold it one edge longer), that a fill with the reader stopped takes exactly the depth plus the read registers, the level bounds, and that ``rd_valid`` rises within ``READ_REGISTERS`` + 3 cycles of a visible word. Verilator runs 1,200 cycles a phase (294,541 words, 6,548,535 checks), Icarus 200.
     - pass
   * - ``tb_rgmii_mac``
     - One MAC with its transmit pins looped through a PHY model to its receive pins, at +200 ppm and at -200 ppm. 62 frames of 14 to 1,518 bytes, 12 frames with one byte flipped on the way back, 11 injected frames of 1 to 1,600 bytes with FCS, 40 frames of 0 to 64 bytes behind a one-byte preamble at the closest spacing the receiver takes (a delimiter every seven cycles), two rounds of 48 short frames with the core side held, the gate and hold-until-resend sequence, receive clock stops at bytes 2, 7, 9, 12, 13, 60, 301, 700 and 1,007 of a frame, and an eth_tx reset with eight frames in flight. The loop passes on to the receive pins only what carries a delimiter, because a reset that cuts the preamble leaves a fragment that no receiver starts on. A resend frame of a closed set must hold back the frame behind it and start within 200 ns of the opening, and one whose set stays closed must return gated, with the frame behind it starting 12.3 us to 14 us after the offer. Both resend checks fail against the transmitter that gated a resend frame at once. The held rounds (sizes of 1 to 68 bytes, then empty frames at the closest spacing) fill the stamp FIFO while the receive FIFO stays below 400 words, and every frame beyond the stamp room must come back as one word with the overflow bit and a timestamp of 0. A stamp written into a full stamp FIFO and a start that the handshake refuses outside a reset are errors. Every byte, status and result is compared. Transmit stamps must match the delimiter at the pins to 0.5 ns, and the receive stamp of every frame without the overflow bit, runts and bad frames included, to 4.5 ns.
     - pass, receive stamp error -3.99 ns to +3.99 ns over 252 frames, closest starts seven cycles apart, stamp FIFO level at most 28 and 29 in the two held rounds with the receive FIFO at most 227 and 43 words, 15 and 14 frames dropped for want of stamp room (17 and 16 before the stamp FIFO had read registers), resend frame started 46.7 ns after the opening, frame behind an expired resend started 13.2 us after the offer
   * - ``tb_reg_bridge``
     - 316 plain accesses, accesses while the far side is in reset, in the first cycle after it, with the far clock stopped, after a clock restart, and with answers slower than the time-out followed by later accesses.
     - pass, 372 accesses with one answer each, time-out after 65 cycles
   * - ``tb_ptp_slots``
     - Rates at 8 ns and 8.5 ns per tick, 64-bit reads across a carry, a two-slot schedule on one port over 4,000 ticks with the gate allowed 112 ns behind the schedule or closed, a PLL lock loss while the schedule runs, and disabling the schedule.
     - pass
   * - ``tb_mdio_counters``
     - MDIO writes and a read against a clause 22 PHY model that flags any clash on the line. The counter bank of six ports with a read during the clear, all 48 counters against a model after 3,000 cycles of random events, 40 reads while every counter of every port counts one event a cycle, and a carry into the high word read while it counts. Every read must be answered exactly once.
     - pass, MDC period 457 ns, 491 words read, longest wait 5 cycles

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - a read-side reset does not reset the write side
     - ``tb_async_fifo``: port open while a side is in reset
   * - the hold-until-resend mark is ignored
     - ``tb_rgmii_mac``: frame order on the wire
   * - the core side ignores an eth_rx reset
     - ``tb_rgmii_mac``: cut frame ends only when the next frame starts
   * - receive stamp latency 8 ns short
     - ``tb_rgmii_mac``: timestamp off by 7.3 ns
   * - the stamp room flag is never set
     - ``tb_rgmii_mac``: stamp written into a full stamp FIFO
   * - stale bridge answers are accepted
     - ``tb_reg_bridge``: stale answer taken
   * - the PTP carry into the high word is lost
     - ``tb_ptp_slots``: torn time read
   * - each slot step adds 64 ns too much
     - ``tb_ptp_slots``: sets closed far more often than at slot steps
   * - the MDIO master drives the first turnaround bit of a read
     - ``tb_mdio_counters``: line driven from both ends
   * - the carry into a counter's high word is lost
     - ``tb_mdio_counters``: torn counter and wrong totals

The testbenches do not cover: RX_DELAY moves while frames arrive, the receive FIFO filled to the point where end words are lost, MAC_CONTROL bits cleared in mid-traffic, and the time-slot unit on ports other than 2 beyond a check that they stay open.

Implementation
--------------

Each unit was synthesized alone with read_slang and ``synth_ecp5 -nowidelut``. A LUT site is counted as one per LUT4, two per CCU2C and six per TRELLIS_DPR16X4, because a DPR16X4 also blocks the two LUTs of the slice that holds its write port. The rows marked before are the units with the LUT-RAM tables and FIFOs described in earlier versions of this chapter.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - LUT sites, all instances
   * - ``lnic_rgmii_mac`` x 6, before
     - 1,219
     - 158
     - 31
     - 1,529
     - 3
     - 10,326
   * - ``lnic_rgmii_mac`` x 6, now
     - 877
     - 125
     - 31
     - 1,060
     - 3
     - 7,878
   * - ``lnic_mac_counter_bank``, before
     - 912
     - 321
     - 0
     - 728
     - 1
     - 1,554
   * - ``lnic_mac_counter_bank``, now
     - 909
     - 141
     - 0
     - 729
     - 2
     - 1,191
   * - ``lnic_time_slots``, before
     - 480
     - 83
     - 54
     - 684
     - 0
     - 970
   * - ``lnic_time_slots``, now
     - 392
     - 83
     - 0
     - 687
     - 5
     - 558

The counter bank lost the carry chains of its 36 single-event counters, and every table of the time-slot unit moved into block RAM.

The six MACs went from 10,326 to 7,878 LUT sites and from 9,174 to 6,360 flip-flops, with the same EBRs. Most of the saving is in the FIFOs. They keep look-ahead copies of their pointers only on the sides whose clock needs them, the stamp and result FIFOs are read without an output register, and the transmit data and receive FIFOs hold two read registers instead of four and three. The stamp is written into its FIFO straight from the crossing's output register. The receiver finds runts and long frames from the data length and a limit flag instead of a separate byte counter, keeps a preamble flag per nibble order instead of the last byte, and writes each byte into its final lane, so the last partial word needs a mask instead of a shifter. The transmitter folds each byte into the CRC as it chooses the byte and sends the FCS through the same CRC step, and it counts the resend wait in its length counter. The core side of the transmitter ends a reset flush at a saved list position instead of counting it down, and it clears the timestamp of gated frames. ``rx_data``, ``rx_timestamp`` and ``txd_timestamp`` have no domain reset, so their zero values use the flip-flops' synchronous reset instead of a gate per bit. They are unknown after a reset until the first transfer, and the receive and transmit engines use them only with ``rx_valid`` and ``txd_valid``.

``lnic_rgmii_mac`` was placed with nextpnr-ecp5 ``--85k --package CABGA756 --speed 8 --out-of-context --placer static`` at 93.3 MHz for the core and 166.7 MHz for both Ethernet clocks, a third above their rates. nextpnr refuses DELAYF, IDDRX1F and ODDRX1F out of context, because they must sit on a pin, so these runs replace the three cells with small fabric models (registers for the DDR cells, a gate for the delay) in place of the Yosys black boxes. The rows marked before were placed again with the same models, so they differ from the figures of earlier versions of this chapter.

.. list-table::
   :header-rows: 1

   * - Run
     - core
     - eth_tx
     - eth_rx
   * - before, seed 1
     - 132.4 MHz
     - 165.0 MHz
     - 177.7 MHz
   * - before, seed 2
     - 136.2 MHz
     - 159.6 MHz
     - 189.0 MHz
   * - now, seed 1
     - 104.7 MHz
     - 182.9 MHz
     - 193.1 MHz
   * - now, seed 2
     - 122.8 MHz
     - 173.5 MHz
     - 192.6 MHz
   * - now, seed 3
     - 116.4 MHz
     - 183.7 MHz
     - 204.5 MHz
   * - now, seed 4
     - 118.1 MHz
     - 188.1 MHz
     - 207.4 MHz

Before the change eth_tx failed on both seeds (and at 161.1 and 159.6 MHz on seeds 3 and 4), on the path from the frame record through the gate check to the record FIFO's read enable. The transmitter now takes its enable through one more flop with its own reset, which removes the reset term from that read enable, and the record FIFO's read side keeps its next Gray code in a register. The core clock is lower than before because the stamp FIFO is read without a register, so its LUT RAM read and the 6-bit sequence compare sit in front of the receive side's output registers. The longest core path ends at the synchronous reset of ``rx_timestamp``.

An earlier placement failed eth_tx at 158.6 MHz on a path from the frame record through the gate check to the clear of the transmit stamp, so the transmitter never clears its stamp at the gate check. Gated frames get their zero timestamp on the core side. ``lnic_mac_counter_bank`` alone reaches 127.2 MHz (seed 1) and 125.6 MHz (seed 2) against 93.3 MHz. Its longest path runs from the block RAM output through the 32-bit adder back to the RAM's write data. ``lnic_time_slots`` alone, at 166.7 MHz for eth_tx and 93.3 MHz for the core copy of the gates, reaches 191.7 MHz (seed 1) and 194.2 MHz (seed 2) in eth_tx. Before its register answers were taken from the read stage, it failed at 148.6 MHz on the path from the block RAM output to ``reg_rsp``. The run with the real I/O cells on the pins of port 0 was not repeated, and nextpnr in these versions reports setup only, so hold was not checked.

In the placement of the whole design, eth_tx failed by up to 5.3 ns in the MACs of ports 0 to 2. The worst path ran from the last-word bit of the data FIFO's output through the transmitter's ``data_ready`` into the FIFO's read registers, its RAM enable and its pointers (six LUT levels). The next ran from the transmitter's state through the byte select into the CRC register (five to six levels). The transmitter now takes words on a registered request and keeps the CRC behind a line stage, and it looks up the gate and hold of the head record in registers. The MAC was synthesized and placed again alone as above, with the same stand-ins for the I/O cells. LUT levels were counted in the Yosys netlist.

.. list-table::
   :header-rows: 1

   * - Path
     - Levels before
     - Levels after
   * - data FIFO last-word bit or ``rd_ready`` to ``rd_data`` enable
     - 6
     - 1
   * - the same start to the RAM enable (CEB)
     - 5
     - 1
   * - the same start to the read pointers and the next Gray code
     - 5
     - 1
   * - the same start to ``ram_valid``, ``rd_valid`` and ``has_space``
     - 7
     - 3
   * - transmitter state to the CRC register
     - 6
     - no path, the CRC takes only line-stage registers
   * - head record to the record FIFO's read enable and pointers
     - 6
     - 2

.. list-table::
   :header-rows: 1

   * - ``lnic_rgmii_mac``
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - LUT sites
     - eth_tx, seed 1
     - eth_tx, seed 2
   * - before
     - 836
     - 121
     - 31
     - 1,057
     - 1,264
     - 167.4 MHz
     - 176.5 MHz
   * - now
     - 850
     - 121
     - 31
     - 1,068
     - 1,278
     - 189.9 MHz
     - 184.4 MHz

These counts include the stand-ins and differ from the table above, which was counted without them. The core clock reached 110.6 and 125.0 MHz and eth_rx 201.1 and 169.3 MHz in the same runs, against 115.0 and 119.0 MHz and 190.7 and 195.2 MHz before. The receiver did not change, so the eth_rx spread is placement noise. The CRC loop inside the transmitter still has four to five levels, but its only inputs are the line stage and the CRC register itself. The empty flag of the data FIFO is five levels after ``rd_ready``, because ABC does not keep the fetch at the last gate of that compare. The whole design was not placed again.

Grade 7
~~~~~~~

Every unit was placed and routed alone at grade 7 with ``OOC_BUILD=<folder> bash flow/ooc.sh UNIT 7 SEED``, which cuts the DDR and delay cells and leaves the paths from their nets untimed. The targets are 93.4 MHz for the core clock and 166.7 MHz for eth_tx and eth_rx. The rows give MHz, for ``lnic_rgmii_mac`` as core / eth_tx / eth_rx. The time-slot unit's core copy of the gates is above 860 MHz in every run.

.. list-table::
   :header-rows: 1

   * - Unit and seed
     - Before
     - After
   * - ``lnic_rgmii_mac``, seed 1
     - 104.4 / 159.3 / 166.7
     - 96.6 / 165.5 / 177.4
   * - ``lnic_rgmii_mac``, seed 2
     - 107.1 / 160.5 / 153.0
     - 103.8 / 162.5 / 174.1
   * - ``lnic_rgmii_mac``, seed 3
     - 101.8 / 161.4 / 171.4
     - 107.5 / 163.2 / 182.9
   * - ``lnic_time_slots``, seed 1
     - 161.6 (eth_tx)
     - 162.3 (eth_tx)
   * - ``lnic_time_slots``, seed 2
     - 163.7 (eth_tx)
     - 163.9 (eth_tx)
   * - ``lnic_time_slots``, seed 3
     - 163.7 (eth_tx)
     - 162.5 (eth_tx)
   * - ``lnic_ptp_clock``, seeds 1 to 3
     - 200.3, 204.4, 196.6
     - 200.3, 204.4, 196.6
   * - ``lnic_mac_counter_bank``, seeds 1 to 3
     - 107.2, 106.6, 101.0
     - 107.2, 106.6, 101.0
   * - ``lnic_mdio``, seeds 1 to 3
     - 243.6, 241.8, 232.6
     - 243.6, 241.8, 232.6
   * - ``lnic_reg_bridge``, seeds 1 to 3 (core / far)
     - 196.4 / 354.9, 219.0 / 396.0, 208.4 / 316.4
     - 196.4 / 354.9, 219.0 / 396.0, 208.4 / 316.4

eth_tx misses 166.7 MHz in every run of ``lnic_rgmii_mac`` and ``lnic_time_slots``, before and after. In five of the six runs the worst eth_tx path starts at a block RAM read port. A DP16KD without its output register has a clock-to-output time of 5.05 ns at grade 7, so only 0.95 ns of the 6.0 ns period is left for the route to the first fabric register, and the routes found were 0.94 to 1.37 ns. A fabric register beside the RAM (``READ_REGISTERS`` 3) was tried on the transmit data FIFO and gave 162.7, 165.0 and 155.8 MHz, because 36 flip-flops cannot all sit next to the RAM. The fix is the RAM's own output register (REGMODE OUTREG, 0.86 ns clock-to-output in a test placement), which the Yosys ECP5 memory mapping does not set and which the simulation model of the DP16KD does not honour. The worst eth_tx path of ``lnic_rgmii_mac`` on seed 1 runs from the stamp FIFO's write pointer through its carry chain (6.04 ns).

eth_rx now holds 166.7 MHz on all three seeds (153.0 to 171.4 MHz before). The receiver takes the byte of the chosen nibble order, the room in the receive FIFO, the CRC check and the runt check from registers, and steps its two-bit counts without carry chains. LUT levels counted in the Yosys netlist fell from 8 to 7 on eth_rx, where the remaining long path runs from the synchronized receive enable through the delimiter match into the state register, and from 6 to 5 on the transmitter's line stage.

The stamp room flag (see Receive timestamps) takes 10 LUT4, 3 CCU2C and 15 flip-flops of each MAC, or 16 LUT sites. The sequence number steps on the registered start event, which keeps the flag out of the delimiter match. With the flag, ``lnic_rgmii_mac`` places at grade 7 as below. The longest core path runs from the stamp FIFO's LUT RAM through the sequence compare into the enable or the synchronous reset of ``word_timestamp``.

.. list-table::
   :header-rows: 1

   * - Seed
     - core
     - eth_tx
     - eth_rx
   * - 1
     - 97.4 MHz
     - 161.3 MHz
     - 178.9 MHz
   * - 2
     - 97.7 MHz
     - 165.2 MHz
     - 180.9 MHz
   * - 3
     - 98.5 MHz
     - 162.7 MHz
     - 180.0 MHz

Stamp and result FIFOs in block RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stamp and result FIFOs moved from LUT RAM into one DP16KD each, which takes 12 of the 15 EBRs that were spare in the whole design. The stamp FIFO keeps the two top sequence bits in LUT RAM (``BLOCK_BITS`` 36), and both FIFOs are read through two registers (``READ_REGISTERS`` 2). The core side now takes the stamp and the result from registers instead of a LUT RAM read, so the core clock gained about 15 MHz out of context. The write side puts the four low sequence bits on the DIA side of the stamp EBR, so the hold pass buffers only the 16 DIB inputs of the result FIFO, which are all driven by flops.

Both FIFOs take two more core cycles from write to output. A transmit result reaches ``txd_*`` two core cycles later, and a receive stamp waits two core cycles longer for its end word, well inside the 16-cycle wait of the core side. The MAC testbench passes with the figures given under Verification. In reset_link_pll the later result moves a frame of port 4 so that its last byte starts 4.3 ns before the link PLL's lock loss. The frame leaves whole, because the transmitter is already in its gap and the ODDRX1F cells are not reset, and the testbench accepts it as a frame of the work outstanding at the reset.

The counts below are for ``lnic_rgmii_mac`` alone, synthesized as in the table above, and the LUT sites after the flow passes (``TRELLIS_COMB`` of the grade-7 runs below, with the hold buffers and the carry pass).

.. list-table::
   :header-rows: 1

   * - ``lnic_rgmii_mac``
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - LUT sites
     - TRELLIS_COMB
   * - before
     - 1,025
     - 128
     - 41
     - 1,353
     - 2
     - 1,527
     - 1,601
   * - after
     - 1,005
     - 128
     - 14
     - 1,433
     - 4
     - 1,345
     - 1,435

``flow/ooc.sh lnic_rgmii_mac 7 SEED`` gives the figures below in MHz, as core / eth_tx / eth_rx, before and after the change on the same flow. eth_tx misses 166.7 MHz on every run, before and after, on the known path from the transmit data FIFO's block RAM output to its fabric read register (5.05 ns clock-to-output and a route of 0.99 to 1.20 ns before, 1.10 to 1.42 ns after). Neither FIFO that moved is on that path.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 1
     - 100.06 / 160.21 / 178.38
     - 120.90 / 162.60 / 193.20
   * - 2
     - 103.82 / 163.77 / 193.50
     - 110.42 / 154.70 / 187.76
   * - 3
     - 96.18 / 165.59 / 189.21
     - 121.49 / 156.01 / 190.37

Transmit slice with two equal slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine port's slice used to load its head register from a choice between the port and the skid register, and the head register drove the transmit data FIFO's write data. The 18 flops on the DIB inputs of that block RAM each took a hold buffer. The slice now loads both slots straight from the port and chooses the head behind them, so the same 48 LUTs of the choice drive the block RAM and the buffers go. Every word, ``tx_ready`` and every later signal are the same in every cycle. A testbench that ran the old and the new ``lnic_mac_tx_core`` side by side for 2,000,000 cycles, with random valid, ready, results and resets of both domains, found no difference in any output, and it found differences in almost every cycle when the head flop was kept from toggling.

``flow/ooc.sh lnic_rgmii_mac 7 SEED`` gives 1,416 TRELLIS_COMB and 32 hold buffers, against 1,435 and 50 with the skid register. The clocks in MHz, as core / eth_tx / eth_rx, are below. eth_tx meets 166.7 MHz on seeds 2 and 3 and misses it by less than 0.01 MHz on seed 1. No eth_tx logic changed, so this comes from a different placement and may not carry over to the whole design.

.. list-table::
   :header-rows: 1

   * - Seed
     - Skid register
     - Two slots
   * - 1
     - 120.90 / 162.60 / 193.20
     - 121.76 / 166.72 / 186.32
   * - 2
     - 110.42 / 154.70 / 187.76
     - 113.39 / 167.08 / 171.32
   * - 3
     - 121.49 / 156.01 / 190.37
     - 114.76 / 166.89 / 196.62

Receive FIFO write chosen behind its register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver's write register drove the receive FIFO's block RAM directly, so its 16 flops on DIB inputs took hold buffers. It now registers the sources of those bits and chooses them behind the register (see Receive FIFO). The choice costs 2 more LUT4 than before and 10 more flip-flops, and 15 of the 16 buffers go. A testbench ran the old and the new ``lnic_mac_rx`` side by side for 3,000,000 cycles on frames with one to eight preamble bytes in both nibble orders, damaged delimiters and symbols, lengths up to 1,530 bytes, random FIFO room, stamp room, enable and resets. No output differed in any cycle, and a copy that cleared the wrong bytes of a partial word differed in 9,742 cycles.

``flow/ooc.sh lnic_rgmii_mac 7 SEED`` then gives 1,403 TRELLIS_COMB and 17 hold buffers, against 1,416 and 32. The clocks in MHz, as core / eth_tx / eth_rx:

.. list-table::
   :header-rows: 1

   * - Seed
     - Register in front
     - Choice behind
   * - 1
     - 121.76 / 166.72 / 186.32
     - 112.16 / 167.20 / 203.13
   * - 2
     - 113.39 / 167.08 / 171.32
     - 103.52 / 166.25 / 183.28
   * - 3
     - 114.76 / 166.89 / 196.62
     - 112.12 / 163.37 / 188.68

The longest core path on seed 2 runs from the receive FIFO's read register through the stamp sequence compare into ``word_timestamp``, on the read side that this change leaves alone. eth_tx misses on seeds 2 and 3 on the known path from the transmit data FIFO's block RAM, but stays above its figures before the two-slot slice (162.60, 154.70 and 156.01 MHz).

Known issues
------------

.. list-table::
   :header-rows: 1

   * - Issue
     - Reason
   * - Each MAC uses 1,346 LUT sites and 1,444 flip-flops when synthesized alone, and 1,403 after the flow's hold buffers and carry pass, above the 1,250 and 1,000 set for it to make the whole design routable
     - The pointers, synchronizers and read registers of the five FIFOs take most of the flip-flops, and the read registers of the stamp and result FIFOs added 80 of them when those FIFOs moved into block RAM. The registered next Gray codes and the transmitter's enable flop (27 flip-flops) were added to keep eth_tx and eth_rx above 166.7 MHz out of context.
   * - Each MAC still holds 10 DPR16X4
     - The frame record FIFO (two DPR16X4, only the set and resend bits are read), the list of frames in flight (six) and the two top bits of the stamp FIFO (two) stay in LUT RAM. Three EBRs are spare in the whole design, too few for one per port. The frame record FIFO could become a header word in the transmit data FIFO with a Gray-coded frame count, but the data word has only one free bit and a header word costs a core cycle per frame.
