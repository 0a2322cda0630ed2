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

  // Frames accepted and not yet reported, oldest first, in LUT RAM read at the head
  (* ram_style = "distributed" *) logic [18:0] inflight_entry [INFLIGHT];
  logic [INFLIGHT_LOG2:0]   inflight_head;
  logic [INFLIGHT_LOG2:0]   inflight_head_next;
  logic [INFLIGHT_LOG2:0]   inflight_tail;
  logic [INFLIGHT_LOG2:0]   inflight_count;
  logic [INFLIGHT_LOG2:0]   flush_end;
  logic                     inflight_push;
  logic                     inflight_pop;
  logic [18:0]              inflight_write_entry;
  logic [18:0]              inflight_head_entry;

  assign inflight_count      = inflight_tail - inflight_head;
  assign inflight_head_next  = inflight_head + (INFLIGHT_LOG2+1)'(inflight_pop);

  // Input register slice of two slots. tx_ready is a register, and a word that arrives while
  // the head slot is held waits in the other one. Choose the head behind the slots, so the
  // data FIFO's block RAM inputs come from a LUT and need no hold buffers.
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_bytes;
  logic [2:0]  word_set;
  logic [7:0]  word_tag;
  logic        word_resend;
  logic        skid_valid;
  logic        head;
  logic [47:0] port_word;
  logic [47:0] slot_zero;
  logic [47:0] slot_one;
  logic        word_free;
  logic        arrive;

  assign arrive    = tx_valid && tx_ready;
  assign port_word = {tx_resend, tx_tag, tx_set, tx_bytes, tx_last, tx_first, tx_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      head       <= 1'b0;
      tx_ready   <= 1'b0;
    end else begin
      if (word_free) begin
        word_valid <= skid_valid || arrive;
        skid_valid <= 1'b0;
        head       <= head ^ skid_valid;
      end else if (arrive) begin
        skid_valid <= 1'b1;
      end
      tx_ready <= word_free || (!skid_valid && !arrive);
    end
  end

  // Load the spare slot while it is free, and the head slot as well when it is taken
  always_ff @(posedge clk) begin
    if (!skid_valid && (head || word_free))  slot_zero <= port_word;
    if (!skid_valid && (!head || word_free)) slot_one  <= port_word;
  end

  assign {word_resend, word_tag, word_set, word_bytes, word_last, word_first, word_data}
    = head ? slot_one : slot_zero;

  // Accept words into the FIFOs or drop the tail of a flushed frame
  logic        in_frame;
  logic        drop_mode;
  logic [7:0]  frame_tag;
  logic [10:0] frame_bytes;
  logic        accept_new;
  logic        accept;
  logic [2:0]  held_set;
  logic        held_resend;
  logic [2:0]  first_set;
  logic [7:0]  first_tag;
  logic        first_resend;

  // Take a new frame only while fewer than INFLIGHT - 1 are listed, without a carry chain
  logic list_open;

  assign list_open  = !inflight_count[INFLIGHT_LOG2] && !(&inflight_count[INFLIGHT_LOG2-1:0]);
  assign accept_new = path_rst_n && !reset_seen && !reset_pending && data_ready && info_ready
                      && (in_frame || list_open);
  assign accept     = word_valid && (drop_mode || accept_new);
  assign word_free  = !word_valid || accept;

  assign data_valid = word_valid && accept_new && !drop_mode;
  assign data_word  = {word_first, word_last, word_bytes, word_data};
  assign info_valid = word_valid && accept_new && !drop_mode && word_last;
  assign info_word  = {first_resend, first_set, first_tag};

  // Take the frame fields from the first word
  assign first_set    = word_first ? word_set : held_set;
  assign first_tag    = word_first ? word_tag : frame_tag;
  assign first_resend = word_first ? word_resend : held_resend;

  assign inflight_push = accept && word_last;

  assign inflight_write_entry = {first_tag, frame_bytes + 11'd1 + 11'(word_bytes)};

  // An entry is never read in the cycle it is written, because a result or a flush needs a
  // listed frame
  always_ff @(posedge clk) begin
    if (inflight_push) inflight_entry[inflight_tail[INFLIGHT_LOG2-1:0]] <= inflight_write_entry;
  end

  assign inflight_head_entry = inflight_entry[inflight_head[INFLIGHT_LOG2-1:0]];

  // Report frames, flushed ones first. Every entry ahead of flush_end is lost to the reset.
  // Outside a flush flush_end follows the head.
  logic flushing;

  assign flushing     = flush_end != inflight_head && inflight_count != '0;
  assign done_ready   = !flushing && !reset_pending;
  assign inflight_pop = flushing || (done_valid && done_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame        <= 1'b0;
      drop_mode       <= 1'b0;
      frame_bytes     <= '0;
      inflight_head   <= '0;
      inflight_tail   <= '0;
      flush_end       <= '0;
      txd_valid       <= 1'b0;
      txd_status      <= '0;
      stat_tx_frame   <= 1'b0;
      stat_tx_error   <= 1'b0;
    end else begin
      // Count bytes and frames as words are taken
      if (accept) begin
        frame_bytes <= word_last ? 11'd0 : frame_bytes + 11'd4;
        in_frame    <= !word_last;
        if (word_last) drop_mode <= 1'b0;
      end
      if (inflight_push) inflight_tail <= inflight_tail + 1'b1;
      inflight_head <= inflight_head_next;

      // Mark every frame already accepted as lost to the reset, with the cut frame counted
      // before its last word arrives
      if (reset_pending) begin
        flush_end <= inflight_tail + (INFLIGHT_LOG2+1)'(inflight_push)
                     + (INFLIGHT_LOG2+1)'(in_frame && !(accept && word_last));
        if (in_frame && !(accept && word_last)) drop_mode <= 1'b1;
      end else if (flush_end == inflight_head) begin
        flush_end <= inflight_head_next;
      end

      // Send one result per cycle
      txd_valid     <= inflight_pop;
      txd_status    <= flushing ? 2'd2 : done_word[33:32];
      stat_tx_frame <= inflight_pop && !flushing && done_word[33:32] == 2'd0;
      stat_tx_error <= inflight_pop && (flushing || done_word[33:32] == 2'd2);
    end
  end

  // Keep the frame fields of the first word, which every later word of the frame uses
  always_ff @(posedge clk) begin
    if (accept && word_first) begin
      frame_tag   <= word_tag;
      held_set    <= word_set;
      held_resend <= word_resend;
    end
  end

  // Pass the tag and length of each result, which txd_valid and the frame strobes qualify
  always_ff @(posedge clk) begin
    txd_tag       <= inflight_head_entry[18:11];
    stat_tx_bytes <= inflight_head_entry[10:0];
  end

  // Keep the time apart from the domain reset, so its zero value maps onto the flip-flops'
  // synchronous reset. Flushed and gated frames report zero.
  always_ff @(posedge clk) begin
    txd_timestamp <= (flushing || done_word[33:32] == 2'd1) ? 32'd0 : done_word[31:0];
  end

endmodule
