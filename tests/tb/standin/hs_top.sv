// Stand-in for hs_top while the flow engines are not written: the real ports, crossbar and
// descriptor and verdict switches, with two engines that take their verdicts from the reference
// model and a plain register file on the SPI pins. It exercises the testbench, not the design.
`timescale 1ns / 1fs

module hs_top
  import hs_pkg::*;
  import hs_ref_dpi::*;
(
  input  logic        clk_ref,
  input  logic        reset_n,
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  phy_reset_n,
  output logic        mdc,
  inout  wire         mdio,
  output logic        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_a,
  inout  wire  [39:0] sdram_a_dq,
  output logic [4:0]  sdram_a_dqm,
  output logic        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_a,
  inout  wire  [39:0] sdram_b_dq,
  output logic [4:0]  sdram_b_dqm,
  input  logic        spi_sck,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_cs_n,
  output logic        alarm
);

  // clocks and resets
  logic clk_sys = 0, clk_sys90 = 0, clk_flow = 0, clk_bus = 0;
  always #4 clk_sys = ~clk_sys;
  initial begin
    #2;
    forever #4 clk_sys90 = ~clk_sys90;
  end
  always #(50.0 / 9.0) clk_flow = ~clk_flow;
  always #10 clk_bus = ~clk_bus;

  logic rst_sys_n, rst_flow_n, rst_bus_n;
  logic [3:0] rst_rx_n;
  hs_reset_sync sys_reset (.clk(clk_sys), .rst_in_n(reset_n), .rst_n(rst_sys_n));
  hs_reset_sync flow_reset (.clk(clk_flow), .rst_in_n(reset_n), .rst_n(rst_flow_n));
  hs_reset_sync bus_reset (.clk(clk_bus), .rst_in_n(reset_n), .rst_n(rst_bus_n));
  assign rst_rx_n = {4{reset_n}};

  // idle pins
  assign {sdram_a_clk, sdram_a_cke, sdram_b_clk, sdram_b_cke} = '0;
  assign {sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} = 4'hf;
  assign {sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n} = 4'hf;
  assign {sdram_a_ba, sdram_a_a, sdram_a_dqm, sdram_b_ba, sdram_b_a, sdram_b_dqm} = '0;
  assign phy_reset_n = {4{reset_n}};
  assign mdc = 0;
  assign alarm = 0;

  // register file on the SPI pins
  hs_tb_spi_responder registers (.clk(clk_bus), .sck(spi_sck), .mosi(spi_mosi), .cs_n(spi_cs_n), .miso(spi_miso),
                                 .corrupt(1'b0));
  initial begin
    registers.registers[16'h0000] = 32'h4853_4657;
    registers.registers[16'h0002] = 32'h1;
    for (int i = 0; i < 16; i++) registers.registers[16'h0010 + 16'(i)] = 0;
    for (int i = 0; i < 16; i++) registers.registers[16'h0020 + 16'(i)] = 0;
  end

  function automatic logic [31:0] value(logic [15:0] address);
    return registers.registers.exists(address) ? registers.registers[address] : 32'h0;
  endfunction

  logic [135:0]     hash_key;
  logic [1:0][31:0] nat_addr;
  logic [1:0][47:0] inside_mac;
  logic [3:0][47:0] port_mac;
  logic [7:0]       egress_map;
  logic [1:0]       pair_inside;
  logic             ports_enabled;
  always @(posedge clk_sys) begin
    hash_key <= {value(16'h10), value(16'h11), value(16'h12), value(16'h13), value(16'h14)[7:0]};
    nat_addr <= {value(16'h23), value(16'h22)};
    inside_mac <= {value(16'h26)[15:0], value(16'h27), value(16'h24)[15:0], value(16'h25)};
    for (int p = 0; p < 4; p++) port_mac[p] <= {value(16'h28 + 16'(2*p))[15:0], value(16'h29 + 16'(2*p))};
    egress_map <= value(16'h20)[7:0];
    pair_inside <= value(16'h21)[1:0];
    ports_enabled <= value(16'h03)[0];
  end

  // ports and crossbar
  logic [3:0]       desc_valid, desc_ready, verdict_valid, verdict_ready;
  descriptor_t [3:0] desc;
  verdict_t [3:0]   verdict;
  logic [3:0]       xmit_valid, xmit_ready, xmit_last, mac_valid, mac_ready, mac_last;
  logic [3:0][7:0]  xmit_data, mac_data;
  port_t [3:0]      xmit_egress;

  for (genvar p = 0; p < 4; p++) begin : port
    hs_port #(.PORT_INDEX(2'(p))) unit (
      .rgmii_rxc(rgmii_rxc[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[4*p +: 4]),
      .clk_sys(clk_sys), .rst_sys_n(rst_sys_n), .clk_sys90(clk_sys90), .clk_flow(clk_flow),
      .rst_flow_n(rst_flow_n), .rst_rx_n(rst_rx_n[p]), .rx_alive(),
      .desc_valid(desc_valid[p]), .desc_ready(desc_ready[p]), .desc(desc[p]),
      .verdict_valid(verdict_valid[p]), .verdict_ready(verdict_ready[p]), .verdict(verdict[p]),
      .xmit_valid(xmit_valid[p]), .xmit_ready(xmit_ready[p]), .xmit_data(xmit_data[p]),
      .xmit_last(xmit_last[p]), .xmit_egress(xmit_egress[p]),
      .mac_valid(mac_valid[p]), .mac_ready(mac_ready[p]), .mac_data(mac_data[p]), .mac_last(mac_last[p]),
      .ports_enabled(ports_enabled), .table_ready(1'b1), .hash_key(hash_key), .nat_addr(nat_addr),
      .pair_inside(pair_inside), .egress_map(egress_map), .inside_mac(inside_mac), .port_mac(port_mac[p]),
      .rx_events(), .sys_events(), .flow_events(), .alarm());
  end

  hs_crossbar crossbar (.clk_sys(clk_sys), .rst_sys_n(rst_sys_n), .xmit_valid(xmit_valid), .xmit_ready(xmit_ready),
                        .xmit_data(xmit_data), .xmit_last(xmit_last), .xmit_egress(xmit_egress),
                        .mac_valid(mac_valid), .mac_ready(mac_ready), .mac_data(mac_data), .mac_last(mac_last));

  logic [1:0]        engine_desc_valid, engine_desc_ready, engine_verdict_valid, engine_verdict_ready;
  descriptor_t [1:0] engine_desc;
  verdict_t [1:0]    engine_verdict;

  hs_desc_switch descriptors (.clk_flow(clk_flow), .rst_flow_n(rst_flow_n), .port_desc_valid(desc_valid),
                              .port_desc_ready(desc_ready), .port_desc(desc), .engine_desc_valid(engine_desc_valid),
                              .engine_desc_ready(engine_desc_ready), .engine_desc(engine_desc));
  hs_verdict_switch verdicts (.clk_flow(clk_flow), .rst_flow_n(rst_flow_n), .engine_verdict_valid(engine_verdict_valid),
                              .engine_verdict_ready(engine_verdict_ready), .engine_verdict(engine_verdict),
                              .port_verdict_valid(verdict_valid), .port_verdict_ready(verdict_ready),
                              .port_verdict(verdict));

  // engines: the model's verdict, released about 2 us after acceptance
  logic [15:0] guard_interval = 0;

  for (genvar e = 0; e < 2; e++) begin : engines
    logic        desc_valid, desc_ready, verdict_valid, verdict_ready;
    descriptor_t desc;
    verdict_t    verdict;
    if (1) begin : engine
      logic [15:0] now = 0;
    end
    verdict_t    waiting[$];
    longint      due[$];
    longint      cycle = 0;

    assign desc_valid = engine_desc_valid[e];
    assign desc = engine_desc[e];
    assign engine_desc_ready[e] = desc_ready;
    assign engine_verdict_valid[e] = verdict_valid;
    assign engine_verdict[e] = verdict;
    assign verdict_ready = engine_verdict_ready[e];

    always @(posedge clk_flow) begin
      cycle <= cycle + 1;
      desc_ready <= rst_flow_n && (cycle % 12 == 0);
      if (verdict_valid && verdict_ready) verdict_valid <= 0;
      if ((!verdict_valid || verdict_ready) && due.size() != 0 && due[0] <= cycle) begin
        verdict <= waiting.pop_front();
        void'(due.pop_front());
        verdict_valid <= 1;
      end
    end
  end

  // engine 0 first within a cycle, as the scoreboard takes them
  always @(posedge clk_flow) begin
    for (int e = 0; e < 2; e++) begin
      logic [66:0] result;
      descriptor_t taken;
      taken = (e == 0) ? engines[0].desc : engines[1].desc;
      if ((e == 0) ? (engines[0].desc_valid && engines[0].desc_ready) : (engines[1].desc_valid && engines[1].desc_ready)) begin
        hs_ref_process(taken, 0, 0, 0, 0, result);
        if (e == 0) begin
          engines[0].waiting.push_back(verdict_t'(result));
          engines[0].due.push_back(engines[0].cycle + 180);
        end else begin
          engines[1].waiting.push_back(verdict_t'(result));
          engines[1].due.push_back(engines[1].cycle + 180);
        end
      end
    end
  end

endmodule
