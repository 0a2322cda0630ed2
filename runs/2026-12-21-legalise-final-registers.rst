Legalisation fails after the last register stages
=================================================

The paths that the placement of ``6b6811d`` still showed in the MACs, transmit engines and register decoder were registered in two commits (MAC: registered ready toward the engine, done decode, list reads, four-register receive FIFO, own eth_tx and eth_rx reset stages; engine and decoder: registered MAC stream, check results, completion loads and MDIO command). Out of context the engine rose to 125.98 and 130.62 MHz and the decoder to 140.10 and 136.50 MHz, but the whole design no longer placed. Each netlist below was synthesized with ``synth_ecp5 -nowidelut`` and placed at grade 8 on seed 1 with the full LPF.

.. list-table::
   :header-rows: 1

   * - RTL
     - FF
     - Static placer
     - Heap placer
   * - ``1d12fa2``, both commits
     - 58,046
     - still in strict legalisation after 18 minutes, stopped
     - no legal place for ``port[3].mac.stamp_fifo.rd_reset.stage`` after 10,001 attempts
   * - ``1d12fa2`` without the MAC commit
     - 57,368
     - still in strict legalisation after 9 minutes, stopped
     - not run
   * - ``a2a722d``, neither commit
     - 55,709
     - legalised in about 2 minutes, placed in 523 s
     - not run

::

   ERROR: Unable to find legal placement for cell 'port[3].mac.stamp_fifo.rd_reset.stage_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts

Both commits were reverted, so the landed RTL equals that of ``a2a722d``. The cause is not settled. The added flops come with new clock-enable and reset nets, and a slice holds two flops only if they share clock, reset and enable, so the likely cause is the number of such control sets near the pins, where six MACs with their own eth_rx clocks and several reset stages meet. The next attempt must add the stages with shared enables and resets, and check legalisation before anything else.

The placement of the landed RTL gives the estimates below (nextpnr's own figures; the failing endpoints are from ``flow/placed_paths.py``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Target, MHz
     - Estimate, MHz
     - Failing endpoints
   * - core
     - 70
     - 41.93
     - 659
   * - eth_tx
     - 125
     - 86.30
     - 835
   * - link_rx
     - 140.02
     - 196.93
     - 0
   * - slowest RGMII receive clock
     - 125
     - 156.74
     - 0

::

   Start unit                         End unit                             Count     Worst
   port[1].mac                        port[1].tx_engine                       15    -9.565
   port[1].mac                        port[1].mac                            129    -9.509
   port[1].tx_engine                  port[1].tx_engine                      149    -4.470
   clock_gen.eth_tx_reset             eth_tx_bridge.acknowledge_sync           1    -3.588

The worst core paths are the loop through the MAC's in-flight list and the engine's MAC ready, which the reverted commits had cut.

.. image:: 2026-12-21-placement-a6cb6a6-g8-s1.png
