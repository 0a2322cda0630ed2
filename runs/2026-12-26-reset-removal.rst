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
   * - ``lnic_mdio``
     - 222.92
     - 242.42

The ``Before`` figures of the queue managers, descriptor fetch, DMA, register decoder, MDIO and the MAC's eth_rx_clk were run on ``2df5912`` with the same tools. The others are the figures of ``21d66f2`` and ``94730cc`` given in the README and the sign-off chapter, whose units did not change up to ``2df5912``. The MAC's eth_rx path on seed 1 runs from the receive FIFO's write and level logic into ``room`` with 4.31 ns of its 6.02 ns in routing, and eth_tx is the block-RAM read that misses at every commit, so neither path contains a register that changed.

Routes
------

The netlist of ``5841e87`` was placed and routed with ``flow/pnr.sh`` (static placer, router1) on grade 8 seeds 1 to 4 and grade 7 seeds 3 and 4, beside the verification runs above. Two variants of the same netlist ran beside them: one with the LSR pins of the 46 nets above 100 loads tied to 0 (9,205 loads), which is not a working design, and one whose reset nets above 100 loads were split by a netlist pass into copies of their LUT driver, each copy taking whole registers in name order up to 100 loads (40 nets, 74 copies). A pass of that kind had given up to 64 loads a copy in name order before and placed far worse (``2026-12-24-layout-21d66f2.rst``).

Arcs left against routing time, from the router's lines. The last lines of grade 8 seed 3 show each batch of 1,000 arcs taking a minute or more, about half of them with a rip-up:

.. code-block:: none

   Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
   Info:     730000 |   254020     474636 |  476   524 |    109038|      38.64   10331.74|
   Info:     731000 |   254544     475112 |  524   476 |    109013|      94.30   10426.03|


.. list-table::
   :header-rows: 1

   * - Route
     - Arcs at the first line
     - Near 1,000 s
     - Near 3,000 s
     - Near 6,000 s
     - Last line
   * - grade 8 seed 1
     - 294,161
     - 209,585 at 982 s
     - 192,962 at 2,995 s
     - (stopped before)
     - 191,062 at 3,398 s
   * - grade 8 seed 2
     - 294,179
     - 197,927 at 991 s
     - 147,905 at 2,993 s
     - 122,405 at 5,975 s
     - 105,625 at 10,534 s
   * - grade 8 seed 3
     - 294,118
     - 176,644 at 996 s
     - 141,977 at 2,993 s
     - 119,803 at 5,990 s
     - 109,013 at 10,426 s
   * - grade 8 seed 4
     - 294,159
     - 225,209 at 999 s
     - 200,114 at 2,997 s
     - (stopped before)
     - 196,610 at 3,413 s
   * - grade 7 seed 3
     - 294,171
     - 183,621 at 996 s
     - 148,174 at 2,992 s
     - 126,359 at 5,979 s
     - 102,103 at 10,438 s
   * - grade 7 seed 4
     - 294,153
     - 193,709 at 997 s
     - 157,135 at 2,983 s
     - (stopped before)
     - 145,077 at 5,481 s
   * - grade 8 seed 3, 9,205 loads tied off
     - 288,137
     - 108,687 at 999 s
     - 64,777 at 2,980 s
     - 36,419 at 5,993 s
     - 25,584 at 8,338 s
   * - grade 8 seed 1, split
     - 294,501
     - 176,310 at 994 s
     - (stopped before)
     - (stopped before)
     - 169,597 at 1,321 s
   * - grade 8 seed 2, split
     - 294,181
     - 204,527 at 994 s
     - (stopped before)
     - (stopped before)
     - 192,973 at 1,464 s
   * - grade 8 seed 3, split
     - 294,376
     - 157,291 at 983 s
     - 107,062 at 2,990 s
     - 73,591 at 5,976 s
     - 65,056 at 8,417 s
   * - grade 7 seed 3, split
     - 294,313
     - 199,399 at 984 s
     - (stopped before)
     - (stopped before)
     - 189,945 at 1,330 s
   * - grade 7 seed 4, split
     - 294,336
     - 199,998 at 989 s
     - 177,439 at 2,990 s
     - (stopped before)
     - 175,315 at 3,435 s

None of the routes of the working netlist finished. The three furthest on (grade 8 seeds 2 and 3, grade 7 seed 3), the split route of grade 8 seed 3 and the tied trial ran until the landing, and the others were stopped earlier to leave the machine to them. The heap placer found no legal placement at grade 8 seed 3 and grade 7 seed 4 (a flop of the counter bank and the eth_tx configuration reset stage). With ``--placer-heap-cell-placement-timeout 0`` it placed both, at a wirelength of 785,570 at grade 8 seed 3 against 762,134 for the static placer, and the routes were stopped with 224,057 and 210,389 arcs left after 1,205 s and 823 s.

The removal halved the reset loads on large nets but did not make router1 visibly faster. At grade 8 seed 3 the route had 141,977 arcs left after 2,993 s, where the route of ``21d66f2`` had had 111,076 after about 2,660 s with fewer jobs beside it. On the same machine at the same time, tying the remaining 9,205 loads off left 64,777 arcs after 2,980 s, and the split left 107,062. The split gained at grade 8 seeds 1 and 3 and lost at grade 8 seed 2 and grade 7 seeds 3 and 4, so it was not taken into the flow. Even the tied trial, whose counterpart on ``21d66f2`` finished in 3,416 s with fewer jobs beside it, still had 25,584 arcs left after 8,339 s of routing under this load. The remaining reset nets still slow the router, but they are not the whole cause. The routes are most likely also held by the congested band across the middle of the die that the router2 heat maps showed (``2026-12-23-router2-globals.rst``), and eight to twelve routes side by side slow each other.

The largest nets left are state, so taking their reset off would change behaviour. What remains is to give the register decoder's per-port configuration (hash keys, masks, offsets and receive delays, about 900 loads on one net that spans all six receive engines) a reset stage per port at the same depth as the others, to split the other large nets along the units that their loads belong to, and to route with fewer jobs beside the routes.
