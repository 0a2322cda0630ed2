// Queue managers and their arbiters

module lnic_qm_block
  import lnic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cold_restart,
  output logic                          sweep_done,
  output logic                          sweep_busy,

  // Register decoder
  input  logic [4:0]                    reg_req_valid,
  output logic [4:0]                    reg_req_ready,
  input  qm_request_t                   reg_req,
  output logic [4:0]                    reg_rsp_valid,
  output qm_response_t [4:0]            reg_rsp,

  // Descriptor fetch
  input  logic                          txq_fetch_req_valid,
  output logic                          txq_fetch_req_ready,
  input  qm_request_t                   txq_fetch_req,
  output logic                          txq_fetch_rsp_valid,
  output qm_response_t                  txq_fetch_rsp,
  input  logic                          rxq_fetch_req_valid,
  output logic                          rxq_fetch_req_ready,
  input  qm_request_t                   rxq_fetch_req,
  output logic                          rxq_fetch_rsp_valid,
  output qm_response_t                  rxq_fetch_rsp,

  // Completion writer
  input  logic                          txq_cpl_req_valid,
  output logic                          txq_cpl_req_ready,
  input  qm_request_t                   txq_cpl_req,
  input  logic                          rxq_cpl_req_valid,
  output logic                          rxq_cpl_req_ready,
  input  qm_request_t                   rxq_cpl_req,
  input  logic                          txcq_req_valid,
  output logic                          txcq_req_ready,
  input  qm_request_t                   txcq_req,
  output logic                          txcq_rsp_valid,
  output qm_response_t                  txcq_rsp,
  input  logic                          rxcq_req_valid,
  output logic                          rxcq_req_ready,
  input  qm_request_t                   rxcq_req,
  output logic                          rxcq_rsp_valid,
  output qm_response_t                  rxcq_rsp,

  // Event writer
  input  logic                          eq_req_valid,
  output logic                          eq_req_ready,
  input  qm_request_t                   eq_req,
  output logic                          eq_rsp_valid,
  output qm_response_t                  eq_rsp,

  // Schedulers
  input  logic [PORTS-1:0]              sched_req_valid,
  output logic [PORTS-1:0]              sched_req_ready,
  input  qm_request_t [PORTS-1:0]       sched_req,

  output logic                          active_valid,
  output active_update_t                active_update,

  input  logic [31:0]                   ecc_inject,
  output logic                          ecc_inject_done,
  output logic [4:0]                    ecc_single,
  output logic [4:0]                    ecc_double,
  output logic [4:0][11:0]              ecc_queue
);

  localparam int TXQ_CLIENTS = 3 + PORTS;

  logic [4:0] done;
  logic [4:0] inject_done;
  logic [4:0] manager_valid;
  logic [4:0] manager_ready;

  // Open every port together once all five memories are cleared. The
  // levels are registered, so that every output leaves from a flop. A
  // manager refuses requests only while it sweeps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done      <= 1'b0;
      sweep_busy      <= 1'b1;
      ecc_inject_done <= 1'b0;
    end else begin
      sweep_done      <= &done;
      sweep_busy      <= !(&manager_ready);
      ecc_inject_done <= |inject_done;
    end
  end

  // Transmit queues: register decoder, descriptor fetch, completion writer, schedulers
  logic [TXQ_CLIENTS-1:0]        txq_valid;
  logic [TXQ_CLIENTS-1:0]        txq_ready;
  qm_request_t [TXQ_CLIENTS-1:0] txq_request;
  qm_request_t                   txq_chosen;
  logic [TXQ_CLIENTS-1:0]        txq_client;
  qm_response_t                  txq_response;

  // Completions and scheduler reads get no answer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TXQ_CLIENTS-1:0]        txq_answer;
  logic [2:0]                    rxq_answer;
  /* verilator lint_on UNUSEDSIGNAL */

  assign txq_valid   = {sched_req_valid, txq_cpl_req_valid, txq_fetch_req_valid, reg_req_valid[QM_TXQ]};
  assign txq_request = {sched_req, txq_cpl_req, txq_fetch_req, reg_req};

  assign reg_req_ready[QM_TXQ] = txq_ready[0];
  assign txq_fetch_req_ready   = txq_ready[1];
  assign txq_cpl_req_ready     = txq_ready[2];
  assign sched_req_ready       = txq_ready[TXQ_CLIENTS-1:3];

  lnic_qm_arbiter #(.CLIENTS(TXQ_CLIENTS)) txq_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (txq_valid),
    .req_ready  (txq_ready),
    .req        (txq_request),
    .out_valid  (manager_valid[QM_TXQ]),
    .out_ready  (manager_ready[QM_TXQ] && sweep_done),
    .out_req    (txq_chosen),
    .out_client (txq_client)
  );

  lnic_qm #(.KIND(QM_TXQ), .DEPTH(TXQ_COUNT), .CLIENTS(TXQ_CLIENTS)) txq_manager (
    .clk             (clk),
    .rst_n           (rst_n),
    .cold_restart    (cold_restart),
    .sweep_done      (done[QM_TXQ]),
    .req_valid       (manager_valid[QM_TXQ] && sweep_done),
    .req_ready       (manager_ready[QM_TXQ]),
    .req             (txq_chosen),
    .req_client      (txq_client),
    .rsp_valid       (txq_answer),
    .rsp             (txq_response),
    .active_valid    (active_valid),
    .active_update   (active_update),
    .ecc_inject      (ecc_inject),
    .ecc_inject_done (inject_done[QM_TXQ]),
    .ecc_single      (ecc_single[QM_TXQ]),
    .ecc_double      (ecc_double[QM_TXQ]),
    .ecc_queue       (ecc_queue[QM_TXQ])
  );

  assign reg_rsp_valid[QM_TXQ] = txq_answer[0];
  assign reg_rsp[QM_TXQ]       = txq_response;
  assign txq_fetch_rsp_valid   = txq_answer[1];
  assign txq_fetch_rsp         = txq_response;

  // Receive queues: register decoder, descriptor fetch, completion writer
  logic [2:0]        rxq_ready;
  qm_request_t       rxq_chosen;
  logic [2:0]        rxq_client;
  qm_response_t      rxq_response;

  assign reg_req_ready[QM_RXQ] = rxq_ready[0];
  assign rxq_fetch_req_ready   = rxq_ready[1];
  assign rxq_cpl_req_ready     = rxq_ready[2];

  lnic_qm_arbiter #(.CLIENTS(3)) rxq_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  ({rxq_cpl_req_valid, rxq_fetch_req_valid, reg_req_valid[QM_RXQ]}),
    .req_ready  (rxq_ready),
    .req        ({rxq_cpl_req, rxq_fetch_req, reg_req}),
    .out_valid  (manager_valid[QM_RXQ]),
    .out_ready  (manager_ready[QM_RXQ] && sweep_done),
    .out_req    (rxq_chosen),
    .out_client (rxq_client)
  );

  lnic_qm #(.KIND(QM_RXQ), .DEPTH(RXQ_COUNT), .CLIENTS(3)) rxq_manager (
    .clk             (clk),
    .rst_n           (rst_n),
    .cold_restart    (cold_restart),
    .sweep_done      (done[QM_RXQ]),
    .req_valid       (manager_valid[QM_RXQ] && sweep_done),
    .req_ready       (manager_ready[QM_RXQ]),
    .req             (rxq_chosen),
    .req_client      (rxq_client),
    .rsp_valid       (rxq_answer),
    .rsp             (rxq_response),
    .active_valid    (),
    .active_update   (),
    .ecc_inject      (ecc_inject),
    .ecc_inject_done (inject_done[QM_RXQ]),
    .ecc_single      (ecc_single[QM_RXQ]),
    .ecc_double      (ecc_double[QM_RXQ]),
    .ecc_queue       (ecc_queue[QM_RXQ])
  );

  assign reg_rsp_valid[QM_RXQ] = rxq_answer[0];
  assign reg_rsp[QM_RXQ]       = rxq_response;
  assign rxq_fetch_rsp_valid   = rxq_answer[1];
  assign rxq_fetch_rsp         = rxq_response;

  // Completion and event queues: register decoder and one writer each
  logic [2:0][1:0]         notify_valid;
  logic [2:0][1:0]         notify_ready;
  qm_request_t [2:0][1:0]  notify_request;
  qm_request_t [2:0]       notify_chosen;
  logic [2:0][1:0]         notify_client;
  logic [2:0][1:0]         notify_answer;
  qm_response_t [2:0]      notify_response;

  assign notify_valid[0]   = {txcq_req_valid, reg_req_valid[QM_TXCQ]};
  assign notify_valid[1]   = {rxcq_req_valid, reg_req_valid[QM_RXCQ]};
  assign notify_valid[2]   = {eq_req_valid, reg_req_valid[QM_EQ]};
  assign notify_request[0] = {txcq_req, reg_req};
  assign notify_request[1] = {rxcq_req, reg_req};
  assign notify_request[2] = {eq_req, reg_req};

  assign reg_req_ready[QM_TXCQ] = notify_ready[0][0];
  assign reg_req_ready[QM_RXCQ] = notify_ready[1][0];
  assign reg_req_ready[QM_EQ]   = notify_ready[2][0];
  assign txcq_req_ready         = notify_ready[0][1];
  assign rxcq_req_ready         = notify_ready[1][1];
  assign eq_req_ready           = notify_ready[2][1];

  localparam qm_id_e NOTIFY_KIND  [3] = '{QM_TXCQ, QM_RXCQ, QM_EQ};
  localparam int     NOTIFY_DEPTH [3] = '{TXCQ_COUNT, RXCQ_COUNT, EQ_MEM_DEPTH};

  for (genvar n = 0; n < 3; n++) begin : g_notify
    localparam int M = int'(NOTIFY_KIND[n]);

    lnic_qm_arbiter #(.CLIENTS(2)) arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (notify_valid[n]),
      .req_ready  (notify_ready[n]),
      .req        (notify_request[n]),
      .out_valid  (manager_valid[M]),
      .out_ready  (manager_ready[M] && sweep_done),
      .out_req    (notify_chosen[n]),
      .out_client (notify_client[n])
    );

    lnic_qm #(.KIND(NOTIFY_KIND[n]), .DEPTH(NOTIFY_DEPTH[n]), .CLIENTS(2)) manager (
      .clk             (clk),
      .rst_n           (rst_n),
      .cold_restart    (cold_restart),
      .sweep_done      (done[M]),
      .req_valid       (manager_valid[M] && sweep_done),
      .req_ready       (manager_ready[M]),
      .req             (notify_chosen[n]),
      .req_client      (notify_client[n]),
      .rsp_valid       (notify_answer[n]),
      .rsp             (notify_response[n]),
      .active_valid    (),
      .active_update   (),
      .ecc_inject      (ecc_inject),
      .ecc_inject_done (inject_done[M]),
      .ecc_single      (ecc_single[M]),
      .ecc_double      (ecc_double[M]),
      .ecc_queue       (ecc_queue[M])
    );

    assign reg_rsp_valid[M] = notify_answer[n][0];
    assign reg_rsp[M]       = notify_response[n];
  end

  assign txcq_rsp_valid = notify_answer[0][1];
  assign txcq_rsp       = notify_response[0];
  assign rxcq_rsp_valid = notify_answer[1][1];
  assign rxcq_rsp       = notify_response[1];
  assign eq_rsp_valid   = notify_answer[2][1];
  assign eq_rsp         = notify_response[2];

endmodule
