// Resets of the sys and flow domains, the NAT pool rebuild pass and pair checks
#include "fixtures.h"

#include <set>
#include <utility>
#include <vector>

using namespace hs_ref;
using spec::ip;

namespace {

const uint32_t inside = ip(10, 0, 0, 5);
const uint32_t remote = ip(198, 51, 100, 10);

hs_ref::Config reset_config() {
  hs_ref::Config config = fixtures::base_config();
  config.timeouts.udp_one = 500;
  config.timeouts.udp_both = 500;
  return config;
}

Model reset_model() {
  Model model(reset_config());
  model.set_rule(0, fixtures::permit_all(true, 0x5));
  model.set_rule(1, fixtures::permit_all());
  return model;
}

std::vector<uint16_t> ports_in_channel(int channel, size_t count, uint16_t from) {
  hs_ref::Config config = reset_config();
  std::vector<uint16_t> found;
  for (uint32_t port = from; port < 65536 && found.size() < count; ++port)
    if (fixtures::expected_place(config, inside, static_cast<uint16_t>(port), remote, 53, proto_udp).channel == channel)
      found.push_back(static_cast<uint16_t>(port));
  return found;
}

Packet outbound(uint16_t port) { return fixtures::udp(0, inside, port, remote, 53); }
Packet reply(uint16_t nat_port) { return fixtures::udp(1, remote, 53, fixtures::nat_address0, nat_port); }

struct Translated {
  uint16_t port;
  uint16_t nat_port;
  uint32_t primary_slot;
  uint32_t alias_slot;
};

Translated translate(Model& model, uint16_t port, uint16_t now) {
  Result result = model.process(outbound(port), now, 0);
  return {port, result.verdict.nat_port, result.diag.slot, result.diag.alias_slot};
}

// an entry deleted by hand: empty, bound kept
void erase(Model& model, int channel, uint32_t slot) {
  spec::Words words = fixtures::slot_words(model, channel, slot);
  spec::put(words, spec::f_entry, 0);
  fixtures::put_words(model, channel, slot, words);
}

int entry_at(const Model& model, int channel, uint32_t slot) {
  return static_cast<int>(spec::get(fixtures::slot_words(model, channel, slot), spec::f_entry));
}

}  // namespace

TEST(reset_sys_clears_table_and_pools) {
  Model model = reset_model();
  model.set_split_deletes(true);
  const uint16_t port = ports_in_channel(0, 1, 10000)[0];
  Translated flow = translate(model, port, 0);
  Translated expiring = translate(model, ports_in_channel(0, 2, 10000)[1], 0);
  Result plain = model.process(fixtures::udp(1, ip(10, 9, 0, 1), 4000, remote, 53), 400, 0);
  Packet ack = fixtures::tcp(1, ip(10, 9, 0, 2), 4001, remote, 80, tcp_ack, 2, 901, 1000);
  model.process(fixtures::tcp(1, ip(10, 9, 0, 2), 4001, remote, 80, tcp_syn, 1, 0, 1000), 400, 0);
  model.process(fixtures::tcp(1, remote, 80, ip(10, 9, 0, 2), 4001, tcp_syn | tcp_ack, 900, 2, 1000), 400, 0);
  CHECK_FORWARD(model.process(ack, 400, 0), "TCP flow established before the reset");
  model.process(outbound(flow.port), 400, 0);
  model.age_all(700);
  CHECK_EQ(model.pending_alias_deletes(0), 1, "one alias delete in progress");
  CHECK_EQ(model.in_recent(plain.diag.channel, plain.diag.slot), true, "plain flow buffered");

  model.reset_sys();
  CHECK_EQ(model.written_slots(0).size() + model.written_slots(1).size(), 0u, "table initialized");
  CHECK_EQ(model.pool_free(0), pool_ports, "channel 0 pool all free");
  CHECK_EQ(model.pool_free(1), pool_ports, "channel 1 pool all free");
  CHECK_EQ(model.pool_port_free(0, flow.nat_port), true, "live translation's port free");
  CHECK_EQ(model.pool_port_free(0, expiring.nat_port), true, "port of the delete in progress free");
  CHECK_EQ(model.pending_alias_deletes(0), 0, "in-progress list cleared");
  CHECK_EQ(model.in_recent(plain.diag.channel, plain.diag.slot), false, "recent records cleared");
  CHECK_EQ(model.pool_rebuilding(0) || model.pool_rebuilding(1), false, "no rebuild after a sys reset");

  model.set_table_ready(false);
  CHECK_DROP(model.process(fixtures::udp(1, ip(10, 9, 0, 1), 4000, remote, 53), 800, 0), Reason::not_ready,
             "ports closed until the table is ready");
  model.set_table_ready(true);
  Result again = model.process(fixtures::udp(1, ip(10, 9, 0, 1), 4000, remote, 53), 800, 0);
  CHECK_EQ(static_cast<int>(again.diag.path), static_cast<int>(Path::inserted), "old flow starts again");
  CHECK_DROP(model.process(ack, 800, 0), Reason::no_flow, "old TCP flow is gone");
  Result translated = model.process(outbound(flow.port), 800, 0);
  CHECK_EQ(static_cast<int>(translated.diag.path), static_cast<int>(Path::inserted), "translated flow starts again");
  CHECK_EQ(translated.verdict.nat_port & 1, 0, "with an even port");
}

TEST(reset_flow_keeps_table_and_rebuilds_pools) {
  Model model = reset_model();
  const int channel = 1;
  std::vector<uint16_t> ports = ports_in_channel(channel, 6, 20000);
  Translated live = translate(model, ports[0], 0);
  Translated no_primary = translate(model, ports[1], 0);
  Translated no_alias = translate(model, ports[2], 0);
  Result plain = model.process(fixtures::udp(1, ip(10, 9, 0, 1), 4000, remote, 53), 0, 0);
  CHECK_EQ(live.nat_port, 1025, "first odd port");
  CHECK_EQ(no_primary.nat_port, 1027, "second odd port");
  CHECK_EQ(no_alias.nat_port, 1029, "third odd port");
  erase(model, channel, no_primary.primary_slot);
  erase(model, channel, no_alias.alias_slot);
  size_t written = model.written_slots(channel).size();

  model.reset_flow();
  CHECK_EQ(model.written_slots(channel).size(), written, "table kept");
  CHECK_EQ(model.pool_rebuilding(0), true, "channel 0 rebuilding");
  CHECK_EQ(model.pool_rebuilding(1), true, "channel 1 rebuilding");
  CHECK_EQ(model.in_recent(plain.diag.channel, plain.diag.slot), false, "recent records cleared");

  CHECK_FORWARD(model.process(fixtures::udp(1, ip(10, 9, 0, 1), 4000, remote, 53), 1, 0), "kept flow still forwarded");
  CHECK_VERDICT(model.process(outbound(live.port), 1, 0), true, Reason::forward, NatOp::rewrite_src,
                fixtures::nat_address0, live.nat_port, "kept translation outbound");
  CHECK_VERDICT(model.process(reply(live.nat_port), 1, 0), true, Reason::forward, NatOp::rewrite_dst, inside, live.port,
                "kept translation reply");
  CHECK_DROP(model.process(outbound(ports[3]), 1, 0), Reason::nat_empty, "translated first packet during the rebuild");
  uint16_t other = ports_in_channel(0, 1, 20000)[0];
  CHECK_DROP(model.process(outbound(other), 1, 0), Reason::nat_empty, "other channel rebuilding too");
  CHECK_FORWARD(model.process(fixtures::udp(1, ip(10, 9, 0, 3), 4000, remote, 53), 1, 0),
                "untranslated first packet during the rebuild");

  // the rebuild marks the ports of primaries and of aliases
  model.rebuild_pools(channel);
  CHECK_EQ(model.pool_rebuilding(channel), false, "rebuild finished");
  CHECK_EQ(model.pool_port_free(channel, live.nat_port), false, "live pair's port taken");
  CHECK_EQ(model.pool_port_free(channel, no_primary.nat_port), false, "orphan alias keeps its port");
  CHECK_EQ(model.pool_port_free(channel, no_alias.nat_port), false, "orphan primary keeps its port");
  CHECK_EQ(model.pool_free(channel), pool_ports - 3, "only those three taken");
  model.rebuild_pools(0);
  CHECK_EQ(model.pool_free(0), pool_ports, "empty channel rebuilds to all free");

  Result fresh = model.process(outbound(ports[3]), 2, 0);
  CHECK_EQ(static_cast<int>(fresh.verdict.nat_op), static_cast<int>(NatOp::rewrite_src), "translation after the rebuild");
  uint16_t port = fresh.verdict.nat_port;
  CHECK_EQ(port & 1, 1, "odd port after the rebuild");
  CHECK(port != live.nat_port && port != no_primary.nat_port && port != no_alias.nat_port,
        reftest::label("no port of the table handed out again", port));

  // the walk deletes the surviving halves and frees their ports
  uint64_t pair_deletes = model.channel_counter(channel, ChannelCounter::pair_deletes);
  model.age_all(3);
  CHECK_EQ(entry_at(model, channel, no_primary.alias_slot), 0, "orphan alias deleted");
  CHECK_EQ(entry_at(model, channel, no_alias.primary_slot), 0, "orphan primary deleted");
  CHECK_EQ(model.pool_port_free(channel, no_primary.nat_port), true, "orphan alias's port freed");
  CHECK_EQ(model.pool_port_free(channel, no_alias.nat_port), true, "orphan primary's port freed");
  CHECK_EQ(model.pool_port_free(channel, live.nat_port), false, "live pair kept");
  CHECK_EQ(model.channel_counter(channel, ChannelCounter::pair_deletes) - pair_deletes, 2u, "two pair deletes");
}

TEST(rebuild_scrubs_and_invalidates) {
  Model model = reset_model();
  const int channel = 0;
  Translated orphan = translate(model, ports_in_channel(channel, 1, 40000)[0], 0);
  Result plain = model.process(fixtures::udp(1, ip(10, 9, 0, 1), 4000, remote, 53), 0, 0);
  const int plain_channel = plain.diag.channel;
  const uint32_t empty_slot = (plain.diag.slot & ~63u) | ((plain.diag.slot + 32) & 63u);
  CHECK_EQ(entry_at(model, plain_channel, empty_slot), 0, "setup: slot across the row is empty");
  spec::Words plain_words = fixtures::slot_words(model, plain_channel, plain.diag.slot);
  spec::Words alias_words = fixtures::slot_words(model, channel, orphan.alias_slot);
  erase(model, channel, orphan.primary_slot);

  model.reset_flow();
  model.flip_bit(plain_channel, plain.diag.slot, 2, 5);
  model.flip_bit(plain_channel, empty_slot, 3, 3);
  model.flip_bit(plain_channel, empty_slot, 3, 9);
  model.flip_bit(channel, orphan.alias_slot, 1, 7);
  std::set<std::pair<int, uint32_t>> damaged = {{plain_channel, plain.diag.slot / slice_slots},
                                                 {plain_channel, empty_slot / slice_slots},
                                                 {channel, orphan.alias_slot / slice_slots}};
  uint64_t slices = model.channel_counter(0, ChannelCounter::walk_slices) +
                    model.channel_counter(1, ChannelCounter::walk_slices);
  model.rebuild_pools(0);
  model.rebuild_pools(1);

  SlotRead record = model.peek_slot(plain_channel, plain.diag.slot);
  CHECK_EQ(record.corrected, false, "record with a single error written back");
  CHECK(fixtures::slot_words(model, plain_channel, plain.diag.slot) == plain_words, "record kept as written");
  SlotRead empty = model.peek_slot(plain_channel, empty_slot);
  CHECK_EQ(empty.uncorrectable, false, "empty slot with a double error written back");
  spec::Words bound_only{};
  spec::put(bound_only, spec::f_bound, 15);
  CHECK(fixtures::slot_words(model, plain_channel, empty_slot) == bound_only, "every field zero but a bound of 15");
  CHECK_EQ(model.peek_slot(channel, orphan.alias_slot).corrected, false, "alias scrubbed");
  CHECK(fixtures::slot_words(model, channel, orphan.alias_slot) == alias_words, "alias without its primary kept");
  CHECK_EQ(model.pool_port_free(channel, orphan.nat_port), false, "and its port taken");
  CHECK_EQ(model.channel_counter(0, ChannelCounter::walk_slices) + model.channel_counter(1, ChannelCounter::walk_slices) -
               slices,
           static_cast<uint64_t>(damaged.size()), "each damaged slice taken once under the lock");
}

TEST(reset_flow_drops_the_in_progress_list) {
  Model model = reset_model();
  model.set_split_deletes(true);
  const int channel = 0;
  Translated flow = translate(model, ports_in_channel(channel, 1, 30000)[0], 0);
  model.age_all(600);
  CHECK_EQ(model.pending_alias_deletes(channel), 1, "alias delete in progress");

  model.reset_flow();
  CHECK_EQ(model.pending_alias_deletes(channel), 0, "in-progress list cleared");
  model.rebuild_pools(channel);
  model.rebuild_pools(1 - channel);
  CHECK_EQ(model.pool_port_free(channel, flow.nat_port), false, "rebuild marks the alias left behind");

  model.age_all(601);
  CHECK_EQ(entry_at(model, channel, flow.alias_slot), 0, "walk removes the alias left behind");
  CHECK_EQ(model.pool_port_free(channel, flow.nat_port), true, "and frees its port");
}
