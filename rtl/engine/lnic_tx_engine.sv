// Transmit engine

module lnic_tx_engine
  import lnic_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     link_active,
  input  logic                     cold_restart,
  input  logic [SETS-1:0]          gate_open,

  input  logic                     grant_valid,
  output logic                     grant_ready,
  input  grant_t                   grant,

  output logic                     fetch_req_valid,
  input  logic                     fetch_req_ready,
  output logic [TXQ_BITS-1:0]      fetch_req_queue,
  output logic [2:0]               fetch_req_count,
  input  logic                     fetch_ans_valid,
  input  logic [3:0]               fetch_ans_status,
  input  logic [2:0]               fetch_ans_count,
  input  logic [14:0]              fetch_ans_index,
  input  logic [11:0]              fetch_ans_target,
  input  logic [127:0]             fetch_ans_descriptor,
  input  logic                     fetch_ans_last,

  output logic                     dma_req_valid,
  input  logic                     dma_req_ready,
  output dma_read_req_t            dma_req,
  input  logic                     dma_done_valid,
  input  dma_done_t                dma_done,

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
  output logic                     tx_resend,

  input  logic                     txd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               txd_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]               txd_status,
  input  logic [31:0]              txd_timestamp,

  output logic                     cpl_valid,
  input  logic                     cpl_ready,
  output logic [TXQ_BITS-1:0]      cpl_queue,
  output logic [11:0]              cpl_target,
  output logic [14:0]              cpl_ring_index,
  output logic [3:0]               cpl_status,
  output logic [31:0]              cpl_timestamp,

  output logic                     restart_busy
);

  localparam int ENTRIES       = 16;
  localparam int FETCHES       = 4;
  localparam int REGION_BYTES  = 5120;
  localparam int REGION_UNITS  = REGION_BYTES / 16;
  localparam logic [BUF_ADDR_BITS-1:0] REGION_BASE = BUF_ADDR_BITS'(PORT * REGION_BYTES);
  localparam logic [10:0] MIN_LENGTH = 11'd14;
  localparam logic [10:0] MAX_LENGTH = 11'd1518;
  localparam logic [1:0]  TXD_SENT  = 2'd0;
  localparam logic [1:0]  TXD_GATED = 2'd1;

  typedef logic [3:0]         entry_t;
  typedef logic [ENTRIES-1:0] entry_mask_t;

  // Frame fields, each array written from one place
  typedef struct packed {
    logic [2:0]           set;
    logic [ADDR_BITS-1:0] address;
    logic [10:0]          length;
  } issue_info_t;

  typedef struct packed {
    logic [2:0]           set;
    logic [10:0]          length;
    logic                 csum_enable;
    logic [7:0]           csum_start;
    logic [7:0]           csum_offset;
  } stream_info_t;

  typedef struct packed {
    logic [TXQ_BITS-1:0]  queue_id;
    logic [2:0]           set;
    logic [14:0]          ring_index;
    logic [11:0]          target;
  } head_info_t;

  typedef struct packed {
    logic [TXQ_BITS-1:0]  queue_id;
    logic [2:0]           set;
  } owner_t;

  typedef struct packed {
    logic [8:0]           unit;
    logic [8:0]           span;
  } space_t;

  typedef struct packed {
    logic [1:0]           status;
    logic [31:0]          timestamp;
  } report_t;

  // Wide fields go to block RAM. Every read is registered, and nothing is read in the cycle its entry is
  // written, so the write-to-read collision of the EBR never matters.
  (* ram_style = "block", no_rw_check *) issue_info_t  issue_info  [ENTRIES];
  (* ram_style = "block", no_rw_check *) stream_info_t stream_info [ENTRIES];
  (* ram_style = "block", no_rw_check *) head_info_t   head_info   [ENTRIES];
  (* ram_style = "block", no_rw_check *) report_t      report      [ENTRIES];

  owner_t       owner        [ENTRIES];
  space_t       space        [ENTRIES];
  logic [3:0]   frame_status [ENTRIES];
  logic [3:0]   read_status  [ENTRIES];
  logic         issued_at    [ENTRIES];
  logic         sent_at      [ENTRIES];
  entry_t       next         [ENTRIES];
  entry_t       order        [ENTRIES];

  // Compare against a constant in plain logic, so that it stays off the carry chain
  function automatic logic above(input logic [10:0] value, input logic [10:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 11; i++)
      result = limit[i] ? (value[i] && result) : (value[i] || result);
    return result;
  endfunction

  function automatic entry_t lowest(input entry_mask_t mask);
    entry_t index;
    index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (mask[i]) index = entry_t'(i);
    return index;
  endfunction

  // Sample the broadcasts, so that the engine reacts to them one cycle late
  logic            link_active_q;
  logic            cold_restart_q;
  logic [SETS-1:0] gate_open_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_active_q  <= 1'b0;
      cold_restart_q <= 1'b0;
      gate_open_q    <= '0;
    end else begin
      link_active_q  <= link_active;
      cold_restart_q <= cold_restart;
      gate_open_q    <= gate_open;
    end
  end

  // Entry flags
  entry_mask_t used;
  entry_mask_t finished;
  entry_mask_t failed;
  logic        flushing;

  // Frame order: head waits for the MAC, stream feeds the MAC, issue starts DMA reads, tail takes new frames
  logic [4:0] head;
  logic [4:0] stream_point;
  logic [4:0] issue_point;
  logic [4:0] tail;

  // Not used by the engine, but the top-level testbench traces it
  /* verilator lint_off UNUSEDSIGNAL */
  logic       order_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  assign order_empty = head == tail;

  // Count the free entries for the same trace
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] free_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign free_count = 5'(ENTRIES) - 5'($countones(used));

  // Parking lists, one per set, linked through next
  entry_t            park_first [SETS];
  entry_t            park_last  [SETS];
  logic   [SETS-1:0] park_waiting;
  logic   [SETS-1:0] resend_due;
  logic   [SETS-1:0] resend_mark;
  logic   [SETS-1:0] drain_ready;
  logic   [SETS-1:0] fetched_early;

  // Frames of each set in the order ring, and the ring position of the newest one
  logic   [SETS-1:0] set_live;
  logic   [4:0]      set_last [SETS];

  // Move a list back once none of its set's frames is left in the order ring. A closed set's list is
  // fetched early once per closed period, so its data is ready when the set opens.
  assign resend_due  = park_waiting & (gate_open_q | {SETS{flushing}});
  assign drain_ready = park_waiting & ~set_live & (gate_open_q | ~fetched_early | {SETS{flushing}});

  // Fetches in flight, answered in the order they were asked
  logic [TXQ_BITS-1:0] pending_queue [FETCHES];
  logic [2:0]          pending_count [FETCHES];

  // Keep the sets in distributed RAM too. Yosys would otherwise build them from flops, and the scan's read
  // port then costs more than a second RAM.
  (* ram_style = "distributed" *)
  logic [2:0]          pending_set   [FETCHES];

  logic [2:0]          pending_head;
  logic [2:0]          pending_tail;
  logic                fetch_busy;
  logic                fetch_full;
  logic [TXQ_BITS-1:0] fetch_queue;
  logic [2:0]          fetch_set;
  logic [4:0]          room;
  logic                head_retire;

  assign fetch_busy  = pending_head != pending_tail;
  assign fetch_full  = pending_tail - pending_head == 3'(FETCHES);
  assign fetch_queue = pending_queue[pending_head[1:0]];
  assign fetch_set   = pending_set[pending_head[1:0]];

  // Grant intake
  logic        draining;
  logic        intake_ready;
  logic        grant_done;
  logic        grant_take;
  logic        same_queue_other_set;

  // Hold one grant from the scheduler. grant_ready is a flop, high while nothing is held.
  logic        held_valid;
  grant_t      held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      grant_ready <= 1'b0;
    end else if (grant_valid && grant_ready) begin
      held_valid  <= 1'b1;
      grant_ready <= 1'b0;
    end else if (grant_done) begin
      held_valid  <= 1'b0;
      grant_ready <= 1'b1;
    end else begin
      grant_ready <= !held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid && grant_ready)
      held <= grant;
  end

  // Scan the table for frames of the granted queue under another set, one entry per cycle, and the
  // fetches in flight in the first four cycles. No fetch is added while a grant is held, and a fetch
  // answered during the scan can fill entries already passed, so every fetch is compared as it leaves.
  entry_t      scan_index;
  logic        scan_done;
  logic        scan_conflict;
  owner_t      scan_entry;
  logic        scan_pending;
  logic        fetch_leaves;

  assign scan_entry   = owner[scan_index];
  assign scan_pending = scan_index < entry_t'(FETCHES)
                     && 3'(2'(scan_index[1:0] - pending_head[1:0])) < pending_tail - pending_head;

  assign same_queue_other_set = scan_conflict;

  // Take the held grant, or drop it when its queue has frames under another set. Entries are promised
  // to every fetch in flight for the whole count it asked for, because answers cannot be held back.
  assign intake_ready = link_active_q && !cold_restart_q && !flushing && !fetch_full && !fetch_req_valid
                     && !draining && !(|(resend_due | drain_ready)) && room >= 5'd4 && scan_done;
  assign grant_done   = held_valid && intake_ready;
  assign grant_take   = grant_done && !same_queue_other_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index    <= '0;
      scan_done     <= 1'b0;
      scan_conflict <= 1'b0;
    end else if (grant_done) begin
      scan_index    <= '0;
      scan_done     <= 1'b0;
      scan_conflict <= 1'b0;
    end else if (held_valid) begin
      if (!scan_done)
        scan_index <= scan_index + 1'b1;
      if (scan_index == entry_t'(ENTRIES - 1))
        scan_done <= 1'b1;
      if (!scan_done && used[scan_index] && scan_entry.queue_id == held.queue && scan_entry.set != held.set)
        scan_conflict <= 1'b1;
      if (!scan_done && scan_pending && pending_queue[scan_index[1:0]] == held.queue
          && pending_set[scan_index[1:0]] != held.set)
        scan_conflict <= 1'b1;
      if (fetch_leaves && fetch_queue == held.queue && fetch_set != held.set)
        scan_conflict <= 1'b1;
    end
  end

  // Register what the checks need from each answer beat. The data is loaded by this port's own valid bit,
  // so the copies in the six engines are never merged.
  logic        beat_valid;
  logic [3:0]  beat_status;
  logic [2:0]  beat_count;
  logic        beat_last;
  entry_t      beat_slot;
  logic [2:0]  beat_set;

  logic                 beat_address_high;
  logic [10:0]          beat_length;
  logic                 beat_length_high;
  logic                 beat_csum_enable;
  logic [7:0]           beat_csum_start;
  logic [7:0]           beat_csum_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  tx_desc_t             answer;
  /* verilator lint_on UNUSEDSIGNAL */

  assign answer = tx_desc_t'(fetch_ans_descriptor);

  // Take the lowest free entry for an answer beat that carries a descriptor. The previous beat's entry is
  // marked in use only at the end of this cycle, so it is left out here. The answer port then reaches the
  // RAM write enables through one LUT and never the flags.
  logic        answer_entry;
  entry_t      answer_slot;
  entry_mask_t beat_mask;

  assign answer_entry = fetch_ans_valid && fetch_ans_count != 3'd0;
  assign answer_slot  = lowest(~used & ~beat_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) beat_valid <= 1'b0;
    else        beat_valid <= fetch_ans_valid;
  end

  always_ff @(posedge clk) begin
    if (fetch_ans_valid) begin
      beat_status       <= fetch_ans_status;
      beat_count        <= fetch_ans_count;
      beat_last         <= fetch_ans_last;
      beat_slot         <= answer_slot;
      beat_set          <= fetch_set;
      beat_address_high <= answer.buffer_address[63:ADDR_BITS] != '0;
      beat_length       <= answer.length[10:0];
      beat_length_high  <= answer.length[15:11] != '0;
      beat_csum_enable  <= answer.csum_enable;
      beat_csum_start   <= answer.csum_start;
      beat_csum_offset  <= answer.csum_offset;
    end
  end

  // A fetch leaves with the beat after its last answer beat. Answers to one requester are at least
  // one cycle apart, so the next answer already finds the next fetch at the head.
  assign fetch_leaves = beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (grant_take) begin
      pending_queue[pending_tail[1:0]] <= held.queue;
      pending_set[pending_tail[1:0]]   <= held.set;
      pending_count[pending_tail[1:0]] <= held.frames;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      pending_head    <= '0;
      pending_tail    <= '0;
      room            <= 5'(ENTRIES);
    end else begin
      if (fetch_req_valid && fetch_req_ready)
        fetch_req_valid <= 1'b0;
      if (grant_take) begin
        fetch_req_valid <= 1'b1;
        pending_tail    <= pending_tail + 1'b1;
      end
      if (fetch_leaves)
        pending_head <= pending_head + 1'b1;

      // Promise entries to a fetch when it is asked for, give back what its answer did not use
      // once it leaves, and the entry of every retired frame
      room <= room - (grant_take ? 5'(held.frames) : 5'd0)
                   + (fetch_leaves ? 5'(pending_count[pending_head[1:0]]) - 5'(beat_count) : 5'd0)
                   + 5'(head_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      fetch_req_queue <= held.queue;
      fetch_req_count <= held.frames;
    end
  end

  // Descriptor checks
  logic [3:0] descriptor_status;
  logic       new_entry;
  entry_t     new_slot;

  assign new_entry  = beat_valid && beat_count != 3'd0;
  assign new_slot   = beat_slot;
  assign beat_mask  = new_entry ? entry_mask_t'(1) << beat_slot : '0;

  // Compare the offsets only on the low length bits, because a length that passed its own check is at most
  // 1,518 and a longer one makes both offsets good
  logic length_bad;
  logic start_bad;
  logic offset_bad;

  assign length_bad = beat_length_high || !above(beat_length, MIN_LENGTH - 11'd1) || above(beat_length, MAX_LENGTH);
  assign start_bad  = beat_length[10:8] == '0 && beat_csum_start >= beat_length[7:0];
  assign offset_bad = beat_length[10:9] == '0 && 9'(beat_csum_offset) + 9'd1 >= beat_length[8:0];

  always_comb begin
    descriptor_status = beat_status;
    if (beat_status == ST_OK) begin
      if (length_bad)
        descriptor_status = ST_BAD_LENGTH;
      else if (beat_csum_enable && (start_bad || offset_bad))
        descriptor_status = ST_BAD_OFFSET;
      else if (beat_address_high)
        descriptor_status = ST_BAD_OFFSET;
    end
  end

  // Store the descriptor fields straight from the answer, and its check status a cycle later. The fields
  // go to the block RAMs unchanged, so no logic sits between the port and the RAM inputs.
  always_ff @(posedge clk) begin
    if (answer_entry) begin
      issue_info[answer_slot]  <= '{set:     fetch_set,
                                    address: answer.buffer_address[ADDR_BITS-1:0],
                                    length:  answer.length[10:0]};
      stream_info[answer_slot] <= '{set:         fetch_set,
                                    length:      answer.length[10:0],
                                    csum_enable: answer.csum_enable,
                                    csum_start:  answer.csum_start,
                                    csum_offset: answer.csum_offset};
      head_info[answer_slot]   <= '{queue_id:   fetch_queue,
                                    set:        fetch_set,
                                    ring_index: fetch_ans_index,
                                    target:     fetch_ans_target};
      owner[answer_slot]       <= '{queue_id: fetch_queue, set: fetch_set};
    end

    if (new_entry)
      frame_status[new_slot] <= descriptor_status;
  end

  // Resend: move a whole parking list back to the tail
  entry_t     drain_entry;
  entry_t     drain_final;
  logic [2:0] drain_set;
  logic       drain_start;
  logic [2:0] drain_pick;

  always_comb begin
    drain_pick = '0;
    for (int s = SETS - 1; s >= 0; s--)
      if (drain_ready[s]) drain_pick = 3'(s);
  end

  assign drain_start = !draining && !fetch_busy && !fetch_req_valid && |drain_ready;

  // Issue stage in four steps: pick the entry, size the frame, plan its space, then start the read once
  // the space is free
  typedef enum logic [1:0] {
    ISSUE_PICK,
    ISSUE_SIZE,
    ISSUE_PLAN,
    ISSUE_START
  } issue_step_e;

  issue_step_e issue_step;
  entry_t      issue_entry;
  issue_info_t issue_frame;
  issue_info_t issue_fields;
  logic [6:0]  issue_units;
  logic [8:0]  alloc_unit;
  logic [9:0]  free_units;
  logic        issue_wraps;
  logic [8:0]  plan_start;
  logic [8:0]  plan_span;
  logic [8:0]  plan_end;
  logic        issue_skip;
  logic        issue_go;
  logic        dma_waiting;

  // Read the frame fields while the entry is picked, and hold them until the next pick
  always_ff @(posedge clk) begin
    if (issue_step == ISSUE_PICK)
      issue_frame <= issue_info[order[issue_point[3:0]]];
  end

  // Copy the fields to flops while sizing. The EBR output comes 4.3 ns after the clock, so only the size
  // adder may follow it, and the skip decision and the request use the copy.
  always_ff @(posedge clk) begin
    if (issue_step == ISSUE_SIZE)
      issue_fields <= issue_frame;
  end

  assign plan_end    = plan_start + 9'(issue_units);
  assign issue_wraps = 10'(alloc_unit) + 10'(issue_units) > 10'(REGION_UNITS);
  // Frames behind a parked frame of their set will be parked too, so they are not read
  assign issue_skip  = (issue_step == ISSUE_PLAN && (failed[issue_entry]
                                                     || park_waiting[issue_fields.set]))
                    || (issue_step != ISSUE_PICK && flushing);
  assign issue_go    = issue_step == ISSUE_START && !flushing && link_active_q && 10'(plan_span) <= free_units
                    && !dma_waiting && !dma_req_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= ISSUE_PICK;
    end else begin
      case (issue_step)
        ISSUE_PICK: begin
          if (issue_point != tail)
            issue_step <= ISSUE_SIZE;
        end
        ISSUE_SIZE: issue_step <= issue_skip ? ISSUE_PICK : ISSUE_PLAN;
        ISSUE_PLAN: issue_step <= issue_skip ? ISSUE_PICK : ISSUE_START;
        ISSUE_START: begin
          if (issue_skip || issue_go)
            issue_step <= ISSUE_PICK;
        end
        default: issue_step <= ISSUE_PICK;
      endcase
    end
  end

  // Entry and plan of the frame being issued
  always_ff @(posedge clk) begin
    if (issue_step == ISSUE_PICK && issue_point != tail)
      issue_entry <= order[issue_point[3:0]];
    if (issue_step == ISSUE_SIZE)
      issue_units <= 7'((issue_frame.length + 11'd15) >> 4);
    if (issue_step == ISSUE_PLAN) begin
      plan_start <= issue_wraps ? 9'd0 : alloc_unit;
      plan_span  <= issue_wraps ? 9'(issue_units) + 9'(REGION_UNITS) - alloc_unit : 9'(issue_units);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go)
      space[issue_entry] <= '{unit: plan_start, span: plan_span};
  end

  // Stream stage
  typedef enum logic {
    FEED_PICK,
    FEED_RUN
  } feed_state_e;

  feed_state_e  feed_state;
  entry_t       stream_entry;
  stream_info_t stream_frame;
  space_t       stream_space;
  logic         stream_pending;
  logic         stream_issued;
  logic         stream_skip;
  logic         stream_start;
  logic         stream_done;
  logic         stream_ready;
  logic         stream_release;
  logic [8:0]   release_span;

  // The fields arrive one cycle after the stream point moves, and the stage waits for them
  logic       stream_step;
  logic       stream_moved;
  logic       stream_fresh;

  always_ff @(posedge clk) begin
    stream_frame <= stream_info[stream_entry];
  end

  assign stream_fresh   = !stream_moved;
  assign stream_entry   = order[stream_point[3:0]];
  assign stream_space   = space[stream_entry];
  assign stream_pending = stream_point != issue_point;
  assign stream_issued  = issued_at[stream_point[3:0]];
  // A frame that was not issued is always skipped: it failed, was flushed or waits behind parked frames
  assign stream_skip    = feed_state == FEED_PICK && stream_pending && stream_fresh
                       && (!stream_issued || (finished[stream_entry]
                                              && (failed[stream_entry] || flushing)));
  assign stream_start   = feed_state == FEED_PICK && stream_pending && stream_fresh && !stream_skip
                       && finished[stream_entry] && stream_ready;
  assign stream_release = (stream_skip && stream_issued) || stream_done;
  assign stream_step    = stream_skip || (feed_state == FEED_RUN && stream_done);

  // Give space back a cycle late, so that the wide stream conditions stay out of the adder. The register
  // has no reset, so the zero uses the flop's own synchronous reset. Nothing is released while the engine
  // is held in reset, and the clock edge that ends the reset clears it.
  always_ff @(posedge clk)
    release_span <= stream_release ? stream_space.span : 9'd0;

  lnic_tx_stream streamer (
    .clk,
    .rst_n,
    .job_valid       (stream_start),
    .job_ready       (stream_ready),
    .job_address     (REGION_BASE + BUF_ADDR_BITS'({stream_space.unit, 4'd0})),
    .job_length      (stream_frame.length),
    .job_csum_enable (stream_frame.csum_enable),
    .job_csum_start  (stream_frame.csum_start),
    .job_csum_offset (stream_frame.csum_offset),
    .job_set         (stream_frame.set),
    .job_tag         (8'(stream_entry)),
    .job_resend      (resend_mark[stream_frame.set]),
    .job_done        (stream_done),
    .txb_rd_valid,
    .txb_rd_ready,
    .txb_rd_address,
    .txb_rd_data,
    .txb_rd_data_valid,
    .tx_valid,
    .tx_ready,
    .tx_data,
    .tx_first,
    .tx_last,
    .tx_bytes,
    .tx_set,
    .tx_tag,
    .tx_resend
  );

  // MAC reports come in the order frames were streamed, so they queue in that order
  // A report counts only once its write and the read of its slot are both a cycle old
  logic [4:0] report_write;
  logic [4:0] report_read;
  logic [4:0] report_write_seen;
  logic       report_read_moved;
  logic       report_waiting;
  report_t    head_report;

  assign report_waiting = report_write_seen != report_read && !report_read_moved;

  always_ff @(posedge clk) begin
    head_report <= report[report_read[3:0]];
  end

  // Register the DMA engine's done
  logic       done_valid;
  entry_t     done_entry;
  logic [3:0] done_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) done_valid <= 1'b0;
    else        done_valid <= dma_done_valid;
  end

  always_ff @(posedge clk) begin
    if (dma_done_valid) begin
      done_entry  <= entry_t'(dma_done.requester);
      done_status <= dma_done.status;
    end
  end

  always_ff @(posedge clk) begin
    if (txd_valid)
      report[report_write[3:0]] <= '{status: txd_status, timestamp: txd_timestamp};
    if (done_valid)
      read_status[done_entry] <= done_status;
  end

  // Head stage
  entry_t     head_entry;
  head_info_t head_frame;
  logic       head_moved;
  logic       head_pending;
  logic       head_sent;
  logic       head_ready;
  logic       head_park;
  logic       head_lose;
  logic       head_moves;
  logic [3:0] head_status;

  // Like the stream stage, the head waits one cycle for its fields after it moves
  always_ff @(posedge clk) begin
    head_frame <= head_info[head_entry];
  end

  assign head_entry   = order[head[3:0]];
  assign head_sent    = sent_at[head[3:0]];
  assign head_pending = head != stream_point && !head_moved;
  assign head_ready   = head_pending && (!head_sent || report_waiting);

  // Register what the decision needs from the block-RAM outputs and decide one cycle later. The RAM
  // outputs arrive late in the cycle, and the decision fans out to every head pointer and flag.
  logic       decide;
  logic       decide_sent;
  logic       decide_good;
  logic       decide_gated;
  logic [2:0] decide_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decide <= 1'b0;
    else        decide <= head_ready && !head_moves;
  end

  always_ff @(posedge clk) begin
    decide_sent  <= head_sent;
    decide_good  <= head_report.status == TXD_SENT;
    decide_gated <= head_report.status == TXD_GATED;
    decide_set   <= head_frame.set;
  end

  // A frame that did not go out waits behind parked frames of its set, so completions keep ring order.
  // This includes a frame that an eth_tx reset returned with an error. It is marked failed, so it is not
  // read again, and a failed frame whose check and read both passed completes with ST_TX_ERROR.
  assign head_park   = decide && !flushing && ((decide_sent && decide_gated)
                                               || (!(decide_sent && decide_good) && park_waiting[decide_set]));
  assign head_lose   = head_park && decide_sent && !decide_gated;
  assign head_retire = decide && !head_park && !cpl_valid;
  assign head_moves  = head_retire || head_park;

  always_comb begin
    if (flushing)
      head_status = ST_CANCELLED;
    else if (decide_sent)
      head_status = decide_good ? ST_OK : ST_TX_ERROR;
    else if (frame_status[head_entry] != ST_OK)
      head_status = frame_status[head_entry];
    else if (failed[head_entry] && read_status[head_entry] != ST_OK)
      head_status = read_status[head_entry];
    else if (failed[head_entry])
      head_status = ST_TX_ERROR;
    else
      head_status = ST_OK;
  end

  // Load the completion only while the register is empty, so cpl_ready reaches nothing but cpl_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           cpl_valid <= 1'b0;
    else if (head_retire) cpl_valid <= 1'b1;
    else if (cpl_ready)   cpl_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (head_retire) begin
      cpl_queue      <= head_frame.queue_id;
      cpl_target     <= head_frame.target;
      cpl_ring_index <= head_frame.ring_index;
      cpl_status     <= head_status;
      cpl_timestamp  <= decide_sent ? head_report.timestamp : 32'd0;
    end
  end

  // Park list links and the order ring
  always_ff @(posedge clk) begin
    if (head_park && park_waiting[decide_set])
      next[park_last[decide_set]] <= head_entry;
    if (head_park)
      park_last[decide_set] <= head_entry;
    if (head_park && !park_waiting[decide_set])
      park_first[decide_set] <= head_entry;

    if (new_entry)
      order[tail[3:0]] <= new_slot;
    else if (draining)
      order[tail[3:0]] <= drain_entry;
  end

  // Stage outcomes are kept by order position, each written where its stage advances
  always_ff @(posedge clk) begin
    if (issue_skip || issue_go)
      issued_at[issue_point[3:0]] <= issue_go;
    if (stream_skip || (feed_state == FEED_RUN && stream_done))
      sent_at[stream_point[3:0]] <= !stream_skip;
  end

  // Entry flags
  entry_t     arrive_slot;
  logic [2:0] arrive_set;
  logic       arrive;
  logic       head_leaves_set;

  assign arrive      = new_entry || draining;
  assign arrive_slot = new_entry ? new_slot : drain_entry;
  assign arrive_set  = new_entry ? beat_set : drain_set;

  // Note the newest ring position of each set, so the head can tell when a set's last frame leaves
  assign head_leaves_set = head_moves && set_last[decide_set] == head;

  always_ff @(posedge clk) begin
    if (arrive)
      set_last[arrive_set] <= tail;
  end

  // Decode each event to an entry mask, so that every flag bit is one small function
  entry_mask_t done_mask;
  entry_mask_t retire_mask;
  entry_mask_t move_mask;
  entry_mask_t lose_mask;
  logic        new_bad;
  logic        done_bad;

  assign done_mask   = done_valid   ? entry_mask_t'(1) << done_entry  : '0;
  assign retire_mask = head_retire  ? entry_mask_t'(1) << head_entry  : '0;
  assign move_mask   = head_moves   ? entry_mask_t'(1) << head_entry  : '0;
  assign lose_mask   = head_lose    ? entry_mask_t'(1) << head_entry  : '0;
  assign new_bad     = descriptor_status != ST_OK;
  assign done_bad    = done_status != ST_OK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used         <= '0;
      finished     <= '0;
      failed       <= '0;
      set_live     <= '0;
      report_write <= '0;
      report_read  <= '0;
      report_write_seen <= '0;
      report_read_moved <= 1'b0;
      stream_moved      <= 1'b0;
      head_moved        <= 1'b0;
    end else begin
      report_write_seen <= report_write;
      report_read_moved <= head_moves && decide_sent;
      stream_moved      <= stream_step;
      head_moved        <= head_moves;

      // Clear finished as the head moves on. A read always ends before the stream stage passes its frame,
      // and a parked frame is read again only after it rejoins the order.
      used     <= (used | beat_mask) & ~retire_mask;
      finished <= (finished & ~move_mask) | done_mask;
      failed   <= (failed & ~beat_mask) | (new_bad ? beat_mask : '0) | (done_bad ? done_mask : '0) | lose_mask;

      if (head_leaves_set)
        set_live[decide_set] <= 1'b0;
      if (arrive)
        set_live[arrive_set] <= 1'b1;

      if (txd_valid)
        report_write <= report_write + 1'b1;
      if (head_moves && decide_sent)
        report_read <= report_read + 1'b1;
    end
  end

  // Pointers, buffer space, parking and the DMA request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= '0;
      stream_point  <= '0;
      issue_point   <= '0;
      free_units    <= 10'(REGION_UNITS);
      tail          <= '0;
      alloc_unit    <= '0;
      feed_state    <= FEED_PICK;
      park_waiting  <= '0;
      resend_mark   <= '0;
      draining      <= 1'b0;
      fetched_early <= '0;
      flushing      <= 1'b0;
      dma_waiting   <= 1'b0;
      dma_req_valid <= 1'b0;
    end else begin
      if (arrive)
        tail <= tail + 1'b1;

      // Move one parked frame per cycle back into the order; the first frame of the set streamed after
      // this carries the resend mark
      fetched_early <= fetched_early & ~gate_open_q;
      if (drain_start) begin
        draining                 <= 1'b1;
        park_waiting[drain_pick] <= 1'b0;
        resend_mark[drain_pick]  <= 1'b1;
        if (!gate_open_q[drain_pick])
          fetched_early[drain_pick] <= 1'b1;
      end else if (draining) begin
        if (drain_entry == drain_final)
          draining <= 1'b0;
      end

      // Issue the DMA read of the frame into its own space. The request waits in its register and is raised
      // only after a cycle with link_active high, because the sampled copy would let one read start late.
      // A flush raises it at once, and the DMA engine ends it while the cold restart drains.
      if (dma_req_valid && dma_req_ready)
        dma_req_valid <= 1'b0;
      if (dma_waiting && (link_active || flushing)) begin
        dma_waiting   <= 1'b0;
        dma_req_valid <= 1'b1;
      end

      if (issue_skip) begin
        issue_point <= issue_point + 1'b1;
      end else if (issue_go) begin
        dma_waiting <= 1'b1;
        alloc_unit  <= (plan_end == 9'(REGION_UNITS)) ? 9'd0 : plan_end;
        issue_point <= issue_point + 1'b1;
      end

      free_units   <= free_units - (issue_go ? 10'(plan_span) : 10'd0) + 10'(release_span);

      // Feed the streamer in order, skipping frames that will not be sent
      case (feed_state)
        FEED_PICK: begin
          if (stream_skip) begin
            stream_point <= stream_point + 1'b1;
          end else if (stream_start) begin
            resend_mark[stream_frame.set] <= 1'b0;
            feed_state                    <= FEED_RUN;
          end
        end
        FEED_RUN: begin
          if (stream_done) begin
            stream_point <= stream_point + 1'b1;
            feed_state   <= FEED_PICK;
          end
        end
        default: feed_state <= FEED_PICK;
      endcase

      // Retire or park the oldest frame
      if (head_retire) begin
        head <= head + 1'b1;
      end else if (head_park) begin
        head                     <= head + 1'b1;
        park_waiting[decide_set] <= 1'b1;
      end

      // Cancel everything held when the host restarts cold, parked frames included
      if (cold_restart_q)
        flushing <= 1'b1;
      else if (flushing && used == '0 && !fetch_busy)
        flushing <= 1'b0;
    end
  end

  // Follow the parking list being drained
  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_entry <= park_first[drain_pick];
      drain_final <= park_last[drain_pick];
      drain_set   <= drain_pick;
    end else if (draining) begin
      drain_entry <= next[drain_entry];
    end
  end

  // Load the DMA read of the frame being issued
  always_ff @(posedge clk) begin
    if (issue_go) begin
      dma_req.host_address   <= issue_fields.address;
      dma_req.length         <= issue_fields.length;
      dma_req.dest           <= DMA_DEST_TX_BUFFER;
      dma_req.buffer_address <= REGION_BASE + BUF_ADDR_BITS'({plan_start, 4'd0});
      dma_req.requester      <= 8'(issue_entry);
    end
  end

  // Report the flush busy until its last completion has been taken
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart_busy <= 1'b0;
    else        restart_busy <= cold_restart_q || flushing || cpl_valid;

endmodule
