Coverage, gate-level smoke test and four-state run
==================================================

The three release stages that judge the testbench had never been run on the whole design. Each was run alone with its own script in a working tree, on a shared machine with at most three build jobs and three simulations at a time.

Coverage
--------

``JOBS=1 SIMS=2 bash flow/coverage.sh`` with all 50 cases that have a ``name`` line, the four ``full_*`` cases first. The script ran as written. The table now also gives the sum per unit and the largest runs of unhit points, because a figure per file did not show where the misses sit.

.. code-block:: text

   total                                           5973    5741    96.1%
   threshold 90.0% met
   coverage: 96.1% of RTL lines, at or above 90.0%
   coverage: FAIL: 2 of 50 cases failed

The two failing cases are ``full_64`` (receive 997,347 to 999,321 frames/s against 1,000,000) and ``dr8_stalled_consumers`` (10 frames of port 4 lost, ``RX_DROP_QUEUE`` 44 against 56 to 66). Both are known misses. The 48 passing cases alone, and the 46 cases without ``full_*``, reach the same 5,741 points. ``full_512``, ``full_mixed`` and ``full_1518`` passed in this build (14,560, 7,360 and 9,760 checks), although the case table lists transmit misses for them. They were not rerun with ``tb/run.sh``.

A first coverage run was lost. The missing-tool self-test, run beside it, called ``flow/coverage.sh`` with ``PATH=/usr/bin:/bin``, found the Debian Verilator 5.032 in ``/usr/bin`` and emptied ``build/coverage/runs`` before its build failed. The test now builds a ``PATH`` that holds only ``bash``, ``dirname``, ``python3``, ``make`` and ``env``, and the Release flow chapter says not to run the self-tests beside a stage.

Gate-level smoke test
---------------------

Yosys declares ``DP16KD`` as a black box, and ``flow/gate_cells.py`` took the declaration for a model, so the cell check passed a netlist that could not simulate its block RAMs. The check now skips black boxes, ``sim/ecp5/DP16KD.v`` models the RAM, and ``flow/cell_library.py`` drops the black box from a copy of ``cells_sim.v`` for the gate-level build and the four-state run. The ``ebr`` unit suite compares the model with eleven small RTL RAMs before and after ``flow/ebr_outreg.py`` and catches an output register set without its flip-flops moved.

.. code-block:: text

   ebr outreg: 32 read ports of 191 block RAMs use the output register, 627 flip-flops moved
   gate cells: 15 cell types, 98743 cells, every type has a model
   - Verilator: Walltime 1896.143 s (elab=17.696, cvt=252.794, bld=1606.884); cpu 303.137 s on 3 threads
   [  408.392 us] done, link active (lanes locked), 24/24 frames posted/injected, 0 tx and 0 rx outstanding, 310 passed, 0 failed, 44 s wall
   gate: PASS smoke on the synthesized netlist

The first build of the whole netlist stalled in the C++ compiler. Verilator 5.046 joins its output into one file per build job, which gave two files of about 300 MB. ``flow/gate_sim.sh`` now asks for four groups per job. The build then took 1,897 s on three jobs, and one group with functions of up to 24,403 lines took about 28 minutes of it. With functions split at 3,000 statements as well, the build took 830 s on two jobs, and ``smoke`` passed again with the same 310 checks.

.. code-block:: text

   - Verilator: Walltime 829.954 s (elab=19.134, cvt=245.912, bld=544.597); cpu 301.030 s on 2 threads

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - cell check
     - ``DP16KD`` passed as modelled by a black box
     - ``DP16KD`` modelled by ``sim/ecp5/DP16KD.v``
   * - build, 2 groups of generated C++
     - stopped after 8 minutes, 2 files of about 300 MB in the compiler
     -
   * - build, 12 groups, 3 jobs
     -
     - 1,897 s
   * - build, 8 groups, functions split, 2 jobs
     -
     - 830 s
   * - ``smoke`` on the netlist
     - not run
     - pass, 310 checks, 43 to 45 s

Four-state run
--------------

``bash flow/four_state.sh`` passed with 48 checks and no unknown value from 6 to 10 us. ``--define FORCE_UNKNOWN_OUTPUT`` failed on ``phy_reset_n`` as expected.

.. code-block:: text

   [    6.000 us] core reset released 1, link PLL lock 1, Ethernet PLL lock 1
   [    6.000 us] checking 47 signals every 0.5 ns until 10.000 us
   48 passed, 0 failed

Self-tests
----------

``bash tests/release/run.sh`` passed all 16 tests, among them the three new missing-tool tests and the two black-box tests. ``bash tests/ebr/run.sh`` passed with 496,384 compared outputs and caught the planted output register.

Not run
-------

``flow/release.sh`` was not run, and no run was made from a clean checkout. No gate-level run was made on a netlist with a planted fault.
