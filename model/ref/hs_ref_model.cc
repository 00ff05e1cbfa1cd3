// Flow table, TCP rules, NAT, policy and flood guards
#include <algorithm>

#include "hs_ref.h"

namespace hs_ref {

namespace {

constexpr int guard_syn = 0;
constexpr int guard_new = 1;
constexpr int guard_icmp = 2;
constexpr uint32_t rate_max = (1u << 17) - 1;
constexpr uint32_t count_max = 511;

bool live(Entry entry) { return entry == Entry::flow || entry == Entry::alias; }

uint8_t side(uint8_t value) { return value; }
constexpr uint8_t none = static_cast<uint8_t>(Side::none);
constexpr uint8_t syn = static_cast<uint8_t>(Side::syn);
constexpr uint8_t est = static_cast<uint8_t>(Side::est);
constexpr uint8_t fin = static_cast<uint8_t>(Side::fin);
constexpr uint8_t fin_acked = static_cast<uint8_t>(Side::fin_acked);
constexpr uint8_t rst = static_cast<uint8_t>(Side::rst);

int32_t sequence_difference(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b); }

int distance_in_row(uint32_t home, uint32_t slot) { return static_cast<int>((slot - home) & 63u); }

}  // namespace

const char* channel_counter_name(ChannelCounter counter) {
  static const char* const names[] = {
      "reads",         "writes",         "corrected",     "uncorrectable", "address_errors",  "lock_waits",
      "chained",       "recent_hits",    "nat_pool_empty", "table_full",   "walk_slices",     "walk_expiries",
      "walk_give_ups", "pair_deletes",   "walk_passes",   "nat_ports_taken", "packets",       "invalidated",
      "inserts",       "alias_inserts",  "packet_deletes", "bounds_lowered", "nat_allocated", "nat_freed"};
  int index = static_cast<int>(counter);
  return (index >= 0 && index < static_cast<int>(ChannelCounter::count)) ? names[index] : "?";
}

Model::Model(const Config& config) {
  set_config(config);
  for (int channel = 0; channel < channels; channel++) pool_fill(channel);
}

void Model::set_config(const Config& config) {
  config_ = config;
  compute_hash_windows();
  for (Channel& channel : channels_) {
    while (static_cast<int>(channel.recent.size()) > std::max(config_.recent_records, 0)) channel.recent.pop_front();
  }
}

void Model::set_rule(int index, const PolicyRule& rule) {
  rules_.at(static_cast<size_t>(index)) = rule;
  rule_damaged_.at(static_cast<size_t>(index)) = false;
}

void Model::damage_rule(int index) { rule_damaged_.at(static_cast<size_t>(index)) = true; }

void Model::damage_pool_word(int channel, int word) {
  Pool& pool = pools_[static_cast<size_t>(channel)];
  pool.lost += __builtin_popcountll(pool.free_bits.at(static_cast<size_t>(word)));
  pool.free_bits.at(static_cast<size_t>(word)) = 0;
  pool.damaged.at(static_cast<size_t>(word)) = true;
}

void Model::damage_recent(int channel, uint32_t slot) {
  std::deque<Recent>& recent = channels_[static_cast<size_t>(channel)].recent;
  for (auto entry = recent.begin(); entry != recent.end(); ++entry) {
    if (entry->slot == slot) {
      recent.erase(entry);
      return;
    }
  }
}

void Model::compute_hash_windows() {
  // window of input bit i is K[135-i : 104-i]
  std::array<bool, 136> bits{};
  for (int bit = 0; bit < 136; bit++) {
    if (bit < 8) {
      bits[static_cast<size_t>(bit)] = (config_.hash_key[4] >> bit) & 1;
    } else {
      int above = bit - 8;
      bits[static_cast<size_t>(bit)] = (config_.hash_key[static_cast<size_t>(3 - above / 32)] >> (above % 32)) & 1;
    }
  }
  for (int i = 0; i < 104; i++) {
    uint32_t window = 0;
    for (int j = 0; j < 32; j++) window = (window << 1) | (bits[static_cast<size_t>(135 - i - j)] ? 1u : 0u);
    hash_windows_[static_cast<size_t>(i)] = window;
  }
}

uint32_t Model::hash(const FlowKey& key) const {
  uint8_t bytes[13] = {
      static_cast<uint8_t>(key.ip_a >> 24),   static_cast<uint8_t>(key.ip_a >> 16), static_cast<uint8_t>(key.ip_a >> 8),
      static_cast<uint8_t>(key.ip_a),         static_cast<uint8_t>(key.ip_b >> 24), static_cast<uint8_t>(key.ip_b >> 16),
      static_cast<uint8_t>(key.ip_b >> 8),    static_cast<uint8_t>(key.ip_b),       static_cast<uint8_t>(key.port_a >> 8),
      static_cast<uint8_t>(key.port_a),       static_cast<uint8_t>(key.port_b >> 8), static_cast<uint8_t>(key.port_b),
      key.proto};
  uint32_t result = 0;
  for (int i = 0; i < 104; i++) {
    if ((bytes[i / 8] >> (7 - i % 8)) & 1) result ^= hash_windows_[static_cast<size_t>(i)];
  }
  return result;
}

// ---------------------------------------------------------------- resets

void Model::reset_sys() {
  for (int channel = 0; channel < channels; channel++) {
    Channel& state = channels_[static_cast<size_t>(channel)];
    state.store.clear();
    state.pending.clear();
    state.recent.clear();
    state.walk = WalkPass();
    pool_fill(channel);
  }
  table_ready_ = false;
}

void Model::set_table_ready(bool ready) { table_ready_ = ready; }

void Model::reset_flow() {
  for (int channel = 0; channel < channels; channel++) {
    Channel& state = channels_[static_cast<size_t>(channel)];
    state.recent.clear();
    state.pending.clear();
    state.walk = WalkPass();
    pools_[static_cast<size_t>(channel)].rebuilding = true;
  }
  guards_ = {};
}

void Model::rebuild_pools(int channel) {
  Pool& pool = pools_[static_cast<size_t>(channel)];
  pool_fill(channel);
  Channel& state = channels_[static_cast<size_t>(channel)];
  std::vector<uint32_t> stored;
  stored.reserve(state.store.size());
  for (const auto& entry : state.store) stored.push_back(entry.first);
  std::sort(stored.begin(), stored.end());

  // Slices whose read met an error are taken again under the lock, as a
  // testbench that sees those slices reports them through rebuild_slice.
  std::vector<uint32_t> damaged;
  for (uint32_t slot : stored) {
    SlotRead read = read_slot(channel, slot);
    if (read.corrected || read.uncorrectable) {
      uint32_t slice = slot / slice_slots;
      if (damaged.empty() || damaged.back() != slice) damaged.push_back(slice);
    }
    if (read.uncorrectable) continue;

    // translated primaries and aliases keep their ports
    uint16_t port;
    Entry entry = beats_entry(read.data);
    if (entry == Entry::flow && unpack_flow(read.data).nat) port = unpack_flow(read.data).nat_port;
    else if (entry == Entry::alias) port = unpack_alias(read.data).nat_port;
    else continue;
    if (port < nat_port_first || ((port - nat_port_first) & 1) != channel) continue;
    int index = (port - nat_port_first - channel) / 2;
    pool.free_bits[static_cast<size_t>(index / 64)] &= ~(1ull << (index % 64));
  }
  for (uint32_t slice : damaged) rebuild_slice(channel, slice / row_slices, static_cast<int>(slice % row_slices));
  pool.pointer = 0;
  pool.rebuilding = false;
  count(channel, ChannelCounter::walk_passes);
}

// The rebuild scrubs and invalidates like the walk, and expires, deletes and checks nothing.
void Model::rebuild_slice(int channel, uint32_t row, int slice) {
  count(channel, ChannelCounter::walk_slices);
  row &= rows - 1;
  slice &= row_slices - 1;
  for (int index = 0; index < slice_slots; index++) {
    uint32_t slot = row * row_slots + static_cast<uint32_t>(slice * slice_slots + index);
    SlotRead read = read_slot(channel, slot);
    if (read.uncorrectable) invalidate(channel, slot);
    else if (read.corrected) write_slot(channel, slot, read.data);
  }
}

// ---------------------------------------------------------------- SDRAM access

void Model::count(int channel, ChannelCounter counter, uint64_t amount) {
  channels_[static_cast<size_t>(channel)].counters[static_cast<size_t>(counter)] += amount;
}

std::array<uint64_t, 8> Model::raw_slot(int channel, uint32_t slot) const {
  const Channel& state = channels_[static_cast<size_t>(channel)];
  auto found = state.store.find(slot);
  if (found != state.store.end()) return found->second;
  std::array<uint64_t, 8> cleared{};
  for (int beat = 0; beat < 8; beat++) cleared[static_cast<size_t>(beat)] = beat_encode(0, beat_address(slot, beat));
  return cleared;
}

void Model::set_raw_slot(int channel, uint32_t slot, const std::array<uint64_t, 8>& beats) {
  channels_[static_cast<size_t>(channel)].store[slot] = beats;
}

SlotRead Model::peek_slot(int channel, uint32_t slot) const {
  std::array<uint64_t, 8> raw = raw_slot(channel, slot);
  SlotRead read;
  for (int beat = 0; beat < 8; beat++) {
    BeatResult result = beat_decode(raw[static_cast<size_t>(beat)], beat_address(slot, beat));
    read.data[static_cast<size_t>(beat)] = result.data;
    read.corrected |= result.corrected;
    read.uncorrectable |= result.uncorrectable;
    read.address_error |= result.address_error;
  }
  return read;
}

SlotRead Model::read_slot(int channel, uint32_t slot) {
  std::array<uint64_t, 8> raw = raw_slot(channel, slot);
  SlotRead read;
  for (int beat = 0; beat < 8; beat++) {
    BeatResult result = beat_decode(raw[static_cast<size_t>(beat)], beat_address(slot, beat));
    read.data[static_cast<size_t>(beat)] = result.data;
    read.corrected |= result.corrected;
    read.uncorrectable |= result.uncorrectable;
    read.address_error |= result.address_error;
    if (result.address_error) count(channel, ChannelCounter::address_errors);
    else if (result.uncorrectable) count(channel, ChannelCounter::uncorrectable);
    else if (result.corrected) count(channel, ChannelCounter::corrected);
  }
  count(channel, ChannelCounter::reads);
  return read;
}

void Model::write_slot(int channel, uint32_t slot, const Beats& data) {
  Channel& state = channels_[static_cast<size_t>(channel)];
  bool cleared = std::all_of(data.begin(), data.end(), [](uint32_t word) { return word == 0; });
  if (cleared) {
    state.store.erase(slot);
  } else {
    std::array<uint64_t, 8> raw{};
    for (int beat = 0; beat < 8; beat++) {
      raw[static_cast<size_t>(beat)] = beat_encode(data[static_cast<size_t>(beat)], beat_address(slot, beat));
    }
    state.store[slot] = raw;
  }
  count(channel, ChannelCounter::writes);
  state.writes++;

  if (config_.recent_records <= 0) return;
  for (auto entry = state.recent.begin(); entry != state.recent.end(); ++entry) {
    if (entry->slot == slot) {
      state.recent.erase(entry);
      break;
    }
  }
  state.recent.push_back(Recent{slot, data, state.writes});
  while (static_cast<int>(state.recent.size()) > config_.recent_records) state.recent.pop_front();
}

void Model::write_record(int channel, uint32_t slot, const Beats& data) { write_slot(channel, slot, data); }

// Every field but the bound is cleared.
void Model::invalidate(int channel, uint32_t slot) {
  Beats data{};
  data = with_bound(data, 15);
  write_slot(channel, slot, data);
  count(channel, ChannelCounter::invalidated);
  alarm_ = true;
}

std::optional<Beats> Model::recent_find_key(int channel, const FlowKey& key, uint32_t* slot) const {
  if (config_.recent_records <= 0) return std::nullopt;
  const Channel& state = channels_[static_cast<size_t>(channel)];
  for (auto entry = state.recent.rbegin(); entry != state.recent.rend(); ++entry) {
    if (live(beats_entry(entry->data)) && beats_key(entry->data) == key) {
      *slot = entry->slot;
      return entry->data;
    }
  }
  return std::nullopt;
}

std::optional<Beats> Model::recent_find_slot(int channel, uint32_t slot) const {
  if (config_.recent_records <= 0) return std::nullopt;
  const Channel& state = channels_[static_cast<size_t>(channel)];
  for (auto entry = state.recent.rbegin(); entry != state.recent.rend(); ++entry) {
    if (entry->slot == slot) return entry->data;
  }
  return std::nullopt;
}

std::vector<uint32_t> Model::written_slots(int channel) const {
  std::vector<uint32_t> result;
  for (const auto& entry : channels_[static_cast<size_t>(channel)].store) result.push_back(entry.first);
  std::sort(result.begin(), result.end());
  return result;
}

bool Model::in_recent(int channel, uint32_t slot) const { return recent_find_slot(channel, slot).has_value(); }

int Model::recent_age(int channel, uint32_t slot) const {
  const Channel& state = channels_[static_cast<size_t>(channel)];
  for (const Recent& entry : state.recent) {
    if (entry.slot == slot) return static_cast<int>(state.writes - entry.written);
  }
  return -1;
}

void Model::flip_bit(int channel, uint32_t slot, int beat, int bit) {
  std::array<uint64_t, 8> raw = raw_slot(channel, slot);
  raw[static_cast<size_t>(beat & 7)] ^= 1ull << (bit % 40);
  set_raw_slot(channel, slot, raw);
}

void Model::misplace_beat(int channel, uint32_t slot, int beat, uint32_t written_address) {
  std::array<uint64_t, 8> raw = raw_slot(channel, slot);
  uint32_t data = static_cast<uint32_t>(raw[static_cast<size_t>(beat & 7)]);
  raw[static_cast<size_t>(beat & 7)] = beat_encode(data, written_address);
  set_raw_slot(channel, slot, raw);
}

// ---------------------------------------------------------------- lookup and insert

Model::Lookup Model::lookup(int channel, uint32_t home, const FlowKey& key, bool use_recent, int* corrected,
                            int* invalidated) {
  Lookup result;
  if (use_recent) {
    uint32_t slot = 0;
    std::optional<Beats> buffered = recent_find_key(channel, key, &slot);
    if (buffered) {
      count(channel, ChannelCounter::recent_hits);
      result.hit = true;
      result.from_recent = true;
      result.slot = slot;
      result.distance = distance_in_row(home, slot);
      result.entry.data = *buffered;
      return result;
    }
  }

  // home slot
  SlotRead home_read = read_slot(channel, home);
  result.window[0] = home_read;
  result.read_upto = 0;
  if (home_read.corrected) ++*corrected;
  if (home_read.uncorrectable) {
    invalidate(channel, home);
    ++*invalidated;
    result.ecc_fail = true;
    return result;
  }
  if (live(beats_entry(home_read.data)) && beats_key(home_read.data) == key) {
    result.hit = true;
    result.slot = home;
    result.distance = 0;
    result.entry = home_read;
    return result;
  }

  // slots 1 to bound in one read
  int bound = beats_bound(home_read.data);
  if (bound == 0) return result;
  for (int distance = 1; distance <= bound; distance++) {
    result.window[static_cast<size_t>(distance)] = read_slot(channel, probe_slot(home, distance));
  }
  result.read_upto = bound;
  for (int distance = 1; distance <= bound; distance++) {
    const SlotRead& read = result.window[static_cast<size_t>(distance)];
    if (read.corrected) ++*corrected;
    if (read.uncorrectable) {
      invalidate(channel, probe_slot(home, distance));
      ++*invalidated;
      result.ecc_fail = true;
    }
  }
  if (result.ecc_fail) return result;
  for (int distance = 1; distance <= bound; distance++) {
    const SlotRead& read = result.window[static_cast<size_t>(distance)];
    if (live(beats_entry(read.data)) && beats_key(read.data) == key) {
      result.hit = true;
      result.slot = probe_slot(home, distance);
      result.distance = distance;
      result.entry = read;
      return result;
    }
  }
  return result;
}

bool Model::read_rest_of_window(int channel, uint32_t home, Lookup& lookup, int* corrected, int* invalidated) {
  int first = lookup.read_upto + 1;
  if (first >= probe_window) return true;
  for (int distance = first; distance < probe_window; distance++) {
    lookup.window[static_cast<size_t>(distance)] = read_slot(channel, probe_slot(home, distance));
  }
  lookup.read_upto = probe_window - 1;
  bool clean = true;
  for (int distance = first; distance < probe_window; distance++) {
    const SlotRead& read = lookup.window[static_cast<size_t>(distance)];
    if (read.corrected) ++*corrected;
    if (read.uncorrectable) {
      invalidate(channel, probe_slot(home, distance));
      ++*invalidated;
      clean = false;
    }
  }
  return clean;
}

int Model::first_empty(const Lookup& lookup) const {
  for (int distance = 0; distance <= lookup.read_upto; distance++) {
    if (beats_entry(lookup.window[static_cast<size_t>(distance)].data) == Entry::empty) return distance;
  }
  return -1;
}

uint32_t Model::place_entry(int channel, uint32_t home, Lookup& lookup, int distance, Beats entry) {
  uint32_t slot = probe_slot(home, distance);
  SlotRead& target = lookup.window[static_cast<size_t>(distance)];
  target.data = with_bound(entry, beats_bound(target.data));
  target.corrected = false;
  write_slot(channel, slot, target.data);

  SlotRead& home_read = lookup.window[0];
  if (distance > beats_bound(home_read.data)) {
    home_read.data = with_bound(home_read.data, static_cast<uint8_t>(distance));
    home_read.corrected = false;
    write_slot(channel, home, home_read.data);
  }
  note_insert(channel, home, slot);
  return slot;
}

// An insert into the row the walk is passing through counts as found, so
// the bounds written after the last slice still cover it.
void Model::note_insert(int channel, uint32_t home, uint32_t slot) {
  WalkPass& walk = channels_[static_cast<size_t>(channel)].walk;
  if (!walk.active || walk.row != slot_row(home)) return;
  int& found = walk.found[slot_in_row(home)];
  found = std::max(found, distance_in_row(home, slot));
}

// ---------------------------------------------------------------- NAT

uint32_t Model::nat_address(uint8_t ingress) const { return config_.nat_addr[static_cast<size_t>((ingress >> 1) & 1)]; }

FlowKey Model::reply_key(const FlowRecord& primary) const {
  bool inside_b = primary.orig_dir;
  uint32_t remote_ip = inside_b ? primary.key.ip_a : primary.key.ip_b;
  uint16_t remote_port = inside_b ? primary.key.port_a : primary.key.port_b;
  if (primary.key.proto == proto_icmp) remote_port = primary.nat_port;
  return canonical_key(nat_address(primary.ingress), remote_ip, primary.nat_port, remote_port, primary.key.proto).key;
}

bool Model::pair_matches(const FlowRecord& primary, uint32_t primary_slot, const AliasRecord& alias) const {
  return primary.entry_type == Entry::flow && primary.nat && alias.entry_type == Entry::alias &&
         alias.primary_slot == primary_slot && alias.primary_key == primary.key &&
         alias.nat_port == primary.nat_port;
}

void Model::pool_fill(int channel) {
  Pool& pool = pools_[static_cast<size_t>(channel)];
  pool.free_bits.fill(~0ull);
  pool.damaged.fill(false);
  pool.lost = 0;
  pool.pointer = 0;
  pool.rebuilding = false;
}

std::optional<uint16_t> Model::pool_allocate(int channel) {
  Pool& pool = pools_[static_cast<size_t>(channel)];
  if (pool.rebuilding) return std::nullopt;
  for (int step = 0; step < pool_words; step++) {
    int word = (pool.pointer + step) % pool_words;
    uint64_t bits = pool.free_bits[static_cast<size_t>(word)];
    if (bits == 0) continue;
    int bit = __builtin_ctzll(bits);
    pool.free_bits[static_cast<size_t>(word)] &= ~(1ull << bit);
    pool.pointer = word;
    count(channel, ChannelCounter::nat_allocated);
    return static_cast<uint16_t>(nat_port_first + channel + 2 * (word * 64 + bit));
  }
  return std::nullopt;
}

// A port named by the engine is taken as next-fit would have left it.
bool Model::pool_take(int channel, uint16_t port) {
  Pool& pool = pools_[static_cast<size_t>(channel)];
  if (pool.rebuilding || port < nat_port_first || ((port - nat_port_first) & 1) != channel) return false;
  int index = (port - nat_port_first - channel) / 2;
  uint64_t& word = pool.free_bits[static_cast<size_t>(index / 64)];
  uint64_t bit = 1ull << (index % 64);
  if (!(word & bit)) return false;
  word &= ~bit;
  pool.pointer = index / 64;
  count(channel, ChannelCounter::nat_allocated);
  return true;
}

void Model::pool_release(int channel, uint16_t port) {
  if (port < nat_port_first || ((port - nat_port_first) & 1) != channel) return;
  int index = (port - nat_port_first - channel) / 2;
  if (pools_[static_cast<size_t>(channel)].damaged[static_cast<size_t>(index / 64)]) return;
  uint64_t& word = pools_[static_cast<size_t>(channel)].free_bits[static_cast<size_t>(index / 64)];
  uint64_t bit = 1ull << (index % 64);
  if (!(word & bit)) count(channel, ChannelCounter::nat_freed);
  word |= bit;
}

int Model::pool_free(int channel) const {
  int total = 0;
  for (uint64_t word : pools_[static_cast<size_t>(channel)].free_bits) total += __builtin_popcountll(word);
  return total;
}

bool Model::pool_port_free(int channel, uint16_t port) const {
  if (port < nat_port_first || ((port - nat_port_first) & 1) != channel) return false;
  int index = (port - nat_port_first - channel) / 2;
  return (pools_[static_cast<size_t>(channel)].free_bits[static_cast<size_t>(index / 64)] >> (index % 64)) & 1;
}

// The walk's own lookups read the SDRAM, never the recent buffer.
bool Model::delete_alias_of(int channel, const FlowRecord& primary, uint32_t primary_slot) {
  FlowKey key = reply_key(primary);
  uint32_t home = hash(key) & (slots - 1);
  int corrected = 0;
  int invalidated = 0;
  Lookup found = lookup(channel, home, key, false, &corrected, &invalidated);
  if (!found.hit || beats_entry(found.entry.data) != Entry::alias) return false;
  if (!pair_matches(primary, primary_slot, unpack_alias(found.entry.data))) return false;
  write_slot(channel, found.slot, deleted_slot(found.entry.data));
  return true;
}

bool Model::alias_present(int channel, const FlowRecord& primary, uint32_t primary_slot) {
  FlowKey key = reply_key(primary);
  uint32_t home = hash(key) & (slots - 1);
  int corrected = 0;
  int invalidated = 0;
  Lookup found = lookup(channel, home, key, false, &corrected, &invalidated);
  if (!found.hit || beats_entry(found.entry.data) != Entry::alias) return false;
  if (found.entry.corrected) write_slot(channel, found.slot, found.entry.data);
  return pair_matches(primary, primary_slot, unpack_alias(found.entry.data));
}

bool Model::primary_present(int channel, const AliasRecord& alias) {
  SlotRead read = read_slot(channel, alias.primary_slot);
  if (read.uncorrectable) {
    invalidate(channel, alias.primary_slot);
    return false;
  }
  if (read.corrected) write_slot(channel, alias.primary_slot, read.data);
  return pair_matches(unpack_flow(read.data), alias.primary_slot, alias);
}

// ---------------------------------------------------------------- flow rules

FlowRecord Model::new_record(const Packet& packet, const Canonical& canonical, uint16_t now) const {
  FlowRecord record;
  record.entry_type = Entry::flow;
  record.key = canonical.key;
  record.orig_dir = canonical.dir;
  record.ingress = packet.ingress & 3;
  record.last_seen = now;
  bool sender_b = canonical.dir;
  (sender_b ? record.state_b : record.state_a) = syn;
  if (packet.proto == proto_tcp) {
    uint32_t segment_end = packet.tcp_seq + packet.l4_length + 1u + ((packet.tcp_flags & tcp_fin) ? 1u : 0u);
    (sender_b ? record.seq_edge_b : record.seq_edge_a) = segment_end;
    (sender_b ? record.window_b : record.window_a) = packet.tcp_window;
    (sender_b ? record.scale_b : record.scale_a) = packet.wscale_ok ? (packet.tcp_wscale & 0xF) : scale_none;
  }
  return record;
}

Verdict Model::packet_on_entry(const Packet& packet, FlowRecord& record, bool sender_b, uint16_t now,
                               bool* accepted) const {
  Verdict verdict;
  *accepted = false;
  uint8_t& state_x = sender_b ? record.state_b : record.state_a;
  uint8_t& state_y = sender_b ? record.state_a : record.state_b;

  if (record.key.proto != proto_tcp) {
    if (state_x == none) state_x = syn;
    record.last_seen = now;
    *accepted = true;
    verdict.forward = true;
    return verdict;
  }

  uint32_t& edge_x = sender_b ? record.seq_edge_b : record.seq_edge_a;
  uint32_t& edge_y = sender_b ? record.seq_edge_a : record.seq_edge_b;
  uint16_t& window_x = sender_b ? record.window_b : record.window_a;
  uint16_t window_y = sender_b ? record.window_a : record.window_b;
  uint8_t& scale_x = sender_b ? record.scale_b : record.scale_a;
  uint8_t& scale_y = sender_b ? record.scale_a : record.scale_b;

  bool flag_syn = packet.tcp_flags & tcp_syn;
  bool flag_ack = packet.tcp_flags & tcp_ack;
  bool flag_fin = packet.tcp_flags & tcp_fin;
  bool flag_rst = packet.tcp_flags & tcp_rst;
  uint32_t segment_end = packet.tcp_seq + packet.l4_length + (flag_syn ? 1u : 0u) + (flag_fin ? 1u : 0u);
  uint8_t offered_scale = packet.wscale_ok ? (packet.tcp_wscale & 0xF) : scale_none;

  auto drop = [&]() {
    verdict.forward = false;
    verdict.reason = Reason::tcp_check;
    return verdict;
  };
  auto accept = [&]() {
    record.last_seen = now;
    *accepted = true;
    verdict.forward = true;
    verdict.reason = Reason::forward;
    return verdict;
  };

  if (flag_syn) {
    // SYN and ACK answering the opening SYN
    if (flag_ack && state_x == none && state_y == syn) {
      if (packet.tcp_ack != edge_y) return drop();
      state_x = syn;
      state_y = est;
      edge_x = segment_end;
      window_x = packet.tcp_window;
      scale_x = offered_scale;
      if (scale_x == scale_none || scale_y == scale_none) {
        scale_x = scale_none;
        scale_y = scale_none;
      }
      return accept();
    }

    // a retransmitted opening SYN is forwarded and changes nothing, not even last_seen
    if (!flag_ack && state_x == syn && segment_end == edge_x) {
      *accepted = true;
      verdict.forward = true;
      return verdict;
    }

    // restart of a closed flow
    bool closed = (record.state_a == fin_acked && record.state_b == fin_acked) || record.state_a == rst ||
                  record.state_b == rst;
    if (!flag_ack && closed) {
      state_x = syn;
      state_y = none;
      edge_x = segment_end;
      edge_y = 0;
      window_x = packet.tcp_window;
      (sender_b ? record.window_a : record.window_b) = 0;
      scale_x = offered_scale;
      scale_y = scale_none;
      return accept();
    }
    return drop();
  }

  // RST and ACK refusing the opening SYN, from the side that never answered
  if (flag_rst && flag_ack && state_x == none && state_y == syn) {
    if (packet.tcp_ack != edge_y) return drop();
    state_x = rst;
    return accept();
  }

  if (state_x == none || state_y == none) return drop();

  // sequence and window checks
  uint8_t shift = (scale_y == scale_none) ? 0 : scale_y;
  uint64_t peer_window = static_cast<uint64_t>(window_y) << shift;
  if (peer_window == 0) peer_window = 1;
  int64_t start_offset = sequence_difference(packet.tcp_seq, edge_x);
  int64_t end_offset = sequence_difference(segment_end, edge_x);
  if (start_offset < -static_cast<int64_t>(peer_window)) return drop();
  if (end_offset > static_cast<int64_t>(peer_window)) return drop();
  if (flag_ack && sequence_difference(packet.tcp_ack, edge_y) > 0) return drop();

  // update
  if (end_offset > 0) edge_x = segment_end;
  window_x = packet.tcp_window;
  if (flag_ack && packet.tcp_ack == edge_y) {
    if (state_y == syn) state_y = est;
    else if (state_y == fin) state_y = fin_acked;
  }
  if (flag_fin && state_x != fin && state_x != fin_acked && state_x != rst) state_x = fin;
  if (flag_rst) state_x = rst;
  return accept();
}

bool Model::expired(const FlowRecord& record, uint16_t now) const {
  const Timeouts& timeouts = config_.timeouts;
  uint16_t age = static_cast<uint16_t>(now - record.last_seen);
  uint8_t a = side(record.state_a);
  uint8_t b = side(record.state_b);
  uint16_t timeout;
  if (record.key.proto == proto_tcp) {
    if (a == rst || b == rst || (a == fin_acked && b == fin_acked)) timeout = timeouts.tcp_close;
    else if (a == fin || a == fin_acked || b == fin || b == fin_acked) timeout = timeouts.tcp_fin;
    else if (a == est && b == est) timeout = timeouts.tcp_est;
    else timeout = timeouts.tcp_syn;
  } else if (record.key.proto == proto_icmp) {
    timeout = timeouts.icmp;
  } else {
    timeout = (a != none && b != none) ? timeouts.udp_both : timeouts.udp_one;
  }
  return age > timeout;
}

// ---------------------------------------------------------------- flood guard

void Model::guard_advance(int port, uint64_t interval) {
  Guard& guard = guards_[static_cast<size_t>(port)];
  if (!guard.started) {
    guard.started = true;
    guard.interval = interval;
    guard.active = config_.guard[static_cast<size_t>(port)];
    return;
  }
  // Registers are latched at each interval boundary, and the rate update
  // made there already uses the new ALPHA.
  while (guard.interval < interval) {
    guard.active = config_.guard[static_cast<size_t>(port)];
    uint32_t alpha = guard.active.alpha & 0x1FFFF;
    bool idle = guard.count[0] == 0 && guard.count[1] == 0 && guard.count[2] == 0;
    std::array<uint32_t, 3> before = guard.rate;
    for (int kind = 0; kind < 3; kind++) {
      int64_t rate = guard.rate[static_cast<size_t>(kind)];
      int64_t difference = (static_cast<int64_t>(guard.count[static_cast<size_t>(kind)]) << 8) - rate;
      int64_t step = (difference * static_cast<int64_t>(alpha)) >> 16;
      int64_t next = std::clamp<int64_t>(rate + step, 0, rate_max);
      guard.rate[static_cast<size_t>(kind)] = static_cast<uint32_t>(next);
      guard.count[static_cast<size_t>(kind)] = 0;
    }
    guard.admitted_tcp = 0;
    guard.admitted_other = 0;
    guard.interval++;
    // idle intervals that change nothing can be skipped at once
    if (idle && guard.rate == before) guard.interval = interval;
  }
}

void Model::advance_guards(uint64_t guard_interval) {
  for (int port = 0; port < ports; port++) guard_advance(port, guard_interval);
}

bool Model::guard_admit(int port, const Packet& packet) {
  Guard& guard = guards_[static_cast<size_t>(port)];
  const GuardConfig& limits = guard.active;
  bool is_syn = packet.proto == proto_tcp;
  bool is_icmp_request = packet.proto == proto_icmp && packet.icmp_type == icmp_echo_request;

  auto bump = [](uint32_t& value) { value = std::min(value + 1, count_max); };
  bump(guard.count[guard_new]);
  if (is_syn) bump(guard.count[guard_syn]);
  if (is_icmp_request) bump(guard.count[guard_icmp]);

  if (is_icmp_request && guard.rate[guard_icmp] > limits.icmp_limit) return false;
  bool throttled = guard.rate[guard_syn] > limits.syn_limit || guard.rate[guard_new] > limits.new_limit;
  if (!throttled) return true;
  uint32_t& admitted = is_syn ? guard.admitted_tcp : guard.admitted_other;
  if (admitted >= limits.half_open_budget) return false;
  admitted++;
  return true;
}

GuardRates Model::guard_rates(int port, uint64_t guard_interval) {
  guard_advance(port, guard_interval);
  const Guard& guard = guards_[static_cast<size_t>(port)];
  const GuardConfig& limits = guard.active;
  GuardRates rates;
  rates.syn = guard.rate[guard_syn];
  rates.new_flows = guard.rate[guard_new];
  rates.icmp = guard.rate[guard_icmp];
  rates.throttled = rates.syn > limits.syn_limit || rates.new_flows > limits.new_limit;
  return rates;
}

// ---------------------------------------------------------------- policy

int Model::policy_match(const Packet& packet) const {
  auto prefix_mask = [](uint8_t length) -> uint32_t {
    if (length == 0) return 0;
    if (length >= 32) return 0xFFFFFFFFu;
    return ~0u << (32 - length);
  };
  bool has_ports = packet.proto == proto_tcp || packet.proto == proto_udp;
  for (int index = 0; index < rules; index++) {
    if (rule_damaged_[static_cast<size_t>(index)]) return index;
    const PolicyRule& rule = rules_[static_cast<size_t>(index)];
    if (!rule.valid) continue;
    if (!((rule.ingress_mask >> (packet.ingress & 3)) & 1)) continue;
    if (!rule.proto_any && rule.proto != packet.proto) continue;
    uint32_t source_mask = prefix_mask(rule.src_prefix);
    uint32_t destination_mask = prefix_mask(rule.dst_prefix);
    if ((packet.src_ip & source_mask) != (rule.src_ip & source_mask)) continue;
    if ((packet.dst_ip & destination_mask) != (rule.dst_ip & destination_mask)) continue;
    if (has_ports) {
      if (packet.src_port < rule.src_port_lo || packet.src_port > rule.src_port_hi) continue;
      if (packet.dst_port < rule.dst_port_lo || packet.dst_port > rule.dst_port_hi) continue;
    }
    return index;
  }
  return -1;
}

// ---------------------------------------------------------------- packets

Result Model::process(const Packet& packet, uint16_t now_tick, uint64_t guard_interval) {
  Result result;
  Verdict& verdict = result.verdict;
  Diagnostics& diag = result.diag;
  int port = packet.ingress & 3;
  auto& port_count = port_counters_[static_cast<size_t>(port)];
  port_count[static_cast<size_t>(PortCounter::packets)]++;
  guard_advance(port, guard_interval);

  auto finish = [&](Reason reason) -> Result& {
    verdict.reason = reason;
    verdict.forward = reason == Reason::forward;
    if (!verdict.forward) {
      verdict.nat_op = NatOp::none;
      verdict.nat_ip = 0;
      verdict.nat_port = 0;
    }
    port_count[static_cast<size_t>(verdict.forward ? PortCounter::forwarded : PortCounter::dropped)]++;
    port_count[static_cast<size_t>(PortCounter::count) + static_cast<size_t>(reason)]++;
    return result;
  };

  if (!table_ready_) return finish(Reason::not_ready);
  bool supported = packet.proto == proto_tcp || packet.proto == proto_udp ||
                   (packet.proto == proto_icmp &&
                    (packet.icmp_type == icmp_echo_request || packet.icmp_type == icmp_echo_reply));
  if (!supported) return finish(Reason::unsupported);

  Canonical canonical = canonical_key(packet.src_ip, packet.dst_ip, packet.src_port, packet.dst_port, packet.proto);
  Placement placement = place_key(canonical.key, hash(canonical.key), config_.nat_addr);
  int channel = placement.channel;
  uint32_t home = placement.home;
  diag.key = canonical.key;
  diag.dir = canonical.dir;
  diag.channel = channel;
  diag.home = home;
  diag.nat_key = placement.nat_key;
  diag.nat_side = placement.nat_side;
  count(channel, ChannelCounter::packets);

  Lookup found = lookup(channel, home, canonical.key, true, &diag.corrected, &diag.invalidated);
  if (found.ecc_fail) return finish(Reason::ecc);

  // existing entry
  if (found.hit) {
    diag.from_recent = found.from_recent;
    bool accepted = false;
    if (beats_entry(found.entry.data) == Entry::flow) {
      FlowRecord record = unpack_flow(found.entry.data);
      diag.path = Path::hit;
      diag.slot = found.slot;
      diag.distance = found.distance;
      verdict = packet_on_entry(packet, record, canonical.dir, now_tick, &accepted);
      if (accepted && record.nat && canonical.dir == record.orig_dir) {
        verdict.nat_op = NatOp::rewrite_src;
        verdict.nat_ip = nat_address(record.ingress);
        verdict.nat_port = record.nat_port;
      }
      Beats after = pack_flow(record);
      if (after != found.entry.data || found.entry.corrected) {
        write_slot(channel, found.slot, after);
        diag.record_written = true;
      }
      diag.record_valid = true;
      diag.record_after = record;
      return finish(verdict.reason);
    }

    // reply through the alias, then the primary under its own key
    AliasRecord alias = unpack_alias(found.entry.data);
    diag.path = Path::alias;
    diag.alias_slot = found.slot;
    diag.slot = alias.primary_slot;
    SlotRead primary;
    uint32_t buffered_slot = 0;
    std::optional<Beats> buffered = recent_find_key(channel, alias.primary_key, &buffered_slot);
    if (buffered && buffered_slot == alias.primary_slot) {
      count(channel, ChannelCounter::recent_hits);
      primary.data = *buffered;
    } else {
      primary = read_slot(channel, alias.primary_slot);
      if (primary.corrected) diag.corrected++;
      if (primary.uncorrectable) {
        invalidate(channel, alias.primary_slot);
        diag.invalidated++;
        return finish(Reason::ecc);
      }
    }
    FlowRecord record = unpack_flow(primary.data);
    if (!pair_matches(record, alias.primary_slot, alias)) return finish(Reason::nat_stale);
    bool inside_b = record.orig_dir;
    verdict = packet_on_entry(packet, record, !inside_b, now_tick, &accepted);
    if (accepted) {
      verdict.nat_op = NatOp::rewrite_dst;
      verdict.nat_ip = inside_b ? record.key.ip_b : record.key.ip_a;
      verdict.nat_port = inside_b ? record.key.port_b : record.key.port_a;
    }
    Beats after = pack_flow(record);
    if (after != primary.data || primary.corrected) {
      write_slot(channel, alias.primary_slot, after);
      diag.record_written = true;
    }
    diag.record_valid = true;
    diag.record_after = record;
    return finish(verdict.reason);
  }

  // first packet
  diag.path = Path::miss;
  if (packet.proto == proto_tcp) {
    bool opening = (packet.tcp_flags & tcp_syn) && !(packet.tcp_flags & tcp_ack);
    if (!opening) return finish(Reason::no_flow);
  }
  diag.guard_queried = true;
  if (!guard_admit(port, packet)) return finish(Reason::flood);
  diag.reached_policy = true;
  if (packet.policy_full) return finish(Reason::policy_full);
  int rule_index = policy_match(packet);
  diag.rule_index = rule_index;
  if (rule_index < 0 || rule_damaged_[static_cast<size_t>(rule_index)] ||
      !rules_[static_cast<size_t>(rule_index)].permit) {
    return finish(Reason::policy_deny);
  }

  int pair = port >> 1;
  int inside_port = 2 * pair + ((config_.pair_inside >> pair) & 1);
  bool translate = rules_[static_cast<size_t>(rule_index)].nat && port == inside_port;

  FlowRecord record = new_record(packet, canonical, now_tick);
  if (translate) {
    std::optional<uint16_t> nat_port;
    if (packet.nat_port != 0 && !pools_[static_cast<size_t>(channel)].rebuilding) {
      if (pool_take(channel, packet.nat_port)) nat_port = packet.nat_port;
      else diag.nat_port_refused = true;
    } else {
      nat_port = pool_allocate(channel);
    }
    if (!nat_port) {
      count(channel, ChannelCounter::nat_pool_empty);
      return finish(Reason::nat_empty);
    }
    record.nat = true;
    record.nat_port = *nat_port;
  }

  // primary entry
  int distance = first_empty(found);
  if (distance < 0) {
    if (!read_rest_of_window(channel, home, found, &diag.corrected, &diag.invalidated)) {
      if (translate) pool_release(channel, record.nat_port);
      return finish(Reason::ecc);
    }
    distance = first_empty(found);
  }
  if (distance < 0) {
    if (translate) pool_release(channel, record.nat_port);
    count(channel, ChannelCounter::table_full);
    return finish(Reason::table_full);
  }
  uint32_t slot = place_entry(channel, home, found, distance, pack_flow(record));
  count(channel, ChannelCounter::inserts);
  record.bound = beats_bound(found.window[static_cast<size_t>(distance)].data);
  diag.path = Path::inserted;
  diag.slot = slot;
  diag.distance = distance;
  diag.record_valid = true;
  diag.record_after = record;
  diag.record_written = true;

  // alias entry, a request of its own in the same channel
  if (translate) {
    AliasRecord alias;
    alias.primary_slot = slot;
    alias.key = reply_key(record);
    alias.nat_port = record.nat_port;
    alias.primary_key = record.key;
    uint32_t alias_home = hash(alias.key) & (slots - 1);

    auto undo = [&](Reason reason) -> Result& {
      write_slot(channel, slot, deleted_slot(peek_slot(channel, slot).data));
      count(channel, ChannelCounter::packet_deletes);
      pool_release(channel, record.nat_port);
      diag.record_valid = false;
      return finish(reason);
    };

    Lookup alias_found = lookup(channel, alias_home, alias.key, true, &diag.corrected, &diag.invalidated);
    if (alias_found.ecc_fail) return undo(Reason::ecc);
    uint32_t alias_slot;
    if (alias_found.hit) {
      // a leftover entry under the reply key is taken over in place
      alias_slot = alias_found.slot;
      Beats data = with_bound(pack_alias(alias), beats_bound(alias_found.entry.data));
      write_slot(channel, alias_slot, data);
    } else {
      int alias_distance = first_empty(alias_found);
      if (alias_distance < 0) {
        if (!read_rest_of_window(channel, alias_home, alias_found, &diag.corrected, &diag.invalidated)) {
          return undo(Reason::ecc);
        }
        alias_distance = first_empty(alias_found);
      }
      if (alias_distance < 0) {
        count(channel, ChannelCounter::table_full);
        return undo(Reason::table_full);
      }
      alias_slot = place_entry(channel, alias_home, alias_found, alias_distance, pack_alias(alias));
    }
    count(channel, ChannelCounter::alias_inserts);
    diag.alias_slot = alias_slot;
    verdict.nat_op = NatOp::rewrite_src;
    verdict.nat_ip = nat_address(record.ingress);
    verdict.nat_port = record.nat_port;
  }
  return finish(Reason::forward);
}

// ---------------------------------------------------------------- aging walk

void Model::age_slice(int channel, uint32_t row, int slice, uint16_t now_tick) {
  Channel& state = channels_[static_cast<size_t>(channel)];
  WalkPass& walk = state.walk;
  count(channel, ChannelCounter::walk_slices);
  row &= rows - 1;
  slice &= row_slices - 1;

  // A row's bounds are lowered only after slices 0 to 7 in a row.
  if (slice == 0) {
    walk = WalkPass();
    walk.active = true;
    walk.row = row;
    walk.next_slice = 1;
  } else if (walk.active && walk.row == row && walk.next_slice == slice) {
    walk.next_slice++;
  } else {
    walk.active = false;
  }
  bool in_pass = walk.active && walk.row == row;

  for (int index = 0; index < slice_slots; index++) {
    uint32_t slot = row * row_slots + static_cast<uint32_t>(slice * slice_slots + index);
    SlotRead read = read_slot(channel, slot);
    if (read.uncorrectable) {
      invalidate(channel, slot);
      continue;
    }
    Beats data = read.data;
    bool changed = read.corrected;
    Entry entry = beats_entry(data);

    if (entry == Entry::flow) {
      FlowRecord record = unpack_flow(data);
      if (expired(record, now_tick)) {
        data = deleted_slot(data);
        changed = true;
        count(channel, ChannelCounter::walk_expiries);
        if (record.nat && split_deletes_) {
          state.pending.push_back(PendingDelete{record, slot});
        } else if (record.nat) {
          delete_alias_of(channel, record, slot);
          pool_release(channel, record.nat_port);
        }
      } else if (record.nat && !alias_present(channel, record, slot)) {
        data = deleted_slot(data);
        changed = true;
        count(channel, ChannelCounter::pair_deletes);
        pool_release(channel, record.nat_port);
      }
    } else if (entry == Entry::alias) {
      AliasRecord alias = unpack_alias(data);
      if (!delete_pending(channel, alias.primary_slot) && !primary_present(channel, alias)) {
        data = deleted_slot(data);
        changed = true;
        count(channel, ChannelCounter::pair_deletes);
        pool_release(channel, alias.nat_port);
      }
    } else if (entry == Entry::reserved) {
      data = deleted_slot(data);
      changed = true;
    }

    if (changed) write_slot(channel, slot, data);

    if (in_pass && live(beats_entry(data))) {
      uint32_t key_home = hash(beats_key(data)) & (slots - 1);
      int distance = distance_in_row(key_home, slot);
      if (slot_row(key_home) == row && distance < probe_window) {
        int& found = walk.found[slot_in_row(key_home)];
        found = std::max(found, distance);
      }
    }
  }

  if (slice == row_slices - 1 && row == rows - 1) count(channel, ChannelCounter::walk_passes);
  if (!in_pass || slice != row_slices - 1) return;
  walk.active = false;

  // lower the row's bounds, one read-modify-write a slot that drops
  for (int index = 0; index < row_slots; index++) {
    uint32_t slot = row * row_slots + static_cast<uint32_t>(index);
    int lowered = walk.found[static_cast<size_t>(index)];
    if (lowered >= beats_bound(peek_slot(channel, slot).data)) continue;
    SlotRead read = read_slot(channel, slot);
    if (read.uncorrectable) {
      invalidate(channel, slot);
      continue;
    }
    write_slot(channel, slot, with_bound(read.data, static_cast<uint8_t>(lowered)));
    count(channel, ChannelCounter::bounds_lowered);
  }
}

int Model::pending_alias_deletes(int channel) const {
  return static_cast<int>(channels_[static_cast<size_t>(channel)].pending.size());
}

bool Model::delete_pending(int channel, uint32_t primary_slot) const {
  for (const PendingDelete& pending : channels_[static_cast<size_t>(channel)].pending) {
    if (pending.primary_slot == primary_slot) return true;
  }
  return false;
}

bool Model::finish_alias_delete(int channel) {
  std::deque<PendingDelete>& pending = channels_[static_cast<size_t>(channel)].pending;
  if (pending.empty()) return false;
  PendingDelete oldest = pending.front();
  pending.pop_front();
  delete_alias_of(channel, oldest.primary, oldest.primary_slot);
  pool_release(channel, oldest.primary.nat_port);
  return true;
}

void Model::age_all(uint16_t now_tick) {
  for (int channel = 0; channel < channels; channel++) {
    std::vector<uint32_t> used_rows;
    for (const auto& entry : channels_[static_cast<size_t>(channel)].store) used_rows.push_back(slot_row(entry.first));
    std::sort(used_rows.begin(), used_rows.end());
    used_rows.erase(std::unique(used_rows.begin(), used_rows.end()), used_rows.end());
    for (uint32_t row : used_rows) {
      for (int slice = 0; slice < row_slices; slice++) age_slice(channel, row, slice, now_tick);
    }
  }
}

// ---------------------------------------------------------------- counters

uint64_t Model::channel_counter(int channel, ChannelCounter counter) const {
  if (counter == ChannelCounter::nat_ports_taken)
    return static_cast<uint64_t>(pool_ports - pool_free(channel) - pools_[static_cast<size_t>(channel)].lost);
  return channels_[static_cast<size_t>(channel)].counters[static_cast<size_t>(counter)];
}

uint64_t Model::port_counter(int port, PortCounter counter) const {
  return port_counters_[static_cast<size_t>(port)][static_cast<size_t>(counter)];
}

uint64_t Model::port_drops(int port, Reason reason) const {
  return port_counters_[static_cast<size_t>(port)][static_cast<size_t>(PortCounter::count) + static_cast<size_t>(reason)];
}

void Model::clear_counters() {
  for (Channel& channel : channels_) channel.counters = {};
  for (auto& counters : port_counters_) counters = {};
}

}  // namespace hs_ref
