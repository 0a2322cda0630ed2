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
    EV_WRITE,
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
  logic          raise;

  // Take error interrupts first, then arm results, then completion events
  logic take_error;
  logic take_arm;
  logic take_event;

  assign take_error = running && state == EV_IDLE && err_valid;
  assign take_arm   = running && state == EV_IDLE && !err_valid && aev_valid;
  assign take_event = running && state == EV_IDLE && !err_valid && !aev_valid && cev_valid;
  assign err_ready  = take_error;
  assign aev_ready  = take_arm;
  assign cev_ready  = take_event;

  // Take the completion writer's short writes through a skid pair, so its ready is a register
  logic         cpl_held_valid;
  short_write_t cpl_held;
  logic         cpl_skid_valid;
  short_write_t cpl_skid;
  logic         cpl_held_take;
  logic         cpl_move;
  logic         cpl_accept;

  assign cpl_move   = !cpl_held_valid || cpl_held_take;
  assign cpl_accept = cpl_sw_valid && cpl_sw_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cpl_held_valid <= 1'b0;
      cpl_skid_valid <= 1'b0;
      cpl_sw_ready   <= 1'b0;
    end else begin
      if (cpl_move) begin
        cpl_held_valid <= cpl_skid_valid || cpl_accept;
        cpl_skid_valid <= 1'b0;
        cpl_sw_ready   <= 1'b1;
      end else begin
        cpl_skid_valid <= cpl_skid_valid || cpl_accept;
        cpl_sw_ready   <= !(cpl_skid_valid || cpl_accept);
      end
    end

  always_ff @(posedge clk) begin
    if (cpl_move)
      cpl_held <= cpl_skid_valid ? cpl_skid : cpl_sw;
    if (!cpl_skid_valid)
      cpl_skid <= cpl_sw;
  end

  // Share the short-write port, alternating when both wait
  logic         select_own;
  logic         out_room;
  logic         out_take;
  logic         out_skid_valid;
  short_write_t out_skid;
  short_write_t out_next;
  logic         out_move;

  // Hold back the completion writer while an event write drains ahead of its interrupt
  assign out_room      = !out_skid_valid && state != EV_DRAIN;
  assign select_own    = own_valid && (prefer_own || !cpl_held_valid);
  assign out_take      = (own_valid || cpl_held_valid) && out_room;
  assign out_next      = select_own ? own_sw : cpl_held;
  assign cpl_held_take = out_take && !select_own;

  // Drive the short-write port from a register and a skid entry
  assign out_move = !sw_valid || sw_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sw_valid       <= 1'b0;
      out_skid_valid <= 1'b0;
    end else if (out_move) begin
      sw_valid       <= out_skid_valid || out_take;
      out_skid_valid <= 1'b0;
    end else if (out_take) begin
      out_skid_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (out_move)
      sw <= out_skid_valid ? out_skid : out_next;
    if (!out_skid_valid)
      out_skid <= out_next;
  end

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
      raise        <= 1'b0;
      irq_valid    <= 1'b0;
      irq_vector   <= '0;
      overflow     <= 1'b0;
    end else begin
      running  <= 1'b1;
      overflow <= 1'b0;

      if (out_take)
        prefer_own <= !select_own;

      case (state)
        EV_IDLE: begin
          if (take_error) begin
            irq_valid  <= 1'b1;
            irq_vector <= err_vector;
            state      <= EV_INTERRUPT;
          end else if (take_arm && aev_interrupt) begin
            irq_valid  <= 1'b1;
            irq_vector <= aev_vector;
            state      <= EV_INTERRUPT;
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
              raise               <= eq_rsp.raise_event;
              state               <= EV_WRITE;
            end else begin
              overflow <= eq_rsp.status == ST_OK;
              state    <= EV_IDLE;
            end
          end
        end

        // Send the interrupt only after its event write has left the port
        EV_WRITE: begin
          if (out_take && select_own) begin
            own_valid <= 1'b0;
            state     <= raise ? EV_DRAIN : EV_IDLE;
          end
        end

        EV_DRAIN: begin
          if (!out_skid_valid && (!sw_valid || sw_ready)) begin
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
