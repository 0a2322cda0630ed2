Router stalls at 89 % and the placed-path estimate
===================================================

The netlist of commit ``44407b5`` (75,042 of 83,640 TRELLIS_COMB, 89 %) was placed and routed at grade 8 in four runs, with the full LPF and no allow-fail or allow-unconstrained option. None of them finished routing. Every run placed the design in 11 to 15 minutes of simulated annealing, and the routers then stopped making progress.

.. list-table::
   :header-rows: 1

   * - Seed
     - Netlist
     - Placer, router
     - Core, MHz (70)
     - eth_tx, MHz (125)
     - Routing
   * - 1
     - synth_ecp5
     - static, router1
     - 47.92
     - 69.23
     - 334,168 arcs left after 1,428 s, flat since 800 s
   * - 2
     - synth_ecp5
     - static, router1
     - 42.67
     - 93.14
     - 300,721 arcs left after 3,218 s, flat since 700 s
   * - 1
     - synth_ecp5
     - heap (beta 0.7), router2, 4 threads
     - not read
     - not read
     - overuse 54,884 at iteration 3, 38,324 at iteration 7, then flat
   * - 1
     - synth_ecp5 -nowidelut
     - static, router1
     - 46.14
     - 59.89
     - 295,058 arcs left after 1,955 s, flat since 1,500 s

The frequencies are nextpnr's estimates after placement. The runs were stopped between 13:30 and 14:05. Without -nowidelut, Yosys gave 52,619 LUT4 and 5,689 PFUMX, and with it 52,358 LUT4 and none, so the option costs no LUT sites. Its placement estimate was no better, and the choice is left open until a routed comparison exists.

::

   Info:     135000 |    35642      99357 |  501   499 |    300721|     143.12    3217.62|
   Info:     iter=7 wires=1482954 overused=38324 overuse=39134 archfail=NA

Cause
-----

Distributed RAM is the main cost at this density. Every DPR16X4 fills six LUT sites after packing, four as RAM and two in the slice that holds its write port, so the 1,565 DPR16X4 took 9,390 sites, 11 % of the device. Carry chains took 13,172 sites more.

The critical paths were read from ``flow/placed_paths.py``, which times a placed netlist with the Trellis cell delays and a wire delay fitted to the placer's own estimates (within 1.2 % of nextpnr on the core clock and exact on eth_tx). On the placement of ``2636a5a`` it found 3,611 failing core endpoints and 2,113 failing eth_tx endpoints.

::

   Start unit                         End unit                             Count     Worst
   host_link.transaction              host_link.transaction                  145   -11.681
   dma                                host_link.link                          22   -10.244
   clock_gen.core_reset               dma.read_channel                       933    -6.415
   host_link.transaction              dma.read_channel                       257    -6.344
   port[1].tx_engine                  cpl_writer                              30    -5.778
   clock_gen.eth_tx_reset             port[4].mac                            252    -3.965
   port[4].mac                        port[5].mac                            165    -1.728

The worst path left the transaction layer near X64/Y73, passed ten LUT levels of the DMA read channel's accept logic near X110/Y5 and came back to the completion registers near X40/Y83, with 17.5 ns of its 26 ns in two wires. The DMA requests, the record push and the link transmitter's credit check formed a second loop across three units. One reset flop drove several thousand endpoints in each domain, and Yosys had merged the six MACs' identical FIFO reset synchronizers into one at port 4.

Fix
---

The next netlist registers every port between units (outputs from a flop, inputs within two LUT levels of a flop), gives each unit its own kept reset stage and each port its own copies of broadcast signals, and moves distributed RAM into block RAM in the schedulers, receive engines, MACs, counter bank and time slots. The placement picture below is that of ``2636a5a`` at seed 1, which the path estimate read.

.. image:: 2026-12-21-placement-2636a5a-g8-s1.png
