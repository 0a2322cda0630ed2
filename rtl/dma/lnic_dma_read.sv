// DMA read channel

module lnic_dma_read
  import lnic_pkg::*;
#(
  parameter int CLIENTS = 7,
  parameter int DATA_WINDOW = 8192,
  localparam int CLIENT_BITS = $clog2(CLIENTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [CLIENTS-1:0]           req_valid,
  output logic [CLIENTS-1:0]           req_ready,
  input  dma_read_req_t [CLIENTS-1:0]  req,
  output logic [CLIENTS-1:0]           done_valid,
  output dma_done_t                    done,

  output logic                         rd_req_valid,
  input  logic                         rd_req_ready,
  output logic [TAG_INDEX_BITS-1:0]    rd_req_tag,
  output logic [ADDR_BITS-1:0]         rd_req_address,
  output logic [7:0]                   rd_req_length_m1,

  input  logic                         cpl_valid,
  input  logic [TAG_INDEX_BITS-1:0]    cpl_tag,
  input  logic [3:0]                   cpl_status,
  input  logic [127:0]                 cpl_data,
  input  logic                         cpl_first,
  input  logic                         cpl_last,
  input  logic [4:0]                   cpl_bytes,

  input  logic                         link_down,
  input  logic                         restart_drain,
  output logic                         data_open,

  output logic                         buf_wr_valid,
  output logic [BUF_ADDR_BITS-1:0]     buf_wr_address,
  output logic [127:0]                 buf_wr_data,
  output logic [4:0]                   buf_wr_bytes,

  output logic                         desc_wr_valid,
  output logic [BUF_ADDR_BITS-5:0]     desc_wr_address,
  output logic [127:0]                 desc_wr_data
);

  localparam int          SLOTS      = 16;
  localparam int          SLOT_BITS  = 4;
  localparam int          TAGS       = 1 << TAG_INDEX_BITS;
  localparam logic [10:0] MAX_LENGTH = 11'd1522;

  typedef logic [SLOT_BITS-1:0]      slot_t;
  typedef logic [TAG_INDEX_BITS-1:0] tag_t;

  // A request of one read keeps its client and requester here instead of a slot
  typedef struct packed {
    logic                     single;
    logic [CLIENT_BITS+7:0]   owner;
    logic [BUF_ADDR_BITS-1:0] buffer;
    logic                     desc;
    logic [7:0]               length_m1;
  } tag_entry_t;

  // Lowest set bit on the carry chain, then OR trees for the index
  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] word);
    return word & (~word + 1'b1);
  endfunction

  function automatic slot_t slot_index(input logic [SLOTS-1:0] one_hot);
    slot_t index;
    for (int k = 0; k < SLOT_BITS; k++) begin
      logic [SLOTS-1:0] mask;
      for (int i = 0; i < SLOTS; i++)
        mask[i] = 1'((i >> k) & 1);
      index[k] = |(one_hot & mask);
    end
    return index;
  endfunction

  function automatic tag_t tag_index(input logic [TAGS-1:0] one_hot);
    tag_t index;
    for (int k = 0; k < TAG_INDEX_BITS; k++) begin
      logic [TAGS-1:0] mask;
      for (int i = 0; i < TAGS; i++)
        mask[i] = 1'((i >> k) & 1);
      index[k] = |(one_hot & mask);
    end
    return index;
  endfunction

  // Request table
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_issuing;
  logic [2:0]             slot_outstanding [SLOTS];
  logic [3:0]             slot_status      [SLOTS];
  logic [CLIENT_BITS-1:0] slot_client      [SLOTS];
  logic [7:0]             slot_requester   [SLOTS];

  // Splitter
  typedef enum logic [1:0] {
    SPLIT_IDLE,
    SPLIT_CHECK,
    SPLIT_ISSUE
  } split_state_e;

  split_state_e             split_state;
  slot_t                    split_slot;
  logic [ADDR_BITS-1:0]     split_host;
  logic [10:0]              split_remaining;
  logic [BUF_ADDR_BITS-1:0] split_buffer;
  logic                     split_desc;
  logic                     split_first;
  logic                     split_single;
  logic [CLIENT_BITS-1:0]   split_client;
  logic [7:0]               split_requester;

  // Register link_down before it reaches the request table and the tags. Only the beat stages
  // and the read slice use the port itself, each through one gate.
  logic down;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) down <= 1'b0;
    else        down <= link_down;

  // End every request at its check while a cold restart drains, because no read can be sent
  // before the link is active and the requesters' flush must finish first
  logic draining;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) draining <= 1'b0;
    else        draining <= restart_drain;

  // Client arbitration
  logic [CLIENTS-1:0]     grant;
  logic [CLIENT_BITS-1:0] grant_index;
  logic                   accept_open;
  logic                   accept;
  dma_read_req_t          chosen;
  slot_t                  free_slot;
  logic                   free_slot_ok;

  // The grant register is cleared by the reset, so the reset net stays out of this logic
  assign accept_open = split_state == SPLIT_IDLE && free_slot_ok && !down;
  assign accept      = accept_open && (grant & req_valid) != '0;
  assign req_ready   = accept_open ? grant : '0;
  assign chosen      = req[grant_index];

  lnic_dma_arbiter #(.CLIENTS(CLIENTS)) arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (req_valid),
    .taken       (accept),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // Keep a free slot ready for the next request
  // Pick it from the registered busy set alone. The slot taken by an accept still looks free
  // for one cycle, but the splitter is in CHECK then, so that stale pick is never used.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) free_slot_ok <= 1'b1;
    else        free_slot_ok <= slot_busy != '1;

  always_ff @(posedge clk)
    free_slot <= slot_index(lowest_slot(~slot_busy));

  // Validate, then cut into host reads
  logic        length_bad;
  logic        range_bad;
  logic        align_bad;
  logic        reject;
  logic [3:0]  reject_status;
  logic [8:0]  room;
  logic [10:0] chunk;
  logic        last_chunk;
  logic [10:0] after_chunk;
  logic        out_free;
  logic        issue;
  logic        read_skid_valid;
  tag_t        alloc_tag;
  logic        tag_ok;
  logic        sweeping;

  assign length_bad    = split_remaining == '0 || split_remaining > MAX_LENGTH;
  assign range_bad     = {1'b0, split_buffer} + 16'(split_remaining) > 16'h8000;
  assign align_bad     = split_desc && (split_host[3:0] | split_buffer[3:0] | split_remaining[3:0]) != '0;
  assign reject        = split_state == SPLIT_CHECK && !down && (length_bad || range_bad || align_bad || draining);
  assign reject_status = draining ? ST_LINK_DOWN : (length_bad || range_bad) ? ST_BAD_LENGTH : ST_BAD_OFFSET;

  assign room        = 9'd256 - 9'(split_host[5:0]);
  assign after_chunk = split_remaining - chunk;
  assign out_free    = !read_skid_valid;
  assign issue       = split_state == SPLIT_ISSUE && out_free && tag_ok && !down && !sweeping;
  assign split_single = split_first && last_chunk;

  // Size each read a cycle ahead; reads after the first are 64-byte aligned, so only the first is short
  always_ff @(posedge clk)
    if (split_state == SPLIT_CHECK) begin
      last_chunk <= split_remaining <= 11'(room);
      chunk      <= split_remaining <= 11'(room) ? split_remaining : 11'(room);
    end else if (issue) begin
      last_chunk <= after_chunk <= 11'd256;
      chunk      <= after_chunk <= 11'd256 ? after_chunk : 11'd256;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      split_state <= SPLIT_IDLE;
    else if (down)
      split_state <= SPLIT_IDLE;
    else if (accept)
      split_state <= SPLIT_CHECK;
    else if (split_state == SPLIT_CHECK)
      split_state <= reject ? SPLIT_IDLE : SPLIT_ISSUE;
    else if (issue && last_chunk)
      split_state <= SPLIT_IDLE;

  // Load the offered request in every idle cycle, so that accept only moves the state. The
  // registers are not read again before the check that follows an accept.
  always_ff @(posedge clk)
    if (split_state == SPLIT_IDLE) begin
      split_slot      <= free_slot;
      split_host      <= chosen.host_address;
      split_remaining <= chosen.length;
      split_buffer    <= chosen.buffer_address;
      split_desc      <= chosen.dest == DMA_DEST_DESC;
      split_first     <= 1'b1;
      split_client    <= grant_index;
      split_requester <= chosen.requester;
    end else if (issue) begin
      split_host      <= split_host + ADDR_BITS'(chunk);
      split_remaining <= split_remaining - chunk;
      split_buffer    <= split_buffer + BUF_ADDR_BITS'(chunk);
      split_first     <= 1'b0;
    end

  // Host read slice: the port register and one skid entry, so rd_req_ready only loads registers.
  // At link_down the skid entry and a read issued in that cycle are dropped, because the request
  // table errors them a cycle later; the port entry stays offered and is kept as the orphan.
  logic                      read_move;
  logic [TAG_INDEX_BITS-1:0] skid_tag;
  logic [ADDR_BITS-1:0]      skid_address;
  logic [7:0]                skid_length_m1;

  assign read_move = !rd_req_valid || rd_req_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_req_valid    <= 1'b0;
      read_skid_valid <= 1'b0;
    end else if (link_down) begin
      rd_req_valid    <= rd_req_valid && !rd_req_ready;
      read_skid_valid <= 1'b0;
    end else if (read_move) begin
      rd_req_valid    <= read_skid_valid || issue;
      read_skid_valid <= 1'b0;
    end else if (issue) begin
      read_skid_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (read_move) begin
      rd_req_tag       <= read_skid_valid ? skid_tag : alloc_tag;
      rd_req_address   <= read_skid_valid ? skid_address : split_host;
      rd_req_length_m1 <= read_skid_valid ? skid_length_m1 : 8'(chunk - 1'b1);
    end
    if (!read_skid_valid) begin
      skid_tag       <= alloc_tag;
      skid_address   <= split_host;
      skid_length_m1 <= 8'(chunk - 1'b1);
    end
  end

  // Tag table in block RAM. It is read with the tag straight from the port, and its output is
  // registered again in stage 2, because the block RAM clock-to-output is too slow for the checks.
  // After link_down the sweep takes the read address, which is safe because no read is issued
  // until the sweep ends, so no beat is owned meanwhile.
  (* ram_style = "block", no_rw_check *)
  tag_entry_t tag_table [TAGS];
  tag_t       sweep_tag;

  always_ff @(posedge clk)
    if (issue)
      tag_table[alloc_tag] <= '{single: split_single,
                                owner: split_single ? {split_client, split_requester}
                                                    : (CLIENT_BITS+8)'(split_slot),
                                buffer: split_buffer, desc: split_desc,
                                length_m1: 8'(chunk - 1'b1)};

  // Completion stage 1: register the beat
  logic                      beat_valid;
  tag_t                      beat_tag;
  logic [3:0]                beat_status;
  logic [127:0]              beat_data;
  logic                      beat_first;
  logic                      beat_last;
  logic [4:0]                beat_bytes;
  logic [8:0]                running;
  logic [8:0]                beat_offset;
  logic [8:0]                beat_total;
  tag_entry_t                beat_entry;
  logic                      beat_sweep;
  logic [3:0]                beat_sweep_status;

  // Drop beats that arrive with link_down, because they belong to the closed epoch.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= cpl_valid && !link_down;

  always_ff @(posedge clk) begin
    beat_tag    <= cpl_tag;
    beat_status <= cpl_status;
    beat_data   <= cpl_data;
    beat_first  <= cpl_first;
    beat_last   <= cpl_last;
    beat_bytes  <= cpl_bytes;
    beat_entry  <= tag_table[sweeping ? sweep_tag : cpl_tag];
  end

  assign beat_offset = beat_first ? '0 : running;
  assign beat_total  = beat_offset + 9'(beat_bytes);

  always_ff @(posedge clk)
    if (beat_valid)
      running <= beat_total;

  // Completion stage 2: look up the tag
  logic          place_valid;
  tag_t          place_tag;
  logic [3:0]    place_status;
  logic [127:0]  place_data;
  logic          place_first;
  logic          place_last;
  logic [4:0]    place_bytes;
  logic [8:0]    place_offset;
  logic [8:0]    place_total_m1;
  tag_entry_t    place_entry;
  logic          place_owned;
  logic          place_orphan;

  // Ownership can be judged a cycle early, because a tag never changes hands between beats.
  logic            orphan_valid;
  tag_t            orphan_tag;
  logic [TAGS-1:0] tag_free;
  logic            beat_orphan;

  assign beat_orphan = orphan_valid && orphan_tag == beat_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      place_valid <= 1'b0;
    else
      place_valid <= beat_valid && !link_down;

  always_ff @(posedge clk) begin
    place_tag      <= beat_tag;
    place_status   <= beat_status;
    place_data     <= beat_data;
    place_first    <= beat_first;
    place_last     <= beat_last;
    place_bytes    <= beat_bytes;
    place_offset   <= beat_offset;
    place_total_m1 <= beat_total - 1'b1;
    place_entry    <= beat_entry;
    place_owned    <= !tag_free[beat_tag] && !beat_orphan;
    place_orphan   <= beat_orphan;
  end

  // Judge the beat
  logic       owned;
  logic       too_long;
  logic       wrong_total;
  logic [3:0] beat_error;
  logic       place_write;
  logic       retire;
  logic       release_tag;

  assign owned       = place_valid && place_owned;
  assign too_long    = place_total_m1 > 9'(place_entry.length_m1);
  assign wrong_total = place_total_m1 != 9'(place_entry.length_m1);
  assign beat_error  = place_status != ST_OK            ? place_status  :
                       too_long || (place_last && wrong_total) ? ST_BAD_LENGTH :
                                                           ST_OK;
  assign place_write = owned && place_status == ST_OK && !too_long;
  assign retire      = owned && place_last && !place_entry.single;
  assign release_tag = place_valid && place_last && (place_owned || place_orphan);

  // Keep the first error of a read, for requests of one read
  logic [3:0] read_status;
  logic [3:0] read_status_next;
  tag_t       read_tag;

  assign read_status_next = place_first || read_status == ST_OK ? beat_error : read_status;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_status <= ST_OK;
    else if (down)
      read_status <= ST_OK;
    else if (owned)
      read_status <= place_last ? ST_OK : read_status_next;

  always_ff @(posedge clk)
    if (owned)
      read_tag <= place_tag;

  // Sweep the tag table after link_down, one tag a cycle, for requests of one read. The orphan
  // of the previous link_down is skipped, because its request has had its done already.
  logic            place_sweep;
  logic [3:0]      place_sweep_status;
  logic [TAGS-1:0] sweep_free;
  logic            skip_valid;
  tag_t            skip_tag;
  logic [3:0]      cut_status;
  tag_t            cut_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweeping    <= 1'b0;
      beat_sweep  <= 1'b0;
      place_sweep <= 1'b0;
    end else begin
      if (down && !sweeping)
        sweeping <= 1'b1;
      else if (sweeping)
        sweeping <= sweep_tag != '1;
      beat_sweep  <= sweeping && !sweep_free[sweep_tag] && !(skip_valid && skip_tag == sweep_tag);
      place_sweep <= beat_sweep;
    end

  always_ff @(posedge clk)
    if (down && !sweeping)
      sweep_tag <= '0;
    else if (sweeping)
      sweep_tag <= sweep_tag + 1'b1;

  always_ff @(posedge clk)
    if (down && !sweeping) begin
      sweep_free <= tag_free;
      skip_valid <= orphan_valid;
      skip_tag   <= orphan_tag;
      cut_status <= read_status;
      cut_tag    <= read_tag;
    end

  // A read cut short by link_down keeps an error it already carries
  always_ff @(posedge clk) begin
    beat_sweep_status  <= cut_status != ST_OK && cut_tag == sweep_tag ? cut_status : ST_LINK_DOWN;
    place_sweep_status <= beat_sweep_status;
  end

  // Report requests of one read through two stages, so the done keeps the latency of the
  // request table and the last buffer write stays two cycles ahead of it
  logic                   single_fire;
  logic                   single_valid;
  logic [CLIENT_BITS-1:0] single_client;
  logic [7:0]             single_requester;
  logic [3:0]             single_status;
  logic                   single_done_valid;
  logic [CLIENT_BITS-1:0] single_done_client;
  logic [7:0]             single_done_requester;
  logic [3:0]             single_done_status;

  assign single_fire = place_entry.single && (place_sweep || (owned && place_last));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      single_valid      <= 1'b0;
      single_done_valid <= 1'b0;
    end else begin
      single_valid      <= single_fire;
      single_done_valid <= single_valid;
    end

  always_ff @(posedge clk) begin
    single_client         <= place_entry.owner[CLIENT_BITS+7:8];
    single_requester      <= place_entry.owner[7:0];
    single_status         <= place_sweep ? place_sweep_status : read_status_next;
    single_done_client    <= single_client;
    single_done_requester <= single_requester;
    single_done_status    <= single_status;
  end

  // Completion stage 3: write the buffer or the descriptor store
  logic [BUF_ADDR_BITS-1:0] place_address;

  assign place_address = place_entry.buffer + BUF_ADDR_BITS'(place_offset);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buf_wr_valid  <= 1'b0;
      desc_wr_valid <= 1'b0;
    end else begin
      buf_wr_valid  <= place_write && !place_entry.desc;
      desc_wr_valid <= place_write && place_entry.desc;
    end

  always_ff @(posedge clk) begin
    buf_wr_address  <= place_address;
    buf_wr_data     <= place_data;
    buf_wr_bytes    <= place_bytes;
    desc_wr_address <= place_address[BUF_ADDR_BITS-1:4];
    desc_wr_data    <= place_data;
  end

  // Count the frame-data bytes requested from the host and not yet returned. The host answers
  // reads in order, so every byte in flight delays a descriptor read issued after it. New data
  // requests wait while a frame of the largest size could take the count past the window.
  logic [15:0] data_in_flight;
  logic [10:0] data_gained;
  logic [10:0] data_refused;
  logic [8:0]  data_returned;

  // Register each cycle's changes first, so that the sum starts at flip-flops. A request is
  // counted two cycles after its acceptance, and the next acceptance is at least three cycles
  // after it, so the window is never passed by more than the one request it lets through.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_gained   <= '0;
      data_refused  <= '0;
      data_returned <= '0;
    end else begin
      data_gained   <= accept && chosen.dest != DMA_DEST_DESC ? chosen.length : '0;
      data_refused  <= reject && !split_desc ? split_remaining : '0;
      data_returned <= release_tag && place_owned && !place_entry.desc ? 9'(place_entry.length_m1) + 9'd1 : '0;
    end

  // Clear the count at link_down, when every read in flight is errored. The read left offered
  // at the pulse was never counted after it, so its completion returns nothing.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_in_flight <= '0;
      data_open      <= 1'b1;
    end else if (down) begin
      data_in_flight <= '0;
      data_open      <= 1'b1;
    end else begin
      data_in_flight <= data_in_flight + 16'(data_gained) - 16'(data_refused) - 16'(data_returned);
      data_open      <= data_in_flight <= 16'(DATA_WINDOW - 32'(MAX_LENGTH));
    end

  // Tag allocation; at link_down every tag is freed except one still offered
  logic [TAGS-1:0] down_free;
  logic [TAGS-1:0] tag_open;
  logic [TAGS-1:0] alloc_mask;
  logic [TAGS-1:0] release_mask;
  logic [TAGS-1:0] candidate;
  logic [TAGS-1:0] alloc_one_hot;
  logic            keep_offered;

  // A cycle after link_down the port register holds exactly the read left offered at the pulse
  assign keep_offered = rd_req_valid;
  assign down_free    = keep_offered ? ~(TAGS'(1) << rd_req_tag) : '1;
  assign alloc_mask   = issue ? alloc_one_hot : '0;
  assign release_mask = release_tag ? TAGS'(1) << place_tag : '0;

  // Pick a candidate one cycle and encode it the next. Both tags in the pipe are skipped
  // whether or not they are used, so the read-ready input stays off the carry chain.
  assign tag_open = (down ? down_free : tag_free) & ~candidate & ~alloc_one_hot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      candidate     <= '0;
      alloc_one_hot <= '0;
      tag_ok        <= 1'b0;
    end else begin
      candidate     <= tag_open & (~tag_open + 1'b1);
      alloc_one_hot <= candidate;
      tag_ok        <= candidate != '0;
    end

  always_ff @(posedge clk)
    alloc_tag <= tag_index(candidate);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_free     <= '1;
      orphan_valid <= 1'b0;
    end else begin
      if (down) begin
        tag_free     <= down_free;
        orphan_valid <= keep_offered;
      end else begin
        tag_free <= (tag_free & ~alloc_mask) | release_mask;
        if (release_tag && place_orphan)
          orphan_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (down)
      orphan_tag <= rd_req_tag;

  // Finished requests, one done a cycle; the finished set is registered and the pick masked from
  // it. A done of a request of one read goes first, and the pick waits.
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] finished_seen;
  logic [SLOTS-1:0] finish_pick;
  slot_t            finish_slot;
  logic             finish_valid;
  logic             finish_take;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      finished[s] = slot_busy[s] && !slot_issuing[s] && slot_outstanding[s] == '0;

  assign finish_pick  = lowest_slot(finished_seen);
  assign finish_slot  = slot_index(finish_pick);
  assign finish_valid = finished_seen != '0;
  assign finish_take  = finish_valid && !single_done_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      finished_seen <= '0;
    else
      finished_seen <= finished & ~(single_done_valid ? '0 : finish_pick);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      done_valid <= '0;
    else if (single_done_valid)
      done_valid <= CLIENTS'(1) << single_done_client;
    else
      done_valid <= finish_valid ? CLIENTS'(1) << slot_client[finish_slot] : '0;

  always_ff @(posedge clk) begin
    done.requester <= single_done_valid ? single_done_requester : slot_requester[finish_slot];
    done.status    <= single_done_valid ? single_done_status : slot_status[finish_slot];
  end

  // Request table updates
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_busy    <= '0;
      slot_issuing <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_outstanding[s] <= '0;
        slot_status[s]      <= ST_OK;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (down) begin
          slot_issuing[s]     <= 1'b0;
          slot_outstanding[s] <= '0;
          if (slot_busy[s] && slot_status[s] == ST_OK)
            slot_status[s] <= ST_LINK_DOWN;
        end else begin
          slot_outstanding[s] <= slot_outstanding[s]
                               + 3'(issue && split_slot == SLOT_BITS'(s))
                               - 3'(retire && place_entry.owner[SLOT_BITS-1:0] == SLOT_BITS'(s));
          if (split_slot == SLOT_BITS'(s) && (reject || (issue && last_chunk)))
            slot_issuing[s] <= 1'b0;
          if (reject && split_slot == SLOT_BITS'(s))
            slot_status[s] <= reject_status;
          else if (owned && !place_entry.single && place_entry.owner[SLOT_BITS-1:0] == SLOT_BITS'(s)
                   && slot_status[s] == ST_OK)
            slot_status[s] <= beat_error;
        end

        // Clear the count and status as a slot is freed, so that the accept only sets two bits.
        // A request of one read leaves its slot with a count of one.
        if (accept && free_slot == SLOT_BITS'(s)) begin
          slot_busy[s]    <= 1'b1;
          slot_issuing[s] <= 1'b1;
        end else if ((finish_take && finish_pick[s])
                     || (issue && split_single && split_slot == SLOT_BITS'(s))) begin
          slot_busy[s]        <= 1'b0;
          slot_outstanding[s] <= '0;
          slot_status[s]      <= ST_OK;
        end
      end
    end

  // Write the free slot in every idle cycle, for the same reason as the splitter registers
  always_ff @(posedge clk)
    if (split_state == SPLIT_IDLE && free_slot_ok) begin
      slot_client[free_slot]    <= grant_index;
      slot_requester[free_slot] <= chosen.requester;
    end

endmodule
