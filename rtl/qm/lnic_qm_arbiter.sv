// Queue-manager request arbiter

module lnic_qm_arbiter
  import lnic_pkg::*;
#(
  parameter int CLIENTS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [CLIENTS-1:0]         req_valid,
  output logic [CLIENTS-1:0]         req_ready,
  input  qm_request_t [CLIENTS-1:0]  req,

  output logic                       out_valid,
  input  logic                       out_ready,
  output qm_request_t                out_req,
  output logic [CLIENTS-1:0]         out_client
);

  // Round-robin from the client after the last one served. The start is
  // kept as a mask of the later clients, so no subtraction precedes the grant.
  logic [CLIENTS-1:0] later;
  logic [CLIENTS-1:0] grant;

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < CLIENTS; i++)
        if (!found && req_valid[i] && (pass == 1 || later[i])) begin
          grant[i] = 1'b1;
          found    = 1'b1;
        end
  end

  // Select the granted request
  always_comb begin
    out_req = '0;
    for (int i = 0; i < CLIENTS; i++)
      if (grant[i]) out_req = out_req | req[i];
  end

  assign out_valid  = |req_valid;
  assign out_client = grant;
  assign req_ready  = out_ready ? grant : '0;

  // Move the start past the client served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later <= '1;
    end else if (out_valid && out_ready) begin
      for (int i = 0; i < CLIENTS; i++)
        later[i] <= (grant & ((CLIENTS'(1) << i) - 1'b1)) != '0;
    end
  end

endmodule
