Second route at grade 8: crossings clean, core and eth_tx just short
====================================================================

The first route (``2026-12-21-first-route-ea4a620.rst``) left the core clock at 68.78 and 68.17 MHz, eth_tx at 113.48 MHz on one seed and 148 crossing failures in the link physical layer. Commit ``74c24f7`` cut the paths that placement and the first route named, each in its own unit and timed out of context:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - LUT levels before and after
   * - MAC transmitter
     - last-word decode to the transmit FIFO's read registers, RAM enable and pointers
     - 6 to 1 (the FIFO read is decided a cycle ahead)
   * - time slots and PTP clock
     - register decode to the slot tables and the time
     - 6 to 4 (one-hot strobes from a registered request)
   * - DMA read channel
     - buffer take to the free-slot choice
     - 10 with 8 carry steps, to the carry chain and 2 or 3 LUTs from registered state
   * - register decoder and MDIO
     - request to the MDC enable and the MDIO frame
     - 6 to 1 or 2
   * - host link
     - cold restart and link down to the transaction layer and DMA
     - 10 to 7 or 9, with kept copies per group of loads
   * - completion writer
     - slot-tag compare to the streamer enable
     - 11 to 6 (tag match kept in a flop per slot)
   * - link physical layer
     - crossings
     - handshake marks kept, gearing reset marked, tx_training registered before its synchronizer

The netlist has 44,333 LUT4, 3,806 CCU2C, 1,138 DPR16X4, 42,834 flops and 197 block RAMs, 58,773 LUT sites by ``flow/unit_usage.py`` (58,481 for ``ea4a620``).

Results
-------

nextpnr-ecp5 0.11.1, grade 8, the full LPF, static placer, router1, no allow-fail or allow-unconstrained option. ``flow/pnr.sh`` now runs the checks when the only errors are missed clocks.

.. list-table::
   :header-rows: 1

   * - Seed
     - Core estimate after placement, MHz
     - Routing
     - Core, MHz (70)
     - eth_tx, MHz (125)
   * - 1
     - 60.52
     - complete in 5,519 s
     - 76.64
     - 144.70
   * - 2
     - 54.87
     - complete in 4,857 s
     - 69.11
     - 147.62
   * - 3
     - 53.46
     - complete in 2,226 s
     - 68.59
     - 120.08
   * - 4
     - 58.59
     - 837 arcs left after 6,531 s, still routing at the landing
     -
     -

On seed 3 link_rx (244.74 MHz), link_tx (257.60) and every RGMII receive clock (150.76 or more) meet their targets. ``flow/check_hold.py`` judged 119,114 register inputs with no miss (worst slack 0.107 ns). ``flow/check_crossings.py`` passed all 1,341 crossings: 464 Gray pointer bits, 441 handshake data bits, 35 gearing resets, 26 reset synchronizers, 94 delay controls and the synchronized bits. The 148 failures of the first route are gone.

On seed 1 the core and eth_tx meet their targets, and only port 1's receive clock misses, at 115.11 MHz: the receive FIFO's write side turns the synchronized read pointer into a level through logic and a carry chain, with hops of 1.2 to 1.5 ns between tiles 25 columns apart. On seed 2 eth_tx meets its target with 18 % in hand, hold and crossings pass again, and the core misses on two endpoints of port 1's transmit engine: the issue_info block-RAM output (4.26 ns) crosses the die in 4.76 ns to the drain choice, the path that failed on seed 3 of the first route. On seed 3 five core endpoints fail, all in the transaction layer: the read-completion delivery, where the beat's tag selects its pending-read state through 10 LUT levels after a 3.86 ns route.

::

   Info:   clk-to-q  0.40  0.40 Source host_link.transaction.beat_tag_TRELLIS_FF_Q.Q
   Info:    routing  3.86  4.26 Net host_link.transaction.beat_tag[0] (46,69) -> (6,35)
   ...
   Info:    routing  1.22 12.78 Net host_link.transaction.beat_last_LUT4_C_Z[2] (5,30) -> (7,21)
   ERROR: Max frequency for clock '$glbnet$clk': 68.59 MHz (FAIL at 70.00 MHz)

Four eth_tx endpoints fail, in port 1's MAC transmitter. The path has only three LUT levels, but the placer put part of the transmitter 60 tiles away from the rest, and the two long hops take 3.77 and 3.18 ns:

::

   Info:   clk-to-q  0.40  0.40 Source port[1].mac.tx.word_last_TRELLIS_FF_Q.Q
   Info:    routing  3.77  4.16 Net port[1].mac.tx.take_next_LUT4_Z_D_LUT4_Z_1_D[0] (15,9) -> (26,72)
   Info:    routing  3.18  8.03 Net port[1].mac.tx.line_sfd_..._LUT4_C_D[3] (26,72) -> (19,12)
   ERROR: Max frequency for clock '$glbnet$eth_tx_clk': 120.08 MHz (FAIL at 125.00 MHz)

Fix that followed
-----------------

Commit ``8742164`` looks up the read tags per tag (delivery path 10 to 12 levels to 5) and moves the cold-restart copies to clears only (9 to 3). ``428670a`` copies the transmit engine's issue fields into flops during the sizing step, which cuts the path that failed on seed 3 of the first route. Attempts to register the completion writer's remaining deep paths and every block-RAM read of the transmit engine each lowered full_64 below the landed rates and were not taken. The spread of port 1's transmitter has no fix yet.

Grade 7
-------

The same netlist was placed and routed once at grade 7 (seed 1), the first grade-7 route. Router1 took 4,338 s.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target, MHz
     - Grade 7, MHz
   * - core
     - 70.00
     - 62.07
   * - eth_tx
     - 125.00
     - 107.63
   * - RGMII receive, port 3
     - 125.00
     - 112.89
   * - other RGMII receive clocks, slowest
     - 125.00
     - 140.79
   * - link_rx
     - 140.02
     - 223.21
   * - link_tx
     - 140.02
     - 202.59

Hold passes on all 119,114 inputs (worst 0.072 ns in the core clock) and all 1,341 crossings pass. Port 3's receive clock misses on the receiver's word-write enable, 7 LUT levels to a clock enable. The 140 MHz link domains, which the specification names as the hardest at grade 7, have more than 40 % in hand on this seed.

.. image:: 2026-12-21-placement-74c24f7-g7-s1-routed.png

.. image:: 2026-12-21-placement-74c24f7-g8-s3-routed.png
