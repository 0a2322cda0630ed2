Host link physical layer
========================

``lnic_link_phy`` carries 128-bit flits between the core and the host bridge over 16 LVDS
data lanes, one frame lane and one forwarded clock in each direction, at 560 Mb/s a lane.
An IDDRX2F or ODDRX2F gears each lane 4:1, so each 140 MHz word holds 4 bits of every lane
and two words make a flit. The 140 MHz domains hold only the gearbox feed, the word
alignment, the flit pairing and the clock-crossing FIFOs. Training control runs in the core
(``lnic_link_train``), and ``lnic_clocking`` owns the transmit clock tree.

Lane format
-----------

A flit is sent in eight slots, four per 140 MHz word, and slot 0 leaves first. Flit bit
``16 * slot + lane`` travels on that data lane in that slot, so the first word carries flit
bits 0 to 63 and the second carries bits 64 to 127.

The frame lane carries the marker ``1111 000f`` (slots 0 to 7) with every flit, so the
receiver finds the flit boundary at any time, in training or not. The last bit, f, is the
filler bit. The transmitter sets it on the training, idle and skip flits that it makes itself
and clears it on every flit offered on ``tx_flit``. The receiver drops exactly the flits whose
filler bit is set. The kind field never decides a drop, because a payload flit can hold any
value, 0x1, 0x2 and 0x6 in bits 127 to 124 included. The marker with either value of f has no
other rotation that matches it, so the bit costs nothing in alignment.

During training every data lane carries the same marker, except lanes 13 and 14, which
carry it inverted. The training flit is therefore ``6000 6000 6000 6000 9FFF 9FFF 9FFF 9FFF``
(hexadecimal, bit 127 first), and its kind field reads FLIT_TRAIN (0x6). The pattern has a
transition every four bits, which marks the eye, and it repeats only once per flit, which
marks the word and flit boundary of each lane.

Transmit
--------

The transmitter loads a flit every second link_tx cycle. It sends, in order of priority:

1. the training flit while ``tx_training`` is high,
2. a skip flit (kind 0x2, other bits zero) when 1,023 flits have gone out since the last one,
3. the flit offered on ``tx_flit``,
4. an idle flit (kind 0x1, other bits zero).

A skip flit therefore goes out exactly once in every 1,024 flits outside training, so
``tx_flit_ready`` is low for one flit in 1,024 even when the link is otherwise free.
No skip flit is sent in training, because skips would disturb the eye sweep.

The choice is made in the second-word cycle of the flit before, so every select and the ready
signal into the transmit FIFO are registers. A flit takes the next slot only if it is already
at the FIFO output in that cycle. A flit that arrives one cycle later waits for the slot after,
which costs nothing while the FIFO holds data. The lower half goes to the lanes straight from
the FIFO output register, which moves on at the end of the first-word cycle, and only the upper
half is held for the second word. Both flit FIFOs are LUT RAM with a single read register
(``READ_REGISTERS`` = 1).

Data lanes 0 to 14 and the forwarded clock are placed in bank 3, and data lane 15 and the
frame lane in bank 2. The clock lane sends ``1010`` from an edge clock that lags the data
edge clock by a quarter period, so its edges fall in the middle of each data bit.

Receive
-------

Each receive lane passes through a DELAYF of 128 taps and an IDDRX2F. In link_rx each lane
keeps its input register and the three words before it, and a per-lane slip selects the
aligned 4-bit word at any offset from 0 to 11 bits. The trainer only sets offsets of 0 to 10.
The slips absorb the lane-to-lane skew and the delay differences left by the eye search, up to
four bit times in either direction. The IDDRX2F and CLKDIVF ALIGNWD inputs are tied low.

The slip is applied in two registered steps. The word step shifts by 0, 4 or 8 bits, a 3:1
multiplexer, and the bit step shifts by two and then by one, so its first level is shared by
the four output bits. Slip values of 12 to 15 are never set and select the same bits as 8 to
11. The data lanes carry no reset between the IDDRX2F and the FIFO, which keeps the link_rx
reset net small. The frame lane and every slip register keep their reset. Without the slip
reset, a four-state simulation carries unknown data words into the flit classification and
from there into the FIFO pointers.

The frame lane's aligned word pairs the data words into flits: ``1111`` starts a flit,
``000f`` ends it, and anything else is a marker error. Flit lock is gained after 16 good
flits in a row and lost after 4 marker errors in a row, or when the receive FIFO refuses a
flit. The frame marker is decoded in the same cycle as the aligned word is arranged into a
flit half, and its filler bit is registered beside it, so the FIFO write enable is one gate
from registers. The halves pass through a chain of four 64-bit registers, and the FIFO takes
the flit from the last two, in the cycle of its write enable. Flits with the filler bit set
are dropped before the FIFO, so the FIFO fills only with flits that the far end's link layer
offered. Because the far end sends a skip at least every 1,024 flits, its data rate stays
below the core's 70 M flits/s for any clock offset smaller than 977 ppm. Flits reach ``rx_flit`` only while ``phy_up`` is high.

Resets
------

The unit makes four registered copies of ``rst_n`` in the core clock with ``lnic_reset_stage``,
one for each group of destinations: the core-side logic and synchronizers, the reset
synchronizer of the receive activity counter, the three handshakes and the receive FIFO
toward link_rx, and the transmit FIFO. Each copy is released one core cycle after ``rst_n``.
A shared ``rst_n`` net reached the link_rx synchronizers through one inverter after a route
across the die. In the placed whole design at grade 7 it took 7.43 to 8.22 ns against the
bound of one link_rx period (7.142 ns), and it also set the core clock on the path to
``tx_training_held``. Each copy now drives its own inverter beside its loads.

Training
--------

A pulse on ``train_start`` runs the receive training, which takes about 180 us:

1. Hold link_rx in reset and run the gearing reset sequence on the receive clock tree.
2. Load tap 0 into every DELAYF.
3. At each tap from 0 to 127, wait 16 core cycles, then check over 64 link_rx cycles that
   each lane's 8-bit window equals the one a flit earlier and is a rotation of the lane's
   training symbol. Record each lane's longest run of good taps.
4. Fail if any lane has fewer than 8 good taps in a row (200 ps). Otherwise reload tap 0
   and step the lanes one at a time to the middle of their longest runs. Each step takes two
   core cycles, so this takes at most 62 us and about 31 us for eyes in the middle of the
   delay line.
5. Capture the windows again and take each lane's rotation. The frame lane's rotation sets
   the reference word, and each data lane's offset from it (taken in -4 to +3 bits) gives
   its slip.
6. Send the slips to link_rx, wait 64 core cycles, and measure again. ``phy_up`` rises when
   link_rx holds flit lock, every flit in the measurement was the training flit and every
   window was stable.

Any failure starts again at step 1 until the next ``train_start``. The far end must send
training for the whole time, and the link layer's retrain timeout bounds the loop.

During a measurement link_rx captures the windows lane by lane, two cycles apart, so all
lanes are taken in the same word phase and each lane's capture has its own enable flop. The
stability check compares each new word with the word a flit earlier, starting one cycle
before the first full window, which is the same test as comparing whole windows. The windows
and the stability flags stay in link_rx until the next measurement. Only the training-flit
flag and the lock bit cross through the result handshake (2 bits), and the trainer reads the
windows and flags directly once that handshake has arrived. The last window is captured 34
link_rx cycles into the 64-cycle measurement, so the windows are stable for far longer than
one core period before the trainer samples them. The slips cross the other way in the same
manner. The trainer holds them from before the slip request until the next alignment, and
link_rx loads them from the trainer's registers when the request arrives.

The trainer evaluates one lane a cycle in three register stages (read the lane's fields,
match the window, update the runs or the slip), which adds two cycles to each tap. Each lane's
current run length, its longest run and the centre of that run are kept in LUT RAM (17 words
of 23 bits), read in the first stage and written in the third. Nothing clears them before a
sweep. At tap 0 the evaluation takes every stored value as zero instead. A run that reaches
tap t with length r started at t - r, so when it grows to r + 1 its centre is t - r/2
(rounded down) and no start tap is stored. A window matches when it is one of the eight
rotations of the marker, with the filler bit ignored on the frame lane. Lanes 13 and 14 carry
the marker turned by four slots, so their rotation is corrected by four.

``rx_clock_alive`` falls when the divided receive clock shows no activity for 128 core
cycles (1.83 us). That pulses ``phy_lost`` and ``link_tx_restart``, drops ``phy_up`` and
holds link_rx in reset. A loss of flit lock while ``phy_up`` is high also pulses
``phy_lost`` and drops ``phy_up``, and link_rx keeps running.

Ports
-----

===========================  ====  ========  ========================================================
Port                         Dir   Clock     Meaning
===========================  ====  ========  ========================================================
clk, rst_n                   in              core clock and its reset
rx_flit_valid, rx_flit       out   clk       received data flits, in order, while phy_up is high
tx_flit_valid, tx_flit       in    clk       flit offered for sending
tx_flit_ready                out   clk       transmit FIFO accepts the flit, low in reset
tx_training                  in    clk       send the training flit instead of flits
train_start                  in    clk       pulse, restart receive training
phy_up                       out   clk       receive lanes trained and flit lock held
phy_lost                     out   clk       pulse, flit lock lost while up, or receive clock stopped
rx_clock_alive               out   clk       forwarded receive clock is running
link_rx_rst_n                out   link_rx   link_rx domain reset, for status
link_tx_rst_n                out   link_tx   link_tx domain reset, for status
link_tx_eclk                 in              transmit edge clock of banks 2 and 3, from lnic_clocking
link_tx_clock_eclk           in              quarter-period edge clock for the clock lane
link_tx_clk                  in              140 MHz transmit clock from the CLKDIVF
link_tx_gear_reset           in              reset of the ODDRX2F cells, from the gearing sequence
link_tx_arst_n               in              link_tx reset request, from the gearing sequence
link_tx_restart              out   clk       pulse, ask lnic_clocking to rerun the transmit sequence
link_rx_clock                in              forwarded clock, positive pin of the pair
link_rx_frame, link_rx_data  in              receive lanes, positive pins
link_tx_clock                out             forwarded clock, positive pin
link_tx_frame, link_tx_data  out             transmit lanes, positive pins
===========================  ====  ========  ========================================================

``lnic_clocking`` has these ports:

===================  ====  =====================================================================
Port                 Dir   Meaning
===================  ====  =====================================================================
ref_clk              in    25 MHz reference from LRC_GPLL0T_IN
board_reset_n        in    board reset, asynchronous
clk, rst_n           out   70 MHz core clock and its reset
eth_tx_clk           out   125 MHz Ethernet transmit clock
eth_tx_rst_n         out   eth_tx reset
link_pll_locked      out   link PLL lock, synchronized to clk
eth_pll_locked       out   Ethernet PLL lock, synchronized to clk
link_tx_restart      in    pulse in clk, rerun the transmit gearing sequence
link_tx_eclk         out   transmit edge clock of banks 2 and 3
link_tx_clock_eclk   out   quarter-period transmit edge clock, bank 3
link_tx_clk          out   140 MHz link_tx clock
link_tx_gear_reset   out   ODDRX2F reset, active high
link_tx_arst_n       out   link_tx reset request, low while the sequence runs
===================  ====  =====================================================================

Testbench
---------

``tests/phy/run.sh`` lints both units, builds ``tests/phy/tb_link_phy.sv`` with Verilator
and runs it with three seeds. In the testbench a far-end ``lnic_clocking`` and
``lnic_link_phy`` drive a near-end pair through the primitive models in ``sim/ecp5`` and a
board model with a random skew of 0 to 1 bit time per lane and 60 ps of random jitter per
edge. The two reference clocks are 200 ppm apart and every CLKDIVF and DDR cell draws its
restart phase from ``+clkdivf_seed``. The near end trains, receives 10,000 random data
flits with random gaps unchanged and in order, loses its receive clock, reports it, retrains
with new skews, and receives 1,000 more. A checker compares all transmit lanes in training
to prove that banks 2 and 3 restart in the same word phase. With ``+no_gear_stop`` the
testbench releases the transmit gearbox reset with the edge clock running, and that check
must fail, which the script also runs.

Timing
------

Each 140 MHz domain must close out of context a third above its clock, at 187 MHz, because a
full device takes that margin back. The core clock is held to 93.4 MHz by the same rule. You
time the unit at grade 8 and grade 7 with nextpnr-ecp5 0.11.1, three seeds each, with the
placer and router of the project flow (``--placer static --router router2``).

Out of context, nextpnr-ecp5 cannot pack DELAYF, IDDRX2F, ODDRX2F, ECLKSYNCB or CLKDIVF,
because they must sit at an I/O buffer or on an edge clock. The netlist is therefore
synthesized as usual, and then those cells are deleted and every net on their fabric side
becomes a port of the top level. The receive words enter the ``sampled`` registers from input
ports, the transmit words and the DELAYF controls leave from registers to output ports, and
``link_rx_clk`` becomes an input port. Paths to and from these ports are not timed out of
context. Run Yosys from the repository root with this script:

.. code-block:: text

   read_slang /usr/local/share/yosys/ecp5/cells_bb.v rtl/common/lnic_pkg.sv
     rtl/link/lnic_link_phy_pkg.sv rtl/common/lnic_sync_bit.sv rtl/common/lnic_reset_sync.sv
     rtl/common/lnic_async_fifo.sv rtl/common/lnic_handshake.sv
     rtl/link/lnic_link_phy_gear_reset.sv rtl/link/lnic_link_phy_rx.sv
     rtl/link/lnic_link_phy_tx.sv rtl/link/lnic_link_train.sv rtl/link/lnic_link_phy.sv
     --top lnic_link_phy
   synth_ecp5 -top lnic_link_phy -noflatten
   flatten
   select -set iocells t:DELAYF t:IDDRX2F t:ODDRX2F t:ECLKSYNCB t:CLKDIVF
   select -set cutin  @iocells %co:+[Q0,Q1,Q2,Q3,CDIVX,ECLKO,Z] @iocells %d w:* %i
   select -set cutout @iocells %ci:+[D0,D1,D2,D3,LOADN,MOVE,DIRECTION,RST,STOP] @iocells %d w:* %i
   expose -input @cutin
   expose @cutout
   delete @iocells
   opt_clean
   write_json lnic_link_phy_ooc.json

The ``read_slang`` command is one line. Then place and route with a pre-pack script
``clocks.py`` that holds the three clock constraints:

.. code-block:: text

   ctx.addClock("link_rx_clk", 187)
   ctx.addClock("link_tx_clk", 187)
   ctx.addClock("clk", 93.4)

.. code-block:: text

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
     --json lnic_link_phy_ooc.json --pre-pack clocks.py --seed 1 \
     --placer static --router router2 --threads 1 \
     --report report.json --detailed-timing-report --log nextpnr.log

Use ``--speed 7`` for grade 7 and ``--seed`` 2 and 3 for the other seeds. The figures are the
``Max frequency`` lines of the log. With the RTL that this page describes they are:

==========  =====  ==============  ==============  ==========
Grade       Seed   link_rx (MHz)   link_tx (MHz)   clk (MHz)
==========  =====  ==============  ==============  ==========
8           1      205.8           277.7           193.0
8           2      238.7           238.5           177.0
8           3      218.3           267.9           179.2
7           1      176.5           221.9           143.3
7           2      180.2           231.9           135.4
7           3      179.1           201.4           140.3
==========  =====  ==============  ==============  ==========

At grade 8 every clock meets its out-of-context target on all three seeds. At grade 7 link_tx
and the core clock meet it on all three seeds, and link_rx misses it on all three. Each
failing link_rx path is a single gate followed by a long route. On seeds 1 and 3 it is the
link_rx reset, whose inverter drives the asynchronous reset of every control flop of the
domain:

.. code-block:: text

   clk-to-q  0.46  0.46 Source link_rx_rst_n_TRELLIS_FF_Q.Q
   routing   1.19  1.65 Net link_rx_rst_n (56,50) -> (61,54)
   logic     0.21  1.86 Source link_rx_rst_n_LUT4_D.F
   routing   3.45  5.31 Net link_rx_rst_n_LUT4_D_Z (61,54) -> (61,59)
   setup     0.36  5.67 Source trainer.all_train_LUT4_D_B_LUT4_Z_B_TRELLIS_FF_Q.LSR

On seed 2 it is the receive FIFO write, one gate after ``flit_valid``, which reaches the
write pointer enables after 3.52 ns of routing. These figures vary by more than 20 MHz from
one netlist to the next with the static placer. An otherwise identical netlist whose held
transmit half had a load enable gave 198.3, 187.9 and 194.3 MHz for link_rx at grade 7.

The default placer and router of nextpnr (the same command without ``--placer`` and
``--router``, so HeAP and router1) place the same netlist better, and every clock then meets
its target on all three seeds at both grades:

==========  ==============  ==============  ==============
Grade       link_rx (MHz)   link_tx (MHz)   clk (MHz)
==========  ==============  ==============  ==============
8           244.4 to 256.7  306.8 to 319.1  203.8 to 210.0
7           227.0 to 238.0  268.2 to 276.6  172.2 to 188.0
==========  ==============  ==============  ==============

Timing structure
~~~~~~~~~~~~~~~~

Earlier versions of the unit failed on paths of one shape, a chain of four to thirteen gates
that ended on a wide enable. The unit therefore keeps every wide enable or reset within one
gate of a register:

* The transmitter decides training, skip or data in the second-word cycle of the flit before,
  so its ``flit_ready`` and every select are registers. The held upper half loads in every
  cycle instead of through an enable.
* ``lnic_async_fifo`` compares Gray codes directly, and computes the next full and empty
  flags a cycle ahead for both outcomes of the next write or fetch. Each flag is then one gate
  after the write or fetch. Each read-register enable is one gate after ``rd_ready``.
* The link FIFOs use one read register, since their array is LUT RAM.
* The word slip is two registered steps, the marker decode sits beside the flit half, the
  halves pair without an enable, and the training, idle and skip checks are registered as the
  flit is assembled.
* The measurement compares each word with the one a flit earlier, in a register, and captures
  the windows lane by lane, each with its own enable.
* The data lanes and the transmit flit registers are not reset, which shrinks both 140 MHz
  reset nets.
* The trainer evaluates lanes in three register stages.

The DELAYF controls (``delay_loadn``, ``delay_move``, ``delay_direction``) and the gearing
sequence outputs are registers.

Crossing marks
~~~~~~~~~~~~~~

The routed crossing check recognizes held data and the gearing reset by attributes on the
register outputs, so these must survive synthesis:

* ``receiver.captured`` and ``receiver.unstable`` carry ``lnic_handshake_data`` and ``keep``.
  Without ``keep``, ABC drops the ``unstable`` wire names when it maps the trainer's logic
  behind them, and the 17 bits reach the core unmarked.
* The gearing sequencer's ``reset_level`` and ``stop_level`` carry ``lnic_gear_reset`` and
  ``lnic_gear_stop`` with ``keep``.
* ``tx_training`` is registered in the core (``tx_training_held``) before its synchronizer,
  because the link layer decodes it from several registers. This delays the start and end
  of training on the wire by one core cycle.

``keep`` costs 13 LUT4 against the unit without it.

Resources
~~~~~~~~~

Synthesized with ``synth_ecp5 -nowidelut``, as in the project flow, the unit takes 1,272 LUT4,
61 CCU2C, 76 DPR16X4, 1,828 flip-flops and no EBR. That is 1,850 LUT sites, counting a CCU2C as
two and a DPR16X4 as six. The two flit FIFOs hold 64 of the DPR16X4 and the trainer's eye state
the other 12. The per-lane word slips take about 400 LUT4 and are the largest part of link_rx.

Not checked
~~~~~~~~~~~

Hold slack was not examined, and the DELAYF to IDDRX2F and ODDRX2F to pin timing is outside
what nextpnr checks. The full run with real pins was not repeated with this RTL. An earlier
RTL of the unit gave link_rx 198 MHz, link_tx 191 MHz and core 99 MHz there, at grade 8 and
seed 1.
