// Per-port time-slot gates

module lnic_time_slots
  import lnic_pkg::*;
#(
  parameter int PORT_COUNT = PORTS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          config_rst_n,
  input  logic [63:0]   time_ns,
  input  logic          time_valid,
  input  logic          time_loaded,

  // Registers from the eth_tx bridge
  input  logic          reg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_request_t  reg_req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          reg_rsp_valid,
  output reg_response_t reg_rsp,

  output logic [PORT_COUNT-1:0][SETS-1:0] gate_open,

  // Copy of the gates for the schedulers
  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic [PORT_COUNT-1:0][SETS-1:0] gate_open_core
);

  localparam int PORT_BITS  = $clog2(PORT_COUNT);
  localparam int ENTRY_BITS = PORT_BITS + 3;

  typedef logic [PORT_BITS-1:0]  port_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  // Register the request as it arrives from the bridge
  logic         request_valid;
  reg_request_t request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request_valid <= 1'b0;
    else        request_valid <= reg_valid;
  end

  always_ff @(posedge clk) begin
    request <= reg_req;
  end

  // Decode the port and the register within the port window
  logic [3:0] port_field;
  logic       slot_region_in;
  logic       control_in;
  logic       base_low_in;
  logic       base_high_in;
  logic       window_in;
  logic       table_in;

  assign port_field     = request.address[15:12];
  assign slot_region_in = request.address[11:6] == 6'b001000;
  assign control_in     = request.address[11:0] == 12'h240;
  assign base_low_in    = request.address[11:0] == 12'h248;
  assign base_high_in   = request.address[11:0] == 12'h24C;
  assign table_in       = slot_region_in || base_low_in || base_high_in;
  assign window_in      = request_valid && request.address[23:16] == 8'h01 && port_field < 4'(PORT_COUNT);

  // Register one strobe per register and access
  logic        hit;
  logic        read_now;
  logic        read_control;
  logic        write_duration;
  logic        write_sets;
  logic        write_control;
  logic        write_base_low;
  logic        write_base_high;
  logic [31:0] request_data;
  port_t       port;
  logic [2:0]  slot_field;
  logic        is_duration;
  logic        is_sets;
  logic        is_base_low;
  logic        is_base_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit             <= 1'b0;
      read_now        <= 1'b0;
      read_control    <= 1'b0;
      write_duration  <= 1'b0;
      write_sets      <= 1'b0;
      write_control   <= 1'b0;
      write_base_low  <= 1'b0;
      write_base_high <= 1'b0;
    end else begin
      hit             <= window_in && (table_in || control_in);
      read_now        <= window_in && !request.write && table_in;
      read_control    <= window_in && !request.write && control_in;
      write_duration  <= window_in && request.write && slot_region_in && !request.address[2];
      write_sets      <= window_in && request.write && slot_region_in && request.address[2];
      write_control   <= window_in && request.write && control_in;
      write_base_low  <= window_in && request.write && base_low_in;
      write_base_high <= window_in && request.write && base_high_in;
    end
  end

  // Register the fields of the request, which the strobes above qualify
  always_ff @(posedge clk) begin
    request_data <= request.data;
    port         <= port_t'(port_field);
    slot_field   <= request.address[5:3];
    is_duration  <= slot_region_in && !request.address[2];
    is_sets      <= slot_region_in && request.address[2];
    is_base_low  <= base_low_in;
    is_base_high <= base_high_in;
  end

  // Slot durations and sets in block RAM, cleared after a full reset
  (* ram_style = "block", no_rw_check *) logic [31:0] duration [PORT_COUNT * SLOTS];
  (* ram_style = "block", no_rw_check *) logic [SETS-1:0] sets [PORT_COUNT * SLOTS];
  logic            clearing;
  entry_t          clear_entry;
  entry_t          lookup_entry_next;
  logic [31:0]     ram_duration;
  logic [SETS-1:0] ram_sets;

  always_ff @(posedge clk) begin
    if (clearing) begin
      duration[clear_entry] <= '0;
      sets[clear_entry]     <= '0;
    end else begin
      if (write_duration) duration[{port, slot_field}] <= request_data;
      if (write_sets)     sets[{port, slot_field}]     <= request_data[SETS-1:0];
    end
  end

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      clearing    <= 1'b1;
      clear_entry <= '0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 1'b1;
      if (clear_entry == entry_t'(PORT_COUNT * SLOTS - 1)) clearing <= 1'b0;
    end
  end

  // Keep the control and base through an eth_tx reset, so a lock loss holds the sets closed
  logic [PORT_COUNT-1:0] enable;
  (* ram_style = "block", no_rw_check *) logic [31:0] base_low [PORT_COUNT];
  (* ram_style = "block", no_rw_check *) logic [31:0] base_high [PORT_COUNT];
  port_t                 lookup_port_next;
  logic [31:0]           ram_base_low;
  logic [31:0]           ram_base_high;

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n)      enable       <= '0;
    else if (write_control) enable[port] <= request_data[0];
  end

  // Clear the bases along with the schedule
  always_ff @(posedge clk) begin
    if (clearing) begin
      base_low[port_t'(clear_entry)]  <= '0;
      base_high[port_t'(clear_entry)] <= '0;
    end else begin
      if (write_base_low)  base_low[port]  <= request_data;
      if (write_base_high) base_high[port] <= request_data;
    end
  end

  // Visit one port per cycle in six stages: address, read, compute, judge, plan and commit.
  // Every round of visits ends with one empty cycle, so a port's state is written back two
  // cycles before it is read again. A register read of the RAM takes the address stage for
  // a cycle.
  localparam int VISIT_BITS = $clog2(PORT_COUNT + 1);

  typedef logic [VISIT_BITS-1:0] visit_t;

  visit_t                visit;
  logic [PORT_COUNT-1:0] running;
  logic [PORT_COUNT-1:0] restart;
  logic [2:0]            slot [PORT_COUNT];
  (* ram_style = "block", no_rw_check *) logic [31:0] slot_start [PORT_COUNT];
  logic [31:0]           ram_slot_start;

  // Address stage
  logic  lookup_valid;
  port_t lookup_port;
  logic  advance;
  visit_t visit_following;
  logic [2:0] visit_slot;
  logic  visit_empty;

  assign advance           = !read_now && !clearing;
  assign visit_empty       = visit == visit_t'(PORT_COUNT);
  assign lookup_port_next  = read_now ? port : port_t'(visit);
  assign lookup_entry_next = read_now ? {port, slot_field} : {port_t'(visit), visit_slot};

  // Track the slot of the visited port one cycle ahead, which is safe because its commit
  // lands at least two cycles before its address stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit           <= '0;
      visit_following <= visit_t'(1);
      visit_slot      <= '0;
      lookup_valid    <= 1'b0;
    end else begin
      lookup_valid <= advance && !visit_empty;
      if (advance) begin
        visit           <= visit_following;
        visit_following <= (visit_following == visit_t'(PORT_COUNT)) ? '0 : visit_following + 1'b1;
        visit_slot      <= (visit_following == visit_t'(PORT_COUNT)) ? '0 : slot[port_t'(visit_following)];
      end else begin
        visit_slot      <= visit_empty ? '0 : slot[port_t'(visit)];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_port <= lookup_port_next;
  end

  // Read every table at the address stage's edge. A commit or a register write in that same
  // cycle is missed, which is safe because a port's commit lands two cycles before its next
  // address stage and the schedule is written while it is disabled.
  always_ff @(posedge clk) begin
    ram_duration   <= duration[lookup_entry_next];
    ram_sets       <= sets[lookup_entry_next];
    ram_base_low   <= base_low[lookup_port_next];
    ram_base_high  <= base_high[lookup_port_next];
    ram_slot_start <= slot_start[lookup_port_next];
  end

  // Read stage
  logic            read_valid;
  port_t           read_port;
  logic [31:0]     read_duration;
  logic [SETS-1:0] read_sets;
  logic [31:0]     read_start;
  logic [63:0]     read_base;
  logic [63:0]     read_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    read_port     <= lookup_port;
    read_duration <= ram_duration;
    read_sets     <= ram_sets;
    read_start    <= ram_slot_start;
    read_base     <= {ram_base_high, ram_base_low};
    read_time     <= time_ns;
  end

  // Compute stage
  logic            compute_valid;
  port_t           compute_port;
  logic            compute_duration_zero;
  logic [31:0]     compute_duration;
  logic [SETS-1:0] compute_sets;
  logic [31:0]     compute_elapsed;
  logic [31:0]     compute_next_start;
  logic [31:0]     compute_base_low;
  logic            compute_base_reached;
  logic            compute_enable;
  logic            compute_running;
  logic            compute_restart;
  logic [2:0]      compute_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) compute_valid <= 1'b0;
    else        compute_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    compute_port          <= read_port;
    compute_duration_zero <= read_duration == '0;
    compute_duration      <= read_duration;
    compute_sets          <= read_sets;
    compute_elapsed       <= read_time[31:0] - read_start;
    compute_next_start    <= read_start + read_duration;
    compute_base_low      <= read_base[31:0];
    compute_base_reached  <= read_time >= read_base;
    compute_enable        <= enable[read_port];
    compute_running       <= running[read_port];
    compute_restart       <= restart[read_port];
    compute_slot          <= slot[read_port];
  end

  // Judge stage: the elapsed time against the duration, a stage of its own to keep the
  // compare's carry chain off the plan
  logic            judge_valid;
  port_t           judge_port;
  logic            judge_duration_zero;
  logic [SETS-1:0] judge_sets;
  logic            judge_reached;
  logic [31:0]     judge_next_start;
  logic [31:0]     judge_base_low;
  logic            judge_base_reached;
  logic            judge_enable;
  logic            judge_running;
  logic            judge_restart;
  logic [2:0]      judge_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) judge_valid <= 1'b0;
    else        judge_valid <= compute_valid;
  end

  always_ff @(posedge clk) begin
    judge_port          <= compute_port;
    judge_duration_zero <= compute_duration_zero;
    judge_sets          <= compute_sets;
    judge_reached       <= compute_elapsed >= compute_duration;
    judge_next_start    <= compute_next_start;
    judge_base_low      <= compute_base_low;
    judge_base_reached  <= compute_base_reached;
    judge_enable        <= compute_enable;
    judge_running       <= compute_running;
    judge_restart       <= compute_restart;
    judge_slot          <= compute_slot;
  end

  // Plan stage: the new state of the visited port
  logic            plan_valid;
  port_t           plan_port;
  logic [SETS-1:0] plan_gate;
  logic            plan_running;
  logic            plan_clear_restart;
  logic [2:0]      plan_slot;
  logic            plan_load_start;
  logic [31:0]     plan_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) plan_valid <= 1'b0;
    else        plan_valid <= judge_valid;
  end

  // Take the time valid flag through a local register, because it comes from the PTP clock
  // across the eth_tx region. Gates stay closed for one cycle more after a set, as they do
  // for the restart.
  logic time_usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) time_usable <= 1'b0;
    else        time_usable <= time_valid;
  end

  always_ff @(posedge clk) begin
    plan_port          <= judge_port;
    plan_running       <= judge_running;
    plan_clear_restart <= 1'b0;
    plan_slot          <= judge_slot;
    plan_load_start    <= 1'b0;
    plan_start         <= judge_next_start;
    plan_gate          <= '0;
    if (!judge_enable) begin
      plan_running <= 1'b0;
      plan_gate    <= '1;
    end else if (!time_usable || judge_restart) begin
      plan_running       <= 1'b0;
      plan_clear_restart <= judge_restart;
    end else if (!judge_running) begin
      plan_gate <= '1;
      if (judge_base_reached) begin
        plan_running    <= 1'b1;
        plan_slot       <= '0;
        plan_load_start <= 1'b1;
        plan_start      <= judge_base_low;
        plan_gate       <= '0;
      end
    end else if (judge_slot != '0 && judge_duration_zero) begin
      // Wrap to slot 0 after the last slot with a duration
      plan_slot <= '0;
    end else if (judge_reached) begin
      // Close every set for the visit of each step, so catching up never opens one
      plan_slot       <= judge_slot + 1'b1;
      plan_load_start <= 1'b1;
    end else begin
      plan_gate <= judge_sets;
    end
  end

  // Commit stage
  always_ff @(posedge clk) begin
    if (plan_valid && plan_load_start) slot_start[plan_port] <= plan_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      restart <= '0;
      for (int i = 0; i < PORT_COUNT; i++) slot[i] <= '0;
    end else begin
      for (int i = 0; i < PORT_COUNT; i++) begin
        if (plan_valid && plan_port == port_t'(i)) begin
          running[i] <= plan_running;
          slot[i]    <= plan_slot;
          if (plan_clear_restart) restart[i] <= 1'b0;
        end
        if (time_loaded) restart[i] <= 1'b1;
      end
    end
  end

  // Give the gate flops a reset stage of their own, so the unit reset net stays small
  (* keep *) logic gate_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) gate_rst_n <= 1'b0;
    else        gate_rst_n <= 1'b1;
  end

  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      gate_open <= '0;
    end else begin
      for (int i = 0; i < PORT_COUNT; i++)
        if (plan_valid && plan_port == port_t'(i)) gate_open[i] <= plan_gate;
    end
  end

  for (genvar p = 0; p < PORT_COUNT; p++) begin : gate_copy
    for (genvar s = 0; s < SETS; s++) begin : set
      lnic_sync_bit gate_sync (
        .clk(core_clk), .rst_n(core_rst_n), .d(gate_open[p][s]), .q(gate_open_core[p][s])
      );
    end
  end

  // Answer four cycles after the request, from the registers or from the read stage. The
  // block RAM outputs are slow, so the answer takes them one register later.
  logic        answer_valid;
  logic        answer_duration;
  logic        answer_sets;
  logic        answer_base_low;
  logic        answer_base_high;
  logic [31:0] answer_value;
  logic        late_valid;
  logic        late_duration;
  logic        late_sets;
  logic        late_base_low;
  logic        late_base_high;
  logic [31:0] late_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid     <= 1'b0;
      answer_duration  <= 1'b0;
      answer_sets      <= 1'b0;
      answer_base_low  <= 1'b0;
      answer_base_high <= 1'b0;
      answer_value     <= '0;
      late_valid       <= 1'b0;
      late_duration    <= 1'b0;
      late_sets        <= 1'b0;
      late_base_low    <= 1'b0;
      late_base_high   <= 1'b0;
      late_value       <= '0;
      reg_rsp_valid    <= 1'b0;
      reg_rsp          <= '0;
    end else begin
      answer_valid     <= hit;
      answer_duration  <= read_now && is_duration && !clearing;
      answer_sets      <= read_now && is_sets && !clearing;
      answer_base_low  <= read_now && is_base_low && !clearing;
      answer_base_high <= read_now && is_base_high && !clearing;
      answer_value     <= '0;
      if (read_control) answer_value <= 32'(enable[port]);

      late_valid     <= answer_valid;
      late_duration  <= answer_duration;
      late_sets      <= answer_sets;
      late_base_low  <= answer_base_low;
      late_base_high <= answer_base_high;
      late_value     <= answer_value;

      reg_rsp_valid <= late_valid;
      if (late_duration)       reg_rsp <= {read_duration, ST_OK};
      else if (late_sets)      reg_rsp <= {32'(read_sets), ST_OK};
      else if (late_base_low)  reg_rsp <= {read_base[31:0], ST_OK};
      else if (late_base_high) reg_rsp <= {read_base[63:32], ST_OK};
      else                     reg_rsp <= {late_value, ST_OK};
    end
  end

endmodule
