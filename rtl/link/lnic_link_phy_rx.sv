// Link receive alignment and flit pairing

module lnic_link_phy_rx
  import lnic_pkg::*;
  import lnic_link_phy_pkg::*;
#(
  parameter int MEASURE_WINDOWS = 32,
  parameter int LOCK_FLITS      = 16,
  parameter int UNLOCK_ERRORS   = 4
) (
  input  logic       link_rx_clk,
  input  logic       link_rx_rst_n,

  input  lane_word_t raw_word [RX_LANES],

  // Slip settings, one per lane, frame lane last
  input  logic                        slip_valid,
  input  logic [RX_LANES*SLIP_BITS-1:0] slip_data,

  // Lane window measurement
  input  logic                        measure_start,
  output logic                        result_valid,
  input  logic                        result_ready,
  output logic [RX_LANES*FLIT_SLOTS+RX_LANES+1:0] result_data,

  output logic       locked,
  output logic       flit_valid,
  input  logic       flit_ready,
  output flit_t      flit
);

  // Input register, word history and word slip. The history is the input register and the
  // three words before it. The slip is applied in two registered steps, whole words and then
  // bits. Slips stay within 0 to 10, so the word step never shifts by three words and is a 3:1
  // multiplexer. The bit step shifts by two and then by one, which shares the first level
  // between the four outputs. Only the frame lane is reset, to keep the reset net small. Its
  // markers start the pairing, which must never see unknown words.
  logic [15:0]          history [RX_LANES];
  slip_t                slip    [RX_LANES];
  lane_word_t           aligned [RX_LANES];
  logic [HALF_BITS-1:0] half;
  logic [HALF_BITS-1:0] previous_half;
  logic [HALF_BITS-1:0] second_half;
  logic [HALF_BITS-1:0] first_half;

  for (genvar lane = 0; lane < RX_LANES; lane++) begin : g_lane
    lane_word_t  sampled;
    logic [11:0] recent;
    logic [15:0] view;
    logic [6:0]  coarse;
    logic [6:0]  shifted;
    logic [4:0]  halfway;
    lane_word_t  fine;
    lane_word_t  word;

    assign view    = {sampled, recent};
    assign shifted = slip[lane][3] ? view[14:8] : slip[lane][2] ? view[10:4] : view[6:0];
    assign halfway = slip[lane][1] ? coarse[6:2] : coarse[4:0];
    assign fine    = slip[lane][0] ? halfway[4:1] : halfway[3:0];

    if (lane == FRAME_LANE) begin : g_reset
      always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
        if (!link_rx_rst_n) begin
          sampled <= '0;
          recent  <= '0;
          coarse  <= '0;
          word    <= '0;
        end else begin
          sampled <= raw_word[lane];
          recent  <= view[15:WORD_BITS];
          coarse  <= shifted;
          word    <= fine;
        end
      end
    end else begin : g_free
      always_ff @(posedge link_rx_clk) begin
        sampled <= raw_word[lane];
        recent  <= view[15:WORD_BITS];
        coarse  <= shifted;
        word    <= fine;
      end
    end

    assign history[lane] = view;
    assign aligned[lane] = word;
  end

  always_ff @(posedge link_rx_clk) begin
    for (int slot = 0; slot < WORD_BITS; slot++)
      for (int lane = 0; lane < DATA_LANES; lane++)
        half[slot*DATA_LANES + lane] <= aligned[lane][slot];
    previous_half <= half;
  end

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      for (int lane = 0; lane < RX_LANES; lane++) slip[lane] <= '0;
    end else if (slip_valid) begin
      for (int lane = 0; lane < RX_LANES; lane++)
        slip[lane] <= slip_data[lane*SLIP_BITS +: SLIP_BITS];
    end
  end

  // Decode the frame lane marker beside the half it belongs to
  logic marker_first;
  logic marker_second;
  logic marker_filler;

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      marker_first  <= 1'b0;
      marker_second <= 1'b0;
      marker_filler <= 1'b0;
    end else begin
      marker_first  <= aligned[FRAME_LANE] == MARKER_FIRST;
      marker_second <= aligned[FRAME_LANE][2:0] == MARKER_SECOND[2:0];
      marker_filler <= aligned[FRAME_LANE][3];
    end
  end

  // Pair halves into flits. A second marker is taken only right after a first one, so the flit
  // is always the current half and the one before it, and assembling needs no enable.
  typedef logic [$clog2(LOCK_FLITS+1)-1:0]    good_run_t;
  typedef logic [$clog2(UNLOCK_ERRORS+1)-1:0] error_run_t;

  logic       expect_second;
  logic       pair_good;
  logic       pair_error;
  logic       previous_is_train;
  logic       assembled_is_train;
  logic       assembled_is_filler;
  good_run_t  good_run;
  error_run_t error_run;

  // Delay the halves by two more cycles, so the FIFO sees each flit beside its flit_valid
  // without a copy of the whole flit
  always_ff @(posedge link_rx_clk) begin
    second_half         <= previous_half;
    first_half          <= second_half;
    previous_is_train   <= half == TRAIN_FLIT[HALF_BITS-1:0];
    assembled_is_train  <= previous_is_train && half == TRAIN_FLIT[FLIT_BITS-1:HALF_BITS];
    assembled_is_filler <= marker_filler;
  end

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      expect_second <= 1'b0;
      pair_good     <= 1'b0;
      pair_error    <= 1'b0;
    end else begin
      pair_good     <= marker_second && expect_second;
      pair_error    <= marker_first ? expect_second : !(marker_second && expect_second);
      expect_second <= marker_first;
    end
  end

  // Flit lock. A refused write drops lock too, because that flit is lost.
  logic refused;

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) refused <= 1'b0;
    else                refused <= flit_valid && !flit_ready;
  end

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      locked    <= 1'b0;
      good_run  <= '0;
      error_run <= '0;
    end else if (refused) begin
      locked    <= 1'b0;
      good_run  <= '0;
    end else if (pair_good) begin
      error_run <= '0;
      if (good_run != good_run_t'(LOCK_FLITS)) good_run <= good_run + 1'b1;
      if (good_run == good_run_t'(LOCK_FLITS - 1)) locked <= 1'b1;
    end else if (pair_error) begin
      good_run <= '0;
      if (error_run != error_run_t'(UNLOCK_ERRORS)) error_run <= error_run + 1'b1;
      if (error_run == error_run_t'(UNLOCK_ERRORS - 1)) locked <= 1'b0;
    end
  end

  // Pass flits on, without idle, skip and training flits
  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) flit_valid <= 1'b0;
    else                flit_valid <= pair_good && locked && !assembled_is_filler;
  end

  assign flit = {second_half, first_half};

  // Measure: check over the measurement that every lane's two-word window equals the one a flit
  // earlier, and that each flit seen is a training flit
  typedef logic [$clog2(2*MEASURE_WINDOWS+1)-1:0] measure_count_t;

  measure_count_t      measure_count;
  logic                measuring;
  logic [RX_LANES-1:0] window_differs;
  logic                window_check;
  logic                all_train;
  logic                seen_flit;
  logic [RX_LANES-1:0] capture_lane;
  logic                capture_step;

  // Capture the windows lane by lane during the measurement, two cycles apart so every lane is
  // taken in the same word phase. Each lane's enable is its own flop, which keeps a wide enable
  // out of the 140 MHz domain. The windows stay put until the next measurement, and the core
  // reads them straight from here once the result handshake has arrived. The keep stops ABC
  // from dropping these wire names, and with them the crossing mark, when it maps the
  // trainer's logic behind them.
  (* keep, lnic_handshake_data *) logic [RX_LANES*FLIT_SLOTS-1:0] captured;
  (* keep, lnic_handshake_data *) logic [RX_LANES-1:0]            unstable;

  always_ff @(posedge link_rx_clk) begin
    for (int lane = 0; lane < RX_LANES; lane++)
      if (capture_lane[lane]) captured[lane*FLIT_SLOTS +: FLIT_SLOTS] <= history[lane][15:8];
  end

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      capture_lane <= '0;
      capture_step <= 1'b0;
    end else if (measure_start) begin
      capture_lane <= RX_LANES'(1);
      capture_step <= 1'b0;
    end else begin
      capture_step <= !capture_step;
      if (capture_step) capture_lane <= capture_lane << 1;
    end
  end

  // Compare each new word with the word a flit earlier, a cycle before folding the result in.
  // Two matching words in a row make a matching window, so the folding starts one cycle before
  // the first full window. The last compare lands in the cycle that raises result_valid.
  always_ff @(posedge link_rx_clk) begin
    for (int lane = 0; lane < RX_LANES; lane++)
      window_differs[lane] <= history[lane][15:12] != history[lane][7:4];
  end

  always_ff @(posedge link_rx_clk or negedge link_rx_rst_n) begin
    if (!link_rx_rst_n) begin
      measuring     <= 1'b0;
      measure_count <= '0;
      unstable      <= '0;
      window_check  <= 1'b0;
      all_train     <= 1'b0;
      seen_flit     <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      if (result_valid && result_ready) result_valid <= 1'b0;

      window_check <= measure_start ||
                      (measuring && measure_count != measure_count_t'(2 * MEASURE_WINDOWS));
      if (window_check) unstable <= unstable | window_differs;

      if (measure_start) begin
        measuring     <= 1'b1;
        measure_count <= '0;
        unstable      <= '0;
        all_train     <= 1'b1;
        seen_flit     <= 1'b0;
      end else if (measuring) begin
        measure_count <= measure_count + 1'b1;
        if (pair_error || (pair_good && !assembled_is_train)) all_train <= 1'b0;
        if (pair_good) seen_flit <= 1'b1;
        if (measure_count == measure_count_t'(2 * MEASURE_WINDOWS)) begin
          measuring    <= 1'b0;
          result_valid <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    result_data[RX_LANES*FLIT_SLOTS-1:0]            = captured;
    result_data[RX_LANES*FLIT_SLOTS +: RX_LANES]    = unstable;
    result_data[RX_LANES*FLIT_SLOTS + RX_LANES]     = all_train && seen_flit;
    result_data[RX_LANES*FLIT_SLOTS + RX_LANES + 1] = locked;
  end

endmodule
