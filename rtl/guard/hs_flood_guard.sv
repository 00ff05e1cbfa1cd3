// Flood guard of one port
//
// We count SYN, new-flow and ICMP queries as they arrive and, after each
// interval, fold the counts into smoothed Q9.8 rates on one multiplier,
// SYN, new flows and ICMP in turn. Admission is
// decided on the bank's delayed copy of the queries, late enough that the
// new interval's throttle and ICMP flags are already known.
module hs_flood_guard (
  input  logic        clk,
  input  logic        rst_n,

  // queries as they arrive, engine 0 first
  input  logic        count0_valid,
  input  logic [1:0]  count0_kind,
  input  logic        count1_valid,
  input  logic [1:0]  count1_kind,

  // the same queries delayed by the bank
  input  logic        decide0_valid,
  input  logic [1:0]  decide0_kind,
  input  logic        decide1_valid,
  input  logic [1:0]  decide1_kind,
  output logic        admit0,
  output logic        admit1,

  // sequencing from the bank
  input  logic        interval_end,     // last cycle of an interval
  input  logic [4:0]  update_phase,     // one-hot, cycles 0 to 4 after interval_end
  input  logic        decide_start,     // first cycle of an interval in the delayed stream

  // configuration, standing still from each interval end until the new
  // flags are in force
  input  logic [16:0] alpha,
  input  logic [16:0] syn_limit,
  input  logic [16:0] new_limit,
  input  logic [16:0] icmp_limit,
  input  logic [15:0] half_open_budget,

  output logic [16:0] syn_rate,
  output logic [16:0] new_rate,
  output logic [16:0] icmp_rate
);

  localparam logic [1:0] KIND_SYN  = 2'd0;
  localparam logic [1:0] KIND_ICMP = 2'd2;

  localparam logic [8:0]  COUNT_MAX = 9'd511;
  localparam logic [16:0] RATE_MAX  = 17'h1FFFF;

  // ALPHA feeds the multiplier and the budget the admission path, so both
  // pass a register of their own. The register bus holds the configuration
  // from a cycle before the interval ends, which covers that cycle.
  logic [16:0] alpha_held;
  logic [15:0] budget_held;

  always_ff @(posedge clk) begin
    alpha_held  <= alpha;
    budget_held <= half_open_budget;
  end

  // Counts and rates are measurements rather than control state, so they
  // are kept once. An upset shows as a wrong rate for a few intervals.
  logic [1:0] syn_arrivals, new_arrivals, icmp_arrivals;
  always_comb begin
    syn_arrivals  = 2'(count0_valid && count0_kind == KIND_SYN)  + 2'(count1_valid && count1_kind == KIND_SYN);
    new_arrivals  = 2'(count0_valid) + 2'(count1_valid);
    icmp_arrivals = 2'(count0_valid && count0_kind == KIND_ICMP) + 2'(count1_valid && count1_kind == KIND_ICMP);
  end

  function automatic logic [8:0] saturate_add(logic [8:0] count, logic [1:0] arrivals);
    logic [9:0] sum;
    sum = 10'(count) + 10'(arrivals);
    return sum[9] ? COUNT_MAX : sum[8:0];
  endfunction

  logic [8:0] syn_count, new_count, icmp_count;
  logic [8:0] syn_count_next, new_count_next, icmp_count_next;
  assign syn_count_next  = saturate_add(syn_count, syn_arrivals);
  assign new_count_next  = saturate_add(new_count, new_arrivals);
  assign icmp_count_next = saturate_add(icmp_count, icmp_arrivals);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {syn_count, new_count, icmp_count} <= '0;
    else if (interval_end) {syn_count, new_count, icmp_count} <= '0;
    else {syn_count, new_count, icmp_count} <= {syn_count_next, new_count_next, icmp_count_next};

  // counts of the interval just ended
  logic [8:0] syn_snapshot, new_snapshot, icmp_snapshot;
  always_ff @(posedge clk)
    if (interval_end) {syn_snapshot, new_snapshot, icmp_snapshot} <= {syn_count_next, new_count_next, icmp_count_next};

  // rate update
  function automatic logic [17:0] rate_difference(logic [8:0] count, logic [16:0] rate);
    return {1'b0, count, 8'd0} - {1'b0, rate};
  endfunction

  function automatic logic [20:0] rate_sum(logic [16:0] rate, logic [19:0] step);
    return 21'(rate) + {step[19], step};
  endfunction

  // The sum is clamped to 0 and RATE_MAX by its top bits, so no compare
  // with a constant is built.
  function automatic logic [16:0] rate_clamp(logic [20:0] sum);
    if (sum[20])            return '0;
    if (sum[19:17] != 3'd0) return RATE_MAX;
    return sum[16:0];
  endfunction

  // One multiplier updates the three rates in turn: SYN in phase 0, new
  // flows in phase 1 and ICMP in phase 2, each written two cycles later.
  // The new rate is compared with its limit as it is written, so one
  // compare serves all three.
  logic signed [17:0] operand;
  // the low 16 product bits fall to the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] alpha_operand;
  logic [8:0]         phase_count;
  logic [16:0]        phase_rate, phase_limit;
  logic [16:0]        base, base_late, updated;
  logic [20:0]        sum;
  logic signed [17:0] margin;
  logic               over_limit, throttle_seen;

  assign alpha_operand = $signed({1'b0, alpha_held});

  always_comb
    case (1'b1)
      update_phase[0]: begin phase_count = syn_snapshot; phase_rate = syn_rate; end
      update_phase[1]: begin phase_count = new_snapshot; phase_rate = new_rate; end
      default:         begin phase_count = icmp_snapshot; phase_rate = icmp_rate; end
    endcase

  always_ff @(posedge clk) begin
    if (update_phase[0] || update_phase[1] || update_phase[2]) begin
      operand <= $signed(rate_difference(phase_count, phase_rate));
      base    <= phase_rate;
    end
    product   <= operand * alpha_operand;
    base_late <= base;
  end

  assign sum     = rate_sum(base_late, product[35:16]);
  assign updated = rate_clamp(sum);

  // The new rate exceeds its limit when the step exceeds the limit less the
  // old rate. That margin is taken while the product is formed, so the
  // compare does not wait for the sum. The clamp to RATE_MAX can be left
  // out here, because with ALPHA at most 1.0 a rate stays between its old
  // value and 511 x 256, below RATE_MAX.
  assign phase_limit = update_phase[1] ? syn_limit : update_phase[2] ? new_limit : icmp_limit;

  always_ff @(posedge clk)
    margin <= $signed({1'b0, phase_limit}) - $signed({1'b0, base});

  // the step exceeds the margin when the margin less the step is negative
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] shortfall;
  /* verilator lint_on UNUSEDSIGNAL */
  assign shortfall  = 21'($signed(margin)) - 21'($signed(product[35:16]));
  assign over_limit = shortfall[20];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      syn_rate  <= '0;
      new_rate  <= '0;
      icmp_rate <= '0;
    end else begin
      if (update_phase[2]) syn_rate  <= updated;
      if (update_phase[3]) new_rate  <= updated;
      if (update_phase[4]) icmp_rate <= updated;
    end

  always_ff @(posedge clk)
    if (update_phase[2])      throttle_seen <= over_limit;
    else if (update_phase[3]) throttle_seen <= throttle_seen || over_limit;

  // flags for the next interval, taken over at decide_start
  logic [1:0] pending_q, flags_q, flags_effective;
  logic       throttled, icmp_blocked;

  hs_tmr_reg #(.WIDTH(2)) pending (
    .clk, .rst_n, .en(1'b1),
    .d(update_phase[4] ? {throttle_seen, over_limit} : pending_q),
    .q(pending_q)
  );

  assign flags_effective = decide_start ? pending_q : flags_q;
  assign {throttled, icmp_blocked} = flags_effective;

  hs_tmr_reg #(.WIDTH(2)) flags (
    .clk, .rst_n, .en(1'b1),
    .d(flags_effective), .q(flags_q)
  );

  // Admissions left in the interval, engine 0 first. Every admission uses
  // one, but they only matter while the port is throttled. The counts are
  // credits, so they stay triplicated. Beside each count we keep whether one
  // and two are left, so the admission does not wait for a wide zero test,
  // and the flags of the next count are picked from the four thresholds of
  // this one.
  logic [35:0] left_q, left_next;
  logic [15:0] tcp_left, other_left, tcp_left_q, other_left_q;
  logic [1:0]  tcp_flags, other_flags, tcp_flags_q, other_flags_q, budget_flags;
  logic        tcp_one, tcp_two, other_one, other_two;
  logic        syn0, syn1, icmp0, icmp1;
  logic [1:0]  tcp_used, other_used;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) budget_flags <= '0;
    else        budget_flags <= {budget_held[15:1] != '0, budget_held != '0};

  assign {tcp_left_q, other_left_q, tcp_flags_q, other_flags_q} = left_q;
  assign tcp_left    = decide_start ? budget_held : tcp_left_q;
  assign other_left  = decide_start ? budget_held : other_left_q;
  assign tcp_flags   = decide_start ? budget_flags : tcp_flags_q;
  assign other_flags = decide_start ? budget_flags : other_flags_q;
  assign {tcp_two, tcp_one}     = tcp_flags;
  assign {other_two, other_one} = other_flags;

  assign syn0  = decide0_kind == KIND_SYN;
  assign syn1  = decide1_kind == KIND_SYN;
  assign icmp0 = decide0_kind == KIND_ICMP;
  assign icmp1 = decide1_kind == KIND_ICMP;

  // at least 1, 2, 3 and 4 left
  function automatic logic [3:0] thresholds(logic [15:0] count);
    return {count[15:2] != '0, count[15:2] != '0 || count[1:0] == 2'd3, count[15:1] != '0, count != '0};
  endfunction

  function automatic logic [1:0] flags_after(logic [3:0] at_least, logic [1:0] used);
    case (used)
      2'd0:    return at_least[1:0];
      2'd1:    return at_least[2:1];
      default: return at_least[3:2];
    endcase
  endfunction

  always_comb begin
    admit0 = decide0_valid && (syn0 ? !throttled || tcp_one
                                    : !(icmp0 && icmp_blocked) && (!throttled || other_one));

    // the second query finds one fewer when the first took one of its kind
    if (syn1)
      admit1 = decide1_valid && (!throttled || (admit0 && syn0 ? tcp_two : tcp_one));
    else
      admit1 = decide1_valid && !(icmp1 && icmp_blocked)
            && (!throttled || (admit0 && !syn0 ? other_two : other_one));

    // never below zero
    tcp_used   = 2'(admit0 && syn0) + 2'(admit1 && syn1);
    other_used = 2'(admit0 && !syn0) + 2'(admit1 && !syn1);
    if (!tcp_two && tcp_used != 2'd0)     tcp_used = 2'(tcp_one);
    if (!other_two && other_used != 2'd0) other_used = 2'(other_one);
    left_next = {tcp_left - 16'(tcp_used), other_left - 16'(other_used),
                 flags_after(thresholds(tcp_left), tcp_used), flags_after(thresholds(other_left), other_used)};
  end

  hs_tmr_reg #(.WIDTH(36)) left (
    .clk, .rst_n, .en(1'b1),
    .d(left_next), .q(left_q)
  );

endmodule
