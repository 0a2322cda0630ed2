// PTP hardware clock

module lnic_ptp_clock
  import lnic_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          config_rst_n,

  // Registers from the eth_tx bridge
  input  logic          reg_valid,
  input  reg_request_t  reg_req,
  output logic          reg_rsp_valid,
  output reg_response_t reg_rsp,

  output logic [63:0]   time_ns,
  output logic          time_valid,
  output logic          time_loaded
);

  localparam logic [23:0] TIME_LOW   = 24'h00_0040;
  localparam logic [23:0] TIME_HIGH  = 24'h00_0044;
  localparam logic [23:0] SET_LOW    = 24'h00_0048;
  localparam logic [23:0] SET_HIGH   = 24'h00_004C;
  localparam logic [23:0] INCREMENT  = 24'h00_0050;

  localparam logic [31:0] NOMINAL_INCREMENT = 32'h0800_0000;

  logic [31:0] increment;
  logic [31:0] set_low;
  logic [31:0] latched_high;

  // Register the request as it arrives from the bridge
  logic         request_valid;
  reg_request_t request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request_valid <= 1'b0;
    else        request_valid <= reg_valid;
  end

  always_ff @(posedge clk) begin
    request <= reg_req;
  end

  // Decode into one strobe per register and access
  logic        hit;
  logic        load;
  logic        write_set_low;
  logic        write_increment;
  logic        read_time_low;
  logic        read_time_high;
  logic        read_set_low;
  logic        read_increment;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit             <= 1'b0;
      load            <= 1'b0;
      write_set_low   <= 1'b0;
      write_increment <= 1'b0;
      read_time_low   <= 1'b0;
      read_time_high  <= 1'b0;
      read_set_low    <= 1'b0;
      read_increment  <= 1'b0;
    end else begin
      hit             <= 1'b0;
      load            <= 1'b0;
      write_set_low   <= 1'b0;
      write_increment <= 1'b0;
      read_time_low   <= 1'b0;
      read_time_high  <= 1'b0;
      read_set_low    <= 1'b0;
      read_increment  <= 1'b0;
      if (request_valid) begin
        case (request.address)
          TIME_LOW: begin
            hit           <= 1'b1;
            read_time_low <= !request.write;
          end
          TIME_HIGH: begin
            hit            <= 1'b1;
            read_time_high <= !request.write;
          end
          SET_LOW: begin
            hit           <= 1'b1;
            write_set_low <= request.write;
            read_set_low  <= !request.write;
          end
          SET_HIGH: begin
            hit  <= 1'b1;
            load <= request.write;
          end
          INCREMENT: begin
            hit             <= 1'b1;
            write_increment <= request.write;
            read_increment  <= !request.write;
          end
          default: ;
        endcase
      end
    end
  end

  // Keep the write data apart, because only the write strobes use it
  always_ff @(posedge clk) begin
    write_data <= request.data;
  end

  // Split the count so the long carry is taken one cycle later
  logic [23:0] fraction;
  logic [31:0] low;
  logic [31:0] low_shown;
  logic [31:0] high;
  logic        carry;

  assign time_ns = {high, low_shown};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction    <= '0;
      low         <= '0;
      low_shown   <= '0;
      high        <= '0;
      carry       <= 1'b0;
      time_valid  <= 1'b0;
      time_loaded <= 1'b0;
    end else begin
      time_loaded <= load;
      if (load) begin
        fraction   <= '0;
        low        <= set_low;
        low_shown  <= set_low;
        high       <= write_data;
        carry      <= 1'b0;
        time_valid <= 1'b1;
      end else begin
        {carry, low, fraction} <= {1'b0, low, fraction} + {25'd0, increment};
        low_shown              <= low;
        high                   <= high + 32'(carry);
      end
    end
  end

  // Keep the settings through an eth_tx reset
  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      increment <= NOMINAL_INCREMENT;
      set_low   <= '0;
    end else begin
      if (write_set_low)   set_low   <= write_data;
      if (write_increment) increment <= write_data;
    end
  end

  // Answer in the cycle that a write lands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_high  <= '0;
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= hit;
      reg_rsp       <= {32'd0, ST_OK};
      if (read_time_low) begin
        reg_rsp.data <= low_shown;
        latched_high <= high;
      end
      if (read_time_high) reg_rsp.data <= latched_high;
      if (read_set_low)   reg_rsp.data <= set_low;
      if (read_increment) reg_rsp.data <= increment;
    end
  end

endmodule
