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

FINAL_ROUND

Placer comparison
-----------------

The floorplan study (``doc/floorplan.rst``) found that neither placer finishes with the whole set of regions, and that the heap placer without regions gave a better core estimate than the static placer on grade 7, seed 1 of 8742164 (48.11 against 43.47 MHz) but a worse one for eth_tx on seed 2. To settle it on routed results, ab69ff0 was placed with the heap placer at grade 7, seed 1, beside the static run above. Its placement estimate was 57.04 MHz for the core and 70.27 MHz for eth_tx (static: 51.70 and 96.96). Router1 still had 114,878 overused arcs after 3,933 s, where the static placement had finished routing in 3,829 s, and the run was stopped to free the machine for the second round. The static placer without regions stays the flow for both grades.
