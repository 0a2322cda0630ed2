// Link transmit gearbox feed

module lnic_link_phy_tx
  import lnic_pkg::*;
  import lnic_link_phy_pkg::*;
(
  input  logic       link_tx_clk,
  input  logic       link_tx_rst_n,

  input  logic       training,
  input  logic       flit_valid,
  output logic       flit_ready,
  input  flit_t      flit,

  output lane_word_t data_word [DATA_LANES],
  output lane_word_t frame_word
);

  typedef logic [$clog2(SKIP_INTERVAL)-1:0] skip_count_t;

  logic                 second_word;
  logic [HALF_BITS-1:0] upper;
  logic                 upper_filler;
  skip_count_t          since_skip;
  logic                 skip_due;
  logic                 send_training;
  logic                 send_skip;
  flit_t                next_flit;

  assign skip_due = since_skip == skip_count_t'(SKIP_INTERVAL - 1);

  // Choose the flit: offered data, training, a due skip, or idle
  always_comb begin
    if (flit_ready)         next_flit = flit;
    else if (send_training) next_flit = TRAIN_FLIT;
    else if (send_skip)     next_flit = SKIP_FLIT;
    else                    next_flit = IDLE_FLIT;
  end

  // Keep the upper half out of the reset net. It loads in every cycle, because only the load
  // in the first-word cycle is ever sent, and an enable would add a gate in front of 64 flops.
  always_ff @(posedge link_tx_clk) upper <= next_flit[FLIT_BITS-1:HALF_BITS];

  // The reset leaves send_training set, so training goes out from the first cycle
  always_ff @(posedge link_tx_clk or negedge link_tx_rst_n) begin
    if (!link_tx_rst_n) begin
      second_word   <= 1'b0;
      upper_filler  <= 1'b1;
      since_skip    <= '0;
      send_training <= 1'b1;
      send_skip     <= 1'b0;
      flit_ready    <= 1'b0;
      frame_word    <= MARKER_FIRST;
      for (int lane = 0; lane < DATA_LANES; lane++) data_word[lane] <= '0;
    end else begin
      second_word <= !second_word;

      if (!second_word) begin
        // Send the lower half straight from the FIFO output and keep the upper half. The FIFO
        // moves on to the next flit at the end of this cycle.
        for (int lane = 0; lane < DATA_LANES; lane++)
          data_word[lane] <= lane_word(next_flit[HALF_BITS-1:0], lane);
        frame_word   <= MARKER_FIRST;
        upper_filler <= !flit_ready;
        flit_ready   <= 1'b0;

        // Count flits since the last skip
        if (send_training || send_skip) since_skip <= '0;
        else                            since_skip <= since_skip + 1'b1;
      end else begin
        for (int lane = 0; lane < DATA_LANES; lane++)
          data_word[lane] <= lane_word(upper, lane);
        frame_word <= upper_filler ? MARKER_FILLER : MARKER_SECOND;

        // Decide in the second-word cycle, so every select and the ready are registers in the
        // first. A flit that reaches the FIFO output only in the first-word cycle waits for the
        // next flit slot.
        send_training <= training;
        send_skip     <= !training && skip_due;
        flit_ready    <= !training && !skip_due && flit_valid;
      end
    end
  end

endmodule
