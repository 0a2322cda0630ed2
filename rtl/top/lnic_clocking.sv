// Clocks and resets

module lnic_clocking (
  input  logic ref_clk,
  input  logic board_reset_n,

  output logic clk,
  output logic rst_n,
  output logic eth_tx_clk,
  output logic eth_tx_rst_n,
  output logic link_pll_locked,
  output logic eth_pll_locked,

  input  logic link_tx_restart,
  output logic link_tx_eclk,
  output logic link_tx_clock_eclk,
  output logic link_tx_clk,
  output logic link_tx_gear_reset,
  output logic link_tx_arst_n
);

  // Link PLL: 25 MHz / 5 * 56 = 280 MHz on CLKOP, VCO 560 MHz. CLKOS repeats CLKOP a quarter
  // period late for the forwarded clock lane, CLKOS2 divides the VCO by 8 for the core. The
  // quarter-period clock must be on CLKOS, because only CLKOP and CLKOS reach an edge clock.
  logic link_edge;
  logic link_edge_shifted;
  logic link_lock;

  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (56),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (2),
    .CLKOS_CPHASE  (1),
    .CLKOS_FPHASE  (4),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (8),
    .CLKOS2_CPHASE (7),
    .CLKOS2_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP")
  ) link_pll (
    .CLKI(ref_clk), .CLKFB(link_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_edge), .CLKOS(link_edge_shifted), .CLKOS2(clk), .CLKOS3(),
    .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Ethernet PLL: 25 MHz * 5 = 125 MHz, VCO 625 MHz
  logic eth_lock;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) eth_pll (
    .CLKI(ref_clk), .CLKFB(eth_tx_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(eth_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Domain resets
  logic core_arst_n;
  logic eth_tx_arst_n;

  assign core_arst_n   = board_reset_n & link_lock;
  assign eth_tx_arst_n = core_arst_n & eth_lock;

  lnic_reset_sync core_reset   (.clk(clk),        .arst_n(core_arst_n),   .rst_n(rst_n));
  lnic_reset_sync eth_tx_reset (.clk(eth_tx_clk), .arst_n(eth_tx_arst_n), .rst_n(eth_tx_rst_n));

  // Own stage of the reset tree, level with the units in the top level
  logic local_rst_n;

  lnic_reset_stage local_reset (.clk(clk), .rst_n(rst_n), .stage_rst_n(local_rst_n));

  // Lock status
  lnic_sync_bit link_lock_sync (.clk(clk), .rst_n(local_rst_n), .d(link_lock), .q(link_pll_locked));
  lnic_sync_bit eth_lock_sync  (.clk(clk), .rst_n(local_rst_n), .d(eth_lock),  .q(eth_pll_locked));

  // Transmit edge clock. The bridge and its edge clock synchronizer drive the edge clock of
  // banks 2 and 3 together.
  logic link_edge_bridged;
  logic link_tx_eclk_stop;

  ECLKBRIDGECS link_tx_bridge (
    .CLK0(link_edge), .CLK1(), .SEL(1'b0), .ECSOUT(link_edge_bridged)
  );

  ECLKSYNCB link_tx_sync (
    .ECLKI(link_edge_bridged), .STOP(link_tx_eclk_stop), .ECLKO(link_tx_eclk)
  );

  ECLKSYNCB link_tx_clock_sync (
    .ECLKI(link_edge_shifted), .STOP(link_tx_eclk_stop), .ECLKO(link_tx_clock_eclk)
  );

  CLKDIVF #(.DIV("2.0")) link_tx_divider (
    .CLKI(link_tx_eclk), .RST(link_tx_gear_reset), .ALIGNWD(1'b0), .CDIVX(link_tx_clk)
  );

  // Gearing reset at every core reset and on request
  logic gear_busy;

  lnic_link_phy_gear_reset link_tx_gearing (
    .clk(clk), .rst_n(local_rst_n), .start(link_tx_restart),
    .eclk_stop(link_tx_eclk_stop), .gear_reset(link_tx_gear_reset), .busy(gear_busy)
  );

  assign link_tx_arst_n = ~gear_busy;

endmodule
