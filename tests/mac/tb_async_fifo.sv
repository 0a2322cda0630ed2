// Asynchronous FIFO testbench

`timescale 1ns/100fs

module fifo_check #(
  parameter int WIDTH            = 36,
  parameter int DEPTH_LOG2       = 4,
  parameter int READ_REGISTERS   = 3,
  parameter int WRITE_LOOK_AHEAD = 2,
  parameter int READ_LOOK_AHEAD  = 2,
  parameter int BLOCK_BITS       = 0,
  parameter int SEED             = 1
) (
  output bit done,
  output int error_count,
  output int word_count,
  output int reset_count,
  output int check_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int HELD  = DEPTH + READ_REGISTERS;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_valid = 0, wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] rd_data;
  logic [DEPTH_LOG2:0] wr_level, rd_level;

  real wr_half = 3.7, rd_half = 5.3;
  int  write_percent = 70, read_percent = 70;

  lnic_async_fifo #(
    .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .READ_REGISTERS(READ_REGISTERS),
    .WRITE_LOOK_AHEAD(WRITE_LOOK_AHEAD), .READ_LOOK_AHEAD(READ_LOOK_AHEAD),
    .BLOCK_BITS(BLOCK_BITS)
  ) dut (.*);

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  string name;
  logic [WIDTH-1:0] expected[$];
  int errors = 0, checks = 0, written = 0, received = 0, flushed = 0, resets = 0;
  int word_limit = 32'h7fffffff;
  int unsigned next_count = 1;
  bit drain_check = 0;
  int bubbles = 0;

  // Counts since the last reset, and edges since both resets were last seen high
  int epoch_written = 0, epoch_read = 0;
  int wr_settled = 0, rd_settled = 0;

  // Counts sampled at recent edges of each clock, newest first
  int read_at_wr [6];
  int written_at_rd [7];
  int read_at_rd [3];

  // Write-side samples from the previous edge
  logic previous_ready = 0;
  logic previous_accept = 0;
  logic [DEPTH_LOG2:0] previous_level = '0;
  int closed_cycles = 0;
  int empty_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s: %s", $time, name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // Spread the count over the word so that narrow FIFOs still see every bit move
  function automatic logic [WIDTH-1:0] make_word(input int unsigned count);
    logic [WIDTH+31:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = count * 32'h9e3779b1 + 32'(i);
    word[0 +: 16] = count[15:0];
    return word[WIDTH-1:0];
  endfunction

  // Drop the scoreboard and restart the settling counts at every reset assertion
  always @(negedge wr_rst_n or negedge rd_rst_n) begin
    flushed += expected.size();
    expected.delete();
    epoch_written = 0;
    epoch_read    = 0;
    wr_settled    = 0;
    rd_settled    = 0;
  end

  // Drive and check the write port
  always @(posedge wr_clk) begin
    logic accept;
    accept = wr_valid && wr_ready;

    if (accept) begin
      if (!wr_rst_n || !rd_rst_n) fail("write accepted during reset");
      expected.push_back(wr_data);
      written++;
      epoch_written++;
      next_count++;
    end

    if (!wr_rst_n || !rd_rst_n) wr_settled = 0;
    else                        wr_settled++;

    // Check that the port opens on the third edge after both resets end
    if (wr_settled >= 1 && wr_settled <= 3)
      check(!wr_ready, $sformatf("wr_ready high %0d edges after the reset", wr_settled - 1));
    if (wr_settled == 4)
      check(wr_ready, "wr_ready still low three edges after the reset");

    // Check the port-level occupancy against the words the FIFO can hold
    if (wr_settled >= 1)
      check(epoch_written - epoch_read <= HELD,
            $sformatf("%0d words held, more than %0d", epoch_written - epoch_read, HELD));

    // Check wr_level against the words read, allowing for the pointer crossing
    if (wr_settled >= 7) begin
      int newest_bound;
      int oldest_bound;
      newest_bound = epoch_written - int'(accept) - epoch_read - READ_REGISTERS;
      oldest_bound = epoch_written - int'(accept) - read_at_wr[4];
      check(int'(wr_level) <= DEPTH, $sformatf("wr_level %0d above the depth", wr_level));
      check(int'(wr_level) >= newest_bound,
            $sformatf("wr_level %0d under-reports, at least %0d in the array", wr_level,
                      newest_bound));
      check(int'(wr_level) <= oldest_bound,
            $sformatf("wr_level %0d over-reports, at most %0d unread five edges ago", wr_level,
                      oldest_bound));
    end

    // Check wr_ready against the level that the full flag saw. Forms 0 and 1 compare against
    // the pointer that wr_level shows one edge later, and form 2 may hold full one edge longer.
    if (wr_settled >= 6) begin
      logic full_seen;
      full_seen = int'(wr_level) - int'(previous_accept) == DEPTH;
      check(!(full_seen && previous_ready), "wr_ready high while full");
      check(previous_ready || full_seen || (WRITE_LOOK_AHEAD == 2 && previous_level == DEPTH),
            $sformatf("wr_ready low at wr_level %0d", wr_level));
    end

    // Check that wr_ready never stays low without a stalled reader behind it
    if (wr_settled >= 6 && !wr_ready && rd_ready) closed_cycles++;
    else                                          closed_cycles = 0;
    if (closed_cycles == 4 * HELD + 40) fail("wr_ready stuck low while the reader takes words");

    previous_ready  = wr_ready;
    previous_accept = accept;
    previous_level  = wr_level;

    for (int i = 5; i > 0; i--) read_at_wr[i] = read_at_wr[i-1];
    read_at_wr[0] = epoch_read;

    if (!(wr_valid && !wr_ready) || !wr_rst_n) begin
      wr_valid <= ($urandom_range(99) < write_percent) && (written < word_limit);
      wr_data  <= make_word(next_count);
    end
  end

  // Drive and check the read port
  always @(posedge rd_clk) begin
    if (!wr_rst_n || !rd_rst_n) rd_settled = 0;
    else                        rd_settled++;

    // Check every word shown, whether or not it is taken
    if (rd_valid) begin
      if (!wr_rst_n || !rd_rst_n) fail("word shown during reset");
      checks++;
      if (expected.size() == 0) fail($sformatf("word %h shown that was never written", rd_data));
      else if (rd_data !== expected[0])
        fail($sformatf("read %h, expected %h", rd_data, expected[0]));
    end

    if (rd_valid && rd_ready) begin
      if (expected.size() != 0) void'(expected.pop_front());
      received++;
      epoch_read++;
    end

    // Check rd_level against the words written and read, allowing for the pointer crossing
    if (rd_settled >= 8) begin
      int newest_bound;
      int oldest_bound;
      newest_bound = epoch_written - read_at_rd[1];
      oldest_bound = written_at_rd[5] - epoch_read - READ_REGISTERS;
      check(int'(rd_level) <= DEPTH, $sformatf("rd_level %0d above the depth", rd_level));
      check(int'(rd_level) <= newest_bound,
            $sformatf("rd_level %0d over-reports, at most %0d in the array", rd_level,
                      newest_bound));
      check(int'(rd_level) >= oldest_bound,
            $sformatf("rd_level %0d under-reports, at least %0d written six edges ago",
                      rd_level, oldest_bound));
    end

    // Check that words written long ago reach rd_valid within the read registers' latency
    if (rd_settled >= 8 && !rd_valid && written_at_rd[6] > epoch_read) empty_cycles++;
    else                                                               empty_cycles = 0;
    if (rd_settled >= 8) checks++;
    if (empty_cycles == READ_REGISTERS + 3) fail("rd_valid low while written words wait");

    for (int i = 6; i > 0; i--) written_at_rd[i] = written_at_rd[i-1];
    written_at_rd[0] = epoch_written;
    for (int i = 2; i > 0; i--) read_at_rd[i] = read_at_rd[i-1];
    read_at_rd[0] = epoch_read;

    if (drain_check && rd_ready && !rd_valid && expected.size() != 0) bubbles++;
    rd_ready <= $urandom_range(99) < read_percent;
  end

  // Check the ready and valid outputs between edges
  always @(wr_ready or rd_valid or wr_rst_n or rd_rst_n) begin
    #0.001;
    if ((!wr_rst_n || !rd_rst_n) && (wr_ready || rd_valid))
      fail("port open while a side is in reset");
  end

  // Assert and release a reset half a picosecond off the clock grid to avoid races
  task automatic pulse_reset(input bit write_side);
    #($urandom_range(50, 1) + 0.0005);
    resets++;
    if (write_side) begin
      wr_rst_n = 0;
      repeat ($urandom_range(4, 1)) @(posedge wr_clk);
      #0.0005 wr_rst_n = 1;
    end else begin
      rd_rst_n = 0;
      repeat ($urandom_range(4, 1)) @(posedge rd_clk);
      #0.0005 rd_rst_n = 1;
    end
  endtask

  initial begin
    int unsigned seed;
    int phase_cycles;

    name = $sformatf("RR%0d WLA%0d RLA%0d %0dx%0d block %0d", READ_REGISTERS, WRITE_LOOK_AHEAD,
                     READ_LOOK_AHEAD, DEPTH, WIDTH, BLOCK_BITS);
    seed = SEED;
    void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", phase_cycles)) phase_cycles = 1200;
    $display("tb_async_fifo: %s start", name);

    repeat (3) @(posedge wr_clk);
    wr_rst_n <= 1;
    @(posedge rd_clk);
    rd_rst_n <= 1;

    // Run traffic in four speed and duty phases with resets of one side in between
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin wr_half = 3.7; rd_half = 5.3;  write_percent = 90;  read_percent = 60;  end
        1: begin wr_half = 6.1; rd_half = 2.9;  write_percent = 50;  read_percent = 95;  end
        2: begin wr_half = 4.0; rd_half = 4.01; write_percent = 70;  read_percent = 70;  end
        3: begin wr_half = 2.3; rd_half = 7.9;  write_percent = 100; read_percent = 100; end
      endcase
      repeat (phase_cycles) @(posedge wr_clk);
      for (int r = 0; r < 10; r++) begin
        pulse_reset(r % 2 == 0);
        repeat ($urandom_range(phase_cycles / 4, 20)) @(posedge wr_clk);
      end
    end

    // Drain and check that nothing is left behind
    write_percent = 0;
    read_percent  = 100;
    repeat (4 * HELD + 50) @(posedge rd_clk);
    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    if (written != received + flushed)
      fail($sformatf("written %0d, read %0d, flushed %0d", written, received, flushed));

    // Fill with the reader stopped, so the array and every read register must be used
    read_percent  = 0;
    write_percent = 100;
    word_limit    = written + 2 * HELD;
    repeat (4 * HELD + 50) @(posedge wr_clk);
    check(expected.size() == HELD,
          $sformatf("full at %0d words, expected %0d", expected.size(), HELD));
    check(wr_level == (DEPTH_LOG2+1)'(DEPTH), $sformatf("wr_level %0d when full", wr_level));
    check(!wr_ready, "wr_ready high when full");

    // Drain at one word per read cycle, with no empty cycle while words remain
    read_percent = 100;
    @(posedge rd_clk);
    drain_check = 1;
    repeat (2 * HELD + 50) @(posedge rd_clk);
    drain_check = 0;
    check(expected.size() == 0, $sformatf("%0d words left after the fill", expected.size()));
    check(bubbles == 0, $sformatf("%0d empty read cycles while draining a full FIFO", bubbles));

    $display("tb_async_fifo: %s done, %0d words, %0d read, %0d flushed, %0d resets, %0d checks, %0d errors",
             name, written, received, flushed, resets, checks, errors);
    error_count = errors;
    word_count  = written;
    reset_count = resets;
    check_count = checks;
    done        = 1'b1;
  end

endmodule

module tb_async_fifo;

  localparam int SWEEP = 5 * 3 * 3;
  localparam int TOTAL = SWEEP + 6;

  bit done [TOTAL];
  int errors [TOTAL];
  int words [TOTAL];
  int resets [TOTAL];
  int checks [TOTAL];

  // Sweep every read form against every pair of look-ahead forms on a 16-word FIFO
  for (genvar registers = 0; registers < 5; registers++) begin : g_registers
    for (genvar write_ahead = 0; write_ahead < 3; write_ahead++) begin : g_write
      for (genvar read_ahead = 0; read_ahead < 3; read_ahead++) begin : g_read
        localparam int INDEX = registers * 9 + write_ahead * 3 + read_ahead;
        fifo_check #(
          .WIDTH(36), .DEPTH_LOG2(4), .READ_REGISTERS(registers),
          .WRITE_LOOK_AHEAD(write_ahead), .READ_LOOK_AHEAD(read_ahead), .SEED(INDEX + 1)
        ) sweep (
          .done(done[INDEX]), .error_count(errors[INDEX]), .word_count(words[INDEX]),
          .reset_count(resets[INDEX]), .check_count(checks[INDEX])
        );
      end
    end
  end

  // Check the parameter sets that the MAC and the host link instantiate, at their own sizes
  fifo_check #(
    .WIDTH(36), .DEPTH_LOG2(9), .READ_REGISTERS(2), .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(1),
    .SEED(101)
  ) tx_data_form (
    .done(done[SWEEP + 0]), .error_count(errors[SWEEP + 0]), .word_count(words[SWEEP + 0]),
    .reset_count(resets[SWEEP + 0]), .check_count(checks[SWEEP + 0])
  );

  fifo_check #(
    .WIDTH(12), .DEPTH_LOG2(5), .READ_REGISTERS(1), .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(1),
    .SEED(102)
  ) tx_info_form (
    .done(done[SWEEP + 1]), .error_count(errors[SWEEP + 1]), .word_count(words[SWEEP + 1]),
    .reset_count(resets[SWEEP + 1]), .check_count(checks[SWEEP + 1])
  );

  fifo_check #(
    .WIDTH(34), .DEPTH_LOG2(4), .READ_REGISTERS(2), .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(0),
    .BLOCK_BITS(34), .SEED(103)
  ) tx_done_form (
    .done(done[SWEEP + 2]), .error_count(errors[SWEEP + 2]), .word_count(words[SWEEP + 2]),
    .reset_count(resets[SWEEP + 2]), .check_count(checks[SWEEP + 2])
  );

  fifo_check #(
    .WIDTH(36), .DEPTH_LOG2(9), .READ_REGISTERS(2), .WRITE_LOOK_AHEAD(1), .READ_LOOK_AHEAD(0),
    .SEED(104)
  ) rx_form (
    .done(done[SWEEP + 3]), .error_count(errors[SWEEP + 3]), .word_count(words[SWEEP + 3]),
    .reset_count(resets[SWEEP + 3]), .check_count(checks[SWEEP + 3])
  );

  fifo_check #(
    .WIDTH(38), .DEPTH_LOG2(5), .READ_REGISTERS(2), .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(0),
    .BLOCK_BITS(36), .SEED(105)
  ) stamp_form (
    .done(done[SWEEP + 4]), .error_count(errors[SWEEP + 4]), .word_count(words[SWEEP + 4]),
    .reset_count(resets[SWEEP + 4]), .check_count(checks[SWEEP + 4])
  );

  fifo_check #(
    .WIDTH(128), .DEPTH_LOG2(4), .READ_REGISTERS(1), .WRITE_LOOK_AHEAD(2), .READ_LOOK_AHEAD(2),
    .SEED(106)
  ) link_form (
    .done(done[SWEEP + 5]), .error_count(errors[SWEEP + 5]), .word_count(words[SWEEP + 5]),
    .reset_count(resets[SWEEP + 5]), .check_count(checks[SWEEP + 5])
  );

  initial begin
    int error_total, word_total, reset_total, check_total;
    bit all_done;

    do begin
      #1000;
      all_done = 1;
      foreach (done[i]) all_done &= done[i];
    end while (!all_done);

    error_total = 0;
    word_total  = 0;
    reset_total = 0;
    check_total = 0;
    foreach (done[i]) begin
      error_total += errors[i];
      word_total  += words[i];
      reset_total += resets[i];
      check_total += checks[i];
    end

    if (error_total == 0)
      $display("PASS tb_async_fifo: %0d forms, %0d words, %0d resets, %0d checks",
               TOTAL, word_total, reset_total, check_total);
    else
      $display("FAIL tb_async_fifo: %0d errors in %0d forms, %0d checks",
               error_total, TOTAL, check_total);
    $finish;
  end

endmodule
