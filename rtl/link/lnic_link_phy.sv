// Host link physical layer

module lnic_link_phy
  import lnic_pkg::*;
  import lnic_link_phy_pkg::*;
#(
  parameter int MEASURE_WINDOWS = 32,
  parameter int FIFO_DEPTH_LOG2 = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        rx_flit_valid,
  output flit_t       rx_flit,
  input  logic        tx_flit_valid,
  output logic        tx_flit_ready,
  input  flit_t       tx_flit,
  input  logic        tx_training,
  input  logic        train_start,
  output logic        phy_up,
  output logic        phy_lost,
  output logic        rx_clock_alive,
  output logic        link_rx_rst_n,
  output logic        link_tx_rst_n,

  // Transmit clocks from lnic_clocking
  input  logic        link_tx_eclk,
  input  logic        link_tx_clock_eclk,
  input  logic        link_tx_clk,
  input  logic        link_tx_gear_reset,
  input  logic        link_tx_arst_n,
  output logic        link_tx_restart,

  // Pins, positive side of each LVDS pair
  input  logic        link_rx_clock,
  input  logic        link_rx_frame,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clock,
  output logic        link_tx_frame,
  output logic [15:0] link_tx_data
);

  // Receive clock tree, bank 6
  logic link_rx_eclk;
  logic link_rx_clk;
  logic rx_eclk_stop;
  logic rx_gear_reset;

  ECLKSYNCB link_rx_sync (
    .ECLKI(link_rx_clock), .STOP(rx_eclk_stop), .ECLKO(link_rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) link_rx_divider (
    .CLKI(link_rx_eclk), .RST(rx_gear_reset), .ALIGNWD(1'b0), .CDIVX(link_rx_clk)
  );

  // Receive lanes: delay line and 1:4 gearbox, frame lane last
  logic                delay_loadn;
  logic [RX_LANES-1:0] delay_move;
  logic                delay_direction;
  logic [RX_LANES-1:0] rx_pin;
  lane_word_t          raw_word [RX_LANES];

  assign rx_pin = {link_rx_frame, link_rx_data};

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_rx_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_pin[lane]), .LOADN(delay_loadn), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction), .Z(delayed), .CFLAG()
    );

    IDDRX2F gearbox (
      .D(delayed), .SCLK(link_rx_clk), .ECLK(link_rx_eclk), .RST(rx_gear_reset), .ALIGNWD(1'b0),
      .Q0(raw_word[lane][0]), .Q1(raw_word[lane][1]), .Q2(raw_word[lane][2]), .Q3(raw_word[lane][3])
    );
  end

  // Registered copies of the core reset, one per destination group. The shared net ran
  // across the die to the link_rx synchronizers through its inverter and missed the
  // one-period bound of that crossing.
  logic core_rst_n;
  logic monitor_arst_n;
  logic crossing_rst_n;
  logic tx_fifo_rst_n;

  lnic_reset_stage core_reset_copy     (.clk(clk), .rst_n(rst_n), .stage_rst_n(core_rst_n));
  lnic_reset_stage monitor_reset_copy  (.clk(clk), .rst_n(rst_n), .stage_rst_n(monitor_arst_n));
  lnic_reset_stage crossing_reset_copy (.clk(clk), .rst_n(rst_n), .stage_rst_n(crossing_rst_n));
  lnic_reset_stage tx_fifo_reset_copy  (.clk(clk), .rst_n(rst_n), .stage_rst_n(tx_fifo_rst_n));

  // link_rx reset, and an activity divider that only the core reset stops
  logic rx_arst_n;
  logic rx_monitor_rst_n;
  logic [2:0] rx_activity_count;
  logic rx_activity;

  lnic_reset_sync link_rx_reset    (.clk(link_rx_clk), .arst_n(rx_arst_n),      .rst_n(link_rx_rst_n));
  lnic_reset_sync rx_monitor_reset (.clk(link_rx_clk), .arst_n(monitor_arst_n), .rst_n(rx_monitor_rst_n));

  always_ff @(posedge link_rx_clk or negedge rx_monitor_rst_n) begin
    if (!rx_monitor_rst_n) rx_activity_count <= '0;
    else                   rx_activity_count <= rx_activity_count + 1'b1;
  end

  logic rx_activity_at_core;

  lnic_sync_bit rx_activity_sync (
    .clk(clk), .rst_n(core_rst_n), .d(rx_activity_count[2]), .q(rx_activity_at_core)
  );

  assign rx_activity = rx_activity_at_core;

  // Receive alignment in link_rx
  logic                                   slip_valid_rx;
  logic [RX_LANES*SLIP_BITS-1:0]          slip_data_rx;
  logic                                   measure_start_rx;
  logic                                   result_valid_rx;
  logic                                   result_ready_rx;
  logic [RX_LANES*FLIT_SLOTS+RX_LANES+1:0] result_data_rx;
  logic                                   rx_locked;
  logic                                   rx_word_flit_valid;
  logic                                   rx_fifo_ready;
  flit_t                                  rx_word_flit;

  lnic_link_phy_rx #(.MEASURE_WINDOWS(MEASURE_WINDOWS)) receiver (
    .link_rx_clk(link_rx_clk), .link_rx_rst_n(link_rx_rst_n),
    .raw_word(raw_word),
    .slip_valid(slip_valid_rx), .slip_data(slip_data_rx),
    .measure_start(measure_start_rx),
    .result_valid(result_valid_rx), .result_ready(result_ready_rx), .result_data(result_data_rx),
    .locked(rx_locked), .flit_valid(rx_word_flit_valid), .flit_ready(rx_fifo_ready),
    .flit(rx_word_flit)
  );

  // Receive flit FIFO, link_rx to core. Flits that reach the core before training ends are
  // read and dropped. The array is LUT RAM, so one read register is enough.
  logic rx_fifo_valid;

  lnic_async_fifo #(.WIDTH(FLIT_BITS), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .READ_REGISTERS(1)) rx_fifo (
    .wr_clk(link_rx_clk), .wr_rst_n(link_rx_rst_n),
    .wr_valid(rx_word_flit_valid), .wr_ready(rx_fifo_ready), .wr_data(rx_word_flit),
    .rd_clk(clk), .rd_rst_n(crossing_rst_n),
    .rd_valid(rx_fifo_valid), .rd_ready(1'b1), .rd_data(rx_flit),
    .wr_level(), .rd_level()
  );

  assign rx_flit_valid = rx_fifo_valid && phy_up;

  // Training control in the core
  logic                                    measure_valid;
  logic                                    measure_ready;
  logic                                    result_valid;
  logic [RX_LANES*FLIT_SLOTS+RX_LANES+1:0] result_data;
  logic                                    slip_valid;
  logic                                    slip_ready;
  logic [RX_LANES*SLIP_BITS-1:0]           slip_data;
  logic                                    rx_locked_at_core;

  lnic_sync_bit rx_locked_sync (.clk(clk), .rst_n(core_rst_n), .d(rx_locked), .q(rx_locked_at_core));

  lnic_link_train trainer (
    .clk(clk), .rst_n(core_rst_n),
    .train_start(train_start), .phy_up(phy_up), .phy_lost(phy_lost),
    .rx_clock_alive(rx_clock_alive), .tx_restart(link_tx_restart),
    .rx_eclk_stop(rx_eclk_stop), .rx_gear_reset(rx_gear_reset), .rx_arst_n(rx_arst_n),
    .rx_activity(rx_activity), .rx_locked(rx_locked_at_core),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .measure_valid(measure_valid), .measure_ready(measure_ready),
    .result_valid(result_valid), .result_data(result_data),
    .slip_valid(slip_valid), .slip_ready(slip_ready), .slip_data(slip_data)
  );

  lnic_handshake #(.WIDTH(1)) measure_crossing (
    .src_clk(clk), .src_rst_n(crossing_rst_n),
    .src_valid(measure_valid), .src_ready(measure_ready), .src_data(1'b1),
    .dst_clk(link_rx_clk), .dst_rst_n(link_rx_rst_n),
    .dst_valid(measure_start_rx), .dst_data()
  );

  // Only the training-flit flag and the lock bit go through the handshake. The windows and the
  // stability flags are held in link_rx from the end of the measurement until the next one, so
  // the trainer reads them directly.
  localparam int FLAGS_AT = RX_LANES*FLIT_SLOTS + RX_LANES;

  lnic_handshake #(.WIDTH(2)) result_crossing (
    .src_clk(link_rx_clk), .src_rst_n(link_rx_rst_n),
    .src_valid(result_valid_rx), .src_ready(result_ready_rx),
    .src_data(result_data_rx[FLAGS_AT +: 2]),
    .dst_clk(clk), .dst_rst_n(crossing_rst_n),
    .dst_valid(result_valid), .dst_data(result_data[FLAGS_AT +: 2])
  );

  assign result_data[FLAGS_AT-1:0] = result_data_rx[FLAGS_AT-1:0];

  // The slips likewise stay in the trainer from before the request until the next alignment,
  // so link_rx loads them directly when the request arrives
  lnic_handshake #(.WIDTH(1)) slip_crossing (
    .src_clk(clk), .src_rst_n(crossing_rst_n),
    .src_valid(slip_valid), .src_ready(slip_ready), .src_data(1'b1),
    .dst_clk(link_rx_clk), .dst_rst_n(link_rx_rst_n),
    .dst_valid(slip_valid_rx), .dst_data()
  );

  assign slip_data_rx = slip_data;

  // Transmit side in link_tx
  logic tx_training_held;
  logic tx_training_at_link;
  logic tx_fifo_valid;
  logic tx_fifo_ready;
  flit_t tx_fifo_flit;

  lnic_reset_sync link_tx_reset (.clk(link_tx_clk), .arst_n(link_tx_arst_n), .rst_n(link_tx_rst_n));

  // Register tx_training in the core first. The link layer decodes it from several registers,
  // and a decode that glitches in front of the synchronizer can be caught mid-change.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) tx_training_held <= 1'b0;
    else        tx_training_held <= tx_training;
  end

  lnic_sync_bit tx_training_sync (
    .clk(link_tx_clk), .rst_n(link_tx_rst_n), .d(tx_training_held), .q(tx_training_at_link)
  );

  lnic_async_fifo #(.WIDTH(FLIT_BITS), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .READ_REGISTERS(1)) tx_fifo (
    .wr_clk(clk), .wr_rst_n(tx_fifo_rst_n),
    .wr_valid(tx_flit_valid), .wr_ready(tx_flit_ready), .wr_data(tx_flit),
    .rd_clk(link_tx_clk), .rd_rst_n(link_tx_rst_n),
    .rd_valid(tx_fifo_valid), .rd_ready(tx_fifo_ready), .rd_data(tx_fifo_flit),
    .wr_level(), .rd_level()
  );

  lane_word_t tx_data_word [DATA_LANES];
  lane_word_t tx_frame_word;

  lnic_link_phy_tx transmitter (
    .link_tx_clk(link_tx_clk), .link_tx_rst_n(link_tx_rst_n),
    .training(tx_training_at_link),
    .flit_valid(tx_fifo_valid), .flit_ready(tx_fifo_ready), .flit(tx_fifo_flit),
    .data_word(tx_data_word), .frame_word(tx_frame_word)
  );

  // Transmit lanes: data 0 to 14 and the clock in bank 3, data 15 and frame in bank 2
  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_tx_lane
    ODDRX2F gearbox (
      .SCLK(link_tx_clk), .ECLK(link_tx_eclk),
      .RST(link_tx_gear_reset),
      .D0(tx_data_word[lane][0]), .D1(tx_data_word[lane][1]),
      .D2(tx_data_word[lane][2]), .D3(tx_data_word[lane][3]),
      .Q(link_tx_data[lane])
    );
  end

  ODDRX2F tx_frame_gearbox (
    .SCLK(link_tx_clk), .ECLK(link_tx_eclk), .RST(link_tx_gear_reset),
    .D0(tx_frame_word[0]), .D1(tx_frame_word[1]), .D2(tx_frame_word[2]), .D3(tx_frame_word[3]),
    .Q(link_tx_frame)
  );

  // The clock lane runs from the quarter-period edge clock, so its edges sit mid-bit. Its data
  // never changes, so the SCLK to ECLK transfer inside this cell carries no timing.
  ODDRX2F tx_clock_gearbox (
    .SCLK(link_tx_clk), .ECLK(link_tx_clock_eclk), .RST(link_tx_gear_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(link_tx_clock)
  );

endmodule
