// Link transmitter and replay buffer

module lnic_link_tx
  import lnic_pkg::*;
  import lnic_link_crc_pkg::*;
#(
  parameter int WINDOW               = 64,
  parameter int REPLAY_TIMEOUT       = 512,
  parameter int ACK_DELAY            = 8,
  parameter int REPEAT_INTERVAL      = 224,
  parameter int STATUS_INTERVAL      = 64,
  parameter int POSTED_CAPACITY      = 18,
  parameter int NONPOSTED_CAPACITY   = 12,
  parameter int COMPLETION_CAPACITY  = 0,
  parameter bit UNLIMITED_COMPLETION = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Link control
  input  logic                         sending,
  input  logic                         active,
  input  logic                         status_phase,
  input  logic                         got_status,
  input  logic                         credit_hold,
  input  logic                         announce,
  input  logic                         cold_start,
  input  logic                         warm_start,
  input  logic [SEQ_BITS-1:0]          far_expected,
  input  logic [CREDIT_BITS-1:0]       far_posted_limit,
  input  logic [CREDIT_BITS-1:0]       far_nonposted_limit,
  input  logic                         status_cold,
  input  logic                         status_epoch,
  output logic                         idle,

  // Acks, naks and credit updates from the far end
  input  logic                         ack_valid,
  input  logic                         nak_valid,
  input  logic [SEQ_BITS-1:0]          release_seq,
  input  logic                         credit_valid,
  input  logic [CREDIT_BITS-1:0]       credit_posted,
  input  logic [CREDIT_BITS-1:0]       credit_nonposted,
  input  logic [CREDIT_BITS-1:0]       credit_completion,
  input  logic                         credit_unlimited,
  output logic                         window_error,
  output logic                         progress,
  output logic                         replay_started,
  output logic [SEQ_BITS-1:0]          oldest,
  output logic [SEQ_BITS-1:0]          next_seq,

  // Receiver state to report
  input  logic [SEQ_BITS-1:0]          expected,
  input  logic [SEQ_BITS-1:0]          last_accepted,
  input  logic                         accepted,
  input  logic                         nak_due,
  output logic                         nak_sent,
  input  logic                         free_valid,
  input  traffic_class_e               free_class,
  input  logic [4:0]                   free_flits,

  // Packets from the transaction layer, one request per class
  input  logic [2:0]                   tx_request,
  input  logic [2:0][3:0]              tx_kind,
  input  logic [2:0][LEN_BITS-1:0]     tx_length,
  input  logic [2:0][4:0]              tx_flits,
  input  logic [2:0][TAG_BITS-1:0]     tx_tag,
  input  logic [2:0][ADDR_BITS-1:0]    tx_address,
  output logic [2:0]                   tx_grant,
  input  logic                         tx_data_valid,
  output logic                         tx_data_ready,
  input  flit_t                        tx_data,

  // Physical layer
  output logic                         tx_flit_valid,
  input  logic                         tx_flit_ready,
  output flit_t                        tx_flit
);

  localparam int BUFFER_BITS = 9;
  localparam int SLOT_BITS   = $clog2(WINDOW);
  localparam int MAX_FLITS   = 17;

  typedef logic [BUFFER_BITS-1:0] buffer_address_t;
  typedef logic [SEQ_BITS-1:0]    seq_t;
  typedef logic [CREDIT_BITS-1:0] credit_t;

  // Sequence counters: oldest unacknowledged, next to send, next sealed, next new
  seq_t send_seq;
  seq_t sealed_seq;

  // Packet table by sequence number modulo the window, in block RAM. The release of the replay
  // buffer needs only the first flit, so a copy of it stays in distributed RAM for that read.
  typedef struct packed {
    buffer_address_t start;
    logic [4:0]      flits;
    logic [47:0]     crc;
  } slot_t;

  (* ram_style = "block", no_rw_check *)
  slot_t           packet_table [WINDOW];
  buffer_address_t start_table  [WINDOW];

  // Credits: consumed by us, limits from the far end, limits we grant the far end
  credit_t consumed    [3];
  credit_t limit       [3];
  logic    far_unlimited;
  credit_t local_limit [3];

  function automatic credit_t capacity(input int class_index);
    case (class_index)
      int'(CLASS_POSTED):    return credit_t'(POSTED_CAPACITY);
      int'(CLASS_NONPOSTED): return credit_t'(NONPOSTED_CAPACITY);
      default:               return credit_t'(COMPLETION_CAPACITY);
    endcase
  endfunction

  // Compare with a constant bound bit by bit, so no carry chain is spent on it
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 16; i++)
      result = bound[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // Replay buffer space
  buffer_address_t             write_address;
  buffer_address_t             tail_address;
  logic [BUFFER_BITS:0]        used;

  assign used = {1'b0, write_address - tail_address};

  // Intake: pick a class and write its packet
  logic                  intake_busy;
  logic [4:0]            intake_left;
  logic [2:0][4:0]       request_flits;
  logic [2:0]            credit_ok;
  logic [2:0]            eligible;
  logic                  can_start;
  logic                  grant_any;
  logic [1:0]            grant_class;
  flit_t                 header;

  // Credit left per class, registered from the limit and the consumed count. It is a cycle old,
  // which is safe because the intake is busy in the cycle after every grant. A packet fits
  // when (consumed + flits - limit) mod 4,096 is zero or at least 2,048.
  logic [2:0] room_any;
  logic [2:0] room_some;
  logic [2:0][4:0] room_flits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room_any   <= '0;
      room_some  <= '0;
      room_flits <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        credit_t left;
        left          = limit[c] - consumed[c];
        room_any[c]   <= at_least(16'(left), 16'(MAX_FLITS)) && !at_least(16'(left), 16'd2049);
        room_some[c]  <= !at_least(16'(left), 16'(MAX_FLITS));
        room_flits[c] <= 5'(left);
      end
    end

  always_comb
    for (int c = 0; c < 3; c++) begin
      request_flits[c] = tx_flits[c];
      credit_ok[c]     = room_any[c] || (room_some[c] && request_flits[c] <= room_flits[c])
                      || (c == int'(CLASS_COMPLETION) && far_unlimited);
    end

  // Window and buffer room are registered too, and are a cycle old for the same reason
  logic room_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) room_ok <= 1'b0;
    else        room_ok <= !at_least(16'(used), 16'((1 << BUFFER_BITS) - MAX_FLITS + 1))
                        && !at_least(16'(seq_t'(next_seq - oldest)), 16'(WINDOW)) && !cold_start;

  assign can_start = active && !intake_busy && room_ok;
  assign eligible  = can_start ? tx_request & credit_ok : 3'b000;

  // Posted first, then completions, then non-posted
  always_comb begin
    tx_grant    = 3'b000;
    grant_class = 2'(CLASS_POSTED);
    if (eligible[CLASS_POSTED]) begin
      tx_grant[CLASS_POSTED] = 1'b1;
    end else if (eligible[CLASS_COMPLETION]) begin
      tx_grant[CLASS_COMPLETION] = 1'b1;
      grant_class                = 2'(CLASS_COMPLETION);
    end else if (eligible[CLASS_NONPOSTED]) begin
      tx_grant[CLASS_NONPOSTED] = 1'b1;
      grant_class               = 2'(CLASS_NONPOSTED);
    end
  end

  assign grant_any = tx_grant != 3'b000;

  always_comb begin
    header          = '0;
    header[123:113] = grant_any ? next_seq : '0;
    for (int c = 0; c < 3; c++)
      if (tx_grant[c]) begin
        header[127:124] = header[127:124] | tx_kind[c];
        header[112:103] = header[112:103] | tx_length[c];
        header[102:96]  = header[102:96] | tx_tag[c];
        header[95:48]   = header[95:48] | tx_address[c];
      end
  end

  assign tx_data_ready = intake_busy;

  logic  write_enable;
  flit_t write_flit;

  // A header is formed only while no payload is due, so an AND-OR merges the two
  assign write_enable = grant_any || (intake_busy && tx_data_valid);
  assign write_flit   = ({FLIT_BITS{intake_busy}} & tx_data) | header;


  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      intake_busy <= 1'b0;
    else if (cold_start)
      intake_busy <= 1'b0;
    else if (grant_any)
      intake_busy <= 1'b1;
    else if (intake_busy && tx_data_valid)
      intake_busy <= intake_left != 5'd1;

  // Count the flits of the packet being taken
  always_ff @(posedge clk)
    if (!cold_start) begin
      if (grant_any)
        intake_left <= request_flits[grant_class] - 1'b1;
      else if (intake_busy && tx_data_valid)
        intake_left <= intake_left - 1'b1;
    end

  // CRC pipeline: data terms, then the running state, then the seal. Its input register also
  // feeds the replay buffer and the packet table, so the grant drives no block RAM directly.
  logic            crc_in_valid;
  logic            crc_in_header;
  logic            crc_in_last;
  flit_t           crc_in_flit;
  seq_t            crc_in_seq;
  buffer_address_t crc_in_address;
  logic [4:0]      crc_in_flits;

  (* ram_style = "block" *)
  flit_t replay_buffer [1 << BUFFER_BITS];

  always_ff @(posedge clk)
    if (crc_in_valid)
      replay_buffer[crc_in_address] <= crc_in_flit;

  always_ff @(posedge clk)
    if (crc_in_valid && crc_in_header)
      start_table[crc_in_seq[SLOT_BITS-1:0]] <= crc_in_address;

  // Carry the first flit and length to the seal
  buffer_address_t packet_start;
  logic [4:0]      packet_flits;

  always_ff @(posedge clk)
    if (crc_in_valid && crc_in_header) begin
      packet_start <= crc_in_address;
      packet_flits <= crc_in_flits;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) crc_in_valid <= 1'b0;
    else        crc_in_valid <= write_enable && !cold_start;

  always_ff @(posedge clk) begin
    crc_in_flit    <= write_flit;
    crc_in_address <= write_address;
    crc_in_flits   <= request_flits[grant_class];
    crc_in_header  <= grant_any;
    crc_in_last   <= !grant_any && intake_left == 5'd1;
    if (grant_any)
      crc_in_seq <= next_seq;
  end

  logic        term_valid;
  logic        term_header;
  logic        term_last;
  seq_t        term_seq;
  logic [31:0] term_data;
  logic [15:0] header_crc16;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) term_valid <= 1'b0;
    else        term_valid <= crc_in_valid && !cold_start;

  // A header's CRC fields are still zero here, so one data term serves headers and payload
  always_ff @(posedge clk) begin
    term_header <= crc_in_header;
    term_last   <= crc_in_last;
    term_seq    <= crc_in_seq;
    term_data   <= crc32_data(crc_in_flit);
    if (crc_in_valid && crc_in_header)
      header_crc16 <= crc16_header_fields(crc_in_flit[127:48]);
  end

  logic [31:0]     crc_state;
  logic            seal_valid;
  seq_t            seal_seq;
  logic [15:0]     seal_crc16;
  buffer_address_t seal_start;
  logic [4:0]      seal_flits;

  always_ff @(posedge clk)
    if (term_valid)
      crc_state <= term_header ? CRC32_START ^ term_data
                               : crc32_state(crc_state) ^ term_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) seal_valid <= 1'b0;
    else        seal_valid <= term_valid && term_last && !cold_start;

  always_ff @(posedge clk)
    if (term_valid && term_last) begin
      seal_seq   <= term_seq;
      seal_crc16 <= header_crc16;
      seal_start <= packet_start;
      seal_flits <= packet_flits;
    end

  always_ff @(posedge clk)
    if (seal_valid)
      packet_table[seal_seq[SLOT_BITS-1:0]] <= '{start: seal_start, flits: seal_flits,
                                                 crc: {crc_state, seal_crc16 ^ crc16_packet_crc(crc_state)}};

  // Read the entry of the next packet to send a cycle ahead. It is good once the read found the
  // packet sealed and the sequence number has not moved since.
  slot_t                send_slot;
  logic [SLOT_BITS-1:0] send_slot_seq;
  logic                 send_slot_sealed;

  always_ff @(posedge clk) begin
    send_slot     <= packet_table[send_seq[SLOT_BITS-1:0]];
    send_slot_seq <= send_seq[SLOT_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) send_slot_sealed <= 1'b0;
    else        send_slot_sealed <= send_seq != sealed_seq && !cold_start;

  // Sender: control flits between packets, packets from the replay buffer
  localparam int FIFO_DEPTH = 4;

  flit_t       fifo [FIFO_DEPTH];
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic        fifo_push;
  logic        fifo_pop;
  flit_t       fifo_in;

  logic            in_packet;
  logic [4:0]      packet_left;
  buffer_address_t read_address;
  logic            room;

  logic        issue_valid;
  logic        issue_memory;
  logic        issue_patch;
  logic [47:0] issue_crc;
  logic [127:16] issue_body;

  logic        stage_valid;
  logic        stage_memory;
  logic        stage_patch;
  logic [47:0] stage_crc;
  logic [127:16] stage_body;
  flit_t       stage_data;

  assign room = 3'(fifo_count) + 3'(stage_valid) < 3'(FIFO_DEPTH);

  // Control flit timers
  logic [$clog2(STATUS_INTERVAL+1)-1:0] status_wait;
  logic                                 ack_pending;
  logic [5:0]                           ack_age;
  logic [8:0]                           ack_quiet;
  logic                                 credit_pending;
  logic [5:0]                           credit_age;
  logic [8:0]                           credit_quiet;
  logic                                 status_due;
  logic                                 ack_due;
  logic                                 credit_due;
  logic                                 packet_ready;

  assign status_due   = status_phase && status_wait == '0;
  assign ack_due      = got_status && ((ack_pending && ack_age >= 6'(ACK_DELAY))
                                    || ack_quiet >= 9'(REPEAT_INTERVAL));
  assign credit_due   = got_status && !credit_hold && ((credit_pending && credit_age >= 6'(ACK_DELAY))
                                    || credit_quiet >= 9'(REPEAT_INTERVAL));
  assign packet_ready = active && send_slot_sealed && send_slot_seq == send_seq[SLOT_BITS-1:0];

  typedef enum logic [2:0] {
    PICK_NONE,
    PICK_STATUS,
    PICK_NAK,
    PICK_ACK,
    PICK_CREDIT,
    PICK_PACKET,
    PICK_FLIT
  } pick_e;

  pick_e pick;

  always_comb begin
    pick = PICK_NONE;
    if (room) begin
      if (in_packet)                          pick = PICK_FLIT;
      else if (!sending)                      pick = PICK_NONE;
      else if (status_due)                    pick = PICK_STATUS;
      else if (got_status && nak_due)         pick = PICK_NAK;
      else if (ack_due)                       pick = PICK_ACK;
      else if (credit_due)                    pick = PICK_CREDIT;
      else if (packet_ready)                  pick = PICK_PACKET;
    end
  end

  assign nak_sent = pick == PICK_NAK;

  // Build the flit to issue
  credit_t     posted_limit_local;
  credit_t     nonposted_limit_local;
  credit_t     completion_limit_local;

  assign posted_limit_local     = local_limit[CLASS_POSTED];
  assign nonposted_limit_local  = local_limit[CLASS_NONPOSTED];
  assign completion_limit_local = UNLIMITED_COMPLETION ? '0 : local_limit[CLASS_COMPLETION];

  always_comb begin
    issue_valid  = pick != PICK_NONE;
    issue_memory = pick == PICK_PACKET || pick == PICK_FLIT;
    issue_patch  = pick == PICK_PACKET;
    issue_crc    = send_slot.crc;
    issue_body   = '0;
    case (pick)
      PICK_STATUS: begin
        issue_body[127:124] = FLIT_STATUS;
        issue_body[123]     = status_cold;
        issue_body[122:112] = next_seq;
        issue_body[111:101] = expected;
        issue_body[100:89]  = posted_limit_local;
        issue_body[88:77]   = nonposted_limit_local;
        issue_body[76]      = status_epoch;
      end
      PICK_NAK: begin
        issue_body[127:124] = FLIT_NAK;
        issue_body[123:113] = expected;
      end
      PICK_ACK: begin
        issue_body[127:124] = FLIT_ACK;
        issue_body[123:113] = last_accepted;
      end
      PICK_CREDIT: begin
        issue_body[127:124] = FLIT_CREDIT;
        issue_body[123:112] = posted_limit_local;
        issue_body[111:100] = nonposted_limit_local;
        issue_body[99:88]   = completion_limit_local;
        issue_body[87]      = UNLIMITED_COMPLETION;
      end
      default: ;
    endcase
  end

  // Walk the packet being sent
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_packet <= 1'b0;
    else if (cold_start)
      in_packet <= 1'b0;
    else if (pick == PICK_PACKET)
      in_packet <= send_slot.flits != 5'd1;
    else if (pick == PICK_FLIT)
      in_packet <= packet_left != 5'd1;

  always_ff @(posedge clk)
    if (!cold_start) begin
      if (pick == PICK_PACKET) begin
        packet_left  <= send_slot.flits - 1'b1;
        read_address <= send_slot.start + 1'b1;
      end else if (pick == PICK_FLIT) begin
        packet_left  <= packet_left - 1'b1;
        read_address <= read_address + 1'b1;
      end
    end

  // Read the replay buffer; control flits wait a cycle beside the read
  buffer_address_t fetch_address;

  assign fetch_address = pick == PICK_PACKET ? send_slot.start : read_address;

  always_ff @(posedge clk)
    stage_data <= replay_buffer[fetch_address];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage_valid <= 1'b0;
    else        stage_valid <= issue_valid && !cold_start;

  always_ff @(posedge clk) begin
    stage_memory <= issue_memory;
    stage_patch  <= issue_patch;
    stage_crc    <= issue_crc;
    stage_body   <= issue_body;
  end

  always_comb begin
    if (!stage_memory)
      fifo_in = {stage_body, crc16_flit(stage_body)};
    else if (stage_patch)
      fifo_in = {stage_data[127:48], stage_crc};
    else
      fifo_in = stage_data;
  end

  // Output FIFO toward the physical layer
  assign fifo_push     = stage_valid;
  assign fifo_pop      = tx_flit_valid && tx_flit_ready;
  assign tx_flit_valid = fifo_count != '0;
  assign tx_flit       = fifo[fifo_head];

  always_ff @(posedge clk)
    if (fifo_push)
      fifo[fifo_tail] <= fifo_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else if (cold_start) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) fifo_tail <= fifo_tail + 1'b1;
      if (fifo_pop)  fifo_head <= fifo_head + 1'b1;
    end

  assign idle = !in_packet && !stage_valid && fifo_count == '0;

  // Acks and naks from the far end free the replay buffer
  seq_t  release_to;
  logic  release_valid;
  logic  release_in_window;
  seq_t  release_tail_seq;

  // release_seq equals far_expected in the cycle of a warm start, so the window check, the
  // table read and the compares take it straight from its register. Only the sequence numbers
  // that are loaded go through the warm_start select.
  assign release_to        = warm_start ? far_expected : release_seq;
  assign release_valid     = warm_start || ack_valid || nak_valid;
  assign release_in_window = seq_t'(release_seq - oldest) <= seq_t'(next_seq - oldest);

  // An ack or nak outside the window takes the link down a cycle later
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) window_error <= 1'b0;
    else        window_error <= (ack_valid || nak_valid) && !release_in_window && !cold_start;

  assign release_tail_seq = release_seq;

  // Replay timer
  logic [$clog2(REPLAY_TIMEOUT+1)-1:0] replay_timer;
  logic                                timer_expired;
  logic                                unacknowledged;

  assign unacknowledged = oldest != next_seq;
  assign timer_expired  = active && unacknowledged && replay_timer == '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      oldest         <= '0;
      next_seq       <= '0;
      send_seq       <= '0;
      sealed_seq     <= '0;
      write_address  <= '0;
      tail_address   <= '0;
      progress       <= 1'b0;
      replay_started <= 1'b0;
      replay_timer   <= ($clog2(REPLAY_TIMEOUT+1))'(REPLAY_TIMEOUT);
    end else if (cold_start) begin
      oldest         <= '0;
      next_seq       <= '0;
      send_seq       <= '0;
      sealed_seq     <= '0;
      write_address  <= '0;
      tail_address   <= '0;
      progress       <= 1'b0;
      replay_started <= 1'b0;
      replay_timer   <= ($clog2(REPLAY_TIMEOUT+1))'(REPLAY_TIMEOUT);
    end else begin
      progress       <= 1'b0;
      replay_started <= 1'b0;

      if (grant_any)
        next_seq <= next_seq + 1'b1;
      if (write_enable)
        write_address <= write_address + 1'b1;
      if (seal_valid)
        sealed_seq <= seal_seq + 1'b1;

      // Send the next packet, go back on a nak, a timer expiry or a warm restart
      if (release_valid && release_in_window) begin
        oldest <= release_to;
        if (release_seq != oldest)
          progress <= 1'b1;
        tail_address <= release_tail_seq == next_seq ? write_address
                      : start_table[release_tail_seq[SLOT_BITS-1:0]];
        if (nak_valid || warm_start) begin
          send_seq       <= release_to;
          replay_started <= nak_valid;
        end else if (seq_t'(send_seq - release_seq) > seq_t'(next_seq - release_seq)) begin
          send_seq <= release_to;
        end else if (pick == PICK_PACKET) begin
          send_seq <= send_seq + 1'b1;
        end
      end else if (timer_expired) begin
        send_seq       <= oldest;
        replay_started <= 1'b1;
      end else if (pick == PICK_PACKET) begin
        send_seq <= send_seq + 1'b1;
      end

      // Restart the timer only when an ack frees a packet or a replay starts. A send must not
      // restart it, or a sender with an open window keeps sending new packets ahead of a replay.
      if (!unacknowledged || !active || timer_expired || nak_valid
          || (release_valid && release_in_window && release_seq != oldest))
        replay_timer <= ($clog2(REPLAY_TIMEOUT+1))'(REPLAY_TIMEOUT);
      else
        replay_timer <= replay_timer - 1'b1;
    end

  // Credits
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        consumed[c]    <= '0;
        limit[c]       <= '0;
        local_limit[c] <= capacity(c);
      end
      far_unlimited <= 1'b0;
    end else if (cold_start) begin
      for (int c = 0; c < 3; c++) begin
        consumed[c]    <= '0;
        limit[c]       <= '0;
        local_limit[c] <= capacity(c);
      end
      far_unlimited <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (tx_grant[c])
          consumed[c] <= consumed[c] + credit_t'(request_flits[c]);
        if (free_valid && free_class == traffic_class_e'(c))
          local_limit[c] <= local_limit[c] + credit_t'(free_flits);
      end
      if (warm_start) begin
        limit[CLASS_POSTED]    <= far_posted_limit;
        limit[CLASS_NONPOSTED] <= far_nonposted_limit;
      end else if (credit_valid) begin
        limit[CLASS_POSTED]     <= credit_posted;
        limit[CLASS_NONPOSTED]  <= credit_nonposted;
        limit[CLASS_COMPLETION] <= credit_completion;
        far_unlimited           <= credit_unlimited;
      end
    end

  // Status, ack and credit-update timing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      status_wait    <= '0;
      ack_pending    <= 1'b0;
      ack_age        <= '0;
      ack_quiet      <= '0;
      credit_pending <= 1'b0;
      credit_age     <= '0;
      credit_quiet   <= '0;
    end else begin
      if (!status_phase)
        status_wait <= '0;
      else if (pick == PICK_STATUS)
        status_wait <= ($clog2(STATUS_INTERVAL+1))'(STATUS_INTERVAL - 1);
      else if (status_wait != '0)
        status_wait <= status_wait - 1'b1;

      if (pick == PICK_ACK) begin
        ack_pending <= 1'b0;
        ack_age     <= '0;
        ack_quiet   <= '0;
      end else begin
        if (announce) begin
          ack_pending <= 1'b1;
          ack_age     <= 6'(ACK_DELAY);
        end else if (accepted) begin
          ack_pending <= 1'b1;
        end else if (ack_pending && ack_age != '1) begin
          ack_age <= ack_age + 1'b1;
        end
        if (ack_quiet != '1)
          ack_quiet <= ack_quiet + 1'b1;
      end

      if (pick == PICK_CREDIT) begin
        credit_pending <= 1'b0;
        credit_age     <= '0;
        credit_quiet   <= '0;
      end else begin
        if (announce) begin
          credit_pending <= 1'b1;
          credit_age     <= 6'(ACK_DELAY);
        end else if (free_valid) begin
          credit_pending <= 1'b1;
        end else if (credit_pending && credit_age != '1) begin
          credit_age <= credit_age + 1'b1;
        end
        if (credit_quiet != '1)
          credit_quiet <= credit_quiet + 1'b1;
      end
    end

endmodule
