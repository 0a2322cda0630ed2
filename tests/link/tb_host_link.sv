// Host link against a host-bridge peer

`timescale 1ns / 1ps

module tb_host_link;
  import lnic_pkg::*;

  localparam int LATENCY    = 24;
  localparam int TRAIN_TIME = 300;
  localparam int TAGS       = 64;

  logic clk = 1'b0;
  always #7.143 clk = ~clk;

  logic dut_rst_n;
  logic host_rst_n;

  // Front end under test
  logic                      dut_rx_valid;
  flit_t                     dut_rx_flit;
  logic                      dut_tx_valid;
  logic                      dut_tx_ready;
  flit_t                     dut_tx_flit;
  logic                      dut_training;
  logic                      dut_train_start;
  logic                      dut_phy_up;
  logic                      dut_phy_lost;
  logic                      dut_clock_alive;
  logic                      reg_req_valid;
  logic                      reg_req_ready;
  reg_request_t              reg_req;
  logic                      reg_rsp_valid;
  reg_response_t             reg_rsp;
  logic                      rd_req_valid;
  logic                      rd_req_ready;
  logic [5:0]                rd_req_tag;
  logic [47:0]               rd_req_address;
  logic [7:0]                rd_req_length_m1;
  logic                      cpl_valid;
  logic [5:0]                cpl_tag;
  logic [3:0]                cpl_status;
  logic [127:0]              cpl_data;
  logic                      cpl_first;
  logic                      cpl_last;
  logic [4:0]                cpl_bytes;
  logic                      wr_valid;
  logic                      wr_ready;
  logic [47:0]               wr_address;
  logic [9:0]                wr_length;
  logic [127:0]              wr_data;
  logic                      wr_first;
  logic                      wr_last;
  logic                      sw_valid;
  logic                      sw_ready;
  short_write_t              sw;
  logic                      irq_valid;
  logic                      irq_ready;
  logic [15:0]               irq_vector;
  logic                      link_active;
  logic                      link_down;
  logic                      cold_restart;
  logic                      posted_idle;
  logic [2:0]                link_state;
  logic                      link_epoch;
  logic [31:0]               crc_errors;
  logic [31:0]               replays;
  logic [31:0]               retrains;

  lnic_host_link #(.TRAIN_HOLD(64)) dut (
    .clk(clk), .rst_n(dut_rst_n), .sweep_done(1'b1), .restart_done(1'b1),
    .rx_flit_valid(dut_rx_valid), .rx_flit(dut_rx_flit),
    .tx_flit_valid(dut_tx_valid), .tx_flit_ready(dut_tx_ready), .tx_flit(dut_tx_flit),
    .tx_training(dut_training), .train_start(dut_train_start),
    .phy_up(dut_phy_up), .phy_lost(dut_phy_lost), .rx_clock_alive(dut_clock_alive),
    .reg_req_valid, .reg_req_ready, .reg_req, .reg_rsp_valid, .reg_rsp,
    .rd_req_valid, .rd_req_ready, .rd_req_tag, .rd_req_address, .rd_req_length_m1,
    .cpl_valid, .cpl_tag, .cpl_status, .cpl_data, .cpl_first, .cpl_last, .cpl_bytes,
    .wr_valid, .wr_ready, .wr_address, .wr_length, .wr_data, .wr_first, .wr_last,
    .sw_valid, .sw_ready, .sw, .irq_valid, .irq_ready, .irq_vector,
    .link_active, .link_down, .cold_restart, .restart_drain(), .posted_idle, .link_state, .link_epoch,
    .crc_errors, .replays, .retrains
  );

  // Host-bridge link layer
  logic                      host_rx_valid;
  flit_t                     host_rx_flit;
  logic                      host_tx_valid;
  logic                      host_tx_ready;
  flit_t                     host_tx_flit;
  logic                      host_training;
  logic                      host_train_start;
  logic                      host_phy_up;
  logic                      host_phy_lost;
  logic [2:0]                host_request;
  logic [2:0][3:0]           host_kind;
  logic [2:0][LEN_BITS-1:0]  host_length;
  logic [2:0][4:0]           host_flits;
  logic [2:0][TAG_BITS-1:0]  host_tag;
  logic [2:0][ADDR_BITS-1:0] host_address;
  logic [2:0]                host_grant;
  logic                      host_data_valid;
  logic                      host_data_ready;
  flit_t                     host_data;
  logic                      host_up_valid;
  logic                      host_up_first;
  logic                      host_up_last;
  flit_t                     host_up_flit;
  logic                      host_free_valid;
  traffic_class_e            host_free_class;
  logic [4:0]                host_free_flits;
  logic                      host_active;
  logic                      host_cold;
  logic [2:0]                host_state;

  lnic_link_layer #(
    .TRAIN_HOLD(64), .POSTED_CAPACITY(64), .NONPOSTED_CAPACITY(24),
    .COMPLETION_CAPACITY(40), .UNLIMITED_COMPLETION(1'b0)
  ) host (
    .clk(clk), .rst_n(host_rst_n), .sweep_done(1'b1), .restart_done(1'b1),
    .rx_flit_valid(host_rx_valid), .rx_flit(host_rx_flit),
    .tx_flit_valid(host_tx_valid), .tx_flit_ready(host_tx_ready), .tx_flit(host_tx_flit),
    .tx_training(host_training), .train_start(host_train_start),
    .phy_up(host_phy_up), .phy_lost(host_phy_lost), .rx_clock_alive(1'b1),
    .tx_request(host_request), .tx_kind(host_kind), .tx_length(host_length), .tx_flits(host_flits), .tx_tag(host_tag),
    .tx_address(host_address), .tx_grant(host_grant),
    .tx_data_valid(host_data_valid), .tx_data_ready(host_data_ready), .tx_data(host_data),
    .up_valid(host_up_valid), .up_first(host_up_first), .up_last(host_up_last), .up_flit(host_up_flit),
    .free_valid(host_free_valid), .free_class(host_free_class), .free_flits(host_free_flits),
    .active(host_active), .link_down(), .cold_restart(host_cold), .restart_flush(), .link_state(host_state),
    .link_epoch(), .crc_errors(), .replays(), .retrains()
  );

  // ---------------------------------------------------------------------------
  // Checks and knobs

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 30) $display("tb: FAIL at %0t: %s", $time, text);
  endfunction

  function automatic logic [7:0] memory_byte(input logic [47:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ 8'h5A;
  endfunction

  int  drop_rate = 0;
  int  flip_rate = 0;
  bit  flip_header_fields = 0;
  bit  drop_h2f_control = 0;
  bit  drop_h2f_acks = 0;
  bit  drop_h2f_all_but_status = 0;
  int  drop_f2h_seq [$];
  bit  hold_completions = 0;
  bit  hold_nonposted_credit = 0;
  bit  block_dut_training = 0;
  int  host_colds = 0;

  always @(posedge clk)
    if (host_cold) host_colds++;

  int link_downs = 0;

  always @(posedge clk)
    if (dut_rst_n && link_down) link_downs++;

  // Header flips draw from their own generator, so each round of a test can reseed it
  int unsigned flip_random = 1;

  function automatic int unsigned next_flip_random();
    flip_random ^= flip_random << 13;
    flip_random ^= flip_random >> 17;
    flip_random ^= flip_random << 5;
    return flip_random;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel and physical-layer models

  typedef struct packed {
    logic  valid;
    logic  train;
    flit_t flit;
  } wire_t;

  wire_t to_host [LATENCY];
  wire_t to_dut  [LATENCY];
  int    dut_train_count;
  int    host_train_count;
  int    f2h_sent [int];

  function automatic bit is_header(input flit_t flit);
    return flit[127:124] >= 4'h8 && flit[127:124] <= 4'hC;
  endfunction

  always @(posedge clk) begin
    dut_tx_ready  <= ($urandom % 16) != 0;
    host_tx_ready <= ($urandom % 16) != 0;
  end

  // Front end toward the host; the first sending of a listed sequence number is lost
  int f2h_left;
  bit f2h_drop_mark;

  always @(posedge clk) begin
    wire_t entry;
    entry.valid = dut_training || (dut_tx_valid && dut_tx_ready);
    entry.train = dut_training;
    entry.flit  = dut_tx_flit;
    if (entry.valid && !entry.train) begin
      if (f2h_left > 0) begin
        f2h_left--;
        if (f2h_drop_mark) entry.valid = 1'b0;
      end else if (is_header(entry.flit)) begin
        int seq;
        seq = int'(entry.flit[123:113]);
        f2h_drop_mark = 1'b0;
        foreach (drop_f2h_seq[i])
          if (drop_f2h_seq[i] == seq && !f2h_sent.exists(seq)) f2h_drop_mark = 1'b1;
        f2h_sent[seq] = 1;
        f2h_left = (int'(entry.flit[112:103]) + 15) / 16;
        if (f2h_drop_mark) entry.valid = 1'b0;
      end
      if (entry.valid && drop_rate != 0 && ($urandom % drop_rate) == 0) entry.valid = 1'b0;
      if (entry.valid && flip_rate != 0 && ($urandom % flip_rate) == 0) entry.flit[$urandom % 128] ^= 1'b1;
    end
    to_host[0] <= entry;
    for (int i = 1; i < LATENCY; i++) to_host[i] <= to_host[i-1];
  end

  // Host toward the front end, with header-field flips and control-flit losses
  int h2f_left;
  always @(posedge clk) begin
    wire_t entry;
    entry.valid = host_training || (host_tx_valid && host_tx_ready);
    entry.train = host_training;
    entry.flit  = host_tx_flit;
    if (entry.valid && !entry.train) begin
      if (h2f_left > 0) begin
        h2f_left--;
        if (drop_h2f_all_but_status) entry.valid = 1'b0;
      end else if (is_header(entry.flit)) begin
        h2f_left = (int'(entry.flit[112:103]) + 15) / 16;
        if (drop_h2f_all_but_status) entry.valid = 1'b0;
        // Flip one header bit in a quarter of the packets. Half of the flips hit the type or
        // length, which frame the packet, because the packet CRC covers every other field too.
        if (flip_header_fields && next_flip_random() % 4 == 0) begin
          int unsigned pick;
          pick = next_flip_random();
          case (pick % 4)
            0:       entry.flit[124 + (pick >> 2) % 4] ^= 1'b1;
            1:       entry.flit[103 + (pick >> 2) % 10] ^= 1'b1;
            2:       entry.flit[96 + (pick >> 2) % 7] ^= 1'b1;
            default: entry.flit[16 + (pick >> 2) % 112] ^= 1'b1;
          endcase
        end
      end else begin
        logic [3:0] kind;
        kind = entry.flit[127:124];
        if (drop_h2f_all_but_status && kind != FLIT_STATUS) entry.valid = 1'b0;
        if (drop_h2f_acks && kind == FLIT_ACK) entry.valid = 1'b0;
      end
      if (entry.valid && drop_rate != 0 && ($urandom % drop_rate) == 0) entry.valid = 1'b0;
      if (entry.valid && flip_rate != 0 && ($urandom % flip_rate) == 0) entry.flit[$urandom % 128] ^= 1'b1;
    end
    to_dut[0] <= entry;
    for (int i = 1; i < LATENCY; i++) to_dut[i] <= to_dut[i-1];
  end

  // Receive lanes train on the far end's training, then pass data flits
  always @(posedge clk) begin
    wire_t arriving;
    arriving     = to_dut[LATENCY-1];
    dut_rx_valid <= 1'b0;
    dut_rx_flit  <= arriving.flit;
    if (!dut_rst_n || dut_train_start) begin
      dut_phy_up      <= 1'b0;
      dut_train_count <= 0;
    end else if (!dut_phy_up) begin
      if (arriving.valid && arriving.train && !block_dut_training) begin
        dut_train_count <= dut_train_count + 1;
        if (dut_train_count >= TRAIN_TIME) dut_phy_up <= 1'b1;
      end else if (arriving.valid) begin
        dut_train_count <= 0;
      end
    end else begin
      dut_rx_valid <= arriving.valid && !arriving.train && dut_clock_alive;
    end
  end

  always @(posedge clk) begin
    wire_t arriving;
    arriving      = to_host[LATENCY-1];
    host_rx_valid <= 1'b0;
    host_rx_flit  <= arriving.flit;
    if (!host_rst_n || host_train_start) begin
      host_phy_up      <= 1'b0;
      host_train_count <= 0;
    end else if (!host_phy_up) begin
      if (arriving.valid && arriving.train) begin
        host_train_count <= host_train_count + 1;
        if (host_train_count >= TRAIN_TIME) host_phy_up <= 1'b1;
      end else if (arriving.valid) begin
        host_train_count <= 0;
      end
    end else begin
      host_rx_valid <= arriving.valid && !arriving.train;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus: a register file answering after a short random delay

  logic [31:0] registers [int];
  int          reg_writes_done [$];
  int          reg_delay;
  bit          reg_busy;

  assign reg_req_ready = !reg_busy && dut_rst_n;

  always @(posedge clk) begin
    reg_rsp_valid <= 1'b0;
    if (!dut_rst_n) begin
      reg_busy <= 1'b0;
    end else if (reg_req_valid && reg_req_ready) begin
      reg_busy  <= 1'b1;
      reg_delay <= 1 + $urandom % 6;
      if (reg_req.write) begin
        registers[int'(reg_req.address)] = reg_req.data;
        reg_writes_done.push_back(int'(reg_req.data));
        reg_rsp <= '{data: '0, status: ST_OK};
      end else begin
        reg_rsp <= '{data: registers.exists(int'(reg_req.address)) ? registers[int'(reg_req.address)]
                                                                   : ~32'(reg_req.address),
                     status: ST_OK};
      end
    end else if (reg_busy) begin
      reg_delay <= reg_delay - 1;
      if (reg_delay == 1) begin
        reg_busy      <= 1'b0;
        reg_rsp_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DMA read requester: tags, expected data, errors at link down

  typedef enum int { TAG_FREE, TAG_WAITING, TAG_BUSY } tag_state_e;

  tag_state_e  tag_state  [TAGS];
  logic [47:0] tag_address [TAGS];
  int          tag_length  [TAGS];
  int          tag_received [TAGS];
  int          reads_done = 0;
  int          reads_errored = 0;
  int          reads_failed = 0;
  int          read_budget = 0;
  int          small_reads = 2;
  logic [3:0]  tag_expect  [TAGS];
  int          forced_tag = -1;
  bit          read_offered;
  int          read_offer_tag;

  assign rd_req_valid = read_offered;

  always @(posedge clk) begin
    if (!dut_rst_n) begin
      read_offered <= 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t]  = TAG_FREE;
        tag_expect[t] = ST_OK;
      end
    end else begin
      if (read_offered && rd_req_ready) begin
        tag_state[read_offer_tag] = TAG_BUSY;
        read_offered <= 1'b0;
      end

      // Every outstanding read completes with an error at link down; its tag is free at once
      if (link_down)
        for (int t = 0; t < TAGS; t++)
          if (tag_state[t] == TAG_BUSY) begin
            tag_state[t]  = TAG_FREE;
            tag_expect[t] = ST_OK;
            reads_errored++;
          end

      if (!read_offered && read_budget > 0 && link_active) begin
        int t;
        t = forced_tag >= 0 ? forced_tag : int'($urandom % TAGS);
        if (tag_state[t] == TAG_FREE) begin
          int length;
          length = ($urandom % 6 < small_reads) ? 1 + $urandom % 32 : 1 + $urandom % 256;
          tag_state[t]    = TAG_WAITING;
          tag_address[t]  = {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
          tag_length[t]   = length;
          tag_received[t] = 0;
          read_offer_tag  <= t;
          read_offered    <= 1'b1;
          rd_req_tag       <= 6'(t);
          rd_req_address   <= tag_address[t];
          rd_req_length_m1 <= 8'(length - 1);
          read_budget--;
          forced_tag = -1;
        end
      end

      // A beat presented with link_down belongs to the closed epoch and is dropped by the DMA engine
      if (cpl_valid && !link_down) begin
        int t;
        t = int'(cpl_tag);
        if (tag_state[t] != TAG_BUSY) begin
          fail($sformatf("completion beat for tag %0d with no read", t));
        end else begin
          if (cpl_first != (tag_received[t] == 0)) fail($sformatf("tag %0d first flag wrong", t));
          if (cpl_status != tag_expect[t]) fail($sformatf("tag %0d status %0d, expected %0d", t, cpl_status, tag_expect[t]));
          if (cpl_bytes == 0 || cpl_bytes > 16) fail($sformatf("tag %0d beat of %0d bytes", t, cpl_bytes));
          for (int b = 0; b < 16; b++)
            if (b < int'(cpl_bytes) && tag_expect[t] == ST_OK
                && cpl_data[8*b +: 8] != memory_byte(tag_address[t] + 48'(tag_received[t] + b)))
              fail($sformatf("tag %0d byte %0d wrong", t, tag_received[t] + b));
          tag_received[t] += int'(cpl_bytes);
          if (cpl_last) begin
            if (tag_expect[t] != ST_OK) reads_failed++;
            else if (tag_received[t] != tag_length[t])
              fail($sformatf("tag %0d got %0d of %0d bytes", t, tag_received[t], tag_length[t]));
            tag_state[t]  = TAG_FREE;
            tag_expect[t] = ST_OK;
            reads_done++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Posted writes: memory writes, short writes and interrupts, checked in acceptance order

  typedef struct {
    int          kind;
    logic [47:0] address;
    int          length;
    logic [7:0]  data [$];
  } posted_t;

  posted_t posted_expected [$];
  int      posted_received = 0;
  int      write_budget = 0;
  int      short_budget = 0;
  int      irq_budget = 0;
  int      write_beat;
  int      write_beats;
  bit      writing;
  logic [7:0] write_bytes [$];

  function automatic logic [7:0] write_byte_value(input int seed, input int index);
    return 8'(seed * 37 + index * 11 + 3);
  endfunction

  always @(posedge clk) begin
    if (!dut_rst_n) begin
      wr_valid  <= 1'b0;
      sw_valid  <= 1'b0;
      irq_valid <= 1'b0;
      writing   <= 1'b0;
    end else begin
      // Memory writes, one beat a cycle with gaps
      if (wr_valid && wr_ready) begin
        if (write_beat == 0) begin
          posted_t entry;
          entry.kind    = 0;
          entry.address = wr_address;
          entry.length  = int'(wr_length);
          entry.data    = write_bytes;
          posted_expected.push_back(entry);
        end
        wr_valid <= 1'b0;
        if (wr_last) writing <= 1'b0;
        write_beat <= write_beat + 1;
      end
      if (!writing && write_budget > 0 && !wr_valid) begin
        int length;
        length       = 1 + $urandom % 256;
        writing      <= 1'b1;
        write_beat   <= 0;
        write_beats  <= (length + 15) / 16;
        wr_address   <= {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
        wr_length    <= 10'(length);
        write_bytes.delete();
        for (int i = 0; i < length; i++) write_bytes.push_back(8'($urandom));
        write_budget--;
      end else if (writing && (!wr_valid || wr_ready) && !(wr_valid && wr_ready && wr_last)
                   && ($urandom % 4) != 0) begin
        int beat;
        beat = (wr_valid && wr_ready) ? write_beat + 1 : write_beat;
        wr_valid <= 1'b1;
        wr_first <= beat == 0;
        wr_last  <= beat == write_beats - 1;
        for (int b = 0; b < 16; b++)
          wr_data[8*b +: 8] <= 16 * beat + b < int'(wr_length) ? write_bytes[16 * beat + b] : 8'h00;
      end

      // Short writes
      if (sw_valid && sw_ready) begin
        posted_t entry;
        entry.kind    = 1;
        entry.address = sw.host_address;
        entry.length  = int'(sw.length);
        entry.data.delete();
        for (int b = 0; b < int'(sw.length); b++) entry.data.push_back(sw.data[8*b +: 8]);
        posted_expected.push_back(entry);
        sw_valid <= 1'b0;
      end else if (!sw_valid && short_budget > 0 && ($urandom % 3) == 0) begin
        sw_valid        <= 1'b1;
        sw.host_address <= {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
        sw.length       <= 5'(1 + $urandom % 16);
        sw.data         <= {$urandom, $urandom, $urandom, $urandom};
        short_budget--;
      end

      // Interrupts
      if (irq_valid && irq_ready) begin
        posted_t entry;
        entry.kind    = 2;
        entry.address = 48'(irq_vector);
        entry.length  = 0;
        entry.data.delete();
        posted_expected.push_back(entry);
        irq_valid <= 1'b0;
      end else if (!irq_valid && irq_budget > 0 && ($urandom % 5) == 0) begin
        irq_valid  <= 1'b1;
        irq_vector <= 16'($urandom);
        irq_budget--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Host bridge: unpack packets, answer reads, send register accesses

  class packet_c;
    logic [3:0]  kind;
    int          length;
    logic [6:0]  tag;
    logic [47:0] address;
    flit_t       flits [$];
  endclass

  packet_c host_posted_queue [$];
  packet_c host_nonposted_queue [$];
  packet_c host_completion_queue [$];

  function automatic int host_queue_size(input int traffic);
    case (traffic)
      0:       return host_posted_queue.size();
      1:       return host_nonposted_queue.size();
      default: return host_completion_queue.size();
    endcase
  endfunction

  function automatic packet_c host_queue_head(input int traffic);
    case (traffic)
      0:       return host_posted_queue[0];
      1:       return host_nonposted_queue[0];
      default: return host_completion_queue[0];
    endcase
  endfunction

  function automatic packet_c host_queue_pop(input int traffic);
    case (traffic)
      0:       return host_posted_queue.pop_front();
      1:       return host_nonposted_queue.pop_front();
      default: return host_completion_queue.pop_front();
    endcase
  endfunction
  int      register_expected [$];
  int      register_reads_left = 0;
  int      host_reads_seen [int];
  int      host_completions_sent = 0;
  int      writes_delivered = 0;

  typedef struct {
    int          due;
    logic [6:0]  tag;
    int          length;
    logic [47:0] address;
  } host_read_t;

  host_read_t host_reads [$];
  int         cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check_posted(input int kind, input logic [47:0] address, input logic [7:0] data [$]);
    posted_t head;
    if (posted_expected.size() == 0) begin
      fail($sformatf("host received posted write kind %0d with none expected", kind));
      return;
    end
    head = posted_expected.pop_front();
    posted_received++;
    if (head.kind != kind || head.address != address)
      fail($sformatf("posted order: got kind %0d at %h, expected kind %0d at %h", kind, address, head.kind, head.address));
    else if (kind != 2 && head.data != data) begin
      fail($sformatf("posted data differs for kind %0d at %h", kind, address));
      $display("tb:   expected %p", head.data);
      $display("tb:   received %p", data);
    end
  endfunction

  // Note how many posted items the front end had accepted when each register read answer was
  // formed. Sample at the falling edge, so items accepted in the cycle of the answer do not count.
  int answer_marks [$];

  always @(negedge clk)
    if (!dut_rst_n || cold_restart) answer_marks.delete();
    else if (dut.transaction.cpl_push) answer_marks.push_back(posted_received + posted_expected.size());

  flit_t rx_header;
  flit_t rx_payload [$];
  int    np_owed;
  int    p_owed;
  int    c_owed;

  always @(posedge clk) begin
    if (!host_rst_n) begin
      rx_payload.delete();
    end else if (host_up_valid) begin
      if (host_up_first) begin
        rx_header = host_up_flit;
        rx_payload.delete();
      end else begin
        rx_payload.push_back(host_up_flit);
      end
      if (host_up_last) begin
        logic [3:0]  kind;
        int          length;
        logic [7:0]  bytes [$];
        logic [63:0] records [$];
        kind   = rx_header[127:124];
        length = int'(rx_header[112:103]);
        bytes.delete();
        records.delete();
        for (int i = 0; i < length; i++) bytes.push_back(rx_payload[i / 16][8 * (i % 16) +: 8]);
        for (int i = 0; i < length / 8; i++) records.push_back(rx_payload[i / 2][64 * (i % 2) +: 64]);
        for (int i = length; i < 16 * rx_payload.size(); i++)
          if (rx_payload[i / 16][8 * (i % 16) +: 8] != 8'h00)
            fail($sformatf("host: packet type %h of %0d bytes has byte %0d set in its last flit", kind, length, i));
        case (kind)
          FLIT_MEM_WRITE: begin
            check_posted(0, rx_header[95:48], bytes);
            writes_delivered++;
            p_owed += rx_payload.size() + 1;
          end
          FLIT_REC_POSTED: begin
            p_owed += rx_payload.size() + 1;
            for (int i = 0; i < records.size(); i++) begin
              logic [3:0] record_kind;
              record_kind = records[i][63:60];
              if (record_kind == REC_WRITE_ADDR) begin
                logic [7:0] data [$];
                int         count;
                count = int'(records[i][51:48]) + 1;
                data.delete();
                for (int b = 0; b < count; b++) data.push_back(records[i + 1 + b / 8][8 * (b % 8) +: 8]);
                check_posted(1, records[i][47:0], data);
                i += (count + 7) / 8;
              end else if (record_kind == REC_INTERRUPT) begin
                logic [7:0] none [$];
                none.delete();
                check_posted(2, 48'(records[i][15:0]), none);
              end else if (record_kind != REC_NULL) begin
                fail($sformatf("host: record kind %h in a posted packet", record_kind));
              end
            end
          end
          FLIT_REC_NONPOSTED: begin
            np_owed += rx_payload.size() + 1;
            foreach (records[i]) begin
              if (records[i][63] == 1'b0) begin
                host_read_t read;
                read.tag     = records[i][62:56];
                read.length  = int'(records[i][55:48]) + 1;
                read.address = records[i][47:0];
                read.due     = cycle + 40 + $urandom % 200;
                host_reads.push_back(read);
                host_reads_seen[int'(read.tag)] = 1;
                host_reads_count++;
              end else if (records[i][63:60] != REC_NULL) begin
                fail($sformatf("host: unexpected record %h in a non-posted packet", records[i]));
              end
            end
          end
          FLIT_REC_CPL: begin
            c_owed += rx_payload.size() + 1;
            foreach (records[i])
              if (records[i][63:60] == REC_REG_CPL) begin
                if (register_expected.size() == 0) fail("host: register completion with no read");
                else begin
                  int want;
                  want = register_expected.pop_front();
                  if (answer_marks.size() == 0)
                    fail("host: register completion that the front end never formed");
                  else if (posted_received < answer_marks[0])
                    fail($sformatf("host: register read answer passed posted writes (%0d of %0d received)",
                                   posted_received, answer_marks[0]));
                  if (answer_marks.size() != 0) void'(answer_marks.pop_front());
                  if (records[i][31:0] != 32'(want) || records[i][39:32] != 8'(ST_OK))
                    fail($sformatf("host: register read returned %h, expected %h", records[i][31:0], want));
                end
              end else if (records[i][63:60] != REC_NULL) begin
                fail("host: unexpected record in a completion packet");
              end
          end
          default: fail($sformatf("host received packet type %h", kind));
        endcase
      end
    end
  end

  // Host credit returns
  always @(posedge clk) begin
    host_free_valid <= 1'b0;
    if (!host_rst_n) begin
      np_owed = 0;
      p_owed  = 0;
      c_owed  = 0;
    end else if (c_owed > 0) begin
      host_free_valid <= 1'b1;
      host_free_class <= CLASS_COMPLETION;
      host_free_flits <= 5'(c_owed > 31 ? 31 : c_owed);
      c_owed -= c_owed > 31 ? 31 : c_owed;
    end else if (p_owed > 0) begin
      host_free_valid <= 1'b1;
      host_free_class <= CLASS_POSTED;
      host_free_flits <= 5'(p_owed > 31 ? 31 : p_owed);
      p_owed -= p_owed > 31 ? 31 : p_owed;
    end else if (np_owed > 0 && !hold_nonposted_credit) begin
      host_free_valid <= 1'b1;
      host_free_class <= CLASS_NONPOSTED;
      host_free_flits <= 5'(np_owed > 31 ? 31 : np_owed);
      np_owed -= np_owed > 31 ? 31 : np_owed;
    end
  end

  // Answer reads: long completions as packets, reads of up to 32 bytes mostly as short
  // completions, several to a record packet. Some short completions carry an error status, of
  // the read's length or of any other.
  int error_answers = 0;
  int short_sent    = 0;
  int short_packed  = 0;
  int short_errors  = 0;

  function automatic void add_short_completion(ref logic [63:0] records [$], input host_read_t read);
    int         length;
    logic [3:0] status;
    status = ST_OK;
    length = read.length;
    if (int'($urandom % 100) < error_answers) begin
      status = 4'(1 + $urandom % 15);
      length = ($urandom % 2) ? 1 : 1 + $urandom % 32;
      tag_expect[read.tag[5:0]] = status;
      short_errors++;
    end
    records.push_back({4'hC, 4'h0, read.tag, 5'(length - 1), status, 40'h0});
    for (int r = 0; r < (length + 7) / 8; r++) begin
      logic [63:0] data;
      for (int b = 0; b < 8; b++)
        data[8 * b +: 8] = 8 * r + b < length ? memory_byte(read.address + 48'(8 * r + b)) : 8'h00;
      records.push_back(data);
    end
    short_sent++;
    host_completions_sent++;
  endfunction

  always @(posedge clk) begin
    if (!host_rst_n) begin
      host_reads.delete();
      host_posted_queue.delete();
      host_nonposted_queue.delete();
      host_completion_queue.delete();
    end else if (!hold_completions && host_reads.size() > 0 && host_reads[0].due <= cycle) begin
      host_read_t read;
      packet_c    packet;
      read   = host_reads.pop_front();
      packet = new();
      packet.tag     = '0;
      packet.address = '0;
      if (read.length > 32 || $urandom % 4 == 0) begin
        packet.kind    = FLIT_READ_CPL;
        packet.length  = read.length;
        packet.tag     = read.tag;
        packet.address = read.address;
        for (int f = 0; f < (read.length + 15) / 16; f++) begin
          flit_t flit;
          for (int b = 0; b < 16; b++)
            flit[8*b +: 8] = 16 * f + b < read.length ? memory_byte(read.address + 48'(16 * f + b)) : 8'h00;
          packet.flits.push_back(flit);
        end
        host_completions_sent++;
      end else begin
        logic [63:0] records [$];
        records.delete();
        add_short_completion(records, read);

        // Pack the short reads that are also due behind it, up to 16 records
        while (host_reads.size() > 0 && host_reads[0].due <= cycle && host_reads[0].length <= 32
               && records.size() + 5 <= 16 && $urandom % 4 != 0) begin
          read = host_reads.pop_front();
          add_short_completion(records, read);
          short_packed++;
        end

        if (records.size() % 2 == 1) records.push_back({4'hF, 60'h0});
        packet.kind   = FLIT_REC_CPL;
        packet.length = 8 * records.size();
        for (int f = 0; f < records.size() / 2; f++)
          packet.flits.push_back({records[2 * f + 1], records[2 * f]});
      end
      host_completion_queue.push_back(packet);
    end
  end

  task automatic host_register_write(input logic [23:0] address, input logic [31:0] data);
    packet_c packet;
    packet         = new();
    packet.kind    = FLIT_REC_POSTED;
    packet.length  = 16;
    packet.tag     = '0;
    packet.address = '0;
    packet.flits.push_back({{4'hF, 60'h0}, {4'h8, 4'h0, address, data}});
    host_posted_queue.push_back(packet);
  endtask

  task automatic host_register_read(input logic [23:0] address, input int expected_value);
    packet_c packet;
    packet         = new();
    packet.kind    = FLIT_REC_NONPOSTED;
    packet.length  = 16;
    packet.tag     = '0;
    packet.address = '0;
    packet.flits.push_back({{4'hF, 60'h0}, {4'h9, 4'h0, address, 8'h33, 24'h0}});
    host_nonposted_queue.push_back(packet);
    register_expected.push_back(expected_value);
  endtask

  // Host link-layer intake; the request fields are registered copies of each queue head
  packet_c host_sending;
  int      host_index;
  bit      host_streaming;


  always @(posedge clk) begin
    if (!host_rst_n || host_cold) begin
      host_sending   = null;
      host_streaming = 1'b0;
    end else if (host_grant != 3'b000) begin
      int c;
      c = host_grant[0] ? 0 : host_grant[1] ? 1 : 2;
      host_sending   = host_queue_pop(c);
      host_index     = 0;
      host_streaming = 1'b1;
    end else if (host_streaming && host_data_ready) begin
      host_index++;
      if (host_index == host_sending.flits.size()) begin
        host_sending   = null;
        host_streaming = 1'b0;
      end
    end
    host_data_valid <= host_streaming;
    if (host_sending != null) host_data <= host_sending.flits[host_index];
    for (int c = 0; c < 3; c++) begin
      // The host driver expects a register read to see its earlier writes, so a read waits for them
      host_request[c] <= host_queue_size(c) > 0 && !host_streaming && host_grant == 3'b000
                      && !(c == CLASS_NONPOSTED && host_queue_size(CLASS_POSTED) > 0);
      if (host_queue_size(c) > 0) begin
        packet_c head;
        head = host_queue_head(c);
        host_kind[c]    <= head.kind;
        host_length[c]  <= 10'(head.length);
        host_flits[c]   <= 5'((head.length + 15) / 16 + 1);
        host_tag[c]     <= head.tag;
        host_address[c] <= head.address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_active(input string phase, input int limit);
    int waited;
    waited = 0;
    while (!(link_active && host_active) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(link_active && host_active)) fail($sformatf("%s: link not active after %0d cycles", phase, limit));
  endtask

  function automatic bit any_busy();
    for (int t = 0; t < TAGS; t++) if (tag_state[t] == TAG_BUSY) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit quiet();
    if (read_budget > 0 || read_offered || write_budget > 0 || writing || wr_valid) return 1'b0;
    if (short_budget > 0 || sw_valid || irq_budget > 0 || irq_valid) return 1'b0;
    if (posted_expected.size() > 0 || register_expected.size() > 0) return 1'b0;
    for (int t = 0; t < TAGS; t++) if (tag_state[t] != TAG_FREE) return 1'b0;
    for (int c = 0; c < 3; c++) if (host_queue_size(c) > 0) return 1'b0;
    // A drained link holds no quarantined tag, as in the protocol model
    if (dut.transaction.quarantine[0] != '0 || dut.transaction.quarantine[1] != '0) return 1'b0;
    return link_active && host_active && host_reads.size() == 0;
  endfunction

  task automatic drain(input string phase, input int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("%s: did not drain in %0d cycles (reads %0d, posted left %0d, registers left %0d)",
                     phase, limit, read_budget, posted_expected.size(), register_expected.size()));
      for (int t = 0; t < TAGS; t++)
        if (tag_state[t] != TAG_FREE) $display("tb:   tag %0d state %0d", t, tag_state[t]);
      $display("tb:   quarantine %h %h", dut.transaction.quarantine[0], dut.transaction.quarantine[1]);
    end else begin
      $display("tb: %s drained after %0d cycles", phase, waited);
    end
  endtask

  int register_serial = 0;

  task automatic register_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      logic [23:0] address;
      logic [31:0] data;
      register_serial++;
      address = 24'(register_serial) << 2;
      data    = $urandom;
      host_register_write(address, data);
      if ($urandom % 2) host_register_read(address, int'(data));
      cycles($urandom % 20);
    end
  endtask

  task automatic pulse_link_down();
    dut_clock_alive = 1'b0;
    cycles(50);
    dut_clock_alive = 1'b1;
  endtask

  task automatic pulse_retrain_dut();
    dut_phy_lost = 1'b1;
    cycles(1);
    dut_phy_lost = 1'b0;
  endtask

  // Wait until the given flag-returning condition holds
  `define WAIT_UNTIL(condition, limit, text) \
    begin \
      int waited_cycles; \
      waited_cycles = 0; \
      while (!(condition) && waited_cycles < (limit)) begin @(posedge clk); waited_cycles++; end \
      if (!(condition)) fail(text); \
    end

  // ---------------------------------------------------------------------------
  // Counterexample event files

  int last_tag_errors;
  bit ack_lost_case;
  int status_lines;
  bit quarantine_probe;
  int host_reads_count = 0;

  task automatic run_case(input string path);
    int    file;
    string line;
    int    value;
    int    number;
    int    reads_before;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    // An ack that the case loses must be lost before it can be sent, so the loss starts with the write
    ack_lost_case = 1'b0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() >= 12 && line.substr(0, 11) == "hold h2f ack") ack_lost_case = 1'b1;
    end
    $fclose(file);
    file = $fopen(path, "r");
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      $display("tb: event '%s'", line);

      if (line == "link up cold" || line == "link up warm") begin
        block_dut_training = 1'b0;
        wait_active(line, 80000);
      end else if (line == "power up fpga cold") begin
        // The front end restarts alone, so its next status is cold while the host stays warm
        dut_rst_n = 1'b0;
        cycles(3);
        dut_rst_n = 1'b1;
        host_colds   = 0;
        status_lines = 0;
      end else if (line == "link status fpga cold, host warm") begin
        status_lines++;
        if (status_lines == 1) begin
          // The acks and credit updates of this exchange are lost, so the front end stays in status
          drop_h2f_all_but_status = 1'b1;
          `WAIT_UNTIL(dut.link.got_status && host_active, 80000, "host did not take the cold status")
        end else begin
          drop_h2f_all_but_status = 1'b0;
          wait_active(line, 80000);
        end
      end else if (line == "drop h2f ack" || line == "drop h2f credit") begin
        if (!drop_h2f_all_but_status) fail("acks can only be lost during the status exchange here");
      end else if (line == "expect host active") begin
        `WAIT_UNTIL(host_active, 80000, "host not active")
      end else if ($sscanf(line, "host register write seq=%d", number) == 1) begin
        host_register_write(24'h000040, 32'hDEAD_0001);
        cycles(200);
      end else if (line == "retrain fpga") begin
        if (drop_h2f_acks && dut.link.transmitter.oldest == dut.link.transmitter.next_seq)
          fail("case set-up: the write was acknowledged before the retrain");
        pulse_retrain_dut();
        cycles(100);
        drop_h2f_all_but_status = 1'b0;
      end else if (line == "retrain host") begin
        host_phy_lost = 1'b1;
        cycles(1);
        host_phy_lost = 1'b0;
      end else if ($sscanf(line, "expect host cold restart event count=%d", number) == 1) begin
        wait_active(line, 80000);
        if (host_colds != number) fail($sformatf("host saw %0d cold restarts, expected %0d", host_colds, number));
      end else if (line == "expect fpga no register write from before the second cold restart") begin
        cycles(2000);
        foreach (reg_writes_done[i])
          if (reg_writes_done[i] == int'(32'hDEAD_0001)) fail("register write from before the cold restart executed");
      end else if ($sscanf(line, "host grant posted=%d nonposted=%d", value, number) == 2) begin
        hold_nonposted_credit = number == 0;
        if (number == 0) begin
          // Use up the front end's non-posted credit with reads the host keeps
          hold_completions = 1'b1;
          for (int i = 0; i < 24 && !(dut.transaction.np_request && !dut.link.transmitter.credit_ok[1]); i++) begin
            forced_tag  = 32 + i;
            read_budget = 1;
            `WAIT_UNTIL(!read_offered && read_budget == 0, 2000, "filler read not accepted")
            cycles(150);
          end
          if (!(dut.transaction.np_request && !dut.link.transmitter.credit_ok[1]))
            fail("non-posted credit not used up");
        end
      end else if ($sscanf(line, "host grant nonposted=%d", number) == 1) begin
        hold_nonposted_credit = 1'b0;
        hold_completions      = 1'b0;
      end else if ($sscanf(line, "host grant posted=%d", number) == 1) begin
        hold_nonposted_credit = 1'b0;
      end else if ($sscanf(line, "fpga write seq=%d", number) == 1) begin
        if (ack_lost_case) drop_h2f_acks = 1'b1;
        write_budget = 1;
        `WAIT_UNTIL(write_budget == 0 && !writing, 5000, "memory write not accepted")
      end else if ($sscanf(line, "fpga read tag=%d epoch=%d", number, value) == 2) begin
        if (int'(link_epoch) != value) fail($sformatf("epoch is %0d, case expects %0d", link_epoch, value));
        reads_before = reads_done;
        forced_tag   = number;
        read_budget  = 1;
        `WAIT_UNTIL(!read_offered && read_budget == 0, 2000, "read not accepted")
      end else if ($sscanf(line, "expect host deliver read tag=%d epoch=%d", number, value) == 2) begin
        `WAIT_UNTIL(host_reads_seen.exists(value * 64 + number), 5000, $sformatf("host never saw read tag %0d epoch %0d", number, value))
      end else if ($sscanf(line, "expect fpga send read tag=%d epoch=%d", number, value) == 2) begin
        `WAIT_UNTIL(host_reads_seen.exists(value * 64 + number), 5000, $sformatf("read tag %0d epoch %0d never sent", number, value))
      end else if (line == "hold h2f completions") begin
        hold_completions = 1'b1;
      end else if (line == "release h2f completions") begin
        if (quarantine_probe) begin
          // The read of the old epoch is still quarantined, so its tag may wait in the read
          // intake but must not be sent
          int sent_before;
          sent_before = host_reads_count;
          forced_tag  = 0;
          read_budget = 1;
          cycles(3000);
          if (host_reads_count != sent_before) fail("quarantined tag sent for a new read");
        end
        hold_completions = 1'b0;
      end else if (line == "hold h2f ack") begin
        drop_h2f_acks = 1'b1;
      end else if (line == "link down fpga") begin
        last_tag_errors = reads_errored;
        pulse_link_down();
      end else if (line == "link down fpga before status") begin
        // Keep the receive lanes from training until the retrain timeout takes the link down again
        block_dut_training = 1'b1;
        number = int'(link_epoch);
        `WAIT_UNTIL(int'(link_epoch) != number, 80000, "no second link down")
        block_dut_training = 1'b0;
        quarantine_probe   = 1'b1;
      end else if ($sscanf(line, "expect fpga read error tag=%d epoch=%d", number, value) == 2) begin
        cycles(10);
        if (reads_errored == last_tag_errors) fail("no read completed with an error at link down");
      end else if ($sscanf(line, "expect host send completion tag=%d epoch=%d", number, value) == 2) begin
        `WAIT_UNTIL(host_completions_sent > 0, 5000, "host sent no completion")
      end else if ($sscanf(line, "expect fpga drop completion tag=%d epoch=%d", number, value) == 2) begin
        cycles(2000);
      end else if ($sscanf(line, "expect fpga tag free tag=%d epoch=%d", number, value) == 2) begin
        `WAIT_UNTIL(!read_offered && read_budget == 0 && tag_state[number] == TAG_FREE, 5000,
                    "tag not freed after the stale completion")
      end else if ($sscanf(line, "drop f2h seq=%d", number) == 1) begin
        drop_f2h_seq.push_back(number);
      end else if ($sscanf(line, "idle %d", number) == 1) begin
        cycles(number);
      end else if ($sscanf(line, "expect fpga replay seq=%d", number) == 1) begin
        if (replays == 0) fail("no replay");
      end else if ($sscanf(line, "expect host deliver write seq=%d", number) == 1) begin
        `WAIT_UNTIL(writes_delivered > 0, 5000, "write not delivered")
      end else if (line == "expect fpga drop replay seq=0") begin
        cycles(2000);
      end else if ($sscanf(line, "expect host deliver write count=%d", number) == 1) begin
        // The acks stay lost until here, so only the status exchange can free the delivered write
        cycles(2000);
        if (writes_delivered != number) fail($sformatf("write delivered %0d times", writes_delivered));
        drop_h2f_acks = 1'b0;
      end else begin
        fail($sformatf("unknown event '%s'", line));
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios

  string test_name;
  string case_path;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    dut_rst_n       = 1'b0;
    host_rst_n      = 1'b0;
    dut_clock_alive = 1'b1;
    dut_phy_lost    = 1'b0;
    host_phy_lost   = 1'b0;
    f2h_left        = 0;
    f2h_drop_mark   = 1'b0;
    status_lines    = 0;
    quarantine_probe = 1'b0;
    h2f_left        = 0;
    np_owed         = 0;
    p_owed          = 0;
    c_owed          = 0;
    for (int i = 0; i < LATENCY; i++) begin
      to_host[i] = '0;
      to_dut[i]  = '0;
    end
    $display("tb: test %s seed %0d", test_name, seed);
    cycles(5);
    dut_rst_n  = 1'b1;
    host_rst_n = 1'b1;

    if ($value$plusargs("case=%s", case_path)) begin
      run_case(case_path);
      drain("case", 100000);
    end else begin
      wait_active("link up", 20000);
      case (test_name)
        "traffic": begin
          read_budget  = 300;
          write_budget = 200;
          short_budget = 300;
          irq_budget   = 100;
          register_traffic(100);
          drain("traffic", 200000);
        end

        "errors": begin
          drop_rate = 300;
          flip_rate = 300;
          read_budget  = 300;
          write_budget = 200;
          short_budget = 300;
          irq_budget   = 100;
          register_traffic(100);
          cycles(5000);
          drop_rate = 0;
          flip_rate = 0;
          drain("errors", 200000);
          if (crc_errors == 0 || replays == 0) fail("no errors or replays seen");
        end

        "header_flips": begin
          // Run four rounds of header flips toward the front end, each from its own flip seed.
          // Replay must repair every flip without a link down.
          int downs_before;
          downs_before = link_downs;
          for (int round = 0; round < 4; round++) begin
            flip_random = 32'(seed) * 32'h9E37_79B9 + 32'(round) * 32'h85EB_CA6B + 32'h1;
            $display("tb: header flip round %0d, flip seed %08x", round, flip_random);
            flip_header_fields = 1'b1;
            read_budget += 150;
            register_traffic(20);
            cycles(6000);
            flip_header_fields = 1'b0;
            drain($sformatf("header flips round %0d", round), 200000);
          end
          if (crc_errors == 0) fail("no header errors counted");
          if (link_downs != downs_before)
            fail($sformatf("%0d link downs during header flips", link_downs - downs_before));
          if (reads_errored != 0) fail($sformatf("%0d reads errored during header flips", reads_errored));
        end

        "short": begin
          // Mostly reads of up to 32 bytes, answered with packed short completions, some of
          // them with an error status
          small_reads   = 5;
          error_answers = 10;
          read_budget   = 600;
          write_budget  = 50;
          short_budget  = 100;
          irq_budget    = 20;
          register_traffic(30);
          drain("short", 200000);
          if (short_packed == 0 || short_errors == 0)
            fail($sformatf("%0d packed and %0d error completions, expected some of each", short_packed, short_errors));
          if (reads_failed != short_errors)
            fail($sformatf("%0d reads failed, %0d answered with an error", reads_failed, short_errors));
        end

        "down": begin
          read_budget  = 300;
          write_budget = 150;
          short_budget = 200;
          irq_budget   = 50;
          fork
            register_traffic(60);
            begin
              cycles(500);
              `WAIT_UNTIL(any_busy(), 20000, "no read outstanding")
              pulse_link_down();
              cycles(20000);
              read_budget += 50;
              `WAIT_UNTIL(any_busy(), 20000, $sformatf("no read outstanding, link %0d host %0d budget %0d offered %0d", link_state, host_state, read_budget, read_offered))
              pulse_link_down();
            end
          join
          drain("down", 300000);
          if (reads_errored == 0) fail("no read errored at link down");
        end

        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    $display("tb: short completions %0d, %0d packed behind another, %0d with an error status",
             short_sent, short_packed, short_errors);
    $display("tb: reads %0d done, %0d errored; posted %0d; register writes %0d; crc errors %0d, replays %0d, retrains %0d",
             reads_done, reads_errored, posted_received, reg_writes_done.size(), crc_errors, replays, retrains);
    if (failures == 0) $display("tb: PASS %s", test_name);
    else $display("tb: FAIL %s, %0d failures", test_name, failures);
    $finish;
  end

  initial begin
    #(14.286ns * 1500000);
    fail("time limit");
    $display("tb: FAIL %s, time limit", test_name);
    $finish;
  end

endmodule
