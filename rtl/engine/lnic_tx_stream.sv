// Transmit buffer to MAC streamer

module lnic_tx_stream
  import lnic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     job_valid,
  output logic                     job_ready,
  input  logic [BUF_ADDR_BITS-1:0] job_address,
  input  logic [10:0]              job_length,
  input  logic                     job_csum_enable,
  input  logic [7:0]               job_csum_start,
  input  logic [7:0]               job_csum_offset,
  input  logic [2:0]               job_set,
  input  logic [7:0]               job_tag,
  input  logic                     job_resend,
  output logic                     job_done,

  output logic                     txb_rd_valid,
  input  logic                     txb_rd_ready,
  output logic [BUF_ADDR_BITS-1:0] txb_rd_address,
  input  logic [127:0]             txb_rd_data,
  input  logic                     txb_rd_data_valid,

  output logic                     tx_valid,
  input  logic                     tx_ready,
  output logic [31:0]              tx_data,
  output logic                     tx_first,
  output logic                     tx_last,
  output logic [1:0]               tx_bytes,
  output logic [2:0]               tx_set,
  output logic [7:0]               tx_tag,
  output logic                     tx_resend
);

  localparam int FIFO_WORDS = 512;
  localparam int READ_GAP   = 4;

  typedef struct packed {
    logic [2:0]  set;
    logic [7:0]  tag;
    logic        resend;
    logic        csum_enable;
    logic [7:0]  high_at;
    logic [8:0]  low_at;
    logic [15:0] checksum;
  } frame_info_t;

  // Accept nothing in the cycle that leaves reset. Keep a copy per instance, because Yosys would otherwise
  // merge this flop with every other one of its kind and place the copy far away.
  logic running;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // Reader state
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_RUN,
    READ_SETTLE,
    READ_DRAIN,
    READ_FOLD,
    READ_FINISH
  } read_state_e;

  read_state_e              read_state;
  logic [BUF_ADDR_BITS-1:0] line_address;
  logic [1:0]               last_bytes;
  logic [7:0]               csum_start;
  frame_info_t              info_in;
  logic [8:0]               words_to_reserve;
  logic [8:0]               words_to_write;
  logic [8:0]               word_index;
  logic [2:0]               read_wait;

  // Word FIFO pointers: reserve moves at read issue, write at unpack, read at send
  logic [9:0] fifo_reserve;
  logic [9:0] fifo_write;
  logic [9:0] fifo_read;
  logic [8:0] line_words;
  logic       fifo_room;

  assign line_words = (words_to_reserve > 9'd4) ? 9'd4 : words_to_reserve;
  assign fifo_room  = 10'(fifo_reserve - fifo_read) <= 10'(FIFO_WORDS - 4);

  // Reads go out at least four cycles apart. The buffer port has a fixed latency, so lines come back at
  // least four cycles apart too, and one line register drains each line before the next one lands.
  // The request is a register held until taken, and its words are reserved when it is raised.
  logic read_raise;

  assign read_raise     = read_state == READ_RUN && words_to_reserve != '0 && fifo_room && read_wait == '0
                       && !txb_rd_valid;
  assign txb_rd_address = line_address;
  assign job_ready      = running && read_state == READ_IDLE;

  // Line register
  logic [127:0] line;
  logic [2:0]   line_left;
  logic [1:0]   line_lane;
  logic         word_write;
  logic [31:0]  word_data;
  logic         word_last;
  logic [8:0]   words_after_write;

  assign word_write        = line_left != '0;
  assign word_last         = words_to_write == 9'd1;
  assign words_after_write = words_to_write - 9'(word_write);

  always_comb begin
    case (line_lane)
      2'd0:    word_data = line[31:0];
      2'd1:    word_data = line[63:32];
      2'd2:    word_data = line[95:64];
      default: word_data = line[127:96];
    endcase
  end

  // Checksum of one word: bytes before the start or past the end count as zero
  logic        past_start_word;
  logic        at_start_word;
  logic [3:0]  byte_keep;
  logic [31:0] word_q;
  logic [3:0]  word_keep_q;
  logic [31:0] word_kept;
  logic [16:0] word_sum;
  logic [16:0] word_sum_q;
  logic [25:0] accumulator;
  logic [16:0] fold;
  logic [15:0] folded;

  assign past_start_word = word_index > 9'(csum_start[7:2]);
  assign at_start_word   = word_index == 9'(csum_start[7:2]);

  always_comb begin
    for (int i = 0; i < 4; i++)
      byte_keep[i] = word_write && info_in.csum_enable
                  && (past_start_word || (at_start_word && 2'(i) >= csum_start[1:0]))
                  && !(word_last && 2'(i) > last_bytes);
  end

  // Sum in three registered steps: masked word, pair sum, accumulator
  always_comb begin
    for (int i = 0; i < 4; i++)
      word_kept[8*i +: 8] = word_keep_q[i] ? word_q[8*i +: 8] : 8'd0;
  end

  // Pairs are summed first byte high, as seen from byte 0 of the frame
  assign word_sum = 17'({word_kept[7:0], word_kept[15:8]}) + 17'({word_kept[23:16], word_kept[31:24]});
  assign folded   = fold[15:0] + 16'(fold[16]);

  // Sender state
  frame_info_t send;
  logic        send_full;
  logic        send_free;
  logic        out_valid;
  logic        out_take;
  logic [8:0]  out_word;
  logic [34:0] fifo_out;

  assign out_take  = tx_valid && tx_ready;
  assign send_free = !send_full || (out_take && tx_last);

  // Reader sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state       <= READ_IDLE;
      line_address     <= '0;
      last_bytes       <= '0;
      csum_start       <= '0;
      info_in          <= '0;
      words_to_reserve <= '0;
      words_to_write   <= '0;
      word_index       <= '0;
      read_wait        <= '0;
      txb_rd_valid     <= 1'b0;
      fifo_reserve     <= '0;
      fifo_write       <= '0;
      line             <= '0;
      line_left        <= '0;
      line_lane        <= '0;
      word_q           <= '0;
      word_keep_q      <= '0;
      word_sum_q       <= '0;
      accumulator      <= '0;
      fold             <= '0;
      job_done         <= 1'b0;
    end else begin
      job_done <= 1'b0;

      // Take a job
      if (job_valid && job_ready) begin
        line_address        <= job_address;
        last_bytes          <= 2'(job_length - 11'd1);
        csum_start          <= job_csum_start;
        info_in.set         <= job_set;
        info_in.tag         <= job_tag;
        info_in.resend      <= job_resend;
        info_in.csum_enable <= job_csum_enable;
        info_in.high_at     <= job_csum_offset;
        info_in.low_at      <= 9'(job_csum_offset) + 9'd1;
        words_to_reserve    <= 9'((job_length + 11'd3) >> 2);
        words_to_write      <= 9'((job_length + 11'd3) >> 2);
        word_index          <= '0;
        read_state          <= READ_RUN;
      end

      // Raise one line read and reserve its words, then count the gap from the cycle it is taken
      if (read_wait != '0)
        read_wait <= read_wait - 1'b1;
      if (read_raise) begin
        txb_rd_valid     <= 1'b1;
        words_to_reserve <= words_to_reserve - line_words;
        fifo_reserve     <= fifo_reserve + 10'(line_words);
      end
      if (txb_rd_valid && txb_rd_ready) begin
        txb_rd_valid <= 1'b0;
        line_address <= line_address + BUF_ADDR_BITS'(16);
        read_wait    <= 3'(READ_GAP - 2);
      end

      // Land a line, then write it out one word per cycle while summing. The previous line may write its
      // last word in the landing cycle, so the count is taken after that write.
      if (txb_rd_data_valid) begin
        line      <= txb_rd_data;
        line_left <= (words_after_write > 9'd4) ? 3'd4 : 3'(words_after_write);
        line_lane <= '0;
      end else if (word_write) begin
        line_left <= line_left - 1'b1;
        line_lane <= line_lane + 1'b1;
      end

      if (word_write) begin
        fifo_write     <= fifo_write + 1'b1;
        word_index     <= word_index + 1'b1;
        words_to_write <= words_to_write - 1'b1;
      end

      // Keep each adder a plain two-input sum so that it maps onto the carry chain
      word_q      <= word_data;
      word_keep_q <= byte_keep;
      word_sum_q  <= word_sum;
      accumulator <= (job_valid && job_ready) ? 26'd0 : accumulator + 26'(word_sum_q);

      case (read_state)
        READ_RUN: begin
          if (word_write && word_last)
            read_state <= READ_SETTLE;
        end

        // Let the last word pass the two sum registers
        READ_SETTLE: read_state <= READ_DRAIN;
        READ_DRAIN:  read_state <= READ_FOLD;

        READ_FOLD: begin
          fold       <= 17'(accumulator[15:0]) + 17'(accumulator[25:16]);
          read_state <= READ_FINISH;
        end

        // Hand the record to the sender once its frame is done
        READ_FINISH: begin
          if (send_free) begin
            job_done   <= 1'b1;
            read_state <= READ_IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // Word FIFO in one EBR: data, last mark, bytes in the last word minus one
  (* no_rw_check *) logic [34:0] fifo_memory [FIFO_WORDS];
  logic        fifo_fetch;
  logic [9:0]  ready_limit;
  logic        record_move;

  always_ff @(posedge clk) begin
    if (word_write)
      fifo_memory[fifo_write[8:0]] <= {word_last, last_bytes, word_data};
  end

  always_ff @(posedge clk) begin
    if (fifo_fetch)
      fifo_out <= fifo_memory[fifo_read[8:0]];
  end

  // Sender: words are fetched only for frames whose record has moved over
  assign record_move = read_state == READ_FINISH && send_free;
  assign fifo_fetch  = fifo_read != ready_limit && (!out_valid || out_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send        <= '0;
      send_full   <= 1'b0;
      ready_limit <= '0;
      fifo_read   <= '0;
      out_valid   <= 1'b0;
      out_word    <= '0;
    end else begin
      // A sum taken from an odd start is the byte swap of the even-aligned sum
      if (record_move) begin
        send          <= info_in;
        send.checksum <= csum_start[0] ? ~{folded[7:0], folded[15:8]} : ~folded;
      end

      if (record_move)
        send_full <= 1'b1;
      else if (out_take && tx_last)
        send_full <= 1'b0;

      // The reader is between frames here, so its write pointer marks the end of this frame
      if (record_move)
        ready_limit <= fifo_write;

      if (fifo_fetch)
        fifo_read <= fifo_read + 1'b1;
      if (fifo_fetch)
        out_valid <= 1'b1;
      else if (out_take)
        out_valid <= 1'b0;

      if (out_take)
        out_word <= tx_last ? 9'd0 : out_word + 1'b1;
    end
  end

  // Output word with the checksum laid over its two bytes
  logic high_word;
  logic low_word;

  assign high_word = send.csum_enable && out_word == 9'(send.high_at[7:2]);
  assign low_word  = send.csum_enable && out_word == 9'(send.low_at[8:2]);

  always_comb begin
    tx_data = fifo_out[31:0];
    for (int i = 0; i < 4; i++) begin
      if (high_word && send.high_at[1:0] == 2'(i))
        tx_data[8*i +: 8] = send.checksum[15:8];
      if (low_word && send.low_at[1:0] == 2'(i))
        tx_data[8*i +: 8] = send.checksum[7:0];
    end
  end

  assign tx_valid  = out_valid;
  assign tx_first  = out_word == '0;
  assign tx_last   = out_valid && fifo_out[34];
  assign tx_bytes  = out_valid ? fifo_out[33:32] : 2'd0;
  assign tx_set    = send.set;
  assign tx_tag    = send.tag;
  assign tx_resend = send.resend && tx_first;

endmodule
