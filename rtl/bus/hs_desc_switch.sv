// Descriptors from the four ports to the flow engine of their channel
module hs_desc_switch
  import hs_pkg::*;
(
  input  logic                      clk_flow,
  input  logic                      rst_flow_n,

  input  logic [PORTS-1:0]          port_desc_valid,
  output logic [PORTS-1:0]          port_desc_ready,
  input  descriptor_t [PORTS-1:0]   port_desc,

  output logic [CHANNELS-1:0]       engine_desc_valid,
  input  logic [CHANNELS-1:0]       engine_desc_ready,
  output descriptor_t [CHANNELS-1:0] engine_desc
);

  logic [PORTS-1:0] channel;

  always_comb
    for (int p = 0; p < PORTS; p++) channel[p] = port_desc[p].channel;

  hs_stream_switch #(.SOURCES(PORTS), .SINKS(CHANNELS), .WIDTH($bits(descriptor_t))) switch (
    .clk(clk_flow), .rst_n(rst_flow_n),
    .in_valid(port_desc_valid), .in_ready(port_desc_ready), .in_data(port_desc), .in_sink(channel),
    .out_valid(engine_desc_valid), .out_ready(engine_desc_ready), .out_data(engine_desc)
  );

endmodule
