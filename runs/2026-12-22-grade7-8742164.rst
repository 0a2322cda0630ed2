Grade 7 on four seeds of 8742164
================================

The netlist that closed grade 8 on seeds 3 and 4 (``2026-12-21-grade8-closed-8742164-s3.rst``) was placed and routed at grade 7 on seeds 1 to 4 before any change for grade 7, so that the paths of the landed design were known first. The four routes ran side by side with other work on the machine, which made router1 slower than on an idle machine.

Result
------

nextpnr-ecp5 ``--85k --package CABGA756 --speed 7``, the full LPF, static placer, router1, no allow-fail or allow-unconstrained option. Figures in MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - Router1, s
     - core (70)
     - eth_tx (125)
     - link_rx (140.02)
     - link_tx (140.02)
     - slowest RGMII receive (125)
     - Hold
     - Crossings
   * - 1
     - 4,758
     - 61.41
     - 134.17
     - 183.18
     - 224.87
     - 143.41
     - 119,902 pass
     - 1,341 pass
   * - 2
     - 5,547
     - 61.95
     - 124.42
     - 224.87
     - 204.96
     - 142.11
     - 1 of 119,902 fail
     - 1,341 pass
   * - 3
     - 7,149
     - 61.33
     - 127.65
     - 205.47
     - 207.25
     - 122.00 (port 5)
     - 3 of 119,902 fail
     - 1,341 pass
   * - 4
     - 3,067
     - 64.99
     - 126.31
     - 176.80
     - 203.46
     - 132.54
     - 3 of 119,902 fail
     - 4 of 1,341 fail

The core misses on every seed, by 7 to 12 %. eth_tx meets on seeds 1, 3 and 4 and misses by 0.5 % on seed 2. Port 5's receive clock misses by 2.4 % on seed 3, and the other receive clocks meet on every seed. The link domains meet on every seed with 26 % or more in hand, so the 140 MHz gearing is not where grade 7 is hard in this design.

Causes
------

The worst core paths are mostly wire: 14.01 of 16.28 ns on seed 1 (port 0's transmit engine, ``decide_set`` to ``cpl_timestamp``), 12.39 of 16.14 ns on seed 2 (port 2's MAC core side, ``inflight_tail`` through 16 levels to ``tx_done_fifo.fetch``) and 11.91 of 15.39 ns on seed 4 (port 5's stamp FIFO read into the receive core's ``rx_data``). ``flow/placed_paths.py`` on the routed netlist of seed 4, with a wire scale of 58 ps fitted so that its worst core path comes near nextpnr's, counts the failing core endpoints by unit. The largest groups were the DMA read channel (348 endpoints, behind a reset-stage flop used as logic and one accept net across the die), the counter bank (47, a six-level select into a block-RAM address), the host link's state decode (68, six levels and a 6.3 ns hop), the MAC core sides and the transmit and receive engines.

::

   Info:   clk-to-q  0.46  0.46 Source port[0].tx_engine.decide_set_TRELLIS_FF_Q_1
   ...
   ERROR: Max frequency for clock '$glbnet$clk': 61.41 MHz (FAIL at 70.00 MHz)

The hold misses are register-to-block-RAM data inputs at -0.063 ns against the Trellis hold of 0.228 ns for the DIB pins at grade 7 and the check's assumed 0.3 ns clock skew (``flow/check_hold.py``): ``transmitter.packet_table``, ``transaction.record_fifo`` and ``regs.shadow`` on seed 4, ``desc_fetch.store`` on seed 2, and ``record_fifo``, port 2's ``report`` RAM and ``regs.shadow`` on seed 3. The four crossing misses on seed 4 are the link_rx reset synchronizers of the link physical layer, reached from one reset inverter through a LUT (7.43 to 8.22 ns against one link_rx period of 7.142 ns).

At grade 7 a DP16KD read without its output register takes 5.03 ns from clock to data (0.81 ns with it), against 4.25 ns at grade 8, from the Trellis timing database. No block RAM of this netlist used its output register.

Fix that followed
-----------------

The later commits of this session act on each group: the output-register pass after synthesis (``flow/ebr_outreg.py``), the queue-manager modify stage, the completion and event writers, the host link's state flags and record engine, the DMA reset and accept, the counter bank's select, the MAC core ports and the link physical layer's reset copies. Their out-of-context figures are in the unit chapters, and the next routes are in ``2026-12-22-grade7-closure.rst``.

.. image:: 2026-12-22-placement-8742164-g7-s1-routed.png
