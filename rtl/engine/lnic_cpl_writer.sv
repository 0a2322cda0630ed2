// Completion writer

module lnic_cpl_writer
  import lnic_pkg::*;
#(
  parameter int          TABLE_SLOTS  = 8,
  parameter int          BATCH        = 4,
  parameter int          FLUSH_CYCLES = 128,
  parameter logic [7:0]  REQUESTER    = 8'h02
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Transmit completions, one port per transmit engine
  input  logic [PORTS-1:0]                    tx_cpl_valid,
  output logic [PORTS-1:0]                    tx_cpl_ready,
  input  logic [PORTS-1:0][TXQ_BITS-1:0]      tx_cpl_queue,
  input  logic [PORTS-1:0][CQ_BITS-1:0]       tx_cpl_target,
  input  logic [PORTS-1:0][14:0]              tx_cpl_ring_index,
  input  logic [PORTS-1:0][3:0]               tx_cpl_status,
  input  logic [PORTS-1:0][31:0]              tx_cpl_timestamp,

  // Receive completions, one port per receive engine
  input  logic [PORTS-1:0]                    rx_cpl_valid,
  output logic [PORTS-1:0]                    rx_cpl_ready,
  input  logic [PORTS-1:0][RXQ_BITS-1:0]      rx_cpl_queue,
  input  logic [PORTS-1:0][CQ_BITS-1:0]       rx_cpl_target,
  input  logic [PORTS-1:0][14:0]              rx_cpl_ring_index,
  input  logic [PORTS-1:0][10:0]              rx_cpl_length,
  input  logic [PORTS-1:0][15:0]              rx_cpl_checksum,
  input  logic [PORTS-1:0][31:0]              rx_cpl_hash,
  input  logic [PORTS-1:0][31:0]              rx_cpl_timestamp,
  input  logic [PORTS-1:0][3:0]               rx_cpl_status,

  input  logic                                posted_idle,

  // Completion queue managers
  output logic                                txcq_req_valid,
  input  logic                                txcq_req_ready,
  output qm_request_t                         txcq_req,
  input  logic                                txcq_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qm_response_t                        txcq_rsp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                rxcq_req_valid,
  input  logic                                rxcq_req_ready,
  output qm_request_t                         rxcq_req,
  input  logic                                rxcq_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qm_response_t                        rxcq_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Source queue managers, for the complete operation
  output logic                                txq_req_valid,
  input  logic                                txq_req_ready,
  output qm_request_t                         txq_req,
  output logic                                rxq_req_valid,
  input  logic                                rxq_req_ready,
  output qm_request_t                         rxq_req,

  // Short writes toward the host, and a pulse for each one that the
  // event writer has passed to the transaction layer
  output logic                                sw_valid,
  input  logic                                sw_ready,
  output short_write_t                        sw,
  input  logic                                sw_sent,

  // Fence of the event writer for an arm-raised event
  input  logic                                fence_valid,
  input  logic                                fence_receive,
  input  logic [CQ_BITS-1:0]                  fence_queue,
  output logic                                fence_done,

  // Events for armed completion queues
  output logic                                ev_valid,
  input  logic                                ev_ready,
  output logic [EQ_BITS-1:0]                  ev_queue,
  output event_kind_e                         ev_kind,
  output logic [11:0]                         ev_source,
  output logic [15:0]                         ev_pointer,

  output logic                                overflow,
  output logic [2:0]                          dropped,
  output logic                                busy
);

  localparam int SOURCES       = 2 * PORTS;
  localparam int SLOT_BITS     = $clog2(TABLE_SLOTS);
  localparam int POSITION_BITS = $clog2(BATCH);
  localparam int TICK_CYCLES   = 16;
  localparam int OLD_TICKS     = FLUSH_CYCLES / TICK_CYCLES + 1;
  localparam int AGE_BITS      = $clog2(OLD_TICKS + 1);
  localparam int RAM_WORDS     = TABLE_SLOTS * BATCH * 4;
  localparam int RAM_BITS      = SLOT_BITS + POSITION_BITS + 2;

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // Take each engine's completion into its own register, so that an engine
  // placed far away meets one gate at most. Source 2e is transmit engine e
  // and source 2e+1 is receive engine e.
  localparam int TX_FIELDS = $bits(tx_cpl_t) - 1;
  localparam int RX_FIELDS = $bits(rx_cpl_t) - 8;

  logic [SOURCES-1:0]                 held;
  logic [SOURCES-1:0][CQ_BITS-1:0]    held_target;
  logic [PORTS-1:0][TX_FIELDS-1:0]    tx_held;
  logic [PORTS-1:0][RX_FIELDS-1:0]    rx_held;

  // Streamer state, declared here for the arbiter mask
  logic                       stream_busy;
  logic                       stream_receive;
  logic [SLOT_BITS-1:0]       stream_slot;
  logic [POSITION_BITS-1:0]   stream_position;
  logic [1:0]                 stream_word;
  logic                       stream_last;
  logic                       stream_take;
  logic                       stream_done;
  logic [PORTS-1:0][1:0]      tx_lane;
  logic [PORTS-1:0][3:0]      rx_lane;

  assign stream_take = !stream_busy || stream_last;
  assign stream_done = stream_busy && stream_last;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < PORTS; engine++) begin
      if (tx_cpl_valid[engine] && tx_cpl_ready[engine]) begin
        tx_held[engine]         <= {tx_cpl_status[engine], tx_cpl_queue[engine],
                                    tx_cpl_ring_index[engine], tx_cpl_timestamp[engine]};
        held_target[2 * engine] <= tx_cpl_target[engine];
      end
      if (rx_cpl_valid[engine] && rx_cpl_ready[engine]) begin
        rx_held[engine]             <= {rx_cpl_status[engine], rx_cpl_queue[engine],
                                        rx_cpl_ring_index[engine], rx_cpl_length[engine],
                                        rx_cpl_checksum[engine], rx_cpl_hash[engine],
                                        rx_cpl_timestamp[engine]};
        held_target[2 * engine + 1] <= rx_cpl_target[engine];
      end
    end
  end

  // A completion is held while its engine sees ready low, and is released
  // the cycle after its last word. Ready then depends on the engine's valid
  // through one gate only.
  logic [SOURCES-1:0] released;

  always_comb begin
    for (int engine = 0; engine < PORTS; engine++) begin
      held[2 * engine]     = running && !tx_cpl_ready[engine];
      held[2 * engine + 1] = running && !rx_cpl_ready[engine];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released     <= '0;
      tx_cpl_ready <= '0;
      rx_cpl_ready <= '0;
    end else begin
      // Release on the last word, which the top bit of each lane marks
      for (int engine = 0; engine < PORTS; engine++) begin
        released[2 * engine]     <= tx_lane[engine][1];
        released[2 * engine + 1] <= rx_lane[engine][3];
      end
      for (int engine = 0; engine < PORTS; engine++) begin
        tx_cpl_ready[engine] <= !(tx_cpl_valid[engine] && tx_cpl_ready[engine])
                             && (tx_cpl_ready[engine] || released[2 * engine] || !running);
        rx_cpl_ready[engine] <= !(rx_cpl_valid[engine] && rx_cpl_ready[engine])
                             && (rx_cpl_ready[engine] || released[2 * engine + 1] || !running);
      end
    end
  end

  // Build both completion formats from the held fields, phase left clear
  logic [PORTS-1:0][1:0][31:0]        tx_words;
  logic [PORTS-1:0][3:0][31:0]        rx_words;

  always_comb begin
    for (int engine = 0; engine < PORTS; engine++) begin
      tx_words[engine] = {1'b0, tx_held[engine]};
      rx_words[engine] = {1'b0, rx_held[engine][RX_FIELDS-1 -: 4], 3'(engine),
                          rx_held[engine][RX_FIELDS-5:0], 4'd0};
    end
  end

  // Pick one held completion round-robin. A completion is claimed from its
  // pick until the end of its copy, and stays held until the cycle after its
  // last word, so both masks are needed. The choice is one-hot so the target
  // is selected by an AND-OR tree.
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] first_above;
  logic [SOURCES-1:0] first_any;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] claimed;
  logic [SOURCES-1:0] streaming;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] after_chosen;
  logic [3:0]         chosen;
  logic [CQ_BITS-1:0] chosen_target;
  logic               take_input;

  logic               next_valid;
  logic [3:0]         next_source;
  logic [CQ_BITS-1:0] next_target;
  logic               move_input;

  logic               in_valid;
  logic [3:0]         in_source;
  logic [CQ_BITS-1:0] in_target;
  logic               in_receive;

  always_comb begin
    logic below_above;
    logic below_any;
    logic below_pick;
    candidates  = held & ~released & ~claimed;
    above_last  = candidates & after_last;
    below_above = 1'b0;
    below_any   = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      first_above[source] = above_last[source] && !below_above;
      first_any[source]   = candidates[source] && !below_any;
      below_above         = below_above || above_last[source];
      below_any           = below_any || candidates[source];
    end
    pick = (|above_last) ? first_above : first_any;

    chosen        = '0;
    chosen_target = '0;
    below_pick    = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (pick[source]) chosen = chosen | 4'(source);
      if (pick[source]) chosen_target = chosen_target | held_target[source];
      after_chosen[source] = below_pick;
      below_pick           = below_pick || pick[source];
    end
  end

  // The chosen completion waits in the next register until the input
  // register is empty, and its slot tags are compared on the way in
  assign move_input = next_valid && !in_valid;
  assign take_input = running && (!next_valid || move_input) && |candidates;
  assign in_receive = in_source[0];

  // Coalescing table tags
  logic [TABLE_SLOTS-1:0]               slot_collect;
  logic [TABLE_SLOTS-1:0]               slot_issued;
  logic [TABLE_SLOTS-1:0]               stream_into;
  logic [TABLE_SLOTS-1:0]               slot_receive;
  logic [TABLE_SLOTS-1:0][CQ_BITS-1:0]  slot_queue;
  logic [TABLE_SLOTS-1:0][2:0]          slot_count;
  logic [TABLE_SLOTS-1:0]               slot_full;
  logic [TABLE_SLOTS-1:0][AGE_BITS-1:0] slot_age;
  logic [TABLE_SLOTS-1:0]               slot_old;

  // Count slot ages in ticks of 16 cycles from one shared prescaler. A slot
  // is old one tick after the flush time, so it is never flushed early and at
  // most 17 cycles late.
  logic [$clog2(TICK_CYCLES)-1:0] prescale;
  logic                           tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else begin
      prescale <= prescale + 1'b1;
      tick     <= &prescale;
    end
  end

  // Find the input's slot, or a free one. The tag compare is registered as
  // the input loads. Only the input's own allocate writes a tag, and it
  // empties the input register, so the registered compare never goes stale.
  logic [TABLE_SLOTS-1:0] tag_match;
  logic [TABLE_SLOTS-1:0] hit;
  logic [TABLE_SLOTS-1:0] free;
  logic [TABLE_SLOTS-1:0] first_free;
  logic [TABLE_SLOTS-1:0] room;
  logic [TABLE_SLOTS-1:0] joining;
  logic                   match_found;
  logic [SLOT_BITS-1:0]   match_slot;
  logic [POSITION_BITS-1:0] match_position;
  logic                   free_found;
  logic [SLOT_BITS-1:0]   free_slot;
  logic                   starved;
  logic                   starved_seen;

  // Encode from one-hot vectors, because a priority loop maps to a mux chain.
  // At most one collecting slot carries a given tag, so hit is one-hot.
  always_comb begin
    logic below;
    match_slot     = '0;
    match_position = '0;
    free_slot      = '0;
    below          = 1'b0;
    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      hit[slot]        = tag_match[slot] && slot_collect[slot];
      free[slot]       = !slot_collect[slot] && !slot_issued[slot];
      first_free[slot] = free[slot] && !below;
      below            = below || free[slot];
    end
    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      if (hit[slot]) match_slot = match_slot | SLOT_BITS'(slot);
      if (hit[slot]) match_position = match_position | POSITION_BITS'(slot_count[slot]);
      if (first_free[slot]) free_slot = free_slot | SLOT_BITS'(slot);
    end
    free_found  = |free;
    match_found = |hit;
    room        = hit & ~slot_full;
    joining     = (in_valid && stream_take) ? room : '0;
  end

  assign starved = in_valid && !match_found && !free_found;

  // One ENQUEUE per completion queue manager is in flight or held until
  // the reader copies its answer (index 0 transmit, 1 receive)
  logic [1:0]                      waiting;
  logic [1:0]                      answered;
  logic [1:0][SLOT_BITS-1:0]       hold_slot;
  logic [1:0][2:0]                 hold_total;
  logic [1:0][CQ_BITS-1:0]         hold_queue;

  // Register the idle hint, which comes from the far transaction layer
  logic posted_idle_seen;

  always_ff @(posedge clk) posted_idle_seen <= posted_idle;

  // Choose a batch to enqueue, full ones first. A slot that is still
  // being streamed into waits, so its data is complete once enqueued.
  // A starved input lets every manager without an ENQUEUE in flight take
  // a slot, so that the reader finds the next answer waiting.
  // A ripe slot that the input joins in this cycle is left for a later
  // cycle. The input wins so that the enqueue choice stays off its path.
  logic [TABLE_SLOTS-1:0] full_ready;
  logic [TABLE_SLOTS-1:0] ripe;
  logic [TABLE_SLOTS-1:0] issue_choice;
  logic                   issue;
  logic [SLOT_BITS-1:0]   issue_slot;
  logic                   issue_receive;
  logic [CQ_BITS-1:0]     issue_queue;
  logic [2:0]             issue_count;

  always_comb begin
    logic below_full;
    logic below_ripe;
    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      logic open;
      open = slot_collect[slot] && !waiting[slot_receive[slot]] && !stream_into[slot];
      full_ready[slot] = open && slot_full[slot];
      ripe[slot]       = open && !joining[slot]
                      && (slot_old[slot] || posted_idle_seen || starved_seen);
    end

    // Take the lowest full slot, else the lowest ripe one
    below_full = 1'b0;
    below_ripe = 1'b0;
    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      issue_choice[slot] = (|full_ready) ? full_ready[slot] && !below_full
                                         : ripe[slot] && !below_ripe;
      below_full         = below_full || full_ready[slot];
      below_ripe         = below_ripe || ripe[slot];
    end
    issue = running && (|ripe || |full_ready);

    // Select the slot's tags with an AND-OR tree on the one-hot choice
    issue_slot    = '0;
    issue_receive = 1'b0;
    issue_queue   = '0;
    issue_count   = '0;
    for (int slot = 0; slot < TABLE_SLOTS; slot++)
      if (issue_choice[slot]) begin
        issue_slot    = issue_slot | SLOT_BITS'(slot);
        issue_receive = issue_receive | slot_receive[slot];
        issue_queue   = issue_queue | slot_queue[slot];
        issue_count   = issue_count | slot_count[slot];
      end
  end

  // Place the input behind the streamer
  logic insert;
  logic allocate;

  assign insert   = in_valid && stream_take && |room;
  assign allocate = in_valid && !match_found && free_found && stream_take;

  // Completion data, one 32-bit word per RAM address. Every word of every
  // engine has its own bit in a one-hot register, so the selection is an
  // AND-OR tree with two data bits per LUT in its first level.
  logic [31:0]           write_data;

  always_comb begin
    write_data = '0;
    for (int engine = 0; engine < PORTS; engine++) begin
      for (int word = 0; word < 2; word++)
        write_data = write_data | ({32{tx_lane[engine][word]}} & tx_words[engine][word]);
      for (int word = 0; word < 4; word++)
        write_data = write_data | ({32{rx_lane[engine][word]}} & rx_words[engine][word]);
    end
  end

  // The reader takes only enqueued slots and the streamer only collecting ones,
  // so no read meets a write to the same word. no_rw_check drops the collision
  // bypass that Yosys would otherwise build around the EBR.
  (* ram_style = "block", no_rw_check *)
  logic [31:0]          entry_ram [RAM_WORDS];
  logic [RAM_BITS-1:0]  read_address;
  logic [31:0]          read_data;

  always_ff @(posedge clk) begin
    if (stream_busy)
      entry_ram[{stream_slot, stream_position, stream_word}] <= write_data;
    read_data <= entry_ram[read_address];
  end

  // Batch reader
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LANES,
    READ_SETTLE,
    READ_HAND
  } read_e;

  read_e                read_state;
  logic                 prefer_receive;
  logic [2:0]           entry_index;
  logic [1:0]           lane;
  logic                 load_enable;
  logic [1:0]           load_lane;
  logic [3:0][31:0]     staging;

  logic                 batch_receive;
  logic [SLOT_BITS-1:0] batch_slot;
  logic [2:0]           batch_total;
  logic [CQ_BITS-1:0]   batch_queue;
  host_addr_t           batch_base;
  logic [2:0]           batch_granted;
  logic [3:0]           batch_log_size;
  logic [15:0]          batch_pointer;
  logic [EQ_BITS-1:0]   batch_target;
  logic                 batch_raise;
  logic [15:0]          entry_pointer;
  logic [15:0]          ring_mask;
  logic [15:0]          ring_slot;
  logic                 phase;
  logic                 last_in_ring;
  logic                 step_write;
  logic                 step_pair;
  logic [2:0]           step_next;
  logic                 step_final;
  logic                 step_event;
  logic [1:0]           last_lane;
  logic [16:0]          ring_offset;
  host_addr_t           entry_address;
  logic [3:0][31:0]     formatted;

  // Step decisions are registered while the words are read. The batch and
  // entry index settle at least two cycles before the hand-over, and a
  // stale last lane in the first read cycle is harmless because lane 0 is
  // never the last one.
  logic                 step_write_seen;
  logic                 step_pair_seen;
  logic [2:0]           step_next_seen;
  logic                 step_final_seen;
  logic                 step_event_seen;
  logic [1:0]           last_lane_seen;
  logic                 phase_seen;
  host_addr_t           entry_address_seen;

  assign entry_pointer  = batch_pointer + 16'(entry_index);
  assign ring_mask      = (16'd1 << batch_log_size) - 16'd1;
  assign ring_slot      = entry_pointer & ring_mask;
  assign phase          = !entry_pointer[batch_log_size];
  assign last_in_ring   = ring_slot == ring_mask;

  // Pair two transmit completions unless the ring ends between them
  assign step_write     = entry_index < batch_granted;
  assign step_pair      = !batch_receive && entry_index + 3'd1 < batch_granted && !last_in_ring;
  assign step_next      = entry_index + (step_pair ? 3'd2 : 3'd1);
  assign step_final     = step_next >= batch_total;
  assign step_event     = step_final && batch_raise && batch_granted != 3'd0;
  assign last_lane      = (batch_receive || step_pair) ? 2'd3 : 2'd1;

  // Add from bit 3 up, because the offset is a multiple of 8 bytes
  assign ring_offset    = batch_receive ? {ring_slot[15:0], 1'b0} : {1'b0, ring_slot[15:0]};
  assign entry_address  = {batch_base[ADDR_BITS-1:3] + (ADDR_BITS - 3)'(ring_offset), batch_base[2:0]};

  // A transmit pair takes words 0 and 1 of two neighbouring positions
  assign read_address   = {batch_slot,
                           POSITION_BITS'(entry_index) + POSITION_BITS'(!batch_receive && lane[1]),
                           batch_receive ? lane : {1'b0, lane[0]}};

  always_ff @(posedge clk) begin
    step_write_seen    <= step_write;
    step_pair_seen     <= step_pair;
    step_next_seen     <= step_next;
    step_final_seen    <= step_final;
    step_event_seen    <= step_event;
    last_lane_seen     <= last_lane;
    phase_seen         <= phase;
    entry_address_seen <= entry_address;
  end

  // Take the last word straight from the RAM when the step is handed over
  // in the cycle it arrives. Only lanes 1 and 3 can be last.
  logic direct;

  assign direct = read_state == READ_SETTLE;

  always_comb begin
    formatted        = staging;
    if (direct) formatted[3] = read_data;
    if (direct && !last_lane_seen[1]) formatted[1] = read_data;
    formatted[3][31] = phase_seen;
    if (!batch_receive) formatted[1][31] = phase_seen;
  end

  // Output stage
  localparam int RECORDS = 8;

  logic                   out_event;
  logic                   out_free;
  logic                   hand_over;
  logic [TABLE_SLOTS-1:0] freed;
  logic [3:0]             record_count;

  assign out_free  = !sw_valid && !out_event && record_count != 4'(RECORDS);
  assign hand_over = (read_state == READ_SETTLE || read_state == READ_HAND) && out_free
                  && !(step_event_seen && ev_valid);
  assign freed     = (hand_over && step_final_seen) ? TABLE_SLOTS'(1) << batch_slot : '0;

  // Keep one COMPLETE record for every step, in hand-over order. A written
  // step's record waits for the event writer's sw_sent pulse of its write,
  // so that a queue shows quiesced only once every write of it has been
  // accepted by the transaction layer. A dropped step's record needs no pulse.
  typedef struct packed {
    logic                receive;
    logic                pair;
    logic                written;
    logic [TXQ_BITS-1:0] first;
    logic [TXQ_BITS-1:0] second;
  } record_t;

  record_t [RECORDS-1:0]      records;
  logic [$clog2(RECORDS)-1:0] record_write;
  logic [$clog2(RECORDS)-1:0] record_read;
  logic                       record_second;
  logic [3:0]                 sent_count;
  logic                       sent_seen;
  record_t                    head;
  logic                       head_ready;
  logic                       complete_tx;
  logic                       complete_rx;
  logic                       record_pop;

  assign head        = records[record_read];
  assign head_ready  = record_count != 4'd0 && (!head.written || sent_count != 4'd0);

  // Send each COMPLETE from an empty request register, so no far ready
  // reaches the records through more than one gate
  assign complete_rx = head_ready && head.receive && !rxq_req_valid;
  assign complete_tx = head_ready && !head.receive && !txq_req_valid;
  assign record_pop  = complete_rx || (complete_tx && (!head.pair || record_second));

  always_ff @(posedge clk) begin
    if (hand_over)
      records[record_write] <= '{receive: batch_receive, pair: step_pair_seen,
                                 written: step_write_seen,
                                 first: batch_receive ? TXQ_BITS'(formatted[3][23:14])
                                                      : formatted[1][26:15],
                                 second: formatted[3][26:15]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write  <= '0;
      record_read   <= '0;
      record_count  <= '0;
      record_second <= 1'b0;
      sent_count    <= '0;
      sent_seen     <= 1'b0;
    end else begin
      sent_seen    <= sw_sent;
      record_count <= record_count + 4'(hand_over) - 4'(record_pop);
      sent_count   <= sent_count + 4'(sent_seen) - 4'(record_pop && head.written);
      if (hand_over) record_write <= record_write + 1'b1;
      if (record_pop) record_read <= record_read + 1'b1;
      if (complete_tx) record_second <= !record_pop;
    end
  end

  // Hold an arm-raised event of the event writer until every batch of its
  // completion queue that is enqueued now has had its last write accepted.
  // The request is registered on entry, and a slot freed in the cycle it is
  // loaded is left out, because its last write is then in sw and sw_valid
  // is checked.
  logic                   fence_seen;
  logic                   fence_receive_seen;
  logic [CQ_BITS-1:0]     fence_queue_seen;
  logic                   fence_loaded;
  logic [TABLE_SLOTS-1:0] fence_slots;

  always_ff @(posedge clk) begin
    fence_receive_seen <= fence_receive;
    fence_queue_seen   <= fence_queue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_seen   <= 1'b0;
      fence_loaded <= 1'b0;
      fence_slots  <= '0;
      fence_done   <= 1'b0;
    end else begin
      fence_seen <= fence_valid;
      if (!fence_seen) begin
        fence_loaded <= 1'b0;
        fence_done   <= 1'b0;
      end else if (!fence_loaded) begin
        fence_loaded <= 1'b1;
        for (int slot = 0; slot < TABLE_SLOTS; slot++)
          fence_slots[slot] <= slot_issued[slot] && !freed[slot]
                            && slot_receive[slot] == fence_receive_seen
                            && slot_queue[slot] == fence_queue_seen;
      end else begin
        fence_slots <= fence_slots & ~freed;
        if (fence_slots == '0 && !sw_valid) fence_done <= 1'b1;
      end
    end
  end

  logic tx_answer;
  logic rx_answer;
  logic pick_receive;
  logic start_batch;

  // Register every answer as it arrives, because the queue managers are far,
  // and mark those to this unit's ENQUEUE. A marked answer is copied one
  // cycle later and stays until the reader copies it, because a manager has
  // one ENQUEUE in flight at a time. The reader sees it two cycles after it
  // arrives.
  /* verilator lint_off UNUSEDSIGNAL */
  qm_response_t [1:0] arrived;
  qm_response_t [1:0] answer;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (txcq_rsp_valid) arrived[0] <= txcq_rsp;
    if (rxcq_rsp_valid) arrived[1] <= rxcq_rsp;
    if (tx_answer) answer[0] <= arrived[0];
    if (rx_answer) answer[1] <= arrived[1];
  end

  // Compare the requester code in two halves, so each input meets one LUT
  logic [1:0] mine_low;
  logic [1:0] mine_high;

  assign tx_answer = mine_low[0] && mine_high[0];
  assign rx_answer = mine_low[1] && mine_high[1];

  always_ff @(posedge clk) begin
    mine_low[0] <= txcq_rsp.requester[3:0] == REQUESTER[3:0];
    mine_low[1] <= rxcq_rsp.requester[3:0] == REQUESTER[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mine_high <= '0;
    else begin
      mine_high[0] <= txcq_rsp_valid && txcq_rsp.requester[7:4] == REQUESTER[7:4];
      mine_high[1] <= rxcq_rsp_valid && rxcq_rsp.requester[7:4] == REQUESTER[7:4];
    end
  end

  assign pick_receive = answered[1] && (prefer_receive || !answered[0]);
  assign start_batch  = |answered && (read_state == READ_IDLE || (hand_over && step_final_seen));

  // Keep the issue details
  always_ff @(posedge clk) begin
    if (issue) begin
      hold_slot[issue_receive]  <= issue_slot;
      hold_total[issue_receive] <= issue_count;
      hold_queue[issue_receive] <= issue_queue;
    end
  end

  // Copy a held answer into the batch registers, which frees its manager
  /* verilator lint_off UNUSEDSIGNAL */
  qm_response_t picked;
  /* verilator lint_on UNUSEDSIGNAL */

  assign picked = answer[pick_receive];

  always_ff @(posedge clk) begin
    if (start_batch) begin
      batch_receive  <= pick_receive;
      batch_slot     <= hold_slot[pick_receive];
      batch_total    <= hold_total[pick_receive];
      batch_queue    <= hold_queue[pick_receive];
      batch_base     <= picked.base;
      batch_pointer  <= picked.pointer;
      batch_log_size <= picked.log_size;
      batch_granted  <= (picked.status == ST_OK) ? picked.count : 3'd0;
      batch_target   <= picked.target[EQ_BITS-1:0];
      batch_raise    <= picked.raise_event;
    end
  end

  // Collect the words of one short write
  always_ff @(posedge clk) begin
    load_enable <= read_state == READ_LANES;
    load_lane   <= lane;
    if (load_enable) staging[load_lane] <= read_data;
  end

  // Stream the chosen completion into the RAM, and age the slots. The age
  // and starved flags are registered to keep the tag compare off the
  // enqueue path, which adds one cycle to each.
  always_ff @(posedge clk) begin
    starved_seen <= starved;
    for (int slot = 0; slot < TABLE_SLOTS; slot++)
      slot_old[slot] <= slot_age[slot] == AGE_BITS'(OLD_TICKS)
                     && !(allocate && first_free[slot]);
    if (take_input) next_target <= chosen_target;
    if (move_input) begin
      in_target <= next_target;
      for (int slot = 0; slot < TABLE_SLOTS; slot++)
        tag_match[slot] <= slot_receive[slot] == next_source[0] && slot_queue[slot] == next_target;
    end
    for (int slot = 0; slot < TABLE_SLOTS; slot++)
      if (tick && slot_collect[slot] && slot_age[slot] != AGE_BITS'(OLD_TICKS))
        slot_age[slot] <= slot_age[slot] + 1'b1;
    if (insert || allocate) begin
      stream_slot     <= insert ? match_slot : free_slot;
      stream_position <= insert ? match_position : '0;
      stream_receive  <= in_receive;
    end

    // Keep the full flag beside the count, to keep the count compare off
    // the insert decision
    for (int slot = 0; slot < TABLE_SLOTS; slot++)
      if (joining[slot]) begin
        slot_count[slot] <= slot_count[slot] + 3'd1;
        slot_full[slot]  <= slot_count[slot] == 3'(BATCH - 1);
      end
    if (allocate) begin
      slot_receive[free_slot] <= in_receive;
      slot_queue[free_slot]   <= in_target;
      slot_count[free_slot]   <= 3'd1;
      slot_full[free_slot]    <= BATCH == 1;
      slot_age[free_slot]     <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last     <= '1;
      next_valid     <= 1'b0;
      in_valid       <= 1'b0;
      claimed        <= '0;
      stream_busy    <= 1'b0;
      streaming      <= '0;
      tx_lane        <= '0;
      rx_lane        <= '0;
      slot_collect   <= '0;
      slot_issued    <= '0;
      stream_into    <= '0;
      stream_last    <= 1'b0;
      waiting        <= '0;
      answered       <= '0;
      read_state     <= READ_IDLE;
      prefer_receive <= 1'b0;
      out_event      <= 1'b0;
      txcq_req_valid <= 1'b0;
      rxcq_req_valid <= 1'b0;
      txq_req_valid  <= 1'b0;
      rxq_req_valid  <= 1'b0;
      sw_valid       <= 1'b0;
      ev_valid       <= 1'b0;
      overflow       <= 1'b0;
      dropped        <= '0;
    end else begin
      overflow <= 1'b0;
      dropped  <= '0;

      if (txcq_req_valid && txcq_req_ready) txcq_req_valid <= 1'b0;
      if (rxcq_req_valid && rxcq_req_ready) rxcq_req_valid <= 1'b0;
      if (txq_req_valid && txq_req_ready)   txq_req_valid  <= 1'b0;
      if (rxq_req_valid && rxq_req_ready)   rxq_req_valid  <= 1'b0;
      if (sw_valid && sw_ready)             sw_valid       <= 1'b0;
      if (ev_valid && ev_ready)             ev_valid       <= 1'b0;

      // Load the next and input registers
      if (move_input) begin
        next_valid <= 1'b0;
        in_valid   <= 1'b1;
      end
      if (take_input) begin
        next_valid  <= 1'b1;
        after_last  <= after_chosen;
      end
      claimed <= (claimed & ~(stream_done ? streaming : '0)) | (take_input ? pick : '0);

      // Hand the input to the streamer, one word a cycle
      // Mark the last word one cycle ahead, so the take decision starts
      // from flip-flops
      if (stream_busy) begin
        stream_last <= !stream_last && stream_word == (stream_receive ? 2'd2 : 2'd0);
        for (int engine = 0; engine < PORTS; engine++) begin
          tx_lane[engine] <= {tx_lane[engine][0], 1'b0};
          rx_lane[engine] <= {rx_lane[engine][2:0], 1'b0};
        end
      end
      if (stream_done) begin
        stream_busy <= 1'b0;
        streaming   <= '0;
        stream_into <= '0;
      end
      if (insert || allocate) begin
        in_valid    <= 1'b0;
        stream_busy <= 1'b1;
        stream_last <= 1'b0;
        streaming   <= SOURCES'(1) << in_source;
        stream_into <= insert ? hit : first_free;
        for (int engine = 0; engine < PORTS; engine++) begin
          tx_lane[engine] <= {1'b0, in_source == 4'(2 * engine)};
          rx_lane[engine] <= {3'b0, in_source == 4'(2 * engine + 1)};
        end
      end

      // Move the slots between free, collecting and enqueued
      slot_collect <= (slot_collect | (allocate ? first_free : '0)) & ~(issue ? issue_choice : '0);
      slot_issued  <= (slot_issued & ~freed) | (issue ? issue_choice : '0);

      // Enqueue a batch in its completion queue
      if (issue) begin
        if (issue_receive) begin
          rxcq_req_valid <= 1'b1;
          waiting[1]     <= 1'b1;
        end else begin
          txcq_req_valid <= 1'b1;
          waiting[0]     <= 1'b1;
        end
      end

      // Mark the answers
      if (tx_answer) answered[0] <= 1'b1;
      if (rx_answer) answered[1] <= 1'b1;

      // Read each step's words, then hand them to the output stage. The
      // batches of each manager are taken in issue order, so one completion
      // queue is always written in slot order.
      case (read_state)
        READ_IDLE: ;

        READ_LANES: if (lane == last_lane_seen) read_state <= READ_SETTLE;

        READ_SETTLE: read_state <= READ_HAND;

        READ_HAND: ;

        default: read_state <= READ_IDLE;
      endcase

      // Hand the step to the output stage, from the RAM output or staging
      if (hand_over) begin
        sw_valid   <= step_write_seen;
        out_event  <= step_event_seen;
        read_state <= READ_LANES;
        if (step_final_seen) begin
          if (batch_granted != batch_total) begin
            overflow <= 1'b1;
            dropped  <= batch_total - batch_granted;
          end
          read_state             <= READ_IDLE;
        end
      end

      // Start the next batch, in the cycle the last one is handed over
      if (start_batch) begin
        answered[pick_receive] <= 1'b0;
        waiting[pick_receive]  <= 1'b0;
        prefer_receive         <= !pick_receive;
        read_state             <= READ_LANES;
      end

      // Complete the source queues of the oldest record
      if (complete_rx) rxq_req_valid <= 1'b1;
      if (complete_tx) txq_req_valid <= 1'b1;

      // Raise the event only once the last write of its batch is accepted
      if (out_event && !sw_valid) begin
        ev_valid  <= 1'b1;
        out_event <= 1'b0;
      end
    end
  end

  // Payloads and reader indices. Each is written before the valid or state that reads it is
  // set, so none of them takes the reset.
  always_ff @(posedge clk) begin
    if (take_input) next_source <= chosen;
    if (move_input) in_source <= next_source;

    if (stream_busy) stream_word <= stream_word + 2'd1;
    if (insert || allocate) stream_word <= '0;

    if (issue) begin
      if (issue_receive)
        rxcq_req <= '{op: QOP_ENQUEUE, queue: 12'(issue_queue), count: issue_count,
                      requester: REQUESTER, default: '0};
      else
        txcq_req <= '{op: QOP_ENQUEUE, queue: 12'(issue_queue), count: issue_count,
                      requester: REQUESTER, default: '0};
    end

    // Step the reader's lane and entry
    if (read_state == READ_LANES) lane <= lane + 2'd1;
    if (hand_over) begin
      sw.host_address <= entry_address_seen;
      sw.length       <= (batch_receive || step_pair_seen) ? 5'd16 : 5'd8;
      sw.data         <= formatted;
      if (step_event_seen) begin
        ev_queue   <= batch_target;
        ev_kind    <= batch_receive ? EV_RX_CPL : EV_TX_CPL;
        ev_source  <= 12'(batch_queue);
        ev_pointer <= batch_pointer + 16'(batch_granted);
      end
      entry_index <= step_next_seen;
      lane        <= '0;
    end
    if (start_batch) begin
      entry_index <= '0;
      lane        <= '0;
    end

    if (complete_rx)
      rxq_req <= '{op: QOP_COMPLETE, queue: head.first, count: 3'd1,
                   requester: REQUESTER, default: '0};
    if (complete_tx)
      txq_req <= '{op: QOP_COMPLETE, queue: record_second ? head.second : head.first,
                   count: 3'd1, requester: REQUESTER, default: '0};
  end

  // Report any completion still on its way through the unit
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy <= 1'b0;
    else        busy <= |held || next_valid || in_valid || stream_busy || |slot_collect || |slot_issued
                     || record_count != '0 || out_event || sw_valid || ev_valid
                     || txcq_req_valid || rxcq_req_valid || txq_req_valid || rxq_req_valid;

endmodule
