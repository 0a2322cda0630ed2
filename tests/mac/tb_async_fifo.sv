// Asynchronous FIFO testbench

`timescale 1ns/100fs

module fifo_check #(
  parameter int READ_REGISTERS = 3
) (
  output bit done,
  output int error_count,
  output int word_count,
  output int reset_count
);

  localparam int WIDTH      = 36;
  localparam int DEPTH_LOG2 = 4;
  localparam int WORDS      = 60000;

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
    .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .READ_REGISTERS(READ_REGISTERS)
  ) dut (.*);

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  logic [WIDTH-1:0] expected[$];
  int errors = 0, written = 0, received = 0, flushed = 0, resets = 0;
  int word_limit = WORDS;
  logic [WIDTH-1:0] next_word = 1;
  bit  drain_check = 0;
  int  bubbles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: READ_REGISTERS=%0d: %s", $time, READ_REGISTERS, message);
  endtask

  // Drop the scoreboard at every reset assertion
  always @(negedge wr_rst_n or negedge rd_rst_n) begin
    flushed += expected.size();
    expected.delete();
  end

  // Drive and check the write port
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (!wr_rst_n || !rd_rst_n) fail("write accepted during reset");
      expected.push_back(wr_data);
      written++;
      next_word = next_word + 1;
    end
    if (!(wr_valid && !wr_ready) || !wr_rst_n) begin
      wr_valid <= ($urandom_range(99) < write_percent) && (written < word_limit);
      wr_data  <= next_word;
    end
  end

  // Drive and check the read port
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (!wr_rst_n || !rd_rst_n) fail("read delivered during reset");
      if (expected.size() == 0) fail($sformatf("unexpected word %h", rd_data));
      else begin
        if (rd_data !== expected[0])
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        void'(expected.pop_front());
      end
      received++;
    end
    if (drain_check && rd_ready && !rd_valid && expected.size() != 0) bubbles++;
    rd_ready <= $urandom_range(99) < read_percent;
  end

  // Check the ready and valid outputs between edges
  always @(wr_ready or rd_valid or wr_rst_n or rd_rst_n) begin
    #0.001;
    if ((!wr_rst_n || !rd_rst_n) && (wr_ready || rd_valid))
      fail("port open while a side is in reset");
  end

  // Assert a reset half a picosecond off the clock grid to avoid races with the edges
  task automatic pulse_reset(input bit write_side);
    #($urandom_range(50, 1) + 0.0005);
    resets++;
    if (write_side) begin
      wr_rst_n = 0;
      repeat ($urandom_range(4, 1)) @(posedge wr_clk);
      wr_rst_n <= 1;
    end else begin
      rd_rst_n = 0;
      repeat ($urandom_range(4, 1)) @(posedge rd_clk);
      rd_rst_n <= 1;
    end
  endtask

  initial begin
    $display("tb_async_fifo: start with READ_REGISTERS=%0d", READ_REGISTERS);
    repeat (3) @(posedge wr_clk);
    wr_rst_n <= 1;
    @(posedge rd_clk);
    rd_rst_n <= 1;

    // Run traffic in four speed and duty phases with resets in between
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin wr_half = 3.7; rd_half = 5.3; write_percent = 90; read_percent = 60; end
        1: begin wr_half = 6.1; rd_half = 2.9; write_percent = 50; read_percent = 95; end
        2: begin wr_half = 4.0; rd_half = 4.01; write_percent = 70; read_percent = 70; end
        3: begin wr_half = 2.3; rd_half = 7.9; write_percent = 100; read_percent = 100; end
      endcase
      repeat (2000) @(posedge wr_clk);
      for (int r = 0; r < 20; r++) begin
        pulse_reset(r % 2 == 0);
        repeat ($urandom_range(300, 20)) @(posedge wr_clk);
      end
      $display("tb_async_fifo: READ_REGISTERS=%0d phase %0d, %0d written, %0d read, %0d flushed",
               READ_REGISTERS, phase, written, received, flushed);
    end

    // Drain and check nothing is left behind
    wait (written >= WORDS);
    read_percent = 100;
    repeat (200) @(posedge rd_clk);
    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    if (written + 0 != received + flushed)
      fail($sformatf("written %0d, read %0d, flushed %0d", written, received, flushed));

    // Fill with the reader stopped: the array and every read register must be used
    $display("tb_async_fifo: READ_REGISTERS=%0d, filling with the reader stopped", READ_REGISTERS);
    read_percent = 0;
    write_percent = 100;
    word_limit = written + 4 * (1 << DEPTH_LOG2);
    repeat (200) @(posedge wr_clk);
    if (expected.size() != (1 << DEPTH_LOG2) + READ_REGISTERS)
      fail($sformatf("full at %0d words, expected %0d", expected.size(),
                     (1 << DEPTH_LOG2) + READ_REGISTERS));
    if (wr_level != (DEPTH_LOG2+1)'(1 << DEPTH_LOG2))
      fail($sformatf("wr_level %0d when full", wr_level));
    // Drain at one word per read cycle, with no empty cycle while words remain
    read_percent = 100;
    @(posedge rd_clk);
    drain_check = 1;
    repeat (200) @(posedge rd_clk);
    drain_check = 0;
    if (expected.size() != 0) fail($sformatf("%0d words left after the fill", expected.size()));
    if (bubbles != 0) fail($sformatf("%0d empty read cycles while draining a full FIFO", bubbles));

    error_count = errors;
    word_count  = written;
    reset_count = resets;
    done        = 1'b1;
  end

endmodule

module tb_async_fifo;

  bit done [3];
  int errors [3];
  int words [3];
  int resets [3];

  // Check the block RAM forms with three and four read registers and the LUT RAM form with one
  fifo_check #(.READ_REGISTERS(3)) three_registers (
    .done(done[0]), .error_count(errors[0]), .word_count(words[0]), .reset_count(resets[0])
  );

  fifo_check #(.READ_REGISTERS(1)) one_register (
    .done(done[1]), .error_count(errors[1]), .word_count(words[1]), .reset_count(resets[1])
  );

  fifo_check #(.READ_REGISTERS(4)) four_registers (
    .done(done[2]), .error_count(errors[2]), .word_count(words[2]), .reset_count(resets[2])
  );

  initial begin
    wait (done[0] && done[1] && done[2]);
    if (errors[0] + errors[1] + errors[2] == 0)
      $display("PASS tb_async_fifo: %0d words, %0d resets",
               words[0] + words[1] + words[2], resets[0] + resets[1] + resets[2]);
    else
      $display("FAIL tb_async_fifo: %0d errors", errors[0] + errors[1] + errors[2]);
    $finish;
  end

endmodule
