// Verdicts from the two flow engines to their ingress ports
module hs_verdict_switch
  import hs_pkg::*;
(
  input  logic                     clk_flow,
  input  logic                     rst_flow_n,

  input  logic [CHANNELS-1:0]      engine_verdict_valid,
  output logic [CHANNELS-1:0]      engine_verdict_ready,
  input  verdict_t [CHANNELS-1:0]  engine_verdict,

  output logic [PORTS-1:0]         port_verdict_valid,
  input  logic [PORTS-1:0]         port_verdict_ready,
  output verdict_t [PORTS-1:0]     port_verdict
);

  port_t [CHANNELS-1:0] ingress;

  always_comb
    for (int e = 0; e < CHANNELS; e++) ingress[e] = engine_verdict[e].ingress;

  hs_stream_switch #(.SOURCES(CHANNELS), .SINKS(PORTS), .WIDTH($bits(verdict_t))) switch (
    .clk(clk_flow), .rst_n(rst_flow_n),
    .in_valid(engine_verdict_valid), .in_ready(engine_verdict_ready), .in_data(engine_verdict),
    .in_sink(ingress),
    .out_valid(port_verdict_valid), .out_ready(port_verdict_ready), .out_data(port_verdict)
  );

endmodule
