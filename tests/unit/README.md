# Unit testbenches

These testbenches check the common primitives, the SECDED codes, the flow datapath, the policy and the
flood guards on their own, against expectations built from the Gateway firewall specification. The
datapath and the guards are judged by the reference model through DPI-C, and the policy by the match
rule of the specification, itself checked against the reference model on every request. Each testbench
also carries cases worked out by hand at the edges of the rules.

Every run prints each failed check with its expectation and ends with the line `N passed, N failed`. It
exits non-zero on a failed check, a time-out, unknown bits on a checked output (seen only by a four-state
simulator, since Verilator has none), or when it checked nothing. Builds use random initial values
(`--x-initial unique`), so logic that relies on flip-flops starting at zero shows up as failures.

| Target | Testbench | Checks |
|---|---|---|
| `unit-ecc` | `ecc/hs_ecc_tb.sv` | check bits from Hsiao columns built in the testbench, every single error corrected, every double error detected, every syndrome decoded, every beat address bit reported as an address error |
| `unit-common` | `common/hs_tmr_tb.sv` | voter on every input combination, upset of one copy masked and held in that copy until the next load rewrites it, reset value |
| | `common/hs_sync_tb.sv` | two-edge latency, upsets in either flop of one copy, reset asserted without a clock and released on an edge |
| | `common/hs_async_fifo_tb.sv` | two widths on drifting unrelated clocks with random stalls: order, no loss or duplication, full and empty, a bit flipped in every stored word, double errors, pointer upsets, resets of both sides and of one side in mid-traffic, a write in the first cycle after reset |
| | `common/hs_cfg_sync_tb.sv` | only whole source values reach the destination, delivery within 1 us, repair after two copies are upset, resets of either side |
| `unit-guard` | `guard/hs_guard_tb.sv` | admissions six cycles after the query and all three rates of all four ports against the model, under random traffic and registers; Q9.8 updates, saturation at 511, the strict limit compare, throttle budgets and the ICMP limit by hand; every interval GUARD_CYCLES long and the configuration hold window in place; upsets of one copy |
| `unit-datapath` | `datapath/hs_datapath_tb.sv` | hits, replies through aliases, stale aliases and every pass of a first packet against the model, translated with the descriptor's NAT address of the flow's pair and its inside flag, also for hits and replies that arrive on a port of the other pair; TCP window, acknowledgement, scale, wrap, handshake, FIN, RST and restart edges by hand; packets at least 4 cycles apart |
| `unit-policy` | `policy/hs_policy_tb.sv` | prefix lengths 0 to 32, port range ends, ingress mask, protocol, lowest index across and within lanes; random rules and traffic from light to overload; full answers only with both batches full, engine 0 first; answers within three scans; rule writes between scans; read-back; single and double errors in the rule memories, single errors at one bit of two words of a rule |
| | `policy/match_equiv.ys` (`unit-policy-proof`) | SAT proof that the carry-chain compare, with yosys's own CCU2C model, equals the plain match rule for every input |
| `unit-regbus` | `bus/hs_counters_tb.sv` | events added to their counters; a level replacing its counter as it rises and falls, up to 32,256; a counter clear that empties event counters and leaves the level; a reset of the event domain alone that keeps it |
| `unit-port` | `port/hs_verdict_path_tb.sv` | every verdict found by its take with the fields it was sent with, single errors in the queue or the reorder entry corrected and counted, double errors reported, the scrub rewriting a clean code word |
| | `port/hs_desc_crossing_tb.sv` | descriptors arrive whole, single errors in a chunk corrected and counted, a descriptor with a double error dropped and counted while the next still arrives, a descriptor given up half way dropped |
| | `port/hs_port_tx_tb.sv` | the transmit side with its verdict queue and reorder buffer: NAT, ARP reply and plain frames rewritten as their verdict asks, drops and frames of an old epoch skipped with their reason, while EGRESS_MAP, INSIDE_MAC, PORT_MAC and the NAT address change at random cycles under full-rate traffic (each frame sends one whole value of each, held at some cycle from its commit to its first byte and never older than the frame before it saw) and the reorder buffer scrubs as often as it can |

`make unit` builds and runs them all (about 90 seconds from clean). `make unit-selftest` runs each
testbench once with every planted fault (`+plant=NAME`, listed in `mk/unit.mk`) and fails unless each
one raises the failure count above that of the plain run. A testbench takes `+seed=N` to change its
random traffic.
