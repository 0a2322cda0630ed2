// Toeplitz flow hash

module lnic_rx_toeplitz (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] key,
  input  logic [31:0]  data,
  input  logic [4:0]   capture,
  input  logic         start,
  input  logic         addresses,
  input  logic         ports,
  output logic         busy,
  output logic [31:0]  hash
);

  // Input bit i sits at position i of the window when the hash starts. Each step
  // moves the input one position up and yields one hash bit, most significant first.
  logic [95:0]  window_low;
  logic [126:96] window_high;
  logic [126:0] window;
  logic [15:0]  step;
  logic         parity;

  assign window = {window_high, window_low};

  // Arrange the frame bytes in input order, first byte at the lowest position
  logic [7:0] byte_at [4];

  always_comb begin
    for (int index = 0; index < 4; index++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        byte_at[index][bit_index] = data[8 * index + 7 - bit_index];
  end

  // Capture the addresses and ports, or move the input along
  always_ff @(posedge clk) begin
    if (start && !addresses)
      window_low[63:0] <= '0;
    else if (busy)
      window_low[63:0] <= {window_low[62:0], 1'b0};
    else begin
      if (capture[0]) window_low[15:0]  <= {byte_at[3], byte_at[2]};
      if (capture[1]) window_low[47:16] <= {byte_at[3], byte_at[2], byte_at[1], byte_at[0]};
      if (capture[2]) window_low[63:48] <= {byte_at[1], byte_at[0]};
    end

    if (start && !ports)
      window_low[95:64] <= '0;
    else if (busy)
      window_low[95:64] <= window_low[94:63];
    else begin
      if (capture[3]) window_low[79:64] <= {byte_at[3], byte_at[2]};
      if (capture[4]) window_low[95:80] <= {byte_at[1], byte_at[0]};
    end

    if (start)
      window_high <= '0;
    else if (busy)
      window_high <= window[125:95];
  end

  // Key bit m is bit 127 - m of the key port. Writing the tree as pairs and
  // groups of four maps to about a fifth fewer LUTs than one flat XOR.
  logic [63:0] key_pairs;
  logic [15:0] key_groups;

  always_comb begin
    for (int pair = 0; pair < 63; pair++)
      key_pairs[pair] = (key[127 - 2 * pair] & window[2 * pair])
                      ^ (key[126 - 2 * pair] & window[2 * pair + 1]);
    key_pairs[63] = key[1] & window[126];
    for (int group = 0; group < 16; group++)
      key_groups[group] = ^key_pairs[4 * group +: 4];
  end

  assign parity = ^key_groups;

  // Count the 32 steps in a twisted ring, which needs no adder. The last step
  // is the only state with bit 15 set and bit 14 clear.
  always_ff @(posedge clk) begin
    if (start)     step <= '0;
    else if (busy) step <= {step[14:0], !step[15]};
  end

  always_ff @(posedge clk) begin
    if (!start && busy)
      hash <= {hash[30:0], parity};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (busy) begin
        if (step[15] && !step[14]) busy <= 1'b0;
      end
    end
  end

endmodule
