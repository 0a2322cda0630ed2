Carry chains and the fill of db5adab
====================================

No route of ``94730cc`` or ``db5adab`` finished at 82 % of the LUT sites (``2026-12-23-layout-94730cc.rst``, ``2026-12-23-drain-db5adab.rst``), where ``ab69ff0`` at 76 % had routed on every seed within 3,900 s. This record looks for the sites between the two without changing the RTL, which keeps every simulation result of ``db5adab`` valid.

Mapping for area
----------------

The netlist was checkpointed before LUT mapping (``synth_ecp5 -run begin:map_luts``), and ABC was run on the extracted network with the flow's own script and with three variants. The flow's mapping already recovers area up to the depth of the deepest path, so an area-only mapping or a relaxed delay target saves almost nothing:

.. list-table::
   :header-rows: 1

   * - ``&if`` options
     - LUT4
     - Levels
   * - ``-W 300`` (flow)
     - 48,149
     - 12
   * - ``-W 300 -D 6500``
     - 48,015
     - 14
   * - ``-W 300 -D 7000``
     - 47,980
     - 15
   * - ``-W 300 -D 9000``
     - 47,959
     - 18
   * - ``-W 300 -a``
     - 47,956
     - 22

A saving of 0.4 % at almost twice the depth was not taken.

Packer feed cells
-----------------

nextpnr's packer turned the netlist's 49,894 LUT4, 4,069 CCU2C and 1,261 DPR16X4 into 68,677 logic cells (``TRELLIS_COMB``). Counted by mode after ``--pack-only``, 49,897 are LUTs, 5,044 RAM and 2,522 RAM write blocks, and 11,214 are carry halves, where the netlist's CCU2C account for 8,138. The other 3,076 belong to 1,538 CCU2C that the packer added, two for each of the netlist's 769 chains: a feed-in in front of every chain whose CIN is connected, which Yosys ties to a constant, and a feed-out behind every chain whose last COUT has a net, although 681 of those carry outs had no load.

``flow/carry_chains.py`` now runs after synthesis. It starts each constant-carry chain with a half-cell that makes the carry from its LUT2 and shuts out the neighbouring slice's carry, drops top halves and carry outs that nothing reads, and packs the halves two to a cell again (``doc/signoff.rst``, Carry chains):

.. code-block:: text

   carry chains: 769 chains, 749 repacked, 0 kept for their taps, 20 carry outs dropped
   carry chains: 1121 CCU2C cells saved
   Info:         TRELLIS_COMB:   66435/  83640    79%

The netlist of the committed flow at ``d513192`` is the one of ``db5adab`` with this pass applied, since the RTL did not change. On it the gate-level ``smoke`` case passes (308 checks, build 1,626 s with three jobs), and the new ``carry`` unit suite compares RTL and netlists on 50,000 vectors and catches a planted wrong carry-in.

Routes of the carry netlist
---------------------------

Fifteen routes were started with the committed flow (static placer, router1): seeds 1 to 7 at grade 7 and 1 to 8 at grade 8. After about 2,700 s of routing they were no better off than the routes of ``94730cc`` at 81.8 % had been at the same time, so the 2.7 points of fill had not been the cause:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Fill
     - Best arcs left near 2,700 s
     - Next best
   * - ``94730cc``
     - 81.8 %
     - 124,030 (grade 7 seed 10)
     - 128,963 (grade 8 seed 10)
   * - ``db5adab``
     - 82.1 %
     - 144,743 (grade 8 seed 5)
     - 175,917 (grade 7 seed 10)
   * - ``d513192`` (carry pass)
     - 79.4 %
     - 113,499 (grade 8 seed 4, 3,100 s)
     - 113,293 (grade 8 seed 1, 3,188 s)

The removed cells were feed cells next to their chains, with short and mostly unused connections, so they had taken sites but little wiring.

Clocks on general routing
-------------------------

The nextpnr log of every route showed only eight "routing clock net" lines for the ten DCCs of the utilisation table:

.. code-block:: text

   Info:     routing clock net $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN using global 0
   ...
   Info:     routing clock net $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN using global 5
   Info:     routing clock net $glbnet$link_tx_sclk using global 6
   Info:     routing clock net $glbnet$link_phy.link_rx_clk using global 7

``clk`` and ``eth_tx_clk`` were missing. nextpnr serves a clock that also reaches a block-RAM clock pin only from networks 0 to 7, hands the networks out in the reverse of the order in which it created the DCCs, and skips a clock without a warning when none of 0 to 7 is left. The six RXC and the two link clocks came first and took all eight, so the core clock, with 40,157 flop, 4,220 LUT-RAM and 363 block-RAM clock pins, was routed by router1 as an ordinary net, as was ``eth_tx_clk``. The same eight lines stand in the logs of all routes of ``94730cc``, ``db5adab`` and ``d513192`` that were read. The logs of the earlier routes that closed timing (``8742164``, ``ab69ff0``, ``f271710``) were not kept, so whether their clocks were on globals is not known, and their timing and hold figures rest on it.

``flow/clock_buffers.py`` (``6869609``) puts the ten DCCs in the netlist, named so that nextpnr meets the eight block-RAM clocks first, and ``flow/check_timing.py`` now fails any run that leaves a DCC off a global (``doc/signoff.rst``, Global clocks). A pack of the new netlist with a script run before placement listed the DCCs in the intended order, and twelve routes of it were started at 09:44 on seeds 1 to 6 of each grade. The fifteen routes of the carry netlist were stopped then.

Routes of the netlist with the clocks on globals
------------------------------------------------

The netlist of the committed flow at ``6869609`` (49,894 LUT4, 4,466 CCU2C, 1,261 DPR16X4, 46,534 flip-flops, 193 DP16KD and 10 DCCA, the same counts as ``flow/synth.sh`` gave in the CI run of ``1075d2b``) was routed on seeds 1 to 6 of each grade. Every log shows ten "routing clock net" lines, with ``clk`` and ``eth_tx_clk`` now on globals. router1 was given 309,190 to 309,488 arcs, as many as before the change: router1 does not route a net marked global, so the 45,000 clock loads of ``clk`` and ``eth_tx_clk`` had been counted in neither run. Before the change those two nets had no route at all.

The three routes with the most arcs left at about 6,200 s were stopped to make room for a CI run. None of the twelve had finished at the landing:

.. list-table::
   :header-rows: 1

   * - Grade
     - Seed
     - Arcs left
     - After (s)
   * - 8
     - 4
     - 41,383
     - 9,400
   * - 7
     - 1
     - 55,556
     - 9,551
   * - 8
     - 1
     - 60,351
     - 9,651
   * - 7
     - 4
     - 61,995
     - 9,444
   * - 8
     - 3
     - 78,485
     - 9,361
   * - 7
     - 5
     - 85,119
     - 9,375
   * - 8
     - 6
     - 98,319
     - 9,209
   * - 7
     - 3
     - 98,842
     - 9,242
   * - 7
     - 6
     - 121,386
     - 9,459
   * - 8
     - 5
     - 168,807
     - 6,273, stopped
   * - 8
     - 2
     - 182,996
     - 6,223, stopped
   * - 7
     - 2
     - 203,567
     - 6,200, stopped

The best route is ahead of the best of ``94730cc`` (63,698 arcs at 8,989 s) by about a third, but at router1's late rate of a few arcs a second it still needed more time than the landing left. ``2026-12-23-placement-6869609-g8-s4-placed.png`` is the placement of grade 8 seed 4 from a run without routing. What remains is the fill: 79.4 % of the LUT sites against the 76 % at which every seed of ``ab69ff0`` routed within 3,900 s, which only RTL changes can lower further.
