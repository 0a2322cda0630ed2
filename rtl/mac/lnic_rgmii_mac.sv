// RGMII MAC, one port

module lnic_rgmii_mac #(
  parameter int RX_STAMP_LATENCY = 60
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst_n,
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst_n,

  // Transmit frames, core
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_first,
  input  logic        tx_last,
  input  logic [1:0]  tx_bytes,
  input  logic [2:0]  tx_set,
  input  logic [7:0]  tx_tag,
  input  logic        tx_resend,

  output logic        txd_valid,
  output logic [7:0]  txd_tag,
  output logic [1:0]  txd_status,
  output logic [31:0] txd_timestamp,

  // Received frames, core
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic [1:0]  rx_bytes,
  output logic [3:0]  rx_status,
  output logic [31:0] rx_timestamp,

  // Gates and time, eth_tx
  input  logic [7:0]  gate_open,
  input  logic [31:0] time_ns,

  // Control and status, core
  input  logic        tx_enable,
  input  logic        rx_enable,
  input  logic [6:0]  rx_delay,
  output logic        rx_clock_present,
  output logic        rx_in_reset,

  output logic        stat_tx_frame,
  output logic [10:0] stat_tx_bytes,
  output logic        stat_tx_error,
  output logic        stat_rx_frame,
  output logic [10:0] stat_rx_bytes,
  output logic        stat_rx_fcs_error,

  // RGMII pins
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd
);

  // Transmit FIFOs between core and eth_tx
  logic        data_in_valid, data_in_ready, data_out_valid, data_out_ready;
  logic [35:0] data_in_word, data_out_word;
  logic        info_in_valid, info_in_ready, info_out_valid, info_out_ready;
  logic [11:0] info_in_word, info_out_word;
  logic        done_in_valid, done_in_ready, done_out_valid, done_out_ready;
  logic [33:0] done_in_word, done_out_word;

  lnic_mac_tx_core tx_core (
    .clk, .rst_n, .eth_tx_rst_n,
    .tx_valid, .tx_ready, .tx_data, .tx_first, .tx_last, .tx_bytes, .tx_set, .tx_tag, .tx_resend,
    .data_valid(data_in_valid), .data_ready(data_in_ready), .data_word(data_in_word),
    .info_valid(info_in_valid), .info_ready(info_in_ready), .info_word(info_in_word),
    .done_valid(done_out_valid), .done_ready(done_out_ready), .done_word(done_out_word),
    .txd_valid, .txd_tag, .txd_status, .txd_timestamp,
    .stat_tx_frame, .stat_tx_bytes, .stat_tx_error
  );

  /* verilator lint_off PINCONNECTEMPTY */
  lnic_async_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .READ_REGISTERS(2),
                    .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(1)) tx_data_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n),
    .wr_valid(data_in_valid), .wr_ready(data_in_ready), .wr_data(data_in_word),
    .rd_clk(eth_tx_clk), .rd_rst_n(eth_tx_rst_n),
    .rd_valid(data_out_valid), .rd_ready(data_out_ready), .rd_data(data_out_word),
    .wr_level(), .rd_level()
  );

  lnic_async_fifo #(.WIDTH(12), .DEPTH_LOG2(5), .READ_REGISTERS(1),
                    .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(1)) tx_info_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n),
    .wr_valid(info_in_valid), .wr_ready(info_in_ready), .wr_data(info_in_word),
    .rd_clk(eth_tx_clk), .rd_rst_n(eth_tx_rst_n),
    .rd_valid(info_out_valid), .rd_ready(info_out_ready), .rd_data(info_out_word),
    .wr_level(), .rd_level()
  );

  lnic_async_fifo #(.WIDTH(34), .DEPTH_LOG2(4), .READ_REGISTERS(2),
                    .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(0), .BLOCK_BITS(34)) tx_done_fifo (
    .wr_clk(eth_tx_clk), .wr_rst_n(eth_tx_rst_n),
    .wr_valid(done_in_valid), .wr_ready(done_in_ready), .wr_data(done_in_word),
    .rd_clk(clk), .rd_rst_n(rst_n),
    .rd_valid(done_out_valid), .rd_ready(done_out_ready), .rd_data(done_out_word),
    .wr_level(), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Local copies of the time and the gates. Keep them per port, because Yosys would otherwise
  // merge the six copies into one and place it far from most ports. The time copy is one cycle
  // old, so the transmitter samples it one cycle after the delimiter.
  localparam logic [31:0] NOMINAL_INCREMENT_NS = 32'd8;

  (* keep *) logic [31:0] time_local;
  (* keep *) logic [7:0]  gate_local;

  (* keep *)
  always_ff @(posedge eth_tx_clk) begin
    time_local <= time_ns;
    gate_local <= gate_open;
  end

  // Transmitter
  logic       tx_enable_eth;
  logic       gmii_tx_en, gmii_tx_er;
  logic [7:0] gmii_txd;

  lnic_sync_bit tx_enable_sync (.clk(eth_tx_clk), .rst_n(eth_tx_rst_n), .d(tx_enable), .q(tx_enable_eth));

  lnic_mac_tx tx (
    .clk(eth_tx_clk), .rst_n(eth_tx_rst_n), .enable(tx_enable_eth), .gate_open(gate_local),
    .time_late(time_local),
    .info_valid(info_out_valid), .info_ready(info_out_ready), .info_word(info_out_word),
    .data_valid(data_out_valid), .data_ready(data_out_ready), .data_word(data_out_word),
    .done_valid(done_in_valid), .done_ready(done_in_ready), .done_word(done_in_word),
    .gmii_en(gmii_tx_en), .gmii_er(gmii_tx_er), .gmii_data(gmii_txd)
  );

  // Transmit I/O cells, clock edge-aligned with the data
  ODDRX1F txc_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F tx_ctl_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(gmii_tx_en), .D1(gmii_tx_en ^ gmii_tx_er),
                      .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : txd_cells
    ODDRX1F txd_out (.SCLK(eth_tx_clk), .RST(1'b0), .D0(gmii_txd[i]), .D1(gmii_txd[i+4]),
                     .Q(rgmii_txd[i]));
  end

  // Receive I/O cells with a programmable delay on every pin
  logic       delay_loadn, delay_move, delay_direction;
  logic [4:0] rx_pins, rx_delayed, rx_rise, rx_fall;

  lnic_mac_delay_control delay_control (
    .clk, .rst_n, .setting(rx_delay),
    .loadn(delay_loadn), .move(delay_move), .direction(delay_direction)
  );

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : rx_cells
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) rx_delay_line (
      .A(rx_pins[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(rx_delayed[i]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */
    IDDRX1F rx_in (.D(rx_delayed[i]), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
  end

  // Receiver, with a reset for its frame counter and activity monitor taken from the core reset
  logic        monitor_rst_n;
  logic        rx_enable_eth;
  logic        rx_fifo_in_valid, rx_fifo_in_ready, rx_fifo_out_valid, rx_fifo_out_ready;
  logic [35:0] rx_fifo_in_word, rx_fifo_out_word;
  logic [9:0]  rx_fifo_level;
  logic        start_valid;
  logic [5:0]  start_sequence;
  logic        stamp_full, stamp_full_rx;

  lnic_reset_sync monitor_reset (.clk(eth_rx_clk), .arst_n(rst_n), .rst_n(monitor_rst_n));
  lnic_sync_bit rx_enable_sync (.clk(eth_rx_clk), .rst_n(eth_rx_rst_n), .d(rx_enable), .q(rx_enable_eth));

  lnic_mac_rx #(.FIFO_DEPTH_LOG2(9)) rx (
    .clk(eth_rx_clk), .rst_n(eth_rx_rst_n), .sequence_rst_n(monitor_rst_n), .enable(rx_enable_eth),
    .rise(rx_rise), .fall(rx_fall),
    .fifo_valid(rx_fifo_in_valid), .fifo_ready(rx_fifo_in_ready), .fifo_word(rx_fifo_in_word),
    .fifo_level(rx_fifo_level),
    .stamp_full(stamp_full_rx), .start_valid, .start_sequence
  );

  // Reset the receive FIFO from the core reset only. An eth_rx reset then leaves the frames
  // that ended before the receive clock stopped in the FIFO, and the core side still
  // delivers them.
  /* verilator lint_off PINCONNECTEMPTY */
  lnic_async_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .READ_REGISTERS(2),
                    .WRITE_LOOK_AHEAD(1), .READ_LOOK_AHEAD(0)) rx_fifo (
    .wr_clk(eth_rx_clk), .wr_rst_n(monitor_rst_n),
    .wr_valid(rx_fifo_in_valid), .wr_ready(rx_fifo_in_ready), .wr_data(rx_fifo_in_word),
    .rd_clk(clk), .rd_rst_n(rst_n),
    .rd_valid(rx_fifo_out_valid), .rd_ready(rx_fifo_out_ready), .rd_data(rx_fifo_out_word),
    .wr_level(rx_fifo_level), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Start-of-frame events into eth_tx, stamped and sent to the core. The crossing is free
  // again five to six cycles after a start, and the receiver finds the next delimiter seven
  // cycles after one at the earliest, so it never refuses a start outside a reset.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        start_ready_unused;
  logic        stamp_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        start_arrived;
  logic [5:0]  start_arrived_sequence;
  logic        stamp_in_valid, stamp_out_valid, stamp_out_ready;
  logic [37:0] stamp_in_word, stamp_out_word;
  logic [5:0]  stamp_level;

  lnic_handshake #(.WIDTH(6)) start_crossing (
    .src_clk(eth_rx_clk), .src_rst_n(eth_rx_rst_n),
    .src_valid(start_valid), .src_ready(start_ready_unused), .src_data(start_sequence),
    .dst_clk(eth_tx_clk), .dst_rst_n(eth_tx_rst_n),
    .dst_valid(start_arrived), .dst_data(start_arrived_sequence)
  );

  // Subtract the fixed path delay from pins to the arrival of the event, less the age of the
  // local time. The stamp is written straight from the crossing's output register.
  // Keep the low sequence bits in the low bits of the EBR word. The flow puts a hold buffer on
  // every flop that drives a DIB input directly, and the adder that drives the upper bits
  // needs none.
  logic [31:0] stamp_time;

  assign stamp_in_valid = start_arrived;
  assign stamp_time     = time_local - (32'(RX_STAMP_LATENCY) - NOMINAL_INCREMENT_NS);
  assign stamp_in_word  = {start_arrived_sequence[5:4], stamp_time, start_arrived_sequence[3:0]};

  /* verilator lint_off PINCONNECTEMPTY */
  lnic_async_fifo #(.WIDTH(38), .DEPTH_LOG2(5), .READ_REGISTERS(2),
                    .WRITE_LOOK_AHEAD(0), .READ_LOOK_AHEAD(0), .BLOCK_BITS(36)) stamp_fifo (
    .wr_clk(eth_tx_clk), .wr_rst_n(eth_tx_rst_n),
    .wr_valid(stamp_in_valid), .wr_ready(stamp_in_ready), .wr_data(stamp_in_word),
    .rd_clk(clk), .rd_rst_n(rst_n),
    .rd_valid(stamp_out_valid), .rd_ready(stamp_out_ready), .rd_data(stamp_out_word),
    .wr_level(stamp_level), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Refuse stamps four entries short of full. The flag reaches the receiver up to five
  // cycles late, and up to two earlier starts can still be on their way to the FIFO then.
  localparam logic [5:0] STAMP_LIMIT = 6'd28;

  always_ff @(posedge eth_tx_clk or negedge eth_tx_rst_n) begin
    if (!eth_tx_rst_n) stamp_full <= 1'b0;
    else               stamp_full <= stamp_level >= STAMP_LIMIT;
  end

  lnic_sync_bit stamp_full_sync (.clk(eth_rx_clk), .rst_n(eth_rx_rst_n), .d(stamp_full), .q(stamp_full_rx));

  lnic_mac_rx_core rx_core (
    .clk, .rst_n, .eth_rx_rst_n,
    .fifo_valid(rx_fifo_out_valid), .fifo_ready(rx_fifo_out_ready), .fifo_word(rx_fifo_out_word),
    .stamp_valid(stamp_out_valid), .stamp_ready(stamp_out_ready),
    .stamp_word({stamp_out_word[37:36], stamp_out_word[3:0], stamp_out_word[35:4]}),
    .rx_valid, .rx_ready, .rx_data, .rx_first, .rx_last, .rx_bytes, .rx_status, .rx_timestamp,
    .stat_rx_frame, .stat_rx_bytes, .stat_rx_fcs_error
  );

  // Receive clock activity, seen from the core
  logic [2:0] activity;
  logic activity_core;
  logic activity_last;
  logic [4:0] quiet_cycles;

  // Count on a reset that does not wait for the receive clock's own reset
  always_ff @(posedge eth_rx_clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) activity <= '0;
    else                activity <= activity + 1'b1;
  end

  lnic_sync_bit activity_sync (.clk(clk), .rst_n(rst_n), .d(activity[2]), .q(activity_core));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_last    <= 1'b0;
      quiet_cycles     <= '0;
      rx_clock_present <= 1'b0;
    end else begin
      activity_last <= activity_core;
      if (activity_core != activity_last) begin
        quiet_cycles     <= '0;
        rx_clock_present <= 1'b1;
      end else if (quiet_cycles != 5'd31) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        rx_clock_present <= 1'b0;
      end
    end
  end

  // Report the eth_rx reset through a reset synchronizer and a level synchronizer
  logic rx_reset_view_n;
  logic rx_in_reset_n;

  lnic_reset_sync rx_reset_view (.clk(clk), .arst_n(eth_rx_rst_n), .rst_n(rx_reset_view_n));
  lnic_sync_bit rx_reset_sync (.clk(clk), .rst_n(rst_n), .d(rx_reset_view_n), .q(rx_in_reset_n));

  assign rx_in_reset = !rx_in_reset_n;

endmodule
