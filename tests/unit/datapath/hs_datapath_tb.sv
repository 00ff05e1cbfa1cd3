// hs_flow_datapath against the reference model: hits, replies through aliases and first packets in
// every pass, TCP window and acknowledgement edges, restarts, guard, policy and NAT outcomes
`timescale 1ns/1ps
module hs_datapath_tb;
  import hs_pkg::*;
  import hs_unit_pkg::*;

  import "DPI-C" function void dp_ref_init(input int seed, input int pair_inside, input int nat_addr0,
                                           input int nat_addr1);
  import "DPI-C" function int dp_ref_next();
  import "DPI-C" function longint dp_ref_field(input int index);
  import "DPI-C" function int dp_ref_record_beat(input int beat);
  import "DPI-C" function int dp_ref_expected_beat(input int beat);
  import "DPI-C" function int dp_ref_alias_beat(input int beat);
  import "DPI-C" function longint dp_ref_case_count(input int index);
  import "DPI-C" function int dp_ref_surprises();

  // field numbers of hs_datapath_ref.cc
  typedef enum int {
    F_INGRESS, F_IP_A, F_IP_B, F_PORT_A, F_PORT_B, F_PROTO, F_DIR, F_CHANNEL, F_HOME, F_TCP_FLAGS, F_TCP_SEQ,
    F_TCP_ACK, F_TCP_WINDOW, F_TCP_WSCALE, F_L4_LENGTH, F_NAT_KEY, F_NAT_SIDE, F_WSCALE_OK, F_ICMP_REPLY,
    F_HIT, F_ALIAS_HIT, F_NOW, F_FIRST_DONE, F_GUARD_ADMIT, F_POLICY_FULL, F_POLICY_MATCHED, F_POLICY_PERMIT,
    F_POLICY_NAT, F_NAT_PORT_VALID, F_NAT_PORT_EMPTY, F_NAT_PORT_NEW,
    E_WRITE, E_WRITE_OPTIONAL, E_CHECK_RECORD, E_RECORD_MASK_BOUND, E_INSERT, E_NEED_POLICY, E_GUARD_KIND,
    E_CHECK_GUARD_KIND, E_NEED_NAT_PORT, E_CHECK_VERDICT, E_FORWARD, E_REASON, E_NAT_OP, E_NAT_IP, E_NAT_PORT,
    E_CHECK_ALIAS, E_ALIAS_IP_A, E_ALIAS_IP_B, E_ALIAS_PORT_A, E_ALIAS_PORT_B, E_ALIAS_PROTO, E_CASE,
    FIELD_COUNT
  } field_t;

  localparam int LATENCY = 5;
  localparam int TAG_WIDTH = 16;
  localparam logic [31:0] NAT_ADDR0 = 32'hC000_0201;
  localparam logic [31:0] NAT_ADDR1 = 32'hC633_6401;
  localparam int CASES = 13;
  localparam int CASE_OTHER_PAIR = 12;
  localparam int CASE_DIRECTED = CASES;
  localparam string CASE_NAMES [CASES + 1] = '{"hit", "reply through alias", "first packet, guard and policy asked",
                                               "TCP without a flow", "guard refused", "policy full", "policy deny",
                                               "insert", "NAT port asked", "translated insert", "NAT pool empty",
                                               "stale alias", "hit or reply on the other pair", "directed"};

  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  descriptor_t desc;
  flow_record_t record;
  logic hit, alias_hit;
  alias_record_t alias_entry;
  logic [15:0] now;
  logic first_done, guard_admit, policy_full, policy_matched, policy_permit, policy_nat;
  logic nat_port_valid, nat_port_empty;
  logic [15:0] nat_port_new;
  logic [1:0] pair_inside;

  // NAT_ADDR0/1 and PAIR_INSIDE as the ports saw them, into each descriptor
  function automatic void seen_by_port(ref descriptor_t d);
    d.nat_addr = {NAT_ADDR1, NAT_ADDR0};
    d.flags.inside_port = d.ingress[0] == pair_inside[d.ingress[1]];
  endfunction

  logic out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  flow_record_t new_record;
  logic write_record, insert, need_policy, need_nat_port;
  logic [1:0] guard_kind;
  flow_key_t alias_key;
  logic forward;
  reason_t reason;
  nat_op_t nat_op;
  logic [31:0] nat_ip;
  logic [15:0] nat_port;

  hs_flow_datapath #(.TAG_WIDTH(TAG_WIDTH)) dut (.*);

  typedef struct {
    longint field [FIELD_COUNT + 1];  // the tag last
    flow_record_t expected;
    longint due;
  } expectation_t;

  expectation_t waiting [$];
  longint cycle = 0;
  int extra_writes = 0;
  int hit_reasons [16];
  bit directed_active = 0;
  expectation_t directed_item;
  int directed_count = 0;
  int compared = 0;

  always begin
    #5.555 clk = 0;
    #5.555;
    sample();
    clk = 1;
  end

  function automatic void compare(expectation_t item);
    string what;
    flow_record_t expected;
    flow_record_t got;
    what = $sformatf("item %0d [%s] flags %02h seq %08h ack %08h window %0d length %0d dir %0d", item.field[FIELD_COUNT],
                     CASE_NAMES[item.field[E_CASE]], item.field[F_TCP_FLAGS], item.field[F_TCP_SEQ],
                     item.field[F_TCP_ACK], item.field[F_TCP_WINDOW], item.field[F_L4_LENGTH], item.field[F_DIR]);
    compared++;
    if (item.field[E_CASE] <= 1 || item.field[E_CASE] == CASE_OTHER_PAIR) hit_reasons[item.field[E_REASON]]++;

    if (item.field[E_CHECK_VERDICT]) begin
      check_value(forward, item.field[E_FORWARD], {what, ": forward"});
      check_value(reason, planted("datapath_reason") && item.field[E_REASON] == 5 ? 0 : item.field[E_REASON],
                  {what, ": reason"});
      if (item.field[E_FORWARD]) begin
        check_value(nat_op, item.field[E_NAT_OP], {what, ": nat_op"});
        if (item.field[E_NAT_OP] != 0) begin
          check_value(nat_ip, item.field[E_NAT_IP], {what, ": nat_ip"});
          check_value(nat_port, item.field[E_NAT_PORT], {what, ": nat_port"});
        end
      end
    end
    check_value(insert, item.field[E_INSERT], {what, ": insert"});
    check_value(need_policy, item.field[E_NEED_POLICY], {what, ": need_policy"});
    if (item.field[E_CHECK_GUARD_KIND])
      check_value(guard_kind, item.field[E_GUARD_KIND] ^ (planted("datapath_kind") ? 1 : 0), {what, ": guard_kind"});
    check_value(need_nat_port, item.field[E_NEED_NAT_PORT] ^ (planted("datapath_nat") ? 1 : 0),
                {what, ": need_nat_port"});

    if (item.field[E_WRITE_OPTIONAL] && write_record === 1) extra_writes++;
    else check_value(write_record, item.field[E_WRITE], {what, ": write_record"});

    if (item.field[E_CHECK_RECORD] && (write_record === 1 || item.field[E_WRITE])) begin
      expected = item.expected;
      got = new_record;
      if (planted("datapath_record") && item.field[E_CASE] == 0) expected.last_seen ^= 16'h0001;
      if (item.field[E_RECORD_MASK_BOUND]) begin
        expected.bound = '0;
        got.bound = '0;
      end
      for (int beat = 0; beat < 8; beat++)
        check_value(got[32 * beat +: 32], expected[32 * beat +: 32],
                    $sformatf("%s: new record beat %0d (record in %h)", what, beat, item.expected));
    end

    if (item.field[E_CHECK_ALIAS]) begin
      check_value(alias_key.ip_a, item.field[E_ALIAS_IP_A] + (planted("datapath_alias") ? 1 : 0),
                  {what, ": alias key ip_a"});
      check_value(alias_key.ip_b, item.field[E_ALIAS_IP_B], {what, ": alias key ip_b"});
      check_value(alias_key.port_a, item.field[E_ALIAS_PORT_A], {what, ": alias key port_a"});
      check_value(alias_key.port_b, item.field[E_ALIAS_PORT_B], {what, ": alias key port_b"});
      check_value(alias_key.proto, item.field[E_ALIAS_PROTO], {what, ": alias key proto"});
    end
  endfunction

  // outputs due this cycle, checked just before the edge
  function automatic void sample();
    bit due;
    cycle++;
    if (!rst_n) return;
    due = waiting.size() != 0 && waiting[0].due == cycle;
    check(out_valid === due, $sformatf("out_valid %b at cycle %0d, expected %b", out_valid, cycle, due));
    if (due) begin
      expectation_t item;
      logic [TAG_WIDTH-1:0] tag;
      item = waiting.pop_front();
      tag = item.field[FIELD_COUNT][TAG_WIDTH-1:0];
      check_value(out_tag, tag, "out_tag");
      if (out_valid === 1) compare(item);
    end
    if (in_valid && directed_active) begin
      directed_item.field[FIELD_COUNT] = in_tag;
      directed_item.due = cycle + LATENCY + (planted("datapath_latency") ? 1 : 0);
      waiting.push_back(directed_item);
    end else if (in_valid) begin
      expectation_t item;
      for (int f = 0; f < FIELD_COUNT; f++) item.field[f] = dp_ref_field(f);
      item.field[FIELD_COUNT] = in_tag;
      for (int beat = 0; beat < 8; beat++) item.expected[32 * beat +: 32] = dp_ref_expected_beat(beat);
      item.due = cycle + LATENCY + (planted("datapath_latency") ? 1 : 0);
      waiting.push_back(item);
    end
  endfunction

  // the current model item onto the inputs
  function automatic void drive();
    desc = '0;
    desc.ingress = port_t'(dp_ref_field(F_INGRESS));
    desc.seq = 8'(in_tag);
    desc.key.ip_a = 32'(dp_ref_field(F_IP_A));
    desc.key.ip_b = 32'(dp_ref_field(F_IP_B));
    desc.key.port_a = 16'(dp_ref_field(F_PORT_A));
    desc.key.port_b = 16'(dp_ref_field(F_PORT_B));
    desc.key.proto = 8'(dp_ref_field(F_PROTO));
    desc.dir = 1'(dp_ref_field(F_DIR));
    desc.channel = 1'(dp_ref_field(F_CHANNEL));
    desc.home = slot_t'(dp_ref_field(F_HOME));
    desc.tcp_flags = 8'(dp_ref_field(F_TCP_FLAGS));
    desc.tcp_seq = 32'(dp_ref_field(F_TCP_SEQ));
    desc.tcp_ack = 32'(dp_ref_field(F_TCP_ACK));
    desc.tcp_window = 16'(dp_ref_field(F_TCP_WINDOW));
    desc.tcp_wscale = 4'(dp_ref_field(F_TCP_WSCALE));
    desc.l4_length = 16'(dp_ref_field(F_L4_LENGTH));
    desc.flags.nat_key = 1'(dp_ref_field(F_NAT_KEY));
    desc.flags.nat_side = 1'(dp_ref_field(F_NAT_SIDE));
    desc.flags.wscale_ok = 1'(dp_ref_field(F_WSCALE_OK));
    desc.flags.icmp_reply = 1'(dp_ref_field(F_ICMP_REPLY));
    seen_by_port(desc);
    for (int beat = 0; beat < 8; beat++) record[32 * beat +: 32] = dp_ref_record_beat(beat);
    for (int beat = 0; beat < 8; beat++) alias_entry[32 * beat +: 32] = dp_ref_alias_beat(beat);
    hit = 1'(dp_ref_field(F_HIT));
    alias_hit = 1'(dp_ref_field(F_ALIAS_HIT));
    now = 16'(dp_ref_field(F_NOW));
    first_done = 1'(dp_ref_field(F_FIRST_DONE));
    guard_admit = 1'(dp_ref_field(F_GUARD_ADMIT));
    policy_full = 1'(dp_ref_field(F_POLICY_FULL));
    policy_matched = 1'(dp_ref_field(F_POLICY_MATCHED));
    policy_permit = 1'(dp_ref_field(F_POLICY_PERMIT));
    policy_nat = 1'(dp_ref_field(F_POLICY_NAT));
    nat_port_valid = 1'(dp_ref_field(F_NAT_PORT_VALID));
    nat_port_empty = 1'(dp_ref_field(F_NAT_PORT_EMPTY));
    nat_port_new = 16'(dp_ref_field(F_NAT_PORT_NEW));
  endfunction

  // A hit on a TCP record, with the outcome worked out by hand from the TCP rules
  task automatic directed(string name, flow_record_t entry, logic dir, logic [7:0] flags, logic [31:0] seq,
                          logic [31:0] ack, logic [15:0] length, logic [15:0] window, logic forward_expected,
                          reason_t reason_expected, flow_record_t after, logic [3:0] wscale = 4'd0,
                          logic wscale_ok = 0);
    @(posedge clk) #0.1;
    desc = '0;
    desc.ingress = entry.ingress ^ dir;
    desc.key = {entry.ip_a, entry.ip_b, entry.port_a, entry.port_b, entry.proto};
    desc.dir = dir;
    desc.tcp_flags = flags;
    desc.tcp_seq = seq;
    desc.tcp_ack = ack;
    desc.l4_length = length;
    desc.tcp_window = window;
    desc.tcp_wscale = wscale;
    desc.flags.wscale_ok = wscale_ok;
    seen_by_port(desc);
    record = entry;
    alias_entry = '0;
    hit = 1;
    alias_hit = 0;
    now = 16'd777;
    {first_done, guard_admit, policy_full, policy_matched, policy_permit, policy_nat, nat_port_valid,
     nat_port_empty, nat_port_new} = '0;
    foreach (directed_item.field[f]) directed_item.field[f] = 0;
    directed_item.field[E_CHECK_VERDICT] = 1;
    directed_item.field[E_FORWARD] = forward_expected;
    directed_item.field[E_REASON] = reason_expected;
    directed_item.field[E_CHECK_RECORD] = 1;
    directed_item.field[E_WRITE] = after != entry;
    directed_item.field[F_TCP_FLAGS] = flags;
    directed_item.field[F_TCP_SEQ] = seq;
    directed_item.field[F_TCP_ACK] = ack;
    directed_item.field[F_L4_LENGTH] = length;
    directed_item.field[F_TCP_WINDOW] = window;
    directed_item.field[F_DIR] = dir;
    directed_item.field[E_CASE] = CASE_DIRECTED;
    directed_item.expected = after;
    if (planted("datapath_directed") && directed_count == 2) directed_item.expected.seq_edge_a += 1;
    directed_active = 1;
    in_valid = 1;
    in_tag = TAG_WIDTH'(16'hF000 + directed_count);
    directed_count++;
    @(posedge clk) #0.1;
    in_valid = 0;
    directed_active = 0;
    repeat (LATENCY + 1) @(posedge clk);
    if (shown < 40 && failed != 0 && directed_count == 1) $display("first directed case failed: %s", name);
  endtask

  function automatic flow_record_t tcp_record(side_state_t state_a, side_state_t state_b, logic [31:0] edge_a,
                                              logic [31:0] edge_b, logic [15:0] window_a, logic [15:0] window_b,
                                              logic [3:0] scale_a, logic [3:0] scale_b);
    flow_record_t r;
    r = '0;
    r.entry_type = ENTRY_FLOW;
    r.bound = 4'd3;
    r.ip_a = 32'h0A00_0001;
    r.ip_b = 32'hCB00_7109;
    r.port_a = 16'd40000;
    r.port_b = 16'd443;
    r.proto = PROTO_TCP;
    r.ingress = 2'd0;
    r.last_seen = 16'd100;
    r.state_a = state_a;
    r.state_b = state_b;
    r.seq_edge_a = edge_a;
    r.seq_edge_b = edge_b;
    r.window_a = window_a;
    r.window_b = window_b;
    r.scale_a = scale_a;
    r.scale_b = scale_b;
    return r;
  endfunction

  localparam logic [7:0] ACK = 8'h10, SYN = 8'h02, FIN = 8'h01, RST = 8'h04, PSH = 8'h08;

  task automatic directed_cases();
    flow_record_t base, after;
    bit refused;

    // both established; a sends against Wb = 300 << 1 = 600, b against Wa = 100 << 2 = 400
    base = tcp_record(SIDE_EST, SIDE_EST, 32'd1000, 32'd5000, 16'd100, 16'd300, 4'd2, 4'd1);

    after = base; after.last_seen = 777; after.window_a = 16'd50;
    directed("start at -Wy", base, 0, ACK, 32'd400, 32'd5000, 16'd0, 16'd50, 1, REASON_FORWARD, after);
    directed("start one below -Wy", base, 0, ACK, 32'd399, 32'd5000, 16'd0, 16'd50, 0, REASON_TCP_CHECK, base);
    after = base; after.last_seen = 777; after.window_a = 16'd60; after.seq_edge_a = 32'd1600;
    directed("end at +Wy", base, 0, ACK | PSH, 32'd1000, 32'd5000, 16'd600, 16'd60, 1, REASON_FORWARD, after);
    directed("end one past +Wy", base, 0, ACK, 32'd1000, 32'd5000, 16'd601, 16'd60, 0, REASON_TCP_CHECK, base);
    after = base; after.last_seen = 777; after.window_a = 16'd60; after.seq_edge_a = 32'd1001;
    after.state_a = SIDE_FIN;
    directed("FIN counts one at +1", base, 0, ACK | FIN, 32'd1000, 32'd5000, 16'd0, 16'd60, 1, REASON_FORWARD, after);
    after = base; after.last_seen = 777; after.window_a = 16'd60;
    directed("ACK equal to b's edge", base, 0, ACK, 32'd1000, 32'd5000, 16'd0, 16'd60, 1, REASON_FORWARD, after);
    directed("ACK one past b's edge", base, 0, ACK, 32'd1000, 32'd5001, 16'd0, 16'd60, 0, REASON_TCP_CHECK, base);
    directed("ACK 2^31 ahead reads as behind", base, 0, ACK, 32'd1000, 32'd5000 + 32'h8000_0000, 16'd0, 16'd60, 1,
             REASON_FORWARD, after);
    directed("ACK 2^31 - 1 ahead", base, 0, ACK, 32'd1000, 32'd5000 + 32'h7FFF_FFFF, 16'd0, 16'd60, 0,
             REASON_TCP_CHECK, base);
    after = base; after.last_seen = 777; after.window_b = 16'd7;
    directed("b starts at -Wa", base, 1, ACK, 32'd4600, 32'd1000, 16'd0, 16'd7, 1, REASON_FORWARD, after);
    directed("b starts one below -Wa", base, 1, ACK, 32'd4599, 32'd1000, 16'd0, 16'd7, 0, REASON_TCP_CHECK, base);
    after.seq_edge_b = 32'd5400;
    directed("b ends at +Wa", base, 1, ACK, 32'd5000, 32'd1000, 16'd400, 16'd7, 1, REASON_FORWARD, after);
    directed("b ends one past +Wa", base, 1, ACK, 32'd5000, 32'd1000, 16'd401, 16'd7, 0, REASON_TCP_CHECK, base);

    // scale 15 reads as 0: Wb = 300
    base = tcp_record(SIDE_EST, SIDE_EST, 32'd1000, 32'd5000, 16'd100, 16'd300, 4'd15, 4'd15);
    after = base; after.last_seen = 777; after.window_a = 16'd1;
    directed("scale 15 as 0, start at -300", base, 0, ACK, 32'd700, 32'd5000, 16'd0, 16'd1, 1, REASON_FORWARD, after);
    directed("scale 15 as 0, start at -301", base, 0, ACK, 32'd699, 32'd5000, 16'd0, 16'd1, 0, REASON_TCP_CHECK, base);

    // a zero window reads as 1
    base = tcp_record(SIDE_EST, SIDE_EST, 32'd1000, 32'd5000, 16'd100, 16'd0, 4'd2, 4'd3);
    after = base; after.last_seen = 777; after.window_a = 16'd9;
    directed("zero window, start at -1", base, 0, ACK, 32'd999, 32'd5000, 16'd0, 16'd9, 1, REASON_FORWARD, after);
    directed("zero window, start at -2", base, 0, ACK, 32'd998, 32'd5000, 16'd0, 16'd9, 0, REASON_TCP_CHECK, base);
    after.seq_edge_a = 32'd1001;
    directed("zero window, end at +1", base, 0, ACK, 32'd1000, 32'd5000, 16'd1, 16'd9, 1, REASON_FORWARD, after);
    directed("zero window, end at +2", base, 0, ACK, 32'd1000, 32'd5000, 16'd2, 16'd9, 0, REASON_TCP_CHECK, base);

    // sequence wrap and the largest scale
    base = tcp_record(SIDE_EST, SIDE_EST, 32'hFFFF_FF00, 32'd5000, 16'd100, 16'hFFFF, 4'd2, 4'd14);
    after = base; after.last_seen = 777; after.window_a = 16'd5; after.seq_edge_a = 32'h0000_0110;
    directed("edge wraps through zero", base, 0, ACK, 32'h0000_0010, 32'd5000, 16'h100, 16'd5, 1, REASON_FORWARD, after);
    after = base; after.last_seen = 777; after.window_a = 16'd5; after.seq_edge_a = 32'hFFFF_FF00 + 32'h3FFF_C000;
    directed("end at +Wy with scale 14", base, 0, ACK, 32'hFFFF_FF00 + 32'h3FFF_C000 - 32'd1000, 32'd5000,
             16'd1000, 16'd5, 1, REASON_FORWARD, after);
    directed("end past +Wy with scale 14", base, 0, ACK, 32'hFFFF_FF00 + 32'h3FFF_C000 - 32'd999, 32'd5000,
             16'd1000, 16'd5, 0, REASON_TCP_CHECK, base);

    // handshake: SYN+ACK from b acknowledging a's edge
    base = tcp_record(SIDE_SYN, SIDE_NONE, 32'd1001, 32'd0, 16'd200, 16'd0, 4'd3, 4'd15);
    after = base; after.last_seen = 777; after.state_a = SIDE_EST; after.state_b = SIDE_SYN;
    after.seq_edge_b = 32'd9001; after.window_b = 16'd4000; after.scale_b = 4'd5;
    directed("SYN+ACK with scales", base, 1, SYN | ACK, 32'd9000, 32'd1001, 16'd0, 16'd4000, 1, REASON_FORWARD, after,
             4'd5, 1);
    after.scale_a = 4'd15; after.scale_b = 4'd15;
    directed("SYN+ACK without a scale", base, 1, SYN | ACK, 32'd9000, 32'd1001, 16'd0, 16'd4000, 1, REASON_FORWARD,
             after, 4'd5, 0);
    directed("SYN+ACK with a wrong ACK", base, 1, SYN | ACK, 32'd9000, 32'd1002, 16'd0, 16'd4000, 0,
             REASON_TCP_CHECK, base, 4'd5, 1);
    directed("retransmitted SYN", base, 0, SYN, 32'd1000, 32'd0, 16'd0, 16'd200, 1, REASON_FORWARD, base, 4'd3, 1);
    directed("SYN at another edge", base, 0, SYN, 32'd1005, 32'd0, 16'd0, 16'd200, 0, REASON_TCP_CHECK, base, 4'd3, 1);

    // ACK of a's SYN moves a from SYN to EST, an ACK of a FIN from FIN to FIN_ACKED
    base = tcp_record(SIDE_SYN, SIDE_SYN, 32'd1001, 32'd9001, 16'd200, 16'd4000, 4'd15, 4'd15);
    after = base; after.last_seen = 777; after.state_b = SIDE_EST; after.window_a = 16'd210;
    directed("ACK moves b from SYN to EST", base, 0, ACK, 32'd1001, 32'd9001, 16'd0, 16'd210, 1, REASON_FORWARD, after);
    base = tcp_record(SIDE_FIN, SIDE_EST, 32'd2001, 32'd9001, 16'd200, 16'd4000, 4'd15, 4'd15);
    after = base; after.last_seen = 777; after.state_a = SIDE_FIN_ACKED; after.window_b = 16'd10;
    directed("ACK of a's FIN", base, 1, ACK, 32'd9001, 32'd2001, 16'd0, 16'd10, 1, REASON_FORWARD, after);
    after = base; after.last_seen = 777; after.window_b = 16'd10;
    directed("ACK short of a's FIN", base, 1, ACK, 32'd9001, 32'd2000, 16'd0, 16'd10, 1, REASON_FORWARD, after);

    // RST, and restarts after close
    base = tcp_record(SIDE_EST, SIDE_EST, 32'd1000, 32'd5000, 16'd100, 16'd300, 4'd2, 4'd1);
    after = base; after.last_seen = 777; after.state_b = SIDE_RST; after.window_b = 16'd0;
    directed("RST from b", base, 1, RST, 32'd5000, 32'd0, 16'd0, 16'd0, 1, REASON_FORWARD, after);
    directed("SYN on an established flow", base, 0, SYN, 32'd1000, 32'd0, 16'd0, 16'd100, 0, REASON_TCP_CHECK, base);
    base = tcp_record(SIDE_FIN_ACKED, SIDE_FIN_ACKED, 32'd1000, 32'd5000, 16'd100, 16'd300, 4'd2, 4'd1);
    after = base; after.last_seen = 777; after.state_a = SIDE_SYN; after.state_b = SIDE_NONE;
    after.seq_edge_a = 32'd70001; after.window_a = 16'd512; after.scale_a = 4'd15;
    after.seq_edge_b = 32'd0; after.window_b = 16'd0; after.scale_b = 4'd15;
    directed("restart after both FIN_ACKED", base, 0, SYN, 32'd70000, 32'd0, 16'd0, 16'd512, 1, REASON_FORWARD, after);

    // b refuses a's SYN with RST+ACK while still NONE: only b's state and last_seen move
    refused = planted("datapath_refusal");
    base = tcp_record(SIDE_SYN, SIDE_NONE, 32'd1001, 32'd0, 16'd200, 16'd0, 4'd3, 4'd15);
    after = base; after.last_seen = 777; after.state_b = SIDE_RST;
    directed("RST+ACK at a's edge", base, 1, RST | ACK, 32'd0, 32'd1001, 16'd0, 16'd0, !refused,
             refused ? REASON_TCP_CHECK : REASON_FORWARD, refused ? base : after);
    directed("RST+ACK one past a's edge", base, 1, RST | ACK, 32'd0, 32'd1002, 16'd0, 16'd0, refused,
             refused ? REASON_FORWARD : REASON_TCP_CHECK, refused ? after : base);
    directed("RST without ACK from the NONE side", base, 1, RST, 32'd0, 32'd1001, 16'd0, 16'd0, refused,
             refused ? REASON_FORWARD : REASON_TCP_CHECK, refused ? after : base);
  endtask

  initial begin
    int seed;
    int items;
    int idle;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("items=%d", items)) items = 60000;
    void'($urandom(seed));
    idle = 0;
    pair_inside = 2'($urandom_range(0, 3));
    dp_ref_init(seed, pair_inside, NAT_ADDR0, NAT_ADDR1);
    desc = '0;
    record = '0;
    alias_entry = '0;
    {hit, alias_hit, now, first_done, guard_admit, policy_full, policy_matched, policy_permit, policy_nat,
     nat_port_valid, nat_port_empty, nat_port_new} = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1;
    directed_cases();

    // four cycles apart, the closest the datapath takes, with random gaps
    for (int n = 0; n < items; n++) begin
      @(posedge clk) #0.1;
      if (idle != 0 || $urandom_range(0, 3) == 0) begin
        in_valid = 0;
        if (idle != 0) idle--;
        n--;
        continue;
      end
      void'(dp_ref_next());
      in_valid = 1;
      in_tag = TAG_WIDTH'(n);
      drive();
      idle = planted("datapath_spacing") ? 2 : 3;
    end
    @(posedge clk) #0.1 in_valid = 0;
    repeat (LATENCY + 3) @(posedge clk);
    check(waiting.size() == 0, "results still missing at the end");

    $display("%-40s %0d", "directed", directed_count);
    $display("hits and replies by reason: forward %0d, TCP_CHECK %0d, NAT_STALE %0d", hit_reasons[0], hit_reasons[5],
             hit_reasons[8]);
    for (int c = 0; c < CASES; c++) $display("%-40s %0d", CASE_NAMES[c], dp_ref_case_count(c));
    $display("%0d results compared, %0d writes of an unchanged record, %0d generator packets the model took otherwise",
             compared, extra_writes, dp_ref_surprises());
    finish();
  end

  initial begin
    #100ms time_out("hs_datapath_tb");
  end

endmodule
