// DMA engine testbench

module tb_lnic_dma;
  import lnic_pkg::*;

  localparam int READ_CLIENTS  = PORTS + 1;
  localparam int DESC_CLIENT   = PORTS;
  localparam int BUFFER_SIZE   = 1 << BUF_ADDR_BITS;
  localparam int SUB_SIZE      = 2304;
  localparam int RX_REGION     = 5440;
  localparam int TXB_LATENCY   = 7;
  localparam int LINK_START    = 100000;
  localparam int LINK_STOP     = 250000;
  localparam int RESET_AT      = 250000;
  localparam int TRAFFIC_STOP  = 320000;
  localparam int DRAIN_LIMIT   = 30000;
  localparam int JOB_LIMIT     = 20000;
  localparam int DRAINED_LIMIT = 200;
  localparam int REOPEN_LIMIT  = 300;
  localparam int PROBE_LIMIT   = 3000;

  // Ports
  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                desc_read_valid = 1'b0;
  logic                                desc_read_ready;
  dma_read_req_t                       desc_read_req = '0;
  logic                                desc_read_done_valid;
  dma_done_t                           desc_read_done;
  logic                                desc_wr_valid;
  logic [BUF_ADDR_BITS-5:0]            desc_wr_address;
  logic [127:0]                        desc_wr_data;
  logic [PORTS-1:0]                    tx_read_valid = '0;
  logic [PORTS-1:0]                    tx_read_ready;
  dma_read_req_t [PORTS-1:0]           tx_read_req = '0;
  logic [PORTS-1:0]                    tx_read_done_valid;
  dma_done_t [PORTS-1:0]               tx_read_done;
  logic [PORTS-1:0]                    rx_write_valid = '0;
  logic [PORTS-1:0]                    rx_write_ready;
  dma_write_req_t [PORTS-1:0]          rx_write_req = '0;
  logic [PORTS-1:0]                    rx_write_done_valid;
  dma_done_t [PORTS-1:0]               rx_write_done;
  logic [PORTS-1:0]                    txb_rd_valid = '0;
  logic [PORTS-1:0]                    txb_rd_ready;
  logic [PORTS-1:0][BUF_ADDR_BITS-1:0] txb_rd_address = '0;
  logic [127:0]                        txb_rd_data;
  logic [PORTS-1:0]                    txb_rd_data_valid;
  logic [PORTS-1:0]                    rxb_wr_valid = '0;
  logic [PORTS-1:0]                    rxb_wr_ready;
  logic [PORTS-1:0][BUF_ADDR_BITS-1:0] rxb_wr_address = '0;
  logic [PORTS-1:0][127:0]             rxb_wr_data = '0;
  logic [PORTS-1:0][4:0]               rxb_wr_bytes = '0;
  logic                                rd_req_valid;
  logic                                rd_req_ready = 1'b0;
  logic [TAG_INDEX_BITS-1:0]           rd_req_tag;
  logic [ADDR_BITS-1:0]                rd_req_address;
  logic [7:0]                          rd_req_length_m1;
  logic                                cpl_valid = 1'b0;
  logic [TAG_INDEX_BITS-1:0]           cpl_tag = '0;
  logic [3:0]                          cpl_status = '0;
  logic [127:0]                        cpl_data = '0;
  logic                                cpl_first = 1'b0;
  logic                                cpl_last = 1'b0;
  logic [4:0]                          cpl_bytes = '0;
  logic                                link_down = 1'b0;
  logic                                restart_drain = 1'b0;
  logic                                wr_valid;
  logic                                wr_ready = 1'b0;
  logic [ADDR_BITS-1:0]                wr_address;
  logic [9:0]                          wr_length;
  logic [127:0]                        wr_data;
  logic                                wr_first;
  logic                                wr_last;

  // Run with a wider window of frame data than the design's, so that the traffic below, with
  // at most two requests per client, can still take all 64 tags
  localparam int DATA_WINDOW = 16384;

  lnic_dma #(.DATA_WINDOW(DATA_WINDOW)) dut (.*);

  always #5 clk = ~clk;

  // Host memory contents seen by reads
  function automatic logic [7:0] host_byte(longint unsigned address);
    longint unsigned mixed;
    mixed = (address + 64'h1234_5678) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56] ^ address[7:0];
  endfunction

  // Read jobs, two buffer areas per client
  typedef struct {
    bit              active;
    bit              pending;
    int              readback;
    int              accepted_at;
    logic [7:0]      requester;
    longint unsigned host;
    int              length;
    int              buffer;
    bit              desc;
    logic [3:0]      reject;
    bit              link_hit;
    logic [3:0]      injected;
    bit              read_seen;
    int              last_beat_at;
    bit              drained;
  } read_job_t;

  typedef struct {
    int              client;
    int              area;
    longint unsigned host;
    int              length;
    bit              orphan;
    logic [TAG_INDEX_BITS-1:0] tag;
  } host_read_t;

  read_job_t  read_jobs [READ_CLIENTS][2];
  host_read_t expected_reads [$];
  host_read_t open_reads [$];
  int         most_data = 0;
  logic [7:0] tx_shadow [BUFFER_SIZE];
  bit         tx_known [BUFFER_SIZE];
  logic [127:0] desc_store [BUFFER_SIZE/16];
  bit         desc_known [BUFFER_SIZE/16];
  int         sequence_number [READ_CLIENTS];

  // Completion in progress
  bit         answering = 1'b0;
  host_read_t answer;
  int         answer_beat;
  int         answer_sent;
  int         answer_first_bytes;
  int         answer_error_beats;
  int         answers_started = 0;
  int         eight_byte_starts = 0;
  int         two_beat_errors = 0;
  bit         answer_error;

  // Readback of the transmit buffer
  typedef struct {
    int port;
    int address;
    int area;
    int due;
  } readback_t;

  readback_t  readback_queue [$];
  readback_t  readback_expect [$];

  function automatic int first_for(ref readback_t list [$], input int port);
    foreach (list[i])
      if (list[i].port == port) return i;
    return -1;
  endfunction

  // Write jobs
  typedef struct {
    int              state;
    int              buffer;
    int              length;
    longint unsigned host;
    logic [7:0]      requester;
    int              fill;
    int              drive_bytes;
    bit              bad;
    bit              received;
    int              received_at;
    int              accepted_at;
    bit              beat_seen;
  } write_job_t;

  typedef struct {
    int              client;
    longint unsigned host;
    int              length;
    int              buffer;
  } write_expect_t;

  localparam int RX_IDLE = 0, RX_FILL = 1, RX_REQUEST = 2, RX_WAIT = 3;

  write_job_t    write_jobs [PORTS];
  write_expect_t write_expects [$];
  logic [7:0]    rx_shadow [BUFFER_SIZE];
  int            write_offset = 0;
  int            packet_left = 0;
  int            packet_beat = 0;
  int            packet_length = 0;

  // Driven values of the last cycle
  bit            drove_rd_ready = 1'b0;
  bit            drove_wr_ready = 1'b0;
  bit            drove_link_down = 1'b0;
  bit            drove_cpl = 1'b0;
  bit            drove_restart_drain = 1'b0;
  bit [1:0]      last_beat_history = '0;

  // Cold restarts
  int                        restart_left = 0;
  int                        restart_pulse_at = -1;
  int                        restart_watch_until = -1;
  bit                        restart_orphan_valid = 1'b0;
  logic [TAG_INDEX_BITS-1:0] restart_orphan_tag = '0;
  bit                        offer_held = 1'b0;
  int                        reopen_from = -1;
  bit                        probe_armed = 1'b0;
  int                        probe_hold_from = -1;
  int                        probe_most = 0;
  bit                        drained_known [READ_CLIENTS][2];
  logic [7:0]                drained_requester [READ_CLIENTS][2];

  // Statistics
  int errors = 0;
  int cycle = 0;
  int read_ok = 0, read_link = 0, read_error = 0, read_rejected = 0;
  int write_ok = 0, write_rejected = 0;
  int desc_contended = 0;
  int bytes_read_checked = 0, bytes_written_checked = 0, desc_checked = 0;
  int link_downs = 0, orphans = 0, orphans_answered = 0, resets = 0, taken_at_down = 0;
  int host_reads = 0, packets = 0, most_open = 0;
  int first_read_latency = 1000, done_latency = 1000, first_beat_latency = 1000;
  int cold_restarts = 0, short_restarts = 0, long_restarts = 0, probes = 0, slowest_probe = 0;
  int drained = 0, drained_done = 0, drained_illegal = 0, drained_desc = 0;
  int drained_single = 0, drained_multi = 0, drained_overtaken = 0;
  int reads_in_drain = 0, orphans_in_drain = 0, writes_in_drain = 0, slowest_reopen = 0;
  int wrong_drained = 0, wrong_illegal = 0, missing_drained = 0, second_drained = 0;
  int late_reopen = 0, short_probe = 0, taken_last_high = 0, taken_first_low = 0;
  int reset_until = -1;
  int next_link_down = LINK_START + 3000;
  int drain_start = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("tb_lnic_dma: cycle %0d ERROR %s", cycle, message);
  endfunction

  function automatic int area_base(int client, int area);
    if (client == DESC_CLIENT)
      return PORTS * 2 * SUB_SIZE + area * SUB_SIZE;
    return client * 2 * SUB_SIZE + area * SUB_SIZE;
  endfunction

  function automatic longint unsigned random_host();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // Reads after the first start on a 64-byte host boundary
  function automatic void queue_host_reads(int client, int area);
    longint unsigned host;
    int remaining;
    int chunk;
    host = read_jobs[client][area].host;
    remaining = read_jobs[client][area].length;
    while (remaining > 0) begin
      host_read_t item;
      chunk = 256 - int'(host % 64);
      if (chunk > remaining) chunk = remaining;
      item.client = client;
      item.area   = area;
      item.host   = host;
      item.length = chunk;
      item.orphan = 1'b0;
      item.tag    = '0;
      expected_reads.push_back(item);
      host += longint'(chunk);
      remaining -= chunk;
    end
  endfunction

  function automatic read_job_t new_read_job(int client, int area);
    read_job_t job;
    int base;
    int pick;
    base = area_base(client, area);
    job.active    = 1'b0;
    job.pending   = 1'b1;
    job.readback  = 0;
    job.accepted_at = 0;
    job.requester = {3'(client), 1'(area), 4'(sequence_number[client])};
    sequence_number[client]++;
    job.desc      = client == DESC_CLIENT;
    job.reject    = ST_OK;
    job.link_hit  = 1'b0;
    job.injected  = ST_OK;
    job.read_seen = 1'b0;
    job.last_beat_at = 0;
    job.drained   = 1'b0;
    job.host      = random_host();
    pick = $urandom_range(0, 99);
    if (job.desc) begin
      job.host   = job.host & ~64'hF;
      job.length = 16 * (pick < 80 ? $urandom_range(1, 4) : $urandom_range(5, 16));
      job.buffer = base + 16 * $urandom_range(1, (SUB_SIZE - 32 - job.length) / 16);
      if (pick < 3) begin
        job.host   = job.host + longint'($urandom_range(1, 15));
        job.reject = ST_BAD_OFFSET;
      end else if (pick < 5) begin
        job.length = 0;
        job.reject = ST_BAD_LENGTH;
      end
    end else begin
      // Long frames lead into each host stall, so the stall runs out of tags. The stall after a
      // cold restart needs them in every area, so they start late in the drain.
      if (cycle % 20000 >= 17000 || (probe_armed && (restart_left < 64 || !drove_restart_drain)))
        job.length = $urandom_range(1400, 1522);
      else if (pick < 30) job.length = $urandom_range(1, 64);
      else if (pick < 60) job.length = $urandom_range(1400, 1522);
      else                job.length = $urandom_range(1, 1522);
      job.buffer = base + 16 + $urandom_range(0, SUB_SIZE - 32 - job.length);
      if (pick == 0) begin
        job.length = 0;
        job.reject = ST_BAD_LENGTH;
      end else if (pick == 1) begin
        job.length = $urandom_range(1523, 2047);
        job.reject = ST_BAD_LENGTH;
      end else if (pick == 2) begin
        job.buffer = BUFFER_SIZE - $urandom_range(1, job.length > 1 ? job.length - 1 : 1);
        job.length = job.length > 1 ? job.length : 2;
        job.reject = ST_BAD_LENGTH;
      end
    end
    return job;
  endfunction

  function automatic dma_read_req_t read_request(read_job_t job);
    dma_read_req_t request;
    request.host_address   = job.host;
    request.length         = 11'(job.length);
    request.dest           = job.desc ? DMA_DEST_DESC : DMA_DEST_TX_BUFFER;
    request.buffer_address = BUF_ADDR_BITS'(job.buffer);
    request.requester      = job.requester;
    return request;
  endfunction

  function automatic bit inside_active(int client_first, int client_last, int address, int bytes);
    for (int c = client_first; c <= client_last; c++)
      for (int a = 0; a < 2; a++)
        if (read_jobs[c][a].active && read_jobs[c][a].reject == ST_OK && !read_jobs[c][a].drained
            && address >= read_jobs[c][a].buffer
            && address + bytes <= read_jobs[c][a].buffer + read_jobs[c][a].length)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void forget_range(read_job_t job);
    if (job.desc) begin
      for (int e = job.buffer / 16; e < (job.buffer + job.length + 15) / 16; e++)
        desc_known[e] = 1'b0;
    end else begin
      for (int i = 0; i < job.length; i++)
        tx_known[(job.buffer + i) % BUFFER_SIZE] = 1'b0;
    end
  endfunction

  // Sort a request taken while a cold restart drains
  function automatic void note_drained(read_job_t job);
    drained++;
    if (job.reject != ST_OK)
      drained_illegal++;
    else if (job.desc)
      drained_desc++;
    else if (job.length > 256 - int'(job.host % 64))
      drained_multi++;
    else
      drained_single++;
  endfunction

  // Check a read done and start the readback
  function automatic void read_done(int client, dma_done_t done);
    int area;
    bit allowed;
    area = int'(done.requester[4]);
    if (!read_jobs[client][area].active || read_jobs[client][area].requester != done.requester) begin
      if (drained_known[client][area] && drained_requester[client][area] == done.requester) begin
        second_drained++;
        fail($sformatf("second done for client %0d requester %02h, taken while draining", client,
                       done.requester));
      end else
        fail($sformatf("read done for client %0d requester %02h matches no job", client,
                       done.requester));
      return;
    end
    begin
      read_job_t job;
      job = read_jobs[client][area];
      if (job.drained)
        allowed = done.status == ST_LINK_DOWN;
      else if (job.reject != ST_OK)
        allowed = done.status == job.reject || (job.link_hit && done.status == ST_LINK_DOWN);
      else if (job.injected != ST_OK)
        allowed = done.status == job.injected || (job.link_hit && done.status == ST_LINK_DOWN);
      else if (job.link_hit)
        allowed = done.status == ST_OK || done.status == ST_LINK_DOWN;
      else
        allowed = done.status == ST_OK;
      if (!allowed && job.drained && job.reject != ST_OK) begin
        wrong_illegal++;
        fail($sformatf("illegal request of client %0d requester %02h taken while draining reported status %0h, not link down",
                       client, done.requester, done.status));
      end else if (!allowed && job.drained) begin
        wrong_drained++;
        fail($sformatf("request of client %0d requester %02h taken while draining reported status %0h, not link down",
                       client, done.requester, done.status));
      end else if (!allowed)
        fail($sformatf("client %0d requester %02h status %0h, reject %0h injected %0h link %0d",
                       client, done.requester, done.status, job.reject, job.injected,
                       job.link_hit));

      // The request table reports its lowest finished slot first, so a later request of the
      // client can overtake while the dones of the pulse are still going out
      if (job.drained && read_jobs[client][1 - area].active && read_jobs[client][1 - area].drained
          && read_jobs[client][1 - area].accepted_at < job.accepted_at)
        drained_overtaken++;

      read_jobs[client][area].active = 1'b0;
      if (job.drained) begin
        drained_done++;
        drained_known[client][area]     = 1'b1;
        drained_requester[client][area] = done.requester;
      end else if (job.reject != ST_OK) begin
        read_rejected++;
      end else if (done.status == ST_OK) begin
        read_ok++;
        if (cycle - 1 - job.last_beat_at < done_latency) done_latency = cycle - 1 - job.last_beat_at;
        if (job.desc) begin
          for (int e = 0; e < job.length / 16; e++) begin
            logic [127:0] want;
            for (int j = 0; j < 16; j++)
              want[8*j +: 8] = host_byte(job.host + longint'(16 * e + j));
            if (!desc_known[job.buffer / 16 + e] || desc_store[job.buffer / 16 + e] !== want)
              fail($sformatf("descriptor entry %0d of requester %02h wrong", e, done.requester));
            desc_checked++;
          end
        end else begin
          int first;
          int last;
          for (int i = 0; i < job.length; i++) begin
            tx_shadow[job.buffer + i] = host_byte(job.host + longint'(i));
            tx_known[job.buffer + i]  = 1'b1;
          end
          first = job.buffer - 16;
          last  = job.buffer + job.length + 16;
          for (int a = first; a < last; a += 16) begin
            readback_t item;
            item.port    = client;
            item.address = a;
            item.area    = area;
            item.due     = 0;
            readback_queue.push_back(item);
            read_jobs[client][area].readback++;
          end
        end
      end else begin
        if (done.status == ST_LINK_DOWN) read_link++;
        else read_error++;
        forget_range(job);
      end
    end
  endfunction

  // Reset every model to its idle state
  function automatic void reset_models();
    for (int c = 0; c < READ_CLIENTS; c++)
      for (int a = 0; a < 2; a++) begin
        if (read_jobs[c][a].active || read_jobs[c][a].pending)
          forget_range(read_jobs[c][a]);
        read_jobs[c][a].active   = 1'b0;
        read_jobs[c][a].pending  = 1'b0;
        read_jobs[c][a].readback = 0;
        drained_known[c][a]      = 1'b0;
      end
    readback_queue.delete();
    readback_expect.delete();
    for (int p = 0; p < PORTS; p++)
      write_jobs[p].state = RX_IDLE;
    expected_reads.delete();
    open_reads.delete();
    write_expects.delete();
    answering = 1'b0;
    write_offset = 0;
    packet_left = 0;
    packet_beat = 0;
  endfunction

  initial begin
    for (int i = 0; i < BUFFER_SIZE; i++) begin
      tx_known[i]  = 1'b0;
      rx_shadow[i] = 8'h00;
    end
    for (int i = 0; i < BUFFER_SIZE / 16; i++) desc_known[i] = 1'b0;
    for (int c = 0; c < READ_CLIENTS; c++) begin
      sequence_number[c] = 0;
      for (int a = 0; a < 2; a++) begin
        read_jobs[c][a].active   = 1'b0;
        read_jobs[c][a].pending  = 1'b0;
        read_jobs[c][a].readback = 0;
        drained_known[c][a]      = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++)
      write_jobs[p].state = RX_IDLE;
  end

  always @(posedge clk) begin
    bit in_reset;
    bit traffic;
    bit link_phase;

    cycle++;
    in_reset   = cycle <= 4 || (cycle >= RESET_AT && cycle < RESET_AT + 5);
    traffic    = cycle < TRAFFIC_STOP;
    link_phase = cycle >= LINK_START && cycle < LINK_STOP;

    // Nothing moves while in reset
    if (!rst_n) begin
      if (rd_req_valid || wr_valid || desc_wr_valid || txb_rd_data_valid != '0
          || tx_read_ready != '0 || desc_read_ready || rx_write_ready != '0
          || txb_rd_ready != '0 || rxb_wr_ready != '0 || tx_read_done_valid != '0
          || desc_read_done_valid || rx_write_done_valid != '0)
        fail("port active while in reset");
    end else begin

      // Read dones before buffer writes, so a write in the done cycle is caught
      for (int c = 0; c < PORTS; c++)
        if (tx_read_done_valid[c]) read_done(c, tx_read_done[c]);
      if (desc_read_done_valid) read_done(DESC_CLIENT, desc_read_done);

      // Every buffer or descriptor write lands inside a request in flight
      if (dut.txb_wr_valid) begin
        if (!inside_active(0, PORTS - 1, int'(dut.txb_wr_address), int'(dut.txb_wr_bytes)))
          fail($sformatf("transmit buffer write at %0h, %0d bytes, outside every request",
                         dut.txb_wr_address, dut.txb_wr_bytes));
      end
      if (desc_wr_valid) begin
        if (!inside_active(DESC_CLIENT, DESC_CLIENT, 16 * int'(desc_wr_address), 16))
          fail($sformatf("descriptor write at entry %0d outside every request", desc_wr_address));
        desc_store[desc_wr_address] = desc_wr_data;
        desc_known[desc_wr_address] = 1'b1;
      end

      // Descriptor reads go ahead of every frame read
      if (desc_read_valid && (tx_read_valid & tx_read_ready) != '0)
        fail("a transmit read was taken while a descriptor read waited");
      if (desc_read_valid && tx_read_valid != '0) desc_contended++;

      // Client requests taken
      for (int c = 0; c < READ_CLIENTS; c++) begin
        bit taken;
        taken = c == DESC_CLIENT ? desc_read_valid && desc_read_ready
                                 : tx_read_valid[c] && tx_read_ready[c];
        if (taken)
          for (int a = 0; a < 2; a++)
            if (read_jobs[c][a].pending) begin
              read_jobs[c][a].pending = 1'b0;
              read_jobs[c][a].active  = 1'b1;
              read_jobs[c][a].accepted_at = cycle;
              drained_known[c][a] = 1'b0;

              // Expect no read and no write for a request taken while draining
              if (drove_restart_drain && !drove_link_down) begin
                read_jobs[c][a].drained = 1'b1;
                note_drained(read_jobs[c][a]);
                if (restart_left == 0) taken_last_high++;
              end else if (read_jobs[c][a].reject == ST_OK) begin
                forget_range(read_jobs[c][a]);
                queue_host_reads(c, a);
              end

              if (cycle == reopen_from) taken_first_low++;

              // Time the first frame read taken after a drain
              if (c < PORTS && reopen_from >= 0 && !read_jobs[c][a].drained) begin
                if (cycle - reopen_from > slowest_reopen) slowest_reopen = cycle - reopen_from;
                reopen_from = -1;
              end
            end
      end

      // Request to first host read
      if (rd_req_valid && expected_reads.size() > 0 && !expected_reads[0].orphan) begin
        host_read_t head;
        head = expected_reads[0];
        if (!read_jobs[head.client][head.area].read_seen) begin
          read_jobs[head.client][head.area].read_seen = 1'b1;
          if (cycle - read_jobs[head.client][head.area].accepted_at < first_read_latency)
            first_read_latency = cycle - read_jobs[head.client][head.area].accepted_at;
        end
      end

      // Host reads taken by the transaction layer
      if (rd_req_valid && drove_rd_ready) begin
        host_read_t item;
        host_reads++;
        if (expected_reads.size() == 0) begin
          fail("host read with none expected");
        end else begin
          item = expected_reads.pop_front();
          if (rd_req_address != item.host || int'(rd_req_length_m1) + 1 != item.length)
            fail($sformatf("host read %h+%0d, expected %h+%0d", rd_req_address,
                           int'(rd_req_length_m1) + 1, item.host, item.length));
          if (item.length > 256 || (rd_req_address[5:0] != 0 && item.host != read_jobs[item.client][item.area].host && !item.orphan))
            fail("host read breaks the splitting rule");
          foreach (open_reads[i])
            if (open_reads[i].tag == rd_req_tag)
              fail($sformatf("tag %0d reused while outstanding", rd_req_tag));
          if (answering && answer.tag == rd_req_tag)
            fail($sformatf("tag %0d reused while its completion runs", rd_req_tag));
          item.tag = rd_req_tag;
          open_reads.push_back(item);

          // Frame data in flight stays inside the window, give or take the read left offered at a link_down
          begin
            int data_bytes;
            data_bytes = answering && answer.client < PORTS ? answer.length : 0;
            foreach (open_reads[i])
              if (open_reads[i].client < PORTS) data_bytes += open_reads[i].length;
            if (data_bytes > most_data) most_data = data_bytes;
            if (data_bytes > DATA_WINDOW + 256)
              fail($sformatf("%0d bytes of frame data in flight, window %0d", data_bytes, DATA_WINDOW));
          end
          if (open_reads.size() + int'(answering) > most_open)
            most_open = open_reads.size() + int'(answering);
          if (probe_armed && open_reads.size() + int'(answering) > probe_most)
            probe_most = open_reads.size() + int'(answering);
          if (item.orphan) orphans_answered++;
        end
      end

      // Only the read left offered at the pulse may leave while a cold restart drains
      if (cycle <= restart_watch_until && rd_req_valid) begin
        if (restart_orphan_valid && rd_req_tag == restart_orphan_tag) begin
          if (drove_rd_ready) begin
            restart_orphan_valid = 1'b0;
            orphans_in_drain++;
          end
        end else if (!offer_held) begin
          reads_in_drain++;
          fail($sformatf("host read %h+%0d tag %0d offered %0d cycles after a cold restart",
                         rd_req_address, int'(rd_req_length_m1) + 1, rd_req_tag,
                         cycle - restart_pulse_at));
        end
      end
      offer_held = rd_req_valid && !drove_rd_ready;

      // Link down: outstanding reads end, one offered read stays as an orphan
      if (drove_link_down) begin
        bit offered;
        offered = rd_req_valid && !drove_rd_ready;
        if (rd_req_valid && drove_rd_ready) taken_at_down++;
        link_downs++;
        if (drove_restart_drain) begin
          cold_restarts++;
          restart_pulse_at     = cycle;
          restart_watch_until  = LINK_STOP;
          restart_orphan_valid = offered;
          restart_orphan_tag   = rd_req_tag;
          probe_most           = 0;
        end
        open_reads.delete();
        answering = 1'b0;
        for (int c = 0; c < READ_CLIENTS; c++)
          for (int a = 0; a < 2; a++)
            if (read_jobs[c][a].active) read_jobs[c][a].link_hit = 1'b1;
        if (offered && expected_reads.size() > 0) begin
          host_read_t head;
          head = expected_reads[0];
          head.orphan = 1'b1;
          expected_reads.delete();
          expected_reads.push_back(head);
          orphans++;
        end else begin
          expected_reads.delete();
        end
      end

      // Readback of the transmit buffer
      for (int p = 0; p < PORTS; p++) begin
        if (txb_rd_valid[p] && txb_rd_ready[p]) begin
          int index;
          readback_t sent;
          index = first_for(readback_queue, p);
          sent = readback_queue[index];
          sent.due = cycle + TXB_LATENCY - 1;
          readback_queue.delete(index);
          readback_expect.push_back(sent);
        end
        if (txb_rd_data_valid[p]) begin
          int index;
          index = first_for(readback_expect, p);
          if (index < 0) begin
            fail($sformatf("transmit buffer data for port %0d with no read", p));
          end else begin
            readback_t item;
            item = readback_expect[index];
            readback_expect.delete(index);
            if (item.due != cycle)
              fail($sformatf("transmit buffer read latency wrong on port %0d, due %0d", p, item.due));
            for (int j = 0; j < 16; j++) begin
              int a;
              a = (item.address + j + BUFFER_SIZE) % BUFFER_SIZE;
              if (tx_known[a]) begin
                bytes_read_checked++;
                if (txb_rd_data[8*j +: 8] !== tx_shadow[a])
                  fail($sformatf("transmit buffer byte %04h got %02h expected %02h", a,
                                 txb_rd_data[8*j +: 8], tx_shadow[a]));
              end
            end
            read_jobs[p][item.area].readback--;
          end
        end
      end

      // Receive buffer writes taken
      for (int p = 0; p < PORTS; p++)
        if (rxb_wr_valid[p] && rxb_wr_ready[p]) begin
          for (int j = 0; j < write_jobs[p].drive_bytes; j++)
            rx_shadow[write_jobs[p].buffer + write_jobs[p].fill + j] = rxb_wr_data[p][8*j +: 8];
          write_jobs[p].fill += write_jobs[p].drive_bytes;
          if (write_jobs[p].fill >= write_jobs[p].length) write_jobs[p].state = RX_REQUEST;
        end

      // Write requests taken
      for (int p = 0; p < PORTS; p++)
        if (rx_write_valid[p] && rx_write_ready[p]) begin
          write_jobs[p].state = RX_WAIT;
          write_jobs[p].received = 1'b0;
          write_jobs[p].beat_seen = 1'b0;
          write_jobs[p].accepted_at = cycle;
          if (!write_jobs[p].bad) begin
            write_expect_t item;
            item.client = p;
            item.host   = write_jobs[p].host;
            item.length = write_jobs[p].length;
            item.buffer = write_jobs[p].buffer;
            write_expects.push_back(item);
          end
        end

      // Request to first write beat
      if (wr_valid && write_expects.size() > 0 && !write_jobs[write_expects[0].client].beat_seen) begin
        int p;
        p = write_expects[0].client;
        write_jobs[p].beat_seen = 1'b1;
        if (cycle - write_jobs[p].accepted_at < first_beat_latency)
          first_beat_latency = cycle - write_jobs[p].accepted_at;
      end

      // Write beats taken, checked byte by byte
      if (wr_valid && drove_wr_ready) begin
        if (write_expects.size() == 0) begin
          fail("write beat with no request");
        end else begin
          write_expect_t item;
          int beat_bytes;
          item = write_expects[0];
          if (packet_left == 0) begin
            longint unsigned start;
            start = item.host + longint'(write_offset);
            packet_length = 256 - int'(start % 64);
            if (packet_length > item.length - write_offset) packet_length = item.length - write_offset;
            packet_left = packet_length;
            packet_beat = 0;
            packets++;
            if (!wr_first || wr_address != start || int'(wr_length) != packet_length)
              fail($sformatf("packet header %h+%0d first %0d, expected %h+%0d", wr_address,
                             wr_length, wr_first, start, packet_length));
            if (write_offset != 0 && wr_address[5:0] != 0)
              fail("later packet not on a 64-byte boundary");
            if (wr_length > 10'd256 || wr_length == 10'd0)
              fail("packet length out of range");
          end else if (wr_first) begin
            fail("first mark inside a packet");
          end
          beat_bytes = packet_left > 16 ? 16 : packet_left;
          if (wr_last != (packet_left <= 16))
            fail("last mark misplaced");
          for (int j = 0; j < beat_bytes; j++) begin
            bytes_written_checked++;
            if (wr_data[8*j +: 8] !== rx_shadow[item.buffer + write_offset + j])
              fail($sformatf("write byte %0d of port %0d got %02h expected %02h", write_offset + j,
                             item.client, wr_data[8*j +: 8],
                             rx_shadow[item.buffer + write_offset + j]));
          end
          for (int j = beat_bytes; j < 16; j++)
            if (wr_data[8*j +: 8] !== 8'h00)
              fail($sformatf("write beat of %0d bytes carries %02h in byte %0d", beat_bytes, wr_data[8*j +: 8], j));
          write_offset += beat_bytes;
          packet_left  -= beat_bytes;
          packet_beat++;
          if (write_offset == item.length) begin
            write_jobs[item.client].received = 1'b1;
            write_jobs[item.client].received_at = cycle;
            void'(write_expects.pop_front());
            write_offset = 0;
          end
        end
      end

      // Write dones follow the final beat
      for (int p = 0; p < PORTS; p++)
        if (rx_write_done_valid[p]) begin
          if (drove_restart_drain) writes_in_drain++;
          if (write_jobs[p].state != RX_WAIT || rx_write_done[p].requester != write_jobs[p].requester)
            fail($sformatf("write done for port %0d matches no request", p));
          else if (write_jobs[p].bad) begin
            if (rx_write_done[p].status != ST_BAD_LENGTH) fail("rejected write with wrong status");
            write_rejected++;
          end else begin
            if (rx_write_done[p].status != ST_OK) fail("write done with error status");
            if (!write_jobs[p].received || cycle != write_jobs[p].received_at + 1)
              fail($sformatf("write done on port %0d before its final beat was taken", p));
            write_ok++;
          end
          write_jobs[p].state = RX_IDLE;
        end

      // Nothing hangs
      for (int c = 0; c < READ_CLIENTS; c++)
        for (int a = 0; a < 2; a++)
          if (read_jobs[c][a].active && cycle - read_jobs[c][a].accepted_at > JOB_LIMIT) begin
            fail($sformatf("read job of client %0d area %0d never finished", c, a));
            read_jobs[c][a].active = 1'b0;
          end else if (read_jobs[c][a].active && read_jobs[c][a].drained
                       && cycle - read_jobs[c][a].accepted_at > DRAINED_LIMIT) begin
            missing_drained++;
            fail($sformatf("client %0d requester %02h taken while draining has no done after %0d cycles",
                           c, read_jobs[c][a].requester, DRAINED_LIMIT));
            read_jobs[c][a].active = 1'b0;
          end

      // Check that the window reopens and every tag comes back after a drain
      if (reopen_from >= 0 && cycle - reopen_from > REOPEN_LIMIT) begin
        late_reopen++;
        fail($sformatf("no frame read taken in %0d cycles after a cold restart drained", REOPEN_LIMIT));
        reopen_from = -1;
      end
      if (probe_armed && probe_hold_from >= 0 && probe_most == 1 << TAG_INDEX_BITS) begin
        if (cycle - probe_hold_from > slowest_probe) slowest_probe = cycle - probe_hold_from;
        probes++;
        probe_armed     = 1'b0;
        probe_hold_from = -1;
      end else if (probe_armed && probe_hold_from >= 0 && cycle - probe_hold_from > PROBE_LIMIT) begin
        short_probe++;
        fail($sformatf("only %0d reads outstanding %0d cycles into the host stall after a cold restart",
                       probe_most, PROBE_LIMIT));
        probe_armed     = 1'b0;
        probe_hold_from = -1;
      end
      for (int p = 0; p < PORTS; p++)
        if (write_jobs[p].state == RX_WAIT && cycle - write_jobs[p].accepted_at > JOB_LIMIT) begin
          fail($sformatf("write job of port %0d never finished", p));
          write_jobs[p].state = RX_IDLE;
        end
    end

    // Reset in mid-traffic
    if (cycle == RESET_AT) begin
      $display("tb_lnic_dma: cycle %0d reset asserted in mid-traffic", cycle);
      resets++;
    end
    if (in_reset) reset_models();
    rst_n <= !in_reset;
    if (cycle == RESET_AT + 5)
      $display("tb_lnic_dma: cycle %0d reset released, requests offered in the first cycle", cycle);

    // Offer read requests
    for (int c = 0; c < READ_CLIENTS; c++) begin
      int busy;
      int offer;
      busy = -1;
      for (int a = 0; a < 2; a++)
        if (read_jobs[c][a].pending) busy = a;
      offer = busy;
      if (offer < 0 && !in_reset && traffic
          && ($urandom_range(0, 7) == 0 || cycle == RESET_AT + 5))
        for (int a = 0; a < 2; a++)
          if (offer < 0 && !read_jobs[c][a].active && read_jobs[c][a].readback == 0) begin
            read_jobs[c][a] = new_read_job(c, a);
            offer = a;
          end
      if (c == DESC_CLIENT) begin
        desc_read_valid <= offer >= 0;
        if (offer >= 0) desc_read_req <= read_request(read_jobs[c][offer]);
      end else begin
        tx_read_valid[c] <= offer >= 0;
        if (offer >= 0) tx_read_req[c] <= read_request(read_jobs[c][offer]);
      end
    end

    // Offer transmit buffer reads; an offer stays until taken
    for (int p = 0; p < PORTS; p++) begin
      bit offer;
      int index;
      index = first_for(readback_queue, p);
      offer = !in_reset && index >= 0
              && ((txb_rd_valid[p] && !txb_rd_ready[p]) || $urandom_range(0, 3) != 0);
      txb_rd_valid[p] <= offer;
      if (offer)
        txb_rd_address[p] <= BUF_ADDR_BITS'((readback_queue[index].address + BUFFER_SIZE) % BUFFER_SIZE);
    end

    // Receive engines: fill the buffer, then ask for the write
    for (int p = 0; p < PORTS; p++) begin
      bit fill_now;
      fill_now = 1'b0;
      if (!in_reset && write_jobs[p].state == RX_IDLE && traffic
          && ($urandom_range(0, 15) == 0 || cycle == RESET_AT + 5)) begin
        int pick;
        pick = $urandom_range(0, 99);
        write_jobs[p].state     = RX_FILL;
        write_jobs[p].length    = pick < 40 ? $urandom_range(1, 80) : $urandom_range(1, 1522);
        write_jobs[p].buffer    = p * RX_REGION + $urandom_range(0, RX_REGION - write_jobs[p].length);
        write_jobs[p].host      = random_host();
        write_jobs[p].requester = {3'(p), 5'($urandom)};
        write_jobs[p].fill      = 0;
        write_jobs[p].bad       = 1'b0;
        write_jobs[p].received  = 1'b0;
      end
      if (!in_reset && write_jobs[p].state == RX_FILL && rxb_wr_valid[p] && !rxb_wr_ready[p]) begin
        fill_now = 1'b1;
      end else if (!in_reset && write_jobs[p].state == RX_FILL) begin
        int left;
        left = write_jobs[p].length - write_jobs[p].fill;
        write_jobs[p].drive_bytes = $urandom_range(1, 16);
        if (write_jobs[p].drive_bytes > left) write_jobs[p].drive_bytes = left;
        fill_now = $urandom_range(0, 2) != 0;
        rxb_wr_address[p] <= BUF_ADDR_BITS'(write_jobs[p].buffer + write_jobs[p].fill);
        rxb_wr_bytes[p]   <= 5'(write_jobs[p].drive_bytes);
        rxb_wr_data[p]    <= {$urandom, $urandom, $urandom, $urandom};
      end
      rxb_wr_valid[p] <= fill_now;
      if (!in_reset && write_jobs[p].state == RX_REQUEST) begin
        dma_write_req_t request;
        int pick;
        pick = $urandom_range(0, 99);
        request.host_address   = write_jobs[p].host;
        request.length         = 11'(write_jobs[p].length);
        request.buffer_address = BUF_ADDR_BITS'(write_jobs[p].buffer);
        request.requester      = write_jobs[p].requester;
        if (!rx_write_valid[p] && pick < 4) begin
          write_jobs[p].bad = 1'b1;
          if (pick == 0)      request.length = 11'd0;
          else if (pick == 1) request.length = 11'($urandom_range(1523, 2047));
          else begin
            request.length         = 11'd100;
            request.buffer_address = BUF_ADDR_BITS'(BUFFER_SIZE - $urandom_range(1, 99));
          end
        end
        if (!rx_write_valid[p]) rx_write_req[p] <= request;
        rx_write_valid[p] <= 1'b1;
      end else begin
        rx_write_valid[p] <= 1'b0;
      end
    end

    // Transaction layer: stalls, link down and out-of-order completions
    drove_rd_ready = !in_reset && $urandom_range(0, 3) != 0;
    drove_wr_ready = !in_reset && $urandom_range(0, 4) != 0;
    drove_link_down = 1'b0;
    // Aim link_down at a read still offered, or at a final beat one or two cycles old
    last_beat_history = {last_beat_history[0], drove_cpl && cpl_last};
    if (!in_reset && link_phase && cycle >= next_link_down && !probe_armed
        && ((link_downs % 3 == 0 ? rd_req_valid : last_beat_history[link_downs % 3 - 1])
            || cycle > next_link_down + 200)) begin
      drove_link_down = 1'b1;
      drove_rd_ready  = $urandom_range(0, 2) == 0;
      next_link_down  = cycle + $urandom_range(1500, 6000);
    end

    // Make every second pulse a cold restart, with the drain raised in the same cycle. The host
    // then stalls from the fall until every tag is in use, and no pulse comes meanwhile.
    begin
      bit drain_before;
      bit cold;
      drain_before = drove_restart_drain;
      cold = drove_link_down && link_downs % 2 == 1 && cycle + 2 * PROBE_LIMIT < RESET_AT;
      if (cold) begin
        drove_restart_drain = 1'b1;
        if (cold_restarts % 2 == 0) begin
          restart_left = $urandom_range(100, 400) - 1;
          long_restarts++;
        end else begin
          restart_left = $urandom_range(1, 24) - 1;
          short_restarts++;
        end
        probe_armed = 1'b1;
      end else if (restart_left > 0) begin
        restart_left--;
      end else begin
        drove_restart_drain = 1'b0;
      end

      // Watch the port until a request taken as the drain falls could first reach it
      if (drain_before && !drove_restart_drain) begin
        restart_watch_until = cycle + 3;
        reopen_from         = cycle + 1;
        probe_hold_from     = cycle + 1;
      end
    end

    rd_req_ready  <= drove_rd_ready;
    wr_ready      <= drove_wr_ready;
    link_down     <= drove_link_down;
    restart_drain <= drove_restart_drain;

    drove_cpl = 1'b0;
    // The host stalls now and then, so every tag gets used
    if (!in_reset && !answering && open_reads.size() > 0 && $urandom_range(0, 1) == 0
        && cycle % 20000 >= 1500 && probe_hold_from < 0) begin
      int index;
      index = $urandom_range(0, open_reads.size() - 1);
      answer = open_reads[index];
      open_reads.delete(index);
      answering = 1'b1;
      answer_beat = 0;
      answer_sent = 0;
      answer_error = $urandom_range(0, 99) < 2;
      // Take the beat forms of a short completion too: three data records may start with an
      // 8-byte beat, and an error may come in two beats. Choose by count, so the random stream
      // of the other traffic stays as it was.
      answers_started++;
      answer_first_bytes = answer.length > 16 && answer.length <= 24 && answers_started % 2 == 1 ? 8 : 16;
      answer_error_beats = answers_started % 4 >= 2 ? 2 : 1;
      if (answer_error && answer_error_beats == 2) two_beat_errors++;
      else if (!answer_error && answer_first_bytes == 8) eight_byte_starts++;
    end
    if (!in_reset && answering && $urandom_range(0, 3) != 0) begin
      int bytes;
      bytes = answer.length - answer_sent;
      if (bytes > (answer_beat == 0 ? answer_first_bytes : 16)) bytes = answer_beat == 0 ? answer_first_bytes : 16;
      drove_cpl = 1'b1;
      cpl_tag    <= answer.tag;
      cpl_first  <= answer_beat == 0;
      if (answer_error) begin
        cpl_status <= ST_TIMEOUT;
        cpl_last   <= answer_beat + 1 == answer_error_beats;
        cpl_bytes  <= 5'd16;
        cpl_data   <= {$urandom, $urandom, $urandom, $urandom};
        if (!answer.orphan && read_jobs[answer.client][answer.area].active && !drove_link_down)
          read_jobs[answer.client][answer.area].injected = ST_TIMEOUT;
        answer_beat++;
        if (answer_beat == answer_error_beats) answering = 1'b0;
      end else begin
        logic [127:0] data;
        data = {$urandom, $urandom, $urandom, $urandom};
        for (int j = 0; j < bytes; j++)
          data[8*j +: 8] = host_byte(answer.host + longint'(answer_sent + j));
        cpl_status <= ST_OK;
        cpl_last   <= answer_sent + bytes == answer.length;
        cpl_bytes  <= 5'(bytes);
        cpl_data   <= data;
        if (!answer.orphan && read_jobs[answer.client][answer.area].active)
          read_jobs[answer.client][answer.area].last_beat_at = cycle;
        answer_beat++;
        answer_sent += bytes;
        if (answer_sent >= answer.length) answering = 1'b0;
      end
    end
    cpl_valid <= drove_cpl;

    // Progress and the end
    if (cycle % 40000 == 0)
      $display("tb_lnic_dma: cycle %0d, reads %0d ok %0d link down %0d error %0d rejected, writes %0d ok %0d rejected, %0d link downs (%0d cold), %0d errors",
               cycle, read_ok, read_link, read_error, read_rejected, write_ok, write_rejected,
               link_downs, cold_restarts, errors);

    if (cycle >= TRAFFIC_STOP) begin
      bit idle;
      idle = expected_reads.size() == 0 && open_reads.size() == 0 && !answering
             && write_expects.size() == 0;
      for (int c = 0; c < READ_CLIENTS; c++)
        for (int a = 0; a < 2; a++)
          if (read_jobs[c][a].active || read_jobs[c][a].pending || read_jobs[c][a].readback != 0)
            idle = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (write_jobs[p].state != RX_IDLE) idle = 1'b0;
      if (idle || cycle >= TRAFFIC_STOP + DRAIN_LIMIT) begin
        if (!idle) fail("traffic did not drain");
        $display("tb_lnic_dma: %0d host reads, %0d write packets, %0d bytes read back, %0d bytes written checked, %0d descriptors",
                 host_reads, packets, bytes_read_checked, bytes_written_checked, desc_checked);
        $display("tb_lnic_dma: %0d link downs, %0d orphan reads (%0d answered), %0d reads taken with link_down, %0d resets, at most %0d reads outstanding",
                 link_downs, orphans, orphans_answered, taken_at_down, resets, most_open);
        $display("tb_lnic_dma: %0d cycles with a descriptor read and a frame read both waiting", desc_contended);
        $display("tb_lnic_dma: %0d answers started with an 8-byte beat, %0d errors in two beats",
                 eight_byte_starts, two_beat_errors);
        $display("tb_lnic_dma: at most %0d bytes of frame data in flight, window %0d", most_data, DATA_WINDOW);
        $display("tb_lnic_dma: shortest latencies: request to first read %0d, last beat to done %0d, request to first write beat %0d",
                 first_read_latency, done_latency, first_beat_latency);
        $display("tb_lnic_dma: %0d cold restarts (%0d short, %0d long), %0d requests taken while draining (%0d illegal, %0d descriptor, %0d frame of one read, %0d frame of several), %0d dones, %0d ahead of an earlier request",
                 cold_restarts, short_restarts, long_restarts, drained, drained_illegal, drained_desc,
                 drained_single, drained_multi, drained_done, drained_overtaken);
        $display("tb_lnic_dma: %0d requests taken in the last cycle of a drain, %0d in the first cycle after it",
                 taken_last_high, taken_first_low);
        $display("tb_lnic_dma: while draining %0d host reads, %0d orphans taken, %0d write dones; frame reads taken again within %0d cycles, all tags used again after %0d restarts, within %0d cycles",
                 reads_in_drain, orphans_in_drain, writes_in_drain, slowest_reopen, probes, slowest_probe);
        $display("tb_lnic_dma: drain check failures: status %0d, illegal %0d, missing %0d, second %0d, reads %0d, reopen %0d, tags %0d",
                 wrong_drained, wrong_illegal, missing_drained, second_drained, reads_in_drain,
                 late_reopen, short_probe);
        if (read_ok < 1000 || write_ok < 1000 || read_link < 10 || read_error < 10
            || read_rejected < 10 || write_rejected < 10 || orphans < 1 || orphans_answered < 1
            || taken_at_down < 1 || most_open != 1 << TAG_INDEX_BITS || desc_contended < 10
            || eight_byte_starts < 10 || two_beat_errors < 10)
          fail("too little of some traffic kind to judge");
        if (first_read_latency != 3 || done_latency != 5 || first_beat_latency != 11)
          fail("shortest latencies differ from the specified ones");
        if (cold_restarts < 8 || short_restarts < 3 || long_restarts < 3 || probes != cold_restarts
            || drained < 200 || drained_illegal < 5 || drained_desc < 20 || drained_single < 20
            || drained_multi < 20 || writes_in_drain < 10 || taken_last_high < 1 || taken_first_low < 1)
          fail("too few cold restarts or requests while draining to judge");
        if (drained_done != drained || reads_in_drain != 0)
          fail($sformatf("%0d of %0d requests taken while draining reported, %0d host reads while draining",
                         drained_done, drained, reads_in_drain));
        if (errors != 0) begin
          $display("tb_lnic_dma: FAIL, %0d errors", errors);
          $fatal(1);
        end
        $display("tb_lnic_dma: PASS, reads %0d ok %0d link down %0d error %0d rejected, writes %0d ok %0d rejected",
                 read_ok, read_link, read_error, read_rejected, write_ok, write_rejected);
        $finish;
      end
    end
  end

endmodule
