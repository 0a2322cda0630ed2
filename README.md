# lynton-nic

A six-port gigabit multi-queue Ethernet controller front end for the LFE5U-85F in CABGA756. The host side is a 36-pair LVDS link at 560 Mb/s a pair to the host bridge. The network side is six RGMII PHYs. Descriptor, completion and event rings live in host memory, and the FPGA keeps the state of 4,096 transmit queues, 1,024 receive queues, 1,024 transmit-completion and 1,024 receive-completion queues and 256 event queues.

The specification is in `doc/`, starting at `doc/specification.rst`. The register map, host-memory formats and the outcome of requests that meet are in `doc/interface.rst`, the pins in `doc/pins.rst`, the clocks and resets in `doc/clocks.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

## Test command

```
make ci
```

This checks the flow settings and clock constraints, lints the whole design with Verilator and Yosys, runs every unit test suite, runs the short self-checking top-level case (`tests/cases/ci_short.txt`: short frames both ways on all six ports over the real LVDS and RGMII pins, with a credit stall, slow reads, link bit errors, a receive-clock reset and PHY clocks drifting apart), synthesizes the whole design with Yosys, checks the pin plan against the synthesized ports, packs the design with nextpnr-ecp5 for the LFE5U-85F CABGA756, and plants the faults of `tests/cases/faults.tsv` in copies of the tree to show that the checks catch each one. `.ci/run` installs what is missing and calls it. Stages run four at a time. On a clean clone of `8421621` (the RTL of `5841e87`) with an empty HOME, `.ci/run` passed in 11 min 51 s with twelve routes beside it, synthesis alone 670 s, and its netlist was that of `5841e87` cell for cell; the commits after it change documents only. `36dec00` took 16 min 52 s on an idle machine. One early netlist took 57 minutes in ABC9.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the host-link protocol and the queue-manager pipeline (needs the Debian package `rumur`) |
| `make pnr` | synthesis, then place and route at grade 8 and grade 7 on seed 3, the committed seed, with the timing, hold and crossing checks |
| `make release` | `flow/release.sh`: every full-size result from committed files (lint, unit tests, full-length simulations, coverage, gate-level smoke test, four-state run, synthesis, place and route on four seeds at both grades, bitstreams) |

`build/` holds every generated file. It may be a symbolic link to a cache folder. Stages are redone when the content of their inputs changes.

## Status

The RTL is that of commit `5841e87`. It is the RTL of `21d66f2` with the reset taken off every register that a reset valid bit, state or pointer qualifies, in every unit (`runs/2026-12-26-reset-removal.rst`, and the clock and reset plan, Resets). The logs of all 66 top-level cases are identical line for line to those of `2df5912`, whose RTL is that of `21d66f2`, so the rates and case results below hold for both. Before that, `21d66f2` cut five units for area with their ports kept cycle-exact, moved each MAC's stamp and result FIFOs into block RAM (`runs/2026-12-24-area-cuts.rst`), and fed the transaction layer's tag flags without `link_lost`. The constraints are those of `db5adab` and the flow that of `6869609`. Figures that name `94730cc` (the Murphi models and the out-of-context runs of units not changed since) were not run again. Each figure names its run record in `runs/` or its chapter in `doc/`. No route of it finished (see the known issues).

Met:

- Every unit of the plan is built at full size: link physical layer with training, link and transaction layers with replay and credits, DMA with unaligned steering and 32 KB buffers per direction, the five queue managers with SECDED and the six-deep bypass, descriptor fetch with four requests in flight per engine, completion and event writers, six schedulers, six transmit and six receive engines with checksum and Toeplitz hash, six RGMII MACs, PTP clock, time-slot gates, register bridges, MDIO, one counter bank and the register decoder.
- The netlist of `5841e87` (`flow/synth.sh`, 424 s) has 47,499 LUT4, 3,893 CCU2C, 1,099 DPR16X4, 46,760 flops, 205 of 208 block RAMs and 10 DCCA, and nextpnr packs it into 63,263 of 83,640 LUT sites (75.6 %). 11,760 flops take an asynchronous reset (20,089 in `21d66f2`), and 46 reset nets have more than 100 LSR loads (69 before), the largest 1,144. 39 block-RAM read ports take their read register into the RAM's output register (`flow/ebr_outreg.py`), 583 LUTs buffer flop-driven block-RAM data inputs against hold (`flow/ebr_hold.py`), the carry chains start and end inside their own cells instead of packer feed cells (`flow/carry_chains.py`, 1,045 CCU2C saved), each of the ten clocks has its DCCA placed so that nextpnr routes it on a global (`flow/clock_buffers.py`; `doc/signoff.rst`, `runs/2026-12-23-carry-chains.rst`).
- All 66 top-level cases pass at the pins on `5841e87`, the 60 short ones under coverage (`doc/verification.rst`), among them a host-bridge reset with 103 completions cancelled, a case for every reset of the clock and reset plan with an access after it, every review case of `doc/design_review.rst` that names a top-level case, the slot-close bound at the pins, quiesce and event ordering, read/write collisions in the completion RAMs (with planted collisions caught), short read completions of 1 to 32 bytes, zero padding in every memory-write packet, late register writes after a cold restart, a receive queue set up again after a cold restart (cold_rx_empty_mark), receive stamps under overload, the link coming back after a DOWN at the retrain limit, a transmit frame that leaves whole just before a link PLL lock loss (reset_link_pll), and the statistics counters of every port compared with the model in every case. Every packet from the front end is checked for zero padding and zero unused fields in every case.
- On `5841e87`: line rate with no drop in both directions at 512 bytes (full_512), over 512 to 1,518 bytes (full_mixed) and at 1,518 bytes (full_1518), with the link toward the host busy 86.9, 83.8 and 82.3 % of flit times. At 64 bytes with the driver's offered load (full_64) every port transmits 1.001 to 1.004 M and receives 1.063 to 1.077 M frames/s. With every PHY sending 64-byte frames back to back, every port receives 1.063 to 1.078 M and transmits 1.105 to 1.107 M frames/s (full_64_line_rate), and with 700 such frames a port and 175 frames posted at once on each of four transmit queues a port it receives 1.117 to 1.119 M and transmits 1.088 to 1.092 M frames/s (full_64_both_line_rate). With one frame per transmit queue and doorbell every port sends 1.09 to 1.14 M frames/s (dr2_tx64_frame_per_queue, figure of `94730cc`), and frames spread over four receive queues a port all arrive at 64 and 512 bytes (dr2_rx64_four_queues, dr2_rx512_four_queues).
- After a cold restart the link stays in STATUS until every cancellation is written or dropped (bound 5,376 core cycles, 76.8 us), so nothing from before the restart reaches host memory once the link is active (`doc/link_layer.rst`, Warm and cold restart). While it drains, reads end at once with ST_LINK_DOWN and descriptor fetch runs without the link, so the drain never waits for the link. On `db5adab` `cold_restart` reaches ACTIVE 59.2 us after the cold status and `cold_cancel_96_queues` (a host-bridge reset with 103 completions cancelled on 66 completion queues) 68.6 us after it.
- Doorbells and arms are taken at one per two core cycles, and reset_eth_tx_5us passes with a 5 us lock loss.
- Every unit suite passes on `5841e87` (`tests/run_unit.sh`, 12 suites, among them the carry-chain pass compared with its RTL on 50,000 vectors and the flow suite routing a ten-clock demo), and the planted faults of `tests/cases/faults.tsv` are caught (`make faults`, in CI).
- The release checks that judge the testbench, on `5841e87`: the 60 top-level cases that are not `full_*` runs all pass under coverage and cover 6,013 of 6,229 RTL line points (96.5 %), merged, above the 90 % target; `smoke` passes on the synthesized netlist with the same 311 checks as on the RTL, with the project's block-RAM model (`sim/ecp5/DP16KD.v`) and DCCA model; and the four-state run in Icarus shows no unknown output or handshake after reset (48 checks). Each was run in a working tree, not from a fresh checkout.
- Both Murphi models pass under `make model`: the link protocol, with DOWN clearing the retrain counts (2,044,723 states in 156 s), and the queue-manager pipeline (1,323,384 states in 46 s).
- Out of context at grade 7 on `5841e87`, seed 1, every core unit whose reset changed reaches 93.4 MHz: host link 102.28, queue managers 98.38, descriptor fetch 108.51, DMA 96.90, completion writer 105.31, event writer 138.52, transmit engine 106.96, scheduler 107.76, receive engine 106.13, register decoder 113.99, MAC core side 118.57, counter bank 107.93, MDIO 242.42 MHz, the register bridge 214.27 MHz and 385.36 MHz on its far clock, and the PTP clock (193.61) and time slots (204.67) reach 166.7 MHz (`runs/2026-12-26-reset-removal.rst`). The MAC's Ethernet sides miss on seed 1, see the known issues. Units whose RTL did not change reach their targets as given in `doc/signoff.rst`, Out-of-context timing.
- The interface timing budgets (`doc/io_budget.rst`), the floorplan (`doc/floorplan.rst`), the pin and bank plan (`doc/pins.rst`), the clock and reset plan (`doc/clocks.rst`) and the interface chapter (`doc/interface.rst`) are written for hand-off.

Open: see the known issues.

## Known issues

| Issue | Reason |
|---|---|
| Neither grade closed on the landed RTL | No route of `5841e87` finished (`runs/2026-12-26-reset-removal.rst`). Six static-placer routes of its netlist had 102,103 to 196,610 arcs left when they were last read or stopped: grade 8 seed 2 105,625, grade 8 seed 3 109,013 and grade 7 seed 3 102,103 after about 10,500 s of routing, still running at the landing, and grade 7 seed 4 145,077, grade 8 seeds 1 and 4 191,062 and 196,610, stopped after 3,400 to 5,500 s. The heap placer found no legal placement with its default attempts, and with no limit on them it placed grade 8 seed 3 at more wire than the static placer. So `make pnr` and the release's four seeds have not been shown on this RTL, and the mends that `5841e87` carries (`529a54e` and `21d66f2`, among them the ten faults found at the top-level pins) are not in a closed layout. No route of `21d66f2` finished either (`runs/2026-12-24-layout-21d66f2.rst`). The last finished route is grade 7 seed 2 of `529a54e` (`runs/2026-12-23-layout-529a54e.rst`): core 68.19 MHz against 70 (2.6 % short, on the path from the link layer's down register through `np_push` to the transaction layer's tag flags, which `21d66f2` cuts), every other clock met, hold passed on 129,268 paths and all 1,360 crossings and 64 Gray buses passed. The last grade-8 route that met every clock is of `ab69ff0`, which carries none of the mends. |
| Routing time of the whole design | router1 stalls at 100,000 to 200,000 arcs left on every seed. On `21d66f2` the core reset reached 19,090 LSR pins through 69 LUT-driven nets of more than 100 loads, and with those loads tied off in a trial the route finished in under an hour. `5841e87` takes the reset off every register that needs none, which leaves 9,205 loads on 46 such nets (the largest 1,144, the register decoder's per-port configuration, which spans all six receive engines), but its routes were not visibly faster. With the remaining loads tied off in a trial, or split by a netlist pass into copies of their driver of up to 100 loads of whole registers, grade 8 seed 3 went faster (64,777 and 107,062 arcs left after about 2,990 s, against 141,977), but the split lost on three of five seeds and stays out of the flow. The remaining reset nets are state and keep their reset. Per-port reset stages for the decoder's configuration, a split along units, and fewer routes side by side are the next steps. nextpnr's global router gives a net that reaches any pin other than a clock pin only one of globals 0 to 7, which the eight block-RAM clocks hold, so the resets cannot go on globals, and router2 turns back up after six or seven iterations (`runs/2026-12-23-router2-globals.rst`). |
| Reset nets of more than 100 loads | 11,760 flops keep an asynchronous reset on `5841e87`, all of them state, handshake, counters, pointers, configuration, register-read values or clock-crossing flops (`runs/2026-12-26-reset-removal.rst`): 2,352 in the FIFOs' pointers and synchronizers, 1,464 in the transmit engines, 1,134 in the register decoder, 1,122 in the MACs, 705 in the host link. |
| Earlier layouts had two clocks without a route | Up to `db5adab`, nextpnr gave the six RXC and the two link clocks global networks 0 to 7, the only ones that can reach a block-RAM clock, and then skipped `clk` and `eth_tx_clk` without a warning; router1 does not route a net marked global, so those two nets had no route (`runs/2026-12-23-carry-chains.rst`, Clocks on general routing). This is read from the logs of `94730cc`, `db5adab` and `d513192`. The logs of `8742164`, `ab69ff0` and `f271710` were not kept, but they had the same clocks and flow, so their timing, hold and crossing results and the interface budgets worked from `8742164` most likely rest on layouts whose core and eth_tx clocks were not connected, and their bitstreams would not have run. `flow/clock_buffers.py` and the globals check of `flow/check_timing.py` prevent it from `6869609` on. |
| Grade 7 not closed on the committed seed and one other | No commit has closed every clock, hold and crossing at grade 7 on two seeds. Three different attempts were made (`runs/2026-12-22-grade7-8742164.rst`, `runs/2026-12-22-grade7-closure.rst`): register and pipeline fixes in every unit named by the routes, the block-RAM output-register and hold-buffer passes in the flow, and placement (regions with both placers, then the heap placer without regions). Best figures, on layouts that most likely lacked the clk and eth_tx_clk routes (see above): `ab69ff0` seed 1 met every clock (core 71.75, eth_tx 133.48 MHz) but missed hold on two flop-to-block-RAM inputs by 0.063 ns, which the hold buffers have removed since; `f271710` seed 4 met the core (70.89 MHz) and missed eth_tx by 1.0 % (123.81 MHz) on one path in port 1's MAC transmitter. The last grade-8 closure is of `ab69ff0` (every clock met, 10.4 % in hand on the core), whose RTL lacks the later fixes. The first grade-7 route with every clock on a global, seed 2 of `529a54e`, misses the core by 2.6 % (68.19 MHz) and meets everything else (see above). |
| An Ethernet PLL outage can hold the cold-restart wait without bound | A frame offered to a MAC after the Ethernet PLL lost lock waits for a MAC report that comes only after the PLL locks again, so after a cold restart in that time the link stays in STATUS, without credit, until the PLL locks (`doc/design_review.rst`, R3-1). |
| The bound of the cold-restart wait rests on an estimate | The 1,024-cycle term for the completion writer's drain is estimated, not derived (R3-4). `cold_cancel_96_queues` measured 699 cycles after the sweep for 103 cancellations on 66 completion queues; 96 cancellations on 96 distinct completion queues were not reached, because a transmit engine held at most about eight 1,518-byte frames of distinct queues at the reset. The Murphi link model does not model the wait. |
| A short completion cut off by the end of its packet keeps its read | The parser starts afresh at each packet, so a short completion whose data records do not all arrive in its packet, which the link-layer chapter forbids, leaves its read outstanding until the next link down. |
| Limits of the testbench | The host-bridge model puts the read address into the unused address field of its completion headers, so the front end meets only that value there, and the mirror end of the link unit tests does not check the unused header fields of packets toward the front end. dr16_header_flips hits the tag and length fields at set flit counts, so a change in packet timing can move the flips to other fields without the case failing. |
| Ports that still reach a flop through more than two LUT levels | Counted on `f271710`: the queue managers' request-ready outputs pass 3 to 7 LUT levels (a registered grant broke the exact-cycle presentation of the DR1 sweep and was reverted), the DMA's `tx_read_valid` and `desc_read_valid` more than two, and the host link's `sw_valid` and `irq_valid` 5, `rd_req_valid` and `wr_valid` 4 and `reg_rsp_valid` 8 (registering it lowered full_64 by 0.2 to 0.7 %). |
| Deep paths left inside units | The host link's state logic was 7 LUT levels deep against the 2 or 3 aimed at, counted on `f271710` and not counted again since, and the completion writer has 9 levels into `hold_queue`. The counter bank's counter RAM still feeds its 32-bit adder without an output register. |
| The MAC's Ethernet sides miss their out-of-context target at grade 7 | On `5841e87` eth_tx reaches 163.37, 165.48 and 166.83 MHz on seeds 1 to 3 against 166.72, and eth_rx 166.06 MHz on seed 1 (180.73 and 191.17 on seeds 2 and 3), so only seed 3 meets both (`runs/2026-12-26-reset-removal.rst`). The transmit data FIFO is an asynchronous 36-bit block RAM, whose read costs 5.03 ns at grade 7, and the output-register pass takes only 36-bit RAMs whose two ports share one clock, so this read keeps its fabric register (`doc/mac.rst`, Receive FIFO write chosen behind its register). The eth_rx path of seed 1 runs from the receive FIFO's write and level logic into `room`, with 4.31 of its 6.02 ns in routing. |
| Floorplan regions not used | The static placer honours a region but never finished strict legalisation with the whole floorplan, and the heap placer found no legal placement with it (`doc/floorplan.rst`), so both grades place without regions. |
| Units above the plan's estimates | By `flow/unit_usage.py` on the netlist of `5841e87`: transmit and receive engines 15,696 LUT sites against 6,000, host link and physical layer 9,071 against 4,000, descriptor fetch and the writers 4,943 against 2,500, queue managers 10,572 against 8,000. The script counts 63,208 LUT sites for the whole design, and nextpnr packs it into 63,263 (75.6 %), against the plan's 47,500 LUTs. |
| One unused wire in the transmit engine | `arrive_slot` in `lnic_tx_engine.sv` has no load, and lint reports it. Its removal moved ABC's mapping by 98 LUT4, so it stays until the next layout, to keep the landed RTL that of the layout. |
| The transmit engine clears an entry's read-finished flag when the entry leaves the head | A DMA done that arrived for an entry after it had left the head would now mark the next frame of that entry finished early. The engine, the DMA engine and descriptor fetch share one core reset, so no such done can reach it, but an engine reset alone would allow it (`runs/2026-12-24-area-cuts.rst`). |
| Hold sign-off rests on an assumed skew | `flow/check_hold.py` allows an assumed 0.3 ns of clock skew, and the hold buffers are placed by the same figure; no data-sheet skew figure was found. |
| The interface budgets use assumed device figures and an old route | The data sheet's DDR switching characteristics and DELAYF step were not found in the material searched, so they and every host-bridge, PHY and board figure are marked assumed (`doc/io_budget.rst`). The budgets are worked from `8742164`, seed 3, at both grades, a layout that most likely lacked the clk and eth_tx_clk routes; `flow/io_budget.py` traced grade 7, seed 2 of `529a54e`, where the RXC of ports 3 to 5 reach their DCC 0.06 to 0.32 ns later than on `8742164`, but the budgets were not worked again from it. RX_DELAY differs between the grades (port 5: 49 at grade 8, 60 at grade 7), so the driver must write the setting of the loaded bitstream's grade. |
| A resend-marked frame can hold other sets' frames | The MAC keeps a resend-marked frame of a closed set at the head of its FIFO for up to 12.3 us, and frames of other sets behind it wait with it, once per closed period. |
| dr1_qm_pairs reaches the event-queue gaps thinly | With 800 frames each way the event queue sees one pair at gaps 0 and 1. |
| Checks not yet seen to fail on bad input | Two checks of dr8: an entry dropped only on a full queue, and no write into an unreturned slot. |
| Behaviours of the register map that may surprise | Port offset 0x244 is routed to the eth_tx bridge and answered only by its time-out; a completion queue TARGET of 256 to 511 names event-queue entries without a register window, so their events are dropped; a write to a counter word acts as a read (`doc/interface.rst`). |
| PHY reset pulse of 936 us | The PHYs' own minimum is an assumed figure; a PHY that needs longer is not reset properly at power-up. |
| Parts of the DP16KD model untested | CSDECODE other than 0b000, narrow widths mixed with another width and RST with the output register are not produced by Yosys and were not exercised. The model takes the 36-bit mode's output registers as clocked by port B's clock, which no silicon result confirms. |
| 512 event queues not done | Later change; the event-queue memory already holds 512 entries. 3 block RAMs are spare. |
| Link training takes about 180 us | The trainer centres one lane at a time; the retrain timeout is 468 us. |
| Murphi models are cut down | The link model has one flit in flight each way and at most two faults; the queue-manager model tracks one queue in full. Each chapter says what is left out. |
| CI time near its aim | `.ci/run` took 16 min 52 s on `36dec00` (synthesis 974 s), 20 min 55 s on `c0126ae` with twelve routes beside it (synthesis 1,214 s), 19 min 38 s on `147e8f1` with nine (synthesis 1,083 s), 11 min 49 s on `98b18c4` with eight (synthesis 658 s), 9 min 59 s on `fd2b2c6` with seven (synthesis 551 s), 8 min 30 s on `7527288` with ten (synthesis 476 s), 10 min 10 s on `01015bc` (synthesis 566 s) and 11 min 51 s on `8421621` with twelve (synthesis 670 s); synthesis of the same RTL took 483 s on an earlier machine. ABC9 once took 57 minutes on an early netlist, which would put CI well above its 20-minute aim. |
