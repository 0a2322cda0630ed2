# lynton-nic

A six-port gigabit multi-queue Ethernet controller front end for the LFE5U-85F in CABGA756. The host side is a 36-pair LVDS link at 560 Mb/s a pair to the host bridge. The network side is six RGMII PHYs. Descriptor, completion and event rings live in host memory, and the FPGA keeps the state of 4,096 transmit queues, 1,024 receive queues, 1,024 transmit-completion and 1,024 receive-completion queues and 256 event queues.

The specification is in `doc/`, starting at `doc/specification.rst`. The register map, host-memory formats and the outcome of requests that meet are in `doc/interface.rst`, the pins in `doc/pins.rst`, the clocks and resets in `doc/clocks.rst`, and the review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

## Test command

```
make ci
```

This checks the flow settings and clock constraints, lints the whole design with Verilator and Yosys, runs every unit test suite, runs the short self-checking top-level case (`tests/cases/ci_short.txt`: short frames both ways on all six ports over the real LVDS and RGMII pins, with a credit stall, slow reads, link bit errors, a receive-clock reset and PHY clocks drifting apart), synthesizes the whole design with Yosys, checks the pin plan against the synthesized ports, packs the design with nextpnr-ecp5 for the LFE5U-85F CABGA756, and plants the faults of `tests/cases/faults.tsv` in copies of the tree to show that the checks catch each one. `.ci/run` installs what is missing and calls it. Stages run four at a time. On a clean clone of `cb0d4f7` with an empty HOME, `.ci/run` took 380 s; one early netlist took 57 minutes in ABC9.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the host-link protocol and the queue-manager pipeline (needs the Debian package `rumur`) |
| `make pnr` | synthesis, then place and route at grade 8 and grade 7 on seed 3, the committed seed, with the timing, hold and crossing checks |
| `make release` | `flow/release.sh`: every full-size result from committed files (lint, unit tests, full-length simulations, coverage, gate-level smoke test, four-state run, synthesis, place and route on four seeds at both grades, bitstreams) |

`build/` holds every generated file. It may be a symbolic link to a cache folder. Stages are redone when the content of their inputs changes.

## Status

The RTL was frozen at commit `f271710`, whose netlist was placed and routed on four seeds at each grade (`runs/2026-12-22-grade7-closure.rst`). The later commits change only documents, records, the testbench and the gate-level flow's copy of the netlist. Top-level and unit figures come from `f271710`; the release checks (coverage, gate-level smoke test, four-state run) were run as stated in `runs/2026-12-22-release-checks.rst`. Each figure names its run record in `runs/`.

Met:

- Every unit of the plan is built at full size: link physical layer with training, link and transaction layers with replay and credits, DMA with unaligned steering and 32 KB buffers per direction, the five queue managers with SECDED and the six-deep bypass, descriptor fetch, completion and event writers, six schedulers, six transmit and six receive engines with checksum and Toeplitz hash, six RGMII MACs, PTP clock, time-slot gates, register bridges, MDIO, one counter bank and the register decoder.
- Grade 8 met every clock, hold and crossing on seed 3 of `ab69ff0`, with 10.4 % in hand on the core (77.29 MHz) and 14.4 % on eth_tx (143.02 MHz), link_rx 201.73 and link_tx 271.81 MHz, the slowest receive clock 159.72 MHz, 121,925 register inputs without a hold miss and 1,342 crossings within their bounds (`runs/2026-12-22-grade7-closure.rst`). `8742164` had met every clock at grade 8 on seeds 3 and 4 (`runs/2026-12-21-grade8-closed-8742164-s3.rst`). No allow-fail or allow-unconstrained option is used.
- At grade 7 the core met 70 MHz on seed 1 of `ab69ff0` (71.75 MHz, with every other clock) and on seed 4 of `f271710` (70.89 MHz, with the link and receive clocks, hold on all 125,880 inputs and all 1,354 crossings); the 140 MHz link domains met on every grade-7 route with 26 % or more in hand. Grade 7 is not yet closed, see the known issues.
- The netlist of `f271710` has 47,653 LUT4, 3,945 CCU2C, 1,185 DPR16X4, 46,520 flops and 191 of 208 block RAMs. 33 block-RAM read ports take their read register into the RAM's output register (`flow/ebr_outreg.py`), and 929 LUTs buffer flop-driven block-RAM data inputs against hold (`flow/ebr_hold.py`, `doc/signoff.rst`).
- 48 of the 50 top-level cases pass at the pins on `f271710` (`doc/verification.rst`, table "Top-level cases on f271710"), among them a case for every reset of the clock and reset plan with an access after it, review cases DR1, DR3, DR4, DR6, DR7, DR9, DR11, DR16, DR17, DR19, DR21, DR23, DR24 and DR25, the slot-close bound at the pins, quiesce and event ordering, read/write collisions in the completion RAMs (with planted collisions caught), and the statistics counters of every port compared with the model in every case.
- Line rate with no drop in both directions at 512 bytes (full_512, 234,962 frames/s per port), over 512 to 1,518 bytes (full_mixed) and at 1,518 bytes (full_1518, 81,274 frames/s). Link use toward the host is 87.0, 84.1 and 82.5 %. full_64 transmits 1.014 to 1.017 M frames/s per port.
- Doorbells and arms are taken at one per two core cycles, and reset_eth_tx_5us passes with a 5 us lock loss.
- Every unit suite passes (`tests/run_unit.sh`, 11 suites), and the planted faults of `tests/cases/faults.tsv` are caught (`make faults`); `make ci` passed in 380 s on a clean clone of `cb0d4f7` with an empty HOME.
- The release checks on `f271710`: the 50 top-level cases cover 5,787 of 6,019 RTL line points (96.1 %), merged, above the 90 % target; `smoke` passes on the synthesized netlist with the same 310 checks as on the RTL, with the project's block-RAM model (`sim/ecp5/DP16KD.v`); and the four-state run in Icarus shows no unknown output or handshake after reset (48 checks). The coverage stage still fails, see the known issues.
- Both Murphi models pass under `make model`: the link protocol with the new replay timer rule (2,280,308 states in 177 s), the queue-manager pipeline unchanged (1,323,384 states in 46 s).
- Out of context at grade 7 on seeds 1 to 3 every core unit reaches 93.4 MHz (the host link is the thinnest at 93.64 MHz), every eth_rx side 166.7 MHz and the time-slot unit's eth_tx side 204 to 205 MHz (`doc/signoff.rst`, Out-of-context timing); the MAC's eth_tx side misses, see the known issues.
- The interface timing budgets (`doc/io_budget.rst`), the floorplan (`doc/floorplan.rst`), the pin and bank plan (`doc/pins.rst`), the clock and reset plan (`doc/clocks.rst`) and the interface chapter (`doc/interface.rst`) are written for hand-off.

Open: see the known issues.

## Known issues

| Issue | Reason |
|---|---|
| Grade 7 not closed on the committed seed and one other | Three different attempts were made (`runs/2026-12-22-grade7-8742164.rst`, `runs/2026-12-22-grade7-closure.rst`): register and pipeline fixes in every unit named by the routes, the block-RAM output-register and hold-buffer passes in the flow, and placement (regions with both placers, then the heap placer without regions). Best figures: `ab69ff0` seed 1 met every clock (core 71.75, eth_tx 133.48 MHz) but missed hold on two flop-to-block-RAM inputs by 0.063 ns, which the hold buffers of `f271710` removed; `f271710` seed 4 met the core (70.89 MHz) and missed eth_tx by 1.0 % (123.81 MHz) on one path in port 1's MAC transmitter that the placer split with a 3.97 ns hop; `ab69ff0` seed 3 missed the core at 66.85 MHz on the counter bank's table read, since registered. The other grade-7 routes of `f271710` at the landing: seed 1 still routing (50,538 overused arcs after 7,333 s); seed 2 still routing (19,902 overused arcs after 7,321 s); seed 3 still routing (63,004 overused arcs after 7,329 s). |
| Grade 8 of the frozen RTL not shown | The four grade-8 routes of `f271710` had not finished when the work landed (seed 1 73,583 overused arcs after 7,385 s; seed 2 68,269 overused arcs after 7,316 s; seed 3 126,332 overused arcs after 7,234 s; seed 4 48,378 overused arcs after 7,324 s). The last grade-8 closure is of `ab69ff0`, whose RTL lacks the later fixes, so `make pnr` and the release's four seeds have not been shown on the landed commit. |
| Routing time of the 79 % netlist | `f271710` packs into 66,509 of 83,640 LUT sites (79 %, against 76 % for `ab69ff0`), and router1 needed more than 5,000 s on most seeds without finishing, where `ab69ff0` finished within 3,900 s. 929 of the added LUT sites are hold buffers. |
| 64-byte receive rate just below 1 M frames/s | full_64 receives 0.997 to 0.999 M frames/s per port on `f271710` with the PHYs at line rate, and drops frames for want of buffer space; the link toward the host is busy 96.1 % of flit times. Two descriptor fetches per engine raised transmit to 1.025 M but lowered the slowest receive port to 0.972 M, and a 32-entry receive frame table with them passed full_64 but reached only 86.2 MHz out of context at grade 7, so neither was taken (`doc/transmit.rst`, Sharing the link toward the host). |
| 64-byte and 512-byte rates fail when frames change queue | A receive engine has one descriptor request and a transmit engine one fetch outstanding, and a request or grant covers one queue, so frames of different queues each wait a round trip. With one 64-byte frame per transmit queue and doorbell every port sends 0.60 to 0.61 M frames/s (dr2_tx64_frame_per_queue). Over four receive queues a port, 95 of 200 frames arrive at 1 M frames/s (dr2_rx64_four_queues), and 11 of 180 512-byte frames are dropped at line rate (dr2_rx512_four_queues). |
| dr8_stalled_consumers fails on one empty ring | The stalled completion and event queues overflow as specified, CPL_DROPS and EVENT_DROPS match the model and every other queue moves, but port 4 loses 1 to 5 frames of its other receive queue while the last descriptors of the empty queue are being fetched, before its first empty answer, because the engine has one descriptor request outstanding (5 on `f271710`). |
| The coverage stage fails on its failing cases | The top-level cases cover 96.1 % of the RTL's line points on `f271710`, merged, above the 90 % target, but the stage also requires every case to pass, and full_64 and dr8_stalled_consumers fail, as do the three dr2 cases added since. |
| Ports that still reach a flop through more than two LUT levels | The queue managers' request-ready outputs pass 3 to 7 LUT levels (a registered grant broke the exact-cycle presentation of the DR1 sweep and was reverted), the DMA's `tx_read_valid` and `desc_read_valid` more than two, and the host link's `sw_valid` and `irq_valid` 5, `rd_req_valid` and `wr_valid` 4 and `reg_rsp_valid` 8 (registering it lowered full_64 by 0.2 to 0.7 %). |
| Deep paths left inside units | The host link's state logic is 7 LUT levels deep against the 2 or 3 aimed at, and the completion writer has 9 levels into `hold_queue`. The counter bank's counter RAM still feeds its 32-bit adder without an output register. |
| The MAC's eth_tx side misses its out-of-context target at grade 7 | 162.3 to 164.5 MHz against 166.7 on seeds 1 to 3 of `f271710`: the transmit data FIFO is an asynchronous 36-bit block RAM, whose read costs 5.03 ns at grade 7. The output-register pass takes only 36-bit RAMs whose two ports share one clock, so this read keeps its fabric register. |
| Floorplan regions not used | The static placer honours a region but never finished strict legalisation with the whole floorplan, and the heap placer found no legal placement with it (`doc/floorplan.rst`), so both grades place without regions. |
| Units above the plan's estimates | By `flow/unit_usage.py` on `f271710`: transmit and receive engines 15,984 LUT sites against 6,000, host link and physical layer 9,290 against 4,000, queue managers 10,272 against 8,000. The script counts 63,582 LUT sites for the whole design, and nextpnr packs it into 66,509 (79 %), against the plan's 47,500 LUTs. |
| Hold sign-off rests on an assumed skew | `flow/check_hold.py` allows an assumed 0.3 ns of clock skew, and the hold buffers are placed by the same figure; no data-sheet skew figure was found. |
| The interface budgets use assumed device figures | The data sheet's DDR switching characteristics and DELAYF step were not found in the material searched, so they and every host-bridge, PHY and board figure are marked assumed (`doc/io_budget.rst`). The budgets are worked from `8742164`, seed 3, at both grades; `f271710` was not budgeted, because none of its routes had finished. RX_DELAY differs between the grades (port 5: 49 at grade 8, 60 at grade 7), so the driver must write the setting of the loaded bitstream's grade. |
| The hold-buffer nets carry their buffer's name | `flow/ebr_hold.py` names each buffer's output net like the buffer. nextpnr accepts it, but Yosys's `read_json` refuses it, so the gate-level flow renames those nets in its copy of the netlist. The routed netlist of `f271710` was left as it is so that its routes stay reproducible. |
| A resend-marked frame can hold other sets' frames | The MAC keeps a resend-marked frame of a closed set at the head of its FIFO for up to 12.3 us, and frames of other sets behind it wait with it, once per closed period. |
| dr1_qm_pairs reaches the event-queue gaps thinly | With 800 frames each way the event queue sees one pair at gaps 0 and 1. |
| Checks not yet seen to fail on bad input | Two checks of dr8: an entry dropped only on a full queue, and no write into an unreturned slot. |
| Behaviours of the register map that may surprise | Port offset 0x244 is routed to the eth_tx bridge and answered only by its time-out; a completion queue TARGET of 256 to 511 names event-queue entries without a register window, so their events are dropped; a write to a counter word acts as a read (`doc/interface.rst`). |
| PHY reset pulse of 936 us | The PHYs' own minimum is an assumed figure; a PHY that needs longer is not reset properly at power-up. |
| Parts of the DP16KD model untested | CSDECODE other than 0b000, narrow widths mixed with another width and RST with the output register are not produced by Yosys and were not exercised. The model takes the 36-bit mode's output registers as clocked by port B's clock, which no silicon result confirms. |
| 512 event queues not done | Later change; the event-queue memory already holds 512 entries. 17 block RAMs are spare. |
| Link training takes about 180 us | The trainer centres one lane at a time; the retrain timeout is 468 us. |
| Murphi models are cut down | The link model has one flit in flight each way and at most two faults; the queue-manager model tracks one queue in full. Each chapter says what is left out. |
| CI time depends on synthesis | Synthesis took 356 to 378 s in this landing's runs, but ABC9 took 57 minutes once on an early netlist, which would put CI well above its 20-minute aim. |
