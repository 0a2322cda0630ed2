// Host link transaction layer

module lnic_transaction_layer
  import lnic_pkg::*;
#(
  parameter int RECORD_FIFO_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sweep_done,

  // Link layer
  input  logic                        link_up,
  input  logic                        link_lost,
  input  logic                        cold_posted,
  input  logic                        cold_read,
  input  logic                        cold_tags,
  input  logic                        cold_register,
  input  logic                        cold_state,
  input  logic                        epoch,
  output logic [2:0]                  tx_request,
  output logic [2:0][3:0]             tx_kind,
  output logic [2:0][LEN_BITS-1:0]    tx_length,
  output logic [2:0][4:0]             tx_flits,
  output logic [2:0][TAG_BITS-1:0]    tx_tag,
  output logic [2:0][ADDR_BITS-1:0]   tx_address,
  input  logic [2:0]                  tx_grant,
  output logic                        tx_data_valid,
  input  logic                        tx_data_ready,
  output flit_t                       tx_data,
  input  logic                        up_valid,
  input  logic                        up_first,
  input  logic                        up_last,
  input  flit_t                       up_flit,
  output logic                        free_valid,
  output traffic_class_e              free_class,
  output logic [4:0]                  free_flits,

  // Register bus
  output logic                        reg_req_valid,
  input  logic                        reg_req_ready,
  output reg_request_t                reg_req,
  input  logic                        reg_rsp_valid,
  input  reg_response_t               reg_rsp,

  // DMA reads
  input  logic                        rd_req_valid,
  output logic                        rd_req_ready,
  input  logic [TAG_INDEX_BITS-1:0]   rd_req_tag,
  input  logic [ADDR_BITS-1:0]        rd_req_address,
  input  logic [7:0]                  rd_req_length_m1,
  output logic                        cpl_valid,
  output logic [TAG_INDEX_BITS-1:0]   cpl_tag,
  output logic [3:0]                  cpl_status,
  output logic [127:0]                cpl_data,
  output logic                        cpl_first,
  output logic                        cpl_last,
  output logic [4:0]                  cpl_bytes,

  // DMA writes
  input  logic                        wr_valid,
  output logic                        wr_ready,
  input  logic [ADDR_BITS-1:0]        wr_address,
  input  logic [9:0]                  wr_length,
  input  logic [127:0]                wr_data,
  input  logic                        wr_first,
  input  logic                        wr_last,

  // Short writes and interrupts
  input  logic                        sw_valid,
  output logic                        sw_ready,
  input  short_write_t                sw,
  input  logic                        irq_valid,
  output logic                        irq_ready,
  input  logic [15:0]                 irq_vector,

  // State
  output logic                        link_active,
  output logic                        cold_restart,
  output logic                        posted_idle
);

  localparam int TAGS = 1 << TAG_INDEX_BITS;

  assign cold_restart = cold_state;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_active <= 1'b0;
    else        link_active <= link_up && sweep_done && !cold_state;

  // ---------------------------------------------------------------------------
  // Transmit: posted records (short writes, interrupts) and memory writes

  logic        posted_push;
  logic        posted_group;
  logic [63:0] posted_record;
  logic        posted_room_one;
  logic        posted_room_three;
  logic        posted_request;
  logic [9:0]  posted_length;
  logic [4:0]  posted_flits;
  logic        posted_sending;
  logic [127:0] posted_data;
  logic        posted_pair;
  logic        posted_empty;
  logic        posted_grant;
  logic        posted_take;

  logic        write_streaming;
  logic        write_discard;
  logic        write_request;
  logic        write_grant;

  logic        short_busy;
  logic [1:0]  short_step;
  logic [1:0]  short_records;
  logic [127:0] short_held;
  logic        irq_turn;
  logic        take_short;
  logic        take_irq;
  logic        records_allowed;
  logic        write_waiting;

  // Posted intake. Memory write beats wait in a two-entry queue, and one short write or
  // interrupt waits in a holding register. Every ready toward the port is a register, so the
  // order between the three sources is kept at the port: a record is not taken while a first
  // beat waits, and a first beat is not taken while a record waits. When both are taken in one
  // cycle the memory write goes first.
  typedef struct packed {
    logic [127:0]         data;
    logic [ADDR_BITS-1:0] address;
    logic [9:0]           length;
    logic                 first;
    logic                 last;
  } write_beat_t;

  write_beat_t write_queue [2];
  write_beat_t write_head;
  logic        write_front;
  logic [1:0]  write_count;
  logic [1:0]  write_count_next;
  logic        write_valid;
  logic        write_accept;
  logic        write_pop;
  logic        write_boundary;
  logic        write_boundary_next;
  logic        write_first_pending;

  logic         held_valid;
  logic         held_irq;
  short_write_t held_sw;
  logic [15:0]  held_vector;
  logic         held_take;
  logic         held_busy;
  logic         short_accept;
  logic         irq_accept;

  assign write_accept        = wr_valid && wr_ready;
  assign write_valid         = write_count != '0;
  assign write_head          = write_queue[write_front];
  assign write_count_next    = write_count + 2'(write_accept) - 2'(write_pop);
  assign write_boundary_next = write_accept ? wr_last : write_boundary;

  // Keep the two beats in place and move the front, because the head select folds into the
  // payload select anyway. A beat is accepted only while at most one waits.
  always_ff @(posedge clk)
    if (write_accept)
      write_queue[write_front ^ write_count[0]] <= '{data: wr_data, address: wr_address,
                                                     length: wr_length, first: wr_first,
                                                     last: wr_last};

  assign short_accept = sw_valid && sw_ready;
  assign irq_accept   = irq_valid && irq_ready;
  assign held_busy    = held_valid && !held_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_count    <= '0;
      write_front    <= 1'b0;
      write_boundary <= 1'b1;
      wr_ready       <= 1'b0;
      held_valid     <= 1'b0;
      held_irq       <= 1'b0;
      sw_ready       <= 1'b0;
      irq_ready      <= 1'b0;
    end else begin
      write_count    <= write_count_next;
      write_front    <= write_front ^ write_pop;
      write_boundary <= write_boundary_next;
      wr_ready       <= write_count_next != 2'd2
                     && !(write_boundary_next && (held_busy || short_accept || irq_accept));

      // Drop a waiting record at a cold restart, as the record ring does
      held_valid <= (held_busy && !cold_posted) || short_accept || irq_accept;
      if (short_accept || irq_accept)
        held_irq <= irq_accept;
      sw_ready  <= !held_busy && !short_accept && !irq_accept && !write_first_pending
                && !(write_accept && wr_first) && sw_valid && !(irq_valid && irq_turn);
      irq_ready <= !held_busy && !short_accept && !irq_accept && !write_first_pending
                && !(write_accept && wr_first) && irq_valid && !(sw_valid && !irq_turn);
    end

  always_ff @(posedge clk) begin
    if (short_accept)
      held_sw <= sw;
    if (irq_accept)
      held_vector <= irq_vector;
  end

  // Short write sequencer: write-address record, then one or two data records
  // A memory write waiting in the queue goes ahead of any record offered after it, so records
  // wait until it has been granted
  assign write_waiting       = write_valid && write_head.first && !write_streaming && !write_discard;
  assign write_first_pending = write_waiting
                            || (write_count == 2'd2 && write_queue[!write_front].first);
  // Leave the cold restart out of the take. A record taken with cold_posted is dropped by the
  // ring's abort in the same cycle, and the short sequencer is stopped, so nothing reaches the link.
  assign records_allowed     = !write_first_pending && !write_discard;
  assign take_short = held_valid && !held_irq && !short_busy && records_allowed && posted_room_three;
  assign take_irq   = held_valid && held_irq && !short_busy && records_allowed && posted_room_one;
  assign held_take  = take_short || take_irq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      short_busy    <= 1'b0;
      short_step    <= '0;
      short_records <= '0;
      irq_turn      <= 1'b0;
    end else begin
      if (short_accept)
        irq_turn <= 1'b1;
      if (irq_accept)
        irq_turn <= 1'b0;
      if (cold_posted) begin
        short_busy <= 1'b0;
      end else if (take_short) begin
        short_busy    <= 1'b1;
        short_step    <= 2'd1;
        short_records <= held_sw.length > 5'd8 ? 2'd2 : 2'd1;
      end else if (short_busy) begin
        short_step <= short_step + 1'b1;
        if (short_step == short_records)
          short_busy <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (take_short)
      short_held <= held_sw.data;

  always_comb begin
    posted_push   = 1'b0;
    posted_group  = 1'b0;
    posted_record = '0;
    if (take_short) begin
      posted_push   = 1'b1;
      posted_group  = 1'b1;
      posted_record = {REC_WRITE_ADDR, 8'h0, 4'(held_sw.length - 1'b1), held_sw.host_address};
    end else if (take_irq) begin
      posted_push   = 1'b1;
      posted_record = {REC_INTERRUPT, 44'h0, held_vector};
    end else if (short_busy) begin
      posted_push   = 1'b1;
      posted_group  = short_step != short_records;
      posted_record = short_step == 2'd1 ? short_held[63:0] : short_held[127:64];
    end
  end

  lnic_transaction_records posted_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .abort       (cold_posted),
    .push_valid  (posted_push),
    .push_group  (posted_group),
    .push_record (posted_record),
    .room_one    (posted_room_one),
    .room_three  (posted_room_three),
    .request     (posted_request),
    .length      (posted_length),
    .flits       (posted_flits),
    .grant       (posted_grant),
    .sending     (posted_sending),
    .data_take   (posted_take),
    .data        (posted_data),
    .data_pair   (posted_pair),
    .empty       (posted_empty)
  );

  // Records already waiting go ahead of a memory write, so posted order is kept
  // A waiting write is offered from its second cycle, once its flit count is in a register
  logic [4:0] write_flits;
  logic       write_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) write_seen <= 1'b0;
    else        write_seen <= write_waiting && !write_grant && !cold_posted;

  always_ff @(posedge clk)
    write_flits <= 5'(write_head.length[9:4]) + 5'(|write_head.length[3:0]) + 5'd1;

  assign write_request = write_waiting && write_seen && posted_empty && !short_busy;
  assign posted_grant  = tx_grant[CLASS_POSTED] && posted_request;
  assign write_grant   = tx_grant[CLASS_POSTED] && !posted_request;

  always_comb begin
    tx_request[CLASS_POSTED] = posted_request || write_request;
    tx_kind[CLASS_POSTED]    = posted_request ? FLIT_REC_POSTED : FLIT_MEM_WRITE;
    tx_length[CLASS_POSTED]  = posted_request ? posted_length : write_head.length;
    tx_flits[CLASS_POSTED]   = posted_request ? posted_flits : write_flits;
    tx_tag[CLASS_POSTED]     = '0;
    tx_address[CLASS_POSTED] = posted_request ? '0 : write_head.address;
  end

  // cold_posted stays high until the cold restart has finished. Every beat seen meanwhile is
  // dropped, and a write still open at the port when it falls is swallowed to its end.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_streaming <= 1'b0;
      write_discard   <= 1'b0;
    end else if (cold_posted) begin
      write_streaming <= 1'b0;
      write_discard   <= !write_boundary_next;
    end else if (write_grant) begin
      write_streaming <= 1'b1;
    end else if (write_streaming && write_pop && write_head.last) begin
      write_streaming <= 1'b0;
    end else if (write_discard && write_pop && write_head.last) begin
      write_discard <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Transmit: read requests

  logic            np_push;
  logic            np_room;
  logic            np_request;
  logic [9:0]      np_length;
  logic [4:0]      np_flits;
  logic            np_sending;
  logic [127:0]    np_data;
  logic            np_pair;
  logic            np_take;
  logic            np_grant;

  logic [TAGS-1:0] pending;
  logic [TAGS-1:0] numbered;
  logic [TAGS-1:0] quarantine [2];

  assign np_grant     = tx_grant[CLASS_NONPOSTED];

  // Read intake: two entries, ready from a register. Entries not yet pushed when the link goes
  // down are dropped, because the DMA engine errors every read taken up to that cycle.
  typedef struct packed {
    logic [TAG_INDEX_BITS-1:0] tag;
    logic [ADDR_BITS-1:0]      address;
    logic [7:0]                length_m1;
  } read_entry_t;

  read_entry_t read_queue [2];
  read_entry_t read_head;
  logic [1:0]  read_count;
  logic [1:0]  read_count_next;
  logic        read_valid;
  logic        read_accept;
  logic        read_flush;

  assign read_accept     = rd_req_valid && rd_req_ready;
  assign read_valid      = read_count != '0;
  assign read_head       = read_queue[0];
  assign read_flush      = link_lost || cold_read;
  assign read_count_next = read_flush ? '0 : read_count + 2'(read_accept) - 2'(np_push);

  always_ff @(posedge clk) begin
    if (np_push)
      read_queue[0] <= read_queue[1];
    if (read_accept)
      read_queue[1'(read_count - 2'(np_push))] <= '{tag: rd_req_tag, address: rd_req_address,
                                                     length_m1: rd_req_length_m1};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_count   <= '0;
      rd_req_ready <= 1'b0;
    end else begin
      read_count   <= read_count_next;
      rd_req_ready <= read_count_next != 2'd2;
    end

  // The tag of an offered read is checked against the outstanding and quarantined tags a cycle
  // before it can be taken, to keep the 64-way lookups off the push path. The check stays valid
  // because the request is held while it waits and no other read can claim its tag meanwhile.
  logic tag_blocked;
  logic offer_checked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_blocked   <= 1'b1;
      offer_checked <= 1'b0;
    end else begin
      tag_blocked   <= quarantine[epoch][read_head.tag] || pending[read_head.tag] || numbered[read_head.tag]
                    || link_lost;
      offer_checked <= read_valid && !np_push && !read_flush;
    end

  // The tag flags take the push without link_lost, which clears them anyway, to keep the
  // link layer's down register off the path into the 64 flags
  logic np_offer;

  assign np_offer = read_valid && offer_checked && !tag_blocked && link_active && np_room;
  assign np_push  = np_offer && !link_lost;

  lnic_transaction_records np_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (link_lost),
    .abort       (cold_read),
    .push_valid  (np_push),
    .push_group  (1'b0),
    .push_record ({1'b0, epoch, read_head.tag, read_head.length_m1, read_head.address}),
    .room_one    (np_room),
    .room_three  (),
    .request     (np_request),
    .length      (np_length),
    .flits       (np_flits),
    .grant       (np_grant),
    .sending     (np_sending),
    .data_take   (np_take),
    .data        (np_data),
    .data_pair   (np_pair),
    .empty       ()
  );

  always_comb begin
    tx_request[CLASS_NONPOSTED] = np_request;
    tx_kind[CLASS_NONPOSTED]    = FLIT_REC_NONPOSTED;
    tx_length[CLASS_NONPOSTED]  = np_length;
    tx_flits[CLASS_NONPOSTED]   = np_flits;
    tx_tag[CLASS_NONPOSTED]     = '0;
    tx_address[CLASS_NONPOSTED] = '0;
  end

  // ---------------------------------------------------------------------------
  // Transmit: register read completions

  logic            cpl_push;
  logic [63:0]     cpl_record;
  logic            cpl_room;
  logic            cpl_request;
  logic [9:0]      cpl_length;
  logic [4:0]      cpl_flits;
  logic            cpl_sending;
  logic [127:0]    cpl_data_out;
  logic            cpl_pair;
  logic            cpl_take;
  logic            cpl_grant;

  assign cpl_grant = tx_grant[CLASS_COMPLETION];

  lnic_transaction_records cpl_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .abort       (cold_read),
    .push_valid  (cpl_push),
    .push_group  (1'b0),
    .push_record (cpl_record),
    .room_one    (cpl_room),
    .room_three  (),
    .request     (cpl_request),
    .length      (cpl_length),
    .flits       (cpl_flits),
    .grant       (cpl_grant),
    .sending     (cpl_sending),
    .data_take   (cpl_take),
    .data        (cpl_data_out),
    .data_pair   (cpl_pair),
    .empty       ()
  );

  // Hold register read answers behind posted work. Posted items (memory writes, short writes and
  // interrupts) get their sequence numbers in the order they were accepted, so an answer may go
  // once as many items have been numbered as were waiting when it was formed. The count covers
  // only the newest answer, so an older answer in the ring waits at most for the same items.
  // Accepts and grants are counted a cycle late to keep the ports and the grant off the adders.
  logic       write_accepted;
  logic [4:0] ring_granted;
  logic       write_granted;
  logic [5:0] writes_owed;
  logic [4:0] ring_items;
  logic [5:0] posted_owed;
  logic [5:0] items_granted;
  logic [5:0] fence;
  logic [5:0] fence_left;
  logic       fence_clear;

  assign posted_owed   = writes_owed + 6'(write_accepted) + 6'(ring_items) + 6'(held_valid);
  assign items_granted = 6'(ring_granted) + 6'(write_granted);
  assign fence_left    = fence > items_granted ? fence - items_granted : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_accepted <= 1'b0;
      write_granted  <= 1'b0;
      ring_granted   <= '0;
      writes_owed    <= '0;
      ring_items     <= '0;
      fence          <= '0;
      fence_clear    <= 1'b1;
    end else begin
      write_accepted <= write_accept && wr_first && !cold_posted;
      write_granted  <= write_grant;
      ring_granted   <= posted_grant && !cold_posted ? ring_items : '0;
      if (cold_posted)
        writes_owed <= '0;
      else
        writes_owed <= writes_owed + 6'(write_accepted) - 6'(write_granted);

      // Records taken with a cold restart are dropped by the abort of the ring
      if (cold_posted)
        ring_items <= '0;
      else
        ring_items <= ring_items - ring_granted + 5'(held_take);

      if (cold_read) begin
        fence       <= '0;
        fence_clear <= 1'b1;
      end else if (cpl_push) begin
        fence       <= posted_owed - items_granted;
        fence_clear <= posted_owed == items_granted;
      end else begin
        fence       <= fence_left;
        fence_clear <= fence_left == '0;
      end
    end

  always_comb begin
    tx_request[CLASS_COMPLETION] = cpl_request && fence_clear;
    tx_kind[CLASS_COMPLETION]    = FLIT_REC_CPL;
    tx_length[CLASS_COMPLETION]  = cpl_length;
    tx_flits[CLASS_COMPLETION]   = cpl_flits;
    tx_tag[CLASS_COMPLETION]     = '0;
    tx_address[CLASS_COMPLETION] = '0;
  end

  // ---------------------------------------------------------------------------
  // Payload toward the link layer

  assign posted_take = posted_sending && tx_data_ready;
  assign np_take     = np_sending && tx_data_ready;
  assign cpl_take    = cpl_sending && tx_data_ready;
  assign write_pop   = write_valid && ((write_streaming && tx_data_ready) || write_discard || cold_posted);

  // Select the payload with one-hot terms that take in the ready and the null padding, so every
  // bit is a plain AND-OR of its sources. The link layer gates the payload with the same ready,
  // and that gate folds into these terms.
  logic from_write;
  logic from_posted;
  logic from_np;
  logic from_cpl;
  logic from_posted_pair;
  logic from_np_pair;
  logic from_cpl_pair;
  logic pad_null;

  assign from_write       = tx_data_ready && write_streaming;
  assign from_np          = tx_data_ready && !write_streaming && np_sending;
  assign from_cpl         = tx_data_ready && !write_streaming && !np_sending && cpl_sending;
  assign from_posted      = tx_data_ready && !write_streaming && !np_sending && !cpl_sending;
  assign from_posted_pair = from_posted && posted_pair;
  assign from_np_pair     = from_np && np_pair;
  assign from_cpl_pair    = from_cpl && cpl_pair;
  assign pad_null         = (from_posted && !posted_pair) || (from_np && !np_pair)
                         || (from_cpl && !cpl_pair);

  assign tx_data_valid   = !write_streaming || write_valid;
  assign tx_data[63:0]   = ({64{from_write}} & write_head.data[63:0])
                         | ({64{from_posted}} & posted_data[63:0])
                         | ({64{from_np}} & np_data[63:0])
                         | ({64{from_cpl}} & cpl_data_out[63:0]);
  assign tx_data[127:64] = ({64{from_write}} & write_head.data[127:64])
                         | ({64{from_posted_pair}} & posted_data[127:64])
                         | ({64{from_np_pair}} & np_data[127:64])
                         | ({64{from_cpl_pair}} & cpl_data_out[127:64])
                         | {{4{pad_null}}, 60'h0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) posted_idle <= 1'b0;
    else        posted_idle <= posted_empty && !short_busy && !write_streaming && !write_discard
                            && !write_valid && !held_valid && !wr_valid && !sw_valid && !irq_valid;

  // ---------------------------------------------------------------------------
  // Receive: packet header

  flit_type_e           rx_kind;
  logic [LEN_BITS-1:0]  rx_left;
  logic [TAG_BITS-1:0]  rx_tag;
  logic                 rx_payload;
  logic                 rx_cpl_first;

  always_ff @(posedge clk)
    if (up_valid && up_first) begin
      rx_kind      <= flit_type_e'(up_flit[127:124]);
      rx_left      <= up_flit[112:103];
      rx_tag       <= up_flit[102:96];
      rx_cpl_first <= 1'b1;
    end else if (up_valid) begin
      rx_left      <= rx_left > 10'd16 ? rx_left - 10'd16 : '0;
      rx_cpl_first <= 1'b0;
    end

  assign rx_payload = up_valid && !up_first;

  // Completion ownership. The epoch flips with link_down, so in that cycle a completion is
  // judged against the epoch that has just closed.
  logic [TAGS-1:0] owned;
  logic            arrival_epoch;

  assign owned         = pending | numbered;
  assign arrival_epoch = link_lost && !cold_read ? !epoch : epoch;

  // Short completions arrive as records, two to a flit. A completion is a header record and one
  // to four data records and may span three flits. Its data goes up in beats of one or two
  // records from one flit, except that a header in a low slot with an even record count pairs
  // records across flits (straddle), so descriptor reads keep whole 16-byte beats. No flit ends
  // more than one beat.
  typedef struct packed {
    logic [2:0]          need;
    logic                straddle;
    logic                begun;
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          tail_m1;
    logic [3:0]          status;
  } short_state_t;

  short_state_t parse;
  short_state_t parse_start;
  short_state_t parse_middle;
  short_state_t parse_end;
  short_state_t low_header;
  short_state_t high_header;
  logic [63:0]  held_record;
  logic [63:0]  record_low;
  logic [63:0]  record_high;
  logic         short_payload;
  logic         low_data;
  logic         high_data;
  logic         low_last;
  logic         high_last;
  logic         low_is_header;
  logic         high_is_header;
  logic         emit_low;
  logic         emit_high;
  logic         short_emit;

  assign record_low  = up_flit[63:0];
  assign record_high = up_flit[127:64];

  assign low_header  = '{need: 3'(record_low[48:47]) + 3'd1, straddle: record_low[47], begun: 1'b0,
                         tag: record_low[55:49], tail_m1: record_low[46:44], status: record_low[43:40]};
  assign high_header = '{need: 3'(record_high[48:47]) + 3'd1, straddle: 1'b0, begun: 1'b0,
                         tag: record_high[55:49], tail_m1: record_high[46:44], status: record_high[43:40]};

  // Walk the low record, then the high one. A beat ends at the last record, and otherwise at a
  // high slot, or at a low slot when straddling.
  assign short_payload = rx_payload && rx_kind == FLIT_REC_CPL;
  assign parse_start   = up_first ? '0 : parse;
  assign low_data      = parse_start.need != 3'd0;
  assign low_last      = parse_start.need == 3'd1;
  assign low_is_header = !low_data && record_low[63:60] == REC_SHORT_CPL;
  assign emit_low      = short_payload && low_data && (low_last || parse_start.straddle);

  always_comb begin
    parse_middle = parse_start;
    if (low_is_header) begin
      parse_middle = low_header;
    end else if (low_data) begin
      parse_middle.need  = parse_start.need - 1'b1;
      parse_middle.begun = parse_start.begun || parse_start.straddle;
    end
  end

  assign high_data      = parse_middle.need != 3'd0;
  assign high_last      = parse_middle.need == 3'd1;
  assign high_is_header = !high_data && record_high[63:60] == REC_SHORT_CPL;
  assign emit_high      = short_payload && high_data && (high_last || !parse_middle.straddle);
  assign short_emit     = emit_low || emit_high;

  always_comb begin
    parse_end = parse_middle;
    if (high_is_header) begin
      parse_end = high_header;
    end else if (high_data) begin
      parse_end.need  = parse_middle.need - 1'b1;
      parse_end.begun = parse_middle.begun || !parse_middle.straddle;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      parse <= '0;
    else if (up_valid)
      parse <= short_payload ? parse_end : parse_start;

  // Keep every high record, because a straddling beat takes it with the next low record
  always_ff @(posedge clk)
    if (up_valid)
      held_record <= record_high;

  // Register each completion beat, then judge its tag
  logic                beat_valid;
  logic [TAG_BITS-1:0] beat_tag;
  logic [TAG_BITS-1:0] next_tag;
  logic [7:0]          beat_tag_low;
  logic [7:0]          beat_tag_high;
  logic [3:0]          beat_status;
  logic [127:0]        beat_data;
  logic                beat_first;
  logic                beat_last;
  logic [4:0]          beat_bytes;
  logic                long_beat;
  // Only the tag, tail, status and begun flag of the emitting state are used
  /* verilator lint_off UNUSEDSIGNAL */
  short_state_t        short_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                short_last;
  logic                short_pair;
  logic                take_held;
  logic                take_high;
  logic                upper_low;
  logic                upper_high;

  assign long_beat    = rx_payload && rx_kind == FLIT_READ_CPL;
  assign short_fields = emit_low ? parse_start : parse_middle;
  assign short_last   = emit_low ? low_last : high_last;
  assign short_pair   = emit_low ? parse_start.straddle : low_data;
  assign take_held    = emit_low && parse_start.straddle;
  assign take_high    = !long_beat && !emit_low && !low_data;
  assign upper_low    = emit_low && parse_start.straddle;
  assign upper_high   = long_beat || (!emit_low && low_data);
  assign next_tag     = long_beat ? rx_tag : short_fields.tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) beat_valid <= 1'b0;
    else        beat_valid <= (long_beat || short_emit) && !cold_read;

  always_ff @(posedge clk) begin
    beat_data[63:0]   <= take_held ? held_record : take_high ? record_high : record_low;
    beat_data[127:64] <= upper_low ? record_low : upper_high ? record_high : 64'h0;
    beat_tag      <= next_tag;
    beat_tag_low  <= 8'b1 << next_tag[2:0];
    beat_tag_high <= 8'b1 << next_tag[5:3];
    if (long_beat) begin
      beat_status <= ST_OK;
      beat_first  <= rx_cpl_first;
      beat_last   <= up_last;
      beat_bytes  <= rx_left >= 10'd16 ? 5'd16 : 5'(rx_left);
    end else begin
      beat_status <= short_fields.status;
      beat_first  <= !short_fields.begun;
      beat_last   <= short_last;
      beat_bytes  <= (short_pair ? 5'd8 : 5'd0) + (short_last ? 5'(short_fields.tail_m1) + 5'd1 : 5'd8);
    end
  end

  // Judge ownership per tag from the registered one-hot groups of the beat tag. Keep beat_tag out
  // of this logic, because a 64-way select on it is ten LUT levels deep ahead of the tag state.
  logic [TAGS-1:0] beat_select;
  logic [TAGS-1:0] beat_hits;
  logic            beat_epoch;
  logic            deliver;

  always_comb
    for (int i = 0; i < TAGS; i++) begin
      beat_select[i] = beat_tag_high[i / 8] && beat_tag_low[i % 8];
      beat_hits[i]   = beat_select[i] && owned[i];
    end

  assign beat_epoch = beat_tag[6] == arrival_epoch;

  // Compare with epoch directly, because arrival_epoch equals it whenever link_lost is low
  assign deliver    = beat_valid && beat_tag[6] == epoch && !link_lost && !cold_read && beat_hits != '0;

  // Completion beats toward the DMA engine, straight from registers. A beat still in the
  // register when the link goes down is presented with link_down, and the DMA engine drops it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cpl_valid <= 1'b0;
    else        cpl_valid <= deliver;

  always_ff @(posedge clk) begin
    cpl_tag    <= beat_tag[5:0];
    cpl_status <= beat_status;
    cpl_data   <= beat_data;
    cpl_first  <= beat_first;
    cpl_last   <= beat_last;
    cpl_bytes  <= beat_bytes;
  end

  // Tags: accepted, numbered, quarantined after a link down. Each tag is compared on its own,
  // which maps to far fewer LUTs than shifted masks.
  logic [TAGS-1:0] accept_mask;
  logic [TAGS-1:0] finish_mask;
  logic [TAGS-1:0] stale_mask;
  logic            beat_closing;

  assign beat_closing = beat_valid && beat_last;

  // Finish and retire each tag from its own state bits, so no tag waits on the others
  always_comb
    for (int i = 0; i < TAGS; i++) begin
      accept_mask[i] = np_offer && read_head.tag == TAG_INDEX_BITS'(i);
      finish_mask[i] = beat_closing && beat_epoch && beat_hits[i];
      stale_mask[i]  = beat_closing && beat_select[i] && !(beat_epoch && owned[i])
                    && quarantine[beat_tag[6]][i];
    end

  // A grant numbers the reads pending in its cycle. They are moved a cycle later from a copy,
  // to keep the grant off the 64-bit tag registers.
  logic            np_granted;
  logic [TAGS-1:0] pending_before;
  logic [TAGS-1:0] granted_tags;
  logic [TAGS-1:0] sent_tags;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) np_granted <= 1'b0;
    else        np_granted <= np_grant && !cold_tags;

  always_ff @(posedge clk)
    pending_before <= pending;

  assign granted_tags = np_granted ? pending_before : '0;
  assign sent_tags    = (numbered | granted_tags) & ~finish_mask;

  // The epoch flips with link_down, so the tags of the closed epoch go to the other quarantine
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending       <= '0;
      numbered      <= '0;
      quarantine[0] <= '0;
      quarantine[1] <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        pending[i]       <= !cold_tags && !link_lost && !finish_mask[i]
                         && ((pending[i] && !granted_tags[i]) || accept_mask[i]);
        numbered[i]      <= !cold_tags && !link_lost && sent_tags[i];
        quarantine[0][i] <= !cold_tags && ((quarantine[0][i] && !stale_mask[i])
                                           || (link_lost && epoch && sent_tags[i]));
        quarantine[1][i] <= !cold_tags && ((quarantine[1][i] && !stale_mask[i])
                                           || (link_lost && !epoch && sent_tags[i]));
      end
    end

  // ---------------------------------------------------------------------------
  // Receive: register records wait here in arrival order

  typedef struct packed {
    flit_t      flit;
    logic       nonposted;
    logic       skip;
    logic [1:0] free;
  } record_entry_t;

  localparam int FIFO_BITS = $clog2(RECORD_FIFO_DEPTH);

  (* ram_style = "block", no_rw_check *)
  record_entry_t          record_fifo [RECORD_FIFO_DEPTH];
  logic [FIFO_BITS:0]     fifo_head;
  logic [FIFO_BITS:0]     head_next;
  logic [FIFO_BITS:0]     head_plus;
  logic [FIFO_BITS:0]     fifo_tail;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic                   fifo_full;
  record_entry_t          fifo_read;
  logic                   read_ready;
  record_entry_t          fifo_front;
  logic                   fifo_ready;
  logic                   register_kind;

  // Memory writes toward the front end are not expected; they pass as empty entries so their
  // posted credit still returns.
  assign register_kind = rx_kind == FLIT_REC_POSTED || rx_kind == FLIT_REC_NONPOSTED
                      || rx_kind == FLIT_MEM_WRITE;
  assign fifo_full     = (fifo_tail - fifo_head) == (FIFO_BITS+1)'(RECORD_FIFO_DEPTH);
  assign fifo_push     = rx_payload && register_kind && !fifo_full && !cold_register;
  assign head_plus     = fifo_head + 1'b1;
  assign head_next     = fifo_pop ? head_plus : fifo_head;

  // Read the front entry a cycle ahead from block RAM. An entry written in the cycle of its
  // read is not seen, so a read counts only once it came after the write.
  always_ff @(posedge clk) begin
    if (fifo_push)
      record_fifo[fifo_tail[FIFO_BITS-1:0]] <= '{flit: up_flit, nonposted: rx_kind == FLIT_REC_NONPOSTED,
                                                 skip: rx_kind == FLIT_MEM_WRITE,
                                                 free: up_last ? 2'd2 : 2'd1};
    fifo_read <= record_fifo[head_next[FIFO_BITS-1:0]];
  end

  // Copy the front into fabric registers, because the block RAM clock-to-output is too slow for
  // the record decode and the pop. The copy is stale for the cycle after a pop.
  always_ff @(posedge clk)
    fifo_front <= fifo_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_ready <= 1'b0;
      fifo_ready <= 1'b0;
    end else begin
      read_ready <= !cold_register && head_next != fifo_tail;
      fifo_ready <= !cold_register && read_ready && !fifo_pop;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else if (cold_register) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      if (fifo_push) fifo_tail <= fifo_tail + 1'b1;
      fifo_head <= head_next;
    end

  // Register engine. Writes are offered back to back and their answers only counted, while a
  // read holds the engine until its answer is in the completion ring. The decoder answers in
  // order, so an answer that arrives with no write owed belongs to the read.
  typedef enum logic [1:0] {
    ENGINE_PICK,
    ENGINE_REQUEST,
    ENGINE_WAIT,
    ENGINE_ANSWER
  } engine_state_e;

  engine_state_e engine;
  logic          half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          record_write;
  logic          record_read;
  logic          offer_open;
  logic          pick;
  logic          stale;
  logic [1:0]    answers_owed;
  logic          write_taken;
  logic          write_answered;
  logic          read_answered;
  logic [7:0]    read_tag;
  logic [31:0]   answer_data;
  logic [3:0]    answer_status;
  logic          answer_done;
  logic          read_finish;

  assign record       = half ? fifo_front.flit[127:64] : fifo_front.flit[63:0];
  assign record_write = !fifo_front.skip && !fifo_front.nonposted && record[63:60] == REC_REG_WRITE;
  assign record_read  = !fifo_front.skip && fifo_front.nonposted && record[63:60] == REC_REG_READ;
  assign answer_done  = stale || cpl_room;

  // Pick the front record once the request register is empty or being taken. A record without
  // an access is passed over in the same way.
  assign offer_open = !reg_req_valid || reg_req_ready;
  assign pick       = engine == ENGINE_PICK && fifo_ready && (offer_open || !(record_write || record_read));

  // Count the write answers still owed
  assign write_taken    = reg_req_valid && reg_req_ready && reg_req.write;
  assign write_answered = reg_rsp_valid && answers_owed != '0;
  assign read_answered  = engine == ENGINE_WAIT && reg_rsp_valid && answers_owed == '0;
  assign read_finish    = (read_answered && stale) || (engine == ENGINE_ANSWER && answer_done);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) answers_owed <= '0;
    else        answers_owed <= answers_owed + 2'(write_taken) - 2'(write_answered);

  // Pop a flit when its second record is picked, so the next front copy is ready two cycles
  // later. A pop in the cycle of cold_register is undone by the pointer clear, and its credit is
  // held back below, so the cold restart only gates registers here.
  assign fifo_pop = pick && half;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      engine        <= ENGINE_PICK;
      half          <= 1'b0;
      reg_req_valid <= 1'b0;
      stale         <= 1'b0;
    end else begin
      if (pick && (record_write || record_read) && !cold_register)
        reg_req_valid <= 1'b1;
      else if (reg_req_ready)
        reg_req_valid <= 1'b0;

      case (engine)
        ENGINE_PICK:
          if (pick && record_read && !cold_register)
            engine <= ENGINE_REQUEST;
        ENGINE_REQUEST:
          if (reg_req_ready)
            engine <= ENGINE_WAIT;
        ENGINE_WAIT:
          if (read_answered)
            engine <= stale ? ENGINE_PICK : ENGINE_ANSWER;
        default:
          if (answer_done)
            engine <= ENGINE_PICK;
      endcase

      // A read in flight at a cold restart finishes, but its answer is dropped. An offered write
      // still executes, as it would have a cycle earlier.
      if (read_finish)
        stale <= 1'b0;
      if (cold_register && engine != ENGINE_PICK && !read_finish)
        stale <= 1'b1;

      if (cold_register)
        half <= 1'b0;
      else if (pick)
        half <= !half;
    end

  // Load the request whenever it may change. Only a picked access raises reg_req_valid.
  always_ff @(posedge clk)
    if (engine == ENGINE_PICK && offer_open) begin
      reg_req.write   <= record_write;
      reg_req.address <= record[55:32];
      reg_req.data    <= record_write ? record[31:0] : '0;
      read_tag        <= record[31:24];
    end

  always_ff @(posedge clk)
    if (read_answered) begin
      answer_data   <= reg_rsp.data;
      answer_status <= reg_rsp.status;
    end

  // An answer pushed with a cold restart is dropped by the ring's abort (cold_read, same cycle)
  assign cpl_push   = engine == ENGINE_ANSWER && !stale && cpl_room;
  assign cpl_record = {REC_REG_CPL, 4'h0, read_tag, 8'h0, 4'h0, answer_status, answer_data};

  // Return credit once both records of a flit have been picked
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) free_valid <= 1'b0;
    else        free_valid <= fifo_pop && !cold_register;

  always_ff @(posedge clk) begin
    free_class <= fifo_front.nonposted ? CLASS_NONPOSTED : CLASS_POSTED;
    free_flits <= 5'(fifo_front.free);
  end

endmodule
