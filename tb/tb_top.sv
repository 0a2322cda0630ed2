// Top-level testbench wrapper
`timescale 1ps/1ps

module tb_top (
  input  logic        clk_ref,
  input  logic        rst_board_n,
  input  logic        link_rx_clk,
  input  logic        link_rx_frame,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clk,
  output logic        link_tx_frame,
  output logic [15:0] link_tx_data,
  output logic [5:0]  rgmii_txc,
  output logic [5:0]  rgmii_tx_ctl,
  output logic [23:0] rgmii_txd,
  input  logic [5:0]  rgmii_rxc,
  input  logic [5:0]  rgmii_rx_ctl,
  input  logic [23:0] rgmii_rxd,
  output logic        mdc,
  input  logic        mdio_drive,
  input  logic        mdio_value,
  output logic        mdio_seen,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  input  logic        eth_lock_lost,
  input  logic        link_lock_lost,
  input  logic [1:0]  plant_collision,
  input  logic        plant_gate,
  input  logic        link_tx_pulse
);

  // The PHY side drives MDIO only while it answers a read
  wire mdio;
  assign mdio = mdio_drive ? mdio_value : 1'bz;
  assign mdio_seen = mdio;

  lnic_top dut (
    .clk_ref       (clk_ref),
    .rst_board_n   (rst_board_n),
    .link_rx_clk   (link_rx_clk),
    .link_rx_frame (link_rx_frame),
    .link_rx_data  (link_rx_data),
    .link_tx_clk   (link_tx_clk),
    .link_tx_frame (link_tx_frame),
    .link_tx_data  (link_tx_data),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (phy_int_n)
  );

`ifndef NO_INCLUDES
  // Queue-manager and reset taps for the harness. They read the design through hierarchical
  // names, so the gate-level build, which alone defines NO_INCLUDES, leaves them out.
  import "DPI-C" function void tb_qm_issue(input int manager, input int queue_index, input int op, input int value,
                                           input int count, input longint cycle);
  import "DPI-C" function void tb_qm_answer(input int manager, input int queue_index, input int op, input int status,
                                            input int count, input int pointer, input int raise_event,
                                            input int producer, input int consumer, input longint cycle);
  import "DPI-C" function void tb_bridge(input int answer, input int status, input longint cycle);
  import "DPI-C" function void tb_domain_reset(input int domain, input int level, input longint cycle);

  longint core_cycle = 0;

  always @(posedge dut.clk) core_cycle <= core_cycle + 1;

  // Report each operation taken and each answer leaving S5
  `define TB_QM_TAP(M, PATH) \
    always @(posedge dut.clk) begin \
      if (PATH.req_valid && PATH.req_ready) \
        tb_qm_issue(M, int'(PATH.req.queue), int'(PATH.req.op), int'(PATH.req.value), int'(PATH.req.count), \
                    core_cycle); \
      if (|PATH.rsp_valid) \
        tb_qm_answer(M, int'(PATH.rsp.queue), int'(PATH.rsp.op), int'(PATH.rsp.status), int'(PATH.rsp.count), \
                     int'(PATH.rsp.pointer), int'(PATH.rsp.raise_event), int'(PATH.s5_entry.producer), \
                     int'(PATH.s5_entry.consumer), core_cycle); \
    end

  `TB_QM_TAP(0, dut.queue_managers.txq_manager)
  `TB_QM_TAP(1, dut.queue_managers.rxq_manager)
  `TB_QM_TAP(2, dut.queue_managers.g_notify[0].manager)
  `TB_QM_TAP(3, dut.queue_managers.g_notify[1].manager)
  `TB_QM_TAP(4, dut.queue_managers.g_notify[2].manager)

  // Report accesses taken by the eth_tx register bridge and their answers
  always @(posedge dut.clk) begin
    if (dut.eth_tx_bridge.req_valid && dut.eth_tx_bridge.req_ready) tb_bridge(0, 0, core_cycle);
    if (dut.eth_tx_bridge.rsp_valid) tb_bridge(1, int'(dut.eth_tx_bridge.rsp.status), core_cycle);
  end

  // Print the parking state of the port 0 transmit engine on +engine_trace
  bit engine_trace;
  initial engine_trace = $test$plusargs("engine_trace");

  `define TB_ENGINE dut.port[0].tx_engine
  always @(posedge dut.clk) begin
    if (engine_trace && (`TB_ENGINE.txd_valid || (`TB_ENGINE.tx_valid && `TB_ENGINE.tx_ready && `TB_ENGINE.tx_first)
                         || `TB_ENGINE.drain_start || `TB_ENGINE.head_park || (`TB_ENGINE.grant_valid && `TB_ENGINE.grant_ready)
                         || `TB_ENGINE.cpl_valid && `TB_ENGINE.cpl_ready))
      $display("[%0t] engine0 cyc %0d txd %b/%0d start %b set %0d resend %b drain %b park %b(set %0d) grant %b cpl %b/%0d idx %0d gate %b waiting %b due %b order_empty %b head %0d tail %0d",
               $time, core_cycle, `TB_ENGINE.txd_valid, `TB_ENGINE.txd_status,
               `TB_ENGINE.tx_valid && `TB_ENGINE.tx_ready && `TB_ENGINE.tx_first, `TB_ENGINE.tx_set, `TB_ENGINE.tx_resend,
               `TB_ENGINE.drain_start, `TB_ENGINE.head_park, `TB_ENGINE.head_frame.set,
               `TB_ENGINE.grant_valid && `TB_ENGINE.grant_ready, `TB_ENGINE.cpl_valid && `TB_ENGINE.cpl_ready,
               `TB_ENGINE.cpl_status, `TB_ENGINE.cpl_ring_index, `TB_ENGINE.gate_open, `TB_ENGINE.park_waiting,
               `TB_ENGINE.resend_due, `TB_ENGINE.order_empty, `TB_ENGINE.head, `TB_ENGINE.tail);
  end

  // Count register-bus and transmit-path cycles on +rate_probe, between core cycles
  // +probe_from=N and +probe_to=N, and print the counts at the end of the run
  bit     rate_probe;
  longint probe_from = 0;
  longint probe_to = 64'h7FFF_FFFF_FFFF_FFFF;
  initial begin
    rate_probe = $test$plusargs("rate_probe");
    void'($value$plusargs("probe_from=%d", probe_from));
    void'($value$plusargs("probe_to=%d", probe_to));
  end

  wire probing = rate_probe && core_cycle >= probe_from && core_cycle < probe_to;

  `define TB_LINK dut.host_link.transaction
  longint probe_cycles, reg_accesses, reg_backlog, reg_backlog_accesses;
  longint reg_state_cycles [16];
  longint link_engine_cycles [4];
  longint link_front_waits;

  always @(posedge dut.clk) if (probing) begin
    automatic bit backlog = `TB_LINK.fifo_head != `TB_LINK.fifo_tail || `TB_LINK.engine != 2'd0;
    probe_cycles <= probe_cycles + 1;
    if (dut.regs.reg_req_valid && dut.regs.reg_req_ready) reg_accesses <= reg_accesses + 1;
    if (backlog) begin
      reg_backlog <= reg_backlog + 1;
      reg_state_cycles[dut.regs.state] <= reg_state_cycles[dut.regs.state] + 1;
      link_engine_cycles[`TB_LINK.engine] <= link_engine_cycles[`TB_LINK.engine] + 1;
      if (`TB_LINK.engine == 2'd0 && !`TB_LINK.fifo_ready) link_front_waits <= link_front_waits + 1;
      if (dut.regs.reg_req_valid && dut.regs.reg_req_ready) reg_backlog_accesses <= reg_backlog_accesses + 1;
    end
  end

  final if (rate_probe) begin
    $display("probe: %0d core cycles, %0d register accesses, %0d of them in %0d cycles with records waiting",
             probe_cycles, reg_accesses, reg_backlog_accesses, reg_backlog);
    for (int s = 0; s < 16; s++)
      if (reg_state_cycles[s] != 0) $display("probe: decoder state %0d: %0d cycles", s, reg_state_cycles[s]);
    for (int s = 0; s < 4; s++)
      $display("probe: record engine state %0d: %0d cycles", s, link_engine_cycles[s]);
    $display("probe: record engine waiting for the front entry: %0d cycles", link_front_waits);
  end

  // Descriptor fetch states of the transmit requesters, and host read times by kind
  `define TB_FETCH dut.desc_fetch
  `define TB_READ dut.dma.read_channel
  longint fetch_held, fetch_taken, fetch_qm, fetch_issue, fetch_dma, fetch_deliver;
  longint rx_fetch_busy, rx_fetches, rx_descriptors;
  longint read_start [256];
  longint read_sent [256];
  bit     read_desc [256];
  longint desc_reads, desc_queued, desc_flight, data_reads, data_queued, data_flight;

  always @(posedge dut.clk) if (probing) begin
    for (int r = 0; r < 6; r++) begin
      if (`TB_FETCH.held[r] && !`TB_FETCH.taken[r]) fetch_held++;
      if (`TB_FETCH.taken[r]) fetch_taken++;
      if (`TB_FETCH.wait_qm[r]) fetch_qm++;
      if (`TB_FETCH.wait_issue[r]) fetch_issue++;
      if (`TB_FETCH.wait_dma[r]) fetch_dma++;
      if (`TB_FETCH.wait_deliver[r]) fetch_deliver++;
      if (`TB_FETCH.busy[6 + r] || `TB_FETCH.held[6 + r]) rx_fetch_busy++;
      if (`TB_FETCH.req_valid[6 + r] && `TB_FETCH.req_ready[6 + r]) rx_fetches++;
      if (`TB_FETCH.ans_valid[6 + r] && `TB_FETCH.ans_count != 3'd0) rx_descriptors++;
    end
  end

  always @(posedge dut.clk) begin
    if (`TB_READ.issue) begin
      read_start[`TB_READ.alloc_tag] = core_cycle;
      read_desc[`TB_READ.alloc_tag] = `TB_READ.split_desc;
    end
    if (`TB_READ.rd_req_valid && `TB_READ.rd_req_ready) read_sent[`TB_READ.rd_req_tag] = core_cycle;
    if (probing && `TB_READ.cpl_valid && `TB_READ.cpl_last) begin
      if (read_desc[`TB_READ.cpl_tag]) begin
        desc_reads++;
        desc_queued += read_sent[`TB_READ.cpl_tag] - read_start[`TB_READ.cpl_tag];
        desc_flight += core_cycle - read_sent[`TB_READ.cpl_tag];
      end else begin
        data_reads++;
        data_queued += read_sent[`TB_READ.cpl_tag] - read_start[`TB_READ.cpl_tag];
        data_flight += core_cycle - read_sent[`TB_READ.cpl_tag];
      end
    end
  end

  final if (rate_probe) begin
    $display("probe: transmit fetch requester cycles, six ports: held %0d, taken %0d, queue manager %0d, issue %0d, read %0d, deliver %0d",
             fetch_held, fetch_taken, fetch_qm, fetch_issue, fetch_dma, fetch_deliver);
    $display("probe: receive fetch requesters, six ports: %0d fetches for %0d descriptors, %0d cycles held or busy",
             rx_fetches, rx_descriptors, rx_fetch_busy);
    $display("probe: descriptor reads %0d, %0d cycles from issue to the port, %0d from the port to the last beat",
             desc_reads, desc_queued, desc_flight);
    $display("probe: data reads %0d, %0d cycles from issue to the port, %0d from the port to the last beat",
             data_reads, data_queued, data_flight);
  end

  for (genvar p = 0; p < 6; p++) begin : probe_port
    `define TB_TX dut.port[p].tx_engine
    longint grants, granted, fetches, fetch_busy, descriptors, no_grant, held_wait, held_fetch, held_space;
    longint dma_stall, mac_words, mac_stall, mac_idle, cpl_stall, frames_started, issue_wait;
    longint drop_buffer, drop_queue;

    // Name the first few receive drops of the port with their reason and time
    always @(posedge dut.clk)
      if (rate_probe && (dut.port[p].rx_engine.count_drop_no_buffer || dut.port[p].rx_engine.count_drop_queue)) begin
        if (drop_buffer + drop_queue < 5)
          $display("probe: rx port %0d dropped a frame (%s) at core cycle %0d", p,
                   dut.port[p].rx_engine.count_drop_queue ? "queue" : "no buffer", core_cycle);
        if (dut.port[p].rx_engine.count_drop_no_buffer) drop_buffer <= drop_buffer + 1;
        if (dut.port[p].rx_engine.count_drop_queue) drop_queue <= drop_queue + 1;
      end

    always @(posedge dut.clk) if (probing) begin
      if (`TB_TX.grant_valid && `TB_TX.grant_ready) begin
        grants <= grants + 1;
        granted <= granted + longint'(`TB_TX.grant.frames);
      end
      if (`TB_TX.fetch_req_valid && `TB_TX.fetch_req_ready) fetches <= fetches + 1;
      if (`TB_TX.fetch_busy) fetch_busy <= fetch_busy + 1;
      if (`TB_TX.answer_entry) descriptors <= descriptors + 1;
      if (!`TB_TX.grant_valid && !`TB_TX.held_valid) no_grant <= no_grant + 1;
      if (`TB_TX.held_valid && !`TB_TX.grant_done) held_wait <= held_wait + 1;
      if (`TB_TX.held_valid && !`TB_TX.grant_done && `TB_TX.fetch_busy) held_fetch <= held_fetch + 1;
      if (`TB_TX.held_valid && !`TB_TX.grant_done && `TB_TX.free_count < 5'd4) held_space <= held_space + 1;
      if (`TB_TX.dma_req_valid && !`TB_TX.dma_req_ready) dma_stall <= dma_stall + 1;
      if (`TB_TX.issue_step == 2'd3 && !`TB_TX.issue_go) issue_wait <= issue_wait + 1;
      if (`TB_TX.tx_valid && `TB_TX.tx_ready) mac_words <= mac_words + 1;
      if (`TB_TX.tx_valid && !`TB_TX.tx_ready) mac_stall <= mac_stall + 1;
      if (!`TB_TX.tx_valid) mac_idle <= mac_idle + 1;
      if (`TB_TX.tx_valid && `TB_TX.tx_ready && `TB_TX.tx_first) frames_started <= frames_started + 1;
      if (`TB_TX.cpl_valid && !`TB_TX.cpl_ready) cpl_stall <= cpl_stall + 1;
    end

    final if (rate_probe)
      $display("probe: rx port %0d: %0d drops for no buffer, %0d for the queue", p, drop_buffer, drop_queue);

    final if (rate_probe)
      $display("probe: tx port %0d: %0d frames, grants %0d for %0d frames, fetches %0d busy %0d, descriptors %0d, no grant %0d, held %0d (fetch busy %0d, no space %0d), issue wait %0d, dma stall %0d, mac words %0d stall %0d idle %0d, cpl stall %0d",
               p, frames_started, grants, granted, fetches, fetch_busy, descriptors, no_grant, held_wait, held_fetch,
               held_space, issue_wait, dma_stall, mac_words, mac_stall, mac_idle, cpl_stall);
  end

  // Receive ingest and drain per port, and the posted intake of the link
  `define TB_LINK_TX dut.host_link.link.transmitter
  longint rx_pushed [6], rx_mac_drops [6], rx_full_drops [6], rx_hash_cycles [6];
  longint rx_wait_answer [6], rx_wait_done [6], rx_held_sum [6];
  longint write_waiting, write_unseen, write_behind_records, class_grants [3], class_flits [3], write_grants;

  for (genvar p = 0; p < 6; p++) begin : rx_drain_probe
    `define TB_RX dut.port[p].rx_engine
    always @(posedge dut.clk) if (probing) begin
      if (`TB_RX.push) rx_pushed[p]++;
      if (`TB_RX.finish_drop_buffer && `TB_RX.end_overflow) rx_mac_drops[p]++;
      if (`TB_RX.finish_drop_buffer && !`TB_RX.end_overflow) rx_full_drops[p]++;
      if (`TB_RX.ingest_state == `TB_RX.IN_HASH_START || `TB_RX.ingest_state == `TB_RX.IN_HASH_WAIT)
        rx_hash_cycles[p]++;
      if (`TB_RX.write_state == `TB_RX.WR_IDLE && !`TB_RX.table_empty && !`TB_RX.retire_read) rx_wait_answer[p]++;
      if (`TB_RX.write_state == `TB_RX.WR_WAIT) rx_wait_done[p]++;
      rx_held_sum[p] += longint'(5'(`TB_RX.fill_ptr - `TB_RX.retire_ptr));
    end
  end

  always @(posedge dut.clk) if (probing) begin
    if (`TB_LINK.write_waiting) begin
      write_waiting++;
      if (!`TB_LINK.write_seen) write_unseen++;
      else if (!`TB_LINK.posted_empty) write_behind_records++;
    end
    for (int c = 0; c < 3; c++)
      if (`TB_LINK_TX.tx_grant[c]) begin
        class_grants[c]++;
        class_flits[c] += longint'(`TB_LINK_TX.tx_flits[c]);
      end
    if (`TB_LINK.write_grant) write_grants++;
  end

  final if (rate_probe) begin
    for (int p = 0; p < 6; p++)
      $display("probe: rx port %0d: %0d frames kept, dropped %0d from the MAC and %0d for space, hash %0d cycles, waiting for an answer %0d, for a write %0d, mean %.2f frames held",
               p, rx_pushed[p], rx_mac_drops[p], rx_full_drops[p], rx_hash_cycles[p], rx_wait_answer[p],
               rx_wait_done[p], real'(rx_held_sum[p]) / probe_cycles);
    $display("probe: memory write waiting %0d cycles, %0d of them in its first cycle and %0d behind records",
             write_waiting, write_unseen, write_behind_records);
    $display("probe: link grants: posted %0d (%0d flits, %0d memory writes), non-posted %0d (%0d flits), completion %0d (%0d flits)",
             class_grants[0], class_flits[0], write_grants, class_grants[1], class_flits[1], class_grants[2], class_flits[2]);
  end

  // Report every edge of the domain resets: 0 core, 1 link_rx, 2 link_tx, 3 eth_tx, 8 + p eth_rx p
  `define TB_RESET_TAP(D, SIGNAL) \
    always @(SIGNAL) tb_domain_reset(D, int'(SIGNAL), core_cycle);

  `TB_RESET_TAP(0, dut.rst_n)
  `TB_RESET_TAP(1, dut.link_rx_rst_n)
  `TB_RESET_TAP(2, dut.link_tx_rst_n)
  `TB_RESET_TAP(3, dut.eth_tx_rst_n)
  `TB_RESET_TAP(8, dut.port[0].eth_rx_rst_n)
  `TB_RESET_TAP(9, dut.port[1].eth_rx_rst_n)
  `TB_RESET_TAP(10, dut.port[2].eth_rx_rst_n)
  `TB_RESET_TAP(11, dut.port[3].eth_rx_rst_n)
  `TB_RESET_TAP(12, dut.port[4].eth_rx_rst_n)
  `TB_RESET_TAP(13, dut.port[5].eth_rx_rst_n)

  // Report the steps of every cold restart: 0 cold status taken, 1 queue-manager sweep over,
  // 2 restart work finished, 3 ACTIVE entered, and each completion that an engine hands to the
  // completion writer with ST_CANCELLED (4 transmit, 5 receive, with its completion queue)
  import "DPI-C" function void tb_restart(input int kind, input int value, input longint cycle);

  `define TB_LINK_LAYER dut.host_link.link
  bit sweep_busy_before, restarting_before, active_before;

  always @(posedge dut.clk) begin
    sweep_busy_before <= dut.qm_sweep_busy;
    restarting_before <= `TB_LINK_LAYER.restarting;
    active_before     <= `TB_LINK_LAYER.in_active;
    if (`TB_LINK_LAYER.cold_start) tb_restart(0, 0, core_cycle);
    if (sweep_busy_before && !dut.qm_sweep_busy) tb_restart(1, 0, core_cycle);
    if (restarting_before && !`TB_LINK_LAYER.restarting) tb_restart(2, 0, core_cycle);
    if (!active_before && `TB_LINK_LAYER.in_active) tb_restart(3, 0, core_cycle);
  end

  for (genvar p = 0; p < 6; p++) begin : cancel_tap
    always @(posedge dut.clk) begin
      if (dut.port[p].tx_engine.cpl_valid && dut.port[p].tx_engine.cpl_ready && dut.port[p].tx_engine.cpl_status == 4'h8)
        tb_restart(4, int'(dut.port[p].tx_engine.cpl_target), core_cycle);
      if (dut.port[p].rx_engine.cpl_valid && dut.port[p].rx_engine.cpl_ready && dut.port[p].rx_engine.cpl_status == 4'h8)
        tb_restart(5, int'(dut.port[p].rx_engine.cpl_target), core_cycle);
    end
  end

  // Report a used read that meets a write of the same word. The descriptor store and the
  // completion RAM are built without a collision bypass, so such a read would return stale data
  // on the device while Verilator returns the old word without complaint.
  import "DPI-C" function void tb_ram_collision(input int ram, input int address, input longint cycle);

  logic [$bits(dut.cpl_writer.read_address)-1:0] entry_write_address;
  logic descriptor_read_used, entry_read_used;

  assign entry_write_address  = {dut.cpl_writer.stream_slot, dut.cpl_writer.stream_position, dut.cpl_writer.stream_word};
  assign descriptor_read_used = dut.desc_fetch.deliver_busy;
  assign entry_read_used      = int'(dut.cpl_writer.read_state) == 1;

  always @(posedge dut.clk) begin
    if (dut.desc_fetch.desc_wr_valid && descriptor_read_used
        && dut.desc_fetch.desc_wr_address == dut.desc_fetch.store_read_address)
      tb_ram_collision(0, int'(dut.desc_fetch.desc_wr_address), core_cycle);
    if (dut.cpl_writer.stream_busy && entry_read_used && entry_write_address == dut.cpl_writer.read_address)
      tb_ram_collision(1, int'(entry_write_address), core_cycle);
  end

  // Plant one collision on request by forcing the read address onto the write address for one
  // cycle, to show that the check above fires
  bit descriptor_planted = 0;
  bit entry_planted = 0;

  always @(negedge dut.clk) begin
    if (plant_collision[0] && !descriptor_planted && dut.desc_fetch.desc_wr_valid && descriptor_read_used) begin
      descriptor_planted = 1;
      force dut.desc_fetch.store_read_address = dut.desc_fetch.desc_wr_address;
      @(negedge dut.clk);
      release dut.desc_fetch.store_read_address;
    end
  end

  always @(negedge dut.clk) begin
    if (plant_collision[1] && !entry_planted && dut.cpl_writer.stream_busy && entry_read_used) begin
      entry_planted = 1;
      force dut.cpl_writer.read_address = entry_write_address;
      @(negedge dut.clk);
      release dut.cpl_writer.read_address;
    end
  end

  // Report the time-slot gates of every port as they change in eth_tx
  import "DPI-C" function void tb_gates(input longint open_sets);

  // A planted fault reports set 0 of port 0 closed for good, so that its frames seem to start
  // long after a close
  always @(dut.gate_open_eth or plant_gate)
    tb_gates(longint'(dut.gate_open_eth) & (plant_gate ? ~64'h1 : ~64'h0));

  // Report the PTP time at every eth_tx edge, so that receive stamps can be judged at the pins
  import "DPI-C" function void tb_ptp_time(input longint time_ns, input int valid);

  always @(posedge dut.eth_tx_clk) tb_ptp_time(longint'(dut.time_ns), int'(dut.time_valid));

  // Pulse link_tx_restart for one core cycle on request. The trainer raises it only on a lost
  // receive clock, which also resets link_rx, so no pin can reset link_tx alone.
  always @(posedge link_tx_pulse) begin
    @(negedge dut.clk);
    force dut.link_tx_restart = 1'b1;
    @(negedge dut.clk);
    release dut.link_tx_restart;
  end

  // Hold the link PLL lock low while the harness asks, which resets every domain
  always @(link_lock_lost) begin
    if (link_lock_lost) force dut.clock_gen.link_lock = 1'b0;
    else release dut.clock_gen.link_lock;
  end

  // Hold the Ethernet PLL lock low while the harness asks. Both PLLs take clk_ref, so the
  // reference of the Ethernet PLL alone cannot be stopped from the pins.
  always @(eth_lock_lost) begin
    if (eth_lock_lost) force dut.clock_gen.eth_lock = 1'b0;
    else release dut.clock_gen.eth_lock;
  end
`endif

endmodule
