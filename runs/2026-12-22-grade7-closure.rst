Closing grade 7 and grade 8 from one commit
===========================================

The four grade-7 routes of 8742164 (``2026-12-22-grade7-8742164.rst``) missed the core clock by 7 to 12 % on every seed, with most of each worst path in wire, and missed hold on flop-to-block-RAM inputs. Three rounds followed.

First round, ab69ff0
--------------------

``ab69ff0`` carried the first set of fixes: the output-register pass after synthesis (32 read ports, 627 flops moved into the RAMs), the queue managers' modify stage without a new pipeline stage, the completion and event writers with registered ports, the host link's record flag and replay timer, the MAC's gate copies and receive stage, and the decoder's posted writes. Its netlist fills 63,874 of 83,640 LUT sites (76 %). Seeds 1 and 3 at grade 7 and seed 3 at grade 8 were routed with the committed flow (static placer, router1).

.. list-table::
   :header-rows: 1

   * - Run
     - Router1, s
     - core (70)
     - eth_tx (125)
     - link_rx
     - link_tx
     - slowest RGMII receive
     - Hold
     - Crossings
   * - grade 7, seed 1
     - 3,829
     - 71.75
     - 133.48
     - 240.44
     - 235.52
     - 144.22
     - 2 fail
     - 1,342 pass
   * - grade 7, seed 3
     - 3,875
     - 66.85
     - 135.54
     - 186.22
     - 237.64
     - 148.74
     - pass
     - 1,342 pass
   * - grade 8, seed 3
     - 2,747
     - 77.29
     - 143.02
     - 201.73
     - 271.81
     - 159.72
     - pass
     - 1,342 pass

Every clock met at grade 7 on seed 1, the first grade-7 route to do so, and grade 8 on seed 3 had 10.4 % in hand on the core and 14.4 % on eth_tx. Seed 3 at grade 7 missed the core by 4.5 % on one path:

::

   Info:   clk-to-q  5.03  5.03 Source counters.lfsr_count.0.0.DOB0
   ...
   ERROR: Max frequency for clock '$glbnet$clk': 66.85 MHz (FAIL at 70.00 MHz)

The statistics counter bank read its LFSR count table straight into the 32-bit adder, so the RAM's 5.03 ns clock-to-output and the carry chain were one path. The two hold misses of seed 1 were again flop-to-DIB inputs at -0.063 ns (``port[0].tx_engine.report`` and ``time_slots.slot_start``).

Fixes for the second round
--------------------------

The counter bank now takes each count one slot earlier and registers the table read once more, which the output-register pass moves into the RAM (109.8 MHz out of context at grade 7, 101.4 before). ``flow/ebr_hold.py`` puts a LUT between a flop and each DIB, CSA, CSB or WEB pin it drives, whose hold the check's 0.3 ns skew allowance makes unsafe. The fixes committed after ab69ff0 (the DMA reset and accept, the counter select, the MAC core ports, the link state flags and record engine, the link physical layer's reset copies, the receive FIFO across an eth_rx reset, the parked-frame order after a lock loss, the empty-receive-queue drop and the DMA write grant) get their first whole-design check in this round.

Second round, f271710
---------------------

``f271710`` freezes the RTL. Its netlist (``flow/synth.sh``, 356 s) has 47,653 LUT4, 3,945 CCU2C, 1,185 DPR16X4, 46,520 flops and 191 block RAMs; 33 read ports use the output register and 929 LUTs buffer block-RAM data inputs. nextpnr packs it into 66,509 of 83,640 LUT sites (79 %, 76 % for ab69ff0). All eight routes, four seeds at each grade, ran side by side with the committed flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Router1, s
     - core (70)
     - eth_tx (125)
     - link_rx
     - link_tx
     - slowest RGMII receive
     - Hold
     - Crossings
   * - grade 8, seed 1
     - still routing, 73,583 overused arcs after 7,385 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 8, seed 2
     - still routing, 68,269 overused arcs after 7,316 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 8, seed 3
     - still routing, 126,332 overused arcs after 7,234 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 8, seed 4
     - still routing, 48,378 overused arcs after 7,324 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 7, seed 1
     - still routing, 50,538 overused arcs after 7,333 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 7, seed 2
     - still routing, 19,902 overused arcs after 7,321 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 7, seed 3
     - still routing, 63,004 overused arcs after 7,329 s
     -
     -
     -
     -
     -
     -
     -
   * - grade 7, seed 4
     - 5,556
     - 70.89
     - 123.81 (miss)
     - 217.11
     - 232.02
     - 147.43
     - 125,880 pass
     - 1,354 pass

Grade 7, seed 4, is the first route of the frozen RTL to finish. The core meets 70 MHz (70.89) with every receive clock and both link clocks, hold passes on all 125,880 inputs, so the hold buffers removed the flop-to-DIB misses, and all 1,354 crossings and 64 Gray buses pass. eth_tx misses by 1.0 % on one path in port 1's MAC transmitter, whose status logic the placer split with a 3.97 ns hop:

::

   Info:   clk-to-q  0.46  0.46 Source port[1].mac.tx.status_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z_TRELLIS_FF_Q
   Info:    routing  3.97  4.43 Net port[1].mac.tx.status_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_D_Z[0]
   ERROR: Max frequency for clock '$glbnet$eth_tx_clk': 123.81 MHz (FAIL at 125.00 MHz)

The other seven routes converged far more slowly than those of ab69ff0: after more than 5,000 s of router1 they still had tens of thousands of overused arcs, where every route of ab69ff0 had finished within 3,900 s. The netlist grew by 2,635 LUT sites between the two, 929 of them hold buffers, and the rest the registered ports, slices and fetch and drop logic of the later fixes. Routes that had not finished when the work had to land are given with their overused arcs and were stopped by the landing.

What this leaves
----------------

Three different attempts were made at grade 7: the register and pipeline fixes of the units named by the routes (ab69ff0, then f271710), the output-register and hold-buffer passes in the flow, and a placement change (regions in both placers, then the heap placer without regions). The core met 70 MHz at grade 7 on seed 1 of ab69ff0 and seed 4 of f271710, and eth_tx on every finished grade-7 route but seed 4 of f271710 and seed 2 of 8742164, but no commit has yet closed every clock at grade 7 on the committed seed and one other. The remaining misses are single paths stretched across the die (port 1's MAC transmitter at grade 7), and the routing time of the 79 % netlist. Grade 8 met every clock with 10 % in hand on seed 3 of ab69ff0; the grade-8 routes of f271710 had not finished.

.. image:: 2026-12-22-placement-f271710-g7-s4-routed.png

.. image:: 2026-12-22-placement-ab69ff0-g8-s3-routed.png


Placer comparison
-----------------

The floorplan study (``doc/floorplan.rst``) found that neither placer finishes with the whole set of regions, and that the heap placer without regions gave a better core estimate than the static placer on grade 7, seed 1 of 8742164 (48.11 against 43.47 MHz) but a worse one for eth_tx on seed 2. To settle it on routed results, ab69ff0 was placed with the heap placer at grade 7, seed 1, beside the static run above. Its placement estimate was 57.04 MHz for the core and 70.27 MHz for eth_tx (static: 51.70 and 96.96). Router1 still had 114,878 overused arcs after 3,933 s, where the static placement had finished routing in 3,829 s, and the run was stopped to free the machine for the second round. The static placer without regions stays the flow for both grades.
