// C side of hs_ref_check: compares what SystemVerilog computed with the model
#include <cstdio>

#include "hs_ref.h"
#include "svdpi.h"

using namespace hs_ref;

namespace {

int checks = 0;
int failures = 0;

void require(bool condition, const char* what) {
  checks++;
  if (condition) return;
  if (failures++ < 20) std::printf("check failed: %s\n", what);
}

uint32_t bits(const svBitVecVal* vector, int low, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; bit++) {
    int index = low + bit;
    value |= static_cast<uint64_t>((vector[index / 32] >> (index % 32)) & 1u) << bit;
  }
  return static_cast<uint32_t>(value);
}

Beats beats_of(const svBitVecVal* vector) {
  Beats beats{};
  for (int beat = 0; beat < 8; beat++) beats[static_cast<size_t>(beat)] = vector[beat];
  return beats;
}

}  // namespace

extern "C" {

void check_beat(int data, int address, int check, int decoded, int status) {
  uint64_t beat = static_cast<uint32_t>(data) | (static_cast<uint64_t>(check & 0xFF) << 32);
  BeatResult result = beat_decode(beat, static_cast<uint32_t>(address));
  int model_status = result.address_error ? 3 : result.uncorrectable ? 2 : result.corrected ? 1 : 0;
  require(model_status == status, "beat decode outcome");
  if (status < 2) require(result.data == static_cast<uint32_t>(decoded), "beat decoded data");
  if (status == 0) require(beat_check(result.data, static_cast<uint32_t>(address)) == (check & 0xFF), "beat check bits");
}

void check_word(long long data, int check, int decoded_ok) {
  uint64_t word = static_cast<uint64_t>(data);
  require(secded72_check(word) == static_cast<uint8_t>(check), "block RAM check bits");
  for (int bit = 0; bit < 72; bit += 7) {
    uint64_t flipped = bit < 64 ? word ^ (1ull << bit) : word;
    uint8_t flipped_check = bit < 64 ? static_cast<uint8_t>(check) : static_cast<uint8_t>(check ^ (1 << (bit - 64)));
    Secded72Result result = secded72_decode(flipped, flipped_check);
    require(result.corrected && !result.uncorrectable && result.data == word, "block RAM single error");
  }
  require(decoded_ok != 0, "hs_ecc_pkg corrects a single error");
}

void check_flow(const svBitVecVal* vector, int ingress, int state_a, int state_b, int nat_port, int last_seen,
                int scale_a, int bound, int entry, int window_b, int seq_edge_b) {
  Beats beats = beats_of(vector);
  FlowRecord record = unpack_flow(beats);
  require(record.ingress == ingress && record.state_a == state_a && record.state_b == state_b, "flow record beat 4");
  require(record.nat_port == nat_port && record.last_seen == last_seen && record.scale_a == scale_a, "flow record fields");
  require(record.bound == bound && static_cast<int>(record.entry_type) == entry, "flow record beat 0");
  require(record.window_b == window_b && record.seq_edge_b == static_cast<uint32_t>(seq_edge_b), "flow record beats 6, 7");
  require(pack_flow(record) == beats, "flow record round trip");
}

void check_alias(const svBitVecVal* vector, int primary_slot, int nat_port, int primary_proto, int primary_port_b) {
  Beats beats = beats_of(vector);
  AliasRecord record = unpack_alias(beats);
  require(record.primary_slot == static_cast<uint32_t>(primary_slot) && record.nat_port == nat_port, "alias fields");
  require(record.primary_key.proto == primary_proto && record.primary_key.port_b == primary_port_b, "alias primary key");
  require(pack_alias(record) == beats, "alias round trip");
}

void check_rule(const svBitVecVal* vector, int src_prefix, int dst_prefix, int proto, int proto_any, int ingress_mask,
                int valid, int permit, int nat, int dst_port_hi) {
  RuleWords words{};
  for (int word = 0; word < 4; word++) {
    words[static_cast<size_t>(word)] = vector[2 * word] | (static_cast<uint64_t>(vector[2 * word + 1]) << 32);
  }
  PolicyRule rule = unpack_rule(words);
  require(rule.src_prefix == src_prefix && rule.dst_prefix == dst_prefix && rule.proto == proto, "rule word 2");
  require(rule.proto_any == (proto_any != 0) && rule.ingress_mask == ingress_mask, "rule match fields");
  require(rule.valid == (valid != 0) && rule.permit == (permit != 0) && rule.nat == (nat != 0), "rule flags");
  require(rule.dst_port_hi == dst_port_hi, "rule word 1");
  require(pack_rule(rule) == words, "rule round trip");
}

void check_descriptor(const svBitVecVal* desc, int ingress, int seq, int ip_a, int port_b, int proto, int dir,
                      int channel, int home, int flags, int window, int wscale, int length, int tcp_flags, int epoch,
                      int nat_addr0, int nat_addr1) {
  require(bits(desc, 311, 2) == static_cast<uint32_t>(ingress) && bits(desc, 303, 8) == static_cast<uint32_t>(seq),
          "descriptor ingress and seq");
  require(bits(desc, 271, 32) == static_cast<uint32_t>(ip_a) && bits(desc, 207, 16) == static_cast<uint32_t>(port_b) &&
              bits(desc, 199, 8) == static_cast<uint32_t>(proto),
          "descriptor key");
  require(bits(desc, 198, 1) == static_cast<uint32_t>(dir) && bits(desc, 197, 1) == static_cast<uint32_t>(channel) &&
              bits(desc, 177, 20) == static_cast<uint32_t>(home),
          "descriptor placement");
  require(bits(desc, 0, 5) == static_cast<uint32_t>(flags) && bits(desc, 89, 16) == static_cast<uint32_t>(window) &&
              bits(desc, 85, 4) == static_cast<uint32_t>(wscale) && bits(desc, 69, 16) == static_cast<uint32_t>(length),
          "descriptor low fields");
  require(bits(desc, 5, 32) == static_cast<uint32_t>(nat_addr0) && bits(desc, 37, 32) == static_cast<uint32_t>(nat_addr1),
          "descriptor NAT addresses");
  require(bits(desc, 169, 8) == static_cast<uint32_t>(tcp_flags) && bits(desc, 313, 2) == static_cast<uint32_t>(epoch),
          "descriptor flags and epoch");
}

void check_verdict(const svBitVecVal* verdict, int epoch, int ingress, int seq, int forward, int reason, int nat_op,
                   int nat_ip, int nat_port) {
  require(bits(verdict, 65, 2) == static_cast<uint32_t>(epoch) && bits(verdict, 63, 2) == static_cast<uint32_t>(ingress) &&
              bits(verdict, 55, 8) == static_cast<uint32_t>(seq),
          "verdict header");
  require(bits(verdict, 54, 1) == static_cast<uint32_t>(forward) && bits(verdict, 50, 4) == static_cast<uint32_t>(reason) &&
              bits(verdict, 48, 2) == static_cast<uint32_t>(nat_op),
          "verdict outcome");
  require(bits(verdict, 16, 32) == static_cast<uint32_t>(nat_ip) && bits(verdict, 0, 16) == static_cast<uint32_t>(nat_port),
          "verdict translation");
}

// {nat_side, nat_key, channel, home}
int check_place(const svBitVecVal* hash_key, int ip_a, int ip_b, int port_a, int port_b, int proto, int nat_addr0,
                int nat_addr1) {
  HashKey key{bits(hash_key, 104, 32), bits(hash_key, 72, 32), bits(hash_key, 40, 32), bits(hash_key, 8, 32),
              bits(hash_key, 0, 8)};
  FlowKey flow;
  flow.ip_a = static_cast<uint32_t>(ip_a);
  flow.ip_b = static_cast<uint32_t>(ip_b);
  flow.port_a = static_cast<uint16_t>(port_a);
  flow.port_b = static_cast<uint16_t>(port_b);
  flow.proto = static_cast<uint8_t>(proto);
  Placement placement = place_key(flow, toeplitz_hash(key, flow),
                                  {static_cast<uint32_t>(nat_addr0), static_cast<uint32_t>(nat_addr1)});
  return static_cast<int>(placement.home | (static_cast<uint32_t>(placement.channel) << 20) |
                          (static_cast<uint32_t>(placement.nat_key) << 21) |
                          (static_cast<uint32_t>(placement.nat_side) << 22));
}

// Known answer of the Toeplitz hash from the RSS verification suite (IPv4
// with ports, first example). Its 12 input bytes are ours with a zero
// protocol byte, and the first 17 bytes of its key are our K.
void check_known_hash() {
  HashKey key{0x6d5a56da, 0x255b0ec2, 0x4167253d, 0x43a38fb0, 0xd0};
  FlowKey flow;
  flow.ip_a = 0x420995bb;  // 66.9.149.187
  flow.ip_b = 0xa18e6450;  // 161.142.100.80
  flow.port_a = 2794;
  flow.port_b = 1766;
  flow.proto = 0;
  require(toeplitz_hash(key, flow) == 0x51ccc178, "Toeplitz known answer");
}

void check_that(int condition, const char* what) { require(condition != 0, what); }

int check_report() {
  std::printf("reference model check: %d checks, %d failed\n", checks, failures);
  return failures != 0;
}

}  // extern "C"
