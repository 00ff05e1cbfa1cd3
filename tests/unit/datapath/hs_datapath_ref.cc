// Packets for the flow datapath with the reference model's outcome for each pass
#include <cstdint>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "hs_ref.h"

using namespace hs_ref;

namespace {

// field numbers shared with hs_datapath_tb.sv
enum Field : int {
  f_ingress, f_ip_a, f_ip_b, f_port_a, f_port_b, f_proto, f_dir, f_channel, f_home, f_tcp_flags, f_tcp_seq,
  f_tcp_ack, f_tcp_window, f_tcp_wscale, f_l4_length, f_nat_key, f_nat_side, f_wscale_ok, f_icmp_reply,
  f_hit, f_alias_hit, f_now, f_first_done, f_guard_admit, f_policy_full, f_policy_matched, f_policy_permit,
  f_policy_nat, f_nat_port_valid, f_nat_port_empty, f_nat_port_new,
  // expectations
  e_write, e_write_optional, e_check_record, e_record_mask_bound, e_insert, e_need_policy, e_guard_kind,
  e_check_guard_kind, e_need_nat_port, e_check_verdict, e_forward, e_reason, e_nat_op, e_nat_ip, e_nat_port,
  e_check_alias, e_alias_ip_a, e_alias_ip_b, e_alias_port_a, e_alias_port_b, e_alias_proto, e_case,
  field_count
};

// what the item exercises, for the coverage summary
enum Case : int {
  case_hit, case_alias, case_first_probe, case_no_flow, case_flood, case_policy_full, case_policy_deny,
  case_insert, case_nat_request, case_nat_insert, case_nat_empty, case_nat_stale, case_other_pair, case_count
};

struct Item {
  std::array<int64_t, field_count> value{};
  Beats record{};
  Beats alias{};
  Beats expected{};
};

struct Flow {
  uint8_t proto = proto_udp;
  uint32_t client_ip = 0, server_ip = 0;
  uint16_t client_port = 0, server_port = 0;
  int client_ingress = 0;
  bool translated = false;
  uint16_t nat_port = 0;
  int channel = 0;
  uint32_t slot = 0;
  uint32_t alias_slot = 0;
  uint32_t isn[2] = {0, 0};
};

std::unique_ptr<Model> model;
Config config;
std::mt19937_64 rng;
std::vector<Flow> flows;
std::deque<Item> items;
Item current;
uint16_t now = 1;
int next_nat_index[2] = {0, 0};
uint32_t next_host = 1;
int64_t case_counts[case_count] = {};
int model_surprises = 0;

uint32_t pick(uint32_t low, uint32_t high) { return static_cast<uint32_t>(low + rng() % (uint64_t(high) - low + 1)); }
bool chance(int percent) { return static_cast<int>(rng() % 100) < percent; }

int inside_port(int pair) { return 2 * pair + ((config.pair_inside >> pair) & 1); }

Placement placement_of(const FlowKey& key) {
  return place_key(key, toeplitz_hash(config.hash_key, key), config.nat_addr);
}

// descriptor fields of a packet as the port would send them
void fill_descriptor(Item& item, const Packet& packet) {
  Canonical canonical = canonical_key(packet.src_ip, packet.dst_ip, packet.src_port, packet.dst_port, packet.proto);
  Placement placement = placement_of(canonical.key);
  auto& v = item.value;
  v[f_ingress] = packet.ingress;
  v[f_ip_a] = canonical.key.ip_a;
  v[f_ip_b] = canonical.key.ip_b;
  v[f_port_a] = canonical.key.port_a;
  v[f_port_b] = canonical.key.port_b;
  v[f_proto] = canonical.key.proto;
  v[f_dir] = canonical.dir;
  v[f_channel] = placement.channel;
  v[f_home] = placement.home;
  v[f_tcp_flags] = packet.tcp_flags;
  v[f_tcp_seq] = packet.tcp_seq;
  v[f_tcp_ack] = packet.tcp_ack;
  v[f_tcp_window] = packet.tcp_window;
  v[f_tcp_wscale] = packet.tcp_wscale;
  v[f_l4_length] = packet.l4_length;
  v[f_nat_key] = placement.nat_key;
  v[f_nat_side] = placement.nat_side;
  v[f_wscale_ok] = packet.wscale_ok;
  v[f_icmp_reply] = packet.proto == proto_icmp && packet.icmp_type == icmp_echo_reply;
  v[f_now] = now;
}

void expect_verdict(Item& item, const Verdict& verdict) {
  auto& v = item.value;
  v[e_check_verdict] = 1;
  v[e_forward] = verdict.forward;
  v[e_reason] = static_cast<int>(verdict.reason);
  v[e_nat_op] = static_cast<int>(verdict.nat_op);
  v[e_nat_ip] = verdict.nat_ip;
  v[e_nat_port] = verdict.nat_port;
}

void expect_drop(Item& item, Reason reason) {
  Verdict verdict;
  verdict.forward = false;
  verdict.reason = reason;
  expect_verdict(item, verdict);
}

// TCP packet of an existing flow, aimed at the edges of the sender's window check
Packet tcp_packet(const Flow& flow, const FlowRecord& record, bool from_client) {
  Packet packet;
  packet.proto = proto_tcp;
  Canonical canonical = canonical_key(flow.client_ip, flow.server_ip, flow.client_port, flow.server_port, proto_tcp);
  bool client_b = canonical.dir;
  bool sender_b = from_client ? client_b : !client_b;
  uint32_t edge_x = sender_b ? record.seq_edge_b : record.seq_edge_a;
  uint32_t edge_y = sender_b ? record.seq_edge_a : record.seq_edge_b;
  uint8_t state_x = sender_b ? record.state_b : record.state_a;
  uint8_t state_y = sender_b ? record.state_a : record.state_b;
  uint16_t window_y = sender_b ? record.window_a : record.window_b;
  uint8_t scale_y = sender_b ? record.scale_a : record.scale_b;
  uint64_t wy = static_cast<uint64_t>(window_y) << (scale_y == scale_none ? 0 : scale_y);
  if (wy == 0) wy = 1;

  packet.tcp_window = static_cast<uint16_t>(chance(5) ? 0 : pick(0, 65535));
  packet.l4_length = static_cast<uint16_t>(chance(30) ? 0 : pick(1, 1460));
  packet.tcp_seq = edge_x;
  packet.tcp_ack = edge_y;
  packet.tcp_flags = tcp_ack;

  // handshake reply, or a restart after close
  bool closed = (state_x == static_cast<uint8_t>(Side::rst) || state_y == static_cast<uint8_t>(Side::rst)) ||
                (state_x == static_cast<uint8_t>(Side::fin_acked) && state_y == static_cast<uint8_t>(Side::fin_acked));
  if (state_x == static_cast<uint8_t>(Side::none) && state_y == static_cast<uint8_t>(Side::syn) && chance(80)) {
    packet.tcp_flags = tcp_syn | tcp_ack;
    packet.tcp_seq = static_cast<uint32_t>(rng());
    packet.l4_length = 0;
    packet.wscale_ok = chance(70);
    packet.tcp_wscale = static_cast<uint8_t>(pick(0, 14));
    if (chance(15)) packet.tcp_ack = edge_y + (chance(50) ? 1 : static_cast<uint32_t>(-1));
    return packet;
  }
  if (closed && chance(60)) {
    packet.tcp_flags = tcp_syn;
    packet.tcp_seq = static_cast<uint32_t>(rng());
    packet.l4_length = 0;
    packet.wscale_ok = chance(70);
    packet.tcp_wscale = static_cast<uint8_t>(pick(0, 14));
    return packet;
  }

  // sequence: in order, at the window edges, or far away
  int choice = static_cast<int>(pick(0, 11));
  uint32_t length = packet.l4_length;
  switch (choice) {
    case 0: packet.tcp_seq = edge_x - static_cast<uint32_t>(wy); break;
    case 1: packet.tcp_seq = edge_x - static_cast<uint32_t>(wy) - 1; break;
    case 2:
    case 3: {
      // end exactly at the window edge, or one past it
      uint32_t end_offset = static_cast<uint32_t>(wy) + (choice == 3 ? 1 : 0);
      length = std::min<uint32_t>(end_offset, 1460);
      packet.l4_length = static_cast<uint16_t>(length);
      packet.tcp_seq = edge_x + end_offset - length;
      break;
    }
    case 4: packet.tcp_seq = edge_x + 0x80000000u; break;
    case 5: packet.tcp_seq = edge_x + 0x7FFFFFFFu - length; break;
    case 6: packet.tcp_seq = edge_x - pick(1, 3000); break;
    default: break;
  }
  switch (pick(0, 9)) {
    case 0: packet.tcp_ack = edge_y + 1; break;
    case 1: packet.tcp_ack = edge_y - pick(1, 100000); break;
    case 2: packet.tcp_ack = edge_y + 0x80000000u; break;
    default: break;
  }
  switch (pick(0, 19)) {
    case 0: case 1: packet.tcp_flags = tcp_fin | tcp_ack; break;
    case 2: packet.tcp_flags = tcp_rst; break;
    case 3: packet.tcp_flags = tcp_rst | tcp_ack; break;
    case 4: packet.tcp_flags = tcp_syn; packet.tcp_seq = flow.isn[from_client ? 0 : 1]; packet.l4_length = 0; break;
    case 5: packet.tcp_flags = tcp_syn | tcp_ack; break;
    case 6: packet.tcp_flags = 0; break;
    case 7: packet.tcp_flags = tcp_fin; break;
    case 8: packet.tcp_flags = tcp_psh | tcp_ack | 0xC0; break;
    default: break;
  }
  return packet;
}

Packet flow_packet(const Flow& flow, bool from_client, const FlowRecord* record) {
  Packet packet;
  packet.proto = flow.proto;
  if (flow.proto == proto_tcp && record) {
    packet = tcp_packet(flow, *record, from_client);
  } else {
    packet.l4_length = static_cast<uint16_t>(pick(0, 1472));
    packet.icmp_type = from_client ? icmp_echo_request : icmp_echo_reply;
    if (chance(10)) packet.icmp_type = from_client ? icmp_echo_reply : icmp_echo_request;
  }
  int pair = flow.client_ingress >> 1;
  if (from_client) {
    packet.ingress = static_cast<uint8_t>(flow.client_ingress);
    packet.src_ip = flow.client_ip;
    packet.src_port = flow.client_port;
    packet.dst_ip = flow.server_ip;
    packet.dst_port = flow.server_port;
  } else {
    packet.ingress = static_cast<uint8_t>(flow.client_ingress ^ 1);
    packet.src_ip = flow.server_ip;
    packet.src_port = flow.server_port;
    packet.dst_ip = flow.translated ? config.nat_addr[static_cast<size_t>(pair)] : flow.client_ip;
    packet.dst_port = flow.translated ? flow.nat_port : flow.client_port;
  }
  if (flow.proto == proto_icmp) {
    // both ports hold the echo identifier
    uint16_t identifier = from_client ? flow.client_port : (flow.translated ? flow.nat_port : flow.client_port);
    packet.src_port = identifier;
    packet.dst_port = identifier;
  }
  return packet;
}

FlowRecord read_record(int channel, uint32_t slot) { return unpack_flow(model->peek_slot(channel, slot).data); }

// a packet of a flow the model holds: one pass, a hit or a reply through the alias
void existing_flow_packet() {
  Flow& flow = flows[pick(0, static_cast<uint32_t>(flows.size() - 1))];
  FlowRecord before = read_record(flow.channel, flow.slot);
  bool from_client = chance(55);
  Packet packet = flow_packet(flow, from_client, &before);
  bool through_alias = flow.translated && !from_client;

  // now and then on the same side of the other pair, which must still be translated with the
  // NAT address of the flow's own pair
  bool other_pair = chance(15);
  if (other_pair) packet.ingress ^= 2;

  Item item;
  fill_descriptor(item, packet);
  item.record = model->peek_slot(flow.channel, flow.slot).data;
  if (through_alias) item.alias = model->peek_slot(flow.channel, flow.alias_slot).data;
  Result result = model->process(packet, now, 0);
  Path expected_path = through_alias ? Path::alias : Path::hit;
  if (result.diag.path != expected_path || result.diag.slot != flow.slot) {
    model_surprises++;
    return;
  }
  item.value[f_hit] = 1;
  item.value[f_alias_hit] = through_alias;
  expect_verdict(item, result.verdict);
  item.value[e_write] = result.diag.record_written;
  item.value[e_write_optional] = !result.diag.record_written;
  item.value[e_check_record] = 1;
  item.expected = result.diag.record_written ? pack_flow(result.diag.record_after) : item.record;
  item.value[e_case] = other_pair ? case_other_pair : through_alias ? case_alias : case_hit;
  items.push_back(item);

  // the same reply with an alias that no longer matches its primary
  if (through_alias && chance(15)) {
    Item stale = item;
    AliasRecord alias = unpack_alias(stale.alias);
    FlowRecord primary = unpack_flow(stale.record);
    switch (pick(0, 4)) {
      case 0: alias.nat_port = static_cast<uint16_t>(alias.nat_port + 2); break;
      case 1: alias.primary_key.port_a ^= 1; break;
      case 2: alias.primary_key.ip_b ^= 0x100; break;
      case 3: alias.primary_key.proto = alias.primary_key.proto == proto_udp ? proto_tcp : proto_udp; break;
      default: primary.nat = false; break;
    }
    stale.alias = pack_alias(alias);
    stale.record = pack_flow(primary);
    expect_drop(stale, Reason::nat_stale);
    stale.value[e_write] = 0;
    stale.value[e_write_optional] = 0;
    stale.value[e_check_record] = 0;
    stale.value[e_case] = case_nat_stale;
    items.push_back(stale);
  }
}

// a first packet of a new flow, in up to three passes
void new_flow_packet() {
  Flow flow;
  uint32_t roll = pick(0, 99);
  flow.proto = roll < 55 ? proto_tcp : roll < 85 ? proto_udp : proto_icmp;
  uint32_t host = next_host++;
  flow.client_ip = 0x0A000000u | (host & 0xFFFFFFu);
  flow.server_ip = chance(50) ? 0xCB007100u | pick(1, 250) : static_cast<uint32_t>(rng());
  if (chance(3)) flow.server_ip = flow.client_ip;  // equal addresses, ports decide the order
  flow.client_port = static_cast<uint16_t>(pick(1024, 65535));
  flow.server_port = static_cast<uint16_t>(chance(50) ? 443 : pick(0, 65535));
  flow.client_ingress = static_cast<int>(pick(0, 3));
  int pair = flow.client_ingress >> 1;
  // unsolicited traffic to a NAT address, whose key carries that address
  if (chance(5)) flow.server_ip = config.nat_addr[static_cast<size_t>(pick(0, 1))];
  bool on_inside = flow.client_ingress == inside_port(pair);

  Packet packet = flow_packet(flow, true, nullptr);
  if (flow.proto == proto_tcp) {
    packet.tcp_flags = chance(85) ? tcp_syn : static_cast<uint8_t>(pick(0, 255) & ~tcp_syn);
    if (chance(5)) packet.tcp_flags = tcp_syn | tcp_ack;
    packet.tcp_seq = static_cast<uint32_t>(rng());
    if (chance(10)) packet.tcp_seq = 0xFFFFFFFFu - pick(0, 3);
    packet.tcp_window = static_cast<uint16_t>(pick(0, 65535));
    packet.wscale_ok = chance(70);
    packet.tcp_wscale = static_cast<uint8_t>(chance(10) ? pick(0, 15) : pick(0, 14));
    packet.l4_length = static_cast<uint16_t>(chance(70) ? 0 : pick(1, 100));
    flow.isn[0] = packet.tcp_seq;
  }
  packet.icmp_type = icmp_echo_request;
  if (flow.proto == proto_icmp && chance(10)) packet.icmp_type = icmp_echo_reply;

  // pass 1: the datapath names the guard query, or drops a TCP packet that cannot open a flow
  Item probe;
  fill_descriptor(probe, packet);
  bool opening = flow.proto != proto_tcp || ((packet.tcp_flags & tcp_syn) && !(packet.tcp_flags & tcp_ack));
  probe.value[e_check_record] = 0;
  if (!opening) {
    Result result = model->process(packet, now, 0);
    if (result.diag.path != Path::miss || result.verdict.reason != Reason::no_flow) model_surprises++;
    expect_verdict(probe, result.verdict);
    probe.value[e_case] = case_no_flow;
    items.push_back(probe);
    return;
  }
  probe.value[e_need_policy] = 1;
  probe.value[e_check_guard_kind] = 1;
  probe.value[e_guard_kind] = flow.proto == proto_tcp ? 0
                              : (flow.proto == proto_icmp && packet.icmp_type == icmp_echo_request) ? 2 : 1;
  probe.value[e_case] = case_first_probe;
  items.push_back(probe);

  // pass 2: guard and policy results
  Item decide = probe;
  decide.value[e_need_policy] = 0;
  decide.value[e_check_guard_kind] = 0;
  decide.value[f_first_done] = 1;
  decide.value[f_guard_admit] = 1;
  uint32_t outcome = pick(0, 99);
  if (outcome < 8) {
    decide.value[f_guard_admit] = 0;
    decide.value[f_policy_matched] = chance(50);
    decide.value[f_policy_permit] = chance(50);
    expect_drop(decide, Reason::flood);
    decide.value[e_case] = case_flood;
    items.push_back(decide);
    return;
  }
  PolicyRule rule;
  rule.valid = true;
  rule.ingress_mask = 0xF;
  rule.proto_any = true;
  rule.src_ip = packet.src_ip;
  rule.src_prefix = 32;
  rule.dst_ip = packet.dst_ip;
  rule.dst_prefix = 32;
  rule.permit = outcome >= 28;
  rule.nat = chance(60);
  bool matched = !(outcome >= 16 && outcome < 22);
  if (!matched) rule.valid = false;
  model->set_rule(0, rule);
  packet.policy_full = outcome < 16;
  decide.value[f_policy_full] = packet.policy_full;
  decide.value[f_policy_matched] = matched;
  decide.value[f_policy_permit] = rule.permit;
  decide.value[f_policy_nat] = rule.nat;
  bool translate = !packet.policy_full && matched && rule.permit && rule.nat && on_inside;

  Canonical canonical = canonical_key(packet.src_ip, packet.dst_ip, packet.src_port, packet.dst_port, packet.proto);
  flow.channel = placement_of(canonical.key).channel;
  bool pool_empty = translate && chance(8);
  if (translate && !pool_empty) {
    int& index = next_nat_index[flow.channel];
    packet.nat_port = static_cast<uint16_t>(1024 + flow.channel + 2 * (index % 32256));
    index++;
  }
  Result result;
  if (!pool_empty) result = model->process(packet, now, 0);

  if (packet.policy_full || !matched || !rule.permit) {
    expect_verdict(decide, result.verdict);
    decide.value[e_case] = packet.policy_full ? case_policy_full : case_policy_deny;
    items.push_back(decide);
    return;
  }
  if (!translate) {
    if (result.diag.path != Path::inserted) {
      model_surprises++;
      return;
    }
    expect_verdict(decide, result.verdict);
    decide.value[e_insert] = 1;
    decide.value[e_write] = 1;
    decide.value[e_check_record] = 1;
    decide.value[e_record_mask_bound] = 1;
    decide.expected = pack_flow(result.diag.record_after);
    decide.value[e_case] = case_insert;
    items.push_back(decide);
    flow.slot = result.diag.slot;
    flows.push_back(flow);
    return;
  }

  // translated: a pass that asks for the NAT port, then the pass that has it
  decide.value[e_need_nat_port] = 1;
  decide.value[e_case] = case_nat_request;
  items.push_back(decide);
  Item insert = decide;
  insert.value[e_need_nat_port] = 0;
  insert.value[f_nat_port_valid] = !pool_empty;
  insert.value[f_nat_port_empty] = pool_empty;
  if (pool_empty) {
    expect_drop(insert, Reason::nat_empty);
    insert.value[e_case] = case_nat_empty;
    items.push_back(insert);
    return;
  }
  if (result.diag.path != Path::inserted || result.diag.nat_port_refused) {
    model_surprises++;
    items.pop_back();
    return;
  }
  insert.value[f_nat_port_new] = packet.nat_port;
  expect_verdict(insert, result.verdict);
  insert.value[e_insert] = 1;
  insert.value[e_write] = 1;
  insert.value[e_check_record] = 1;
  insert.value[e_record_mask_bound] = 1;
  insert.expected = pack_flow(result.diag.record_after);
  AliasRecord alias = unpack_alias(model->peek_slot(flow.channel, result.diag.alias_slot).data);
  insert.value[e_check_alias] = 1;
  insert.value[e_alias_ip_a] = alias.key.ip_a;
  insert.value[e_alias_ip_b] = alias.key.ip_b;
  insert.value[e_alias_port_a] = alias.key.port_a;
  insert.value[e_alias_port_b] = alias.key.port_b;
  insert.value[e_alias_proto] = alias.key.proto;
  insert.value[e_case] = case_nat_insert;
  items.push_back(insert);
  flow.translated = true;
  flow.nat_port = packet.nat_port;
  flow.slot = result.diag.slot;
  flow.alias_slot = result.diag.alias_slot;
  flows.push_back(flow);
}

}  // namespace

extern "C" {

void dp_ref_init(int seed, int pair_inside, int nat_addr0, int nat_addr1) {
  rng.seed(static_cast<uint64_t>(seed) * 0x9E3779B97F4A7C15ull + 1);
  config = Config();
  for (auto& word : config.hash_key) word = static_cast<uint32_t>(rng());
  config.nat_addr = {static_cast<uint32_t>(nat_addr0), static_cast<uint32_t>(nat_addr1)};
  config.pair_inside = static_cast<uint8_t>(pair_inside);
  model = std::make_unique<Model>(config);
}

// makes the next item current; 0 when the model disagreed with the generator and nothing was made
int dp_ref_next() {
  while (items.empty()) {
    if (chance(10)) now = static_cast<uint16_t>(now + pick(1, 40));
    if (flows.empty() || chance(25)) new_flow_packet();
    else existing_flow_packet();
  }
  current = items.front();
  items.pop_front();
  case_counts[current.value[e_case]]++;
  return 1;
}

long long dp_ref_field(int index) { return current.value[static_cast<size_t>(index)]; }
int dp_ref_record_beat(int beat) { return static_cast<int>(current.record[static_cast<size_t>(beat)]); }
int dp_ref_alias_beat(int beat) { return static_cast<int>(current.alias[static_cast<size_t>(beat)]); }
int dp_ref_expected_beat(int beat) { return static_cast<int>(current.expected[static_cast<size_t>(beat)]); }
long long dp_ref_case_count(int index) { return case_counts[index]; }
int dp_ref_surprises() { return model_surprises; }

}
