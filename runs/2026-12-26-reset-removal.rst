Reset taken off the data registers
==================================

The routes of ``21d66f2`` did not finish, and a trial with the LSR pins of the large reset nets tied off routed in under an hour (``2026-12-24-layout-21d66f2.rst``). Every unit was therefore read register by register, and the reset was taken off each register that a reset valid bit, state or pointer qualifies: pipeline payload, addresses, lengths, tags, hash and checksum words, request and response payloads. States, valid and handshake bits, counters, pointers, credits, configuration, every value that a register read returns, and every flop of a clock crossing keep it. Each such register moved into a clocked block of its own, so Yosys builds no hold-during-reset enable for it. The RTL is that of ``5841e87``.

Three registers were tried without a reset and put back. The descriptor fetch's delivery registers lowered its out-of-context speed at grade 7 to 89.16 MHz on seed 1, because their enable logic gained a LUT level. The schedulers' lookup and update registers, fed from one shared channel, were merged by Yosys into one set under port 5 once only their per-port resets had kept them apart. The MAC delay control's ``steps_left`` was not run through the top-level cases and stays reset.

Netlist
-------

``flow/synth.sh`` on ``5841e87``, counted from ``build/synth/lnic_top.json`` by the LSR connection and ``SRMODE`` of every ``TRELLIS_FF``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2df5912`` (RTL of ``21d66f2``)
     - ``5841e87``
   * - Flops with an asynchronous reset
     - 20,089
     - 11,760
   * - Flops with a synchronous set or reset on LSR
     - 4,965
     - 5,804
   * - Nets of more than 100 LSR loads
     - 69, with 19,090 loads
     - 46, with 9,205 loads
   * - Largest core reset net
     - 2,266 (queue managers)
     - 1,144 (register decoder)
   * - LUT4, CCU2C
     - 48,463, 4,268
     - 47,499, 3,893
   * - LUT sites packed by nextpnr
     - 63,648 of 83,640 (76.1 %)
     - 63,263 (75.6 %)

Some registers that lost their reset now take a synchronous clear that Yosys builds from their own logic (the queue managers' S0 fields that a cold sweep zeroes, for example), which is why the synchronous count rises. Those nets are small and logic-driven.

By source file, asynchronous-reset flops before and after:

.. list-table::
   :header-rows: 1

   * - File
     - Before
     - After
   * - ``lnic_qm.sv``
     - 2,244
     - 157
   * - ``lnic_tx_engine.sv``, ``lnic_tx_stream.sv``
     - 2,955
     - 1,464
   * - ``lnic_rx_engine.sv``, ``lnic_rx_toeplitz.sv``
     - 1,932
     - 606
   * - ``lnic_mac_rx.sv``, ``lnic_mac_tx.sv``, ``lnic_mac_rx_core.sv``, ``lnic_mac_tx_core.sv``
     - 2,544
     - 1,122
   * - ``lnic_regs.sv``
     - 1,429
     - 1,134
   * - ``lnic_scheduler.sv``
     - 882
     - 492
   * - ``lnic_desc_fetch.sv``
     - 563
     - 423
   * - ``lnic_cpl_writer.sv``, ``lnic_event_writer.sv``
     - 625
     - 203
   * - ``lnic_reg_bridge.sv``, ``lnic_ptp_clock.sv``, ``lnic_time_slots.sv``, ``lnic_mdio.sv``
     - 1,005
     - 539
   * - host link (``lnic_transaction_layer.sv``, ``lnic_transaction_records.sv``, ``lnic_link_tx.sv``, ``lnic_link_rx.sv``)
     - 842
     - 705
   * - ``lnic_async_fifo.sv`` (pointers and synchronizers)
     - 2,352
     - 2,352

What keeps the largest nets now is state: the register decoder's hash keys, masks and offsets (about 900 of the 1,144 loads), the host link's tag flags, sequence numbers and statistics (998), the DMA read channel's tag and slot state (615) and the descriptor fetch's pointers (425).

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``5841e87``
   * - ``tests/run_unit.sh``
     - 12 of 12 suites pass
   * - 60 short top-level cases, default build
     - every log identical line for line to that of ``2df5912``, wall-clock figures left out
   * - six ``full_*`` cases
     - every log identical to that of ``2df5912``
   * - 60 short cases, ``--x-initial unique``, seed 7
     - every log identical to that of ``2df5912`` built and run the same way
   * - the same, with ``scan_index`` of the transmit engine planted without its reset
     - ``ci_short``, ``stalls`` and ``dr2_tx64_frame_per_queue`` differ (for example 143 against 139 transmit frames outstanding at 350 us in ``stalls``)
   * - ``flow/coverage.sh``
     - 60 cases pass, 6,013 of 6,229 line points (96.5 %)
   * - ``flow/four_state.sh``
     - pass, 48 checks
   * - ``flow/gate_sim.sh`` on the netlist
     - ``smoke`` passes with 311 checks
   * - ``flow/lint.sh``
     - 23 warnings, as before
   * - ``duplicates --change --base 2df5912``
     - nothing that the change adds

With the default build every variable starts at 0, which is what the reset gave these registers before, so the identical logs alone do not show that an unreset register is never read before it is written. The run with random initial values does: Verilator gives each variable a value from the seed, the same in both builds, and the registers that lost their reset keep that value through the reset. Both random builds fail before the first reset in every case, because the random MAC state sends frames with a bad preamble, so their logs are compared with each other and not judged on their own.

Out of context at grade 7, seed 1, against 93.4 MHz on the core clock and 166.7 MHz on the Ethernet clocks:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``lnic_host_link``
     - 98.85
     - 102.28
   * - ``lnic_qm_block``
     - 97.11
     - 98.38
   * - ``lnic_desc_fetch``
     - 108.54
     - 108.51
   * - ``lnic_dma``
     - 101.78
     - 96.90
   * - ``lnic_cpl_writer``
     - 105.94
     - 105.31
   * - ``lnic_event_writer``
     - 138.85
     - 138.52
   * - ``lnic_tx_engine``
     - 110.85
     - 106.96 (111.67 on seed 2, against 107.87)
   * - ``lnic_scheduler``
     - 102.99
     - 107.76
   * - ``lnic_rx_engine``
     - 107.45
     - 106.13
   * - ``lnic_regs``
     - 113.08
     - 113.99
   * - ``lnic_rgmii_mac`` clk
     - 112.16
     - 118.57
   * - ``lnic_rgmii_mac`` eth_rx_clk
     - 203.13
     - 166.06, missed (180.73 and 191.17 on seeds 2 and 3)
   * - ``lnic_rgmii_mac`` eth_tx_clk
     - 167.20
     - 163.37, missed (165.48 and 166.83 on seeds 2 and 3)
   * - ``lnic_ptp_clock``
     - 200.28
     - 193.61
   * - ``lnic_time_slots``
     - 205.00
     - 204.67
   * - ``lnic_mac_counter_bank``
     - 109.77
     - 107.93
   * - ``lnic_reg_bridge``
     - 196.43
     - 214.27

The ``Before`` figures of the queue managers, descriptor fetch, DMA and register decoder and the MAC's eth_rx_clk were run on ``2df5912`` with the same tools. The others are the figures of ``21d66f2`` and ``94730cc`` given in the README and the sign-off chapter, whose units did not change up to ``2df5912``. The MAC's eth_rx path on seed 1 runs from the receive FIFO's write and level logic into ``room`` with 4.31 ns of its 6.02 ns in routing, and eth_tx is the block-RAM read that misses at every commit, so neither path contains a register that changed.
