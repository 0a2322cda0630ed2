Layout of 21d66f2
=================

``21d66f2`` carries the area cuts (``2026-12-24-area-cuts.rst``) and the transaction layer's tag flags fed without ``link_lost``, the mend for the core path that grade 7 seed 2 of ``529a54e`` missed on. Its netlist packs into 63,648 of 83,640 LUT sites (76.1 %) with 205 block RAMs. Ten routes were started side by side at 01:03 with the committed flow (``flow/pnr.sh``, router1): the static placer on seeds 1 to 4 at each grade, then the static placer on seed 5 and the heap placer on seed 1 at each grade.

Placement
---------

Static placement took about 15 minutes. Both heap-placer runs stopped without a placement:

.. code-block:: text

   ERROR: Unable to find legal placement for cell 'port[0].mac.tx.timestamp_TRELLIS_FF_Q_6' of type 'TRELLIS_FF' after 10001 attempts

The cell is a flop of the MAC's transmit timestamp, which after the area cuts feeds the result FIFO's block RAM. It was not traced further.

Routing progress
----------------

The lower fill did not make router1 faster. Arcs left against routing time, read from the router's lines:

.. list-table::
   :header-rows: 1

   * - Route
     - Arcs left near 4,400 s
     - Arcs left near 6,300 s
   * - ``529a54e`` grade 7 seed 2 (79.4 %, finished at 7,301 s)
     - 37,858 at 4,396 s
     - 17,845 at 6,399 s
   * - ``21d66f2`` grade 8 seed 3
     - 84,912
     - 61,687
   * - ``21d66f2`` grade 7 seed 4
     - 91,910
     - 75,311
   * - ``21d66f2`` grade 7 seed 2
     - 98,779
     - 85,120
   * - ``21d66f2`` grade 8 seed 4
     - 110,823
     - 88,700
   * - ``21d66f2`` grade 7 seed 3
     - 124,354
     - 112,036
   * - ``21d66f2`` grade 8 seed 2
     - 127,878
     - 111,981
   * - ``21d66f2`` grade 8 seed 1
     - 155,094
     - stopped
   * - ``21d66f2`` grade 7 seed 1
     - 202,163
     - stopped

At 02:32 the routes of seed 1 and the two of seed 5, which had started 35 minutes late, were stopped to leave the machine to the six furthest on. The routes shared the machine with the coverage run, the full-length simulations, the gate-level build and one CI run for the first hour and a half.

The one route of ``529a54e`` that finished was an outlier among its eight. The other seven had 82,490 to 134,059 arcs left near 4,390 s and 67,468 to 118,792 near 6,380 s, about what the routes of ``21d66f2`` show, although the netlist has 2.7 % fewer arcs (299,803 against 308,257 at the router's first line). The fill that nextpnr reports is therefore not what sets the routing time.

Reset nets
----------

25,054 of the 46,991 flops use their LSR pin, 20,089 of them as an asynchronous reset. The core reset reaches them through LUT-driven nets: 18 nets have more than 300 loads and 69 more than 100, with 19,090 loads in all, the largest 2,266. router1 routes each of them across the die on general routing. A trial put the six largest on DCCAs of their own, but it was stopped during placement, because nextpnr's ECP5 global router (``route_globals``) gives a net that reaches any pin other than a clock pin only one of globals 0 to 7, and the eight block-RAM clocks already hold all of them. A reset therefore cannot use a global here, and taking the reset off the flops that need none is the next step toward shorter routes.

Flops and their resets by unit, summed over the six instances where there are six:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Asynchronous reset
     - Synchronous reset
   * - MACs
     - 8,375
     - 5,297
     - 576
   * - receive engines
     - 5,871
     - 2,873
     - 1,516
   * - transmit engines
     - 4,706
     - 2,576
     - 426
   * - queue managers
     - 7,405
     - 2,186
     - 1,228
   * - DMA
     - 6,239
     - 1,126
     - 490
   * - host link
     - 3,577
     - 1,010
     - 103
   * - schedulers
     - 928
     - 928
     - 0
   * - descriptor fetch
     - 1,132
     - 713
     - 4

Trial without the reset loads
-----------------------------

To see whether the reset nets set the routing time, a copy of the netlist had the LSR pins of every net above 100 LSR loads tied to 0 (19,090 loads), which is not a working design but routes the same logic otherwise. Grade 8 seed 3 and grade 7 seed 4 were routed from it beside the other routes:

.. list-table::
   :header-rows: 1

   * - Route
     - Arcs at the first line
     - Arcs left after about 1,500 s
     - Arcs left after about 2,660 s
   * - grade 8 seed 3, ``21d66f2``
     - 299,803
     - 142,652
     - 111,076
   * - grade 7 seed 4, ``21d66f2``
     - 299,711
     - 146,456
     - 114,266
   * - grade 8 seed 3, reset loads tied off
     - 287,328
     - 50,135
     - 24,164
   * - grade 7 seed 4, reset loads tied off
     - 272,446 (after 28 s)
     - 49,646
     - 17,500

Both trial routes finished: grade 8 seed 3 after 3,416 s of routing and grade 7 seed 4 after 3,176 s. Removing 6 % of the arcs made router1 about five times faster to 50,000 arcs left and let it finish, so the few very large reset nets, not the fill, hold the router back.

Reset pass, tried and taken out
-------------------------------

``flow/reset_fanout.py`` (``36c8535``) ran last in ``flow/synth.sh``. For every net whose loads were all LSR pins, more than 64 of them, and which a LUT drove, it added copies of the LUT and gave each copy up to 64 loads in name order. On ``21d66f2`` it split 72 nets with 269 copies, every one an inverter of a flop of the core reset stage, and nextpnr packed 63,917 LUT sites (76.4 %). A CI run on a clean clone of ``787c29b`` passed and produced the same netlist cell for cell, and ``smoke`` passed on it with 311 checks.

Four routes of that netlist were started at 03:56 (grade 8 seeds 2 and 3, grade 7 seeds 2 and 4), and the routes without it were stopped, with 42,193 (grade 8 seed 3) to 93,835 (grade 8 seed 2) arcs left after about 9,500 s. The split made placement worse. Only grade 7 seed 4 had left the placer after 35 minutes, with a wirelength of 1,108,658 against 764,721 for the same seed without the split, and its route had 249,790 arcs left after 908 s against 179,936 after 752 s without it. The copies took their loads in name order, which does not follow the flops that the packer puts in one slice, so slices whose two flops had different reset nets could no longer be packed together. The four routes were stopped and the pass was taken out again (``fad033f``).

What follows
------------

The trial shows where the time goes, and the split shows that copying drivers after synthesis does not help. The reset has to come off the flops that need none, in the RTL of each unit, and each unit must then be verified again. The largest users are the MACs (5,297 asynchronous and 576 synchronous), the receive engines (2,873 and 1,516), the queue managers (2,186 and 1,228) and the transmit engines (2,576 and 426).
