// Statistics counters of all ports

module lnic_mac_counter_bank
  import lnic_pkg::*;
#(
  parameter int PORT_COUNT = PORTS
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Events, one cycle each
  input  logic [PORT_COUNT-1:0]       tx_frame,
  input  logic [PORT_COUNT-1:0][10:0] tx_bytes,
  input  logic [PORT_COUNT-1:0]       tx_error,
  input  logic [PORT_COUNT-1:0]       rx_frame,
  input  logic [PORT_COUNT-1:0][10:0] rx_bytes,
  input  logic [PORT_COUNT-1:0]       rx_drop_fcs,
  input  logic [PORT_COUNT-1:0]       rx_drop_no_buffer,
  input  logic [PORT_COUNT-1:0]       rx_drop_queue,

  // Word read_index of port read_port, one access at a time
  input  logic                        read_valid,
  input  logic [3:0]                  read_port,
  input  logic [3:0]                  read_index,
  output logic                        read_done,
  output logic [31:0]                 read_data
);

  localparam int COUNTERS = 8;

  // The bank visits one counter every four cycles. Two slots add the pending count to the
  // low and then the high word, and the other two serve a waiting register read. Pending
  // counts must last one round of every counter plus the clear after a reset, at one event
  // a cycle at worst.
  localparam int ROUND       = 4 * COUNTERS * PORT_COUNT;
  localparam int ADDRESSES   = 128;
  localparam int EVENT_BITS  = $clog2(ROUND + ADDRESSES + 1);
  localparam int BYTE_BITS   = EVENT_BITS + 11;
  localparam int LATCH_GROUP = 6;

  typedef logic [6:0] address_t;

  if (PORT_COUNT > LATCH_GROUP) begin : g_too_many_ports
    $error("the counter bank holds at most six ports");
  end

  // Event steps of every port
  logic [PORT_COUNT-1:0][COUNTERS-1:0][10:0] step;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : steps
    assign step[p][0] = 11'(tx_frame[p]);
    assign step[p][1] = tx_frame[p] ? tx_bytes[p] : 11'd0;
    assign step[p][2] = 11'(rx_frame[p]);
    assign step[p][3] = rx_frame[p] ? rx_bytes[p] : 11'd0;
    assign step[p][4] = 11'(rx_drop_fcs[p]);
    assign step[p][5] = 11'(rx_drop_no_buffer[p]);
    assign step[p][6] = 11'(rx_drop_queue[p]);
    assign step[p][7] = 11'(tx_error[p]);
  end

  // Sequence of visits: slot, then counter, then port
  logic       clearing;
  address_t   clear_address;
  logic [1:0] slot;
  logic [2:0] visit_counter;
  logic [2:0] visit_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      slot          <= '0;
      visit_counter <= '0;
      visit_port    <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == address_t'(ADDRESSES - 1)) clearing <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
      if (slot == 2'd1) begin
        visit_counter <= visit_counter + 1'b1;
        if (visit_counter == 3'(COUNTERS - 1))
          visit_port <= (visit_port == 3'(PORT_COUNT - 1)) ? '0 : visit_port + 1'b1;
      end
    end
  end

  // Count events per port and counter, and hand over the count two slots before its
  // visit. A count that is taken restarts from the event of that cycle. Byte counts are
  // binary. The single events step a linear feedback shift register instead, which needs no
  // carry chain, and the taken state is turned back into a count by a table in block RAM.
  localparam int LFSR_BITS = 9;

  typedef logic [LFSR_BITS-1:0] lfsr_t;

  function automatic lfsr_t lfsr_step(input lfsr_t state);
    return {state[LFSR_BITS-2:0], ~(state[8] ^ state[4])};
  endfunction

  if (ROUND + ADDRESSES >= (1 << LFSR_BITS) - 1) begin : g_lfsr_too_short
    $error("the event registers are too short for the round");
  end

  logic                                 take_now;
  logic                                 clear_start;
  logic [PORT_COUNT-1:0][BYTE_BITS-1:0] port_bytes;
  lfsr_t [PORT_COUNT-1:0]               port_state;
  logic [BYTE_BITS-1:0]                 bytes_pending [PORT_COUNT][2];
  logic [BYTE_BITS-1:0]                 bytes_next [PORT_COUNT][2];
  lfsr_t                                event_state [PORT_COUNT][COUNTERS];
  logic [COUNTERS-1:0]                  event_step [PORT_COUNT];

  assign take_now    = !clearing && slot == 2'd2;
  assign clear_start = clearing && clear_address == '0;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : ports
    for (genvar c = 0; c < COUNTERS; c++) begin : counters
      logic taken;

      assign taken = take_now && visit_port == 3'(p) && visit_counter == 3'(c);

      if (c == 1 || c == 3) begin : g_bytes
        assign bytes_next[p][c/2] = bytes_pending[p][c/2] + BYTE_BITS'(step[p][c]);

        always_ff @(posedge clk) begin
          if (clear_start) bytes_pending[p][c/2] <= '0;
          else if (taken)  bytes_pending[p][c/2] <= BYTE_BITS'(step[p][c]);
          else             bytes_pending[p][c/2] <= bytes_next[p][c/2];
        end

        assign event_state[p][c] = '0;
        assign event_step[p][c]  = 1'b0;
      end else begin : g_events
        assign event_step[p][c] = step[p][c][0];

        // Step from state zero into state one at a take with an event. Only bit 0 differs
        // from a clear, so the upper bits keep the flip-flops' synchronous reset.
        lfsr_t stepped;

        assign stepped = lfsr_step(event_state[p][c]);

        always_ff @(posedge clk) begin
          if (clear_start || taken)  event_state[p][c][LFSR_BITS-1:1] <= '0;
          else if (event_step[p][c]) event_state[p][c][LFSR_BITS-1:1] <= stepped[LFSR_BITS-1:1];

          if (clear_start)           event_state[p][c][0] <= 1'b0;
          else if (taken)            event_state[p][c][0] <= event_step[p][c];
          else if (event_step[p][c]) event_state[p][c][0] <= stepped[0];
        end
      end
    end

    assign port_bytes[p] = bytes_pending[p][visit_counter[1]];
    assign port_state[p] = event_state[p][visit_counter];
  end

  // Count of every register state, the all-ones state excepted
  (* ram_style = "block" *) logic [LFSR_BITS-1:0] lfsr_count [1 << LFSR_BITS];

  initial begin
    lfsr_t state;
    state = '0;
    for (int i = 0; i < (1 << LFSR_BITS); i++) lfsr_count[i] = '0;
    for (int i = 0; i < (1 << LFSR_BITS) - 1; i++) begin
      lfsr_count[state] = LFSR_BITS'(i);
      state = lfsr_step(state);
    end
  end

  // Register the taken state, then look it up. The wide select and the table address were
  // one path, which crossed the bank twice. The count is registered once more before the
  // adder, so the table's output register takes the read and the adder starts from a flop.
  lfsr_t take_state;
  lfsr_t take_read;
  lfsr_t take_count;

  // Hold state zero, whose count is zero, until the first take after the clear, because the
  // first visit after the clear is added without a take.
  always_ff @(posedge clk) begin
    if (clearing)      take_state <= '0;
    else if (take_now) take_state <= port_state[visit_port];
    take_read  <= lfsr_count[take_state];
    take_count <= take_read;
  end

  // Choose the address of this cycle
  logic       request_waiting;
  logic       request_started;
  logic [2:0] request_port;
  logic [3:0] request_index;
  address_t   read_address;
  address_t   latch_address;

  assign latch_address = {3'(LATCH_GROUP), request_port, 1'b0};

  always_comb begin
    case (slot)
      2'd0:    read_address = {visit_port, visit_counter, 1'b0};
      2'd1:    read_address = {visit_port, visit_counter, 1'b1};
      2'd2:    read_address = request_index[0] ? latch_address : {request_port, request_index[3:1], 1'b0};
      default: read_address = {request_port, request_index[3:1], 1'b1};
    endcase
  end

  // Counter words, low word at even addresses, port latches in group six
  (* ram_style = "block" *) logic [31:0] memory [ADDRESSES];
  logic [31:0] ram_data;
  logic        write_enable;
  address_t    write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    ram_data <= memory[read_address];
    if (write_enable) memory[write_address] <= write_data;
  end

  // Track what the RAM returns this cycle
  logic                 add_low;
  logic                 add_high;
  logic                 answer_low;
  logic                 copy_high;
  logic                 copy_even;
  address_t             data_address;
  logic [BYTE_BITS-1:0] take;
  logic                 take_bytes;
  logic                 carry;
  logic [31:0]          addend;
  logic [32:0]          sum;

  assign addend = add_low ? (take_bytes ? 32'(take) : 32'(take_count)) : 32'(add_high && carry);
  assign sum    = {1'b0, ram_data} + {1'b0, addend};

  always_comb begin
    write_enable  = clearing || add_low || add_high || (copy_high && copy_even);
    write_address = clearing ? clear_address : (copy_high ? latch_address : data_address);
    write_data    = clearing ? 32'd0 : sum[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_low         <= 1'b0;
      add_high        <= 1'b0;
      answer_low      <= 1'b0;
      copy_high       <= 1'b0;
      copy_even       <= 1'b0;
      take_bytes      <= 1'b0;
      carry           <= 1'b0;
      request_waiting <= 1'b0;
      request_started <= 1'b0;
      read_done       <= 1'b0;
      read_data       <= '0;
    end else begin
      add_low      <= !clearing && slot == 2'd0;
      add_high     <= !clearing && slot == 2'd1;
      answer_low   <= !clearing && slot == 2'd2 && request_waiting;
      copy_high    <= !clearing && slot == 2'd3 && request_started;
      copy_even    <= !request_index[0];
      if (add_low) carry <= sum[32];
      if (take_now) take_bytes <= visit_counter == 3'd1 || visit_counter == 3'd3;

      // Take a request, or answer zero while the bank is cleared
      read_done <= 1'b0;
      if (read_valid && read_port < 4'(PORT_COUNT)) begin
        if (clearing) begin
          read_done <= 1'b1;
          read_data <= '0;
        end else begin
          request_waiting <= 1'b1;
        end
      end

      // Answer once the high word has been copied to the latch
      if (!clearing && slot == 2'd2) request_started <= request_waiting;
      if (answer_low) read_data <= ram_data;
      if (copy_high) begin
        request_waiting <= 1'b0;
        request_started <= 1'b0;
        read_done       <= 1'b1;
      end
    end
  end

  // Register the address, the byte count and the request fields, which the slot flags and
  // request_waiting qualify
  always_ff @(posedge clk) begin
    data_address <= read_address;
    if (take_now) take <= port_bytes[visit_port];
    if (read_valid && read_port < 4'(PORT_COUNT) && !clearing) begin
      request_port  <= read_port[2:0];
      request_index <= read_index;
    end
  end

endmodule
