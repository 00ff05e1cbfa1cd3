// DPI-C entry points of the reference model for the top-level testbench
#include <memory>

#include "hs_ref.h"
#include "svdpi.h"

using namespace hs_ref;

namespace {

std::unique_ptr<Model> model;
Config config;
Result last;
bool last_mismatch = false;

Model& the_model() {
  if (!model) model = std::make_unique<Model>(config);
  return *model;
}

uint32_t get_bits(const svBitVecVal* vector, int low, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; bit++) {
    int index = low + bit;
    value |= static_cast<uint64_t>((vector[index / 32] >> (index % 32)) & 1u) << bit;
  }
  return static_cast<uint32_t>(value);
}

void put_bits(svBitVecVal* vector, int low, int width, uint64_t value) {
  for (int bit = 0; bit < width; bit++) {
    int index = low + bit;
    uint32_t mask = 1u << (index % 32);
    if ((value >> bit) & 1) vector[index / 32] |= mask;
    else vector[index / 32] &= ~mask;
  }
}

void put_beats(svBitVecVal* vector, const Beats& beats) {
  for (int beat = 0; beat < 8; beat++) vector[beat] = beats[static_cast<size_t>(beat)];
}

// bit positions of descriptor_t, from bit 0 up
struct DescriptorField {
  int low;
  int width;
};
constexpr DescriptorField desc_icmp_reply{0, 1};
constexpr DescriptorField desc_wscale_ok{1, 1};
constexpr DescriptorField desc_nat_side{2, 1};
constexpr DescriptorField desc_nat_key{3, 1};
constexpr DescriptorField desc_inside_port{4, 1};
constexpr DescriptorField desc_nat_addr0{5, 32};
constexpr DescriptorField desc_nat_addr1{37, 32};
constexpr DescriptorField desc_l4_length{69, 16};
constexpr DescriptorField desc_tcp_wscale{85, 4};
constexpr DescriptorField desc_tcp_window{89, 16};
constexpr DescriptorField desc_tcp_ack{105, 32};
constexpr DescriptorField desc_tcp_seq{137, 32};
constexpr DescriptorField desc_tcp_flags{169, 8};
constexpr DescriptorField desc_home{177, 20};
constexpr DescriptorField desc_channel{197, 1};
constexpr DescriptorField desc_dir{198, 1};
constexpr DescriptorField desc_proto{199, 8};
constexpr DescriptorField desc_port_b{207, 16};
constexpr DescriptorField desc_port_a{223, 16};
constexpr DescriptorField desc_ip_b{239, 32};
constexpr DescriptorField desc_ip_a{271, 32};
constexpr DescriptorField desc_seq{303, 8};
constexpr DescriptorField desc_ingress{311, 2};
constexpr DescriptorField desc_epoch{313, 2};

uint32_t field(const svBitVecVal* vector, DescriptorField where) { return get_bits(vector, where.low, where.width); }

void config_changed() { the_model().set_config(config); }

}  // namespace

extern "C" {

void hs_ref_init() {
  config = Config();
  model = std::make_unique<Model>(config);
  last = Result();
  last_mismatch = false;
}

// configuration

void hs_ref_set_hash_key(const svBitVecVal* key) {
  config.hash_key[0] = get_bits(key, 104, 32);
  config.hash_key[1] = get_bits(key, 72, 32);
  config.hash_key[2] = get_bits(key, 40, 32);
  config.hash_key[3] = get_bits(key, 8, 32);
  config.hash_key[4] = get_bits(key, 0, 8);
  config_changed();
}

void hs_ref_set_nat_addr(int pair, int address) {
  config.nat_addr[static_cast<size_t>(pair & 1)] = static_cast<uint32_t>(address);
  config_changed();
}

void hs_ref_set_pair_inside(int bits) {
  config.pair_inside = static_cast<uint8_t>(bits & 3);
  config_changed();
}

// index in register order: TCP_SYN, TCP_EST, TCP_FIN, TCP_CLOSE, UDP_ONE, UDP_BOTH, ICMP
void hs_ref_set_timeout(int index, int ticks) {
  Timeouts& timeouts = config.timeouts;
  uint16_t* targets[7] = {&timeouts.tcp_syn, &timeouts.tcp_est,  &timeouts.tcp_fin, &timeouts.tcp_close,
                          &timeouts.udp_one, &timeouts.udp_both, &timeouts.icmp};
  if (index < 0 || index >= 7) return;
  *targets[index] = static_cast<uint16_t>(ticks);
  config_changed();
}

void hs_ref_set_guard(int port, int alpha, int syn_limit, int new_limit, int icmp_limit, int half_open_budget) {
  GuardConfig& guard = config.guard[static_cast<size_t>(port & 3)];
  guard.alpha = static_cast<uint32_t>(alpha);
  guard.syn_limit = static_cast<uint32_t>(syn_limit);
  guard.new_limit = static_cast<uint32_t>(new_limit);
  guard.icmp_limit = static_cast<uint32_t>(icmp_limit);
  guard.half_open_budget = static_cast<uint32_t>(half_open_budget);
  config_changed();
}

// guard registers take effect at the next interval, so call this first
void hs_ref_advance_guards(long long guard_interval) {
  the_model().advance_guards(static_cast<uint64_t>(guard_interval));
}

void hs_ref_set_recent_records(int records) {
  config.recent_records = records;
  config_changed();
}

// policy_rule_t, word 0 in bits 63:0
void hs_ref_set_rule(int index, const svBitVecVal* rule) {
  RuleWords words{};
  for (int word = 0; word < 4; word++) {
    words[static_cast<size_t>(word)] =
        rule[2 * word] | (static_cast<uint64_t>(rule[2 * word + 1]) << 32);
  }
  if (index >= 0 && index < rules) the_model().set_rule(index, unpack_rule(words));
}

// resets

void hs_ref_reset_sys() { the_model().reset_sys(); }
void hs_ref_set_table_ready(int ready) { the_model().set_table_ready(ready != 0); }
void hs_ref_reset_flow() { the_model().reset_flow(); }
void hs_ref_rebuild_pools(int channel) { the_model().rebuild_pools(channel & 1); }
void hs_ref_rebuild_slice(int channel, int row, int slice) {
  the_model().rebuild_slice(channel & 1, static_cast<uint32_t>(row), slice);
}

// packets

void hs_ref_process_fields(int ingress, int src_ip, int dst_ip, int src_port, int dst_port, int proto, int tcp_flags,
                           int tcp_seq, int tcp_ack, int tcp_window, int tcp_wscale, int wscale_ok, int l4_length,
                           int icmp_type, int policy_full, int nat_port_taken, int now_tick,
                           long long guard_interval, int* forward,
                           int* reason, int* nat_op, int* nat_ip, int* nat_port) {
  Packet packet;
  packet.ingress = static_cast<uint8_t>(ingress & 3);
  packet.src_ip = static_cast<uint32_t>(src_ip);
  packet.dst_ip = static_cast<uint32_t>(dst_ip);
  packet.src_port = static_cast<uint16_t>(src_port);
  packet.dst_port = static_cast<uint16_t>(dst_port);
  packet.proto = static_cast<uint8_t>(proto);
  packet.tcp_flags = static_cast<uint8_t>(tcp_flags);
  packet.tcp_seq = static_cast<uint32_t>(tcp_seq);
  packet.tcp_ack = static_cast<uint32_t>(tcp_ack);
  packet.tcp_window = static_cast<uint16_t>(tcp_window);
  packet.tcp_wscale = static_cast<uint8_t>(tcp_wscale & 0xF);
  packet.wscale_ok = wscale_ok != 0;
  packet.l4_length = static_cast<uint16_t>(l4_length);
  packet.icmp_type = static_cast<uint8_t>(icmp_type);
  packet.policy_full = policy_full != 0;
  packet.nat_port = static_cast<uint16_t>(nat_port_taken);
  last = the_model().process(packet, static_cast<uint16_t>(now_tick), static_cast<uint64_t>(guard_interval));
  last_mismatch = false;
  *forward = last.verdict.forward;
  *reason = static_cast<int>(last.verdict.reason);
  *nat_op = static_cast<int>(last.verdict.nat_op);
  *nat_ip = static_cast<int>(last.verdict.nat_ip);
  *nat_port = last.verdict.nat_port;
}

// Takes a descriptor_t as the port sent it and returns the verdict_t the
// engine must send. The port's own key, hash, flags and NAT addresses are
// compared with the model's, see hs_ref_last_descriptor_mismatch. nat_port_taken is the
// engine's port for a new translated flow, or 0 to let the model's pool
// choose.
void hs_ref_process(const svBitVecVal* desc, int now_tick, long long guard_interval, int policy_full,
                    int nat_port_taken, svBitVecVal* verdict) {
  FlowKey key;
  key.ip_a = field(desc, desc_ip_a);
  key.ip_b = field(desc, desc_ip_b);
  key.port_a = static_cast<uint16_t>(field(desc, desc_port_a));
  key.port_b = static_cast<uint16_t>(field(desc, desc_port_b));
  key.proto = static_cast<uint8_t>(field(desc, desc_proto));
  bool dir = field(desc, desc_dir);

  Packet packet;
  packet.ingress = static_cast<uint8_t>(field(desc, desc_ingress));
  packet.src_ip = dir ? key.ip_b : key.ip_a;
  packet.src_port = dir ? key.port_b : key.port_a;
  packet.dst_ip = dir ? key.ip_a : key.ip_b;
  packet.dst_port = dir ? key.port_a : key.port_b;
  packet.proto = key.proto;
  packet.tcp_flags = static_cast<uint8_t>(field(desc, desc_tcp_flags));
  packet.tcp_seq = field(desc, desc_tcp_seq);
  packet.tcp_ack = field(desc, desc_tcp_ack);
  packet.tcp_window = static_cast<uint16_t>(field(desc, desc_tcp_window));
  packet.tcp_wscale = static_cast<uint8_t>(field(desc, desc_tcp_wscale));
  packet.wscale_ok = field(desc, desc_wscale_ok);
  packet.l4_length = static_cast<uint16_t>(field(desc, desc_l4_length));
  packet.icmp_type = field(desc, desc_icmp_reply) ? icmp_echo_reply : icmp_echo_request;
  packet.policy_full = policy_full != 0;
  packet.nat_port = static_cast<uint16_t>(nat_port_taken);

  last = the_model().process(packet, static_cast<uint16_t>(now_tick), static_cast<uint64_t>(guard_interval));

  const Diagnostics& diag = last.diag;
  last_mismatch = false;
  if (last.verdict.reason != Reason::not_ready && last.verdict.reason != Reason::unsupported) {
    int pair = (packet.ingress >> 1) & 1;
    bool inside = (packet.ingress & 1) == ((config.pair_inside >> pair) & 1);
    last_mismatch = diag.key != key || diag.dir != dir || static_cast<uint32_t>(diag.channel) != field(desc, desc_channel) ||
                    diag.home != field(desc, desc_home) || diag.nat_key != static_cast<bool>(field(desc, desc_nat_key)) ||
                    diag.nat_side != static_cast<bool>(field(desc, desc_nat_side)) ||
                    inside != static_cast<bool>(field(desc, desc_inside_port)) ||
                    config.nat_addr[0] != field(desc, desc_nat_addr0) || config.nat_addr[1] != field(desc, desc_nat_addr1);
  }

  // verdict_t from bit 0 up: nat_port, nat_ip, nat_op, reason, forward, seq, ingress, epoch
  for (int word = 0; word < 3; word++) verdict[word] = 0;
  put_bits(verdict, 0, 16, last.verdict.nat_port);
  put_bits(verdict, 16, 32, last.verdict.nat_ip);
  put_bits(verdict, 48, 2, static_cast<uint64_t>(last.verdict.nat_op));
  put_bits(verdict, 50, 4, static_cast<uint64_t>(last.verdict.reason));
  put_bits(verdict, 54, 1, last.verdict.forward);
  put_bits(verdict, 55, 8, field(desc, desc_seq));
  put_bits(verdict, 63, 2, field(desc, desc_ingress));
  put_bits(verdict, 65, 2, field(desc, desc_epoch));
}

int hs_ref_last_descriptor_mismatch() { return last_mismatch; }
int hs_ref_last_channel() { return last.diag.channel; }
int hs_ref_last_path() { return static_cast<int>(last.diag.path); }
int hs_ref_last_slot() { return static_cast<int>(last.diag.slot); }
int hs_ref_last_alias_slot() { return static_cast<int>(last.diag.alias_slot); }
int hs_ref_last_reached_policy() { return last.diag.reached_policy; }
int hs_ref_last_corrected() { return last.diag.corrected; }
int hs_ref_last_invalidated() { return last.diag.invalidated; }
int hs_ref_last_nat_port_refused() { return last.diag.nat_port_refused; }

// record after the packet as flow_record_t, returns 0 when there is none
int hs_ref_last_record(svBitVecVal* record) {
  put_beats(record, pack_flow(last.diag.record_after));
  return last.diag.record_valid;
}

// aging walk

void hs_ref_age_slice(int channel, int row, int slice, int now_tick) {
  the_model().age_slice(channel & 1, static_cast<uint32_t>(row), slice, static_cast<uint16_t>(now_tick));
}

void hs_ref_set_split_deletes(int split) { the_model().set_split_deletes(split != 0); }
int hs_ref_pending_alias_deletes(int channel) { return the_model().pending_alias_deletes(channel & 1); }
int hs_ref_finish_alias_delete(int channel) { return the_model().finish_alias_delete(channel & 1); }

// upsets and direct access

void hs_ref_flip_bit(int channel, int slot, int beat, int bit) {
  the_model().flip_bit(channel & 1, static_cast<uint32_t>(slot) & (slots - 1), beat, bit);
}

void hs_ref_misplace_beat(int channel, int slot, int beat, int written_address) {
  the_model().misplace_beat(channel & 1, static_cast<uint32_t>(slot) & (slots - 1), beat,
                            static_cast<uint32_t>(written_address) & 0x7FFFFF);
}

// the decoded slot; returns 0 clean, 1 corrected, 2 uncorrectable, 3 address error
int hs_ref_read_slot(int channel, int slot, svBitVecVal* data) {
  SlotRead read = the_model().peek_slot(channel & 1, static_cast<uint32_t>(slot) & (slots - 1));
  put_beats(data, read.data);
  if (read.address_error) return 3;
  if (read.uncorrectable) return 2;
  return read.corrected ? 1 : 0;
}

void hs_ref_damage_rule(int index) {
  if (index >= 0 && index < rules) the_model().damage_rule(index);
}

void hs_ref_damage_pool_word(int channel, int word) {
  if (word >= 0 && word < pool_words) the_model().damage_pool_word(channel & 1, word);
}

void hs_ref_damage_recent(int channel, int slot) {
  the_model().damage_recent(channel & 1, static_cast<uint32_t>(slot) & (slots - 1));
}

// one stored beat, check bits in 39:32
void hs_ref_raw_beat(int channel, int slot, int beat, svBitVecVal* value) {
  std::array<uint64_t, 8> raw = the_model().raw_slot(channel & 1, static_cast<uint32_t>(slot) & (slots - 1));
  uint64_t word = raw[static_cast<size_t>(beat & 7)];
  value[0] = static_cast<uint32_t>(word);
  value[1] = static_cast<uint32_t>(word >> 32) & 0xFF;
}

void hs_ref_set_raw_beat(int channel, int slot, int beat, const svBitVecVal* value) {
  uint32_t index = static_cast<uint32_t>(slot) & (slots - 1);
  std::array<uint64_t, 8> raw = the_model().raw_slot(channel & 1, index);
  raw[static_cast<size_t>(beat & 7)] = value[0] | (static_cast<uint64_t>(value[1] & 0xFF) << 32);
  the_model().set_raw_slot(channel & 1, index, raw);
}

int hs_ref_recent_age(int channel, int slot) {
  return the_model().recent_age(channel & 1, static_cast<uint32_t>(slot) & (slots - 1));
}

// counters and status

long long hs_ref_channel_counter(int channel, int index) {
  if (index < 0 || index >= static_cast<int>(ChannelCounter::count)) return -1;
  return static_cast<long long>(the_model().channel_counter(channel & 1, static_cast<ChannelCounter>(index)));
}

// 0 packets, 1 forwarded, 2 dropped, 3 + reason for the drops of each reason
long long hs_ref_port_counter(int port, int index) {
  if (index >= 0 && index < 3) {
    return static_cast<long long>(the_model().port_counter(port & 3, static_cast<PortCounter>(index)));
  }
  if (index >= 3 && index < 3 + reason_count) {
    return static_cast<long long>(the_model().port_drops(port & 3, static_cast<Reason>(index - 3)));
  }
  return -1;
}

int hs_ref_alarm() { return the_model().alarm(); }
void hs_ref_clear_alarm() { the_model().clear_alarm(); }
void hs_ref_clear_counters() { the_model().clear_counters(); }
int hs_ref_pool_free(int channel) { return the_model().pool_free(channel & 1); }

// 0 SYN, 1 new flows, 2 ICMP, 3 throttled
int hs_ref_guard_rate(int port, long long guard_interval, int kind) {
  GuardRates rates = the_model().guard_rates(port & 3, static_cast<uint64_t>(guard_interval));
  switch (kind) {
    case 0: return static_cast<int>(rates.syn);
    case 1: return static_cast<int>(rates.new_flows);
    case 2: return static_cast<int>(rates.icmp);
    default: return rates.throttled;
  }
}

}  // extern "C"
