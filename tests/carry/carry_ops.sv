// Adders and compares of chain lengths the carry pass rewrites

module carry_ops (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carry,
  output logic [4:0]  sum_5,
  output logic [6:0]  sum_6_out,
  output logic [6:0]  difference_7,
  output logic [8:0]  increment_9,
  output logic [10:0] decrement_11,
  output logic [12:0] sum_12_out,
  output logic [9:0]  sum_carry_in,
  output logic [23:0] sum_24,
  output logic [31:0] difference_32,
  output logic [6:0]  flags
);

  // sums and differences
  assign sum_5         = a[4:0] + b[4:0];
  assign sum_6_out     = {1'b0, a[5:0]} + {1'b0, b[5:0]};
  assign difference_7  = a[6:0] - b[6:0];
  assign increment_9   = a[8:0] + 9'd1;
  assign decrement_11  = a[10:0] - 11'd1;
  assign sum_12_out    = {1'b0, a[11:0]} + {1'b0, b[11:0]};
  assign sum_carry_in  = a[9:0] + b[9:0] + {9'd0, carry};
  assign sum_24        = a[23:0] + b[23:0];
  assign difference_32 = a - b;

  // compares, whose result is the carry out
  assign flags[0] = a[7:0] < b[7:0];
  assign flags[1] = $signed(a[12:0]) >= $signed(b[12:0]);
  assign flags[2] = a[15:0] < b[15:0];
  assign flags[3] = a[16:0] > b[16:0];
  assign flags[4] = a[5:0] <= b[5:0];
  assign flags[5] = a[29:0] >= b[29:0];
  assign flags[6] = (a[13:0] + b[13:0]) > {b[12:0], 1'b1};

endmodule
