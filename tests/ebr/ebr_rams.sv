// Small block RAMs for the DP16KD model

// 512 x 36, one write and one read port, read registered once more
module ebr_wide (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        load,
  output logic [35:0] read_data
);

  (* no_rw_check *) logic [35:0] memory [0:511];
  logic [35:0] data;

  always_ff @(posedge clk)
    if (write) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read) data <= memory[read_address];

  always_ff @(posedge clk)
    if (load) read_data <= data;

endmodule

// 1024 x 16 with byte writes, read registered once more
module ebr_bytes (
  input  logic        clk,
  input  logic [1:0]  write,
  input  logic [9:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [9:0]  read_address,
  output logic [15:0] read_data
);

  (* no_rw_check *) logic [15:0] memory [0:1023];
  logic [15:0] data;

  always_ff @(posedge clk) begin
    if (write[0]) memory[write_address][7:0] <= write_data[7:0];
    if (write[1]) memory[write_address][15:8] <= write_data[15:8];
  end

  always_ff @(posedge clk)
    data <= memory[read_address];

  always_ff @(posedge clk)
    read_data <= data;

endmodule

// One port of DEPTH x WIDTH with a reset read register
// MODE 0 reads before the write, 1 reads the written data, 2 holds the read data on a write.
module ebr_single #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 2048,
  parameter int MODE = 0
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     clear,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [0:DEPTH-1];

  always_ff @(posedge clk)
    if (clear) read_data <= '0;
    else if (enable) begin
      if (write) memory[address] <= write_data;
      if (MODE == 1 && write) read_data <= write_data;
      else if (MODE != 2 || !write) read_data <= memory[address];
    end

endmodule

// 1024 x 18 with an asynchronous clear of the read data
module ebr_async_clear (
  input  logic        clk,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [17:0] write_data,
  input  logic        clear,
  output logic [17:0] read_data
);

  logic [17:0] memory [0:1023];

  always_ff @(posedge clk)
    if (write) memory[address] <= write_data;

  always_ff @(posedge clk or posedge clear)
    if (clear) read_data <= '0;
    else read_data <= memory[address];

endmodule

// Two ports that both read and write, 1024 x 18 in each
module ebr_true_dual (
  input  logic        clk,
  input  logic        write_a,
  input  logic [9:0]  address_a,
  input  logic [17:0] write_data_a,
  output logic [17:0] read_data_a,
  input  logic        write_b,
  input  logic [9:0]  address_b,
  input  logic [17:0] write_data_b,
  output logic [17:0] read_data_b
);

  (* no_rw_check *) logic [17:0] memory [0:1023];

  always_ff @(posedge clk) begin
    if (write_a) memory[address_a] <= write_data_a;
    read_data_a <= memory[address_a];
  end

  always_ff @(posedge clk) begin
    if (write_b) memory[address_b] <= write_data_b;
    read_data_b <= memory[address_b];
  end

endmodule

// 256 x 20 table with initial contents, read registered once more with an enable
module ebr_table (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [19:0] write_data,
  input  logic [7:0]  read_address,
  input  logic        load,
  output logic [19:0] read_data
);

  (* no_rw_check *) logic [19:0] memory [0:255];
  logic [19:0] data;

  initial
    for (int i = 0; i < 256; i++)
      memory[i] = 20'(i * 40503 + 7);

  always_ff @(posedge clk)
    if (write) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    data <= memory[read_address];

  always_ff @(posedge clk)
    if (load) read_data <= data;

endmodule

// Write 512 x 36, read 2048 x 9
module ebr_mixed (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [10:0] read_address,
  output logic [8:0]  read_data
);

  (* no_rw_check *) logic [8:0] memory [0:2047];
  logic [8:0] data;

  always_ff @(posedge clk)
    if (write)
      for (int i = 0; i < 4; i++)
        memory[{write_address, 2'(i)}] <= write_data[9 * i +: 9];

  always_ff @(posedge clk)
    data <= memory[read_address];

  always_ff @(posedge clk)
    read_data <= data;

endmodule
