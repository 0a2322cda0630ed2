// Descriptor fetch

module lnic_desc_fetch
  import lnic_pkg::*;
#(
  parameter int REQUESTERS    = 2 * PORTS,
  parameter int TX_REQUESTERS = PORTS
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                link_active,
  input  logic                                cold_restart,

  input  logic [REQUESTERS-1:0]               req_valid,
  output logic [REQUESTERS-1:0]               req_ready,
  input  logic [REQUESTERS-1:0][TXQ_BITS-1:0] req_queue,
  input  logic [REQUESTERS-1:0][2:0]          req_count,

  output logic [REQUESTERS-1:0]               ans_valid,
  output logic [3:0]                          ans_status,
  output logic [2:0]                          ans_count,
  output logic [14:0]                         ans_index,
  output logic [11:0]                         ans_target,
  output logic [127:0]                        ans_descriptor,
  output logic                                ans_last,

  output logic                                txq_req_valid,
  input  logic                                txq_req_ready,
  output qm_request_t                         txq_req,
  input  logic                                txq_rsp_valid,
  input  qm_response_t                        txq_rsp,

  output logic                                rxq_req_valid,
  input  logic                                rxq_req_ready,
  output qm_request_t                         rxq_req,
  input  logic                                rxq_rsp_valid,
  input  qm_response_t                        rxq_rsp,

  output logic                                dma_req_valid,
  input  logic                                dma_req_ready,
  output dma_read_req_t                       dma_req,
  input  logic                                dma_done_valid,
  input  dma_done_t                           dma_done,

  input  logic                                desc_wr_valid,
  input  logic [5:0]                          desc_wr_address,
  input  logic [127:0]                        desc_wr_data
);

  localparam int ID_BITS       = $clog2(REQUESTERS);

  typedef logic [REQUESTERS-1:0] mask_t;

  // Lowest requester at or after a round-robin position, else the lowest one
  function automatic logic [ID_BITS-1:0] pick_from(input mask_t candidates, input logic [ID_BITS-1:0] start);
    logic [ID_BITS-1:0] chosen;
    chosen = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--)
      if (candidates[i]) chosen = ID_BITS'(i);
    for (int i = REQUESTERS - 1; i >= 0; i--)
      if (candidates[i] && ID_BITS'(i) >= start) chosen = ID_BITS'(i);
    return chosen;
  endfunction

  // Leave reset one cycle late so that no request is taken in the release cycle
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // Register the link state and the restart pulse, which come from the far
  // transaction layer. The unit reacts to both one cycle late.
  logic link_seen;
  logic restart_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen    <= 1'b0;
      restart_seen <= 1'b0;
    end else begin
      link_seen    <= link_active;
      restart_seen <= cold_restart;
    end
  end

  // Requester state, one bit each
  mask_t wait_qm;
  mask_t wait_issue;
  mask_t wait_dma;
  mask_t wait_deliver;
  mask_t cancelled;
  mask_t taken;
  mask_t issued;
  mask_t busy;

  assign busy = wait_qm | wait_issue | wait_dma | wait_deliver | taken;

  // Requester context in LUT RAM, one copy per queue manager so that each has its own write port.
  // The DMA read address is kept without bits [3:0], which are zero because ring bases are 16-byte aligned.
  typedef struct packed {
    logic [ADDR_BITS-5:0] host_line;
    logic [2:0]           granted;
  } read_context_t;

  typedef struct packed {
    logic [14:0]          ring_index;
    logic [11:0]          target;
    logic [3:0]           status;
    logic [2:0]           granted;
  } answer_context_t;

  read_context_t   tx_read_context   [16];
  read_context_t   rx_read_context   [16];
  answer_context_t tx_answer_context [16];
  answer_context_t rx_answer_context [16];
  logic [3:0]      read_status       [16];
  mask_t           cancel_answer;

  // Hold each request in its own register. Ready is a flop, low while the
  // requester has a request held or in progress and while the link is down.
  mask_t                               held;
  logic [REQUESTERS-1:0][TXQ_BITS-1:0] held_queue;
  logic [REQUESTERS-1:0][2:0]          held_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++)
      if (req_valid[i] && req_ready[i]) begin
        held_queue[i] <= req_queue[i];
        held_count[i] <= req_count[i];
      end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= '0;
      req_ready <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        logic capture;
        capture      = req_valid[i] && req_ready[i];
        held[i]      <= capture || (held[i] && !taken[i]);
        req_ready[i] <= running && link_seen && !restart_seen && !capture && !held[i] && !busy[i];
      end
    end
  end

  // Dequeue arbitration, one port per queue manager, each over its own requesters only
  localparam int RX_REQUESTERS = REQUESTERS - TX_REQUESTERS;
  localparam int SIDE          = (TX_REQUESTERS > RX_REQUESTERS) ? TX_REQUESTERS : RX_REQUESTERS;
  localparam int SIDE_BITS     = $clog2(SIDE);

  typedef logic [SIDE-1:0] side_mask_t;

  function automatic logic [SIDE_BITS-1:0] pick_side(input side_mask_t candidates, input logic [SIDE_BITS-1:0] start);
    logic [SIDE_BITS-1:0] chosen;
    chosen = '0;
    for (int i = SIDE - 1; i >= 0; i--)
      if (candidates[i]) chosen = SIDE_BITS'(i);
    for (int i = SIDE - 1; i >= 0; i--)
      if (candidates[i] && SIDE_BITS'(i) >= start) chosen = SIDE_BITS'(i);
    return chosen;
  endfunction

  side_mask_t           tx_candidates;
  side_mask_t           rx_candidates;
  logic                 tx_take;
  logic                 rx_take;
  logic [SIDE_BITS-1:0] tx_local;
  logic [SIDE_BITS-1:0] rx_local;
  logic [SIDE_BITS-1:0] tx_start;
  logic [SIDE_BITS-1:0] rx_start;
  logic [ID_BITS-1:0]   tx_pick;
  logic [ID_BITS-1:0]   rx_pick;

  // A request taken last cycle is still held for that cycle, so it is masked
  always_comb begin
    tx_candidates = '0;
    rx_candidates = '0;
    for (int i = 0; i < TX_REQUESTERS; i++)
      tx_candidates[i] = held[i] && !taken[i];
    for (int i = 0; i < RX_REQUESTERS; i++)
      rx_candidates[i] = held[TX_REQUESTERS + i] && !taken[TX_REQUESTERS + i];
  end

  // The queue managers' ready meets only the final gate of each take, which
  // drives the request register and a taken flag. The requester state
  // follows the flag a cycle later.
  logic tx_go;
  logic rx_go;

  assign tx_local = pick_side(tx_candidates, tx_start);
  assign rx_local = pick_side(rx_candidates, rx_start);
  assign tx_pick  = ID_BITS'(tx_local);
  assign rx_pick  = ID_BITS'(TX_REQUESTERS) + ID_BITS'(rx_local);
  assign tx_go    = running && |tx_candidates;
  assign rx_go    = running && |rx_candidates;
  assign tx_take  = tx_go && link_seen && !restart_seen && (!txq_req_valid || txq_req_ready);
  assign rx_take  = rx_go && link_seen && !restart_seen && (!rxq_req_valid || rxq_req_ready);

  // Pick each side's request fields with a mux over that side only
  logic [TXQ_BITS-1:0] tx_queue;
  logic [2:0]          tx_count;
  logic [RXQ_BITS-1:0] rx_queue;
  logic [2:0]          rx_count;

  always_comb begin
    tx_queue = '0;
    tx_count = '0;
    rx_queue = '0;
    rx_count = '0;
    for (int i = 0; i < TX_REQUESTERS; i++)
      if (tx_local == SIDE_BITS'(i)) begin
        tx_queue = held_queue[i];
        tx_count = held_count[i];
      end
    for (int i = 0; i < RX_REQUESTERS; i++)
      if (rx_local == SIDE_BITS'(i)) begin
        rx_queue = held_queue[TX_REQUESTERS + i][RXQ_BITS-1:0];
        rx_count = held_count[TX_REQUESTERS + i];
      end
  end

  function automatic qm_request_t dequeue(input logic [TXQ_BITS-1:0] queue, input logic [2:0] count,
                                          input logic [ID_BITS-1:0] id);
    qm_request_t request;
    request           = '0;
    request.op        = QOP_DEQUEUE;
    request.queue     = queue;
    request.count     = count;
    request.requester = 8'(id);
    return request;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_req_valid <= 1'b0;
      rxq_req_valid <= 1'b0;
      txq_req       <= '0;
      rxq_req       <= '0;
      tx_start      <= '0;
      rx_start      <= '0;
      taken         <= '0;
    end else begin
      if (txq_req_ready) txq_req_valid <= 1'b0;
      if (rxq_req_ready) rxq_req_valid <= 1'b0;

      for (int i = 0; i < REQUESTERS; i++)
        taken[i] <= (tx_take && tx_pick == ID_BITS'(i)) || (rx_take && rx_pick == ID_BITS'(i));

      if (tx_take) begin
        txq_req_valid <= 1'b1;
        txq_req       <= dequeue(tx_queue, tx_count, tx_pick);
        tx_start      <= (tx_local == SIDE_BITS'(TX_REQUESTERS - 1)) ? '0 : tx_local + 1'b1;
      end

      // Receive rings have at most 1,024 queues, so the upper index bits are dropped
      if (rx_take) begin
        rxq_req_valid <= 1'b1;
        rxq_req       <= dequeue(TXQ_BITS'(rx_queue), rx_count, rx_pick);
        rx_start      <= (rx_local == SIDE_BITS'(RX_REQUESTERS - 1)) ? '0 : rx_local + 1'b1;
      end
    end
  end

  // DMA read issue. As for the dequeues, the DMA ready meets only the final
  // gate, and the issued flag moves the requester on a cycle later.
  mask_t              issue_candidates;
  logic               issue_go;
  logic               issue_take;
  logic [ID_BITS-1:0] issue_pick;
  logic [ID_BITS-1:0] issue_start;
  read_context_t      issue_context;

  assign issue_candidates = wait_issue & ~cancelled & ~issued;
  assign issue_pick       = pick_from(issue_candidates, issue_start);
  assign issue_go         = running && |issue_candidates;
  assign issue_take       = issue_go && link_seen && !restart_seen && (!dma_req_valid || dma_req_ready);
  assign issue_context    = (int'(issue_pick) < TX_REQUESTERS) ? tx_read_context[4'(issue_pick)]
                                                               : rx_read_context[4'(issue_pick)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_req_valid <= 1'b0;
      dma_req       <= '0;
      issue_start   <= '0;
      issued        <= '0;
    end else begin
      if (dma_req_ready) dma_req_valid <= 1'b0;

      for (int i = 0; i < REQUESTERS; i++)
        issued[i] <= issue_take && issue_pick == ID_BITS'(i);

      if (issue_take) begin
        dma_req_valid          <= 1'b1;
        dma_req.host_address   <= {issue_context.host_line, 4'd0};
        dma_req.length         <= 11'({issue_context.granted, 4'd0});
        dma_req.dest           <= DMA_DEST_DESC;
        dma_req.buffer_address <= BUF_ADDR_BITS'({issue_pick, 6'd0});
        dma_req.requester      <= 8'(issue_pick);
        issue_start            <= (issue_pick == ID_BITS'(REQUESTERS - 1)) ? '0 : issue_pick + 1'b1;
      end
    end
  end

  // Dequeue answers carry the consumer pointer before the dequeue and the granted count.
  // Transmit and receive requesters are disjoint, so both answers are taken in the same cycle.
  // Register them and the DMA done as they arrive, because they come from far units.
  logic         [1:0] answer_valid;
  qm_response_t [1:0] answer;
  logic               done_valid;
  dma_done_t          done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= '0;
      done_valid   <= 1'b0;
    end else begin
      answer_valid <= {rxq_rsp_valid, txq_rsp_valid};
      done_valid   <= dma_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer <= {rxq_rsp, txq_rsp};
    done   <= dma_done;
  end

  function automatic logic [14:0] ring_position(input logic [14:0] pointer, input logic [3:0] log_size);
    return pointer & 15'((16'd1 << log_size) - 16'd1);
  endfunction

  function automatic int source_of(input int requester);
    return requester < TX_REQUESTERS ? 0 : 1;
  endfunction

  logic [1:0][14:0]          answer_index;
  logic [1:0][ADDR_BITS-5:0] answer_line;
  logic [1:0][2:0]           answer_granted;

  always_comb begin
    for (int source = 0; source < 2; source++) begin
      answer_index[source]   = ring_position(answer[source].pointer[14:0], answer[source].log_size);
      answer_line[source]    = answer[source].base[ADDR_BITS-1:4] + (ADDR_BITS - 4)'(answer_index[source]);
      answer_granted[source] = (answer[source].status == ST_OK) ? answer[source].count : 3'd0;
    end
  end

  // Store each answer in its own queue manager's context
  always_ff @(posedge clk) begin
    if (answer_valid[0]) begin
      tx_read_context[answer[0].requester[3:0]]   <= '{host_line: answer_line[0], granted: answer_granted[0]};
      tx_answer_context[answer[0].requester[3:0]] <= '{ring_index: answer_index[0], target: answer[0].target,
                                                       status: answer[0].status, granted: answer_granted[0]};
    end
    if (answer_valid[1]) begin
      rx_read_context[answer[1].requester[3:0]]   <= '{host_line: answer_line[1], granted: answer_granted[1]};
      rx_answer_context[answer[1].requester[3:0]] <= '{ring_index: answer_index[1], target: answer[1].target,
                                                       status: answer[1].status, granted: answer_granted[1]};
    end
    if (done_valid)
      read_status[done.requester[3:0]] <= done.status;
  end

  // Delivery of answers to requesters
  mask_t              deliver_candidates;
  logic               deliver_busy;
  logic [ID_BITS-1:0] deliver_id;
  logic [2:0]         deliver_beat;
  logic [2:0]         deliver_beats;
  logic               deliver_start;
  logic [ID_BITS-1:0] deliver_pick;
  logic               deliver_end;
  answer_context_t    deliver_context;
  logic [3:0]         deliver_status;

  assign deliver_candidates = wait_deliver;
  assign deliver_pick       = pick_from(deliver_candidates, '0);
  assign deliver_start      = !deliver_busy && |deliver_candidates;
  assign deliver_context    = (int'(deliver_id) < TX_REQUESTERS) ? tx_answer_context[4'(deliver_id)]
                                                                 : rx_answer_context[4'(deliver_id)];
  assign deliver_beats      = (deliver_context.granted == 3'd0) ? 3'd1 : deliver_context.granted;
  assign deliver_end        = deliver_busy && deliver_beat + 1'b1 >= deliver_beats;

  // Nothing dequeued: the queue manager's status; descriptors dequeued: the read's status
  always_comb begin
    if (cancel_answer[deliver_id])
      deliver_status = ST_CANCELLED;
    else if (deliver_context.granted == 3'd0)
      deliver_status = deliver_context.status;
    else
      deliver_status = read_status[4'(deliver_id)];
  end

  // Requester state updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_qm       <= '0;
      wait_issue    <= '0;
      wait_dma      <= '0;
      wait_deliver  <= '0;
      cancelled     <= '0;
      cancel_answer <= '0;
    end else begin
      // Mark the dequeues sent last cycle
      wait_qm <= wait_qm | taken;

      // Take the dequeue answers, each context from its own queue manager
      for (int i = 0; i < REQUESTERS; i++) begin
        if (answer_valid[source_of(i)] && answer[source_of(i)].requester == 8'(i)) begin
          wait_qm[i] <= 1'b0;
          if (cancelled[i]) begin
            cancel_answer[i] <= 1'b1;
            wait_deliver[i]  <= 1'b1;
          end else if (answer_granted[source_of(i)] == 3'd0) begin
            cancel_answer[i] <= 1'b0;
            wait_deliver[i]  <= 1'b1;
          end else begin
            wait_issue[i] <= 1'b1;
          end
        end
      end

      for (int i = 0; i < REQUESTERS; i++)
        if (issued[i]) begin
          wait_issue[i] <= 1'b0;
          wait_dma[i]   <= 1'b1;
        end

      // Take a DMA done
      for (int i = 0; i < REQUESTERS; i++)
        if (done_valid && done.requester == 8'(i)) begin
          wait_dma[i]      <= 1'b0;
          wait_deliver[i]  <= 1'b1;
          cancel_answer[i] <= cancelled[i];
        end

      if (deliver_end)
        wait_deliver[deliver_id] <= 1'b0;

      // Cancel every job that has not reached the DMA engine
      for (int i = 0; i < REQUESTERS; i++)
        if (wait_issue[i] && cancelled[i] && !issued[i]) begin
          wait_issue[i]    <= 1'b0;
          wait_deliver[i]  <= 1'b1;
          cancel_answer[i] <= 1'b1;
        end

      if (restart_seen)
        cancelled <= (cancelled | busy) & ~(deliver_end ? mask_t'(1) << deliver_id : '0);
      else if (deliver_end)
        cancelled[deliver_id] <= 1'b0;
    end
  end

  // Descriptor store, one 16-byte entry per descriptor, four entries per requester.
  // An entry is read only after its requester's DMA done, so a read never meets
  // a write to the same entry. no_rw_check drops the collision bypass that Yosys
  // would otherwise build around the EBR.
  (* ram_style = "block", no_rw_check *) logic [127:0] store [64];
  logic [5:0]   store_read_address;
  logic [127:0] store_read_data;

  always_ff @(posedge clk) begin
    if (desc_wr_valid)
      store[desc_wr_address] <= desc_wr_data;
  end

  assign store_read_address = {4'(deliver_id), 2'(deliver_beat)};

  always_ff @(posedge clk) begin
    store_read_data <= store[store_read_address];
  end

  // Beats: one per dequeued descriptor, or a single beat when nothing was dequeued
  mask_t       beat_valid;
  logic [3:0]  beat_status;
  logic [2:0]  beat_count;
  logic [14:0] beat_index;
  logic [11:0] beat_target;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_busy <= 1'b0;
      deliver_id   <= '0;
      deliver_beat <= '0;
      beat_valid   <= '0;
    end else begin
      beat_valid <= '0;
      if (deliver_start) begin
        deliver_busy <= 1'b1;
        deliver_id   <= deliver_pick;
        deliver_beat <= '0;
      end else if (deliver_busy) begin
        beat_valid[deliver_id] <= 1'b1;
        deliver_beat           <= deliver_beat + 1'b1;
        if (deliver_end)
          deliver_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_status <= deliver_status;
    beat_count  <= deliver_context.granted;
    beat_index  <= deliver_context.ring_index + 15'(deliver_beat);
    beat_target <= deliver_context.target;
    beat_last   <= deliver_end;
  end

  // Drive the answer bus from flops, the descriptor included, because the
  // requesters are spread over the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ans_valid <= '0;
      ans_last  <= 1'b0;
    end else begin
      ans_valid <= beat_valid;
      ans_last  <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    ans_status     <= beat_status;
    ans_count      <= beat_count;
    ans_index      <= beat_index;
    ans_target     <= beat_target;
    ans_descriptor <= store_read_data;
  end

endmodule
