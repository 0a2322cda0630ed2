// Transmit scheduler

module lnic_scheduler
  import lnic_pkg::*;
#(
  parameter logic [7:0] REQUESTER = 8'h40
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                link_active,
  input  logic                cold_restart,

  input  logic                active_valid,
  input  active_update_t      active_update,

  input  logic                enable_valid,
  output logic                enable_ready,
  input  logic [TXQ_BITS-1:0] enable_queue,
  input  logic                enable_on,

  output logic                qm_req_valid,
  input  logic                qm_req_ready,
  output qm_request_t         qm_req,

  input  logic                group_set_write,
  input  logic [5:0]          group_set_index,
  input  logic [SETS-1:0]     group_set_data,
  input  logic [5:0]          group_set_read_index,
  output logic [SETS-1:0]     group_set_read_data,

  input  logic [SETS-1:0]     gate_open,

  output logic                grant_valid,
  input  logic                grant_ready,
  output grant_t              grant,

  output logic                sweep_done
);

  localparam logic [2:0] GRANT_FRAMES = 3'd4;
  localparam logic [2:0] FIELD_STATUS = 3'd6;

  // Lowest set bit of a chunk, as {found, index}
  function automatic logic [4:0] first_one(input logic [15:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 15; i >= 0; i--)
      if (bits[i]) result = {1'b1, 4'(i)};
    return result;
  endfunction

  // Reset sweep
  logic [TXQ_BITS-1:0] sweep_count;
  logic                sweep_busy;
  logic                map_only_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy     <= 1'b1;
      map_only_sweep <= 1'b0;
      sweep_count    <= '0;
      sweep_done     <= 1'b0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count[7:0] == 8'hFF && (map_only_sweep || sweep_count[11:8] == 4'hF)) begin
        sweep_busy <= 1'b0;
        sweep_done <= 1'b1;
      end
    end else if (cold_restart) begin
      // Clear the active map again but keep the port enables, which are configuration
      sweep_busy     <= 1'b1;
      map_only_sweep <= 1'b1;
      sweep_count    <= '0;
    end
  end

  // Per-queue enable on this port (one EBR)
  // A write never meets a lookup that is used, because enable_ready is low while the channel input is valid and the
  // sweep discards every lookup, so the collision behaviour is left open.
  (* no_rw_check *)
  logic                enable_mem [TXQ_COUNT];
  logic                enable_write;
  logic [TXQ_BITS-1:0] enable_write_queue;
  logic                enable_write_value;

  always_comb begin
    enable_write       = 1'b0;
    enable_write_queue = enable_queue;
    enable_write_value = enable_on;
    if (sweep_busy && !map_only_sweep) begin
      enable_write       = 1'b1;
      enable_write_queue = sweep_count;
      enable_write_value = 1'b0;
    end else if (enable_valid && enable_ready) begin
      enable_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_write)
      enable_mem[enable_write_queue] <= enable_write_value;
  end

  // Enable request, then a status read that makes the queue manager repeat the queue's state on the channel
  // An enable write waits while an update is between its enable lookup and its map write, so no update applies an
  // enable older than itself. This takes the place of forwarding the written enable into the update pipeline.
  logic [TXQ_BITS-1:0] status_queue;
  logic                lookup_valid;
  logic                update_valid;

  assign enable_ready = sweep_done && !sweep_busy && !qm_req_valid && !active_valid && !lookup_valid && !update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qm_req_valid <= 1'b0;
    end else if (enable_valid && enable_ready) begin
      qm_req_valid <= 1'b1;
    end else if (qm_req_ready) begin
      qm_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_valid && enable_ready)
      status_queue <= enable_queue;
  end

  always_comb begin
    qm_req           = '0;
    qm_req.op        = QOP_REG_READ;
    qm_req.queue     = status_queue;
    qm_req.field     = FIELD_STATUS;
    qm_req.requester = REQUESTER;
  end

  // Update stages 0 and 1: look up the port enable
  logic [TXQ_BITS-1:0] lookup_queue;
  logic                lookup_empty;
  logic                enable_read;
  logic                enable_read_q;
  logic [TXQ_BITS-1:0] update_queue;
  logic                update_empty;

  always_ff @(posedge clk) begin
    enable_read   <= enable_mem[active_update.queue];
    enable_read_q <= enable_read;
  end

  // The queue and empty copies keep the port's own reset. Without it the six schedulers' copies of the shared
  // channel are identical, and Yosys merges them into one set that is far from most ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_queue <= '0;
      lookup_empty <= 1'b0;
      update_valid <= 1'b0;
      update_queue <= '0;
      update_empty <= 1'b0;
    end else begin
      lookup_valid <= active_valid && !sweep_busy;
      lookup_queue <= active_update.queue;
      lookup_empty <= active_update.empty;
      update_valid <= lookup_valid && !sweep_busy;
      update_queue <= lookup_queue;
      update_empty <= lookup_empty;
    end
  end

  // Update stages 1 and 2: read-modify-write of the map chunk
  // The map is one EBR of 256 chunks of 16 queues (group x 4 + chunk). Port A only writes and port B only reads,
  // because updates can come every cycle and each needs both. Port B serves the update's read in stage 1 and the
  // search in any other cycle.
  logic [5:0]  search_group;
  logic [1:0]  search_chunk;
  logic [1:0]  read_chunk;
  (* ram_style = "block", no_rw_check *)
  logic [15:0] active_map [4 * GROUPS];
  logic [7:0]  map_read_chunk;
  logic [15:0] map_read_bits;
  logic        map_write;
  logic [7:0]  map_write_chunk;
  logic [15:0] map_write_bits;
  logic        new_bit;
  logic        chunk_bypass;
  logic [15:0] last_write_bits;
  logic [15:0] update_chunk_bits;

  assign map_read_chunk  = lookup_valid ? lookup_queue[11:4] : {search_group, read_chunk};
  assign map_write       = sweep_busy ? sweep_count[11:8] == '0 : update_valid;
  assign map_write_chunk = sweep_busy ? sweep_count[7:0] : update_queue[11:4];
  assign new_bit         = enable_read_q && !update_empty && !sweep_busy;

  always_ff @(posedge clk) begin
    map_read_bits <= active_map[map_read_chunk];
    if (map_write)
      active_map[map_write_chunk] <= map_write_bits;
  end

  // Take the previous write when it went to the chunk being read
  // A write on port A to the chunk that port B reads in the same cycle returns undefined data, and a write one
  // cycle earlier is already in the array, so only the write beside the read needs a bypass. The match is found in
  // stage 1 to keep the compare out of the EBR output path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) chunk_bypass <= 1'b0;
    else        chunk_bypass <= map_write && map_write_chunk == lookup_queue[11:4];
  end

  always_ff @(posedge clk)
    last_write_bits <= map_write_bits;

  assign update_chunk_bits = chunk_bypass ? last_write_bits : map_read_bits;

  // Change one bit, or clear the chunk while sweeping
  always_comb begin
    for (int i = 0; i < 16; i++)
      map_write_bits[i] = !sweep_busy && (update_queue[3:0] == 4'(i) ? new_bit : update_chunk_bits[i]);
  end

  // Update stage 3: chunk flags and group summary
  // Each group keeps one non-zero flag per chunk in LUT RAM, and the summary bit of the group is their OR. Both are
  // rewritten in the cycle after the chunk. The summary RAM holds 16 words of four groups with one read port per
  // word of a summary chunk, so the search still reads 16 groups at once while a write changes only one word.
  logic        flag_write;
  logic [7:0]  flag_chunk;
  logic        flag_value;
  logic [3:0]  chunk_flags [GROUPS];
  logic [3:0]  flags_next;
  logic [3:0]  summary_ram [16];
  logic [3:0]  summary_words [4];
  logic [15:0] summary_read;
  logic [3:0]  summary_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) flag_write <= 1'b0;
    else        flag_write <= map_write;
  end

  always_ff @(posedge clk) begin
    flag_chunk <= map_write_chunk;
    flag_value <= |map_write_bits;
  end

  always_comb begin
    flags_next = chunk_flags[flag_chunk[7:2]];
    flags_next[flag_chunk[1:0]] = flag_value;
  end

  // Read the written word on every port while writing, else the search chunk
  for (genvar word = 0; word < 4; word++) begin : summary_port
    assign summary_words[word]       = summary_ram[flag_write ? flag_chunk[7:4] : {search_chunk, 2'(word)}];
    assign summary_read[word*4 +: 4] = summary_words[word];
  end

  always_comb begin
    summary_next = summary_words[0];
    summary_next[flag_chunk[3:2]] = |flags_next;
  end

  always_ff @(posedge clk) begin
    if (flag_write) begin
      chunk_flags[flag_chunk[7:2]] <= flags_next;
      summary_ram[flag_chunk[7:4]] <= summary_next;
    end
  end

  // Group-to-set table
  // Lanes hold groups by index bits [1:0], so one read gives four neighbouring groups. The register read is a second
  // read port of the same lanes, which Yosys builds as a copy that shares the write logic.
  logic            table_sweep;
  logic            table_write;
  logic [5:0]      table_index;
  logic [SETS-1:0] table_data;
  logic            table_busy;
  logic [3:0]      walk_word;
  logic [3:0]      table_read_word;
  logic [SETS-1:0] lane_sets [4];
  logic [SETS-1:0] lane_register_sets [4];
  logic [3:0]      lane_open;

  assign table_sweep     = sweep_busy && !map_only_sweep && sweep_count[11:6] == '0;
  assign table_write     = table_sweep || group_set_write;
  assign table_index     = table_sweep ? sweep_count[5:0] : group_set_index;
  assign table_data      = table_sweep ? '1 : group_set_data;
  assign table_read_word = table_busy ? search_group[5:2] : walk_word;

  for (genvar lane = 0; lane < 4; lane++) begin : table_lane
    logic [SETS-1:0] sets [16];

    always_ff @(posedge clk) begin
      if (table_write && table_index[1:0] == 2'(lane))
        sets[table_index[5:2]] <= table_data;
    end

    assign lane_sets[lane]          = sets[table_read_word];
    assign lane_register_sets[lane] = sets[group_set_read_index[5:2]];
    assign lane_open[lane]          = |(lane_sets[lane] & gate_open);
  end

  assign group_set_read_data = lane_register_sets[group_set_read_index[1:0]];

  // Open-group mask, refreshed by a walk over the table
  // The walk never stops, so a gate or table change reaches the mask within one pass of 16 table reads. It gives way
  // to the search, which checks the live sets of the group it grants.
  logic [15:4] walk_bits;
  logic [15:0] group_open [4];
  logic [15:0] open_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           walk_word <= '0;
    else if (!table_busy) walk_word <= walk_word + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!table_busy)
      walk_bits <= {lane_open, walk_bits[15:8]};
  end

  always_ff @(posedge clk) begin
    if (!table_busy && walk_word[1:0] == 2'd3)
      group_open[walk_word[3:2]] <= {lane_open, walk_bits[15:4]};
  end

  assign open_read = group_open[search_chunk];

  // Round-robin search
  // A step loads one 16-bit chunk into search_bits and picks from it in the next cycle, so the find-first never
  // follows a RAM output in the same cycle. A map chunk takes one more cycle, since it passes the EBR output first.
  // The pick cycle already reads the next chunk of the group, so only the first map step of a level costs three.
  typedef enum logic [1:0] {
    LEVEL_START,
    LEVEL_GROUPS,
    LEVEL_CHOSEN
  } search_level_e;

  typedef enum logic [1:0] {
    STEP_READ,
    STEP_WAIT,
    STEP_PICK
  } search_step_e;

  logic                search_busy;
  search_step_e        search_step;
  search_level_e       search_level;
  logic [3:0]          search_from;
  logic [2:0]          group_steps;
  logic [15:0]         search_bits;
  logic [15:0]         from_mask;
  logic [15:0]         eligible;
  logic                found;
  logic [3:0]          found_index;
  logic                word_level;
  logic                read_ready;
  logic [TXQ_BITS-1:0] grant_queue;
  logic [2:0]          grant_set;
  logic [TXQ_BITS-1:0] start_queue;
  logic [5:0]          start_group;
  logic [SETS-1:0]     group_sets;
  logic                group_closed;
  logic [2:0]          lowest_set;
  logic                search_start;
  logic                read_free;

  assign grant = '{queue: grant_queue, set: grant_set, frames: GRANT_FRAMES};

  // Start one queue after the last served, and one group after its group at the group level
  // The search group holds start_queue[11:6] through the start level, so adding one more group there gives the
  // group-level start from the same adder.
  assign start_queue  = grant_queue + {5'b0, search_busy && search_level == LEVEL_START, 6'd1};
  assign start_group  = start_queue[11:6];
  assign search_start = !search_busy && sweep_done && !sweep_busy && link_active && (!grant_valid || grant_ready);

  assign word_level = search_busy && search_level != LEVEL_GROUPS;
  assign table_busy = word_level;
  // Read the map only while port B is idle and port A is not writing the same chunk
  assign read_chunk = search_step == STEP_PICK ? search_chunk + 1'b1 : search_chunk;
  assign read_free  = !lookup_valid && !sweep_busy
                   && !(update_valid && update_queue[11:4] == {search_group, read_chunk});
  assign read_ready = word_level ? read_free : !flag_write;

  always_comb begin
    for (int i = 0; i < 16; i++)
      from_mask[i] = 4'(i) >= search_from;
    eligible = search_bits & from_mask;
    {found, found_index} = first_one(eligible);
  end

  always_comb begin
    group_sets   = lane_sets[search_group[1:0]] & gate_open;
    group_closed = group_sets == '0;
    lowest_set   = '0;
    for (int s = SETS - 1; s >= 0; s--)
      if (group_sets[s]) lowest_set = 3'(s);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy  <= 1'b0;
      search_step  <= STEP_READ;
      search_level <= LEVEL_START;
      search_group <= '0;
      search_chunk <= '0;
      search_from  <= '0;
      group_steps  <= '0;
      grant_valid  <= 1'b0;
      grant_queue  <= '1;
      grant_set    <= '0;
    end else begin
      if (grant_valid && grant_ready)
        grant_valid <= 1'b0;

      if (search_start) begin
        search_busy  <= 1'b1;
        search_step  <= STEP_READ;
        search_level <= LEVEL_START;
        search_group <= start_queue[11:6];
        search_chunk <= start_queue[5:4];
        search_from  <= start_queue[3:0];
      end else if (search_busy && search_step == STEP_READ) begin
        // Read a chunk once its port is free
        if (read_ready)
          search_step <= search_level == LEVEL_GROUPS ? STEP_PICK : STEP_WAIT;
      end else if (search_busy && search_step == STEP_WAIT) begin
        search_step <= STEP_PICK;
      end else if (search_busy) begin
        search_step <= STEP_READ;
        search_from <= '0;
        case (search_level)
          LEVEL_GROUPS: begin
            if (found) begin
              search_level <= LEVEL_CHOSEN;
              search_group <= {search_chunk, found_index};
              search_chunk <= '0;
            end else if (group_steps == 3'd4) begin
              search_busy <= 1'b0;
            end else begin
              search_chunk <= search_chunk + 1'b1;
              group_steps  <= group_steps + 1'b1;
            end
          end

          default: begin
            if (found && !group_closed) begin
              search_busy <= 1'b0;
              if (link_active) begin
                grant_valid <= 1'b1;
                grant_queue <= {search_group, search_chunk, found_index};
                grant_set   <= lowest_set;
              end
            end else if (search_chunk != 2'd3 && !group_closed) begin
              search_chunk <= search_chunk + 1'b1;
              if (read_free)
                search_step <= STEP_WAIT;
            end else if (search_level == LEVEL_START) begin
              // Walk the summary chunks once round, ending with the first chunk unmasked
              search_level <= LEVEL_GROUPS;
              search_chunk <= start_group[5:4];
              search_from  <= start_group[3:0];
              group_steps  <= '0;
            end else begin
              // Give up quietly if the group emptied or closed since the summary was read
              search_busy <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // Load the chunk to pick from, out of the summary or the map
  always_ff @(posedge clk) begin
    if (search_busy && search_step == STEP_READ && read_ready)
      search_bits <= summary_read & open_read;
    else if (search_busy && search_step == STEP_WAIT)
      search_bits <= map_read_bits;
  end

endmodule
