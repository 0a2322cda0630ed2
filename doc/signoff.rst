Crossing and hold sign-off
==========================

nextpnr-ecp5 times each clock on its own, performs no hold analysis and ignores ``set_false_path``. Two scripts close these gaps from the routed result. ``flow/check_crossings.py`` finds every path that leaves one clock and enters another, names the structure that makes it safe and bounds its routed delay. ``flow/check_hold.py`` computes the hold slack of every path that starts and ends on the same clock.

Both read the JSON report that nextpnr writes with ``--report FILE --detailed-timing-report``. For every register input the report lists the driving net, the capturing clock and a delay pair [min, max]. That delay is the arrival time from the launching clock edge, so it contains the driver's clock-to-out, the routing and any logic on the way. It is not the delay of the last net alone. The crossing check also reads the routed netlist that nextpnr writes with ``--write FILE``, because the report names cells but not their types, attributes or the logic in front of a register.

Running the checks
------------------

Place and route with both outputs, then run the two checks on the same run:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json lnic_top.json --lpf constr/lnic.lpf \
     --report report.json --detailed-timing-report --write routed.json
   python3 flow/check_crossings.py report.json routed.json
   python3 flow/check_hold.py report.json --speed 8

.. list-table::
   :header-rows: 1

   * - Option
     - Check
     - Meaning
   * - ``--periods NAME=NS,...``
     - crossings
     - Clock periods in ns. A name matches a clock net exactly, as a glob (``*clocking.clk*``), or by its short name with or without ``_clk``. Clocks not named here take their period from the report's ``fmax`` constraint.
   * - ``--speed 6|7|8``
     - hold
     - Speed grade of the run. It selects the timing database and must match the ``--speed`` given to nextpnr.
   * - ``--skew NS``
     - hold
     - Clock skew allowance, 0.3 ns by default.
   * - ``--database DIR``
     - hold
     - Trellis timing folder, ``/usr/local/share/trellis/database/ECP5/timing`` by default.
   * - ``--worst N``
     - hold
     - Paths listed per clock, five by default. Every failing path is listed as well.

Each script prints its progress, one line per result, a summary table and a final line ``N passed, N failed``. It exits with status 1 on any failure. A missing or truncated file, a missing section, an entry that does not parse, a report cell that is not in the netlist, or an empty result counts as a failure. The crossing check also fails when it finds no crossing in a netlist with more than one clock.

Clock crossings
---------------

The check walks back from every clocked register input through the logic of the routed netlist to the registers, pins and hard blocks that drive it. A start point whose clock differs from the capturing clock forms a crossing. Pins, top-level ports and outputs of hard blocks such as the PLL lock count as asynchronous sources. Each crossing is classified from the attributes that Yosys keeps on the register outputs, and a crossing that fits no class fails.

.. list-table::
   :header-rows: 1

   * - Class
     - Recognized by
     - Bound on the largest arrival
   * - Gray pointer
     - source output carries ``lnic_gray_crossing``, destination is a synchronizer flop
     - one destination period, and the bus spread rule below
   * - Sync bit
     - destination is a synchronizer flop fed from exactly one start point
     - one destination period
   * - Reset sync
     - destination is a synchronizer flop with an asynchronous reset, reached on ``LSR``
     - one destination period
   * - Handshake data
     - source output carries ``lnic_handshake_data``, or the source is a ``held_data``, ``request_hold`` or ``request_sequence`` register (printed as "by name")
     - one destination period
   * - Delay control
     - ``LOADN``, ``MOVE`` or ``DIRECTION`` of a delay line in an I/O cell
     - one destination period
   * - Gear reset
     - ``LSR`` of an I/O cell driven straight from a flop marked ``lnic_gear_reset``, whose edge clock's ECLKSYNCB takes ``STOP`` straight from a flop marked ``lnic_gear_stop`` of the same instance and clock
     - one destination period

A synchronizer flop is a slice flop whose output carries ``async_reg`` or ``lnic_sync_first``. The output of the last stage of a chain often merges with a port of its module and loses the attribute, so a flop that is fed straight from a marked flop and comes from the same ``always_ff`` block (the same ``src`` line) also counts. The request and acknowledge toggles of a handshake cross as sync bits. A pin that feeds an I/O register directly is an interface, not a crossing, and is left to the interface budgets.

The following cases fail:

* a reset from another clock or a pin that reaches the ``LSR`` of any flop other than a reset synchronizer,
* logic that combines two or more signals in front of a synchronizer, because it can glitch,
* a clock enable of a synchronizer flop driven from another clock,
* a Gray pointer bit that reaches a flop other than a synchronizer,
* any other crossing, listed as unsynchronized.

Gray bus spread
~~~~~~~~~~~~~~~

A Gray pointer changes at most one bit per source clock. If the bits of one bus arrive with a skew larger than one source period, the destination can capture a code that is two steps from the last one it saw. The bits of a bus (grouped by the register's hierarchical name) must therefore arrive within one source period less a 1 ns margin. The spread is the latest arrival of any bit less the earliest arrival of any bit.

.. list-table::
   :header-rows: 1

   * - Source clock
     - Period
     - Largest spread
   * - core
     - 14.286 ns
     - 13.286 ns
   * - link_rx, link_tx
     - 7.143 ns
     - 6.143 ns
   * - eth_tx, eth_rx0 to eth_rx5
     - 8.000 ns
     - 7.000 ns

Out-of-context timing
---------------------

Each unit is placed and routed alone with ``flow/ooc.sh UNIT GRADE SEED`` at a third above its clock (``flow/ooc_units.txt``), with the output-register and hold-buffer passes of the whole design, and ``flow/ooc_sweep.sh`` runs every unit and prints one line per unit, seed and clock. The run below is ``flow/ooc_sweep.sh 7 1 2 3`` on the RTL of ``f271710``. Every core unit reaches 93.4 MHz and every eth_rx side 166.7 MHz on all three seeds. The MAC's eth_tx side misses 166.7 MHz on every seed, because its transmit data FIFO is an asynchronous 36-bit block RAM whose read (5.03 ns at grade 7) the output-register pass leaves in the fabric. Paths through the ports of a unit are not timed out of context.

.. list-table:: Out of context at grade 7 on f271710, MHz
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``lnic_host_link``
     - clk
     - 93.41
     - 94.97
     - 93.64
     - 94.24
   * - ``lnic_link_phy``
     - clk
     - 93.41
     - 175.56
     - 170.65
     - 167.28
   * - ``lnic_link_phy``
     - link_rx_clk
     - 186.71
     - 224.92
     - 218.77
     - 218.96
   * - ``lnic_link_phy``
     - link_tx_clk
     - 186.71
     - 288.10
     - 251.95
     - 269.61
   * - ``lnic_regs``
     - clk
     - 93.41
     - 111.69
     - 114.34
     - 109.66
   * - ``lnic_qm_block``
     - clk
     - 93.41
     - 98.68
     - 98.30
     - 98.66
   * - ``lnic_desc_fetch``
     - clk
     - 93.41
     - 103.28
     - 96.82
     - 98.56
   * - ``lnic_dma``
     - clk
     - 93.41
     - 102.47
     - 97.96
     - 100.38
   * - ``lnic_cpl_writer``
     - clk
     - 93.41
     - 101.56
     - 99.86
     - 100.84
   * - ``lnic_event_writer``
     - clk
     - 93.41
     - 138.68
     - 139.10
     - 139.76
   * - ``lnic_scheduler``
     - clk
     - 93.41
     - 109.91
     - 103.92
     - 107.79
   * - ``lnic_tx_engine``
     - clk
     - 93.41
     - 115.15
     - 108.05
     - 115.62
   * - ``lnic_rx_engine``
     - clk
     - 93.41
     - 99.39
     - 99.34
     - 95.68
   * - ``lnic_rgmii_mac``
     - clk
     - 93.41
     - 104.62
     - 103.91
     - 99.81
   * - ``lnic_rgmii_mac``
     - eth_rx_clk
     - 166.72
     - 198.73
     - 188.89
     - 182.82
   * - ``lnic_rgmii_mac``
     - eth_tx_clk
     - 166.72
     - 163.48
     - 164.50
     - 162.26
   * - ``lnic_mac_counter_bank``
     - clk
     - 93.41
     - 109.77
     - 108.04
     - 110.68
   * - ``lnic_group_regs``
     - clk
     - 93.41
     - 308.83
     - 319.08
     - 344.23
   * - ``lnic_mdio``
     - clk
     - 93.41
     - 243.55
     - 241.84
     - 232.56
   * - ``lnic_ptp_clock``
     - clk
     - 166.72
     - 200.28
     - 204.42
     - 196.58
   * - ``lnic_time_slots``
     - clk
     - 166.72
     - 205.00
     - 204.46
     - 193.57
   * - ``lnic_time_slots``
     - core_clk
     - 93.41
     - 904.98
     - 1078.75
     - 786.16
   * - ``lnic_reg_bridge``
     - clk
     - 93.41
     - 196.43
     - 218.96
     - 208.42
   * - ``lnic_reg_bridge``
     - far_clk
     - 166.72
     - 354.86
     - 396.04
     - 316.36

The same sweep on seed 1 only, ``flow/ooc_sweep.sh 7 1`` on the RTL of ``94730cc``, gives the figures below. Every core unit reaches 93.4 MHz, the receive engine with the least in hand, and the MAC's eth_tx side again misses.

.. list-table:: Out of context at grade 7 on 94730cc, seed 1, MHz
   :header-rows: 1

   * - Unit
     - Clock
     - Reached
     - Target
     - Verdict
   * - ``lnic_host_link``
     - clk
     - 96.79
     - 93.41
     - met
   * - ``lnic_link_phy``
     - clk
     - 175.56
     - 93.41
     - met
   * - ``lnic_link_phy``
     - link_rx_clk
     - 224.92
     - 186.71
     - met
   * - ``lnic_link_phy``
     - link_tx_clk
     - 288.10
     - 186.71
     - met
   * - ``lnic_regs``
     - clk
     - 111.69
     - 93.41
     - met
   * - ``lnic_qm_block``
     - clk
     - 96.36
     - 93.41
     - met
   * - ``lnic_desc_fetch``
     - clk
     - 103.04
     - 93.41
     - met
   * - ``lnic_dma``
     - clk
     - 96.04
     - 93.41
     - met
   * - ``lnic_cpl_writer``
     - clk
     - 105.94
     - 93.41
     - met
   * - ``lnic_event_writer``
     - clk
     - 138.85
     - 93.41
     - met
   * - ``lnic_scheduler``
     - clk
     - 109.91
     - 93.41
     - met
   * - ``lnic_tx_engine``
     - clk
     - 108.20
     - 93.41
     - met
   * - ``lnic_rx_engine``
     - clk
     - 95.87
     - 93.41
     - met
   * - ``lnic_rgmii_mac``
     - clk
     - 97.43
     - 93.41
     - met
   * - ``lnic_rgmii_mac``
     - eth_rx_clk
     - 178.92
     - 166.72
     - met
   * - ``lnic_rgmii_mac``
     - eth_tx_clk
     - 161.29
     - 166.72
     - missed
   * - ``lnic_mac_counter_bank``
     - clk
     - 109.77
     - 93.41
     - met
   * - ``lnic_group_regs``
     - clk
     - 308.83
     - 93.41
     - met
   * - ``lnic_mdio``
     - clk
     - 243.55
     - 93.41
     - met
   * - ``lnic_ptp_clock``
     - clk
     - 200.28
     - 166.72
     - met
   * - ``lnic_time_slots``
     - clk
     - 205.00
     - 166.72
     - met
   * - ``lnic_time_slots``
     - core_clk
     - 904.98
     - 93.41
     - met
   * - ``lnic_reg_bridge``
     - clk
     - 196.43
     - 93.41
     - met
   * - ``lnic_reg_bridge``
     - far_clk
     - 354.86
     - 166.72
     - met

The drain after a cold restart (``db5adab``) changes two of these units. Run again with ``flow/ooc.sh UNIT 7 1``, ``lnic_dma`` reaches 99.98 MHz and ``lnic_tx_engine`` 114.89 MHz. The host link gains one flop and was not run again.

Moving the MAC's stamp and result FIFOs into block RAM (chapter MAC, Stamp and result FIFOs in block RAM) changes ``lnic_rgmii_mac`` and ``lnic_async_fifo``. ``flow/ooc.sh lnic_rgmii_mac 7 SEED`` on seeds 1 to 3, run on the RTL before and after the change with the same flow, gives the figures below. The core clock gains 10 to 25 MHz because the stamp and the result now come from registers. eth_tx misses on every run, before and after, on the path from the transmit data FIFO's block RAM output to its read register. ``lnic_link_phy`` uses the unchanged form of ``lnic_async_fifo``, whose memory is now named ``g_memory.memory``. On seed 1 it reaches 181.19 MHz on clk, 222.52 MHz on link_rx_clk and 271.81 MHz on link_tx_clk, against 172.59, 217.20 and 283.85 MHz before.

.. list-table:: lnic_rgmii_mac out of context at grade 7, MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1 before / after
     - Seed 2 before / after
     - Seed 3 before / after
   * - clk
     - 93.41
     - 100.06 / 120.90
     - 103.82 / 110.42
     - 96.18 / 121.49
   * - eth_rx_clk
     - 166.72
     - 178.38 / 193.20
     - 193.50 / 187.76
     - 189.21 / 190.37
   * - eth_tx_clk
     - 166.72
     - 160.21 / 162.60
     - 163.77 / 154.70
     - 165.59 / 156.01

Taking the reset off the data registers (``5841e87``) changes most core units and the MAC. Run again with ``flow/ooc.sh UNIT 7 1``, every changed unit reaches its target, except the MAC, whose eth_rx side reaches 166.06 MHz and eth_tx side 163.37 MHz against 166.72 on seed 1, and 180.73 and 165.48 on seed 2, 191.17 and 166.83 on seed 3. The figures of every unit are in ``runs/2026-12-26-reset-removal.rst``.

Block RAM output registers
--------------------------

A DP16KD read without its output register takes 5.03 ns from clock to data at grade 7 and 4.25 ns at grade 8, and 0.81 and 0.70 ns with it (Trellis database). Yosys never sets the output register, so ``flow/ebr_outreg.py`` runs after synthesis, in ``flow/synth.sh`` and in the out-of-context flow. Where every used output of a read port feeds exactly one plain flop on the port's clock, with one common enable and no reset, the flops become the RAM's output register (REGMODE OUTREG, the enable on OCE). The read latency does not change. In the 36-bit mode, where port B reads through both output buses, both registers are set together and only where both ports share one clock, so the asynchronous FIFOs keep their fabric registers. A read that feeds logic directly, or a register with a reset, is left alone; those reads need a register in the RTL.

Carry chains
------------

nextpnr's ECP5 packer starts every carry chain whose CIN is connected with a feed-in CCU2C, and ends every chain whose last COUT is connected with a feed-out CCU2C, even where that carry out has no load. Yosys ties CIN of each chain to a constant and leaves the last COUT on a net, so each of the 769 chains of ``db5adab`` cost two extra cells, 3,076 LUT sites or 3.7 % of the device. ``flow/carry_chains.py`` runs after synthesis, in ``flow/synth.sh`` and in the out-of-context flow, and rewrites each chain that starts from a constant. It adds one half-cell in front of the chain whose LUT4 is zero for its tied inputs, so the half's carry out is its LUT2 (INIT ``0x0008`` gives one, ``0x0000`` zero) and the neighbouring slice's carry cannot reach the chain. It drops top halves whose sum output has no load, passes a used carry out through one more half to its sum output, and packs the halves two to a cell again. CIN of the new first cell and COUT of the last are left unconnected, so the packer adds nothing. A chain is rewritten only where that leaves fewer cells than the packer would make. A chain tapped between its cells keeps its halves where they are, and a chain with a CIN from logic keeps its feed-in. Both only lose an unused carry out.

On the netlist of ``db5adab`` the pass rewrites 749 chains and drops 20 unused carry outs, 1,121 cells in all. nextpnr then packs 66,435 LUT sites instead of 68,677 (79.4 % against 82.1 % of the device). Verilog does not allow a constant on an output port, so ``flow/gate_sim.sh`` gives the unconnected outputs no net (``--simulation``) before writing the netlist to simulate.

Global clocks
-------------

nextpnr puts a DCC on every net with five or more clock loads and routes it on one of the 16 primary clock networks. It takes the DCCs in the reverse of the order in which it created them. A net that reaches any pin other than a flop, LUT-RAM or I/O-register clock must use one of networks 0 to 7, and nextpnr counts a block-RAM clock as such a pin. A net that finds no such network left is skipped without a warning and routed as an ordinary net. In every route up to ``db5adab`` the six RXC and the two link clocks took networks 0 to 7, so ``clk`` (41,575 loads) and ``eth_tx_clk`` (3,527) were routed through general routing. That net alone was an eighth of the arcs, and the router spent its last hours around it.

``flow/clock_buffers.py`` runs last in ``flow/synth.sh``. It puts a DCCA on each net with five or more clock loads, moves the clock pins onto the DCCA output and names the buffers so that nextpnr meets the eight block-RAM clocks first. They take networks 0 to 7, and ``link_rx_clk`` and ``link_tx_clk`` take 8 and 9. On grade 7, seed 2 of ``529a54e``, the first finished route with the pass, the six RXC took networks 0 to 5, ``eth_tx_clk`` 6 and ``clk`` 7, and the log shows ten "routing clock net" lines. The buffer outputs keep nextpnr's own names (``$glbnet$clk``), so the checks and reports name the clocks as before. ``flow/check_timing.py`` compares the DCCA count of the report with the "routing clock net" lines of the log and fails a run in which any DCCA is left off a global. ``tests/flow/run.sh`` routes ``tests/cases/clock_globals_demo.sv``, with ten clocks of which eight write a block RAM: as nextpnr promotes them, two miss a global and the check fails; with the pass, all ten are on globals and it passes.

Hold
----

For each same-clock path the hold slack is

.. code-block:: none

   slack = arrival(min) - hold(endpoint) - skew allowance

The minimum arrival comes from the report. nextpnr builds it from the smallest clock-to-out figure of the driver in the same Trellis database, plus the routing and the fastest logic. On every direct register-to-register connection the script checks that the reported minimum is not below the driver's smallest clock-to-out from the database, so a report that gave net delays only would fail instead of passing. The hold time is the largest figure of the endpoint pin across the database's three columns and all variants of the cell (``SLOGICB`` for slice flops, ``SDPRAME`` for LUT RAM writes, ``DP16KD`` and ``IOLOGIC``). Cell types are taken from the endpoint port names. Ports named ``DI``, ``M``, ``CE`` and ``LSR`` are judged with the slice figures, which are larger than those of the I/O cells.

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - Grade 8
     - Grade 7
     - Grade 6
   * - Slice clock-to-out, smallest
     - 0.328
     - 0.378
     - 0.429
   * - Slice hold, ``M``
     - 0.232
     - 0.269
     - 0.306
   * - Slice hold, ``DI``
     - 0.232
     - 0.268
     - 0.303
   * - Slice hold, ``CE``
     - 0.116
     - 0.133
     - 0.152
   * - Slice hold, ``LSR``
     - 0
     - 0
     - 0

The skew allowance of 0.3 ns is an assumed figure for two flops on one primary clock. It is not taken from the timing database or a data sheet, and it is applied to I/O registers on edge clocks as well. With it, a direct flop-to-flop connection at grade 8 needs at least 0.204 ns of routing (0.232 + 0.3 - 0.328). Paths through logic add at least one LUT delay, so direct connections such as synchronizer chains set the worst slack.

A block RAM's DIB, CSA, CSB and WEB pins need more: at grade 7 the DIB hold is 0.228 ns, so a flop placed next to the RAM misses by about 0.06 ns on a short hop, as it did on every grade-7 route of 8742164. ``flow/ebr_hold.py`` runs after synthesis and puts one LUT between a flop and each such pin that it drives directly. It picks the pin groups from the database, those whose largest hold plus the skew allowance exceeds the smallest slice clock-to-out by more than 0.1 ns at either grade.

An endpoint whose net carries arrivals from more than one clock is judged on its smallest arrival and marked "mixed". Paths from pins, clock crossings, unclocked sinks, pin captures inside I/O cells and delay-line controls (which have no hold figure in the database) are left out, and their numbers are printed.

Path estimate before routing
----------------------------

nextpnr prints critical paths only after routing, which takes hours for the whole design. ``flow/placed_paths.py`` times a placed netlist instead (``--no-route --write placed.json``). It takes cell delays from the Trellis timing database of the grade and gives each arc a wire delay of 62 ps x (6 + far + 2 x near), where near counts up to five tiles on each axis and far the rest. The two constants were fitted to nextpnr's own placement estimates of the whole design, which the script matches within 1.2 % on the core clock and exactly on eth_tx. It is not a sign-off figure, and no grade-7 fit exists, so that grade needs ``--wire-scale``.

.. code-block:: sh

   python3 flow/placed_paths.py placed.json --top 20 > paths.txt

The report gives each clock's worst path and failing endpoints, a table of failing endpoints grouped by start and end unit, and the worst paths with every hop and its tile. Paths between clocks and from pins are counted, not timed. The script fails on a missing or malformed file, a cell without placement and a ``--period`` clock that it cannot find.

Cell use per unit
-----------------

``flow/unit_usage.py`` counts the LUT4, CCU2C, DPR16X4, flop and block-RAM cells of a synthesized netlist by the first level of their hierarchical names (the second level under each port) and prints them in the plan's groups beside its estimates:

::

   python3 flow/unit_usage.py build/synth/lnic_top.json

LUT sites are counted as LUT4 + 2 x CCU2C + 6 x DPR16X4. ABC names a LUT after the net it drives, so a LUT that merges logic of two units is counted under one of them, and a group can move by a few hundred LUTs when a neighbour changes. Use the figures to rank units, not to settle a target within a few percent. The script fails on a file that is not a Yosys netlist of ``lnic_top`` and on a netlist without LUT or flop cells.

What the checks cannot see
--------------------------

* The data crossing inside a dual-clock memory (EBR or LUT RAM) is not visible in the report. The FIFO's Gray pointers protect it.
* The bounds cover routed delay only. The checks do not prove that handshake data is stable when it is sampled, that a pointer is Gray-coded, or that several single-bit synchronizers carry independent levels. A bus sent through separate sync bits is accepted bit by bit.
* The hold check has one corner: the smallest clock-to-out that nextpnr uses and the largest hold in the database, with no derating. The clock skew is assumed, not computed.
* The edge-clock paths of the DDR gearboxes inside the I/O cells and the timing of pins are not judged here. They belong to the interface budgets.
* Where an endpoint receives arrivals from several clocks, the crossing check bounds the largest of them, which can be larger than the arrival of the crossing itself.
* The handshake name fallback matches register names only, so it can accept a register of that name that is not part of a handshake.

Attributes in the RTL
---------------------

.. list-table::
   :header-rows: 1

   * - Attribute
     - Placed on
     - State
   * - ``lnic_gray_crossing``
     - ``wr_pointer_gray`` and ``rd_pointer_gray`` in ``lnic_async_fifo``
     - present
   * - ``async_reg``
     - every synchronizer stage in ``lnic_async_fifo``, ``lnic_sync_bit`` and ``lnic_reset_sync``
     - present
   * - ``lnic_handshake_data``
     - ``held_data`` in ``lnic_handshake``, ``request_hold`` and ``request_sequence`` in ``lnic_reg_bridge``
     - absent, the name fallback covers these registers

Yosys keeps these attributes on the wires of the netlist, not on the flop cells, and nextpnr carries them into the routed netlist. The check reads them from the net driven by each flop.

Tests
-----

``tests/flow/run.sh`` synthesizes ``tests/cases/signoff_cdc_demo.sv`` with the crossing library, places and routes it at grade 8 with ``tests/cases/signoff_cdc_demo.lpf`` and runs both checks on it and on bad inputs made by ``tests/flow/edit_report.py``. The demo has three unrelated clocks (70, 125 and 140 MHz), a FIFO in block RAM, a FIFO in LUT RAM, a two-flop synchronizer and a handshake. The variant built with ``DIRECT_CROSSING=1`` adds one flop that samples a core bit directly on the link clock.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Expected
   * - demo
     - both
     - pass
   * - direct crossing
     - crossings
     - fail, unsynchronized crossing
   * - one eth-to-core Gray bit moved to 8.0 ns, which spreads the bus past 7.0 ns but stays inside the 14.3 ns destination period
     - crossings
     - fail on the bus spread only
   * - one synchronizer stage given a 0.45 ns minimum arrival
     - hold
     - fail, slack -0.082 ns
   * - an arrival of 0.1 ns, below the clock-to-out
     - hold
     - fail, report rejected
   * - report cut in half, section removed, one delay removed, file missing
     - both
     - fail
   * - routed demo netlist, core clock at 14.286 ns
     - path estimate
     - pass
   * - netlist cut after 1,000 bytes
     - path estimate
     - fail, not valid JSON

On the demo the crossing check finds 57 crossings and 4 Gray buses, all within their bounds, and the hold check judges 734 paths with a worst slack of 0.107 ns on each clock. On the whole design routed at grade 8 (``8742164``, seeds 3 and 4) the crossing check passes 1,341 crossings and 64 Gray buses, and the hold check judges 119,902 register inputs with a worst slack of 0.027 ns (``runs/2026-12-21-grade8-closed-8742164-s3.rst``).
