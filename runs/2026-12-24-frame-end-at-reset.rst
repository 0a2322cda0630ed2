A whole frame at the link PLL lock loss
=======================================

``reset_link_pll`` failed on the MAC FIFOs in block RAM (``2026-12-23-area-mac-fifos.rst``) with one unexpected 61-byte frame on port 4. The case was traced with a print probe in a copy of ``tb_top`` on the eth_tx edges of port 4 between 346.9 and 347.5 us.

Cause
-----

The frame of transmit queue 4, ring index 6, started its delimiter 520 ns before the lock loss. The transmitter left the FCS state at 347.401 us and dropped ``gmii_tx_en`` on the edge at 347.413 us, on which the ODDRX1F cells took the last FCS byte (0xD5). They sent its high nibble until 347.417 us. The lock was forced low at 347.417286 us, and ``rst_n`` and the MAC's ``eth_tx_rst_n`` fell in the same step, while the transmitter was already in its gap:

::

  t=347413000 txclk=1 mac_eth_tx_rst_n=1 state=6 gmii_en=1 gmii_txd=d5 pin_ctl=1
  t=347417000 txclk=0 mac_eth_tx_rst_n=1 state=6 gmii_en=0 gmii_txd=d5 pin_ctl=1 pin_txd=d
  t=347417286 txclk=0 core_rst_n=0 mac_eth_tx_rst_n=0 state=6 gmii_en=0 lock=0
  t=347425000 txclk=0 core_rst_n=0 mac_eth_tx_rst_n=0 state=0 gmii_en=0 pin_ctl=0

The frame therefore left whole before the reset, which the clock and reset plan allows. It cuts only a frame still on the wire at a full reset. The PHY model reports a frame when it has taken the first idle byte, here at 347.425 us, and by then the testbench had dropped every expectation at the loss. It accepted after the loss only frames with a bad FCS, so the whole frame failed. On the RTL before the change no frame of this case ended within one TXC period of the loss.

Fix
---

The checker now keeps the frames outstanding at a board reset or link PLL lock loss with the port of their queue. A good frame whose last byte started at the pins before the reset must be the next one of those queues on its port. It is accepted once and is not counted, because the reset clears the counters. Every other good frame that ends after the reset must belong to new work. The PHY model passes the time of the rising TXC edge of the last byte. ``test_model`` shows that a repeat, a frame that was not outstanding and an old frame whose last byte starts after the reset each fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After the fix
   * - ``reset_link_pll``, FIFOs in block RAM
     - 707 passed, 1 failed
     - 708 passed, 0 failed
   * - ``reset_link_pll``, main RTL
     - 698 passed, 0 failed
     - 698 passed, 0 failed
   * - ``test_model``
     - 92 passed
     - 97 passed, with three intended failures caught

The new note in the log reads ``port 4: txq 4 ring index 6 left whole, its last byte 4.286 ns before the full reset``. The probe was not committed. No frame in any other case ends near a full reset, so the new branch of the checker is exercised only by ``reset_link_pll`` on the block-RAM FIFOs and by the unit test.
