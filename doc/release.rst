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

The script lists every cell type of the netlist with its count and the file that models it, in ``build/gate/cells.txt``. A cell type without a model stops the run. The models come from three places:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``TRELLIS_FF``, ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_DPR16X4``, ``DP16KD``
     - Yosys ``cells_sim.v``, read where it is installed
   * - ``EHXPLLL``, ``ECLKSYNCB``, ``ECLKBRIDGECS``, ``CLKDIVF``, ``DELAYF``, ``IDDRX1F``, ``IDDRX2F``, ``ODDRX1F``, ``ODDRX2F``
     - the project's models in ``sim/ecp5``
   * - ``$_TBUF_`` (the MDIO tristate, which nextpnr maps to the I/O cell)
     - ``sim/gate/tbuf.v``

Yosys writes the netlist as Verilog (``write_verilog -noattr``), and Verilator builds it with the harness of ``tb/`` into ``build/gate/sim``. The source and flag lists of the harness are read from ``tb/Makefile``, so the two builds cannot drift apart. ``cells_sim.v`` is compiled with ``NO_INCLUDES`` defined, because otherwise it includes the flip-flop and I/O wrappers twice. Synthesis never emits those wrappers. The case passes on the same rule as ``tb/run.sh``: exit status 0 and a last line ``N passed, 0 failed``. A run longer than ``GATE_TIMEOUT`` seconds (7,200 by default) fails.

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

``flow/coverage.sh`` builds the testbench with ``--coverage-line`` into ``build/coverage/sim`` and runs every case of ``tests/cases`` that has a ``name`` line, two at a time. Cases named ``full_*`` are left out unless you name them, because they are long and mostly repeat the paths of the short cases. You can also name the cases yourself (``flow/coverage.sh smoke stalls``). The harness has no call that writes the coverage counters, so ``flow/coverage_save.sv`` is bound into ``tb_top`` for this build and writes them from a ``final`` block.

The data of all runs is merged with ``verilator_coverage``, annotated sources go to ``build/coverage/annotated``, and ``flow/coverage_report.py`` writes the table per RTL file to ``build/coverage/summary.txt``. Only files under ``rtl/`` count. A file of ``flow/rtl.f`` with no coverage points (a package, or a module with only instances and assignments) is listed as such. The stage fails below 90 % in total, and also when any case fails, because the lines of a failing run are no evidence.

Verilator counts a line point for each block of statements, so 90 % means 90 % of those points. It is not a count of source lines, and it covers neither toggles nor expressions.

Self-tests
----------

``tests/release/run.sh`` shows that each check fails on a bad input. ``--quick`` leaves out the three runs that elaborate the whole design.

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

The times below were measured on a shared machine with the jobs shown. The whole design was measured at a point where ``smoke`` did not yet pass (the driver waited for the queue-state sweep until the time limit), so a passing run with traffic will take longer. Synthesis of the whole design gave 145,012 cells (70,350 LUT4, 55,841 TRELLIS_FF, 127 DP16KD), and ABC9 took 83 % of its time. The gate-level build of the whole design was stopped after 16 minutes, still in the C++ compile, so the gate-level figures below come from an earlier tree in which small placeholders stood in for the host link and the queue managers (18,018 cells). The lint, unit, full-length, place-and-route and bitstream stages have not been timed.

.. list-table::
   :header-rows: 1

   * - Step
     - Design
     - Jobs
     - Time
   * - four-state elaboration and Icarus compile
     - whole
     - 1
     - 310 s
   * - four-state run, 10 us of simulated time
     - whole
     - 1
     - 10 s
   * - coverage build
     - whole
     - 1
     - 141 s
   * - ``smoke`` under coverage, 1,500 us of simulated time
     - whole
     - 1
     - 35 s
   * - synthesis (``synth_ecp5``)
     - whole
     - 1
     - 3,396 s
   * - gate-level build
     - placeholders
     - 2
     - 179 s
   * - gate-level ``smoke``, 1,500 us of simulated time
     - placeholders
     - 1
     - 20 s

What the release cannot check
-----------------------------

The gate-level netlist has no delays. The cell models carry none and Verilator ignores specify blocks, so the smoke test shows that synthesis kept the function, not that the timing holds. Timing is judged by nextpnr and the hold and crossing checks. The netlist is the one before place and route, so packing and routing are not simulated.

The four-state run sees one board reset and a few microseconds after it, with the link in training and no traffic. It does not cover a domain reset alone, and it does not look at data buses, whose unknown bits after reset are allowed. Because every ``if`` and ``case`` becomes a multiplexer, an unknown condition gives an unknown result where an RTL simulation would have taken the ``else`` branch or the default. The check is therefore stricter than an RTL simulation, and it can fail a signal that the RTL shows as known. A flip-flop with an asynchronous reset still ignores an unknown reset, which is why the core, link and eth_tx resets are among the probed signals. The per-port eth_rx resets inside the MACs are not probed.

Coverage counts statement blocks only, as above. Lines reached only in the full-length runs are counted only when those cases are named.

No bitstream is loaded into a device.
