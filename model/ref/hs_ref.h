// Reference model of the gateway firewall's flow table, policy, NAT and flood guards
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <optional>
#include <string>
#include <unordered_map>
#include <vector>

namespace hs_ref {

// geometry
constexpr int channels = 2;
constexpr int slot_bits = 20;
constexpr uint32_t slots = 1u << slot_bits;
constexpr int row_slots = 64;
constexpr uint32_t rows = slots / row_slots;
constexpr int probe_window = 16;
constexpr int slice_slots = 8;
constexpr int row_slices = row_slots / slice_slots;
constexpr int ports = 4;
constexpr int rules = 1024;
constexpr int recent_records_default = 32;
constexpr int pool_ports = 32256;
constexpr int pool_words = 504;
constexpr uint16_t nat_port_first = 1024;

constexpr uint8_t proto_icmp = 1;
constexpr uint8_t proto_tcp = 6;
constexpr uint8_t proto_udp = 17;

constexpr uint8_t tcp_fin = 0x01;
constexpr uint8_t tcp_syn = 0x02;
constexpr uint8_t tcp_rst = 0x04;
constexpr uint8_t tcp_psh = 0x08;
constexpr uint8_t tcp_ack = 0x10;

constexpr uint8_t icmp_echo_reply = 0;
constexpr uint8_t icmp_echo_request = 8;

constexpr uint8_t scale_none = 15;

enum class Entry : uint8_t { empty = 0, flow = 1, alias = 2, reserved = 3 };

enum class Side : uint8_t { none = 0, syn = 1, est = 2, fin = 3, fin_acked = 4, rst = 5 };

enum class Reason : uint8_t {
  forward = 0,
  no_flow = 1,
  policy_deny = 2,
  policy_full = 3,
  flood = 4,
  tcp_check = 5,
  ecc = 6,
  nat_empty = 7,
  nat_stale = 8,
  table_full = 9,
  reset = 10,
  age = 11,
  unsupported = 12,
  not_ready = 13,
};
constexpr int reason_count = 14;

enum class NatOp : uint8_t { none = 0, rewrite_src = 1, rewrite_dst = 2 };

const char* reason_name(Reason reason);
std::optional<Reason> reason_from_name(const std::string& name);

// ---------------------------------------------------------------- formats

struct FlowKey {
  uint32_t ip_a = 0;
  uint32_t ip_b = 0;
  uint16_t port_a = 0;
  uint16_t port_b = 0;
  uint8_t proto = 0;

  bool operator==(const FlowKey& other) const {
    return ip_a == other.ip_a && ip_b == other.ip_b && port_a == other.port_a &&
           port_b == other.port_b && proto == other.proto;
  }
  bool operator!=(const FlowKey& other) const { return !(*this == other); }
};

// A record is 8 beats of 32 bits, bit n in bit n%32 of beat n/32.
using Beats = std::array<uint32_t, 8>;

struct FlowRecord {
  uint8_t bound = 0;
  Entry entry_type = Entry::flow;
  bool nat = false;
  bool orig_dir = false;
  uint8_t scale_a = scale_none;
  uint8_t scale_b = scale_none;
  uint16_t last_seen = 0;
  FlowKey key;
  uint16_t nat_port = 0;
  uint8_t state_a = 0;  // Side, kept raw so any 3-bit value survives unpack
  uint8_t state_b = 0;
  uint8_t ingress = 0;
  uint32_t seq_edge_a = 0;
  uint32_t seq_edge_b = 0;
  uint16_t window_a = 0;
  uint16_t window_b = 0;

  bool operator==(const FlowRecord& other) const;
};

struct AliasRecord {
  uint8_t bound = 0;
  Entry entry_type = Entry::alias;
  uint8_t zero = 0;  // bits 11:6 of beat 0
  uint32_t primary_slot = 0;
  FlowKey key;  // reply key
  uint16_t nat_port = 0;
  FlowKey primary_key;

  bool operator==(const AliasRecord& other) const;
};

Beats pack_flow(const FlowRecord& record);
FlowRecord unpack_flow(const Beats& beats);
Beats pack_alias(const AliasRecord& record);
AliasRecord unpack_alias(const Beats& beats);

// fields common to every entry type
uint8_t beats_bound(const Beats& beats);
Entry beats_entry(const Beats& beats);
FlowKey beats_key(const Beats& beats);
Beats with_bound(Beats beats, uint8_t bound);
Beats with_entry(Beats beats, Entry entry);
// a deleted slot: empty, every field zero but the bound
Beats deleted_slot(const Beats& beats);

struct PolicyRule {
  uint32_t src_ip = 0;
  uint32_t dst_ip = 0;
  uint16_t src_port_lo = 0;
  uint16_t src_port_hi = 0xFFFF;
  uint16_t dst_port_lo = 0;
  uint16_t dst_port_hi = 0xFFFF;
  uint8_t src_prefix = 0;  // 6 bits
  uint8_t dst_prefix = 0;  // 6 bits
  uint8_t proto = 0;
  bool proto_any = false;
  uint8_t ingress_mask = 0;  // 4 bits
  bool valid = false;
  bool permit = false;
  bool nat = false;

  bool operator==(const PolicyRule& other) const;
};

// Four 64-bit words, word 0 first. Reserved bits are dropped on unpack.
using RuleWords = std::array<uint64_t, 4>;
RuleWords pack_rule(const PolicyRule& rule);
PolicyRule unpack_rule(const RuleWords& words);

// ---------------------------------------------------------------- codes

// Hsiao columns: weight-3 bytes in rising order (0 to 55), then weight 5 (56 to 63)
uint8_t hsiao_column(int index);

// SDRAM beat, 32 data bits and a 23-bit address {bank, row, column}
uint8_t beat_check(uint32_t data, uint32_t address);

struct BeatResult {
  uint32_t data = 0;
  bool corrected = false;
  bool uncorrectable = false;
  bool address_error = false;  // also sets uncorrectable
};

// beat bits 31:0 data, 39:32 check
BeatResult beat_decode(uint64_t beat, uint32_t address);
uint64_t beat_encode(uint32_t data, uint32_t address);

// Block RAM word, check bits in 71:64
uint8_t secded72_check(uint64_t data);

struct Secded72Result {
  uint64_t data = 0;
  bool corrected = false;
  bool uncorrectable = false;
};

Secded72Result secded72_decode(uint64_t data, uint8_t check);

// ---------------------------------------------------------------- hash and address

// HASH_KEY0 to HASH_KEY4 as written to the registers: K[135:104], K[103:72],
// K[71:40], K[39:8], then K[7:0] in bits 7:0 of the last one.
using HashKey = std::array<uint32_t, 5>;

uint32_t toeplitz_hash(const HashKey& hash_key, const FlowKey& key);

struct Canonical {
  FlowKey key;
  bool dir = false;  // 0 when the source is endpoint a
};

Canonical canonical_key(uint32_t src_ip, uint32_t dst_ip, uint16_t src_port, uint16_t dst_port,
                        uint8_t proto);

struct Placement {
  int channel = 0;
  uint32_t home = 0;
  bool nat_key = false;
  bool nat_side = false;
};

Placement place_key(const FlowKey& key, uint32_t hash, const std::array<uint32_t, 2>& nat_addr);

inline uint32_t slot_row(uint32_t slot) { return slot >> 6; }
inline uint32_t slot_in_row(uint32_t slot) { return slot & 63; }
inline uint32_t slot_bank(uint32_t slot) { return (slot >> 6) & 3; }
inline uint32_t slot_sdram_row(uint32_t slot) { return (slot >> 8) & 0xFFF; }
inline uint32_t slot_column(uint32_t slot) { return (slot & 63) << 3; }

// Slot at distance d from home, wrapping within the row
inline uint32_t probe_slot(uint32_t home, int distance) {
  return (home & ~63u) | ((home + static_cast<uint32_t>(distance)) & 63u);
}

// 23-bit address of beat k of a slot: {bank, row, column + k}
uint32_t beat_address(uint32_t slot, int beat);

// ---------------------------------------------------------------- configuration

struct Timeouts {
  uint16_t tcp_syn = 30;
  uint16_t tcp_est = 7440;
  uint16_t tcp_fin = 120;
  uint16_t tcp_close = 10;
  uint16_t udp_one = 30;
  uint16_t udp_both = 180;
  uint16_t icmp = 30;
};

struct GuardConfig {
  uint32_t alpha = 0;  // Q0.16, at most 65536
  uint32_t syn_limit = 0x1FFFF;
  uint32_t new_limit = 0x1FFFF;
  uint32_t icmp_limit = 0x1FFFF;
  uint32_t half_open_budget = 0;
};

struct Config {
  HashKey hash_key{};
  std::array<uint32_t, 2> nat_addr{};
  uint8_t pair_inside = 0;  // bit p: inside port of pair p is 2p + bit
  Timeouts timeouts;
  std::array<GuardConfig, ports> guard{};
  int recent_records = recent_records_default;  // 0 models an arbiter without the buffer
};

// ---------------------------------------------------------------- packets and verdicts

struct Packet {
  uint8_t ingress = 0;
  uint32_t src_ip = 0;
  uint32_t dst_ip = 0;
  uint16_t src_port = 0;  // ICMP echo: the identifier, in both ports
  uint16_t dst_port = 0;
  uint8_t proto = proto_udp;
  uint8_t tcp_flags = 0;
  uint32_t tcp_seq = 0;
  uint32_t tcp_ack = 0;
  uint16_t tcp_window = 0;
  uint8_t tcp_wscale = 0;
  bool wscale_ok = false;
  uint16_t l4_length = 0;
  uint8_t icmp_type = icmp_echo_request;
  bool policy_full = false;  // the engine found both policy batches full
  uint16_t nat_port = 0;     // port the engine took for a new translated flow, 0 to let the pool choose
};

struct Verdict {
  bool forward = false;
  Reason reason = Reason::forward;
  NatOp nat_op = NatOp::none;
  uint32_t nat_ip = 0;
  uint16_t nat_port = 0;

  bool operator==(const Verdict& other) const {
    return forward == other.forward && reason == other.reason && nat_op == other.nat_op &&
           nat_ip == other.nat_ip && nat_port == other.nat_port;
  }
};

enum class Path : uint8_t {
  none,      // dropped before the lookup
  hit,       // the key's own entry
  alias,     // reply through an alias to its primary
  inserted,  // a first packet that made an entry
  miss,      // no entry and none made
};

struct Diagnostics {
  FlowKey key;
  bool dir = false;
  int channel = 0;
  uint32_t home = 0;
  bool nat_key = false;
  bool nat_side = false;
  Path path = Path::none;
  bool from_recent = false;      // entry came from the recent-record buffer
  uint32_t slot = 0;             // slot of the entry used or made
  int distance = -1;             // its distance from the home slot
  uint32_t alias_slot = 0;       // alias used or made
  bool record_valid = false;     // record_after holds the entry after the packet
  FlowRecord record_after;
  bool record_written = false;
  bool reached_policy = false;   // a first packet admitted by the guard
  bool guard_queried = false;
  int rule_index = -1;           // matching rule, -1 for none
  int corrected = 0;             // slot reads with a corrected error
  int invalidated = 0;           // slots invalidated after an uncorrectable read
  bool nat_port_refused = false; // the engine's NAT port was taken or of the wrong parity
};

struct Result {
  Verdict verdict;
  Diagnostics diag;
};

// ---------------------------------------------------------------- counters

// The first sixteen follow the channel counter registers. The model cannot
// see lock waits, chaining or give-ups, so those stay at zero.
enum class ChannelCounter : int {
  reads = 0,
  writes = 1,
  corrected = 2,       // beats
  uncorrectable = 3,   // beats with a double error
  address_errors = 4,  // beats
  lock_waits = 5,
  chained = 6,
  recent_hits = 7,
  nat_pool_empty = 8,
  table_full = 9,
  walk_slices = 10,
  walk_expiries = 11,
  walk_give_ups = 12,
  pair_deletes = 13,
  walk_passes = 14,
  nat_ports_taken = 15,
  // model only
  packets,
  invalidated,
  inserts,
  alias_inserts,
  packet_deletes,
  bounds_lowered,
  nat_allocated,
  nat_freed,
  count
};

enum class PortCounter : int {
  packets,
  forwarded,
  dropped,
  // followed by one counter a reason
  count
};

const char* channel_counter_name(ChannelCounter counter);

// ---------------------------------------------------------------- model

struct SlotRead {
  Beats data{};
  bool corrected = false;
  bool uncorrectable = false;
  bool address_error = false;
};

struct GuardRates {
  uint32_t syn = 0;
  uint32_t new_flows = 0;
  uint32_t icmp = 0;
  bool throttled = false;
};

class Model {
 public:
  explicit Model(const Config& config = Config());

  // configuration, may change between packets
  void set_config(const Config& config);
  const Config& config() const { return config_; }
  void set_rule(int index, const PolicyRule& rule);
  const PolicyRule& rule(int index) const { return rules_.at(static_cast<size_t>(index)); }

  // resets of one domain
  void reset_sys();               // table cleared, pools refilled, recent buffer cleared
  void set_table_ready(bool ready);
  bool table_ready() const { return table_ready_; }
  void reset_flow();              // table kept, pools wait for rebuild_pools
  void rebuild_pools(int channel);
  void rebuild_slice(int channel, uint32_t row, int slice);  // a slice the rebuild took under the lock
  bool pool_rebuilding(int channel) const { return pools_[channel].rebuilding; }

  // packets, in the order the engines took them
  Result process(const Packet& packet, uint16_t now_tick, uint64_t guard_interval);

  // aging walk, one slice of 8 slots
  void age_slice(int channel, uint32_t row, int slice, uint16_t now_tick);
  void age_all(uint16_t now_tick);  // every row holding a written slot, in walk order

  // With split deletes the walk leaves the alias step of a translated
  // flow's delete pending until finish_alias_delete, so a reply between the
  // two steps can be replayed. Pair checks skip flows whose delete is pending.
  void set_split_deletes(bool split) { split_deletes_ = split; }
  int pending_alias_deletes(int channel) const;
  bool finish_alias_delete(int channel);  // oldest first, false when none

  // upsets in the SDRAM copy of a slot, bit 0 to 39 of a beat (32 and up are check bits)
  void flip_bit(int channel, uint32_t slot, int beat, int bit);
  void misplace_beat(int channel, uint32_t slot, int beat, uint32_t written_address);

  // double errors in on-chip RAMs, with the outcomes the specification gives
  void damage_rule(int index);                  // matches every packet and denies until written again
  void damage_pool_word(int channel, int word); // its 64 ports stay taken until a rebuild
  void damage_recent(int channel, uint32_t slot);  // the buffered copy is discarded

  // direct access for the testbench
  std::array<uint64_t, 8> raw_slot(int channel, uint32_t slot) const;
  void set_raw_slot(int channel, uint32_t slot, const std::array<uint64_t, 8>& beats);
  SlotRead peek_slot(int channel, uint32_t slot) const;  // decode without side effects
  void write_record(int channel, uint32_t slot, const Beats& data);  // through the recent buffer
  std::vector<uint32_t> written_slots(int channel) const;  // every slot not in its cleared state
  bool in_recent(int channel, uint32_t slot) const;
  int recent_age(int channel, uint32_t slot) const;  // writes since, -1 when not buffered

  // NAT pools
  int pool_free(int channel) const;
  bool pool_port_free(int channel, uint16_t port) const;

  // Flood guards, brought up to the interval given. Guard registers take
  // effect at the next interval, so bring the guards up to the current
  // interval before changing them with set_config.
  GuardRates guard_rates(int port, uint64_t guard_interval);
  void advance_guards(uint64_t guard_interval);

  // counters
  uint64_t channel_counter(int channel, ChannelCounter counter) const;
  uint64_t port_counter(int port, PortCounter counter) const;
  uint64_t port_drops(int port, Reason reason) const;
  bool alarm() const { return alarm_; }
  void clear_alarm() { alarm_ = false; }
  void clear_counters();

 private:
  struct Lookup {
    bool hit = false;
    bool from_recent = false;
    bool ecc_fail = false;
    uint32_t slot = 0;
    int distance = -1;
    SlotRead entry;
    int read_upto = -1;  // distances 0 to read_upto were read
    std::array<SlotRead, probe_window> window{};
  };

  struct Pool {
    std::array<uint64_t, pool_words> free_bits{};  // set bit means free
    std::array<bool, pool_words> damaged{};
    int lost = 0;  // free ports that a double error turned taken, not in NAT_PORTS_TAKEN
    int pointer = 0;
    bool rebuilding = false;
  };

  struct Guard {
    bool started = false;
    uint64_t interval = 0;
    std::array<uint32_t, 3> rate{};   // syn, new, icmp in Q9.8
    std::array<uint32_t, 3> count{};
    uint32_t admitted_tcp = 0;
    uint32_t admitted_other = 0;
    GuardConfig active;  // registers in force for this interval
  };

  struct WalkPass {
    bool active = false;
    uint32_t row = 0;
    int next_slice = 0;
    std::array<int, row_slots> found{};
  };

  struct Recent {
    uint32_t slot = 0;
    Beats data{};
    uint64_t written = 0;  // write number
  };

  struct PendingDelete {
    FlowRecord primary;
    uint32_t primary_slot = 0;
  };

  struct Channel {
    std::unordered_map<uint32_t, std::array<uint64_t, 8>> store;
    std::deque<PendingDelete> pending;
    std::deque<Recent> recent;  // newest at the back
    uint64_t writes = 0;
    WalkPass walk;
    std::array<uint64_t, static_cast<int>(ChannelCounter::count)> counters{};
  };

  // SDRAM access
  SlotRead read_slot(int channel, uint32_t slot);
  void write_slot(int channel, uint32_t slot, const Beats& data);
  void invalidate(int channel, uint32_t slot);
  std::optional<Beats> recent_find_key(int channel, const FlowKey& key, uint32_t* slot) const;
  std::optional<Beats> recent_find_slot(int channel, uint32_t slot) const;
  void count(int channel, ChannelCounter counter, uint64_t amount = 1);

  // table
  Lookup lookup(int channel, uint32_t home, const FlowKey& key, bool use_recent, int* corrected,
                int* invalidated);
  bool read_rest_of_window(int channel, uint32_t home, Lookup& lookup, int* corrected,
                           int* invalidated);
  int first_empty(const Lookup& lookup) const;
  uint32_t place_entry(int channel, uint32_t home, Lookup& lookup, int distance, Beats entry);
  void note_insert(int channel, uint32_t home, uint32_t slot);

  // NAT
  FlowKey reply_key(const FlowRecord& primary) const;
  uint32_t nat_address(uint8_t ingress) const;
  bool pair_matches(const FlowRecord& primary, uint32_t primary_slot, const AliasRecord& alias) const;
  std::optional<uint16_t> pool_allocate(int channel);
  bool pool_take(int channel, uint16_t port);
  bool delete_pending(int channel, uint32_t primary_slot) const;
  void pool_release(int channel, uint16_t port);
  void pool_fill(int channel);
  bool delete_alias_of(int channel, const FlowRecord& primary, uint32_t primary_slot);
  bool alias_present(int channel, const FlowRecord& primary, uint32_t primary_slot);
  bool primary_present(int channel, const AliasRecord& alias);

  // flow rules
  Verdict packet_on_entry(const Packet& packet, FlowRecord& record, bool sender_b, uint16_t now,
                          bool* accepted) const;
  FlowRecord new_record(const Packet& packet, const Canonical& canonical, uint16_t now) const;
  bool expired(const FlowRecord& record, uint16_t now) const;

  // guard and policy
  void guard_advance(int port, uint64_t interval);
  bool guard_admit(int port, const Packet& packet);
  int policy_match(const Packet& packet) const;
  std::array<bool, rules> rule_damaged_{};

  Config config_;
  std::array<PolicyRule, rules> rules_{};
  std::array<uint32_t, 104> hash_windows_{};
  std::array<Channel, channels> channels_;
  std::array<Pool, channels> pools_;
  std::array<Guard, ports> guards_;
  std::array<std::array<uint64_t, 3 + reason_count>, ports> port_counters_{};
  bool table_ready_ = true;
  bool split_deletes_ = false;
  bool alarm_ = false;

  void compute_hash_windows();
  uint32_t hash(const FlowKey& key) const;
};

}  // namespace hs_ref
