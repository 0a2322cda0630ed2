// Receive engine testbench

module tb_rx_engine;
  import lnic_pkg::*;

  localparam int PORT          = 1;
  localparam int REGION_BASE   = PORT * 5120;
  localparam int REGION_BYTES  = 5120;
  localparam longint HOST_BASE = 64'h0000_1000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #7 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Settings
  logic         rx_enable = 1'b1;
  logic [319:0] hash_key;
  logic [9:0]   hash_mask = 10'h3ff;
  logic [9:0]   queue_offset = 10'd0;
  logic         cold_restart = 1'b0;

  // MAC side
  logic        rx_valid = 1'b0;
  logic        rx_ready;
  logic [31:0] rx_data = '0;
  logic        rx_first = 1'b0;
  logic        rx_last = 1'b0;
  logic [1:0]  rx_bytes = '0;
  logic [3:0]  rx_status = '0;
  logic [31:0] rx_timestamp = '0;

  logic                     rxb_wr_valid;
  logic                     rxb_wr_ready;
  logic [BUF_ADDR_BITS-1:0] rxb_wr_address;
  logic [127:0]             rxb_wr_data;
  logic [4:0]               rxb_wr_bytes;

  logic              desc_req_valid;
  logic              desc_req_ready;
  logic [9:0]        desc_req_queue;
  logic [2:0]        desc_req_count;
  logic              desc_rsp_valid = 1'b0;
  rx_desc_t          desc_rsp_desc = '0;
  logic [14:0]       desc_rsp_ring_index = '0;
  logic [11:0]       desc_rsp_target = '0;
  logic [3:0]        desc_rsp_status = '0;
  logic [2:0]        desc_rsp_count = '0;

  logic              dma_req_valid;
  logic              dma_req_ready;
  dma_write_req_t    dma_req;
  logic              dma_done_valid = 1'b0;
  dma_done_t         dma_done = '0;

  logic              cpl_valid;
  logic              cpl_ready;
  logic [9:0]        cpl_queue;
  logic [9:0]        cpl_target;
  logic [14:0]       cpl_ring_index;
  logic [10:0]       cpl_length;
  logic [15:0]       cpl_checksum;
  logic [31:0]       cpl_hash;
  logic [31:0]       cpl_timestamp;
  logic [3:0]        cpl_status;

  logic              count_frame;
  logic [10:0]       count_bytes;
  logic              count_drop_fcs;
  logic              count_drop_no_buffer;
  logic              count_drop_queue;
  logic              restart_busy;

  lnic_rx_engine #(.PORT(PORT)) dut (.*);

  // Reference functions

  function automatic logic [31:0] toeplitz(input logic [319:0] key, input byte unsigned data[$]);
    logic [31:0] result = '0;
    for (int index = 0; index < data.size() * 8; index++)
      if (data[index / 8][7 - index % 8])
        result ^= key[319 - index -: 32];
    return result;
  endfunction

  function automatic logic [15:0] checksum(input byte unsigned frame[$]);
    int unsigned sum = 0;
    for (int index = 14; index < frame.size(); index += 2) begin
      sum += {frame[index], (index + 1 < frame.size()) ? frame[index + 1] : 8'h00};
    end
    while (sum >> 16) sum = (sum & 16'hffff) + (sum >> 16);
    return sum[15:0];
  endfunction

  // Return the expected flow hash of a frame
  function automatic logic [31:0] frame_hash(input byte unsigned frame[$]);
    byte unsigned tuple[$];
    int ihl;
    int length = frame.size();
    if (length < 34 || frame[12] != 8'h08 || frame[13] != 8'h00 || frame[14][7:4] != 4'd4
        || frame[14][3:0] < 4'd5)
      return 32'h0;
    ihl = frame[14][3:0];
    for (int index = 26; index < 34; index++) tuple.push_back(frame[index]);
    if ((frame[23] == 8'd6 || frame[23] == 8'd17) && frame[20][5] == 1'b0
        && {frame[20][4:0], frame[21]} == 13'd0 && length >= 18 + 4 * ihl)
      for (int index = 14 + 4 * ihl; index < 18 + 4 * ihl; index++) tuple.push_back(frame[index]);
    return toeplitz(hash_key, tuple);
  endfunction

  // Stand-in models: descriptor fetch, receive buffer, DMA, host memory

  typedef struct {
    bit        enabled;
    bit        poisoned;
    bit        link_down;
    bit        scarce;
    int        available;
    int        buffer_length;
    int        next_index;
  } rx_queue_t;

  rx_queue_t   queues [1024];
  byte unsigned buffer [32768];
  byte unsigned host [longint];

  int  desc_ready_percent = 70;
  int  dma_ready_percent  = 70;
  int  cpl_ready_percent  = 70;
  int  buffer_ready_percent = 80;
  int  desc_latency_min = 2;
  int  desc_latency_max = 30;
  int  requests_out = 0;
  int  requests_taken = 0;
  int  most_requests = 0;
  int  gap_percent = 20;
  int  peak_count = 0;
  int  short_grants = 0;
  int  dma_latency_max  = 20;
  bit  models_reset = 1'b0;

  typedef struct {
    longint    due;
    bit        last;
    int        queue;
    int        count;
    int        status;
    int        ring_index;
    longint    address;
    int        buffer_length;
  } desc_answer_t;

  typedef struct {
    longint         due;
    dma_write_req_t request;
  } dma_job_t;

  desc_answer_t desc_answers[$];
  dma_job_t     dma_jobs[$];
  longint       cycle = 0;

  function automatic longint buffer_address_of(int queue, int ring_index);
    return HOST_BASE + longint'(queue) * 64'h10_0000 + longint'(ring_index) * 64'h1000;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    // Take a fifth request if offered, so that the engine's own limit of four is tried
    desc_req_ready <= rst_n && requests_out <= 4 && ($urandom_range(99) < desc_ready_percent);
    dma_req_ready  <= rst_n && ($urandom_range(99) < dma_ready_percent);
    cpl_ready      <= rst_n && ($urandom_range(99) < cpl_ready_percent);
    rxb_wr_ready   <= rst_n && ($urandom_range(99) < buffer_ready_percent);
  end

  // Check the reset behaviour of every valid
  always @(negedge clk) begin
    if (!rst_n) begin
      if (rx_ready || rxb_wr_valid || desc_req_valid || dma_req_valid || cpl_valid) begin
        failed++;
        $display("FAIL %0t: a port is active during reset", $time);
      end
    end
  end

  // Receive buffer
  always @(posedge clk) begin
    if (rst_n && rxb_wr_valid && rxb_wr_ready) begin
      if (rxb_wr_address[3:0] != 0 || rxb_wr_address < REGION_BASE
          || rxb_wr_address + rxb_wr_bytes > REGION_BASE + REGION_BYTES
          || rxb_wr_bytes == 0 || rxb_wr_bytes > 16) begin
        failed++;
        $display("FAIL %0t: buffer write at %0d of %0d bytes", $time, rxb_wr_address, rxb_wr_bytes);
      end
      for (int index = 0; index < rxb_wr_bytes; index++)
        buffer[rxb_wr_address + index] = rxb_wr_data[8 * index +: 8];
    end
  end

  // Descriptor fetch: answers in request order, a cycle apart, granting what the ring holds
  int answer_gap = 0;

  always @(posedge clk) begin
    desc_rsp_valid <= 1'b0;
    if (models_reset) begin
      desc_answers.delete();
      requests_out = 0;
    end
    if (rst_n && desc_req_valid && desc_req_ready) begin
      desc_answer_t answer;
      int queue;
      int granted;
      longint due;
      queue = desc_req_queue;
      if (desc_req_count < 3'd1 || desc_req_count > 3'd4) begin
        failed++;
        $display("FAIL %0t: descriptor request count %0d", $time, desc_req_count);
      end
      requests_out++;
      requests_taken++;
      if (requests_out > 4) begin
        failed++;
        $display("FAIL %0t: %0d descriptor requests outstanding", $time, requests_out);
      end
      if (requests_out > most_requests) most_requests = requests_out;
      if (int'(desc_req_count) > peak_count) peak_count = desc_req_count;
      due = cycle + $urandom_range(desc_latency_max, desc_latency_min);
      answer.due = due;
      answer.last = 1'b0;
      answer.queue = queue;
      answer.count = 0;
      answer.status = ST_OK;
      answer.ring_index = 0;
      answer.address = 0;
      answer.buffer_length = 0;
      if (queues[queue].poisoned) answer.status = ST_POISONED;
      else if (!queues[queue].enabled) answer.status = ST_DISABLED;

      // Grant what the ring holds. The fetch unit joins the two parts of a request that meets
      // the ring end, so a short grant means that the ring ran out.
      granted = 0;
      if (answer.status == ST_OK) begin
        granted = desc_req_count < queues[queue].available ? desc_req_count : queues[queue].available;
        if (granted > 0 && granted < desc_req_count) short_grants++;
      end
      if (granted == 0) begin
        answer.last = 1'b1;
        desc_answers.push_back(answer);
      end
      for (int beat = 0; beat < granted; beat++) begin
        queues[queue].available--;
        answer.count = granted;
        answer.last = beat == granted - 1;
        answer.ring_index = queues[queue].next_index;
        answer.address = buffer_address_of(queue, queues[queue].next_index);
        answer.buffer_length = queues[queue].buffer_length;
        queues[queue].next_index++;
        if (queues[queue].link_down) answer.status = ST_LINK_DOWN;
        desc_answers.push_back(answer);
      end
    end
    if (answer_gap > 0) begin
      answer_gap--;
    end else if (rst_n && desc_answers.size() > 0 && desc_answers[0].due <= cycle) begin
      desc_answer_t answer;
      answer = desc_answers.pop_front();
      if (answer.last) begin
        answer_gap = 1;
        requests_out--;
      end
      desc_rsp_valid               <= 1'b1;
      desc_rsp_count               <= 3'(answer.count);
      desc_rsp_status              <= 4'(answer.status);
      desc_rsp_ring_index          <= 15'(answer.ring_index);
      desc_rsp_target              <= 12'(answer.queue ^ 10'h155);
      desc_rsp_desc                <= '0;
      desc_rsp_desc.buffer_address <= answer.address;
      desc_rsp_desc.buffer_length  <= 16'(answer.buffer_length);
    end
  end

  // DMA write channel: copy the bytes only when done, to catch an early free
  int dma_in_flight = 0;
  int region_end_writes = 0;
  int truncated = 0;

  always @(posedge clk) begin
    dma_done_valid <= 1'b0;
    if (models_reset) begin
      dma_jobs.delete();
      dma_in_flight = 0;
    end
    if (rst_n && dma_req_valid && dma_req_ready) begin
      dma_job_t job;
      if (dma_req.length == 0 || dma_req.length > 1522
          || dma_req.buffer_address < REGION_BASE
          || dma_req.buffer_address + dma_req.length > REGION_BASE + REGION_BYTES) begin
        failed++;
        $display("FAIL %0t: DMA request at %0d of %0d bytes", $time, dma_req.buffer_address,
                 dma_req.length);
      end
      if (dma_req.buffer_address + dma_req.length == REGION_BASE + REGION_BYTES)
        region_end_writes++;
      job.due = cycle + $urandom_range(dma_latency_max, 1);
      job.request = dma_req;
      dma_jobs.push_back(job);
      dma_in_flight++;
    end
    if (rst_n && dma_jobs.size() > 0 && dma_jobs[0].due <= cycle) begin
      dma_job_t job;
      job = dma_jobs.pop_front();
      for (int index = 0; index < job.request.length; index++)
        host[longint'(job.request.host_address) + index]
          = buffer[job.request.buffer_address + index];
      dma_done_valid   <= 1'b1;
      dma_done.status  <= ST_OK;
      dma_done.requester <= job.request.requester;
      dma_in_flight--;
    end
  end

  // Frames and scoreboard

  typedef enum { OUT_DELIVER, OUT_FCS, OUT_QUEUE, OUT_ANY } outcome_e;

  byte unsigned frames [int][$];
  outcome_e     expected [int];
  int           frame_queue [int];
  int           completed [int];
  int           sent = 0;
  int           completions = 0;
  int           error_completions = 0;
  int           cancelled_completions = 0;
  int           sum_frames = 0;
  int           sum_drop_fcs = 0;
  int           sum_drop_no_buffer = 0;
  int           sum_drop_queue = 0;
  int           expected_fcs = 0;
  longint       sum_bytes = 0;
  bit           hash_checks_on = 1'b1;
  logic [31:0]  fixture_hash [int];

  always @(posedge clk) begin
    if (rst_n) begin
      if (count_frame) begin
        sum_frames++;
        sum_bytes += count_bytes;
      end
      sum_drop_fcs       += count_drop_fcs;
      sum_drop_no_buffer += count_drop_no_buffer;
      sum_drop_queue     += count_drop_queue;
    end
  end

  // Check every completion against the frame it names
  always @(posedge clk) begin
    if (rst_n && cpl_valid && cpl_ready) begin
      int queue;
      longint address;
      int id;
      int buffer_length;
      int written;
      byte unsigned frame[$];
      queue = cpl_queue;
      address = buffer_address_of(queue, cpl_ring_index);
      buffer_length = queues[queue].buffer_length;
      completions++;
      if (cpl_status == ST_CANCELLED) begin
        completions--;
        error_completions++;
        cancelled_completions++;
        check(cpl_length == 0, "cancelled completion carries no length");
        check(cpl_target == (queue ^ 10'h155), "cancelled completion target");
      end else if (!host.exists(address + 6) && cpl_status != ST_LINK_DOWN) begin
        failed++;
        $display("FAIL %0t: completion for queue %0d index %0d has no data", $time, queue,
                 cpl_ring_index);
      end else if (cpl_status == ST_LINK_DOWN) begin
        completions--;
        error_completions++;
        check(queues[queue].link_down, "link-down completion from a healthy queue");
        check(cpl_length == 0, "link-down completion carries no length");
        check(cpl_target == (queue ^ 10'h155), "link-down completion target");
      end else begin
        id = {host[address + 6], host[address + 7], host[address + 8], host[address + 9]};
        if (!frames.exists(id)) begin
          failed++;
          $display("FAIL %0t: completion names unknown frame %0d", $time, id);
        end else begin
          frame = frames[id];
          written = (frame.size() < buffer_length) ? frame.size() : buffer_length;
          completed[id] = completed.exists(id) ? completed[id] + 1 : 1;
          check(completed[id] == 1, $sformatf("frame %0d completed twice", id));
          check(expected[id] != OUT_FCS && expected[id] != OUT_QUEUE,
                $sformatf("frame %0d should have been dropped", id));
          check(frame_queue[id] == queue, $sformatf("frame %0d queue %0d", id, queue));
          check(cpl_length == written, $sformatf("frame %0d length %0d", id, cpl_length));
          check(cpl_target == (queue ^ 10'h155), $sformatf("frame %0d target", id));
          if (written < frame.size()) truncated++;
          check(cpl_status == ((written < frame.size()) ? ST_TRUNCATED : ST_OK),
                $sformatf("frame %0d status %0d", id, cpl_status));
          check(cpl_checksum == checksum(frame),
                $sformatf("frame %0d checksum %04x expected %04x", id, cpl_checksum,
                          checksum(frame)));
          check(cpl_hash == frame_hash(frame),
                $sformatf("frame %0d hash %08x expected %08x", id, cpl_hash, frame_hash(frame)));
          if (fixture_hash.exists(id))
            check(cpl_hash == fixture_hash[id],
                  $sformatf("frame %0d hash %08x, published value %08x", id, cpl_hash,
                            fixture_hash[id]));
          check(cpl_timestamp == 32'(id * 1000 + 7), $sformatf("frame %0d timestamp", id));
          for (int index = 0; index < written; index++)
            if (host[address + index] != frame[index]) begin
              failed++;
              $display("FAIL %0t: frame %0d byte %0d is %02x, expected %02x", $time, id, index,
                       host[address + index], frame[index]);
              break;
            end
          check(!host.exists(address + written), $sformatf("frame %0d wrote past its buffer", id));
        end
      end
    end
  end

  // Send one frame word by word with random gaps
  task automatic send_frame(input byte unsigned frame[$], input logic [3:0] status, input int id);
    int words = (frame.size() + 3) / 4;
    bit taken;
    for (int word = 0; word < words; word++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        rx_valid = 1'b0;
        @(negedge clk);
      end
      rx_valid = 1'b1;
      rx_first = word == 0;
      rx_last  = word == words - 1;
      rx_bytes = 2'((frame.size() - 1) % 4);
      rx_status = (word == words - 1) ? status : 4'h0;
      rx_timestamp = 32'(id * 1000 + 7);
      for (int lane = 0; lane < 4; lane++)
        rx_data[8 * lane +: 8] = (4 * word + lane < frame.size()) ? frame[4 * word + lane]
                                                                   : 8'($urandom);
      // Sample ready between edges, where it is stable
      do begin
        taken = rx_ready;
        @(posedge clk);
        if (!taken) @(negedge clk);
      end while (!taken);
    end
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  // Build an IPv4 frame around the given fields
  function automatic void build_frame(output byte unsigned frame[$], input int id, input int length,
                                      input int kind, input logic [31:0] source,
                                      input logic [31:0] destination, input logic [15:0] source_port,
                                      input logic [15:0] destination_port, input int ihl,
                                      input logic [15:0] fragment);
    frame.delete();
    for (int index = 0; index < length; index++) frame.push_back(8'($urandom));
    frame[6] = 8'(id >> 24);
    frame[7] = 8'(id >> 16);
    frame[8] = 8'(id >> 8);
    frame[9] = 8'(id);
    if (kind == 0) begin
      frame[12] = 8'h86;
      frame[13] = 8'hdd;
      return;
    end
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    frame[14] = {4'd4, 4'(ihl)};
    frame[20] = fragment[15:8];
    frame[21] = fragment[7:0];
    frame[23] = (kind == 1) ? 8'd6 : (kind == 2) ? 8'd17 : 8'd1;
    for (int index = 0; index < 4; index++) begin
      frame[26 + index] = source[31 - 8 * index -: 8];
      frame[30 + index] = destination[31 - 8 * index -: 8];
    end
    if (14 + 4 * ihl + 4 <= length) begin
      frame[14 + 4 * ihl]     = source_port[15:8];
      frame[14 + 4 * ihl + 1] = source_port[7:0];
      frame[14 + 4 * ihl + 2] = destination_port[15:8];
      frame[14 + 4 * ihl + 3] = destination_port[7:0];
    end
  endfunction

  // Build a 64-byte TCP frame whose hash selects the given queue
  function automatic void build_for_queue(output byte unsigned frame[$], input int id, input int queue);
    do
      build_frame(frame, id, 64, 1, $urandom, $urandom, 16'($urandom), 16'($urandom), 5, 16'h0);
    while (int'(frame_hash(frame) & hash_mask) + queue_offset != queue);
  endfunction

  // Record the expected outcome and send
  task automatic offer(input byte unsigned frame[$], input logic [3:0] status, input int id,
                       input outcome_e outcome);
    int queue_sum = (frame_hash(frame) & hash_mask) + queue_offset;
    frames[id] = frame;
    frame_queue[id] = queue_sum;
    expected[id] = outcome;
    if (outcome == OUT_DELIVER) begin
      if (status != 0) expected[id] = OUT_FCS;
      else if (queue_sum > 1023 || !queues[queue_sum].enabled || queues[queue_sum].poisoned
               || queues[queue_sum].available == 0)
        expected[id] = OUT_QUEUE;
      else if (queues[queue_sum].link_down || queues[queue_sum].scarce)
        expected[id] = OUT_ANY;
    end
    if (status[2:0] != 0) expected_fcs++;
    sent++;
    send_frame(frame, status, id);
  endtask

  task automatic wait_idle(input int limit);
    int quiet = 0;
    for (int index = 0; index < limit && quiet < 200; index++) begin
      @(posedge clk);
      if (rx_valid || desc_req_valid || dma_req_valid || cpl_valid || desc_answers.size() > 0
          || dma_jobs.size() > 0 || rxb_wr_valid)
        quiet = 0;
      else
        quiet++;
    end
    check(quiet >= 200, "engine did not go idle");
  endtask

  task automatic check_accounting(input string phase);
    $display("%s: sent %0d, completions %0d (%0d link down), drops fcs %0d, no buffer %0d, queue %0d",
             phase, sent, completions, error_completions, sum_drop_fcs, sum_drop_no_buffer,
             sum_drop_queue);
    check(sum_frames == completions, $sformatf("%s: delivered frames counted", phase));
    check(sent == completions + sum_drop_fcs + sum_drop_no_buffer + sum_drop_queue,
          $sformatf("%s: every frame completed or counted", phase));
    check(sum_drop_fcs == expected_fcs, $sformatf("%s: damaged frames counted", phase));
    foreach (expected[id])
      if (expected[id] == OUT_DELIVER && !completed.exists(id)) begin
        failed++;
        $display("FAIL: %s: frame %0d was not delivered", phase, id);
      end
  endtask

  task automatic configure_queues();
    host.delete();
    for (int queue = 0; queue < 1024; queue++) begin
      queues[queue].enabled = 1'b1;
      queues[queue].poisoned = 1'b0;
      queues[queue].link_down = 1'b0;
      queues[queue].scarce = 1'b0;
      queues[queue].available = 1 << 20;
      queues[queue].buffer_length = 2048;
      queues[queue].next_index = 0;
    end
  endtask

  task automatic reset_counts();
    frames.delete();
    expected.delete();
    frame_queue.delete();
    completed.delete();
    fixture_hash.delete();
    sent = 0;
    completions = 0;
    error_completions = 0;
    sum_frames = 0;
    sum_bytes = 0;
    sum_drop_fcs = 0;
    sum_drop_no_buffer = 0;
    sum_drop_queue = 0;
    expected_fcs = 0;
  endtask

  // Test sequence

  int id = 1;

  initial begin
    int file;
    string line;
    logic [31:0] source;
    logic [31:0] destination;
    int source_port;
    int destination_port;
    logic [31:0] two_tuple;
    logic [31:0] four_tuple;
    byte unsigned frame[$];
    int vectors = 0;

    hash_key = 320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
    configure_queues();
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Published Toeplitz values
    $display("phase 1: published Toeplitz vectors");
    file = $fopen("tests/fixtures/rss_toeplitz_vectors.txt", "r");
    check(file != 0, "open tests/fixtures/rss_toeplitz_vectors.txt");
    while (file != 0 && !$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %d %h %d %h %h", source, source_port, destination, destination_port,
                  two_tuple, four_tuple) != 6) begin
        failed++;
        $display("FAIL: unparsed fixture line %s", line);
        continue;
      end
      vectors++;
      build_frame(frame, id, 64, 1, source, destination, 16'(source_port), 16'(destination_port),
                  5, 16'h4000);
      check(frame_hash(frame) == four_tuple, "reference Toeplitz against published 4-tuple value");
      fixture_hash[id] = four_tuple;
      offer(frame, 4'h0, id++, OUT_DELIVER);
      build_frame(frame, id, 80, 3, source, destination, 16'(source_port), 16'(destination_port),
                  5, 16'h0000);
      check(frame_hash(frame) == two_tuple, "reference Toeplitz against published 2-tuple value");
      fixture_hash[id] = two_tuple;
      offer(frame, 4'h0, id++, OUT_DELIVER);
    end
    if (file != 0) $fclose(file);
    check(vectors == 5, $sformatf("read %0d published vectors", vectors));
    wait_idle(20000);
    check_accounting("phase 1");

    // Random traffic with every drop and error case
    $display("phase 2: random traffic");
    queue_offset = 10'd100;
    for (int queue = 0; queue < 1024; queue += 7) queues[queue].enabled = 1'b0;
    for (int queue = 3; queue < 1024; queue += 29) queues[queue].poisoned = 1'b1;
    for (int queue = 5; queue < 1024; queue += 11) queues[queue].buffer_length = $urandom_range(900, 0);
    for (int queue = 2; queue < 1024; queue += 31) queues[queue].link_down = 1'b1;
    for (int queue = 4; queue < 1024; queue += 37) queues[queue].available = 0;
    for (int queue = 6; queue < 1024; queue += 13) begin
      queues[queue].scarce = 1'b1;
      queues[queue].available = 3;
    end
    for (int count = 0; count < 400; count++) begin
      int kind;
      int length;
      int ihl;
      logic [15:0] fragment;
      logic [3:0] status;
      outcome_e outcome;
      kind = $urandom_range(3);
      case ($urandom_range(7))
        0, 1:    length = $urandom_range(1518, 1400);
        2:       length = $urandom_range(59, 14);
        default: length = $urandom_range(300, 60);
      endcase
      ihl = ($urandom_range(3) == 0) ? $urandom_range(8, 5) : 5;
      fragment = ($urandom_range(7) == 0) ? 16'h2000 : 16'h4000;
      status = ($urandom_range(19) == 0) ? 4'(1 << $urandom_range(2)) : 4'h0;
      outcome = OUT_DELIVER;
      build_frame(frame, id, length, kind, $urandom, $urandom, 16'($urandom), 16'($urandom), ihl,
                  fragment);
      offer(frame, status, id++, outcome);
    end
    wait_idle(400000);
    check_accounting("phase 2");
    $display("phase 2: %0d writes end at the region end, %0d truncated, %0d link down",
             region_end_writes, truncated, error_completions);
    check(region_end_writes > 0 && truncated > 0 && error_completions > 0,
          "phase 2 reached region wrap, truncation and link-down answers");

    // Stall the host side until the buffer runs out
    $display("phase 3: buffer exhaustion");
    dma_ready_percent = 0;
    for (int count = 0; count < 12; count++) begin
      build_frame(frame, id, 1518, 1, $urandom, $urandom, 16'($urandom), 16'($urandom), 5, 16'h0);
      offer(frame, 4'h0, id++, OUT_ANY);
    end
    repeat (200) @(posedge clk);
    check(sum_drop_no_buffer > 0, "frames dropped for lack of buffer space");
    dma_ready_percent = 70;
    for (int count = 0; count < 20; count++) begin
      build_frame(frame, id, $urandom_range(200, 60), 2, $urandom, $urandom, 16'($urandom),
                  16'($urandom), 5, 16'h0);
      offer(frame, 4'h0, id++, OUT_DELIVER);
    end
    wait_idle(400000);
    check_accounting("phase 3");

    // Cold restart while frames wait for descriptors
    $display("phase 4: cold restart");
    configure_queues();
    queue_offset = 10'd0;
    desc_latency_max = 400;
    fork
      for (int count = 0; count < 30; count++) begin
        build_frame(frame, id, $urandom_range(400, 60), 1, $urandom, $urandom, 16'($urandom),
                    16'($urandom), 5, 16'h0);
        offer(frame, 4'h0, id++, OUT_ANY);
      end
      begin
        repeat (1500) @(posedge clk);
        cold_restart <= 1'b1;
        @(posedge clk);
        cold_restart <= 1'b0;
      end
    join
    desc_latency_max = 30;
    wait_idle(400000);
    check_accounting("phase 4");
    $display("phase 4: %0d cancelled completions", cancelled_completions);
    check(cancelled_completions > 0, "phase 4 cancelled frames that held a descriptor");

    // One queue and slow descriptors, so waiting frames share a request
    $display("phase 4b: one queue, slow descriptor fetch");
    configure_queues();
    hash_mask = 10'h000;
    queue_offset = 10'd77;
    desc_latency_max = 250;
    for (int count = 0; count < 60; count++) begin
      build_frame(frame, id, $urandom_range(240, 60), 1, $urandom, $urandom, 16'($urandom),
                  16'($urandom), 5, 16'h0);
      offer(frame, 4'h0, id++, OUT_DELIVER);
    end
    wait_idle(400000);
    desc_latency_max = 30;
    hash_mask = 10'h3ff;
    check_accounting("phase 4b");

    // A ring that runs out under a batch: the frames past the grant are dropped
    $display("phase 4c: ring runs out under a batch");
    begin
      int delivered_before;
      int drops_before;
      delivered_before = completions;
      drops_before = sum_drop_queue;
      configure_queues();
      hash_mask = 10'h000;
      queue_offset = 10'd78;
      queues[78].available = 6;
      queues[78].scarce = 1'b1;
      desc_latency_min = 200;
      desc_latency_max = 250;
      for (int count = 0; count < 12; count++) begin
        build_frame(frame, id, 64, 1, $urandom, $urandom, 16'($urandom), 16'($urandom), 5, 16'h0);
        offer(frame, 4'h0, id++, OUT_ANY);
      end
      wait_idle(400000);
      desc_latency_min = 2;
      desc_latency_max = 30;
      hash_mask = 10'h3ff;
      check_accounting("phase 4c");
      check(completions - delivered_before == 6, $sformatf("phase 4c: %0d frames delivered with 6 descriptors",
                                                           completions - delivered_before));
      check(sum_drop_queue - drops_before == 6, "phase 4c: the other six frames counted as queue drops");
    end

    // Cold restart with a batch gathering behind a request whose empty answer is still on its
    // way. Queue 624 is disabled, as the restart sweep leaves it, so every answer carries nothing.
    $display("phase 4d: cold restart while a batch gathers, then the queue refilled");
    begin
      int requests_before;
      int requests_at_pulse;
      int requests_after;
      int delivered_before;
      int drops_before;
      configure_queues();
      hash_mask = 10'h001;
      queue_offset = 10'd624;
      queues[624].enabled = 1'b0;
      desc_latency_min = 600;
      desc_latency_max = 600;
      requests_before = requests_taken;

      // Send one frame that asks at once, then two that gather behind its request
      for (int count = 0; count < 3; count++) begin
        build_for_queue(frame, id, 624);
        offer(frame, 4'h0, id++, OUT_QUEUE);
      end
      repeat (100) @(posedge clk);
      $display("phase 4d: %0d request taken, %0d in flight before the pulse", requests_taken - requests_before,
               requests_out);
      check(requests_taken - requests_before == 1 && requests_out == 1 && !desc_req_valid,
            "phase 4d: two ended frames held without a request at the pulse");

      // Pulse cold_restart with the first answer still due
      cold_restart <= 1'b1;
      @(posedge clk);
      cold_restart <= 1'b0;
      requests_at_pulse = requests_taken;
      wait_idle(400000);
      requests_after = requests_taken - requests_at_pulse;
      $display("phase 4d: %0d descriptor requests after the pulse, restart_busy %0d", requests_after, restart_busy);
      check(requests_after == 0, "phase 4d: no descriptor request after the pulse for the frames held at it");
      check(!restart_busy, "phase 4d: restart_busy clear after the cancellation");
      check_accounting("phase 4d restart");

      // Refill the queue, then end a second frame while the first one's answer is outstanding
      queues[624].enabled = 1'b1;
      desc_latency_min = 300;
      desc_latency_max = 300;
      delivered_before = completions;
      drops_before = sum_drop_queue;
      for (int count = 0; count < 2; count++) begin
        build_for_queue(frame, id, 624);
        offer(frame, 4'h0, id++, OUT_DELIVER);
      end
      repeat (60) @(posedge clk);
      check(requests_out == 1, "phase 4d: second frame ended while the first answer was outstanding");
      wait_idle(400000);
      $display("phase 4d: %0d of 2 frames of the refilled queue delivered, %0d dropped", completions - delivered_before,
               sum_drop_queue - drops_before);
      check(completions - delivered_before == 2, "phase 4d: both frames of the refilled queue delivered");
      check(sum_drop_queue == drops_before, "phase 4d: no frame of the refilled queue dropped");
      desc_latency_min = 2;
      desc_latency_max = 30;
      hash_mask = 10'h3ff;
      check_accounting("phase 4d");
    end

    // Reset in mid-frame, then traffic from the first cycle after it
    $display("phase 5: reset in mid-traffic");
    fork
      begin
        build_frame(frame, id, 1000, 1, $urandom, $urandom, 16'($urandom), 16'($urandom), 5, 16'h0);
        frames[id] = frame;
        send_frame(frame, 4'h0, id);
      end
      begin
        repeat (100) @(posedge clk);
        rst_n <= 1'b0;
      end
    join_any
    disable fork;
    id++;
    rx_valid = 1'b0;
    host.delete();
    models_reset = 1'b1;
    repeat (3) @(posedge clk);
    models_reset = 1'b0;
    reset_counts();
    configure_queues();
    queue_offset = 10'd0;
    rst_n <= 1'b1;
    for (int count = 0; count < 20; count++) begin
      build_frame(frame, id, $urandom_range(600, 60), 1, $urandom, $urandom, 16'($urandom),
                  16'($urandom), 6, 16'h0);
      offer(frame, 4'h0, id++, OUT_DELIVER);
    end
    wait_idle(400000);
    check_accounting("phase 5");

    // Back-to-back 64-byte frames with every port ready
    $display("phase 6: 64-byte rate");
    begin
      longint first_cycle;
      longint last_cycle;
      int frames_timed = 200;
      desc_ready_percent   = 100;
      dma_ready_percent    = 100;
      cpl_ready_percent    = 100;
      buffer_ready_percent = 100;
      gap_percent          = 0;
      first_cycle = cycle;
      for (int count = 0; count < frames_timed; count++) begin
        build_frame(frame, id, 64, 1 + count % 2, $urandom, $urandom, 16'($urandom),
                    16'($urandom), 5, 16'h0);
        offer(frame, 4'h0, id++, OUT_DELIVER);
      end
      last_cycle = cycle;
      $display("phase 6: %0d frames in %0d cycles, %0d cycles a frame", frames_timed,
               last_cycle - first_cycle, (last_cycle - first_cycle) / frames_timed);
      check((last_cycle - first_cycle) <= 70 * frames_timed,
            "64-byte frames taken at 1,000,000 frames/s or faster");
    end
    wait_idle(400000);
    check_accounting("phase 6");

    // Frames spread over four queues with a host read of about 2 us. Each request then mostly
    // carries one frame, and the requests in flight must keep up with 1,000,000 frames/s.
    $display("phase 7: four queues, 64-byte frames, slow descriptor fetch");
    begin
      longint first_cycle;
      longint last_cycle;
      int frames_timed;
      int delivered_before;
      frames_timed = 200;
      delivered_before = completions;
      configure_queues();
      hash_mask = 10'h003;
      queue_offset = 10'd300;
      desc_latency_min = 140;
      desc_latency_max = 170;
      most_requests = 0;
      first_cycle = cycle;
      for (int count = 0; count < frames_timed; count++) begin
        build_frame(frame, id, 64, 2, $urandom, $urandom, 16'($urandom), 16'($urandom), 5, 16'h0);
        offer(frame, 4'h0, id++, OUT_DELIVER);
        while (cycle < first_cycle + 70 * (count + 1)) @(posedge clk);
      end
      last_cycle = cycle;
      wait_idle(400000);
      $display("phase 7: %0d frames in %0d cycles, %0d delivered, up to %0d requests in flight", frames_timed,
               last_cycle - first_cycle, completions - delivered_before, most_requests);
      check(completions - delivered_before == frames_timed, "phase 7: every frame delivered");
      check(sum_drop_no_buffer == 0, "phase 7: no frame dropped for want of buffer space");
      check(most_requests >= 3, "phase 7: three or more requests in flight");
      desc_latency_min = 2;
      desc_latency_max = 30;
    end
    check_accounting("phase 7");

    // A frame that the MAC had no room for comes as a lone end word marked as an overflow. It
    // must not wait out the hash, or under overload the next frames overflow in turn.
    $display("phase 8: lone end words marked as overflow");
    begin
      longint first_cycle;
      longint last_cycle;
      int ends_timed = 100;
      first_cycle = cycle;
      for (int count = 0; count < ends_timed; count++) begin
        frame = {8'h00};
        offer(frame, 4'h8, id++, OUT_DELIVER);
      end
      last_cycle = cycle;
      $display("phase 8: %0d end words in %0d cycles", ends_timed, last_cycle - first_cycle);
      check((last_cycle - first_cycle) <= 4 * ends_timed,
            "a frame marked bad by the MAC is passed within four cycles");
    end
    wait_idle(400000);
    check_accounting("phase 8");

    // Waiting frames of one queue share a request of up to four
    $display("largest descriptor request: %0d, short grants: %0d", peak_count, short_grants);
    check(peak_count >= 2, "waiting frames of one queue share a request");
    check(short_grants > 0, "short grants drop the frames left over");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "receive engine test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
