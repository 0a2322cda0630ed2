// Host link: link layer and transaction layer

module lnic_host_link
  import lnic_pkg::*;
#(
  parameter int TRAIN_HOLD = 4096
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sweep_done,
  input  logic                       restart_done,

  // Physical layer
  input  logic                       rx_flit_valid,
  input  flit_t                      rx_flit,
  output logic                       tx_flit_valid,
  input  logic                       tx_flit_ready,
  output flit_t                      tx_flit,
  output logic                       tx_training,
  output logic                       train_start,
  input  logic                       phy_up,
  input  logic                       phy_lost,
  input  logic                       rx_clock_alive,

  // Register bus
  output logic                       reg_req_valid,
  input  logic                       reg_req_ready,
  output reg_request_t               reg_req,
  input  logic                       reg_rsp_valid,
  input  reg_response_t              reg_rsp,

  // DMA reads
  input  logic                       rd_req_valid,
  output logic                       rd_req_ready,
  input  logic [TAG_INDEX_BITS-1:0]  rd_req_tag,
  input  logic [ADDR_BITS-1:0]       rd_req_address,
  input  logic [7:0]                 rd_req_length_m1,
  output logic                       cpl_valid,
  output logic [TAG_INDEX_BITS-1:0]  cpl_tag,
  output logic [3:0]                 cpl_status,
  output logic [127:0]               cpl_data,
  output logic                       cpl_first,
  output logic                       cpl_last,
  output logic [4:0]                 cpl_bytes,

  // DMA writes
  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [ADDR_BITS-1:0]       wr_address,
  input  logic [9:0]                 wr_length,
  input  logic [127:0]               wr_data,
  input  logic                       wr_first,
  input  logic                       wr_last,

  // Short writes and interrupts
  input  logic                       sw_valid,
  output logic                       sw_ready,
  input  short_write_t               sw,
  input  logic                       irq_valid,
  output logic                       irq_ready,
  input  logic [15:0]                irq_vector,

  // State
  output logic                       link_active,
  output logic                       link_down,
  output logic                       cold_restart,
  output logic                       restart_drain,
  output logic                       posted_idle,
  output logic [2:0]                 link_state,
  output logic                       link_epoch,
  output logic [31:0]                crc_errors,
  output logic [31:0]                replays,
  output logic [31:0]                retrains
);

  logic [2:0]                tx_request;
  logic [2:0][3:0]           tx_kind;
  logic [2:0][LEN_BITS-1:0]  tx_length;
  logic [2:0][4:0]           tx_flits;
  logic [2:0][TAG_BITS-1:0]  tx_tag;
  logic [2:0][ADDR_BITS-1:0] tx_address;
  logic [2:0]                tx_grant;
  logic                      tx_data_valid;
  logic                      tx_data_ready;
  flit_t                     tx_data;
  logic                      up_valid;
  logic                      up_first;
  logic                      up_last;
  flit_t                     up_flit;
  logic                      free_valid;
  traffic_class_e            free_class;
  logic [4:0]                free_flits;
  logic                      link_up;
  logic [1:0]                link_lost;
  logic [3:0]                link_cold;
  logic                      link_flush;
  logic                      cold_pulse;
  logic [2:0]                state_now;
  logic                      epoch_now;
  logic [31:0]               crc_errors_now;
  logic [31:0]               replays_now;
  logic [31:0]               retrains_now;

  lnic_link_layer #(.TRAIN_HOLD(TRAIN_HOLD), .DOWN_COPIES(2), .COLD_COPIES(4)) link (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_done     (sweep_done),
    .restart_done   (restart_done),
    .rx_flit_valid  (rx_flit_valid),
    .rx_flit        (rx_flit),
    .tx_flit_valid  (tx_flit_valid),
    .tx_flit_ready  (tx_flit_ready),
    .tx_flit        (tx_flit),
    .tx_training    (tx_training),
    .train_start    (train_start),
    .phy_up         (phy_up),
    .phy_lost       (phy_lost),
    .rx_clock_alive (rx_clock_alive),
    .tx_request     (tx_request),
    .tx_kind        (tx_kind),
    .tx_length      (tx_length),
    .tx_flits       (tx_flits),
    .tx_tag         (tx_tag),
    .tx_address     (tx_address),
    .tx_grant       (tx_grant),
    .tx_data_valid  (tx_data_valid),
    .tx_data_ready  (tx_data_ready),
    .tx_data        (tx_data),
    .up_valid       (up_valid),
    .up_first       (up_first),
    .up_last        (up_last),
    .up_flit        (up_flit),
    .free_valid     (free_valid),
    .free_class     (free_class),
    .free_flits     (free_flits),
    .active         (link_up),
    .link_down      (link_lost),
    .cold_restart   (link_cold),
    .restart_flush  (link_flush),
    .link_state     (state_now),
    .link_epoch     (epoch_now),
    .crc_errors     (crc_errors_now),
    .replays        (replays_now),
    .retrains       (retrains_now)
  );

  assign link_down = link_lost[1];

  lnic_transaction_layer transaction (
    .clk              (clk),
    .rst_n            (rst_n),
    .sweep_done       (sweep_done),
    .link_up          (link_up),
    .link_lost        (link_lost[0]),
    .cold_posted      (link_flush),
    .cold_read        (link_cold[0]),
    .cold_tags        (link_cold[1]),
    .cold_register    (link_cold[2]),
    .cold_state       (link_cold[3]),
    .epoch            (epoch_now),
    .tx_request       (tx_request),
    .tx_kind          (tx_kind),
    .tx_length        (tx_length),
    .tx_flits         (tx_flits),
    .tx_tag           (tx_tag),
    .tx_address       (tx_address),
    .tx_grant         (tx_grant),
    .tx_data_valid    (tx_data_valid),
    .tx_data_ready    (tx_data_ready),
    .tx_data          (tx_data),
    .up_valid         (up_valid),
    .up_first         (up_first),
    .up_last          (up_last),
    .up_flit          (up_flit),
    .free_valid       (free_valid),
    .free_class       (free_class),
    .free_flits       (free_flits),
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
    .cold_restart     (cold_pulse),
    .posted_idle      (posted_idle)
  );

  // Register the cold-restart broadcast at the boundary, a cycle after link_down. It reaches
  // every scheduler and the register file, so its own flop keeps it apart from the link layer.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cold_restart <= 1'b0;
    else        cold_restart <= cold_pulse;

  // Give the DMA engine and descriptor fetch their own copy of the drain after a cold restart
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart_drain <= 1'b0;
    else        restart_drain <= link_flush;

  // Status toward the register decoder leaves from its own flops, a cycle behind the link layer,
  // so the decoder does not share the state flops of the link layer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_state <= '0;
      link_epoch <= 1'b0;
      crc_errors <= '0;
      replays    <= '0;
      retrains   <= '0;
    end else begin
      link_state <= state_now;
      link_epoch <= epoch_now;
      crc_errors <= crc_errors_now;
      replays    <= replays_now;
      retrains   <= retrains_now;
    end

endmodule
