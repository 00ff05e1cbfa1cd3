# Reference model

The reference model is a bit-exact C++17 copy of what the flow engines, the policy and the flood
guards decide. The top-level testbench calls it through DPI-C for every descriptor, in the order
the engines accepted them, and compares the verdicts, the counters and, where it wants, the SDRAM
contents. It follows the Gateway firewall specification ("Data formats" and "Rules shared by the
RTL and the reference model") and the Gateway firewall interface ("Where requests meet" and
"Observation points").

The public header is `hs_ref.h`. It holds the record, alias and rule layouts, the beat and block
RAM codes, the hash and the address map as free functions, and the table in class `Model`. The
table is stored sparsely as raw 40-bit beats with their check bits, so an upset flips the same
bits that the testbench flips in its SDRAM model, and the next read reports the same outcome.

## Building

`make ref` builds `build/ref/libhs_ref.a`, the trace driver `build/ref/hs_ref_cli`, the stress
program and a compile check of the DPI entry. `make ref-check` (part of `make test`) also runs
`hs_ref_check`, which compares the model with `hs_pkg` and `hs_ecc_pkg` under Verilator and runs a
translated flow through the DPI package, and three seeds of `hs_ref_stress`. A testbench links the
library, compiles `hs_ref_dpi.cc` and imports the package `hs_ref_dpi` from `hs_ref_dpi.sv`.

## Calls

| Call | Use |
|---|---|
| `process(packet, now_tick, guard_interval)` | one packet, with the engine's tick and guard interval at acceptance |
| `age_slice(channel, row, slice, now_tick)` | one walk slice of 8 slots, in the order the hardware walked them |
| `reset_sys()`, `set_table_ready(true)` | a clk_sys reset: table cleared, pools refilled, ports closed until ready |
| `reset_flow()`, `rebuild_pools(channel)` | a clk_flow reset: table kept, translated first packets get `NAT_EMPTY` until the rebuild ends, which marks the ports in use and scrubs every slice that still holds an error |
| `rebuild_slice(channel, row, slice)` | a slice that the rebuild took under the lock after its read met an error: scrubbed and invalidated, nothing expired or deleted |
| `flip_bit`, `misplace_beat` | upsets in a stored slot, check bits at bits 32 to 39 of a beat |
| `damage_rule`, `damage_pool_word`, `damage_recent` | double errors in on-chip RAMs |
| `set_split_deletes`, `finish_alias_delete` | replay a packet that meets a translated flow between its two deletes |
| `channel_counter`, `port_drops`, `alarm` | channel counters at the register offsets, outcomes per port |

A packet may carry `policy_full` when the engine found both policy batches full, and `nat_port`
when the engine took a NAT port for a new translated flow, because the pool hands out ports in
insert order. A port that the pool cannot give sets `nat_port_refused` in the diagnostics.

## Traces

`hs_ref_cli [trace]` reads one command a line and prints one line a packet. `#` starts a comment.
Numbers may be decimal or hexadecimal.

| Command | Meaning |
|---|---|
| `hash_key K0 K1 K2 K3 K4` | HASH_KEY0 to HASH_KEY4 |
| `nat_addr PAIR A.B.C.D`, `pair_inside BITS` | NAT configuration |
| `timeout NAME TICKS` | `tcp_syn`, `tcp_est`, `tcp_fin`, `tcp_close`, `udp_one`, `udp_both`, `icmp` |
| `guard PORT alpha= syn_limit= new_limit= icmp_limit= budget=` | flood guard registers |
| `recent N` | recent records (0 for none) |
| `rule INDEX permit\|deny [nat] [in=MASK] [proto=tcp\|udp\|icmp\|any\|N] [src=IP/LEN] [dst=IP/LEN] [sport=LO-HI] [dport=LO-HI]` | a rule, by default any protocol on every port |
| `packet PROTO SRC[:PORT] DST[:PORT] [t=] [g=] [in=] [flags=SAFRPUEC] [seq=] [ack=] [win=] [ws=] [len=] [id=] [type=request\|reply] [nat_port=] [policy_full]` | one packet, `t` and `g` stay in force for later packets |
| `expect REASON` or `expect forward [src\|dst IP:PORT]` | the last verdict |
| `age CH ROW SLICE [t=]`, `walk [t=]` | one slice, or every written row |
| `flip CH SLOT BEAT BIT` | an upset |
| `reset sys\|flow`, `ready`, `rebuild CH` | resets |
| `split_deletes 0\|1`, `finish_alias_delete CH` | two-step deletes |
| `check alarm V`, `check pool CH FREE`, `check counter CH NAME N`, `check slot CH SLOT empty\|flow\|alias`, `check bound CH SLOT N`, `check state CH SLOT A B` | model state |
| `show CH SLOT`, `counters` | print state |

The driver exits with 1 when an expectation fails and 2 on a malformed trace. An example:

```
rule 0 permit nat in=1
nat_addr 0 192.0.2.1
packet t=6 in=0 udp 10.0.0.7:5000 203.0.113.9:53 nat_port=1024
expect forward src 192.0.2.1:1024
packet in=1 udp 203.0.113.9:53 192.0.2.1:1024
expect forward dst 10.0.0.7:5000
```
