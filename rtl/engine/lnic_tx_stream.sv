// Transmit buffer to MAC streamer

module lnic_tx_stream
  import lnic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     job_valid,
  output logic                     job_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BUF_ADDR_BITS-1:0] job_address,
  /* verilator lint_on UNUSEDSIGNAL */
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
  localparam int LINE_BITS  = BUF_ADDR_BITS - 4;

  typedef struct packed {
    logic [2:0]  set;
    logic [7:0]  tag;
    logic        resend;
    logic        csum_enable;
    logic [7:0]  high_at;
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
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_RUN,
    READ_FINISH
  } read_state_e;

  read_state_e          read_state;
  frame_info_t          info_in;
  logic [LINE_BITS-1:0] line_unit;
  logic [10:0]          length_less;
  logic [1:0]           last_bytes;
  logic [1:0]           last_lane;
  logic                 reading;
  logic [6:0]           lines_to_read;
  logic [6:0]           lines_to_write;
  logic [2:0]           read_wait;

  assign length_less = job_length - 11'd1;

  // FIFO space is held as a credit of free words, taken when a read is raised and given back when a word
  // leaves the FIFO. The return is registered, so that tx_ready reaches no adder.
  logic [9:0] fifo_credit;
  logic       credit_return;
  logic [2:0] line_words;
  logic       fifo_room;
  logic       fifo_fetch;

  assign line_words = (lines_to_read == '0) ? 3'(last_lane) + 3'd1 : 3'd4;
  assign fifo_room  = fifo_credit[9:2] != '0;

  // Reads go out at least four cycles apart. The buffer port has a fixed latency, so lines come back at
  // least four cycles apart too, and one line register drains each line before the next one lands.
  // The request is a register held until taken.
  logic read_raise;

  assign read_raise     = read_state == READ_RUN && reading && fifo_room && read_wait == '0 && !txb_rd_valid;
  assign txb_rd_address = {line_unit, 4'd0};
  assign job_ready      = running && read_state == READ_IDLE;

  // Line register, shifted down one word per write so that the word always leaves from bits 31:0
  logic [127:0] line;
  logic         line_active;
  logic [1:0]   line_lane;
  logic         last_line;
  logic         word_write;
  logic         word_last;
  logic [31:0]  word_data;
  logic [8:0]   fifo_write;

  assign word_write = line_active;
  assign word_last  = last_line && line_lane == last_lane;
  assign word_data  = line[31:0];

  // Next state of the line. The word is left as the shifted one when nothing moves, because it is not
  // written then, so it shares the LUT of the line's own input.
  logic         line_active_next;
  logic [1:0]   line_lane_next;
  logic         last_line_next;
  logic [31:0]  word_data_next;
  logic [8:0]   fifo_write_next;

  always_comb begin
    line_active_next = line_active;
    line_lane_next   = line_lane;
    last_line_next   = last_line;
    word_data_next   = txb_rd_data_valid ? txb_rd_data[31:0] : line[63:32];
    if (txb_rd_data_valid) begin
      line_active_next = 1'b1;
      line_lane_next   = '0;
      last_line_next   = lines_to_write == '0;
    end else if (word_write) begin
      line_lane_next = line_lane + 1'b1;
      if (line_lane == 2'd3 || word_last)
        line_active_next = 1'b0;
    end
  end

  assign fifo_write_next = fifo_write + 9'(word_write);

  // Checksum of one word: bytes before the start or past the end count as zero
  logic [5:0]  start_left;
  logic [1:0]  start_lane;
  logic        summing;
  logic [3:0]  byte_keep;
  logic [31:0] word_kept;
  logic [16:0] word_sum;
  logic [25:0] accumulator;
  logic [16:0] fold;
  logic [15:0] folded;
  logic [15:0] checksum;

  always_comb begin
    for (int i = 0; i < 4; i++)
      byte_keep[i] = word_write && info_in.csum_enable
                  && (summing || (start_left == '0 && 2'(i) >= start_lane))
                  && !(word_last && 2'(i) > last_bytes);
  end

  // Sum the masked word in pairs and add the pair sum straight into the accumulator
  always_comb begin
    for (int i = 0; i < 4; i++)
      word_kept[8*i +: 8] = byte_keep[i] ? word_data[8*i +: 8] : 8'd0;
  end

  // Pairs are summed first byte high, as seen from byte 0 of the frame
  assign word_sum = 17'({word_kept[7:0], word_kept[15:8]}) + 17'({word_kept[23:16], word_kept[31:24]});

  // Fold the accumulator as the record moves. The last word is in the accumulator by then.
  assign fold     = 17'(accumulator[15:0]) + 17'(accumulator[25:16]);
  assign folded   = fold[15:0] + 16'(fold[16]);

  // A sum taken from an odd start is the byte swap of the even-aligned sum
  assign checksum = start_lane[0] ? ~{folded[7:0], folded[15:8]} : ~folded;

  // Sender state
  frame_info_t send;
  logic [31:0] send_lanes;
  logic        send_full;
  logic        out_valid;
  logic        out_move;
  logic [34:0] fifo_out;

  // The fetched word moves to the output registers whenever they are free
  assign out_move = out_valid && (!tx_valid || tx_ready);

  // Reader sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state     <= READ_IDLE;
      reading        <= 1'b0;
      read_wait      <= '0;
      txb_rd_valid   <= 1'b0;
      fifo_credit    <= 10'(FIFO_WORDS);
      credit_return  <= 1'b0;
      line_active    <= 1'b0;
      line_lane      <= '0;
      last_line      <= 1'b0;
      fifo_write     <= '0;
      summing        <= 1'b0;
      job_done       <= 1'b0;
    end else begin
      job_done <= 1'b0;

      // Take a job
      if (job_valid && job_ready) begin
        reading    <= 1'b1;
        summing    <= 1'b0;
        read_state <= READ_RUN;
      end

      // Raise one line read and take its words from the credit, then count the gap from the cycle it is taken
      if (read_wait != '0)
        read_wait <= read_wait - 1'b1;
      if (read_raise) begin
        txb_rd_valid <= 1'b1;
        if (lines_to_read == '0)
          reading <= 1'b0;
      end
      if (txb_rd_valid && txb_rd_ready) begin
        txb_rd_valid <= 1'b0;
        read_wait    <= 3'(READ_GAP - 2);
      end
      credit_return <= fifo_fetch;
      fifo_credit   <= fifo_credit - (read_raise ? 10'(line_words) : 10'd0) + 10'(credit_return);

      // Land a line, then write it out one word per cycle while summing. The previous line may write its
      // last word in the landing cycle.
      line_active <= line_active_next;
      line_lane   <= line_lane_next;
      last_line   <= last_line_next;

      fifo_write <= fifo_write_next;
      if (word_write && start_left == '0)
        summing <= 1'b1;

      case (read_state)
        READ_RUN: begin
          if (word_write && word_last)
            read_state <= READ_FINISH;
        end

        // Hand the record to the sender once its frame is done
        READ_FINISH: begin
          if (!send_full) begin
            job_done   <= 1'b1;
            read_state <= READ_IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // Frame fields and line counts, loaded with each job
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      line_unit           <= job_address[BUF_ADDR_BITS-1:4];
      last_bytes          <= length_less[1:0];
      last_lane           <= length_less[3:2];
      lines_to_read       <= length_less[10:4];
      lines_to_write      <= length_less[10:4];
      start_left          <= job_csum_start[7:2];
      start_lane          <= job_csum_start[1:0];
      info_in.set         <= job_set;
      info_in.tag         <= job_tag;
      info_in.resend      <= job_resend;
      info_in.csum_enable <= job_csum_enable;
      info_in.high_at     <= job_csum_offset;
    end

    if (read_raise)
      lines_to_read <= lines_to_read - 1'b1;
    if (txb_rd_valid && txb_rd_ready)
      line_unit <= line_unit + 1'b1;
    if (txb_rd_data_valid)
      lines_to_write <= lines_to_write - 1'b1;
    if (word_write && start_left != '0)
      start_left <= start_left - 1'b1;
  end

  // Shift the line and sum without a reset, so that the clear of the accumulator can use the flop's own
  // synchronous reset instead of a LUT per bit
  always_ff @(posedge clk) begin
    if (txb_rd_data_valid)
      line <= txb_rd_data;
    else if (word_write)
      line[95:0] <= line[127:32];

    if (job_valid && job_ready)
      accumulator <= '0;
    else
      accumulator <= accumulator + 26'(word_sum);
  end

  // Word FIFO in one EBR: last mark, data, bytes in the last word minus one
  (* no_rw_check *) logic [34:0] fifo_memory [FIFO_WORDS];
  logic [8:0] fifo_read;
  logic [8:0] ready_limit;
  logic       record_move;

  // Write each word a cycle early, from the next state of the line, so that LUTs drive the RAM data inputs
  // and no hold buffer is needed. Only words of frames whose record has moved are read, so the early
  // write is never seen. The bytes field sits in the low bits, on the port A inputs.
  always_ff @(posedge clk) begin
    if (line_active_next)
      fifo_memory[fifo_write_next] <= {last_line_next && line_lane_next == last_lane, word_data_next, last_bytes};
  end

  always_ff @(posedge clk) begin
    if (fifo_fetch)
      fifo_out <= fifo_memory[fifo_read];
  end

  // Sender: words are fetched only for frames whose record has moved over. A frame is at most 380 words,
  // so the read pointer meets the limit only when every moved word is fetched. The record moves only while
  // the sender is empty, a cycle after the previous frame's last word has moved to the output registers,
  // so that tx_ready reaches nothing in the reader.
  assign record_move = read_state == READ_FINISH && !send_full;
  assign fifo_fetch  = fifo_read != ready_limit && (!out_valid || out_move);

  // Word count within the frame, and whether the previous word held the high checksum byte
  logic [8:0] out_word;
  logic       after_high;
  logic       high_word;
  logic       low_word;
  logic [1:0] low_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_full     <= 1'b0;
      ready_limit   <= '0;
      fifo_read     <= '0;
      out_valid     <= 1'b0;
      out_word      <= '0;
      after_high    <= 1'b0;
    end else begin
      if (record_move)
        send_full <= 1'b1;
      else if (out_move && fifo_out[34])
        send_full <= 1'b0;

      // The reader is between frames here, so its write pointer marks the end of this frame
      if (record_move)
        ready_limit <= fifo_write;

      if (fifo_fetch)
        fifo_read <= fifo_read + 1'b1;
      if (fifo_fetch)
        out_valid <= 1'b1;
      else if (out_move)
        out_valid <= 1'b0;

      if (out_move) begin
        out_word   <= fifo_out[34] ? 9'd0 : out_word + 1'b1;
        after_high <= high_word && !fifo_out[34];
      end
    end
  end

  // Lay the checksum out by lane, the high byte in lane high_at[1:0] and the low byte in the next lane
  always_ff @(posedge clk) begin
    if (record_move) begin
      send <= info_in;
      for (int i = 0; i < 4; i++)
        send_lanes[8*i +: 8] <= info_in.high_at[1:0] == 2'(i) ? checksum[15:8] : checksum[7:0];
    end
  end

  // Output word with the checksum laid over its two bytes. The low byte is in the next word when the high
  // byte is in lane 3.
  assign high_word = send.csum_enable && out_word == 9'(send.high_at[7:2]);
  assign low_lane  = send.high_at[1:0] + 2'd1;
  assign low_word  = send.csum_enable && (send.high_at[1:0] == 2'd3 ? after_high : high_word);

  logic [31:0] out_data;

  always_comb begin
    out_data = fifo_out[33:2];
    for (int i = 0; i < 4; i++)
      if ((high_word && send.high_at[1:0] == 2'(i)) || (low_word && low_lane == 2'(i)))
        out_data[8*i +: 8] = send_lanes[8*i +: 8];
  end

  // Output registers, so that no block RAM read or checksum lane reaches the MAC
  logic output_free;

  assign output_free = !tx_valid || tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_last  <= 1'b0;
    end else if (output_free) begin
      tx_valid <= out_valid;
      tx_first <= out_word == '0;
      tx_last  <= out_valid && fifo_out[34];
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      tx_data   <= out_data;
      tx_bytes  <= out_valid ? fifo_out[1:0] : 2'd0;
      tx_set    <= send.set;
      tx_tag    <= send.tag;
      tx_resend <= send.resend && out_word == '0;
    end
  end

endmodule
