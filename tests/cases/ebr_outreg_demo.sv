// Output-register demo RAMs

module ebr_outreg_demo (
  input  logic        clk,
  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,
  input  logic [9:0]  read_address,
  input  logic        load,
  output logic [17:0] registered,
  output logic        compared
);

  (* no_rw_check *) logic [17:0] first [0:1023];
  (* no_rw_check *) logic [17:0] second [0:1023];
  logic [17:0] first_data;
  logic [17:0] second_data;

  // Write both RAMs
  always_ff @(posedge clk)
    if (write) begin
      first[write_address]  <= write_data;
      second[write_address] <= write_data;
    end

  // Read both RAMs
  always_ff @(posedge clk) begin
    first_data  <= first[read_address];
    second_data <= second[read_address];
  end

  // Register the first read, compare the second in logic
  always_ff @(posedge clk)
    if (load) registered <= first_data;

  always_ff @(posedge clk)
    compared <= second_data == write_data;

endmodule
