// Register decoder testbench

module tb_regs;
  import lnic_pkg::*;

  localparam int TIMEOUT_CYCLES = 300;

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

  logic                reg_req_valid = 1'b0;
  logic                reg_req_ready;
  reg_request_t        reg_req = '0;
  logic                reg_rsp_valid;
  reg_response_t       reg_rsp;
  logic [4:0]          qm_req_valid;
  logic [4:0]          qm_req_ready = '1;
  qm_request_t         qm_req;
  logic [4:0]          qm_rsp_valid = '0;
  qm_response_t [4:0]  qm_rsp = '0;
  logic [3:0]          ext_req_valid;
  logic [3:0]          ext_req_ready = '1;
  reg_request_t        ext_req;
  logic [3:0]          ext_rsp_valid = '0;
  reg_response_t [3:0] ext_rsp = '0;
  logic                init_done = 1'b1;
  logic                link_active = 1'b1;
  logic                ptp_valid = 1'b0;
  logic                pll_locked = 1'b1;
  logic [2:0]          link_state = 3'd3;
  logic                link_epoch = 1'b1;
  logic [31:0]         link_crc_errors = 32'd17;
  logic [31:0]         link_replays = 32'd5;
  logic [31:0]         link_retrains = 32'd2;
  logic [PORTS-1:0][1:0] mac_status = '0;
  logic [PORTS-1:0]    sched_cleared = '1;
  logic [4:0]          ecc_single = '0;
  logic [4:0]          ecc_double = '0;
  logic [4:0][11:0]    ecc_queue = '0;
  logic                cpl_overflow = 1'b0;
  logic                event_overflow = 1'b0;
  logic [2:0]          cpl_dropped = 3'd0;
  logic                link_down = 1'b0;
  logic [31:0]         ecc_inject;
  logic                ecc_inject_done = 1'b0;
  logic [PORTS-1:0]    mac_tx_enable;
  logic [PORTS-1:0]    mac_rx_enable;
  logic [PORTS-1:0][9:0] hash_mask;
  logic [PORTS-1:0][9:0] queue_offset;
  logic [PORTS-1:0][6:0] rx_delay;
  logic [PORTS-1:0][319:0] hash_key;
  logic [PORTS-1:0]    sched_enable_valid;
  logic [PORTS-1:0]    sched_enable_ready = '1;
  logic [TXQ_BITS-1:0] sched_enable_queue;
  logic                sched_enable_on;
  logic                aev_valid;
  logic                aev_ready = 1'b1;
  logic                aev_interrupt;
  logic [EQ_BITS-1:0]  aev_queue;
  event_kind_e         aev_kind;
  logic [11:0]         aev_source;
  logic [15:0]         aev_pointer;
  logic [15:0]         aev_vector;
  logic                err_valid;
  logic                err_ready = 1'b1;
  logic [15:0]         err_vector;

  lnic_regs #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dut (.*);

  // Queue-manager stand-in: answer four cycles later with a tag of the request
  qm_request_t last_qm;
  int          qm_requests = 0;
  int          qm_answers = 0;
  qm_request_t qm_log [$];
  bit          raise_next = 1'b0;
  bit          refuse_next = 1'b0;

  always @(posedge clk) begin
    qm_rsp_valid <= '0;
    for (int manager = 0; manager < 5; manager++)
      if (rst_n && qm_req_valid[manager] && qm_req_ready[manager]) begin
        automatic qm_request_t request = qm_req;
        automatic int which = manager;
        automatic bit refuse = refuse_next;
        automatic bit raise = raise_next;
        last_qm = request;
        qm_requests++;
        qm_log.push_back(request);
        fork
          begin
            qm_response_t answer;
            repeat (4) @(posedge clk);
            answer = '0;
            answer.op = request.op;
            answer.queue = request.queue;
            answer.requester = request.requester;
            answer.status = refuse ? ST_REFUSED : ST_OK;
            answer.read_data = {4'(which), 1'b0, request.field, 12'(request.queue), 12'h5a5};
            answer.raise_event = raise;
            answer.target = 12'h021;
            answer.pointer = 16'h0007;
            qm_rsp[which] <= answer;
            qm_rsp_valid[which] <= 1'b1;
            qm_answers++;
          end
        join_none
      end
  end

  // Other units: the eth_tx bridge answers, the others never do
  bit ext_silent = 1'b0;

  always @(posedge clk) begin
    ext_rsp_valid <= '0;
    for (int target = 0; target < 4; target++)
      if (rst_n && ext_req_valid[target] && ext_req_ready[target] && !ext_silent) begin
        ext_rsp[target] <= '{data: {8'(target), ext_req.address}, status: ST_OK};
        ext_rsp_valid[target] <= 1'b1;
      end
  end

  always @(negedge clk)
    if (!rst_n && (reg_req_ready || reg_rsp_valid || qm_req_valid != 0 || ext_req_valid != 0
                   || aev_valid || sched_enable_valid != 0)) begin
      failed++;
      $display("FAIL %0t: a port is active during reset", $time);
    end

  // Run one access and return its answer
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output reg_response_t answer);
    int waited = 0;
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req = '{write: write, address: address, data: data};
    forever begin
      bit taken;
      #1 taken = reg_req_ready;
      @(posedge clk);
      if (taken) break;
      @(negedge clk);
    end
    @(negedge clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid && waited < 10 * TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    check(reg_rsp_valid, $sformatf("answer to %06x", address));
    answer = reg_rsp;
  endtask

  task automatic read_expect(input logic [23:0] address, input logic [31:0] expected,
                             input logic [3:0] status);
    reg_response_t answer;
    access(1'b0, address, 32'h0, answer);
    check(answer.data == expected && answer.status == status,
          $sformatf("read %06x gave %08x status %0d, expected %08x status %0d", address,
                    answer.data, answer.status, expected, status));
  endtask

  task automatic write_expect(input logic [23:0] address, input logic [31:0] data,
                              input logic [3:0] status);
    reg_response_t answer;
    access(1'b1, address, data, answer);
    check(answer.status == status, $sformatf("write %06x status %0d, expected %0d", address,
                                             answer.status, status));
  endtask

  task automatic queue_expect(input logic [23:0] address, input bit write, input logic [31:0] data,
                              input qm_id_e manager, input qm_op_e op, input int queue,
                              input int field);
    reg_response_t answer;
    int requests_before = qm_requests;
    int waited = 0;
    access(write, address, data, answer);
    while (write && qm_requests == requests_before && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(qm_requests == requests_before + 1, $sformatf("one operation for %06x", address));
    check(last_qm.op == op && last_qm.queue == queue && last_qm.field == field
          && (!write || last_qm.value == data),
          $sformatf("operation for %06x: op %0d queue %0d field %0d", address, last_qm.op,
                    last_qm.queue, last_qm.field));
    if (write)
      check(answer.data == 32'h0 && answer.status == ST_OK,
            $sformatf("posted write to %06x answered ST_OK when taken", address));
    else
      check(answer.data == {4'(manager), 1'b0, 3'(field), 12'(queue), 12'h5a5},
            $sformatf("answer for %06x came from the right manager", address));
  endtask

  // Log the source of every arm event the event writer takes
  logic [11:0] arm_log [$];

  always @(posedge clk)
    if (rst_n && aev_valid && aev_ready) arm_log.push_back(aev_source);

  // Wait a bounded time for the arm event
  task automatic wait_arm_event();
    int waited = 0;
    while (!aev_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(aev_valid, "arm event offered");
  endtask

  // Offer posted writes back to back and return the cycles between the first and last take
  task automatic post_burst(input logic [23:0] addresses [], input logic [31:0] values [],
                            output int cycles);
    int first_take = -1;
    int count = 0;
    int cycle = 0;
    @(negedge clk);
    while (count < addresses.size()) begin
      bit taken;
      reg_req_valid = 1'b1;
      reg_req = '{write: 1'b1, address: addresses[count], data: values[count]};
      #1 taken = reg_req_ready;
      @(posedge clk);
      if (taken) begin
        if (first_take < 0) first_take = cycle;
        count++;
        cycles = cycle - first_take;
      end
      @(negedge clk);
      cycle++;
    end
    reg_req_valid = 1'b0;
  endtask

  // Values written to every port register, and what each must read back
  function automatic logic [31:0] key_value(input int port, input int word);
    return {8'(port + 1), 8'(word), 16'hC0DE ^ 16'(977 * (port + 1) * (word + 3))};
  endfunction

  function automatic logic [31:0] setting_value(input int port, input int register);
    return 32'hA5C3_0F00 ^ 32'(29 * port + 7 * register + 1) ^ 32'(port << 24);
  endfunction

  task automatic port_register_sweep();
    logic [23:0] base;
    logic [31:0] control, mask, offset, delay;

    // Write every setting of every port
    for (int port = 0; port < PORTS; port++) begin
      base = 24'h010000 + 24'(port) * 24'h001000;
      write_expect(base + 24'h000, setting_value(port, 0), ST_OK);
      write_expect(base + 24'h008, setting_value(port, 2), ST_OK);
      write_expect(base + 24'h00C, setting_value(port, 3), ST_OK);
      write_expect(base + 24'h020, setting_value(port, 8), ST_OK);
      for (int word = 0; word < 10; word++)
        write_expect(base + 24'h040 + 24'(4 * word), key_value(port, word), ST_OK);
    end

    // Check the exported settings and read every register back
    for (int port = 0; port < PORTS; port++) begin
      base    = 24'h010000 + 24'(port) * 24'h001000;
      control = setting_value(port, 0) & 32'h3;
      mask    = setting_value(port, 2) & 32'h3FF;
      offset  = setting_value(port, 3) & 32'h3FF;
      delay   = setting_value(port, 8) & 32'h7F;
      check({mac_rx_enable[port], mac_tx_enable[port]} == control[1:0],
            $sformatf("MAC enables of port %0d", port));
      check(hash_mask[port] == mask[9:0] && queue_offset[port] == offset[9:0]
            && rx_delay[port] == delay[6:0], $sformatf("mask, offset and delay of port %0d", port));
      for (int word = 0; word < 10; word++)
        check(hash_key[port][32 * (9 - word) +: 32] == key_value(port, word),
              $sformatf("HASH_KEY%0d of port %0d on the key port", word, port));
      read_expect(base + 24'h000, control, ST_OK);
      read_expect(base + 24'h008, mask, ST_OK);
      read_expect(base + 24'h00C, offset, ST_OK);
      read_expect(base + 24'h020, delay, ST_OK);
      read_expect(base + 24'h010, 32'h0, ST_OK);
      for (int word = 0; word < 10; word++)
        read_expect(base + 24'h040 + 24'(4 * word), key_value(port, word), ST_OK);
      read_expect(base + 24'h068, 32'h0, ST_OK);
      read_expect(base + 24'h138, {8'd2, base + 24'h138}, ST_OK);
      read_expect(base + 24'h248, {8'd0, base + 24'h248}, ST_OK);
      read_expect(base + 24'h400, {8'd3, base + 24'h400}, ST_OK);
      read_expect(base + 24'h250, 32'h0, ST_OK);
    end

    // Read the status inputs of every port
    for (int port = 0; port < PORTS; port++) begin
      base = 24'h010000 + 24'(port) * 24'h001000;
      mac_status = '0;
      mac_status[port] = 2'(port + 1);
      sched_cleared = 6'(1 << port);
      read_expect(base + 24'h004, {30'd0, 2'(port + 1)}, ST_OK);
      read_expect(base + 24'h014, 32'h1, ST_OK);
      sched_cleared = ~6'(1 << port);
      read_expect(base + 24'h014, 32'h0, ST_OK);
    end
    mac_status = '0;
    sched_cleared = '1;

    // An unaligned address is unmapped
    read_expect(24'h012041, 32'h0, ST_OK);
    write_expect(24'h012042, 32'hFFFF_FFFF, ST_OK);
    read_expect(24'h012040, key_value(2, 0), ST_OK);
    check(hash_key[2][319:288] == key_value(2, 0), "unaligned write leaves HASH_KEY0");
  endtask

  initial begin
    reg_response_t answer;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // First cycle after reset
    $display("phase 1: global registers");
    read_expect(24'h000000, 32'h4C4E4943, ST_OK);
    read_expect(24'h000004, 32'h00010000, ST_OK);
    read_expect(24'h00000C, 32'h0000000B, ST_OK);
    read_expect(24'h000020, 32'h00000013, ST_OK);
    read_expect(24'h000024, 32'd17, ST_OK);
    read_expect(24'h000030, 32'h0, ST_OK);
    read_expect(24'h000038, 32'h0, ST_OK);
    read_expect(24'h7FFFF0, 32'h0, ST_OK);

    // Count dropped completions and events
    @(negedge clk);
    cpl_overflow = 1'b1;
    cpl_dropped  = 3'd3;
    event_overflow = 1'b1;
    @(negedge clk);
    cpl_overflow = 1'b0;
    cpl_dropped  = 3'd0;
    @(negedge clk);
    event_overflow = 1'b0;
    read_expect(24'h000030, 32'd3, ST_OK);
    read_expect(24'h000034, 32'd2, ST_OK);
    write_expect(24'h000010, 32'h00000004, ST_OK);
    write_expect(24'h000018, 32'h0000BEEF, ST_OK);
    read_expect(24'h000018, 32'h0000BEEF, ST_OK);
    write_expect(24'h00001C, 32'h80123407, ST_OK);
    check(ecc_inject == 32'h80123407, "ECC_INJECT reaches the queue managers");
    @(negedge clk);
    ecc_inject_done = 1'b1;
    @(negedge clk);
    ecc_inject_done = 1'b0;
    read_expect(24'h00001C, 32'h00123407, ST_OK);

    // Error bits, the error interrupt and write-one-to-clear
    $display("phase 2: error status");
    @(negedge clk);
    ecc_double[3] = 1'b1;
    ecc_queue[3] = 12'h2ab;
    link_down = 1'b1;
    @(negedge clk);
    ecc_double = '0;
    link_down = 1'b0;
    #1 check(err_valid && err_vector == 16'hBEEF, "error interrupt raised");
    @(negedge clk);
    read_expect(24'h000010, 32'h00000012, ST_OK);
    read_expect(24'h000014, 32'h000032ab, ST_OK);
    write_expect(24'h000010, 32'h00000002, ST_OK);
    read_expect(24'h000010, 32'h00000010, ST_OK);
    pll_locked = 1'b0;
    repeat (2) @(negedge clk);
    read_expect(24'h000010, 32'h00000030, ST_OK);

    // Port registers
    $display("phase 3: port registers");
    write_expect(24'h013008, 32'hFFFF03FF, ST_OK);
    write_expect(24'h01300C, 32'h00000123, ST_OK);
    write_expect(24'h013000, 32'h00000003, ST_OK);
    write_expect(24'h013040, 32'h6d5a56da, ST_OK);
    write_expect(24'h013064, 32'hbeac01fa, ST_OK);
    check(hash_mask[3] == 10'h3ff && queue_offset[3] == 10'h123, "mask and offset of port 3");
    check(mac_tx_enable == 6'b001000 && mac_rx_enable == 6'b001000, "MAC enables of port 3");
    check(hash_key[3][319:288] == 32'h6d5a56da && hash_key[3][31:0] == 32'hbeac01fa,
          "key byte 0 in the top bits of HASH_KEY0");
    read_expect(24'h013040, 32'h6d5a56da, ST_OK);
    read_expect(24'h013064, 32'hbeac01fa, ST_OK);
    read_expect(24'h013008, 32'h000003FF, ST_OK);
    read_expect(24'h016000, 32'h0, ST_OK);
    write_expect(24'h015010, 32'h80000ABC, ST_OK);
    check(sched_enable_queue == 12'habc && sched_enable_on, "scheduler enable of port 5");

    // Every register of every port
    $display("phase 4: every port register");
    port_register_sweep();

    // Registers held elsewhere, and a bridge that never answers
    $display("phase 5: other units");
    read_expect(24'h000040, {8'd0, 24'h000040}, ST_OK);
    read_expect(24'h000064, {8'd1, 24'h000064}, ST_OK);
    read_expect(24'h012108, {8'd2, 24'h012108}, ST_OK);
    read_expect(24'h012240, {8'd0, 24'h012240}, ST_OK);
    read_expect(24'h0124FC, {8'd3, 24'h0124FC}, ST_OK);
    ext_silent = 1'b1;
    read_expect(24'h000044, 32'h0, ST_TIMEOUT);
    ext_silent = 1'b0;
    queue_expect(24'h100000 + 32 * 5 + 24'h10, 1'b1, 32'h0000_0004, QM_TXQ, QOP_DOORBELL, 5, 4);

    // Queue windows
    $display("phase 6: queue windows");
    queue_expect(24'h100000 + 32 * 4095 + 24'h04, 1'b0, 32'h0, QM_TXQ, QOP_REG_READ, 4095, 1);
    queue_expect(24'h200000 + 32 * 1023 + 24'h10, 1'b1, 32'h0000_0010, QM_RXQ, QOP_DOORBELL,
                 1023, 4);
    queue_expect(24'h280000 + 32 * 7 + 24'h00, 1'b1, 32'h1234_5670, QM_TXCQ, QOP_REG_WRITE, 7, 0);
    queue_expect(24'h300000 + 32 * 9 + 24'h0C, 1'b1, 32'h8000_0001, QM_RXCQ, QOP_INIT, 9, 3);
    queue_expect(24'h380000 + 32 * 255 + 24'h18, 1'b0, 32'h0, QM_EQ, QOP_REG_READ, 255, 6);
    write_expect(24'h280000 + 32 * 7 + 24'h10, 32'h1, ST_REFUSED);
    write_expect(24'h100000 + 32 * 7 + 24'h14, 32'h1, ST_REFUSED);
    write_expect(24'h100000 + 32 * 7 + 24'h18, 32'h1, ST_REFUSED);
    read_expect(24'h380000 + 32 * 256, 32'h0, ST_OK);

    // An arm that finds entries already waiting passes its event on
    raise_next = 1'b1;
    queue_expect(24'h300000 + 32 * 12 + 24'h14, 1'b1, 32'h8000_0003, QM_RXCQ, QOP_ARM, 12, 5);
    wait_arm_event();
    check(aev_source == 12 && aev_queue == 9'h021 && aev_kind == EV_RX_CPL && !aev_interrupt
          && aev_pointer == 16'h0007, "arm event of a receive completion queue");
    @(negedge clk);
    queue_expect(24'h380000 + 32 * 3 + 24'h14, 1'b1, 32'h8000_0003, QM_EQ, QOP_ARM, 3, 5);
    wait_arm_event();
    check(aev_interrupt && aev_vector == 16'h0021, "arm interrupt of an event queue");
    raise_next = 1'b0;

    // A refused doorbell sets its error bit
    write_expect(24'h000010, 32'h3F, ST_OK);
    refuse_next = 1'b1;
    queue_expect(24'h100000 + 32 * 2 + 24'h10, 1'b1, 32'h0000_9999, QM_TXQ, QOP_DOORBELL, 2, 4);
    refuse_next = 1'b0;
    read_expect(24'h000010, 32'h00000008, ST_OK);

    // Posted writes back to back, in order, and a read that waits for their answers
    $display("phase 6b: posted writes back to back");
    begin
      logic [23:0] addresses [];
      logic [31:0] values [];
      int          cycles;
      int          log_before;
      addresses = new[12];
      values    = new[12];
      for (int index = 0; index < 12; index++) begin
        case (index % 3)
          0: addresses[index] = 24'h100000 + 24'(32 * (100 + index)) + 24'h10;
          1: addresses[index] = 24'h200000 + 24'(32 * (10 + index)) + 24'h10;
          default: addresses[index] = 24'h280000 + 24'(32 * (20 + index)) + 24'h14;
        endcase
        values[index] = 32'h0000_0100 + 32'(index);
      end
      log_before = qm_log.size();
      arm_log.delete();
      raise_next = 1'b1;
      post_burst(addresses, values, cycles);
      check(cycles <= 2 * 11, $sformatf("12 posted writes taken in %0d cycles, at most 22", cycles));
      read_expect(24'h100000 + 32 * 100 + 24'h04, {4'(QM_TXQ), 1'b0, 3'd1, 12'd100, 12'h5a5}, ST_OK);
      raise_next = 1'b0;
      check(qm_answers == qm_requests, "read answered after every posted operation");
      for (int index = 0; index < 12; index++)
        check(qm_log[log_before + index].value == values[index]
              && qm_log[log_before + index].op == (index % 3 == 2 ? QOP_ARM : QOP_DOORBELL),
              $sformatf("posted write %0d reached its manager in bus order", index));
      check(arm_log.size() == 4, $sformatf("%0d arm events passed on, 4 expected", arm_log.size()));
      for (int index = 0; index < 4 && index < arm_log.size(); index++)
        check(arm_log[index] == 12'(22 + 3 * index),
              $sformatf("arm event %0d in order, source %0d", index, arm_log[index]));
    end

    // A queue manager that holds off its ready holds the next posted write
    begin
      logic [23:0] addresses [];
      logic [31:0] values [];
      int          cycles;
      addresses = new[3];
      values    = new[3];
      for (int index = 0; index < 3; index++) begin
        addresses[index] = 24'h100000 + 24'(32 * (200 + index)) + 24'h10;
        values[index]    = 32'(index);
      end
      fork
        begin
          qm_req_ready[QM_TXQ] = 1'b0;
          repeat (10) @(negedge clk);
          qm_req_ready[QM_TXQ] = 1'b1;
        end
        post_burst(addresses, values, cycles);
      join
      check(cycles >= 8, $sformatf("posted writes waited for the manager, %0d cycles", cycles));
      read_expect(24'h100000 + 32 * 202 + 24'h04, {4'(QM_TXQ), 1'b0, 3'd1, 12'd202, 12'h5a5}, ST_OK);
      check(qm_log[qm_log.size() - 2].queue == 202 && qm_log[qm_log.size() - 2].value == 2,
            "last held write reached the manager");
    end

    // Reset in mid-access, then an access in the first cycle after it
    $display("phase 7: reset");
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req = '{write: 1'b0, address: 24'h000044, data: 32'h0};
    ext_silent = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    reg_req_valid = 1'b0;
    repeat (3) @(negedge clk);
    ext_silent = 1'b0;
    rst_n = 1'b1;
    read_expect(24'h000000, 32'h4C4E4943, ST_OK);
    read_expect(24'h013008, 32'h0, ST_OK);
    read_expect(24'h015064, 32'h0, ST_OK);
    check(hash_key == '0 && hash_mask == '0 && queue_offset == '0 && rx_delay == '0
          && mac_tx_enable == '0 && mac_rx_enable == '0, "settings cleared by the reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register decoder test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
