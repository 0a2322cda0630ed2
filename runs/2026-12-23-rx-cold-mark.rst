Empty mark after a cold restart
===============================

At low load on one port, with the flow hash spreading frames over two receive queues, a frame of the second queue was dropped into RX_DROP_QUEUE after a host-bridge reset and a new set-up, although its ring held buffers.

Cause
-----

A batch of frames that was still gathering at the ``cold_restart`` pulse was sent as a descriptor request after the pulse, because ``batch_closed`` counted the cancellation as a reason to close the batch. By then the queue-manager sweep had disabled every queue, so the answer came back with no descriptor and marked the queue empty. The mark was cleared only in the cycle of the pulse, so it outlived the restart. Once the driver had enabled the queue again and posted buffers, the first frame of the queue became the probe of the mark, and a second frame that ended before the probe's answer was dropped. An answer to a request that was already in flight at the pulse marked the queue in the same way.

A build of the top-level testbench with prints in port 3's receive engine showed a batch of two frames gathering at the pulse with four requests in flight. It was sent 17 cycles after the pulse and answered with ST_DISABLED.

Fix
---

``79af1f9`` abandons a batch that is gathering at the pulse, so its frames are skipped by the ask pointer and dropped without a request, as the receive chapter asks. It also notes the requests in flight at the pulse, and their answers neither set nor clear the empty mark. The receive chapter says both.

.. list-table::
   :header-rows: 1

   * - Check
     - ``2ad0993``
     - ``79af1f9``
   * - ``tb_rx_engine``, phase 4d (a batch gathering at the pulse behind a request whose empty answer arrives after it, then two frames of the refilled queue)
     - 1 request after the pulse, 1 of 2 frames dropped, 8,590 passed, 4 failed
     - no request after the pulse, both frames delivered, 8,603 passed, 0 failed
   * - ``cold_rx_empty_mark`` (port 3, queues 624 and 625, host reset at 20 us)
     - 38 delivered, 2 dropped, 216 passed, 1 failed
     - 40 delivered, 0 dropped, 225 passed, 0 failed
   * - the same case with seeds 22, 23 and 24 (copies outside the tree)
     - 1 to 4 frames dropped
     - none dropped

The merge with the receive-intake change (``529a54e``) passes the receive suite with 8,749 checks and ``cold_rx_empty_mark`` with 225.
