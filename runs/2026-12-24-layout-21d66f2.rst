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

Flops with an LSR load, by unit (all six instances summed where there are six):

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

At the landing
--------------

After about 7,300 s of routing the six routes had 59,223 (grade 8, seed 3) to 105,016 (grade 7, seed 3) arcs left, and none finished before the landing. The placement of grade 8, seed 3 is in ``2026-12-24-placement-21d66f2-g8-s3-placed.png``, drawn from a placement-only run with the same netlist, seed and options, whose placer ended on the same wirelength (747,024) as the route's.
