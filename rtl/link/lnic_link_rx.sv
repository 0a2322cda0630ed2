// Link receiver

module lnic_link_rx
  import lnic_pkg::*;
  import lnic_link_crc_pkg::*;
#(
  parameter int WINDOW = 64
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                receiving,
  input  logic                active,
  input  logic                cold_start,

  input  logic                rx_flit_valid,
  input  flit_t               rx_flit,

  output logic                control_valid,
  output flit_t               control_flit,
  output logic                header_valid,
  output logic                crc_error,

  output logic [SEQ_BITS-1:0] expected,
  output logic [SEQ_BITS-1:0] last_accepted,
  output logic                accepted,
  output logic                nak_due,
  input  logic                nak_sent,

  output logic                up_valid,
  output logic                up_first,
  output logic                up_last,
  output flit_t               up_flit
);

  localparam int BUFFER_BITS = 9;

  typedef logic [BUFFER_BITS-1:0] buffer_address_t;

  // Stage 0: register the flit
  logic  in_valid;
  flit_t in_flit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_valid <= 1'b0;
    else        in_valid <= rx_flit_valid && receiving;

  always_ff @(posedge clk)
    in_flit <= rx_flit;

  // Stage 1: CRC-16 syndrome and the data terms of the CRC-32
  logic        check_valid;
  flit_t       check_flit;
  logic [15:0] syndrome;
  logic [31:0] data_high;
  logic [31:0] data_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) check_valid <= 1'b0;
    else        check_valid <= in_valid && receiving;

  always_ff @(posedge clk) begin
    check_flit <= in_flit;
    syndrome   <= crc16_flit(in_flit[127:16]) ^ in_flit[15:0];
    data_high  <= crc32_high(in_flit[127:48]);
    data_low   <= crc32_low(in_flit[47:0]);
  end

  // Stage 2: framing
  flit_type_e      kind;
  logic [9:0]      length;
  logic            crc16_ok;
  logic            is_control;
  logic            is_packet;
  logic            length_ok;
  logic            in_packet;
  logic [4:0]      remaining;
  logic            take_header;
  logic            take_payload;
  logic            packet_end;
  buffer_address_t write_address;

  assign kind     = flit_type_e'(check_flit[127:124]);
  assign length   = check_flit[112:103];
  assign crc16_ok = syndrome == 16'h0;

  always_comb begin
    is_control = 1'b0;
    is_packet  = 1'b0;
    length_ok  = 1'b0;
    case (kind)
      FLIT_ACK, FLIT_NAK, FLIT_CREDIT, FLIT_STATUS: is_control = 1'b1;
      FLIT_MEM_WRITE, FLIT_READ_CPL: begin
        is_packet = 1'b1;
        length_ok = length != '0 && length <= 10'd256;
      end
      FLIT_REC_POSTED, FLIT_REC_NONPOSTED, FLIT_REC_CPL: begin
        is_packet = 1'b1;
        length_ok = length != '0 && length <= 10'd128;
      end
      default: ;
    endcase
  end

  assign take_header  = check_valid && !in_packet && crc16_ok && is_packet && length_ok;
  assign take_payload = check_valid && in_packet;
  assign packet_end   = take_payload && remaining == 5'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet     <= 1'b0;
      write_address <= '0;
    end else if (!receiving) begin
      in_packet <= 1'b0;
    end else begin
      if (take_header)
        in_packet <= 1'b1;
      else if (take_payload)
        in_packet <= remaining != 5'd1;
      if (take_header || take_payload)
        write_address <= write_address + 1'b1;
    end

  // Count the payload flits still due
  always_ff @(posedge clk)
    if (receiving) begin
      if (take_header)
        remaining <= 5'((length + 10'd15) >> 4);
      else if (take_payload)
        remaining <= remaining - 1'b1;
    end

  // Report control flits, headers and framing errors
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control_valid <= 1'b0;
      header_valid  <= 1'b0;
    end else begin
      control_valid <= check_valid && !in_packet && crc16_ok && is_control && receiving;
      header_valid  <= take_header && receiving;
    end

  always_ff @(posedge clk)
    control_flit <= check_flit;

  // Keep the header fields for the end of the packet
  logic [SEQ_BITS-1:0] packet_seq;
  logic [31:0]         packet_crc;
  buffer_address_t     packet_start;
  logic [4:0]          packet_flits;

  always_ff @(posedge clk)
    if (take_header) begin
      packet_seq   <= check_flit[123:113];
      packet_crc   <= check_flit[47:16];
      packet_start <= write_address;
      packet_flits <= 5'(((length + 10'd15) >> 4) + 10'd1);
    end

  // Run the CRC-32 over the header with its CRC fields zero, then the payload
  logic [31:0] crc_state;

  always_ff @(posedge clk)
    if (take_header)
      crc_state <= CRC32_START ^ data_high;
    else if (take_payload)
      crc_state <= crc32_state(crc_state) ^ data_high ^ data_low;

  // Store every header and payload flit; only accepted packets are read out. The reader trails
  // the writer by a few packets, so a read meets a write of its own address only while no packet
  // is read out and its data is dropped. The read-during-write check is left out for that reason.
  (* ram_style = "block", no_rw_check *)
  flit_t buffer [1 << BUFFER_BITS];

  always_ff @(posedge clk)
    if (take_header || take_payload)
      buffer[write_address] <= check_flit;

  // Stage 3: the CRC state now includes the last flit
  logic                ended;
  logic [SEQ_BITS-1:0] ended_seq;
  buffer_address_t     ended_start;
  logic [4:0]          ended_flits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ended <= 1'b0;
    else        ended <= packet_end && receiving;

  always_ff @(posedge clk) begin
    ended_seq   <= packet_seq;
    ended_start <= packet_start;
    ended_flits <= packet_flits;
  end

  logic                judged;
  logic                judged_crc_ok;
  logic [SEQ_BITS-1:0] judged_seq;
  buffer_address_t     judged_start;
  logic [4:0]          judged_flits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) judged <= 1'b0;
    else        judged <= ended && receiving;

  always_ff @(posedge clk) begin
    judged_crc_ok <= crc_state == packet_crc;
    judged_seq    <= ended_seq;
    judged_start  <= ended_start;
    judged_flits  <= ended_flits;
  end

  // Stage 4: check the sequence number
  logic                commit;
  logic                in_order;
  logic                duplicate;
  logic [SEQ_BITS-1:0] behind;

  // Test a distance against the window, a power of two, without a carry chain
  function automatic logic within_window(input logic [SEQ_BITS-1:0] distance);
    return distance >> $clog2(WINDOW) == '0 || distance == SEQ_BITS'(WINDOW);
  endfunction

  assign behind    = expected - judged_seq;
  assign in_order  = judged_crc_ok && behind == '0;
  assign duplicate = judged_crc_ok && behind != '0 && within_window(behind);
  assign commit    = judged && receiving;

  typedef enum logic [1:0] {
    NAK_IDLE,
    NAK_DUE,
    NAK_SENT
  } nak_state_e;

  nak_state_e nak_state;
  logic       flit_error;
  logic       packet_error;

  assign flit_error   = check_valid && receiving && !in_packet && !(crc16_ok && (is_control || (is_packet && length_ok)));
  assign packet_error = commit && !in_order && !duplicate;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected      <= '0;
      last_accepted <= '1;
      accepted      <= 1'b0;
      crc_error     <= 1'b0;
      nak_state     <= NAK_IDLE;
    end else begin
      accepted      <= commit && in_order;
      crc_error     <= flit_error || (commit && !judged_crc_ok);
      // Keep expected - 1 as well, for the acks
      if (cold_start) begin
        expected      <= '0;
        last_accepted <= '1;
      end else if (commit && in_order) begin
        expected      <= expected + 1'b1;
        last_accepted <= expected;
      end

      if (!receiving || (commit && in_order))
        nak_state <= NAK_IDLE;
      else if (nak_state == NAK_DUE && nak_sent)
        nak_state <= NAK_SENT;
      else if (nak_state == NAK_IDLE && active && (flit_error || packet_error))
        nak_state <= NAK_DUE;
    end

  assign nak_due = nak_state == NAK_DUE;

  // Queue accepted packets for the reader
  typedef struct packed {
    buffer_address_t start;
    logic [4:0]      flits;
  } packet_entry_t;

  localparam int QUEUE_DEPTH = 8;

  packet_entry_t queue [QUEUE_DEPTH];
  logic [3:0]    queue_head;
  logic [3:0]    queue_tail;
  logic          queue_pop;
  packet_entry_t queue_front;

  assign queue_front = queue[queue_head[2:0]];

  always_ff @(posedge clk)
    if (commit && in_order)
      queue[queue_tail[2:0]] <= '{start: judged_start, flits: judged_flits};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (commit && in_order)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
    end

  // Read accepted packets out at one flit a cycle
  logic            reading;
  buffer_address_t read_address;
  logic [4:0]      read_left;
  logic            read_first;
  logic            read_valid;

  assign queue_pop = (!reading || read_left == 5'd1) && queue_head != queue_tail;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reading <= 1'b0;
    else if (queue_pop)
      reading <= 1'b1;
    else if (reading)
      reading <= read_left != 5'd1;

  always_ff @(posedge clk)
    if (queue_pop) begin
      read_address <= queue_front.start;
      read_left    <= queue_front.flits;
      read_first   <= 1'b1;
    end else if (reading) begin
      read_address <= read_address + 1'b1;
      read_left    <= read_left - 1'b1;
      read_first   <= 1'b0;
    end

  assign read_valid = reading;

  // The block RAM output is registered once more, because its clock-to-output time leaves too
  // little of the cycle for the unpacking behind it
  logic  data_valid;
  logic  data_first;
  logic  data_last;
  flit_t data_flit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last  <= 1'b0;
      up_valid   <= 1'b0;
      up_first   <= 1'b0;
      up_last    <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_first <= read_valid && read_first;
      data_last  <= read_valid && read_left == 5'd1;
      up_valid   <= data_valid;
      up_first   <= data_first;
      up_last    <= data_last;
    end

  always_ff @(posedge clk) begin
    data_flit <= buffer[read_address];
    up_flit   <= data_flit;
  end

endmodule
