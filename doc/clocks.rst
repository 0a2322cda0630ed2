Clock and reset plan
====================

Two PLLs run from the 25 MHz board oscillator. The link PLL makes the 280 MHz transmit edge
clock and the 70 MHz core clock from one 560 MHz VCO. The Ethernet PLL makes the 125 MHz
transmit clock of the six MACs. The receive side of the host link runs from the clock that
the host bridge forwards, and each PHY brings its own receive clock. Both 140 MHz link
domains come from a CLKDIVF, never from a fabric divider.

Clocks
------

=====================  ===========  ===============================================  ==========================================
Clock                  Frequency    Source                                           Drives
=====================  ===========  ===============================================  ==========================================
ref                    25 MHz       board oscillator on LRC_GPLL0T_IN, bank 3        both PLLs
link_tx_eclk           280 MHz      link PLL CLKOP, bridge, bridge ECLKSYNCB         ODDRX2F of all data lanes and the frame
                                                                                     lane in banks 3 and 2, CLKDIVF
link_tx_clock_eclk     280 MHz      link PLL CLKOS at 90 degrees, ECLKSYNCB          ODDRX2F of the forwarded clock lane
link_tx_clk            140 MHz      CLKDIVF /2 of link_tx_eclk                       transmit gearbox feed, transmit FIFO read
link_rx_eclk           280 MHz      forwarded clock on PCLKT6_0, ECLKSYNCB bank 6    IDDRX2F of all receive lanes, CLKDIVF
link_rx_clk            140 MHz      CLKDIVF /2 of link_rx_eclk                       alignment, flit pairing, receive FIFO write
clk (core)             70 MHz       link PLL CLKOS2, VCO /8                          everything else, training controller
eth_tx_clk             125 MHz      Ethernet PLL CLKOP                               MAC transmitters, PTP clock, slot gates
eth_rx0 to eth_rx5     125 MHz      RXC of each PHY                                  that port's MAC receiver
=====================  ===========  ===============================================  ==========================================

The RXC of ports 0 to 3 enters on a primary clock pin and that of ports 4 and 5 on a plain
bank 4 pin. Each reaches its own DCC and global clock. The routed delay of each RXC route is
given in the interface timing budgets chapter.

The ten fabric clocks (clk, eth_tx_clk, link_rx_clk, link_tx_clk and the six RXC) each take one
of the 16 primary clock networks. Eight of them also clock block RAMs, which nextpnr can serve
only from networks 0 to 7, so ``flow/clock_buffers.py`` puts their DCCs in the netlist in an
order that gives those eight the low networks (chapter Sign-off, Global clocks). Every
place-and-route run fails if a clock is left to general routing.

PLL settings
------------

========  ========  =========  =========  ========================  =====================
PLL       CLKI_DIV  CLKFB_DIV  VCO        Output, divider, phase    Result
========  ========  =========  =========  ========================  =====================
link      5         56         560 MHz    CLKOP /2, CPHASE 1        280 MHz
link                                      CLKOS /2, CPHASE 1,       280 MHz, 90 degrees
                                          FPHASE 4
link                                      CLKOS2 /8, CPHASE 7       70 MHz
Ethernet  1         5          625 MHz    CLKOP /5, CPHASE 4        125 MHz
========  ========  =========  =========  ========================  =====================

Both PLLs use CLKOP as feedback and have a 5 MHz and a 25 MHz phase detector input. A phase
step of FPHASE is one eighth of a VCO period, so FPHASE 4 on a divide-by-2 output is a
quarter of the 280 MHz period (893 ps). That puts every edge of the forwarded clock in the
middle of a transmit bit. The quarter-period clock must come from CLKOS, because only CLKOP
and CLKOS of the corner PLL have a dedicated path to an edge clock synchronizer.

The transmit edge clock passes through ECLKBRIDGECS and one ECLKSYNCB on the bridge, which
together drive the edge clock of banks 2 and 3. A second ECLKSYNCB after the bridge cannot
be placed, because nextpnr maps both onto the same bridge synchronizer.

Resets
------

Every domain has its own active-low reset, asserted asynchronously and released after two
edges of its own clock by ``lnic_reset_sync``. The synchronizer output is the root of a reset
tree. ``lnic_top`` gives every unit instance its own ``lnic_reset_stage``, one flop that the
root clears asynchronously and that is set on the first edge after the root releases. A unit
therefore leaves reset one cycle after the root, three edges after the asynchronous reset ends,
and every unit of a domain leaves it in the same cycle. A unit takes its reset from its own
stage and from no other flop. The stages are kept in synthesis, because Yosys would otherwise
merge the identical flops of a domain back into one flop that drives every unit.

==============  ======================================================================
Domain          Stages in ``lnic_top``
==============  ======================================================================
core            link physical layer, host link, registers, queue managers, descriptor
                fetch, DMA, completion writer, event writer, counters, group
                registers, MDIO, core side of the eth_tx bridge, core side of the gates,
                top-level registers, and per port the scheduler, transmit engine,
                receive engine, MAC and the port's broadcast copies
eth_tx          PTP clock, time-slot gates, far side of the eth_tx bridge, each MAC
eth_tx config   PTP clock, time-slot gates
==============  ======================================================================

Inside a unit a stage may add further stages, but every path from a domain's root to a flop
must pass the same number of them.

Only flops that need a known value after reset take the reset: states, valid, request and
grant bits, counters, pointers and credits, configuration, and every value that a register
read returns. Registers that carry data, addresses, lengths or pipeline payload have no reset,
because a valid bit that is reset qualifies them. They are unknown after a reset until first
written. Keeping them off the reset trees holds the largest core reset net of the netlist of
``5841e87`` to 1,144 LSR loads (17,564 flops with an LSR pin in all, against 25,054 when every
register was reset), because router1 slows down on reset nets of many hundred loads.

================  ============================================  ==============================================
Reset             Asserted by                                   Effect of this reset alone
================  ============================================  ==============================================
rst_n (core)      board reset, link PLL lock lost               full reset of the front end. A frame on the
                                                                wire is cut without TX_ER, so the PHY's far
                                                                end drops it by its FCS.
eth_tx_rst_n      core reset, Ethernet PLL lock lost            MAC transmitters, PTP clock and gates stop
link_tx_rst_n     core reset, transmit gearing sequence         transmit FIFO emptied on both sides, transmit
                                                                feed restarts with training, link_tx_restart
                                                                pulses it when the receive clock is lost
link_rx_rst_n     core reset, training start, receive clock     receive FIFO emptied on both sides, lane slips
                  lost                                          and flit lock cleared, phy_up low
rx monitor        core reset only                               activity divider of the receive clock monitor
eth_rx_rst_n      port's MAC reset stage (core), receive clock  that port's receiver stops and its partial
(port p)          of port p lost                                frame is dropped
================  ============================================  ==============================================

Every reset in the table is released by an ``lnic_reset_sync`` clocked by the domain it resets.
For eth_rx of port p that synchronizer is clocked by ``rgmii_rxc[p]``.

The eth_tx settings reset (``eth_config_rst_n``) comes from the core stage of the top-level
registers through an ``lnic_reset_sync`` clocked by eth_tx. The eth_rx reset of a port is
asserted by that port's MAC stage or by a lost receive clock.

A link_tx reset is a pulse. The transmitter and its forwarded clock restart at once and send
training while tx_training is high, so the far end always sees a clock. The link_rx reset is
held from a receive clock loss until the link layer pulses train_start again. Resetting one
side of a clock-crossing FIFO or handshake resets its other side too.

Gearing reset sequence
----------------------

An X2 gearbox and its CLKDIVF each count edge clock cycles from their own reset. If the
reset is released while the edge clock runs, two cells can start one edge clock apart,
which moves a lane by two bit times. Between banks 3 and 2 this is the failure recorded as
DR18 in the design review. ``lnic_link_phy_gear_reset`` therefore runs this sequence from
the core clock at every core reset and on each link_tx_restart pulse for the transmit side,
and at every training start for the receive side:

1. Assert the CLKDIVF and DDR cell reset with the edge clock running (8 core cycles).
2. Stop the edge clock with ECLKSYNCB STOP (8 core cycles).
3. Release the CLKDIVF and DDR cell reset while the clock is stopped (8 core cycles).
4. Restart the edge clock. Every divider and DDR cell then sees its first edge together.

The edge clock stops for 16 core cycles (229 ns). The domain reset of link_tx is held
until the sequence ends. On the receive side the clock monitor does not notice the stop,
because its timeout is 128 core cycles.

The control outputs of the sequence (STOP, RST) are core-domain registers that reach the
edge clock cells without a synchronizer. This is intended. STOP is sampled by ECLKSYNCB on
the low phase of the edge clock, and RST only changes while the edge clock is stopped or
while the cells are held in reset. Both are timing exceptions. The sequencer marks its two
registers (``lnic_gear_reset`` on ``reset_level``, ``lnic_gear_stop`` on ``stop_level``). The
routed crossing check accepts a core register on the reset of an I/O cell only when it is the
marked reset register with no logic between, and the STOP of the ECLKSYNCB behind that cell's
edge clock comes straight from the marked stop register of the same sequencer.

Clock crossings
---------------

Every crossing below uses a cell from the clock-crossing library. The bound is on the routed
delay from the source register to the first destination flop. For a Gray-coded bus the
spread of routed delays between its bits must also stay below one source period less a
1 ns margin. For a handshake the held data must arrive within one destination period,
although it is sampled two destination cycles after the request bit toggles. These are the
bounds that ``flow/check_crossings.py`` applies to the routed design.

=======================================================  ================  =========================  ==========  ============
Source register                                          Destination       Synchronizer               Bound (ns)  Bit spread
=======================================================  ================  =========================  ==========  ============
``tx_fifo.wr_pointer_gray`` (core)                       link_tx           Gray, two flops            7.14        13.29
``tx_fifo.rd_pointer_gray`` (link_tx)                    core              Gray, two flops            14.29       6.14
``tx_fifo.g_memory.memory`` (core)                       link_tx           held by the Gray pointers  7.14
``rx_fifo.wr_pointer_gray`` (link_rx)                    core              Gray, two flops            14.29       6.14
``rx_fifo.rd_pointer_gray`` (core)                       link_rx           Gray, two flops            7.14        13.29
``rx_fifo.g_memory.memory`` (link_rx)                    core              held by the Gray pointers  14.29
``measure_crossing`` request and acknowledge             link_rx and core  handshake bits, two flops  7.14
``result_crossing.held_data`` (link_rx, 2 bits)          core              handshake                  14.29
``receiver.captured`` (link_rx, 136 bits)                core              held, read on handshake    14.29
``receiver.unstable`` (link_rx, 17 bits)                 core              held, read on handshake    14.29
``trainer.slip_setting`` (core, 68 bits)                 link_rx           held, loaded on slip req.  7.14
``receiver.locked`` (link_rx)                            core              two flops                  14.29
``rx_activity_count[2]`` (link_rx monitor)               core              two flops                  14.29
``tx_training_held`` (core)                              link_tx           two flops                  7.14
``trainer.rx_arst_n`` (core)                             link_rx           reset synchronizer         7.14
``link_tx_gearing.busy`` as ``link_tx_arst_n`` (core)    link_tx           reset synchronizer         7.14
``rst_n`` (core)                                         link_rx monitor   reset synchronizer         7.14
reset of the far side in each FIFO and handshake         each side         reset synchronizer         7.14
link and Ethernet PLL LOCK                               core              two flops                  14.29
``trainer.delay_loadn``, ``delay_move``, direction       DELAYF            none, quasi-static         none
``reset_level`` of ``rx_gearing``, ``link_tx_gearing``   DDR cells         sequenced, clock stopped   7.14
``stop_level`` of ``rx_gearing``, ``link_tx_gearing``    ECLKSYNCB         none, sequenced            none
=======================================================  ================  =========================  ==========  ============

The DELAYF controls change only during training, while the lane's data is not used, and
each move is followed by a settling time of 16 core cycles before the lane is measured
again.

Crossings of other units
------------------------

The crossings inside each MAC, the PTP clock, the time-slot gates and the register bridges
are listed, port by port, in the Clock crossings section of the MAC chapter. The same bounds
apply to them. The top level adds the crossings below.

=======================================================  ================  =========================  ==========
Source register                                          Destination       Synchronizer               Bound (ns)
=======================================================  ================  =========================  ==========
``time_valid`` (eth_tx, PTP clock)                       core              two flops                  14.29
``glue_reset`` stage (core) as ``eth_config_rst_n``      eth_tx            reset synchronizer         8.00
``mac_reset`` stage and ``rx_clock_present`` (core)      eth_rx0 to 5      reset synchronizer         8.00
``gate_open`` per port (eth_tx, time-slot gates)         core              two flops per set          14.29
register bridge request and response (core, eth_tx)      eth_tx, core      handshake with sequence    8.00, 14.29
=======================================================  ================  =========================  ==========

A gate bit that changes in the same core cycle as its neighbour can be seen one core cycle
apart from it. The scheduler masks each set separately, so no rule depends on two sets
changing together.

Broadcast copies
----------------

Signals that one unit sends to all six ports reach each port through a registered copy in
``lnic_top``, kept per port so that the copy is placed near the port. The copy adds one core
cycle.

==================================  ========================================================
Signal                              Effect of the copy
==================================  ========================================================
``link_active``, ``cold_restart``   Copied also for the registers, the queue managers and
                                    descriptor fetch, so every consumer sees a change in the
                                    same cycle. ``link_down`` to the DMA is not copied,
                                    because the DMA drops read beats that arrive with it.
``gate_open_core``                  The gate passes three core flops (two synchronizer
                                    flops and the copy) before the scheduler and transmit
                                    engine see it.
group-to-set write, index, data     A write lands in the scheduler's table one cycle later,
                                    before the group registers answer it.
group-to-set read index and data    Both are copied, so a read is answered three cycles
                                    after it is taken.
==================================  ========================================================
