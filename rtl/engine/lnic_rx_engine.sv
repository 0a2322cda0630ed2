// Receive engine

module lnic_rx_engine
  import lnic_pkg::*;
#(
  parameter int          PORT      = 0,
  parameter logic [7:0]  REQUESTER = 8'h40
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Port settings
  input  logic                     rx_enable,
  // A 96-bit input needs only the first 16 key bytes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [319:0]             hash_key,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]               hash_mask,
  input  logic [9:0]               queue_offset,
  input  logic                     cold_restart,

  // MAC receive FIFO
  input  logic                     rx_valid,
  output logic                     rx_ready,
  input  logic [31:0]              rx_data,
  input  logic                     rx_first,
  input  logic                     rx_last,
  input  logic [1:0]               rx_bytes,
  input  logic [3:0]               rx_status,
  input  logic [31:0]              rx_timestamp,

  // Receive buffer write
  output logic                     rxb_wr_valid,
  input  logic                     rxb_wr_ready,
  output logic [BUF_ADDR_BITS-1:0] rxb_wr_address,
  output logic [127:0]             rxb_wr_data,
  output logic [4:0]               rxb_wr_bytes,

  // Descriptor fetch
  output logic                     desc_req_valid,
  input  logic                     desc_req_ready,
  output logic [RXQ_BITS-1:0]      desc_req_queue,
  output logic [2:0]               desc_req_count,
  input  logic                     desc_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rx_desc_t                 desc_rsp_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [14:0]              desc_rsp_ring_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              desc_rsp_target,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]               desc_rsp_status,
  input  logic [2:0]               desc_rsp_count,

  // DMA write channel
  output logic                     dma_req_valid,
  input  logic                     dma_req_ready,
  output dma_write_req_t           dma_req,
  input  logic                     dma_done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dma_done_t                dma_done,
  /* verilator lint_on UNUSEDSIGNAL */

  // Receive completion
  output logic                     cpl_valid,
  input  logic                     cpl_ready,
  output logic [RXQ_BITS-1:0]      cpl_queue,
  output logic [CQ_BITS-1:0]       cpl_target,
  output logic [14:0]              cpl_ring_index,
  output logic [10:0]              cpl_length,
  output logic [15:0]              cpl_checksum,
  output logic [31:0]              cpl_hash,
  output logic [31:0]              cpl_timestamp,
  output logic [3:0]               cpl_status,

  // Counter increments
  output logic                     count_frame,
  output logic [10:0]              count_bytes,
  output logic                     count_drop_fcs,
  output logic                     count_drop_no_buffer,
  output logic                     count_drop_queue,

  output logic                     restart_busy
);

  localparam int REGION_LINES = 320;
  localparam int FIRST_LINE   = PORT * REGION_LINES;
  localparam int MAX_LINES    = 95;
  localparam int MAX_LENGTH   = 1518;
  localparam int SLOT_BITS    = 4;
  localparam int FRAME_SLOTS  = 1 << SLOT_BITS;
  localparam int REQUESTS     = 4;
  localparam int REQUEST_BITS = 4;
  localparam int BATCH        = 4;
  localparam int LINE_BITS    = BUF_ADDR_BITS - 4;

  // Add the region base, a multiple of 64 lines, to a line counted within the region. A table
  // on the top three bits maps to one LUT a bit, where an adder would take a carry chain.
  function automatic logic [LINE_BITS-1:0] buffer_line(input logic [8:0] line);
    logic [4:0] high;
    high = '0;
    for (int value = 0; value < 8; value++)
      if (line[8:6] == 3'(value)) high = 5'(FIRST_LINE / 64 + value);
    return {high, line[5:0]};
  endfunction

  // The hash, the timestamp and checksum bits [3:0] are kept in block RAM
  typedef struct packed {
    logic [10:0]          length;
    logic [8:0]           next_line;
    logic [15:4]          checksum_high;
    logic [10:0]          receive_queue;
  } frame_entry_t;

  // Buffer length bit 11 stands for 2,048 bytes or more
  typedef struct packed {
    logic [3:0]           status;
    host_addr_t           host_address;
    logic [11:0]          buffer_length;
    logic [14:0]          ring_index;
    logic [CQ_BITS-1:0]   target;
  } desc_entry_t;

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // Ingest

  typedef enum logic [1:0] {
    IN_RECEIVE,
    IN_HASH_START,
    IN_HASH_WAIT,
    IN_FINISH
  } ingest_e;

  // Keep the binary state codes of this machine and the ask machine, which map to
  // fewer LUTs than the one-hot codes that Yosys would choose
  (* fsm_encoding = "none" *)
  ingest_e              ingest_state;
  logic                 in_frame;
  logic                 out_valid;
  logic                 frame_clear;
  logic                 discard;
  logic                 no_buffer;
  logic                 too_long;
  logic [8:0]           word_index;
  logic [8:0]           fill_line;
  logic [8:0]           frame_start_line;
  logic [LINE_BITS-1:0] line_index;
  logic [8:0]           tail_line;
  logic [127:0]         line_data;
  logic [15:0]          csum_sum;
  logic                 csum_carry;
  logic                 ipv4_header;
  logic                 layer4_header;
  logic                 addresses_seen;
  logic                 ports_seen;
  logic [10:0]          end_length;
  logic                 end_overflow;
  logic                 end_damaged;

  logic [SLOT_BITS:0] fill_ptr;
  logic [SLOT_BITS:0] ask_ptr;
  logic [SLOT_BITS:0] retire_ptr;

  logic         hash_busy;
  logic [31:0]  hash_value;

  assign rx_ready = running && ingest_state == IN_RECEIVE && !out_valid;

  logic        accept;
  logic        starting;
  logic        take_word;
  logic [6:0]  lines_now;
  logic        new_line;
  logic        keep_writing;
  logic        line_available;
  logic        write_word;
  logic        two_bytes;
  logic [8:0]  word_next;
  logic [1:0]  last_bytes;
  logic [4:0]  line_bytes;
  logic        table_empty;

  assign accept      = rx_valid && rx_ready;
  assign starting    = !in_frame && rx_first;
  assign take_word   = accept && (in_frame || rx_first);
  assign lines_now   = word_index[8:2];
  assign new_line    = word_index[1:0] == 2'd0;
  assign two_bytes   = !rx_last || rx_bytes != 2'd0;
  assign word_next   = word_index + 9'd1;
  assign table_empty = fill_ptr == retire_ptr;

  // Per-frame state is cleared after each frame, so a frame starts from zero
  assign frame_clear = ingest_state == IN_FINISH || !running;

  // Lines run in ring order, so the region is full when the fill line meets the
  // start line of the oldest held frame
  assign keep_writing   = starting ? rx_enable : (!discard && !no_buffer && !too_long);
  assign line_available = (fill_line != tail_line || table_empty) && lines_now != 7'(MAX_LINES);
  assign write_word     = keep_writing && (!new_line || line_available);

  // Checksum words hold the bytes from byte 14 on. They are registered so that the
  // synchronous reset of the flip-flops clears the unused lanes, which saves a LUT a bit.
  logic [3:0]  lane_used;
  logic [31:0] csum_word;
  logic [15:0] csum_upper;
  logic        csum_upper_carry;
  logic [2:0]  csum_fold_wait;
  logic [15:0] csum_operand;

  always_comb begin
    for (int index = 0; index < 4; index++)
      lane_used[index] = take_word && (!rx_last || 2'(index) <= rx_bytes)
                      && (word_index[8:2] != 7'd0 || (word_index == 9'd3 && index >= 2));
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++)
      csum_word[31 - 8 * index -: 8] <= lane_used[index] ? rx_data[8 * index +: 8] : 8'h00;
  end

  // Sum the upper and lower halves of the words apart, each with its end-around carry.
  // The upper sum is folded into the lower one three cycles after the last word, once
  // its own carry has settled, which leaves the 16-bit ones' complement sum in csum_sum
  // well before the hash ends.
  assign csum_operand = csum_fold_wait[2] ? csum_upper : csum_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) csum_fold_wait <= '0;
    else        csum_fold_wait <= {csum_fold_wait[1:0], ingest_state == IN_HASH_START};
  end

  always_ff @(posedge clk) begin
    if (frame_clear) begin
      {csum_upper_carry, csum_upper} <= '0;
      {csum_carry, csum_sum}         <= '0;
    end else begin
      {csum_upper_carry, csum_upper} <= {1'b0, csum_upper} + {1'b0, csum_word[31:16]}
                                      + 17'(csum_upper_carry);
      {csum_carry, csum_sum}         <= {1'b0, csum_sum} + {1'b0, csum_operand} + 17'(csum_carry);
    end
  end

  // Flow-hash input fields by word. The port word is taken from a table
  // rather than an adder, and the word after it follows from a flag.
  logic [4:0] capture;
  logic [4:0] port_word;
  logic [4:0] port_word_next;
  logic       ports_next;

  always_comb begin
    case (rx_data[19:16])
      4'd5:    port_word_next = 5'd8;
      4'd6:    port_word_next = 5'd9;
      4'd7:    port_word_next = 5'd10;
      4'd8:    port_word_next = 5'd11;
      4'd9:    port_word_next = 5'd12;
      4'd10:   port_word_next = 5'd13;
      4'd11:   port_word_next = 5'd14;
      4'd12:   port_word_next = 5'd15;
      4'd13:   port_word_next = 5'd16;
      4'd14:   port_word_next = 5'd17;
      4'd15:   port_word_next = 5'd18;
      default: port_word_next = 5'd31;
    endcase
  end

  always_comb begin
    capture = '0;
    if (take_word) begin
      capture[0] = word_index == 9'd6;
      capture[1] = word_index == 9'd7;
      capture[2] = word_index == 9'd8;
      capture[3] = word_index == {4'd0, port_word};
      capture[4] = ports_next;
    end
  end

  lnic_rx_toeplitz toeplitz (
    .clk       (clk),
    .rst_n     (rst_n),
    .key       (hash_key[319:192]),
    .data      (rx_data),
    .capture   (capture),
    .start     (ingest_state == IN_HASH_START),
    .addresses (ipv4_header && addresses_seen),
    .ports     (ipv4_header && addresses_seen && layer4_header && ports_seen),
    .busy      (hash_busy),
    .hash      (hash_value)
  );

  logic        push;
  logic        slots_full;
  logic [10:0] queue_sum;

  assign queue_sum = {1'b0, hash_value[9:0] & hash_mask} + {1'b0, queue_offset};

  logic finish_drop_fcs;
  logic finish_drop_buffer;
  logic finish_drop_queue;
  logic over_length;

  // Queue that last answered with no descriptor, and whether a frame of it
  // still waits in the table for its own answer
  logic                empty_known;
  logic [RXQ_BITS-1:0] empty_queue;
  logic                empty_probe;

  // A frame that is not too long has at most 95 lines (1,520 bytes), so only two
  // lengths lie above the limit
  assign over_length = end_length == 11'(MAX_LENGTH + 1) || end_length == 11'(MAX_LENGTH + 2);

  assign slots_full = fill_ptr[SLOT_BITS] != retire_ptr[SLOT_BITS]
                   && fill_ptr[SLOT_BITS-1:0] == retire_ptr[SLOT_BITS-1:0];

  always_comb begin
    finish_drop_fcs    = 1'b0;
    finish_drop_buffer = 1'b0;
    finish_drop_queue  = 1'b0;
    push               = 1'b0;
    if (ingest_state == IN_FINISH && !discard) begin
      if (end_overflow)
        finish_drop_buffer = 1'b1;
      else if (end_damaged || too_long || over_length)
        finish_drop_fcs = 1'b1;
      else if (empty_known && empty_probe && queue_sum == {1'b0, empty_queue})
        finish_drop_queue = 1'b1;
      else if (no_buffer || slots_full)
        finish_drop_buffer = 1'b1;
      else
        push = 1'b1;
    end
  end

  // Frame flags and header fields
  always_ff @(posedge clk) begin
    if (frame_clear) begin
      discard        <= 1'b0;
      no_buffer      <= 1'b0;
      too_long       <= 1'b0;
      word_index     <= '0;
      port_word      <= 5'd31;
      ports_next     <= 1'b0;
      ipv4_header    <= 1'b0;
      layer4_header  <= 1'b0;
      addresses_seen <= 1'b0;
      ports_seen     <= 1'b0;
    end else if (take_word) begin
      if (starting) discard <= !rx_enable;
      word_index <= word_next;
      ports_next <= capture[3];

      // Give up on the frame when no line is left
      if (new_line && keep_writing && !line_available && lines_now != 7'(MAX_LINES))
        no_buffer <= 1'b1;
      if (new_line && lines_now == 7'(MAX_LINES))
        too_long <= 1'b1;

      if (word_index == 9'd3) begin
        port_word   <= port_word_next;
        ipv4_header <= rx_data[15:0] == 16'h0008 && rx_data[23:20] == 4'd4
                    && rx_data[19:16] >= 4'd5;
      end
      if (word_index == 9'd5)
        layer4_header <= (rx_data[31:24] == 8'd6 || rx_data[31:24] == 8'd17)
                      && rx_data[5:0] == 6'd0 && rx_data[15:8] == 8'd0;
      if (capture[2]) addresses_seen <= two_bytes;
      if (capture[4]) ports_seen     <= two_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      for (int lane = 0; lane < 4; lane++)
        if (write_word && word_index[1:0] == 2'(lane)) line_data[32 * lane +: 32] <= rx_data;
      if (starting) frame_start_line <= fill_line;
      if (new_line && write_word) line_index <= buffer_line(fill_line);
      if (rx_last) begin
        end_length    <= {rx_bytes == 2'd3 ? word_next : word_index, rx_bytes + 2'd1};
        end_overflow  <= rx_status[3];
        end_damaged   <= rx_status[2:0] != 3'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_state <= IN_RECEIVE;
      in_frame     <= 1'b0;
      fill_line    <= '0;
      out_valid    <= 1'b0;
    end else begin
      if (out_valid && rxb_wr_ready)
        out_valid <= 1'b0;

      if (take_word) begin
        if (starting) in_frame <= 1'b1;

        if (new_line && write_word)
          fill_line <= (fill_line == 9'(REGION_LINES - 1)) ? '0 : fill_line + 1'b1;

        // Hand a finished line to the buffer
        if (write_word && (word_index[1:0] == 2'd3 || rx_last))
          out_valid <= 1'b1;

        // Skip the hash of a frame that the MAC marked bad, because it is dropped anyway. Under
        // overload the MAC passes each frame it had no room for as a lone end word, and a hash
        // for each of those would keep its FIFO full and cost the next frames their place.
        if (rx_last) begin
          in_frame     <= 1'b0;
          ingest_state <= rx_status != 4'd0 ? IN_FINISH : IN_HASH_START;
        end
      end

      case (ingest_state)
        IN_HASH_START: ingest_state <= IN_HASH_WAIT;
        IN_HASH_WAIT:  if (!hash_busy) ingest_state <= IN_FINISH;
        IN_FINISH: begin
          ingest_state <= IN_RECEIVE;
          if (!push) fill_line <= frame_start_line;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_word && write_word && (word_index[1:0] == 2'd3 || rx_last))
      rxb_wr_bytes <= line_bytes;
  end

  // Count the bytes of a finished line, of which only the last word can be short
  always_comb begin
    last_bytes    = rx_last ? rx_bytes : 2'd3;
    line_bytes[0] = !last_bytes[0];
    line_bytes[1] = last_bytes[1] ^ last_bytes[0];
    line_bytes[2] = word_index[0] ^ (last_bytes[1] & last_bytes[0]);
    line_bytes[3] = word_index[1] ^ (word_index[0] & last_bytes[1] & last_bytes[0]);
    line_bytes[4] = word_index[1] & word_index[0] & last_bytes[1] & last_bytes[0];
  end

  assign rxb_wr_valid   = out_valid;
  assign rxb_wr_data    = line_data;
  assign rxb_wr_address = {line_index, 4'd0};

  // Frame table, written only at the end of a frame

  frame_entry_t         frame_mem [FRAME_SLOTS];
  frame_entry_t         frame_read;
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (push)
      frame_mem[fill_ptr[SLOT_BITS-1:0]] <= '{
        length:        end_length,
        next_line:     fill_line,
        checksum_high: csum_sum[15:4],
        receive_queue: queue_sum
      };
  end

  assign frame_read = frame_mem[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fill_ptr <= '0;
    else if (push) fill_ptr <= fill_ptr + 1'b1;
  end

  // Hash and timestamp words, two per frame. The slot is the whole fill pointer,
  // so the 32 slots always leave the 16 held frames alone, and the words can be
  // written before the frame is known to be kept. The timestamp goes in with the
  // last word, because the MAC presents it only then. The retire side never
  // reads the slot being written, so no_rw_check keeps Yosys from adding a bypass.
  (* ram_style = "block", no_rw_check *) logic [35:0] frame_words [64];
  logic        words_write;
  logic        timestamp_word;
  logic [35:0] words_read;
  logic        timestamp_load;

  assign timestamp_word = take_word && rx_last;
  assign words_write    = (ingest_state == IN_HASH_WAIT && !hash_busy) || timestamp_word;

  always_ff @(posedge clk) begin
    if (words_write)
      frame_words[{fill_ptr, timestamp_word}] <= {csum_sum[3:0],
                                                  timestamp_word ? rx_timestamp : hash_value};
  end

  // Cold restart cancels the frames held at the pulse, which are always the
  // oldest ones, so the fill pointer at the pulse marks where they end. The ask
  // and retire sides each stop cancelling when their pointer reaches that mark.
  logic               retire_free;
  logic [SLOT_BITS:0] cancel_end;
  logic               ask_cancelling;
  logic               retire_cancelling;
  logic               ask_cancelled;
  logic               frame_cancelled;

  assign ask_cancelled   = ask_cancelling && ask_ptr != cancel_end;
  assign frame_cancelled = (retire_cancelling && retire_ptr != cancel_end) || cold_restart;

  always_ff @(posedge clk) begin
    if (cold_restart)
      cancel_end <= fill_ptr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_cancelling    <= 1'b0;
      retire_cancelling <= 1'b0;
    end else if (cold_restart) begin
      ask_cancelling    <= 1'b1;
      retire_cancelling <= 1'b1;
    end else begin
      if (ask_ptr == cancel_end)    ask_cancelling    <= 1'b0;
      if (retire_ptr == cancel_end) retire_cancelling <= 1'b0;
    end
  end

  // Report the cancellation busy until its last completion has been taken
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart_busy <= 1'b0;
    else        restart_busy <= cold_restart || ask_cancelling || retire_cancelling || cpl_valid;

  // Take the answer beats straight into flip-flops or the descriptor store,
  // because the fetch unit is far away. Keep logic out of the way of these
  // inputs. The answer bus is shared by every engine, and Yosys would merge such
  // logic between the engines and place it at one of them.
  logic                        beat_valid;
  logic [3:0]                  beat_status;
  logic [2:0]                  beat_count;
  logic [63:ADDR_BITS]         beat_address_high;
  logic [15:11]                beat_length_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) beat_valid <= 1'b0;
    else        beat_valid <= desc_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (desc_rsp_valid) begin
      beat_status       <= desc_rsp_status;
      beat_count        <= desc_rsp_count;
      beat_address_high <= desc_rsp_desc.buffer_address[63:ADDR_BITS];
      beat_length_high  <= desc_rsp_desc.buffer_length[15:11];
    end
  end

  // Descriptor requests, up to four in flight

  // Ask for the waiting frames of one queue in a single request. While other requests are in
  // flight, a batch goes out only once it cannot grow, at four frames or when a frame of another
  // queue has ended behind it. Frames of different queues therefore never wait for each other's
  // answers, and a queue at line rate still asks for four descriptors at a time.
  typedef enum logic [1:0] {
    ASK_IDLE,
    ASK_GATHER,
    ASK_SEND
  } ask_e;

  (* fsm_encoding = "none" *)
  ask_e                   ask_state;
  logic                   retire_read;
  logic                   ask_pending;
  logic                   ask_skip;
  logic                   ask_start;
  logic                   gather_more;
  logic                   batch_closed;
  logic                   batch_send;
  logic                   frame_requested;
  logic                   same_queue_mem [FRAME_SLOTS];
  logic                   asked_mem [FRAME_SLOTS];
  logic                   asked_read;
  logic [SLOT_BITS-1:0]   asked_slot;
  logic [10:0]            last_queue;
  logic [SLOT_BITS:0]     scan_ptr;
  logic [RXQ_BITS-1:0]    batch_queue;
  logic [2:0]             batch_count;

  // Requests from their issue until their last frame is freed, in a ring of 16, which is enough
  // because every request holds at least one frame of the table. A request covers consecutive
  // frame slots. The ring has three pointers: the next request, the oldest one in flight and the
  // oldest one with frames left.
  logic [SLOT_BITS-1:0]    request_start   [1 << REQUEST_BITS];
  logic [2:0]              request_count   [1 << REQUEST_BITS];
  logic [RXQ_BITS-1:0]     request_queue   [1 << REQUEST_BITS];
  logic [2:0]              request_granted [1 << REQUEST_BITS];
  logic [REQUEST_BITS:0]   request_tail;
  logic [REQUEST_BITS:0]   pending_head;
  logic [REQUEST_BITS:0]   retire_request;
  logic                    pending_full;
  logic                    pending_none;

  // At most REQUESTS requests are in flight, so the ring is full when the two pointers
  // differ only above the bits that count them
  assign pending_none = request_tail == pending_head;
  assign pending_full = request_tail[$clog2(REQUESTS)-1:0] == pending_head[$clog2(REQUESTS)-1:0]
                     && !pending_none;

  assign ask_pending = ask_state == ASK_IDLE && !retire_read && ask_ptr != fill_ptr;
  assign ask_skip    = ask_pending && (cold_restart || ask_cancelled || frame_read.receive_queue[10]);
  assign ask_start   = ask_pending && !ask_skip;
  assign read_slot   = retire_read ? retire_ptr[SLOT_BITS-1:0] : ask_ptr[SLOT_BITS-1:0];

  // Stop gathering at a frame of another queue, at four frames or at a cold restart. Every
  // frame of a batch follows one of the same queue, so a flag per frame that says its queue
  // equals that of the frame before stands in for a compare with the batch.
  assign gather_more  = ask_state == ASK_GATHER && scan_ptr != fill_ptr && !frame_cancelled
                     && batch_count != 3'(BATCH) && same_queue_mem[scan_ptr[SLOT_BITS-1:0]];
  assign batch_closed = batch_count == 3'(BATCH) || frame_cancelled || scan_ptr != fill_ptr || pending_none;
  assign batch_send   = ask_state == ASK_GATHER && !gather_more && batch_closed && !pending_full
                     && !cold_restart;

  // The batch registers hold still from the end of gathering until the request is taken,
  // so they drive the request directly
  assign desc_req_queue = batch_queue;
  assign desc_req_count = batch_count;

  always_ff @(posedge clk) begin
    if (push)
      same_queue_mem[fill_ptr[SLOT_BITS-1:0]] <= queue_sum == last_queue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)    last_queue <= '0;
    else if (push) last_queue <= queue_sum;
  end

  // Note whether each frame was asked for, as the ask pointer or the scan passes it
  assign asked_slot = (ask_state == ASK_GATHER) ? scan_ptr[SLOT_BITS-1:0] : ask_ptr[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (ask_skip || ask_start || gather_more)
      asked_mem[asked_slot] <= !ask_skip;
  end

  always_ff @(posedge clk) begin
    if (batch_send) begin
      request_start[request_tail[REQUEST_BITS-1:0]] <= ask_ptr[SLOT_BITS-1:0];
      request_count[request_tail[REQUEST_BITS-1:0]] <= batch_count;
      request_queue[request_tail[REQUEST_BITS-1:0]] <= batch_queue;
    end
  end

  // Open a batch at its first frame and grow it while gathering
  always_ff @(posedge clk) begin
    if (ask_state == ASK_IDLE && ask_start) begin
      batch_queue <= frame_read.receive_queue[RXQ_BITS-1:0];
      batch_count <= 3'd1;
      scan_ptr    <= ask_ptr + 1'b1;
    end else if (ask_state == ASK_GATHER && !cold_restart && gather_more) begin
      batch_count <= batch_count + 1'b1;
      scan_ptr    <= scan_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_state      <= ASK_IDLE;
      desc_req_valid <= 1'b0;
      ask_ptr        <= '0;
      request_tail   <= '0;
    end else begin
      if (desc_req_valid && desc_req_ready)
        desc_req_valid <= 1'b0;

      case (ask_state)
        ASK_IDLE: begin
          if (ask_start)
            ask_state <= ASK_GATHER;
        end

        // Abandon a batch still gathering at a cold restart, because its frames are
        // dropped without a request. The ask pointer has not moved past them, so it
        // skips them next.
        ASK_GATHER: begin
          if (cold_restart) begin
            ask_state <= ASK_IDLE;
          end else if (batch_send) begin
            desc_req_valid <= 1'b1;
            request_tail   <= request_tail + 1'b1;
            ask_ptr        <= scan_ptr;
            ask_state      <= ASK_SEND;
          end
        end

        ASK_SEND: begin
          if (desc_req_ready)
            ask_state <= ASK_IDLE;
        end

        default: ask_state <= ASK_IDLE;
      endcase

      if (ask_skip)
        ask_ptr <= ask_ptr + 1'b1;
    end
  end

  // Answers come in request order, one beat per descriptor or one beat for none. Answers
  // are at least one cycle apart, so the request leaves with the beat after its last one and
  // the next answer already finds its own request at the head. The offset counts a beat as it
  // arrives, so it is already one past a registered beat's place.
  logic [2:0]             rsp_offset;
  logic [2:0]             beats_total;
  logic                   answer_first;
  logic                   answer_last;
  logic                   answer_empty;
  logic [SLOT_BITS-1:0]   answer_slot;
  logic [SLOT_BITS-1:0]   beat_slot;
  logic [RXQ_BITS-1:0]    answer_queue;

  assign answer_slot  = request_start[pending_head[REQUEST_BITS-1:0]] + SLOT_BITS'(rsp_offset);
  assign answer_queue = request_queue[pending_head[REQUEST_BITS-1:0]];
  assign beats_total  = (beat_count == 3'd0) ? 3'd1 : beat_count;
  assign answer_first = beat_valid && rsp_offset == 3'd1;
  assign answer_last  = beat_valid && rsp_offset == beats_total;
  assign answer_empty = beat_count == 3'd0;

  always_ff @(posedge clk) begin
    if (desc_rsp_valid)
      beat_slot <= answer_slot;
  end

  always_ff @(posedge clk) begin
    if (answer_last)
      request_granted[pending_head[REQUEST_BITS-1:0]] <= beat_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_offset   <= '0;
      pending_head <= '0;
    end else begin
      if (answer_last)         rsp_offset <= '0;
      else if (desc_rsp_valid) rsp_offset <= rsp_offset + 1'b1;

      if (answer_last)
        pending_head <= pending_head + 1'b1;
    end
  end

  // Note the requests in flight at a cold restart. Their answers are for cancelled
  // frames and say nothing of the rings that the driver sets up again.
  logic                  stale_answers;
  logic [REQUEST_BITS:0] stale_end;
  logic                  answer_fresh;

  assign answer_fresh = answer_first && !(stale_answers && pending_head != stale_end);

  always_ff @(posedge clk) begin
    if (cold_restart)
      stale_end <= request_tail;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_answers <= 1'b0;
    end else if (cold_restart) begin
      stale_answers <= 1'b1;
    end else if (pending_head == stale_end) begin
      stale_answers <= 1'b0;
    end
  end

  // Drop a frame of an empty queue when it ends, while an earlier frame of that
  // queue still waits for its answer. Such frames would only have been asked for
  // behind the waiting one, and keeping them out of the table lets the frames of
  // other queues gather into full requests. The first frame after an answer is
  // always kept, so a refilled ring is found by its next frame.
  always_ff @(posedge clk) begin
    if (!cold_restart && answer_fresh && answer_empty)
      empty_queue <= answer_queue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_known <= 1'b0;
      empty_probe <= 1'b0;
    end else if (cold_restart) begin
      empty_known <= 1'b0;
      empty_probe <= 1'b0;
    end else begin
      if (answer_fresh && answer_empty)
        empty_known <= 1'b1;
      else if (answer_fresh && answer_queue == empty_queue)
        empty_known <= 1'b0;

      // Take the next frame of the queue as its probe, but none in an answer
      // cycle, so that a mark moving to another queue never keeps a stale probe
      if (answer_fresh && (answer_empty || answer_queue == empty_queue))
        empty_probe <= 1'b0;
      else if (push && empty_known && queue_sum == {1'b0, empty_queue})
        empty_probe <= 1'b1;
    end
  end

  // Descriptors are stored by frame slot. A frame's slot is written once, when
  // its answer arrives, and the retire side reads it only after the whole answer
  // is in, so the two sides never meet on one slot. The wide fields are written
  // from the answer bus a cycle ahead of the rest.
  typedef struct packed {
    host_addr_t         host_address;
    logic [10:0]        buffer_length;
    logic [14:0]        ring_index;
    logic [CQ_BITS-1:0] target;
  } desc_fields_t;

  typedef struct packed {
    logic [3:0] status;
    logic       long_buffer;
  } desc_flags_t;

  desc_fields_t         fields_mem [FRAME_SLOTS];
  desc_flags_t          flags_mem [FRAME_SLOTS];
  desc_fields_t         fields_read;
  desc_flags_t          flags_read;
  desc_flags_t          flags_answer;
  desc_entry_t          desc_head;

  always_ff @(posedge clk) begin
    if (desc_rsp_valid)
      fields_mem[answer_slot] <= '{
        host_address:  desc_rsp_desc.buffer_address[ADDR_BITS-1:0],
        buffer_length: desc_rsp_desc.buffer_length[10:0],
        ring_index:    desc_rsp_ring_index,
        target:        desc_rsp_target[CQ_BITS-1:0]
      };
  end

  always_comb begin
    flags_answer.status      = beat_status;
    flags_answer.long_buffer = beat_length_high != '0;
    if (beat_status == ST_OK && beat_address_high != '0)
      flags_answer.status = ST_BAD_OFFSET;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_count != 3'd0)
      flags_mem[beat_slot] <= flags_answer;
  end

  assign fields_read     = fields_mem[retire_ptr[SLOT_BITS-1:0]];
  assign flags_read      = flags_mem[retire_ptr[SLOT_BITS-1:0]];
  assign asked_read      = asked_mem[retire_ptr[SLOT_BITS-1:0]];
  // The oldest frame that was asked for belongs to the oldest request with frames left. Frames of
  // a request past its grant are dropped, because the ring had no more descriptors. A request's
  // frames lie in consecutive slots, so the place of a frame in its request is counted as the
  // asked frames are freed.
  logic [1:0] retire_offset;
  logic       retire_answered;
  logic       retire_last;

  assign retire_answered = retire_request != pending_head;
  assign retire_last     = {1'b0, retire_offset} + 3'd1 == request_count[retire_request[REQUEST_BITS-1:0]];
  assign frame_requested = asked_read && {1'b0, retire_offset} < request_granted[retire_request[REQUEST_BITS-1:0]];

  always_comb begin
    desc_head.status        = flags_read.status;
    desc_head.host_address  = fields_read.host_address;
    desc_head.buffer_length = {flags_read.long_buffer, fields_read.buffer_length};
    desc_head.ring_index    = fields_read.ring_index;
    desc_head.target        = fields_read.target;
  end

  // Write to the host and complete, one frame at a time

  typedef enum logic [2:0] {
    WR_IDLE,
    WR_DECIDE,
    WR_WAIT,
    WR_COMPLETE,
    WR_FREE
  } write_e;

  write_e               write_state;
  logic [10:0]          frame_length;
  logic [8:0]           frame_next_line;
  logic                 second_piece;
  logic                 delivered;
  logic [3:0]           write_status;
  logic                 launch_second;
  logic [6:0]           second_offset;
  logic                 retire_drop;
  logic                 drop_owed;

  // Read the hash word while idle and the timestamp word while deciding
  always_ff @(posedge clk)
    words_read <= frame_words[{retire_ptr, write_state == WR_DECIDE}];

  assign retire_read = write_state == WR_IDLE && retire_ptr != ask_ptr
                    && (!asked_read || retire_answered);
  // Free the frame once its completion has left the output register, so the
  // writer's ready reaches only that register
  assign retire_free = write_state == WR_FREE && !cpl_valid;
  assign retire_drop = write_state == WR_FREE && retire_free && !delivered;

  assign launch_second = write_state == WR_WAIT && dma_done_valid && second_piece;

  // Split the write where it passes the region end
  logic        truncate;
  logic [10:0] write_length;
  logic [12:0] bytes_to_end;
  logic [13:0] past_end;
  logic        wraps;

  assign truncate     = desc_head.buffer_length < {1'b0, frame_length};
  assign write_length = truncate ? desc_head.buffer_length[10:0] : frame_length;
  assign bytes_to_end = {9'(REGION_LINES) - tail_line, 4'd0};
  assign past_end     = {3'd0, write_length} - {1'b0, bytes_to_end};
  assign wraps        = !past_end[13] && past_end != '0;

  assign count_bytes    = frame_length;

  // Hold the first piece's length in lines for the second piece's address, and
  // zero while idle, so that the address adder needs no operand select
  always_ff @(posedge clk) begin
    if (write_state == WR_IDLE)        second_offset <= '0;
    else if (write_state == WR_DECIDE) second_offset <= bytes_to_end[10:4];
  end

  always_ff @(posedge clk) begin
    // Both pieces take the address from the held descriptor. The first piece
    // of a split ends on a line, so the low four address bits never change.
    // The split inputs hold until the frame is freed, so the second length is
    // still valid when the first piece is done.
    if (write_state == WR_DECIDE || launch_second) begin
      dma_req.host_address   <= {desc_head.host_address[ADDR_BITS-1:4]
                                 + {37'd0, second_offset},
                                 desc_head.host_address[3:0]};
      dma_req.buffer_address <= launch_second ? BUF_ADDR_BITS'(FIRST_LINE * 16)
                                              : {buffer_line(tail_line), 4'd0};
      dma_req.length         <= launch_second ? past_end[10:0]
                              : wraps ? bytes_to_end[10:0] : write_length;
      dma_req.requester      <= REQUESTER;
    end
  end

  // Load the frame and completion fields
  always_ff @(posedge clk) begin
    if (timestamp_load)
      cpl_timestamp <= words_read[31:0];

    case (write_state)
      WR_IDLE: begin
        if (retire_read) begin
          frame_length       <= frame_read.length;
          frame_next_line    <= frame_read.next_line;
          cpl_checksum[15:4] <= frame_read.checksum_high;
          cpl_queue          <= frame_read.receive_queue[RXQ_BITS-1:0];
        end
      end

      WR_DECIDE: begin
        cpl_hash          <= words_read[31:0];
        cpl_checksum[3:0] <= words_read[35:32];
        if (frame_requested && !frame_cancelled && desc_head.status == ST_OK)
          cpl_length <= write_length;
        else
          cpl_length <= '0;
      end

      WR_COMPLETE: begin
        cpl_target     <= desc_head.target;
        cpl_ring_index <= desc_head.ring_index;
        if (frame_cancelled)
          cpl_length <= '0;
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state      <= WR_IDLE;
      retire_ptr       <= '0;
      retire_request   <= '0;
      retire_offset    <= '0;
      tail_line        <= '0;
      second_piece     <= 1'b0;
      delivered        <= 1'b0;
      write_status     <= ST_OK;
      dma_req_valid    <= 1'b0;
      cpl_valid        <= 1'b0;
      cpl_status       <= '0;
      timestamp_load   <= 1'b0;
      count_frame      <= 1'b0;
      count_drop_queue <= 1'b0;
      drop_owed        <= 1'b0;
    end else begin
      count_frame      <= 1'b0;
      count_drop_queue <= 1'b0;

      if (dma_req_valid && dma_req_ready) dma_req_valid <= 1'b0;
      if (cpl_valid && cpl_ready)         cpl_valid     <= 1'b0;

      // Take the timestamp word in the cycle after the decision
      timestamp_load <= write_state == WR_DECIDE;

      case (write_state)
        WR_IDLE: begin
          if (retire_read) begin
            delivered   <= 1'b0;
            write_state <= WR_DECIDE;
          end
        end

        WR_DECIDE: begin
          if (!frame_requested) begin
            write_state <= WR_FREE;
          end else if (frame_cancelled || desc_head.status != ST_OK) begin
            write_status <= desc_head.status;
            write_state  <= WR_COMPLETE;
          end else begin
            write_status <= truncate ? ST_TRUNCATED : ST_OK;
            delivered    <= 1'b1;
            if (write_length == 11'd0) begin
              write_state <= WR_COMPLETE;
            end else begin
              dma_req_valid <= 1'b1;
              second_piece  <= wraps;
              write_state   <= WR_WAIT;
            end
          end
        end

        WR_WAIT: begin
          if (dma_done_valid) begin
            if (dma_done.status != ST_OK)
              write_status <= dma_done.status;
            if (second_piece) begin
              second_piece  <= 1'b0;
              dma_req_valid <= 1'b1;
            end else begin
              write_state <= WR_COMPLETE;
            end
          end
        end

        // Report a cancelled frame so that its descriptor is still completed
        WR_COMPLETE: begin
          cpl_valid   <= 1'b1;
          cpl_status  <= frame_cancelled ? ST_CANCELLED : write_status;
          if (frame_cancelled)
            delivered <= 1'b0;
          write_state <= WR_FREE;
        end

        WR_FREE: begin
          if (retire_free) begin
            retire_ptr       <= retire_ptr + 1'b1;
            if (asked_read) begin
              retire_offset <= retire_last ? 2'd0 : retire_offset + 2'd1;
              if (retire_last)
                retire_request <= retire_request + 1'b1;
            end
            tail_line        <= frame_next_line;
            count_frame      <= delivered;
            count_drop_queue <= !delivered;
            write_state      <= WR_IDLE;
          end
        end

        default: write_state <= WR_IDLE;
      endcase

      // Count a frame dropped at its end a cycle late if a freed frame is counted now
      drop_owed <= (drop_owed || finish_drop_queue) && retire_drop;
      if ((drop_owed || finish_drop_queue) && !retire_drop)
        count_drop_queue <= 1'b1;
    end
  end

  // Count ingest drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_drop_fcs       <= 1'b0;
      count_drop_no_buffer <= 1'b0;
    end else begin
      count_drop_fcs       <= finish_drop_fcs;
      count_drop_no_buffer <= finish_drop_buffer;
    end
  end

endmodule
