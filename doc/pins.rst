Pin and bank plan
=================

The front end uses six I/O banks of the LFE5U-85F in CABGA756. The host link sits on the
left and right banks, where the edge clocks, the DDR gearing and the true-LVDS output pairs
are. The six RGMII ports sit on the top and bottom banks. Every bank that carries a pin is
powered at 2.5 V, so LVDS outputs and LVCMOS25 pins can share a bank.

The pins are fixed in ``constr/lnic.lpf``. That file is the source of the plan, and the
table below is generated from it.

Banks
-----

=====  ===================================================  ============  =====  =====
Bank   Contents                                             Balls used    Free   VCCIO
=====  ===================================================  ============  =====  =====
0      RGMII ports 0 and 1                                  24 of 56      32     2.5 V
1      RGMII ports 2 and 3, MDC, MDIO, PHY reset, PHY IRQ   28 of 48      20     2.5 V
2      Link transmit lane 15 and frame lane (2 pairs)       4 of 48       44     2.5 V
3      Link transmit lanes 0 to 14 and clock (16 pairs),    34 of 64      30     2.5 V
       reference clock, board reset
4      RGMII ports 4 and 5                                  24 of 24      0      2.5 V
6      Link receive, 16 data, frame and clock (18 pairs)    36 of 64      28     2.5 V
=====  ===================================================  ============  =====  =====

Ball counts include the complement ball of every LVDS pair, which is never assigned to
another port. Banks 5, 7 and 8 carry no pin of the design. The pin table at the end of this
page has one row for each of the 114 top-level port bits, LVDS pairs counted once.

Host link
---------

A transmit lane must sit on the A ball of an A/B pair in a left or right bank, because only
those pairs have a true-LVDS driver. Bank 3 has exactly 16 such pairs, so the 15 data lanes
and the forwarded clock in bank 3 take all of them and leave no spare. The frame lane and
data lane 15 use two of the twelve pairs in bank 2. The two banks share one transmit edge
clock through the edge clock bridge (see the clock and reset plan).

The forwarded receive clock enters on PCLKT6_0 (ball R7), which feeds the bank 6 edge clock
directly. It is a C/D pair. The sixteen receive data lanes use the sixteen A/B pairs of bank
6 and the frame lane uses the C/D pair at T4. Every receive pair has the on-chip 100 ohm
termination switched on.

Clocks and control
------------------

The 25 MHz reference arrives on LRC_GPLL0T_IN (ball AD32), the dedicated input of the PLL in
the lower right corner, which is the link PLL. The board reset is a plain input in bank 3
with a pull-up.

The receive clock of RGMII ports 0 to 3 enters on the primary clock pins PCLKT0_0,
PCLKT0_1, PCLKT1_0 and PCLKT1_1. Bank 4 has no clock-capable pin, so RXC of ports 4 and 5
reaches its clock network through general routing, and those two ports are budgeted with
the routed clock delay (see the interface timing budgets chapter, which also gives their
RX_DELAY setting). Each port keeps all twelve pins in the bank of its RXC. RGMII
outputs use the fast slew rate and the management pins the slow one. No DRIVE is set,
because Trellis applies DRIVE only to 3.3 V pins, so every 2.5 V output keeps the default
strength.

Checking the plan
-----------------

``flow/pin_plan.py`` reads the LPF and the Trellis I/O database and checks every rule in
this page: each top-level port has a LOCATE and an IO_TYPE, each ball is bonded in CABGA756
and lies in the planned bank, clock inputs are on their PCLK or GPLL pins, LVDS pins are the
true side of their pair with the complement left free, LVDS outputs are on A balls of a
left or right bank, no ball is used twice, each bank needs one VCCIO, bank 3 has 16 and bank
2 has 2 transmit pairs, and bank 4 is full. It fails on any LPF line it does not understand.
Run it on the Yosys netlist of the top level::

    yosys -p "read_slang ... --top lnic_top; write_json top.json"
    python3 flow/pin_plan.py constr/lnic.lpf --netlist top.json

It prints a line per group of checks and ends with ``N passed, N failed``. It exits non-zero
on any failure. ``tests/cases/bad_pins.lpf`` carries seven planted faults and must fail.
Until the top level exists you can give the planned port list in
``tests/cases/top_ports.txt`` with ``--ports`` instead of ``--netlist``.

Pin table
---------

The table is written by ``python3 flow/pin_table.py constr/lnic.lpf > doc/pins_table.rst``.
Regenerate it whenever the LPF changes.

.. include:: pins_table.rst
