// DMA engine and packet buffers

module lnic_dma
  import lnic_pkg::*;
#(
  parameter int DATA_WINDOW = 8192
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Descriptor fetch read client
  input  logic                                 desc_read_valid,
  output logic                                 desc_read_ready,
  input  dma_read_req_t                        desc_read_req,
  output logic                                 desc_read_done_valid,
  output dma_done_t                            desc_read_done,

  output logic                                 desc_wr_valid,
  output logic [BUF_ADDR_BITS-5:0]             desc_wr_address,
  output logic [127:0]                         desc_wr_data,

  // Transmit engine read clients
  input  logic [PORTS-1:0]                     tx_read_valid,
  output logic [PORTS-1:0]                     tx_read_ready,
  input  dma_read_req_t [PORTS-1:0]            tx_read_req,
  output logic [PORTS-1:0]                     tx_read_done_valid,
  output dma_done_t [PORTS-1:0]                tx_read_done,

  // Receive engine write clients
  input  logic [PORTS-1:0]                     rx_write_valid,
  output logic [PORTS-1:0]                     rx_write_ready,
  input  dma_write_req_t [PORTS-1:0]           rx_write_req,
  output logic [PORTS-1:0]                     rx_write_done_valid,
  output dma_done_t [PORTS-1:0]                rx_write_done,

  // Transmit buffer read port
  input  logic [PORTS-1:0]                     txb_rd_valid,
  output logic [PORTS-1:0]                     txb_rd_ready,
  input  logic [PORTS-1:0][BUF_ADDR_BITS-1:0]  txb_rd_address,
  output logic [127:0]                         txb_rd_data,
  output logic [PORTS-1:0]                     txb_rd_data_valid,

  // Receive buffer write port
  input  logic [PORTS-1:0]                     rxb_wr_valid,
  output logic [PORTS-1:0]                     rxb_wr_ready,
  input  logic [PORTS-1:0][BUF_ADDR_BITS-1:0]  rxb_wr_address,
  input  logic [PORTS-1:0][127:0]              rxb_wr_data,
  input  logic [PORTS-1:0][4:0]                rxb_wr_bytes,

  // Transaction layer
  output logic                                 rd_req_valid,
  input  logic                                 rd_req_ready,
  output logic [TAG_INDEX_BITS-1:0]            rd_req_tag,
  output logic [ADDR_BITS-1:0]                 rd_req_address,
  output logic [7:0]                           rd_req_length_m1,

  input  logic                                 cpl_valid,
  input  logic [TAG_INDEX_BITS-1:0]            cpl_tag,
  input  logic [3:0]                           cpl_status,
  input  logic [127:0]                         cpl_data,
  input  logic                                 cpl_first,
  input  logic                                 cpl_last,
  input  logic [4:0]                           cpl_bytes,

  input  logic                                 link_down,
  input  logic                                 restart_drain,

  output logic                                 wr_valid,
  input  logic                                 wr_ready,
  output logic [ADDR_BITS-1:0]                 wr_address,
  output logic [9:0]                           wr_length,
  output logic [127:0]                         wr_data,
  output logic                                 wr_first,
  output logic                                 wr_last
);

  localparam int READ_CLIENTS = PORTS + 1;
  localparam int PORT_BITS    = $clog2(PORTS);
  localparam int READ_LATENCY = 5;

  // Read channel: transmit engines first, descriptor fetch last
  logic [READ_CLIENTS-1:0]          read_valid;
  logic [READ_CLIENTS-1:0]          read_ready;
  dma_read_req_t [READ_CLIENTS-1:0] read_req;
  logic [READ_CLIENTS-1:0]          read_done_valid;
  dma_done_t                        read_done;

  logic                             txb_wr_valid;
  logic [BUF_ADDR_BITS-1:0]         txb_wr_address;
  logic [127:0]                     txb_wr_data;
  logic [4:0]                       txb_wr_bytes;

  // Hold the transmit clients back while a descriptor read waits. A frame read takes up to
  // seven tags, so in round-robin a 16-byte descriptor read waited behind several frames.
  logic [PORTS-1:0] tx_read_open;
  logic [PORTS-1:0] tx_read_allowed;
  logic             data_open;

  assign tx_read_open = desc_read_valid ? '0 : '1;

  // Hold them back as well while the window of frame data in flight is full
  assign tx_read_allowed = tx_read_open & {PORTS{data_open}};
  assign read_valid   = {desc_read_valid, tx_read_valid & tx_read_allowed};
  assign read_req   = {desc_read_req, tx_read_req};

  assign tx_read_ready        = read_ready[PORTS-1:0] & tx_read_allowed;
  assign desc_read_ready      = read_ready[PORTS];
  assign tx_read_done_valid   = read_done_valid[PORTS-1:0];
  assign desc_read_done_valid = read_done_valid[PORTS];
  assign tx_read_done         = {PORTS{read_done}};
  assign desc_read_done       = read_done;

  lnic_dma_read #(.CLIENTS(READ_CLIENTS), .DATA_WINDOW(DATA_WINDOW)) read_channel (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (read_valid),
    .req_ready        (read_ready),
    .req              (read_req),
    .done_valid       (read_done_valid),
    .done             (read_done),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_tag       (rd_req_tag),
    .rd_req_address   (rd_req_address),
    .rd_req_length_m1 (rd_req_length_m1),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_status       (cpl_status),
    .cpl_data         (cpl_data),
    .cpl_first        (cpl_first),
    .cpl_last         (cpl_last),
    .cpl_bytes        (cpl_bytes),
    .link_down        (link_down),
    .restart_drain    (restart_drain),
    .data_open        (data_open),
    .buf_wr_valid     (txb_wr_valid),
    .buf_wr_address   (txb_wr_address),
    .buf_wr_data      (txb_wr_data),
    .buf_wr_bytes     (txb_wr_bytes),
    .desc_wr_valid    (desc_wr_valid),
    .desc_wr_address  (desc_wr_address),
    .desc_wr_data     (desc_wr_data)
  );

  // Write channel
  dma_done_t                write_done;
  logic                     rxb_rd_valid;
  logic [BUF_ADDR_BITS-1:0] rxb_rd_address;
  logic [127:0]             rxb_rd_data;

  assign rx_write_done = {PORTS{write_done}};

  lnic_dma_write #(.CLIENTS(PORTS), .READ_LATENCY(READ_LATENCY)) write_channel (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (rx_write_valid),
    .req_ready      (rx_write_ready),
    .req            (rx_write_req),
    .done_valid     (rx_write_done_valid),
    .done           (write_done),
    .buf_rd_valid   (rxb_rd_valid),
    .buf_rd_address (rxb_rd_address),
    .buf_rd_data    (rxb_rd_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_address     (wr_address),
    .wr_length      (wr_length),
    .wr_data        (wr_data),
    .wr_first       (wr_first),
    .wr_last        (wr_last)
  );

  // Transmit buffer read mux
  logic [PORTS-1:0]         txb_grant;
  logic [PORT_BITS-1:0]     txb_grant_index;
  logic                     txb_take;
  logic                     txb_read_valid;
  logic [BUF_ADDR_BITS-1:0] txb_read_address;
  logic [PORTS-1:0]         txb_owner [1:READ_LATENCY+1];

  // The grant register is cleared by the reset, so it gates the port alone. The reset net is
  // kept out of this logic because its flop sits with other units across the die.
  assign txb_take     = (txb_grant & txb_rd_valid) != '0;
  assign txb_rd_ready = txb_grant;

  lnic_dma_arbiter #(.CLIENTS(PORTS)) txb_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (txb_rd_valid),
    .taken       (txb_take),
    .grant       (txb_grant),
    .grant_index (txb_grant_index)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      txb_read_valid <= 1'b0;
      for (int i = 1; i <= READ_LATENCY + 1; i++)
        txb_owner[i] <= '0;
    end else begin
      txb_read_valid <= txb_take;
      txb_owner[1]   <= txb_take ? txb_grant : '0;
      for (int i = 2; i <= READ_LATENCY + 1; i++)
        txb_owner[i] <= txb_owner[i-1];
    end

  always_ff @(posedge clk)
    txb_read_address <= txb_rd_address[txb_grant_index];

  assign txb_rd_data_valid = txb_owner[READ_LATENCY+1];

  lnic_pkt_buffer tx_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (txb_wr_valid),
    .wr_address (txb_wr_address),
    .wr_data    (txb_wr_data),
    .wr_bytes   (txb_wr_bytes),
    .rd_valid   (txb_read_valid),
    .rd_address (txb_read_address),
    .rd_data    (txb_rd_data)
  );

  // Receive buffer write mux
  logic [PORTS-1:0]         rxb_grant;
  logic [PORT_BITS-1:0]     rxb_grant_index;
  logic                     rxb_take;
  logic                     rxb_write_valid;
  logic [BUF_ADDR_BITS-1:0] rxb_write_address;
  logic [127:0]             rxb_write_data;
  logic [4:0]               rxb_write_bytes;

  assign rxb_take     = (rxb_grant & rxb_wr_valid) != '0;
  assign rxb_wr_ready = rxb_grant;

  lnic_dma_arbiter #(.CLIENTS(PORTS)) rxb_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (rxb_wr_valid),
    .taken       (rxb_take),
    .grant       (rxb_grant),
    .grant_index (rxb_grant_index)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rxb_write_valid <= 1'b0;
    else
      rxb_write_valid <= rxb_take;

  always_ff @(posedge clk) begin
    rxb_write_address <= rxb_wr_address[rxb_grant_index];
    rxb_write_data    <= rxb_wr_data[rxb_grant_index];
    rxb_write_bytes   <= rxb_wr_bytes[rxb_grant_index];
  end

  lnic_pkt_buffer rx_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (rxb_write_valid),
    .wr_address (rxb_write_address),
    .wr_data    (rxb_write_data),
    .wr_bytes   (rxb_write_bytes),
    .rd_valid   (rxb_rd_valid),
    .rd_address (rxb_rd_address),
    .rd_data    (rxb_rd_data)
  );

endmodule
