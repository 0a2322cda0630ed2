// MAC receive, core side

module lnic_mac_rx_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eth_rx_rst_n,

  // Frame words from eth_rx
  input  logic        fifo_valid,
  output logic        fifo_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] fifo_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Start-of-frame times from eth_tx: {sequence, time}
  input  logic        stamp_valid,
  output logic        stamp_ready,
  input  logic [37:0] stamp_word,

  // Frames toward the receive engine
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic [1:0]  rx_bytes,
  output logic [3:0]  rx_status,
  output logic [31:0] rx_timestamp,

  output logic        stat_rx_frame,
  output logic [10:0] stat_rx_bytes,
  output logic        stat_rx_fcs_error
);

  localparam logic [1:0] KIND_DATA  = 2'b00;
  localparam logic [1:0] KIND_FIRST = 2'b01;
  localparam logic [1:0] KIND_END   = 2'b10;
  localparam logic [3:0] ABORTED    = 4'b0100;
  localparam int         STAMP_WAIT = 16;

  // Track resets of the eth_rx side of the FIFO
  logic path_rst_n;
  logic reset_seen;
  logic reset_pending;

  lnic_reset_sync path_reset (.clk(clk), .arst_n(rst_n & eth_rx_rst_n), .rst_n(path_rst_n));

  always_ff @(posedge clk or negedge path_rst_n) begin
    if (!path_rst_n)        reset_seen <= 1'b1;
    else if (reset_pending) reset_seen <= 1'b0;
  end

  lnic_sync_bit reset_seen_sync (.clk(clk), .rst_n(rst_n), .d(reset_seen), .q(reset_pending));

  // Decode the word at the FIFO head
  logic [1:0]  kind;
  logic [10:0] end_length;
  logic [5:0]  end_sequence;
  logic        end_no_stamp;
  logic        end_has_data;
  logic [1:0]  end_bytes;
  logic [3:0]  end_status;

  assign kind         = fifo_word[35:34];
  assign end_length   = fifo_word[26:16];
  assign end_sequence = fifo_word[13:8];
  assign end_no_stamp = fifo_word[7];
  assign end_has_data = fifo_word[6];
  assign end_bytes    = fifo_word[5:4];
  assign end_status   = fifo_word[3:0];

  // Match the start time by sequence number
  logic [5:0] stamp_distance;
  logic       stamp_match;
  logic       stamp_stale;
  logic [4:0] stamp_wait;
  logic       stamp_given_up;

  assign stamp_distance = end_sequence - stamp_word[37:32];
  assign stamp_match    = stamp_valid && stamp_distance == '0;
  assign stamp_stale    = stamp_valid && stamp_distance != '0 && !stamp_distance[5];
  assign stamp_given_up = (stamp_valid && stamp_distance[5]) || stamp_wait == 5'(STAMP_WAIT);

  // Frame word stage, then the output register slice
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_bytes;
  logic [3:0]  word_status;
  logic [31:0] word_timestamp;

  // Decide the step for this cycle
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_first;
  logic        frame_open;
  logic        out_free;
  logic        abort;
  logic        take_first;
  logic        take_data;
  logic        take_end;

  // Close a frame cut by an eth_rx reset only once the FIFO is empty, because the FIFO keeps
  // the words written before the reset. That reset comes alone only from a lost receive clock,
  // about 400 ns after the last write, so by then every word written is visible here. The
  // reset flag clears within six cycles of the reset's end, before a new frame can write.
  assign out_free   = !word_valid || word_ready;
  assign abort      = frame_open && out_free
                      && (reset_pending
                            && !fifo_valid
                          || (fifo_valid && kind == KIND_FIRST)
                          || (fifo_valid && kind == KIND_END && !end_has_data));
  assign take_first = !abort && !frame_open && fifo_valid && kind == KIND_FIRST;
  assign take_data  = !abort && fifo_valid && kind == KIND_DATA && out_free;
  assign take_end   = !abort && fifo_valid && kind == KIND_END && out_free
                      && (stamp_match || stamp_given_up || end_no_stamp);

  assign fifo_ready  = (take_first || take_data || take_end
                       || (fifo_valid && kind == 2'b11));
  assign stamp_ready = !abort && fifo_valid && kind == KIND_END && !end_no_stamp
                       && (stamp_match || stamp_stale) && (!stamp_match || out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid        <= 1'b0;
      held_first        <= 1'b0;
      frame_open        <= 1'b0;
      stamp_wait        <= '0;
      word_valid        <= 1'b0;
      word_first        <= 1'b0;
      word_last         <= 1'b0;
      word_bytes        <= '0;
      word_status       <= '0;
      stat_rx_frame     <= 1'b0;
      stat_rx_fcs_error <= 1'b0;
    end else begin
      stat_rx_frame     <= 1'b0;
      stat_rx_fcs_error <= 1'b0;
      if (word_valid && word_ready) word_valid <= 1'b0;

      // Close an open frame cut by a reset or a lost end word
      if (abort) begin
        word_valid  <= 1'b1;
        word_first  <= held_valid && held_first;
        word_last   <= 1'b1;
        word_bytes  <= held_valid ? 2'd3 : 2'd0;
        word_status <= ABORTED;
        held_valid  <= 1'b0;
        frame_open  <= 1'b0;
      end

      // Hold each data word until the next one shows whether it is the last
      if (take_first) begin
        held_valid <= 1'b1;
        held_first <= 1'b1;
        frame_open <= 1'b1;
      end

      if (take_data && frame_open) begin
        word_valid  <= held_valid;
        word_first  <= held_first;
        word_last   <= 1'b0;
        word_bytes  <= 2'd3;
        word_status <= '0;
        held_valid  <= 1'b1;
        held_first  <= 1'b0;
      end

      // Finish the frame with its status and start time
      if (fifo_valid && kind == KIND_END && !abort && !stamp_match
          && !stamp_stale && !stamp_given_up)
        stamp_wait <= stamp_wait + 1'b1;

      if (take_end) begin
        stamp_wait        <= '0;
        word_valid        <= 1'b1;
        word_first        <= held_valid ? held_first : 1'b1;
        word_last         <= 1'b1;
        word_bytes        <= held_valid ? end_bytes : 2'd0;
        word_status       <= end_status | ((!held_valid && end_has_data) ? ABORTED : 4'd0);
        held_valid        <= 1'b0;
        frame_open        <= 1'b0;
        stat_rx_frame     <= end_status == '0;
        stat_rx_fcs_error <= end_status[0];
      end
    end
  end

  // Hold the word data and the frame length, which their flags qualify
  always_ff @(posedge clk) begin
    if (take_first || (take_data && frame_open)) held_data <= fifo_word[31:0];
    if (take_end) stat_rx_bytes <= end_length;
  end

  // Load the word data on its own, without the domain reset, so the zero values map onto
  // the flip-flops' synchronous reset instead of a gate per bit
  always_ff @(posedge clk) begin
    if (abort || (take_data && frame_open) || take_end) begin
      word_data      <= (take_data || held_valid) ? held_data : 32'd0;
      word_timestamp <= (take_end && stamp_match) ? stamp_word[31:0] : 32'd0;
    end
  end

  // Output register slice. rx_ready only loads registers, and every output is a register.
  // A word that the stage hands over while the output is held waits in the skid register.
  logic        skid_valid;
  logic [71:0] skid_word;
  logic        word_move;
  logic        output_free;

  assign word_move   = word_valid && word_ready;
  assign output_free = !rx_valid || rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      word_ready <= 1'b0;
      rx_valid   <= 1'b0;
      rx_first   <= 1'b0;
      rx_last    <= 1'b0;
      rx_bytes   <= '0;
      rx_status  <= '0;
    end else begin
      if (output_free) begin
        rx_valid   <= skid_valid || word_move;
        skid_valid <= 1'b0;
        {rx_status, rx_bytes, rx_last, rx_first}
          <= skid_valid ? skid_word[71:64] : {word_status, word_bytes, word_last, word_first};
      end else if (word_move) begin
        skid_valid <= 1'b1;
      end
      word_ready <= output_free || (!skid_valid && !word_move);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_word <= {word_status, word_bytes, word_last, word_first, word_timestamp, word_data};
    if (output_free)
      {rx_timestamp, rx_data} <= skid_valid ? skid_word[63:0] : {word_timestamp, word_data};
  end

endmodule
