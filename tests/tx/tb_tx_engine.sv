// Transmit engine testbench

module tb_tx_engine;
  import lnic_pkg::*;

  localparam int PORT        = 2;
  localparam int QUEUES      = 8;
  localparam int RING_SIZE   = 8;
  localparam int PER_QUEUE   = 48;
  localparam int REGION_BASE = PORT * 5120;
  localparam int BUF_LATENCY = 3;
  localparam int MAC_GATE_LAG = 6;
  localparam int MAC_WAIT     = 860;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #7 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Device under test
  logic          link_active = 1'b0;
  logic          cold_restart = 1'b0;
  logic [7:0]    gate_open = 8'hFF;
  logic          grant_valid = 1'b0;
  logic          grant_ready;
  grant_t        grant = '0;
  logic          fetch_req_valid;
  logic          fetch_req_ready = 1'b0;
  logic [11:0]   fetch_req_queue;
  logic [2:0]    fetch_req_count;
  logic          fetch_ans_valid = 1'b0;
  logic [3:0]    fetch_ans_status = '0;
  logic [2:0]    fetch_ans_count = '0;
  logic [14:0]   fetch_ans_index = '0;
  logic [11:0]   fetch_ans_target = '0;
  logic [127:0]  fetch_ans_descriptor = '0;
  logic          fetch_ans_last = 1'b0;
  logic          dma_req_valid;
  logic          dma_req_ready = 1'b0;
  dma_read_req_t dma_req;
  logic          dma_done_valid = 1'b0;
  dma_done_t     dma_done = '0;
  logic          txb_rd_valid;
  logic          txb_rd_ready = 1'b0;
  logic [14:0]   txb_rd_address;
  logic [127:0]  txb_rd_data = '0;
  logic          txb_rd_data_valid = 1'b0;
  logic          tx_valid;
  logic          tx_ready = 1'b0;
  logic [31:0]   tx_data;
  logic          tx_first;
  logic          tx_last;
  logic [1:0]    tx_bytes;
  logic [2:0]    tx_set;
  logic [7:0]    tx_tag;
  logic          tx_resend;
  logic          txd_valid = 1'b0;
  logic [7:0]    txd_tag = '0;
  logic [1:0]    txd_status = '0;
  logic [31:0]   txd_timestamp = '0;
  logic          cpl_valid;
  logic          cpl_ready = 1'b0;
  logic [11:0]   cpl_queue;
  logic [11:0]   cpl_target;
  logic [14:0]   cpl_ring_index;
  logic [3:0]    cpl_status;
  logic [31:0]   cpl_timestamp;
  logic          restart_busy;

  lnic_tx_engine #(.PORT(PORT)) dut (.*);

  // Host rings: descriptor k of queue q
  typedef struct {
    int     length;
    bit     csum;
    int     csum_start;
    int     csum_offset;
    logic [3:0] expect_status;
    int     set;
    bit     sent;
    bit     completed;
    int     stamp;
  } frame_t;

  frame_t frames [QUEUES][PER_QUEUE];
  int     consumer [QUEUES];
  int     queue_set [QUEUES];
  int     next_sent [QUEUES];
  int     next_completed [QUEUES];

  function automatic logic [7:0] host_byte(int queue, int index, int position);
    if (position == 0) return 8'(queue);
    if (position == 1) return 8'(index);
    return 8'((queue * 37 + index * 11 + position * 7 + (position >> 8)) & 255);
  endfunction

  function automatic logic [47:0] host_address(int queue, int index);
    return 48'h1_0000_0000 | (48'(queue) << 20) | (48'(index) << 11);
  endfunction

  // Expected byte on the wire, with the checksum laid over its field
  function automatic logic [7:0] wire_byte(int queue, int index, int position);
    frame_t f = frames[queue][index];
    if (f.csum && (position == f.csum_offset || position == f.csum_offset + 1)) begin
      longint sum = 0;
      logic [15:0] result;
      for (int i = f.csum_start; i < f.length; i += 2) begin
        int high = host_byte(queue, index, i);
        int low  = (i + 1 < f.length) ? host_byte(queue, index, i + 1) : 0;
        sum += (high << 8) | low;
      end
      while (sum >> 16 != 0) sum = (sum & 16'hFFFF) + (sum >> 16);
      result = ~16'(sum);
      return (position == f.csum_offset) ? result[15:8] : result[7:0];
    end
    return host_byte(queue, index, position);
  endfunction

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      consumer[q]       = 0;
      queue_set[q]      = q % 3;
      next_sent[q]      = 0;
      next_completed[q] = 0;
      for (int k = 0; k < PER_QUEUE; k++) begin
        automatic frame_t f;
        automatic int pick = $urandom_range(99);
        f.length      = (pick < 10) ? 1518 : (pick < 60) ? $urandom_range(120, 14) : $urandom_range(600, 60);
        f.csum        = $urandom_range(99) < 40 && f.length > 40;
        f.csum_start  = f.csum ? $urandom_range(30, 4) : 0;
        f.csum_offset = f.csum ? $urandom_range(f.length - 2, 4) : 0;
        f.expect_status = ST_OK;
        if (f.csum_offset > 255) f.csum_offset = 200 < f.length - 2 ? 200 : 4;
        if (pick == 98) begin
          f.length = $urandom_range(1) ? 13 : 1519;
          f.expect_status = ST_BAD_LENGTH;
        end else if (pick == 97) begin
          f.length = 100;
          f.csum = 1;
          f.csum_start = 20;
          f.csum_offset = 99;
          f.expect_status = ST_BAD_OFFSET;
        end else if (pick == 96 || pick == 95) begin
          // Field near the largest offset, after an odd or even start, in a long frame
          f.length = $urandom_range(1518, 600);
          f.csum = 1;
          f.csum_start = $urandom_range(31, 5);
          f.csum_offset = 252 + $urandom_range(3);
        end else if (pick == 94) begin
          // Field in the last two bytes of the frame
          f.csum = 1;
          f.csum_offset = $urandom_range(255, 40);
          f.csum_start = $urandom_range(f.csum_offset, 1);
          f.length = f.csum_offset + 2;
        end
        f.sent      = 0;
        f.completed = 0;
        f.stamp     = 0;
        frames[q][k] = f;
      end
    end
  end

  function automatic logic [127:0] descriptor_of(int queue, int index);
    tx_desc_t d;
    frame_t   f = frames[queue][index];
    d                = '0;
    d.buffer_address = 64'(host_address(queue, index));
    d.length         = 16'(f.length);
    d.csum_enable    = f.csum;
    d.csum_start     = 8'(f.csum_start);
    d.csum_offset    = 8'(f.csum_offset);
    return 128'(d);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Scheduler stand-in: a random queue, sometimes with the wrong set. The engine holds one grant, so the
  // set of a fetch is the one held when its request was raised.
  int grants_offered = 0;
  int grants_taken = 0;
  int held_set = 0;
  always @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      grant_valid <= 1'b0;
      held_set    <= grant.set;
    end
    if (rst_n && (!grant_valid || grant_ready) && $urandom_range(99) < 30) begin
      automatic int q = $urandom_range(QUEUES - 1);
      grant_valid  <= 1'b1;
      grant.queue  <= 12'(q);
      grant.set    <= 3'($urandom_range(99) < 5 ? (queue_set[q] + 1) % 3 : queue_set[q]);
      grant.frames <= 3'd4;
      grants_offered++;
    end
  end

  // Descriptor fetch stand-in: dequeue up to the count at the request, across the ring end as the fetch
  // unit does, and answer in request order after a random delay with a cycle between answers. One fetch
  // in ten waits as long as a host read. The stand-in takes a fifth request if offered, so that the
  // engine's own limit of four is tried.
  localparam int FETCHES = 4;
  typedef struct {
    int         queue;
    int         set;
    int         count;
    int         first;
    int         due;
    logic [3:0] status;
  } fetch_job_t;
  fetch_job_t fetch_jobs[$];
  int fetch_beat  = 0;
  int fetch_gap   = 0;
  int most_fetches = 0;
  int set_conflicts_seen = 0;
  int link_down_descriptors = 0;
  int request_set = 0;
  logic fetch_req_seen = 1'b0;

  always @(posedge clk) begin
    fetch_ans_valid <= 1'b0;
    fetch_req_seen  <= fetch_req_valid;
    if (fetch_req_valid && !fetch_req_seen)
      request_set = held_set;
    fetch_req_ready <= rst_n && fetch_jobs.size() <= FETCHES && $urandom_range(99) < 60;
    if (fetch_req_valid && fetch_req_ready) begin
      automatic fetch_job_t job;
      automatic int q = fetch_req_queue;
      automatic int available = PER_QUEUE - consumer[q];
      // A queue is fetched under one set at a time while an earlier fetch of it is in flight
      foreach (fetch_jobs[j])
        if (fetch_jobs[j].queue == q && fetch_jobs[j].set != request_set) begin
          check(0, $sformatf("queue %0d fetched under set %0d while a fetch under set %0d is in flight", q, request_set,
                             fetch_jobs[j].set));
          set_conflicts_seen++;
        end
      job.queue = q;
      job.set   = request_set;
      job.count = fetch_req_count;
      if (job.count > available) job.count = available;
      job.first = consumer[q];
      consumer[q] += job.count;
      grants_taken++;
      for (int k = 0; k < job.count; k++)
        frames[q][job.first + k].set = request_set;
      job.due    = int'(cycle) + ($urandom_range(9) == 0 ? $urandom_range(250, 150) : $urandom_range(40, 5));
      job.status = ST_OK;
      if (job.count > 0 && $urandom_range(99) < 3) begin
        job.status = ST_LINK_DOWN;
        for (int k = 0; k < job.count; k++)
          frames[q][job.first + k].expect_status = ST_LINK_DOWN;
        link_down_descriptors += job.count;
      end
      fetch_jobs.push_back(job);
      check(fetch_jobs.size() <= FETCHES, $sformatf("%0d fetches in flight", fetch_jobs.size()));
      if (fetch_jobs.size() > most_fetches) most_fetches = fetch_jobs.size();
      fetch_req_ready <= 1'b0;
    end else if (fetch_gap > 0) begin
      fetch_gap--;
    end else if (fetch_jobs.size() > 0 && cycle >= fetch_jobs[0].due) begin
      automatic fetch_job_t job = fetch_jobs[0];
      automatic int beats = job.count == 0 ? 1 : job.count;
      fetch_ans_valid      <= 1'b1;
      fetch_ans_status     <= job.status;
      fetch_ans_count      <= 3'(job.count);
      fetch_ans_index      <= 15'((job.first + fetch_beat) % RING_SIZE);
      fetch_ans_target     <= 12'(100 + job.queue);
      fetch_ans_descriptor <= job.count == 0 ? '0 : descriptor_of(job.queue, job.first + fetch_beat);
      fetch_ans_last       <= fetch_beat == beats - 1;
      fetch_beat++;
      if (fetch_beat == beats) begin
        void'(fetch_jobs.pop_front());
        fetch_beat = 0;
        fetch_gap  = 1;
      end
    end
  end

  // DMA stand-in: copy host bytes into the transmit buffer after a random delay
  logic [7:0] buffer [32768];
  typedef struct {
    int          due;
    dma_read_req_t request;
  } dma_job_t;
  dma_job_t dma_jobs[$];
  int       dma_link_down = 0;
  bit       link_was_active = 0;

  always @(posedge clk) begin
    dma_done_valid <= 1'b0;
    dma_req_ready  <= rst_n && $urandom_range(99) < 70;
    if (dma_req_valid && dma_req_ready) begin
      automatic dma_job_t job;
      check(dma_req.buffer_address >= 15'(REGION_BASE)
            && int'(dma_req.buffer_address) + int'(dma_req.length) <= REGION_BASE + 5120,
            $sformatf("DMA into %0d for %0d bytes leaves the port region", dma_req.buffer_address, dma_req.length));
      check(dma_req.dest == DMA_DEST_TX_BUFFER, "DMA destination");
      job.due     = int'(cycle) + $urandom_range(60, 8);
      job.request = dma_req;
      dma_jobs.push_back(job);
    end
    if (dma_jobs.size() > 0 && dma_jobs[0].due <= cycle) begin
      automatic dma_job_t job = dma_jobs.pop_front();
      automatic int queue = int'(job.request.host_address[22:20]);
      automatic int index = int'(job.request.host_address[19:11]);
      automatic bit fail = $urandom_range(999) < 5 && frames[queue][index].expect_status == ST_OK;
      if (fail) begin
        frames[queue][index].expect_status = ST_LINK_DOWN;
        dma_link_down++;
      end else begin
        for (int i = 0; i < int'(job.request.length); i++)
          buffer[int'(job.request.buffer_address) + i] = host_byte(queue, index, i);
      end
      dma_done_valid     <= 1'b1;
      dma_done.requester <= job.request.requester;
      dma_done.status    <= fail ? ST_LINK_DOWN : ST_OK;
    end
  end

  // No host read starts while the link is down
  logic dma_req_valid_q = 1'b0;
  always @(posedge clk) begin
    dma_req_valid_q <= dma_req_valid;
    link_was_active <= link_active;
    if (dma_req_valid && !dma_req_valid_q)
      check(link_was_active, "DMA read started while link_active was low");
  end

  // Every request to another unit keeps its valid and data until it is taken
  bit            fetch_held = 0;
  bit            dma_held = 0;
  bit            read_held = 0;
  bit            cpl_held = 0;
  logic [14:0]   fetch_was;
  dma_read_req_t dma_was;
  logic [14:0]   read_was;
  logic [74:0]   cpl_was;
  int            held_cycles = 0;

  always @(posedge clk) begin
    if (fetch_held)
      check(fetch_req_valid && {fetch_req_queue, fetch_req_count} == fetch_was, "fetch request changed before it was taken");
    if (dma_held)
      check(dma_req_valid && dma_req == dma_was, "DMA request changed before it was taken");
    if (read_held)
      check(txb_rd_valid && txb_rd_address == read_was, "buffer read changed before it was taken");
    if (cpl_held)
      check(cpl_valid && {cpl_queue, cpl_target, cpl_ring_index, cpl_status, cpl_timestamp} == cpl_was,
            "completion changed before it was taken");
    held_cycles += int'(fetch_held) + int'(dma_held) + int'(read_held) + int'(cpl_held);
    fetch_held <= fetch_req_valid && !fetch_req_ready;
    dma_held   <= dma_req_valid && !dma_req_ready;
    read_held  <= txb_rd_valid && !txb_rd_ready;
    cpl_held   <= cpl_valid && !cpl_ready;
    fetch_was  <= {fetch_req_queue, fetch_req_count};
    dma_was    <= dma_req;
    read_was   <= txb_rd_address;
    cpl_was    <= {cpl_queue, cpl_target, cpl_ring_index, cpl_status, cpl_timestamp};
  end

  // Buffer reads: each frame handed to the MAC costs one read per 16-byte line, checksum or not
  int buffer_reads = 0;
  int lines_expected = 0;
  always @(posedge clk)
    if (txb_rd_valid && txb_rd_ready) buffer_reads++;

  // Transmit buffer read port with a fixed latency
  logic [127:0] read_pipe [BUF_LATENCY];
  logic         read_pipe_valid [BUF_LATENCY];
  always @(posedge clk) begin
    automatic logic [127:0] line;
    txb_rd_ready <= $urandom_range(99) < 80;
    for (int i = 0; i < 16; i++) line[8*i +: 8] = buffer[(int'(txb_rd_address) + i) % 32768];
    read_pipe[0]       <= line;
    read_pipe_valid[0] <= txb_rd_valid && txb_rd_ready;
    for (int s = 1; s < BUF_LATENCY; s++) begin
      read_pipe[s]       <= read_pipe[s-1];
      read_pipe_valid[s] <= read_pipe_valid[s-1];
    end
    txb_rd_data       <= read_pipe[BUF_LATENCY-1];
    txb_rd_data_valid <= read_pipe_valid[BUF_LATENCY-1];
  end

  // Gates: set 0 stays open, sets 1 and 2 open and close; the MAC sees them late
  logic [7:0] mac_gate [MAC_GATE_LAG];
  int gate_changes = 0;
  longint closed_at [8];
  initial for (int s = 0; s < 8; s++) closed_at[s] = 0;
  always @(posedge clk) begin
    if (rst_n && $urandom_range(2999) == 0) begin
      automatic int s = 1 + $urandom_range(1);
      gate_open[s] <= !gate_open[s];
      if (gate_open[s]) closed_at[s] = cycle;
      gate_changes++;
    end
    mac_gate[0] <= gate_open;
    for (int s = 1; s < MAC_GATE_LAG; s++) mac_gate[s] <= mac_gate[s-1];
  end

  // MAC stand-in: collect frames, then send or return them gated in order. A resend frame of a closed set
  // waits at the head for up to MAC_WAIT cycles.
  typedef struct {
    logic [7:0] bytes[$];
    int         set;
    int         tag;
    bit         resend;
    int         due;
  } mac_frame_t;
  mac_frame_t mac_fifo[$];
  mac_frame_t building;
  bit         sticky [8];
  int         gated_returns = 0;
  int         resends = 0;
  int         frames_sent = 0;
  int         head_waited = 0;
  int         resend_waits = 0;
  int         wait_expired = 0;
  int         early_resends = 0;
  longint     returned_at [QUEUES][PER_QUEUE];

  initial for (int s = 0; s < 8; s++) sticky[s] = 0;

  // Count resend frames held by the MAC per set
  function automatic int resends_held(int set);
    int count = 0;
    foreach (mac_fifo[i]) if (mac_fifo[i].resend && mac_fifo[i].set == set) count++;
    return count;
  endfunction

  always @(posedge clk) begin
    txd_valid <= 1'b0;
    tx_ready  <= $urandom_range(99) < 85;
    if (tx_valid && tx_ready) begin
      if (tx_first) begin
        building.bytes.delete();
        building.set    = tx_set;
        building.tag    = tx_tag;
        building.resend = tx_resend;
      end
      check(tx_first || building.tag == int'(tx_tag), "tag changed within a frame");
      check(tx_first || building.set == int'(tx_set), "set changed within a frame");
      for (int i = 0; i < 4; i++)
        if (!tx_last || i <= int'(tx_bytes)) building.bytes.push_back(tx_data[8*i +: 8]);
      if (tx_last) begin
        automatic int queue = building.bytes[0];
        automatic int index = building.bytes[1];
        lines_expected += (building.bytes.size() + 15) / 16;
        building.due = int'(cycle) + building.bytes.size() / 8 + $urandom_range(30, 5);
        if (building.resend) begin
          check(resends_held(building.set) == 0,
                $sformatf("second resend frame of set %0d while the MAC holds one", building.set));
          // A list fetched again while its set stayed closed since the frame came back
          if (queue < QUEUES && index < PER_QUEUE && returned_at[queue][index] != 0 && !gate_open[building.set]
              && closed_at[building.set] <= returned_at[queue][index])
            early_resends++;
        end
        mac_fifo.push_back(building);
      end
    end

    if (mac_fifo.size() > 0 && mac_fifo[0].due <= cycle && mac_fifo[0].resend
        && !mac_gate[MAC_GATE_LAG-1][mac_fifo[0].set] && head_waited < MAC_WAIT) begin
      if (head_waited == 0) resend_waits++;
      head_waited++;
    end else if (mac_fifo.size() > 0 && mac_fifo[0].due <= cycle) begin
      automatic mac_frame_t frame = mac_fifo.pop_front();
      automatic bit gated;
      if (head_waited == MAC_WAIT) wait_expired++;
      head_waited = 0;
      if (frame.resend) begin
        sticky[frame.set] = 0;
        resends++;
      end
      gated = sticky[frame.set] || !mac_gate[MAC_GATE_LAG-1][frame.set];
      if (gated) begin
        sticky[frame.set] = 1;
        gated_returns++;
        if (frame.bytes[0] < QUEUES && frame.bytes[1] < PER_QUEUE)
          returned_at[frame.bytes[0]][frame.bytes[1]] = cycle;
      end else begin
        automatic int queue = frame.bytes[0];
        automatic int index = frame.bytes[1];
        automatic frame_t expected;
        automatic bit same = 1;
        frames_sent++;
        if (queue >= QUEUES || index >= PER_QUEUE) begin
          check(0, $sformatf("frame header %0d/%0d out of range", queue, index));
        end else begin
          expected = frames[queue][index];
          check(!expected.sent, $sformatf("queue %0d descriptor %0d sent twice", queue, index));
          check(index == next_sent[queue], $sformatf("queue %0d sent %0d, expected %0d", queue, index, next_sent[queue]));
          check(expected.expect_status == ST_OK, $sformatf("queue %0d descriptor %0d sent with status %0d", queue, index, expected.expect_status));
          check(frame.bytes.size() == expected.length,
                $sformatf("queue %0d descriptor %0d length %0d, expected %0d", queue, index, frame.bytes.size(), expected.length));
          for (int i = 0; i < frame.bytes.size() && i < expected.length; i++)
            if (frame.bytes[i] != wire_byte(queue, index, i)) same = 0;
          check(same, $sformatf("queue %0d descriptor %0d data differs (checksum %0d)", queue, index, expected.csum));
          check(int'(frame.set) == expected.set, $sformatf("queue %0d sent under set %0d, granted %0d", queue, frame.set, expected.set));
          frames[queue][index].sent  = 1;
          frames[queue][index].stamp = int'(cycle);
          next_sent[queue] = index + 1;
          while (next_sent[queue] < PER_QUEUE && frames[queue][next_sent[queue]].expect_status != ST_OK)
            next_sent[queue]++;
        end
      end
      txd_valid     <= 1'b1;
      txd_tag       <= 8'(frame.tag);
      txd_status    <= gated ? 2'd1 : 2'd0;
      txd_timestamp <= 32'(cycle);
    end
  end

  // Skip descriptors that will never reach the wire when tracking the send order
  always @(posedge clk)
    for (int q = 0; q < QUEUES; q++)
      while (next_sent[q] < PER_QUEUE && frames[q][next_sent[q]].expect_status != ST_OK && next_sent[q] < consumer[q])
        next_sent[q]++;

  // Completions: once each, in ring order per queue, with the expected status. The completion writer
  // stand-in also stops for 8 to 40 cycles now and then, so that completions queue up behind the register.
  int completions = 0;
  int cpl_stall = 0;
  always @(posedge clk) begin
    if (cpl_stall > 0) begin
      cpl_stall--;
      cpl_ready <= 1'b0;
    end else if ($urandom_range(999) < 5) begin
      cpl_stall = $urandom_range(40, 8);
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= $urandom_range(99) < 75;
    end
    if (cpl_valid && cpl_ready) begin
      automatic int queue = cpl_queue;
      automatic int index = next_completed[queue];
      completions++;
      check(queue < QUEUES, "completion for an unknown queue");
      if (queue < QUEUES) begin
        check(int'(cpl_ring_index) == index % RING_SIZE,
              $sformatf("queue %0d completion ring index %0d, expected %0d", queue, cpl_ring_index, index % RING_SIZE));
        check(cpl_target == 12'(100 + queue), "completion target");
        check(cpl_status == frames[queue][index].expect_status,
              $sformatf("queue %0d descriptor %0d status %0d, expected %0d", queue, index, cpl_status,
                        frames[queue][index].expect_status));
        check(cpl_status != ST_OK || frames[queue][index].sent,
              $sformatf("queue %0d descriptor %0d completed OK but not sent", queue, index));
        check(cpl_timestamp == (cpl_status == ST_OK ? 32'(frames[queue][index].stamp) : 32'd0),
              $sformatf("queue %0d descriptor %0d timestamp %0d", queue, index, cpl_timestamp));
        frames[queue][index].completed = 1;
        next_completed[queue] = index + 1;
      end
    end
  end

  // Run
  initial begin
    automatic int total = QUEUES * PER_QUEUE;
    automatic int limit;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    link_active <= 1'b1;
    $display("tb_tx_engine: %0d descriptors on %0d queues, ring size %0d", total, QUEUES, RING_SIZE);

    // Drop the link for a while in mid-traffic
    repeat (3000) @(posedge clk);
    link_active <= 1'b0;
    $display("tb_tx_engine: link down at cycle %0d", cycle);
    repeat (500) @(posedge clk);
    link_active <= 1'b1;

    limit = 400000;
    while (completions < total && limit > 0) begin
      repeat (1000) @(posedge clk);
      limit -= 1000;
      if (limit % 50000 == 0)
        $display("tb_tx_engine: cycle %0d, %0d completions, %0d sent, %0d gated returns", cycle, completions,
                 frames_sent, gated_returns);
      // Open every gate near the end so parked frames drain
      if (limit < 200000) gate_open <= 8'hFF;
    end

    check(completions == total, $sformatf("%0d of %0d descriptors completed", completions, total));
    for (int q = 0; q < QUEUES; q++)
      for (int k = 0; k < PER_QUEUE; k++)
        if (frames[q][k].expect_status == ST_OK)
          check(frames[q][k].sent, $sformatf("queue %0d descriptor %0d never sent", q, k));
    check(buffer_reads == lines_expected,
          $sformatf("%0d buffer reads for %0d lines sent to the MAC", buffer_reads, lines_expected));
    check(gated_returns > 0, "no frame was ever returned gated");
    check(resends > 0, "no frame was ever resent");
    check(early_resends > 0, "no parked list was read again before its set opened");
    $display("tb_tx_engine: %0d frames sent, %0d gated returns, %0d resends, %0d gate changes, %0d grants offered, %0d taken",
             frames_sent, gated_returns, resends, gate_changes, grants_offered, grants_taken);
    $display("tb_tx_engine: %0d resends reached the MAC before their set opened, %0d waited at the head, %0d waits ran out",
             early_resends, resend_waits, wait_expired);
    check(most_fetches >= 3, $sformatf("at most %0d fetches in flight", most_fetches));
    $display("tb_tx_engine: %0d descriptors failed at fetch, %0d frame reads failed, up to %0d fetches in flight",
             link_down_descriptors, dma_link_down, most_fetches);
    $display("tb_tx_engine: %0d buffer reads for %0d lines sent to the MAC", buffer_reads, lines_expected);
    $display("tb_tx_engine: %0d cycles of requests held until taken", held_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
