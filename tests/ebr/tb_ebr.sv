// Block RAM netlists against their RTL

module tb_ebr;

  localparam int SWEEP = 16384;
  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  logic ready = 1'b0;
  logic [255:0] random;
  logic [13:0] sweep;

  // Draw new stimulus after every rising edge
  always @(negedge clk) begin
    for (int i = 0; i < 8; i++)
      random[32 * i +: 32] = $urandom;
    // Keep half of the addresses in the low 16 words, so reads often meet recent writes
    if (random[255]) random[63:0] &= 64'h0000_000F_000F_000F;
    sweep = 14'(cycle);
    cycle++;
    ready = cycle > SWEEP + 4;
  end

  // Compare one RAM's outputs
  task automatic compare(input string name, input logic [35:0] rtl, input logic [35:0] gate,
                         input logic [35:0] outreg, input logic active);
    if (!active) return;
    checks++;
    if (gate !== rtl || outreg !== rtl) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s cycle %0d: rtl %h, netlist %h, with output registers %h", name, cycle, rtl, gate, outreg);
    end
  endtask

  // 512 x 36
  logic        wide_write;
  logic [8:0]  wide_write_address;
  logic [35:0] wide_write_data;
  logic        wide_read;
  logic [8:0]  wide_read_address;
  logic        wide_load;
  logic [35:0] wide_rtl, wide_gate, wide_outreg;

  always_comb begin
    wide_write = ready ? random[200] : 1'b1;
    wide_write_address = ready ? random[8:0] : sweep[8:0];
    wide_write_data = random[99:64];
    wide_read = random[201];
    wide_read_address = random[24:16];
    wide_load = random[202];
  end

  ebr_wide wide_ref (clk, wide_write, wide_write_address, wide_write_data, wide_read, wide_read_address, wide_load, wide_rtl);
  ebr_wide_gate wide_net (clk, wide_write, wide_write_address, wide_write_data, wide_read, wide_read_address, wide_load, wide_gate);
  ebr_wide_outreg wide_reg (clk, wide_write, wide_write_address, wide_write_data, wide_read, wide_read_address, wide_load, wide_outreg);

  // 1024 x 16 with byte writes
  logic [1:0]  bytes_write;
  logic [9:0]  bytes_write_address;
  logic [9:0]  bytes_read_address;
  logic [15:0] bytes_rtl, bytes_gate, bytes_outreg;

  always_comb begin
    bytes_write = ready ? random[204:203] : 2'b11;
    bytes_write_address = ready ? random[9:0] : sweep[9:0];
    bytes_read_address = random[25:16];
  end

  ebr_bytes bytes_ref (clk, bytes_write, bytes_write_address, random[79:64], bytes_read_address, bytes_rtl);
  ebr_bytes_gate bytes_net (clk, bytes_write, bytes_write_address, random[79:64], bytes_read_address, bytes_gate);
  ebr_bytes_outreg bytes_reg (clk, bytes_write, bytes_write_address, random[79:64], bytes_read_address, bytes_outreg);

  // One port at widths 1, 2, 4, 9 and 18
  logic single_enable;
  logic single_write;
  logic single_clear;

  always_comb begin
    single_enable = ready ? random[205] : 1'b1;
    single_write = ready ? random[206] : 1'b1;
    single_clear = ready ? random[207] && random[208] && random[209] : 1'b0;
  end

  logic [13:0] address_1;
  logic [12:0] address_2;
  logic [11:0] address_4;
  logic [10:0] address_9;
  logic [9:0]  address_18;
  assign address_1 = ready ? random[13:0] : sweep;
  assign address_2 = ready ? random[12:0] : sweep[12:0];
  assign address_4 = ready ? random[11:0] : sweep[11:0];
  assign address_9 = ready ? random[10:0] : sweep[10:0];
  assign address_18 = ready ? random[9:0] : sweep[9:0];

  logic [0:0]  single_1_rtl, single_1_gate, single_1_outreg;
  logic [1:0]  single_2_rtl, single_2_gate, single_2_outreg;
  logic [3:0]  single_4_rtl, single_4_gate, single_4_outreg;
  logic [8:0]  single_9_rtl, single_9_gate, single_9_outreg;
  logic [17:0] single_18_rtl, single_18_gate, single_18_outreg;

  ebr_single #(.WIDTH(1), .DEPTH(16384), .MODE(0)) single_1_ref (clk, single_enable, single_write, address_1, random[64], single_clear, single_1_rtl);
  ebr_single_1_gate single_1_net (clk, single_enable, single_write, address_1, random[64], single_clear, single_1_gate);
  ebr_single_1_outreg single_1_reg (clk, single_enable, single_write, address_1, random[64], single_clear, single_1_outreg);

  ebr_single #(.WIDTH(2), .DEPTH(8192), .MODE(2)) single_2_ref (clk, single_enable, single_write, address_2, random[65:64], single_clear, single_2_rtl);
  ebr_single_2_gate single_2_net (clk, single_enable, single_write, address_2, random[65:64], single_clear, single_2_gate);
  ebr_single_2_outreg single_2_reg (clk, single_enable, single_write, address_2, random[65:64], single_clear, single_2_outreg);

  ebr_single #(.WIDTH(4), .DEPTH(4096), .MODE(1)) single_4_ref (clk, single_enable, single_write, address_4, random[67:64], single_clear, single_4_rtl);
  ebr_single_4_gate single_4_net (clk, single_enable, single_write, address_4, random[67:64], single_clear, single_4_gate);
  ebr_single_4_outreg single_4_reg (clk, single_enable, single_write, address_4, random[67:64], single_clear, single_4_outreg);

  ebr_single #(.WIDTH(9), .DEPTH(2048), .MODE(1)) single_9_ref (clk, single_enable, single_write, address_9, random[72:64], single_clear, single_9_rtl);
  ebr_single_9_gate single_9_net (clk, single_enable, single_write, address_9, random[72:64], single_clear, single_9_gate);
  ebr_single_9_outreg single_9_reg (clk, single_enable, single_write, address_9, random[72:64], single_clear, single_9_outreg);

  ebr_single #(.WIDTH(18), .DEPTH(1024), .MODE(2)) single_18_ref (clk, single_enable, single_write, address_18, random[81:64], single_clear, single_18_rtl);
  ebr_single_18_gate single_18_net (clk, single_enable, single_write, address_18, random[81:64], single_clear, single_18_gate);
  ebr_single_18_outreg single_18_reg (clk, single_enable, single_write, address_18, random[81:64], single_clear, single_18_outreg);

  // 1024 x 18 with an asynchronous clear
  logic        async_write;
  logic        async_clear = 1'b0;
  logic [17:0] async_rtl, async_gate, async_outreg;
  assign async_write = ready ? random[210] : 1'b1;

  // Pulse the clear between edges now and then
  always @(posedge clk) begin
    #2 async_clear = ready && random[211] && random[212] && random[213];
    #2 async_clear = 1'b0;
  end

  ebr_async_clear async_ref (clk, async_write, address_18, random[81:64], async_clear, async_rtl);
  ebr_async_clear_gate async_net (clk, async_write, address_18, random[81:64], async_clear, async_gate);
  ebr_async_clear_outreg async_reg (clk, async_write, address_18, random[81:64], async_clear, async_outreg);

  // Two ports that both write, never to one word at once
  logic        dual_write_a, dual_write_b;
  logic [9:0]  dual_address_a, dual_address_b;
  logic [17:0] dual_rtl_a, dual_gate_a, dual_outreg_a;
  logic [17:0] dual_rtl_b, dual_gate_b, dual_outreg_b;

  always_comb begin
    dual_address_a = ready ? random[9:0] : sweep[9:0];
    dual_address_b = random[25:16];
    dual_write_a = ready ? random[214] : 1'b1;
    dual_write_b = ready && random[215] && dual_address_b != dual_address_a;
  end

  ebr_true_dual dual_ref (clk, dual_write_a, dual_address_a, random[81:64], dual_rtl_a,
                          dual_write_b, dual_address_b, random[113:96], dual_rtl_b);
  ebr_true_dual_gate dual_net (clk, dual_write_a, dual_address_a, random[81:64], dual_gate_a,
                               dual_write_b, dual_address_b, random[113:96], dual_gate_b);
  ebr_true_dual_outreg dual_reg (clk, dual_write_a, dual_address_a, random[81:64], dual_outreg_a,
                                 dual_write_b, dual_address_b, random[113:96], dual_outreg_b);

  // Initialized table, compared from the start
  logic        table_write;
  logic [19:0] table_rtl, table_gate, table_outreg;
  assign table_write = ready && random[216] && random[217];

  ebr_table table_ref (clk, table_write, random[7:0], random[83:64], random[23:16], random[218], table_rtl);
  ebr_table_gate table_net (clk, table_write, random[7:0], random[83:64], random[23:16], random[218], table_gate);
  ebr_table_outreg table_reg (clk, table_write, random[7:0], random[83:64], random[23:16], random[218], table_outreg);

  // Write 36 bits, read 9
  logic       mixed_write;
  logic [8:0] mixed_write_address;
  logic [8:0] mixed_rtl, mixed_gate, mixed_outreg;
  assign mixed_write = ready ? random[219] : 1'b1;
  assign mixed_write_address = ready ? random[8:0] : sweep[8:0];

  ebr_mixed mixed_ref (clk, mixed_write, mixed_write_address, random[99:64], random[26:16], mixed_rtl);
  ebr_mixed_gate mixed_net (clk, mixed_write, mixed_write_address, random[99:64], random[26:16], mixed_gate);
  ebr_mixed_outreg mixed_reg (clk, mixed_write, mixed_write_address, random[99:64], random[26:16], mixed_outreg);

  // Compare before every rising edge
  always @(negedge clk) begin
    compare("wide", wide_rtl, wide_gate, wide_outreg, ready);
    compare("bytes", 36'(bytes_rtl), 36'(bytes_gate), 36'(bytes_outreg), ready);
    compare("single_1", 36'(single_1_rtl), 36'(single_1_gate), 36'(single_1_outreg), ready);
    compare("single_2", 36'(single_2_rtl), 36'(single_2_gate), 36'(single_2_outreg), ready);
    compare("single_4", 36'(single_4_rtl), 36'(single_4_gate), 36'(single_4_outreg), ready);
    compare("single_9", 36'(single_9_rtl), 36'(single_9_gate), 36'(single_9_outreg), ready);
    compare("single_18", 36'(single_18_rtl), 36'(single_18_gate), 36'(single_18_outreg), ready);
    compare("async_clear", 36'(async_rtl), 36'(async_gate), 36'(async_outreg), ready);
    compare("true_dual_a", 36'(dual_rtl_a), 36'(dual_gate_a), 36'(dual_outreg_a), ready);
    compare("true_dual_b", 36'(dual_rtl_b), 36'(dual_gate_b), 36'(dual_outreg_b), ready);
    compare("table", 36'(table_rtl), 36'(table_gate), 36'(table_outreg), cycle > 4);
    compare("mixed", 36'(mixed_rtl), 36'(mixed_gate), 36'(mixed_outreg), ready);
  end

  // Report progress and the tally
  initial begin
    $display("ebr: writing every word, %0d cycles", SWEEP);
    wait (ready);
    $display("ebr: random traffic, %0d cycles", CYCLES);
    repeat (CYCLES / 4) @(posedge clk);
    $display("ebr: %0d cycles, %0d mismatches so far", cycle, errors);
    repeat (CYCLES - CYCLES / 4) @(posedge clk);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
