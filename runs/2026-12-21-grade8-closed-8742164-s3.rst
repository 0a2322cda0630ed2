Every clock met at grade 8 on seed 3 of 8742164
===============================================

The second route (``2026-12-21-second-route-74c24f7.rst``) missed the core clock on two seeds, by 0.18 ns in port 1's transmit engine (seed 2) and by 0.29 ns in the transaction layer (seed 3), and eth_tx on seed 3 in port 1's MAC. Two commits followed. ``428670a`` copies the transmit engine's issue fields into flops during the sizing step, so the issue_info block-RAM output no longer feeds the drain choice. ``8742164`` looks up the read tags per tag, which takes the 64-way select out of the read-completion delivery (10 to 12 LUT levels to 5), and leaves the cold-restart copies to clear registers only. Every top-level case gave the same check count as on ``74c24f7``, full_64 included, so neither change moved a cycle at the pins in those cases.

The netlist of ``8742164`` (``flow/synth.sh``, 385 s) has 44,342 LUT4, 3,806 CCU2C, 1,138 DPR16X4, 43,228 flops and 197 DP16KD, which pack into 61,625 of 83,640 LUT sites (74 %).

Result
------

nextpnr-ecp5 0.11.1, ``--85k --package CABGA756 --speed 8``, the full LPF, static placer, router1, seed 3, no allow-fail or allow-unconstrained option. Placement took about 12 minutes and router1 1,937 s. nextpnr ended without an error.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target, MHz
     - Placement estimate, MHz
     - Routed, MHz
     - Margin
   * - core (``clk``)
     - 70.00
     - 57.02
     - 74.83
     - +6.9 %
   * - eth_tx
     - 125.00
     - 99.01
     - 131.10
     - +4.9 %
   * - link_rx
     - 140.02
     -
     - 249.38
     - +78.1 %
   * - link_tx
     - 140.02
     -
     - 244.62
     - +74.7 %
   * - RGMII receive, slowest (port 3)
     - 125.00
     -
     - 158.50
     - +26.8 %

::

   Info: Max frequency for clock                 '$glbnet$eth_tx_clk': 131.10 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock                        '$glbnet$clk': 74.83 MHz (PASS at 70.00 MHz)

The worst core path runs inside the completion writer, from its stream word counter to the enable of a held queue index (13.36 ns). The worst eth_tx path runs inside the time slots, from the elapsed-time stage to a gate of the slot plan (7.63 ns).

``flow/check_timing.py`` passed all ten clocks. ``flow/check_hold.py`` judged 119,902 register inputs with no miss, the worst slack 0.027 ns on a block-RAM address in the core clock and 0.107 ns on direct flop-to-flop connections. ``flow/check_crossings.py`` passed all 1,341 crossings and 64 Gray buses.

Seed 4 of the same netlist also met every clock: core 78.11 MHz, eth_tx 148.37, link_rx 164.18, link_tx 232.50 and the slowest receive clock 140.94 MHz (port 4), after 2,468 s of router1, again with no hold miss in 119,902 inputs and all 1,341 crossings passing. Seed 3 is now the committed seed of ``make pnr`` and ``flow/release.sh``, and seed 4 is the second seed that the release rule asks for. Seed 2 finished after 2,868 s of router1 with every clock met except the core, at 69.29 MHz against 70: one endpoint, in the core side of port 1's MAC result FIFO, where a LUT-RAM read feeds the fetch compare. Seed 1 was still routing at the landing (45,937 arcs left after 3,130 s).

The margins are thin (4.9 % on eth_tx on seed 3), and the same RTL routed on ``74c24f7`` missed by up to 8 % on single paths that the placer stretched across the die, so a small change to the RTL can lose closure again.

What was not checked
--------------------

The timing budgets of the LVDS and RGMII interfaces against the routed I/O-cell delays, the gate-level smoke test and grade 7 on this netlist. ``ecppack --compress`` packed the routed configuration into a 1,782,714-byte bitstream, which is not committed and was not loaded into a device.

.. image:: 2026-12-21-placement-8742164-g8-s3-routed.png
