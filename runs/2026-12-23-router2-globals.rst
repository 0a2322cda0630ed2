router2 with every clock on a global
====================================

router2 had failed on every earlier netlist, with its overuse falling to 18,000 to 38,000 wires and then rising again. All of those netlists left ``clk`` and ``eth_tx_clk`` off the globals (``2026-12-23-carry-chains.rst``), and router2, unlike router1, routes a clock net that is not global through the fabric. A core clock of 41,575 loads in general routing could by itself explain the stall, so router2 was run again on a netlist whose ten clocks are all on globals.

Runs
----

Netlist of ``2ad0993`` (RTL of ``db5adab``, flow of ``6869609``), ``flow/synth.sh`` in 435 s on an idle machine: 66,435 of 83,640 LUT sites (79 %). ``flow/pnr.sh`` with the static placer, router2 and ``--threads 2``. The log of each run shows ten "routing clock net" lines, one per DCCA.

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - Overused wires by iteration
     - Lowest
     - When stopped
   * - 8, 3
     - 104,977, 68,118, 49,005, 39,070, 34,585, 32,751, 32,707, 34,040, 36,457
     - 32,707 at iteration 7
     - iteration 9, rising
   * - 8, 4
     - 106,183, 68,075, 48,478, 38,142, 33,101, 30,783, 30,264, 30,885, 32,308, 34,861, 37,690
     - 30,264 at iteration 7
     - iteration 11, rising
   * - 7, 3
     - 107,354, 72,316, 54,320, 45,048, 40,787, 39,398, 39,905, 41,719
     - 39,398 at iteration 6
     - iteration 8, rising

router2 turns back up after six or seven iterations, as before. The missing clock routes were therefore not the cause of its stall.

Where the overuse lies
----------------------

A fourth run of grade 8, seed 4 with ``--router2-heatmap`` wrote the congestion by wire type, coordinate and net for each iteration. At iteration 4 the overused wires are spread over the general routing (V02 8,969, H06 6,186, H02 4,042, H01 3,299, V01 2,035, H00 2,025, V06 1,458 and 9,496 of unnamed types). No wire type stands out. By coordinate the overuse is densest in a wide band across the middle of the die, up to 2,864 overused wires in a block of 12 by 12 tiles against 100 to 600 near the edges. A placement of the same seed (``--no-route``) was laid over the coordinate map, and the mean overuse of the tiles that hold a unit's cells is highest for the receive engines (12.2 a cell, 7,580 cells), the completion and event queue managers (10.5), the register shadow (15.3, 387 cells) and the descriptor fetch contexts (8.7 to 16.5). Those units lie in that band, between the pins of the RGMII ports and the packet buffers and queue managers in the centre.

Summed over units, the overuse follows the nets of the receive engines (9,517 wire overuses on 3,815 nets), the completion and event queue managers (8,963), the MACs (7,510) and the transmit engines (5,799). The congestion is broad, as the fill suggests, not a hot spot that a region or a register stage would relieve.

Outcome
-------

router2 stays out of the flow. The committed flow (static placer, router1) was started on eight seeds of the next commit, and the fill is the lever that remains.
