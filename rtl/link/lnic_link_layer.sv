// Host link layer

module lnic_link_layer
  import lnic_pkg::*;
#(
  parameter int TRAIN_HOLD           = 4096,
  parameter int RETRAIN_TIMEOUT      = 32768,
  parameter int STATUS_TIMEOUT       = 1024,
  parameter int SILENCE_TIMEOUT      = 1024,
  parameter int DRAIN_CYCLES         = 32,
  parameter int REPLAY_TIMEOUT       = 512,
  parameter int REPLAY_LIMIT         = 4,
  parameter int RETRAIN_LIMIT        = 2,
  parameter int WINDOW               = 64,
  parameter int POSTED_CAPACITY      = 18,
  parameter int NONPOSTED_CAPACITY   = 12,
  parameter int COMPLETION_CAPACITY  = 0,
  parameter bit UNLIMITED_COMPLETION = 1'b1,
  parameter int DOWN_COPIES          = 1,
  parameter int COLD_COPIES          = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sweep_done,
  input  logic                       restart_done,

  // Physical layer
  input  logic                       rx_flit_valid,
  input  flit_t                      rx_flit,
  output logic                       tx_flit_valid,
  input  logic                       tx_flit_ready,
  output flit_t                      tx_flit,
  output logic                       tx_training,
  output logic                       train_start,
  input  logic                       phy_up,
  input  logic                       phy_lost,
  input  logic                       rx_clock_alive,

  // Packets to send, one request per class
  input  logic [2:0]                 tx_request,
  input  logic [2:0][3:0]            tx_kind,
  input  logic [2:0][LEN_BITS-1:0]   tx_length,
  input  logic [2:0][4:0]            tx_flits,
  input  logic [2:0][TAG_BITS-1:0]   tx_tag,
  input  logic [2:0][ADDR_BITS-1:0]  tx_address,
  output logic [2:0]                 tx_grant,
  input  logic                       tx_data_valid,
  output logic                       tx_data_ready,
  input  flit_t                      tx_data,

  // Packets received, whole and in sequence
  output logic                       up_valid,
  output logic                       up_first,
  output logic                       up_last,
  output flit_t                      up_flit,
  input  logic                       free_valid,
  input  traffic_class_e             free_class,
  input  logic [4:0]                 free_flits,

  // State
  output logic                       active,
  output logic [DOWN_COPIES-1:0]     link_down,
  output logic [COLD_COPIES-1:0]     cold_restart,
  output logic                       restart_flush,
  output logic [2:0]                 link_state,
  output logic                       link_epoch,
  output logic [31:0]                crc_errors,
  output logic [31:0]                replays,
  output logic [31:0]                retrains
);

  typedef enum logic [2:0] {
    LINK_DOWN     = 3'd0,
    LINK_TRAINING = 3'd1,
    LINK_STATUS   = 3'd2,
    LINK_ACTIVE   = 3'd3,
    LINK_RETRAIN  = 3'd4
  } link_state_e;

  // The state is also kept as registered flags, and every decision reads the flags. The encoded
  // state only feeds link_state, so no path from it fans out across the unit.
  link_state_e state;
  link_state_e state_next;
  logic        in_down;
  logic        in_status;
  logic        in_active;
  logic        in_training;
  logic        receiving;
  logic        next_down;
  logic        next_training;
  logic        next_retrain;
  logic        next_status;
  logic        next_active;
  logic        got_status;
  logic        cold_self;

  assign active     = in_active;
  assign link_state = state;

  // Register the physical layer's status before it reaches the state logic
  logic clock_alive;
  logic phy_up_seen;
  logic phy_lost_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clock_alive   <= 1'b0;
      phy_up_seen   <= 1'b0;
      phy_lost_seen <= 1'b0;
    end else begin
      clock_alive   <= rx_clock_alive;
      phy_up_seen   <= phy_up;
      phy_lost_seen <= phy_lost;
    end

  // Receiver
  logic                control_valid;
  // The far epoch and the CRC field of a control flit are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  flit_t               control_flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                header_valid;
  logic                crc_error;
  logic [SEQ_BITS-1:0] expected;
  logic [SEQ_BITS-1:0] last_accepted;
  logic                accepted;
  logic                nak_due;
  logic                nak_sent;
  logic                cold_start;
  logic                restarting;

  lnic_link_rx #(.WINDOW(WINDOW)) receiver (
    .clk           (clk),
    .rst_n         (rst_n),
    .receiving     (receiving),
    .active        (active),
    .cold_start    (cold_start),
    .rx_flit_valid (rx_flit_valid),
    .rx_flit       (rx_flit),
    .control_valid (control_valid),
    .control_flit  (control_flit),
    .header_valid  (header_valid),
    .crc_error     (crc_error),
    .expected      (expected),
    .last_accepted (last_accepted),
    .accepted      (accepted),
    .nak_due       (nak_due),
    .nak_sent      (nak_sent),
    .up_valid      (up_valid),
    .up_first      (up_first),
    .up_last       (up_last),
    .up_flit       (up_flit)
  );

  // Decode control flits
  flit_type_e          control_kind;
  logic                far_cold;
  logic [SEQ_BITS-1:0] far_next;
  logic [SEQ_BITS-1:0] far_expected;
  logic                is_status;
  logic                is_ack;
  logic                is_nak;
  logic                is_credit;
  logic                take_control;

  assign control_kind = flit_type_e'(control_flit[127:124]);
  assign far_cold     = control_flit[123];
  assign far_next     = control_flit[122:112];
  assign far_expected = control_flit[111:101];
  assign is_status    = control_valid && control_kind == FLIT_STATUS;
  assign is_ack       = control_valid && control_kind == FLIT_ACK;
  assign is_nak       = control_valid && control_kind == FLIT_NAK;
  assign is_credit    = control_valid && control_kind == FLIT_CREDIT;

  // Acks, naks and credit updates count once the far status is applied
  assign take_control = in_active || (in_status && got_status);

  // Register acks and naks with the sequence number they free up to, to keep the adder off the
  // window check
  logic                ack_event;
  logic                nak_event;
  logic                status_arrived;
  logic [SEQ_BITS-1:0] release_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack_event <= 1'b0;
      nak_event <= 1'b0;
    end else begin
      ack_event <= is_ack && take_control && !cold_start;
      nak_event <= is_nak && take_control && !cold_start;
    end

  // Load the far expected number when a status arrives, so in the cycle of a warm start
  // release_seq already holds the point that the transmitter releases to
  always_ff @(posedge clk)
    if (status_arrived)
      release_seq <= far_expected;
    else
      release_seq <= is_ack ? control_flit[123:113] + 1'b1 : control_flit[123:113];

  // Far status, checked in the cycle it arrives
  logic                   status_seen;
  logic                   status_failed;
  logic [SEQ_BITS-1:0]    status_expected;
  logic [CREDIT_BITS-1:0] status_posted_limit;
  logic [CREDIT_BITS-1:0] status_nonposted_limit;

  // Transmitter
  logic                tx_idle;
  logic                window_error;
  logic                progress;
  logic                replay_started;
  logic [SEQ_BITS-1:0] oldest;
  logic [SEQ_BITS-1:0] next_seq;
  logic                warm_start;
  logic                announce;

  lnic_link_tx #(
    .WINDOW               (WINDOW),
    .REPLAY_TIMEOUT       (REPLAY_TIMEOUT),
    .POSTED_CAPACITY      (POSTED_CAPACITY),
    .NONPOSTED_CAPACITY   (NONPOSTED_CAPACITY),
    .COMPLETION_CAPACITY  (COMPLETION_CAPACITY),
    .UNLIMITED_COMPLETION (UNLIMITED_COMPLETION)
  ) transmitter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sending             (receiving),
    .active              (active),
    .status_phase        (in_status),
    .got_status          (got_status && receiving),
    .credit_hold         (restarting),
    .announce            (announce),
    .cold_start          (cold_start),
    .warm_start          (warm_start),
    .far_expected        (status_expected),
    .far_posted_limit    (status_posted_limit),
    .far_nonposted_limit (status_nonposted_limit),
    .status_cold         (cold_self),
    .status_epoch        (link_epoch),
    .idle                (tx_idle),
    .ack_valid           (ack_event),
    .nak_valid           (nak_event),
    .release_seq         (release_seq),
    .credit_valid        (is_credit && take_control),
    .credit_posted       (control_flit[123:112]),
    .credit_nonposted    (control_flit[111:100]),
    .credit_completion   (control_flit[99:88]),
    .credit_unlimited    (control_flit[87]),
    .window_error        (window_error),
    .progress            (progress),
    .replay_started      (replay_started),
    .oldest              (oldest),
    .next_seq            (next_seq),
    .expected            (expected),
    .last_accepted       (last_accepted),
    .accepted            (accepted),
    .nak_due             (nak_due),
    .nak_sent            (nak_sent),
    .free_valid          (free_valid),
    .free_class          (free_class),
    .free_flits          (free_flits),
    .tx_request          (tx_request),
    .tx_kind             (tx_kind),
    .tx_length           (tx_length),
    .tx_flits            (tx_flits),
    .tx_tag              (tx_tag),
    .tx_address          (tx_address),
    .tx_grant            (tx_grant),
    .tx_data_valid       (tx_data_valid),
    .tx_data_ready       (tx_data_ready),
    .tx_data             (tx_data),
    .tx_flit_valid       (tx_flit_valid),
    .tx_flit_ready       (tx_flit_ready),
    .tx_flit             (tx_flit)
  );

  // Status exchange. The far status is checked in the cycle it arrives and applied in the next.
  // Nothing moves the sequence numbers in between, because no packet, ack or nak is taken
  // before the far status.
  assign status_arrived = in_status && is_status && !got_status && !status_seen;

  // Decide the kind of restart as the status arrives and register it, so the state flags stay
  // out of the release and reset logic that follows a cold or warm start
  logic status_fresh;
  logic status_warm_ok;

  assign status_fresh   = cold_self || far_cold;
  assign status_warm_ok = (far_expected - oldest) <= (next_seq - oldest)
                       && (far_next - expected) <= SEQ_BITS'(WINDOW);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status_seen   <= 1'b0;
      cold_start    <= 1'b0;
      warm_start    <= 1'b0;
      status_failed <= 1'b0;
    end else begin
      status_seen   <= status_arrived;
      cold_start    <= status_arrived && next_status && status_fresh;
      warm_start    <= status_arrived && next_status && !status_fresh && status_warm_ok;
      status_failed <= status_arrived && next_status && !status_fresh && !status_warm_ok;
    end

  always_ff @(posedge clk)
    if (status_arrived) begin
      status_expected        <= far_expected;
      status_posted_limit    <= control_flit[100:89];
      status_nonposted_limit <= control_flit[88:77];
    end

  assign announce = cold_start || warm_start;

  // Events that end the status exchange or the active state
  logic far_proves_status;
  logic protocol_error;
  logic lost;
  logic retrain_wanted;
  logic unacknowledged;

  assign unacknowledged    = oldest != next_seq;
  assign far_proves_status = in_status && got_status && !restarting
                          && (is_ack || is_nak || is_credit || header_valid);
  assign lost              = receiving && !clock_alive;
  assign protocol_error    = status_failed
                          || (in_status && !got_status && (is_nak || header_valid))
                          || window_error;

  logic [$clog2(REPLAY_LIMIT+1)-1:0]  replay_run;
  logic [$clog2(RETRAIN_LIMIT+1)-1:0] retrain_run;

  // The far end repeats acks and credit updates while active, so a long silence means that it
  // has gone back to training. Training flits never reach this layer.
  logic [$clog2(SILENCE_TIMEOUT+1)-1:0] silence;
  logic                                 silent;

  assign silent = silence == ($clog2(SILENCE_TIMEOUT+1))'(SILENCE_TIMEOUT);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      silence <= '0;
    else if (!in_active || control_valid || header_valid)
      silence <= '0;
    else if (!silent)
      silence <= silence + 1'b1;

  assign retrain_wanted = (in_status && (phy_lost_seen || crc_error))
                       || (in_active && (phy_lost_seen || silent
                                         || replay_run == ($clog2(REPLAY_LIMIT+1))'(REPLAY_LIMIT)));

  // Link state
  logic [15:0] state_timer;
  logic [15:0] hold_timer;
  logic [7:0]  drain_timer;
  logic        drained;
  logic        go_down;
  logic        go_retrain;
  logic        in_retrain;
  logic        hold_done;
  logic        retrain_entered;

  assign go_down    = lost || protocol_error
                   || (in_training && state_timer == 16'(RETRAIN_TIMEOUT))
                   || (retrain_wanted && unacknowledged
                       && retrain_run == ($clog2(RETRAIN_LIMIT+1))'(RETRAIN_LIMIT));
  assign go_retrain = retrain_wanted || (in_status && state_timer == 16'(STATUS_TIMEOUT));
  assign drained    = drain_timer == 8'(DRAIN_CYCLES);
  assign hold_done  = hold_timer == 16'(TRAIN_HOLD);

  // Decide the next state from the flags. in_training covers TRAINING and RETRAIN, and
  // in_retrain only tells the two apart for link_state.
  assign next_down     = !in_down && go_down;
  assign next_training = in_down || (in_training && !go_down && !hold_done)
                      || (receiving && !go_down && go_retrain);
  assign next_retrain  = (in_retrain && !go_down && !hold_done) || (receiving && !go_down && go_retrain);
  assign next_status   = (in_training && !go_down && hold_done)
                      || (in_status && !go_down && !go_retrain && !far_proves_status);
  assign next_active   = (in_active && !go_down && !go_retrain)
                      || (in_status && !go_down && !go_retrain && far_proves_status);

  always_comb
    if (next_down)         state_next = LINK_DOWN;
    else if (next_status)  state_next = LINK_STATUS;
    else if (next_active)  state_next = LINK_ACTIVE;
    else if (next_retrain) state_next = LINK_RETRAIN;
    else                   state_next = LINK_TRAINING;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= LINK_DOWN;
      in_down     <= 1'b1;
      in_training <= 1'b0;
      in_retrain  <= 1'b0;
      in_status   <= 1'b0;
      in_active   <= 1'b0;
      receiving   <= 1'b0;
    end else begin
      state       <= state_next;
      in_down     <= next_down;
      in_training <= next_training;
      in_retrain  <= next_retrain;
      in_status   <= next_status;
      in_active   <= next_active;
      receiving   <= next_status || next_active;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      got_status      <= 1'b0;
      cold_self       <= 1'b1;
      link_epoch      <= 1'b0;
      state_timer     <= '0;
      hold_timer      <= '0;
      replay_run      <= '0;
      retrain_run     <= '0;
      train_start     <= 1'b0;
      retrain_entered <= 1'b0;
      crc_errors      <= '0;
      replays         <= '0;
      retrains        <= '0;
    end else begin
      train_start     <= 1'b0;
      retrain_entered <= 1'b0;

      if (crc_error)
        crc_errors <= crc_errors + 1'b1;
      if (replay_started)
        replays <= replays + 1'b1;

      // Count a retrain a cycle after it starts, to keep the decision off the counter enable
      if (retrain_entered)
        retrains <= retrains + 1'b1;

      if (progress) begin
        replay_run  <= '0;
        retrain_run <= '0;
      end else if (replay_started && replay_run != '1) begin
        replay_run <= replay_run + 1'b1;
      end

      if (state_timer != '1)
        state_timer <= state_timer + 1'b1;

      if (cold_start)
        retrain_run <= '0;

      // A DOWN ends the run of replays and retrains, so the warm restart after it starts afresh
      if (in_down) begin
        state_timer <= '0;
        hold_timer  <= '0;
        train_start <= 1'b1;
        replay_run  <= '0;
        retrain_run <= '0;
      end

      if (in_training) begin
        if (phy_up_seen && sweep_done && drained)
          hold_timer <= hold_timer + 1'b1;
        else
          hold_timer <= '0;
        if (!go_down && hold_done) begin
          got_status  <= 1'b0;
          state_timer <= '0;
        end
      end

      // Start the status timeout only once the cold restart has finished
      if (in_status && restarting)
        state_timer <= '0;

      if (receiving) begin
        if (announce)
          got_status <= 1'b1;
        if (status_failed)
          cold_self <= 1'b1;

        if (!go_down && go_retrain) begin
          state_timer     <= '0;
          hold_timer      <= '0;
          train_start     <= 1'b1;
          retrain_entered <= 1'b1;
          replay_run      <= '0;
          if (unacknowledged)
            retrain_run <= retrain_run + 1'b1;
        end else if (!go_down && far_proves_status) begin
          cold_self <= 1'b0;
        end
      end

      // Entering DOWN errors the outstanding reads and starts a new epoch
      if (next_down)
        link_epoch <= !link_epoch;
    end

  // Keep one flop per group of loads, because Yosys would otherwise merge the copies back into
  // one flop whose fanout spans the host link and the DMA engine
  logic down_next;

  assign down_next = cold_start || next_down;

  for (genvar i = 0; i < DOWN_COPIES; i++) begin : down_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) link_down[i] <= 1'b0;
      else        link_down[i] <= down_next;
  end

  for (genvar i = 0; i < COLD_COPIES; i++) begin : cold_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) cold_restart[i] <= 1'b0;
      else        cold_restart[i] <= cold_start;
  end

  // Hold ACTIVE and the posted path after a cold start until every unit reports its restart
  // work done. restart_done is not looked at for the first 31 cycles, because the units see
  // the cold restart several registers later and restart_done is still high from before.
  logic [4:0] restart_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restarting   <= 1'b0;
      restart_wait <= '0;
    end else if (cold_start) begin
      restarting   <= 1'b1;
      restart_wait <= '0;
    end else if (restarting) begin
      if (restart_wait != '1)
        restart_wait <= restart_wait + 1'b1;
      else if (restart_done)
        restarting <= 1'b0;
    end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart_flush <= 1'b0;
    else        restart_flush <= cold_start || restarting;

  // Let the last flits out before sending training
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_timer <= '0;
      tx_training <= 1'b0;
    end else begin
      if (receiving || !tx_idle)
        drain_timer <= '0;
      else if (!drained)
        drain_timer <= drain_timer + 1'b1;
      tx_training <= !receiving && drained;
    end

endmodule
