Floorplan
=========

The floorplan keeps the units that are tied to pins beside their banks and the queue
managers beside the lower block-RAM rows. It is written as nextpnr placement regions in
``constr/floorplan.py``, a script that nextpnr-ecp5 runs before placement
(``--pre-place``). The regions are not applied by default, because neither of nextpnr's
analytic placers legalised the whole design with them.

Device grid
-----------

Coordinates are nextpnr tile coordinates of the LFE5U-85F. X runs from the left I/O column
(0) to the right one (126) and Y from the top I/O row (0) to the bottom one (95). Logic tiles
fill X 2 to 124 and Y 2 to 93, except the block-RAM rows (Y 22, 46, 70 and 82, 52 DP16KD
each) and the multiplier rows (Y 10, 34 and 58). Each logic tile has eight LUT sites and
eight flops. The pin positions below were read from the Trellis database (``iodb.json`` of
the LFE5U-85F, package CABGA756) for the balls in ``constr/lnic.lpf``.

=================  ====  =========================================
Interface          Bank  Pin tiles
=================  ====  =========================================
RGMII port 1       0     Y 0, X 40 to 63
RGMII port 0       0     Y 0, X 51 to 65
RGMII port 2       1     Y 0, X 71 to 83
RGMII port 3       1     Y 0, X 69 to 94
RGMII port 4       4     Y 95, X 96 to 107
RGMII port 5       4     Y 95, X 110 to 121
Link receive       6     X 0, Y 47 to 92
Link transmit      2, 3  X 126, Y 41 to 92
=================  ====  =========================================

Regions
-------

A region holds the fabric cells (LUTs, flops, LUT RAM and block RAM) of the hierarchy
listed for it. The I/O registers of the same units stay at their pins. A region is not
exclusive, so other logic can be placed in it as well.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - Hierarchy
     - LUT use
     - FF use
     - RAM use
   * - mac1
     - (40,2)-(52,32)
     - ``port[1].mac``, ``port[1].eth_rx_reset``
     - 53 %
     - 36 %
     - 3 of 6
   * - mac0
     - (53,2)-(65,32)
     - ``port[0].mac``, ``port[0].eth_rx_reset``
     - 53 %
     - 36 %
     - 3 of 6
   * - mac2
     - (70,2)-(82,32)
     - ``port[2].mac``, ``port[2].eth_rx_reset``
     - 52 %
     - 36 %
     - 3 of 6
   * - mac3
     - (83,2)-(95,32)
     - ``port[3].mac``, ``port[3].eth_rx_reset``
     - 53 %
     - 36 %
     - 3 of 5
   * - mac4
     - (97,60)-(108,93)
     - ``port[4].mac``, ``port[4].eth_rx_reset``
     - 52 %
     - 35 %
     - 3 of 10
   * - mac5
     - (109,60)-(120,93)
     - ``port[5].mac``, ``port[5].eth_rx_reset``
     - 52 %
     - 36 %
     - 3 of 12
   * - link_receive
     - (2,47)-(12,93)
     - ``link_phy`` receive side (receiver, receive FIFO, trainer, receive resets and crossings), ``host_link.link.receiver``
     - 74 %
     - 63 %
     - 4 of 8
   * - gearing_transmit
     - (121,40)-(124,93)
     - ``link_phy`` transmit side (transmitter, transmit FIFO, transmit reset, training synchronizer)
     - 30 %
     - 22 %
     - none
   * - link_transmit
     - (101,24)-(120,52)
     - ``host_link.link.transmitter``
     - 64 %
     - 23 %
     - 6 of 9
   * - queue_managers
     - (13,57)-(96,93)
     - ``queue_managers``
     - 44 %
     - 31 %
     - 60 of 74

Use is the demand of the region's own cells over the sites inside it, as the script prints it
when nextpnr runs it on the netlist of commit ``8742164``. A LUT RAM write port (RAMW) counts
as the two LUT sites of its slice.

Each MAC region is centred on the pins of its port and is 12 or 13 tiles wide. The MAC
receive side runs on its own PHY clock and the transmit side on eth_tx_clk, so keeping both
next to their I/O registers keeps each small clock domain short. This matters most for ports
4 and 5, whose receive clocks reach the clock network through general routing from a bank
without a clock pin. The top four regions reach down to the multiplier row at Y 34 and the
bottom two up to Y 60, which leaves about half of each region's LUT sites to the MAC. The
first trial sized them at 71 % to 76 % and the heap placer failed to legalise a port 5 cell
there, so they were enlarged.

The link receive region sits against bank 6 and spans its pins. The transmit gearing is a
strip four tiles wide against banks 2 and 3, so the transmit FIFO reads and the gearbox
registers are next to the ODDRX2F cells of every lane. A strip only two tiles wide was tried
first. The link-layer transmitter runs on the core clock and sits just inside the gearing,
above the port 4 and 5 regions.

The queue managers use 60 block RAMs. Their region spans the two lower block-RAM rows from X
13 to 96, which hold 74 block RAMs, so the managers take 81 % of the RAMs in the region. In
the routed grade-8 run of seed 3 the static placer had put all 60 queue-manager RAMs in those
two rows without a region.

Placement clusters
------------------

The script joins cells into groups through their FCI, FXA, FXB and DI inputs, so a carry
chain is one group and a flop is grouped with the cell that drives its DI input. Every fabric
cell of a group then gets the region that most of the group's members have. This is needed
because the carry cells that nextpnr adds to each chain (``$nextpnr_CCU2C``) have no
hierarchy in their names, and the heap placer could not place such a cell when the rest of
its chain was held in a region. With carry chains joined but without the DI rule, the heap
placer gave up on unconstrained transmit-engine LUTs, and adding the DI rule moved the
failure into a MAC region (sets B and C below). On the netlist of ``8742164`` the grouping
gives 1,734 cells the region of their group.

Using the regions
-----------------

Set ``PNR_FLOORPLAN`` to place with the regions:

::

   PNR_FLOORPLAN=constr/floorplan.py bash flow/pnr.sh 7 1

The run folder then ends in ``_regions`` and the placement picture outlines the regions.
``FLOORPLAN_REGIONS`` applies only the regions it names, for example the transmit gearing with
the heap placer:

::

   PNR_FLOORPLAN=constr/floorplan.py FLOORPLAN_REGIONS=gearing_transmit bash flow/pnr.sh 7 1 heap

To count the member cells that a placement left outside their region, run the script on the
placed or routed netlist with the same ``FLOORPLAN_REGIONS``:

::

   python3 constr/floorplan.py build/pnr/g7_s1_regions/routed.json

It exits with 1 if any member is outside. The count uses the hierarchy names only, so the
nextpnr carry cells are not in it.

Placer choice
-------------

Every run in this section placed the netlist of commit ``8742164`` with nextpnr-ecp5 0.11.1
at grade 7 and stopped after placement:

::

   nextpnr-ecp5 --85k --package CABGA756 --speed 7 --json lnic_top.json --lpf constr/lnic.lpf \
     --placer PLACER --seed SEED [--pre-place constr/floorplan.py] --no-route \
     --write placed.json --report report.json --log log

The script uses ``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``, which
nextpnr runs through its ``--pre-place`` option (nextpnr documentation, "Using the Python
API", section "Running Python Scripts"). The analytic solver of the static placer ignores
regions and its strict legaliser checks them (``legalise_placement_strict`` in the static
placer source of nextpnr), so the legaliser has to find a site inside the region for every
region cell that the solver left elsewhere. The heap placer stops with an error when a
cell finds no legal site after 10,000 attempts.

Three earlier region sets led to the one listed above. Set A had a transmit gearing strip
two tiles wide (X 123 to 124), MAC regions at 71 % to 76 % LUT use and no DI rule. Set B
widened the gearing region to 8 tiles (X 117 to 124, Y 51 to 70). Set C added the DI rule to
set B. Set D is the floorplan listed above. Two still earlier sets had overlapping regions. The
first failed in the heap placer on a ``$nextpnr_CCU2C`` cell, which led to the grouping, and
the second on a port 4 MAC LUT.

The table lists what each region set did. A placement that legalised was counted with
``python3 constr/floorplan.py placed.json``.

.. list-table::
   :header-rows: 1

   * - Regions
     - Placer
     - Seed
     - Result
   * - A
     - heap
     - 1, 2
     - no legal site for a transmit-engine LUT after 10,001 attempts
   * - A
     - heap
     - 1, 2
     - with ``--placer-heap-cell-placement-timeout 0``, no placer iteration finished in 12 minutes, stopped
   * - B
     - heap
     - 1
     - no legal site for a transmit-engine LUT after 10,001 attempts
   * - C
     - heap
     - 1, 2
     - no legal site for a port 5 MAC LUT after 10,001 attempts
   * - D
     - heap
     - 1, 2
     - no legal site for a queue-manager flop (seed 1) and a port 4 MAC flop (seed 2) after 10,001 attempts
   * - D, MAC regions only
     - heap
     - 1
     - no legal site for a port 3 MAC flop after 10,001 attempts
   * - D, gearing region only
     - heap
     - 1
     - placed, 0 of 782 member cells outside the region
   * - A
     - static
     - 1
     - still in strict legalisation after 7 minutes, stopped
   * - B
     - static
     - 1
     - still in strict legalisation after 12 minutes, stopped
   * - B
     - static
     - 2
     - stopped after 2 minutes of strict legalisation to free a slot for another run
   * - C
     - static
     - 1
     - stopped as strict legalisation began, when set D replaced C
   * - B, MAC regions only
     - static
     - 1
     - still in strict legalisation after 7 minutes, stopped
   * - D
     - static
     - 1
     - still in strict legalisation after 15 minutes, stopped
   * - D, gearing region only
     - static
     - 1
     - placed, 0 of 782 member cells outside the region

Without regions the static placer finished strict legalisation about five minutes after
the start on seeds 1 and 2, and the heap placer finished its analytic placement of seed 1 in
341 s.

Both placers therefore honour a region once they place a netlist with it, but the static
placer cannot place the whole floorplan in a usable time and the heap placer cannot place it
at all. The comparison below is between the placements that exist, at grade 7, on seeds 1
and 2. The gearing-only runs applied that one region, as ``FLOORPLAN_REGIONS=gearing_transmit``
does. The estimate is the Max frequency that nextpnr prints
after placement. The failing endpoints and worst paths come from ``flow/placed_paths.py``
with ``--speed 7 --wire-scale 71``. A wire scale of 71 ps was fitted to the two static runs
without regions, where it matches nextpnr's own figure within 0.1 % on every clock.

.. list-table::
   :header-rows: 1

   * - Run (seed)
     - Regions
     - clk, MHz
     - eth_tx, MHz
     - link_rx, MHz
     - link_tx, MHz
     - Slowest RGMII receive, MHz
     - Failing endpoints (clk, eth_tx, link_rx)
     - Members outside their region
   * - static (1)
     - none
     - 43.47
     - 94.89
     - 120.03
     - 197.20
     - 149.75 (port 1)
     - 1,723, 157, 40
     - 25,362 of 40,880
   * - static (2)
     - none
     - 46.80
     - 84.17
     - 206.10
     - 212.04
     - 125.28 (port 1)
     - 1,962, 329, 0
     - 34,023 of 40,880
   * - heap (1)
     - none
     - 48.11
     - 83.13
     - 189.25
     - 194.48
     - 141.88 (port 1)
     - 1,873, 634, 0
     - 31,200 of 40,880
   * - heap (2)
     - none
     - 51.61
     - 70.63
     - 177.34
     - 123.09
     - 98.20 (port 0)
     - 1,609, 505, 0
     - 29,718 of 40,880
   * - static (1)
     - gearing only
     - 45.58
     - 88.90
     - 122.12
     - 200.84
     - 128.72 (port 0)
     - 778, 250, 7
     - 0 of 782 in the region
   * - heap (1)
     - gearing only
     - 50.69
     - 88.90
     - 175.13
     - 215.29
     - 125.28 (port 0)
     - 1,598, 304, 0
     - 0 of 782 in the region
   * - heap (2)
     - gearing only
     - 46.16
     - 91.21
     - 184.30
     - 219.64
     - 113.20 (port 1)
     - 1,745, 507, 0
     - 0 of 782 in the region

The targets are 70 MHz for clk, 125 MHz for eth_tx and the RGMII receive clocks, and
140.02 MHz for both link clocks. These are placement estimates, which are pessimistic. On
grade 8 the same netlist estimated 57.02 MHz for clk after placement and routed at 74.83 MHz
(run record "Every clock met at grade 8 on seed 3 of 8742164").

No placement with the whole floorplan exists to compare against. Of the region sets that
placed, only the transmit gearing region is left, and it does not place better in a way that
holds over both seeds. With the heap placer it gave the best core clock on seed 1 (50.69 MHz
against 43.47 for the static placer) but not on seed 2 (46.16 against 46.80), and on seed 2 it
left the port 1 receive clock at 113.20 MHz, below its target. The heap placer without regions
also missed two small domains on seed 2 (link_tx 123.09 MHz and the port 0 receive clock
98.20 MHz). The static placer without regions estimated every link and receive clock above
its target on seed 2 and all but link_rx on seed 1.

``flow/pnr.sh`` therefore keeps the static placer without regions as its default. This is
also the configuration in which the netlist of ``8742164`` closed at grade 8, so both grades
keep one flow. ``PNR_FLOORPLAN`` applies the floorplan when a placer that can legalise it is
available, and the regions still record where the pin-bound units belong.

.. image:: floorplan_regions.png

The picture shows the placement of the static placer without regions (seed 1) with the
regions outlined. Each tile has the colour of the unit with most cells in it.

What was not run
----------------

No placement in this document was routed, so every figure here is a placement estimate. No
region set was tried with the
simulated-annealing placer (``--placer sa``) or with a smaller heap density
(``--placer-heap-beta``). The wire scale of 71 ps is a fit to two placements of one netlist
and is not a sign-off figure. The I/O paths and the clock crossings of the MACs and the link
were not timed on these placements.

