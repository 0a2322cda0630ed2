Layout of 529a54e
=================

``529a54e`` carries the receive engine's two changes of this round (no hash for frames the MAC marked bad, no request and no empty mark for work cancelled by a cold restart) on the flow of ``6869609``. ``flow/synth.sh`` took 610 s beside other work: 49,905 LUT4, 4,464 CCU2C after the carry pass, 1,261 DPR16X4, 46,570 flip-flops, 193 DP16KD and 10 DCCA. nextpnr packs it into 66,442 of 83,640 LUT sites (79.4 %). Eight routes were started side by side with the committed flow (``flow/pnr.sh``, static placer, router1), seeds 1 to 4 at each grade.

Grade 7, seed 2
---------------

This is the first route since ``6869609`` to finish, and so the first whose ten clocks were all routed on globals. Placement took about 15 minutes and router1 7,301 s, 8,214 s in all. The log has ten "routing clock net" lines, one for each DCCA. The six RXC went to globals 0 to 5, ``eth_tx_clk`` to 6, ``clk`` to 7 and the two link clocks to 8 and 9, so every block-RAM clock is on a global that reaches the block RAMs.

.. code-block:: text

   timing: $glbnet$clk                                 68.19 MHz against    70.00 MHz    -2.6 %  MISSED
   timing: $glbnet$eth_tx_clk                         129.84 MHz against   125.00 MHz    +3.9 %  met
   timing: $glbnet$link_phy.link_rx_clk               230.26 MHz against   140.02 MHz   +64.4 %  met
   timing: $glbnet$link_tx_sclk                       250.00 MHz against   140.02 MHz   +78.6 %  met
   timing: $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN         131.75 MHz against   125.00 MHz    +5.4 %  met
   hold: 129268 same-clock paths, skew allowance 0.300 ns (assumed)
   129268 passed, 0 failed
   64 Gray buses, 0 pin inputs to I/O registers left to the interface budgets
   1360 passed, 0 failed

The RXC of ports 1 to 5 met with 23 to 51 % in hand. The worst hold slack is 0.072 ns, from the read-row registers of the receive buffer to its block-RAM address inputs.

The core misses by 2.6 % on one path in the transaction layer. ``down_next`` of the link layer (placed at 18,9) feeds ``read_count_next`` at 49,75, which makes ``np_push``, and ``np_push`` goes back across the die to the 64 tag flags of ``pending`` at 5,6. Two hops of 4.91 and 5.86 ns give 12.96 ns of routing against 1.71 ns of logic. The tag flags and the push that updates them were placed at opposite corners. A register between ``np_push`` and the tag flags, or a copy of the push beside them, would cut the path in two. eth_tx has 3.9 % in hand, with its worst path in port 1's MAC transmitter (``word_last`` to the result FIFO's write, 6.20 ns of routing in 7.70 ns).

``flow/io_budget.py`` first failed on this run, because it looked for the RXC buffers under nextpnr's own names, which the clock pass has replaced. With the lookup mended it traces the clock inputs:

.. code-block:: text

   forwarded clock pin (bank 6) to ECLKSYNCB: 0.250 ns over 5 pips, 0 of them general routing
   link_tx_sclk register to ODDRX2F TXDATA, 18 lanes        min  1.036  max  3.157  spread  2.121 ns
   port 3 bank 1: RXC pin to DCC 1.007 ns over 10 pips (general routing, 4 general)
   port 4 bank 4: RXC pin to DCC 1.931 ns over 16 pips (general routing, 10 general)
   port 5 bank 4: RXC pin to DCC 2.383 ns over 15 pips (general routing, 9 general)

On ``8742164``, the route the interface budgets were worked from, the same three paths took 0.946, 1.615 and 2.107 ns, so the RXC delays of ports 3 to 5 have grown by 0.06 to 0.32 ns. The budgets in the I/O chapter were not worked again from these figures.

The other seven routes
----------------------

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - Arcs left at the landing
     - After (s of routing)
   * - 7, 1
     - 94,140
     - 9,680
   * - 7, 3
     - 63,124
     - 9,664
   * - 7, 4
     - 55,750
     - 9,875
   * - 8, 1
     - 78,129
     - 9,772
   * - 8, 2
     - 62,691
     - 9,693
   * - 8, 3
     - 46,798
     - 9,838
   * - 8, 4
     - 97,676
     - 9,785

Outcome
-------

Grade 7 on seed 2 misses the core clock by 2.6 % on a path that the placer stretched across the die, and passes every other clock, hold and crossing check. No grade-8 route and no route of the committed seed had finished at the landing, and in their last 900 s the best of them (grade 8, seed 3) cleared only about one arc a second, so neither grade is closed. The routes took about twice as long as those of ``ab69ff0`` at 76 %, which supports cutting the fill before the next layout (``2026-12-23-area-mac-fifos.rst``).
