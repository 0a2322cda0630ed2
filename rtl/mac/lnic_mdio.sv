// MDIO master, clause 22

module lnic_mdio #(
  parameter int CLOCK_DIVIDE = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // MDIO_COMMAND and MDIO_DATA
  input  logic        command_write,
  input  logic [31:0] command_data,
  output logic [31:0] command_value,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF = CLOCK_DIVIDE / 2;

  logic        busy;
  logic        read;
  logic [4:0]  phy_address;
  logic [4:0]  register_address;
  logic [15:0] write_data;
  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic [$clog2(HALF)-1:0] phase_count;
  logic        mdio_sync;

  logic        busy_shown;

  assign command_value = {busy_shown, read, 4'b0000, phy_address, register_address, write_data};

  // Register the command on its way in
  // The strobe is decoded from the register bus in the top-level glue, so it arrives late.
  // The frame therefore runs one cycle behind the write, and busy_shown gives the busy bit
  // that an unregistered master would show, from the cycle after the write to its last bit.
  logic        command_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        frame_ending;

  assign frame_ending = busy && mdc && bit_index == 6'd63
                     && phase_count == ($bits(phase_count))'(HALF - 2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_valid <= 1'b0;
      busy_shown    <= 1'b0;
    end else begin
      command_valid <= command_write && !busy_shown;
      busy_shown    <= busy_shown ? !frame_ending : command_write && command_data[31];
    end

  always_ff @(posedge clk)
    command <= command_data;

  lnic_sync_bit mdio_in_sync (.clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_sync));

  // Release the line for the turnaround and data of a read
  logic driving;

  assign driving = !read || bit_index < 6'd46;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      read             <= 1'b0;
      phy_address      <= '0;
      register_address <= '0;
      write_data       <= '0;
      read_data        <= '0;
      bit_index        <= '0;
      phase_count      <= '0;
      mdc              <= 1'b0;
      mdio_out         <= 1'b1;
      mdio_oe          <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      // Start a frame: preamble, start, opcode, addresses, turnaround, data
      if (command_valid && command[31]) begin
        busy             <= 1'b1;
        read             <= command[30];
        phy_address      <= command[25:21];
        register_address <= command[20:16];
        write_data       <= command[15:0];
        bit_index        <= '0;
        phase_count      <= '0;
      end else if (command_valid) begin
        read             <= command[30];
        phy_address      <= command[25:21];
        register_address <= command[20:16];
        write_data       <= command[15:0];
      end
    end else begin
      phase_count <= phase_count + 1'b1;

      // Change the line while MDC is low
      if (!mdc && phase_count == '0) begin
        mdio_out <= frame[63];
        mdio_oe  <= driving;
      end

      // Sample read data just before the rising edge
      if (!mdc && phase_count == ($bits(phase_count))'(HALF - 1)) begin
        if (read && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_sync};
      end

      if (phase_count == ($bits(phase_count))'(HALF - 1)) begin
        phase_count <= '0;
        mdc         <= !mdc;
        if (mdc) begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 6'd63) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end
    end
  end

  // Load the frame at the start and shift it after every rising edge of MDC. Only a busy
  // master drives it onto the line.
  always_ff @(posedge clk) begin
    if (!busy && command_valid && command[31])
      frame <= {32'hFFFF_FFFF, 2'b01, command[30] ? 2'b10 : 2'b01,
                command[25:21], command[20:16], 2'b10, command[15:0]};
    else if (busy && mdc && phase_count == ($bits(phase_count))'(HALF - 1))
      frame <= frame << 1;
  end

endmodule
