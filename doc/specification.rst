Specification
=============

The front end connects one host bridge to six gigabit Ethernet PHYs on a LFE5U-85F in the CABGA756 package. The host keeps descriptor, completion and event rings in its own memory. The front end keeps the state of every queue, fetches descriptors and frame data over the host link, sends and receives frames on six RGMII ports, and writes completions and events back. Everything between the link gearboxes and the MACs runs in one 70 MHz core domain on a 128-bit stream.

This chapter gives the units, the clocks and resets, and the sizes derived from the rates. The other chapters refine each part and are the reference for verification:

.. list-table::
   :header-rows: 1

   * - Chapter
     - Content
   * - Interface
     - top-level ports, registers, host-memory formats, outcome of requests that meet
   * - Link layer
     - flits, packets, records, CRCs, replay, credits, link states, restart
   * - Clocks and resets
     - clocks, resets per domain, clock crossings and their bounds, link training
   * - Pin plan
     - every pin by ball, bank, VCCIO and I/O standard
   * - Interface timing budgets
     - sampling windows and skews of the host link, RGMII and management pins from the routed I/O cells
   * - Floorplan
     - device grid, placement regions per unit, the placer chosen and why
   * - Queue manager
     - queue-state entries, SECDED, operations, pipeline and bypass
   * - DMA
     - packet buffers, steering, request splitting, tags
   * - Transmit
     - schedulers, descriptor fetch, transmit engines, parking
   * - Receive
     - receive engines, flow hash, completion and event writers, register decoder
   * - MAC
     - RGMII MAC, FIFOs, time-slot gates, PTP clock, register bridges
   * - Verification
     - reference model, testbench, cases
   * - Design review
     - faults found in the plan, their fixes and the tests that cover them

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Count
     - Clocks
     - Estimate, LUTs
     - Estimate, EBRs
   * - Host-link I/O, link layer, transaction layer
     - lnic_link_phy, lnic_link_layer, lnic_transaction_layer
     - 1
     - link_rx, link_tx, core
     - 4,000
     - 6
   * - DMA engine with unaligned byte steering
     - lnic_dma
     - 1
     - core
     - 5,500
     - 4
   * - Packet buffers and DMA muxes
     - lnic_pkt_buffer
     - 2
     - core
     - 4,000
     - 32
   * - Queue managers
     - lnic_qm
     - 5
     - core
     - 8,000
     - 60
   * - Descriptor fetch, completion and event writers
     - lnic_desc_fetch, lnic_cpl_writer, lnic_event_writer
     - 1
     - core
     - 2,500
     - 4
   * - Transmit scheduler
     - lnic_scheduler
     - 6
     - core
     - 4,200
     - 6
   * - Transmit and receive engines
     - lnic_tx_engine, lnic_rx_engine
     - 6
     - core
     - 6,000
     - 0
   * - RGMII MAC with FIFOs and counters
     - lnic_rgmii_mac, lnic_mac_counters
     - 6
     - eth_tx, eth_rx0 to eth_rx5, core
     - 10,800
     - 12
   * - PTP clock, time-slot gates, register bridges
     - lnic_ptp_clock, lnic_time_slots, lnic_reg_bridge, lnic_regs
     - 1
     - eth_tx, core
     - 2,500
     - 0

The estimates total 47,500 LUTs and 124 EBRs out of 83,640 and 208. Measured figures per unit are in the run records.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - core
     - 70 MHz
     - link PLL, VCO 560 MHz divided by 8
   * - link_tx
     - 140 MHz
     - 280 MHz link PLL output through ECLKSYNCB and CLKDIVF
   * - link_rx
     - 140 MHz
     - forwarded receive clock through ECLKSYNCB and CLKDIVF
   * - eth_tx
     - 125 MHz
     - Ethernet PLL, VCO 625 MHz divided by 5
   * - eth_rx0 to eth_rx5
     - 125 MHz, 100 ppm
     - RXC of each PHY

A 128-bit flit a core cycle is 8.96 Gb/s, which matches 16 lanes at 560 Mb/s. The clock and reset plan gives the crossings and what a reset of each domain alone does.

Rates
-----

Line rate on one port is 1 Gb/s. With preamble, start delimiter and the 12-byte gap a frame of L bytes (FCS included) takes L + 20 byte times, so a port carries 1,488,095 frames/s at 64 bytes, 234,962 at 512 bytes and 81,274 at 1,518 bytes. The specification's rate for 64-byte frames is at least 1,000,000 frames/s per port each way. Frames of 512 bytes and more run at line rate on all six ports in both directions. The first frames of a burst wait for their descriptor and data reads, so line rate holds from the 32nd frame of each port.

The link budget, the packet-buffer and FIFO depths, the replay-buffer depth, the tag count and the operation rates of the queue managers and schedulers are derived in the sections below from the final formats.

Link budget
~~~~~~~~~~~

The table counts flits for one frame each way on one port (a frame pair) from the formats of the link-layer chapter, and the link use on six ports at the rates above. A frame of F bytes carries F - 4 bytes to or from the host, because the MAC adds and strips the FCS. Read requests, completion and event writes, doorbells and short read completions are 8-byte records, and a record packet is taken to carry eight records at saturation. A write or read completion packet carries at most 256 bytes. In the batched pattern a doorbell posts four descriptors, a fetch reads four and a completion write carries four transmit completions. In the worst pattern every frame has its own queue and completion queue and its own doorbell. Acknowledge, credit and skip flits are counted as 2 % of the link. The table is generated by ``flow/link_budget.py --rst``.

.. list-table::
   :header-rows: 1

   * - Frame, bytes
     - Pattern
     - Frames/s a port
     - Flits toward host
     - Flits from host
     - Link use toward host
     - Link use from host
   * - 64
     - batched
     - 1,000,000
     - 8.8
     - 7.8
     - 77%
     - 69%
   * - 64
     - worst
     - 1,000,000
     - 10.0
     - 10.0
     - 88%
     - 88%
   * - 512
     - worst
     - 234,962
     - 39.6
     - 39.0
     - 82%
     - 80%
   * - 1,518
     - worst
     - 81,274
     - 109.1
     - 106.0
     - 78%
     - 76%

The 64-byte worst pattern leaves 12 % of the link. Without record packets it would need more than the 70 M flits/s that the link carries. A full-length simulation measures these figures on the real design.

Buffers and queues
~~~~~~~~~~~~~~~~~~

The figures that the host bridge sets are assumed, and marked (A): a host read latency of 2 us and an acknowledge latency of 1 us.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Derivation
   * - Transmit packet buffer
     - 32 KB, 5,120 bytes a port
     - A port sends 125 bytes/us. A frame read takes the host read latency (2 us (A)) plus 16 bytes a core cycle, so three 1,518-byte frames per port cover the frame on the wire, the one in the MAC FIFO and the one being fetched.
   * - Receive packet buffer
     - 32 KB, 5,120 bytes a port
     - A frame is written to the host after its end. The region fills at line rate in 41 us, which is far longer than a DMA write. A stalled queue costs only its own frames, which are dropped.
   * - MAC transmit and receive FIFOs
     - 2 KB each, one EBR
     - Store and forward of one 1,522-byte frame.
   * - DMA read tags
     - 64
     - Six ports at 1 M frames/s need about 7.5 M reads/s (data and one descriptor fetch per four frames), which is 15 reads in flight at 2 us (A). At 1,518 bytes six reads a frame give 2.9 M reads/s and 6 in flight.
   * - Queue-manager operations
     - 70 M/s each
     - The transmit queue manager sees a doorbell, a dequeue and a completion per frame in the worst pattern, 18 M/s on six ports at 1 M frames/s. The receive queue manager sees the same. The completion queue managers see one enqueue per batch.
   * - Scheduler decisions
     - one per 4 core cycles, 17.5 M/s
     - One grant per frame at 1 M frames/s uses 6 % of one scheduler.
   * - Minimum useful time slot
     - 16.3 us
     - A frame granted at a slot's opening reaches the MAC after a descriptor fetch and a data read (two host read latencies, 4 us (A)) and then takes up to one maximum frame time (12.3 us). A shorter slot sends nothing.
