// MAC transmit, core side

module lnic_mac_tx_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eth_tx_rst_n,

  // Frames from the transmit engine
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_first,
  input  logic        tx_last,
  input  logic [1:0]  tx_bytes,
  input  logic [2:0]  tx_set,
  input  logic [7:0]  tx_tag,
  input  logic        tx_resend,

  // Frame data and frame start records toward eth_tx
  output logic        data_valid,
  input  logic        data_ready,
  output logic [35:0] data_word,
  input  logic [9:0]  data_level,
  output logic        info_valid,
  input  logic        info_ready,
  output logic [11:0] info_word,

  // Transmit results from eth_tx
  input  logic        done_valid,
  output logic        done_ready,
  input  logic [33:0] done_word,

  output logic        txd_valid,
  output logic [7:0]  txd_tag,
  output logic [1:0]  txd_status,
  output logic [31:0] txd_timestamp,

  output logic        stat_tx_frame,
  output logic [10:0] stat_tx_bytes,
  output logic        stat_tx_error
);

  localparam int INFLIGHT_LOG2 = 5;
  localparam int INFLIGHT      = 1 << INFLIGHT_LOG2;

  // Track resets of the eth_tx side of the FIFOs
  logic path_rst_n;
  logic reset_seen;
  logic reset_pending;

  lnic_reset_sync path_reset (.clk(clk), .arst_n(rst_n & eth_tx_rst_n), .rst_n(path_rst_n));

  // Hold the flag until the reset has ended and been handled
  always_ff @(posedge clk or negedge path_rst_n) begin
    if (!path_rst_n)        reset_seen <= 1'b1;
    else if (reset_pending) reset_seen <= 1'b0;
  end

  lnic_sync_bit reset_seen_sync (.clk(clk), .rst_n(rst_n), .d(reset_seen), .q(reset_pending));

  // Frames accepted and not yet reported, oldest first, in block RAM
  (* ram_style = "block", no_rw_check *) logic [18:0] inflight_entry [INFLIGHT];
  logic [INFLIGHT_LOG2:0]   inflight_head;
  logic [INFLIGHT_LOG2:0]   inflight_tail;
  logic [INFLIGHT_LOG2:0]   inflight_count;
  logic [INFLIGHT_LOG2:0]   inflight_count_next;
  logic [INFLIGHT_LOG2+1:0] flush_remaining;
  logic                     inflight_push;
  logic                     inflight_pop;
  logic [18:0]              inflight_write_entry;
  logic [18:0]              inflight_head_entry;
  logic                     head_fresh;

  assign inflight_count_next = inflight_count + (INFLIGHT_LOG2+1)'(inflight_push)
                               - (INFLIGHT_LOG2+1)'(inflight_pop);

  // Register every word from the engine. tx_ready is a register that promises room for
  // the words still on their way, so a taken word is always written or dropped in the
  // next cycle and no ready goes back to the engine within a cycle.
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [1:0]  in_bytes;
  logic [2:0]  in_set;
  logic [7:0]  in_tag;
  logic        in_resend;

  always_ff @(posedge clk) begin
    in_data   <= tx_data;
    in_first  <= tx_first;
    in_last   <= tx_last;
    in_bytes  <= tx_bytes;
    in_set    <= tx_set;
    in_tag    <= tx_tag;
    in_resend <= tx_resend;
  end

  // Write the registered word into the FIFOs or drop the tail of a flushed frame
  logic        in_frame;
  logic        drop_mode;
  logic [7:0]  frame_tag;
  logic [10:0] frame_bytes;
  logic [2:0]  held_set;
  logic        held_resend;
  logic [2:0]  first_set;
  logic [7:0]  first_tag;
  logic        first_resend;

  assign data_valid = in_valid && !drop_mode;
  assign data_word  = {in_first, in_last, in_bytes, in_data};
  assign info_valid = in_valid && !drop_mode && in_last;
  assign info_word  = {first_resend, first_set, first_tag};

  // Take the frame fields from the first word
  assign first_set    = in_first ? in_set : held_set;
  assign first_tag    = in_first ? in_tag : frame_tag;
  assign first_resend = in_first ? in_resend : held_resend;

  assign inflight_push = in_valid && in_last;

  assign inflight_write_entry = {first_tag, frame_bytes + 11'd1 + 11'(in_bytes)};

  // Offer room for a word only while the data FIFO has room for three more words and the
  // list for two more frames, which covers the words taken in the two cycles before the
  // level and count catch up. The info FIFO holds no more records than the list, so it
  // never fills outside a reset.
  logic data_room;
  logic list_room;
  logic drop_next;
  logic tx_ready_next;

  assign data_room     = data_level < 10'd508;
  assign list_room     = inflight_count_next <= (INFLIGHT_LOG2+1)'(INFLIGHT - 3);
  assign drop_next     = drop_mode && !(in_valid && in_last);
  assign tx_ready_next = path_rst_n && !reset_seen && !reset_pending && data_ready && info_ready
                         && (drop_next || (data_room && list_room));

  // Read the head entry from its registered address. An entry read in the cycle of a pop,
  // or while it is written, is stale, so a pop waits until the next read.
  always_ff @(posedge clk) begin
    inflight_head_entry <= inflight_entry[inflight_head[INFLIGHT_LOG2-1:0]];
    if (inflight_push) inflight_entry[inflight_tail[INFLIGHT_LOG2-1:0]] <= inflight_write_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_fresh <= 1'b0;
    else        head_fresh <= !inflight_pop && !(inflight_push && inflight_count == '0);
  end

  // Report frames, flushed ones first
  logic flushing;

  assign flushing     = flush_remaining != '0 && inflight_count != '0 && head_fresh;
  assign done_ready   = rst_n && !flushing && !reset_pending && head_fresh;
  assign inflight_pop = flushing || (done_valid && done_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid        <= 1'b0;
      tx_ready        <= 1'b0;
      in_frame        <= 1'b0;
      drop_mode       <= 1'b0;
      frame_tag       <= '0;
      frame_bytes     <= '0;
      held_set        <= '0;
      held_resend     <= 1'b0;
      inflight_head   <= '0;
      inflight_tail   <= '0;
      inflight_count  <= '0;
      flush_remaining <= '0;
      txd_valid       <= 1'b0;
      txd_tag         <= '0;
      txd_status      <= '0;
      txd_timestamp   <= '0;
      stat_tx_frame   <= 1'b0;
      stat_tx_bytes   <= '0;
      stat_tx_error   <= 1'b0;
    end else begin
      in_valid <= tx_valid && tx_ready;
      tx_ready <= tx_ready_next;

      // Count bytes and frames as words are written
      if (in_valid) begin
        if (in_first) begin
          frame_tag   <= in_tag;
          held_set    <= in_set;
          held_resend <= in_resend;
        end
        frame_bytes <= in_last ? 11'd0 : frame_bytes + 11'd4;
        in_frame    <= !in_last;
        if (in_last) drop_mode <= 1'b0;
      end
      if (inflight_push) inflight_tail <= inflight_tail + 1'b1;
      if (inflight_pop)  inflight_head <= inflight_head + 1'b1;
      inflight_count <= inflight_count_next;

      // Mark every frame already accepted as lost to the reset
      if (reset_pending) begin
        flush_remaining <= (INFLIGHT_LOG2+2)'(inflight_count) - (INFLIGHT_LOG2+2)'(inflight_pop)
                           + (INFLIGHT_LOG2+2)'(inflight_push)
                           + (INFLIGHT_LOG2+2)'(in_frame && !(in_valid && in_last));
        if (in_frame && !(in_valid && in_last)) drop_mode <= 1'b1;
      end else if (flushing) begin
        flush_remaining <= flush_remaining - 1'b1;
      end

      // Send one result per pop
      txd_valid     <= inflight_pop;
      txd_tag       <= inflight_head_entry[18:11];
      txd_status    <= flushing ? 2'd2 : done_word[33:32];
      txd_timestamp <= flushing ? 32'd0 : done_word[31:0];
      stat_tx_frame <= inflight_pop && !flushing && done_word[33:32] == 2'd0;
      stat_tx_error <= inflight_pop && (flushing || done_word[33:32] == 2'd2);
      stat_tx_bytes <= inflight_head_entry[10:0];
    end
  end

endmodule
