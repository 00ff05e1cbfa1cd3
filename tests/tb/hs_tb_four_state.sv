// Four-state reset check of hs_top in Icarus: after reset no output is unknown
`timescale 1ns / 1ps

module hs_tb_four_state;

  reg clk_ref = 0;
  reg reset_n = 0;
  reg rx_clock = 0;

  always #20 clk_ref = ~clk_ref;
  always #4 rx_clock = ~rx_clock;

  wire [3:0]  rgmii_txc, rgmii_tx_ctl, phy_reset_n;
  wire [15:0] rgmii_txd;
  wire        mdc, mdio;
  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [11:0] sdram_a_a;
  wire [39:0] sdram_a_dq;
  wire [4:0]  sdram_a_dqm;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [11:0] sdram_b_a;
  wire [39:0] sdram_b_dq;
  wire [4:0]  sdram_b_dqm;
  wire        spi_miso, alarm;

  pullup (mdio);

  hs_top dut (
    .clk_ref(clk_ref), .reset_n(reset_n),
    .rgmii_rxc({4{rx_clock}}), .rgmii_rx_ctl(4'b0000), .rgmii_rxd(16'h0000),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .phy_reset_n(phy_reset_n), .mdc(mdc), .mdio(mdio),
    .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
    .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
    .sdram_a_ba(sdram_a_ba), .sdram_a_a(sdram_a_a), .sdram_a_dq(sdram_a_dq), .sdram_a_dqm(sdram_a_dqm),
    .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
    .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
    .sdram_b_ba(sdram_b_ba), .sdram_b_a(sdram_b_a), .sdram_b_dq(sdram_b_dq), .sdram_b_dqm(sdram_b_dqm),
    .spi_sck(1'b0), .spi_mosi(1'b0), .spi_miso(spi_miso), .spi_cs_n(1'b1),
    .alarm(alarm));

  // every output, and MDIO as pulled up
  wire [125:0] outputs = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n, mdc, mdio,
                          sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
                          sdram_a_ba, sdram_a_a, sdram_a_dqm,
                          sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
                          sdram_b_ba, sdram_b_a, sdram_b_dqm, spi_miso, alarm};

  // A DQ pin floats while the controller does not drive it, so only an
  // unknown bit counts: a driven unknown or an unknown output enable.
  function automatic logic driven_unknown(input logic [39:0] pins);
    driven_unknown = 1'b0;
    for (int i = 0; i < 40; i++) if (pins[i] === 1'bx) driven_unknown = 1'b1;
  endfunction

  real settle_us = 5.0;
  real watch_us = 20.0;
  integer unknown_samples = 0;
  realtime last_unknown = 0;
  integer steps;

  initial begin
    if ($value$plusargs("settle_us=%f", settle_us)) ;
    if ($value$plusargs("watch_us=%f", watch_us)) ;
    #(1000.0);
    reset_n = 1;
    #(settle_us * 1000.0);
    steps = watch_us * 500.0;
    repeat (steps) begin
      #(2.0);
      if ((^outputs) === 1'bx || driven_unknown(sdram_a_dq) || driven_unknown(sdram_b_dq)) begin
        unknown_samples = unknown_samples + 1;
        last_unknown = $realtime;
        if (unknown_samples <= 3) begin
          $display("%.3f us unknown outputs %b", $realtime / 1000.0, outputs);
          if ((^rgmii_txc) === 1'bx || (^rgmii_tx_ctl) === 1'bx || (^rgmii_txd) === 1'bx) $display("  RGMII transmit");
          if ((^phy_reset_n) === 1'bx || mdc === 1'bx || mdio === 1'bx) $display("  PHY reset, MDC or MDIO");
          if ((^{sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_ba,
                 sdram_a_a, sdram_a_dqm}) === 1'bx || driven_unknown(sdram_a_dq)) $display("  SDRAM channel A");
          if ((^{sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n, sdram_b_ba,
                 sdram_b_a, sdram_b_dqm}) === 1'bx || driven_unknown(sdram_b_dq)) $display("  SDRAM channel B");
          if (spi_miso === 1'bx || spi_miso === 1'bz) $display("  spi_miso");
          if (alarm === 1'bx || alarm === 1'bz) $display("  alarm");
        end
      end
    end
    if (unknown_samples == 0) $display("PASS four_state");
    else $display("FAIL four_state: %0d samples with unknown outputs, the last at %.3f us", unknown_samples,
                  last_unknown / 1000.0);
    $finish;
  end

endmodule
