// Group-to-set register access

module lnic_group_regs
  import lnic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         req_valid,
  output logic                         req_ready,
  input  reg_request_t                 req,
  output logic                         rsp_valid,
  output reg_response_t                rsp,

  output logic [PORTS-1:0]             group_set_write,
  output logic [5:0]                   group_set_index,
  output logic [SETS-1:0]              group_set_data,
  output logic [5:0]                   group_set_read_index,
  input  logic [PORTS-1:0][SETS-1:0]   group_set_read_data
);

  logic [3:0] port;
  logic [1:0] reading;
  logic [3:0] read_port;

  // decode port and group from the address
  assign port                 = req.address[15:12];
  assign req_ready            = rst_n && reading == 2'd0;
  assign group_set_index      = req.address[7:2];
  assign group_set_data       = req.data[SETS-1:0];
  assign group_set_read_index = req.address[7:2];

  always_comb begin
    group_set_write = '0;
    if (req_valid && req_ready && req.write && port < 4'(PORTS))
      group_set_write[port[2:0]] = 1'b1;
  end

  // Answer writes at once and reads two cycles later. The index and the table data each pass
  // a registered copy beside the port's scheduler.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= '0;
      read_port <= '0;
      rsp_valid <= 1'b0;
      rsp       <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (reading == 2'd2) begin
        reading <= 2'd1;
      end else if (reading == 2'd1) begin
        reading   <= 2'd0;
        rsp_valid <= 1'b1;
        rsp.data  <= (read_port < 4'(PORTS)) ? 32'(group_set_read_data[read_port[2:0]]) : 32'd0;
        rsp.status <= ST_OK;
      end else if (req_valid && req_ready) begin
        if (req.write) begin
          rsp_valid  <= 1'b1;
          rsp.data   <= '0;
          rsp.status <= ST_OK;
        end else begin
          reading   <= 2'd2;
          read_port <= port;
        end
      end
    end
  end

endmodule
