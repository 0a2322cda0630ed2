Receive ingest at 64-byte line rate
===================================

With every PHY sending 64-byte frames back to back, ``full_64_line_rate`` received only 0.84 M frames/s per port on ``db5adab`` while it transmitted 1.35 M. A load of 700 back-to-back frames a port, with four transmit queues of 175 frames each posted four to a doorbell, receive rings of 1,024 entries with 1,000 buffers of 128 bytes and completion rings of 8,192 entries, gave the same picture: every port transmitted 1.222 to 1.227 M and received 0.987 to 0.991 M frames/s.

Cause
-----

The figures come from ``+rate_probe`` over core cycles 25,000 to 55,000 of the 700-frame load, port 0 shown, and the other ports are within two frames of it.

.. code-block:: text

   probe: rx port 0: 408 frames kept, dropped 169 from the MAC and 18 for space, hash 20232 cycles,
          waiting for an answer 9917, for a write 17976, mean 10.40 frames held

The frame table was not full on average, and most drops came from the MAC. The engine takes one 64-byte frame every 56 cycles, against one every 47 on the wire, so the MAC receive FIFO fills and the MAC hands over each frame it has no room for as a lone end word with the overflow bit. The engine still ran the 32-cycle flow hash for those: 595 frames of 34 hash cycles each fill the 20,232 cycles above, 5,746 of them for frames that the MAC had already dropped. That kept the FIFO full, and the port kept three frames in every 204 cycles. Receive alone, with transmit idle, reached only 1.028 to 1.030 M frames/s.

The link toward the host was busy in the same window, but it was not what held receive back. A trial that held each port's frame reads back to its receive writes (at most seven ahead while its frame table held a frame) lowered transmit to 0.93 M frames/s a port in the window and moved the receive writes only from 416 to 418 a port.

Fix
---

``f5681c9`` sends a frame whose last word carries a nonzero status from that word straight to the finish step, without the hash. A lone end word now takes 2 cycles instead of 36. It adds no flip-flop. ``lnic_rx_engine`` alone goes from 1,133 to 1,141 LUTs (``flow/ooc.sh lnic_rx_engine 7 1`` on both, in one session) and from 107.40 to 107.72 MHz against 93.41 MHz.

.. code-block:: text

   probe: rx port 0: 462 frames kept, dropped 81 from the MAC and 68 for space, hash 18035 cycles,
          waiting for an answer 0, for a write 27695, mean 15.52 frames held

Receive is now limited by its write side and the link toward the host, and both directions stay above 1 M frames/s.

.. list-table::
   :header-rows: 1

   * - Load
     - db5adab, transmit / receive, M frames/s per port
     - f5681c9, transmit / receive, M frames/s per port
   * - ``full_64_line_rate``
     - 1.345 to 1.349 / 0.842 to 0.843
     - 1.107 to 1.109 / 1.058 to 1.081
   * - 700 back-to-back frames a port, seed 41
     - 1.222 to 1.227 / 0.987 to 0.991
     - 1.092 to 1.095 / 1.108 to 1.110
   * - the same, seeds 1 and 7
     - not run
     - 1.089 to 1.095 / 1.108 to 1.114
   * - the same with transmit idle
     - none / 1.028 to 1.030
     - none / 1.276
   * - ``full_64``
     - 1.003 to 1.004 / 1.073 to 1.075
     - the same, port for port
   * - ``full_512``, ``full_mixed``
     - line rate each way, no frame dropped
     - the same

On ``f5681c9`` the 59 top-level cases that are not ``full_*`` runs pass, as do ``full_64``, ``full_64_line_rate``, ``full_512`` and ``full_mixed``, and ``full_64_line_rate`` has left ``tests/known_misses.txt``. The receive unit suite passes, with a new phase of 100 lone end words that must take at most four cycles each. The engine of ``db5adab`` takes 3,566 cycles for them and fails it.

Not run on ``f5681c9``: ``full_1518``, the other unit suites, the planted faults, coverage, synthesis of the whole design, the gate-level and four-state checks and any route. The 700-frame load was a case file outside the tree.
