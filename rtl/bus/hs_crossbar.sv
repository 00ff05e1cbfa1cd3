// Egress crossbar of the transmit byte streams. Each egress port picks the
// next ingress port in round-robin order after the one that sent the last
// frame, and holds the pick until the MAC takes that port's first byte.
// Only then is the egress given to the port for the whole frame and the
// turn counted, so a port that withdraws a first byte grown too old keeps
// its place. Bytes pass through without a register, so a frame keeps one
// byte a cycle.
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

  port_t [PORTS-1:0] owner;

  for (genvar e = 0; e < PORTS; e++) begin : egress
    logic [PORTS-1:0] request;
    port_t            turn, winner;
    logic             busy, found, start, finish;

    always_comb
      for (int i = 0; i < PORTS; i++) request[i] = xmit_valid[i] && 32'(xmit_egress[i]) == e;

    always_comb begin
      found  = 1'b0;
      winner = turn;
      for (int k = 1; k <= PORTS; k++) begin
        port_t candidate;
        candidate = port_t'(int'(turn) + k);
        if (!found && request[candidate]) begin
          found  = 1'b1;
          winner = candidate;
        end
      end
    end

    // A first byte that is also the last is a frame given up before it
    // started, which takes no turn and leaves the egress free.
    assign mac_valid[e] = xmit_valid[owner[e]] && (busy || request[owner[e]]);
    assign start        = !busy && mac_valid[e] && mac_ready[e];
    assign finish       = busy && mac_valid[e] && mac_ready[e] && xmit_last[owner[e]];

    hs_tmr_reg #(.WIDTH(1)) frame_busy (
      .clk(clk_sys), .rst_n(rst_sys_n), .en(start || finish), .d(start && !xmit_last[owner[e]]), .q(busy)
    );

    hs_tmr_reg #(.WIDTH($bits(port_t))) frame_owner (
      .clk(clk_sys), .rst_n(rst_sys_n), .en(!busy && !start && found), .d(winner), .q(owner[e])
    );

    hs_tmr_reg #(.WIDTH($bits(port_t))) last_sender (
      .clk(clk_sys), .rst_n(rst_sys_n), .en(start && !xmit_last[owner[e]]), .d(owner[e]), .q(turn)
    );

    assign mac_data[e]  = xmit_data[owner[e]];
    assign mac_last[e]  = xmit_last[owner[e]];
    assign mac_error[e] = xmit_error[owner[e]];

`ifdef VERILATOR
    // The turn moves only with a frame the MAC has started, and a frame's
    // bytes come from one port until its last byte.
    port_t turn_before, owner_before;
    logic  busy_before, counted_before;

    always_ff @(posedge clk_sys or negedge rst_sys_n)
      if (!rst_sys_n) {turn_before, owner_before, busy_before, counted_before} <= '0;
      else            {turn_before, owner_before, busy_before, counted_before} <= {turn, owner[e], busy,
                                                                                    start && !xmit_last[owner[e]]};

    always_ff @(posedge clk_sys) begin
      assert (turn == turn_before || counted_before)
        else $error("egress %0d turn moved to port %0d without a frame", e, turn);
      assert (!(busy_before && busy && owner[e] != owner_before))
        else $error("egress %0d switched from port %0d to %0d within a frame", e, owner_before, owner[e]);
    end
`endif
  end

  // An ingress port offers one frame at a time, to the egress it names.
  always_comb
    for (int i = 0; i < PORTS; i++) xmit_ready[i] = owner[xmit_egress[i]] == port_t'(i) && mac_ready[xmit_egress[i]];

endmodule
