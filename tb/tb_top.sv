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
  input  logic        plant_gate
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
                                           input longint cycle);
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
        tb_qm_issue(M, int'(PATH.req.queue), int'(PATH.req.op), int'(PATH.req.value), core_cycle); \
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
