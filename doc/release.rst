Release flow
============

A release rebuilds every full-size result from the committed files and judges each one. You start it with ``make release``, which runs ``flow/release.sh``. The script empties the build folders of every stage, runs the stages below in order, and keeps going after a stage fails, so one run shows every open problem. Each stage writes its log to ``build/release/NAME.log``. The table of results goes to ``build/release/summary.txt``, and the script ends with ``N passed, N failed`` and a non-zero exit status if any stage failed.

Running a release
-----------------

You need a clean checkout of the commit you release, because the first stage fails if ``git status`` shows any change. The tools are the ones CI uses (Yosys with ``read_slang``, Verilator 5, Icarus Verilog, nextpnr-ecp5 and ecppack) and the Trellis database. The place-and-route stages run four nextpnr processes at once, and the other stages use at most two jobs (set ``JOBS`` to change that).

.. code-block:: sh

   make release
   cat build/release/summary.txt

``flow/release.sh --only gate,four_state`` reruns the named stages alone, without clearing the other build folders. The summary then says that it is a partial run and not a release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Pass rule
   * - ``checkout``
     - ``git status --porcelain``
     - no modified or untracked file outside ``build/``
   * - ``lint``
     - ``flow/lint.sh``
     - no Verilator error, Yosys elaborates the top level
   * - ``unit``
     - ``tests/run_unit.sh``
     - every unit suite passes
   * - ``full``
     - ``tb/run.sh`` with every case named ``full_*``
     - every case passes, and at least one such case exists
   * - ``coverage``
     - ``flow/coverage.sh``
     - every case passes and at least 90 % of the RTL line points are hit
   * - ``synth``
     - ``bash flow/synth.sh``
     - Yosys writes ``build/synth/lnic_top.json``
   * - ``pins``
     - ``flow/pin_plan.py``
     - every top-level port has a pin and an I/O standard in ``constr/lnic.lpf``
   * - ``gate``
     - ``flow/gate_sim.sh``
     - every netlist cell has a model, and ``smoke`` passes on the netlist
   * - ``four_state``
     - ``flow/four_state.sh``
     - no output and no listed handshake is x or z after reset
   * - ``pnr_g8``, ``pnr_g7``
     - ``flow/pnr.sh GRADE SEED`` for seeds 1 to 4
     - seed 3 and at least one other seed meet every clock, hold and crossing check
   * - ``bitstream_g8``, ``bitstream_g7``
     - ``ecppack`` on ``build/pnr/gGRADE_s3/lnic.config``
     - ecppack writes ``build/release/lnic_gGRADE.bit``

Seed 3 is the committed seed, the first on which the whole design met every clock at grade 8 (``runs/2026-12-21-grade8-closed-8742164-s3.rst``). All four runs of a grade are reported in the summary, whether they pass or not.

Gate-level smoke test
---------------------

``flow/gate_sim.sh`` runs the ``smoke`` case of the top-level testbench on the synthesized netlist. It takes ``build/synth/lnic_top.json`` when that file is newer than every RTL file, and otherwise synthesizes with ``flow/synth.sh`` first. ``--netlist FILE`` names another JSON netlist, and a case name as argument replaces ``smoke``.

The script lists every cell type of the netlist with its count and the file that models it, in ``build/gate/cells.txt``. A cell type without a model stops the run, and a black-box declaration does not count as a model. The models come from three places:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``TRELLIS_FF``, ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_DPR16X4``
     - Yosys ``cells_sim.v``, read where it is installed
   * - ``DP16KD``, ``EHXPLLL``, ``ECLKSYNCB``, ``ECLKBRIDGECS``, ``CLKDIVF``, ``DELAYF``, ``IDDRX1F``, ``IDDRX2F``, ``ODDRX1F``, ``ODDRX2F``
     - the project's models in ``sim/ecp5``
   * - ``$_TBUF_`` (the MDIO tristate, which nextpnr maps to the I/O cell)
     - ``sim/gate/tbuf.v``

Yosys declares ``DP16KD`` in ``cells_sim.v`` as a black box without behaviour. ``flow/cell_library.py`` therefore writes a copy of ``cells_sim.v`` without that declaration into the build folder, and both the gate-level build and the four-state run compile the copy together with ``sim/ecp5/DP16KD.v``. The script fails if the declaration is missing or has gained a body, so a new Yosys release that brings its own model is noticed.

Yosys writes the netlist as Verilog (``write_verilog -noattr``), and Verilator builds it with the harness of ``tb/`` into ``build/gate/sim``. The source and flag lists of the harness are read from ``tb/Makefile``, so the two builds cannot drift apart. ``cells_sim.v`` is compiled with ``NO_INCLUDES`` defined, because otherwise it includes the flip-flop and I/O wrappers twice. Synthesis never emits those wrappers. The case passes on the same rule as ``tb/run.sh``: exit status 0 and a last line ``N passed, 0 failed``. A run longer than ``GATE_TIMEOUT`` seconds (7,200 by default) fails. Verilator would join its C++ output into one file per job, which for the whole netlist gives files of about 300 MB that the compiler cannot finish in useful time, so the script asks for four groups per job (``--output-groups``) and splits functions at 3,000 statements (``--output-split-cfuncs``). Set ``GATE_BUILD`` to build and run in another folder than ``build/gate``.

Block RAM model
~~~~~~~~~~~~~~~

``sim/ecp5/DP16KD.v`` holds the 18,432 bits of the RAM as 1,024 words of 18 bits. It models the settings below. A setting outside them stops the elaboration with ``$fatal``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Behaviour
   * - ``DATA_WIDTH_A``, ``DATA_WIDTH_B``
     - 1, 2, 4, 9, 18 and 36. Widths 9 to 36 include the ninth bit of each byte, and widths 1 to 4 see only the 16 data bits of a word (bits 7:0 and 16:9). Width 18 takes byte enables on address bits 1:0. Width 36 is the pseudo dual-port mode, in which port A writes bits 17:0 from DIA and 35:18 from DIB with byte enables on ADA3:0, and port B reads bits 17:0 on DOA and 35:18 on DOB.
   * - ``INITVAL_00`` to ``INITVAL_3F``
     - initial contents, 16 words of 18 bits in 20-bit slots per value, word 0 in the low slot
   * - ``WRITEMODE_A``, ``WRITEMODE_B``
     - on a write the port's output keeps its value (``NORMAL``), shows the word as written (``WRITETHROUGH``) or shows the word before the write (``READBEFOREWRITE``)
   * - ``REGMODE_A``, ``REGMODE_B``
     - ``OUTREG`` adds the output register, loaded on the port clock while OCE is high. In the 36-bit mode the low half goes through the A register on CLKA.
   * - ``RESETMODE``
     - RST clears the output latch and the output register, at the clock edge (``SYNC``) or at once (``ASYNC``). The synchronous reset does not depend on CE or OCE.
   * - ``CSDECODE_A``, ``CSDECODE_B``
     - the port works only while its CS pins equal the setting
   * - ``CLKAMUX`` and the other control-pin muxes
     - the pin, ``INV``, ``0`` or ``1``. Muxes on data, address and output pins are not modelled.

A read and a write of one word through different ports at the same edge return the old data. The device leaves that collision undefined, so a netlist that passes with it still relies on the RTL never causing one.

``tests/ebr/run.sh`` (the ``ebr`` unit suite) synthesizes eleven small RAMs from ``tests/ebr/ebr_rams.sv`` with ``synth_ecp5``, runs ``flow/ebr_outreg.py`` on each, and simulates the RTL, the netlist and the netlist with output registers side by side in Verilator. Every word is written first, then 40,000 cycles of random traffic follow, with half the addresses in the lowest 16 words so that reads often meet recent writes. The outputs must agree at every cycle. The RAMs cover every width, the 36-to-9 mixed width, byte enables, all three write modes, a synchronous and an asynchronous reset of the read data, two ports that both write, and initial contents. The output-register pass moves 81 flip-flops in four of them. The suite then sets ``OUTREG`` in the 36-bit RAM without moving its flip-flops, which adds a cycle, and fails unless the comparison catches that.

Some behaviour of the model is not tested, because Yosys never produces it. No netlist sets ``CSDECODE`` other than ``0b000`` or uses a control-pin mux, and none combines a narrow width of 1 to 4 with another width, so the place of those bits in a word is checked only against itself. ``flow/ebr_outreg.py`` leaves every RAM whose RST is used alone, so what RST does to the output register is never exercised either.

Carry-chain pass
----------------

``tests/carry/run.sh`` (the ``carry`` unit suite) synthesizes ``tests/carry/carry_ops.sv`` with ``synth_ecp5 -nowidelut``: sums and differences of 5 to 32 bits, with and without a carry out, a carry-in from a pin, and compares of 6 to 30 bits whose result is the carry out. It runs ``flow/carry_chains.py`` and simulates the RTL, the netlist and the repacked netlist side by side in Verilator on 50,000 vectors, a quarter of them random and the rest equal, adjacent or complementary operands. The outputs must agree on every vector. Both netlists are then packed by nextpnr out of context: the repacked one must take fewer logic cells, and the packer may add no feed cell for a constant carry-in outside a tapped chain, and none for an unused carry out. The suite finally sets the generating half of one repacked subtraction to a carry of zero and fails unless the comparison catches that.

Four-state run
--------------

Verilator has two states, so the testbench cannot show an unknown value. ``flow/four_state.sh`` runs the RTL top level in Icarus Verilog with ``tests/four_state/tb_four_state.sv`` instead. Icarus cannot parse the packed structs of the RTL, so Yosys first elaborates the design with ``read_slang`` and ``proc`` and writes it as plain Verilog. Each ``case`` is turned into a tree of two-way multiplexers (``pmuxtree``) on the way. No optimization runs, so every signal keeps its name. The primitives come from ``sim/ecp5`` and ``cells_sim.v`` as above.

The testbench drives every input to a known value:

.. list-table::
   :header-rows: 1

   * - Input
     - Stimulus
   * - ``clk_ref``
     - 25 MHz
   * - ``link_rx_clk``, ``link_rx_data``, ``link_rx_frame``
     - 280 MHz forwarded clock, random data lanes, frame lane high for four of every eight bits
   * - ``rgmii_rxc``
     - 125 MHz on every port, staggered
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``, ``phy_int_n``
     - idle (0, 0 and 1)
   * - ``mdio``
     - pull-up, as on the board
   * - ``rst_board_n``
     - low for 2 us, then high

From 4 us after the reset is released until 4 us later, every 0.5 ns, the testbench samples every top-level output and these internal signals of ``lnic_top``: the domain resets and PLL locks, the link state (``link_active``, ``link_down``, ``sweep_done``) and the valid and ready signals between the link PHY, host link, register decoder, queue managers, descriptor fetch, schedulers, DMA engine and completion and event writers. A signal fails if any of its bits is x or z at any sample. The run also fails if the core reset is still asserted or either PLL is unlocked when the window opens, because the check would then prove little. ``mdio`` can only be x, because of the pull-up. ``--rtl FILE.f`` elaborates another file list in place of ``flow/rtl.f``. The times can be changed with ``RESET_NS``, ``SETTLE_NS`` and ``CHECK_NS`` (``--define CHECK_NS=8000``). The run fails on a Yosys or Icarus error, a missing tally, or a run longer than ``FOUR_STATE_TIMEOUT`` seconds (3,600 by default).

Coverage
--------

``flow/coverage.sh`` builds the testbench with ``--coverage-line`` into ``build/coverage/sim`` and runs every case of ``tests/cases`` that has a ``name`` line. ``JOBS`` sets the build jobs and ``SIMS`` the runs at a time, both two by default. Cases named ``full_*`` are left out unless you name them, because they are long and mostly repeat the paths of the short cases. You can also name the cases yourself (``flow/coverage.sh smoke stalls``). The harness has no call that writes the coverage counters, so ``flow/coverage_save.sv`` is bound into ``tb_top`` for this build and writes them from a ``final`` block.

The data of all runs is merged with ``verilator_coverage``, annotated sources go to ``build/coverage/annotated``, and ``flow/coverage_report.py`` writes the table per RTL file, the sums per unit (the folder under ``rtl/``) and the 30 largest runs of unhit points, each with its file, lines and first source line, to ``build/coverage/summary.txt``. Only files under ``rtl/`` count. A file of ``flow/rtl.f`` with no coverage points (a package, or a module with only instances and assignments) is listed as such. The stage fails below 90 % in total, and also when any case fails, because the lines of a failing run are no evidence.

Verilator counts a line point for each block of statements, so 90 % means 90 % of those points. It is not a count of source lines, and it covers neither toggles nor expressions.

Self-tests
----------

``tests/release/run.sh`` shows that each check fails on a bad input. ``--quick`` leaves out the three runs that elaborate the whole design. The tests write into the same build folders as the stages, so you should not run them while a stage is running.

.. list-table::
   :header-rows: 1

   * - Test
     - Input
     - Expected
   * - ``gate_missing_netlist``
     - a netlist file that does not exist
     - fails
   * - ``gate_unmodelled_cell``
     - ``tests/cases/gate_unmodelled.json``, a netlist with a ``MULT18X18D``
     - fails at the cell check
   * - ``gate_missing_case``
     - a case name without a case file
     - fails
   * - ``gate_blackbox_is_no_model``, ``gate_blackbox_replaced``
     - ``tests/cases/gate_blackbox.json``, a netlist with a ``DP16KD``, against Yosys ``cells_sim.v`` and against ``sim/ecp5/DP16KD.v``
     - fails at the cell check, passes
   * - ``gate_missing_tool``, ``coverage_missing_tool``, ``four_state_missing_tool``
     - a ``PATH`` that holds only ``bash``, ``dirname``, ``python3``, ``make`` and ``env``
     - each fails at its tool check, before it touches its build folder
   * - ``coverage_below_threshold``, ``coverage_at_threshold``
     - ``tests/cases/coverage_sample.info`` (80 % of the ``rtl/`` points) at 90 % and at 80 %
     - fails, passes
   * - ``coverage_garbled``
     - ``tests/cases/coverage_garbled.info``, a line record that does not parse
     - fails
   * - ``coverage_missing_case``
     - a case name without a case file
     - fails
   * - ``four_state_missing_list``
     - a file list that does not exist
     - fails
   * - ``four_state_clean``
     - the design
     - passes
   * - ``four_state_forced_unknown``
     - ``FORCE_UNKNOWN_OUTPUT`` defined, which forces ``phy_reset_n`` to x
     - fails on ``phy_reset_n``
   * - ``coverage_threshold_unreachable``
     - ``smoke`` with a threshold of 101 %
     - fails

Run times
---------

The times below were measured on a shared machine, with the jobs shown, on the tree whose results the chapter Verification gives under Release checks. The lint, unit, full-length, place-and-route and bitstream stages were not timed in that run.

.. list-table::
   :header-rows: 1

   * - Step
     - Jobs
     - Time
   * - synthesis (``flow/synth.sh``, with ``flow/ebr_outreg.py``)
     - 1
     - 378 s
   * - coverage build
     - 1
     - 131 s
   * - coverage runs, 50 cases
     - 2
     - 821 s
   * - gate-level build
     - 2
     - 830 s
   * - gate-level ``smoke``, 408 us of simulated time
     - 1
     - 45 s
   * - four-state elaboration in Yosys
     - 1
     - 5 s
   * - four-state Icarus compile
     - 1
     - 132 to 142 s
   * - four-state run, 10 us of simulated time
     - 1
     - 6 to 8 s

Before the generated functions were split, the gate-level build took 1,897 s on three jobs, most of it in the compiler on one group of long functions.

What the release cannot check
-----------------------------

The gate-level netlist has no delays. The cell models carry none and Verilator ignores specify blocks, so the smoke test shows that synthesis kept the function, not that the timing holds. Timing is judged by nextpnr and the hold and crossing checks. The netlist is the one before place and route, so packing and routing are not simulated.

The four-state run sees one board reset and a few microseconds after it, with the link in training and no traffic. It does not cover a domain reset alone, and it does not look at data buses, whose unknown bits after reset are allowed. Because every ``if`` and ``case`` becomes a multiplexer, an unknown condition gives an unknown result where an RTL simulation would have taken the ``else`` branch or the default. The check is therefore stricter than an RTL simulation, and it can fail a signal that the RTL shows as known. A flip-flop with an asynchronous reset still ignores an unknown reset, which is why the core, link and eth_tx resets are among the probed signals. The per-port eth_rx resets inside the MACs are not probed.

Coverage counts statement blocks only, as above. Lines reached only in the full-length runs are counted only when those cases are named.

No bitstream is loaded into a device.
