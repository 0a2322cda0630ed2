// Two link layers through a faulty channel

`timescale 1ns / 1ps

module tb_link_pair;
  import lnic_pkg::*;

  localparam int ENDS        = 2;
  localparam int FPGA        = 0;
  localparam int HOST        = 1;
  localparam int LATENCY     = 24;
  localparam int TRAIN_TIME  = 300;

  logic clk = 1'b0;
  always #7.143 clk = ~clk;

  // Per-end signals, index 0 is the front end and 1 the host bridge
  logic                      rst_n          [ENDS];
  logic                      rx_flit_valid  [ENDS];
  flit_t                     rx_flit        [ENDS];
  logic                      tx_flit_valid  [ENDS];
  logic                      tx_flit_ready  [ENDS];
  flit_t                     tx_flit        [ENDS];
  logic                      tx_training    [ENDS];
  logic                      train_start    [ENDS];
  logic                      phy_up         [ENDS];
  logic                      phy_lost       [ENDS];
  logic                      rx_clock_alive [ENDS];
  logic [2:0]                tx_request     [ENDS];
  logic [2:0][3:0]           tx_kind        [ENDS];
  logic [2:0][LEN_BITS-1:0]  tx_length      [ENDS];
  logic [2:0][4:0]           tx_flits       [ENDS];
  logic [2:0][TAG_BITS-1:0]  tx_tag         [ENDS];
  logic [2:0][ADDR_BITS-1:0] tx_address     [ENDS];
  logic [2:0]                tx_grant       [ENDS];
  logic                      tx_data_valid  [ENDS];
  logic                      tx_data_ready  [ENDS];
  flit_t                     tx_data        [ENDS];
  logic                      up_valid       [ENDS];
  logic                      up_first       [ENDS];
  logic                      up_last        [ENDS];
  flit_t                     up_flit        [ENDS];
  logic                      free_valid     [ENDS];
  traffic_class_e            free_class     [ENDS];
  logic [4:0]                free_flits     [ENDS];
  logic                      active         [ENDS];
  logic                      link_down      [ENDS];
  logic                      cold_restart   [ENDS];
  logic [2:0]                link_state     [ENDS];
  logic                      link_epoch     [ENDS];
  logic [31:0]               crc_errors     [ENDS];
  logic [31:0]               replays        [ENDS];
  logic [31:0]               retrains       [ENDS];

  logic                      restart_done = 1'b1;
  logic                      restart_flush;

  lnic_link_layer #(.TRAIN_HOLD(64)) fpga_end (
    .clk(clk), .rst_n(rst_n[FPGA]), .sweep_done(1'b1), .restart_done(restart_done),
    .rx_flit_valid(rx_flit_valid[FPGA]), .rx_flit(rx_flit[FPGA]),
    .tx_flit_valid(tx_flit_valid[FPGA]), .tx_flit_ready(tx_flit_ready[FPGA]), .tx_flit(tx_flit[FPGA]),
    .tx_training(tx_training[FPGA]), .train_start(train_start[FPGA]),
    .phy_up(phy_up[FPGA]), .phy_lost(phy_lost[FPGA]), .rx_clock_alive(rx_clock_alive[FPGA]),
    .tx_request(tx_request[FPGA]), .tx_kind(tx_kind[FPGA]), .tx_length(tx_length[FPGA]), .tx_flits(tx_flits[FPGA]),
    .tx_tag(tx_tag[FPGA]), .tx_address(tx_address[FPGA]), .tx_grant(tx_grant[FPGA]),
    .tx_data_valid(tx_data_valid[FPGA]), .tx_data_ready(tx_data_ready[FPGA]), .tx_data(tx_data[FPGA]),
    .up_valid(up_valid[FPGA]), .up_first(up_first[FPGA]), .up_last(up_last[FPGA]), .up_flit(up_flit[FPGA]),
    .free_valid(free_valid[FPGA]), .free_class(free_class[FPGA]), .free_flits(free_flits[FPGA]),
    .active(active[FPGA]), .link_down(link_down[FPGA]), .cold_restart(cold_restart[FPGA]), .restart_flush(restart_flush),
    .link_state(link_state[FPGA]), .link_epoch(link_epoch[FPGA]),
    .crc_errors(crc_errors[FPGA]), .replays(replays[FPGA]), .retrains(retrains[FPGA])
  );

  lnic_link_layer #(
    .TRAIN_HOLD(64), .POSTED_CAPACITY(64), .NONPOSTED_CAPACITY(24),
    .COMPLETION_CAPACITY(40), .UNLIMITED_COMPLETION(1'b0)
  ) host_end (
    .clk(clk), .rst_n(rst_n[HOST]), .sweep_done(1'b1), .restart_done(1'b1),
    .rx_flit_valid(rx_flit_valid[HOST]), .rx_flit(rx_flit[HOST]),
    .tx_flit_valid(tx_flit_valid[HOST]), .tx_flit_ready(tx_flit_ready[HOST]), .tx_flit(tx_flit[HOST]),
    .tx_training(tx_training[HOST]), .train_start(train_start[HOST]),
    .phy_up(phy_up[HOST]), .phy_lost(phy_lost[HOST]), .rx_clock_alive(rx_clock_alive[HOST]),
    .tx_request(tx_request[HOST]), .tx_kind(tx_kind[HOST]), .tx_length(tx_length[HOST]), .tx_flits(tx_flits[HOST]),
    .tx_tag(tx_tag[HOST]), .tx_address(tx_address[HOST]), .tx_grant(tx_grant[HOST]),
    .tx_data_valid(tx_data_valid[HOST]), .tx_data_ready(tx_data_ready[HOST]), .tx_data(tx_data[HOST]),
    .up_valid(up_valid[HOST]), .up_first(up_first[HOST]), .up_last(up_last[HOST]), .up_flit(up_flit[HOST]),
    .free_valid(free_valid[HOST]), .free_class(free_class[HOST]), .free_flits(free_flits[HOST]),
    .active(active[HOST]), .link_down(link_down[HOST]), .cold_restart(cold_restart[HOST]), .restart_flush(),
    .link_state(link_state[HOST]), .link_epoch(link_epoch[HOST]),
    .crc_errors(crc_errors[HOST]), .replays(replays[HOST]), .retrains(retrains[HOST])
  );

  // Test controls
  int  failures = 0;
  int  drop_rate = 0;
  int  flip_rate = 0;
  int  ready_rate = 16;
  bit  hold_credit [ENDS][3];
  bit  offer_enable [ENDS];

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) $display("tb: FAIL at %0t: %s", $time, text);
  endfunction

  // Packet contents are a function of sender, class and id
  function automatic logic [31:0] mix(input int sender, input int traffic, input int id, input int index);
    logic [31:0] value;
    value = 32'(id) * 32'h9E37_79B9 ^ 32'(sender * 7 + traffic * 131 + index * 40503);
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [3:0] packet_kind(input int sender, input int traffic, input int id);
    logic choice;
    choice = mix(sender, traffic, id, 1000)[0];
    case (traffic)
      CLASS_POSTED:     return sender == FPGA && choice ? FLIT_MEM_WRITE : FLIT_REC_POSTED;
      CLASS_NONPOSTED:  return FLIT_REC_NONPOSTED;
      default:          return sender == HOST && choice ? FLIT_READ_CPL : FLIT_REC_CPL;
    endcase
  endfunction

  function automatic int packet_length(input int sender, input int traffic, input int id);
    logic [3:0] kind;
    int         value;
    kind  = packet_kind(sender, traffic, id);
    value = int'(mix(sender, traffic, id, 1001) % 32'd1000);
    if (kind == FLIT_MEM_WRITE || kind == FLIT_READ_CPL)
      return value < 300 ? 8 + value % 8 : 8 + value % 249;
    return 16 * (1 + value % 8);
  endfunction

  function automatic flit_t payload_flit(input int sender, input int traffic, input int id, input int index);
    flit_t flit;
    for (int word = 0; word < 4; word++)
      flit[32*word +: 32] = mix(sender, traffic, id, 4 * index + word);
    if (index == 0)
      flit[47:0] = {8'(sender), 8'(traffic), 32'(id)};
    return flit;
  endfunction

  // Traffic sources: ids [offered, issued) wait in each class
  int next_offer [ENDS][3];
  int issued     [ENDS][3];
  int stream_id      [ENDS];
  int stream_class   [ENDS];
  int stream_index   [ENDS];
  int stream_flits   [ENDS];
  bit streaming      [ENDS];

  for (genvar e = 0; e < ENDS; e++) begin : g_source
    always_comb begin
      for (int c = 0; c < 3; c++) begin
        int id;
        id               = next_offer[e][c];
        tx_request[e][c] = offer_enable[e] && id < issued[e][c] && !(streaming[e] && stream_class[e] == c);
        tx_kind[e][c]    = packet_kind(e, c, id);
        tx_length[e][c]  = 10'(packet_length(e, c, id));
        tx_flits[e][c]   = 5'((packet_length(e, c, id) + 15) / 16 + 1);
        tx_tag[e][c]     = 7'(mix(e, c, id, 1002));
        tx_address[e][c] = {mix(e, c, id, 1003)[15:0], mix(e, c, id, 1004)};
      end
    end

    logic gap;
    always_ff @(posedge clk) gap <= ($urandom % 4) == 0;

    assign tx_data_valid[e] = streaming[e] && !(stream_class[e] == CLASS_POSTED && gap);
    assign tx_data[e]       = payload_flit(e, stream_class[e], stream_id[e], stream_index[e]);

    always_ff @(posedge clk) begin
      if (tx_grant[e] != 3'b000) begin
        int c;
        c = tx_grant[e][0] ? 0 : tx_grant[e][1] ? 1 : 2;
        if (streaming[e]) fail($sformatf("end %0d granted while streaming", e));
        streaming[e]    <= 1'b1;
        stream_class[e] <= c;
        stream_id[e]    <= next_offer[e][c];
        stream_index[e] <= 0;
        stream_flits[e] <= (packet_length(e, c, next_offer[e][c]) + 15) / 16;
        next_offer[e][c] <= next_offer[e][c] + 1;
      end else if (tx_data_valid[e] && tx_data_ready[e]) begin
        stream_index[e] <= stream_index[e] + 1;
        if (stream_index[e] + 1 == stream_flits[e]) streaming[e] <= 1'b0;
      end
      if (cold_restart[e]) streaming[e] <= 1'b0;
    end
  end

  // Receivers check every packet against the next id of its class
  int expect_id [ENDS][3];
  int delivered [ENDS][3];

  for (genvar e = 0; e < ENDS; e++) begin : g_sink
    flit_t header;
    int    index;
    int    flits;
    int    sender;
    int    traffic;
    int    id;
    bit    bad;
    int    owed [3];

    always_ff @(posedge clk) begin
      if (up_valid[e]) begin
        if (up_first[e]) begin
          header  = up_flit[e];
          index   = 0;
          flits   = (int'(up_flit[e][112:103]) + 15) / 16;
          bad     = 1'b0;
          case (up_flit[e][127:124])
            FLIT_MEM_WRITE, FLIT_REC_POSTED: traffic = CLASS_POSTED;
            FLIT_REC_NONPOSTED:              traffic = CLASS_NONPOSTED;
            default:                         traffic = CLASS_COMPLETION;
          endcase
          sender = 1 - e;
          if (up_last[e]) fail("packet without payload delivered");
        end else begin
          if (index == 0) begin
            id = int'(up_flit[e][31:0]);
            if (id != expect_id[sender][traffic])
              fail($sformatf("end %0d class %0d got id %0d, expected %0d", e, traffic, id, expect_id[sender][traffic]));
            expect_id[sender][traffic] = id + 1;
            if (header[127:124] != packet_kind(sender, traffic, id)
                || int'(header[112:103]) != packet_length(sender, traffic, id)
                || header[102:96] != 7'(mix(sender, traffic, id, 1002)))
              fail($sformatf("end %0d class %0d id %0d header fields differ", e, traffic, id));
          end
          if (up_flit[e] != payload_flit(sender, traffic, id, index))
            bad = 1'b1;
          index++;
          if (up_last[e]) begin
            if (index != flits) fail($sformatf("end %0d packet of %0d flits ended after %0d", e, flits, index));
            if (bad) fail($sformatf("end %0d class %0d id %0d payload differs", e, traffic, id));
            delivered[e][traffic]++;
            owed[traffic] += flits + 1;
          end
        end
      end
    end

    // Return credit one packet a cycle unless the test holds that class
    always_ff @(posedge clk) begin
      int pick;
      int amount;
      pick = -1;
      for (int c = 2; c >= 0; c--)
        if (owed[c] > 0 && !hold_credit[e][c] && rst_n[e]) pick = c;
      free_valid[e] <= pick >= 0;
      if (pick >= 0) begin
        amount = owed[pick] > 31 ? 31 : owed[pick];
        free_class[e] <= traffic_class_e'(pick);
        free_flits[e] <= 5'(amount);
        owed[pick] -= amount;
      end
      if (!rst_n[e])
        for (int c = 0; c < 3; c++) owed[c] = 0;
    end
  end

  // Channel in each direction, with drops and bit flips
  typedef struct packed {
    logic  valid;
    logic  train;
    flit_t flit;
  } wire_t;

  wire_t line [ENDS][LATENCY];
  int    train_count [ENDS];
  int    dropped = 0;
  int    flipped = 0;
  bit    lose_packets [ENDS];
  int    losing_flits [ENDS];

  for (genvar e = 0; e < ENDS; e++) begin : g_channel
    // line[e] carries flits from end e to end 1 - e
    always_ff @(posedge clk) begin
      tx_flit_ready[e] <= ($urandom % ready_rate) != 0;
    end

    always_ff @(posedge clk) begin
      wire_t entry;
      entry.valid = tx_training[e] || (tx_flit_valid[e] && tx_flit_ready[e]);
      entry.train = tx_training[e];
      entry.flit  = tx_flit[e];
      if (entry.valid && !entry.train && drop_rate != 0 && ($urandom % drop_rate) == 0) begin
        entry.valid = 1'b0;
        dropped++;
      end
      if (entry.valid && !entry.train && flip_rate != 0 && ($urandom % flip_rate) == 0) begin
        entry.flit[$urandom % 128] ^= 1'b1;
        flipped++;
      end

      // Lose whole packets, header and payload, and let control flits through
      if (entry.valid && !entry.train && losing_flits[e] > 0) begin
        entry.valid = 1'b0;
        losing_flits[e] <= losing_flits[e] - 1;
      end else if (entry.valid && !entry.train && lose_packets[e] && entry.flit[127:124] >= 4'h8) begin
        entry.valid = 1'b0;
        losing_flits[e] <= (int'(entry.flit[112:103]) + 15) / 16;
        dropped++;
      end
      line[e][0] <= entry;
      for (int i = 1; i < LATENCY; i++) line[e][i] <= line[e][i-1];
    end
  end

  // Physical layer models: train on the far end's training, then pass data flits
  for (genvar e = 0; e < ENDS; e++) begin : g_phy
    wire_t arriving;
    assign arriving = line[1-e][LATENCY-1];

    always_ff @(posedge clk) begin
      rx_flit_valid[e] <= 1'b0;
      rx_flit[e]       <= arriving.flit;
      if (!rst_n[e] || train_start[e]) begin
        phy_up[e]      <= 1'b0;
        train_count[e] <= 0;
      end else if (!phy_up[e]) begin
        if (arriving.valid && arriving.train) begin
          train_count[e] <= train_count[e] + 1;
          if (train_count[e] >= TRAIN_TIME) phy_up[e] <= 1'b1;
        end else if (arriving.valid) begin
          train_count[e] <= 0;
        end
      end else begin
        rx_flit_valid[e] <= arriving.valid && !arriving.train && rx_clock_alive[e];
      end
    end
  end

  // Helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit idle_all();
    for (int e = 0; e < ENDS; e++) begin
      if (streaming[e] || !active[e]) return 1'b0;
      for (int c = 0; c < 3; c++)
        if (next_offer[e][c] != issued[e][c] || expect_id[e][c] != issued[e][c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(input string phase, input int limit);
    int waited;
    waited = 0;
    while (!idle_all() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle_all()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles", phase, limit));
      for (int e = 0; e < ENDS; e++)
        for (int c = 0; c < 3; c++)
          $display("tb:   end %0d class %0d issued %0d offered %0d delivered to far end up to %0d (state %0d)",
                   e, c, issued[e][c], next_offer[e][c], expect_id[e][c], link_state[e]);
    end else begin
      $display("tb: %s drained after %0d cycles", phase, waited);
    end
  endtask

  task automatic wait_active(input string phase, input int limit);
    int waited;
    waited = 0;
    while (!(active[FPGA] && active[HOST]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(active[FPGA] && active[HOST])) fail($sformatf("%s: link not active after %0d cycles", phase, limit));
  endtask

  task automatic issue(input int count);
    for (int e = 0; e < ENDS; e++)
      for (int c = 0; c < 3; c++)
        issued[e][c] += count;
  endtask

  task automatic traffic(input string phase, input int packets, input int spread);
    for (int step = 0; step < packets; step++) begin
      int e, c;
      e = $urandom % ENDS;
      c = $urandom % 3;
      // Register reads toward the front end are rare, and its non-posted buffer is small
      if (e == HOST && c == CLASS_NONPOSTED && $urandom % 4 != 0) c = CLASS_POSTED;
      issued[e][c]++;
      cycles($urandom % spread);
    end
  endtask

  // Cold restart: queued packets of the restarting end are discarded, as the transaction layer does
  for (genvar e = 0; e < ENDS; e++) begin : g_cold
    always @(posedge clk)
      if (cold_restart[e]) begin
        for (int c = 0; c < 3; c++) begin
          issued[e][c]     = next_offer[e][c];
          expect_id[e][c]  = next_offer[e][c];
          expect_id[1-e][c] = next_offer[1-e][c];
          issued[1-e][c]   = next_offer[1-e][c];
        end
      end
  end

  // CRC check values: CRC-32/MPEG-2 and CRC-16/IBM-3740 of "123456789"
  function automatic logic [31:0] serial_crc32(input logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i])
      for (int b = 7; b >= 0; b--)
        crc = (crc << 1) ^ ((crc[31] ^ bytes[i][b]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  function automatic logic [15:0] serial_crc16(input logic [7:0] bytes [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[i])
      for (int b = 7; b >= 0; b--)
        crc = (crc << 1) ^ ((crc[15] ^ bytes[i][b]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  task automatic check_crc();
    logic [7:0] text [$];
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (serial_crc32(text) != 32'h0376_E6E7) fail("CRC-32 check value");
    if (serial_crc16(text) != 16'h29B1) fail("CRC-16 check value");
    for (int trial = 0; trial < 200; trial++) begin
      flit_t       flit;
      logic [7:0]  bytes [$];
      logic [31:0] state;
      for (int w = 0; w < 4; w++) flit[32*w +: 32] = $urandom;
      bytes.delete();
      for (int i = 15; i >= 0; i--) bytes.push_back(flit[8*i +: 8]);
      state = lnic_link_crc_pkg::crc32_state(32'hFFFF_FFFF) ^ lnic_link_crc_pkg::crc32_data(flit);
      if (state != serial_crc32(bytes)) fail("crc32_flit differs from the byte-serial CRC-32");
      bytes = bytes[0:13];
      if (lnic_link_crc_pkg::crc16_flit(flit[127:16]) != serial_crc16(bytes))
        fail("crc16_flit differs from the byte-serial CRC-16");
      if ((lnic_link_crc_pkg::crc16_header_fields(flit[127:48]) ^ lnic_link_crc_pkg::crc16_packet_crc(flit[47:16]))
          != lnic_link_crc_pkg::crc16_flit(flit[127:16]))
        fail("split header CRC-16 differs");
    end
  endtask

  // Scenarios
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "clean";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int e = 0; e < ENDS; e++) begin
      rst_n[e]          = 1'b0;
      rx_clock_alive[e] = 1'b1;
      phy_lost[e]       = 1'b0;
      offer_enable[e]   = 1'b1;
      streaming[e]      = 1'b0;
      lose_packets[e]   = 1'b0;
      losing_flits[e]   = 0;
      for (int c = 0; c < 3; c++) begin
        next_offer[e][c]  = 0;
        issued[e][c]      = 0;
        expect_id[e][c]   = 0;
        delivered[e][c]   = 0;
        hold_credit[e][c] = 1'b0;
      end
    end
    for (int e = 0; e < ENDS; e++)
      for (int i = 0; i < LATENCY; i++) line[e][i] = '0;

    $display("tb: test %s seed %0d", test_name, seed);

    // Check the CRC functions against the published check values and a byte-serial form
    if (test_name == "crc") begin
      check_crc();
      if (failures == 0) $display("tb: PASS crc");
      else $display("tb: FAIL crc, %0d failures", failures);
      $finish;
    end
    cycles(5);
    rst_n[FPGA] = 1'b1;
    rst_n[HOST] = 1'b1;
    wait_active("link up", 5000);
    $display("tb: link active at %0t", $time);

    case (test_name)
      "clean": begin
        traffic("clean", 3000, 4);
        drain("clean", 60000);
      end

      "errors": begin
        drop_rate = 400;
        flip_rate = 400;
        traffic("errors", 4000, 4);
        cycles(2000);
        drop_rate = 0;
        flip_rate = 0;
        drain("errors", 80000);
        if (replays[FPGA] == 0 || replays[HOST] == 0) fail("no replay seen");
        if (crc_errors[FPGA] == 0 || crc_errors[HOST] == 0) fail("no CRC error counted");
      end

      "tail": begin
        // Lose the last packets and every nak, so only the replay timer recovers
        issue(2);
        cycles(2);
        drop_rate = 1;
        cycles(200);
        drop_rate = 0;
        drain("tail", 20000);
        if (replays[FPGA] == 0) fail("replay timer did not fire");
      end

      "credit": begin
        // Hold non-posted credit at the host: posted and completions must still flow
        hold_credit[HOST][CLASS_NONPOSTED] = 1'b1;
        for (int i = 0; i < 40; i++) begin
          issued[FPGA][CLASS_NONPOSTED]++;
          cycles(2);
        end
        issued[FPGA][CLASS_POSTED] += 300;
        issued[FPGA][CLASS_COMPLETION] += 100;
        cycles(8000);
        if (expect_id[FPGA][CLASS_POSTED] != issued[FPGA][CLASS_POSTED])
          fail($sformatf("posted traffic blocked behind non-posted traffic waiting for credit (%0d of %0d, completions %0d)",
                         expect_id[FPGA][CLASS_POSTED], issued[FPGA][CLASS_POSTED], expect_id[FPGA][CLASS_COMPLETION]));
        if (expect_id[FPGA][CLASS_NONPOSTED] >= 40) fail("non-posted credit not enforced");
        hold_credit[HOST][CLASS_NONPOSTED] = 1'b0;
        // Hold posted credit at the front end while the host sends
        hold_credit[FPGA][CLASS_POSTED] = 1'b1;
        issued[HOST][CLASS_POSTED] += 40;
        cycles(3000);
        hold_credit[FPGA][CLASS_POSTED] = 1'b0;
        drain("credit", 40000);
      end

      "retrain": begin
        fork
          traffic("retrain", 3000, 4);
          begin
            cycles(3000);
            phy_lost[FPGA] = 1'b1;
            cycles(1);
            phy_lost[FPGA] = 1'b0;
            cycles(4000);
            phy_lost[HOST] = 1'b1;
            cycles(1);
            phy_lost[HOST] = 1'b0;
          end
        join
        drain("retrain", 60000);
        if (retrains[FPGA] == 0 || retrains[HOST] == 0) fail("no retrain counted");
      end

      "down": begin
        fork
          traffic("down", 3000, 4);
          begin
            cycles(3000);
            rx_clock_alive[FPGA] = 1'b0;
            cycles(500);
            rx_clock_alive[FPGA] = 1'b1;
          end
        join
        drain("down", 80000);
        if (link_epoch[FPGA] != 1'b1) fail("epoch did not flip at link down");
      end

      "cold": begin
        fork
          traffic("cold", 2000, 4);
          begin
            cycles(2500);
            rst_n[HOST] = 1'b0;
            cycles(3);
            rst_n[HOST] = 1'b1;
          end
        join
        wait_active("cold", 60000);
        traffic("after cold", 500, 4);
        drain("cold", 60000);
      end

      "limit": begin
        // Lose every packet toward the host until the third retrain without progress takes the
        // link down, then let the warm restart resend them
        int replays_before;
        int retrains_before;
        int waited;
        replays_before  = replays[FPGA];
        retrains_before = retrains[FPGA];
        lose_packets[FPGA] = 1'b1;
        issued[FPGA][CLASS_POSTED] += 20;
        waited = 0;
        while (link_epoch[FPGA] == 1'b0 && waited < 100000) begin
          @(posedge clk);
          waited++;
        end
        if (link_epoch[FPGA] == 1'b0) fail("no link down after three retrains without progress");
        cycles(4);
        $display("tb: link down after %0d cycles, %0d replays and %0d retrains counted", waited,
                 replays[FPGA] - replays_before, retrains[FPGA] - retrains_before);

        // Keep losing the last flits sent before training, so the host gains nothing
        while (link_state[FPGA] != 3'd2) @(posedge clk);
        lose_packets[FPGA] = 1'b0;
        if (replays[FPGA] - replays_before != 12) fail("replays at the link down not 12");
        if (retrains[FPGA] - retrains_before != 2) fail("retrains at the link down not 2");
        wait_active("limit", 20000);
        replays_before = replays[FPGA];
        traffic("after limit", 500, 4);
        drain("limit", 60000);
        if (link_epoch[FPGA] != 1'b1) fail("link went down again after the warm restart");
        if (replays[FPGA] != replays_before) fail("warm restart or clean traffic counted as a replay");
      end

      "cold_hold": begin
        // Hold the front end's cold-restart work for 6,000 cycles after a host reset. The host
        // end must go active on the front end's acks but get no credit meanwhile.
        int  retrains_before;
        int  mark;
        bit  early;
        fork
          traffic("cold hold", 1000, 4);
          begin
            cycles(1500);
            restart_done = 1'b0;
            rst_n[HOST] = 1'b0;
            cycles(3);
            rst_n[HOST] = 1'b1;
          end
        join
        while (!cold_restart[FPGA]) @(posedge clk);
        retrains_before = retrains[FPGA];
        mark  = -1;
        early = 1'b0;
        repeat (6000) begin
          @(posedge clk);
          if (active[FPGA] || !restart_flush) early = 1'b1;
          if (active[HOST] && mark < 0) begin
            mark = expect_id[HOST][CLASS_POSTED];
            issued[HOST][CLASS_POSTED] += 10;
          end
          if (mark >= 0 && expect_id[HOST][CLASS_POSTED] != mark)
            fail("host packet delivered before the front end gave credit");
        end
        if (early) fail("front end active or posted flush low while its cold restart runs");
        if (mark < 0) fail("host end never went active during the hold");
        if (retrains[FPGA] != retrains_before) fail("status timeout during the cold restart");
        restart_done = 1'b1;
        wait_active("cold hold", 2000);
        traffic("after cold hold", 500, 4);
        drain("cold hold", 60000);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int e = 0; e < ENDS; e++)
      $display("tb: end %0d delivered %0d/%0d/%0d, crc errors %0d, replays %0d, retrains %0d",
               e, delivered[e][0], delivered[e][1], delivered[e][2], crc_errors[e], replays[e], retrains[e]);
    $display("tb: %0d flits dropped, %0d flipped", dropped, flipped);
    if (failures == 0) $display("tb: PASS %s", test_name);
    else $display("tb: FAIL %s, %0d failures", test_name, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(14.286ns * 400000);
    fail("time limit");
    $display("tb: FAIL %s, time limit", test_name);
    $finish;
  end

endmodule
