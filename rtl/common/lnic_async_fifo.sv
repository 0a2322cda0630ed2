// Asynchronous FIFO

module lnic_async_fifo #(
  parameter int WIDTH          = 36,
  parameter int DEPTH_LOG2     = 9,
  parameter int READ_REGISTERS   = 3,
  parameter int WRITE_LOOK_AHEAD = 2,
  parameter int READ_LOOK_AHEAD  = 2,
  parameter int BLOCK_BITS       = 0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,

  output logic [DEPTH_LOG2:0]   wr_level,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Reduce each bit on its own. A running xor maps to a chain of LUTs as deep as the pointer,
  // while separate reductions give a tree of two levels for 512 words.
  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    for (int i = 0; i <= DEPTH_LOG2; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Hold both sides in reset while either port is in reset
  logic both_out_of_reset;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign both_out_of_reset = wr_rst_n & rd_rst_n;

  lnic_reset_sync wr_reset (.clk(wr_clk), .arst_n(both_out_of_reset), .rst_n(wr_side_rst_n));
  lnic_reset_sync rd_reset (.clk(rd_clk), .arst_n(both_out_of_reset), .rst_n(rd_side_rst_n));

  pointer_t rd_pointer;
  (* lnic_gray_crossing *) pointer_t rd_pointer_gray;

  // Write side. The second synchronizer stage of each side carries keep, because Yosys
  // otherwise folds its name into the compare logic and the crossing reports lose it.
  pointer_t wr_pointer;
  pointer_t wr_pointer_next;
  pointer_t wr_gray_next;
  (* lnic_gray_crossing *) pointer_t wr_pointer_gray;
  (* async_reg = "true" *) pointer_t rd_gray_meta;
  (* async_reg = "true", keep *) pointer_t rd_gray_sync;
  pointer_t rd_pointer_at_wr;
  pointer_t full_mark;
  logic     full;
  logic     write;

  // Compare Gray codes, so no decode sits in front of the flags. A binary pointer one lap
  // ahead differs in the top bit, which in Gray code flips the top two bits.
  assign full_mark = rd_gray_sync ^ pointer_t'(DEPTH + DEPTH / 2);
  assign wr_ready  = !full;
  assign write     = wr_valid && !full;

  // Store the words. A non-zero BLOCK_BITS puts that many low bits into block RAM at any depth
  // and the bits above them into LUT RAM, so a word a little wider than one EBR takes one EBR.
  // Both parts then need a read register.
  logic [WIDTH-1:0] stored_word;

  if (BLOCK_BITS == 0) begin : g_memory

    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    assign stored_word = memory[rd_pointer[DEPTH_LOG2-1:0]];

  end else if (BLOCK_BITS >= WIDTH) begin : g_block_memory

    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    assign stored_word = memory[rd_pointer[DEPTH_LOG2-1:0]];

  end else begin : g_split_memory

    (* ram_style = "block" *) logic [BLOCK_BITS-1:0] low_memory [DEPTH];
    (* ram_style = "distributed" *) logic [WIDTH-1:BLOCK_BITS] high_memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write) begin
        low_memory[wr_pointer[DEPTH_LOG2-1:0]]  <= wr_data[BLOCK_BITS-1:0];
        high_memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data[WIDTH-1:BLOCK_BITS];
      end
    end

    assign stored_word = {high_memory[rd_pointer[DEPTH_LOG2-1:0]], low_memory[rd_pointer[DEPTH_LOG2-1:0]]};

  end

  if (BLOCK_BITS != 0 && READ_REGISTERS == 0) begin : g_block_needs_register
    $error("lnic_async_fifo: BLOCK_BITS needs READ_REGISTERS of 1 or more");
  end

  if (WRITE_LOOK_AHEAD == 2) begin : g_write_look_ahead

    pointer_t wr_gray_plus_two;
    logic     full_now;
    logic     full_after_write;

    // Compare a cycle ahead for both outcomes of the next write, so the flag is one gate after
    // the write. The compares use the read pointer a cycle older, which only holds full longer.
    // The reset sets full, which closes the port.
    always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
      if (!wr_side_rst_n) begin
        wr_pointer       <= '0;
        wr_pointer_next  <= pointer_t'(1);
        wr_pointer_gray  <= '0;
        wr_gray_next     <= to_gray(pointer_t'(1));
        wr_gray_plus_two <= to_gray(pointer_t'(2));
        rd_gray_meta     <= '0;
        rd_gray_sync     <= '0;
        rd_pointer_at_wr <= '0;
        full_now         <= 1'b0;
        full_after_write <= 1'b0;
        full             <= 1'b1;
        wr_level         <= '0;
      end else begin
        rd_gray_meta     <= rd_pointer_gray;
        rd_gray_sync     <= rd_gray_meta;
        rd_pointer_at_wr <= from_gray(rd_gray_sync);
        full_now         <= write ? wr_gray_next == full_mark : wr_pointer_gray == full_mark;
        full_after_write <= write ? wr_gray_plus_two == full_mark : wr_gray_next == full_mark;
        full             <= write ? full_after_write : full_now;
        wr_level         <= (write ? wr_pointer_next : wr_pointer) - rd_pointer_at_wr;
        if (write) begin
          wr_pointer       <= wr_pointer_next;
          wr_pointer_next  <= wr_pointer_next + 1'b1;
          wr_pointer_gray  <= wr_gray_next;
          wr_gray_next     <= wr_gray_plus_two;
          wr_gray_plus_two <= to_gray(wr_pointer_next + pointer_t'(2));
        end
      end
    end

  end else begin : g_write_plain

    assign wr_pointer_next = wr_pointer + 1'b1;

    // Keep the next Gray code in a register where the carry chain ahead of the compare is
    // too slow for the clock
    if (WRITE_LOOK_AHEAD == 1) begin : g_next_register
      always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) wr_gray_next <= to_gray(pointer_t'(1));
        else if (write)     wr_gray_next <= to_gray(wr_pointer + pointer_t'(2));
      end
    end else begin : g_next_logic
      assign wr_gray_next = to_gray(wr_pointer_next);
    end

    // Compare both outcomes of the write, so the write still enters the flag at the last gate.
    // The reset sets full, which closes the port.
    always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
      if (!wr_side_rst_n) begin
        wr_pointer       <= '0;
        wr_pointer_gray  <= '0;
        rd_gray_meta     <= '0;
        rd_gray_sync     <= '0;
        rd_pointer_at_wr <= '0;
        full             <= 1'b1;
        wr_level         <= '0;
      end else begin
        rd_gray_meta     <= rd_pointer_gray;
        rd_gray_sync     <= rd_gray_meta;
        rd_pointer_at_wr <= from_gray(rd_gray_sync);
        full             <= write ? wr_gray_next == full_mark : wr_pointer_gray == full_mark;
        wr_level         <= (write ? wr_pointer_next : wr_pointer) - rd_pointer_at_wr;
        if (write) begin
          wr_pointer      <= wr_pointer_next;
          wr_pointer_gray <= wr_gray_next;
        end
      end
    end

  end

  // Read side
  (* async_reg = "true" *) pointer_t wr_gray_meta;
  (* async_reg = "true", keep *) pointer_t wr_gray_sync;
  pointer_t wr_pointer_at_rd;
  pointer_t rd_pointer_next;
  pointer_t rd_gray_next;
  logic     empty;
  logic     fetch;

  if (READ_LOOK_AHEAD == 2) begin : g_read_look_ahead

    pointer_t rd_gray_plus_two;
    logic     empty_now;
    logic     empty_after_fetch;

    // Compare a cycle ahead for both outcomes of the next fetch, as on the write side. The
    // older write pointer only holds empty longer.
    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) begin
        rd_pointer        <= '0;
        rd_pointer_next   <= pointer_t'(1);
        rd_pointer_gray   <= '0;
        rd_gray_next      <= to_gray(pointer_t'(1));
        rd_gray_plus_two  <= to_gray(pointer_t'(2));
        wr_gray_meta      <= '0;
        wr_gray_sync      <= '0;
        wr_pointer_at_rd  <= '0;
        empty_now         <= 1'b1;
        empty_after_fetch <= 1'b0;
        empty             <= 1'b1;
        rd_level          <= '0;
      end else begin
        wr_gray_meta      <= wr_pointer_gray;
        wr_gray_sync      <= wr_gray_meta;
        wr_pointer_at_rd  <= from_gray(wr_gray_sync);
        empty_now         <= fetch ? rd_gray_next == wr_gray_sync
                                   : rd_pointer_gray == wr_gray_sync;
        empty_after_fetch <= fetch ? rd_gray_plus_two == wr_gray_sync
                                   : rd_gray_next == wr_gray_sync;
        empty             <= fetch ? empty_after_fetch : empty_now;
        rd_level          <= wr_pointer_at_rd - rd_pointer;
        if (fetch) begin
          rd_pointer       <= rd_pointer_next;
          rd_pointer_next  <= rd_pointer_next + 1'b1;
          rd_pointer_gray  <= rd_gray_next;
          rd_gray_next     <= rd_gray_plus_two;
          rd_gray_plus_two <= to_gray(rd_pointer_next + pointer_t'(2));
        end
      end
    end

  end else begin : g_read_plain

    assign rd_pointer_next = rd_pointer + 1'b1;

    if (READ_LOOK_AHEAD == 1) begin : g_next_register
      always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) rd_gray_next <= to_gray(pointer_t'(1));
        else if (fetch)     rd_gray_next <= to_gray(rd_pointer + pointer_t'(2));
      end
    end else begin : g_next_logic
      assign rd_gray_next = to_gray(rd_pointer_next);
    end

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) begin
        rd_pointer       <= '0;
        rd_pointer_gray  <= '0;
        wr_gray_meta     <= '0;
        wr_gray_sync     <= '0;
        wr_pointer_at_rd <= '0;
        empty            <= 1'b1;
        rd_level         <= '0;
      end else begin
        wr_gray_meta     <= wr_pointer_gray;
        wr_gray_sync     <= wr_gray_meta;
        wr_pointer_at_rd <= from_gray(wr_gray_sync);
        empty            <= fetch ? rd_gray_next == wr_gray_sync : rd_pointer_gray == wr_gray_sync;
        rd_level         <= wr_pointer_at_rd - rd_pointer;
        if (fetch) begin
          rd_pointer      <= rd_pointer_next;
          rd_pointer_gray <= rd_gray_next;
        end
      end
    end

  end

  // The reset holds empty high, so fetch stays low
  if (READ_REGISTERS == 0) begin : g_no_register

    // Read the array without a register, which only LUT RAM can do. rd_valid is gated with the
    // reset as well, because a two-state simulation starts with empty low.
    assign rd_valid = !empty && rd_side_rst_n;
    assign fetch    = !empty && rd_ready;
    assign rd_data  = stored_word;

  end else if (READ_REGISTERS == 1) begin : g_output_register

    // Read the array straight into the output register
    assign fetch = !empty && (!rd_valid || rd_ready);

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= stored_word;
    end

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) rd_valid <= 1'b0;
      else                rd_valid <= fetch || (rd_valid && !rd_ready);
    end

  end else if (READ_REGISTERS == 2) begin : g_ram_register

    // The block RAM output register and the output register. has_space is kept in a register
    // and tells whether one of the two is empty, so rd_ready is one gate from fetch.
    logic             ram_valid;
    logic [WIDTH-1:0] ram_data;
    logic             advance_ram;
    logic             ram_valid_next;
    logic             rd_valid_next;
    logic             has_space;

    assign advance_ram    = ram_valid && (!rd_valid || rd_ready);
    assign fetch          = !empty && (has_space || rd_ready);
    assign ram_valid_next = fetch || (ram_valid && !advance_ram);
    assign rd_valid_next  = advance_ram || (rd_valid && !rd_ready);

    always_ff @(posedge rd_clk) begin
      if (fetch)       ram_data <= stored_word;
      if (advance_ram) rd_data  <= ram_data;
    end

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) begin
        has_space <= 1'b1;
        ram_valid <= 1'b0;
        rd_valid  <= 1'b0;
      end else begin
        ram_valid <= ram_valid_next;
        rd_valid  <= rd_valid_next;
        has_space <= !(ram_valid_next && rd_valid_next);
      end
    end

  end else if (READ_REGISTERS == 4) begin : g_spare_register

    // The RAM output register, the fabric register beside the RAM and the output register,
    // with a spare register that takes a word when the output stalls. Fetch and the first two
    // stages move on registered state only, and rd_ready reaches just the output and spare
    // enables, so a late rd_ready never reaches the RAM or the pointers.
    logic             ram_valid;
    logic [WIDTH-1:0] ram_data;
    logic             near_valid;
    logic [WIDTH-1:0] near_data;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             advance_ram;
    logic             advance_near;
    logic             load_output;
    logic             load_spare;

    assign advance_near = near_valid && !spare_valid;
    assign advance_ram  = ram_valid && (!near_valid || !spare_valid);
    assign fetch        = !empty && !(ram_valid && near_valid && spare_valid);
    assign load_output  = !rd_valid || rd_ready;
    assign load_spare   = advance_near && !load_output;

    always_ff @(posedge rd_clk) begin
      if (fetch)       ram_data   <= stored_word;
      if (advance_ram) near_data  <= ram_data;
      if (load_spare)  spare_data <= near_data;
      if (load_output) rd_data    <= spare_valid ? spare_data : near_data;
    end

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) begin
        ram_valid   <= 1'b0;
        near_valid  <= 1'b0;
        spare_valid <= 1'b0;
        rd_valid    <= 1'b0;
      end else begin
        ram_valid   <= fetch || (ram_valid && !advance_ram);
        near_valid  <= advance_ram || (near_valid && !advance_near);
        spare_valid <= spare_valid ? !load_output : load_spare;
        rd_valid    <= load_output ? (spare_valid || near_valid) : 1'b1;
      end
    end

  end else begin : g_read_registers

    // The block RAM output register, a fabric register placed next to the RAM, and the
    // output register. The middle one has a single load so it can sit beside the RAM, which
    // keeps the slow RAM clock-to-output time to a short route.
    logic             ram_valid;
    logic [WIDTH-1:0] ram_data;
    logic             near_valid;
    logic [WIDTH-1:0] near_data;
    logic             advance_ram;
    logic             advance_near;
    logic             ram_valid_next;
    logic             near_valid_next;
    logic             rd_valid_next;
    logic             has_space;

    // Each enable is one gate after rd_ready. has_space is kept in a register and tells
    // whether one of the three registers is empty.
    assign advance_near = near_valid && (!rd_valid || rd_ready);
    assign advance_ram  = ram_valid && (!near_valid || !rd_valid || rd_ready);
    assign fetch        = !empty && (has_space || rd_ready);

    assign ram_valid_next  = fetch || (ram_valid && !advance_ram);
    assign near_valid_next = advance_ram || (near_valid && !advance_near);
    assign rd_valid_next   = advance_near || (rd_valid && !rd_ready);

    always_ff @(posedge rd_clk) begin
      if (fetch)        ram_data  <= stored_word;
      if (advance_ram)  near_data <= ram_data;
      if (advance_near) rd_data   <= near_data;
    end

    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
      if (!rd_side_rst_n) begin
        has_space  <= 1'b1;
        ram_valid  <= 1'b0;
        near_valid <= 1'b0;
        rd_valid   <= 1'b0;
      end else begin
        ram_valid  <= ram_valid_next;
        near_valid <= near_valid_next;
        rd_valid   <= rd_valid_next;
        has_space  <= !(ram_valid_next && near_valid_next && rd_valid_next);
      end
    end

  end

endmodule
