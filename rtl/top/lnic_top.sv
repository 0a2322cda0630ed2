// Front-end top level

module lnic_top
  import lnic_pkg::*;
(
  input  logic                 clk_ref,
  input  logic                 rst_board_n,

  input  logic                 link_rx_clk,
  input  logic                 link_rx_frame,
  input  logic [15:0]          link_rx_data,
  output logic                 link_tx_clk,
  output logic                 link_tx_frame,
  output logic [15:0]          link_tx_data,

  output logic [PORTS-1:0]     rgmii_txc,
  output logic [PORTS-1:0]     rgmii_tx_ctl,
  output logic [4*PORTS-1:0]   rgmii_txd,
  input  logic [PORTS-1:0]     rgmii_rxc,
  input  logic [PORTS-1:0]     rgmii_rx_ctl,
  input  logic [4*PORTS-1:0]   rgmii_rxd,

  output logic                 mdc,
  inout  wire                  mdio,
  output logic                 phy_reset_n,
  input  logic                 phy_int_n
);

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic eth_tx_clk;
  logic eth_tx_rst_n;
  logic link_pll_locked;
  logic eth_pll_locked;
  logic link_tx_restart;
  logic link_tx_eclk;
  logic link_tx_clock_eclk;
  logic link_tx_sclk;
  logic link_tx_gear_reset;
  logic link_tx_arst_n;

  lnic_clocking clock_gen (
    .ref_clk             (clk_ref),
    .board_reset_n       (rst_board_n),
    .clk                 (clk),
    .rst_n               (rst_n),
    .eth_tx_clk          (eth_tx_clk),
    .eth_tx_rst_n        (eth_tx_rst_n),
    .link_pll_locked     (link_pll_locked),
    .eth_pll_locked      (eth_pll_locked),
    .link_tx_restart     (link_tx_restart),
    .link_tx_eclk        (link_tx_eclk),
    .link_tx_clock_eclk  (link_tx_clock_eclk),
    .link_tx_clk         (link_tx_sclk),
    .link_tx_gear_reset  (link_tx_gear_reset),
    .link_tx_arst_n      (link_tx_arst_n)
  );

  // Reset tree. Each unit gets its own stage, so the root flop drives only the stages and
  // every unit leaves reset one cycle after the root, in the same cycle as the others.
  logic link_phy_rst_n, host_link_rst_n, regs_rst_n, qm_rst_n, desc_fetch_rst_n, dma_rst_n;
  logic eth_bridge_rst_n, slots_core_rst_n, mdio_rst_n, group_regs_rst_n, counters_rst_n;
  logic cpl_writer_rst_n, event_writer_rst_n, glue_rst_n;

  lnic_reset_stage link_phy_reset     (.clk(clk), .rst_n(rst_n), .stage_rst_n(link_phy_rst_n));
  lnic_reset_stage host_link_reset    (.clk(clk), .rst_n(rst_n), .stage_rst_n(host_link_rst_n));
  lnic_reset_stage regs_reset         (.clk(clk), .rst_n(rst_n), .stage_rst_n(regs_rst_n));
  lnic_reset_stage qm_reset           (.clk(clk), .rst_n(rst_n), .stage_rst_n(qm_rst_n));
  lnic_reset_stage desc_fetch_reset   (.clk(clk), .rst_n(rst_n), .stage_rst_n(desc_fetch_rst_n));
  lnic_reset_stage dma_reset          (.clk(clk), .rst_n(rst_n), .stage_rst_n(dma_rst_n));
  lnic_reset_stage eth_bridge_reset   (.clk(clk), .rst_n(rst_n), .stage_rst_n(eth_bridge_rst_n));
  lnic_reset_stage slots_core_reset   (.clk(clk), .rst_n(rst_n), .stage_rst_n(slots_core_rst_n));
  lnic_reset_stage mdio_reset         (.clk(clk), .rst_n(rst_n), .stage_rst_n(mdio_rst_n));
  lnic_reset_stage group_regs_reset   (.clk(clk), .rst_n(rst_n), .stage_rst_n(group_regs_rst_n));
  lnic_reset_stage counters_reset     (.clk(clk), .rst_n(rst_n), .stage_rst_n(counters_rst_n));
  lnic_reset_stage cpl_writer_reset   (.clk(clk), .rst_n(rst_n), .stage_rst_n(cpl_writer_rst_n));
  lnic_reset_stage event_writer_reset (.clk(clk), .rst_n(rst_n), .stage_rst_n(event_writer_rst_n));
  lnic_reset_stage glue_reset         (.clk(clk), .rst_n(rst_n), .stage_rst_n(glue_rst_n));

  // Same for eth_tx and for the eth_tx settings reset
  logic eth_config_rst_n;
  logic ptp_rst_n, ptp_config_rst_n, slots_rst_n, slots_config_rst_n, eth_far_rst_n;

  lnic_reset_sync eth_config_reset (.clk(eth_tx_clk), .arst_n(glue_rst_n), .rst_n(eth_config_rst_n));

  lnic_reset_stage ptp_reset          (.clk(eth_tx_clk), .rst_n(eth_tx_rst_n),     .stage_rst_n(ptp_rst_n));
  lnic_reset_stage ptp_config_reset   (.clk(eth_tx_clk), .rst_n(eth_config_rst_n), .stage_rst_n(ptp_config_rst_n));
  lnic_reset_stage slots_reset        (.clk(eth_tx_clk), .rst_n(eth_tx_rst_n),     .stage_rst_n(slots_rst_n));
  lnic_reset_stage slots_config_reset (.clk(eth_tx_clk), .rst_n(eth_config_rst_n), .stage_rst_n(slots_config_rst_n));
  lnic_reset_stage eth_far_reset      (.clk(eth_tx_clk), .rst_n(eth_tx_rst_n),     .stage_rst_n(eth_far_rst_n));

  // Link physical layer
  logic  rx_flit_valid;
  flit_t rx_flit;
  logic  tx_flit_valid;
  logic  tx_flit_ready;
  flit_t tx_flit;
  logic  tx_training;
  logic  train_start;
  logic  phy_up;
  logic  phy_lost;
  logic  rx_clock_alive;
  logic  link_rx_rst_n;
  logic  link_tx_rst_n;

  lnic_link_phy link_phy (
    .clk                 (clk),
    .rst_n               (link_phy_rst_n),
    .rx_flit_valid       (rx_flit_valid),
    .rx_flit             (rx_flit),
    .tx_flit_valid       (tx_flit_valid),
    .tx_flit_ready       (tx_flit_ready),
    .tx_flit             (tx_flit),
    .tx_training         (tx_training),
    .train_start         (train_start),
    .phy_up              (phy_up),
    .phy_lost            (phy_lost),
    .rx_clock_alive      (rx_clock_alive),
    .link_rx_rst_n       (link_rx_rst_n),
    .link_tx_rst_n       (link_tx_rst_n),
    .link_tx_eclk        (link_tx_eclk),
    .link_tx_clock_eclk  (link_tx_clock_eclk),
    .link_tx_clk         (link_tx_sclk),
    .link_tx_gear_reset  (link_tx_gear_reset),
    .link_tx_arst_n      (link_tx_arst_n),
    .link_tx_restart     (link_tx_restart),
    .link_rx_clock       (link_rx_clk),
    .link_rx_frame       (link_rx_frame),
    .link_rx_data        (link_rx_data),
    .link_tx_clock       (link_tx_clk),
    .link_tx_frame       (link_tx_frame),
    .link_tx_data        (link_tx_data)
  );

  // Link and transaction layers
  logic                      reg_req_valid;
  logic                      reg_req_ready;
  reg_request_t              reg_req;
  logic                      reg_rsp_valid;
  reg_response_t             reg_rsp;
  logic                      rd_req_valid;
  logic                      rd_req_ready;
  logic [TAG_INDEX_BITS-1:0] rd_req_tag;
  logic [ADDR_BITS-1:0]      rd_req_address;
  logic [7:0]                rd_req_length_m1;
  logic                      cpl_valid;
  logic [TAG_INDEX_BITS-1:0] cpl_tag;
  logic [3:0]                cpl_status;
  logic [127:0]              cpl_data;
  logic                      cpl_first;
  logic                      cpl_last;
  logic [4:0]                cpl_bytes;
  logic                      wr_valid;
  logic                      wr_ready;
  logic [ADDR_BITS-1:0]      wr_address;
  logic [9:0]                wr_length;
  logic [127:0]              wr_data;
  logic                      wr_first;
  logic                      wr_last;
  logic                      sw_valid;
  logic                      sw_ready;
  short_write_t              sw;
  logic                      irq_valid;
  logic                      irq_ready;
  logic [15:0]               irq_vector;
  logic                      link_active;
  logic                      link_down;
  logic                      cold_restart;
  logic                      restart_drain;
  logic                      posted_idle;
  logic [2:0]                link_state;
  logic                      link_epoch;
  logic [31:0]               link_crc_errors;
  logic [31:0]               link_replays;
  logic [31:0]               link_retrains;
  logic                      sweep_done;
  logic                      restart_done;
  logic                      qm_sweep_busy;
  logic                      cpl_writer_busy;
  logic                      event_writer_busy;
  logic [PORTS-1:0]          tx_restart_busy;
  logic [PORTS-1:0]          rx_restart_busy;

  lnic_host_link host_link (
    .clk              (clk),
    .rst_n            (host_link_rst_n),
    .sweep_done       (sweep_done),
    .restart_done     (restart_done),
    .rx_flit_valid    (rx_flit_valid),
    .rx_flit          (rx_flit),
    .tx_flit_valid    (tx_flit_valid),
    .tx_flit_ready    (tx_flit_ready),
    .tx_flit          (tx_flit),
    .tx_training      (tx_training),
    .train_start      (train_start),
    .phy_up           (phy_up),
    .phy_lost         (phy_lost),
    .rx_clock_alive   (rx_clock_alive),
    .reg_req_valid    (reg_req_valid),
    .reg_req_ready    (reg_req_ready),
    .reg_req          (reg_req),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp          (reg_rsp),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_tag       (rd_req_tag),
    .rd_req_address   (rd_req_address),
    .rd_req_length_m1 (rd_req_length_m1),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_status       (cpl_status),
    .cpl_data         (cpl_data),
    .cpl_first        (cpl_first),
    .cpl_last         (cpl_last),
    .cpl_bytes        (cpl_bytes),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_address       (wr_address),
    .wr_length        (wr_length),
    .wr_data          (wr_data),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready),
    .sw               (sw),
    .irq_valid        (irq_valid),
    .irq_ready        (irq_ready),
    .irq_vector       (irq_vector),
    .link_active      (link_active),
    .link_down        (link_down),
    .cold_restart     (cold_restart),
    .restart_drain    (restart_drain),
    .posted_idle      (posted_idle),
    .link_state       (link_state),
    .link_epoch       (link_epoch),
    .crc_errors       (link_crc_errors),
    .replays          (link_replays),
    .retrains         (link_retrains)
  );

  // Copies of the link state for the central units. The ports take their own copies below.
  // Every consumer sees a change in the same cycle, one cycle after the link layer, which is
  // the same as a link layer that decides a cycle later. link_down is not copied, because
  // the DMA drops read beats that arrive together with it.
  logic regs_link_active;
  logic qm_cold_restart;
  logic fetch_link_active;
  logic fetch_cold_restart;

  (* keep *)
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) regs_link_active <= 1'b0;
    else             regs_link_active <= link_active;
  end

  (* keep *)
  always_ff @(posedge clk or negedge qm_rst_n) begin
    if (!qm_rst_n) qm_cold_restart <= 1'b0;
    else           qm_cold_restart <= cold_restart;
  end

  // Let descriptor fetch run while a cold restart drains, so that the jobs which the engines'
  // flush waits for are answered. The sweep has disabled every queue before a dequeue is taken.
  (* keep *)
  always_ff @(posedge clk or negedge desc_fetch_rst_n) begin
    if (!desc_fetch_rst_n) begin
      fetch_link_active  <= 1'b0;
      fetch_cold_restart <= 1'b0;
    end else begin
      fetch_link_active  <= link_active || restart_drain;
      fetch_cold_restart <= cold_restart;
    end
  end

  // Register decoder
  logic [4:0]                   qm_reg_req_valid;
  logic [4:0]                   qm_reg_req_ready;
  qm_request_t                  qm_reg_req;
  logic [4:0]                   qm_reg_rsp_valid;
  qm_response_t [4:0]           qm_reg_rsp;
  logic [3:0]                   ext_req_valid;
  logic [3:0]                   ext_req_ready;
  reg_request_t                 ext_req;
  logic [3:0]                   ext_rsp_valid;
  reg_response_t [3:0]          ext_rsp;
  logic [4:0]                   ecc_single;
  logic [4:0]                   ecc_double;
  logic [4:0][11:0]             ecc_queue;
  logic                         cpl_overflow;
  logic [2:0]                   cpl_dropped;
  logic                         event_overflow;
  logic [31:0]                  ecc_inject;
  logic                         ecc_inject_done;
  logic [PORTS-1:0]             mac_tx_enable;
  logic [PORTS-1:0]             mac_rx_enable;
  logic [PORTS-1:0][9:0]        hash_mask;
  logic [PORTS-1:0][9:0]        queue_offset;
  logic [PORTS-1:0][6:0]        rx_delay;
  logic [PORTS-1:0][319:0]      hash_key;
  logic [PORTS-1:0]             sched_enable_valid;
  logic [PORTS-1:0]             sched_enable_ready;
  logic [TXQ_BITS-1:0]          sched_enable_queue;
  logic                         sched_enable_on;
  logic                         aev_valid;
  logic                         aev_ready;
  logic                         aev_interrupt;
  logic [EQ_BITS-1:0]           aev_queue;
  event_kind_e                  aev_kind;
  logic [11:0]                  aev_source;
  logic [15:0]                  aev_pointer;
  logic [15:0]                  aev_vector;
  logic                         err_valid;
  logic                         err_ready;
  logic [15:0]                  err_vector;
  logic [PORTS-1:0][1:0]        mac_status;
  logic [PORTS-1:0]             sched_cleared;
  logic                         ptp_valid_core;

  lnic_regs regs (
    .clk                (clk),
    .rst_n              (regs_rst_n),
    .reg_req_valid      (reg_req_valid),
    .reg_req_ready      (reg_req_ready),
    .reg_req            (reg_req),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp            (reg_rsp),
    .qm_req_valid       (qm_reg_req_valid),
    .qm_req_ready       (qm_reg_req_ready),
    .qm_req             (qm_reg_req),
    .qm_rsp_valid       (qm_reg_rsp_valid),
    .qm_rsp             (qm_reg_rsp),
    .ext_req_valid      (ext_req_valid),
    .ext_req_ready      (ext_req_ready),
    .ext_req            (ext_req),
    .ext_rsp_valid      (ext_rsp_valid),
    .ext_rsp            (ext_rsp),
    .init_done          (sweep_done),
    .link_active        (regs_link_active),
    .ptp_valid          (ptp_valid_core),
    .pll_locked         (eth_pll_locked),
    .link_state         (link_state),
    .link_epoch         (link_epoch),
    .link_crc_errors    (link_crc_errors),
    .link_replays       (link_replays),
    .link_retrains      (link_retrains),
    .mac_status         (mac_status),
    .sched_cleared      (sched_cleared),
    .ecc_single         (ecc_single),
    .ecc_double         (ecc_double),
    .ecc_queue          (ecc_queue),
    .cpl_overflow       (cpl_overflow),
    .cpl_dropped        (cpl_dropped),
    .event_overflow     (event_overflow),
    .link_down          (link_down),
    .ecc_inject         (ecc_inject),
    .ecc_inject_done    (ecc_inject_done),
    .mac_tx_enable      (mac_tx_enable),
    .mac_rx_enable      (mac_rx_enable),
    .hash_mask          (hash_mask),
    .queue_offset       (queue_offset),
    .rx_delay           (rx_delay),
    .hash_key           (hash_key),
    .sched_enable_valid (sched_enable_valid),
    .sched_enable_ready (sched_enable_ready),
    .sched_enable_queue (sched_enable_queue),
    .sched_enable_on    (sched_enable_on),
    .aev_valid          (aev_valid),
    .aev_ready          (aev_ready),
    .aev_interrupt      (aev_interrupt),
    .aev_queue          (aev_queue),
    .aev_kind           (aev_kind),
    .aev_source         (aev_source),
    .aev_pointer        (aev_pointer),
    .aev_vector         (aev_vector),
    .err_valid          (err_valid),
    .err_ready          (err_ready),
    .err_vector         (err_vector)
  );

  // Queue managers
  logic                    txq_fetch_req_valid;
  logic                    txq_fetch_req_ready;
  qm_request_t             txq_fetch_req;
  logic                    txq_fetch_rsp_valid;
  qm_response_t            txq_fetch_rsp;
  logic                    rxq_fetch_req_valid;
  logic                    rxq_fetch_req_ready;
  qm_request_t             rxq_fetch_req;
  logic                    rxq_fetch_rsp_valid;
  qm_response_t            rxq_fetch_rsp;
  logic                    txq_cpl_req_valid;
  logic                    txq_cpl_req_ready;
  qm_request_t             txq_cpl_req;
  logic                    rxq_cpl_req_valid;
  logic                    rxq_cpl_req_ready;
  qm_request_t             rxq_cpl_req;
  logic                    txcq_req_valid;
  logic                    txcq_req_ready;
  qm_request_t             txcq_req;
  logic                    txcq_rsp_valid;
  qm_response_t            txcq_rsp;
  logic                    rxcq_req_valid;
  logic                    rxcq_req_ready;
  qm_request_t             rxcq_req;
  logic                    rxcq_rsp_valid;
  qm_response_t            rxcq_rsp;
  logic                    eq_req_valid;
  logic                    eq_req_ready;
  qm_request_t             eq_req;
  logic                    eq_rsp_valid;
  qm_response_t            eq_rsp;
  logic [PORTS-1:0]        sched_req_valid;
  logic [PORTS-1:0]        sched_req_ready;
  qm_request_t [PORTS-1:0] sched_req;
  logic                    active_valid;
  active_update_t          active_update;

  lnic_qm_block queue_managers (
    .clk                 (clk),
    .rst_n               (qm_rst_n),
    .cold_restart        (qm_cold_restart),
    .sweep_done          (sweep_done),
    .sweep_busy          (qm_sweep_busy),
    .reg_req_valid       (qm_reg_req_valid),
    .reg_req_ready       (qm_reg_req_ready),
    .reg_req             (qm_reg_req),
    .reg_rsp_valid       (qm_reg_rsp_valid),
    .reg_rsp             (qm_reg_rsp),
    .txq_fetch_req_valid (txq_fetch_req_valid),
    .txq_fetch_req_ready (txq_fetch_req_ready),
    .txq_fetch_req       (txq_fetch_req),
    .txq_fetch_rsp_valid (txq_fetch_rsp_valid),
    .txq_fetch_rsp       (txq_fetch_rsp),
    .rxq_fetch_req_valid (rxq_fetch_req_valid),
    .rxq_fetch_req_ready (rxq_fetch_req_ready),
    .rxq_fetch_req       (rxq_fetch_req),
    .rxq_fetch_rsp_valid (rxq_fetch_rsp_valid),
    .rxq_fetch_rsp       (rxq_fetch_rsp),
    .txq_cpl_req_valid   (txq_cpl_req_valid),
    .txq_cpl_req_ready   (txq_cpl_req_ready),
    .txq_cpl_req         (txq_cpl_req),
    .rxq_cpl_req_valid   (rxq_cpl_req_valid),
    .rxq_cpl_req_ready   (rxq_cpl_req_ready),
    .rxq_cpl_req         (rxq_cpl_req),
    .txcq_req_valid      (txcq_req_valid),
    .txcq_req_ready      (txcq_req_ready),
    .txcq_req            (txcq_req),
    .txcq_rsp_valid      (txcq_rsp_valid),
    .txcq_rsp            (txcq_rsp),
    .rxcq_req_valid      (rxcq_req_valid),
    .rxcq_req_ready      (rxcq_req_ready),
    .rxcq_req            (rxcq_req),
    .rxcq_rsp_valid      (rxcq_rsp_valid),
    .rxcq_rsp            (rxcq_rsp),
    .eq_req_valid        (eq_req_valid),
    .eq_req_ready        (eq_req_ready),
    .eq_req              (eq_req),
    .eq_rsp_valid        (eq_rsp_valid),
    .eq_rsp              (eq_rsp),
    .sched_req_valid     (sched_req_valid),
    .sched_req_ready     (sched_req_ready),
    .sched_req           (sched_req),
    .active_valid        (active_valid),
    .active_update       (active_update),
    .ecc_inject          (ecc_inject),
    .ecc_inject_done     (ecc_inject_done),
    .ecc_single          (ecc_single),
    .ecc_double          (ecc_double),
    .ecc_queue           (ecc_queue)
  );

  // Descriptor fetch, requesters 0 to 5 transmit, 6 to 11 receive
  localparam int FETCH_REQUESTERS = 2 * PORTS;

  logic [FETCH_REQUESTERS-1:0]        fetch_req_valid;
  logic [FETCH_REQUESTERS-1:0]        fetch_req_ready;
  logic [FETCH_REQUESTERS-1:0][11:0]  fetch_req_queue;
  logic [FETCH_REQUESTERS-1:0][2:0]   fetch_req_count;
  logic [FETCH_REQUESTERS-1:0]        fetch_ans_valid;
  logic [3:0]                         fetch_ans_status;
  logic [2:0]                         fetch_ans_count;
  logic [14:0]                        fetch_ans_index;
  logic [11:0]                        fetch_ans_target;
  logic [127:0]                       fetch_ans_descriptor;
  logic                               fetch_ans_last;
  logic                               desc_dma_valid;
  logic                               desc_dma_ready;
  dma_read_req_t                      desc_dma_req;
  logic                               desc_dma_done_valid;
  dma_done_t                          desc_dma_done;
  logic                               desc_wr_valid;
  logic [BUF_ADDR_BITS-5:0]           desc_wr_address;
  logic [127:0]                       desc_wr_data;

  lnic_desc_fetch desc_fetch (
    .clk            (clk),
    .rst_n          (desc_fetch_rst_n),
    .link_active    (fetch_link_active),
    .cold_restart   (fetch_cold_restart),
    .req_valid      (fetch_req_valid),
    .req_ready      (fetch_req_ready),
    .req_queue      (fetch_req_queue),
    .req_count      (fetch_req_count),
    .ans_valid      (fetch_ans_valid),
    .ans_status     (fetch_ans_status),
    .ans_count      (fetch_ans_count),
    .ans_index      (fetch_ans_index),
    .ans_target     (fetch_ans_target),
    .ans_descriptor (fetch_ans_descriptor),
    .ans_last       (fetch_ans_last),
    .txq_req_valid  (txq_fetch_req_valid),
    .txq_req_ready  (txq_fetch_req_ready),
    .txq_req        (txq_fetch_req),
    .txq_rsp_valid  (txq_fetch_rsp_valid),
    .txq_rsp        (txq_fetch_rsp),
    .rxq_req_valid  (rxq_fetch_req_valid),
    .rxq_req_ready  (rxq_fetch_req_ready),
    .rxq_req        (rxq_fetch_req),
    .rxq_rsp_valid  (rxq_fetch_rsp_valid),
    .rxq_rsp        (rxq_fetch_rsp),
    .dma_req_valid  (desc_dma_valid),
    .dma_req_ready  (desc_dma_ready),
    .dma_req        (desc_dma_req),
    .dma_done_valid (desc_dma_done_valid),
    .dma_done       (desc_dma_done),
    .desc_wr_valid  (desc_wr_valid),
    .desc_wr_address(desc_wr_address[7:0]),
    .desc_wr_data   (desc_wr_data)
  );

  // DMA engine and packet buffers
  logic [PORTS-1:0]                     tx_dma_valid;
  logic [PORTS-1:0]                     tx_dma_ready;
  dma_read_req_t [PORTS-1:0]            tx_dma_req;
  logic [PORTS-1:0]                     tx_dma_done_valid;
  dma_done_t [PORTS-1:0]                tx_dma_done;
  logic [PORTS-1:0]                     rx_dma_valid;
  logic [PORTS-1:0]                     rx_dma_ready;
  dma_write_req_t [PORTS-1:0]           rx_dma_req;
  logic [PORTS-1:0]                     rx_dma_done_valid;
  dma_done_t [PORTS-1:0]                rx_dma_done;
  logic [PORTS-1:0]                     txb_rd_valid;
  logic [PORTS-1:0]                     txb_rd_ready;
  logic [PORTS-1:0][BUF_ADDR_BITS-1:0]  txb_rd_address;
  logic [127:0]                         txb_rd_data;
  logic [PORTS-1:0]                     txb_rd_data_valid;
  logic [PORTS-1:0]                     rxb_wr_valid;
  logic [PORTS-1:0]                     rxb_wr_ready;
  logic [PORTS-1:0][BUF_ADDR_BITS-1:0]  rxb_wr_address;
  logic [PORTS-1:0][127:0]              rxb_wr_data;
  logic [PORTS-1:0][4:0]                rxb_wr_bytes;

  lnic_dma dma (
    .clk                  (clk),
    .rst_n                (dma_rst_n),
    .desc_read_valid      (desc_dma_valid),
    .desc_read_ready      (desc_dma_ready),
    .desc_read_req        (desc_dma_req),
    .desc_read_done_valid (desc_dma_done_valid),
    .desc_read_done       (desc_dma_done),
    .desc_wr_valid        (desc_wr_valid),
    .desc_wr_address      (desc_wr_address),
    .desc_wr_data         (desc_wr_data),
    .tx_read_valid        (tx_dma_valid),
    .tx_read_ready        (tx_dma_ready),
    .tx_read_req          (tx_dma_req),
    .tx_read_done_valid   (tx_dma_done_valid),
    .tx_read_done         (tx_dma_done),
    .rx_write_valid       (rx_dma_valid),
    .rx_write_ready       (rx_dma_ready),
    .rx_write_req         (rx_dma_req),
    .rx_write_done_valid  (rx_dma_done_valid),
    .rx_write_done        (rx_dma_done),
    .txb_rd_valid         (txb_rd_valid),
    .txb_rd_ready         (txb_rd_ready),
    .txb_rd_address       (txb_rd_address),
    .txb_rd_data          (txb_rd_data),
    .txb_rd_data_valid    (txb_rd_data_valid),
    .rxb_wr_valid         (rxb_wr_valid),
    .rxb_wr_ready         (rxb_wr_ready),
    .rxb_wr_address       (rxb_wr_address),
    .rxb_wr_data          (rxb_wr_data),
    .rxb_wr_bytes         (rxb_wr_bytes),
    .rd_req_valid         (rd_req_valid),
    .rd_req_ready         (rd_req_ready),
    .rd_req_tag           (rd_req_tag),
    .rd_req_address       (rd_req_address),
    .rd_req_length_m1     (rd_req_length_m1),
    .cpl_valid            (cpl_valid),
    .cpl_tag              (cpl_tag),
    .cpl_status           (cpl_status),
    .cpl_data             (cpl_data),
    .cpl_first            (cpl_first),
    .cpl_last             (cpl_last),
    .cpl_bytes            (cpl_bytes),
    .link_down            (link_down),
    .restart_drain        (restart_drain),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_address           (wr_address),
    .wr_length            (wr_length),
    .wr_data              (wr_data),
    .wr_first             (wr_first),
    .wr_last              (wr_last)
  );

  // PTP clock and time-slot gates in eth_tx
  logic                          eth_req_valid;
  reg_request_t                  eth_req;
  logic                          eth_rsp_valid;
  reg_response_t                 eth_rsp;
  logic                          ptp_rsp_valid;
  reg_response_t                 ptp_rsp;
  logic                          slot_rsp_valid;
  reg_response_t                 slot_rsp;
  logic [63:0]                   time_ns;
  logic                          time_valid;
  logic                          time_loaded;
  logic [PORTS-1:0][SETS-1:0]    gate_open_eth;
  logic [PORTS-1:0][SETS-1:0]    gate_open_core;

  lnic_reg_bridge eth_tx_bridge (
    .clk           (clk),
    .rst_n         (eth_bridge_rst_n),
    .req_valid     (ext_req_valid[0]),
    .req_ready     (ext_req_ready[0]),
    .req           (ext_req),
    .rsp_valid     (ext_rsp_valid[0]),
    .rsp           (ext_rsp[0]),
    .far_clk       (eth_tx_clk),
    .far_rst_n     (eth_far_rst_n),
    .far_req_valid (eth_req_valid),
    .far_req       (eth_req),
    .far_rsp_valid (eth_rsp_valid),
    .far_rsp       (eth_rsp)
  );

  // Keep PTP and slot settings over an Ethernet PLL lock loss
  lnic_ptp_clock ptp_clock (
    .clk           (eth_tx_clk),
    .rst_n         (ptp_rst_n),
    .config_rst_n  (ptp_config_rst_n),
    .reg_valid     (eth_req_valid && eth_req.address[23:16] == 8'h00),
    .reg_req       (eth_req),
    .reg_rsp_valid (ptp_rsp_valid),
    .reg_rsp       (ptp_rsp),
    .time_ns       (time_ns),
    .time_valid    (time_valid),
    .time_loaded   (time_loaded)
  );

  lnic_time_slots time_slots (
    .clk            (eth_tx_clk),
    .rst_n          (slots_rst_n),
    .config_rst_n   (slots_config_rst_n),
    .time_ns        (time_ns),
    .time_valid     (time_valid),
    .time_loaded    (time_loaded),
    .reg_valid      (eth_req_valid && eth_req.address[23:16] != 8'h00),
    .reg_req        (eth_req),
    .reg_rsp_valid  (slot_rsp_valid),
    .reg_rsp        (slot_rsp),
    .gate_open      (gate_open_eth),
    .core_clk       (clk),
    .core_rst_n     (slots_core_rst_n),
    .gate_open_core (gate_open_core)
  );

  assign eth_rsp_valid = ptp_rsp_valid || slot_rsp_valid;
  assign eth_rsp       = ptp_rsp_valid ? ptp_rsp : slot_rsp;

  lnic_sync_bit ptp_valid_sync (.clk(clk), .rst_n(glue_rst_n), .d(time_valid), .q(ptp_valid_core));

  // MDIO master
  logic        mdio_out;
  logic        mdio_oe;
  logic [31:0] mdio_command;
  logic [15:0] mdio_read_data;

  lnic_mdio mdio_master (
    .clk           (clk),
    .rst_n         (mdio_rst_n),
    .command_write (ext_req_valid[1] && ext_req.write && ext_req.address[7:0] == 8'h60),
    .command_data  (ext_req.data),
    .command_value (mdio_command),
    .read_data     (mdio_read_data),
    .mdc           (mdc),
    .mdio_out      (mdio_out),
    .mdio_oe       (mdio_oe),
    .mdio_in       (mdio)
  );

  assign mdio          = mdio_oe ? mdio_out : 1'bz;

  // Synchronize the shared PHY interrupt
  logic phy_interrupt;

  lnic_sync_bit phy_int_synchronizer (.clk(clk), .rst_n(glue_rst_n), .d(!phy_int_n), .q(phy_interrupt));

  assign ext_req_ready[1] = 1'b1;

  always_ff @(posedge clk or negedge glue_rst_n) begin
    if (!glue_rst_n) begin
      ext_rsp_valid[1] <= 1'b0;
      ext_rsp[1]       <= '0;
    end else begin
      ext_rsp_valid[1] <= ext_req_valid[1];
      ext_rsp[1].status <= ST_OK;
      ext_rsp[1].data   <= ext_req.write ? 32'd0 :
                           (ext_req.address[7:0] == 8'h60) ? mdio_command :
                           {phy_interrupt, 15'd0, mdio_read_data};
    end
  end

  // Hold the PHY reset at power-up only
  logic [15:0] phy_reset_count;

  always_ff @(posedge clk or negedge glue_rst_n) begin
    if (!glue_rst_n) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else begin
      if (!(&phy_reset_count)) phy_reset_count <= phy_reset_count + 1'b1;
      phy_reset_n <= &phy_reset_count;
    end
  end

  // Group-to-set tables
  logic [PORTS-1:0]           group_set_write;
  logic [5:0]                 group_set_index;
  logic [SETS-1:0]            group_set_data;
  logic [5:0]                 group_set_read_index;
  logic [PORTS-1:0][SETS-1:0] group_set_read_data;
  logic [PORTS-1:0][SETS-1:0] group_set_read_copy;

  lnic_group_regs group_regs (
    .clk                  (clk),
    .rst_n                (group_regs_rst_n),
    .req_valid            (ext_req_valid[3]),
    .req_ready            (ext_req_ready[3]),
    .req                  (ext_req),
    .rsp_valid            (ext_rsp_valid[3]),
    .rsp                  (ext_rsp[3]),
    .group_set_write      (group_set_write),
    .group_set_index      (group_set_index),
    .group_set_data       (group_set_data),
    .group_set_read_index (group_set_read_index),
    .group_set_read_data  (group_set_read_copy)
  );

  // Statistics counters of all ports
  logic [PORTS-1:0]        stat_tx_frame;
  logic [PORTS-1:0][10:0]  stat_tx_bytes;
  logic [PORTS-1:0]        stat_tx_error;
  logic [PORTS-1:0]        count_frame;
  logic [PORTS-1:0][10:0]  count_bytes;
  logic [PORTS-1:0]        count_drop_fcs;
  logic [PORTS-1:0]        count_drop_no_buffer;
  logic [PORTS-1:0]        count_drop_queue;
  logic                    counter_read_done;
  logic [31:0]             counter_read_data;

  lnic_mac_counter_bank counters (
    .clk               (clk),
    .rst_n             (counters_rst_n),
    .tx_frame          (stat_tx_frame),
    .tx_bytes          (stat_tx_bytes),
    .tx_error          (stat_tx_error),
    .rx_frame          (count_frame),
    .rx_bytes          (count_bytes),
    .rx_drop_fcs       (count_drop_fcs),
    .rx_drop_no_buffer (count_drop_no_buffer),
    .rx_drop_queue     (count_drop_queue),
    .read_valid        (ext_req_valid[2] && ext_req_ready[2]),
    .read_port         (ext_req.address[15:12]),
    .read_index        (ext_req.address[5:2]),
    .read_done         (counter_read_done),
    .read_data         (counter_read_data)
  );

  assign ext_req_ready[2] = 1'b1;
  assign ext_rsp_valid[2] = counter_read_done;
  assign ext_rsp[2]       = '{data: counter_read_data, status: ST_OK};

  // Completion writer
  logic [PORTS-1:0]                tx_cpl_valid;
  logic [PORTS-1:0]                tx_cpl_ready;
  logic [PORTS-1:0][TXQ_BITS-1:0]  tx_cpl_queue;
  logic [PORTS-1:0][11:0]          tx_cpl_target;
  logic [PORTS-1:0][14:0]          tx_cpl_ring_index;
  logic [PORTS-1:0][3:0]           tx_cpl_status;
  logic [PORTS-1:0][31:0]          tx_cpl_timestamp;
  logic [PORTS-1:0]                rx_cpl_valid;
  logic [PORTS-1:0]                rx_cpl_ready;
  logic [PORTS-1:0][RXQ_BITS-1:0]  rx_cpl_queue;
  logic [PORTS-1:0][CQ_BITS-1:0]   rx_cpl_target;
  logic [PORTS-1:0][14:0]          rx_cpl_ring_index;
  logic [PORTS-1:0][10:0]          rx_cpl_length;
  logic [PORTS-1:0][15:0]          rx_cpl_checksum;
  logic [PORTS-1:0][31:0]          rx_cpl_hash;
  logic [PORTS-1:0][31:0]          rx_cpl_timestamp;
  logic [PORTS-1:0][3:0]           rx_cpl_status;
  logic [PORTS-1:0][CQ_BITS-1:0]   tx_cpl_target_narrow;
  logic                            cpl_sw_valid;
  logic                            cpl_sw_ready;
  short_write_t                    cpl_sw;
  logic                            cev_valid;
  logic                            cev_ready;
  logic [EQ_BITS-1:0]              cev_queue;
  event_kind_e                     cev_kind;
  logic [11:0]                     cev_source;
  logic [15:0]                     cev_pointer;
  logic                            cpl_sw_sent;
  logic                            fence_valid;
  logic                            fence_receive;
  logic [CQ_BITS-1:0]              fence_queue;
  logic                            fence_done;

  for (genvar p = 0; p < PORTS; p++) begin : narrow_target
    assign tx_cpl_target_narrow[p] = tx_cpl_target[p][CQ_BITS-1:0];
  end

  lnic_cpl_writer cpl_writer (
    .clk               (clk),
    .rst_n             (cpl_writer_rst_n),
    .tx_cpl_valid      (tx_cpl_valid),
    .tx_cpl_ready      (tx_cpl_ready),
    .tx_cpl_queue      (tx_cpl_queue),
    .tx_cpl_target     (tx_cpl_target_narrow),
    .tx_cpl_ring_index (tx_cpl_ring_index),
    .tx_cpl_status     (tx_cpl_status),
    .tx_cpl_timestamp  (tx_cpl_timestamp),
    .rx_cpl_valid      (rx_cpl_valid),
    .rx_cpl_ready      (rx_cpl_ready),
    .rx_cpl_queue      (rx_cpl_queue),
    .rx_cpl_target     (rx_cpl_target),
    .rx_cpl_ring_index (rx_cpl_ring_index),
    .rx_cpl_length     (rx_cpl_length),
    .rx_cpl_checksum   (rx_cpl_checksum),
    .rx_cpl_hash       (rx_cpl_hash),
    .rx_cpl_timestamp  (rx_cpl_timestamp),
    .rx_cpl_status     (rx_cpl_status),
    .posted_idle       (posted_idle),
    .txcq_req_valid    (txcq_req_valid),
    .txcq_req_ready    (txcq_req_ready),
    .txcq_req          (txcq_req),
    .txcq_rsp_valid    (txcq_rsp_valid),
    .txcq_rsp          (txcq_rsp),
    .rxcq_req_valid    (rxcq_req_valid),
    .rxcq_req_ready    (rxcq_req_ready),
    .rxcq_req          (rxcq_req),
    .rxcq_rsp_valid    (rxcq_rsp_valid),
    .rxcq_rsp          (rxcq_rsp),
    .txq_req_valid     (txq_cpl_req_valid),
    .txq_req_ready     (txq_cpl_req_ready),
    .txq_req           (txq_cpl_req),
    .rxq_req_valid     (rxq_cpl_req_valid),
    .rxq_req_ready     (rxq_cpl_req_ready),
    .rxq_req           (rxq_cpl_req),
    .sw_valid          (cpl_sw_valid),
    .sw_ready          (cpl_sw_ready),
    .sw                (cpl_sw),
    .sw_sent           (cpl_sw_sent),
    .fence_valid       (fence_valid),
    .fence_receive     (fence_receive),
    .fence_queue       (fence_queue),
    .fence_done        (fence_done),
    .ev_valid          (cev_valid),
    .ev_ready          (cev_ready),
    .ev_queue          (cev_queue),
    .ev_kind           (cev_kind),
    .ev_source         (cev_source),
    .ev_pointer        (cev_pointer),
    .overflow          (cpl_overflow),
    .dropped           (cpl_dropped),
    .busy              (cpl_writer_busy)
  );

  // Event writer
  lnic_event_writer event_writer (
    .clk           (clk),
    .rst_n         (event_writer_rst_n),
    .cev_valid     (cev_valid),
    .cev_ready     (cev_ready),
    .cev_queue     (cev_queue),
    .cev_kind      (cev_kind),
    .cev_source    (cev_source),
    .cev_pointer   (cev_pointer),
    .aev_valid     (aev_valid),
    .aev_ready     (aev_ready),
    .aev_interrupt (aev_interrupt),
    .aev_queue     (aev_queue),
    .aev_kind      (aev_kind),
    .aev_source    (aev_source),
    .aev_pointer   (aev_pointer),
    .aev_vector    (aev_vector),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_vector    (err_vector),
    .cpl_sw_valid  (cpl_sw_valid),
    .cpl_sw_ready  (cpl_sw_ready),
    .cpl_sw        (cpl_sw),
    .cpl_sw_sent   (cpl_sw_sent),
    .fence_valid   (fence_valid),
    .fence_receive (fence_receive),
    .fence_queue   (fence_queue),
    .fence_done    (fence_done),
    .eq_req_valid  (eq_req_valid),
    .eq_req_ready  (eq_req_ready),
    .eq_req        (eq_req),
    .eq_rsp_valid  (eq_rsp_valid),
    .eq_rsp        (eq_rsp),
    .sw_valid      (sw_valid),
    .sw_ready      (sw_ready),
    .sw            (sw),
    .irq_valid     (irq_valid),
    .irq_ready     (irq_ready),
    .irq_vector    (irq_vector),
    .overflow      (event_overflow),
    .busy          (event_writer_busy)
  );

  // Ports
  for (genvar p = 0; p < PORTS; p++) begin : port

    // Reset stages of the port
    logic port_rst_n;
    logic scheduler_rst_n;
    logic tx_engine_rst_n;
    logic rx_engine_rst_n;
    logic mac_rst_n;
    logic mac_eth_tx_rst_n;

    lnic_reset_stage port_reset       (.clk(clk), .rst_n(rst_n), .stage_rst_n(port_rst_n));
    lnic_reset_stage scheduler_reset  (.clk(clk), .rst_n(rst_n), .stage_rst_n(scheduler_rst_n));
    lnic_reset_stage tx_engine_reset  (.clk(clk), .rst_n(rst_n), .stage_rst_n(tx_engine_rst_n));
    lnic_reset_stage rx_engine_reset  (.clk(clk), .rst_n(rst_n), .stage_rst_n(rx_engine_rst_n));
    lnic_reset_stage mac_reset        (.clk(clk), .rst_n(rst_n), .stage_rst_n(mac_rst_n));
    lnic_reset_stage mac_eth_tx_reset (.clk(eth_tx_clk), .rst_n(eth_tx_rst_n), .stage_rst_n(mac_eth_tx_rst_n));

    // Copies of the broadcasts into the port. The gates are levels that already cross from
    // eth_tx, so one more cycle only widens their uncertainty. A group-to-set write lands a
    // cycle later, before the group registers can answer it, and a read of the table waits
    // for the copied index and the copied data.
    logic            link_active_port;
    logic            cold_restart_port;
    logic [SETS-1:0] gate_open_port;
    logic            group_set_write_port;
    logic [5:0]      group_set_index_port;
    logic [SETS-1:0] group_set_data_port;
    logic [5:0]      group_set_read_index_port;
    logic [SETS-1:0] group_set_read_port;

    (* keep *)
    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        link_active_port          <= 1'b0;
        cold_restart_port         <= 1'b0;
        gate_open_port            <= '0;
        group_set_write_port      <= 1'b0;
        group_set_index_port      <= '0;
        group_set_data_port       <= '0;
        group_set_read_index_port <= '0;
        group_set_read_port       <= '0;
      end else begin
        link_active_port          <= link_active;
        cold_restart_port         <= cold_restart;
        gate_open_port            <= gate_open_core[p];
        group_set_write_port      <= group_set_write[p];
        group_set_index_port      <= group_set_index;
        group_set_data_port       <= group_set_data;
        group_set_read_index_port <= group_set_read_index;
        group_set_read_port       <= group_set_read_data[p];
      end
    end

    assign group_set_read_copy[p] = group_set_read_port;

    // Scheduler
    logic   grant_valid;
    logic   grant_ready;
    grant_t grant;

    lnic_scheduler #(.REQUESTER(8'(8'h10 + p))) scheduler (
      .clk                  (clk),
      .rst_n                (scheduler_rst_n),
      .link_active          (link_active_port),
      .cold_restart         (cold_restart_port),
      .active_valid         (active_valid),
      .active_update        (active_update),
      .enable_valid         (sched_enable_valid[p]),
      .enable_ready         (sched_enable_ready[p]),
      .enable_queue         (sched_enable_queue),
      .enable_on            (sched_enable_on),
      .qm_req_valid         (sched_req_valid[p]),
      .qm_req_ready         (sched_req_ready[p]),
      .qm_req               (sched_req[p]),
      .group_set_write      (group_set_write_port),
      .group_set_index      (group_set_index_port),
      .group_set_data       (group_set_data_port),
      .group_set_read_index (group_set_read_index_port),
      .group_set_read_data  (group_set_read_data[p]),
      .gate_open            (gate_open_port),
      .grant_valid          (grant_valid),
      .grant_ready          (grant_ready),
      .grant                (grant),
      .sweep_done           (sched_cleared[p])
    );

    // Transmit engine
    logic        tx_valid;
    logic        tx_ready;
    logic [31:0] tx_data;
    logic        tx_first;
    logic        tx_last;
    logic [1:0]  tx_bytes;
    logic [2:0]  tx_set;
    logic [7:0]  tx_tag;
    logic        tx_resend;
    logic        txd_valid;
    logic [7:0]  txd_tag;
    logic [1:0]  txd_status;
    logic [31:0] txd_timestamp;

    lnic_tx_engine #(.PORT(p)) tx_engine (
      .clk                  (clk),
      .rst_n                (tx_engine_rst_n),
      .link_active          (link_active_port),
      .cold_restart         (cold_restart_port),
      .gate_open            (gate_open_port),
      .grant_valid          (grant_valid),
      .grant_ready          (grant_ready),
      .grant                (grant),
      .fetch_req_valid      (fetch_req_valid[p]),
      .fetch_req_ready      (fetch_req_ready[p]),
      .fetch_req_queue      (fetch_req_queue[p]),
      .fetch_req_count      (fetch_req_count[p]),
      .fetch_ans_valid      (fetch_ans_valid[p]),
      .fetch_ans_status     (fetch_ans_status),
      .fetch_ans_count      (fetch_ans_count),
      .fetch_ans_index      (fetch_ans_index),
      .fetch_ans_target     (fetch_ans_target),
      .fetch_ans_descriptor (fetch_ans_descriptor),
      .fetch_ans_last       (fetch_ans_last),
      .dma_req_valid        (tx_dma_valid[p]),
      .dma_req_ready        (tx_dma_ready[p]),
      .dma_req              (tx_dma_req[p]),
      .dma_done_valid       (tx_dma_done_valid[p]),
      .dma_done             (tx_dma_done[p]),
      .txb_rd_valid         (txb_rd_valid[p]),
      .txb_rd_ready         (txb_rd_ready[p]),
      .txb_rd_address       (txb_rd_address[p]),
      .txb_rd_data          (txb_rd_data),
      .txb_rd_data_valid    (txb_rd_data_valid[p]),
      .tx_valid             (tx_valid),
      .tx_ready             (tx_ready),
      .tx_data              (tx_data),
      .tx_first             (tx_first),
      .tx_last              (tx_last),
      .tx_bytes             (tx_bytes),
      .tx_set               (tx_set),
      .tx_tag               (tx_tag),
      .tx_resend            (tx_resend),
      .txd_valid            (txd_valid),
      .txd_tag              (txd_tag),
      .txd_status           (txd_status),
      .txd_timestamp        (txd_timestamp),
      .cpl_valid            (tx_cpl_valid[p]),
      .cpl_ready            (tx_cpl_ready[p]),
      .cpl_queue            (tx_cpl_queue[p]),
      .cpl_target           (tx_cpl_target[p]),
      .cpl_ring_index       (tx_cpl_ring_index[p]),
      .cpl_status           (tx_cpl_status[p]),
      .cpl_timestamp        (tx_cpl_timestamp[p]),
      .restart_busy         (tx_restart_busy[p])
    );

    // Receive engine
    logic        rx_valid;
    logic        rx_ready;
    logic [31:0] rx_data;
    logic        rx_first;
    logic        rx_last;
    logic [1:0]  rx_bytes;
    logic [3:0]  rx_status;
    logic [31:0] rx_timestamp;
    logic [RXQ_BITS-1:0] rx_fetch_queue;

    assign fetch_req_queue[PORTS + p] = 12'(rx_fetch_queue);

    lnic_rx_engine #(.PORT(p), .REQUESTER(8'(8'h40 + p))) rx_engine (
      .clk                  (clk),
      .rst_n                (rx_engine_rst_n),
      .rx_enable            (mac_rx_enable[p]),
      .hash_key             (hash_key[p]),
      .hash_mask            (hash_mask[p]),
      .queue_offset         (queue_offset[p]),
      .cold_restart         (cold_restart_port),
      .rx_valid             (rx_valid),
      .rx_ready             (rx_ready),
      .rx_data              (rx_data),
      .rx_first             (rx_first),
      .rx_last              (rx_last),
      .rx_bytes             (rx_bytes),
      .rx_status            (rx_status),
      .rx_timestamp         (rx_timestamp),
      .rxb_wr_valid         (rxb_wr_valid[p]),
      .rxb_wr_ready         (rxb_wr_ready[p]),
      .rxb_wr_address       (rxb_wr_address[p]),
      .rxb_wr_data          (rxb_wr_data[p]),
      .rxb_wr_bytes         (rxb_wr_bytes[p]),
      .desc_req_valid       (fetch_req_valid[PORTS + p]),
      .desc_req_ready       (fetch_req_ready[PORTS + p]),
      .desc_req_queue       (rx_fetch_queue),
      .desc_req_count       (fetch_req_count[PORTS + p]),
      .desc_rsp_valid       (fetch_ans_valid[PORTS + p]),
      .desc_rsp_desc        (rx_desc_t'(fetch_ans_descriptor)),
      .desc_rsp_ring_index  (fetch_ans_index),
      .desc_rsp_target      (fetch_ans_target),
      .desc_rsp_status      (fetch_ans_status),
      .desc_rsp_count       (fetch_ans_count),
      .dma_req_valid        (rx_dma_valid[p]),
      .dma_req_ready        (rx_dma_ready[p]),
      .dma_req              (rx_dma_req[p]),
      .dma_done_valid       (rx_dma_done_valid[p]),
      .dma_done             (rx_dma_done[p]),
      .cpl_valid            (rx_cpl_valid[p]),
      .cpl_ready            (rx_cpl_ready[p]),
      .cpl_queue            (rx_cpl_queue[p]),
      .cpl_target           (rx_cpl_target[p]),
      .cpl_ring_index       (rx_cpl_ring_index[p]),
      .cpl_length           (rx_cpl_length[p]),
      .cpl_checksum         (rx_cpl_checksum[p]),
      .cpl_hash             (rx_cpl_hash[p]),
      .cpl_timestamp        (rx_cpl_timestamp[p]),
      .cpl_status           (rx_cpl_status[p]),
      .count_frame          (count_frame[p]),
      .count_bytes          (count_bytes[p]),
      .count_drop_fcs       (count_drop_fcs[p]),
      .count_drop_no_buffer (count_drop_no_buffer[p]),
      .count_drop_queue     (count_drop_queue[p]),
      .restart_busy         (rx_restart_busy[p])
    );

    // Receive clock domain reset, asserted when the PHY clock stops
    logic eth_rx_rst_n;
    logic rx_clock_present;
    logic rx_in_reset;

    lnic_reset_sync eth_rx_reset (
      .clk    (rgmii_rxc[p]),
      .arst_n (mac_rst_n && rx_clock_present),
      .rst_n  (eth_rx_rst_n)
    );

    // MAC
    logic        stat_rx_frame;
    logic [10:0] stat_rx_bytes;
    logic        stat_rx_fcs_error;

    lnic_rgmii_mac mac (
      .clk               (clk),
      .rst_n             (mac_rst_n),
      .eth_tx_clk        (eth_tx_clk),
      .eth_tx_rst_n      (mac_eth_tx_rst_n),
      .eth_rx_clk        (rgmii_rxc[p]),
      .eth_rx_rst_n      (eth_rx_rst_n),
      .tx_valid          (tx_valid),
      .tx_ready          (tx_ready),
      .tx_data           (tx_data),
      .tx_first          (tx_first),
      .tx_last           (tx_last),
      .tx_bytes          (tx_bytes),
      .tx_set            (tx_set),
      .tx_tag            (tx_tag),
      .tx_resend         (tx_resend),
      .txd_valid         (txd_valid),
      .txd_tag           (txd_tag),
      .txd_status        (txd_status),
      .txd_timestamp     (txd_timestamp),
      .rx_valid          (rx_valid),
      .rx_ready          (rx_ready),
      .rx_data           (rx_data),
      .rx_first          (rx_first),
      .rx_last           (rx_last),
      .rx_bytes          (rx_bytes),
      .rx_status         (rx_status),
      .rx_timestamp      (rx_timestamp),
      .gate_open         (gate_open_eth[p]),
      .time_ns           (time_ns[31:0]),
      .tx_enable         (mac_tx_enable[p]),
      .rx_enable         (mac_rx_enable[p]),
      .rx_delay          (rx_delay[p]),
      .rx_clock_present  (rx_clock_present),
      .rx_in_reset       (rx_in_reset),
      .stat_tx_frame     (stat_tx_frame[p]),
      .stat_tx_bytes     (stat_tx_bytes[p]),
      .stat_tx_error     (stat_tx_error[p]),
      .stat_rx_frame     (stat_rx_frame),
      .stat_rx_bytes     (stat_rx_bytes),
      .stat_rx_fcs_error (stat_rx_fcs_error),
      .rgmii_txc         (rgmii_txc[p]),
      .rgmii_tx_ctl      (rgmii_tx_ctl[p]),
      .rgmii_txd         (rgmii_txd[4*p +: 4]),
      .rgmii_rx_ctl      (rgmii_rx_ctl[p]),
      .rgmii_rxd         (rgmii_rxd[4*p +: 4])
    );

    assign mac_status[p] = {rx_in_reset, rx_clock_present};

  end

  // Cold restart work. The link stays out of ACTIVE until every unit that the cold restart
  // starts has been idle for 15 cycles, which covers the hand-overs between them.
  logic       restart_busy;
  logic [3:0] restart_quiet;

  always_ff @(posedge clk or negedge glue_rst_n) begin
    if (!glue_rst_n) begin
      restart_busy  <= 1'b1;
      restart_quiet <= '0;
      restart_done  <= 1'b0;
    end else begin
      restart_busy  <= qm_sweep_busy || cpl_writer_busy || event_writer_busy || err_valid || aev_valid
                    || |tx_restart_busy || |rx_restart_busy;
      restart_quiet <= restart_busy ? 4'd0 : restart_quiet + 4'(restart_quiet != '1);
      restart_done  <= restart_quiet == '1;
    end
  end

endmodule
