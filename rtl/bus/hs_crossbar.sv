// Egress crossbar of the transmit byte streams. Each egress port is given
// to one ingress port for a whole frame, in round-robin order among the
// ingress ports waiting for it, and bytes pass through without a register
// so a frame keeps one byte a cycle.
module hs_crossbar
  import hs_pkg::*;
(
  input  logic                  clk_sys,
  input  logic                  rst_sys_n,

  input  logic [PORTS-1:0]      xmit_valid,
  output logic [PORTS-1:0]      xmit_ready,
  input  logic [PORTS-1:0][7:0] xmit_data,
  input  logic [PORTS-1:0]      xmit_last,
  input  logic [PORTS-1:0]      xmit_error = '0,
  input  port_t [PORTS-1:0]     xmit_egress,

  output logic [PORTS-1:0]      mac_valid,
  input  logic [PORTS-1:0]      mac_ready,
  output logic [PORTS-1:0][7:0] mac_data,
  output logic [PORTS-1:0]      mac_last,
  output logic [PORTS-1:0]      mac_error
);

  logic [PORTS-1:0][PORTS-1:0] pass;

  for (genvar e = 0; e < PORTS; e++) begin : egress
    logic [PORTS-1:0] request;
    port_t            owner, last_owner, winner;
    logic             busy, found, start, finish;

    always_comb
      for (int i = 0; i < PORTS; i++) request[i] = xmit_valid[i] && 32'(xmit_egress[i]) == e;

    always_comb begin
      found  = 1'b0;
      winner = last_owner;
      for (int k = 1; k <= PORTS; k++) begin
        port_t candidate;
        candidate = port_t'(int'(last_owner) + k);
        if (!found && request[candidate]) begin
          found  = 1'b1;
          winner = candidate;
        end
      end
    end

    assign start  = !busy && found;
    assign finish = busy && xmit_valid[owner] && xmit_last[owner] && mac_ready[e];

    hs_tmr_reg #(.WIDTH(1)) frame_busy (
      .clk(clk_sys), .rst_n(rst_sys_n), .en(start || finish), .d(start), .q(busy)
    );

    hs_tmr_reg #(.WIDTH($bits(port_t))) frame_owner (
      .clk(clk_sys), .rst_n(rst_sys_n), .en(start), .d(winner), .q(owner)
    );

    assign last_owner = owner;

    assign mac_valid[e] = busy && xmit_valid[owner];
    assign mac_data[e]  = xmit_data[owner];
    assign mac_last[e]  = xmit_last[owner];
    assign mac_error[e] = xmit_error[owner];

    always_comb
      for (int i = 0; i < PORTS; i++) pass[e][i] = busy && owner == port_t'(i) && mac_ready[e];
  end

  always_comb
    for (int i = 0; i < PORTS; i++) begin
      xmit_ready[i] = 1'b0;
      for (int e = 0; e < PORTS; e++) xmit_ready[i] |= pass[e][i];
    end

endmodule
