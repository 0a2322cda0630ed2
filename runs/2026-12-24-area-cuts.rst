Area cuts for routing time
==========================

The routes of ``529a54e`` at 79.4 % of the LUT sites needed 7,301 s of router1 on the one seed that finished, and the other seven had 47k to 98k arcs left after 9,700 s (``2026-12-23-layout-529a54e.rst``). ``ab69ff0`` at 76 % had routed every seed within 3,900 s. Five units were cut side by side, each on its own branch from ``50b1139``, with its unit suite and its top-level cases run against the same cases on ``50b1139``. Except where noted below, every change keeps the unit's ports cycle-exact, and the logs of the top-level cases match those of ``50b1139`` line for line apart from wall time. The branches were merged at ``324135e``, and ``21d66f2`` adds only a testbench and document change.

Changes
-------

* Host link. The transmitter advertises credit limits from registers that start at the capacity, the record assemblers use two adders instead of twelve and two room flags instead of a free count, the receive buffer drops Yosys's read-during-write emulation (``no_rw_check``, because the reader trails the writer by whole packets and the read at the written address is never used), the transmit payload and header are merged by AND-OR, and the write intake keeps its two beats in place with a front bit instead of shifting 188 bits on every pop.
* MACs. The stamp and result FIFOs moved into block RAM (``2026-12-23-area-mac-fifos.rst``), which moves a transmit result and a receive stamp two core cycles later. The transmit input slice loads both slots from the port and chooses the head behind them, and the receive FIFO's DIB bits are chosen behind the write register, so a LUT and not a flop drives those block-RAM inputs and ``flow/ebr_hold.py`` adds 33 fewer buffers a port. ``reset_link_pll`` failed on the FIFO change because of a checker fault (``2026-12-24-frame-end-at-reset.rst``).
* Transmit engine. The read-finished flag clears as the head moves, the flush ends on an empty in-use set, the checksum bytes are stored by lane, the fetch sets stay in distributed RAM, the streamer writes its FIFO a cycle early and the released span loses its asynchronous reset. The flag change differs from the old engine only if a DMA done arrives for an entry after it has left the head. That cannot happen, because the engine, the DMA engine and descriptor fetch share one core reset.
* Receive engine. The retire side counts a frame's place in its request, the line pointers count within the port's 320-line region in 9 bits (the frame table row narrows from 45 to 43 bits), the Toeplitz step counter is a 16-bit twisted ring, the checksum sums its two 16-bit halves apart and folds them three cycles after the last word, the second piece's address offset comes from a register, one count replaces the second beat counter, and the two state machines keep binary codes.
* Scheduler. The register read of the group-to-set table is a second read port of the table lanes instead of a separate copy, the summary is held as 16 words of four groups, and one adder gives both search start points.

Results
-------

Out of context at grade 7 (``flow/ooc.sh``, packed TRELLIS_COMB of one instance, port 0 for the engines):

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT sites, ``50b1139``
     - LUT sites, merged
     - clk on seeds 1 and 2 after, MHz (target 93.4)
   * - host link
     - 7,989
     - 7,347
     - 98.85 and 101.51
   * - one MAC
     - 1,601
     - 1,403
     - 112.16 and 103.52
   * - transmit engine
     - 1,568
     - 1,494
     - 110.85 and 107.87
   * - receive engine
     - 1,151
     - 1,086
     - 107.45 and 99.40
   * - scheduler
     - 644
     - 601
     - 102.99 and 107.98

The MAC's eth_tx side reaches 167.20, 166.25 and 163.37 MHz on seeds 1 to 3 against 166.7, against 160.21 to 165.59 before, and its eth_rx side meets on every seed.

Whole design (``flow/synth.sh``, then ``nextpnr-ecp5 --pack-only`` at grade 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``50b1139``
     - ``21d66f2``
   * - LUT4
     - 49,792
     - 48,463
   * - CCU2C
     - 4,466
     - 4,268
   * - DPR16X4
     - 1,261
     - 1,099
   * - flip-flops
     - 46,570
     - 46,991
   * - block RAMs
     - 193 of 208
     - 205 of 208
   * - hold buffers (``flow/ebr_hold.py``)
     - 841
     - 583
   * - packed LUT sites
     - 66,333 (79.3 %)
     - 63,648 (76.1 %)

``flow/synth.sh`` took 478 s on ``21d66f2``. On the merged tree every unit suite passed (``tests/run_unit.sh``, 12 suites), and lint passed with the same 22 warnings as before. The OOC figures come from the units' own branches, whose unit files the merge did not change. The targets asked of each unit were 900 LUT sites for the transmit engines, 600 for the receive engines and 480 for the schedulers, and these were not reached (444, 378 and 258). The remaining distributed RAM in those units holds fields that every frame needs, or the second read ports that the same-cycle register reads need.
