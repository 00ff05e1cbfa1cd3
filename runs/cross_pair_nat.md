# NAT address of a packet that arrives on the other pair

The descriptor carried the NAT address of the ingress port's own pair only. A packet of a
translated flow can arrive on a port of the other pair (two ingress ports may map to one flow), and
for such a packet the datapath fell back to the flow domain's current copy of the flow's
`NAT_ADDR`. With the ports disabled and `NAT_ADDR0` rewritten while that packet waited at its row
lock, it left with the new address, against the interface's rule that a frame sees `NAT_ADDR` at
the end of its reception.

## Fix

The receive writer latches `NAT_ADDR0` and `NAT_ADDR1` together at the end checks of a frame, where
it latched its own pair's address before, and the descriptor carries both. The datapath picks the
address of the flow's pair (the record's ingress pair on a hit, the packet's own pair for a new
flow) as the packet enters it, and that one register feeds the rewrite address and the reply key.
The datapath has no configuration input left, and the flow domain's copy of `NAT_ADDR` now feeds
only the aging walk's reply key.

The 32 more bits fit by dropping the descriptor's `handle`, which no unit read (the engine answers
by port and arrival number, and the transmit side walks its own ring). The descriptor grows from
295 to 315 bits and still crosses in five chunks and fits the arbiter's five context words, so the
crossing rate, its queue and the block RAM count are unchanged.

## Runs

| Run | Before | After |
|---|---|---|
| top-level `cross_pair_nat_change` | fails, 5 errors: the packet leaves port 3 from 198.51.110.1 (A xor 0x00000A00) | passes |
| `make unit-datapath` (15% of hits and replies now come from the other pair) | 550 failed, every one the NAT address of such a packet | 991,373 passed |
| `make ref-check` | a descriptor check that compares only the own pair's address misses a planted wrong address of the other pair | 339,024 checks, 0 failed |
| top-level NAT cases (`nat_change_in_engine`, `nat_both_directions`, `crossed_nat_rows`, `arp`) on the merged branch | | 4 passed |

The failing lines on the unmended design:

    1059318.0 ns ERROR engine 1: frame 11 (flow packet on port 2, port 2): verdict forward 1 FORWARD nat 1 198.51.110.1:1025, model forward 1 FORWARD nat 1 198.51.100.1:1025
    1059700.0 ns ERROR cross_pair_nat_change: flow packet of port 2 left with source 198.51.110.1:1025, expected 198.51.100.1:1025

The case holds the `CONTROL` write before its last bit while the packets go in, so the ports close
right after the port-2 packet is received, and it fails as well if that packet's verdict comes
before the new `NAT_ADDR0` has reached the engine (9.27 us of margin), so it cannot pass without
meeting the change. Each of its own checks was seen to fail with a probe build (frame count, frame
identity, the timing check).

Units synthesized alone (LUT sites, before and after): port 5,071 to 5,076, flow datapath 1,582 to
1,522, flow arbiter 21,516 to 21,676, the arbiter's rise being the 20 more descriptor bits through
its intake and context words. The ports and the engine were not timed out of context after this
change.
