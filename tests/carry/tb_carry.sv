// Carry netlists against their RTL

module tb_carry;

  localparam int VECTORS = 50000;

  typedef struct packed {
    logic [4:0]  sum_5;
    logic [6:0]  sum_6_out;
    logic [6:0]  difference_7;
    logic [8:0]  increment_9;
    logic [10:0] decrement_11;
    logic [12:0] sum_12_out;
    logic [9:0]  sum_carry_in;
    logic [23:0] sum_24;
    logic [31:0] difference_32;
    logic [6:0]  flags;
  } results_t;

  logic [31:0] a, b;
  logic        carry;
  results_t    rtl, plain, packed_chains;
  int          errors = 0;

  carry_ops       reference (.a, .b, .carry, .sum_5(rtl.sum_5), .sum_6_out(rtl.sum_6_out),
                             .difference_7(rtl.difference_7), .increment_9(rtl.increment_9),
                             .decrement_11(rtl.decrement_11), .sum_12_out(rtl.sum_12_out),
                             .sum_carry_in(rtl.sum_carry_in), .sum_24(rtl.sum_24),
                             .difference_32(rtl.difference_32), .flags(rtl.flags));
  carry_ops_plain netlist (.a, .b, .carry, .sum_5(plain.sum_5), .sum_6_out(plain.sum_6_out),
                          .difference_7(plain.difference_7), .increment_9(plain.increment_9),
                          .decrement_11(plain.decrement_11), .sum_12_out(plain.sum_12_out),
                          .sum_carry_in(plain.sum_carry_in), .sum_24(plain.sum_24),
                          .difference_32(plain.difference_32), .flags(plain.flags));
  carry_ops_packed repacked (.a, .b, .carry, .sum_5(packed_chains.sum_5), .sum_6_out(packed_chains.sum_6_out),
                          .difference_7(packed_chains.difference_7), .increment_9(packed_chains.increment_9),
                          .decrement_11(packed_chains.decrement_11), .sum_12_out(packed_chains.sum_12_out),
                          .sum_carry_in(packed_chains.sum_carry_in), .sum_24(packed_chains.sum_24),
                          .difference_32(packed_chains.difference_32), .flags(packed_chains.flags));

  initial begin
    for (int vector = 0; vector < VECTORS; vector++) begin
      // put equal and near-equal operands among the random ones
      a = $urandom;
      b = $urandom;
      carry = 1'($urandom);
      case (vector % 4)
        1: b = a;
        2: b = a + 32'(1);
        3: b = ~a;
        default: ;
      endcase
      #1;
      if (plain !== rtl || packed_chains !== rtl) begin
        errors++;
        if (errors <= 10)
          $display("FAIL vector %0d a %h b %h carry %b: rtl %h, netlist %h, repacked %h",
                   vector, a, b, carry, rtl, plain, packed_chains);
      end
    end
    $display("%0d vectors, %0d mismatches", VECTORS, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
