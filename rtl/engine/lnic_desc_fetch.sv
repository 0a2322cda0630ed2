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
  input  logic [7:0]                          desc_wr_address,
  input  logic [127:0]                        desc_wr_data
);

  localparam int ID_BITS   = 4;
  localparam int JOB_SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int JOBS      = 1 << (ID_BITS + SLOT_BITS);

  typedef logic [REQUESTERS-1:0] mask_t;
  typedef logic [ID_BITS-1:0]    id_t;
  typedef logic [SLOT_BITS-1:0]  slot_t;

  // Lowest requester at or after a round-robin position, else the lowest one
  function automatic id_t pick_from(input mask_t candidates, input id_t start);
    id_t chosen;
    chosen = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--)
      if (candidates[i]) chosen = id_t'(i);
    for (int i = REQUESTERS - 1; i >= 0; i--)
      if (candidates[i] && id_t'(i) >= start) chosen = id_t'(i);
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
  logic restart_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen    <= 1'b0;
      restart_seen <= 1'b0;
      restart_late <= 1'b0;
    end else begin
      link_seen    <= link_active;
      restart_seen <= cold_restart;
      restart_late <= restart_seen;
    end
  end

  // A request passes the front (dequeue and read issue) alone, then waits in one of its
  // requester's four job slots for its read. Jobs are answered in the order they entered.
  mask_t held;
  mask_t taken;
  mask_t wait_issue;
  mask_t issued;
  mask_t front;
  mask_t dequeued;
  mask_t rest_due;
  mask_t rest_wait;
  mask_t rest_held;
  mask_t resting;
  mask_t front_cancel;
  mask_t front_reading;
  mask_t rest_blocked;

  // Not used by the unit, but the top-level testbench traces it
  /* verilator lint_off UNUSEDSIGNAL */
  mask_t busy;
  mask_t wait_qm;
  /* verilator lint_on UNUSEDSIGNAL */

  assign busy = front;

  // Job pointers per requester, one bit wider than a slot index so that four jobs can wait
  logic [REQUESTERS-1:0][SLOT_BITS:0] tail;
  logic [REQUESTERS-1:0][SLOT_BITS:0] head;
  logic [REQUESTERS-1:0][SLOT_BITS:0] cancel_end;
  mask_t                              cancelling;
  logic [REQUESTERS-1:0][1:0]         first_part;
  logic [REQUESTERS-1:0][1:0]         rest_slot;

  // Answer delivery
  /* verilator lint_off UNUSEDSIGNAL */
  mask_t              wait_dma;
  /* verilator lint_on UNUSEDSIGNAL */
  mask_t              wait_deliver;
  mask_t              deliver_candidates;
  logic               deliver_busy;
  logic [1:0]         deliver_load;
  id_t                deliver_id;
  slot_t              deliver_slot;
  logic               deliver_cancel;
  logic               deliver_split;
  logic [2:0]         deliver_beat;
  logic [2:0]         deliver_beats;
  logic [2:0]         deliver_total;
  logic               deliver_start;
  id_t                deliver_pick;
  logic               deliver_end;
  logic [2:0]         deliver_rest_granted;
  logic [3:0]         deliver_status;
  logic [14:0]        deliver_index;

  // Job codes carry the requester in bits [3:0], the slot in [5:4] and the second part of a
  // split in bit 7, through the queue managers and the DMA engine
  function automatic logic [7:0] job_code(input id_t id, input slot_t slot, input logic second);
    return {second, 1'b0, slot, id};
  endfunction

  // One read flag per job. A second read of a job is issued only after the first is done.
  logic [JOBS-1:0] job_read;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      front_cancel[i]  = cancelling[i] && cancel_end[i] - tail[i] == 3'd1;
      front_reading[i] = job_read[{id_t'(i), slot_t'(tail[i])}];
    end
  end

  // Contexts, one copy per queue manager so that each has its own write port. The DMA read
  // address is kept without bits [3:0], which are zero because ring bases are 16-byte aligned.
  typedef struct packed {
    logic [ADDR_BITS-5:0] host_line;
    logic [2:0]           granted;
    logic [1:0]           offset;
    logic [1:0]           slot;
    logic                 second;
  } read_context_t;

  typedef struct packed {
    logic [14:0]          ring_index;
    logic [11:0]          target;
    logic [3:0]           status;
    logic [2:0]           granted;
  } answer_context_t;

  // Only receive requests are split at the ring end. The second part starts where the queue manager
  // left the ring, which is not always index 0, because another port can dequeue the same queue in
  // between. Its context is kept per requester, so a requester splits one job at a time.
  typedef struct packed {
    logic [14:0]          ring_index;
    logic [2:0]           granted;
  } rest_context_t;

  read_context_t   tx_read_context   [16];
  read_context_t   rx_read_context   [16];
  rest_context_t   rx_rest_context   [16];
  logic [3:0]      read_status       [JOBS];

  // Keep the answer contexts in block RAM, because they are read only when a job is answered.
  // Bits [2:0] of the requester index tell the six requesters of a side apart. A job's entry is
  // written only while the job is in the front, and the read output is not used then.
  (* ram_style = "block", no_rw_check *) answer_context_t tx_answer_context [32];
  (* ram_style = "block", no_rw_check *) answer_context_t rx_answer_context [32];

  // Hold each request in its own register. Ready is a flop, low while the requester has a
  // request in the front, while its next job slot is taken and while the link is down.
  logic [REQUESTERS-1:0][TXQ_BITS-1:0] held_queue;
  logic [REQUESTERS-1:0][2:0]          held_count;
  mask_t                               rest_start;
  logic [REQUESTERS-1:0][2:0]          rest_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++)
      if (req_valid[i] && req_ready[i]) begin
        held_queue[i] <= req_queue[i];
        held_count[i] <= req_count[i];
      end else if (rest_start[i]) begin
        held_count[i] <= rest_count[i];
      end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= '0;
      req_ready <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        logic capture;
        logic slot_free;
        capture      = req_valid[i] && req_ready[i];
        slot_free    = tail[i] - head[i] != 3'(JOB_SLOTS);
        held[i]      <= capture || rest_start[i] || (held[i] && !taken[i] && !(resting[i] && front_cancel[i]));
        req_ready[i] <= running && link_seen && !restart_seen && !capture && !front[i] && slot_free;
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
  id_t                  tx_pick;
  id_t                  rx_pick;

  // A request taken last cycle is still held for that cycle, so it is masked. So is the
  // second part of a split whose job a cold restart has cancelled. That mask is registered to keep
  // the cancel compare off the pick, so no dequeue is taken in the two cycles after a restart is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rest_blocked <= '0;
    else        rest_blocked <= resting & front_cancel;
  end

  always_comb begin
    tx_candidates = '0;
    rx_candidates = '0;
    for (int i = 0; i < TX_REQUESTERS; i++)
      tx_candidates[i] = held[i] && !taken[i] && !rest_blocked[i];
    for (int i = 0; i < RX_REQUESTERS; i++)
      rx_candidates[i] = held[TX_REQUESTERS + i] && !taken[TX_REQUESTERS + i] && !rest_blocked[TX_REQUESTERS + i];
  end

  // The queue managers' ready meets only the final gate of each take, which
  // drives the request register and a taken flag. The requester state
  // follows the flag a cycle later.
  logic tx_go;
  logic rx_go;

  assign tx_local = pick_side(tx_candidates, tx_start);
  assign rx_local = pick_side(rx_candidates, rx_start);
  assign tx_pick  = id_t'(tx_local);
  assign rx_pick  = id_t'(TX_REQUESTERS) + id_t'(rx_local);
  assign tx_go    = running && |tx_candidates;
  assign rx_go    = running && |rx_candidates;
  assign tx_take  = tx_go && link_seen && !restart_seen && !restart_late && (!txq_req_valid || txq_req_ready);
  assign rx_take  = rx_go && link_seen && !restart_seen && !restart_late && (!rxq_req_valid || rxq_req_ready);

  // Pick each side's request fields with a mux over that side only
  logic [TXQ_BITS-1:0] tx_queue;
  logic [2:0]          tx_count;
  logic [7:0]          tx_code;
  logic [RXQ_BITS-1:0] rx_queue;
  logic [2:0]          rx_count;
  logic [7:0]          rx_code;

  always_comb begin
    tx_queue = '0;
    tx_count = '0;
    tx_code  = '0;
    rx_queue = '0;
    rx_count = '0;
    rx_code  = '0;
    for (int i = 0; i < TX_REQUESTERS; i++)
      if (tx_local == SIDE_BITS'(i)) begin
        tx_queue = held_queue[i];
        tx_count = held_count[i];
        tx_code  = job_code(id_t'(i), slot_t'(tail[i]), resting[i]);
      end
    for (int i = 0; i < RX_REQUESTERS; i++)
      if (rx_local == SIDE_BITS'(i)) begin
        rx_queue = held_queue[TX_REQUESTERS + i][RXQ_BITS-1:0];
        rx_count = held_count[TX_REQUESTERS + i];
        rx_code  = job_code(id_t'(TX_REQUESTERS + i), slot_t'(tail[TX_REQUESTERS + i]),
                            resting[TX_REQUESTERS + i]);
      end
  end

  function automatic qm_request_t dequeue(input logic [TXQ_BITS-1:0] queue, input logic [2:0] count,
                                          input logic [7:0] code);
    qm_request_t request;
    request           = '0;
    request.op        = QOP_DEQUEUE;
    request.queue     = queue;
    request.count     = count;
    request.requester = code;
    return request;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_req_valid <= 1'b0;
      rxq_req_valid <= 1'b0;
      tx_start      <= '0;
      rx_start      <= '0;
      taken         <= '0;
    end else begin
      if (txq_req_ready) txq_req_valid <= 1'b0;
      if (rxq_req_ready) rxq_req_valid <= 1'b0;

      for (int i = 0; i < REQUESTERS; i++)
        taken[i] <= (tx_take && tx_pick == id_t'(i)) || (rx_take && rx_pick == id_t'(i));

      if (tx_take) begin
        txq_req_valid <= 1'b1;
        tx_start      <= (tx_local == SIDE_BITS'(TX_REQUESTERS - 1)) ? '0 : tx_local + 1'b1;
      end

      if (rx_take) begin
        rxq_req_valid <= 1'b1;
        rx_start      <= (rx_local == SIDE_BITS'(RX_REQUESTERS - 1)) ? '0 : rx_local + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_take)
      txq_req <= dequeue(tx_queue, tx_count, tx_code);

    // Receive rings have at most 1,024 queues, so the upper index bits are dropped
    if (rx_take)
      rxq_req <= dequeue(TXQ_BITS'(rx_queue), rx_count, rx_code);
  end

  // DMA read issue. As for the dequeues, the DMA ready meets only the final
  // gate, and the issued flag moves the requester on a cycle later.
  mask_t         issue_candidates;
  mask_t         issue_blocked;
  logic          issue_go;
  logic          issue_take;
  id_t           issue_pick;
  id_t           issue_next;
  id_t           issue_start;
  read_context_t issue_context;

  // Register the parts of a job that hold its read back, to keep them off the pick. They lag by
  // one cycle, so no read is issued for two cycles after a restart is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) issue_blocked <= '0;
    else        issue_blocked <= front_cancel | front_reading;
  end

  // Pick a cycle ahead and issue only if the pick is still waiting, which keeps the pick off the
  // context read. A requester just issued is picked again once and then dropped.
  assign issue_candidates = wait_issue & ~issued & ~issue_blocked;
  assign issue_pick       = pick_from(issue_candidates, issue_start);
  assign issue_take       = issue_go && issue_candidates[issue_next] && link_seen && !restart_seen && !restart_late
                         && (!dma_req_valid || dma_req_ready);
  assign issue_context    = (int'(issue_next) < TX_REQUESTERS) ? tx_read_context[issue_next]
                                                               : rx_read_context[issue_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_go   <= 1'b0;
      issue_next <= '0;
    end else begin
      issue_go   <= running && |issue_candidates;
      issue_next <= issue_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_req_valid <= 1'b0;
      issue_start   <= '0;
      issued        <= '0;
    end else begin
      if (dma_req_ready) dma_req_valid <= 1'b0;

      for (int i = 0; i < REQUESTERS; i++)
        issued[i] <= issue_take && issue_next == id_t'(i);

      if (issue_take) begin
        dma_req_valid <= 1'b1;
        issue_start   <= (issue_next == id_t'(REQUESTERS - 1)) ? '0 : issue_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      dma_req.host_address   <= {issue_context.host_line, 4'd0};
      dma_req.length         <= 11'({issue_context.granted, 4'd0});
      dma_req.dest           <= DMA_DEST_DESC;
      dma_req.buffer_address <= BUF_ADDR_BITS'({issue_next, issue_context.slot, issue_context.offset, 4'd0});
      dma_req.requester      <= job_code(issue_next, issue_context.slot, issue_context.second);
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
  logic [1:0]                answer_second;
  logic [1:0][4:0]           answer_slot;
  logic [1:0][1:0]           answer_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]               answer_reach;
  /* verilator lint_on UNUSEDSIGNAL */

  // A first part ends at the ring end when its pointer, with every bit above the ring size set,
  // carries out once the granted count is added
  always_comb begin
    for (int source = 0; source < 2; source++) begin
      answer_index[source]   = ring_position(answer[source].pointer[14:0], answer[source].log_size);
      answer_line[source]    = answer[source].base[ADDR_BITS-1:4] + (ADDR_BITS - 4)'(answer_index[source]);
      answer_granted[source] = (answer[source].status == ST_OK) ? answer[source].count : 3'd0;
      answer_second[source]  = answer[source].requester[7];
      answer_slot[source]    = {answer[source].requester[2:0], answer[source].requester[5:4]};
      answer_offset[source]  = '0;
      for (int i = 0; i < REQUESTERS; i++)
        if (source_of(i) == source && answer[source].requester[3:0] == id_t'(i))
          answer_offset[source] = first_part[i];
    end
    answer_reach = {1'b0, answer[1].pointer[14:0] | ~15'((16'd1 << answer[1].log_size) - 16'd1)}
                 + 16'(answer_granted[1]);
  end

  // Decide on a split a cycle after the answer, which is still before its first read can issue
  logic       split_check;
  logic       split_at_end;
  logic [3:0] split_id;
  logic [2:0] split_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) split_check <= 1'b0;
    else        split_check <= answer_valid[1] && !answer_second[1] && answer_granted[1] != 3'd0;
  end

  always_ff @(posedge clk) begin
    split_at_end  <= answer_reach[15];
    split_id      <= answer[1].requester[3:0];
    split_granted <= answer_granted[1];
  end

  // Store each answer in its own queue manager's context. The second part of a split
  // keeps the first part's index and target and adds its own count.
  always_ff @(posedge clk) begin
    if (answer_valid[0])
      tx_read_context[answer[0].requester[3:0]] <= '{host_line: answer_line[0], granted: answer_granted[0],
                                                     offset: answer_second[0] ? answer_offset[0] : 2'd0,
                                                     slot: answer[0].requester[5:4], second: answer_second[0]};
    if (answer_valid[0] && !answer_second[0])
      tx_answer_context[answer_slot[0]] <= '{ring_index: answer_index[0], target: answer[0].target,
                                            status: answer[0].status, granted: answer_granted[0]};

    if (answer_valid[1])
      rx_read_context[answer[1].requester[3:0]] <= '{host_line: answer_line[1], granted: answer_granted[1],
                                                     offset: answer_second[1] ? answer_offset[1] : 2'd0,
                                                     slot: answer[1].requester[5:4], second: answer_second[1]};
    if (answer_valid[1] && !answer_second[1])
      rx_answer_context[answer_slot[1]] <= '{ring_index: answer_index[1], target: answer[1].target,
                                            status: answer[1].status, granted: answer_granted[1]};
    if (answer_valid[1] && answer_second[1])
      rx_rest_context[answer[1].requester[3:0]] <= '{ring_index: answer_index[1], granted: answer_granted[1]};

    // Keep the first failure of a split job
    if (done_valid && (!done.requester[7] || done.status != ST_OK))
      read_status[{done.requester[3:0], done.requester[5:4]}] <= done.status;
  end

  // Front state updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_qm    <= '0;
      wait_issue <= '0;
      front      <= '0;
      dequeued   <= '0;
      rest_due   <= '0;
      rest_wait  <= '0;
      rest_held  <= '0;
      resting    <= '0;
      rest_start <= '0;
      tail       <= '0;
    end else begin
      rest_start <= '0;

      for (int i = 0; i < REQUESTERS; i++) begin
        logic done_now;
        done_now = 1'b0;

        if (req_valid[i] && req_ready[i])
          front[i] <= 1'b1;

        // Mark the dequeues sent last cycle
        if (taken[i]) begin
          wait_qm[i]  <= 1'b1;
          dequeued[i] <= 1'b1;
        end

        // Take the dequeue answer
        if (answer_valid[source_of(i)] && answer[source_of(i)].requester[3:0] == id_t'(i)) begin
          wait_qm[i] <= 1'b0;
          if (answer_second[source_of(i)])
            rest_held[i] <= 1'b1;
          if (front_cancel[i] || answer_granted[source_of(i)] == 3'd0)
            done_now = 1'b1;
          else
            wait_issue[i] <= 1'b1;
        end

        // A first part that stops at the ring end with fewer than asked is followed by a dequeue
        // of the rest, once its own read has been issued and no earlier split job is left. A part
        // given up at its answer has no read waiting.
        if (i >= TX_REQUESTERS && split_check && split_id == 4'(i) && split_at_end && wait_issue[i]
            && split_granted < held_count[i]) begin
          rest_due[i] <= 1'b1;
        end

        if (issued[i]) begin
          wait_issue[i] <= 1'b0;
          if (rest_due[i] && !front_cancel[i]) begin
            rest_due[i]  <= 1'b0;
            rest_wait[i] <= 1'b1;
          end else begin
            done_now = 1'b1;
          end
        end

        if (deliver_end && deliver_split && deliver_id == id_t'(i))
          rest_held[i] <= 1'b0;

        if (rest_wait[i] && front_cancel[i]) begin
          done_now = 1'b1;
        end else if (rest_wait[i] && !rest_held[i]) begin
          rest_wait[i]  <= 1'b0;
          resting[i]    <= 1'b1;
          rest_start[i] <= 1'b1;
        end

        // Give up every part that has not reached the DMA engine or the queue manager
        if (wait_issue[i] && front_cancel[i] && !issued[i]) begin
          wait_issue[i] <= 1'b0;
          done_now = 1'b1;
        end
        if (held[i] && !taken[i] && resting[i] && front_cancel[i])
          done_now = 1'b1;

        if (done_now) begin
          front[i]      <= 1'b0;
          dequeued[i]   <= 1'b0;
          rest_due[i]   <= 1'b0;
          rest_wait[i]  <= 1'b0;
          resting[i]    <= 1'b0;
          tail[i]       <= tail[i] + 1'b1;
        end
      end
    end
  end

  // Keep the split of a job beside its flags. These are read only after rest_due or
  // rest_held has been set for the job, so they need no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if (i >= TX_REQUESTERS && split_check && split_id == 4'(i) && split_at_end && wait_issue[i]
          && split_granted < held_count[i]) begin
        rest_count[i] <= held_count[i] - split_granted;
        first_part[i] <= 2'(split_granted);
      end
      if (rest_wait[i] && !front_cancel[i] && !rest_held[i])
        rest_slot[i] <= slot_t'(tail[i]);
    end
  end

  // Read flags per job: set when a read is issued, cleared by its done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_read <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++)
        for (int s = 0; s < JOB_SLOTS; s++)
          if (issued[i] && slot_t'(tail[i]) == slot_t'(s))
            job_read[{id_t'(i), slot_t'(s)}] <= 1'b1;
          else if (done_valid && done.requester[5:0] == {slot_t'(s), id_t'(i)})
            job_read[{id_t'(i), slot_t'(s)}] <= 1'b0;
    end
  end

  // Delivery of answers, oldest job of a requester first, once its reads are done
  answer_context_t    deliver_context;
  answer_context_t    tx_context_read;
  answer_context_t    rx_context_read;
  answer_context_t    tx_context_hold;
  answer_context_t    rx_context_hold;
  rest_context_t      deliver_rest;
  mask_t              head_cancel;
  mask_t              head_split;
  mask_t              deliver_mask;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      wait_dma[i]     = |job_read[{id_t'(i), 2'd0} +: JOB_SLOTS];
      wait_deliver[i] = head[i] != tail[i] && !job_read[{id_t'(i), slot_t'(head[i])}];
    end
  end

  // Register the jobs ready to answer and whether each is cancelled. The requester being answered
  // is left out, so that its next job is seen only after its head has moved.
  assign deliver_mask = deliver_busy ? mask_t'(1) << deliver_id : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_candidates <= '0;
      head_cancel        <= '0;
      head_split         <= '0;
    end else begin
      deliver_candidates <= wait_deliver & ~deliver_mask;
      for (int i = 0; i < REQUESTERS; i++) begin
        head_cancel[i] <= cancelling[i] && head[i] != cancel_end[i];
        head_split[i]  <= rest_held[i] && rest_slot[i] == slot_t'(head[i]);
      end
    end
  end

  // Pick round-robin
  id_t deliver_turn;

  assign deliver_pick       = pick_from(deliver_candidates, deliver_turn);
  assign deliver_start      = !deliver_busy && |deliver_candidates;
  // Read the answer context in two load cycles after the pick. The second register becomes the
  // block RAM's own output register, which keeps the RAM's slow output off the beat logic.
  always_ff @(posedge clk) begin
    tx_context_read <= tx_answer_context[{deliver_id[2:0], deliver_slot}];
    rx_context_read <= rx_answer_context[{deliver_id[2:0], deliver_slot}];
  end

  always_ff @(posedge clk) begin
    tx_context_hold <= tx_context_read;
    rx_context_hold <= rx_context_read;
  end

  assign deliver_context      = (int'(deliver_id) < TX_REQUESTERS) ? tx_context_hold : rx_context_hold;
  assign deliver_rest         = rx_rest_context[deliver_id];
  assign deliver_rest_granted = deliver_split ? deliver_rest.granted : 3'd0;
  assign deliver_total        = deliver_context.granted + deliver_rest_granted;
  assign deliver_beats        = (deliver_total == 3'd0) ? 3'd1 : deliver_total;
  assign deliver_end          = deliver_busy && deliver_load == 2'd0 && deliver_beat + 1'b1 >= deliver_beats;

  // Beats of the second part of a split follow on from its own index
  assign deliver_index = (deliver_beat < deliver_context.granted)
                       ? deliver_context.ring_index + 15'(deliver_beat)
                       : deliver_rest.ring_index + 15'(deliver_beat - deliver_context.granted);

  // Nothing dequeued: the queue manager's status; descriptors dequeued: the reads' status
  always_comb begin
    if (deliver_cancel)
      deliver_status = ST_CANCELLED;
    else if (deliver_total == 3'd0)
      deliver_status = deliver_context.status;
    else
      deliver_status = read_status[{deliver_id, deliver_slot}];
  end

  // Cancellation by a cold restart covers every job that exists at the pulse, the one in the
  // front included, and ends when the requester has answered the last of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      cancel_end <= '0;
      cancelling <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        if (deliver_end && deliver_id == id_t'(i))
          head[i] <= head[i] + 1'b1;

        if (restart_seen) begin
          cancel_end[i] <= tail[i] + 3'(dequeued[i] || taken[i]);
          cancelling[i] <= 1'b1;
        end else if (head[i] == cancel_end[i]) begin
          cancelling[i] <= 1'b0;
        end
      end
    end
  end

  // Descriptor store, one 16-byte entry per descriptor, four entries per job.
  // An entry is read only after its job's reads are done, so a read never meets
  // a write to the same entry. no_rw_check drops the collision bypass that Yosys
  // would otherwise build around the EBR.
  (* ram_style = "block", no_rw_check *) logic [127:0] store [256];
  logic [7:0]   store_read_address;
  logic [127:0] store_read_data;

  always_ff @(posedge clk) begin
    if (desc_wr_valid)
      store[desc_wr_address] <= desc_wr_data;
  end

  assign store_read_address = {deliver_id, deliver_slot, 2'(deliver_beat)};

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
      deliver_busy   <= 1'b0;
      deliver_load   <= '0;
      deliver_id     <= '0;
      deliver_slot   <= '0;
      deliver_cancel <= 1'b0;
      deliver_split  <= 1'b0;
      deliver_beat   <= '0;
      deliver_turn   <= '0;
      beat_valid     <= '0;
    end else begin
      beat_valid <= '0;
      if (deliver_load != 2'd0) begin
        deliver_load <= deliver_load - 1'b1;
      end else if (deliver_busy) begin
        beat_valid[deliver_id] <= 1'b1;
        deliver_beat           <= deliver_beat + 1'b1;
        if (deliver_end)
          deliver_busy <= 1'b0;
      end

      if (deliver_start) begin
        deliver_busy   <= 1'b1;
        deliver_load   <= 2'd2;
        deliver_id     <= deliver_pick;
        deliver_slot   <= slot_t'(head[deliver_pick]);
        deliver_cancel <= head_cancel[deliver_pick];
        deliver_split  <= head_split[deliver_pick];
        deliver_beat   <= '0;
        deliver_turn   <= (deliver_pick == id_t'(REQUESTERS - 1)) ? '0 : deliver_pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_status <= deliver_status;
    beat_count  <= deliver_total;
    beat_index  <= deliver_index;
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
