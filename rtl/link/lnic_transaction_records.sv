// Record packet assembly

module lnic_transaction_records #(
  parameter int SLOTS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     abort,

  // One record a cycle; group marks records that must share a packet with the next one
  input  logic                     push_valid,
  input  logic                     push_group,
  input  logic [63:0]              push_record,
  output logic [$clog2(SLOTS):0]   free_slots,

  // Packet toward the link layer
  output logic                     request,
  output logic [9:0]               length,
  output logic [4:0]               flits,
  input  logic                     grant,
  output logic                     sending,
  input  logic                     data_take,
  output logic [127:0]             data,
  output logic                     empty
);

  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  localparam logic [63:0] NULL_RECORD = {4'hF, 60'h0};

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // Records wait in a ring; a packet takes every record present at its grant, and records
  // keep arriving while it is sent
  logic [63:0] slots [SLOTS];

  index_t head;
  index_t tail;
  count_t count;
  count_t sent_count;
  index_t pair_index;
  logic   in_group;
  logic   drop_after;
  logic   last_take;
  logic   push;
  count_t count_next;

  assign push       = push_valid && !abort;
  assign last_take  = sending && data_take && count_t'({pair_index, 1'b0}) + count_t'(2) >= sent_count;
  assign empty      = count == '0;
  assign request    = count != '0 && !sending && !in_group;

  always_ff @(posedge clk)
    if (push)
      slots[tail] <= push_record;

  always_comb begin
    count_next = count + count_t'(push);
    if (last_take)
      count_next = count_next - sent_count;
    if (abort || (clear && (!sending || last_take)) || (last_take && drop_after))
      count_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      sent_count <= '0;
      sending    <= 1'b0;
      pair_index <= '0;
      in_group   <= 1'b0;
      drop_after <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        tail     <= tail + 1'b1;
        in_group <= push_group;
      end

      if (abort) begin
        head       <= '0;
        tail       <= '0;
        sending    <= 1'b0;
        in_group   <= 1'b0;
        drop_after <= 1'b0;
      end else if (grant) begin
        sending    <= 1'b1;
        sent_count <= count;
        pair_index <= '0;
      end else if (last_take) begin
        sending    <= 1'b0;
        drop_after <= 1'b0;
        head       <= drop_after ? tail + index_t'(push) : head + index_t'(sent_count);
        if (drop_after)
          tail <= tail + index_t'(push);
      end else if (sending && data_take) begin
        pair_index <= pair_index + 1'b1;
      end

      // A clear drops every record not yet granted; those arriving behind a packet in flight
      // go once it has been sent
      if (clear && !abort) begin
        if (sending && !last_take) begin
          drop_after <= 1'b1;
        end else begin
          head     <= tail + index_t'(push);
          in_group <= 1'b0;
        end
      end
    end

  // Keep the packet size and the free count in registers, off the paths into the credit check
  // and the record intake
  logic [COUNT_BITS-2:0] pairs;

  always_comb
    pairs = count_next[COUNT_BITS-1:1] + (COUNT_BITS-1)'(count_next[0]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      length     <= '0;
      flits      <= 5'd1;
      free_slots <= count_t'(SLOTS);
    end else begin
      length     <= 10'({pairs, 4'h0});
      flits      <= 5'(pairs) + 5'd1;
      free_slots <= count_t'(SLOTS) - count_next;
    end

  // Pad an odd count with a null record
  index_t first_slot;
  index_t second_slot;
  count_t second_index;

  assign first_slot   = head + index_t'({pair_index, 1'b0});
  assign second_slot  = first_slot + 1'b1;
  assign second_index = count_t'({pair_index, 1'b1});
  assign data         = {second_index < sent_count ? slots[second_slot] : NULL_RECORD, slots[first_slot]};

endmodule
