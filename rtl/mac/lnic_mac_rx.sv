// MAC receiver, eth_rx side

module lnic_mac_rx #(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sequence_rst_n,
  input  logic        enable,

  // Samples from the I/O cells: {control, data} at the rising and falling edge
  input  logic [4:0]  rise,
  input  logic [4:0]  fall,

  // Frame words toward the core
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_word,
  input  logic [FIFO_DEPTH_LOG2:0] fifo_level,

  // Start-of-frame event for the timestamp
  input  logic        stamp_full,
  output logic        start_valid,
  output logic [5:0]  start_sequence
);

  localparam int MAX_FRAME = 1522;
  localparam int MAX_DATA  = MAX_FRAME - 4;

  localparam logic [1:0] KIND_DATA  = 2'b00;
  localparam logic [1:0] KIND_FIRST = 2'b01;
  localparam logic [1:0] KIND_END   = 2'b10;

  // Register the samples and keep the previous falling-edge nibble
  logic [4:0] rise_q, fall_q, fall_prev;

  // Reset only the control bits, because the data nibbles count only while control is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q[4]    <= 1'b0;
      fall_q[4]    <= 1'b0;
      fall_prev[4] <= 1'b0;
    end else begin
      rise_q[4]    <= rise[4];
      fall_q[4]    <= fall[4];
      fall_prev[4] <= fall_q[4];
    end
  end

  always_ff @(posedge clk) begin
    rise_q[3:0]    <= rise[3:0];
    fall_q[3:0]    <= fall[3:0];
    fall_prev[3:0] <= fall_q[3:0];
  end

  // Form bytes in both nibble alignments
  logic [7:0] byte_aligned, byte_shifted;
  logic       valid_aligned, valid_shifted;
  logic       error_aligned, error_shifted;

  assign byte_aligned  = {fall_q[3:0], rise_q[3:0]};
  assign valid_aligned = rise_q[4];
  assign error_aligned = rise_q[4] ^ fall_q[4];
  assign byte_shifted  = {rise_q[3:0], fall_prev[3:0]};
  assign valid_shifted = fall_prev[4];
  assign error_shifted = fall_prev[4] ^ rise_q[4];

  // Remember whether the previous byte was a preamble byte
  logic preamble_aligned, preamble_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_aligned <= 1'b0;
      preamble_shifted <= 1'b0;
    end else begin
      preamble_aligned <= valid_aligned && byte_aligned == 8'h55;
      preamble_shifted <= valid_shifted && byte_shifted == 8'h55;
    end
  end

  logic start_aligned, start_shifted;

  assign start_aligned = enable && valid_aligned && byte_aligned == 8'hD5 && preamble_aligned;
  assign start_shifted = enable && valid_shifted && byte_shifted == 8'hD5 && preamble_shifted;

  typedef enum logic [2:0] {WAIT_IDLE, HUNT, START, FRAME, FLUSH, FINISH} state_e;

  state_e      state;
  logic        shifted;
  logic [7:0]  rx_byte;
  logic        rx_dv;
  logic        rx_er;

  // Register the byte of the chosen alignment, so the frame logic starts from flops. The
  // START cycle after the delimiter lets the first data byte through this stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rx_dv <= shifted ? valid_shifted : valid_aligned;
      rx_er <= shifted ? error_shifted : error_aligned;
    end
  end

  always_ff @(posedge clk) begin
    rx_byte <= shifted ? byte_shifted : byte_aligned;
  end

  // Frame state
  logic [31:0] delay_line;
  logic [1:0]  delay_count;
  logic        delay_full;
  // Byte 3 of pack is written but never read, because a full word takes the leaving byte
  // and a partial one clears that byte
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] pack;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  pack_count;
  logic        pack_first;
  logic        wrote_data;
  logic [10:0] data_length;
  logic        data_full;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        bad_symbol;
  logic        overflow;
  logic        no_stamp;
  logic        too_long;
  logic [5:0]  sequence_number;

  lnic_mac_crc32 crc_step (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  // Number stamped frame starts on a reset that an eth_rx reset leaves alone, so stamps
  // already on their way never match a later frame. A frame without a stamp takes no number,
  // so the at most 32 stamps that wait for the core stay within 32 numbers of each other. The number
  // steps with the start event, which therefore carries the number after the step.
  assign start_sequence = sequence_number + 1'b1;

  always_ff @(posedge clk or negedge sequence_rst_n) begin
    if (!sequence_rst_n)  sequence_number <= '0;
    else if (start_valid) sequence_number <= start_sequence;
  end

  // Keep room for the end word of the frame in progress. The flag is registered from the
  // level, which lags the registered write by two cycles, so three more words are held back.
  logic room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) room <= 1'b0;
    else        room <= !(fifo_level[FIFO_DEPTH_LOG2] || &fifo_level[FIFO_DEPTH_LOG2-1:2]);
  end

  logic        push_word;
  logic [7:0]  leaving;
  logic        pack_full;

  assign leaving   = delay_line[7:0];
  assign pack_full = pack_count == 2'd3;

  logic [3:0]  end_status;
  logic [1:0]  end_bytes;

  // Judge length and CRC a cycle ahead. Neither changes in FLUSH, so the flags are final in
  // FINISH.
  logic runt;
  logic crc_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      runt    <= 1'b0;
      crc_bad <= 1'b0;
    end else begin
      runt    <= data_length[10:6] == '0 && data_length[5:2] != 4'hF;
      crc_bad <= crc != 32'hDEBB_20E3;
    end
  end

  assign end_status = {overflow, 1'b0, runt || too_long, bad_symbol || crc_bad};
  // Step the two-bit counts in plain logic, which keeps them off carry chains
  logic [1:0] pack_count_next;

  assign pack_count_next = {pack_count[1] ^ pack_count[0], !pack_count[0]};
  assign end_bytes       = {pack_count[1] ~^ pack_count[0], !pack_count[0]};

  // Clear the bytes of a partial last word that are left from the word before. Bits 23:18
  // are cleared behind the write register.
  logic [17:0] partial_mask;

  assign partial_mask = {{2{pack_count == 2'd3}}, {8{pack_count[1]}}, 8'hFF};

  // Choose bits 17:0 of the word to write this cycle
  logic        write_valid;
  logic [17:0] write_word;

  always_comb begin
    write_valid = 1'b0;
    write_word  = pack[17:0];
    if (state == FLUSH) begin
      write_valid = pack_count != '0 && !overflow && room && fifo_ready;
      write_word  = pack[17:0] & partial_mask;
    end else if (state == FINISH) begin
      // Flip the top bit of the number for a frame without a stamp. Every stamp that waits
      // lies within 31 numbers below the last one given, so none of them can match.
      write_valid = 1'b1;
      write_word  = {data_length[1:0], 2'b00, sequence_number[5] ^ no_stamp, sequence_number[4:0],
                     no_stamp, wrote_data, end_bytes, end_status};
    end else if (push_word) begin
      write_valid = 1'b1;
    end
  end

  // Register the FIFO write. Bits 35:34 and 31:18 reach the DIB inputs of the receive FIFO's
  // block RAM, so register their sources and choose them behind the register. A LUT then
  // drives those inputs and the flow adds no hold buffer to them.
  logic [17:0] write_low;
  logic [7:0]  leaving_held;
  logic [5:0]  pack_held;
  logic [8:0]  length_held;
  logic        finish_held;
  logic        flush_held;
  logic        third_held;
  logic        first_held;

  always_ff @(posedge clk) begin
    write_low    <= write_word;
    leaving_held <= leaving;
    pack_held    <= pack[23:18];
    length_held  <= data_length[10:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid   <= 1'b0;
      finish_held  <= 1'b0;
      flush_held   <= 1'b0;
      third_held   <= 1'b0;
      first_held   <= 1'b0;
    end else begin
      fifo_valid   <= write_valid;
      finish_held  <= state == FINISH;
      flush_held   <= state == FLUSH;
      third_held   <= pack_count == 2'd3;
      first_held   <= pack_first && (state == FLUSH || push_word);
    end
  end

  assign fifo_word[35:34] = finish_held ? KIND_END : (first_held ? KIND_FIRST : KIND_DATA);
  assign fifo_word[33:32] = 2'b00;
  assign fifo_word[31:27] = (finish_held || flush_held) ? 5'd0 : leaving_held[7:3];
  assign fifo_word[26:24] = finish_held ? length_held[8:6] : (flush_held ? 3'd0 : leaving_held[2:0]);
  assign fifo_word[23:18] = finish_held ? length_held[5:0]
                                        : ((flush_held && !third_held) ? 6'd0 : pack_held);
  assign fifo_word[17:0]  = write_low;

  assign push_word = state == FRAME && rx_dv && delay_full && pack_full
                     && !overflow && !data_full && room && fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= WAIT_IDLE;
      shifted         <= 1'b0;
      delay_count     <= '0;
      delay_full      <= 1'b0;
      pack_count      <= '0;
      pack_first      <= 1'b0;
      wrote_data      <= 1'b0;
      data_full       <= 1'b0;
      bad_symbol      <= 1'b0;
      overflow        <= 1'b0;
      no_stamp        <= 1'b0;
      too_long        <= 1'b0;
      start_valid     <= 1'b0;
    end else begin
      start_valid <= 1'b0;

      case (state)
        // Start only on a clean idle after reset or a cut frame
        WAIT_IDLE: if (!valid_aligned && !valid_shifted) state <= HUNT;

        // Find the delimiter after a preamble byte in either alignment
        HUNT: begin
          delay_count <= '0;
          delay_full  <= 1'b0;
          pack_count  <= '0;
          pack_first  <= 1'b1;
          wrote_data  <= 1'b0;
          data_full   <= 1'b0;
          bad_symbol  <= 1'b0;
          too_long    <= 1'b0;

          // Drop the whole frame when its stamp would find no room, so that every frame
          // written to the FIFO has its own stamp. The flags keep their value from the
          // delimiter cycle.
          overflow    <= stamp_full;
          no_stamp    <= stamp_full;

          if (!enable) begin
            state <= WAIT_IDLE;
          end else if (start_aligned || start_shifted) begin
            shifted         <= !start_aligned;
            start_valid     <= !stamp_full;
            state           <= START;
          end
        end

        START: state <= FRAME;

        // Take bytes through a four-byte delay that holds back the FCS
        FRAME: begin
          if (!rx_dv) begin
            state <= FLUSH;
          end else begin
            bad_symbol <= bad_symbol | rx_er;
            if (data_full) too_long <= 1'b1;
            if (!delay_full) begin
              delay_count <= {delay_count[1] ^ delay_count[0], !delay_count[0]};
              delay_full  <= delay_count == 2'd3;
            end else if (!data_full) begin
              data_full   <= data_length == 11'(MAX_DATA - 1);
              pack_count  <= pack_count_next;
              if (pack_full) begin
                if (push_word) begin
                  pack_first <= 1'b0;
                  wrote_data <= 1'b1;
                end else begin
                  overflow <= 1'b1;
                end
              end
            end
          end
        end

        // Write the partial last word, then the end word
        FLUSH: begin
          if (pack_count != '0 && !overflow) begin
            if (room && fifo_ready) wrote_data <= 1'b1;
            else                    overflow   <= 1'b1;
          end
          state <= FINISH;
        end

        FINISH: state <= WAIT_IDLE;

        default: state <= WAIT_IDLE;
      endcase
    end
  end

  // Frame data, length and CRC. HUNT starts the length and the CRC of every frame, and the
  // delay line and pack are read only once a frame has filled them.
  always_ff @(posedge clk) begin
    if (state == HUNT) begin
      data_length <= '0;
      crc         <= '1;
    end

    if (state == FRAME && rx_dv) begin
      crc        <= crc_next;
      delay_line <= {rx_byte, delay_line[31:8]};
      if (delay_full && !data_full) begin
        data_length <= data_length + 1'b1;
        pack[8*pack_count +: 8] <= leaving;
      end
    end
  end

endmodule
