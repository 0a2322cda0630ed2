// Register decoder

module lnic_regs
  import lnic_pkg::*;
#(
  parameter logic [7:0] REQUESTER      = 8'h01,
  parameter int         TIMEOUT_CYCLES = 4096
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Register bus from the transaction layer
  input  logic                          reg_req_valid,
  output logic                          reg_req_ready,
  input  reg_request_t                  reg_req,
  output logic                          reg_rsp_valid,
  output reg_response_t                 reg_rsp,

  // Queue managers, indexed by qm_id_e
  output logic [4:0]                    qm_req_valid,
  input  logic [4:0]                    qm_req_ready,
  output qm_request_t                   qm_req,
  input  logic [4:0]                    qm_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qm_response_t [4:0]            qm_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Registers held in other units: eth_tx bridge, MDIO, counters, group sets
  output logic [3:0]                    ext_req_valid,
  input  logic [3:0]                    ext_req_ready,
  output reg_request_t                  ext_req,
  input  logic [3:0]                    ext_rsp_valid,
  input  reg_response_t [3:0]           ext_rsp,

  // Status
  input  logic                          init_done,
  input  logic                          link_active,
  input  logic                          ptp_valid,
  input  logic                          pll_locked,
  input  logic [2:0]                    link_state,
  input  logic                          link_epoch,
  input  logic [31:0]                   link_crc_errors,
  input  logic [31:0]                   link_replays,
  input  logic [31:0]                   link_retrains,
  input  logic [PORTS-1:0][1:0]         mac_status,
  input  logic [PORTS-1:0]              sched_cleared,

  // Error sources
  input  logic [4:0]                    ecc_single,
  input  logic [4:0]                    ecc_double,
  input  logic [4:0][11:0]              ecc_queue,
  input  logic                          cpl_overflow,
  input  logic [2:0]                    cpl_dropped,
  input  logic                          event_overflow,
  input  logic                          link_down,
  output logic [31:0]                   ecc_inject,
  input  logic                          ecc_inject_done,

  // Port settings
  output logic [PORTS-1:0]              mac_tx_enable,
  output logic [PORTS-1:0]              mac_rx_enable,
  output logic [PORTS-1:0][9:0]         hash_mask,
  output logic [PORTS-1:0][9:0]         queue_offset,
  output logic [PORTS-1:0][6:0]         rx_delay,
  output logic [PORTS-1:0][319:0]       hash_key,

  // Scheduler enables
  output logic [PORTS-1:0]              sched_enable_valid,
  input  logic [PORTS-1:0]              sched_enable_ready,
  output logic [TXQ_BITS-1:0]           sched_enable_queue,
  output logic                          sched_enable_on,

  // Event writer
  output logic                          aev_valid,
  input  logic                          aev_ready,
  output logic                          aev_interrupt,
  output logic [EQ_BITS-1:0]            aev_queue,
  output event_kind_e                   aev_kind,
  output logic [11:0]                   aev_source,
  output logic [15:0]                   aev_pointer,
  output logic [15:0]                   aev_vector,
  output logic                          err_valid,
  input  logic                          err_ready,
  output logic [15:0]                   err_vector
);

  localparam logic [1:0] EXT_ETH_TX   = 2'd0;
  localparam logic [1:0] EXT_MDIO     = 2'd1;
  localparam logic [1:0] EXT_COUNTERS = 2'd2;
  localparam logic [1:0] EXT_GROUPS   = 2'd3;

  localparam logic [31:0] ID_VALUE      = 32'h4C4E4943;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;

  // Word numbers (address[6:2]) in the global and port windows
  localparam logic [4:0] GW_ID           = 5'd0;
  localparam logic [4:0] GW_VERSION      = 5'd1;
  localparam logic [4:0] GW_STATUS       = 5'd3;
  localparam logic [4:0] GW_ERROR_STATUS = 5'd4;
  localparam logic [4:0] GW_ERROR_QUEUE  = 5'd5;
  localparam logic [4:0] GW_ERROR_VECTOR = 5'd6;
  localparam logic [4:0] GW_ECC_INJECT   = 5'd7;
  localparam logic [4:0] GW_LINK_STATUS  = 5'd8;
  localparam logic [4:0] GW_CRC_ERRORS   = 5'd9;
  localparam logic [4:0] GW_REPLAYS      = 5'd10;
  localparam logic [4:0] GW_RETRAINS     = 5'd11;
  localparam logic [4:0] GW_CPL_DROPS    = 5'd12;
  localparam logic [4:0] GW_EVENT_DROPS  = 5'd13;

  localparam logic [4:0] PW_MAC_CONTROL  = 5'd0;
  localparam logic [4:0] PW_MAC_STATUS   = 5'd1;
  localparam logic [4:0] PW_HASH_MASK    = 5'd2;
  localparam logic [4:0] PW_QUEUE_OFFSET = 5'd3;
  localparam logic [4:0] PW_SCHED_ENABLE = 5'd4;
  localparam logic [4:0] PW_SCHED_STATUS = 5'd5;
  localparam logic [4:0] PW_RX_DELAY     = 5'd8;
  localparam logic [4:0] PW_HASH_KEY0    = 5'd16;

  // Sources of the answer data. Codes 0 to 13 are the global words, and bit5
  // marks an answer that comes from another unit.
  localparam logic [5:0] SRC_SHADOW       = 6'd16;
  localparam logic [5:0] SRC_MAC_STATUS   = 6'd17;
  localparam logic [5:0] SRC_SCHED_STATUS = 6'd18;
  localparam logic [5:0] SRC_ZERO         = 6'd19;
  localparam logic [5:0] SRC_QM           = 6'd32;
  localparam logic [5:0] SRC_EXT          = 6'd40;

  typedef enum logic [3:0] {
    RG_CLEAR,
    RG_IDLE,
    RG_DECODE,
    RG_EXECUTE,
    RG_SEND,
    RG_WAIT,
    RG_SCHED,
    RG_RESPOND,
    RG_POST
  } state_e;

  typedef enum logic [2:0] {
    AC_NONE,
    AC_GLOBAL,
    AC_SETTING,
    AC_PORT_STATUS,
    AC_SCHED,
    AC_EXT,
    AC_QUEUE,
    AC_REFUSED
  } access_e;

  state_e        state;
  reg_request_t  request;
  logic [12:0]   wait_cycles;
  logic [31:0]   response_data;
  logic [3:0]    response_status;
  logic [7:0]    clear_index;
  logic          drained;

  // Global registers
  logic [5:0]    error_status;
  logic [14:0]   error_queue;
  logic [15:0]   error_vector;
  logic          pll_locked_before;
  logic          error_pending;

  assign err_vector    = error_vector;
  assign err_valid     = error_pending;

  // Fields of the request in hand
  logic [23:0] address;
  logic [4:0]  word;
  logic [2:0]  port;

  assign address = request.address;
  assign word    = address[6:2];
  assign port    = address[14:12];

  // Decode the windows
  logic global_window;
  logic port_window;
  logic queue_window;

  assign global_window = address[23:16] == 8'h00 && address[15:7] == '0;
  assign port_window   = address[23:16] == 8'h01 && !address[15] && address[14:13] != 2'b11;

  qm_id_e      queue_manager;
  logic [11:0] queue_index;

  typedef struct packed {
    logic        window;
    qm_id_e      manager;
    logic [11:0] index;
    qm_op_e      op;
    logic        writable;
  } queue_access_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic queue_access_t queue_decode(input logic [23:0] where, input logic write,
                                                 input logic [31:0] value);
  /* verilator lint_on UNUSEDSIGNAL */
    queue_access_t result;
    logic          ring_queue;

    result.window  = 1'b1;
    result.manager = QM_TXQ;
    result.index   = {2'd0, where[14:5]};
    case (where[23:15])
      9'h040: result.manager = QM_RXQ;
      9'h050: result.manager = QM_TXCQ;
      9'h060: result.manager = QM_RXCQ;
      9'h070: begin
        result.manager = QM_EQ;
        result.window  = where[14:13] == 2'b00;
      end
      default: begin
        result.index  = where[16:5];
        result.window = where[23:17] == 7'h08;
      end
    endcase
    if (where[4:2] == 3'd7 || where[1:0] != 2'b00)
      result.window = 1'b0;

    // Turn the access into its operation
    ring_queue      = result.manager == QM_TXQ || result.manager == QM_RXQ;
    result.writable = 1'b1;
    result.op       = QOP_REG_READ;
    if (write) begin
      result.op = QOP_REG_WRITE;
      case ({where[4:2], 2'b00})
        QREG_CONTROL:  if (value[31]) result.op = QOP_INIT;
        QREG_PRODUCER: if (ring_queue) result.op = QOP_DOORBELL;
                       else result.writable = 1'b0;
        QREG_CONSUMER: if (!ring_queue) result.op = QOP_ARM;
                       else result.writable = 1'b0;
        QREG_STATUS:   result.writable = 1'b0;
        default: ;
      endcase
    end
    return result;
  endfunction

  queue_access_t held_queue;

  assign held_queue    = queue_decode(address, request.write, request.data);
  assign queue_window  = held_queue.window;
  assign queue_manager = held_queue.manager;
  assign queue_index   = held_queue.index;

  // Decode the access
  access_e    decoded_access;
  logic [1:0] decoded_ext;
  qm_op_e     decoded_op;
  logic [5:0] decoded_source;

  always_comb begin
    decoded_access = AC_NONE;
    decoded_ext    = EXT_ETH_TX;

    // Global window
    if (global_window) begin
      if (word <= GW_EVENT_DROPS)
        decoded_access = AC_GLOBAL;
      else if (word[4:3] == 2'b10 && word[2:0] <= 3'd4)
        decoded_access = AC_EXT;
      else if (word[4:1] == 4'b1100) begin
        decoded_access = AC_EXT;
        decoded_ext    = EXT_MDIO;
      end
    end

    // Port window
    if (port_window) begin
      case (address[11:7])
        5'b00000:
          case (word)
            PW_MAC_CONTROL, PW_HASH_MASK, PW_QUEUE_OFFSET, PW_RX_DELAY:
              decoded_access = AC_SETTING;
            PW_MAC_STATUS, PW_SCHED_STATUS:
              decoded_access = AC_PORT_STATUS;
            PW_SCHED_ENABLE:
              if (request.write) decoded_access = AC_SCHED;
            default:
              if (word[4] && word[3:0] <= 4'd9) decoded_access = AC_SETTING;
          endcase
        5'b00010:
          if (!address[6]) begin
            decoded_access = AC_EXT;
            decoded_ext    = EXT_COUNTERS;
          end
        5'b00100:
          if (!address[6] || address[5:4] == 2'b00) decoded_access = AC_EXT;
        5'b01000, 5'b01001:
          begin
            decoded_access = AC_EXT;
            decoded_ext    = EXT_GROUPS;
          end
        default: ;
      endcase
    end

    decoded_op = held_queue.op;
    if (queue_window)
      decoded_access = held_queue.writable ? AC_QUEUE : AC_REFUSED;

    // Every register is word aligned, anything else is unmapped
    if (address[1:0] != 2'b00)
      decoded_access = AC_NONE;

    // Choose where the answer data will come from
    decoded_source = SRC_ZERO;
    case (decoded_access)
      AC_GLOBAL:      if (!request.write) decoded_source = 6'(word);
      AC_SETTING:     if (!request.write) decoded_source = SRC_SHADOW;
      AC_PORT_STATUS: if (!request.write)
                        decoded_source = word == PW_MAC_STATUS ? SRC_MAC_STATUS : SRC_SCHED_STATUS;
      AC_EXT:         decoded_source = SRC_EXT | 6'(decoded_ext);
      AC_QUEUE:       decoded_source = SRC_QM | 6'(queue_manager);
      default: ;
    endcase
  end

  // Register the decode, with one-hot selects for the setting writes
  access_e             access;
  logic [1:0]          ext_index;
  logic [5:0]          response_source;
  qm_id_e              qm_index;
  qm_op_e              queue_op;
  logic [11:0]         queue_number;
  logic [PORTS-1:0]    port_write;
  logic [9:0]          key_select;
  logic                key_any;
  logic                control_select;
  logic                mask_select;
  logic                offset_select;
  logic                delay_select;

  always_ff @(posedge clk) begin
    if (state == RG_DECODE && drained) begin
      access          <= decoded_access;
      ext_index       <= decoded_ext;
      response_source <= decoded_source;
      qm_index        <= queue_manager;
      queue_op        <= decoded_access == AC_QUEUE ? decoded_op : QOP_NONE;
      queue_number    <= queue_index;
      control_select  <= word == PW_MAC_CONTROL;
      mask_select     <= word == PW_HASH_MASK;
      offset_select   <= word == PW_QUEUE_OFFSET;
      delay_select    <= word == PW_RX_DELAY;
      key_any         <= word[4];
      for (int index = 0; index < 10; index++)
        key_select[index] <= word == PW_HASH_KEY0 + 5'(index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write <= '0;
    end else begin
      port_write <= '0;
      if (state == RG_DECODE && drained) begin
        for (int index = 0; index < PORTS; index++)
          port_write[index] <= decoded_access == AC_SETTING && request.write
                               && port == 3'(index);
      end
    end
  end

  // Spot a posted queue write as it is taken, so that it is answered in the next cycle
  /* verilator lint_off UNUSEDSIGNAL */
  queue_access_t offered_queue;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          offered_post;

  assign offered_queue = queue_decode(reg_req.address, reg_req.write, reg_req.data);
  assign offered_post  = reg_req.write && offered_queue.window && offered_queue.writable;

  // Count the operations in flight in each queue manager
  logic [4:0]      own_answer;
  logic [4:0][3:0] in_flight;

  always_comb
    for (int manager = 0; manager < 5; manager++)
      own_answer[manager] = qm_rsp_valid[manager] && qm_rsp[manager].requester == REQUESTER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else
      for (int manager = 0; manager < 5; manager++)
        in_flight[manager] <= in_flight[manager] + 4'(qm_req_valid[manager] && qm_req_ready[manager])
                              - 4'(own_answer[manager]);
  end

  // Keep arm events waiting for the event writer. Every arm in flight has a place reserved, so
  // the queue never overflows.
  localparam int ARM_PLACES = 4;

  typedef struct packed {
    logic [1:0]  manager;
    logic [11:0] source;
    logic [15:0] pointer;
    logic [11:0] target;
  } arm_event_t;

  arm_event_t  arm_events [ARM_PLACES];
  logic [1:0]  arm_head;
  logic [1:0]  arm_tail;
  logic [2:0]  arm_waiting;
  logic [2:0]  arm_reserved;
  logic        arm_push;
  logic        arm_pop;
  logic        arm_quiet;
  arm_event_t  arm_answer;

  // Only the completion and event queue managers answer an ARM, and the managers answer a fixed
  // number of cycles after they take an operation, so two answers of the decoder never meet.
  always_comb begin
    arm_push   = 1'b0;
    arm_quiet  = 1'b0;
    arm_answer = '0;
    for (int manager = int'(QM_TXCQ); manager <= int'(QM_EQ); manager++)
      if (own_answer[manager] && qm_rsp[manager].op == QOP_ARM) begin
        arm_push   = qm_rsp[manager].raise_event;
        arm_quiet  = !qm_rsp[manager].raise_event;
        arm_answer = '{manager: 2'(manager - QM_TXCQ), source: qm_rsp[manager].queue,
                       pointer: qm_rsp[manager].pointer, target: qm_rsp[manager].target};
      end
  end

  assign arm_pop = arm_waiting != '0 && (!aev_valid || aev_ready);

  always_ff @(posedge clk)
    if (arm_push)
      arm_events[arm_tail] <= arm_answer;

  // Issue queue operations from one register, so that every manager sees them in bus order
  qm_request_t issue;
  logic        issue_arm;
  logic        post_issue;

  assign qm_req     = issue;
  assign issue_arm  = held_queue.op == QOP_ARM;
  assign post_issue = state == RG_POST && qm_req_valid == '0
                      && (!issue_arm || arm_reserved != 3'(ARM_PLACES));
  assign drained    = in_flight == '0 && qm_req_valid == '0 && arm_reserved == '0 && !aev_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_head     <= '0;
      arm_tail     <= '0;
      arm_waiting  <= '0;
      arm_reserved <= '0;
    end else begin
      if (arm_push)
        arm_tail <= arm_tail + 2'd1;
      if (arm_pop)
        arm_head <= arm_head + 2'd1;
      arm_waiting  <= arm_waiting + 3'(arm_push) - 3'(arm_pop);
      arm_reserved <= arm_reserved + 3'(post_issue && issue_arm) - 3'(arm_pop) - 3'(arm_quiet);
    end
  end

  // Drive the outside units from a copy of the request
  // The copy carries keep so that Yosys does not merge it with the decoder's own request
  // flops. The address compares of the top-level glue then start near their loads and
  // share no LUT with the decode.
  reg_request_t outside_request;

  (* keep *)
  always_ff @(posedge clk)
    if (reg_req_ready && reg_req_valid)
      outside_request <= reg_req;

  assign ext_req            = outside_request;
  assign sched_enable_queue = outside_request.data[TXQ_BITS-1:0];
  assign sched_enable_on    = outside_request.data[31];

  // Keep the exported settings in flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tx_enable <= '0;
      mac_rx_enable <= '0;
      hash_mask     <= '0;
      queue_offset  <= '0;
      rx_delay      <= '0;
      hash_key      <= '0;
    end else begin
      for (int index = 0; index < PORTS; index++) begin
        if (port_write[index] && control_select) begin
          mac_tx_enable[index] <= request.data[0];
          mac_rx_enable[index] <= request.data[1];
        end
        if (port_write[index] && mask_select)
          hash_mask[index] <= request.data[9:0];
        if (port_write[index] && offset_select)
          queue_offset[index] <= request.data[9:0];
        if (port_write[index] && delay_select)
          rx_delay[index] <= request.data[6:0];
        for (int key_word = 0; key_word < 10; key_word++)
          if (port_write[index] && key_select[key_word])
            hash_key[index][32 * (9 - key_word) +: 32] <= request.data;
      end
    end
  end

  // Keep a copy of every port setting in one block RAM for read-back, so no multiplexer
  // spans the 1,920 key bits. The copy is written with the flops above, cut to the
  // register's width, and cleared by a sweep after reset. Entry {port, word} holds the
  // register at port offset 4 * word.
  (* ram_style = "block" *) logic [31:0] shadow [256];
  logic [7:0]  shadow_index;
  logic [31:0] shadow_mask;
  logic [31:0] shadow_data;
  logic [31:0] shadow_read;
  logic        shadow_write;

  always_comb begin
    shadow_mask = '0;
    if (key_any)
      shadow_mask = '1;
    if (mask_select || offset_select)
      shadow_mask = 32'h0000_03FF;
    if (delay_select)
      shadow_mask = 32'h0000_007F;
    if (control_select)
      shadow_mask = 32'h0000_0003;
  end

  assign shadow_write = state == RG_CLEAR || port_write != '0;
  assign shadow_index = state == RG_CLEAR ? clear_index : {port, word};
  assign shadow_data  = state == RG_CLEAR ? '0 : request.data & shadow_mask;

  // Read in every cycle, used only in EXECUTE. A write in EXECUTE hits the address being
  // read, and the block RAM gives no defined data for that collision, so the value
  // captured then must never be used.
  always_ff @(posedge clk) begin
    if (shadow_write)
      shadow[shadow_index] <= shadow_data;
    shadow_read <= shadow[{port, word}];
  end

  // Count dropped completions and events
  logic [31:0] cpl_drops;
  logic [31:0] event_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_drops   <= '0;
      event_drops <= '0;
    end else begin
      if (cpl_overflow) cpl_drops <= cpl_drops + 32'(cpl_dropped);
      if (event_overflow) event_drops <= event_drops + 32'd1;
    end
  end

  // Pick the answer data in one multiplexer
  logic [31:0] source_data;

  always_comb begin
    case (response_source)
      GW_ID:                      source_data = ID_VALUE;
      GW_VERSION:                 source_data = VERSION_VALUE;
      GW_STATUS:                  source_data = {28'd0, pll_locked, ptp_valid, link_active,
                                                 init_done};
      GW_ERROR_STATUS:            source_data = {26'd0, error_status};
      GW_ERROR_QUEUE:             source_data = {17'd0, error_queue};
      GW_ERROR_VECTOR:            source_data = {16'd0, error_vector};
      GW_ECC_INJECT:              source_data = ecc_inject;
      GW_LINK_STATUS:             source_data = {27'd0, link_epoch, 1'b0, link_state};
      GW_CRC_ERRORS:              source_data = link_crc_errors;
      GW_REPLAYS:                 source_data = link_replays;
      GW_RETRAINS:                source_data = link_retrains;
      GW_CPL_DROPS:               source_data = cpl_drops;
      GW_EVENT_DROPS:             source_data = event_drops;
      SRC_SHADOW:                 source_data = shadow_read;
      SRC_MAC_STATUS:             source_data = {30'd0, mac_status[port]};
      SRC_SCHED_STATUS:           source_data = {31'd0, sched_cleared[port]};
      SRC_QM | 6'(QM_TXQ):        source_data = qm_rsp[QM_TXQ].read_data;
      SRC_QM | 6'(QM_RXQ):        source_data = qm_rsp[QM_RXQ].read_data;
      SRC_QM | 6'(QM_TXCQ):       source_data = qm_rsp[QM_TXCQ].read_data;
      SRC_QM | 6'(QM_RXCQ):       source_data = qm_rsp[QM_RXCQ].read_data;
      SRC_QM | 6'(QM_EQ):         source_data = qm_rsp[QM_EQ].read_data;
      SRC_EXT | 6'(EXT_ETH_TX):   source_data = ext_rsp[EXT_ETH_TX].data;
      SRC_EXT | 6'(EXT_MDIO):     source_data = ext_rsp[EXT_MDIO].data;
      SRC_EXT | 6'(EXT_COUNTERS): source_data = ext_rsp[EXT_COUNTERS].data;
      SRC_EXT | 6'(EXT_GROUPS):   source_data = ext_rsp[EXT_GROUPS].data;
      default:                    source_data = '0;
    endcase
  end

  // Pick the answer of the unit in use
  logic        request_taken;
  logic        answer_valid;
  logic [3:0]  answer_status;

  always_comb begin
    if (response_source[3]) begin
      request_taken = ext_req_ready[ext_index];
      answer_valid  = ext_rsp_valid[ext_index];
      answer_status = ext_rsp[ext_index].status;
    end else begin
      request_taken = qm_req_ready[qm_index];
      answer_valid  = qm_rsp_valid[qm_index] && qm_rsp[qm_index].requester == REQUESTER;
      answer_status = qm_rsp[qm_index].status;
    end
  end

  // Load the answer data. It has no reset, so clearing it at decode uses the flops'
  // own synchronous reset instead of a multiplexer input.
  always_ff @(posedge clk) begin
    if (state == RG_DECODE)
      response_data <= '0;
    else if ((state == RG_EXECUTE && !response_source[5]) || (state == RG_WAIT && answer_valid))
      response_data <= source_data;
  end

  // Load the request, the queue operation, the answer and the arm event
  always_ff @(posedge clk) begin
    if (arm_pop) begin
      aev_queue   <= arm_events[arm_head].target[EQ_BITS-1:0];
      aev_kind    <= arm_events[arm_head].manager == 2'(QM_RXCQ - QM_TXCQ) ? EV_RX_CPL : EV_TX_CPL;
      aev_source  <= arm_events[arm_head].source;
      aev_pointer <= arm_events[arm_head].pointer;
      aev_vector  <= 16'(arm_events[arm_head].target);
    end

    case (state)
      RG_IDLE: begin
        if (reg_req_valid) begin
          request <= reg_req;
          if (offered_post)
            reg_rsp <= {32'd0, ST_OK};
        end
      end

      RG_POST: begin
        if (post_issue)
          issue <= '{op: held_queue.op, queue: held_queue.index, field: address[4:2],
                     value: request.data, count: 3'd0, requester: REQUESTER};
      end

      RG_DECODE: begin
        response_status <= ST_OK;
        wait_cycles     <= '0;
      end

      RG_EXECUTE: begin
        if (access == AC_QUEUE)
          issue <= '{op: queue_op, queue: queue_number, field: address[4:2],
                     value: request.data, count: 3'd0, requester: REQUESTER};
        else if (access == AC_REFUSED)
          response_status <= ST_REFUSED;
      end

      RG_WAIT: begin
        wait_cycles <= wait_cycles + 13'd1;
        if (answer_valid)
          response_status <= answer_status;
        else if (wait_cycles == 13'(TIMEOUT_CYCLES))
          response_status <= ST_TIMEOUT;
      end

      RG_RESPOND:
        reg_rsp <= {response_data, response_status};

      default: ;
    endcase
  end

  // Run the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= RG_CLEAR;
      clear_index        <= '0;
      reg_req_ready      <= 1'b0;
      reg_rsp_valid      <= 1'b0;
      qm_req_valid       <= '0;
      ext_req_valid      <= '0;
      sched_enable_valid <= '0;
      aev_valid          <= 1'b0;
      aev_interrupt      <= 1'b0;
      ecc_inject         <= '0;
      error_vector       <= '0;
    end else begin
      reg_rsp_valid <= 1'b0;

      if (ecc_inject_done)
        ecc_inject[31] <= 1'b0;

      if ((qm_req_valid & qm_req_ready) != '0)
        qm_req_valid <= '0;

      // Hand the oldest arm event to the event writer
      if (aev_valid && aev_ready)
        aev_valid <= 1'b0;
      if (arm_pop) begin
        aev_valid     <= 1'b1;
        aev_interrupt <= arm_events[arm_head].manager == 2'(QM_EQ - QM_TXCQ);
      end

      case (state)
        RG_CLEAR: begin
          clear_index <= clear_index + 8'd1;
          if (clear_index == 8'hFF) begin
            state         <= RG_IDLE;
            reg_req_ready <= 1'b1;
          end
        end

        RG_IDLE: begin
          if (reg_req_valid) begin
            reg_req_ready <= 1'b0;
            state         <= RG_DECODE;

            // Answer a posted queue write at once, since nothing in its answer reaches the host
            if (offered_post) begin
              reg_rsp_valid <= 1'b1;
              state         <= RG_POST;
            end
          end
        end

        RG_POST: begin
          if (post_issue) begin
            reg_req_ready <= 1'b1;
            state         <= RG_IDLE;
            qm_req_valid[held_queue.manager] <= 1'b1;
          end
        end

        // Let every posted operation finish before any other access, so that a read sees
        // their effects, their error bits and their arm events
        RG_DECODE: begin
          if (drained)
            state <= RG_EXECUTE;
        end

        RG_EXECUTE: begin
          state <= RG_RESPOND;
          case (access)
            AC_GLOBAL:
              if (request.write && word == GW_ERROR_VECTOR)
                error_vector <= request.data[15:0];
              else if (request.write && word == GW_ECC_INJECT)
                ecc_inject <= request.data;
            AC_SCHED: begin
              sched_enable_valid[port] <= 1'b1;
              state                    <= RG_SCHED;
            end
            AC_EXT: begin
              ext_req_valid[ext_index] <= 1'b1;
              state                    <= RG_SEND;
            end
            AC_QUEUE: begin
              qm_req_valid[qm_index] <= 1'b1;
              state                  <= RG_SEND;
            end
            default: ;
          endcase
        end

        RG_SEND: begin
          if (request_taken) begin
            qm_req_valid  <= '0;
            ext_req_valid <= '0;
            state         <= RG_WAIT;
          end
        end

        RG_WAIT: begin
          if (answer_valid || wait_cycles == 13'(TIMEOUT_CYCLES))
            state <= RG_RESPOND;
        end

        RG_SCHED: begin
          if (sched_enable_ready[port]) begin
            sched_enable_valid <= '0;
            state              <= RG_RESPOND;
          end
        end

        RG_RESPOND: begin
          reg_rsp_valid <= 1'b1;
          reg_req_ready <= 1'b1;
          state         <= RG_IDLE;
        end

        default: begin
          reg_req_ready <= 1'b1;
          state         <= RG_IDLE;
        end
      endcase
    end
  end

  // Collect the error bits and raise the error interrupt on a new one
  logic [5:0] error_set;
  logic [5:0] error_clear;
  logic       doorbell_rejected;

  always_comb begin
    doorbell_rejected = 1'b0;
    for (int manager = int'(QM_TXQ); manager <= int'(QM_RXQ); manager++)
      if (own_answer[manager] && qm_rsp[manager].op == QOP_DOORBELL
          && qm_rsp[manager].status == ST_REFUSED)
        doorbell_rejected = 1'b1;
  end

  assign error_clear = (state == RG_EXECUTE && access == AC_GLOBAL && request.write
                        && word == GW_ERROR_STATUS) ? request.data[5:0] : '0;

  always_comb begin
    error_set    = '0;
    error_set[0] = |ecc_single;
    error_set[1] = |ecc_double;
    error_set[2] = cpl_overflow || event_overflow;
    error_set[3] = doorbell_rejected;
    error_set[4] = link_down;
    error_set[5] = pll_locked_before && !pll_locked;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_status      <= '0;
      error_queue       <= '0;
      pll_locked_before <= 1'b0;
      error_pending     <= 1'b0;
    end else begin
      pll_locked_before <= pll_locked;
      error_status      <= (error_status & ~error_clear) | error_set;

      for (int manager = 4; manager >= 0; manager--)
        if (ecc_double[manager])
          error_queue <= {3'(manager), ecc_queue[manager]};

      if ((error_set & ~error_status) != '0)
        error_pending <= 1'b1;
      else if (err_ready)
        error_pending <= 1'b0;
    end
  end

endmodule
