// Scheduler testbench

module tb_scheduler;
  import lnic_pkg::*;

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
  logic           link_active = 1'b1;
  logic           cold_restart = 1'b0;
  logic           active_valid = 1'b0;
  active_update_t active_update = '0;
  logic           enable_valid = 1'b0;
  logic           enable_ready;
  logic [11:0]    enable_queue = '0;
  logic           enable_on = 1'b0;
  logic           qm_req_valid;
  logic           qm_req_ready = 1'b0;
  qm_request_t    qm_req;
  logic           group_set_write = 1'b0;
  logic [5:0]     group_set_index = '0;
  logic [7:0]     group_set_data = '0;
  logic [5:0]     group_set_read_index = '0;
  logic [7:0]     group_set_read_data;
  logic [7:0]     gate_open = 8'hFF;
  logic           grant_valid;
  logic           grant_ready = 1'b0;
  grant_t         grant;
  logic           sweep_done;

  lnic_scheduler dut (.*);

  // Longest gap between two grants taken back to back with a quiet channel. It is reached when the only active queue
  // is the last bit of its group: 9 cycles in the start group, 10 over the summary chunks and 9 in the chosen group.
  localparam int DECISION_CYCLES = 28;

  // Cold restart clears the 256 map chunks one per cycle
  localparam int COLD_CLEAR_CYCLES = 256;

  // Queue-manager stand-in: the queue's state and the ordered channel
  bit              has_work [TXQ_COUNT];
  bit              port_enabled [TXQ_COUNT];
  int              changed_at [TXQ_COUNT];
  active_update_t  channel[$];
  bit              channel_idle[$];
  int              reads_due[$];
  int              reads_queue[$];

  initial for (int q = 0; q < TXQ_COUNT; q++) begin
    has_work[q] = 0;
    port_enabled[q] = 0;
    changed_at[q] = -1000;
  end

  function automatic bit expected_bit(int queue);
    return has_work[queue] && port_enabled[queue];
  endfunction

  task automatic post(int queue, bit work);
    active_update_t update;
    has_work[queue]   = work;
    changed_at[queue] = int'(cycle);
    update.queue = 12'(queue);
    update.empty = !work;
    channel.push_back(update);
    channel_idle.push_back(1'b0);
  endtask

  // Leave the channel idle for a number of cycles between two posts
  task automatic post_gap(int cycles);
    for (int i = 0; i < cycles; i++) begin
      channel.push_back('0);
      channel_idle.push_back(1'b1);
    end
  endtask

  always @(posedge clk) begin
    active_valid <= 1'b0;
    if (channel.size() > 0) begin
      active_valid  <= !channel_idle.pop_front();
      active_update <= channel.pop_front();
    end
    qm_req_ready <= $urandom_range(99) < 70;
    if (qm_req_valid && qm_req_ready) begin
      check(qm_req.op == QOP_REG_READ, "enable is followed by a queue-manager read");
      reads_due.push_back(int'(cycle) + 6);
      reads_queue.push_back(int'(qm_req.queue));
    end
    if (reads_due.size() > 0 && reads_due[0] <= cycle) begin
      automatic int queue = reads_queue.pop_front();
      automatic active_update_t update;
      void'(reads_due.pop_front());
      update.queue = 12'(queue);
      update.empty = !has_work[queue];
      channel.push_back(update);
      channel_idle.push_back(1'b0);
    end
  end

  // Drive from the falling edge, where ready is stable, for exactly one handshake
  task automatic enable(int queue, bit on);
    @(negedge clk);
    while (!enable_ready) @(negedge clk);
    enable_valid = 1'b1;
    enable_queue = 12'(queue);
    enable_on    = on;
    @(negedge clk);
    enable_valid = 1'b0;
  endtask

  always @(posedge clk)
    if (enable_valid && enable_ready) begin
      port_enabled[enable_queue] = enable_on;
      changed_at[enable_queue] = int'(cycle);
    end

  // No enable is taken while an update is between its enable lookup and its map write
  logic [1:0] update_window = '0;
  always @(posedge clk) begin
    update_window <= {update_window[0], active_valid};
    if (active_valid || update_window != 2'b00)
      check(!enable_ready, "enable taken while an update is in flight");
  end

  // Active bit as held in the map EBR, 16 queues to a chunk
  function automatic bit map_bit(int queue);
    return dut.active_map[queue / 16][queue % 16];
  endfunction

  // Group summary bit and chunk flag as held in LUT RAM
  function automatic bit summary_bit(int group);
    return dut.summary_ram[group / 4][group % 4];
  endfunction

  function automatic bit chunk_flag(int chunk);
    return dut.chunk_flags[chunk / 4][chunk % 4];
  endfunction

  function automatic bit chunk_expected(int chunk);
    for (int q = 16 * chunk; q < 16 * chunk + 16; q++)
      if (expected_bit(q)) return 1;
    return 0;
  endfunction

  function automatic bit group_expected(int group);
    for (int q = 64 * group; q < 64 * group + 64; q++)
      if (expected_bit(q)) return 1;
    return 0;
  endfunction

  // Cycles at which updates appear on the channel, while logging
  bit channel_logging = 0;
  int channel_cycles[$];
  always @(posedge clk)
    if (channel_logging && active_valid) channel_cycles.push_back(int'(cycle));

  task automatic settle();
    repeat (40) @(posedge clk);
  endtask

  // Grant monitor: every grant names an active, open queue unless it changed just before
  int       grants = 0;
  int       grant_queues[$];
  bit       group_open_model [GROUPS];
  int       gap = 0;
  int       longest_gap = 0;
  bit       measure_gap = 0;

  logic [7:0] group_sets_model [GROUPS];

  initial for (int g = 0; g < GROUPS; g++) begin
    group_open_model[g] = 1;
    group_sets_model[g] = 8'hFF;
  end

  // A search that started before a gate closed may still finish
  int gate_changed_at = 0;
  logic [7:0] gate_open_q = 8'hFF;
  always @(posedge clk) begin
    gate_open_q <= gate_open;
    if (gate_open != gate_open_q) gate_changed_at = int'(cycle);
  end

  // A new grant may appear only while the link is active
  logic grant_valid_q = 1'b0;
  always @(posedge clk) begin
    grant_valid_q <= grant_valid && !grant_ready;
    if (grant_valid && !grant_valid_q) begin
      check(link_active, "new grant while link_active is low");
      check(expected_bit(grant.queue) || int'(cycle) - changed_at[grant.queue] < 12,
            $sformatf("grant of queue %0d that is not active on this port", grant.queue));
      check(group_open_model[grant.queue / 64] || int'(cycle) - gate_changed_at < 8,
            $sformatf("grant of queue %0d in a closed group", grant.queue));
      begin
        automatic logic [7:0] open_sets = group_sets_model[grant.queue / 64] & gate_open;
        check(open_sets[grant.set] && (open_sets & ((8'd1 << grant.set) - 8'd1)) == 8'd0
              || int'(cycle) - gate_changed_at < 8,
              $sformatf("grant of queue %0d names set %0d, not the lowest open set", grant.queue, grant.set));
      end
    end
  end

  // A raised grant holds its value until it is taken
  logic   grant_waiting = 1'b0;
  grant_t grant_held;
  always @(posedge clk) begin
    if (grant_waiting)
      check(grant_valid && grant == grant_held, "grant changed or withdrawn before it was taken");
    grant_waiting <= grant_valid && !grant_ready;
    grant_held    <= grant;
  end

  always @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      automatic int queue = grant.queue;
      grants++;
      grant_queues.push_back(queue);
      check(grant.frames == 3'd4, "grant frame count");
      gap = 0;
    end else if (measure_gap) begin
      gap++;
      if (gap > longest_gap) longest_gap = gap;
    end
  end

  // Run
  initial begin
    int active_list[$];
    int start_cycle;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Sweep
    start_cycle = int'(cycle);
    while (!sweep_done) @(posedge clk);
    $display("tb_scheduler: sweep done after %0d cycles", int'(cycle) - start_cycle);
    check(int'(cycle) - start_cycle >= TXQ_COUNT, "sweep shorter than the queue count");
    check(grants == 0, "grant before the sweep ended");

    // Round robin over a fixed set of queues
    $display("tb_scheduler: round robin");
    foreach (active_list[i]) active_list.delete(i);
    for (int i = 0; i < 24; i++) begin
      automatic int q = (i < 4) ? 5 + i : $urandom_range(TXQ_COUNT - 1);
      if (!port_enabled[q]) begin
        enable(q, 1);
        post(q, 1);
        active_list.push_back(q);
      end
    end
    active_list.sort();
    settle();
    grant_queues.delete();
    measure_gap = 1;
    longest_gap = 0;
    grant_ready <= 1'b1;
    wait (grant_queues.size() >= 3 * active_list.size());
    @(posedge clk);
    measure_gap = 0;
    begin
      automatic int position = -1;
      automatic bit in_order = 1;
      foreach (active_list[i]) if (active_list[i] == grant_queues[0]) position = i;
      check(position >= 0, "first grant outside the active set");
      for (int i = 1; i < 3 * active_list.size(); i++)
        if (grant_queues[i] != active_list[(position + i) % active_list.size()]) in_order = 0;
      check(in_order, "grants do not follow round-robin order");
    end
    $display("tb_scheduler: %0d queues, longest gap between grants %0d cycles", active_list.size(), longest_gap);
    check(longest_gap <= DECISION_CYCLES, $sformatf("decision took %0d cycles", longest_gap));

    // Slowest decision: one active queue, the last of its group
    $display("tb_scheduler: decision latency");
    foreach (active_list[i]) begin
      post(active_list[i], 0);
    end
    begin
      automatic int q = 37 * 64 + 63;
      enable(q, 1);
      post(q, 1);
      settle();
      grant_queues.delete();
      measure_gap = 1;
      longest_gap = 0;
      grant_ready <= 1'b1;
      wait (grant_queues.size() >= 8);
      @(posedge clk);
      measure_gap = 0;
      foreach (grant_queues[i]) check(grant_queues[i] == q, "grant of a queue other than the only active one");
      $display("tb_scheduler: one queue, longest gap between grants %0d cycles", longest_gap);
      check(longest_gap <= DECISION_CYCLES, $sformatf("decision took %0d cycles", longest_gap));
      check(longest_gap == DECISION_CYCLES, $sformatf("slowest decision took %0d cycles, not the derived bound", longest_gap));
      post(q, 0);
      foreach (active_list[i]) post(active_list[i], 1);
      settle();
    end

    // Group masking and set selection
    $display("tb_scheduler: sets");
    for (int g = 0; g < GROUPS; g++) begin
      group_set_write <= 1'b1;
      group_set_index <= 6'(g);
      group_set_data  <= (g % 2 == 0) ? 8'b0000_0010 : 8'b0000_0110;
      group_sets_model[g] = (g % 2 == 0) ? 8'b0000_0010 : 8'b0000_0110;
      @(posedge clk);
    end
    group_set_write <= 1'b0;
    group_set_read_index <= 6'd3;
    @(posedge clk);
    #1 check(group_set_read_data == 8'b0000_0110, "GROUP_SET read back");
    gate_open <= 8'b0000_0100;
    for (int g = 0; g < GROUPS; g++) group_open_model[g] = (g % 2 == 1);
    settle();
    grant_queues.delete();
    grant_ready <= 1'b1;
    repeat (200) @(posedge clk);
    grant_ready <= 1'b0;
    check(grant_queues.size() > 0, "no grant while odd groups are open");
    foreach (grant_queues[i]) check((grant_queues[i] / 64) % 2 == 1, "grant from a closed group");
    gate_open <= 8'b0000_0110;
    for (int g = 0; g < GROUPS; g++) group_open_model[g] = 1;
    settle();
    grant_ready <= 1'b1;
    @(posedge clk);
    while (!(grant_valid && grant_ready)) @(posedge clk);
    check(grant.set == 3'd1, $sformatf("grant set %0d, expected the lowest open set 1", grant.set));
    grant_ready <= 1'b0;
    gate_open <= 8'hFF;

    // A doorbell shortly after the draining dequeue keeps the queue active
    $display("tb_scheduler: doorbell after a draining dequeue");
    for (int spacing = 0; spacing <= 12; spacing++) begin
      automatic int q = 3000 + spacing;
      enable(q, 1);
      post(q, 1);
      settle();
      post(q, 0);
      repeat (spacing) @(posedge clk);
      post(q, 1);
      settle();
      check(map_bit(q) == 1'b1, $sformatf("queue %0d lost its wake-up at spacing %0d", q, spacing));
      post(q, 0);
      settle();
      check(map_bit(q) == 1'b0, $sformatf("queue %0d stays active after the last dequeue", q));
    end

    // Updates to one map chunk at every spacing up to the read-to-write window plus two. Only back-to-back updates
    // need the bypass, the others check that it stays out of the way.
    $display("tb_scheduler: same-chunk updates");
    for (int spacing = 0; spacing <= 4; spacing++) begin
      automatic int chunk = 128 + 4 * spacing + 1;
      automatic int first = 16 * chunk + 2;
      automatic int second = 16 * chunk + 13;
      // A step q sets queue q and a step -q - 1 clears it. The value -1 pads a short sequence and is skipped.
      automatic int sequences[5][3] = '{'{first, second, -1}, '{-first - 1, first, -1}, '{-second - 1, -first - 1, -1},
                                        '{first, -first - 1, -1}, '{second, first, -second - 1}};
      enable(first, 1);
      enable(second, 1);
      settle();
      foreach (sequences[n]) begin
        automatic int count = 0;
        automatic bit chunk_match = 1;
        automatic bit spaced = 1;
        channel_cycles.delete();
        channel_logging = 1;
        foreach (sequences[n][k]) begin
          automatic int code = sequences[n][k];
          if (code == -1) continue;
          if (count > 0) post_gap(spacing);
          if (code >= 0) post(code, 1);
          else post(-code - 1, 0);
          count++;
        end
        settle();
        channel_logging = 0;
        for (int k = 1; k < channel_cycles.size(); k++)
          if (channel_cycles[k] - channel_cycles[k - 1] != spacing + 1) spaced = 0;
        check(channel_cycles.size() == count && spaced, $sformatf("sequence %0d not spaced %0d cycles apart", n, spacing));
        for (int q = 16 * chunk; q < 16 * chunk + 16; q++)
          if (map_bit(q) != expected_bit(q)) chunk_match = 0;
        check(chunk_match, $sformatf("chunk %0d wrong after sequence %0d at spacing %0d", chunk, n, spacing));
        check(chunk_flag(chunk) == chunk_expected(chunk),
              $sformatf("chunk %0d flag wrong after sequence %0d at spacing %0d", chunk, n, spacing));
        check(summary_bit(chunk / 4) == group_expected(chunk / 4),
              $sformatf("group %0d summary wrong after sequence %0d at spacing %0d", chunk / 4, n, spacing));
      end
      post(second, 0);
      settle();
    end

    // Disable clears the bit through the read-back
    $display("tb_scheduler: disable");
    enable(active_list[0], 0);
    settle();
    check(map_bit(active_list[0]) == 1'b0, "disabled queue still active");

    // Link down stops grants
    $display("tb_scheduler: link down");
    link_active <= 1'b0;
    repeat (4) @(posedge clk);
    grant_ready <= 1'b1;
    begin
      automatic int grants_before = grants;
      repeat (100) @(posedge clk);
      check(grants - grants_before <= 1, "grants continue while link_active is low");
    end
    link_active <= 1'b1;

    // Random traffic with grants taken at random
    $display("tb_scheduler: random updates");
    for (int i = 0; i < 20000; i++) begin
      automatic int q = $urandom_range(255) * 16 + $urandom_range(3);
      @(negedge clk);
      enable_valid = 1'b0;
      grant_ready  = $urandom_range(99) < 50;
      case ($urandom_range(9))
        0: if (enable_ready) begin
             enable_valid = 1'b1;
             enable_queue = 12'(q);
             enable_on    = $urandom_range(3) != 0;
           end
        1, 2, 3: post(q, $urandom_range(1));
        default: ;
      endcase
    end
    @(negedge clk);
    enable_valid = 1'b0;
    grant_ready <= 1'b0;
    settle();
    begin
      automatic int wrong = 0;
      for (int q = 0; q < TXQ_COUNT; q++)
        if (map_bit(q) != expected_bit(q)) wrong++;
      check(wrong == 0, $sformatf("%0d active bits differ from the model after the channel drained", wrong));
    end
    for (int g = 0; g < GROUPS; g++)
      check(summary_bit(g) == group_expected(g), $sformatf("group %0d summary differs from the model", g));
    for (int c = 0; c < 4 * GROUPS; c++)
      check(chunk_flag(c) == chunk_expected(c), $sformatf("chunk %0d flag differs from the model", c));

    // Cold restart clears the map again
    $display("tb_scheduler: cold restart");
    cold_restart <= 1'b1;
    @(posedge clk);
    cold_restart <= 1'b0;
    repeat (COLD_CLEAR_CYCLES + 4) @(posedge clk);
    begin
      automatic int set_bits = 0;
      for (int q = 0; q < TXQ_COUNT; q++) set_bits += map_bit(q);
      check(set_bits == 0, "active map not cleared by a cold restart");
    end

    $display("tb_scheduler: %0d grants", grants);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
