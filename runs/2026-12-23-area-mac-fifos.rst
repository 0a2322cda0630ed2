MAC FIFOs in block RAM, a trial for routing
===========================================

The routes stall at 79 % of the LUT sites, and an earlier netlist at 76 % routed every seed within 65 minutes. A trial on a copy of the tree at ``85873a5`` moved distributed RAM of the MACs into spare block RAMs, to see how much fill the 15 free blocks can take back. It was not merged, for the reasons below.

Change tried
------------

``lnic_async_fifo`` got a parameter that puts a given number of low word bits in block RAM at any depth and the rest in LUT RAM. Each MAC's stamp FIFO (38 bits by 32, eth_tx to core) then took one block RAM and two 16 x 4 RAMs, and its result FIFO (34 bits by 16) one block RAM, both read through two registers. The four low stamp sequence bits were put on the DIA side, so that no flop drives a DIB input of the new blocks directly and the hold pass buffers fewer of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``85873a5``
     - trial
   * - LUT sites, packed (``--pack-only``)
     - 66,352 (79.3 %)
     - 65,314 (78.1 %)
   * - DPR16X4
     - 1,261
     - 1,099
   * - block RAMs
     - 193 of 208
     - 205 of 208
   * - hold buffers (``flow/ebr_hold.py``)
     - 841
     - 937
   * - one MAC alone, LUT sites after the flow's passes
     - 1,601
     - 1,435

A transmit result and a receive stamp each arrived two core cycles later. Out of context at grade 7 the MAC's core side went from 96.2 to 103.8 MHz before to 110.4 to 121.5 MHz after on seeds 1 to 3, and its eth_tx side stayed below 166.7 MHz as before (154.7 to 162.6 MHz, on the known path from the transmit data FIFO's block RAM).

Outcome
-------

The trial removed 1,038 LUT sites against the 2,500 or so that a 76 % fill needs, and it used 12 of the 15 free block RAMs, so the rest of the saving cannot come from the same kind of move. 59 of the 60 short top-level cases passed on it, with ``full_64``, ``full_512`` and ``smoke`` on the netlist. ``reset_link_pll`` failed: a complete 61-byte frame on port 4 ended exactly when the link PLL lock loss reset the design, and the checker, which clears its expectations at the loss and excuses only frames that the reset cuts short, counted it as unexpected. The shift of two cycles in the transmit result most likely moved the frame onto that instant, but this was not traced.

The larger distributed RAMs and logic left are in units other than the MACs: the receive engine's descriptor and frame tables (756 and 432 LUT sites over six ports), the transmit engine's pending queue, space table and owner table (517, 454 and 376), the transaction layer's record slots (about 510 and 535, 64 bits wide), the Toeplitz hash (1,412) and the completion writer's write-data select (about 750). The next cut in fill has to come from there.
