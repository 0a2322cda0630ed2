// Hold-buffer demo RAM

module ebr_hold_demo (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  (* no_rw_check *) logic [35:0] memory [0:511];
  logic        write_held;
  logic [8:0]  address_held;
  logic [35:0] data_held;

  // Register the write port
  always_ff @(posedge clk) begin
    write_held   <= write;
    address_held <= write_address;
    data_held    <= write_data;
  end

  always_ff @(posedge clk) begin
    if (write_held) memory[address_held] <= data_held;
    read_data <= memory[read_address];
  end

endmodule
