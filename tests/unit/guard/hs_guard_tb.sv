// hs_guard_bank against the reference model, with hand-computed rates, saturation and throttle budgets
`timescale 1ns/1ps
module hs_guard_tb;
  import hs_pkg::*;
  import hs_unit_pkg::*;

  import "DPI-C" function void guard_ref_init(input int seed);
  import "DPI-C" function void guard_ref_set(input int port, input int alpha, input int syn_limit,
                                             input int new_limit, input int icmp_limit, input int budget,
                                             input longint interval);
  import "DPI-C" function int guard_ref_query(input int port, input int kind, input longint interval);
  import "DPI-C" function int guard_ref_rate(input int port, input longint interval, input int kind);

  localparam int INTERVAL = 300;
  localparam int LATENCY = 6;
  localparam int MAX_RATE = 17'h1FFFF;

  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] query_valid = '0;
  port_t [1:0] query_ingress = '0;
  logic [1:0][1:0] query_kind = '0;
  logic [1:0] response_valid, response_admit;
  logic [31:0] guard_cycles = INTERVAL;
  logic [3:0][16:0] alpha, syn_limit, new_limit, icmp_limit;
  logic [3:0][15:0] half_open_budget;
  logic [3:0][16:0] syn_rate, new_rate, icmp_rate;
  logic [15:0] interval_number;
  logic config_hold;

  hs_guard_bank dut (.*);

  // interval tracking and query bookkeeping, sampled just before each rising edge
  longint interval = 0;
  logic [15:0] last_number;
  int position = 0;
  longint cycle = 0;
  bit model_ready = 0;
  bit rate_checks = 1;

  typedef struct {
    longint due;
    int engine;
    int id;
    int expected;
  } pending_t;
  pending_t pending [$];
  int next_id = 0;
  int refused = 0;
  int upsets_made = 0;
  int rtl_admit [int];
  int model_admit [int];
  int issued [2][$];

  always begin
    #5.555 clk = 0;
    #5.555;
    sample();
    clk = 1;
  end

  function automatic void sample();
    cycle++;
    if (!rst_n) return;
    if (interval_number != last_number) begin
      // every interval after the first lasts GUARD_CYCLES
      if (interval > 0)
        check(position + 1 == int'(guard_cycles), $sformatf("interval %0d lasted %0d cycles, GUARD_CYCLES %0d",
                                                            interval, position + 1, guard_cycles));
      interval += longint'(16'(interval_number - last_number));
      last_number = interval_number;
      position = 0;
    end else begin
      position++;
    end

    // The register bus must hold the configuration from the cycle before
    // the last of an interval until the first decision of the next, so that
    // a register changes at an interval boundary only. The tasks below
    // change registers only while it is low.
    if (interval > 0)
      check(config_hold === (position <= 5 || position >= int'(guard_cycles) - 2),
            $sformatf("config_hold %b at cycle %0d of interval %0d", config_hold, position, interval));

    // responses due now, engine by engine
    for (int e = 0; e < 2; e++) begin
      bit due;
      int expected;
      int id;
      due = 0;
      foreach (pending[i])
        if (pending[i].due == cycle && pending[i].engine == e) begin
          due = 1;
          expected = pending[i].expected;
          id = pending[i].id;
        end
      check(response_valid[e] === due, $sformatf("engine %0d response_valid %b at cycle %0d, expected %b", e,
                                                 response_valid[e], cycle, due));
      if (due && response_valid[e] === 1) begin
        rtl_admit[id] = response_admit[e];
        if (response_admit[e] === 0) refused++;
        check(expected >= 0, $sformatf("query %0d: the model did not take it to the guard (%0d)", id, expected));
        if (expected >= 0)
          check(response_admit[e] === expected[0], $sformatf("query %0d engine %0d interval %0d: admit %b, model %0d",
                                                             id, e, interval, response_admit[e], expected));
      end
    end
    while (pending.size() != 0 && pending[0].due <= cycle) void'(pending.pop_front());

    // new queries, engine 0 first
    for (int e = 0; e < 2; e++)
      if (query_valid[e]) begin
        pending_t entry;
        entry.due = cycle + LATENCY + (planted("guard_latency") ? 1 : 0);
        entry.engine = e;
        entry.id = next_id;
        entry.expected = guard_ref_query(query_ingress[e], query_kind[e], interval);
        if (planted("guard_admit") && next_id == 700) entry.expected = entry.expected ^ 1;
        model_admit[next_id] = entry.expected;
        issued[e].push_back(next_id);
        pending.push_back(entry);
        next_id++;
      end

    // rates in force, once the update of the interval that ended has settled
    if (position == 20 && rate_checks)
      for (int p = 0; p < 4; p++) begin
        check_value(syn_rate[p], guard_ref_rate(p, interval, 0) + (planted("guard_model_rate") && p == 2 ? 1 : 0), $sformatf("port %0d SYN rate, interval %0d", p, interval));
        check_value(new_rate[p], guard_ref_rate(p, interval, 1), $sformatf("port %0d new rate, interval %0d", p, interval));
        check_value(icmp_rate[p], guard_ref_rate(p, interval, 2), $sformatf("port %0d ICMP rate, interval %0d", p, interval));
      end
  endfunction

  // whether the three copies of an upset target hold one value
  function automatic bit copies_agree(int target);
    case (target)
      0: return dut.timer.copy0.value == dut.timer.copy1.value && dut.timer.copy1.value == dut.timer.copy2.value;
      1: return dut.number.copy0.value == dut.number.copy1.value && dut.number.copy1.value == dut.number.copy2.value;
      2: return dut.phase.copy0.value == dut.phase.copy1.value && dut.phase.copy1.value == dut.phase.copy2.value;
      3: return dut.guard[1].port_guard.left.copy0.value == dut.guard[1].port_guard.left.copy1.value
             && dut.guard[1].port_guard.left.copy1.value == dut.guard[1].port_guard.left.copy2.value;
      4, 8: return dut.guard[2].port_guard.pending.copy0.value == dut.guard[2].port_guard.pending.copy1.value
             && dut.guard[2].port_guard.pending.copy1.value == dut.guard[2].port_guard.pending.copy2.value;
      5: return dut.guard[0].port_guard.flags.copy0.value == dut.guard[0].port_guard.flags.copy1.value
             && dut.guard[0].port_guard.flags.copy1.value == dut.guard[0].port_guard.flags.copy2.value;
      6: return dut.guard[3].port_guard.left.copy0.value == dut.guard[3].port_guard.left.copy1.value
             && dut.guard[3].port_guard.left.copy1.value == dut.guard[3].port_guard.left.copy2.value;
      default: return dut.guard[1].port_guard.flags.copy0.value == dut.guard[1].port_guard.flags.copy1.value
             && dut.guard[1].port_guard.flags.copy1.value == dut.guard[1].port_guard.flags.copy2.value;
    endcase
  endfunction

  // One copy of a triplicated register upset. The voted state must carry on
  // unchanged, which the admissions and rates checked against the model
  // show, and the next load must rewrite the copy.
  task automatic upset_copy(int target);
    @(posedge clk) #0.1;
    if (!planted("guard_no_upset"))
      case (target)
        0: dut.timer.copy1.value = ~dut.timer.copy1.value;
        1: dut.number.copy2.value = ~dut.number.copy2.value;
        2: dut.phase.copy0.value = ~dut.phase.copy0.value;
        3: dut.guard[1].port_guard.left.copy0.value = ~dut.guard[1].port_guard.left.copy0.value;
        4: dut.guard[2].port_guard.pending.copy1.value = ~dut.guard[2].port_guard.pending.copy1.value;
        5: dut.guard[0].port_guard.flags.copy2.value = ~dut.guard[0].port_guard.flags.copy2.value;
        6: dut.guard[3].port_guard.left.copy2.value = ~dut.guard[3].port_guard.left.copy2.value;
        7: dut.guard[1].port_guard.flags.copy1.value = ~dut.guard[1].port_guard.flags.copy1.value;
        default: dut.guard[2].port_guard.pending.copy0.value = ~dut.guard[2].port_guard.pending.copy0.value;
      endcase
    #0.1 check(!copies_agree(target), $sformatf("copies of target %0d agree right after one was flipped", target));
    @(posedge clk) #0.1;
    check(copies_agree(target), $sformatf("copies of target %0d still disagree after a load", target));
    upsets_made++;
  endtask

  // registers of one port, changed away from an interval boundary
  task automatic configure(int p, int new_alpha, int new_syn, int new_new, int new_icmp, int new_budget);
    while (position < 10 || position > INTERVAL - 10) @(posedge clk);
    #0.1;
    alpha[p] = 17'(new_alpha);
    syn_limit[p] = 17'(new_syn);
    new_limit[p] = 17'(new_new);
    icmp_limit[p] = 17'(new_icmp);
    half_open_budget[p] = 16'(new_budget);
    guard_ref_set(p, new_alpha, new_syn, new_new, new_icmp, new_budget, interval);
  endtask

  task automatic wait_interval_start();
    longint current;
    current = interval;
    while (interval == current) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_position(int target);
    while (position != target) @(posedge clk);
    #0.1;
  endtask

  // back-to-back queries on one engine
  task automatic issue(int engine, int p, int kind, int count);
    for (int n = 0; n < count; n++) begin
      query_valid[engine] = 1;
      query_ingress[engine] = port_t'(p);
      query_kind[engine] = 2'(kind);
      @(posedge clk) #0.1;
    end
    query_valid[engine] = 0;
  endtask

  task automatic issue_both(int p, int kind, int pairs);
    for (int n = 0; n < pairs; n++) begin
      query_valid = 2'b11;
      query_ingress = {port_t'(p), port_t'(p)};
      query_kind = {2'(kind), 2'(kind)};
      @(posedge clk) #0.1;
    end
    query_valid = 0;
  endtask

  function automatic void expect_rates(int p, int syn, int new_flows, int icmp, string what);
    check_value(syn_rate[p], planted("guard_rate") ? syn + 1 : syn, $sformatf("%s: port %0d SYN rate", what, p));
    check_value(new_rate[p], new_flows, $sformatf("%s: port %0d new rate", what, p));
    check_value(icmp_rate[p], icmp, $sformatf("%s: port %0d ICMP rate", what, p));
  endfunction

  task automatic expect_admits(int engine, int first, int expected [], string what);
    repeat (LATENCY + 2) @(posedge clk);
    foreach (expected[i]) begin
      int got;
      got = rtl_admit.exists(issued[engine][first + i]) ? rtl_admit[issued[engine][first + i]] : -1;
      check(got == expected[i], $sformatf("%s: query %0d admitted %0d, expected %0d", what, i, got, expected[i]));
    end
  endtask

  initial begin
    int first;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    guard_ref_init(seed);

    // ports 0 and 1 smooth fully, port 2 by a half, port 3 by 1/65536
    for (int p = 0; p < 4; p++) begin
      alpha[p] = (p < 2) ? 17'd65536 : (p == 2) ? 17'd32768 : 17'd1;
      syn_limit[p] = MAX_RATE;
      new_limit[p] = MAX_RATE;
      icmp_limit[p] = MAX_RATE;
      half_open_budget[p] = 0;
      guard_ref_set(p, alpha[p], MAX_RATE, MAX_RATE, MAX_RATE, 0, 0);
    end
    repeat (5) @(posedge clk);
    #0.1 rst_n = 1;
    last_number = interval_number;
    interval = interval_number;

    // I1: limits of port 0, in force from I2
    wait_interval_start();
    configure(0, 65536, 2559, 2560, 511, 2);

    // I2: counts on ports 0 and 1, port 2 saturated
    wait_interval_start();
    wait_position(10);
    fork
      issue(0, 0, 0, 10);
      issue(1, 1, 0, 5);
    join
    fork
      issue(0, 0, 1, 4);
      issue(1, 1, 1, 7);
    join
    issue(1, 1, 2, 3);
    wait_position(40);
    issue_both(2, 1, 256);

    // I3: rates from I2, port 0 throttled with a budget of 2 a kind, port 1 saturated
    wait_interval_start();
    wait_position(25);
    expect_rates(0, 10 << 8, 14 << 8, 0, "I3 after 10 SYN and 4 UDP, alpha 1");
    expect_rates(1, 5 << 8, 15 << 8, 3 << 8, "I3 after 5 SYN, 7 UDP and 3 ICMP, alpha 1");
    expect_rates(2, 0, 65408, 0, "I3 after 512 UDP counted as 511, alpha 1/2");
    first = issued[0].size();
    issue(0, 0, 0, 4);
    issue(0, 0, 1, 4);
    issue(0, 0, 2, 2);
    fork
      begin
        automatic int from = first;
        expect_admits(0, from, '{1, 1, 0, 0, 1, 1, 0, 0, 0, 0}, "I3 throttled port 0");
      end
    join_none
    wait_position(40);
    issue_both(1, 1, 256);

    // I4: port 0 at its new limit exactly is not throttled, its ICMP rate is over the ICMP limit
    wait_interval_start();
    wait_position(25);
    expect_rates(0, 4 << 8, 10 << 8, 2 << 8, "I4 after 4 SYN, 4 UDP, 2 ICMP with drops counted");
    expect_rates(1, 0, 130816, 0, "I4 after 512 UDP counted as 511");
    expect_rates(2, 0, 32704, 0, "I4 after an idle interval, alpha 1/2");
    first = issued[0].size();
    fork
      begin
        issue(0, 0, 0, 3);
        issue(0, 0, 2, 2);
      end
      issue(1, 2, 1, 3);
    join
    fork
      begin
        automatic int from = first;
        expect_admits(0, from, '{1, 1, 1, 0, 0}, "I4 port 0 at its limit");
      end
    join_none
    wait_position(40);
    issue_both(3, 1, 256);

    // I5 and I6
    wait_interval_start();
    wait_position(25);
    expect_rates(0, 3 << 8, 5 << 8, 2 << 8, "I5 after 3 SYN and 2 ICMP");
    expect_rates(2, 0, 16736, 0, "I5 after 3 UDP, alpha 1/2");
    expect_rates(3, 0, 1, 0, "I5 after 512 UDP counted as 511, alpha 1/65536");
    wait_interval_start();
    wait_position(25);
    expect_rates(3, 0, 0, 0, "I6 after an idle interval, alpha 1/65536 rounds down");

    // random traffic and registers, judged by the model
    for (int n = 0; n < 120; n++) begin
      int hot;
      int load;
      hot = $urandom_range(0, 3);
      load = $urandom_range(5, 100);
      if (n % 3 == 0) begin
        int p;
        p = $urandom_range(0, 3);
        configure(p, $urandom_range(0, 4) == 0 ? 65536 : $urandom_range(0, 65536),
                  $urandom_range(0, 3) == 0 ? MAX_RATE : $urandom_range(0, 40000),
                  $urandom_range(0, 3) == 0 ? MAX_RATE : $urandom_range(0, 60000),
                  $urandom_range(0, 3) == 0 ? MAX_RATE : $urandom_range(0, 20000), $urandom_range(0, 6));
      end
      if (n % 4 == 1)
        fork
          upset_copy(n / 4 % 9);
        join_none
      repeat ($urandom_range(INTERVAL / 2, 2 * INTERVAL)) begin
        @(posedge clk) #0.1;
        for (int e = 0; e < 2; e++) begin
          query_valid[e] = $urandom_range(0, 99) < load;
          query_ingress[e] = port_t'($urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : hot);
          query_kind[e] = 2'($urandom_range(0, 2));
        end
      end
      @(posedge clk) #0.1 query_valid = 0;
    end
    repeat (LATENCY + 2) @(posedge clk);
    check(pending.size() == 0, "queries left without a response");
    $display("%0d queries over %0d intervals, %0d refused, %0d copies upset", next_id, interval, refused, upsets_made);
    finish();
  end

  initial begin
    #20ms time_out("hs_guard_tb");
  end

endmodule
