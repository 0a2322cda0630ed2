// Event writer

module lnic_event_writer
  import lnic_pkg::*;
#(
  parameter logic [7:0] REQUESTER = 8'h03
) (
  input  logic                clk,
  input  logic                rst_n,

  // Events from the completion writer
  input  logic                cev_valid,
  output logic                cev_ready,
  input  logic [EQ_BITS-1:0]  cev_queue,
  input  event_kind_e         cev_kind,
  input  logic [11:0]         cev_source,
  input  logic [15:0]         cev_pointer,

  // Arm results from the register decoder
  input  logic                aev_valid,
  output logic                aev_ready,
  input  logic                aev_interrupt,
  input  logic [EQ_BITS-1:0]  aev_queue,
  input  event_kind_e         aev_kind,
  input  logic [11:0]         aev_source,
  input  logic [15:0]         aev_pointer,
  input  logic [15:0]         aev_vector,

  // Error interrupt from the register decoder
  input  logic                err_valid,
  output logic                err_ready,
  input  logic [15:0]         err_vector,

  // Short writes of the completion writer, merged here
  input  logic                cpl_sw_valid,
  output logic                cpl_sw_ready,
  input  short_write_t        cpl_sw,

  // Event queue manager
  output logic                eq_req_valid,
  input  logic                eq_req_ready,
  output qm_request_t         eq_req,
  input  logic                eq_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qm_response_t        eq_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Transaction layer
  output logic                sw_valid,
  input  logic                sw_ready,
  output short_write_t        sw,
  output logic                irq_valid,
  input  logic                irq_ready,
  output logic [15:0]         irq_vector,

  output logic                overflow
);

  typedef enum logic [2:0] {
    EV_IDLE,
    EV_ENQUEUE,
    EV_WAIT,
    EV_DRAIN,
    EV_INTERRUPT
  } state_e;

  state_e        state;
  logic          running;
  event_kind_e   kind;
  logic [11:0]   source;
  logic [15:0]   pointer;
  logic          own_valid;
  short_write_t  own_sw;
  logic          prefer_own;

  // Take error interrupts first, then arm results, then completion events
  logic take_error;
  logic take_arm;
  logic take_event;

  logic idle;

  assign idle       = running && state == EV_IDLE && !own_valid;
  assign take_error = idle && err_valid;
  assign take_arm   = idle && !err_valid && aev_valid;
  assign take_event = idle && !err_valid && !aev_valid && cev_valid;
  assign err_ready  = take_error;
  assign aev_ready  = take_arm;
  assign cev_ready  = take_event;

  // Hold one short write of the completion writer. Its ready is a register, so the slice takes
  // one write every second cycle, which is the host link's own rate for short writes.
  logic         cpl_held_valid;
  short_write_t cpl_held;
  logic         cpl_held_take;
  logic         cpl_accept;
  logic         cpl_held_next;

  assign cpl_accept    = cpl_sw_valid && cpl_sw_ready;
  assign cpl_held_next = (cpl_held_valid && !cpl_held_take) || cpl_accept;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cpl_held_valid <= 1'b0;
      cpl_sw_ready   <= 1'b0;
    end else begin
      cpl_held_valid <= cpl_held_next;
      cpl_sw_ready   <= !cpl_held_next;
    end

  always_ff @(posedge clk)
    if (cpl_sw_ready)
      cpl_held <= cpl_sw;

  // Share the short-write port, alternating when both wait
  logic         cpl_offer;
  logic         select_own;
  logic         out_move;
  logic         out_take;
  logic         own_take;
  short_write_t out_next;

  // Hold back the completion writer while the port drains ahead of an interrupt
  assign cpl_offer     = cpl_held_valid && state != EV_DRAIN;
  assign select_own    = own_valid && (prefer_own || !cpl_offer);
  assign out_next      = select_own ? own_sw : cpl_held;
  assign out_move      = !sw_valid || sw_ready;
  assign out_take      = out_move && (own_valid || cpl_offer);
  assign own_take      = out_take && select_own;
  assign cpl_held_take = out_take && !select_own;

  // Drive the short-write port from one register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sw_valid <= 1'b0;
    else if (out_move)
      sw_valid <= own_valid || cpl_offer;

  always_ff @(posedge clk)
    if (out_move)
      sw <= out_next;

  // Place the event in its ring
  logic [15:0] ring_mask;
  logic [15:0] ring_slot;
  event_t      entry;

  assign ring_mask = (16'd1 << eq_rsp.log_size) - 16'd1;
  assign ring_slot = eq_rsp.pointer & ring_mask;

  always_comb begin
    entry          = '0;
    entry.phase    = !eq_rsp.pointer[eq_rsp.log_size];
    entry.kind     = kind;
    entry.source   = source;
    entry.pointer  = pointer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      state        <= EV_IDLE;
      kind         <= EV_TX_CPL;
      source       <= '0;
      pointer      <= '0;
      eq_req_valid <= 1'b0;
      eq_req       <= '0;
      own_valid    <= 1'b0;
      own_sw       <= '0;
      prefer_own   <= 1'b0;
      irq_valid    <= 1'b0;
      irq_vector   <= '0;
      overflow     <= 1'b0;
    end else begin
      running  <= 1'b1;
      overflow <= 1'b0;

      if (out_take)
        prefer_own <= !select_own;
      if (own_take)
        own_valid <= 1'b0;

      case (state)
        EV_IDLE: begin
          if (take_error) begin
            irq_valid  <= 1'b1;
            irq_vector <= err_vector;
            state      <= EV_INTERRUPT;
          end else if (take_arm && aev_interrupt) begin
            irq_vector <= aev_vector;
            state      <= EV_DRAIN;
          end else if (take_arm || take_event) begin
            kind         <= take_arm ? aev_kind : cev_kind;
            source       <= take_arm ? aev_source : cev_source;
            pointer      <= take_arm ? aev_pointer : cev_pointer;
            eq_req_valid <= 1'b1;
            eq_req       <= '{op: QOP_ENQUEUE, queue: 12'(take_arm ? aev_queue : cev_queue),
                              count: 3'd1, requester: REQUESTER, default: '0};
            state        <= EV_ENQUEUE;
          end
        end

        EV_ENQUEUE: begin
          if (eq_req_ready) begin
            eq_req_valid <= 1'b0;
            state        <= EV_WAIT;
          end
        end

        // Drop the event if the queue is full, disabled or poisoned
        EV_WAIT: begin
          if (eq_rsp_valid && eq_rsp.requester == REQUESTER) begin
            if (eq_rsp.status == ST_OK && eq_rsp.count != 3'd0) begin
              own_valid           <= 1'b1;
              own_sw.host_address <= eq_rsp.base + {29'd0, ring_slot, 3'd0};
              own_sw.length       <= 5'd8;
              own_sw.data         <= {64'd0, entry};
              irq_vector          <= 16'(eq_rsp.target);
              state               <= eq_rsp.raise_event ? EV_DRAIN : EV_IDLE;
            end else begin
              overflow <= eq_rsp.status == ST_OK;
              state    <= EV_IDLE;
            end
          end
        end

        // Send the interrupt only after the event writes ahead of it have left the port. An arm
        // interrupt waits here too, because the event that raised it can still sit in the
        // short-write register, and the transaction layer may take an interrupt ahead of it.
        EV_DRAIN: begin
          if (!own_valid && out_move) begin
            irq_valid <= 1'b1;
            state     <= EV_INTERRUPT;
          end
        end

        EV_INTERRUPT: begin
          if (irq_ready) begin
            irq_valid <= 1'b0;
            state     <= EV_IDLE;
          end
        end

        default: state <= EV_IDLE;
      endcase
    end
  end

endmodule
