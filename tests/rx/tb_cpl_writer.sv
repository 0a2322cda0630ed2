// Completion and event writer testbench

module tb_cpl_writer;
  import lnic_pkg::*;

  localparam int PER_ENGINE   = 120;
  localparam int PACED        = 60;
  localparam int FRAME_CYCLES = 70;
  localparam int LATENCY      = 6;
  localparam int FLUSH_CYCLES = 128;
  localparam int ARM_GAPS     = 40;
  localparam int ARM_QUEUE    = 12;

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

  // Engine side
  logic [PORTS-1:0]               tx_cpl_valid = '0;
  logic [PORTS-1:0]               tx_cpl_ready;
  logic [PORTS-1:0][TXQ_BITS-1:0] tx_cpl_queue = '0;
  logic [PORTS-1:0][CQ_BITS-1:0]  tx_cpl_target = '0;
  logic [PORTS-1:0][14:0]         tx_cpl_ring_index = '0;
  logic [PORTS-1:0][3:0]          tx_cpl_status = '0;
  logic [PORTS-1:0][31:0]         tx_cpl_timestamp = '0;
  logic [PORTS-1:0]               rx_cpl_valid = '0;
  logic [PORTS-1:0]               rx_cpl_ready;
  logic [PORTS-1:0][RXQ_BITS-1:0] rx_cpl_queue = '0;
  logic [PORTS-1:0][CQ_BITS-1:0]  rx_cpl_target = '0;
  logic [PORTS-1:0][14:0]         rx_cpl_ring_index = '0;
  logic [PORTS-1:0][10:0]         rx_cpl_length = '0;
  logic [PORTS-1:0][15:0]         rx_cpl_checksum = '0;
  logic [PORTS-1:0][31:0]         rx_cpl_hash = '0;
  logic [PORTS-1:0][31:0]         rx_cpl_timestamp = '0;
  logic [PORTS-1:0][3:0]          rx_cpl_status = '0;
  logic                           posted_idle = 1'b0;

  logic          txcq_req_valid, txcq_req_ready, txcq_rsp_valid;
  qm_request_t   txcq_req;
  qm_response_t  txcq_rsp;
  logic          rxcq_req_valid, rxcq_req_ready, rxcq_rsp_valid;
  qm_request_t   rxcq_req;
  qm_response_t  rxcq_rsp;
  logic          txq_req_valid, txq_req_ready;
  qm_request_t   txq_req;
  logic          rxq_req_valid, rxq_req_ready;
  qm_request_t   rxq_req;
  logic          eq_req_valid, eq_req_ready, eq_rsp_valid;
  qm_request_t   eq_req;
  qm_response_t  eq_rsp;

  logic               cpl_sw_valid, cpl_sw_ready;
  short_write_t       cpl_sw;
  logic               ev_valid, ev_ready;
  logic [EQ_BITS-1:0] ev_queue;
  event_kind_e        ev_kind;
  logic [11:0]        ev_source;
  logic [15:0]        ev_pointer;
  logic               cpl_overflow;
  logic [2:0]         cpl_dropped;
  logic               cpl_sw_sent;
  logic               fence_valid, fence_receive, fence_done;
  logic [CQ_BITS-1:0] fence_queue;

  logic               aev_valid = 1'b0;
  logic               aev_ready;
  logic               aev_interrupt = 1'b0;
  logic [EQ_BITS-1:0] aev_queue = '0;
  event_kind_e        aev_kind = EV_TX_CPL;
  logic [11:0]        aev_source = '0;
  logic [15:0]        aev_pointer = '0;
  logic [15:0]        aev_vector = '0;
  logic               err_valid = 1'b0;
  logic               err_ready;
  logic [15:0]        err_vector = 16'h0bad;
  logic               sw_valid, sw_ready;
  short_write_t       sw;
  logic               irq_valid, irq_ready;
  logic [15:0]        irq_vector;
  logic               event_overflow;

  lnic_cpl_writer #(.FLUSH_CYCLES(FLUSH_CYCLES)) writer (
    .clk, .rst_n,
    .tx_cpl_valid, .tx_cpl_ready, .tx_cpl_queue, .tx_cpl_target, .tx_cpl_ring_index,
    .tx_cpl_status, .tx_cpl_timestamp,
    .rx_cpl_valid, .rx_cpl_ready, .rx_cpl_queue, .rx_cpl_target, .rx_cpl_ring_index,
    .rx_cpl_length, .rx_cpl_checksum, .rx_cpl_hash, .rx_cpl_timestamp, .rx_cpl_status,
    .posted_idle,
    .txcq_req_valid, .txcq_req_ready, .txcq_req, .txcq_rsp_valid, .txcq_rsp,
    .rxcq_req_valid, .rxcq_req_ready, .rxcq_req, .rxcq_rsp_valid, .rxcq_rsp,
    .txq_req_valid, .txq_req_ready, .txq_req, .rxq_req_valid, .rxq_req_ready, .rxq_req,
    .sw_valid(cpl_sw_valid), .sw_ready(cpl_sw_ready), .sw(cpl_sw), .sw_sent(cpl_sw_sent),
    .fence_valid, .fence_receive, .fence_queue, .fence_done,
    .ev_valid, .ev_ready, .ev_queue, .ev_kind, .ev_source, .ev_pointer,
    .overflow(cpl_overflow), .dropped(cpl_dropped), .busy()
  );

  lnic_event_writer events (
    .clk, .rst_n,
    .cev_valid(ev_valid), .cev_ready(ev_ready), .cev_queue(ev_queue), .cev_kind(ev_kind),
    .cev_source(ev_source), .cev_pointer(ev_pointer),
    .aev_valid, .aev_ready, .aev_interrupt, .aev_queue, .aev_kind, .aev_source, .aev_pointer,
    .aev_vector,
    .err_valid, .err_ready, .err_vector,
    .cpl_sw_valid, .cpl_sw_ready, .cpl_sw, .cpl_sw_sent,
    .fence_valid, .fence_receive, .fence_queue, .fence_done,
    .eq_req_valid, .eq_req_ready, .eq_req, .eq_rsp_valid, .eq_rsp,
    .sw_valid, .sw_ready, .sw, .irq_valid, .irq_ready, .irq_vector,
    .overflow(event_overflow), .busy()
  );

  // Queue-manager stand-ins: kind 0 TX completion, 1 RX completion, 2 event

  typedef struct {
    longint base;
    int     log_size;
    int     producer;
    int     consumer;
    bit     armed;
    bit     enabled;
    bit     overflowed;
    int     target;
  } ring_t;

  ring_t  rings [3][16];
  int     complete_count [2][int];
  longint cycle = 0;
  int     ready_percent = 75;
  bit     host_stall = 1'b0;
  bit     rearm = 1'b1;
  longint enqueue_cycle [2][16];
  int     enqueue_producer [2][16];

  typedef struct {
    longint       due;
    qm_response_t response;
  } pending_t;

  pending_t pending [3][$];

  function automatic qm_response_t enqueue(input int kind, input qm_request_t request);
    qm_response_t response;
    int queue = request.queue;
    int size;
    int room;
    int granted;
    response = '0;
    response.op = request.op;
    response.queue = request.queue;
    response.requester = request.requester;
    if (request.op != QOP_ENQUEUE || queue >= 16 || request.count == 0 || request.count > 4) begin
      $display("FAIL %0t: bad request kind %0d op %0d queue %0d count %0d", $time, kind,
               request.op, queue, request.count);
      failed++;
      return response;
    end
    if (!rings[kind][queue].enabled) begin
      response.status = ST_DISABLED;
      return response;
    end
    size = 1 << rings[kind][queue].log_size;
    room = size - ((rings[kind][queue].producer - rings[kind][queue].consumer) & 16'hffff);
    granted = (request.count < room) ? request.count : room;
    response.status = ST_OK;
    response.count = 3'(granted);
    response.pointer = 16'(rings[kind][queue].producer);
    response.log_size = 4'(rings[kind][queue].log_size);
    response.base = rings[kind][queue].base;
    response.target = 12'(rings[kind][queue].target);
    if (granted < request.count) rings[kind][queue].overflowed = 1'b1;
    rings[kind][queue].producer = (rings[kind][queue].producer + granted) & 16'hffff;
    if (granted > 0 && rings[kind][queue].armed) begin
      response.raise_event = 1'b1;
      rings[kind][queue].armed = 1'b0;
    end
    return response;
  endfunction

  always @(negedge clk) begin
    txcq_req_ready <= rst_n && $urandom_range(99) < ready_percent;
    rxcq_req_ready <= rst_n && $urandom_range(99) < ready_percent;
    eq_req_ready   <= rst_n && $urandom_range(99) < ready_percent;
    txq_req_ready  <= rst_n && $urandom_range(99) < ready_percent;
    rxq_req_ready  <= rst_n && $urandom_range(99) < ready_percent;
    sw_ready       <= rst_n && !host_stall && $urandom_range(99) < ready_percent;
    irq_ready      <= rst_n && $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    pending_t item;
    cycle <= cycle + 1;
    txcq_rsp_valid <= 1'b0;
    rxcq_rsp_valid <= 1'b0;
    eq_rsp_valid   <= 1'b0;
    if (txcq_req_valid && txcq_req_ready) begin
      item.due = cycle + LATENCY;
      item.response = enqueue(0, txcq_req);
      pending[0].push_back(item);
      if (txcq_req.queue < 16) begin
        enqueue_cycle[0][txcq_req.queue] = cycle;
        enqueue_producer[0][txcq_req.queue] = rings[0][txcq_req.queue].producer;
      end
    end
    if (rxcq_req_valid && rxcq_req_ready) begin
      item.due = cycle + LATENCY;
      item.response = enqueue(1, rxcq_req);
      pending[1].push_back(item);
      if (rxcq_req.queue < 16) begin
        enqueue_cycle[1][rxcq_req.queue] = cycle;
        enqueue_producer[1][rxcq_req.queue] = rings[1][rxcq_req.queue].producer;
      end
    end
    if (eq_req_valid && eq_req_ready) begin
      item.due = cycle + LATENCY;
      item.response = enqueue(2, eq_req);
      pending[2].push_back(item);
    end
    if (pending[0].size() > 0 && pending[0][0].due <= cycle) begin
      item = pending[0].pop_front();
      txcq_rsp_valid <= 1'b1;
      txcq_rsp <= item.response;
    end
    if (pending[1].size() > 0 && pending[1][0].due <= cycle) begin
      item = pending[1].pop_front();
      rxcq_rsp_valid <= 1'b1;
      rxcq_rsp <= item.response;
    end
    if (pending[2].size() > 0 && pending[2][0].due <= cycle) begin
      item = pending[2].pop_front();
      eq_rsp_valid <= 1'b1;
      eq_rsp <= item.response;
    end
    if (txq_req_valid && txq_req_ready) begin
      check(txq_req.op == QOP_COMPLETE && txq_req.count == 1, "transmit complete operation");
      match_complete(0, txq_req.queue);
      complete_count[0][txq_req.queue] = complete_count[0].exists(txq_req.queue)
                                       ? complete_count[0][txq_req.queue] + 1 : 1;
    end
    if (rxq_req_valid && rxq_req_ready) begin
      check(rxq_req.op == QOP_COMPLETE && rxq_req.count == 1, "receive complete operation");
      match_complete(1, rxq_req.queue);
      complete_count[1][rxq_req.queue] = complete_count[1].exists(rxq_req.queue)
                                       ? complete_count[1][rxq_req.queue] + 1 : 1;
    end
  end

  // Host side: decode every short write and interrupt in link order

  typedef struct {
    int     kind;
    int     cq;
    int     source_queue;
    int     ring_index;
    int     status;
    int     timestamp;
    int     length;
    int     checksum;
    int     hash;
    int     port;
    longint sent_cycle;
  } entry_t;

  entry_t  issued [int];
  int      written [int];
  longint  written_cycle [int];
  longint  offered_cycle [int];
  int      complete_before_host = 0;
  bit      completed [int];
  bit      ring_written [3][16][int];
  int      next_expected [3][16];
  int      sent_per_queue [2][int];
  int      events_seen = 0;
  int      interrupts_seen = 0;
  int      error_interrupts = 0;
  int      overflow_drops = 0;
  int      event_overflows = 0;
  int      event_pointer_seen [2][16];
  bit      event_due_irq = 1'b0;
  longint  worst_latency = 0;

  function automatic int ring_of(input longint address, output int kind, output int queue,
                                 output int slot);
    for (kind = 0; kind < 3; kind++)
      for (queue = 0; queue < 16; queue++) begin
        automatic longint size = longint'(1) << rings[kind][queue].log_size;
        automatic int entry_bytes = (kind == 1) ? 16 : 8;
        if (rings[kind][queue].enabled && address >= rings[kind][queue].base
            && address < rings[kind][queue].base + size * entry_bytes) begin
          slot = int'((address - rings[kind][queue].base) / entry_bytes);
          return 1;
        end
      end
    return 0;
  endfunction

  // Accept one ring entry at its slot, and check phase and order
  task automatic take_entry(input int kind, input int queue, input int slot, input logic [127:0] data);
    int size = 1 << rings[kind][queue].log_size;
    int pointer = next_expected[kind][queue];
    bit phase;
    int id;
    check(slot == (pointer & (size - 1)),
          $sformatf("ring %0d/%0d written at slot %0d, expected %0d", kind, queue, slot,
                    pointer & (size - 1)));
    phase = (kind == 1) ? data[127] : data[63];
    check(phase == !pointer[rings[kind][queue].log_size],
          $sformatf("ring %0d/%0d slot %0d phase", kind, queue, slot));
    next_expected[kind][queue] = (pointer + 1) & 16'hffff;
    if (kind == 2) return;
    id = (kind == 1) ? int'(data[35:4]) : int'(data[31:0]);
    if (!issued.exists(id)) begin
      failed++;
      $display("FAIL %0t: unknown completion %08x in ring %0d/%0d", $time, id, kind, queue);
      return;
    end
    written[id] = written.exists(id) ? written[id] + 1 : 1;
    if (!written_cycle.exists(id)) written_cycle[id] = cycle;
    check(written[id] == 1, $sformatf("completion %08x written twice", id));
    check(issued[id].cq == queue && issued[id].kind == kind,
          $sformatf("completion %08x in the wrong ring", id));
    if (cycle - issued[id].sent_cycle > worst_latency) worst_latency = cycle - issued[id].sent_cycle;
    if (kind == 0) begin
      tx_cpl_t record = data[63:0];
      check(record.queue == issued[id].source_queue && record.ring_index == issued[id].ring_index
            && record.status == issued[id].status, $sformatf("transmit completion %08x fields", id));
    end else begin
      rx_cpl_t record = data;
      check(record.queue == issued[id].source_queue && record.ring_index == issued[id].ring_index
            && record.status == issued[id].status && record.length == issued[id].length
            && record.checksum == issued[id].checksum && record.hash == issued[id].hash
            && record.port == issued[id].port && record.reserved == 0,
            $sformatf("receive completion %08x fields", id));
    end
  endtask

  // Pair a COMPLETE with a completion of that source queue whose write the
  // host side took in an earlier cycle, or with one bound for a ring that
  // overflowed. A COMPLETE whose completion the event writer has taken but
  // the host side has not is counted and fails.
  task automatic match_complete(input int kind, input int queue);
    int found = -1;
    foreach (issued[id])
      if (found < 0 && !completed.exists(id) && issued[id].kind == kind
          && issued[id].source_queue == queue && written_cycle.exists(id)
          && written_cycle[id] < cycle)
        found = id;
    if (found < 0)
      foreach (issued[id])
        if (found < 0 && !completed.exists(id) && issued[id].kind == kind
            && issued[id].source_queue == queue && offered_cycle.exists(id))
          complete_before_host++;
    if (found < 0)
      foreach (issued[id])
        if (found < 0 && !completed.exists(id) && !written_cycle.exists(id)
            && issued[id].kind == kind && issued[id].source_queue == queue
            && rings[kind][issued[id].cq].overflowed)
          found = id;
    check(found >= 0, $sformatf("COMPLETE on queue %0d/%0d before the host took its write",
                                kind, queue));
    if (found >= 0) completed[found] = 1'b1;
  endtask

  // Note when each completion leaves the completion writer, and keep its
  // write to compare with what the event writer passes on
  short_write_t passed_writes [$];

  always @(posedge clk) begin : writer_side
    if (rst_n && cpl_sw_valid && cpl_sw_ready) begin
      automatic int kind;
      automatic int queue;
      automatic int slot;
      passed_writes.push_back(cpl_sw);
      if (ring_of(cpl_sw.host_address, kind, queue, slot)) begin
        if (kind == 1) offered_cycle[int'(cpl_sw.data[35:4])] = cycle;
        else if (kind == 0) begin
          offered_cycle[int'(cpl_sw.data[31:0])] = cycle;
          if (cpl_sw.length == 16) offered_cycle[int'(cpl_sw.data[95:64])] = cycle;
        end
      end
    end
  end

  always @(posedge clk) begin : host_side
    if (rst_n && sw_valid && sw_ready) begin
      automatic int kind;
      automatic int queue;
      automatic int slot;
      if (!ring_of(sw.host_address, kind, queue, slot)) begin
        failed++;
        $display("FAIL %0t: write to %012x outside every ring", $time, sw.host_address);
      end else begin
        automatic int entry_bytes = (kind == 1) ? 16 : 8;
        automatic int size = 1 << rings[kind][queue].log_size;
        check(sw.length == 8 || sw.length == 16, "short write length");
        check(slot * entry_bytes + sw.length <= size * entry_bytes,
              $sformatf("write runs past the end of ring %0d/%0d", kind, queue));
        if (kind == 1) check(sw.length == 16, "receive completion length");
        if (kind == 2) check(sw.length == 8, "event length");
        if (kind != 2) begin
          check(passed_writes.size() > 0 && passed_writes[0] == sw,
                "completion write passes the event writer unchanged and in order");
          if (passed_writes.size() > 0) void'(passed_writes.pop_front());
        end
        take_entry(kind, queue, slot, sw.data);
        if (kind == 0 && sw.length == 16)
          take_entry(kind, queue, (slot + 1) % size, {64'd0, sw.data[127:64]});
        if (kind == 2) begin
          automatic event_t record = sw.data[63:0];
          automatic int source_kind = (record.kind == EV_RX_CPL) ? 1 : 0;
          automatic int cq = record.source;
          events_seen++;
          check(record.kind == EV_TX_CPL || record.kind == EV_RX_CPL, "event kind");
          // Every completion below the event pointer must already be written
          check(((next_expected[source_kind][cq] - record.pointer) & 16'hffff) < 16'h8000,
                $sformatf("event for ring %0d/%0d names %0d with %0d written", source_kind, cq,
                          record.pointer, next_expected[source_kind][cq]));
          if (rearm) rings[source_kind][cq].armed = 1'b1;
          event_due_irq = 1'b1;
        end
        // Consume what the host has seen, except on the ring kept full
        if (!(kind == 0 && queue == 1))
          rings[kind][queue].consumer = next_expected[kind][queue];
      end
    end
    if (rst_n && irq_valid && irq_ready) begin
      if (irq_vector == err_vector) error_interrupts++;
      else begin
        interrupts_seen++;
        check(irq_vector == 16'h0055, "event queue vector");
        rings[2][0].armed = 1'b1;
      end
    end
    if (rst_n && cpl_overflow) overflow_drops += cpl_dropped;
    if (rst_n && event_overflow) event_overflows++;
  end

  // Completion sources

  int     sent = 0;
  int     engines_done = 0;
  longint worst_wait = 0;

  task automatic send_tx(input int port, input int first, input int count, input int pace = 0,
                         input int target = -1);
    longint due = (pace == 0) ? 0 : cycle + $urandom_range(pace - 1);
    for (int index = first; index < first + count; index++) begin
      longint offered;
      int id = (port << 16) | index;
      int cq = (target < 0) ? $urandom_range(3) : target;
      int queue = $urandom_range(4095);
      @(negedge clk);
      if (pace == 0) while ($urandom_range(99) < 60) @(negedge clk);
      else while (cycle < due) @(negedge clk);
      offered = cycle;
      due = offered + pace;
      issued[id] = '{kind: 0, cq: cq, source_queue: queue, ring_index: $urandom_range(32767),
                     status: $urandom_range(15), timestamp: id, length: 0, checksum: 0, hash: 0,
                     port: port, sent_cycle: cycle};
      sent_per_queue[0][queue] = sent_per_queue[0].exists(queue) ? sent_per_queue[0][queue] + 1 : 1;
      tx_cpl_valid[port]      = 1'b1;
      tx_cpl_queue[port]      = 12'(queue);
      tx_cpl_target[port]     = 10'(cq);
      tx_cpl_ring_index[port] = 15'(issued[id].ring_index);
      tx_cpl_status[port]     = 4'(issued[id].status);
      tx_cpl_timestamp[port]  = 32'(id);
      sent++;
      // Sample ready once the arbiter has settled on the new valid
      forever begin
        bit taken;
        #1 taken = tx_cpl_ready[port];
        @(posedge clk);
        if (taken) break;
        @(negedge clk);
      end
      if (cycle - offered > worst_wait) worst_wait = cycle - offered;
      @(negedge clk);
      tx_cpl_valid[port] = 1'b0;
    end
  endtask

  task automatic send_rx(input int port, input int first, input int count, input int pace = 0,
                         input int target = -1);
    longint due = (pace == 0) ? 0 : cycle + $urandom_range(pace - 1);
    for (int index = first; index < first + count; index++) begin
      longint offered;
      int id = 32'h0100_0000 | (port << 16) | index;
      int cq = (target < 0) ? $urandom_range(3) : target;
      int queue = $urandom_range(1023);
      @(negedge clk);
      if (pace == 0) while ($urandom_range(99) < 60) @(negedge clk);
      else while (cycle < due) @(negedge clk);
      offered = cycle;
      due = offered + pace;
      issued[id] = '{kind: 1, cq: cq, source_queue: queue, ring_index: $urandom_range(32767),
                     status: $urandom_range(15), timestamp: id, length: $urandom_range(2047),
                     checksum: $urandom_range(65535), hash: $urandom, port: port,
                     sent_cycle: cycle};
      sent_per_queue[1][queue] = sent_per_queue[1].exists(queue) ? sent_per_queue[1][queue] + 1 : 1;
      rx_cpl_valid[port]      = 1'b1;
      rx_cpl_queue[port]      = 10'(queue);
      rx_cpl_target[port]     = 10'(cq);
      rx_cpl_ring_index[port] = 15'(issued[id].ring_index);
      rx_cpl_status[port]     = 4'(issued[id].status);
      rx_cpl_length[port]     = 11'(issued[id].length);
      rx_cpl_checksum[port]   = 16'(issued[id].checksum);
      rx_cpl_hash[port]       = 32'(issued[id].hash);
      rx_cpl_timestamp[port]  = 32'(id);
      sent++;
      forever begin
        bit taken;
        #1 taken = rx_cpl_ready[port];
        @(posedge clk);
        if (taken) break;
        @(negedge clk);
      end
      if (cycle - offered > worst_wait) worst_wait = cycle - offered;
      @(negedge clk);
      rx_cpl_valid[port] = 1'b0;
    end
  endtask

  task automatic configure();
    int sizes [4] = '{4, 2, 3, 6};
    for (int kind = 0; kind < 3; kind++)
      for (int queue = 0; queue < 16; queue++) begin
        rings[kind][queue] = '{base: (longint'(kind + 1) << 32) + longint'(queue) * 64'h10_0000,
                               log_size: (queue < 4) ? sizes[queue] : 2, producer: 0,
                               consumer: 0, armed: 1'b1, enabled: 1'b1, overflowed: 1'b0,
                               target: 0};
        next_expected[kind][queue] = 0;
      end
    rings[2][0].log_size = 6;
    rings[2][0].target = 16'h55;
    // Start the rings near the pointer wrap to cross the phase change
    for (int queue = 0; queue < 4; queue++) begin
      rings[0][queue].producer = 16'hfff0;
      rings[0][queue].consumer = 16'hfff0;
      next_expected[0][queue] = 16'hfff0;
    end
  endtask

  initial begin
    int total_completes;
    int total_expected;
    configure();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("phase 1: traffic from twelve engines");
    fork
      for (int port = 0; port < PORTS; port++) begin
        automatic int engine = port;
        fork
          begin
            send_tx(engine, 0, PER_ENGINE);
            engines_done++;
          end
          begin
            send_rx(engine, 0, PER_ENGINE);
            engines_done++;
          end
        join_none
      end
      begin
        repeat (3000) @(posedge clk);
        @(negedge clk);
        err_valid = 1'b1;
        forever begin
          bit taken;
          #1 taken = err_ready;
          @(posedge clk);
          if (taken) break;
          @(negedge clk);
        end
        @(negedge clk);
        err_valid = 1'b0;
      end
    join
    wait (engines_done == 2 * PORTS);

    // Let the flush timer empty the table, then go idle
    repeat (FLUSH_CYCLES * 4) @(posedge clk);
    posted_idle = 1'b1;
    repeat (2000) @(posedge clk);

    total_completes = 0;
    for (int kind = 0; kind < 2; kind++) begin
      foreach (complete_count[kind][queue]) total_completes += complete_count[kind][queue];
      foreach (sent_per_queue[kind][queue])
        check(complete_count[kind].exists(queue)
              && complete_count[kind][queue] == sent_per_queue[kind][queue],
              $sformatf("complete operations for queue %0d/%0d", kind, queue));
    end
    total_expected = 0;
    foreach (issued[id]) if (written.exists(id)) total_expected++;
    $display("phase 1: sent %0d, written %0d, dropped on the full ring %0d, complete operations %0d",
             sent, total_expected, overflow_drops, total_completes);
    $display("phase 1: events %0d, interrupts %0d, error interrupts %0d, worst latency %0d cycles",
             events_seen, interrupts_seen, error_interrupts, worst_latency);
    check(total_expected + overflow_drops == sent, "every completion written or dropped");
    check(total_completes == sent, "every completion completed its source queue");
    check(overflow_drops > 0 && rings[0][1].overflowed, "the full ring overflowed");
    check(events_seen > 0 && interrupts_seen > 0, "events and interrupts were raised");
    check(error_interrupts == 1, "one error interrupt");
    foreach (issued[id])
      if (!written.exists(id) && !rings[issued[id].kind][issued[id].cq].overflowed) begin
        failed++;
        $display("FAIL: completion %08x lost", id);
      end

    // A lone completion is written after the flush time with the link busy
    $display("phase 2: flush time");
    posted_idle = 1'b0;
    repeat (50) @(posedge clk);
    begin
      longint start;
      send_rx(0, PER_ENGINE, 1);
      start = cycle;
      while (!written.exists(32'h0100_0000 | PER_ENGINE) && cycle - start < 4 * FLUSH_CYCLES)
        @(posedge clk);
      check(written.exists(32'h0100_0000 | PER_ENGINE), "lone completion written");
      $display("phase 2: lone completion written after %0d cycles", cycle - start);
      check(cycle - start >= FLUSH_CYCLES && cycle - start < FLUSH_CYCLES + 60,
            "lone completion waits for the flush time");
    end

    // Twelve engines at the 64-byte frame rate must never wait a frame time
    $display("phase 3: one completion per engine every %0d cycles", FRAME_CYCLES);
    worst_wait = 0;
    engines_done = 0;
    for (int port = 0; port < PORTS; port++) begin
      automatic int engine = port;
      fork
        begin
          send_tx(engine, PER_ENGINE + 1, PACED, FRAME_CYCLES);
          engines_done++;
        end
        begin
          send_rx(engine, PER_ENGINE + 1, PACED, FRAME_CYCLES);
          engines_done++;
        end
      join_none
    end
    wait (engines_done == 2 * PORTS);
    repeat (FLUSH_CYCLES * 4) @(posedge clk);
    posted_idle = 1'b1;
    repeat (2000) @(posedge clk);
    total_completes = 0;
    for (int kind = 0; kind < 2; kind++)
      foreach (complete_count[kind][queue]) total_completes += complete_count[kind][queue];
    total_expected = 0;
    foreach (issued[id]) if (written.exists(id)) total_expected++;
    $display("phase 3: sent %0d in all, written %0d, dropped %0d, worst wait for ready %0d cycles",
             sent, total_expected, overflow_drops, worst_wait);
    $display("phase 3: %0d complete operations reached the queue manager before the host took the write",
             complete_before_host);
    check(complete_before_host == 0, "no COMPLETE ahead of the host taking its write");
    check(worst_wait < FRAME_CYCLES, "engines keep the 64-byte frame rate");
    check(total_expected + overflow_drops == sent, "every paced completion written or dropped");
    check(total_completes == sent && completed.size() == sent,
          "every paced completion completed its source queue after its write");

    // Twelve completion queues, more than the table holds, each engine on its own queue and
    // every far port ready. Each batch then carries about one completion, as in the worst
    // 64-byte pattern, and the engines must still never wait a frame time. The queues stay
    // unarmed, because events share the short-write port and are not part of this rate.
    $display("phase 4: twelve completion queues, one completion per engine every %0d cycles",
             FRAME_CYCLES);
    for (int kind = 0; kind < 2; kind++)
      for (int queue = 4; queue < 4 + PORTS; queue++) begin
        rings[kind][queue].log_size = 6;
        rings[kind][queue].armed = 1'b0;
      end
    ready_percent = 100;
    posted_idle = 1'b0;
    worst_wait = 0;
    engines_done = 0;
    for (int port = 0; port < PORTS; port++) begin
      automatic int engine = port;
      fork
        begin
          send_tx(engine, PER_ENGINE + 1 + PACED, PACED, FRAME_CYCLES, 4 + engine);
          engines_done++;
        end
        begin
          send_rx(engine, PER_ENGINE + 1 + PACED, PACED, FRAME_CYCLES, 4 + engine);
          engines_done++;
        end
      join_none
    end
    wait (engines_done == 2 * PORTS);
    repeat (FLUSH_CYCLES * 4) @(posedge clk);
    posted_idle = 1'b1;
    repeat (2000) @(posedge clk);
    total_completes = 0;
    for (int kind = 0; kind < 2; kind++)
      foreach (complete_count[kind][queue]) total_completes += complete_count[kind][queue];
    total_expected = 0;
    foreach (issued[id]) if (written.exists(id)) total_expected++;
    $display("phase 4: sent %0d in all, written %0d, dropped %0d, worst wait for ready %0d cycles",
             sent, total_expected, overflow_drops, worst_wait);
    check(worst_wait < FRAME_CYCLES, "engines keep the 64-byte frame rate with one completion a batch");
    check(total_expected + overflow_drops == sent, "every completion of phase 4 written or dropped");
    check(total_completes == sent && completed.size() == sent,
          "every completion of phase 4 completed its source queue after its write");

    // An arm that the queue manager answers after a batch's ENQUEUE raises
    // the event at once. Place the arm 0 to 39 cycles after the ENQUEUE, with
    // the host side stalling, and check at the host side that the event
    // follows the writes of the batch.
    $display("phase 5: arm events 0 to %0d cycles after the batch's ENQUEUE", ARM_GAPS - 1);
    ready_percent = 50;
    posted_idle = 1'b1;
    rearm = 1'b0;
    for (int kind = 0; kind < 2; kind++) begin
      rings[kind][ARM_QUEUE].log_size = 6;
      rings[kind][ARM_QUEUE].armed = 1'b0;
    end
    begin
      int events_before;
      int ahead;
      bit all_seen;
      events_before = events_seen;
      ahead = 0;
      for (int gap = 0; gap < ARM_GAPS; gap++) begin
        automatic int kind = gap % 2;
        automatic longint start = cycle;
        automatic int ids [3];
        automatic int events_now = events_seen;
        for (int port = 0; port < 3; port++) begin
          automatic int engine = port;
          automatic int index = 400 + gap;
          ids[port] = (kind == 1 ? 32'h0100_0000 : 0) | (engine << 16) | index;
          fork
            if (kind == 0) send_tx(engine, index, 1, 0, ARM_QUEUE);
            else send_rx(engine, index, 1, 0, ARM_QUEUE);
          join_none
        end
        while (!(enqueue_cycle[kind][ARM_QUEUE] > start)) @(posedge clk);
        repeat (gap) @(posedge clk);
        @(negedge clk);
        aev_valid   = 1'b1;
        aev_kind    = (kind == 1) ? EV_RX_CPL : EV_TX_CPL;
        aev_queue   = '0;
        aev_source  = 12'(ARM_QUEUE);
        aev_pointer = 16'(enqueue_producer[kind][ARM_QUEUE]);
        forever begin
          bit taken;
          #1 taken = aev_ready;
          @(posedge clk);
          if (taken) break;
          @(negedge clk);
        end
        if (!written.exists(ids[0]) || !written.exists(ids[1]) || !written.exists(ids[2]))
          ahead++;
        @(negedge clk);
        aev_valid = 1'b0;

        // Stall the host side after every third arm, so that the event's
        // write meets completion writes held in the event writer
        if (gap % 3 == 2) begin
          host_stall = 1'b1;
          repeat (40) @(posedge clk);
          host_stall = 1'b0;
        end
        wait fork;
        start = cycle;
        do begin
          @(posedge clk);
          all_seen = written.exists(ids[0]) && written.exists(ids[1]) && written.exists(ids[2])
                  && events_seen > events_now;
        end while (!all_seen && cycle - start < 2000);
        check(all_seen, $sformatf("arm %0d cycles after the ENQUEUE: batch and event written", gap));
      end
      repeat (200) @(posedge clk);
      $display("phase 5: %0d events, %0d arms taken before the host had every write of the batch",
               events_seen - events_before, ahead);
      check(events_seen - events_before == ARM_GAPS, "one event for every arm");
      check(ahead > ARM_GAPS / 2, "most arms arrive ahead of the batch's writes");
    end

    // Stall the host side with completions in flight. No COMPLETE may reach
    // a queue manager until the host has taken the write.
    $display("phase 6: host stall with completions in flight");
    ready_percent = 100;
    begin
      int start_count;
      int during;
      total_completes = 0;
      for (int kind = 0; kind < 2; kind++)
        foreach (complete_count[kind][queue]) total_completes += complete_count[kind][queue];
      start_count = total_completes;
      host_stall = 1'b1;
      fork
        send_tx(3, 500, 3, 0, ARM_QUEUE);
        send_rx(4, 500, 3, 0, ARM_QUEUE);
      join
      repeat (300) @(posedge clk);
      total_completes = 0;
      for (int kind = 0; kind < 2; kind++)
        foreach (complete_count[kind][queue]) total_completes += complete_count[kind][queue];
      during = total_completes - start_count;
      $display("phase 6: %0d complete operations during the stall", during);
      check(during == 0, "no COMPLETE while the host side stalls");
      host_stall = 1'b0;
      repeat (1000) @(posedge clk);
      total_completes = 0;
      for (int kind = 0; kind < 2; kind++)
        foreach (complete_count[kind][queue]) total_completes += complete_count[kind][queue];
      check(total_completes == sent && completed.size() == sent,
            "every completion of phase 6 completed its source queue after its write");
    end
    check(complete_before_host == 0, "no COMPLETE ahead of the host taking its write");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "completion writer test failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
