// Register bridge into a slow clock domain

module lnic_reg_bridge
  import lnic_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 64
) (
  input  logic          clk,
  input  logic          rst_n,

  // Register bus, core side
  input  logic          req_valid,
  output logic          req_ready,
  input  reg_request_t  req,
  output logic          rsp_valid,
  output reg_response_t rsp,

  // Far domain
  input  logic          far_clk,
  input  logic          far_rst_n,
  output logic          far_req_valid,
  output reg_request_t  far_req,
  input  logic          far_rsp_valid,
  input  reg_response_t far_rsp
);

  localparam int SEQUENCE_BITS = 4;

  typedef logic [SEQUENCE_BITS-1:0] sequence_t;

  // Reset the crossing flops of both sides whenever either side is in reset
  logic both_out_of_reset;
  logic link_rst_n;
  logic far_link_rst_n;
  logic far_view_n;
  logic far_up;

  assign both_out_of_reset = rst_n & far_rst_n;

  lnic_reset_sync core_link_reset (.clk(clk), .arst_n(both_out_of_reset), .rst_n(link_rst_n));
  lnic_reset_sync far_link_reset (.clk(far_clk), .arst_n(both_out_of_reset), .rst_n(far_link_rst_n));

  // See the far reset through a reset synchronizer and a level synchronizer
  lnic_reset_sync far_view (.clk(clk), .arst_n(both_out_of_reset), .rst_n(far_view_n));
  lnic_sync_bit far_up_sync (.clk(clk), .rst_n(rst_n), .d(far_view_n), .q(far_up));

  // Request toward the far side: a toggle and the request it announces
  logic         request_toggle;
  (* lnic_handshake_data *) sequence_t    request_sequence;
  (* lnic_handshake_data *) reg_request_t request_hold;
  logic         acknowledge_toggle;
  logic         acknowledge_at_core;
  logic         request_free;
  logic         issue;

  assign request_free = request_toggle == acknowledge_at_core;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)  request_toggle <= 1'b0;
    else if (issue)   request_toggle <= ~request_toggle;
  end

  lnic_sync_bit acknowledge_sync (
    .clk(clk), .rst_n(link_rst_n), .d(acknowledge_toggle), .q(acknowledge_at_core)
  );

  // Response back from the far side
  logic                          response_valid;
  logic [SEQUENCE_BITS+$bits(reg_response_t)-1:0] response_word;
  sequence_t                     response_sequence;
  reg_response_t                 response_value;

  assign response_sequence = response_word[SEQUENCE_BITS+$bits(reg_response_t)-1 -: SEQUENCE_BITS];
  assign response_value    = response_word[$bits(reg_response_t)-1:0];

  // Core state machine
  typedef enum logic [1:0] {IDLE, ISSUE, WAIT} state_e;

  state_e       state;
  sequence_t    current_sequence;
  reg_request_t pending_request;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] timer;
  logic      timed_out;

  assign req_ready = rst_n && state == IDLE && !rsp_valid;
  assign issue     = state == ISSUE && request_free && far_up;
  assign timed_out = timer == ($bits(timer))'(TIMEOUT_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      current_sequence <= '0;
      timer            <= '0;
      rsp_valid        <= 1'b0;
      rsp              <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (state != IDLE && !timed_out) timer <= timer + 1'b1;

      case (state)
        // Answer at once while the far side is in reset
        IDLE: if (req_valid && req_ready) begin
          current_sequence <= current_sequence + 1'b1;
          timer            <= '0;
          if (far_up) begin
            state <= ISSUE;
          end else begin
            rsp_valid <= 1'b1;
            rsp       <= {32'd0, ST_TIMEOUT};
          end
        end

        // Change the held request only once the far side has taken the previous one
        ISSUE: begin
          if (issue) begin
            state            <= WAIT;
          end else if (timed_out || !far_up) begin
            rsp_valid <= 1'b1;
            rsp       <= {32'd0, ST_TIMEOUT};
            state     <= IDLE;
          end
        end

        // Drop answers to requests that already timed out
        WAIT: begin
          if (response_valid && response_sequence == current_sequence) begin
            rsp_valid <= 1'b1;
            rsp       <= response_value;
            state     <= IDLE;
          end else if (timed_out || !far_up) begin
            rsp_valid <= 1'b1;
            rsp       <= {32'd0, ST_TIMEOUT};
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Hold the request payload, which the state and the toggle qualify
  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid && req_ready) pending_request <= req;
    if (issue) begin
      request_hold     <= pending_request;
      request_sequence <= current_sequence;
    end
  end

  // Far side: take a request when its toggle arrives
  logic      request_at_far;
  sequence_t far_sequence;

  lnic_sync_bit request_sync (
    .clk(far_clk), .rst_n(far_link_rst_n), .d(request_toggle), .q(request_at_far)
  );

  always_ff @(posedge far_clk or negedge far_link_rst_n) begin
    if (!far_link_rst_n) begin
      acknowledge_toggle <= 1'b0;
      far_req_valid      <= 1'b0;
      far_sequence       <= '0;
    end else begin
      far_req_valid <= 1'b0;
      if (request_at_far != acknowledge_toggle) begin
        acknowledge_toggle <= request_at_far;
        far_req_valid      <= 1'b1;
        far_sequence       <= request_sequence;
      end
    end
  end

  always_ff @(posedge far_clk) begin
    if (request_at_far != acknowledge_toggle) far_req <= request_hold;
  end

  // Far side: return the answer with the sequence number of its request
  logic                                      answer_valid;
  logic                                      answer_ready;
  logic [SEQUENCE_BITS+$bits(reg_response_t)-1:0] answer_word;

  // A newer answer replaces one still waiting for the crossing, because the core
  // has already given up on the older one
  always_ff @(posedge far_clk or negedge far_link_rst_n) begin
    if (!far_link_rst_n)    answer_valid <= 1'b0;
    else if (far_rsp_valid) answer_valid <= 1'b1;
    else if (answer_ready)  answer_valid <= 1'b0;
  end

  always_ff @(posedge far_clk) begin
    if (far_rsp_valid) answer_word <= {far_sequence, far_rsp};
  end

  lnic_handshake #(.WIDTH(SEQUENCE_BITS + $bits(reg_response_t))) response_crossing (
    .src_clk(far_clk), .src_rst_n(far_rst_n),
    .src_valid(answer_valid), .src_ready(answer_ready), .src_data(answer_word),
    .dst_clk(clk), .dst_rst_n(rst_n),
    .dst_valid(response_valid), .dst_data(response_word)
  );

endmodule
