// Gearbox reset demo for the crossing check

module signoff_gear_demo #(
  parameter bit STOP_TIED = 1'b0
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       link_rx_clk,
  input  logic       link_rx_data,
  output logic [3:0] word
);

  logic core_sync_rst_n;

  lnic_reset_sync core_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_sync_rst_n));

  // Gearing reset sequence in the core
  logic eclk_stop;
  logic gear_reset;
  logic gear_busy;

  lnic_link_phy_gear_reset gearing (
    .clk(core_clk), .rst_n(core_sync_rst_n), .start(1'b0),
    .eclk_stop(eclk_stop), .gear_reset(gear_reset), .busy(gear_busy)
  );

  // Edge clock, divider and gearbox. The bad variant never stops the edge clock, so the
  // gearbox reset is released while edges arrive.
  logic link_eclk;
  logic link_clk;
  logic [3:0] sampled;

  ECLKSYNCB link_sync (
    .ECLKI(link_rx_clk), .STOP(STOP_TIED ? 1'b0 : eclk_stop), .ECLKO(link_eclk)
  );

  CLKDIVF #(.DIV("2.0")) link_divider (
    .CLKI(link_eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(link_clk)
  );

  IDDRX2F gearbox (
    .D(link_rx_data), .SCLK(link_clk), .ECLK(link_eclk), .RST(gear_reset), .ALIGNWD(1'b0),
    .Q0(sampled[0]), .Q1(sampled[1]), .Q2(sampled[2]), .Q3(sampled[3])
  );

  // Register the word in the divided clock
  logic link_rst_n;

  lnic_reset_sync link_reset (.clk(link_clk), .arst_n(!gear_busy), .rst_n(link_rst_n));

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) word <= '0;
    else             word <= sampled;
  end

endmodule
