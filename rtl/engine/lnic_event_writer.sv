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

  // Short writes of the completion writer, merged here, with a pulse for
  // each one passed to the transaction layer
  input  logic                cpl_sw_valid,
  output logic                cpl_sw_ready,
  input  short_write_t        cpl_sw,
  output logic                cpl_sw_sent,

  // Fence in the completion writer for an arm-raised event
  output logic                fence_valid,
  output logic                fence_receive,
  output logic [CQ_BITS-1:0]  fence_queue,
  input  logic                fence_done,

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

  output logic                overflow,
  output logic                busy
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

  // Take each request into its own register. Every ready is a flip-flop
  // that is high while its register is empty, so a far partner meets one
  // gate between its valid and its own flip-flops.
  logic                error_held;
  logic [15:0]         error_vector_held;
  logic                arm_held;
  logic                arm_interrupt;
  logic [EQ_BITS-1:0]  arm_queue;
  event_kind_e         arm_kind;
  logic [11:0]         arm_source;
  logic [15:0]         arm_pointer;
  logic [15:0]         arm_vector;
  logic                event_held;
  logic [EQ_BITS-1:0]  event_queue;
  event_kind_e         event_kind;
  logic [11:0]         event_source;
  logic [15:0]         event_pointer;

  // Take error interrupts first, then arm results, then completion events.
  // An arm-raised completion event waits for its fence, and completion
  // events may pass it meanwhile, because the completion writer needs its
  // events taken to finish the batches that the fence waits for.
  logic fence_passed;
  logic idle;
  logic arm_go;
  logic take_error;
  logic take_arm;
  logic take_event;

  assign idle       = running && state == EV_IDLE && !own_valid;
  assign arm_go     = arm_held && (arm_interrupt || fence_passed);
  assign take_error = idle && error_held;
  assign take_arm   = idle && !error_held && arm_go;
  assign take_event = idle && !error_held && !arm_go && event_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      error_held <= 1'b0;
      err_ready  <= 1'b0;
      arm_held   <= 1'b0;
      aev_ready  <= 1'b0;
      event_held <= 1'b0;
      cev_ready  <= 1'b0;
    end else begin
      error_held <= (error_held && !take_error) || (err_valid && err_ready);
      err_ready  <= running && !((error_held && !take_error) || (err_valid && err_ready));
      arm_held   <= (arm_held && !take_arm) || (aev_valid && aev_ready);
      aev_ready  <= running && !((arm_held && !take_arm) || (aev_valid && aev_ready));
      event_held <= (event_held && !take_event) || (cev_valid && cev_ready);
      cev_ready  <= running && !((event_held && !take_event) || (cev_valid && cev_ready));
    end

  // Load the request registers while they are empty
  always_ff @(posedge clk) begin
    if (err_ready)
      error_vector_held <= err_vector;
    if (aev_ready) begin
      arm_interrupt <= aev_interrupt;
      arm_queue     <= aev_queue;
      arm_kind      <= aev_kind;
      arm_source    <= aev_source;
      arm_pointer   <= aev_pointer;
      arm_vector    <= aev_vector;
    end
    if (cev_ready) begin
      event_queue   <= cev_queue;
      event_kind    <= cev_kind;
      event_source  <= cev_source;
      event_pointer <= cev_pointer;
    end
  end

  // Ask the completion writer for a fence with a four-phase handshake. A new
  // fence starts only after fence_done of the last one has dropped.
  logic fence_start;

  assign fence_start = arm_held && !arm_interrupt && !fence_valid && !fence_passed && !fence_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fence_valid   <= 1'b0;
      fence_passed  <= 1'b0;
    end else begin
      if (fence_start)
        fence_valid <= 1'b1;
      if (fence_valid && fence_done) begin
        fence_valid  <= 1'b0;
        fence_passed <= 1'b1;
      end
      if (take_arm)
        fence_passed <= 1'b0;
    end

  always_ff @(posedge clk)
    if (fence_start) begin
      fence_receive <= arm_kind == EV_RX_CPL;
      fence_queue   <= CQ_BITS'(arm_source);
    end

  // Hold one short write of the completion writer. Its ready is a register, so the slice takes
  // one write every second cycle, which is the host link's own rate for short writes.
  logic         cpl_held_valid;
  short_write_t cpl_held;
  logic         cpl_held_take;
  logic         cpl_accept;
  logic         cpl_held_next;
  logic         skid_valid;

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

  // Share the short-write port, alternating when both wait. An event write
  // never passes a completion write that was held when the event write
  // became ready (cpl_first), so an event follows the writes it reports.
  logic         cpl_first;
  logic         cpl_offer;
  logic         select_own;
  logic         out_take;
  logic         own_take;
  short_write_t out_next;

  // Hold back the completion writer while the port drains ahead of an interrupt
  assign cpl_offer     = cpl_held_valid && (state != EV_DRAIN || cpl_first);
  assign select_own    = own_valid && !cpl_first && (prefer_own || !cpl_offer);
  assign out_next      = select_own ? own_sw : cpl_held;
  assign out_take      = !skid_valid && (select_own || cpl_offer);
  assign own_take      = out_take && select_own;
  assign cpl_held_take = out_take && !select_own;

  // Drive the short-write port from one register with a skid register
  // behind it. The choice above sees only the skid's flip-flop, so that
  // sw_ready meets one or two gates. A write stays in order, because the
  // skid refills only after it has moved on.
  logic         out_hold;
  logic         out_from_cpl;
  logic         skid_from_cpl;
  short_write_t skid;

  assign out_hold = sw_valid && !sw_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sw_valid      <= 1'b0;
      skid_valid    <= 1'b0;
      out_from_cpl  <= 1'b0;
      skid_from_cpl <= 1'b0;
      cpl_sw_sent   <= 1'b0;
    end else begin
      cpl_sw_sent <= sw_valid && sw_ready && out_from_cpl;
      if (out_hold) begin
        if (out_take) begin
          skid_valid    <= 1'b1;
          skid_from_cpl <= !select_own;
        end
      end else if (skid_valid) begin
        sw_valid     <= 1'b1;
        out_from_cpl <= skid_from_cpl;
        skid_valid   <= 1'b0;
      end else begin
        sw_valid     <= out_take;
        out_from_cpl <= !select_own;
      end
    end

  always_ff @(posedge clk) begin
    if (out_hold && out_take)
      skid <= out_next;
    if (!out_hold)
      sw <= skid_valid ? skid : out_next;
  end

  // Register every answer of the event queue manager, because it is far,
  // and mark those to this unit. An answer to another unit can replace it
  // one cycle later, so it is used in the cycle that it is marked.
  /* verilator lint_off UNUSEDSIGNAL */
  qm_response_t answer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         answered;
  logic         mine_low;
  logic         mine_high;

  assign answered = mine_low && mine_high;

  // Compare the requester code in two halves, so each input meets one LUT
  always_ff @(posedge clk) begin
    if (eq_rsp_valid)
      answer <= eq_rsp;
    mine_low <= eq_rsp.requester[3:0] == REQUESTER[3:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mine_high <= 1'b0;
    else        mine_high <= eq_rsp_valid && eq_rsp.requester[7:4] == REQUESTER[7:4];

  // Place the event in its ring
  logic [15:0] ring_mask;
  logic [15:0] ring_slot;
  event_t      entry;

  assign ring_mask = (16'd1 << answer.log_size) - 16'd1;
  assign ring_slot = answer.pointer & ring_mask;

  always_comb begin
    entry          = '0;
    entry.phase    = !answer.pointer[answer.log_size];
    entry.kind     = kind;
    entry.source   = source;
    entry.pointer  = pointer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      state        <= EV_IDLE;
      eq_req_valid <= 1'b0;
      own_valid    <= 1'b0;
      cpl_first    <= 1'b0;
      prefer_own   <= 1'b0;
      irq_valid    <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      running  <= 1'b1;
      overflow <= 1'b0;

      if (out_take)
        prefer_own <= !select_own;
      if (own_take)
        own_valid <= 1'b0;
      if (cpl_held_take)
        cpl_first <= 1'b0;

      case (state)
        EV_IDLE: begin
          if (take_error) begin
            irq_valid <= 1'b1;
            state     <= EV_INTERRUPT;
          end else if (take_arm && arm_interrupt) begin
            state <= EV_DRAIN;
          end else if (take_arm || take_event) begin
            eq_req_valid <= 1'b1;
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
          if (answered) begin
            if (answer.status == ST_OK && answer.count != 3'd0) begin
              own_valid <= 1'b1;
              cpl_first <= cpl_held_next;
              state     <= answer.raise_event ? EV_DRAIN : EV_IDLE;
            end else begin
              overflow <= answer.status == ST_OK;
              state    <= EV_IDLE;
            end
          end
        end

        // Send the interrupt only after the event writes ahead of it have left the port, which is
        // seen from flip-flops alone to keep sw_ready off the state register. An arm
        // interrupt waits here too, because the event that raised it can still sit in the
        // short-write register, and the transaction layer may take an interrupt ahead of it.
        EV_DRAIN: begin
          if (!own_valid && !skid_valid && !sw_valid) begin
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

  // Load the request, write and vector that go with the valids above
  logic own_load;

  assign own_load = state == EV_WAIT && answered && answer.status == ST_OK && answer.count != 3'd0;

  always_ff @(posedge clk) begin
    if (take_error) begin
      irq_vector <= error_vector_held;
    end else if (take_arm && arm_interrupt) begin
      irq_vector <= arm_vector;
    end else if (take_arm || take_event) begin
      kind    <= take_arm ? arm_kind : event_kind;
      source  <= take_arm ? arm_source : event_source;
      pointer <= take_arm ? arm_pointer : event_pointer;
      eq_req  <= '{op: QOP_ENQUEUE, queue: 12'(take_arm ? arm_queue : event_queue),
                   count: 3'd1, requester: REQUESTER, default: '0};
    end
    if (own_load) begin
      own_sw.host_address <= answer.base + {29'd0, ring_slot, 3'd0};
      own_sw.length       <= 5'd8;
      own_sw.data         <= {64'd0, entry};
      irq_vector          <= 16'(answer.target);
    end
  end

  // Report any event, interrupt or write still held
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) busy <= 1'b0;
    else        busy <= state != EV_IDLE || error_held || arm_held || event_held || own_valid
                     || cpl_held_valid || skid_valid || sw_valid || irq_valid;

endmodule
