// Link receive training controller

module lnic_link_train
  import lnic_link_phy_pkg::*;
#(
  parameter int SETTLE_CYCLES  = 16,
  parameter int MIN_EYE_TAPS   = 8,
  parameter int CLOCK_TIMEOUT  = 128,
  parameter int LOCK_WAIT      = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic train_start,
  output logic phy_up,
  output logic phy_lost,
  output logic rx_clock_alive,
  output logic tx_restart,

  // Receive clock tree and link_rx reset
  output logic rx_eclk_stop,
  output logic rx_gear_reset,
  output logic rx_arst_n,
  input  logic rx_activity,
  input  logic rx_locked,

  // Delay lines, one MOVE per lane
  output logic                delay_loadn,
  output logic [RX_LANES-1:0] delay_move,
  output logic                delay_direction,

  // Measurement and slip handshakes toward link_rx
  output logic                          measure_valid,
  input  logic                          measure_ready,
  input  logic                          result_valid,
  input  logic [RX_LANES*FLIT_SLOTS+RX_LANES+1:0] result_data,
  output logic                          slip_valid,
  input  logic                          slip_ready,
  output logic [RX_LANES*SLIP_BITS-1:0] slip_data
);

  // Receive clock monitor
  typedef logic [$clog2(CLOCK_TIMEOUT+1)-1:0] quiet_t;

  logic   activity_seen;
  quiet_t quiet_cycles;
  logic                              clock_alive_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_seen    <= 1'b0;
      quiet_cycles     <= '0;
      rx_clock_alive   <= 1'b0;
      clock_alive_seen <= 1'b0;
    end else begin
      activity_seen    <= rx_activity;
      clock_alive_seen <= rx_clock_alive;
      if (activity_seen != rx_activity) begin
        quiet_cycles   <= '0;
        rx_clock_alive <= 1'b1;
      end else if (quiet_cycles != quiet_t'(CLOCK_TIMEOUT)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        rx_clock_alive <= 1'b0;
      end
    end
  end

  // Result fields
  lane_symbol_t        window [RX_LANES];
  logic [RX_LANES-1:0] unstable;
  logic                all_train;
  logic                locked_at_measure;

  always_comb begin
    for (int lane = 0; lane < RX_LANES; lane++)
      window[lane] = result_data[lane*FLIT_SLOTS +: FLIT_SLOTS];
    unstable          = result_data[RX_LANES*FLIT_SLOTS +: RX_LANES];
    all_train         = result_data[RX_LANES*FLIT_SLOTS + RX_LANES];
    locked_at_measure = result_data[RX_LANES*FLIT_SLOTS + RX_LANES + 1];
  end

  // Gearing reset of the receive clock tree
  logic gear_start;
  logic gear_busy;

  lnic_link_phy_gear_reset rx_gearing (
    .clk(clk), .rst_n(rst_n), .start(gear_start),
    .eclk_stop(rx_eclk_stop), .gear_reset(rx_gear_reset), .busy(gear_busy)
  );

  // Lanes are evaluated one a cycle in three stages: read the lane's fields, match its window
  // against its training symbol, then update its eye runs or its slip
  logic [4:0]              lane;
  logic                    read_valid;
  logic [4:0]              read_lane;
  lane_symbol_t            read_window;
  logic                    read_frame;
  logic                    read_inverted;
  logic                    read_unstable;
  logic [2*FLIT_SLOTS-1:0] doubled_window;
  logic [FLIT_SLOTS-1:0]   rotation_match;
  logic                    rotation_found;
  logic [2:0]              rotation;

  assign doubled_window = {read_window, read_window};

  // Match every lane against the rotations of the marker. The inverted symbol of lanes 13 and
  // 14 is the marker turned by four slots, and the frame lane ignores its filler bit. At most
  // one rotation can match, so the rotation is an OR of the matching indices.
  localparam lane_symbol_t FRAME_MASK = ~(FRAME_MARKER ^ FILLER_MARKER);

  always_comb begin
    for (int start = 0; start < FLIT_SLOTS; start++) begin
      if (read_frame)
        rotation_match[start] = (doubled_window[start +: FLIT_SLOTS] & FRAME_MASK) == FRAME_MARKER;
      else
        rotation_match[start] = doubled_window[start +: FLIT_SLOTS] == FRAME_MARKER;
    end

    rotation_found = |rotation_match;
    rotation       = '0;
    for (int start = 0; start < FLIT_SLOTS; start++)
      if (rotation_match[start]) rotation = rotation | 3'(start);
    rotation[2] = rotation[2] ^ read_inverted;
  end

  // Training sequence
  typedef enum logic [4:0] {
    DOWN,
    GEAR,
    LOAD,
    SETTLE,
    MEASURE,
    AWAIT,
    SWEEP_EVAL,
    SWEEP_DRAIN,
    STEP,
    CENTRE_LOAD,
    CENTRE_RELEASE,
    CENTRE_READ,
    CENTRE_STEP,
    ALIGN_EVAL,
    ALIGN_DRAIN,
    SLIP_SEND,
    LOCK_CHECK,
    UP
  } state_e;

  typedef enum logic [1:0] {
    PURPOSE_SWEEP,
    PURPOSE_ALIGN,
    PURPOSE_LOCK
  } purpose_e;

  typedef logic [TAP_BITS:0] run_t;
  typedef logic [$clog2(LOCK_WAIT+1)-1:0] wait_t;

  state_e   state;
  purpose_e purpose;
  wait_t    wait_count;
  tap_t     tap;
  logic     move_high;
  logic     sweep_done;
  logic     eye_failed;
  logic [2:0] frame_rotation;
  logic     clock_lost;

  // Per-lane eye state, read and written only by lane index, so it maps to LUT RAM. Nothing
  // clears it. The evaluation treats every stored value as zero at tap 0 instead.
  run_t run_length  [RX_LANES];
  run_t best_length [RX_LANES];
  tap_t centre      [RX_LANES];

  (* lnic_handshake_data *) logic [RX_LANES*SLIP_BITS-1:0] slip_setting;

  run_t       read_run_length;
  run_t       read_best_length;
  tap_t       read_centre;
  run_t       run_so_far;
  run_t       best_so_far;
  logic       eval_valid;
  logic [4:0] eval_lane;
  logic       eval_good;
  logic [2:0] eval_rotation;
  logic       eval_first;
  run_t       eval_extended_length;
  logic       eval_longest;
  tap_t       eval_centre;
  logic       eval_best_wide;
  logic       eval_run_wide;
  logic       write_run;
  logic       write_best;

  assign clock_lost  = clock_alive_seen && !rx_clock_alive;
  assign sweep_done  = tap == tap_t'(TAPS - 1);
  assign slip_data   = slip_setting;

  // Slip of a lane from its rotation and the frame lane's. The lane's offset from the frame lane
  // is taken in -4 to +3 bits, and the reference word is picked so every slip fits 0 to 10.
  function automatic slip_t lane_slip(input logic [2:0] lane_rotation, input logic [2:0] frame);
    logic [2:0] offset_plus_four;
    offset_plus_four = lane_rotation - frame + 3'd4;
    return slip_t'(offset_plus_four) + slip_t'(frame[1:0]);
  endfunction

  // Read the lane's fields, then match its window. A run that reaches tap t with length r
  // started at t - r, so its centre is t - r/2 once it grows to r + 1.
  assign run_so_far  = tap == '0 ? '0 : read_run_length;
  assign best_so_far = tap == '0 ? '0 : read_best_length;

  always_ff @(posedge clk) begin
    read_lane            <= lane;
    read_window          <= window[lane];
    read_frame           <= lane == 5'(FRAME_LANE);
    read_inverted        <= training_symbol(int'(lane)) != FRAME_MARKER;
    read_unstable        <= unstable[lane];
    read_run_length      <= run_length[lane];
    read_best_length     <= best_length[lane];
    read_centre          <= centre[lane];

    eval_lane            <= read_lane;
    eval_good            <= !read_unstable && rotation_found;
    eval_rotation        <= rotation;
    eval_first           <= tap == '0;
    eval_extended_length <= run_so_far + 1'b1;
    eval_longest         <= run_so_far >= best_so_far;
    eval_centre          <= tap - tap_t'(run_so_far >> 1);
    eval_best_wide       <= best_so_far >= run_t'(MIN_EYE_TAPS);
    eval_run_wide        <= run_so_far >= run_t'(MIN_EYE_TAPS - 1);
  end

  // Track the longest run of good taps on each lane
  assign write_run  = eval_valid && (state == SWEEP_EVAL || state == SWEEP_DRAIN);
  assign write_best = write_run && (eval_good ? eval_longest : eval_first);

  always_ff @(posedge clk) begin
    if (write_run) run_length[eval_lane] <= eval_good ? eval_extended_length : '0;
    if (write_best) begin
      best_length[eval_lane] <= eval_good ? eval_extended_length : '0;
      centre[eval_lane]      <= eval_centre;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= DOWN;
      purpose         <= PURPOSE_SWEEP;
      wait_count      <= '0;
      tap             <= '0;
      move_high       <= 1'b0;
      lane            <= '0;
      read_valid      <= 1'b0;
      eval_valid      <= 1'b0;
      eye_failed      <= 1'b0;
      frame_rotation  <= '0;
      phy_up          <= 1'b0;
      phy_lost        <= 1'b0;
      tx_restart      <= 1'b0;
      gear_start      <= 1'b0;
      rx_arst_n       <= 1'b0;
      delay_loadn     <= 1'b0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      measure_valid   <= 1'b0;
      slip_valid      <= 1'b0;
      slip_setting    <= '0;
    end else begin
      phy_lost   <= 1'b0;
      tx_restart <= 1'b0;
      gear_start <= 1'b0;
      delay_move <= '0;

      if (measure_valid && measure_ready) measure_valid <= 1'b0;
      if (slip_valid && slip_ready)       slip_valid    <= 1'b0;

      read_valid <= !train_start && !clock_lost && (state == SWEEP_EVAL || state == ALIGN_EVAL);
      eval_valid <= read_valid;

      if (train_start) begin
        state      <= GEAR;
        phy_up     <= 1'b0;
        rx_arst_n  <= 1'b0;
        gear_start <= 1'b1;
      end else if (clock_lost) begin
        // Hold link_rx in reset until training is asked for again
        state      <= DOWN;
        phy_up     <= 1'b0;
        phy_lost   <= 1'b1;
        tx_restart <= 1'b1;
        rx_arst_n  <= 1'b0;
      end else begin
        unique case (state)
          DOWN: ;

          GEAR: begin
            delay_loadn <= 1'b0;
            if (!gear_start && !gear_busy) begin
              rx_arst_n  <= 1'b1;
              state      <= LOAD;
              wait_count <= '0;
            end
          end

          // Start the sweep from tap 0 on every lane
          LOAD: begin
            delay_loadn     <= 1'b0;
            delay_direction <= 1'b0;
            tap             <= '0;
            eye_failed      <= 1'b0;
            purpose         <= PURPOSE_SWEEP;
            state           <= SETTLE;
          end

          SETTLE: begin
            delay_loadn <= 1'b1;
            wait_count  <= wait_count + 1'b1;
            if (wait_count == wait_t'(SETTLE_CYCLES)) begin
              wait_count <= '0;
              state      <= MEASURE;
            end
          end

          MEASURE: begin
            measure_valid <= 1'b1;
            state         <= AWAIT;
          end

          AWAIT: begin
            if (result_valid) begin
              lane <= '0;
              unique case (purpose)
                PURPOSE_SWEEP: state <= SWEEP_EVAL;
                PURPOSE_ALIGN: begin
                  lane  <= 5'(FRAME_LANE);
                  state <= ALIGN_EVAL;
                end
                default: begin
                  if (locked_at_measure && all_train && unstable == '0) begin
                    state  <= UP;
                    phy_up <= 1'b1;
                  end else begin
                    state      <= GEAR;
                    rx_arst_n  <= 1'b0;
                    gear_start <= 1'b1;
                  end
                end
              endcase
            end
          end

          // Issue every lane to the evaluation, then let the last one finish
          SWEEP_EVAL: begin
            if (lane == 5'(RX_LANES - 1)) state <= SWEEP_DRAIN;
            else                          lane  <= lane + 1'b1;
          end

          SWEEP_DRAIN: if (!read_valid) state <= sweep_done ? CENTRE_LOAD : STEP;

          STEP: begin
            move_high <= !move_high;
            if (!move_high) begin
              delay_move <= '1;
            end else begin
              tap   <= tap + 1'b1;
              state <= SETTLE;
            end
          end

          // Reload tap 0, then step one lane at a time up to the centre of its widest eye
          CENTRE_LOAD: begin
            delay_loadn <= 1'b0;
            lane        <= '0;
            move_high   <= 1'b0;
            state       <= CENTRE_RELEASE;
          end

          // Release LOADN a cycle before the first MOVE
          CENTRE_RELEASE: begin
            delay_loadn <= 1'b1;
            if (eye_failed) begin
              state      <= GEAR;
              rx_arst_n  <= 1'b0;
              gear_start <= 1'b1;
            end else begin
              state <= CENTRE_READ;
            end
          end

          // Wait for the lane's centre to be read
          CENTRE_READ: begin
            tap   <= '0;
            state <= CENTRE_STEP;
          end

          CENTRE_STEP: begin
            if (!move_high) begin
              if (tap != read_centre) begin
                delay_move[lane] <= 1'b1;
                move_high        <= 1'b1;
              end else if (lane == 5'(RX_LANES - 1)) begin
                purpose <= PURPOSE_ALIGN;
                state   <= SETTLE;
              end else begin
                lane  <= lane + 1'b1;
                state <= CENTRE_READ;
              end
            end else begin
              move_high <= 1'b0;
              tap       <= tap + 1'b1;
            end
          end

          // Frame lane first, then every data lane
          ALIGN_EVAL: begin
            if (lane == 5'(FRAME_LANE))          lane  <= '0;
            else if (lane == 5'(DATA_LANES - 1)) state <= ALIGN_DRAIN;
            else                                 lane  <= lane + 1'b1;
          end

          ALIGN_DRAIN: begin
            if (!read_valid) begin
              slip_valid <= 1'b1;
              state      <= SLIP_SEND;
            end
          end

          SLIP_SEND: begin
            if (!slip_valid) begin
              purpose <= PURPOSE_LOCK;
              state   <= LOCK_CHECK;
            end
          end

          // Give the pairing time to lock before the last measurement
          LOCK_CHECK: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == wait_t'(LOCK_WAIT)) begin
              wait_count <= '0;
              state      <= MEASURE;
            end
          end

          UP: begin
            if (!rx_locked) begin
              state    <= DOWN;
              phy_up   <= 1'b0;
              phy_lost <= 1'b1;
            end
          end

          default: state <= DOWN;
        endcase

        // Fail the sweep on a lane whose widest eye is narrower than MIN_EYE_TAPS
        if (write_run && sweep_done && !(eval_best_wide || (eval_good && eval_run_wide)))
          eye_failed <= 1'b1;

        // Take the slips, and start again on a lane without the training symbol
        if (eval_valid && (state == ALIGN_EVAL || state == ALIGN_DRAIN)) begin
          if (!eval_good) begin
            state      <= GEAR;
            rx_arst_n  <= 1'b0;
            gear_start <= 1'b1;
            slip_valid <= 1'b0;
          end else if (eval_lane == 5'(FRAME_LANE)) begin
            frame_rotation <= eval_rotation;
            slip_setting[FRAME_LANE*SLIP_BITS +: SLIP_BITS] <= lane_slip(eval_rotation, eval_rotation);
          end else begin
            slip_setting[eval_lane*SLIP_BITS +: SLIP_BITS] <= lane_slip(eval_rotation, frame_rotation);
          end
        end
      end
    end
  end

endmodule
