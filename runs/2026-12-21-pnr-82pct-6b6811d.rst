Place and route at 82 % after register stages and block-RAM moves
=================================================================

Commit ``6b6811d`` registers every port between units, gives each unit its own reset stage and moves distributed RAM into block RAM in the schedulers, receive engines, MACs, counter bank, time slots, link transmitter, transaction layer and DMA. It was synthesized twice and placed and routed at grade 8 with the full LPF and no allow-fail or allow-unconstrained option.

.. list-table::
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - TRELLIS_COMB
   * - ``44407b5``, synth_ecp5
     - 52,619
     - 4,727
     - 1,565
     - 46,593
     - 166
     - 75,042 (89 %)
   * - ``6b6811d``, synth_ecp5
     - 52,794
     - 4,399
     - 865
     - 53,361
     - 197
     - 70,129 (83 %)
   * - ``6b6811d``, synth_ecp5 -nowidelut
     - 51,995
     - 4,409
     - 865
     - 53,361
     - 197
     - 69,370 (82 %)

The netlist with wide-function multiplexers did not leave the static placer's strict legalisation within 20 minutes on any of four runs (seeds 1 and 2, router1 and router2), and the heap placer could not legalise a link receive flop near its pins. The -nowidelut netlist legalised in minutes on every seed, so ``flow/synth.sh`` now uses -nowidelut.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Seed
     - Core, MHz (70)
     - eth_tx, MHz (125)
     - link_rx, MHz (140)
     - Slowest eth_rx, MHz (125)
   * - 1
     - 51.41
     - 94.78
     - 158.00
     - 96.06 (port 3)
   * - 2
     - 43.42
     - 79.57
     - 161.45
     - 97.81 (port 2)

These are nextpnr's estimates after placement. ``flow/placed_paths.py`` on the seed-1 placement gives the table below against the placement of ``2636a5a``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Failing endpoints before
     - Worst slack before, ns
     - Failing endpoints after
     - Worst slack after, ns
   * - core
     - 3,611
     - -11.68
     - 1,044
     - -5.20
   * - eth_tx
     - 2,113
     - -3.97
     - 206
     - -2.55
   * - eth_rx, worst port
     - 0
     - 0.74
     - 26
     - -2.41

::

   Start unit                         End unit                             Count     Worst
   dma                                dma.read_channel                       218    -5.195
   host_link.transaction              host_link.transaction                  267    -4.617
   port[1].mac                        port[1].mac                             71    -4.301
   host_link.link                     host_link.transaction                    4    -3.513
   port[2].mac                        port[2].tx_engine                       15    -3.360

The long cross-die chains are gone. What remains is logic inside units that the placer spreads across the die: the DMA read channel's free-slot search from the receive-buffer arbiter (9 levels and a carry chain), the transaction layer's read count and beat decode, the MACs' in-flight list and receive FIFO read, the transmit engines' MAC ready, and reset stages that the packer put far from their loads.

Routing
-------

Router2 on seed 1 (three threads) stalled at about 60,000 overused wires from its fifth iteration and was stopped. Router1 ran on seeds 1 to 4, one core each, and cleared arcs ever more slowly. The table gives the arcs left of about 350,000.

.. list-table::
   :header-rows: 1

   * - Seed
     - Arcs left, time into routing
     - Arcs left, later
   * - 1
     - 226,700 at 1,605 s
     - 180,126 at 6,010 s, then stopped
   * - 2
     - 236,059 at 337 s
     - 117,111 at 7,818 s, still routing when the landing was made
   * - 3
     - 211,674 at 579 s
     - 142,128 at 2,957 s, then stopped
   * - 4
     - 201,045 at 668 s
     - 99,173 at 5,558 s, still routing when the landing was made

::

   Info:     755000 |   244228     508778 |  469   531 |     99173|      13.09    5558.46|

No run produced a routed netlist, so there are no critical paths from the router, no hold or crossing result and no routed picture. The runs use the default nextpnr target of each LPF clock and no option that allows failure.

Congestion
----------

A last router2 run on seed 1 with ``--router2-heatmap`` wrote the overuse per tile after its second iteration (84,588 overused wires). Weighted by the cells placed in each tile, the overuse is spread over the whole design rather than one hot spot: about 1.3 to 1.6 overused wires per cell in every port's engines and MAC, 1.9 in the completion writer, 1.6 in the DMA read channel, 1.2 to 1.4 in the host link and queue managers. The densest 16 x 16-tile blocks lie between X48 and X111 and between Y16 and Y47, where the central units meet the upper ports. The short general wires carry most of the overuse (H02 and V02, then H06 and V06). So the route needs less logic overall, or a placement that leaves more room, rather than a local fix.

Fix that followed
-----------------

The MAC, transmit engine and register decoder paths of the table were registered in the commits after ``6b6811d`` and then reverted, because the netlist with them could not be legalised (``2026-12-21-legalise-final-registers.rst``). The completion writer and DMA read channel were changed for the 64-byte rate. The routing density still has to come down before a route finishes: the next step is a router2 heat map of the congested regions, most likely around the nearly full block-RAM rows (197 of 208). The colours of the picture are: queue managers red, DMA blue, host link orange, link physical layer light orange, schedulers green, transmit engines light green, receive engines purple, MACs brown, time slots olive.

.. image:: 2026-12-21-placement-6b6811d-g8-s1.png
