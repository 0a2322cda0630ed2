// DMA write channel

module lnic_dma_write
  import lnic_pkg::*;
#(
  parameter int CLIENTS      = 6,
  parameter int READ_LATENCY = 5,
  localparam int CLIENT_BITS = $clog2(CLIENTS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [CLIENTS-1:0]            req_valid,
  output logic [CLIENTS-1:0]            req_ready,
  input  dma_write_req_t [CLIENTS-1:0]  req,
  output logic [CLIENTS-1:0]            done_valid,
  output dma_done_t                     done,

  output logic                          buf_rd_valid,
  output logic [BUF_ADDR_BITS-1:0]      buf_rd_address,
  input  logic [127:0]                  buf_rd_data,

  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [ADDR_BITS-1:0]          wr_address,
  output logic [9:0]                    wr_length,
  output logic [127:0]                  wr_data,
  output logic                          wr_first,
  output logic                          wr_last
);

  localparam int          DEPTH      = 16;
  localparam int          PTR_BITS   = $clog2(DEPTH);
  localparam logic [10:0] MAX_LENGTH = 11'd1522;

  typedef struct packed {
    logic                   marker;
    logic                   first;
    logic                   last;
    logic                   final_beat;
    logic [ADDR_BITS-1:0]   address;
    logic [8:0]             length;
    logic [CLIENT_BITS-1:0] client;
    logic [7:0]             requester;
    logic [3:0]             status;
  } beat_meta_t;

  // Splitter
  typedef enum logic [1:0] {
    SPLIT_IDLE,
    SPLIT_CHECK,
    SPLIT_PACKET,
    SPLIT_BEATS
  } split_state_e;

  split_state_e             split_state;
  logic [CLIENT_BITS-1:0]   split_client;
  logic [7:0]               split_requester;
  logic [ADDR_BITS-1:0]     split_host;
  logic [10:0]              split_remaining;
  logic [BUF_ADDR_BITS-1:0] split_buffer;
  logic [ADDR_BITS-1:0]     packet_address;
  logic [8:0]               packet_length;
  logic [8:0]               packet_left;
  logic                     packet_first;
  logic                     packet_final;

  // Client arbitration
  logic [CLIENTS-1:0]     grant;
  logic [CLIENT_BITS-1:0] grant_index;
  logic                   accept_open;
  logic                   accept;
  dma_write_req_t         chosen;

  // The grant register is cleared by the reset, so the reset net stays out of this logic
  assign accept_open = split_state == SPLIT_IDLE;
  assign accept      = accept_open && (grant & req_valid) != '0;
  assign req_ready   = accept_open ? grant : '0;
  assign chosen      = req[grant_index];

  // Hold the grant on the next client in turn while it waits. The shared arbiter moves its grant
  // every cycle while nothing is taken, and with accepts an even number of cycles apart it passed
  // over engines 1 and 4 for good. An accept closes the port for at least two cycles, so the
  // grant picked in the accept cycle with the old pointer is never taken.
  logic [CLIENTS-1:0] after_last;
  logic [CLIENTS-1:0] preferred;
  logic [CLIENTS-1:0] candidates;
  logic [CLIENTS-1:0] pick;

  assign preferred  = req_valid & after_last;
  assign candidates = (preferred != '0) ? preferred : req_valid;
  assign pick       = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      after_last <= '1;
      grant      <= '0;
    end else begin
      if (accept)
        after_last <= ~((grant << 1) - 1'b1);
      grant <= pick;
    end

  // Encode the pick with OR trees
  always_ff @(posedge clk)
    for (int k = 0; k < CLIENT_BITS; k++) begin
      logic [CLIENTS-1:0] mask;
      for (int i = 0; i < CLIENTS; i++)
        mask[i] = 1'((i >> k) & 1);
      grant_index[k] <= |(pick & mask);
    end

  // Credits cover the read pipeline and the beat FIFO
  logic [PTR_BITS:0] credits_used;
  logic              credit_ok;
  logic              pop;

  assign credit_ok = credits_used < (PTR_BITS+1)'(DEPTH);

  // Cut the request into packets, one packet header a cycle, then its beats
  logic       request_bad;
  logic       reject;
  logic [8:0] room;
  logic [8:0] new_packet;
  logic [4:0] beat_bytes;
  logic       last_beat;
  logic       issue;

  assign request_bad = split_remaining == '0 || split_remaining > MAX_LENGTH
                     || {1'b0, split_buffer} + 16'(split_remaining) > 16'h8000;
  assign reject      = split_state == SPLIT_CHECK && request_bad && credit_ok;
  assign room        = 9'd256 - 9'(split_host[5:0]);
  assign new_packet  = split_remaining < 11'(room) ? 9'(split_remaining) : room;
  assign last_beat   = packet_left <= 9'd16;
  assign beat_bytes  = last_beat ? 5'(packet_left) : 5'd16;
  assign issue       = split_state == SPLIT_BEATS && credit_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      split_state <= SPLIT_IDLE;
    else if (accept)
      split_state <= SPLIT_CHECK;
    else if (split_state == SPLIT_CHECK && !request_bad)
      split_state <= SPLIT_PACKET;
    else if (reject)
      split_state <= SPLIT_IDLE;
    else if (split_state == SPLIT_PACKET)
      split_state <= SPLIT_BEATS;
    else if (issue && last_beat)
      split_state <= packet_final ? SPLIT_IDLE : SPLIT_PACKET;

  always_ff @(posedge clk)
    if (accept) begin
      split_client    <= grant_index;
      split_requester <= chosen.requester;
      split_host      <= chosen.host_address;
      split_remaining <= chosen.length;
      split_buffer    <= chosen.buffer_address;
    end else if (split_state == SPLIT_PACKET) begin
      packet_address  <= split_host;
      packet_length   <= new_packet;
      packet_left     <= new_packet;
      packet_first    <= 1'b1;
      packet_final    <= split_remaining <= 11'(room);
    end else if (issue) begin
      split_buffer    <= split_buffer + BUF_ADDR_BITS'(beat_bytes);
      packet_left     <= packet_left - 9'(beat_bytes);
      packet_first    <= 1'b0;

      // Step past the packet on its first beat, from the registered length
      if (packet_first) begin
        split_host      <= split_host + ADDR_BITS'(packet_length);
        split_remaining <= split_remaining - 11'(packet_length);
      end
    end

  // Issue stage: one buffer read or one marker
  logic       issue_valid;
  beat_meta_t issue_meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue || reject;

  always_ff @(posedge clk) begin
    issue_meta.marker     <= reject;
    issue_meta.first      <= packet_first;
    issue_meta.last       <= last_beat;
    issue_meta.final_beat <= packet_final && last_beat;
    issue_meta.address    <= packet_address;
    issue_meta.length     <= packet_length;
    issue_meta.client     <= split_client;
    issue_meta.requester  <= split_requester;
    issue_meta.status     <= reject ? ST_BAD_LENGTH : ST_OK;
    buf_rd_address        <= split_buffer;
  end

  assign buf_rd_valid = issue_valid && !issue_meta.marker;

  // Carry the beat description alongside the buffer read
  logic       pipe_valid [1:READ_LATENCY];
  beat_meta_t pipe_meta  [1:READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int i = 1; i <= READ_LATENCY; i++)
        pipe_valid[i] <= 1'b0;
    else begin
      pipe_valid[1] <= issue_valid;
      for (int i = 2; i <= READ_LATENCY; i++)
        pipe_valid[i] <= pipe_valid[i-1];
    end

  always_ff @(posedge clk) begin
    pipe_meta[1] <= issue_meta;
    for (int i = 2; i <= READ_LATENCY; i++)
      pipe_meta[i] <= pipe_meta[i-1];
  end

  // Beat FIFO
  logic [127:0]      fifo_data [DEPTH];
  beat_meta_t        fifo_meta [DEPTH];
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic              fifo_empty;
  beat_meta_t        head_meta;

  always_ff @(posedge clk)
    if (pipe_valid[READ_LATENCY]) begin
      fifo_data[write_ptr[PTR_BITS-1:0]] <= buf_rd_data;
      fifo_meta[write_ptr[PTR_BITS-1:0]] <= pipe_meta[READ_LATENCY];
    end

  assign fifo_empty = write_ptr == read_ptr;
  assign head_meta  = fifo_meta[read_ptr[PTR_BITS-1:0]];

  // Output register toward the transaction layer, loaded straight from the LUT-RAM FIFO. The
  // pointer and credit updates select between values computed ahead, so wr_ready passes
  // through at most two LUTs before a register.
  logic              out_valid;
  beat_meta_t        out_meta;
  logic              out_move;
  logic              head_beat;
  logic              load_beat;
  logic              take_marker;
  logic              sent_final;
  logic [PTR_BITS:0] read_ptr_step;
  logic [PTR_BITS:0] credits_step;

  assign head_beat     = !fifo_empty && !head_meta.marker;
  assign out_move      = !out_valid || wr_ready;
  assign load_beat     = out_move && head_beat;
  assign take_marker   = !fifo_empty && head_meta.marker && !out_valid;
  assign pop           = load_beat || take_marker;
  assign sent_final    = out_valid && wr_ready && out_meta.final_beat;
  assign read_ptr_step = read_ptr + 1'b1;
  assign credits_step  = credits_used + (PTR_BITS+1)'(issue || reject);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      credits_used <= '0;
      out_valid    <= 1'b0;
    end else begin
      if (pipe_valid[READ_LATENCY])
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr_step;
      credits_used <= pop ? credits_step - 1'b1 : credits_step;
      if (out_move)
        out_valid <= head_beat;
    end

  // Zero the bytes past the packet in its last beat. The clear of each byte maps onto the
  // flip-flops' own reset, so the 128 data bits need no gate.
  logic [15:0] head_keep;

  always_comb
    for (int b = 0; b < 16; b++)
      head_keep[b] = !head_meta.last || head_meta.length[3:0] == 4'd0 || 4'(b) < head_meta.length[3:0];

  always_ff @(posedge clk)
    if (out_move) begin
      out_meta <= head_meta;
      for (int b = 0; b < 16; b++)
        wr_data[8*b +: 8] <= head_keep[b] ? fifo_data[read_ptr[PTR_BITS-1:0]][8*b +: 8] : 8'h00;
    end

  assign wr_valid   = out_valid;
  assign wr_address = out_meta.address;
  assign wr_length  = 10'(out_meta.length);
  assign wr_first   = out_meta.first;
  assign wr_last    = out_meta.last;

  logic unused_meta;
  assign unused_meta = &{1'b0, out_meta.marker, out_meta.status};

  // Done once the final beat is taken, or at once for a rejected request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      done_valid <= '0;
    else if (sent_final)
      done_valid <= CLIENTS'(1) << out_meta.client;
    else if (take_marker)
      done_valid <= CLIENTS'(1) << head_meta.client;
    else
      done_valid <= '0;

  always_ff @(posedge clk)
    if (sent_final) begin
      done.requester <= out_meta.requester;
      done.status    <= ST_OK;
    end else if (take_marker) begin
      done.requester <= head_meta.requester;
      done.status    <= head_meta.status;
    end

endmodule
