Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each reading worked concrete cases through the plan, recomputed its budgets and reported only faults that it could show with a failing case. A second reading later added cases R2-1 to R2-4, and a reading of the wait for cancellation after a cold restart added R3-1 to R3-4, and the test written for R3-4 found R3-5. This table keeps the result. A row stays open until the test or run named in it exists and passes on the design as it stands. Status is given for the commit named in the README. A unit test is a testbench of the unit alone. A top-level case drives the real top level at its pins.

Severity is serious (data loss, corruption, a hang or a missed rate), medium (a fault that needs an unusual sequence or a second fault) or low (cost or convenience).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR1
     - An operation issued 3 to 6 cycles after another on the same queue reads the RAM before the first one's write lands, and the bypass covered only the two stages after modify. Two enqueues 3 cycles apart take the same slot.
     - serious
     - The bypass covers every operation issued within the read-to-write window: the stages after modify and a history of retired writes. The youngest match wins.
     - Murphi queue-manager model at every spacing up to the window plus two; directed sweep of operation pairs at spacings 0 to 8 in every queue manager
     - model, unit test and dr1_qm_pairs pass
   * - DR2
     - At 64 bytes and one frame per doorbell across many queues, no batching happens and the link toward the host needs 72.6 M flits/s against 70 M.
     - serious
     - Small transactions travel as 8-byte records several to a packet, transmit completions are 8 bytes, completions are coalesced per queue with an idle-link flush.
     - full-length Verilator runs at 64 bytes, batched and worst pattern, counting flits and frames, and the cases dr2_tx64_frame_per_queue, dr2_rx64_four_queues and dr2_rx512_four_queues with frames that change queue
     - on 94730cc full_64 and the three dr2 cases pass (1.09 to 1.14 M frames/s transmit with one frame per queue, every frame delivered over four queues). On f5681c9 full_64_line_rate passes: with the PHYs at line rate every port receives 1.058 to 1.081 M and transmits 1.107 to 1.109 M frames/s
   * - DR3
     - The clear of a draining dequeue reaches the scheduler after the set of a doorbell issued two cycles later, and the queue is never served.
     - serious
     - The transmit queue manager alone sends (queue, empty) after every doorbell and dequeue, in pipeline order, on one channel to every scheduler.
     - Murphi model channel invariant; directed doorbell 0 to 12 cycles after the draining dequeue
     - model, unit test and dr3_doorbell_after_drain pass
   * - DR4
     - A completion lands just after the driver found its slot empty and just before the arm, and no event follows.
     - serious
     - The arm write carries the driver's consumer index and raises the event at once if entries are pending.
     - directed arm writes 0 to 2 us after a completion commit
     - dr4_arm_race passes
   * - DR5
     - Frames granted before a slot close reach the MAC after it and are discarded, and software can resubmit them only out of order.
     - serious
     - A gated frame returns uncompleted, is parked per set and is sent first when the set reopens. A parked list is read again as soon as no frame of its set is in flight, also while the set is closed, and the MAC holds a resend-marked frame of a closed set for up to one maximum frame time. The minimum useful slot is specified.
     - two 125 us slots with 1,518-byte backlogs in both sets
     - unit tests pass, quiesce_parked and parked_order pass
   * - DR6
     - A descriptor fetch or completion batch near the ring end reads or writes past it.
     - serious
     - Every batch is split at the ring end.
     - rings of 4 to 16 entries near the wrap, guard words around each ring
     - unit tests and dr6_ring_end pass
   * - DR7
     - With pointers modulo the ring size, a full ring reads as empty, and an over-range doorbell resends completed descriptors.
     - medium
     - 16-bit pointers, rings of at most 32,768 entries, over-range doorbells rejected with an error event.
     - fill a ring exactly, then an over-range doorbell
     - unit test and dr7_ring_full pass
   * - DR8
     - One full completion or event queue, or one empty receive ring, stops every port.
     - serious
     - A full completion or event queue is marked overflowed and its entry dropped and counted. Frames for an empty, disabled or poisoned receive queue are dropped and counted.
     - one stalled consumer while every other queue is checked for progress (dr8_stalled_consumers)
     - unit tests and dr8_stalled_consumers pass on 94730cc
   * - DR9
     - A transmit queue is reconfigured while a port holds its old descriptors, whose commits move the new consumer.
     - serious
     - Ring fields change only while disabled. The queue shows quiesced once its outstanding count is zero.
     - reconfigure with four descriptors in flight
     - unit test and dr9_reconfigure pass
   * - DR10
     - A double-bit error is reported to the event queue named in the corrupt word, and a partial rewrite re-encodes the rest as valid.
     - medium
     - The entry is poisoned until rewritten whole and is reported through ERROR_STATUS and its own interrupt.
     - double errors injected in the event-queue field and in an event queue's own entry
     - unit test passes
   * - DR11
     - After a short link-PLL lock loss the block RAMs keep old state and schedulers grant on old rings.
     - serious
     - After any reset every queue entry and active map is cleared before the link leaves training.
     - reset in mid-traffic, then a doorbell in the first cycle after the reset ends
     - unit test and dr11_reset_mid_traffic pass
   * - DR12
     - Unacknowledged posted packets are discarded at link down, which leaves a hole behind surviving pointers.
     - serious
     - Unacknowledged posted packets stay in the replay buffer and are sent after a warm restart. A cold restart discards them and disables every queue.
     - Murphi link model; stop the host clock with each packet type at the head of the replay buffer
     - model and link_down pass
   * - DR13
     - Read completions returned after a retrain land on reused tags, and re-advertised initial credit overflows the far end.
     - serious
     - Tags carry the link epoch. The status exchange advertises actual free credit.
     - Murphi link model; completions queued at link down
     - model and link_down pass
   * - DR14
     - Training re-exchanges initial state, the ends disagree, and a lane that fails only on data retrains forever.
     - serious
     - The status flit carries warm or cold, next transmit and next expected sequence, and free credit. A mismatch takes both ends down. A fixed number of retrains without progress is link down.
     - Murphi link model; host-bridge reset alone; errors only on data
     - model and cold_restart pass
   * - DR15
     - A lost last packet, a lost negative acknowledge or a lost credit update at zero credit stalls the link forever.
     - serious
     - Replay timer, periodic acknowledge and credit updates, cumulative credit limits.
     - Murphi link model deadlock check; drop each of them in the testbench
     - model and link_errors pass
   * - DR16
     - Payload is written as it arrives, and a bit error in the tag overwrites a finished frame.
     - serious
     - A header CRC is checked before any field is used, and the packet is passed up only after its packet CRC passes.
     - bit flips in the tag and length fields
     - unit test and dr16_header_flips pass
   * - DR17
     - Schedulers keep granting during an outage and drain every ring into error completions.
     - medium
     - Schedulers and descriptor fetch issue nothing while the link is down. Errored descriptors complete by ring index.
     - 1 ms outage under load
     - dr17_outage_under_load passes
   * - DR18
     - After a clock loss the two transmit banks restart their gearboxes 2 UI apart.
     - medium
     - The ECP5 gearing reset sequence runs at every link reset.
     - primitive models with a random CLKDIVF phase at reset
     - unit test passes
   * - DR19
     - The transmitter is held in reset while the receive clock is absent, so two such ends never restart.
     - medium
     - The link_tx reset is a pulse. The transmitter and its clock run and send training whenever the link is not active.
     - both clocks stopped at once
     - dr19_both_clocks passes
   * - DR20
     - A receive clock stop mid-frame joins the partial frame to the next one, which goes to the host with good status.
     - serious
     - Start and end marks on FIFO words, and a flush indication that aborts the partial frame on the far side.
     - clock stop at many byte positions of one frame
     - unit test, rx_clock_stop and reset_eth_rx pass
   * - DR21
     - A dropped frame that produced a start-of-frame event shifts every later receive timestamp by one frame.
     - serious
     - The start-of-frame event and the frame's status share a sequence number. The 8 ns uncertainty is specified.
     - runts plus a reset; a PHY at 200 ppm with timestamps against exact arrival times (dr21_rx_timestamps)
     - unit test, dr21_rx_timestamps and rx_stamps_overload pass
   * - DR22
     - A stale bridge answer completes the next access with the wrong value, and timeouts hold up doorbells.
     - medium
     - A sequence bit per request, an immediate error in reset, slow-domain accesses kept off the core register path.
     - clock loss during an access, then an access in the first cycle after the reset
     - unit test passes
   * - DR23
     - An Ethernet PLL lock loss restarts PTP time at zero and reopens gates unseen.
     - medium
     - Time marked invalid, gated sets held closed until the time is set, an interrupt raised.
     - lock loss while a schedule runs (dr23_lock_loss_gates)
     - dr23_lock_loss_gates passes
   * - DR24
     - Out-of-range lengths, offsets and hash results stall the DMA or write outside their buffers.
     - serious
     - Each is checked and completes or drops with an error status.
     - boundary values of each (dr24_out_of_range)
     - unit tests and dr24_out_of_range pass
   * - DR25
     - Counters are cleared with their clock domain, and 64-bit values tear between 32-bit reads.
     - low
     - Counters live in the core. Wide values are latched when the low word is read.
     - counter reads across a domain reset
     - dr25_counters_across_resets passes
   * - DR26
     - One shared PHY reset pin resets all six PHYs.
     - low
     - The pin is used at power-up only. A single PHY is recovered with its MDIO soft reset.
     - none needed beyond the register test of MDIO
     - no test needed
   * - R2-1
     - After a warm restart the front end resent delivered writes under new sequence numbers, so the host bridge could not drop them, and an old frame overwrote a reused page.
     - serious
     - Sequence numbers survive a warm restart. Each end drops every packet before the far end's next expected number and resends only the rest, unchanged.
     - Murphi link model (delivered exactly once); link down with delivered but unacknowledged writes, host reuses the page
     - model and warm_replay_once pass, renumbering copy fails
   * - R2-2
     - A queue showed quiesced while a parked frame or a pending receive DMA still held a host buffer address, and a cold restart left such work to land after the host rebooted.
     - serious
     - Quiesced needs the outstanding count of dequeued descriptors, parked ones included, to be zero. A cold restart cancels every such job before the link becomes active.
     - disable a queue with a parked frame; cold restart with frames in the receive buffer
     - quiesce_parked passes
   * - R2-3
     - The crossing check bounded each Gray pointer bit's delay by the destination period only, and a skew between bits longer than one source period lets the destination sample a code two steps away.
     - serious
     - Every Gray-coded bus also has its spread of routed delays held below one source period, with margin, checked from the routed design.
     - routed crossing check on every Gray bus: all 64 buses within their bounds on the four grade-7 routes of 8742164 and the three routes of ab69ff0 (grade 7 seeds 1 and 3, grade 8 seed 3)
     - every Gray bus within its bound on the routes named in the test column
   * - R2-4
     - A later grant's frame of the same queue passed a parked frame when the set reopened before it reached the gate.
     - serious
     - After returning a frame of a set, the MAC returns every later frame of that set until the engine's marked resend arrives, and the engine parks them in order.
     - close and reopen a set with frames of one queue from two grants queued
     - unit tests and parked_order pass
   * - R3-1
     - The Ethernet PLL loses lock while port 0 transmits, and the host bridge then restarts cold. The frame that the engine offered after the lock loss waits for a MAC report that comes only after the PLL locks again, so the transmit engine never finishes its flush, and the link stays in STATUS, without credit, for as long as the PLL stays unlocked. A retrain in that time makes the next exchange warm, and its status flits give credit during the wait.
     - serious
     - Proposed: while eth_tx is in reset the MAC's core side reports offered frames at once with status 2 and the schedulers grant nothing to that port, or the flush cancels a frame that the MAC has not started. A limit on the wait and zero credit in the status flits while it lasts.
     - lock loss followed by a cold restart with frames offered to the MAC
     - open, listed in the README
   * - R3-2
     - A batch of completions is given its ring slots just before a cold status, its writes are discarded with the posted path, and the driver re-enables the queue with its pointers kept and waits for a slot that is never written.
     - medium
     - The interface chapter tells the driver to INIT every queue after a cold restart, because a producer pointer can count entries that were never written.
     - document only
     - fixed in the interface chapter
   * - R3-3
     - A host bridge keeps register writes that it had queued but not yet numbered across a cold restart and sends them once the front end gives credit, so an old CONTROL write re-enables a queue on its old pointers.
     - medium
     - Both ends discard queued packets that have no sequence number at a cold start.
     - host-bridge model clears them, reset_link_pll and cold_late_writes
     - fixed, both cases pass
   * - R3-4
     - The 1,024-cycle term of the wait after a cold status rests on an estimate. 96 cancelled transmit completions on 96 completion queues take about 960 cycles at about 10 cycles a batch.
     - low
     - Derive the term from the writer's rate and test it with 96 cancellations on distinct completion queues.
     - cold_cancel_96_queues: 103 cancellations on 66 completion queues drain 699 cycles after the sweep
     - open, listed in the README: 96 distinct completion queues were not reached by the traffic, and the term is not derived
   * - R3-5
     - A host-bridge reset while frame and descriptor reads are in flight. Reads issued after the cold status wait in the transaction layer for an active link, the transmit engines' flush waits for those reads, descriptor fetch takes no request before ACTIVE, and ACTIVE waits for the flush, so the link stays in STATUS for ever.
     - serious
     - While the cold restart drains, the DMA engine ends every read request at once with ST_LINK_DOWN, descriptor fetch runs as on an active link, and a flushing transmit engine raises its waiting read.
     - host-bridge reset 90 us into traffic on 96 transmit and 48 receive queues
     - cold_cancel_96_queues passes
