// Reset distribution stage

module lnic_reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic stage_rst_n
);

  // Keep one flop per instance, because Yosys would otherwise merge the stages of a domain
  // into one flop that drives every unit again.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_rst_n <= 1'b0;
    else        stage_rst_n <= 1'b1;
  end

endmodule
