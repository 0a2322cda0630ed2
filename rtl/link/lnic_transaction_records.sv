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
  output logic                     room_one,
  output logic                     room_three,

  // Packet toward the link layer
  output logic                     request,
  output logic [9:0]               length,
  output logic [4:0]               flits,
  input  logic                     grant,
  output logic                     sending,
  input  logic                     data_take,
  output logic [127:0]             data,
  output logic                     data_pair,
  output logic                     empty
);

  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // Records wait in a ring; a packet takes every record present at its grant, and records
  // keep arriving while it is sent
  logic [63:0] slots [SLOTS];

  typedef logic [COUNT_BITS-2:0] pairs_t;

  index_t     head;
  index_t     tail;
  count_t     count;
  count_t     sent_count;
  index_t     pair_index;
  count_t     pair_left;
  logic       final_pair;
  logic       in_group;
  logic       drop_after;
  logic       last_take;
  logic       push;
  logic       zero_next;
  count_t     rest;
  count_t     count_plus;
  count_t     rest_plus;
  count_t     base;
  count_t     base_plus;
  count_t     count_next;
  pairs_t     pairs_next;
  logic [4:0] flits_next;
  index_t     tail_plus;
  index_t     tail_next;

  // Let a push through under abort, because the abort clears the count and pointers anyway
  assign push       = push_valid;
  assign last_take  = sending && data_take && final_pair;
  assign empty      = count == '0;

  always_ff @(posedge clk)
    if (push)
      slots[tail] <= push_record;

  // Work out the outcomes with and without a push from registers, so the late push only
  // selects. Arithmetic on the push itself put the record intake in series with three carry
  // chains. A count of n records makes (n + 1) / 2 pairs.
  assign zero_next  = abort || (clear && (!sending || last_take)) || (last_take && drop_after);
  assign rest       = count - sent_count;
  assign count_plus = count + 1'b1;
  assign rest_plus  = rest + 1'b1;
  assign base       = last_take ? rest : count;
  assign base_plus  = last_take ? rest_plus : count_plus;
  assign tail_plus  = tail + 1'b1;
  assign tail_next  = push ? tail_plus : tail;

  always_comb
    if (zero_next) begin
      count_next = '0;
      pairs_next = '0;
      flits_next = 5'd1;
    end else if (push) begin
      count_next = base_plus;
      pairs_next = base[COUNT_BITS-1:1] + 1'b1;
      flits_next = 5'(base[COUNT_BITS-1:1]) + 5'd2;
    end else begin
      count_next = base;
      pairs_next = base_plus[COUNT_BITS-1:1];
      flits_next = 5'(base_plus[COUNT_BITS-1:1]) + 5'd1;
    end

  // Move the ring pointers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      sending    <= 1'b0;
      in_group   <= 1'b0;
      drop_after <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        tail     <= tail_plus;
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
      end else if (last_take) begin
        sending    <= 1'b0;
        drop_after <= 1'b0;
        head       <= drop_after ? tail_next : head + index_t'(sent_count);
        if (drop_after)
          tail <= tail_next;
      end

      // A clear drops every record not yet granted; those arriving behind a packet in flight
      // go once it has been sent
      if (clear && !abort) begin
        if (sending && !last_take) begin
          drop_after <= 1'b1;
        end else begin
          head     <= tail_next;
          in_group <= 1'b0;
        end
      end
    end

  // final_pair tells whether pair_index is the last pair of the packet, and is kept a cycle
  // ahead so the take does not wait for a compare. pair_left counts the records from that pair
  // to the end of the packet. The grant loads all four before sending rises, so none has a reset.
  always_ff @(posedge clk)
    if (!abort) begin
      if (grant) begin
        sent_count <= count;
        pair_index <= '0;
        pair_left  <= count;
        final_pair <= count <= count_t'(2);
      end else if (sending && data_take && !last_take) begin
        pair_index <= pair_index + 1'b1;
        pair_left  <= pair_left - count_t'(2);
        final_pair <= pair_left <= count_t'(4);
      end
    end

  // Keep the request, the packet size and the room flags in registers, off the paths into the
  // credit check, the grant and the record intake
  logic any_next;
  logic sending_next;
  logic group_next;

  assign any_next     = !zero_next && (push || (last_take ? count != sent_count : count != '0));
  assign sending_next = !abort && (grant || (sending && !last_take));
  assign group_next   = !abort && !(clear && !(sending && !last_take)) && (push ? push_group : in_group);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request    <= 1'b0;
      room_one   <= 1'b1;
      room_three <= 1'b1;
    end else begin
      request    <= any_next && !sending_next && !group_next;
      room_one   <= count_next <= count_t'(SLOTS - 1);
      room_three <= count_next <= count_t'(SLOTS - 3);
    end

  always_ff @(posedge clk) begin
    length <= 10'({pairs_next, 4'h0});
    flits  <= flits_next;
  end

  // Flag a pair without its second record, to be padded with a null record
  index_t first_slot;
  index_t second_slot;

  assign first_slot   = head + index_t'({pair_index, 1'b0});
  assign second_slot  = first_slot + 1'b1;
  assign data         = {slots[second_slot], slots[first_slot]};
  assign data_pair    = pair_left >= count_t'(2);

endmodule
