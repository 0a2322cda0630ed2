// Queue-manager block testbench

module tb_qm_block;
  import lnic_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #7 clk = ~clk;

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;
  string  test_name;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Device under test
  logic                    cold_restart = 1'b0;
  logic                    sweep_done;
  logic                    sweep_busy;
  logic [4:0]              reg_req_valid;
  logic [4:0]              reg_req_ready;
  qm_request_t             reg_req;
  logic [4:0]              reg_rsp_valid;
  qm_response_t [4:0]      reg_rsp;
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
  logic [31:0]             ecc_inject = '0;
  logic                    ecc_inject_done;
  logic [4:0]              ecc_single;
  logic [4:0]              ecc_double;
  logic [4:0][11:0]        ecc_queue;

  lnic_qm_block dut (.*);

  // Clients: one register bus (any manager), then one port each
  localparam int C_REG       = 0;
  localparam int C_TXQ_FETCH = 1;
  localparam int C_RXQ_FETCH = 2;
  localparam int C_TXQ_CPL   = 3;
  localparam int C_RXQ_CPL   = 4;
  localparam int C_TXCQ      = 5;
  localparam int C_RXCQ      = 6;
  localparam int C_EQ        = 7;
  localparam int C_SCHED     = 8;
  localparam int CLIENT_COUNT = C_SCHED + PORTS;

  // Response ports: register answers per manager, then the writers and fetch
  localparam int R_TXQ_FETCH = 5;
  localparam int R_RXQ_FETCH = 6;
  localparam int R_TXCQ      = 7;
  localparam int R_RXCQ      = 8;
  localparam int R_EQ        = 9;
  localparam int R_NONE      = -1;

  localparam int LATENCY = 6;

  localparam logic [2:0] F_BASE_LOW  = 3'd0;
  localparam logic [2:0] F_BASE_HIGH = 3'd1;
  localparam logic [2:0] F_TARGET    = 3'd2;
  localparam logic [2:0] F_CONTROL   = 3'd3;
  localparam logic [2:0] F_PRODUCER  = 3'd4;
  localparam logic [2:0] F_CONSUMER  = 3'd5;
  localparam logic [2:0] F_STATUS    = 3'd6;

  function automatic int depth_of(int manager);
    case (manager)
      0:       return TXQ_COUNT;
      4:       return EQ_MEM_DEPTH;
      default: return 1024;
    endcase
  endfunction

  function automatic bit ring_manager(int manager);
    return manager <= 1;
  endfunction

  function automatic int manager_of(int client, int reg_manager);
    case (client)
      C_REG:                   return reg_manager;
      C_TXQ_FETCH, C_TXQ_CPL:  return 0;
      C_RXQ_FETCH, C_RXQ_CPL:  return 1;
      C_TXCQ:                  return 2;
      C_RXCQ:                  return 3;
      C_EQ:                    return 4;
      default:                 return 0;
    endcase
  endfunction

  function automatic int answer_port(int client, int manager);
    case (client)
      C_REG:       return manager;
      C_TXQ_FETCH: return R_TXQ_FETCH;
      C_RXQ_FETCH: return R_RXQ_FETCH;
      C_TXCQ:      return R_TXCQ;
      C_RXCQ:      return R_RXCQ;
      C_EQ:        return R_EQ;
      default:     return R_NONE;
    endcase
  endfunction

  // SECDED reference: positions found by counting, syndrome by search
  function automatic int data_position(int data_bit);
    int found = 0;
    for (int place = 1; place <= 136; place++) begin
      if ((place & (place - 1)) == 0) continue;
      if (found == data_bit) return place;
      found++;
    end
    return -1;
  endfunction

  int position_of [128];
  initial for (int i = 0; i < 128; i++) position_of[i] = data_position(i);

  function automatic logic [143:0] encode(logic [127:0] data);
    logic [143:0] word;
    int check = 0;
    word = '0;
    word[127:0] = data;
    for (int i = 0; i < 128; i++) if (data[i]) check ^= position_of[i];
    word[135:128] = 8'(check);
    word[136] = ^word[135:0];
    return word;
  endfunction

  // Returns 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode(logic [143:0] word, output logic [127:0] data);
    int syndrome = 0;
    bit odd;
    data = word[127:0];
    for (int i = 0; i < 128; i++) if (word[i]) syndrome ^= position_of[i];
    syndrome ^= int'(word[135:128]);
    odd = ^word[136:0];
    if (syndrome == 0 && !odd) return 0;
    if (!odd) return 2;
    if (syndrome == 0) return 1;
    if (syndrome > 136) return 2;
    for (int i = 0; i < 128; i++) if (position_of[i] == syndrome) data[i] = ~data[i];
    return 1;
  endfunction

  // Reference model: stored words, and the last clean write of each entry with its issue cycle
  logic [143:0]  model_word   [5][4096];
  queue_state_t  model_recent [5][4096];
  longint        model_when   [5][4096];

  bit            inject_armed;
  int            inject_manager;
  int            inject_queue;
  int            inject_first;
  int            inject_second;

  typedef struct packed {
    qm_response_t value;
    logic         pointer_used;
    logic         fields_used;
    longint       due;
  } expected_t;

  typedef struct packed {
    active_update_t value;
    longint         due;
  } expected_active_t;

  typedef struct packed {
    logic        double_error;
    logic [11:0] queue;
    longint      due;
  } expected_error_t;

  // Fixed rings rather than arrays of queues: a push through a variable index
  // into an array of queues is lost in this Verilator version.
  localparam int RING = 1024;

  expected_t        answer_ring [10][RING];
  int               answer_head [10];
  int               answer_tail [10];
  expected_error_t  error_ring  [5][RING];
  int               error_head  [5];
  int               error_tail  [5];
  expected_active_t expect_active [$];
  active_update_t   last_active   [4096];
  qm_response_t     last_answer   [10];
  int               answers_seen;

  task automatic model_reset();
    for (int m = 0; m < 5; m++)
      for (int q = 0; q < 4096; q++) begin
        model_word[m][q]   = '0;
        model_recent[m][q] = '0;
        model_when[m][q]   = -100;
      end
    answer_head = '{default: 0};
    answer_tail = '{default: 0};
    error_head  = '{default: 0};
    error_tail  = '{default: 0};
    expect_active.delete();
    inject_armed = 1'b0;
  endtask

  function automatic queue_state_t model_state(int manager, int queue);
    logic [127:0] data;
    void'(decode(model_word[manager][queue], data));
    return data;
  endfunction

  function automatic bit model_poisoned(int manager, int queue);
    logic [127:0] data;
    return decode(model_word[manager][queue], data) == 2;
  endfunction

  // Apply one operation in pipeline order, issued (taken) in cycle t
  task automatic model_apply(int manager, int port, qm_request_t request, longint t, bit cold);
    int            queue;
    queue_state_t  entry;
    queue_state_t  after;
    int            ecc;
    bit            allowed;
    bit            init;
    bit            uses;
    bit            poisoned;
    bit            write;
    logic [16:0]   size;
    logic [15:0]   fill;
    logic [15:0]   ahead;
    int            room;
    int            granted;
    expected_t     answer;
    logic [127:0]  data;

    queue = int'(request.queue) % depth_of(manager);
    answer = '{value: '0, pointer_used: 1'b0, fields_used: 1'b0, due: t + LATENCY};
    answer.value.op        = request.op;
    answer.value.queue     = request.queue;
    answer.value.requester = request.requester;
    answer.value.status    = ST_OK;

    // The bypass covers writes issued up to six cycles earlier
    if (t - model_when[manager][queue] <= 6) begin
      entry = model_recent[manager][queue];
      ecc   = 0;
    end else begin
      ecc   = decode(model_word[manager][queue], data);
      entry = data;
    end

    init = request.op == QOP_INIT
        || (request.op == QOP_REG_WRITE && request.field == F_CONTROL && request.value[31]);
    allowed = cold || request.op inside {QOP_REG_READ, QOP_REG_WRITE, QOP_INIT}
           || (ring_manager(manager) && request.op inside {QOP_DOORBELL, QOP_DEQUEUE, QOP_COMPLETE, QOP_CANCEL})
           || (!ring_manager(manager) && request.op inside {QOP_ENQUEUE, QOP_ARM});
    uses     = allowed && !init;
    poisoned = uses && ecc == 2;
    write    = 1'b0;
    after    = entry;
    size     = 17'd1 << entry.log_size;
    fill     = entry.producer - entry.consumer;
    ahead    = request.value[15:0] - entry.consumer;

    if (uses && (ecc == 1 || poisoned)) begin
      error_ring[manager][error_tail[manager] % RING] = '{double_error: poisoned, queue: request.queue,
                                                         due: t + LATENCY};
      error_tail[manager]++;
    end

    if (!allowed) begin
      answer.value.status = ST_REFUSED;
    end else if (init) begin
      after        = '0;
      after.enable = request.value[0];
      write        = 1'b1;
    end else if (poisoned) begin
      answer.value.status = ST_POISONED;
      if (request.op == QOP_REG_READ && request.field == F_STATUS)
        answer.value.read_data = 32'h4;
    end else if (cold) begin
      after.enable      = 1'b0;
      after.outstanding = '0;
      write             = 1'b1;
    end else begin
      case (request.op)
        QOP_REG_READ: begin
          case (request.field)
            F_BASE_LOW:  answer.value.read_data = entry.base[31:0];
            F_BASE_HIGH: answer.value.read_data = {12'd0, entry.log_size, entry.base[47:32]};
            F_TARGET:    answer.value.read_data = 32'(entry.target);
            F_CONTROL:   answer.value.read_data = 32'(entry.enable);
            F_PRODUCER:  answer.value.read_data = 32'(entry.producer);
            F_CONSUMER:  answer.value.read_data = 32'(entry.consumer);
            F_STATUS:    answer.value.read_data = {entry.outstanding, 11'd0, entry.armed, entry.overflowed,
                                                   1'b0, !entry.enable && entry.outstanding == 0, entry.enable};
            default:     answer.value.read_data = '0;
          endcase
        end
        QOP_REG_WRITE: begin
          if (request.field > F_CONTROL || (entry.enable && request.field != F_CONTROL)
              || (request.field == F_BASE_HIGH && request.value[19:16] < 2)) begin
            answer.value.status = ST_REFUSED;
          end else begin
            write = 1'b1;
            case (request.field)
              F_BASE_LOW:  after.base[31:0] = request.value & 32'hFFFF_FFF0;
              F_BASE_HIGH: begin
                after.base[47:32] = request.value[15:0];
                after.log_size    = request.value[19:16];
              end
              F_TARGET:    after.target = request.value[11:0];
              default:     after.enable = request.value[0];
            endcase
          end
        end
        QOP_DOORBELL: begin
          if (ahead < fill || 17'(ahead) > size) answer.value.status = ST_REFUSED;
          else begin
            after.producer = request.value[15:0];
            write          = 1'b1;
          end
        end
        QOP_DEQUEUE: begin
          answer.pointer_used = 1'b1;
          answer.fields_used  = 1'b1;
          answer.value.pointer = entry.consumer;
          if (!entry.enable) answer.value.status = ST_DISABLED;
          else begin
            granted = int'(request.count);
            if (int'(fill) < granted) granted = int'(fill);
            if (int'(size) - int'(entry.consumer % size) < granted) granted = int'(size) - int'(entry.consumer % size);
            after.consumer    = entry.consumer + 16'(granted);
            after.outstanding = entry.outstanding + 16'(granted);
            answer.value.count = 3'(granted);
            write = 1'b1;
          end
        end
        QOP_COMPLETE, QOP_CANCEL: begin
          if (entry.outstanding == 0) answer.value.status = ST_REFUSED;
          else begin
            after.outstanding = entry.outstanding - 1'b1;
            write = 1'b1;
          end
        end
        QOP_ENQUEUE: begin
          answer.pointer_used = 1'b1;
          answer.fields_used  = 1'b1;
          answer.value.pointer = entry.producer;
          if (!entry.enable) answer.value.status = ST_DISABLED;
          else begin
            room = int'(size) - int'(fill);
            if (room < 0) room = 0;
            granted = int'(request.count) < room ? int'(request.count) : room;
            after.producer = entry.producer + 16'(granted);
            if (granted < int'(request.count)) after.overflowed = 1'b1;
            if (granted > 0 && entry.armed) begin
              after.armed = 1'b0;
              answer.value.raise_event = 1'b1;
            end
            answer.value.count = 3'(granted);
            write = 1'b1;
          end
        end
        QOP_ARM: begin
          if (ahead > fill) answer.value.status = ST_REFUSED;
          else begin
            answer.pointer_used  = 1'b1;
            answer.fields_used   = 1'b1;
            answer.value.pointer = entry.producer;
            after.consumer = request.value[15:0];
            if (request.value[31]) begin
              answer.value.raise_event = entry.producer != request.value[15:0];
              after.armed              = entry.producer == request.value[15:0];
            end
            write = 1'b1;
          end
        end
        default: ;
      endcase
    end

    if (answer.fields_used) begin
      answer.value.base     = entry.base;
      answer.value.log_size = entry.log_size;
      answer.value.target   = entry.target;
    end

    // Store the write, with a pending injection
    if (write) begin
      logic [143:0] word;
      word = encode(after);
      if (inject_armed && inject_manager == manager && inject_queue == queue) begin
        if (inject_first < 144)  word[inject_first]  = ~word[inject_first];
        if (inject_second < 144) word[inject_second] = ~word[inject_second];
        inject_armed = 1'b0;
      end
      model_word[manager][queue]   = word;
      model_recent[manager][queue] = after;
      model_when[manager][queue]   = t;
    end else begin
      after = entry;
    end

    if (manager == 0)
      expect_active.push_back('{value: '{queue: 12'(queue),
                                         empty: poisoned || !after.enable || after.producer == after.consumer},
                                 due: t + LATENCY});
    if (port != R_NONE) begin
      answer_ring[port][answer_tail[port] % RING] = answer;
      answer_tail[port]++;
    end
  endtask

  // Request ports
  typedef struct packed {
    int          manager;
    qm_request_t request;
  } pending_t;

  pending_t pending_ring [CLIENT_COUNT][RING];
  int       pending_head [CLIENT_COUNT];
  int       pending_tail [CLIENT_COUNT];

  function automatic int pending_size(int client);
    return pending_tail[client] - pending_head[client];
  endfunction

  function automatic pending_t pending_first(int client);
    return pending_ring[client][pending_head[client] % RING];
  endfunction

  task automatic drop_pending();
    pending_head = pending_tail;
  endtask
  longint   taken_at [CLIENT_COUNT];
  int       taken_count;

  function automatic logic [7:0] requester_of(int client);
    case (client)
      C_REG:                  return 8'h01;
      C_TXQ_FETCH:            return 8'h04;
      C_RXQ_FETCH:            return 8'h09;
      C_TXQ_CPL, C_RXQ_CPL:   return 8'h02;
      C_TXCQ, C_RXCQ:         return 8'h02;
      C_EQ:                   return 8'h03;
      default:                return 8'h10 + 8'(client - C_SCHED);
    endcase
  endfunction

  task automatic present(int client, int manager, qm_op_e op, int queue, logic [2:0] field = 0,
                         logic [31:0] value = 0, logic [2:0] count = 0);
    pending_t entry;
    entry.manager = manager_of(client, manager);
    entry.request = '{op: op, queue: 12'(queue), field: field, value: value, count: count,
                      requester: requester_of(client)};
    check(pending_size(client) < RING, "request ring overflow");
    pending_ring[client][pending_tail[client] % RING] = entry;
    pending_tail[client]++;
  endtask

  // Injections reach the DUT one latency after their arm, so that they hit
  // the first write taken after the arm as the model expects
  logic [31:0] inject_next;
  longint      inject_at = -1;

  // Drive the heads of the port queues, after the test thread has run at this edge
  always @(negedge clk) begin
    #1;
    if (inject_at >= 0 && cycle >= inject_at) begin
      ecc_inject <= inject_next;
      inject_at  = -1;
    end
    reg_req_valid       <= '0;
    reg_req             <= '0;
    txq_fetch_req_valid <= pending_size(C_TXQ_FETCH) != 0;
    rxq_fetch_req_valid <= pending_size(C_RXQ_FETCH) != 0;
    txq_cpl_req_valid   <= pending_size(C_TXQ_CPL) != 0;
    rxq_cpl_req_valid   <= pending_size(C_RXQ_CPL) != 0;
    txcq_req_valid      <= pending_size(C_TXCQ) != 0;
    rxcq_req_valid      <= pending_size(C_RXCQ) != 0;
    eq_req_valid        <= pending_size(C_EQ) != 0;
    txq_fetch_req       <= pending_size(C_TXQ_FETCH) != 0 ? pending_first(C_TXQ_FETCH).request : '0;
    rxq_fetch_req       <= pending_size(C_RXQ_FETCH) != 0 ? pending_first(C_RXQ_FETCH).request : '0;
    txq_cpl_req         <= pending_size(C_TXQ_CPL) != 0 ? pending_first(C_TXQ_CPL).request : '0;
    rxq_cpl_req         <= pending_size(C_RXQ_CPL) != 0 ? pending_first(C_RXQ_CPL).request : '0;
    txcq_req            <= pending_size(C_TXCQ) != 0 ? pending_first(C_TXCQ).request : '0;
    rxcq_req            <= pending_size(C_RXCQ) != 0 ? pending_first(C_RXCQ).request : '0;
    eq_req              <= pending_size(C_EQ) != 0 ? pending_first(C_EQ).request : '0;
    if (pending_size(C_REG) != 0) begin
      reg_req_valid[pending_first(C_REG).manager] <= 1'b1;
      reg_req                                     <= pending_first(C_REG).request;
    end
    for (int p = 0; p < PORTS; p++) begin
      sched_req_valid[p] <= pending_size(C_SCHED + p) != 0;
      sched_req[p]       <= pending_size(C_SCHED + p) != 0 ? pending_first(C_SCHED + p).request : '0;
    end
  end

  // Cold sweep issue slots seen by the model
  longint cold_start = -1;

  // Take requests, check answers, scheduler updates and error reports
  always @(posedge clk) begin
    logic [CLIENT_COUNT-1:0] valid;
    logic [CLIENT_COUNT-1:0] ready;
    int                      per_manager [5];

    cycle <= cycle + 1;

    valid = {sched_req_valid, eq_req_valid, rxcq_req_valid, txcq_req_valid, rxq_cpl_req_valid,
             txq_cpl_req_valid, rxq_fetch_req_valid, txq_fetch_req_valid, |reg_req_valid};
    ready = {sched_req_ready, eq_req_ready, rxcq_req_ready, txcq_req_ready, rxq_cpl_req_ready,
             txq_cpl_req_ready, rxq_fetch_req_ready, txq_fetch_req_ready, |(reg_req_ready & reg_req_valid)};

    if (!rst_n && (reg_req_ready != '0 || txq_fetch_req_ready || sched_req_ready != '0 || eq_req_ready))
      check(1'b0, "ready asserted in reset");

    // Nothing is taken before the memories are cleared
    if (ready != '0 && sweep_done !== 1'b1)
      check(1'b0, "request taken before the sweep ended");

    per_manager = '{default: 0};
    for (int m = 0; m < 5; m++)
      if (cold_start >= 0 && cycle > cold_start && cycle <= cold_start + depth_of(m))
        model_apply(m, R_NONE, '{op: QOP_NONE, queue: 12'(cycle - cold_start - 1), default: '0}, cycle, 1'b1);

    for (int c = 0; c < CLIENT_COUNT; c++)
      if (valid[c] && ready[c]) begin
        pending_t head;
        head = pending_first(c);
        pending_head[c]++;
        per_manager[head.manager]++;
        model_apply(head.manager, answer_port(c, head.manager), head.request, cycle, 1'b0);
        taken_at[c] = cycle;
        taken_count++;
      end
    for (int m = 0; m < 5; m++)
      if (per_manager[m] > 1) check(1'b0, $sformatf("manager %0d took %0d requests in one cycle", m, per_manager[m]));

    // Answers in order, at the fixed latency
    for (int p = 0; p < 10; p++) begin
      logic         seen;
      qm_response_t value;
      case (p)
        R_TXQ_FETCH: begin seen = txq_fetch_rsp_valid; value = txq_fetch_rsp; end
        R_RXQ_FETCH: begin seen = rxq_fetch_rsp_valid; value = rxq_fetch_rsp; end
        R_TXCQ:      begin seen = txcq_rsp_valid;      value = txcq_rsp;      end
        R_RXCQ:      begin seen = rxcq_rsp_valid;      value = rxcq_rsp;      end
        R_EQ:        begin seen = eq_rsp_valid;        value = eq_rsp;        end
        default:     begin seen = reg_rsp_valid[p];    value = reg_rsp[p];    end
      endcase
      if (seen) begin
        answers_seen++;
        last_answer[p] = value;
        if (answer_head[p] == answer_tail[p]) check(1'b0, $sformatf("unexpected answer on port %0d", p));
        else begin
          expected_t want;
          want = answer_ring[p][answer_head[p] % RING];
          answer_head[p]++;
          check(want.due == cycle, $sformatf("port %0d answer due at %0d", p, want.due));
          check(value.op == want.value.op && value.queue == want.value.queue
                && value.requester == want.value.requester,
                $sformatf("port %0d answer for op %0d queue %0d", p, want.value.op, want.value.queue));
          check(value.status == want.value.status,
                $sformatf("port %0d op %0d queue %0d status %0h, expected %0h", p, want.value.op,
                          want.value.queue, value.status, want.value.status));
          check(value.read_data == want.value.read_data,
                $sformatf("port %0d op %0d queue %0d read data %0h, expected %0h", p, want.value.op,
                          want.value.queue, value.read_data, want.value.read_data));
          check(value.count == want.value.count && value.raise_event == want.value.raise_event,
                $sformatf("port %0d op %0d queue %0d count %0d raise %0d, expected %0d %0d", p, want.value.op,
                          want.value.queue, value.count, value.raise_event, want.value.count,
                          want.value.raise_event));
          if (want.pointer_used)
            check(value.pointer == want.value.pointer,
                  $sformatf("port %0d op %0d queue %0d pointer %0d, expected %0d", p, want.value.op,
                            want.value.queue, value.pointer, want.value.pointer));
          if (want.fields_used)
            check(value.base == want.value.base && value.log_size == want.value.log_size
                  && value.target == want.value.target,
                  $sformatf("port %0d op %0d queue %0d ring fields", p, want.value.op, want.value.queue));
        end
      end
    end

    // Scheduler channel in pipeline order
    if (active_valid) begin
      last_active[active_update.queue] = active_update;
      if (expect_active.size() == 0) check(1'b0, "unexpected scheduler update");
      else begin
        expected_active_t want;
        want = expect_active.pop_front();
        check(want.due == cycle && active_update == want.value,
              $sformatf("scheduler update queue %0d empty %0d, expected queue %0d empty %0d due %0d",
                        active_update.queue, active_update.empty, want.value.queue, want.value.empty, want.due));
      end
    end

    // Error reports
    for (int m = 0; m < 5; m++) begin
      if (ecc_single[m] && ecc_double[m]) check(1'b0, "single and double error together");
      if (ecc_single[m] || ecc_double[m]) begin
        if (error_head[m] == error_tail[m])
          check(1'b0, $sformatf("unexpected ECC report from manager %0d queue %0d", m, ecc_queue[m]));
        else begin
          expected_error_t want;
          want = error_ring[m][error_head[m] % RING];
          error_head[m]++;
          check(want.due == cycle && ecc_double[m] == want.double_error && ecc_queue[m] == want.queue,
                $sformatf("manager %0d ECC report double %0d queue %0d, expected double %0d queue %0d",
                          m, ecc_double[m], ecc_queue[m], want.double_error, want.queue));
        end
      end
    end

    // Act as the register decoder: clear the arm bit once applied
    if (ecc_inject_done) begin
      check(ecc_inject[31], "injection done without an armed injection");
      ecc_inject[31] <= 1'b0;
    end
  end

  // Helpers for the tests
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int guard = 0;
    bit busy;
    do begin
      step();
      busy = 1'b0;
      for (int c = 0; c < CLIENT_COUNT; c++) if (pending_size(c) != 0) busy = 1'b1;
      for (int p = 0; p < 10; p++) if (answer_head[p] != answer_tail[p]) busy = 1'b1;
      for (int m = 0; m < 5; m++) if (error_head[m] != error_tail[m]) busy = 1'b1;
      if (expect_active.size() != 0) busy = 1'b1;
      guard++;
    end while (busy && guard < 20000);
    check(!busy, "pipeline did not drain");
    step(8);
  endtask

  task automatic apply_reset(int cycles = 3);
    rst_n <= 1'b0;
    drop_pending();
    cold_start = -1;
    step(cycles);
    model_reset();
    rst_n <= 1'b1;
  endtask

  task automatic wait_sweep();
    int guard = 0;
    while (sweep_done !== 1'b1 && guard < 10000) begin
      step();
      guard++;
    end
    check(sweep_done === 1'b1, "sweep did not finish");
  endtask

  // Register-bus shorthands
  task automatic reg_write(int manager, int queue, logic [2:0] field, logic [31:0] value);
    present(C_REG, manager, QOP_REG_WRITE, queue, field, value);
  endtask

  task automatic reg_read(int manager, int queue, logic [2:0] field);
    present(C_REG, manager, QOP_REG_READ, queue, field);
  endtask

  task automatic init_queue(int manager, int queue, bit enable);
    present(C_REG, manager, QOP_INIT, queue, F_CONTROL, {1'b1, 30'd0, enable});
  endtask

  task automatic setup_queue(int manager, int queue, int log_size, bit enable = 1'b1);
    init_queue(manager, queue, 1'b0);
    reg_write(manager, queue, F_BASE_LOW, 32'h1000_0000 + 32'(queue) * 32'h400);
    reg_write(manager, queue, F_BASE_HIGH, {12'd0, 4'(log_size), 16'h0012});
    reg_write(manager, queue, F_TARGET, 32'(queue % 200 + 3));
    if (enable) reg_write(manager, queue, F_CONTROL, 32'd1);
  endtask

  // Register read whose answer the test inspects
  task automatic read_now(int manager, int queue, logic [2:0] field, output logic [31:0] data,
                          output logic [3:0] status);
    int count_before;
    drain();
    reg_read(manager, queue, field);
    count_before = answers_seen;
    while (answers_seen == count_before) step();
    data   = last_answer[manager].read_data;
    status = last_answer[manager].status;
    step(2);
  endtask

  function automatic int op_client(int manager, qm_op_e op);
    case (op)
      QOP_DEQUEUE:  return manager == 0 ? C_TXQ_FETCH : C_RXQ_FETCH;
      QOP_COMPLETE: return manager == 0 ? C_TXQ_CPL : C_RXQ_CPL;
      QOP_ENQUEUE:  return manager == 2 ? C_TXCQ : manager == 3 ? C_RXCQ : C_EQ;
      default:      return C_REG;
    endcase
  endfunction

  // Register write: mostly enables, sometimes a disable or a ring field
  task automatic write_any(int manager, int queue);
    case ($urandom_range(0, 5))
      0:       reg_write(manager, queue, F_CONTROL, 32'd0);
      1:       reg_write(manager, queue, F_TARGET, 32'($urandom_range(0, 4095)));
      2:       reg_write(manager, queue, F_BASE_HIGH, {12'd0, 4'($urandom_range(1, 4)), 16'($urandom)});
      3:       reg_write(manager, queue, F_BASE_LOW, 32'($urandom));
      default: reg_write(manager, queue, F_CONTROL, 32'd1);
    endcase
  endtask

  // One operation of the pair and random tests, with operands drawn from the model's state
  task automatic issue_kind(int manager, int queue, int kind, output int client);
    queue_state_t s;
    s = model_recent[manager][queue];
    if (model_when[manager][queue] < cycle - 6) s = model_state(manager, queue);
    client = C_REG;
    if (ring_manager(manager)) begin
      if (kind == 1) client = op_client(manager, QOP_DEQUEUE);
      if (kind == 2) client = op_client(manager, QOP_COMPLETE);
      case (kind)
        0: present(C_REG, manager, QOP_DOORBELL, queue, F_PRODUCER, 32'(s.producer + 16'($urandom_range(0, 5))));
        1: present(op_client(manager, QOP_DEQUEUE), manager, QOP_DEQUEUE, queue, 0, 0, 3'($urandom_range(1, 4)));
        2: present(op_client(manager, QOP_COMPLETE), manager, QOP_COMPLETE, queue, 0, 0, 3'd1);
        3: reg_read(manager, queue, 3'($urandom_range(0, 6)));
        4: write_any(manager, queue);
        5: init_queue(manager, queue, 1'($urandom_range(0, 1)));
        default: present(C_REG, manager, QOP_DOORBELL, queue, F_PRODUCER, 32'(s.consumer + 16'(1 << s.log_size) + 1));
      endcase
    end else begin
      if (kind == 0 || kind == 6) client = op_client(manager, QOP_ENQUEUE);
      case (kind)
        0: present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0, 3'($urandom_range(1, 4)));
        1: present(C_REG, manager, QOP_ARM, queue, F_CONSUMER,
                   {1'b1, 15'd0, s.consumer + 16'($urandom_range(0, 2))});
        2: present(C_REG, manager, QOP_ARM, queue, F_CONSUMER, {1'b0, 15'd0, s.producer});
        3: reg_read(manager, queue, 3'($urandom_range(0, 6)));
        4: write_any(manager, queue);
        5: init_queue(manager, queue, 1'($urandom_range(0, 1)));
        default: present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0, 3'd4);
      endcase
    end
  endtask

  // Pairs on one queue at every spacing, for every manager
  task automatic test_pairs();
    for (int manager = 0; manager < 5; manager++) begin
      int queue = (manager == 0) ? 2049 : 5;
      $display("pairs: manager %0d", manager);
      for (int first = 0; first < 7; first++)
        for (int second = 0; second < 7; second++)
          for (int gap = 0; gap <= 8; gap++) begin
            setup_queue(manager, queue, 3);
            if (ring_manager(manager))
              present(C_REG, manager, QOP_DOORBELL, queue, F_PRODUCER, 32'd5);
            else begin
              present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0, 3'd3);
              present(C_REG, manager, QOP_ARM, queue, F_CONSUMER, 32'h8000_0000);
            end
            drain();
            begin
              longint start;
              int     first_client;
              int     second_client;
              start = cycle;
              issue_kind(manager, queue, first, first_client);
              step(1);
              check(taken_at[first_client] == start, "first of pair taken in its cycle");
              step(gap);
              issue_kind(manager, queue, second, second_client);
              step(1);
              check(taken_at[second_client] == start + 1 + gap,
                    $sformatf("second of pair taken at spacing %0d", gap));
            end
            drain();
          end
    end
  endtask

  // Mixed traffic from several ports at once on a few queues
  task automatic test_random();
    for (int manager = 0; manager < 5; manager++) begin
      int queues [3];
      queues = (manager == 0) ? '{7, 7 + 2048, 8} : '{7, 8, 9};
      $display("random: manager %0d", manager);
      foreach (queues[i]) setup_queue(manager, queues[i], $urandom_range(2, 4));
      drain();
      for (int n = 0; n < 3000; n++) begin
        int client;
        issue_kind(manager, queues[$urandom_range(0, 2)], $urandom_range(0, 6), client);
        if ($urandom_range(0, 3) == 0) issue_kind(manager, queues[$urandom_range(0, 2)], $urandom_range(0, 6), client);
        if (manager == 0 && $urandom_range(0, 5) == 0)
          present(C_SCHED + $urandom_range(0, PORTS - 1), 0, QOP_REG_READ, queues[$urandom_range(0, 2)], F_STATUS);
        step($urandom_range(0, 4));
      end
      drain();
    end
  endtask

  // Case files: one operation per line, placed in its exact cycle
  function automatic logic [2:0] field_named(string name);
    case (name)
      "base_low":  return F_BASE_LOW;
      "base_high": return F_BASE_HIGH;
      "target":    return F_TARGET;
      "control":   return F_CONTROL;
      "producer":  return F_PRODUCER;
      "consumer":  return F_CONSUMER;
      default:     return F_STATUS;
    endcase
  endfunction

  task automatic run_case(string path);
    int     file;
    string  line;
    string  word;
    string  op;
    string  operand_text;
    int     offset;
    int     queue;
    int     operand;
    int     manager;
    longint base;
    bit     started;
    bit     waiting;

    file = $fopen(path, "r");
    check(file != 0, {"cannot open ", path});
    if (file == 0) return;
    manager = -1;
    started = 1'b0;
    waiting = 1'b0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "manager %s", word) == 1) begin
        case (word)
          "tx":    manager = 0;
          "rx":    manager = 1;
          "txcq":  manager = 2;
          "rxcq":  manager = 3;
          default: manager = 4;
        endcase
        continue;
      end
      check($sscanf(line, "%d %s %d %s", offset, op, queue, operand_text) == 4, {"unparsed line: ", line});
      check(manager >= 0, "case file has no manager line");
      operand = operand_text.atoi();
      if (!started) begin
        base    = cycle;
        started = 1'b1;
      end
      while (cycle < base + offset) step();
      if (!waiting)
        for (int c = 0; c < CLIENT_COUNT; c++)
          check(pending_size(c) == 0, $sformatf("operation before offset %0d not taken in its cycle", offset));
      case (op)
        "reset": begin
          rst_n <= 1'b0;
          drop_pending();
          step();
          model_reset();
          rst_n   <= 1'b1;
          waiting = 1'b1;
        end
        "read":             reg_read(manager, queue, field_named(operand_text));
        "size":             reg_write(manager, queue, F_BASE_HIGH, {12'd0, 4'(operand), 16'd0});
        "init":             init_queue(manager, queue, operand[0]);
        "enable":           reg_write(manager, queue, F_CONTROL, 32'd1);
        "disable":          reg_write(manager, queue, F_CONTROL, 32'd0);
        "doorbell":         present(C_REG, manager, QOP_DOORBELL, queue, F_PRODUCER, 32'(operand));
        "dequeue":          present(op_client(manager, QOP_DEQUEUE), manager, QOP_DEQUEUE, queue, 0, 0, 3'(operand));
        "complete":         present(op_client(manager, QOP_COMPLETE), manager, QOP_COMPLETE, queue, 0, 0, 3'd1);
        "enqueue":          present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0, 3'(operand));
        "arm":              present(C_REG, manager, QOP_ARM, queue, F_CONSUMER, {1'b1, 15'd0, 16'(operand)});
        "scheduler_enable": present(C_SCHED, 0, QOP_REG_READ, queue, F_STATUS);
        "inject_double":    arm_injection(manager, queue, operand, operand + 1);
        default:            check(1'b0, {"unknown operation ", op});
      endcase
      step();
    end
    $fclose(file);
    check(started, "case file has no operations");
    if (waiting) begin
      // Requests presented from reset wait for the sweep, then go in its first open cycle
      wait_sweep();
      check(pending_size(C_REG) != 0 && reg_req_ready != '0,
            "first request not taken in the first cycle after the sweep");
    end
    drain();
  endtask

  task automatic arm_injection(int manager, int queue, int first, int second);
    inject_next    = {1'b1, 3'(manager), 12'(queue), 8'(first), 8'(second)};
    inject_at      = cycle + LATENCY;
    inject_armed   = 1'b1;
    inject_manager = manager;
    inject_queue   = queue;
    inject_first   = first;
    inject_second  = second;
  endtask

  // DR3: one-descriptor doorbell 0 to 12 cycles after the draining dequeue
  task automatic test_wakeup();
    for (int gap = 0; gap <= 12; gap++) begin
      int queue = 40 + gap;
      setup_queue(0, queue, 3);
      present(C_REG, 0, QOP_DOORBELL, queue, F_PRODUCER, 32'd2);
      drain();
      present(C_TXQ_FETCH, 0, QOP_DEQUEUE, queue, 0, 0, 3'd4);
      step(1 + gap);
      present(C_REG, 0, QOP_DOORBELL, queue, F_PRODUCER, 32'd3);
      drain();
      check(last_active[queue].empty == 1'b0, $sformatf("wake-up lost at spacing %0d", gap));
    end
  endtask

  // Dequeues from every ring position and fill level, and enqueues into every fill level
  task automatic test_ring_end();
    int queue = 60;
    for (int manager = 0; manager < 5; manager++) begin
      $display("ring end: manager %0d", manager);
      for (int log_size = 2; log_size <= 3; log_size++) begin
        int size = 1 << log_size;
        for (int start = 0; start < size; start++)
          for (int level = 0; level <= size; level++)
            for (int count = 1; count <= 4; count++) begin
              if (!ring_manager(manager) && (start != 0 || level > 0)) continue;
              setup_queue(manager, queue, log_size);
              drain();
              if (ring_manager(manager)) begin
                // move both pointers to the start position, then fill
                present(C_REG, manager, QOP_DOORBELL, queue, F_PRODUCER, 32'(start));
                drain();
                while (model_state(manager, queue).consumer != 16'(start)) begin
                  present(op_client(manager, QOP_DEQUEUE), manager, QOP_DEQUEUE, queue, 0, 0, 3'd4);
                  drain();
                end
                present(C_REG, manager, QOP_DOORBELL, queue, F_PRODUCER, 32'(start + level));
                drain();
                present(op_client(manager, QOP_DEQUEUE), manager, QOP_DEQUEUE, queue, 0, 0, 3'(count));
              end else begin
                for (int filled = 0; filled < size; filled += 4) begin
                  present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0,
                          3'((size - filled) < 4 ? size - filled : 4));
                  drain();
                end
                present(C_REG, manager, QOP_ARM, queue, F_CONSUMER, 32'(size - count));
                drain();
                present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0, 3'(count));
                present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, queue, 0, 0, 3'(5 - count));
              end
              drain();
            end
      end
    end
  endtask

  // DR7: fill a ring exactly, then an over-range doorbell
  task automatic test_ring_full();
    logic [31:0] data;
    logic [3:0]  status;
    for (int manager = 0; manager < 2; manager++) begin
      setup_queue(manager, 11, 2);
      present(C_REG, manager, QOP_DOORBELL, 11, F_PRODUCER, 32'd4);
      read_now(manager, 11, F_PRODUCER, data, status);
      check(data == 4 && status == ST_OK, "full ring accepted");
      present(C_REG, manager, QOP_DOORBELL, 11, F_PRODUCER, 32'd5);
      read_now(manager, 11, F_PRODUCER, data, status);
      check(data == 4, "over-range doorbell left the producer alone");
      present(C_REG, manager, QOP_DOORBELL, 11, F_PRODUCER, 32'd3);
      read_now(manager, 11, F_PRODUCER, data, status);
      check(data == 4, "backward doorbell left the producer alone");
      present(op_client(manager, QOP_DEQUEUE), manager, QOP_DEQUEUE, 11, 0, 0, 3'd4);
      present(C_REG, manager, QOP_DOORBELL, 11, F_PRODUCER, 32'd8);
      read_now(manager, 11, F_PRODUCER, data, status);
      check(data == 8, "doorbell after a drain accepted");
    end
  endtask

  // DR9: ring fields refused while enabled, quiesced only at zero outstanding
  task automatic test_quiesce();
    logic [31:0] data;
    logic [3:0]  status;
    for (int manager = 0; manager < 2; manager++) begin
      setup_queue(manager, 12, 3);
      present(C_REG, manager, QOP_DOORBELL, 12, F_PRODUCER, 32'd4);
      drain();
      present(op_client(manager, QOP_DEQUEUE), manager, QOP_DEQUEUE, 12, 0, 0, 3'd4);
      drain();
      for (int field = 0; field < 3; field++) begin
        reg_write(manager, 12, 3'(field), 32'h0004_0040);
        read_now(manager, 12, 3'(field), data, status);
      end
      check(model_state(manager, 12).log_size == 3 && model_state(manager, 12).target == 15,
            "ring fields unchanged while enabled");
      reg_write(manager, 12, F_CONTROL, 32'd0);
      read_now(manager, 12, F_STATUS, data, status);
      check(data == 32'h0004_0000, $sformatf("disabled with four outstanding, status %08h", data));
      for (int i = 0; i < 4; i++) begin
        present(op_client(manager, QOP_COMPLETE), manager, QOP_COMPLETE, 12, 0, 0, 3'd1);
        read_now(manager, 12, F_STATUS, data, status);
        check(data[1] == (i == 3), $sformatf("quiesced bit after %0d completes", i + 1));
      end
      present(op_client(manager, QOP_COMPLETE), manager, QOP_COMPLETE, 12, 0, 0, 3'd1);
      reg_write(manager, 12, F_BASE_HIGH, 32'h0005_0000);
      read_now(manager, 12, F_BASE_HIGH, data, status);
      check(data == 32'h0005_0000, "ring field written once quiesced");
    end
  endtask

  // DR10: double error in the target field of a completion queue and of an event queue
  task automatic test_poison();
    logic [31:0] data;
    logic [3:0]  status;
    for (int manager = 2; manager < 5; manager += 2) begin
      setup_queue(manager, 20, 3);
      present(C_REG, manager, QOP_ARM, 20, F_CONSUMER, 32'h8000_0000);
      drain();
      arm_injection(manager, 20, 86, 90);
      step();
      reg_write(manager, 20, F_CONTROL, 32'd1);
      drain();
      present(op_client(manager, QOP_ENQUEUE), manager, QOP_ENQUEUE, 20, 0, 0, 3'd1);
      drain();
      check(model_poisoned(manager, 20), "entry poisoned");
      read_now(manager, 20, F_STATUS, data, status);
      check(data == 32'h4 && status == ST_POISONED, $sformatf("poisoned status %08h", data));
      reg_write(manager, 20, F_CONTROL, 32'd1);
      present(C_REG, manager, QOP_ARM, 20, F_CONSUMER, 32'h8000_0000);
      read_now(manager, 20, F_TARGET, data, status);
      check(status == ST_POISONED && data == 0, "target not readable while poisoned");
      init_queue(manager, 20, 1'b1);
      read_now(manager, 20, F_STATUS, data, status);
      check(data == 32'h1 && status == ST_OK, "whole rewrite clears the poison");
    end
  endtask

  // Single-bit error corrected, reported on every read and cleared by the next write
  task automatic test_single();
    logic [31:0] data;
    logic [3:0]  status;
    for (int manager = 0; manager < 5; manager++) begin
      setup_queue(manager, 30, 4);
      drain();
      arm_injection(manager, 30, 60, 255);
      step();
      reg_write(manager, 30, F_CONTROL, 32'd1);
      drain();
      check(ecc_inject[31] == 1'b0, "injection applied once");
      read_now(manager, 30, F_TARGET, data, status);
      check(data == 33 && status == ST_OK, "corrected read");
      read_now(manager, 30, F_PRODUCER, data, status);
      check(data == 0, "corrected producer");
      reg_write(manager, 30, F_CONTROL, 32'd1);
      drain();
      check(model_state(manager, 30).enable && model_word[manager][30] == encode(model_state(manager, 30)),
            "corrected word written back");
      read_now(manager, 30, F_TARGET, data, status);
      // a flip in a spare bit changes nothing
      arm_injection(manager, 30, 140, 255);
      step();
      reg_write(manager, 30, F_CONTROL, 32'd1);
      drain();
      read_now(manager, 30, F_STATUS, data, status);
      check(status == ST_OK, "spare bit ignored");
    end
  endtask

  // DR11: reset in mid-traffic, then an operation in the first open cycle
  task automatic test_reset();
    for (int round = 0; round < 3; round++) begin
      setup_queue(0, 3, 3);
      setup_queue(2, 3, 3);
      drain();
      for (int n = 0; n < 40 + 7 * round; n++) begin
        int client;
        issue_kind(0, 3, $urandom_range(0, 6), client);
        issue_kind(2, 3, $urandom_range(0, 6), client);
        step();
      end
      apply_reset(1 + round);
      present(C_REG, 0, QOP_DOORBELL, 3, F_PRODUCER, 32'd0);
      present(C_TXCQ, 2, QOP_ENQUEUE, 3, 0, 0, 3'd1);
      taken_at[C_REG] = -1;
      wait_sweep();
      step();
      check(taken_at[C_REG] == cycle - 1, "doorbell taken in the first cycle after the sweep");
      drain();
      check(model_state(0, 3) == '0, "entry cleared by the reset sweep");
    end
  endtask

  // Cold restart: every queue disabled, outstanding zeroed, pointers kept
  task automatic test_cold();
    logic [31:0] data;
    logic [3:0]  status;
    setup_queue(0, 100, 3);
    setup_queue(1, 100, 3);
    setup_queue(2, 100, 3);
    present(C_REG, 0, QOP_DOORBELL, 100, F_PRODUCER, 32'd6);
    present(C_REG, 1, QOP_DOORBELL, 100, F_PRODUCER, 32'd6);
    drain();
    present(C_TXQ_FETCH, 0, QOP_DEQUEUE, 100, 0, 0, 3'd3);
    present(C_RXQ_FETCH, 1, QOP_DEQUEUE, 100, 0, 0, 3'd3);
    drain();
    check(model_state(0, 100).outstanding == 3 && model_state(1, 100).outstanding == 3, "descriptors outstanding");
    present(C_TXQ_CPL, 0, QOP_COMPLETE, 100, 0, 0, 3'd1);
    step();
    cold_restart <= 1'b1;
    cold_start   = cycle;
    present(C_TXQ_FETCH, 0, QOP_DEQUEUE, 100, 0, 0, 3'd3);
    step();
    cold_restart <= 1'b0;
    step(10);
    check(txq_fetch_req_ready == 1'b0, "requests held during the cold sweep");
    drain();
    cold_start = -1;
    read_now(0, 100, F_STATUS, data, status);
    check(data == 32'h2, $sformatf("transmit queue after cold restart %08h", data));
    read_now(0, 100, F_PRODUCER, data, status);
    check(data == 6, "producer kept");
    read_now(1, 100, F_STATUS, data, status);
    check(data == 32'h2, "receive queue after cold restart");
    read_now(2, 100, F_STATUS, data, status);
    check(data == 32'h2, "completion queue after cold restart");
  endtask

  initial begin
    string path;
    for (int c = 0; c < CLIENT_COUNT; c++) taken_at[c] = -1;
    model_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "pairs";
    step(3);
    rst_n <= 1'b1;
    if (test_name != "case") begin
      wait_sweep();
      step(2);
    end
    $display("tb_qm_block: %s", test_name);
    case (test_name)
      "pairs":     test_pairs();
      "random":    test_random();
      "wakeup":    test_wakeup();
      "ring_full": test_ring_full();
      "ring_end":  test_ring_end();
      "quiesce":   test_quiesce();
      "poison":    test_poison();
      "single":    test_single();
      "reset":     test_reset();
      "cold":      test_cold();
      "case": begin
        if (!$value$plusargs("case=%s", path)) check(1'b0, "no case file given");
        else begin
          wait_sweep();
          step(2);
          run_case(path);
        end
      end
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    drain();
    check(answers_seen > 0, "no answers seen");
    $display("tb_qm_block %s: %0d checks passed, %0d failed", test_name, passed, failed);
    if (failed == 0 && passed > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
