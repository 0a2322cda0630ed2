// Queue manager

module lnic_qm
  import lnic_pkg::*;
#(
  parameter qm_id_e KIND    = QM_TXQ,
  parameter int     DEPTH   = TXQ_COUNT,
  parameter int     CLIENTS = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                cold_restart,
  output logic                sweep_done,

  input  logic                req_valid,
  output logic                req_ready,
  input  qm_request_t         req,
  input  logic [CLIENTS-1:0]  req_client,

  output logic [CLIENTS-1:0]  rsp_valid,
  output qm_response_t        rsp,

  output logic                active_valid,
  output active_update_t      active_update,

  input  logic [31:0]         ecc_inject,
  output logic                ecc_inject_done,
  output logic                ecc_single,
  output logic                ecc_double,
  output logic [11:0]         ecc_queue
);

  localparam int  INDEX_BITS = $clog2(DEPTH);
  localparam int  ROW_DEPTH  = (DEPTH > 2048) ? 2048 : DEPTH;
  localparam int  ROWS       = DEPTH / ROW_DEPTH;
  localparam int  ROW_BITS   = $clog2(ROW_DEPTH);
  localparam int  ROW_SELECT = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam bit  RING       = KIND == QM_TXQ || KIND == QM_RXQ;

  localparam logic [2:0] FIELD_BASE_LOW  = 3'd0;
  localparam logic [2:0] FIELD_BASE_HIGH = 3'd1;
  localparam logic [2:0] FIELD_TARGET    = 3'd2;
  localparam logic [2:0] FIELD_CONTROL   = 3'd3;
  localparam logic [2:0] FIELD_PRODUCER  = 3'd4;
  localparam logic [2:0] FIELD_CONSUMER  = 3'd5;
  localparam logic [2:0] FIELD_STATUS    = 3'd6;

  typedef logic [INDEX_BITS-1:0] index_t;

  // Operation as it travels from S0 to S4
  typedef struct packed {
    logic                read;
    logic                write;
    logic                init;
    logic                doorbell;
    logic                dequeue;
    logic                complete;
    logic                enqueue;
    logic                arm;
    logic                cold;
  } flags_t;

  typedef struct packed {
    flags_t              flags;
    qm_op_e              op;
    logic [11:0]         queue_index;
    logic [2:0]          field;
    logic [31:0]         value;
    logic [2:0]          count;
    logic [7:0]          requester;
    logic [CLIENTS-1:0]  client;
  } carried_t;

  // Reset sweep: zero every word before the first request
  logic   clear_active;
  logic   cold_active;
  index_t sweep_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      sweep_done   <= 1'b0;
    end else begin
      if (clear_active && sweep_index == index_t'(DEPTH - 1))
        clear_active <= 1'b0;
      if (!clear_active)
        sweep_done <= 1'b1;
    end
  end

  // Cold-restart sweep: one internal operation per entry through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cold_active <= 1'b0;
    end else if (cold_active) begin
      if (sweep_index == index_t'(DEPTH - 1))
        cold_active <= 1'b0;
    end else if (cold_restart && sweep_done) begin
      cold_active <= 1'b1;
    end
  end

  // Count both sweeps with one index, since they never overlap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_index <= '0;
    else if (clear_active || cold_active)
      sweep_index <= sweep_index + 1'b1;
    else
      sweep_index <= '0;
  end

  assign req_ready = sweep_done && !cold_active && !cold_restart;

  // Decode the operation for this kind of manager
  function automatic flags_t decode(input qm_op_e op, input logic [2:0] field, input logic whole);
    flags_t flags;
    flags          = '0;
    flags.read     = op == QOP_REG_READ;
    flags.init     = op == QOP_INIT || (op == QOP_REG_WRITE && field == FIELD_CONTROL && whole);
    flags.write    = op == QOP_REG_WRITE && !flags.init;
    flags.doorbell = RING && op == QOP_DOORBELL;
    flags.dequeue  = RING && op == QOP_DEQUEUE;
    flags.complete = RING && (op == QOP_COMPLETE || op == QOP_CANCEL);
    flags.enqueue  = !RING && op == QOP_ENQUEUE;
    flags.arm      = !RING && op == QOP_ARM;
    return flags;
  endfunction

  // Every operation except INIT reads the stored entry
  function automatic logic uses(input flags_t flags);
    flags_t others;
    others      = flags;
    others.init = 1'b0;
    return others != '0;
  endfunction

  // S0: issue
  logic     s0_valid;
  carried_t s0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s0_valid <= 1'b0;
    else if (cold_active)
      s0_valid <= 1'b1;
    else
      s0_valid <= req_valid && req_ready;
  end

  always_ff @(posedge clk) begin
    if (cold_active)
      s0 <= '{flags: '{cold: 1'b1, default: 1'b0}, op: QOP_NONE, queue_index: 12'(sweep_index), default: '0};
    else
      s0 <= '{flags: (req_valid && req_ready) ? decode(req.op, req.field, req.value[31]) : '0,
              op: req.op, queue_index: req.queue, field: req.field, value: req.value,
              count: req.count, requester: req.requester, client: req_client};
  end

  // State memory, one or two rows of EBRs
  logic [ROWS-1:0][143:0] bank_data;
  logic                   write_enable;
  index_t                 write_index;
  logic [143:0]           write_word;
  index_t                 s0_index;

  assign s0_index = s0.queue_index[INDEX_BITS-1:0];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [143:0] bank [ROW_DEPTH];
    logic [143:0] read_word;
    logic         row_write;

    if (ROWS > 1) begin : g_select
      assign row_write = write_enable && write_index[INDEX_BITS-1:ROW_BITS] == ROW_SELECT'(row);
    end else begin : g_single
      assign row_write = write_enable;
    end

    always_ff @(posedge clk) begin
      if (row_write)
        bank[write_index[ROW_BITS-1:0]] <= write_word;
    end

    always_ff @(posedge clk) begin
      read_word <= bank[s0_index[ROW_BITS-1:0]];
    end

    assign bank_data[row] = read_word;
  end

  // S1: EBR array read
  logic                  s1_valid;
  carried_t              s1;
  logic [ROW_SELECT-1:0] s1_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    s1     <= s0;
    s1_row <= (ROWS > 1) ? ROW_SELECT'(s0_index >> ROW_BITS) : '0;
  end

  // S2: output register, syndrome formed from it
  logic         s2_valid;
  carried_t     s2;
  logic [136:0] s2_word;
  logic [7:0]   syndrome;
  logic         odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2      <= s1;
    s2_word <= bank_data[s1_row][136:0];
  end

  lnic_secded_syndrome syndrome_former (
    .word     (s2_word),
    .syndrome (syndrome),
    .odd      (odd)
  );

  // Place the consumer against the ring end. Only the last eight slots
  // before the end need an exact distance, because a count is at most seven.
  typedef struct packed {
    logic       in_tail;
    logic [3:0] distance;
  } ring_end_t;

  function automatic ring_end_t locate(input logic [14:0] consumer, input logic [3:0] log_size);
    ring_end_t   result;
    logic [14:0] mask;
    logic        short_ring;
    for (int i = 0; i < 15; i++) mask[i] = 4'(i) < log_size;
    short_ring      = log_size <= 4'd3;
    result.in_tail  = short_ring || &(consumer[14:3] | ~mask[14:3]);
    result.distance = (short_ring ? 4'(5'd1 << log_size) : 4'd8) - {1'b0, consumer[2:0] & mask[2:0]};
    return result;
  endfunction

  // Later stages and retired writes, used by the bypass. S4 and S5 carry
  // the fill level (producer minus consumer), whether it is below eight,
  // the ring-end position and ahead (value minus consumer) beside the entry.
  logic          s3_valid;
  carried_t      s3;
  logic [127:0]  s3_word;
  logic [7:0]    s3_syndrome;
  logic          s3_odd;
  logic [2:1]    s3_same;
  logic [6:3]    s3_older;
  logic [2:0]    s3_past_address;

  logic          s4_valid;
  carried_t      s4;
  queue_state_t  s4_base;
  logic [15:0]   s4_base_fill;
  logic          s4_base_fill_small;
  logic [15:0]   s4_base_ahead;
  ring_end_t     s4_base_place;
  logic          s4_from_ram;
  logic          s4_take_previous;
  logic          s4_single;
  logic          s4_poison;

  logic          write;
  logic          s5_write;
  index_t        s5_index;
  queue_state_t  s5_entry;
  logic [15:0]   s5_fill;
  logic          s5_fill_small;
  logic [15:0]   s5_ahead;
  ring_end_t     s5_place;

  logic          s6_write;
  index_t        s6_index;
  queue_state_t  s6_entry;
  logic [8:0]    s6_check;
  logic          s6_inject;

  logic [2:1]    history_write;
  index_t [2:1]  history_index;

  // Recent writes, kept in LUT RAM. The configuration fields are settled
  // early in S4 and are written from there, so S5 is one of their slots.
  // The count fields are written from S5.
  queue_state_t config_past [8];
  queue_state_t count_past [8];
  queue_state_t config_read;
  queue_state_t count_read;
  logic [2:0]   past_pointer;
  logic [2:0]   config_address;

  // Compare the index with the operations 1 to 6 issues ahead, all registered
  index_t s2_index;
  index_t s3_index;
  index_t s4_index;

  assign s2_index = s2.queue_index[INDEX_BITS-1:0];
  assign s3_index = s3.queue_index[INDEX_BITS-1:0];
  assign s4_index = s4.queue_index[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3          <= s2;
    s3_same[1]  <= s2_index == s3_index;
    s3_same[2]  <= s2_index == s4_index;
    s3_older[3] <= s2_index == s5_index && s5_write;
    s3_older[4] <= s2_index == s6_index && s6_write;
    s3_older[5] <= s2_index == history_index[1] && history_write[1];
    s3_older[6] <= s2_index == history_index[2] && history_write[2];
  end

  // Address the youngest match older than S5 in the count fields
  always_ff @(posedge clk) begin
    if (s2_index == s5_index && s5_write)
      s3_past_address <= past_pointer;
    else if (s2_index == s6_index && s6_write)
      s3_past_address <= past_pointer - 3'd1;
    else if (s2_index == history_index[1] && history_write[1])
      s3_past_address <= past_pointer - 3'd2;
    else
      s3_past_address <= past_pointer - 3'd3;
  end

  always_ff @(posedge clk) begin
    s3_word     <= s2_word[127:0];
    s3_syndrome <= syndrome;
    s3_odd      <= odd;
  end

  // Drop the fields that this kind never sets. Reserved bits and base[3:0]
  // are written as zero, ring queues never arm and notify queues never have
  // descriptors outstanding, so these bits are constant in every copy.
  function automatic queue_state_t tidy(input queue_state_t state);
    queue_state_t result;
    result               = state;
    result.reserved      = '0;
    result.reserved_flag = 1'b0;
    result.base[3:0]     = '0;
    if (RING) begin
      result.armed      = 1'b0;
      result.overflowed = 1'b0;
    end else begin
      result.outstanding = '0;
    end
    return result;
  endfunction

  // Split an entry into the fields set only by register writes, INIT and
  // the cold sweep, and the fields that the pointer arithmetic changes
  function automatic queue_state_t config_fields(input queue_state_t state);
    queue_state_t result;
    result               = state;
    result.producer      = '0;
    result.consumer      = '0;
    result.armed         = 1'b0;
    result.overflowed    = 1'b0;
    result.reserved_flag = 1'b0;
    result.outstanding   = '0;
    result.reserved      = '0;
    return result;
  endfunction

  function automatic queue_state_t count_fields(input queue_state_t state);
    queue_state_t result;
    result          = state;
    result.base     = '0;
    result.log_size = '0;
    result.target   = '0;
    result.enable   = 1'b0;
    return result;
  endfunction

  // S3: correct the RAM word
  queue_state_t raw_corrected;
  queue_state_t corrected;
  logic         word_single;
  logic         word_double;

  lnic_secded_correct corrector (
    .word     (s3_word),
    .syndrome (s3_syndrome),
    .odd      (s3_odd),
    .data     (raw_corrected),
    .single   (word_single),
    .double   (word_double)
  );

  assign corrected = tidy(raw_corrected);

  // Pick the youngest write from two to six issues ahead. The one issue
  // ahead is still in S4 here, so it is chosen in S4 against S5.
  logic         early_previous;
  queue_state_t early_entry;
  logic [15:0]  early_fill;

  assign early_previous = s3_same[2] && s5_write;
  assign config_address = early_previous ? past_pointer - 3'd1 : s3_past_address - 3'd1;
  assign config_read    = config_past[config_address];
  assign count_read     = count_past[s3_past_address];

  always_comb begin
    early_entry = corrected;
    if (early_previous)
      early_entry = config_read | count_fields(s5_entry);
    else if (s3_older != '0)
      early_entry = config_read | count_read;
  end

  assign early_fill = early_entry.producer - early_entry.consumer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4                 <= s3;
    s4_from_ram        <= !early_previous && s3_older == '0;
    s4_take_previous   <= s3_same[1] && s4_valid && write;
    s4_single          <= word_single;
    s4_poison          <= word_double && !early_previous && s3_older == '0 && uses(s3.flags);
    s4_base            <= early_entry;
    s4_base_fill       <= early_fill;
    s4_base_fill_small <= early_fill[15:3] == '0;
    s4_base_ahead      <= s3.value[15:0] - early_entry.consumer;
    s4_base_place      <= locate(early_entry.consumer[14:0], early_entry.log_size);
  end

  // S4: final bypass choice and modify. The one issue ahead wrote its
  // result into S5 at this edge, so the choice is registered with it.
  logic         take_previous;
  queue_state_t entry;
  logic [15:0]  fill;
  logic         from_ram;
  logic         poisoned;
  logic         uses_word;

  assign take_previous = s4_take_previous;
  assign entry         = take_previous ? s5_entry : s4_base;
  assign fill          = take_previous ? s5_fill : s4_base_fill;
  assign from_ram      = s4_from_ram && !take_previous;
  assign uses_word     = uses(s4.flags);
  assign poisoned      = s4_poison && !take_previous;

  // Judge the operation on both candidates before the choice. A count is
  // at most seven, so the ring end and the free space need an exact
  // distance only over their last eight slots, and no adder is used there.
  typedef struct packed {
    logic [15:0] ahead;
    logic [2:0]  dequeue;
    logic        drains;
    logic        fill_small;
    logic        fill_zero;
    logic        doorbell_ok;
    logic        arm_ok;
    logic        full;
    logic        overflows;
    logic [2:0]  space;
  } outlook_t;

  function automatic outlook_t measure(input logic [3:0] log_size, input ring_end_t place,
                                       input logic [15:0] level, input logic fill_small,
                                       input logic [15:0] ahead, input logic [2:0] count);
    outlook_t    result;
    logic [15:0] mask;
    logic [16:0] size;
    logic        short_ring;
    logic [3:0]  top;
    logic        count_fits;
    logic        count_before_end;
    logic        fill_before_end;
    logic        near_full;
    logic [3:0]  room;

    for (int i = 0; i < 16; i++) mask[i] = 4'(i) < log_size;
    size       = 17'd1 << log_size;
    short_ring = log_size <= 4'd3;
    top        = short_ring ? 4'(5'd1 << log_size) : 4'd8;

    // Dequeue takes the least of the count, the fill level and the distance
    // to the ring end. The three are compared side by side to keep the
    // back-to-back path through S5 short.
    count_fits       = !fill_small || count <= level[2:0];
    count_before_end = !place.in_tail || {1'b0, count} <= place.distance;
    fill_before_end  = !place.in_tail || {1'b0, level[2:0]} <= place.distance;
    if (count_fits && count_before_end)
      result.dequeue = count;
    else if (!count_fits && fill_before_end)
      result.dequeue = level[2:0];
    else
      result.dequeue = place.distance[2:0];
    result.drains     = fill_small && level[2:0] == result.dequeue;
    result.fill_small = fill_small;
    result.fill_zero  = fill_small && level[2:0] == 3'd0;

    // Doorbell and arm place a new pointer relative to the consumer
    result.ahead       = ahead;
    result.doorbell_ok = result.ahead >= level && ((result.ahead & ~mask) == '0 || {1'b0, result.ahead} == size);
    result.arm_ok      = result.ahead <= level;

    // Enqueue overflows when the count exceeds the free space
    result.full  = (level & ~mask) != '0;
    near_full    = short_ring || &(level[14:3] | ~mask[14:3]);
    room         = top - {1'b0, level[2:0]};
    result.space = result.full ? 3'd0 : room[2:0];
    result.overflows = count != 3'd0 && (result.full || (near_full && {1'b0, count} > room));
    return result;
  endfunction

  outlook_t    look;
  logic [15:0] size;
  logic [31:0] status_word;

  assign look = take_previous ? measure(s5_entry.log_size, s5_place, s5_fill, s5_fill_small, s5_ahead, s4.count)
                              : measure(s4_base.log_size, s4_base_place, s4_base_fill, s4_base_fill_small, s4_base_ahead, s4.count);

  assign size        = 16'd1 << entry.log_size;
  assign status_word = {entry.outstanding, 11'd0, entry.armed, entry.overflowed, 1'b0,
                        !entry.enable && entry.outstanding == 16'd0, entry.enable};

  // Apply a register write to the ring fields
  queue_state_t configured;
  logic         field_ok;

  always_comb begin
    configured = entry;
    field_ok   = 1'b1;
    case (s4.field)
      FIELD_BASE_LOW:  configured.base[31:0] = {s4.value[31:4], 4'd0};
      FIELD_BASE_HIGH: begin
        configured.base[47:32] = s4.value[15:0];
        configured.log_size    = s4.value[19:16];
        field_ok               = s4.value[19:16] >= 4'd2;
      end
      FIELD_TARGET:    configured.target = s4.value[11:0];
      FIELD_CONTROL:   configured.enable = s4.value[0];
      default:         field_ok = 1'b0;
    endcase
    if (entry.enable && s4.field <= FIELD_TARGET)
      field_ok = 1'b0;
  end

  // Decide which operation writes, ahead of the pointer arithmetic
  logic do_cold;
  logic do_write;
  logic do_doorbell;
  logic do_dequeue;
  logic do_complete;
  logic do_enqueue;
  logic do_arm;
  logic grow_count;
  logic grow_full;

  assign do_cold     = s4.flags.cold && !poisoned;
  assign do_write    = s4.flags.write && !poisoned && field_ok;
  assign do_doorbell = s4.flags.doorbell && !poisoned && look.doorbell_ok;
  assign do_dequeue  = s4.flags.dequeue && !poisoned && entry.enable;
  assign do_complete = s4.flags.complete && !poisoned && entry.outstanding != 16'd0;
  assign do_enqueue  = s4.flags.enqueue && !poisoned && entry.enable;
  assign do_arm      = s4.flags.arm && !poisoned && look.arm_ok;
  assign grow_count  = do_enqueue && !look.overflows;
  assign grow_full   = do_enqueue && look.overflows && !look.full;

  assign write = s4.flags.init || do_cold || do_write || do_doorbell || do_dequeue
              || do_complete || do_enqueue || do_arm;

  // Form every new pointer in parallel. An overflowing enqueue fills the
  // ring, so its producer is the consumer plus the ring size.
  logic [15:0] dequeue_consumer;
  logic [15:0] dequeue_outstanding;
  logic [15:0] dequeue_fill;
  logic [15:0] completed;
  logic [15:0] enqueue_producer;
  logic [15:0] filled_producer;
  logic [15:0] enqueue_fill;
  logic [15:0] arm_fill;

  assign dequeue_consumer    = entry.consumer + 16'(look.dequeue);
  assign dequeue_outstanding = entry.outstanding + 16'(look.dequeue);
  assign dequeue_fill        = fill - 16'(look.dequeue);
  assign completed           = entry.outstanding - 16'd1;
  assign enqueue_producer    = entry.producer + 16'(s4.count);
  assign filled_producer     = entry.consumer + size;
  assign enqueue_fill        = fill + 16'(s4.count);
  assign arm_fill            = entry.producer - s4.value[15:0];

  // Select the new entry
  queue_state_t kept;
  logic [15:0]  kept_fill;
  queue_state_t next;
  logic [15:0]  next_fill;
  logic         empty_after;
  logic         new_producer;
  logic         new_consumer;
  logic         new_outstanding;
  logic         new_fill;

  assign new_producer    = do_doorbell || grow_count || grow_full;
  assign new_consumer    = do_arm || do_dequeue;
  assign new_outstanding = do_cold || do_complete || do_dequeue;
  assign new_fill        = do_doorbell || do_arm || grow_count || grow_full || do_dequeue;

  always_comb begin
    kept        = entry;
    kept_fill   = fill;
    empty_after = look.fill_zero;

    if (s4.flags.init) begin
      kept        = '0;
      kept.enable = s4.value[0];
      kept_fill   = '0;
      empty_after = 1'b1;
    end
    if (do_cold)
      kept.enable = 1'b0;
    if (do_write)
      kept = configured;
    if (do_doorbell)
      empty_after = s4.value[15:0] == entry.consumer;
    if (do_arm) begin
      empty_after = entry.producer == s4.value[15:0];
      if (s4.value[31])
        kept.armed = empty_after;
    end
    if (do_enqueue) begin
      if (look.overflows)
        kept.overflowed = 1'b1;
      if (s4.count != 3'd0 && !look.full)
        kept.armed = 1'b0;
      empty_after = look.fill_zero && s4.count == 3'd0;
    end
    if (do_dequeue)
      empty_after = look.drains;

    // Clear the fields that the pointer arithmetic replaces
    if (new_producer)
      kept.producer = '0;
    if (new_consumer)
      kept.consumer = '0;
    if (new_outstanding)
      kept.outstanding = '0;
    if (new_fill)
      kept_fill = '0;
  end

  // Merge the pointers as AND-OR terms rather than through multiplexers.
  // Synthesis would otherwise share one adder among the operations and put
  // the late choice of operation in front of its carry chain. The early
  // terms are kept as nets of their own, so that the late sums enter the
  // last LUT.
  (* keep *) logic [15:0] early_producer;
  (* keep *) logic [15:0] early_consumer;
  (* keep *) logic [15:0] early_outstanding;
  (* keep *) logic [15:0] early_fill_level;

  assign early_producer    = kept.producer | ({16{do_doorbell}} & s4.value[15:0]);
  assign early_consumer    = kept.consumer | ({16{do_arm}} & s4.value[15:0]);
  assign early_outstanding = kept.outstanding | ({16{do_complete}} & completed);
  assign early_fill_level  = kept_fill | ({16{do_doorbell}} & look.ahead) | ({16{grow_full}} & size);

  always_comb begin
    next             = kept;
    next.producer    = early_producer | ({16{grow_count}} & enqueue_producer)
                     | ({16{grow_full}} & filled_producer);
    next.consumer    = early_consumer | ({16{do_dequeue}} & dequeue_consumer);
    next.outstanding = early_outstanding | ({16{do_dequeue}} & dequeue_outstanding);
    next_fill        = early_fill_level | ({16{do_arm}} & arm_fill) | ({16{grow_count}} & enqueue_fill)
                     | ({16{do_dequeue}} & dequeue_fill);
  end

  // Track whether the new fill level is below eight. A dequeue of m from a
  // level of 8 to 15 drops below eight when the low bits are under m, so
  // the new level is not compared again.
  logic next_fill_small;

  always_comb begin
    next_fill_small = look.fill_small;
    if (s4.flags.init)
      next_fill_small = 1'b1;
    if (do_doorbell)
      next_fill_small = look.ahead[15:3] == '0;
    if (do_arm)
      next_fill_small = arm_fill[15:3] == '0;
    if (grow_full)
      next_fill_small = entry.log_size <= 4'd2;
    if (grow_count)
      next_fill_small = enqueue_fill[15:3] == '0;
    if (do_dequeue)
      next_fill_small = look.fill_small || (fill[15:3] == 13'd1 && fill[2:0] < look.dequeue);
  end

  // Place the value of the operation in S3 against the new consumer, for
  // the case that it takes this result from S5. A dequeue moves the
  // consumer by its count, so only that count is subtracted late.
  logic [15:0] passed_ahead;
  logic [15:0] armed_ahead;
  logic [15:0] dequeued_ahead;
  logic [15:0] next_ahead;

  assign passed_ahead   = s3.value[15:0] - entry.consumer;
  assign armed_ahead    = s3.value[15:0] - s4.value[15:0];
  assign dequeued_ahead = passed_ahead - 16'(look.dequeue);

  assign next_ahead = ({16{!s4.flags.init && !do_arm && !do_dequeue}} & passed_ahead)
                    | ({16{s4.flags.init}} & s3.value[15:0]) | ({16{do_arm}} & armed_ahead)
                    | ({16{do_dequeue}} & dequeued_ahead);

  // Carry the ring-end position into S5 with the entry. A dequeue never
  // passes the ring end, so it moves the position only by a carry into the
  // last eight slots or by the wrap to the ring start, and the new consumer
  // is not compared again.
  ring_end_t   place;
  ring_end_t   next_place;
  logic [14:0] ring_mask;
  logic        short_ring;
  logic [3:0]  low_sum;
  logic        second_last;
  logic        wraps;

  always_comb begin
    for (int i = 0; i < 15; i++) ring_mask[i] = 4'(i) < entry.log_size;
  end

  assign place       = take_previous ? s5_place : s4_base_place;
  assign short_ring  = entry.log_size <= 4'd3;
  assign second_last = ring_mask[3] && &(entry.consumer[14:4] | ~ring_mask[14:4]) && !entry.consumer[3];
  assign low_sum     = {1'b0, entry.consumer[2:0]} + {1'b0, look.dequeue};
  assign wraps       = place.in_tail && {1'b0, look.dequeue} == place.distance;

  always_comb begin
    next_place = place;
    if (s4.flags.init)
      next_place = locate('0, '0);
    if (do_write)
      next_place = locate(entry.consumer[14:0], configured.log_size);
    if (do_arm)
      next_place = locate(s4.value[14:0], entry.log_size);
    if (do_dequeue) begin
      next_place.in_tail  = short_ring || (place.in_tail && !wraps) || (second_last && low_sum[3]);
      next_place.distance = (short_ring ? 4'(5'd1 << entry.log_size) : 4'd8)
                          - {1'b0, low_sum[2:0] & ring_mask[2:0]};
    end
  end

  // Answer fields
  logic [3:0]  status;
  logic [2:0]  granted;
  logic [15:0] pointer;
  logic        raise;
  logic [31:0] read_data;

  always_comb begin
    status    = ST_OK;
    granted   = 3'd0;
    pointer   = entry.producer;
    raise     = 1'b0;
    read_data = '0;

    if (s4.flags.init) begin
      status = ST_OK;
    end else if (!uses_word) begin
      status = ST_REFUSED;
    end else if (poisoned) begin
      status    = ST_POISONED;
      pointer   = '0;
      read_data = (s4.flags.read && s4.field == FIELD_STATUS) ? 32'h4 : 32'h0;
    end else if (s4.flags.read) begin
      case (s4.field)
        FIELD_BASE_LOW:  read_data = entry.base[31:0];
        FIELD_BASE_HIGH: read_data = {12'd0, entry.log_size, entry.base[47:32]};
        FIELD_TARGET:    read_data = {20'd0, entry.target};
        FIELD_CONTROL:   read_data = {31'd0, entry.enable};
        FIELD_PRODUCER:  read_data = {16'd0, entry.producer};
        FIELD_CONSUMER:  read_data = {16'd0, entry.consumer};
        FIELD_STATUS:    read_data = status_word;
        default:         read_data = '0;
      endcase
    end else if (s4.flags.write) begin
      if (!field_ok)
        status = ST_REFUSED;
    end else if (s4.flags.doorbell) begin
      if (!look.doorbell_ok)
        status = ST_REFUSED;
    end else if (s4.flags.dequeue) begin
      pointer = entry.consumer;
      if (!entry.enable)
        status = ST_DISABLED;
      else
        granted = look.dequeue;
    end else if (s4.flags.complete) begin
      if (entry.outstanding == 16'd0)
        status = ST_REFUSED;
    end else if (s4.flags.enqueue) begin
      if (!entry.enable) begin
        status = ST_DISABLED;
      end else begin
        granted = look.overflows ? look.space : s4.count;
        raise   = s4.count != 3'd0 && !look.full && entry.armed;
      end
    end else if (s4.flags.arm) begin
      if (!look.arm_ok)
        status = ST_REFUSED;
      else
        raise = s4.value[31] && entry.producer != s4.value[15:0];
    end
  end

  // S5: answer, scheduler update and error reports registered out
  logic [CLIENTS-1:0] s5_client;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_write     <= 1'b0;
      s5_client    <= '0;
      active_valid <= 1'b0;
      ecc_single   <= 1'b0;
      ecc_double   <= 1'b0;
    end else begin
      s5_write     <= clear_active || (s4_valid && write);
      s5_client    <= s4_valid ? s4.client : '0;
      active_valid <= KIND == QM_TXQ && s4_valid;
      ecc_single   <= s4_valid && from_ram && uses_word && s4_single;
      ecc_double   <= s4_valid && poisoned;
    end
  end

  always_ff @(posedge clk) begin
    s5_index        <= clear_active ? sweep_index : s4_index;
    active_update   <= '{queue: s4.queue_index,
                         empty: poisoned || !next.enable || empty_after};
    ecc_queue       <= s4.queue_index;
    s5_entry        <= clear_active ? '0 : tidy(next);
    s5_fill         <= clear_active ? '0 : next_fill;
    s5_fill_small   <= clear_active || next_fill_small;
    s5_ahead        <= next_ahead;
    s5_place        <= clear_active ? locate('0, '0) : next_place;
    rsp.op          <= s4.op;
    rsp.queue       <= s4.queue_index;
    rsp.requester   <= s4.requester;
    rsp.status      <= status;
    rsp.count       <= granted;
    rsp.pointer     <= pointer;
    rsp.log_size    <= poisoned ? '0 : entry.log_size;
    rsp.base        <= poisoned ? '0 : entry.base;
    rsp.target      <= poisoned ? '0 : entry.target;
    rsp.raise_event <= raise;
    rsp.read_data   <= read_data;
  end

  assign rsp_valid = s5_client;

  // S5: encode
  logic [7:0] check;
  logic       parity;

  lnic_secded_encode encoder (
    .data   (s5_entry),
    .check  (check),
    .parity (parity)
  );

  // Pick up an armed injection for the next write of its entry
  logic         inject_taken;
  logic         inject_hit;
  logic [136:0] inject_mask;

  // Sweep writes pass through S5 but never take an injection
  assign inject_hit = ecc_inject[31] && !inject_taken && ecc_inject[30:28] == 3'(KIND)
                   && ecc_inject[27:16] == 12'(s5_index) && s5_write && sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inject_taken <= 1'b0;
    else if (inject_hit)
      inject_taken <= 1'b1;
    else if (!ecc_inject[31])
      inject_taken <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 137; i++)
      inject_mask[i] <= ecc_inject[15:8] == 8'(i) || ecc_inject[7:0] == 8'(i);
  end

  // S6: register the word for the RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_write  <= 1'b0;
      s6_inject <= 1'b0;
    end else begin
      s6_write  <= s5_write;
      s6_inject <= inject_hit;
    end
  end

  always_ff @(posedge clk) begin
    s6_index <= s5_index;
    s6_entry <= s5_entry;
    s6_check <= {parity, check};
  end

  // S6: RAM write with the injected flips
  assign write_enable    = s6_write;
  assign write_index     = s6_index;
  assign write_word      = {7'd0, {s6_check, s6_entry} ^ (s6_inject ? inject_mask : 137'd0)};
  assign ecc_inject_done = s6_inject;

  // Retired writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_write <= '0;
      past_pointer  <= '0;
    end else begin
      history_write <= {history_write[1], s6_write};
      past_pointer  <= past_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    history_index <= {history_index[1], s6_index};
  end

  // Write both every cycle. The sweep leaves garbage in the configuration
  // fields, which no request can match because the ports open only after
  // the last sweep write has left the window.
  always_ff @(posedge clk) begin
    config_past[past_pointer] <= config_fields(tidy(next));
    count_past[past_pointer]  <= count_fields(s5_entry);
  end

endmodule
