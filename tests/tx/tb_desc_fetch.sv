// Descriptor fetch testbench

module tb_desc_fetch;
  import lnic_pkg::*;

  localparam int REQUESTERS = 12;
  localparam int QUEUES     = 6;
  localparam int LOG_SIZE   = 3;
  localparam int QM_LATENCY = 6;
  localparam int JOB_SLOTS  = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #7 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Device under test
  logic                                link_active = 1'b0;
  logic                                cold_restart = 1'b0;
  logic [REQUESTERS-1:0]               req_valid = '0;
  logic [REQUESTERS-1:0]               req_ready;
  logic [REQUESTERS-1:0][TXQ_BITS-1:0] req_queue = '0;
  logic [REQUESTERS-1:0][2:0]          req_count = '0;
  logic [REQUESTERS-1:0]               ans_valid;
  logic [3:0]                          ans_status;
  logic [2:0]                          ans_count;
  logic [14:0]                         ans_index;
  logic [11:0]                         ans_target;
  logic [127:0]                        ans_descriptor;
  logic                                ans_last;
  logic                                txq_req_valid;
  logic                                txq_req_ready = 1'b0;
  qm_request_t                         txq_req;
  logic                                txq_rsp_valid = 1'b0;
  qm_response_t                        txq_rsp = '0;
  logic                                rxq_req_valid;
  logic                                rxq_req_ready = 1'b0;
  qm_request_t                         rxq_req;
  logic                                rxq_rsp_valid = 1'b0;
  qm_response_t                        rxq_rsp = '0;
  logic                                dma_req_valid;
  logic                                dma_req_ready = 1'b0;
  dma_read_req_t                       dma_req;
  logic                                dma_done_valid = 1'b0;
  dma_done_t                           dma_done = '0;
  logic                                desc_wr_valid = 1'b0;
  logic [7:0]                          desc_wr_address = '0;
  logic [127:0]                        desc_wr_data = '0;

  lnic_desc_fetch dut (.*);

  // Rings in host memory: a descriptor is named by ring, queue and its 16-bit pointer
  int producer [2][QUEUES];
  int consumer [2][QUEUES];

  function automatic logic [127:0] descriptor_at(int ring, int queue, int pointer);
    return {32'(ring), 32'(queue), 32'(pointer), 32'hD5C0_0000 ^ 32'(pointer * 977)};
  endfunction

  function automatic logic [47:0] ring_base(int ring, int queue);
    return 48'h2000_0000 + 48'(ring) * 48'h10_0000 + 48'(queue) * 48'h1000;
  endfunction

  // Expected answers, by job code without the part bit. A receive request that meets the ring
  // end is dequeued in two parts, and its answer runs on from the second part's first pointer.
  typedef struct {
    int         queue;
    int         asked;
    int         first;
    int         count;
    int         rest_first;
    int         rest_count;
    logic [3:0] status;
    longint     dequeued_at;
  } expect_t;
  expect_t expected [int];
  int      order_jobs [REQUESTERS][8];
  int      order_head [REQUESTERS];
  int      order_tail [REQUESTERS];
  int      splits = 0;

  // Requests are timed by the cycle in which they are first offered, because a taken request can
  // wait for its ready. restart_cycle is the cycle in which the unit sees the pulse. A dequeue or
  // read offered up to then was taken before the pulse, and none of a job taken before it may be
  // offered after it.
  longint  restart_cycle = -1;
  int      cancelled_answers = 0;
  longint  offered_at [3];
  bit      offered_valid [3];
  bit      offered_taken [3];

  function automatic bit before_restart(longint at);
    return restart_cycle >= 0 && at <= restart_cycle;
  endfunction

  function automatic bit after_restart(longint at);
    return restart_cycle >= 0 && at > restart_cycle;
  endfunction

  // The cycle in which the request now on a port (0 transmit, 1 receive queue manager, 2 DMA) was
  // first offered
  function automatic longint offered(int port);
    logic [2:0] valid = {dma_req_valid, rxq_req_valid, txq_req_valid};
    return (valid[port] && (!offered_valid[port] || offered_taken[port])) ? cycle : offered_at[port];
  endfunction

  always @(posedge clk) begin
    if (dut.restart_seen && restart_cycle < 0) restart_cycle <= cycle;
    for (int port = 0; port < 3; port++) offered_at[port] <= offered(port);
    offered_valid <= '{txq_req_valid, rxq_req_valid, dma_req_valid};
    offered_taken <= '{txq_req_valid && txq_req_ready, rxq_req_valid && rxq_req_ready, dma_req_valid && dma_req_ready};
  end

  // Queue-manager stand-ins with a fixed latency, answers in request order
  typedef struct {
    int           due;
    qm_response_t response;
  } qm_pending_t;
  qm_pending_t qm_pending [2][$];

  function automatic qm_response_t dequeue(int ring, qm_request_t request);
    qm_response_t response;
    int queue     = int'(request.queue);
    int size      = 1 << LOG_SIZE;
    int available = producer[ring][queue] - consumer[ring][queue];
    int to_end    = size - consumer[ring][queue] % size;
    int count     = int'(request.count);
    response           = '0;
    response.op        = QOP_DEQUEUE;
    response.queue     = request.queue;
    response.requester = request.requester;
    response.log_size  = 4'(LOG_SIZE);
    response.base      = ring_base(ring, queue);
    response.target    = 12'(200 + queue);
    response.pointer   = 16'(consumer[ring][queue]);
    if (queue == QUEUES - 1) begin
      response.status = ST_DISABLED;
      count = 0;
    end else begin
      response.status = ST_OK;
      if (count > available) count = available;
      if (count > to_end) count = to_end;
    end
    response.count = 3'(count);
    consumer[ring][queue] += count;
    return response;
  endfunction

  always @(posedge clk) begin
    txq_rsp_valid <= 1'b0;
    rxq_rsp_valid <= 1'b0;
    txq_req_ready <= $urandom_range(99) < 70;
    rxq_req_ready <= $urandom_range(99) < 70;
    for (int ring = 0; ring < 2; ring++) begin
      automatic logic        valid   = ring == 0 ? txq_req_valid && txq_req_ready : rxq_req_valid && rxq_req_ready;
      automatic qm_request_t request = ring == 0 ? txq_req : rxq_req;
      if (valid) begin
        automatic qm_pending_t pending;
        automatic int id;
        automatic int job;
        automatic bit second;
        id     = int'(request.requester[3:0]);
        job    = int'(request.requester[5:0]);
        second = request.requester[7];
        check(request.op == QOP_DEQUEUE, "dequeue operation");
        check((ring == 0) == (id < REQUESTERS / 2), "request on the wrong queue manager");
        pending.due      = int'(cycle) + QM_LATENCY;
        pending.response = dequeue(ring, request);
        qm_pending[ring].push_back(pending);
        if (!second) begin
          automatic expect_t e;
          e.queue      = int'(request.queue);
          e.asked      = int'(request.count);
          e.first      = int'(pending.response.pointer);
          e.count      = int'(pending.response.count);
          e.rest_first = 0;
          e.rest_count = 0;
          e.status      = pending.response.status;
          e.dequeued_at = offered(ring);
          check(!expected.exists(job), $sformatf("job %0d dequeued while in use", job));
          expected[job] = e;
          order_jobs[id][order_tail[id] % 8] = job;
          order_tail[id]++;
        end else if (!expected.exists(job)) begin
          check(0, $sformatf("second part of job %0d without a first", job));
        end else begin
          automatic expect_t e = expected[job];
          check(id >= REQUESTERS / 2, "transmit request split at the ring end");
          check(int'(request.queue) == e.queue, "second part names another queue");
          check(int'(request.count) == e.asked - e.count, "second part asks for the rest");
          check((e.first + e.count) % (1 << LOG_SIZE) == 0, "second part after a first that did not end at the ring end");
          check(!(before_restart(e.dequeued_at) && after_restart(offered(ring))),
                $sformatf("second part of job %0d dequeued after a cold restart", job));
          expected[job].rest_first = int'(pending.response.pointer);
          expected[job].rest_count = int'(pending.response.count);
          splits++;
        end
      end
      if (qm_pending[ring].size() > 0 && qm_pending[ring][0].due <= cycle) begin
        automatic qm_pending_t pending = qm_pending[ring].pop_front();
        if (ring == 0) begin
          txq_rsp_valid <= 1'b1;
          txq_rsp       <= pending.response;
        end else begin
          rxq_rsp_valid <= 1'b1;
          rxq_rsp       <= pending.response;
        end
      end
    end
  end

  // DMA stand-in: write the descriptor-store entries, then report done
  typedef struct {
    int            due;
    dma_read_req_t request;
    int            ring;
    int            queue;
    int            pointer;
  } dma_job_t;
  dma_job_t dma_jobs[$];
  int       write_beat = 0;
  int       link_down_reads = 0;

  always @(posedge clk) begin
    desc_wr_valid  <= 1'b0;
    dma_done_valid <= 1'b0;
    dma_req_ready  <= $urandom_range(99) < 60;
    if (dma_req_valid && dma_req_ready) begin
      automatic dma_job_t job;
      automatic int id = int'(dma_req.requester[3:0]);
      automatic int code = int'(dma_req.requester[5:0]);
      automatic bit second = dma_req.requester[7];
      automatic expect_t e = expected[code];
      automatic int ring = id < REQUESTERS / 2 ? 0 : 1;
      automatic int first = second ? e.rest_first : e.first;
      automatic int count = second ? e.rest_count : e.count;
      automatic int store_job = id * JOB_SLOTS + int'(dma_req.requester[5:4]);
      check(expected.exists(code), $sformatf("read for job %0d, which has no request", code));
      check(!(before_restart(e.dequeued_at) && after_restart(offered(2))),
            $sformatf("read for job %0d, dequeued before a cold restart, issued after it", code));
      check(dma_req.dest == DMA_DEST_DESC, "DMA destination");
      check(int'(dma_req.length) == 16 * count, "DMA length");
      check(dma_req.host_address == ring_base(ring, e.queue) + 48'((first % (1 << LOG_SIZE)) * 16),
            "DMA host address");
      check(int'(dma_req.buffer_address) == 64 * store_job + (second ? 16 * e.count : 0), "descriptor-store slot");
      check((first % (1 << LOG_SIZE)) + count <= (1 << LOG_SIZE), "fetch crosses the ring end");
      job.due     = int'(cycle) + $urandom_range(50, 4);
      job.request = dma_req;
      job.ring    = ring;
      job.queue   = e.queue;
      job.pointer = first;
      dma_jobs.push_back(job);
    end

    // Finish the reads out of order now and then, one at a time
    if (write_beat == 0 && dma_jobs.size() > 1 && $urandom_range(3) == 0) begin
      automatic int other = $urandom_range(dma_jobs.size() > 3 ? 2 : dma_jobs.size() - 1, 1);
      automatic dma_job_t swap = dma_jobs[0];
      dma_jobs[0]     = dma_jobs[other];
      dma_jobs[other] = swap;
    end
    if (dma_jobs.size() > 0 && dma_jobs[0].due <= cycle) begin
      automatic dma_job_t job = dma_jobs[0];
      automatic int beats = int'(job.request.length) / 16;
      if (write_beat < beats) begin
        desc_wr_valid   <= 1'b1;
        desc_wr_address <= 8'(int'(job.request.buffer_address) / 16 + write_beat);
        desc_wr_data    <= descriptor_at(job.ring, job.queue, job.pointer + write_beat);
        write_beat++;
      end else begin
        automatic bit fail = $urandom_range(99) < 4;
        dma_done_valid     <= 1'b1;
        dma_done.requester <= job.request.requester;
        dma_done.status    <= fail ? ST_LINK_DOWN : ST_OK;
        if (fail) begin
          link_down_reads++;
          expected[int'(job.request.requester[5:0])].status = ST_LINK_DOWN;
        end
        void'(dma_jobs.pop_front());
        write_beat = 0;
      end
    end
  end

  // The unit samples link_active through a register, so a start or an
  // acceptance is checked against the link state two cycles back
  logic link_active_q = 1'b0;
  logic link_active_q2 = 1'b0;
  int answers = 0;
  int descriptors = 0;
  int beat_of [REQUESTERS];
  int waiting [REQUESTERS];
  int most_waiting = 0;
  bit answered_last [REQUESTERS];
  initial for (int i = 0; i < REQUESTERS; i++) begin
    order_head[i] = 0;
    order_tail[i] = 0;
    beat_of[i] = 0;
    waiting[i] = 0;
    answered_last[i] = 0;
  end

  // Requesters ask while they have fewer than five requests out, so that the unit's own
  // limit of four is tried
  always @(negedge clk) begin
    for (int i = 0; i < REQUESTERS; i++)
      if (rst_n && !req_valid[i] && waiting[i] < 5 && $urandom_range(99) < 20) begin
        req_valid[i] = 1'b1;
        req_queue[i] = 12'($urandom_range(QUEUES - 1));
        req_count[i] = 3'($urandom_range(4, 1));
      end
  end

  always @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if (req_valid[i] && req_ready[i]) begin
        check(link_active_q2, $sformatf("requester %0d accepted while the link was down", i));
        req_valid[i] <= 1'b0;
        waiting[i]++;
        // A job is free once its last beat has been read out, two cycles before that beat arrives
        check(waiting[i] <= JOB_SLOTS + 1, $sformatf("requester %0d has %0d requests out", i, waiting[i]));
        if (waiting[i] > most_waiting) most_waiting = waiting[i];
      end
      if (ans_valid[i] && order_head[i] == order_tail[i]) begin
        check(0, $sformatf("requester %0d answered without a request", i));
      end else if (ans_valid[i]) begin
        automatic int job = order_jobs[i][order_head[i] % 8];
        automatic expect_t e = expected[job];
        automatic int total = e.count + e.rest_count;
        automatic int beats = total == 0 ? 1 : total;
        automatic int pointer = beat_of[i] < e.count ? e.first + beat_of[i] : e.rest_first + beat_of[i] - e.count;
        check(waiting[i] > 0, $sformatf("requester %0d answered without a request", i));
        check($countones(ans_valid) == 1, "more than one answer at once");
        check(beat_of[i] > 0 || !answered_last[i], $sformatf("requester %0d answered in the cycle after its last beat", i));
        if (ans_status == ST_CANCELLED) begin
          check(before_restart(e.dequeued_at), $sformatf("requester %0d job dequeued at %0d cancelled", i, e.dequeued_at));
          if (beat_of[i] == 0) cancelled_answers++;
        end else begin
          check(ans_status == e.status, $sformatf("requester %0d status %0d, expected %0d", i, ans_status, e.status));
        end
        check(int'(ans_count) == total, $sformatf("requester %0d count %0d, expected %0d", i, ans_count, total));
        check(ans_target == 12'(200 + e.queue), $sformatf("requester %0d target %0d, expected %0d", i, ans_target, 200 + e.queue));
        if (total > 0) begin
          check(int'(ans_index) == pointer % (1 << LOG_SIZE), $sformatf("requester %0d ring index", i));
          if (e.status == ST_OK && ans_status != ST_CANCELLED) begin
            check(ans_descriptor == descriptor_at(i < REQUESTERS / 2 ? 0 : 1, e.queue, pointer),
                  $sformatf("requester %0d descriptor at pointer %0d", i, pointer));
            descriptors++;
          end
        end
        check(ans_last == (beat_of[i] == beats - 1), "last beat mark");
        beat_of[i]++;
        if (beat_of[i] == beats) begin
          beat_of[i] = 0;
          waiting[i]--;
          answers++;
          expected.delete(job);
          order_head[i]++;
        end
      end
      answered_last[i] = ans_valid[i] && ans_last;
    end
  end

  // No dequeue or read starts while the link is down
  logic [2:0] valid_q = '0;
  always @(posedge clk) begin
    link_active_q  <= link_active;
    link_active_q2 <= link_active_q;
    valid_q       <= {dma_req_valid, rxq_req_valid, txq_req_valid};
    if ((txq_req_valid && !valid_q[0]) || (rxq_req_valid && !valid_q[1]) || (dma_req_valid && !valid_q[2]))
      check(link_active_q2, "request started while link_active was low");
  end

  // Doorbells keep the rings topped up
  always @(posedge clk)
    if ($urandom_range(99) < 40) begin
      automatic int ring = $urandom_range(1);
      automatic int queue = $urandom_range(QUEUES - 1);
      if (producer[ring][queue] - consumer[ring][queue] < (1 << LOG_SIZE)) producer[ring][queue]++;
    end

  initial begin
    for (int ring = 0; ring < 2; ring++)
      for (int q = 0; q < QUEUES; q++) begin
        producer[ring][q] = 0;
        consumer[ring][q] = 0;
      end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    link_active <= 1'b1;
    $display("tb_desc_fetch: %0d requesters, %0d queues per ring, ring size %0d", REQUESTERS, QUEUES, 1 << LOG_SIZE);
    repeat (3000) @(posedge clk);
    link_active <= 1'b0;
    $display("tb_desc_fetch: link down at cycle %0d, %0d answers so far", cycle, answers);
    begin
      automatic int answers_before = answers;
      repeat (400) @(posedge clk);
      $display("tb_desc_fetch: %0d answers finished while the link was down", answers - answers_before);
    end
    link_active <= 1'b1;
    repeat (8000) @(posedge clk);

    // Cold restart in mid-traffic
    cold_restart <= 1'b1;
    @(posedge clk);
    cold_restart <= 1'b0;
    repeat (2) @(posedge clk);
    $display("tb_desc_fetch: cold restart seen in cycle %0d", restart_cycle);
    repeat (12000) @(posedge clk);
    check(cancelled_answers > 0, "jobs cancelled by the cold restart");
    check(answers > 1000, $sformatf("only %0d answers", answers));
    check(most_waiting >= JOB_SLOTS, $sformatf("at most %0d requests of one requester out at once", most_waiting));
    check(splits > 0, "requests split at the ring end");
    for (int i = 0; i < REQUESTERS; i++)
      check(order_head[i] > answers / (4 * REQUESTERS), $sformatf("requester %0d answered only %0d times", i, order_head[i]));
    $display("tb_desc_fetch: %0d answers, %0d descriptors delivered, %0d reads failed, %0d split at the ring end, %0d cancelled",
             answers, descriptors, link_down_reads, splits, cancelled_answers);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
