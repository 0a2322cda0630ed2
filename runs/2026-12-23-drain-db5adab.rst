Drain after a cold restart and layout of db5adab
================================================

A top-level case written for review row R3-4, ``cold_cancel_96_queues``, resets the host bridge while 96 transmit and 48 receive queues have frame and descriptor reads outstanding. On ``94730cc`` the front end never left STATUS after the cold status. The queue-manager sweep ended after 4,101 cycles, but every transmit and receive engine stayed busy with its restart work until the run's time limit:

.. code-block:: text

   FAIL cold status at core cycle 50096 never reached ACTIVE (sweep over after 4101 cycles,
        22 transmit and 29 receive completions cancelled on 34 completion queues by then)

Cause
-----

Reads issued after the cold status waited in the transaction layer's read queue for an active link, and the DMA read port held a third read behind them. The transmit engines' flush waited for those reads, and the receive engines waited for descriptor fetch, which takes requests only on an active link. The link layer in turn held STATUS until every engine reported its restart work done. The deadlock came with the rule that the link stays out of ACTIVE until the cancellations are written (``a7c8586``), and ``cold_restart`` and ``cold_late_writes`` missed it because no read was issued after their cold status.

Fix
---

``db5adab`` gives the host link a ``restart_drain`` level, high from the cold status until the restart work has finished. While it is high the DMA read channel ends every request at its check with ST_LINK_DOWN and sends no read, descriptor fetch runs as on an active link (the sweep has disabled every queue before a dequeue is taken, so dequeues return nothing), and a flushing transmit engine raises a waiting frame read at once, so that the DMA engine ends it.

.. list-table::
   :header-rows: 1

   * - Case
     - 94730cc
     - db5adab
   * - ``cold_cancel_96_queues``
     - never reaches ACTIVE, 231 checks passed, 4 failed
     - ACTIVE after 4,801 cycles (68.6 us), 103 cancelled on 66 completion queues, 2,972 checks passed
   * - ``cold_restart``
     - ACTIVE after 4,142 cycles
     - ACTIVE after 4,142 cycles
   * - ``cold_late_writes``
     - ACTIVE after 4,157 cycles
     - ACTIVE after 4,157 cycles
   * - ``full_64``
     - transmit 1,003,197 to 1,004,115, receive 1,072,523 to 1,075,040 frames/s
     - the same, port for port

The DMA unit testbench now drives cold restarts with drains of 1 to 400 cycles, and seven planted bugs in the read channel, one per new check, are caught. The other 58 top-level cases that are not ``full_*`` runs pass on ``db5adab``. ``.ci/run`` passed on a clean clone of ``c0126ae`` with an empty HOME in 20 min 55 s, with twelve routes running beside it (synthesis 1,214 s).

Layout
------

``flow/synth.sh`` on ``db5adab`` took 1,108 s on a machine that was routing six layouts: 49,053 LUT4 (292 more than ``94730cc``), 4,069 CCU2C, 1,261 DPR16X4, 47,237 flip-flops and 193 DP16KD. nextpnr packs it into 68,677 of 83,640 LUT sites (82.1 %). Six routes were started with the committed flow, on seeds 3, 6 and 10 at grade 7 and 3, 5 and 10 at grade 8, beside the six remaining routes of ``94730cc`` (``2026-12-23-layout-94730cc.rst``). None had finished when they were stopped for the landing:

.. list-table::
   :header-rows: 1

   * - Grade
     - Seed
     - State when stopped
   * - 7
     - 3
     - 133,594 arcs left after 7,997 s
   * - 7
     - 6
     - 159,104 arcs left after 8,140 s
   * - 7
     - 10
     - 127,721 arcs left after 8,251 s
   * - 8
     - 3
     - 129,155 arcs left after 8,164 s
   * - 8
     - 5
     - 92,752 arcs left after 8,141 s
   * - 8
     - 10
     - 152,204 arcs left after 8,118 s

A placement-only run of grade 7, seed 3 (``--no-route``, the same placement as the routed run) gives the picture below. Its placement estimate is 42.65 MHz for the core clock and 76.37 MHz for eth_tx, which says little, because the estimate of the full device has run far below the routed figures on every earlier netlist. No timing, hold or crossing result exists for ``db5adab``.

.. image:: 2026-12-23-placement-db5adab-g7-s3-placed.png

Out of context at grade 7, seed 1, the two changed units meet their targets: ``lnic_dma`` 99.98 MHz (96.04 on ``94730cc``) and ``lnic_tx_engine`` 114.89 MHz (108.20).

Release checks on db5adab
-------------------------

Each was run in a working tree beside the routes, not from a fresh checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - gate-level smoke test
     - ``JOBS=2 flow/release.sh --only four_state,gate`` on ``a8852a8``
     - pass, 308 checks, build 1,918 s, run 206 s
   * - four-state run
     - the same
     - pass, 48 checks, 221,455 lines compiled in 1,443 s, run 20 s
   * - coverage
     - ``JOBS=2 SIMS=2 flow/coverage.sh``
     - pass, all 59 cases that are not ``full_*`` runs pass and cover 6,022 of 6,233 line points (96.6 %), build 232 s, runs 1,636 s
   * - full-length cases
     - ``build/sim/Vtb_top tests/cases/NAME.txt``, two at a time
     - ``full_64``, ``full_512``, ``full_mixed`` and ``full_1518`` pass with the rates of ``94730cc``, port for port; ``full_64_line_rate`` fails as on ``94730cc`` (receive 0.842 to 0.843 M frames/s per port)

The Murphi models were not run again, because no model file changed and neither model covers the drain.
