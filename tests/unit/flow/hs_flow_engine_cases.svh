// Directed cases of the flow engine testbench

  // rows used by the cases, far from where the walk starts
  localparam int ROW_LINE_RATE = 9001;
  localparam int ROW_TWO_FLOWS = 9013;
  localparam int ROW_FAIRNESS = 9027;
  localparam int ROW_CROSS_1 = 9041;
  localparam int ROW_CROSS_2 = 9055;
  localparam int ROW_NO_ROOM = 9069;
  localparam int ROW_ECC = 9083;
  localparam int ROW_RESET = 9097;
  localparam int ROW_CHAIN = 9111;
  localparam int ROW_CHAIN_ECC = 9125;
  localparam int ROW_TABLES = 9139;
  localparam int ROW_UNDO = 9153;
  localparam int ROW_MEET = 9167;
  localparam int ROW_CONFIG = 9181;
  localparam int ROW_FAR = 12000;

  function automatic int count_key_in_window(int home, flow_key_t key);
    int n;
    n = 0;
    for (int d = 0; d < 16; d++) begin
      flow_record_t r;
      r = slot_record((home & ~63) | ((home + d) & 63));
      if (r.entry_type != ENTRY_EMPTY && r.ip_a == key.ip_a && r.ip_b == key.ip_b && r.port_a == key.port_a &&
          r.port_b == key.port_b && r.proto == key.proto) n++;
    end
    return n;
  endfunction

  // verdicts of the packets accepted in [first, last) leave in seq order per port
  function automatic void check_port_order(int first, int last, string what);
    longint previous [4];
    int bad;
    bad = 0;
    for (int p = 0; p < 4; p++) previous[p] = 0;
    for (int i = first; i < last; i++) begin
      int p;
      p = int'(accepted[i].desc.ingress);
      if (!accepted[i].has_verdict) continue;
      if (accepted[i].verdict_cycle < previous[p]) bad++;
      previous[p] = accepted[i].verdict_cycle;
    end
    expect_that("port_order", bad == 0, $sformatf("%s: %s, %0d verdicts out of arrival order within a port", case_name, what, bad));
  endfunction

  // A TCP flow through its handshake: inside endpoint on port `inside_port_index`, remote on the other
  task automatic tcp_handshake(int ingress_a, int ingress_b, logic [31:0] ip_a, logic [15:0] port_a,
                               logic [31:0] ip_b, logic [15:0] port_b, logic [31:0] isn_a, logic [31:0] isn_b);
    send(tcp(ingress_a, ip_a, port_a, ip_b, port_b, SYN, isn_a, 0, 0));
    settle();
    send(tcp(ingress_b, ip_b, port_b, ip_a, port_a, SYN_ACK, isn_b, isn_a + 1, 0));
    settle();
    send(tcp(ingress_a, ip_a, port_a, ip_b, port_b, ACK, isn_a + 1, isn_b + 1, 0));
    settle();
  endtask

  // data both ways, one packet every `gap` cycles, sides alternating
  task automatic tcp_data(int ingress_a, int ingress_b, logic [31:0] ip_a, logic [15:0] port_a, logic [31:0] ip_b,
                          logic [15:0] port_b, inout logic [31:0] edge_a, inout logic [31:0] edge_b,
                          input logic [31:0] ack_a, input logic [31:0] ack_b, input int packets, input int gap,
                          input longint start_delay = 0);
    for (int i = 0; i < packets; i++) begin
      if (i % 2 == 0) begin
        send(tcp(ingress_a, ip_a, port_a, ip_b, port_b, 8'h18, edge_a, ack_b, 100), start_delay + i * gap);
        edge_a += 100;
      end else begin
        send(tcp(ingress_b, ip_b, port_b, ip_a, port_a, 8'h18, edge_b, ack_a, 100), start_delay + i * gap);
        edge_b += 100;
      end
    end
  endtask

  // ------------------------------------------------------------------ one flow at line rate

  logic [31:0] line_rate_ip, line_rate_remote, line_rate_edge_a;
  logic [15:0] line_rate_port;

  task automatic case_line_rate_both_directions();
    logic [31:0] inside_ip, remote_ip, edge_a, edge_b;
    logic [15:0] inside_port, remote_port;
    int home, slot, first, packets, reads_seen, writes_seen;
    longint since, span;
    flow_record_t r;
    start_case("line_rate_both_directions");
    remote_ip = REMOTE | 32'h0000_1001;
    remote_port = 16'd443;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_TCP, 'hFFFC0, ROW_LINE_RATE << 6, 0, inside_ip,
                   inside_port)) return;
    home = home_of(inside_ip, inside_port, remote_ip, remote_port, PROTO_TCP);
    slot = home;
    line_rate_ip = inside_ip;
    line_rate_port = inside_port;
    line_rate_remote = remote_ip;
    tcp_handshake(0, 1, inside_ip, inside_port, remote_ip, remote_port, 32'h1000_0000, 32'h7000_0000);

    packets = 160;
    edge_a = 32'h1000_0001;
    edge_b = 32'h7000_0001;
    first = accepted.size();
    since = cycle;
    tcp_data(0, 1, inside_ip, inside_port, remote_ip, remote_port, edge_a, edge_b, 32'h1000_0001, 32'h7000_0001,
             packets, 12);
    settle();

    span = accepted[accepted.size() - 1].accepted - accepted[first].accepted;
    expect_that("line_rate_accepted", accepted.size() - first == packets, $sformatf("%s: %0d of %0d packets accepted", case_name,
                                                        accepted.size() - first, packets));
    expect_that("line_rate_span", span <= (packets - 1) * 13, $sformatf("%s: %0d packets offered every 12 cycles took %0d cycles to accept",
                                                case_name, packets, span));
    reads_seen = reads_of_row(home / 64, since);
    expect_that("line_rate_reads", reads_seen == 0, $sformatf("%s: %0d table reads of the flow's row with its record buffered, expected 0",
                                     case_name, reads_seen));
    writes_seen = writes_of_slot(slot, since);
    expect_that("line_rate_writes", writes_seen == packets, $sformatf("%s: %0d writes of the flow's slot for %0d packets", case_name,
                                            writes_seen, packets));
    check_port_order(first, accepted.size(), "one flow both ways");
    r = slot_record(slot);
    expect_that("line_rate_edges", r.seq_edge_a == edge_a && r.seq_edge_b == edge_b,
          $sformatf("%s: sequence edges %08h %08h in the table, expected %08h %08h (an update was lost)", case_name,
                    r.seq_edge_a, r.seq_edge_b, edge_a, edge_b));
    line_rate_edge_a = edge_a;
    $display("  %0d packets accepted in %0d cycles", packets, span);
    finish_case();
  endtask

  // ------------------------------------------------------------------ two flows in a row, one flow twice new

  task automatic case_two_flows_one_row();
    logic [31:0] ip1, ip2, remote_ip;
    logic [15:0] port1, port2, remote_port;
    int home, h1, h2;
    flow_key_t key1, key2;
    start_case("two_flows_one_row");
    remote_ip = REMOTE | 32'h0000_2002;
    remote_port = 16'd53;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, (ROW_TWO_FLOWS << 6) | 20, 0, ip1,
                   port1)) return;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, (ROW_TWO_FLOWS << 6) | 20, 1, ip2,
                   port2)) return;
    h1 = home_of(ip1, port1, remote_ip, remote_port, PROTO_UDP);
    h2 = home_of(ip2, port2, remote_ip, remote_port, PROTO_UDP);
    check(h1 == h2, $sformatf("%s: setup, homes %05h and %05h differ", case_name, h1, h2));
    send(udp(0, ip1, port1, remote_ip, remote_port));
    send(udp(2, ip2, port2, remote_ip, remote_port), 12);
    for (int i = 0; i < 12; i++) begin
      send(udp(i % 2 ? 1 : 0, i % 2 ? remote_ip : ip1, i % 2 ? remote_port : port1, i % 2 ? ip1 : remote_ip,
               i % 2 ? port1 : remote_port), 24 + 24 * i);
      send(udp(i % 2 ? 3 : 2, i % 2 ? remote_ip : ip2, i % 2 ? remote_port : port2, i % 2 ? ip2 : remote_ip,
               i % 2 ? port2 : remote_port), 36 + 24 * i);
    end
    settle();
    key1 = make_desc_key(udp(0, ip1, port1, remote_ip, remote_port));
    key2 = make_desc_key(udp(0, ip2, port2, remote_ip, remote_port));
    expect_that("two_flows_entries", count_key_in_window(h1, key1) == 1 && count_key_in_window(h1, key2) == 1,
          $sformatf("%s: entries in the window: first flow %0d, second %0d, expected one each", case_name,
                    count_key_in_window(h1, key1), count_key_in_window(h1, key2)));
    expect_that("two_flows_bound", slot_record(h1).bound == 4'd1, $sformatf("%s: home bound %0d, expected 1", case_name,
                                                    slot_record(h1).bound));
    finish_case();

    start_case("two_first_packets_one_flow");
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFC0, ROW_TWO_FLOWS << 6, 7, ip1, port1))
      return;
    home = home_of(ip1, port1, remote_ip, remote_port, PROTO_UDP);
    key1 = make_desc_key(udp(0, ip1, port1, remote_ip, remote_port));
    send(udp(0, ip1, port1, remote_ip, remote_port));
    send(udp(0, ip1, port1, remote_ip, remote_port), 12);
    send(udp(1, remote_ip, remote_port, ip1, port1), 12);
    settle();
    expect_that("first_packets_policy", policy_requests[key_text(key1)] == 1, $sformatf("%s: %0d policy requests for one new flow, expected 1",
                                                           case_name, policy_requests[key_text(key1)]));
    expect_that("first_packets_entries", count_key_in_window(home, key1) == 1, $sformatf("%s: %0d entries of the flow, expected 1", case_name,
                                                          count_key_in_window(home, key1)));
    finish_case();
  endtask

  // ------------------------------------------------------------------ shared steps

  int fresh_skip = 0;

  // a new plain UDP flow of channel 0, homed in `row` or anywhere when row < 0
  function automatic bit fresh_flow(int row, logic [15:0] remote_port, output logic [31:0] ip, output logic [15:0] port);
    fresh_skip++;
    return find_flow(INSIDE_PLAIN | 32'h0000_8000, REMOTE | 32'h0000_7777, remote_port, PROTO_UDP,
                     row < 0 ? 0 : 'hFFFC0, row < 0 ? 0 : row << 6, fresh_skip, ip, port);
  endfunction

  // `count` writes of other slots, so older records leave the recent records
  task automatic flush_recent(int count = 33);
    for (int i = 0; i < count; i++) begin
      logic [31:0] ip;
      logic [15:0] port;
      if (!fresh_flow(-1, 16'd7, ip, port)) return;
      send(udp(0, ip, port, REMOTE | 32'h0000_7777, 16'd7), i * 12);
    end
    settle();
  endtask

  function automatic int accepted_index(flow_key_t key, int from);
    for (int i = from; i < accepted.size(); i++) if (accepted[i].desc.key == key) return i;
    return -1;
  endfunction

  function automatic int slot_of_key(int home, flow_key_t key, entry_type_t kind = ENTRY_FLOW);
    for (int d = 0; d < 16; d++) begin
      int s;
      flow_record_t r;
      s = (home & ~63) | ((home + d) & 63);
      r = slot_record(s);
      if (r.entry_type == kind && r.ip_a == key.ip_a && r.ip_b == key.ip_b && r.port_a == key.port_a &&
          r.port_b == key.port_b && r.proto == key.proto) return s;
    end
    return -1;
  endfunction

  // continuous traffic of one TCP flow in both directions, one packet every 12 cycles
  bit traffic_on = 0;
  int traffic_ingress_a, traffic_ingress_b, traffic_sent = 0;
  logic [31:0] traffic_ip_a, traffic_ip_b, traffic_edge_a, traffic_edge_b, traffic_ack_a, traffic_ack_b;
  logic [15:0] traffic_port_a, traffic_port_b;

  always @(posedge clk)
    if (traffic_on && cycle % 12 == 0) begin
      if (traffic_sent % 2 == 0) begin
        send(tcp(traffic_ingress_a, traffic_ip_a, traffic_port_a, traffic_ip_b, traffic_port_b, 8'h18, traffic_edge_a,
                 traffic_ack_b, 100));
        traffic_edge_a += 100;
      end else begin
        send(tcp(traffic_ingress_b, traffic_ip_b, traffic_port_b, traffic_ip_a, traffic_port_a, 8'h18, traffic_edge_b,
                 traffic_ack_a, 100));
        traffic_edge_b += 100;
      end
      traffic_sent++;
    end

  task automatic start_traffic(int ingress_a, int ingress_b, logic [31:0] ip_a, logic [15:0] port_a,
                               logic [31:0] ip_b, logic [15:0] port_b, logic [31:0] isn_a, logic [31:0] isn_b);
    traffic_ingress_a = ingress_a;
    traffic_ingress_b = ingress_b;
    traffic_ip_a = ip_a;
    traffic_port_a = port_a;
    traffic_ip_b = ip_b;
    traffic_port_b = port_b;
    traffic_edge_a = isn_a + 1;
    traffic_edge_b = isn_b + 1;
    traffic_ack_a = isn_a + 1;
    traffic_ack_b = isn_b + 1;
    traffic_sent = 0;
    traffic_on = 1;
  endtask

  function automatic int rows_ahead(int row);
    return (row - walk_row + 16384) % 16384;
  endfunction

  // waits until the walk reads `row` at `slice` or later
  task automatic wait_walk(int row, int slice, int limit = 400000);
    longint start;
    start = cycle;
    while (!(walk_row == row && walk_slice >= slice) &&
           !(rows_ahead(row) > 16384 - 64) && cycle - start < limit) @(posedge clk);
    if (!(walk_row == row && walk_slice >= slice) && !(rows_ahead(row) > 16384 - 64)) begin
      int shown_reads;
      check(0, $sformatf("%s: the walk did not reach row %0d slice %0d within %0d cycles (at row %0d slice %0d)",
                         case_name, row, slice, limit, walk_row, walk_slice));
      shown_reads = 0;
      foreach (reads[i])
        if (reads[i].walk_shape && reads[i].cycle >= start && shown_reads < 40) begin
          $display("  walk read at %0d: row %0d slice %0d", reads[i].cycle, reads[i].row, reads[i].first / 8);
          shown_reads++;
        end
    end
  endtask

  // translated flow keys: inside endpoint in `primary_row`, alias of NAT port `nat_port` in `alias_row`
  function automatic bit find_translated(int nat_port, int alias_home_mask, int alias_home_value, int primary_row,
                                         int skip, output logic [31:0] inside_ip, output logic [15:0] inside_port,
                                         output logic [31:0] remote_ip, output logic [15:0] remote_port);
    int ip_a, ip_b, port_a, port_b;
    if (tb_search(NAT0, REMOTE | 32'h0000_0000, nat_port, 0, PROTO_UDP, FIELD_IP_B, FIELD_PORT_B, 0, alias_home_mask,
                  alias_home_value, skip, ip_a, ip_b, port_a, port_b) == 0) begin
      check(0, $sformatf("%s: no alias key found for port %0d", case_name, nat_port));
      return 0;
    end
    remote_ip = ip_b;
    remote_port = port_b;
    return find_flow(INSIDE_NAT, remote_ip, remote_port, PROTO_UDP, primary_row < 0 ? 0 : 'hFFFC0,
                     primary_row < 0 ? 0 : primary_row << 6, skip, inside_ip, inside_port);
  endfunction

  function automatic flow_key_t alias_key(int nat_port, logic [31:0] remote_ip, logic [15:0] remote_port);
    return make_desc_key(udp(1, remote_ip, remote_port, NAT0, 16'(nat_port)));
  endfunction

  // ------------------------------------------------------------------ row fairness behind a chain

  task automatic case_row_fairness_chain();
    logic [31:0] ip_a, ip_b, remote_ip;
    logic [15:0] port_a, port_b, remote_port;
    int first, b_index, ahead, slot_a, slot_b, a_writes, bound, waited;
    longint b_write;
    flow_key_t key_b;
    start_case("row_fairness_chain");
    remote_ip = REMOTE | 32'h0000_3003;
    remote_port = 16'd80;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_TCP, 'hFFFC0, ROW_FAIRNESS << 6, 0, ip_a, port_a)) return;
    // the search sets the inside address's low half itself, so B is the search's next key
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_TCP, 'hFFFC0, ROW_FAIRNESS << 6, 1, ip_b, port_b))
      return;
    check(ip_a != ip_b || port_a != port_b, $sformatf("%s: setup, flows A and B have one key", case_name));
    tcp_handshake(0, 1, ip_a, port_a, remote_ip, remote_port, 32'h2000_0000, 32'h8000_0000);
    tcp_handshake(2, 3, ip_b, port_b, remote_ip, remote_port, 32'h3000_0000, 32'h9000_0000);
    slot_a = slot_of_key(home_of(ip_a, port_a, remote_ip, remote_port, PROTO_TCP),
                         make_desc_key(udp(0, ip_a, port_a, remote_ip, remote_port), PROTO_TCP));
    key_b = make_desc_key(udp(2, ip_b, port_b, remote_ip, remote_port), PROTO_TCP);
    slot_b = slot_of_key(home_of(ip_b, port_b, remote_ip, remote_port, PROTO_TCP), key_b);

    first = accepted.size();
    start_traffic(0, 1, ip_a, port_a, remote_ip, remote_port, 32'h2000_0000, 32'h8000_0000);
    wait_cycles(1200);
    send(tcp(2, ip_b, port_b, remote_ip, remote_port, 8'h18, 32'h3000_0001, 32'h9000_0001, 100));
    wait_cycles(1200);
    traffic_on = 0;
    settle();

    b_index = accepted_index(key_b, first);
    if (b_index < 0 || !accepted[b_index].has_verdict) begin
      check(0, $sformatf("%s: flow B's packet got no verdict", case_name));
      finish_case();
      return;
    end
    // Once B waits for the row, later packets of A queue behind it, so only the packets of A accepted
    // before B and not yet answered can go first. Each holds the row at most 0.7 us (63 cycles, the
    // specification's hold of an ordinary packet), we allow one more for the holder when B arrived, and
    // B itself needs at most one read and a write of this channel (2 us each).
    ahead = 0;
    for (int i = first; i < b_index; i++) if (accepted[i].verdict_cycle > accepted[b_index].accepted) ahead++;
    bound = (ahead + 1) * 63 + 2 * NS_CYCLES_2000;
    waited = int'(accepted[b_index].verdict_cycle - accepted[b_index].accepted);
    expect_that("fairness_bound", waited <= bound,
           $sformatf("%s: flow B answered %0d cycles after acceptance, bound %0d (%0d packets of A ahead)", case_name,
                     waited, bound, ahead));
    b_write = -1;
    foreach (writes[i]) if (writes[i].slot == slot_b && writes[i].cycle > accepted[b_index].accepted && b_write < 0)
      b_write = writes[i].cycle;
    a_writes = 0;
    foreach (writes[i])
      if (writes[i].slot == slot_a && writes[i].cycle > accepted[b_index].accepted && writes[i].cycle < b_write)
        a_writes++;
    expect_that("fairness_order", b_write >= 0 && a_writes <= ahead,
           $sformatf("%s: %0d writes of A between B's acceptance and B's write, %0d packets of A were ahead", case_name,
                     a_writes, ahead));
    $display("  B waited %0d cycles behind %0d packets of A (bound %0d)", waited, ahead, bound);
    finish_case();
  endtask

  // ------------------------------------------------------------------ walk give-up limit

  task automatic case_walk_give_up_limit();
    logic [31:0] ip_a, remote_ip;
    logic [15:0] port_a, remote_port;
    int row, slot_a, error_slot, most, writes_before, give_ups_before;
    bit corrected, uncorrectable, all_visited, within_limit;
    start_case("walk_give_up_limit");
    config_flow.walk_cycles = 32'd100;
    wait_cycles(2000);
    row = (walk_row + 6) % 16384;
    remote_ip = REMOTE | 32'h0000_5005;
    remote_port = 16'd22;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_TCP, 'hFFFC0, row << 6, 0, ip_a, port_a)) return;
    tcp_handshake(0, 1, ip_a, port_a, remote_ip, remote_port, 32'h4000_0000, 32'hA000_0000);
    slot_a = home_of(ip_a, port_a, remote_ip, remote_port, PROTO_TCP);
    error_slot = (row << 6) | ((slot_a + 32) & 63);
    flip(error_slot, 2, 5);
    table_slots[error_slot] = 1;
    writes_before = writes_of_slot(error_slot, 0);
    if (rows_ahead(row) > 16 || walk_row == row) begin
      check(0, $sformatf("%s: setup, the walk (row %0d) is already at row %0d", case_name, walk_row, row));
      return;
    end
    for (int s = 0; s < 8; s++) slice_reads.delete(row * 8 + s);
    give_ups_before = events_seen[7];
    start_traffic(0, 1, ip_a, port_a, remote_ip, remote_port, 32'h4000_0000, 32'hA000_0000);
    wait_walk((row + 1) % 16384, 0);
    traffic_on = 0;
    settle();
    foreach (reads[i])
      if (reads[i].walk_shape && reads[i].row == row) begin
        int during;
        during = 0;
        for (int j = 0; j < accepted.size(); j++)
          if (accepted[j].accepted >= reads[i].cycle && accepted[j].accepted < reads[i].done &&
              accepted[j].desc.home / 64 == row) during++;
        $display("  walk read of slice %0d at %0d answered at %0d, %0d packets to the row accepted meanwhile",
                 reads[i].first / 8, reads[i].cycle, reads[i].done, during);
      end
    most = 0;
    all_visited = 1;
    within_limit = 1;
    for (int s = 0; s < 8; s++) begin
      int n;
      n = slice_reads.exists(row * 8 + s) ? slice_reads[row * 8 + s] : 0;
      if (n == 0) all_visited = 0;
      if (n > 5) within_limit = 0;
      if (n > most) most = n;
      $display("  slice %0d of row %0d read %0d times", s, row, n);
    end
    expect_that("walk_gave_up", most >= 2,
                $sformatf("%s: no slice of row %0d was given up although packets for the row arrived during its reads (give-up events %0d)",
                          case_name, row, events_seen[7] - give_ups_before));
    expect_that("walk_limit", within_limit, $sformatf("%s: a slice of row %0d was read %0d times, at most 4 give-ups and one pass allowed",
                                                 case_name, row, most));
    expect_that("walk_visited", all_visited, $sformatf("%s: not every slice of row %0d was visited", case_name, row));
    void'(peek_slot(error_slot, corrected, uncorrectable));
    expect_that("walk_scrubbed", !corrected && writes_of_slot(error_slot, 0) > writes_before,
           $sformatf("%s: slot %0d with a single error was not scrubbed by the walk (still corrected %0d, writes %0d)",
                     case_name, error_slot, corrected, writes_of_slot(error_slot, 0) - writes_before));
    config_flow.walk_cycles = 32'd680;
    finish_case();
  endtask

  // ------------------------------------------------------------------ translated insert across the pair check

  task automatic case_translated_insert_during_walk();
    logic [31:0] inside_ip, remote_ip;
    logic [15:0] inside_port, remote_port;
    int row, alias_row, port, primary_slot, index, first, second_port;
    longint primary_write, alias_write, walk_read;
    flow_key_t primary_key, reply_key;
    start_case("translated_insert_during_walk");
    config_flow.walk_cycles = 32'd100;
    wait_cycles(2000);
    row = (walk_row + 12) % 16384;
    alias_row = (walk_row + 5000) % 16384;
    port = next_nat_port();
    if (!find_translated(port, 'hFFFC0, alias_row << 6, row, 0, inside_ip, inside_port, remote_ip, remote_port)) return;
    primary_key = make_desc_key(udp(0, inside_ip, inside_port, remote_ip, remote_port));
    reply_key = alias_key(port, remote_ip, remote_port);
    slow_row = alias_row;
    slow_row_cycles = 3000;
    wait_walk((row + 16383) % 16384, 0);
    first = accepted.size();
    send(udp(0, inside_ip, inside_port, remote_ip, remote_port));
    settle(60000);
    slow_row = -1;
    index = accepted_index(primary_key, first);
    primary_slot = slot_of_key(home_of(primary_key.ip_a, primary_key.port_a, primary_key.ip_b, primary_key.port_b,
                                       PROTO_UDP), primary_key);
    primary_write = -1;
    alias_write = -1;
    walk_read = -1;
    foreach (writes[i]) begin
      if (writes[i].slot == primary_slot && primary_write < 0 && writes[i].cycle >= accepted[index].accepted)
        primary_write = writes[i].cycle;
      if (writes[i].slot / 64 == alias_row && alias_write < 0 && writes[i].cycle >= accepted[index].accepted)
        alias_write = writes[i].cycle;
    end
    foreach (reads[i])
      if (reads[i].walk_shape && reads[i].row == row && reads[i].first / 8 == (primary_slot % 64) / 8 &&
          reads[i].cycle > primary_write && walk_read < 0) walk_read = reads[i].cycle;
    expect_that("insert_straddle", primary_write >= 0 && walk_read > primary_write && alias_write > walk_read,
           $sformatf("%s: setup, primary written at %0d, walk read of its slice at %0d, alias written at %0d", case_name,
                     primary_write, walk_read, alias_write));
    expect_that("insert_primary_kept", primary_slot >= 0 && slot_record(primary_slot).entry_type == ENTRY_FLOW,
           $sformatf("%s: the primary of a translated insert in progress was deleted by the walk", case_name));
    expect_that("insert_forwarded", index >= 0 && accepted[index].verdict.forward && int'(accepted[index].verdict.nat_port) == port,
           $sformatf("%s: translated first packet not forwarded with port %0d", case_name, port));
    config_flow.walk_cycles = 32'd680;
    wait_walk((row + 1) % 16384, 0);
    // the port stays taken: the next translation gets another one
    second_port = next_nat_port();
    if (!find_translated(second_port, 0, 0, -1, 3, inside_ip, inside_port, remote_ip, remote_port)) return;
    first = accepted.size();
    send(udp(0, inside_ip, inside_port, remote_ip, remote_port));
    settle();
    index = accepted.size() - 1;
    expect_that("insert_port_kept", accepted[index].verdict.forward && int'(accepted[index].verdict.nat_port) != port,
           $sformatf("%s: the next translation got port %0d, the live flow holds %0d", case_name,
                     accepted[index].verdict.nat_port, port));
    expect_that("insert_primary_after_walk", slot_record(primary_slot).entry_type == ENTRY_FLOW,
           $sformatf("%s: the primary was deleted after the walk passed", case_name));
    finish_case();
  endtask

  // ------------------------------------------------------------------ two translated first packets, rows crossed

  task automatic case_translated_rows_cross();
    logic [31:0] ip_x, ip_y, remote_x, remote_y;
    logic [15:0] iport_x, iport_y, rport_x, rport_y;
    int port_x, port_y, first, ix, iy;
    start_case("translated_rows_cross");
    port_x = next_nat_port();
    port_y = next_nat_port(port_x);
    if (!find_translated(port_x, 'hFFFC0, ROW_CROSS_2 << 6, ROW_CROSS_1, 0, ip_x, iport_x, remote_x, rport_x)) return;
    if (!find_translated(port_y, 'hFFFC0, ROW_CROSS_1 << 6, ROW_CROSS_2, 0, ip_y, iport_y, remote_y, rport_y)) return;
    first = accepted.size();
    // Y is offered once X has asked the policy, so the ports go out in that order
    send(udp(0, ip_x, iport_x, remote_x, rport_x));
    while (!policy_requests.exists(key_text(make_desc_key(udp(0, ip_x, iport_x, remote_x, rport_x))))) @(posedge clk);
    send(udp(0, ip_y, iport_y, remote_y, rport_y));
    settle();
    ix = accepted_index(make_desc_key(udp(0, ip_x, iport_x, remote_x, rport_x)), first);
    iy = accepted_index(make_desc_key(udp(0, ip_y, iport_y, remote_y, rport_y)), first);
    expect_that("cross_forwarded", ix >= 0 && iy >= 0 && accepted[ix].verdict.forward && accepted[iy].verdict.forward,
           $sformatf("%s: both translated first packets must be forwarded", case_name));
    expect_that("cross_aliases",
           slot_of_key(home_of(NAT0, 16'(port_x), remote_x, rport_x, PROTO_UDP), alias_key(port_x, remote_x, rport_x),
                       ENTRY_ALIAS) >= 0 &&
           slot_of_key(home_of(NAT0, 16'(port_y), remote_y, rport_y, PROTO_UDP), alias_key(port_y, remote_y, rport_y),
                       ENTRY_ALIAS) >= 0,
           $sformatf("%s: an alias is missing (ports %0d and %0d)", case_name, port_x, port_y));
    send(udp(1, remote_x, rport_x, NAT0, 16'(port_x)));
    send(udp(1, remote_y, rport_y, NAT0, 16'(port_y)), 12);
    settle();
    finish_case();
  endtask

  // ------------------------------------------------------------------ alias without room

  logic [31:0] full_remote_ip;
  logic [15:0] full_remote_port;
  int full_alias_home = -1;

  // fills the alias window of the next NAT port with 16 plain flows
  task automatic fill_alias_window(int port, int row = ROW_NO_ROOM);
    int ip_a, ip_b, port_a, port_b;
    if (tb_search(NAT0, REMOTE, port, 0, PROTO_UDP, FIELD_IP_B, FIELD_PORT_B, 0, 'hFFFC0, row << 6, 0, ip_a,
                  ip_b, port_a, port_b) == 0) begin
      check(0, $sformatf("%s: no alias key found", case_name));
      return;
    end
    full_remote_ip = ip_b;
    full_remote_port = port_b;
    full_alias_home = home_of(NAT0, 16'(port), full_remote_ip, full_remote_port, PROTO_UDP);
    for (int i = 0; i < 16; i++) begin
      logic [31:0] ip;
      logic [15:0] p;
      if (!find_flow(INSIDE_PLAIN | 32'h0000_2000, REMOTE | 32'h0000_6006, 16'd123, PROTO_UDP, 'hFFFFF, full_alias_home,
                     i, ip, p)) return;
      send(udp(2, ip, p, REMOTE | 32'h0000_6006, 16'd123), i * 12);
    end
    settle();
  endtask

  task automatic case_alias_no_room();
    logic [31:0] inside_ip;
    logic [15:0] inside_port;
    int port, first, index, primary_home;
    flow_key_t primary_key;
    start_case("alias_no_room");
    port = next_nat_port();
    fill_alias_window(port);
    if (!find_flow(INSIDE_NAT, full_remote_ip, full_remote_port, PROTO_UDP, 'hFFFC0, (ROW_NO_ROOM + 3) << 6, 0,
                   inside_ip, inside_port)) return;
    primary_key = make_desc_key(udp(0, inside_ip, inside_port, full_remote_ip, full_remote_port));
    primary_home = home_of(inside_ip, inside_port, full_remote_ip, full_remote_port, PROTO_UDP);
    first = accepted.size();
    send(udp(0, inside_ip, inside_port, full_remote_ip, full_remote_port));
    settle();
    index = accepted_index(primary_key, first);
    expect_that("no_room_dropped", index >= 0 && !accepted[index].verdict.forward &&
                              accepted[index].verdict.reason == REASON_TABLE_FULL,
           $sformatf("%s: translated first packet without alias room must be dropped with TABLE_FULL (got forward %0d reason %0d)",
                     case_name, accepted[index].verdict.forward, accepted[index].verdict.reason));
    expect_that("no_room_primary_deleted", slot_of_key(primary_home, primary_key) < 0,
           $sformatf("%s: the primary stayed in the table", case_name));
    finish_case();

    // the counterexample: a packet chained behind the translated first packet
    start_case("alias_full_chained_packet");
    if (!find_flow(INSIDE_NAT, full_remote_ip, full_remote_port, PROTO_UDP, 'hFFFC0, (ROW_NO_ROOM + 3) << 6, 1,
                   inside_ip, inside_port)) return;
    primary_key = make_desc_key(udp(0, inside_ip, inside_port, full_remote_ip, full_remote_port));
    primary_home = home_of(inside_ip, inside_port, full_remote_ip, full_remote_port, PROTO_UDP);
    first = accepted.size();
    check(next_nat_port() == port, $sformatf("%s: setup, port %0d expected free again", case_name, port));
    send(udp(0, inside_ip, inside_port, full_remote_ip, full_remote_port));
    send(udp(0, inside_ip, inside_port, full_remote_ip, full_remote_port), 12);
    settle();
    for (int i = first; i < accepted.size(); i++)
      expect_that("chained_not_forwarded", !(accepted[i].verdict.forward && accepted[i].verdict.nat_op == NAT_REWRITE_SRC),
             $sformatf("%s: packet %0d forwarded with NAT port %0d although the alias found no room", case_name, i - first,
                       accepted[i].verdict.nat_port));
    expect_that("chained_primary_deleted", slot_of_key(primary_home, primary_key) < 0,
           $sformatf("%s: the primary stayed in the table", case_name));
    finish_case();

    // the port went back: the next translation with room gets it
    start_case("alias_no_room_port_returned");
    if (!find_translated(port, 0, 0, -1, 5, inside_ip, inside_port, full_remote_ip, full_remote_port)) return;
    send(udp(0, inside_ip, inside_port, full_remote_ip, full_remote_port));
    settle();
    index = accepted.size() - 1;
    expect_that("no_room_port_returned", accepted[index].verdict.forward && int'(accepted[index].verdict.nat_port) == port,
           $sformatf("%s: next translation got port %0d, expected the returned %0d", case_name,
                     accepted[index].verdict.nat_port, port));
    finish_case();
  endtask

  // ------------------------------------------------------------------ uncorrectable reads

  task automatic case_uncorrectable();
    logic [31:0] ip1, ip2, ip3, remote_ip;
    logic [15:0] port1, port2, port3, remote_port;
    int home, slot3, first, errors_before;
    flow_record_t r;
    logic [39:0] moved;
    start_case("home_slot_double_error");
    remote_ip = REMOTE | 32'h0000_7007;
    remote_port = 16'd161;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, (ROW_ECC << 6) | 40, 0, ip1, port1)) return;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, (ROW_ECC << 6) | 40, 1, ip2, port2)) return;
    home = home_of(ip1, port1, remote_ip, remote_port, PROTO_UDP);
    send(udp(0, ip1, port1, remote_ip, remote_port));
    send(udp(0, ip2, port2, remote_ip, remote_port), 12);
    settle();
    flush_recent();
    flip(home, 2, 3);
    flip(home, 2, 9);
    errors_before = uncorrectable_responses;
    first = accepted.size();
    send(udp(0, ip2, port2, remote_ip, remote_port));
    settle();
    r = slot_record(home);
    expect_that("home_invalidated", r.entry_type == ENTRY_EMPTY && r.bound == 4'd15 && r.ip_a == '0 && r.last_seen == '0,
           $sformatf("%s: home slot after the double error: type %0d bound %0d, expected empty with bound 15", case_name,
                     r.entry_type, r.bound));
    expect_that("home_ecc_drop", !accepted[first].verdict.forward && accepted[first].verdict.reason == REASON_ECC,
           $sformatf("%s: packet reading the damaged home got reason %0d, expected ECC", case_name,
                     accepted[first].verdict.reason));
    expect_that("home_alarm", uncorrectable_responses > errors_before && hs_ref_alarm() != 0,
           $sformatf("%s: no uncorrectable read reached the engine, or the model raised no alarm", case_name));
    first = accepted.size();
    send(udp(1, remote_ip, remote_port, ip2, port2));
    settle();
    expect_that("displaced_found", accepted[first].verdict.forward,
           $sformatf("%s: the displaced key was not found behind bound 15", case_name));
    finish_case();

    start_case("record_double_error");
    if (!fresh_flow(ROW_ECC, 16'd162, ip3, port3)) return;
    send(udp(0, ip3, port3, REMOTE | 32'h0000_7777, 16'd162));
    settle();
    flush_recent();
    slot3 = slot_of_key(home_of(ip3, port3, REMOTE | 32'h0000_7777, 16'd162, PROTO_UDP),
                        make_desc_key(udp(0, ip3, port3, REMOTE | 32'h0000_7777, 16'd162)));
    flip(slot3, 5, 0);
    flip(slot3, 5, 31);
    errors_before = uncorrectable_responses;
    first = accepted.size();
    send(udp(1, REMOTE | 32'h0000_7777, 16'd162, ip3, port3));
    send(udp(0, ip3, port3, REMOTE | 32'h0000_7777, 16'd162), 2000);
    settle();
    expect_that("record_ecc_drop", !accepted[first].verdict.forward && accepted[first].verdict.reason == REASON_ECC,
           $sformatf("%s: reason %0d, expected ECC", case_name, accepted[first].verdict.reason));
    expect_that("record_alarm", uncorrectable_responses > errors_before && hs_ref_alarm() != 0,
           $sformatf("%s: no uncorrectable read reached the engine, or the model raised no alarm", case_name));
    finish_case();

    start_case("address_error");
    if (!fresh_flow(ROW_ECC, 16'd163, ip3, port3)) return;
    send(udp(0, ip3, port3, REMOTE | 32'h0000_7777, 16'd163));
    settle();
    flush_recent();
    slot3 = slot_of_key(home_of(ip3, port3, REMOTE | 32'h0000_7777, 16'd163, PROTO_UDP),
                        make_desc_key(udp(0, ip3, port3, REMOTE | 32'h0000_7777, 16'd163)));
    // beat 3 holds what was written for the next slot's beat 3
    moved = stored_beat(slot3, 3);
    moved[39:32] = 8'(tb_beat_check(moved[31:0], int'(beat_address(slot3, 3)) ^ 8));
    beats[slot3 * 8 + 3] = moved;
    hs_ref_set_raw_beat(0, slot3, 3, moved);
    table_slots[slot3] = 1;
    first = accepted.size();
    send(udp(1, REMOTE | 32'h0000_7777, 16'd163, ip3, port3));
    settle();
    expect_that("address_ecc_drop", !accepted[first].verdict.forward && accepted[first].verdict.reason == REASON_ECC,
           $sformatf("%s: reason %0d, expected ECC", case_name, accepted[first].verdict.reason));
    finish_case();
  endtask

  // ------------------------------------------------------------------ walk and insert race (counterexample)

  task automatic case_walk_bound_insert_race();
    logic [31:0] ip1, ip2, remote_ip;
    logic [15:0] port1, port2, remote_port;
    int row, home, first;
    start_case("walk_bound_insert_race");
    config_flow.walk_cycles = 32'd680;
    row = (walk_row + 3) % 16384;
    remote_ip = REMOTE | 32'h0000_8008;
    remote_port = 16'd514;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, (row << 6) | 2, 0, ip1, port1)) return;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, (row << 6) | 2, 1, ip2, port2)) return;
    home = (row << 6) | 2;
    send(udp(0, ip1, port1, remote_ip, remote_port));
    settle();
    wait_walk(row, 1);
    first = accepted.size();
    send(udp(0, ip2, port2, remote_ip, remote_port));
    settle();
    check(walk_row == row, $sformatf("%s: setup, the insert finished after the walk left the row", case_name));
    wait_walk((row + 1) % 16384, 0);
    expect_that("race_bound", slot_record(home).bound >= 4'd1,
           $sformatf("%s: home bound %0d after the walk, the key inserted behind it sits at distance 1", case_name,
                     slot_record(home).bound));
    send(udp(1, remote_ip, remote_port, ip2, port2));
    settle();
    expect_that("race_found", accepted[accepted.size() - 1].verdict.forward &&
                         count_key_in_window(home, make_desc_key(udp(0, ip2, port2, remote_ip, remote_port))) == 1,
           $sformatf("%s: the key inserted behind the walk was lost or inserted twice", case_name));
    finish_case();
  endtask

  // ------------------------------------------------------------------ recent record replaced during its read

  task automatic case_recent_record_replaced_in_read();
    logic [31:0] ip_a, remote_ip, edge_a, edge_b;
    logic [15:0] port_a, remote_port;
    int hits, misses, row;
    start_case("recent_record_replaced_in_read");
    remote_ip = REMOTE | 32'h0000_9009;
    remote_port = 16'd25;
    if (!fresh_flow(-1, 16'd25, ip_a, port_a)) return;
    tcp_handshake(0, 1, ip_a, port_a, remote_ip, remote_port, 32'h5000_0000, 32'hB000_0000);
    row = home_of(ip_a, port_a, remote_ip, remote_port, PROTO_TCP) / 64;
    edge_a = 32'h5000_0001;
    edge_b = 32'hB000_0001;
    hits = 0;
    misses = 0;
    read_latency_min = 40;
    read_latency_max = 40;
    for (int offset = -40; offset <= 80; offset += 4) begin
      logic [31:0] ip;
      logic [15:0] p;
      longint since;
      // A written last, then 31 other writes leave it the oldest record
      send(tcp(0, ip_a, port_a, remote_ip, remote_port, 8'h18, edge_a, 32'hB000_0001, 100));
      edge_a += 100;
      settle(20000);
      for (int i = 0; i < 31; i++) begin
        if (!fresh_flow(-1, 16'd26, ip, p)) return;
        send(udp(2, ip, p, REMOTE | 32'h0000_7777, 16'd26), i * 12);
      end
      settle(20000);
      // the 32nd write replaces A while A's packet reads its buffered copy
      if (!fresh_flow(-1, 16'd26, ip, p)) return;
      policy_latency_min = 200;
      policy_latency_max = 200;
      send(udp(2, ip, p, REMOTE | 32'h0000_7777, 16'd26));
      since = cycle;
      send(tcp(1, remote_ip, remote_port, ip_a, port_a, 8'h18, edge_b, 32'h5000_0001, 100), 240 + offset);
      edge_b += 100;
      settle(20000);
      policy_latency_min = 130;
      policy_latency_max = POLICY_BOUND;
      if (reads_of_row(row, since) == 0) hits++;
      else misses++;
    end
    read_latency_min = NS_CYCLES_200;
    read_latency_max = NS_CYCLES_2000;
    $display("  A's packet took the buffered record %0d times and read the table %0d times", hits, misses);
    expect_that("recent_sweep", hits > 0 && misses > 0,
                $sformatf("%s: the sweep did not cross the replacement (%0d hits, %0d reads)", case_name, hits, misses));
    finish_case();
  endtask

  // ------------------------------------------------------------------ walk read returning at its give-up (counterexample)

  task automatic case_walk_read_at_give_up();
    logic [31:0] ips [16];
    logic [15:0] ports [16];
    int row, slots [16], released;
    start_case("walk_read_at_give_up");
    config_flow.walk_cycles = 32'd100;
    wait_cycles(2000);
    row = (walk_row + 8) % 16384;
    for (int i = 0; i < 16; i++) begin
      if (!find_flow(INSIDE_PLAIN | 32'h0000_1000, REMOTE | 32'h0000_A00A, 16'd69, PROTO_UDP, 'hFFFFF,
                     (((row + i / 8) % 16384) << 6) | ((i % 8) * 8 + 3), 0, ips[i], ports[i])) return;
      send(udp(0, ips[i], ports[i], REMOTE | 32'h0000_A00A, 16'd69), i * 12);
    end
    settle();
    for (int i = 0; i < 16; i++) begin
      slots[i] = (((row + i / 8) % 16384) << 6) | ((i % 8) * 8 + 3);
      flip(slots[i], 1, 7);
    end
    if (rows_ahead(row) > 16 || rows_ahead(row) == 0) begin
      check(0, $sformatf("%s: setup, the walk is already at row %0d", case_name, walk_row));
      return;
    end
    released = 0;
    for (int i = 0; i < 16; i++) begin
      int index;
      longint start;
      gate_row = (row + i / 8) % 16384;
      gate_slice = i % 8;
      gate_armed = 1;
      start = cycle;
      while (gate_armed && cycle - start < 200000) @(posedge clk);
      if (gate_armed) begin
        check(0, $sformatf("%s: the walk never read slice %0d of row %0d", case_name, gate_slice, gate_row));
        gate_armed = 0;
        break;
      end
      index = accepted.size();
      send(udp(1, REMOTE | 32'h0000_A00A, 16'd69, ips[i], ports[i]));
      start = cycle;
      while (accepted.size() <= index && cycle - start < 5000) @(posedge clk);
      // the walk's data returns i cycles after the packet was accepted
      gate_release = cycle + i;
      released++;
      while (gate_active && cycle - start < 20000) @(posedge clk);
    end
    settle();
    for (int i = 0; i < 16; i++) begin
      bit corrected, uncorrectable;
      void'(peek_slot(slots[i], corrected, uncorrectable));
      expect_that("give_up_scrubbed", !corrected, $sformatf("%s: slot %0d not scrubbed", case_name, slots[i]));
    end
    check(released == 16, $sformatf("%s: only %0d of 16 slices were timed against a packet", case_name, released));
    config_flow.walk_cycles = 32'd680;
    finish_case();
  endtask

  // ------------------------------------------------------------------ resets and the NAT pool

  logic [31:0] reset_ip [4], reset_remote [4];
  logic [15:0] reset_port [4], reset_remote_port [4];
  int reset_nat [4];

  task automatic case_reset_flow_nat_rebuild();
    logic [31:0] ip_p, ip_t, remote_t;
    logic [15:0] port_p, port_t, rport_t;
    int first, index_t, index_p, predicted, empty_before;
    longint released_at;
    start_case("reset_flow_nat_rebuild");
    for (int i = 0; i < 2; i++) begin
      reset_nat[i] = next_nat_port();
      if (!find_translated(reset_nat[i], 0, 0, ROW_RESET, i, reset_ip[i], reset_port[i], reset_remote[i],
                           reset_remote_port[i])) return;
      send(udp(0, reset_ip[i], reset_port[i], reset_remote[i], reset_remote_port[i]));
      settle();
      check(accepted[accepted.size() - 1].verdict.forward &&
            int'(accepted[accepted.size() - 1].verdict.nat_port) == reset_nat[i],
            $sformatf("%s: setup, translation %0d did not get port %0d", case_name, i, reset_nat[i]));
    end
    if (!fresh_flow(ROW_RESET, 16'd500, ip_p, port_p)) return;
    send(udp(0, ip_p, port_p, REMOTE | 32'h0000_7777, 16'd500));
    settle();
    if (!find_translated(next_nat_port(), 0, 0, -1, 9, ip_t, port_t, remote_t, rport_t)) return;

    // reset with two descriptors offered from the first cycle after it ends
    empty_before = events_seen[3];
    rst_n <= 1'b0;
    wait_cycles(20);
    foreach (waiting_verdict[key]) accepted[waiting_verdict[key]].lost = 1;
    waiting_verdict.delete();
    outstanding = 0;
    close_walk_events();
    model_queue.push_back('{kind: EV_RESET_FLOW, index: 0, row: 0, slice: 0, closed: 1});
    nat_word = 0;
    flow_epoch <= flow_epoch + 2'd1;
    for (int p = 0; p < 4; p++) port_epoch[p] = port_epoch[p] + 2'd1;
    first = accepted.size();
    send(udp(1, REMOTE | 32'h0000_7777, 16'd500, ip_p, port_p));
    send(udp(0, ip_t, port_t, remote_t, rport_t));
    wait_cycles(4);
    @(posedge clk) rst_n <= 1'b1;
    released_at = cycle;
    wait_cycles(2000);

    start_case("first_cycle_after_reset");
    index_p = accepted_index(make_desc_key(udp(0, ip_p, port_p, REMOTE | 32'h0000_7777, 16'd500)), first);
    expect_that("first_cycle_accepted", index_p >= 0,
           $sformatf("%s: the descriptor offered in the first cycle after reset was not accepted", case_name));
    if (index_p >= 0) begin
      $display("  descriptor offered from the first cycle after reset accepted in cycle %0d after release (0 is the first)",
               accepted[index_p].accepted - reset_released);
      expect_that("first_cycle_forwarded", accepted[index_p].has_verdict && accepted[index_p].verdict.forward,
             $sformatf("%s: a packet of a kept flow was not forwarded after the reset", case_name));
    end
    case_name = "reset_flow_nat_rebuild";
    index_t = accepted_index(make_desc_key(udp(0, ip_t, port_t, remote_t, rport_t)), first);
    expect_that("rebuild_nat_empty", index_t >= 0 && accepted[index_t].has_verdict &&
                                accepted[index_t].verdict.reason == REASON_NAT_EMPTY,
           $sformatf("%s: translated first packet during the rebuild not dropped with NAT_EMPTY (reason %0d)", case_name,
                     index_t >= 0 ? accepted[index_t].verdict.reason : -1));
    expect_that("rebuild_nat_empty_counted", events_seen[3] - empty_before == 1,
           $sformatf("%s: NAT pool empty counted %0d times for one translated first packet refused during the rebuild",
                     case_name, events_seen[3] - empty_before));
    expect_that("rebuild_running", rebuild_running === 1'b1,
           $sformatf("%s: no rebuild pass running after a clk_flow reset", case_name));
    wait_for_rebuild();
    settle();

    // after the rebuild the live ports stay taken
    predicted = next_nat_port();
    if (!find_translated(predicted, 0, 0, -1, 11, ip_t, port_t, remote_t, rport_t)) return;
    send(udp(0, ip_t, port_t, remote_t, rport_t));
    settle();
    index_t = accepted.size() - 1;
    expect_that("rebuild_ports_kept", accepted[index_t].verdict.forward &&
                                 int'(accepted[index_t].verdict.nat_port) != reset_nat[0] &&
                                 int'(accepted[index_t].verdict.nat_port) != reset_nat[1],
           $sformatf("%s: port %0d handed out after the rebuild, live flows hold %0d and %0d", case_name,
                     accepted[index_t].verdict.nat_port, reset_nat[0], reset_nat[1]));
    for (int i = 0; i < 2; i++) send(udp(1, reset_remote[i], reset_remote_port[i], NAT0, 16'(reset_nat[i])), 12 * i);
    settle();
    for (int i = 0; i < 2; i++)
      expect_that("rebuild_flows_kept", accepted[accepted.size() - 2 + i].verdict.forward &&
                                   accepted[accepted.size() - 2 + i].verdict.nat_op == NAT_REWRITE_DST,
             $sformatf("%s: reply of translation %0d not forwarded after the reset", case_name, i));
    finish_case();
  endtask

  task automatic case_table_reinit();
    logic [31:0] ip_t, remote_t;
    logic [15:0] port_t, rport_t;
    int first, index_t, index_a;
    start_case("table_reinit");
    if (!find_translated(1024, 0, 0, -1, 13, ip_t, port_t, remote_t, rport_t)) return;
    rst_n <= 1'b0;
    wait_cycles(20);
    foreach (waiting_verdict[key]) accepted[waiting_verdict[key]].lost = 1;
    waiting_verdict.delete();
    outstanding = 0;
    close_walk_events();
    beats.delete();
    table_slots.delete();
    writes.delete();
    model_queue.push_back('{kind: EV_RESET_SYS, index: 0, row: 0, slice: 0, closed: 1});
    table_fresh <= 1'b1;
    nat_used.delete();
    nat_word = 0;
    flow_epoch <= flow_epoch + 2'd1;
    for (int p = 0; p < 4; p++) port_epoch[p] = port_epoch[p] + 2'd1;
    first = accepted.size();
    wait_cycles(4);
    @(posedge clk) rst_n <= 1'b1;

    // ports stay closed until the table is ready, which is long after the
    // engine has taken the fresh table
    for (int limit = 0; table_fresh && limit < 100000; limit++) @(posedge clk);
    expect_that("reinit_table_taken", !table_fresh,
           $sformatf("%s: the engine did not take the fresh table within 100000 cycles", case_name));

    // a flow that was in the recent records before the reset, and a new translation
    send(tcp(0, line_rate_ip, line_rate_port, line_rate_remote, 16'd443, 8'h18, line_rate_edge_a, 32'h7000_0001, 100));
    send(udp(0, ip_t, port_t, remote_t, rport_t), 24);
    settle();
    index_a = accepted_index(make_desc_key(tcp(0, line_rate_ip, line_rate_port, line_rate_remote, 16'd443, 0, 0, 0, 0)),
                             first);
    expect_that("reinit_recent_cleared", index_a >= 0 && !accepted[index_a].verdict.forward &&
                                    accepted[index_a].verdict.reason == REASON_NO_FLOW,
           $sformatf("%s: a flow of the old table was not a new flow after re-initialization", case_name));
    index_t = accepted_index(make_desc_key(udp(0, ip_t, port_t, remote_t, rport_t)), first);
    expect_that("reinit_pool_refilled", index_t >= 0 && accepted[index_t].verdict.forward &&
                                   accepted[index_t].verdict.nat_port == 16'd1024,
           $sformatf("%s: translated first packet after re-initialization got forward %0d reason %0d port %0d, expected port 1024",
                     case_name, accepted[index_t].verdict.forward, accepted[index_t].verdict.reason,
                     accepted[index_t].verdict.nat_port));
    finish_case();
  endtask

  // ------------------------------------------------------------------ chains after a change of the row

  // A chained packet works on the record and the lookup findings that the packet before it left.
  // Each case below changes the row inside the chain, so findings kept from the chain's first
  // read would send a later packet to the wrong slot or make it insert a second time.

  // home H holds a flow of its own and H+1 to H+3 hold flows homed at H+1, so H keeps bound 0
  // and an insert at H must read past the bound and land at distance 4
  task automatic fill_displacing_window(int home, logic [31:0] remote_ip, logic [15:0] remote_port);
    logic [31:0] ip;
    logic [15:0] port;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, home, 0, ip, port)) return;
    send(udp(0, ip, port, remote_ip, remote_port));
    for (int i = 0; i < 3; i++) begin
      if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, home + 1, i, ip, port))
        return;
      send(udp(2, ip, port, remote_ip, remote_port), 12 * (i + 1));
    end
    settle();
    flush_recent();
  endtask

  // five packets of one flow, sides alternating, 12 cycles apart
  task automatic send_chain(logic [31:0] ip, logic [15:0] port, logic [31:0] remote_ip, logic [15:0] remote_port,
                            int first_ingress = 0);
    for (int i = 0; i < 5; i++)
      if ((i % 2 == 0) == (first_ingress == 0)) send(udp(0, ip, port, remote_ip, remote_port), 12 * i);
      else send(udp(1, remote_ip, remote_port, ip, port), 12 * i);
  endtask

  task automatic case_chain_after_insert();
    logic [31:0] remote_ip, ip;
    logic [15:0] remote_port, port;
    int home, first, chained, forwarded;
    flow_key_t key;
    start_case("chain_after_insert");
    remote_ip = REMOTE | 32'h0000_B00B;
    remote_port = 16'd4500;
    home = (ROW_CHAIN << 6) | 24;
    fill_displacing_window(home, remote_ip, remote_port);
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, home, 1, ip, port)) return;
    key = make_desc_key(udp(0, ip, port, remote_ip, remote_port));
    first = accepted.size();
    chained = events_seen[1];
    send_chain(ip, port, remote_ip, remote_port);
    settle();
    chained = events_seen[1] - chained;
    check(chained >= 4, $sformatf("%s: setup, %0d of 4 packets chained behind the first", case_name, chained));
    forwarded = 0;
    for (int i = first; i < accepted.size(); i++) if (accepted[i].verdict.forward) forwarded++;
    expect_that("chain_insert_forwarded", accepted.size() - first == 5 && forwarded == 5,
                $sformatf("%s: %0d of 5 packets forwarded", case_name, forwarded));
    expect_that("chain_insert_policy", policy_requests[key_text(key)] == 1,
                $sformatf("%s: %0d policy requests for one new flow, expected 1", case_name,
                          policy_requests[key_text(key)]));
    expect_that("chain_insert_slot", count_key_in_window(home, key) == 1 && slot_of_key(home, key) == home + 4,
                $sformatf("%s: %0d entries of the flow, first at slot %0d, expected one at %0d", case_name,
                          count_key_in_window(home, key), slot_of_key(home, key), home + 4));
    expect_that("chain_insert_bound", slot_record(home).bound == 4'd4,
                $sformatf("%s: home bound %0d, expected 4", case_name, slot_record(home).bound));
    finish_case();
  endtask

  // The first packet is refused by a full policy, so the next one in the chain is a first packet
  // in turn. It must find the window as the chain's read left it, searched only up to the home
  // bound 0, and insert next to the home slot, which raises the bound to exactly 1.
  task automatic case_chain_after_refusal();
    logic [31:0] remote_ip, ip;
    logic [15:0] remote_port, port;
    int home, first, chained, forwarded;
    flow_key_t key;
    start_case("chain_after_refusal");
    remote_ip = REMOTE | 32'h0000_C00C;
    remote_port = 16'd4501;
    home = (ROW_CHAIN << 6) | 44;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, home, 0, ip, port)) return;
    send(udp(0, ip, port, remote_ip, remote_port));
    settle();
    flush_recent();
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, home, 1, ip, port)) return;
    key = make_desc_key(udp(0, ip, port, remote_ip, remote_port));
    first = accepted.size();
    chained = events_seen[1];
    policy_full_next = 1;
    send_chain(ip, port, remote_ip, remote_port);
    settle();
    policy_full_next = 0;
    chained = events_seen[1] - chained;
    check(chained >= 4, $sformatf("%s: setup, %0d of 4 packets chained behind the first", case_name, chained));
    forwarded = 0;
    for (int i = first + 1; i < accepted.size(); i++) if (accepted[i].verdict.forward) forwarded++;
    expect_that("chain_refusal_verdicts", accepted.size() - first == 5 && !accepted[first].verdict.forward &&
                                        forwarded == 4,
                $sformatf("%s: first packet forward %0d, %0d of the 4 behind it forwarded, expected a drop then 4",
                          case_name, accepted[first].verdict.forward, forwarded));
    expect_that("chain_refusal_policy", policy_requests[key_text(key)] == 2,
                $sformatf("%s: %0d policy requests, expected 2 (the refused packet and the next one)", case_name,
                          policy_requests[key_text(key)]));
    expect_that("chain_refusal_slot", count_key_in_window(home, key) == 1 && slot_of_key(home, key) == home + 1,
                $sformatf("%s: %0d entries of the flow, first at slot %0d, expected one at %0d", case_name,
                          count_key_in_window(home, key), slot_of_key(home, key), home + 1));
    expect_that("chain_refusal_bound", slot_record(home).bound == 4'd1,
                $sformatf("%s: home bound %0d, expected 1", case_name, slot_record(home).bound));
    finish_case();
  endtask

  // the first packet meets a double error in the flow's own slot, which is written back empty;
  // the next packet of the chain finds no entry and inserts where the model does, in that slot
  task automatic case_chain_after_invalidation();
    logic [31:0] remote_ip, ip;
    logic [15:0] remote_port, port;
    int home, first, chained, forwarded;
    flow_key_t key;
    start_case("chain_after_invalidation");
    remote_ip = REMOTE | 32'h0000_D00D;
    remote_port = 16'd4502;
    home = (ROW_CHAIN_ECC << 6) | 10;
    if (!find_flow(INSIDE_PLAIN, remote_ip, remote_port, PROTO_UDP, 'hFFFFF, home, 0, ip, port)) return;
    key = make_desc_key(udp(0, ip, port, remote_ip, remote_port));
    send(udp(0, ip, port, remote_ip, remote_port));
    settle();
    flush_recent();
    flip(home, 5, 0);
    flip(home, 5, 31);
    first = accepted.size();
    chained = events_seen[1];
    send_chain(ip, port, remote_ip, remote_port, 1);
    settle();
    chained = events_seen[1] - chained;
    check(chained >= 4, $sformatf("%s: setup, %0d of 4 packets chained behind the first", case_name, chained));
    forwarded = 0;
    for (int i = first + 1; i < accepted.size(); i++) if (accepted[i].verdict.forward) forwarded++;
    expect_that("chain_invalidation_verdicts", accepted.size() - first == 5 && !accepted[first].verdict.forward &&
                                             accepted[first].verdict.reason == REASON_ECC && forwarded == 4,
                $sformatf("%s: first packet forward %0d reason %0d, %0d of the 4 behind it forwarded, expected an ECC drop then 4",
                          case_name, accepted[first].verdict.forward, accepted[first].verdict.reason, forwarded));
    expect_that("chain_invalidation_slot", count_key_in_window(home, key) == 1 && slot_of_key(home, key) == home,
                $sformatf("%s: %0d entries of the flow, first at slot %0d, expected one in the invalidated home %0d",
                          case_name, count_key_in_window(home, key), slot_of_key(home, key), home));
    finish_case();
  endtask

  // ------------------------------------------------------------------ errors in the arbiter's context tables

  // The per-context fields (fields_table) and the per-lock lookup findings (lookup_table) are
  // reached by name while a first packet waits for the policy. A renamed table breaks the build
  // of this testbench instead of skipping the case.
  task automatic context_table_error(string name, bit lock_table, bit two_bits, logic [15:0] remote_port);
    logic [31:0] ip, remote_ip;
    logic [15:0] port;
    flow_key_t key;
    int tag, row, corrected, uncorrectable, first;
    longint start;
    start_case(name);
    remote_ip = REMOTE | 32'h0000_7777;
    if (!fresh_flow(ROW_TABLES, remote_port, ip, port)) return;
    key = make_desc_key(udp(0, ip, port, remote_ip, remote_port));
    policy_hold = 1;
    first = accepted.size();
    send(udp(0, ip, port, remote_ip, remote_port));
    start = cycle;
    while (!policy_tag_of.exists(key_text(key)) && cycle - start < 20000) @(posedge clk);
    if (!policy_tag_of.exists(key_text(key))) begin
      check(0, $sformatf("%s: setup, the first packet never asked the policy", case_name));
      policy_hold = 0;
      finish_case();
      return;
    end
    wait_cycles(50);
    tag = policy_tag_of[key_text(key)];
    row = int'(dut.arbiter.ctx_q[tag].lock);
    corrected = arbiter_corrected;
    uncorrectable = arbiter_uncorrectable;
    // one data bit (the arrival number's low bit, or the empty slot's), or two check bits
    if (!lock_table) begin
      if (two_bits) begin
        dut.arbiter.fields_table[tag][13] = ~dut.arbiter.fields_table[tag][13];
        dut.arbiter.fields_table[tag][14] = ~dut.arbiter.fields_table[tag][14];
      end else begin
        dut.arbiter.fields_table[tag][4] = ~dut.arbiter.fields_table[tag][4];
      end
    end else begin
      if (two_bits) begin
        dut.arbiter.lookup_table[row][27] = ~dut.arbiter.lookup_table[row][27];
        dut.arbiter.lookup_table[row][28] = ~dut.arbiter.lookup_table[row][28];
      end else begin
        dut.arbiter.lookup_table[row][10] = ~dut.arbiter.lookup_table[row][10];
      end
    end
    policy_hold = 0;
    settle();
    corrected = arbiter_corrected - corrected;
    uncorrectable = arbiter_uncorrectable - uncorrectable;
    $display("  context %0d lock %0d: %0d corrected and %0d uncorrectable RAM events", tag, row, corrected,
             uncorrectable);
    expect_that("table_error_handled", accepted.size() - first == 1 && accepted[first].has_verdict &&
                                     accepted[first].verdict.forward,
                $sformatf("%s: the packet was not forwarded as without the error", case_name));
    expect_that("table_error_counted", two_bits ? uncorrectable >= 1 : (corrected >= 1 && uncorrectable == 0),
                $sformatf("%s: %0d corrected and %0d uncorrectable RAM events, expected %s", case_name, corrected,
                          uncorrectable, two_bits ? "an uncorrectable one" : "a corrected one alone"));
    finish_case();
  endtask

  task automatic case_context_table_errors();
    context_table_error("context_fields_single_error", 0, 0, 16'd610);
    context_table_error("context_fields_double_error", 0, 1, 16'd611);
    context_table_error("lock_lookup_single_error", 1, 0, 16'd612);
    context_table_error("lock_lookup_double_error", 1, 1, 16'd613);
  endtask

  // ------------------------------------------------------------------ errors in the arbiter's triplicated RAMs

  // While a first packet waits for the policy, its context's lock word and its lock entry's links
  // are upset in the RAM copies: a data bit in one copy (outvoted, no event), the same data bit in
  // two copies (the voted word is corrected), or two check bits in two copies (uncorrectable, the
  // data still right). The packet reads the two words at most four times (the feeder, the handler
  // and the release), and the lock word stays upset after the packet leaves, so a read counted
  // while its word is not in use shows as more events.
  task automatic lock_ram_error(string name, int mode, logic [15:0] remote_port);
    logic [31:0] ip, remote_ip;
    logic [15:0] port;
    flow_key_t key;
    int tag, row, corrected, uncorrectable, first;
    longint start;
    string wanted;
    start_case(name);
    remote_ip = REMOTE | 32'h0000_7777;
    if (!fresh_flow(ROW_TABLES, remote_port, ip, port)) return;
    key = make_desc_key(udp(0, ip, port, remote_ip, remote_port));
    policy_hold = 1;
    first = accepted.size();
    send(udp(0, ip, port, remote_ip, remote_port));
    start = cycle;
    while (!policy_tag_of.exists(key_text(key)) && cycle - start < 20000) @(posedge clk);
    if (!policy_tag_of.exists(key_text(key))) begin
      check(0, $sformatf("%s: setup, the first packet never asked the policy", case_name));
      policy_hold = 0;
      finish_case();
      return;
    end
    wait_cycles(50);
    tag = policy_tag_of[key_text(key)];
    row = int'(dut.arbiter.ctx_q[tag].lock);
    corrected = arbiter_corrected;
    uncorrectable = arbiter_uncorrectable;
    // lock word: data 4:0, check 9:5; links: holder's low bit 11, check 21:16
    case (mode)
      0: begin
        dut.arbiter.ctx_lock_ram.copy1[tag][0]  = ~dut.arbiter.ctx_lock_ram.copy1[tag][0];
        dut.arbiter.lock_link_ram.copy2[row][11] = ~dut.arbiter.lock_link_ram.copy2[row][11];
      end
      1: begin
        dut.arbiter.ctx_lock_ram.copy0[tag][0]  = ~dut.arbiter.ctx_lock_ram.copy0[tag][0];
        dut.arbiter.ctx_lock_ram.copy2[tag][0]  = ~dut.arbiter.ctx_lock_ram.copy2[tag][0];
        dut.arbiter.lock_link_ram.copy0[row][11] = ~dut.arbiter.lock_link_ram.copy0[row][11];
        dut.arbiter.lock_link_ram.copy1[row][11] = ~dut.arbiter.lock_link_ram.copy1[row][11];
      end
      default: begin
        for (int b = 5; b <= 6; b++) begin
          dut.arbiter.ctx_lock_ram.copy0[tag][b] = ~dut.arbiter.ctx_lock_ram.copy0[tag][b];
          dut.arbiter.ctx_lock_ram.copy1[tag][b] = ~dut.arbiter.ctx_lock_ram.copy1[tag][b];
        end
        for (int b = 16; b <= 17; b++) begin
          dut.arbiter.lock_link_ram.copy1[row][b] = ~dut.arbiter.lock_link_ram.copy1[row][b];
          dut.arbiter.lock_link_ram.copy2[row][b] = ~dut.arbiter.lock_link_ram.copy2[row][b];
        end
      end
    endcase
    policy_hold = 0;
    settle();
    corrected = arbiter_corrected - corrected;
    uncorrectable = arbiter_uncorrectable - uncorrectable;
    $display("  context %0d lock %0d: %0d corrected and %0d uncorrectable RAM events", tag, row, corrected,
             uncorrectable);
    expect_that("lock_ram_error_handled", accepted.size() - first == 1 && accepted[first].has_verdict &&
                                        accepted[first].verdict.forward,
                $sformatf("%s: the packet was not forwarded as without the error", case_name));
    if (mode == 0) wanted = "none";
    else if (mode == 1) wanted = "1 to 4 corrected alone";
    else wanted = "1 to 4 uncorrectable";
    expect_that("lock_ram_error_counted", mode == 0 ? corrected == 0 && uncorrectable == 0 :
                                        mode == 1 ? corrected inside {[1:4]} && uncorrectable == 0
                                                  : uncorrectable inside {[1:4]},
                $sformatf("%s: %0d corrected and %0d uncorrectable RAM events, expected %s", case_name, corrected,
                          uncorrectable, wanted));
    finish_case();
  endtask

  task automatic case_lock_ram_errors();
    lock_ram_error("lock_ram_one_copy", 0, 16'd620);
    lock_ram_error("lock_ram_two_copies", 1, 16'd621);
    lock_ram_error("lock_ram_two_copies_double", 2, 16'd622);
  endtask

  // ------------------------------------------------------------------ reads offered to a channel that is not ready

  int issue_overlaps = 0;
  bit issue_watch = 0;
  always @(posedge clk)
    if (issue_watch && req_valid && !req_ready && $countones(dut.arbiter.in_state[4]) >= 2) issue_overlaps++;

  // A translated first packet, in the lowest free context, starts its alias step while replies of
  // another translation, in higher contexts, have their reads offered to a channel that takes
  // nothing for a while, or one request in four cycles. The replies come at a swept offset from the
  // primary's write, so the alias read and the reply reads reach the channel in either order.
  task automatic case_read_issue_change();
    logic [31:0] ip_t, remote_t, ip, remote;
    logic [15:0] port_t, rport_t, iport, rport;
    int nat_t, nat, first, row, forwarded, timeouts, runs;
    longint since;
    start_case("read_issue_change");
    nat_t = next_nat_port();
    if (!find_translated(nat_t, 0, 0, -1, 21, ip_t, port_t, remote_t, rport_t)) return;
    send(udp(0, ip_t, port_t, remote_t, rport_t));
    settle();
    check(accepted[accepted.size() - 1].verdict.forward && int'(accepted[accepted.size() - 1].verdict.nat_port) == nat_t,
          $sformatf("%s: setup, the translation to answer was not made with port %0d", case_name, nat_t));
    issue_overlaps = 0;
    timeouts = settle_timeouts;
    first = accepted.size();
    runs = 0;
    for (int slow = 0; slow < 2; slow++)
      for (int offset = 0; offset <= 28; offset += 4) begin
        nat = next_nat_port();
        if (!find_translated(nat, 0, 0, -1, 40 + runs, ip, iport, remote, rport)) return;
        runs++;
        since = cycle;
        send(udp(0, ip, iport, remote, rport));
        row = home_of(ip, iport, remote, rport, PROTO_UDP) / 64;
        while (!(write_taken.exists(row) && write_taken[row] >= since) && cycle - since < 20000) @(posedge clk);
        if (!(write_taken.exists(row) && write_taken[row] >= since)) begin
          check(0, $sformatf("%s: setup, no write of the primary's row %0d", case_name, row));
          break;
        end
        issue_watch = 1;
        for (int k = 0; k < 4; k++) send(udp(1, remote_t, rport_t, NAT0, 16'(nat_t)), offset + 12 * k);
        if (slow) req_ready_period = 4;
        else req_stall_until = cycle + offset + 60;
        wait_cycles(offset + 200);
        req_ready_period = 0;
        issue_watch = 0;
        settle();
        // a lost read keeps its context, so the rest of the sweep would only repeat the time-out
        if (settle_timeouts != timeouts) break;
      end
    $display("  %0d sweeps, %0d cycles with two contexts waiting to issue and a read not taken", runs,
             issue_overlaps);
    check(issue_overlaps > 0, $sformatf("%s: setup, no cycle had two contexts waiting to issue while a read was offered",
                                        case_name));
    forwarded = 0;
    for (int i = first; i < accepted.size(); i++) if (accepted[i].has_verdict && accepted[i].verdict.forward) forwarded++;
    expect_that("issue_change_forwarded", forwarded == 5 * runs && accepted.size() - first == 5 * runs,
                $sformatf("%s: %0d of %0d packets forwarded (%0d accepted)", case_name, forwarded, 5 * runs,
                          accepted.size() - first));
    finish_case();
  endtask

  // ------------------------------------------------------------------ steps of a translation meeting packet chains

  // The undo step of a translated first packet without alias room asks for the primary's row with
  // the primary key while a later packet of the same flow holds that row. The alias read is made
  // slow and the later packet comes at a swept delay after it. The channel then takes nothing for
  // 320 cycles, so the later packet keeps the row until its write is taken, across the undo's
  // request when it came before the alias read was answered and after the undo took the row
  // otherwise. Two packets right behind the first chain on it as usual.
  task automatic case_undo_behind_packet_chain();
    logic [31:0] ip;
    logic [15:0] iport;
    int port, alias_row, home, first, dropped, runs, timeouts, alias_read, crossed;
    longint since, later;
    flow_key_t key;
    start_case("undo_behind_packet_chain");
    port = next_nat_port();
    fill_alias_window(port, ROW_UNDO);
    alias_row = full_alias_home / 64;
    read_latency_min = 40;
    read_latency_max = 40;
    slow_row = alias_row;
    slow_row_cycles = 200;
    timeouts = settle_timeouts;
    runs = 0;
    crossed = 0;
    for (int delay = 0; delay <= 300; delay += 20) begin
      if (next_nat_port() != port) begin
        check(0, $sformatf("%s: port %0d not free again before the run with delay %0d", case_name, port, delay));
        break;
      end
      if (!find_flow(INSIDE_NAT, full_remote_ip, full_remote_port, PROTO_UDP, 'hFFFC0, (ROW_UNDO + 3) << 6, runs, ip,
                     iport)) break;
      runs++;
      key = make_desc_key(udp(0, ip, iport, full_remote_ip, full_remote_port));
      home = home_of(ip, iport, full_remote_ip, full_remote_port, PROTO_UDP);
      first = accepted.size();
      since = cycle;
      for (int k = 0; k < 3; k++) send(udp(0, ip, iport, full_remote_ip, full_remote_port), 12 * k);
      alias_read = -1;
      while (alias_read < 0 && cycle - since < 20000) begin
        @(posedge clk);
        for (int i = reads.size() - 1; i >= 0 && reads[i].cycle >= since; i--)
          if (reads[i].row == alias_row && !reads[i].walk_shape) alias_read = i;
      end
      if (alias_read < 0) begin
        check(0, $sformatf("%s: setup, the alias step never read row %0d", case_name, alias_row));
        break;
      end
      wait_cycles(delay);
      send(udp(0, ip, iport, full_remote_ip, full_remote_port));
      while (accepted.size() - first < 4 && cycle - since < 20000) @(posedge clk);
      later = cycle;
      req_stall_until = cycle + 320;
      settle();
      if (reads[alias_read].done > later) crossed++;
      dropped = 0;
      for (int i = first; i < accepted.size(); i++)
        if (accepted[i].has_verdict && !accepted[i].verdict.forward && accepted[i].verdict.reason == REASON_TABLE_FULL)
          dropped++;
      expect_that("undo_chain_dropped", dropped == 4 && accepted.size() - first == 4,
                  $sformatf("%s: delay %0d, %0d of 4 packets dropped with TABLE_FULL", case_name, delay, dropped));
      expect_that("undo_chain_primary_deleted", slot_of_key(home, key) < 0,
                  $sformatf("%s: delay %0d, the primary of the undone insert stayed at slot %0d", case_name, delay,
                            slot_of_key(home, key)));
      if (settle_timeouts != timeouts) break;
    end
    read_latency_min = NS_CYCLES_200;
    read_latency_max = NS_CYCLES_2000;
    slow_row = -1;
    $display("  %0d runs, in %0d the later packet came before the alias read was answered", runs, crossed);
    check(crossed > 0, $sformatf("%s: setup, no later packet came before the alias read was answered", case_name));
    finish_case();
  endtask

  // A packet from the remote host to the NAT address and the port just taken comes in shortly after
  // the translated first packet. It finds no alias and is a first packet under the reply key in the
  // full alias window, where it holds the row while the policy answers. Both must end with
  // TABLE_FULL and the primary must go.
  task automatic case_undo_behind_reply_first_packet();
    logic [31:0] ip;
    logic [15:0] iport;
    int port, home, first, dropped, runs, timeouts;
    flow_key_t key;
    start_case("undo_behind_reply_first_packet");
    port = next_nat_port();
    fill_alias_window(port, ROW_UNDO + 6);
    read_latency_min = 40;
    read_latency_max = 40;
    policy_latency_min = 300;
    policy_latency_max = 300;
    timeouts = settle_timeouts;
    runs = 0;
    for (int offset = 12; offset <= 348; offset += 24) begin
      if (next_nat_port() != port) begin
        check(0, $sformatf("%s: port %0d not free again before the run with offset %0d", case_name, port, offset));
        break;
      end
      if (!find_flow(INSIDE_NAT, full_remote_ip, full_remote_port, PROTO_UDP, 'hFFFC0, (ROW_UNDO + 9) << 6, runs, ip,
                     iport)) break;
      runs++;
      key = make_desc_key(udp(0, ip, iport, full_remote_ip, full_remote_port));
      home = home_of(ip, iport, full_remote_ip, full_remote_port, PROTO_UDP);
      first = accepted.size();
      send(udp(0, ip, iport, full_remote_ip, full_remote_port));
      send(udp(1, full_remote_ip, full_remote_port, NAT0, 16'(port)), offset);
      settle();
      dropped = 0;
      for (int i = first; i < accepted.size(); i++)
        if (accepted[i].has_verdict && !accepted[i].verdict.forward && accepted[i].verdict.reason == REASON_TABLE_FULL)
          dropped++;
      expect_that("undo_reply_dropped", dropped == 2 && accepted.size() - first == 2,
                  $sformatf("%s: offset %0d, %0d of 2 packets dropped with TABLE_FULL", case_name, offset, dropped));
      expect_that("undo_reply_primary_deleted", slot_of_key(home, key) < 0,
                  $sformatf("%s: offset %0d, the primary of the undone insert stayed at slot %0d", case_name, offset,
                            slot_of_key(home, key)));
      if (settle_timeouts != timeouts) break;
    end
    read_latency_min = NS_CYCLES_200;
    read_latency_max = NS_CYCLES_2000;
    policy_latency_min = 130;
    policy_latency_max = POLICY_BOUND;
    finish_case();
  endtask

  // The same packet to the NAT address, with room in the alias window. It is a first packet under
  // the reply key and holds the alias row while the translated first packet's alias step asks for
  // it, or, at the longer offsets, comes while the alias step holds the row. The alias must take
  // over the plain entry (or be found by the packet), the first packet must leave translated and a
  // later reply must be translated back.
  task automatic case_alias_behind_reply_first_packet();
    logic [31:0] ip, remote;
    logic [15:0] iport, rport;
    int nat, alias_home, first, index_p, index_r, index, runs, timeouts;
    longint start;
    flow_key_t primary, reply;
    start_case("alias_behind_reply_first_packet");
    read_latency_min = 40;
    read_latency_max = 40;
    policy_latency_min = 300;
    policy_latency_max = 300;
    timeouts = settle_timeouts;
    runs = 0;
    for (int offset = 40; offset <= 430; offset += 30) begin
      nat = next_nat_port();
      if (!find_translated(nat, 'hFFFC0, ROW_MEET << 6, ROW_MEET + 5, runs, ip, iport, remote, rport)) break;
      runs++;
      primary = make_desc_key(udp(0, ip, iport, remote, rport));
      reply = alias_key(nat, remote, rport);
      alias_home = home_of(NAT0, 16'(nat), remote, rport, PROTO_UDP);
      first = accepted.size();
      send(udp(0, ip, iport, remote, rport));
      send(udp(1, remote, rport, NAT0, 16'(nat)), offset);
      start = cycle;
      index_r = -1;
      while (index_r < 0 && cycle - start < 20000) begin
        @(posedge clk);
        index_r = accepted_index(reply, first);
      end
      if (index_r >= 0) accepted[index_r].free_order = 1;
      settle();
      index_p = accepted_index(primary, first);
      expect_that("alias_meet_translated", index_p >= 0 && accepted[index_p].verdict.forward &&
                                           accepted[index_p].verdict.nat_op == NAT_REWRITE_SRC &&
                                           accepted[index_p].verdict.nat_ip == NAT0 &&
                                           int'(accepted[index_p].verdict.nat_port) == nat,
                  $sformatf("%s: offset %0d, the first packet left with forward %0d nat %0d %08h:%0d, expected %08h:%0d",
                            case_name, offset, accepted[index_p].verdict.forward, accepted[index_p].verdict.nat_op,
                            accepted[index_p].verdict.nat_ip, accepted[index_p].verdict.nat_port, NAT0, nat));
      expect_that("alias_meet_packet_forwarded", index_r >= 0 && accepted[index_r].verdict.forward &&
                                                 accepted[index_r].verdict.nat_op != NAT_REWRITE_SRC,
                  $sformatf("%s: offset %0d, the packet to the NAT address was not forwarded", case_name, offset));
      expect_that("alias_meet_one_entry", count_key_in_window(alias_home, reply) == 1 &&
                                          slot_of_key(alias_home, reply, ENTRY_ALIAS) >= 0,
                  $sformatf("%s: offset %0d, %0d entries under the reply key, alias at slot %0d", case_name, offset,
                            count_key_in_window(alias_home, reply), slot_of_key(alias_home, reply, ENTRY_ALIAS)));
      send(udp(1, remote, rport, NAT0, 16'(nat)));
      settle();
      index = accepted.size() - 1;
      expect_that("alias_meet_reply_translated", accepted[index].verdict.forward &&
                                                 accepted[index].verdict.nat_op == NAT_REWRITE_DST &&
                                                 accepted[index].verdict.nat_ip == ip &&
                                                 accepted[index].verdict.nat_port == iport,
                  $sformatf("%s: offset %0d, a later reply left with forward %0d nat %0d %08h:%0d", case_name, offset,
                            accepted[index].verdict.forward, accepted[index].verdict.nat_op,
                            accepted[index].verdict.nat_ip, accepted[index].verdict.nat_port));
      if (settle_timeouts != timeouts) break;
    end
    read_latency_min = NS_CYCLES_200;
    read_latency_max = NS_CYCLES_2000;
    policy_latency_min = 130;
    policy_latency_max = POLICY_BOUND;
    finish_case();
  endtask

  // ------------------------------------------------------------------ configuration written behind a packet

  // Three translated first packets from inside port 0 homed in one row, so that each waits for the
  // one before. Once the engine has taken all three, its copy of NAT_ADDR0 or PAIR_INSIDE changes,
  // as after a write with the ports disabled. Every packet must still be translated with the NAT
  // address and inside port of its descriptor, and its alias written under that address.
  task automatic config_behind_packets(string round, logic [31:0] nat_addr0, logic [1:0] pair_inside, int skip);
    logic [31:0] ip [3];
    logic [15:0] port [3];
    logic [31:0] remote;
    logic [15:0] rport;
    flow_key_t primary [3];
    int first, index;
    longint start;
    remote = REMOTE | 32'h0000_3003;
    rport = 16'd5353;
    for (int i = 0; i < 3; i++) begin
      if (!find_flow(INSIDE_NAT, remote, rport, PROTO_UDP, 'hFFFC0, ROW_CONFIG << 6, skip + i, ip[i], port[i])) return;
      primary[i] = make_desc_key(udp(0, ip[i], port[i], remote, rport));
    end
    first = accepted.size();
    for (int i = 0; i < 3; i++) send(udp(0, ip[i], port[i], remote, rport), 12 * i);
    start = cycle;
    while (accepted_index(primary[2], first) < 0 && cycle - start < 2000) @(posedge clk);
    config_flow.nat_addr[0] = nat_addr0;
    config_flow.pair_inside = pair_inside;
    settle();
    config_flow.nat_addr[0] = NAT0;
    config_flow.pair_inside = 2'b00;
    for (int i = 0; i < 3; i++) begin
      int nat;
      index = accepted_index(primary[i], first);
      nat = index >= 0 ? int'(accepted[index].verdict.nat_port) : 0;
      expect_that("config_translated", index >= 0 && accepted[index].verdict.forward &&
                                       accepted[index].verdict.nat_op == NAT_REWRITE_SRC &&
                                       accepted[index].verdict.nat_ip == NAT0,
                  $sformatf("%s: %s round, packet %0d left with forward %0d nat %0d %08h:%0d, expected %08h",
                            case_name, round, i, accepted[index].verdict.forward, accepted[index].verdict.nat_op,
                            accepted[index].verdict.nat_ip, accepted[index].verdict.nat_port, NAT0));
      expect_that("config_alias", index >= 0 &&
                                  slot_of_key(home_of(NAT0, 16'(nat), remote, rport, PROTO_UDP),
                                              alias_key(nat, remote, rport), ENTRY_ALIAS) >= 0,
                  $sformatf("%s: %s round, no alias of packet %0d under %08h:%0d", case_name, round, i, NAT0,
                            nat));
    end
  endtask

  task automatic case_config_behind_packets();
    start_case("config_behind_packets");
    policy_latency_min = 300;
    policy_latency_max = 300;
    config_behind_packets("nat_addr", 32'hC000_0263, 2'b00, 0);
    config_behind_packets("pair_inside", NAT0, 2'b01, 3);
    policy_latency_min = 130;
    policy_latency_max = POLICY_BOUND;
    finish_case();
  endtask

  // ------------------------------------------------------------------ entries of the reserved type

  task automatic case_walk_reserved_slots();
    int row, left;
    int slots [4];
    logic [3:0] bounds [4];
    flow_record_t records [4];
    start_case("walk_reserved_slots");
    config_flow.walk_cycles = 32'd100;
    wait_cycles(2000);
    row = (walk_row + 4) % 16384;
    if (walk_row < 0 || rows_ahead(row) > 16) begin
      check(0, $sformatf("%s: setup, the walk is at row %0d", case_name, walk_row));
      return;
    end
    slots = '{row * 64 + 3, row * 64 + 17, row * 64 + 40, row * 64 + 63};
    bounds = '{4'd0, 4'd2, 4'd5, 4'd15};
    foreach (slots[i]) begin
      flow_record_t r;
      r = '0;
      r.entry_type = ENTRY_RESERVED;
      r.bound = bounds[i];
      r.ip_a = INSIDE_PLAIN | 32'(i + 1);
      r.ip_b = REMOTE | 32'h0000_0303;
      r.port_a = 16'(1000 + i);
      r.port_b = 16'd53;
      r.proto = PROTO_UDP;
      r.last_seen = 16'h1234;
      records[i] = r;
      store_slot(slots[i], r);
      for (int k = 0; k < 8; k++) hs_ref_set_raw_beat(0, slots[i], k, stored_beat(slots[i], k));
      table_slots[slots[i]] = 1;
    end
    wait_walk((row + 1) % 16384, 0);
    wait_cycles(200);
    // the row's bounds may since have been lowered, which the table compare checks
    left = 0;
    foreach (slots[i]) begin
      flow_record_t expected, found;
      found = slot_record(slots[i]);
      expected = '0;
      expected.bound = found.bound;
      if (found !== expected) begin
        $display("  slot %0d (row %0d, %0d) holds %064h", slots[i], row, slots[i] % 64, slot_record(slots[i]));
        left++;
      end
    end
    expect_that("walk_reserved_deleted", left == 0,
                $sformatf("%s: %0d of 4 entries of the reserved type in row %0d not deleted to an empty slot with every field zero but its bound",
                          case_name, left, row));
    config_flow.walk_cycles = 32'd680;
    finish_case();
  endtask

  // ------------------------------------------------------------------ rebuild pass beside packets

  // The channel answers at its usual pace during this rebuild. A rebuild read may go beside an open
  // packet read only on the slice credit, one read every two WALK_CYCLES.
  task automatic case_rebuild_under_load(bit alone);
    localparam int FLOWS = 48;
    logic [31:0] ips [FLOWS];
    logic [15:0] ports [FLOWS];
    int reads_before, beside_before, heavy_reads, light_reads, beside, allowed;
    longint start, heavy_span, light_span;
    start_case("rebuild_under_load");
    for (int i = 0; i < FLOWS; i++) begin
      if (!fresh_flow(-1, 16'd610, ips[i], ports[i])) return;
      send(udp(0, ips[i], ports[i], REMOTE | 32'h0000_7777, 16'd610), i * 12);
    end
    settle();

    // more flows than the recent records hold, so every packet reads the table
    rebuild_fast = 0;
    reset_engine(0, 0);
    reads_before = rebuild_reads;
    beside_before = rebuild_reads_beside;
    start = cycle;
    for (int k = 0; k < 1200; k++) begin
      int f;
      f = k % FLOWS;
      if (k % 2 == 0) send(udp(0, ips[f], ports[f], REMOTE | 32'h0000_7777, 16'd610), k * 14);
      else send(udp(1, REMOTE | 32'h0000_7777, 16'd610, ips[f], ports[f]), k * 14);
    end
    settle(80000);
    heavy_span = cycle - start;
    heavy_reads = rebuild_reads - reads_before;

    // one packet every 300 cycles leaves the channel quiet most of the time
    reads_before = rebuild_reads;
    start = cycle;
    for (int k = 0; k < 60; k++) begin
      int f;
      f = (k * 7) % FLOWS;
      send(udp(2 * (k % 2), ips[f], ports[f], REMOTE | 32'h0000_7777, 16'd610), k * 300);
    end
    settle(80000);
    light_span = cycle - start;
    light_reads = rebuild_reads - reads_before;
    beside = rebuild_reads_beside - beside_before;
    allowed = int'((heavy_span + light_span) / (2 * 680)) + 2;
    $display("  rebuild reads: %0d in %0d cycles of heavy load, %0d in %0d cycles of light load, %0d beside a packet read",
             heavy_reads, heavy_span, light_reads, light_span, beside);
    expect_that("rebuild_beside_packets", beside <= allowed,
                $sformatf("%s: %0d rebuild reads taken while a packet read was open, the slice credit allows %0d",
                          case_name, beside, allowed));
    expect_that("rebuild_progress", heavy_reads >= int'(heavy_span / (2 * 680)) - 2,
                $sformatf("%s: %0d rebuild reads in %0d cycles of heavy load, below the walk's own rate", case_name,
                          heavy_reads, heavy_span));
    expect_that("rebuild_quiet_time", light_reads >= 2 * int'(light_span / (2 * 680)),
                $sformatf("%s: %0d rebuild reads in %0d cycles of light load, the quiet channel was left unused",
                          case_name, light_reads, light_span));
    rebuild_fast = 1;
    if (!alone) wait_for_rebuild();
    finish_case();
  endtask

  // ------------------------------------------------------------------ reserved entries

  // Four slots of a row a few rows ahead of the walk hold entries of the reserved type with a
  // correct beat code. The walk must delete each one, which writes the slot empty with every field
  // zero but its bound.
  task automatic case_walk_reserved_entries();
    int row, slots [4];
    flow_record_t planted [4];
    longint start;
    start_case("walk_reserved_entries");
    config_flow.walk_cycles = 32'd250;
    start = cycle;
    while (walk_row < 0 && cycle - start < 20000) @(posedge clk);
    check(walk_row >= 0, $sformatf("%s: setup, no walk slice seen in 20000 cycles", case_name));
    if (walk_row < 0) return;

    // a row with the four slots empty, at least four rows ahead of the walk
    row = (walk_row + 4) % 16384;
    for (int tries = 0; tries < 64; tries++) begin
      bit free;
      free = 1;
      for (int i = 0; i < 4; i++) if (slot_record(row * 64 + 3 + 19 * i).entry_type != ENTRY_EMPTY) free = 0;
      if (free) break;
      row = (row + 1) % 16384;
    end

    for (int i = 0; i < 4; i++) begin
      slots[i] = row * 64 + 3 + 19 * i;
      planted[i] = '0;
      planted[i].entry_type = ENTRY_RESERVED;
      planted[i].last_seen = 16'(100 * i + 7);
      planted[i].ip_a = INSIDE_PLAIN | 32'(i + 1);
      planted[i].ip_b = REMOTE | 32'h0000_0900;
      planted[i].port_a = 16'(40000 + i);
      planted[i].port_b = 16'd53;
      planted[i].proto = PROTO_UDP;
      planted[i].seq_edge_a = 32'h1234_0000 + 32'(i);
      store_slot(slots[i], planted[i]);
      for (int k = 0; k < 8; k++) hs_ref_set_raw_beat(0, slots[i], k, stored_beat(slots[i], k));
      table_slots[slots[i]] = 1;
    end
    $display("  reserved entries at row %0d slots %0d %0d %0d %0d, walk at row %0d", row, slots[0] % 64,
             slots[1] % 64, slots[2] % 64, slots[3] % 64, walk_row);

    wait_walk((row + 1) % 16384, 0);
    settle();
    for (int i = 0; i < 4; i++) begin
      flow_record_t got, kept;
      got = slot_record(slots[i]);
      kept = '0;
      kept.bound = planted[i].bound;
      expect_that("reserved_deleted", got.entry_type == ENTRY_EMPTY,
             $sformatf("%s: slot %0d still holds entry type %0d after the walk passed its row", case_name,
                       slots[i] % 64, got.entry_type));
      expect_that("reserved_fields_zeroed", got.entry_type != ENTRY_EMPTY || got == kept,
             $sformatf("%s: slot %0d deleted, but a field other than the bound is not zero: %064h, expected %064h",
                       case_name, slots[i] % 64, got, kept));
    end
    finish_case();
  endtask

  // ------------------------------------------------------------------ run

  // +case= names one case or a comma-separated list
  function automatic bit case_wanted(string only, string name);
    int start;
    if (only == "") return 1;
    start = 0;
    for (int i = 0; i <= only.len(); i++)
      if (i == only.len() || only[i] == ",") begin
        if (only.substr(start, i - 1) == name) return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  // first packets refused by their guard are dropped with FLOOD and never reach the policy;
  // an admitted one still does
  task automatic case_guard_refusal();
    logic [31:0] ip;
    logic [15:0] port;
    int first, admitted;
    string key;
    start_case("guard_refusal");
    first = accepted.size();
    guard_refuse = 1;
    for (int i = 0; i < 3; i++) begin
      if (!fresh_flow(-1, 16'd610, ip, port)) return;
      send(udp(0, ip, port, REMOTE | 32'h0000_7777, 16'd610), 30 * i);
    end
    settle();
    guard_refuse = 0;
    for (int i = first; i < accepted.size(); i++) begin
      key = key_text(accepted[i].desc.key);
      expect_that("guard_refused_flood", accepted[i].has_verdict && !accepted[i].verdict.forward &&
                                         accepted[i].verdict.reason == REASON_FLOOD,
                  $sformatf("%s: %s refused by its guard got forward %0d reason %0d, expected a FLOOD drop",
                            case_name, key, accepted[i].verdict.forward, accepted[i].verdict.reason));
      expect_that("guard_refused_no_policy", !policy_requests.exists(key),
                  $sformatf("%s: %s refused by its guard was sent to the policy %0d times", case_name, key,
                            policy_requests.exists(key) ? policy_requests[key] : 0));
    end
    check(accepted.size() - first == 3, $sformatf("%s: setup, %0d of 3 packets accepted", case_name,
                                                  accepted.size() - first));
    if (!fresh_flow(-1, 16'd610, ip, port)) return;
    admitted = accepted.size();
    send(udp(0, ip, port, REMOTE | 32'h0000_7777, 16'd610));
    settle();
    key = key_text(make_desc_key(udp(0, ip, port, REMOTE | 32'h0000_7777, 16'd610)));
    expect_that("guard_admitted_policy", accepted.size() > admitted && accepted[admitted].verdict.forward &&
                                         policy_requests.exists(key) && policy_requests[key] == 1,
                $sformatf("%s: an admitted first packet was not forwarded after one policy request", case_name));
    finish_case();
  endtask

  // ------------------------------------------------------------------ rebuild pass scrub

  // Row 40 is reached by the rebuild pass about 9,000 cycles after the reset on the fast channel,
  // and by the walk from a fresh start only after 200,000. The upsets and the lost primary are made
  // just before the reset, so the walk cannot meet them first. The pass must write back the record
  // with a single error and the empty slot with a double error, empty with bound 15, and must keep
  // the alias whose primary is gone, because it makes no pair checks. The case leaves the rebuild
  // running.
  task automatic case_rebuild_scrub_under_lock();
    localparam int ROW = 40;
    logic [31:0] ip, ip_t, remote_t;
    logic [15:0] port, port_t, rport_t;
    logic [255:0] record_before, alias_before, record_after, empty_after, alias_after;
    bit corrected, uncorrectable, record_bad, empty_bad, alias_bad;
    int nat, record_slot, alias_slot, primary_slot, empty_slot, first;
    longint start;
    start_case("rebuild_scrub_under_lock");
    if (!find_flow(INSIDE_PLAIN, REMOTE | 32'h0000_7777, 16'd630, PROTO_UDP, 'hFFFFF, (ROW << 6) | 32, 0, ip, port))
      return;
    send(udp(0, ip, port, REMOTE | 32'h0000_7777, 16'd630));
    settle();
    nat = next_nat_port();
    if (!find_translated(nat, 'hFFFFF, (ROW << 6) | 40, -1, 0, ip_t, port_t, remote_t, rport_t)) return;
    send(udp(0, ip_t, port_t, remote_t, rport_t));
    settle();
    check(accepted[accepted.size() - 1].verdict.forward && int'(accepted[accepted.size() - 1].verdict.nat_port) == nat,
          $sformatf("%s: setup, the translated flow did not get port %0d", case_name, nat));
    record_slot = slot_of_key((ROW << 6) | 32, make_desc_key(udp(0, ip, port, REMOTE | 32'h0000_7777, 16'd630)));
    alias_slot = slot_of_key((ROW << 6) | 40, alias_key(nat, remote_t, rport_t), ENTRY_ALIAS);
    primary_slot = slot_of_key(home_of(ip_t, port_t, remote_t, rport_t, PROTO_UDP),
                               make_desc_key(udp(0, ip_t, port_t, remote_t, rport_t)));
    empty_slot = (ROW << 6) | 63;
    check(record_slot >= 0 && alias_slot >= 0 && primary_slot >= 0 && slot_record(empty_slot).entry_type == ENTRY_EMPTY,
          $sformatf("%s: setup, record in slot %0d, alias in %0d, primary in %0d, slot %0d not empty", case_name,
                    record_slot, alias_slot, primary_slot, empty_slot));
    if (record_slot < 0 || alias_slot < 0 || primary_slot < 0) return;
    record_before = peek_slot(record_slot, corrected, uncorrectable);
    alias_before = peek_slot(alias_slot, corrected, uncorrectable);

    flip(record_slot, 2, 5);
    flip(empty_slot, 3, 3);
    flip(empty_slot, 3, 9);
    flip(alias_slot, 1, 7);
    for (int k = 0; k < 8; k++) begin
      beats.delete(primary_slot * 8 + k);
      hs_ref_set_raw_beat(0, primary_slot, k, stored_beat(primary_slot, k));
    end
    table_slots[primary_slot] = 1;
    table_slots[alias_slot] = 1;
    table_slots[empty_slot] = 1;
    reset_engine(0, 0);
    void'(peek_slot(record_slot, record_bad, uncorrectable));
    void'(peek_slot(empty_slot, corrected, empty_bad));
    void'(peek_slot(alias_slot, alias_bad, uncorrectable));
    check(record_bad && empty_bad && alias_bad, $sformatf("%s: setup, an upset was gone before the rebuild pass",
                                                          case_name));

    start = cycle;
    while (rebuild_running === 1'b1 && int'(dut.walk.control_q.row) <= ROW && cycle - start < 200000) @(posedge clk);
    wait_cycles(400);
    $display("  rebuild pass left row %0d after %0d cycles", ROW, cycle - start);
    check(rebuild_running === 1'b1 && int'(dut.walk.control_q.row) > ROW,
          $sformatf("%s: setup, the rebuild pass did not leave row %0d while running", case_name, ROW));
    record_after = peek_slot(record_slot, corrected, uncorrectable);
    expect_that("rebuild_scrubbed", !corrected && !uncorrectable && record_after == record_before,
                $sformatf("%s: record in slot %0d not written back after its single error (corrected %0d)", case_name,
                          record_slot, corrected));
    empty_after = peek_slot(empty_slot, corrected, uncorrectable);
    expect_that("rebuild_invalidated", !uncorrectable && empty_after == 256'd15,
                $sformatf("%s: slot %0d not written empty with bound 15 after its double error (uncorrectable %0d)",
                          case_name, empty_slot, uncorrectable));
    alias_after = peek_slot(alias_slot, corrected, uncorrectable);
    expect_that("rebuild_no_pair_check", !corrected && alias_after == alias_before,
                $sformatf("%s: alias in slot %0d without its primary not kept as written (corrected %0d)", case_name,
                          alias_slot, corrected));

    // the flow goes on from its scrubbed record
    first = accepted.size();
    send(udp(1, REMOTE | 32'h0000_7777, 16'd630, ip, port));
    settle();
    check(accepted.size() > first && accepted[first].verdict.forward,
          $sformatf("%s: reply of the scrubbed flow not forwarded", case_name));
    finish_case();
  endtask

  // translated first packets refused a port while the rebuild holds the pool closed count as NAT
  // pool empty; the case leaves the rebuild running, so it runs last
  task automatic case_rebuild_nat_empty_counted();
    logic [31:0] ip;
    logic [15:0] port;
    int first, refused, counted;
    start_case("rebuild_nat_empty_counted");
    reset_engine(0, 0);
    first = accepted.size();
    counted = events_seen[3];
    for (int i = 0; i < 3; i++) begin
      if (!find_flow(INSIDE_NAT | 32'h0000_4000, REMOTE | 32'h0000_5555, 16'd620, PROTO_UDP, 0, 0, i, ip, port)) return;
      send(udp(0, ip, port, REMOTE | 32'h0000_5555, 16'd620), 30 * i);
    end
    settle();
    refused = 0;
    for (int i = first; i < accepted.size(); i++) if (accepted[i].verdict.reason == REASON_NAT_EMPTY) refused++;
    check(refused == 3 && rebuild_running === 1'b1,
          $sformatf("%s: setup, %0d of 3 translated first packets got NAT_EMPTY, rebuild running %0d", case_name,
                    refused, rebuild_running));
    expect_that("rebuild_nat_empty_counted", events_seen[3] - counted == refused,
                $sformatf("%s: NAT pool empty counted %0d times for %0d translated first packets refused during the rebuild",
                          case_name, events_seen[3] - counted, refused));
  endtask

  task automatic run_cases(string only);
    if (case_wanted(only, "line_rate_both_directions")) case_line_rate_both_directions();
    if (case_wanted(only, "two_flows_one_row")) case_two_flows_one_row();
    if (case_wanted(only, "row_fairness_chain")) case_row_fairness_chain();
    if (case_wanted(only, "translated_rows_cross")) case_translated_rows_cross();
    if (case_wanted(only, "alias_no_room")) case_alias_no_room();
    if (case_wanted(only, "uncorrectable")) case_uncorrectable();
    if (case_wanted(only, "recent_record_replaced_in_read")) case_recent_record_replaced_in_read();
    if (case_wanted(only, "walk_give_up_limit")) case_walk_give_up_limit();
    if (case_wanted(only, "walk_bound_insert_race")) case_walk_bound_insert_race();
    if (case_wanted(only, "walk_read_at_give_up")) case_walk_read_at_give_up();
    if (case_wanted(only, "translated_insert_during_walk")) case_translated_insert_during_walk();
    if (case_wanted(only, "reset_flow_nat_rebuild")) case_reset_flow_nat_rebuild();
    if (case_wanted(only, "table_reinit")) case_table_reinit();
    if (case_wanted(only, "chain_after_insert")) case_chain_after_insert();
    if (case_wanted(only, "chain_after_refusal")) case_chain_after_refusal();
    if (case_wanted(only, "chain_after_invalidation")) case_chain_after_invalidation();
    if (case_wanted(only, "context_table_errors")) case_context_table_errors();
    if (case_wanted(only, "lock_ram_errors")) case_lock_ram_errors();
    if (case_wanted(only, "read_issue_change")) case_read_issue_change();
    if (case_wanted(only, "undo_behind_packet_chain")) case_undo_behind_packet_chain();
    if (case_wanted(only, "undo_behind_reply_first_packet")) case_undo_behind_reply_first_packet();
    if (case_wanted(only, "alias_behind_reply_first_packet")) case_alias_behind_reply_first_packet();
    if (case_wanted(only, "config_behind_packets")) case_config_behind_packets();
    if (case_wanted(only, "walk_reserved_slots")) case_walk_reserved_slots();
    if (case_wanted(only, "rebuild_under_load")) case_rebuild_under_load(only != "");
    if (case_wanted(only, "walk_reserved_entries")) case_walk_reserved_entries();
    if (case_wanted(only, "guard_refusal")) case_guard_refusal();
    if (case_wanted(only, "rebuild_scrub_under_lock")) case_rebuild_scrub_under_lock();
    if (case_wanted(only, "rebuild_nat_empty_counted")) case_rebuild_nat_empty_counted();
  endtask
