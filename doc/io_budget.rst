Interface timing budgets
========================

nextpnr times each clock alone. It does not know where the host bridge or a PHY puts its data
around the clock, and it models the dedicated clock and pin paths with fixed delays. Every
external interface is therefore budgeted here by hand, from the routed delays of the I/O-cell
registers and from figures of the device, the host bridge and the PHYs.

Figures are marked by their source:

.. list-table::
   :header-rows: 1

   * - Mark
     - Source
   * - (R)
     - routed delay printed by ``flow/io_budget.py`` for the run named in the table
   * - (T)
     - Project Trellis ECP5 timing database, cells of speed grade 7 or 8, which is also the
       model that nextpnr uses
   * - (N)
     - ECP5 and ECP5-5G High-Speed I/O Interface technical note, the examples in its timing
       analysis sections for generic DDR receive and transmit interfaces (at 400 MHz)
   * - (A)
     - assumed

The per-grade external switching characteristics of generic DDRX1 and DDRX2 inputs and outputs
and the DELAYF tap step are in the External Switching Characteristics section of the ECP5 and
ECP5-5G Family Data Sheet. That table could not be found in the material that was searched, so
those figures are taken as assumed. The (N) figures are examples at the maximum rate and are
not given per grade, so they are marked assumed too. Replace every (A) figure with the data
sheet or the partner's figure when you have it, and work the margins again.

Reproducing the routed figures
------------------------------

Run the script on a run folder of ``flow/pnr.sh`` with the grade of that run::

    python3 flow/io_budget.py build/pnr/g8_s3_8742164 --speed 8
    python3 flow/io_budget.py build/pnr/g7_s3_8742164 --speed 7

It reads ``report.json`` (written with ``--detailed-timing-report``), ``routed.json`` and the
Trellis I/O database. The report holds no clock nets, so the script loads the routed netlist
into nextpnr-ecp5 once (about 40 s and 3.2 GB) and sums nextpnr's pip delays along each clock
input route, from the sink pin back to the pad or PLL. It stops with ``FAIL`` on a missing
file, a report without ``detailed_net_timings``, or a pin net, cell or clock route that it
cannot find. ``tests/flow/run.sh`` shows it failing on such inputs. For each RGMII port it also
prints the receive slack at RX_DELAY 0 and the balanced RX_DELAY with its slack, worked as
under RGMII receive below with the figures of that section.

nextpnr gives every pip of a dedicated clock or pin path a fixed 50 ps and every pin-to-DI
path 0.600 ns. Only general routing carries a modelled, placement-dependent delay. The
budgets below therefore take the routed figures as nextpnr reports them and put the silicon
spread of the dedicated paths into assumed terms.

The figures in this chapter come from netlist commit 8742164 at seed 3 (the committed seed),
routed once at grade 8 and once at grade 7. Every later netlist needs the script run again on
its routes of both grades, and the margins worked again from that output. nextpnr most likely left the
clk and eth_tx_clk nets of 8742164 without any route, because both missed the global networks
that can reach a block RAM (chapter Sign-off, Global clocks). The eth_tx_clk terms of the RGMII
transmit budgets therefore rest on a layout that would not have run. The netlist routed
last (f271710) was not budgeted, because none of its routes had finished when this chapter was
updated.

Routed figures
--------------

The lines below are copied from the script's output for 8742164, grade 8, seed 3.

::

    forwarded clock pin (bank 6) to ECLKSYNCB: 0.250 ns over 5 pips, 0 of them general routing
    pin to IDDRX2F DI, 17 lanes              min  0.600  max  0.600  spread  0.000 ns
    PLL CLKOP to ECLKBRIDGECS: 0.150 ns over 3 pips, 0 of them general routing
    PLL CLKOS to the clock lane ECLKSYNCB: 0.150 ns over 3 pips, 0 of them general routing
    port 3 bank 1: RXC pin to DCC 0.946 ns over 8 pips (general routing, 2 general)
    port 4 bank 4: RXC pin to DCC 1.615 ns over 16 pips (general routing, 10 general)
    port 5 bank 4: RXC pin to DCC 2.107 ns over 16 pips (general routing, 10 general)

The same lines for 8742164, grade 7, seed 3 are these.

::

    forwarded clock pin (bank 6) to ECLKSYNCB: 0.250 ns over 5 pips, 0 of them general routing
    pin to IDDRX2F DI, 17 lanes              min  0.600  max  0.600  spread  0.000 ns
    PLL CLKOP to ECLKBRIDGECS: 0.150 ns over 3 pips, 0 of them general routing
    PLL CLKOS to the clock lane ECLKSYNCB: 0.150 ns over 3 pips, 0 of them general routing
    port 3 bank 1: RXC pin to DCC 0.605 ns over 9 pips (general routing, 3 general)
    port 4 bank 4: RXC pin to DCC 1.774 ns over 16 pips (general routing, 10 general)
    port 5 bank 4: RXC pin to DCC 2.434 ns over 16 pips (general routing, 10 general)

.. list-table:: Routed delays, 8742164, grade 8 and grade 7, seed 3
   :header-rows: 1

   * - Path
     - Grade 8 (R), ns
     - Grade 7 (R), ns
   * - Link receive pin to IDDRX2F DI, 17 lanes
     - 0.600 each, spread 0.000
     - 0.600 each, spread 0.000
   * - Forwarded clock pin to ECLKSYNCB (dedicated)
     - 0.250
     - 0.250
   * - Link PLL CLKOP to ECLKBRIDGECS, CLKOS to the clock-lane ECLKSYNCB
     - 0.150 and 0.150
     - 0.150 and 0.150
   * - link_tx_sclk register to ODDRX2F TXDATA
     - 1.027 to 2.621
     - 1.036 to 3.157
   * - RXC pin to DCC, ports 0, 1 and 2 (dedicated)
     - 0.250
     - 0.250
   * - RXC pin to DCC, port 3
     - 0.946
     - 0.605
   * - RXC pin to DCC, ports 4 and 5 (bank 4)
     - 1.615 and 2.107
     - 1.774 and 2.434
   * - RGMII receive pin to IDDRX1F DI, 30 pins
     - 0.600 each
     - 0.600 each
   * - eth_tx_clk register to ODDRX1F TXDATA
     - 1.010 to 3.714
     - 1.187 to 3.000
   * - MDC register to pad, MDIO data register to pad, MDIO enable to pad
     - 5.011, 4.662, 6.351
     - 7.106, 5.874, 7.432
   * - MDIO pad to its synchronizer
     - 4.337
     - 4.757
   * - PHY reset gate to pad
     - 4.232
     - 4.315

Port 3 is on the primary clock pin PCLKT1_1, but its route to the DCC takes general-routing
pips (two at grade 8, three at grade 7). Its clock is therefore 0.696 ns later than that of
ports 0 to 2 at grade 8 and 0.355 ns later at grade 7. The register-to-TXDATA paths lie inside
one clock and are covered by nextpnr's own check, which both routes meet for ``link_tx_sclk``
and ``eth_tx_clk``. They are listed only so that you can see them.

Link receive
------------

The host bridge sends each lane at 560 Mb/s with the forwarded clock centred in the bit. Every
lane has its own DELAYF, and training centres each lane's sampling point in its own eye (see
the link physical layer chapter). Static skew between a lane and the clock is therefore
removed by training, and only what changes after training, or within one bit, is taken from
the bit time. Both edges of the 280 MHz edge clock sample, so the duty-cycle error of the
forwarded clock is counted as well.

.. list-table:: Link receive window, 8742164, grade 8 and grade 7, seed 3
   :header-rows: 1

   * - Term
     - Grade 8, ps
     - Grade 7, ps
   * - Unit interval at 560 Mb/s
     - 1,786
     - 1,786
   * - Host-bridge jitter of data against the forwarded clock, peak to peak (A)
     - 150
     - 150
   * - Drift of lane skew after training, host bridge and board (A)
     - 100
     - 100
   * - Duty-cycle error of the forwarded clock (A)
     - 50
     - 50
   * - DELAYF centring error, one tap of 25 ps (A)
     - 25
     - 25
   * - IDDRX2F setup and hold, 0.320 ns each (N, A)
     - 640
     - 678
   * - Margin left, split between both sides
     - 821
     - 783

For grade 7 the (N) aperture is widened by the difference between the grades in the Trellis
model, whose IDDRX2F setup and hold are 284 and 98 ps at grade 8 and 365 and 55 ps at grade 7
(T).

Training also needs range. The assumed static skews are ±200 ps between lanes at the host
bridge and ±150 ps on the board (A). The routed spread between lanes at the IDDRX2F is 0.000
ns (R) at both grades, and all 17 lanes use the one bank 6 edge clock
(``link_rx_eclk$eclk6_0``). A DELAYF of
128 taps spans 3.2 ns (A), more than 1.7 unit intervals, so every lane finds a whole eye
whatever its offset. The word slip absorbs up to four bit times either way (7.1 ns), far more
than the 350 ps of static skew.

Link transmit
-------------

Sixteen data lanes and the frame lane leave from ODDRX2F on the bridged edge clock
``link_tx_eclk``, in bank 3 (data 0 to 14, ``eclk3_0``) and bank 2 (data 15 and frame,
``eclk2_0``). The forwarded clock leaves bank 3 from its own ODDRX2F on ``link_tx_clock_eclk``
(``eclk3_1``), a copy of the edge clock from CLKOS a quarter period late (893 ps). Both PLL
outputs reach their edge-clock cells in 0.150 ns (R) at both grades. Without training, the
host bridge must sample every lane inside its window around the clock edge, so the skew at the
pins is budgeted against half a bit on either side.

.. list-table:: Link transmit skew at the pins, 8742164, grade 8 and grade 7, seed 3
   :header-rows: 1

   * - Term
     - Grade 8, ps
     - Grade 7, ps
   * - Half a unit interval either side of the clock edge
     - 893
     - 893
   * - Host-bridge setup and hold, 250 ps each (A)
     - 250
     - 250
   * - Skew allowed either side
     - 643
     - 643
   * - Lane-to-lane skew of ODDRX2F outputs on one edge clock, tDIA and tDIB (N, A)
     - 160
     - 160
   * - Bank 2 behind the edge-clock bridge against bank 3 (A)
     - 100
     - 100
   * - CLKOS phase error against CLKOP (A)
     - 50
     - 50
   * - Difference of the routed PLL-to-edge-clock delays (R)
     - 0
     - 0
   * - PLL output jitter, half of 100 ps peak to peak (A)
     - 50
     - 50
   * - Duty-cycle error of the edge clock (A)
     - 25
     - 25
   * - Margin left either side
     - 258
     - 258

The ODDRX2F and LVDS output delays (973 to 977 ps and 957 to 959 ps at grade 8, 1,131 to 1,141
ps and 1,011 to 1,013 ps at grade 7 (T)) are common to the clock lane and the data lanes and
cancel. If the host bridge trains its lanes as this front end does, the static terms above
are absorbed, and only the jitter and duty-cycle terms remain.

RGMII receive
-------------

Each PHY is set over MDIO to delay its own RXC, so data arrives centred on each RXC edge. The
PHY and the board are taken to give data valid from 1.2 ns before to 1.2 ns after each RXC
edge at the FPGA pins (A). Data passes the pad, 0.600 ns of pin-to-DI path (R) and the DELAYF.
The clock passes the pad, its route to the DCC (R) and the global tree, which nextpnr models
as 0.100 ns. The two input buffers are the same LVCMOS25 type and cancel apart from their
spread (50 ps at grade 8, 83 ps at grade 7 (T)). The slack at the IDDRX1F is

* setup slack = 0.7 R + 0.100 + 1.2 − 0.600 − D − tSU − spread,
* hold slack = 1.2 + 0.600 + D − R − 0.100 − tHO − spread,

where R is the routed RXC delay, D the DELAYF delay and tSU and tHO are 305 and 197 ps at
grade 8 and 353 and 215 ps at grade 7 (T). The factor 0.7 takes the fastest silicon as 70 % of
the routed figure (A). D is RX_DELAY times 25 ps (A), and the slack after rounding is worked
with a tap step 20 % off (A). The recommended RX_DELAY balances the two slacks.

.. list-table:: RGMII receive, 8742164, grade 8, seed 3
   :header-rows: 1

   * - Port
     - Bank
     - RXC route (R), ns
     - Slack at RX_DELAY 0, setup and hold, ns
     - Recommended RX_DELAY
     - Slack at that setting, setup and hold, ns
   * - 0, 1, 2
     - 0, 0, 1
     - 0.250
     - 0.52 and 1.20
     - 0
     - 0.52 and 1.20
   * - 3
     - 1
     - 0.946
     - 1.01 and 0.51
     - 10
     - 0.71 and 0.71
   * - 4
     - 4
     - 1.615
     - 1.48 and −0.16
     - 33
     - 0.49 and 0.50
   * - 5
     - 4
     - 2.107
     - 1.82 and −0.65
     - 49
     - 0.35 and 0.33

.. list-table:: RGMII receive, 8742164, grade 7, seed 3
   :header-rows: 1

   * - Port
     - Bank
     - RXC route (R), ns
     - Slack at RX_DELAY 0, setup and hold, ns
     - Recommended RX_DELAY
     - Slack at that setting, setup and hold, ns
   * - 0, 1, 2
     - 0, 0, 1
     - 0.250
     - 0.44 and 1.15
     - 0
     - 0.44 and 1.15
   * - 3
     - 1
     - 0.605
     - 0.69 and 0.80
     - 0
     - 0.69 and 0.80
   * - 4
     - 4
     - 1.774
     - 1.51 and −0.37
     - 37
     - 0.40 and 0.37
   * - 5
     - 4
     - 2.434
     - 1.97 and −1.03
     - 60
     - 0.17 and 0.17

Ports 4 and 5 fail hold at RX_DELAY 0 at both grades and must be set to the value in the table
of their grade. The setting is written by the driver, because the reset value is 0. The
settings differ between the grades. On the grade-7 route the grade-8 setting of port 5 (49)
leaves −0.05 ns of hold, so the driver must write the value for the grade and route of the
bitstream that is loaded. A new route can move R of ports 3, 4 and 5, so their RX_DELAY must be
worked again from the script's output for the committed seed of each grade. A receive clock
routed half a cycle late is handled by the receiver's nibble-order detection (see the MAC
chapter), but no setting in the tables relies on it.

RGMII transmit
--------------

TXC leaves from an ODDRX1F driven with 1 and 0, so it is edge-aligned with TXD and TX_CTL,
and the PHY adds its own clock delay. The PHY is taken to accept a skew of ±500 ps between
TXC and data at its pins (A). The five data cells and TXC of a port use the same global
``eth_tx_clk``, the same cell and the same I/O standard, and sit in one bank (R) on both
routes.

.. list-table:: RGMII transmit skew at the pins, 8742164, grade 8 and grade 7, seed 3
   :header-rows: 1

   * - Term
     - Grade 8, ps
     - Grade 7, ps
   * - Skew allowed by the PHY either side (A)
     - 500
     - 500
   * - ODDRX1F clock-to-output spread (T)
     - 4
     - 4
   * - LVCMOS25 output buffer spread (T)
     - 30
     - 3
   * - Global clock skew between cells of one port (A)
     - 100
     - 100
   * - Board trace mismatch (A)
     - 50
     - 50
   * - Margin left either side
     - 316
     - 343

Management pins
---------------

MDC is the core clock divided by 32, 2.1875 MHz, high and low for 16 core cycles (229 ns)
each. The MDIO master changes MDIO one core cycle after it lowers MDC and samples a read bit
with the synchronized MDIO value in the cycle before it raises MDC. The PHY figures below
(A) are those of the MDIO timing in IEEE 802.3, clause 22, which is taken to be what the PHY
meets. Board delay is taken as 1 ns each way (A).

.. list-table:: MDIO, 8742164, grade 8, seed 3
   :header-rows: 1

   * - Check
     - Requirement (A)
     - Budget
     - Margin
   * - MDC period and pulse width
     - at least 400 ns, high and low at least 160 ns
     - 457 ns, 229 ns
     - 57 ns, 69 ns
   * - MDIO setup to MDC at the PHY
     - 10 ns
     - 15 core cycles (214.3 ns), MDIO routed 0.349 ns ahead of MDC (R)
     - 204 ns
   * - MDIO hold after MDC at the PHY
     - 10 ns
     - 17 core cycles (242.9 ns) less 0.349 ns (R)
     - 232 ns
   * - Read data from the PHY, valid 300 ns after MDC rises
     - 300 ns
     - 30 core cycles (428.6 ns) less MDC out 5.011 ns and MDIO in 4.337 ns (R) and 2 ns of board
     - 117 ns

.. list-table:: MDIO, 8742164, grade 7, seed 3
   :header-rows: 1

   * - Check
     - Requirement (A)
     - Budget
     - Margin
   * - MDC period and pulse width
     - at least 400 ns, high and low at least 160 ns
     - 457 ns, 229 ns
     - 57 ns, 69 ns
   * - MDIO setup to MDC at the PHY
     - 10 ns
     - 15 core cycles (214.3 ns), MDIO routed 1.232 ns ahead of MDC (R)
     - 205 ns
   * - MDIO hold after MDC at the PHY
     - 10 ns
     - 17 core cycles (242.9 ns) less 1.232 ns (R)
     - 231 ns
   * - Read data from the PHY, valid 300 ns after MDC rises
     - 300 ns
     - 30 core cycles (428.6 ns) less MDC out 7.106 ns and MDIO in 4.757 ns (R) and 2 ns of board
     - 114 ns

The setup, hold and read-data margins are rounded down to whole nanoseconds.

MDIO is read through a two-flop synchronizer, so its input path needs no further timing. The
PHY reset is held low for 65,535 core cycles (936 us) after the core reset ends and then stays
high. The PHY's minimum reset pulse is not known. A PHY that needs more than 936 us fails this
budget. The PHY interrupt input has no load in the RTL, so it has no budget.

What was not checked
--------------------

* The data sheet's per-grade figures were not found and are assumed as marked.
* Seed 4 of grade 8 was not worked, nor any grade-7 seed other than 3. The script runs on them
  unchanged.
* The grade-7 route of 8742164 misses the core clock (61.33 against 70.00 MHz) and
  ``rgmii_rxc[5]`` (122.00 against 125.00 MHz) in nextpnr's own report. A grade-7 route that
  closes can move the routed figures, and the grade-7 rows must then be worked again.
* In 8742164 the PHY reset was the output of a 16-input AND of a counter. Later netlists drive
  the pin from a flop, so the gate-to-pad row above stands for a flop-to-pad delay there.
