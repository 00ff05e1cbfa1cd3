// Flood guards of the four ports with their shared interval timer
//
// Each engine may query one guard a cycle and gets the admission exactly
// six cycles later. Queries are counted in the cycle they arrive but
// decided five cycles on, after the rate update of an interval that has
// just ended, so every query of an interval is judged against the rates of
// the interval before it.
module hs_guard_bank
  import hs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // queries, kind 0 TCP SYN, 1 other new flow, 2 ICMP echo request
  input  logic [1:0]         query_valid,
  input  port_t [1:0]        query_ingress,
  input  logic [1:0][1:0]    query_kind,
  output logic [1:0]         response_valid,
  output logic [1:0]         response_admit,

  // Configuration. Registers take effect at the next interval, so the
  // register bus holds its loads while config_hold is high, from before an
  // interval ends until the new flags are in force.
  input  logic [31:0]        guard_cycles,
  input  logic [3:0][16:0]   alpha,
  input  logic [3:0][16:0]   syn_limit,
  input  logic [3:0][16:0]   new_limit,
  input  logic [3:0][16:0]   icmp_limit,
  input  logic [3:0][15:0]   half_open_budget,

  // status
  output logic [3:0][16:0]   syn_rate,
  output logic [3:0][16:0]   new_rate,
  output logic [3:0][16:0]   icmp_rate,
  output logic [15:0]        interval_number,
  output logic               config_hold
);

  localparam int DECIDE_DELAY = 5;

  // The timer counts an interval down to 1 and is loaded with GUARD_CYCLES
  // at its end, so a new value takes effect at the next interval.
  // Intervals shorter than the update sequence would overlap it, so the
  // timer never runs fewer than 8 cycles.
  logic [31:0] timer_q, interval_length;
  logic [15:0] number_q;
  logic [5:0]  phase_q;
  logic        interval_end;

  assign interval_length = guard_cycles[31:3] == '0 ? 32'd8 : guard_cycles;
  assign interval_end    = timer_q[31:1] == '0;

  hs_tmr_reg #(.WIDTH(32), .INIT(32'd8)) timer (
    .clk, .rst_n, .en(1'b1),
    .d(interval_end ? interval_length : timer_q - 32'd1),
    .q(timer_q)
  );

  hs_tmr_reg #(.WIDTH(16)) number (
    .clk, .rst_n, .en(1'b1),
    .d(interval_end ? number_q + 16'd1 : number_q), .q(number_q)
  );

  hs_tmr_reg #(.WIDTH(6)) phase (
    .clk, .rst_n, .en(1'b1),
    .d({phase_q[4:0], interval_end}), .q(phase_q)
  );

  assign interval_number = number_q;

  // high from the cycle before the last of an interval to the first
  // decision of the next
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) config_hold <= 1'b0;
    else        config_hold <= timer_q[31:2] == '0 || |phase_q[4:0];

  // delayed copy of the queries
  logic [DECIDE_DELAY-1:0][1:0]      delay_valid;
  port_t [DECIDE_DELAY-1:0][1:0]     delay_ingress;
  logic [DECIDE_DELAY-1:0][1:0][1:0] delay_kind;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) delay_valid <= '0;
    else        delay_valid <= {delay_valid[DECIDE_DELAY-2:0], query_valid};

  always_ff @(posedge clk) begin
    delay_ingress <= {delay_ingress[DECIDE_DELAY-2:0], query_ingress};
    delay_kind    <= {delay_kind[DECIDE_DELAY-2:0], query_kind};
  end

  logic [1:0]      decide_valid;
  port_t [1:0]     decide_ingress;
  logic [1:0][1:0] decide_kind;
  assign decide_valid   = delay_valid[DECIDE_DELAY-1];
  assign decide_ingress = delay_ingress[DECIDE_DELAY-1];
  assign decide_kind    = delay_kind[DECIDE_DELAY-1];

  // which guard each delayed query is for, decoded a cycle ahead
  logic [3:0][1:0] decide_port;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) decide_port <= '0;
    else
      for (int p = 0; p < 4; p++)
        for (int e = 0; e < 2; e++)
          decide_port[p][e] <= delay_valid[DECIDE_DELAY-2][e] && delay_ingress[DECIDE_DELAY-2][e] == port_t'(p);

  // guards
  logic [3:0] admit0, admit1;

  for (genvar p = 0; p < 4; p++) begin : guard
    hs_flood_guard port_guard (
      .clk, .rst_n,
      .count0_valid (query_valid[0] && query_ingress[0] == port_t'(p)),
      .count0_kind  (query_kind[0]),
      .count1_valid (query_valid[1] && query_ingress[1] == port_t'(p)),
      .count1_kind  (query_kind[1]),
      .decide0_valid(decide_port[p][0]),
      .decide0_kind (decide_kind[0]),
      .decide1_valid(decide_port[p][1]),
      .decide1_kind (decide_kind[1]),
      .admit0       (admit0[p]),
      .admit1       (admit1[p]),
      .interval_end,
      .update_phase (phase_q[4:0]),
      .decide_start (phase_q[5]),
      .alpha        (alpha[p]),
      .syn_limit    (syn_limit[p]),
      .new_limit    (new_limit[p]),
      .icmp_limit   (icmp_limit[p]),
      .half_open_budget(half_open_budget[p]),
      .syn_rate     (syn_rate[p]),
      .new_rate     (new_rate[p]),
      .icmp_rate    (icmp_rate[p])
    );
  end

  // responses
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      response_valid <= '0;
      response_admit <= '0;
    end else begin
      response_valid <= decide_valid;
      response_admit <= decide_valid & {admit1[decide_ingress[1]], admit0[decide_ingress[0]]};
    end

endmodule
