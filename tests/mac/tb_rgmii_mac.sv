// RGMII MAC loop testbench

`timescale 1ns/1fs

module tb_rgmii_mac;

  localparam int MAX_FRAMES = 512;
  localparam int MAX_BYTES  = 1700;

  // Clocks: core 70 MHz, eth_tx 125 MHz, receive clock offset by +ppm
  logic clk = 0, eth_tx_clk = 0, eth_rx_clk = 0;
  real  rx_half;
  int   ppm = 200;
  bit   rx_stop_request = 0;
  real  rx_stop_ns = 1500.0;

  always #(7.142857) clk = ~clk;
  always #(4.0) eth_tx_clk = ~eth_tx_clk;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 200;
    rx_half = 4.0 / (1.0 + ppm * 1.0e-6);
    #1.3;
    forever begin
      if (rx_stop_request) begin
        #(rx_stop_ns);
        rx_stop_request = 0;
      end
      eth_rx_clk = 1; #(rx_half);
      eth_rx_clk = 0; #(rx_half);
    end
  end

  // Resets
  logic board_rst_n = 0;
  logic tx_alive = 1;
  logic rst_n, eth_tx_rst_n, eth_rx_rst_n;
  logic rx_clock_present;

  lnic_reset_sync core_reset (.clk(clk), .arst_n(board_rst_n), .rst_n(rst_n));
  lnic_reset_sync tx_reset (.clk(eth_tx_clk), .arst_n(board_rst_n & tx_alive), .rst_n(eth_tx_rst_n));
  lnic_reset_sync rx_reset (.clk(eth_rx_clk), .arst_n(board_rst_n & rx_clock_present), .rst_n(eth_rx_rst_n));

  // PTP time counted in eth_tx
  logic [31:0] time_ns = 0;
  real         time_base = -1.0;

  always @(posedge eth_tx_clk) begin
    if (time_base < 0) time_base = $realtime;
    time_ns <= time_ns + 32'd8;
  end

  function automatic real ptp_at(input real t);
    return t - time_base;
  endfunction

  // Device under test
  logic        tx_valid = 0, tx_ready, tx_first = 0, tx_last = 0, tx_resend = 0;
  logic [31:0] tx_data = 0;
  logic [1:0]  tx_bytes = 0;
  logic [2:0]  tx_set = 0;
  logic [7:0]  tx_tag = 0;
  logic        txd_valid;
  logic [7:0]  txd_tag;
  logic [1:0]  txd_status;
  logic [31:0] txd_timestamp;
  logic        rx_valid, rx_ready = 1, rx_first, rx_last;
  logic [31:0] rx_data;
  logic [1:0]  rx_bytes;
  logic [3:0]  rx_status;
  logic [31:0] rx_timestamp;
  logic [7:0]  gate_open = 8'hFF;
  logic        tx_enable = 1, rx_enable = 1;
  logic [6:0]  rx_delay = 0;
  logic        rx_in_reset;
  logic        stat_tx_frame, stat_tx_error, stat_rx_frame, stat_rx_fcs_error;
  logic [10:0] stat_tx_bytes, stat_rx_bytes;
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rx_ctl = 0;
  logic [3:0]  rgmii_txd, rgmii_rxd = 0;

  lnic_rgmii_mac dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Reference FCS
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ value[i]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // Frames offered by the engine model
  logic [7:0] frame_data [MAX_FRAMES][MAX_BYTES];
  int         frame_length [MAX_FRAMES];
  int         frame_set [MAX_FRAMES];
  bit         frame_resend [MAX_FRAMES];
  int         frame_expect [MAX_FRAMES];
  int         frame_result [MAX_FRAMES];
  int         frames_made = 0;
  logic [31:0] tx_stamps[$];
  int         frames_sent = 0;
  int         results_seen = 0;
  int         gap_percent = 20;

  function automatic int make_frame(input int length, input int set, input bit resend, input int expect_status);
    int f = frames_made++;
    frame_length[f] = length;
    frame_set[f]    = set;
    frame_resend[f] = resend;
    frame_expect[f] = expect_status;
    frame_result[f] = -1;
    for (int i = 0; i < length; i++) frame_data[f][i] = 8'($urandom);
    return f;
  endfunction

  int send_queue[$];
  int word_offset = 0;

  // Drive frames word by word with random gaps, away from the active clock edge
  bit tx_transfer = 0;

  initial begin
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (tx_transfer) tx_valid = 0;
      if (!tx_valid && send_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        automatic int f = send_queue[0];
        automatic int offset = word_offset;
        automatic int remaining = frame_length[f] - offset;
        automatic logic [31:0] word = 0;
        for (int b = 0; b < 4; b++) if (b < remaining) word[8*b +: 8] = frame_data[f][offset + b];
        tx_valid  = 1;
        tx_data   = word;
        tx_first  = offset == 0;
        tx_last   = remaining <= 4;
        tx_bytes  = 2'((remaining <= 4 ? remaining : 4) - 1);
        tx_set    = 3'(frame_set[f]);
        tx_tag    = 8'(f);
        tx_resend = frame_resend[f];
        if (remaining <= 4) begin
          word_offset = 0;
          void'(send_queue.pop_front());
        end else begin
          word_offset = offset + 4;
        end
      end
      #1;
      tx_transfer = tx_valid && tx_ready;
    end
  end

  // Check transmit results in order
  int result_queue[$];

  always @(negedge clk) begin
    if (txd_valid) begin
      if (result_queue.size() == 0) fail($sformatf("unexpected transmit result tag %0d", txd_tag));
      else begin
        automatic int f = result_queue.pop_front();
        if (txd_tag != 8'(f)) fail($sformatf("result tag %0d, expected %0d", txd_tag, f));
        frame_result[f] = int'(txd_status);
        if (frame_expect[f] >= 0 && int'(txd_status) != frame_expect[f])
          fail($sformatf("frame %0d returned status %0d, expected %0d", f, txd_status, frame_expect[f]));
        if (txd_status == 0) tx_stamps.push_back(txd_timestamp);
        results_seen++;
      end
    end
  end

  task automatic offer(input int f);
    send_queue.push_back(f);
    result_queue.push_back(f);
  endtask

  // Capture the transmit pins
  logic [3:0] rise_nibble;
  logic       rise_ctl;
  logic [7:0] wire_bytes [MAX_BYTES];
  int         wire_length = 0;
  bit         wire_active = 0;
  real        wire_sfd_time;
  int         wire_frames = 0;
  int         tx_stamps_checked = 0;
  int         wire_queue[$];
  real        wire_sfd_times[$];
  bit         capture_ignore = 0;

  always @(posedge eth_tx_clk) begin
    #2;
    rise_nibble = rgmii_txd;
    rise_ctl    = rgmii_tx_ctl;
  end

  real        wire_starts[$];

  always @(negedge eth_tx_clk) begin
    #2;
    if (rise_ctl) begin
      if (wire_length == 0) wire_starts.push_back($realtime);
      if (wire_length < MAX_BYTES) wire_bytes[wire_length] = {rgmii_txd, rise_nibble};
      if (wire_length == 7) wire_sfd_time = $realtime - 6.0;
      wire_length++;
      wire_active = 1;
    end else if (wire_active) begin
      wire_active = 0;
      wire_done();
      wire_length = 0;
    end
  end

  // Match a frame on the wire with the next frame sent, then forward it
  task automatic wire_done();
    int f;
    bit intact;
    if (wire_queue.size() == 0) begin
      fail("frame on the wire that was never offered");
      return;
    end
    f = wire_queue.pop_front();
    intact = wire_length == 8 + ((frame_length[f] < 60) ? 60 : frame_length[f]) + 4;
    for (int i = 0; i < 7 && intact; i++) intact = wire_bytes[i] == 8'h55;
    intact = intact && wire_bytes[7] == 8'hD5;
    for (int i = 0; i < frame_length[f] && intact; i++) intact = wire_bytes[8 + i] == frame_data[f][i];
    if (intact) begin
      logic [31:0] crc = '1;
      for (int i = 8; i < wire_length; i++) crc = crc_update(crc, wire_bytes[i]);
      intact = crc == 32'hDEBB20E3;
    end
    if (!intact && !capture_ignore) begin
      fail($sformatf("frame %0d damaged on the wire (%0d bytes, offered %0d)", f, wire_length, frame_length[f]));
      if (errors < 2) for (int i = 0; i < 24; i++) $display("  %0d: wire %h sent %h", i, wire_bytes[i], i >= 8 ? frame_data[f][i-8] : 8'h0);
    end
    wire_frames++;

    // Forward only what a receiver can see as a frame. A reset that cuts the preamble leaves
    // no delimiter, and the receiver never starts on such a fragment.
    if (wire_length > 7 && wire_bytes[7] == 8'hD5) phy_from_wire(wire_length);
  endtask

  // Frames queued in the PHY toward the receive pins
  logic [7:0] phy_data [MAX_FRAMES][MAX_BYTES];
  int         phy_length [MAX_FRAMES];
  int         phy_stop_at [MAX_FRAMES];
  int         phy_corrupt_at [MAX_FRAMES];
  real        phy_sfd_time [MAX_FRAMES];
  bit         phy_stamp_known [MAX_FRAMES];
  int         phy_head [MAX_FRAMES];
  bit         phy_may_overflow [MAX_FRAMES];
  int         phy_made = 0;
  int         phy_next = 0;
  int         corrupt_next = -1;
  int         stop_next = -1;
  bit         overflow_allowed = 0;

  function automatic int phy_new(input int length, input int head = 8);
    int p = phy_made++;
    phy_length[p]     = length;
    phy_stop_at[p]    = stop_next;
    phy_corrupt_at[p] = corrupt_next;
    phy_stamp_known[p] = 1;
    phy_head[p]       = head;
    phy_may_overflow[p] = overflow_allowed;
    stop_next    = -1;
    corrupt_next = -1;
    return p;
  endfunction

  task automatic phy_from_wire(input int length);
    int p = phy_new(length);
    phy_stamp_known[p] = !capture_ignore;
    for (int i = 0; i < length; i++) phy_data[p][i] = wire_bytes[i];
    if (phy_corrupt_at[p] >= 0) phy_data[p][phy_corrupt_at[p]] ^= 8'h10;
  endtask

  // Inject a frame of the given length with FCS from the PHY side
  task automatic phy_inject(input int total, input bit good_fcs, input int preamble = 7);
    int head = preamble + 1;
    int p = phy_new(head + total, head);
    logic [31:0] crc = '1;
    for (int i = 0; i < preamble; i++) phy_data[p][i] = 8'h55;
    phy_data[p][preamble] = 8'hD5;
    for (int i = 0; i < total - 4; i++) begin
      phy_data[p][head + i] = 8'($urandom);
      crc = crc_update(crc, phy_data[p][head + i]);
    end
    crc = ~crc;
    if (!good_fcs) crc ^= 32'h0000_0100;
    for (int i = 0; i < 4 && total >= 4; i++) phy_data[p][head + total - 4 + i] = crc[8*i +: 8];
    if (total < 4) for (int i = 0; i < total; i++) phy_data[p][head + i] = 8'($urandom);
  endtask

  // Drive the receive pins, centre-aligned, one byte per receive clock
  logic [7:0] rx_byte = 0;
  logic       rx_dv = 0;
  int         phy_position = 0;
  int         phy_gap = 12;
  int         phy_gap_limit = 12;
  bit         phy_busy = 0;
  int         phy_current = 0;

  always @(negedge eth_rx_clk) begin
    rx_dv = 0;
    if (phy_busy) begin
      if (phy_position == phy_stop_at[phy_current]) begin
        rx_stop_request = 1;
        phy_busy = 0;
        phy_gap  = -250;
      end else if (phy_position < phy_length[phy_current]) begin
        rx_byte = phy_data[phy_current][phy_position];
        rx_dv   = 1;
        if (phy_position == phy_head[phy_current] - 1) phy_sfd_time[phy_current] = $realtime + rx_half;
        phy_position++;
      end else begin
        phy_busy = 0;
        phy_gap  = 0;
      end
    end else if (phy_gap < phy_gap_limit) begin
      phy_gap++;
    end else if (phy_next < phy_made) begin
      phy_current  = phy_next++;
      phy_position = 0;
      phy_busy     = 1;
      rx_byte = phy_data[phy_current][0];
      rx_dv   = 1;
      phy_position = 1;
    end
    #(rx_half / 2);
    rgmii_rxd    = rx_byte[3:0];
    rgmii_rx_ctl = rx_dv;
  end

  always @(posedge eth_rx_clk) begin
    #(rx_half / 2);
    rgmii_rxd    = rx_byte[7:4];
    rgmii_rx_ctl = rx_dv;
  end

  // Collect received frames and check them against the PHY's frames
  logic [7:0] got [MAX_BYTES];
  int         got_length = 0;
  int         got_words = 0;
  bit         rx_hold = 0;
  int         rx_refused = 0;
  int         rx_checked = 0;
  int         rx_aborted = 0;
  real        stamp_error_min = 1.0e9, stamp_error_max = -1.0e9;
  int         stamps_checked = 0;

  function automatic int expected_status(input int p, output int data_length);
    int total = phy_length[p] - phy_head[p];
    logic [31:0] crc = '1;
    for (int i = phy_head[p]; i < phy_length[p]; i++) crc = crc_update(crc, phy_data[p][i]);
    data_length = (total < 4) ? 0 : ((total - 4 > 1518) ? 1518 : total - 4);
    return ((total < 64 || total > 1522) ? 2 : 0) | ((crc != 32'hDEBB20E3) ? 1 : 0);
  endfunction

  int rx_expect = 0;

  always @(negedge clk) begin
    rx_ready = !rx_hold && ((gap_percent > 0) ? $urandom_range(99) >= gap_percent : 1'b1);
    #1;
    if (rx_valid && rx_ready) begin
      automatic int count = rx_last ? int'(rx_bytes) + 1 : 4;
      if (rx_first) begin
        got_length = 0;
        got_words  = 0;
      end
      got_words++;
      for (int b = 0; b < count; b++) if (got_length < MAX_BYTES) got[got_length++] = rx_data[8*b +: 8];
      if (rx_last) check_received();
    end
  end

  task automatic check_received();
    int p, want_length, want_status;
    // Skip frames cut by a receive clock stop that never reached the core
    while (rx_expect < phy_made && phy_stop_at[rx_expect] >= 0 && !rx_status[2]) begin
      rx_aborted++;
      rx_expect++;
    end
    if (rx_expect >= phy_made) begin
      fail($sformatf("received a frame nobody sent (status %b)", rx_status));
      return;
    end
    p = rx_expect++;
    if (phy_stop_at[p] >= 0) begin
      if (!rx_status[2]) fail($sformatf("phy frame %0d cut at byte %0d but not aborted", p, phy_stop_at[p]));
      if (phy_current != p) fail($sformatf("phy frame %0d aborted only after the next frame started", p));
      rx_aborted++;
      return;
    end
    if (rx_status[2]) begin
      fail($sformatf("phy frame %0d aborted without a clock stop", p));
      return;
    end
    want_status = expected_status(p, want_length);

    // A frame refused for want of stamp room comes back as one word with the overflow bit
    if (rx_status[3]) begin
      if (!phy_may_overflow[p]) fail($sformatf("phy frame %0d overflowed", p));
      if (got_words != 1) fail($sformatf("phy frame %0d overflowed with %0d words", p, got_words));
      if (int'(rx_status[1:0]) != want_status) fail($sformatf("phy frame %0d status %b, expected overflow and %b",
                                                              p, rx_status, 2'(want_status)));
      if (rx_timestamp != 0) fail($sformatf("phy frame %0d overflowed with timestamp %0d", p, rx_timestamp));
      rx_refused++;
      rx_checked++;
      return;
    end

    if (int'(rx_status) != want_status)
      fail($sformatf("phy frame %0d status %b, expected %b", p, rx_status, 4'(want_status)));
    if (want_length > 0) begin
      if (got_length != want_length)
        fail($sformatf("phy frame %0d length %0d, expected %0d", p, got_length, want_length));
      for (int i = 0; i < want_length && i < got_length; i++)
        if (got[i] != phy_data[p][phy_head[p] + i]) begin
          fail($sformatf("phy frame %0d byte %0d is %h, expected %h", p, i, got[i], phy_data[p][phy_head[p] + i]));
          break;
        end
    end
    if (phy_stamp_known[p]) begin
      real error = real'(rx_timestamp) - ptp_at(phy_sfd_time[p]);
      if (error < stamp_error_min) stamp_error_min = error;
      if (error > stamp_error_max) stamp_error_max = error;
      if (error > 4.5 || error < -4.5)
        fail($sformatf("phy frame %0d timestamp off by %.2f ns", p, error));
      stamps_checked++;
    end
    rx_checked++;
  endtask

  // Watch for stamps that could be lost between the receiver and the core
  int stamp_level_peak = 0;
  int rx_level_peak = 0;
  int start_distance = 1000;
  int start_spacing_least = 1000;

  always @(negedge eth_tx_clk) begin
    if (dut.stamp_in_valid && !dut.stamp_in_ready) fail("stamp written into a full stamp FIFO");
    if (int'(dut.stamp_fifo.wr_level) > stamp_level_peak) stamp_level_peak = int'(dut.stamp_fifo.wr_level);
  end

  always @(negedge eth_rx_clk) begin
    if (dut.start_valid && !dut.start_ready_unused && dut.start_crossing.src_side_rst_n)
      fail("start refused by the crossing");
    if (int'(dut.rx_fifo_level) > rx_level_peak) rx_level_peak = int'(dut.rx_fifo_level);
    if (start_distance < 1000) start_distance++;
    if (dut.start_valid) begin
      if (start_distance < start_spacing_least) start_spacing_least = start_distance;
      start_distance = 0;
    end
  end

  // Transmit timestamps are exact, so check a constant offset to the wire
  always @(negedge eth_tx_clk) begin
    #3;
    if (capture_ignore) begin
      tx_stamps.delete();
      wire_sfd_times.delete();
    end else if (tx_stamps.size() != 0 && wire_sfd_times.size() != 0) begin
      automatic real offset = ptp_at(wire_sfd_times.pop_front()) - real'(tx_stamps.pop_front());
      if (offset > 0.5 || offset < -0.5)
        fail($sformatf("transmit timestamp %.2f ns off the delimiter at the pins", offset));
      tx_stamps_checked++;
    end
  end

  always @(negedge eth_tx_clk) begin
    #2.5;
    if (wire_active && wire_length == 8) wire_sfd_times.push_back(wire_sfd_time);
  end

  // Wait until every offered frame has come back
  task automatic settle(input int timeout_us);
    int waited = 0;
    while ((result_queue.size() != 0 || phy_next < phy_made || phy_busy) && waited < timeout_us * 10) begin
      #100;
      waited++;
    end
    #3000;
    if (result_queue.size() != 0) fail($sformatf("%0d transmit results missing", result_queue.size()));
  endtask

  function automatic int random_length();
    case ($urandom_range(3))
      0: return $urandom_range(14, 64);
      1: return $urandom_range(60, 200);
      2: return $urandom_range(200, 1518);
      default: return $urandom_range(1400, 1518);
    endcase
  endfunction

  task automatic offer_to_wire(input int f);
    offer(f);
    if (frame_expect[f] == 0) wire_queue.push_back(f);
  endtask

  // Hold the core side while short frames fill the stamp FIFO and leave the receive FIFO
  // half empty, then check that the frames beyond the stamp room were dropped whole
  task automatic fill_stamps(input bit closest);
    int sizes[] = '{1, 3, 8, 24, 64, 68};
    int refused_before = rx_refused;
    int checked_before = rx_checked;
    int kept;
    rx_hold = 1;
    overflow_allowed = 1;
    stamp_level_peak = 0;
    rx_level_peak = 0;
    if (closest) phy_gap_limit = 4;
    for (int i = 0; i < 48; i++) begin
      if (closest) phy_inject(0, 1, 1);
      else         phy_inject(sizes[i % 6], i % 5 != 2);
    end
    overflow_allowed = 0;
    settle(100);
    phy_gap_limit = 12;
    $display("tb_rgmii_mac: stamp FIFO level up to %0d, receive FIFO level up to %0d",
             stamp_level_peak, rx_level_peak);
    if (rx_level_peak > 400) fail($sformatf("receive FIFO level reached %0d", rx_level_peak));

    // Release the core side and wait for every frame
    rx_hold = 0;
    fork
      wait (rx_expect == phy_made);
      #100us;
    join_any
    disable fork;
    kept = rx_checked - checked_before - (rx_refused - refused_before);
    $display("tb_rgmii_mac: %0d frames delivered with a stamp, %0d dropped for want of stamp room",
             kept, rx_refused - refused_before);
    if (rx_refused == refused_before) fail("no frame was dropped for want of stamp room");
    if (kept < 26) fail($sformatf("only %0d frames kept their stamps", kept));
  endtask

  int runt_sizes[] = '{1, 3, 4, 5, 20, 63, 64, 65, 1522, 1523, 1600};
  int stop_positions[] = '{2, 7, 9, 12, 13, 60, 301, 700, 1007};

  initial begin
    int f;
    $display("tb_rgmii_mac: start, receive clock %0d ppm from eth_tx", ppm);
    #100;
    board_rst_n = 1;
    wait (rx_clock_present);
    #2000;

    // Pass frames of every size through the loop
    $display("tb_rgmii_mac: loop frames");
    for (int i = 0; i < 60; i++) offer_to_wire(make_frame(random_length(), $urandom_range(7), 0, 0));
    offer_to_wire(make_frame(14, 0, 0, 0));
    offer_to_wire(make_frame(1518, 0, 0, 0));
    settle(400);
    $display("tb_rgmii_mac: %0d frames checked", rx_checked);

    // Corrupt frames on the way back
    $display("tb_rgmii_mac: bad FCS");
    for (int i = 0; i < 12; i++) begin
      f = make_frame(random_length(), 0, 0, 0);
      if (i % 3 == 1) corrupt_next = 8 + $urandom_range(frame_length[f] - 1);
      offer_to_wire(f);
      wait (wire_queue.size() == 0);
    end
    settle(100);

    // Inject runts, good edge sizes and long frames
    $display("tb_rgmii_mac: runts and long frames");
    foreach (runt_sizes[i]) phy_inject(runt_sizes[i], 1);
    phy_inject(100, 0);
    settle(100);
    $display("tb_rgmii_mac: %0d frames checked", rx_checked);

    // Start frames as close together as the receiver allows
    $display("tb_rgmii_mac: closest starts");
    phy_gap_limit = 4;
    start_spacing_least = 1000;
    for (int i = 0; i < 40; i++) phy_inject(i % 4 == 3 ? 64 : i % 4, 1, 1);
    settle(100);
    phy_gap_limit = 12;
    $display("tb_rgmii_mac: starts at least %0d cycles apart", start_spacing_least);
    if (start_spacing_least != 7) fail($sformatf("closest starts %0d cycles apart, expected 7", start_spacing_least));

    // Fill the stamp FIFO with mixed short frames, then with empty frames at the closest spacing
    $display("tb_rgmii_mac: stamp FIFO full");
    fill_stamps(0);
    $display("tb_rgmii_mac: stamp FIFO full, closest starts");
    fill_stamps(1);
    for (int i = 0; i < 12; i++) phy_inject(i % 2 ? 64 : 5, 1);
    settle(100);
    $display("tb_rgmii_mac: %0d frames checked", rx_checked);

    // Gate a set, return its frames and hold them until a resend
    $display("tb_rgmii_mac: gating");
    gap_percent = 0;
    gate_open = 8'b1111_1011;
    offer_to_wire(make_frame(100, 2, 0, 1));
    offer_to_wire(make_frame(100, 2, 0, 1));
    offer_to_wire(make_frame(100, 1, 0, 0));
    offer_to_wire(make_frame(100, 2, 0, 1));
    settle(50);
    gate_open = 8'hFF;
    offer_to_wire(make_frame(100, 2, 0, 1));
    offer_to_wire(make_frame(300, 5, 0, 0));
    offer_to_wire(make_frame(100, 2, 1, 0));
    offer_to_wire(make_frame(100, 2, 0, 0));
    settle(50);
    gate_open = 8'b1111_1011;
    offer_to_wire(make_frame(100, 2, 1, 1));
    offer_to_wire(make_frame(100, 2, 0, 1));
    settle(50);
    gate_open = 8'hFF;
    offer_to_wire(make_frame(100, 2, 0, 1));
    offer_to_wire(make_frame(100, 2, 1, 0));
    offer_to_wire(make_frame(100, 2, 0, 0));
    settle(50);

    // Keep a resend frame of a closed set, and the frame behind it, until the set opens
    $display("tb_rgmii_mac: resend frame waits for its gate");
    gate_open = 8'b1111_1011;
    offer_to_wire(make_frame(100, 2, 0, 1));
    settle(50);
    wire_starts.delete();
    offer_to_wire(make_frame(100, 2, 1, 0));
    offer_to_wire(make_frame(200, 1, 0, 0));
    #8000;
    if (wire_starts.size() != 0) fail("frame started while a resend frame waited for a closed set");
    if (result_queue.size() != 2) fail($sformatf("%0d results while a resend frame waited", 2 - result_queue.size()));
    begin
      automatic real opened = $realtime;
      gate_open = 8'hFF;
      settle(50);
      if (wire_starts.size() != 2) fail($sformatf("%0d frames started after the gate opened, expected 2", wire_starts.size()));
      else if (wire_starts[0] < opened || wire_starts[0] > opened + 200.0)
        fail($sformatf("resend frame started %.1f ns after its gate opened", wire_starts[0] - opened));
      else
        $display("tb_rgmii_mac: resend frame started %.1f ns after its gate opened", wire_starts[0] - opened);
    end

    // Return a resend frame whose set stays closed after one maximum frame time, then hold its set
    $display("tb_rgmii_mac: resend wait runs out");
    gate_open = 8'b1111_1011;
    offer_to_wire(make_frame(100, 2, 0, 1));
    settle(50);
    wire_starts.delete();
    begin
      automatic real offered = $realtime;
      offer_to_wire(make_frame(100, 2, 1, 1));
      offer_to_wire(make_frame(100, 2, 0, 1));
      offer_to_wire(make_frame(100, 1, 0, 0));
      settle(50);
      // The wait is 1,536 eth_tx cycles from the moment the whole frame is in the FIFO
      if (wire_starts.size() != 1) fail($sformatf("%0d frames started, expected 1", wire_starts.size()));
      else if (wire_starts[0] < offered + 12288.0 || wire_starts[0] > offered + 14000.0)
        fail($sformatf("frame behind an expired resend started %.1f ns after the offer", wire_starts[0] - offered));
      else
        $display("tb_rgmii_mac: frame behind an expired resend started %.1f ns after the offer", wire_starts[0] - offered);
    end
    gate_open = 8'hFF;
    offer_to_wire(make_frame(100, 2, 0, 1));
    offer_to_wire(make_frame(100, 2, 1, 0));
    settle(50);
    gap_percent = 20;

    // Stop the receive clock inside frames
    $display("tb_rgmii_mac: receive clock stops");
    gap_percent = 0;
    foreach (stop_positions[i]) begin
      phy_inject(200, 1);
      stop_next = stop_positions[i];
      phy_inject(1000, 1);
      phy_inject(64, 1);
      phy_inject(300, 1);
      settle(200);
      wait (rx_clock_present && eth_rx_rst_n);
      #3000;
    end
    gap_percent = 20;
    $display("tb_rgmii_mac: %0d frames checked, %0d cut frames", rx_checked, rx_aborted);

    // Reset eth_tx with frames in flight
    $display("tb_rgmii_mac: eth_tx reset");
    capture_ignore = 1;
    for (int i = 0; i < 8; i++) begin
      f = make_frame(random_length(), 0, 0, -1);
      offer(f);
      wire_queue.push_back(f);
    end
    #($urandom_range(3000, 1000));
    tx_alive = 0;
    #1000;
    tx_alive = 1;
    settle(200);
    for (int i = frames_made - 8; i < frames_made; i++)
      if (frame_result[i] != 0 && frame_result[i] != 2) fail($sformatf("frame %0d status %0d after eth_tx reset", i, frame_result[i]));
    wire_queue.delete();
    capture_ignore = 0;
    #2000;
    for (int i = 0; i < 10; i++) offer_to_wire(make_frame(random_length(), 3, 0, 0));
    settle(200);

    $display("tb_rgmii_mac: receive stamp error %.2f to %.2f ns over %0d frames, %0d transmit stamps checked",
             stamp_error_min, stamp_error_max, stamps_checked, tx_stamps_checked);
    if (rx_expect != phy_made) fail($sformatf("%0d frames never received", phy_made - rx_expect));
    if (errors == 0) $display("PASS tb_rgmii_mac: %0d frames offered, %0d received, %0d cut",
                              frames_made, rx_checked, rx_aborted);
    else             $display("FAIL tb_rgmii_mac: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_rgmii_mac: time-out");
    $finish;
  end

endmodule
