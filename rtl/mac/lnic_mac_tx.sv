// MAC transmitter, eth_tx side

module lnic_mac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [7:0]  gate_open,
  input  logic [31:0] time_late,

  // Frame start records and frame data from the core
  input  logic        info_valid,
  output logic        info_ready,
  input  logic [11:0] info_word,
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [35:0] data_word,

  // One result per frame, in frame order
  output logic        done_valid,
  input  logic        done_ready,
  output logic [33:0] done_word,

  // Byte toward the I/O cells, first nibble in the low half
  output logic        gmii_en,
  output logic        gmii_er,
  output logic [7:0]  gmii_data
);

  localparam logic [1:0] SENT  = 2'd0;
  localparam logic [1:0] GATED = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  // A resend frame waits this long for its gate, one maximum frame time at 8 ns
  localparam logic [10:0] WAIT_LIMIT = 11'd1536;

  typedef enum logic [2:0] {IDLE, DISCARD, PREAMBLE, DATA, PAD, FCS, GAP, REPORT} state_e;

  state_e      state;
  logic [7:0]  held;
  logic [1:0]  status;
  logic [31:0] timestamp;
  logic [3:0]  count;
  logic [1:0]  byte_index;
  logic [10:0] length;
  logic        long_enough;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        stamp_due;
  logic        stamp_late;
  logic [7:0]  next_byte;
  logic        take;
  logic        take_next;

  logic        frame_resend;
  logic [2:0]  frame_set;
  logic        frame_gated;
  logic        word_last;
  logic [1:0]  word_bytes;
  logic        word_end;
  logic        frame_waits;

  // Decide gate and hold of the record's set in registers. A record is acted on from its
  // second cycle at the head, when both decisions belong to it. The gates come from the
  // port's own registered copy, so a gate change takes two cycles to be seen.
  logic set_open;
  logic set_gated;
  logic record_seen;
  logic wait_over;

  assign frame_resend = info_word[11];
  assign frame_set    = info_word[10:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_open    <= 1'b0;
      set_gated   <= 1'b0;
      record_seen <= 1'b0;
    end else begin
      set_open    <= gate_open[frame_set];
      set_gated   <= (held[frame_set] && !frame_resend) || !gate_open[frame_set];
      record_seen <= info_valid && !info_ready;
    end
  end

  assign frame_gated = set_gated;

  // Keep a resend frame of a closed set at the head until its set opens, for at most WAIT_LIMIT cycles, so
  // that a parked list fetched ahead of its slot starts at the opening. Frames behind it wait too. The
  // length counter is free in IDLE and counts the wait. It never passes WAIT_LIMIT there, so its top two
  // bits are enough to find the end, which keeps the compare off this late path.
  assign wait_over   = length[10:9] == WAIT_LIMIT[10:9];
  assign frame_waits = frame_resend && !set_open && !wait_over;

  assign word_last  = data_word[34];
  assign word_bytes = data_word[33:32];
  assign word_end   = byte_index == 2'd3 || (word_last && byte_index == word_bytes);
  assign next_byte  = data_word[8*byte_index +: 8];

  // Line stage. The state machine fills these registers a cycle ahead of the output register,
  // so the CRC folds a registered byte and needs no byte select or state decode in front.
  logic [7:0] line_data;
  logic       line_load;
  logic       line_en;
  logic       line_er;
  logic       line_fold;
  logic       line_fcs;
  logic       line_sfd;

  lnic_mac_crc32 crc_step (.crc_in(crc), .data(line_data), .crc_out(crc_next));

  // Remove the record in the cycle after it is started or gated, from a register, so the record
  // FIFO's read enable and pointers see no gate check. The record is not used again after its
  // decision.
  logic enabled;
  logic record_ready;
  logic record_done;

  assign record_ready = info_valid && record_seen && enabled;
  assign info_ready   = record_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled     <= 1'b0;
      record_done <= 1'b0;
    end else begin
      enabled     <= enable;
      record_done <= state == IDLE && record_ready && !frame_waits;
    end
  end

  assign data_ready = take;
  assign done_valid = rst_n && state == REPORT;
  assign done_word  = {status, timestamp};

  // Decide the next read of the data FIFO a cycle ahead. A word is taken when its last byte
  // is out, at index 3, or in the cycle after the end of a shorter last word. Every word
  // is taken while a frame is discarded.
  always_comb begin
    case (state)
      IDLE:    take_next = record_ready && !frame_waits && frame_gated;
      DISCARD: take_next = !(data_valid && word_last);
      DATA:    take_next = !data_valid || byte_index == 2'd2
                           || (word_last && !byte_index[1] && byte_index == word_bytes);
      default: take_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) take <= 1'b0;
    else        take <= take_next;
  end

  // Output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_due <= 1'b0;
      gmii_en   <= 1'b0;
      gmii_er   <= 1'b0;
      gmii_data <= '0;
    end else begin
      gmii_en   <= line_en;
      gmii_er   <= line_er;
      stamp_due <= line_sfd;
      if (line_load) gmii_data <= line_fcs ? ~crc[7:0] : line_data;
    end
  end

  // Fold data and pad bytes, shift the FCS out a byte at a time and start again otherwise.
  // Every idle cycle sets the CRC, so it needs no reset.
  always_ff @(posedge clk) begin
    if (line_fold)     crc <= crc_next;
    else if (line_fcs) crc <= {8'h00, crc[31:8]};
    else               crc <= '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      held       <= '0;
      status     <= SENT;
      timestamp  <= '0;
      count      <= '0;
      byte_index <= '0;
      length      <= '0;
      long_enough <= 1'b0;
      stamp_late  <= 1'b0;
      line_load   <= 1'b0;
      line_en     <= 1'b0;
      line_er     <= 1'b0;
      line_fold   <= 1'b0;
      line_fcs    <= 1'b0;
      line_sfd    <= 1'b0;
    end else begin
      line_load  <= 1'b0;
      line_er    <= 1'b0;
      line_fold  <= 1'b0;
      line_fcs   <= 1'b0;
      line_sfd   <= 1'b0;
      stamp_late <= stamp_due;
      count      <= count + 1'b1;

      // Take the time of the cycle in which the delimiter left the I/O cell, from a copy
      // that is one cycle old
      if (stamp_late) timestamp <= time_late;

      case (state)
        // Check the gate and the hold of the frame's set
        IDLE: begin
          line_en <= 1'b0;
          length  <= '0;
          if (record_ready && frame_waits) begin
            length <= length + 1'b1;
          end else if (record_ready) begin
            count     <= '0;
            if (frame_resend) held[frame_set] <= 1'b0;
            if (frame_gated) begin
              held[frame_set] <= 1'b1;
              status          <= GATED;
              state           <= DISCARD;
            end else begin
              status <= SENT;
              state  <= PREAMBLE;
            end
          end
        end

        // Drop the rest of a gated or broken frame
        DISCARD: begin
          line_en <= 1'b0;
          if (data_valid && word_last) state <= REPORT;
        end

        // Send seven preamble bytes and the delimiter
        PREAMBLE: begin
          line_en   <= 1'b1;
          line_load <= 1'b1;
          if (count == 4'd7) begin
            line_sfd   <= 1'b1;
            byte_index <= '0;
            length      <= '0;
            long_enough <= 1'b0;
            state       <= DATA;
          end
        end

        // Stream the frame a byte at a time
        DATA: begin
          if (!data_valid) begin
            line_er <= 1'b1;
            status  <= ERROR;
            state   <= DISCARD;
          end else begin
            line_load  <= 1'b1;
            line_fold  <= 1'b1;
            length     <= length + 1'b1;
            if (length == 11'd58) long_enough <= 1'b1;
            byte_index <= byte_index + 1'b1;
            if (word_end) byte_index <= '0;
            if (word_end && word_last) state <= long_enough ? FCS : PAD;
            count <= '0;
          end
        end

        // Pad short frames to 60 bytes
        PAD: begin
          line_load <= 1'b1;
          line_fold <= 1'b1;
          length    <= length + 1'b1;
          count     <= '0;
          if (length == 11'd59) state <= FCS;
        end

        // Append the frame check sequence, which the output stage takes from the CRC
        FCS: begin
          line_load <= 1'b1;
          line_fcs  <= 1'b1;
          if (count == 4'd3) state <= GAP;
        end

        // Keep twelve idle bytes between frames, counting the REPORT and IDLE cycles
        GAP: begin
          line_en <= 1'b0;
          if (count == 4'd13) state <= REPORT;
        end

        // A gated frame reports the stamp of an earlier frame, which the core side clears
        REPORT: begin
          if (done_ready) begin
            length    <= '0;
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Choose the next line byte, which line_load qualifies
  always_ff @(posedge clk) begin
    case (state)
      PREAMBLE: line_data <= (count == 4'd7) ? 8'hD5 : 8'h55;
      DATA:     if (data_valid) line_data <= next_byte;
      PAD:      line_data <= 8'h00;
      default: ;
    endcase
  end

endmodule
