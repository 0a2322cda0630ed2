First complete route at grade 8, at 73 % of LUT sites
=====================================================

The router2 heat map of ``6b6811d`` showed overuse spread over the whole die, so the route needed less logic everywhere rather than a local fix. Seven units were cut at the same time, each with its own unit tests and an out-of-context timing check (``2026-12-21-pnr-82pct-6b6811d.rst`` has the cause). The netlist of ``ea4a620`` then routed on seed 1 in 2,133 s of router1, where the landed RTL of ``a6cb6a6`` had not finished in two hours on any seed.

Logic cut
---------

Each netlist was synthesized with ``flow/synth.sh`` (``synth_ecp5 -nowidelut``) and counted with ``flow/unit_usage.py``. A LUT site is one LUT4, a CCU2C counts two and a DPR16X4 six. The groups are those of the plan, and LUTs are assigned to groups by name, so a group can move by a few hundred LUTs when a neighbour changes (the DMA was not edited).

.. list-table::
   :header-rows: 1

   * - Group
     - Plan, LUTs
     - ``a6cb6a6`` LUT sites
     - ``ea4a620`` LUT sites
     - ``a6cb6a6`` FF
     - ``ea4a620`` FF
     - ``ea4a620`` block RAMs (plan)
   * - host link and physical layer
     - 4,000
     - 10,694
     - 8,762
     - 6,705
     - 5,785
     - 14 (6)
   * - DMA and packet buffers
     - 9,500
     - 7,199
     - 6,693
     - 6,292
     - 6,201
     - 33 (36)
   * - queue managers
     - 8,000
     - 12,160
     - 9,467
     - 9,913
     - 7,043
     - 60 (60)
   * - descriptor fetch, completion and event writers
     - 2,500
     - 3,768
     - 3,371
     - 3,910
     - 3,261
     - 4 (4)
   * - schedulers
     - 4,200
     - 3,712
     - 3,685
     - 933
     - 927
     - 12 (6)
   * - transmit and receive engines
     - 6,000
     - 14,246
     - 14,536
     - 15,548
     - 9,421
     - 48 (0)
   * - MACs and counters
     - 10,800
     - 12,159
     - 9,452
     - 10,143
     - 7,225
     - 20 (12)
   * - PTP clock, time slots, registers
     - 2,500
     - 2,020
     - 2,005
     - 1,934
     - 1,956
     - 6 (0)
   * - whole design
     - 47,500
     - 66,369
     - 58,481
     - 55,709
     - 42,183
     - 197 (124)

::

   a6cb6a6   52,355 LUT4   4,412 CCU2C   865 DPR16X4   55,709 FF   197 DP16KD   TRELLIS_COMB 69,740 (83 %)
   ea4a620   44,131 LUT4   3,761 CCU2C 1,138 DPR16X4   42,183 FF   197 DP16KD   TRELLIS_COMB 61,264 (73 %)

The cuts keep every port, rate and rule of the specification. The main ones: the queue managers keep their recent writes and configuration fields in LUT RAM and drop fields that are constant for their kind; the MAC FIFOs choose their look-ahead and read registers per use; the link trainer keeps its eye state in LUT RAM and centres one lane at a time; the link CRCs share XOR pairs; the receive engines hold their descriptor chain in LUT RAM instead of 720 flops each. The receive engines gained LUT sites (LUT RAM) while losing 6,100 flops. The transmit and receive engines remain the furthest above the plan.

Before the cuts, the classic ABC mapper (``abc -lut 4`` in place of ``abc9``) was tried on ``a6cb6a6`` to see how much the mapping itself costs. It gave 50,722 LUT4 and 4,496 CCU2C against 52,355 and 4,412, about 3 % fewer LUTs with deeper logic, so the flow keeps ABC9.

Placement and routing
---------------------

nextpnr-ecp5 0.11.1, ``--85k --package CABGA756 --speed 8``, the full LPF, static placer, no allow-fail or allow-unconstrained option. The placement estimates are nextpnr's own, printed before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Core estimate, MHz (70)
     - eth_tx estimate, MHz (125)
     - Routing
   * - ``a6cb6a6`` seed 1, router1
     - 41.93
     - 86.30
     - 69,509 arcs left after 7,123 s, stopped
   * - ``a6cb6a6`` seed 3, router1
     - 56.40
     - 86.76
     - 82,631 arcs left after 6,939 s, stopped
   * - ``ea4a620`` seed 1, router1
     - 53.51
     - 94.93
     - complete in 2,133 s
   * - ``ea4a620`` seed 1, router2, 4 threads
     - 53.51
     - 94.93
     - overuse fell to 7,880 wires at iteration 16, then rose to 15,362 at iteration 26, stopped
   * - ``ea4a620`` seed 2, router1
     - 61.66
     - 75.44
     - 46,303 arcs left after 2,931 s, stopped when the next netlist was ready
   * - ``ea4a620`` seed 3, router1
     - 58.04
     - 85.84
     - complete in 2,403 s: core 68.17 MHz, eth_tx 113.48 MHz, all other clocks met
   * - ``ea4a620`` seed 4, router1
     - 54.72
     - 107.52
     - 12,385 arcs left after 2,981 s, stopped when the next netlist was ready

Seed 1 took 46 minutes in all (about 12 to place and 36 to route). Routed timing of seed 1, from ``flow/check_timing.py``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target, MHz
     - Routed, MHz
     - Result
   * - core (``clk``)
     - 70.00
     - 68.78
     - missed by 1.7 %
   * - eth_tx
     - 125.00
     - 135.63
     - met
   * - link_rx
     - 140.02
     - 239.29
     - met
   * - link_tx
     - 140.02
     - 286.94
     - met
   * - RGMII receive clocks, slowest (port 1)
     - 125.00
     - 163.72
     - met

The routed clock is 1.3 to 1.4 times the placement estimate on every clock. Only one core endpoint misses: the completion writer's slot-tag compare, 10 LUT levels from a registered input to a streamer enable.

::

   Info: Critical path report for clock '$glbnet$clk' (posedge -> posedge):
   Info:   clk-to-q  0.40  0.40 Source cpl_writer.in_target_TRELLIS_FF_Q_7.Q
   Info:   routing  2.58  2.97 Net cpl_writer.in_target[7] (66,32) -> (52,67)
   ...
   Info:   routing  2.36  14.54 Net cpl_writer.stream_receive_LUT4_B_Z_LUT4_C_Z (71,35) -> (67,71)
   Info:   setup  0.00  14.54 Source cpl_writer.stream_busy_TRELLIS_FF_Q.CE
   ERROR: Max frequency for clock '$glbnet$clk': 68.78 MHz (FAIL at 70.00 MHz)

The eth_tx critical path (7.37 ns) runs from port 5's frame record FIFO output to its TX_CTL output register. On seed 3, eth_tx misses at 113.48 MHz on 49 endpoints in port 2's MAC, on the path from the transmitter's last-word decode through the transmit FIFO's read registers to their clock enables (7 levels), and the core misses on two endpoints of port 3 by 0.38 ns.

Hold and crossings
------------------

nextpnr ends with an error when a clock misses, after writing its outputs, so ``flow/pnr.sh`` skipped its checks on this run. They were run by hand on the same outputs, and ``flow/pnr.sh`` now runs them in that case and still fails.

``flow/check_hold.py`` judged 117,860 register inputs and found no hold miss. The worst slack is 0.027 ns on two block-RAM address inputs in the core clock and 0.107 ns on direct flop-to-flop connections in every clock.

``flow/check_crossings.py`` found 1,351 crossings, with 64 Gray buses, and failed 148 of them. Every failure is in the link physical layer or next to it:

.. list-table::
   :header-rows: 1

   * - Crossings
     - From, to
     - Finding
   * - 102
     - link_rx to core, through logic
     - the trainer's inputs from the receiver (``link_phy.trainer.all_train`` nets) reach core flops through logic without a recognised synchronizer or held-data mark
   * - 35
     - core to link_tx and link_rx, flop resets
     - the gearing reset sequence (``link_tx_gear_reset``, ``rx_gear_reset``) drives LSR of I/O and link_rx flops directly
   * - 10
     - core to link_tx
     - logic combines signals in front of a synchronizer (``tx_training_sync``, eight), and a link-layer path (two)
   * - 1
     - counter bank
     - a block RAM port (``counters.lfsr_count``) has no clock on CLKB

The crossing check had not run on a whole routed design before, so none of these groups is new. Whether each is a hazard or a structure that the check cannot yet recognise is not settled.

Tests of the cut RTL
--------------------

Every unit suite and the 26 short top-level cases passed on ``3deafbf`` (the RTL of ``ea4a620``) except dr1_qm_pairs, which saw no event-queue pair at a gap of one cycle. Its traffic was doubled to 800 frames each way and it passes, with pairs at every gap of 0 to 8 in every manager. full_64 fell from 0.990 to 0.953 M transmit and from 0.983 to 0.933 M receive frames/s per port. Testbench builds with one unit each restored to ``74a16c3`` located the cause in the event writer, whose rewrite gave the completion writer at most every second cycle of the short-write port. With the event writer of ``74a16c3`` restored (``debc507``) the run gives 0.990 to 0.992 M and 0.983 to 0.987 M again. The restored event writer is not in the routed netlist above. full_1518 is unchanged (81,222 frames/s transmit per port).

Not run
-------

Grade 7; seeds 2 and 4 to the end; the gate-level smoke test; the timing budgets of the I/O interfaces against the routed delays.

.. image:: 2026-12-21-placement-ea4a620-g8-s1-routed.png
