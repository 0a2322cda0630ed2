// Ten clocks for the global-buffer pass, eight of them with a block RAM

module clock_globals_demo (
  input  logic [9:0] clocks,
  input  logic       data,
  output logic       result
);

  logic [9:0] parity;

  // clocks 0 to 7: a 16-bit count and a block RAM written with it
  for (genvar index = 0; index < 8; index++) begin : g_ram_domain
    logic [15:0] count = '0;
    logic [15:0] memory [512];
    logic [15:0] read;

    always_ff @(posedge clocks[index]) begin
      count <= count + {15'd0, data};
      memory[count[8:0]] <= count;
      read <= memory[~count[8:0]];
    end

    assign parity[index] = ^read;
  end

  // clocks 8 and 9: an 8-bit count only
  for (genvar index = 8; index < 10; index++) begin : g_plain_domain
    logic [7:0] count = '0;

    always_ff @(posedge clocks[index])
      count <= count + {7'd0, data};

    assign parity[index] = ^count;
  end

  assign result = ^parity;

endmodule
