# Resets at clock crossings

A reset of the flow or bus domain alone could replay or invent a policy rule write. We mended the
rule handshake, went through every crossing of the design for ends that are reset by different
resets, and mended the counters' event handshakes, which had the same fault.

## Rule handshake

In `hs_regbus` the bus end of the rule handshake (request toggle, command, index) was reset by
`rst_bus_n` and the flow end (request synchronizer, issued flag, acknowledge toggle) by
`rst_flow_n`. Both toggles rest at 1 after an odd number of rule operations. A clk_flow reset,
from CONTROL bit 8 or a loss of lock of either PLL, cleared the acknowledge, so the flow side saw
a request and issued the last operation again with `rule = {64'd0, transfer}`. By then the
configuration store's transfer register held a configuration group. In the reported case rule
700 read back `000002bb 00000000 f337efb7 90898e5d 00000030 00000001`, with word 5 (valid,
permit, nat) kept and the match fields replaced. A clk_bus reset cleared the request, the command (to write) and the
index (to 0) while the acknowledge stayed at 1, so rule 0 was overwritten. The store also dropped
a fetched rule write on a bus reset, so a RULE_WRITE accepted just before CONTROL bit 10 was
lost.

A third fault sat behind the first two. The flow end echoed a write as soon as the policy took it,
but the policy writes the four words of a rule over the next 9 cycles. A flow reset in that time
lost the write, or left the rule part-written in the lanes with a syndrome that no longer
matched.

Both ends now run on the power-on reset (`rst_cfg_n`, and `rst_flow_cfg_n` in clk_flow), as the
guard-rate handshake beside it already did. The flow end echoes an operation when the policy has
finished it: `rule_ready` back high for a write, `rule_read_valid` for a read. The issued flag
alone stays on `rst_flow_n`, so after a flow reset that came before the echo the flow end
offers the operation to the policy again. The policy takes it in its second cycle out of reset, before it can start a
scan, and writes all four words. The store keeps a fetched operation through a bus reset. Every
accepted RULE_WRITE and RULE_READ is therefore done exactly once, and the rule registers refuse
writes until it is.

## Counter pairs

Each domain's events reach the counter RAM as (event, count) pairs through `hs_event_count`. The
counter end ran on the power-on reset and the source end on the domain's reset (`rst_sys_n`,
`rst_flow_n`, or `rst_sys_n` brought into the receive clock). A domain reset cleared the request
toggle and the held word under a pair in flight. The counter end could then take the pair twice
(the second time as zero at index 0, which is harmless only because no domain has a flagged event
at index 0), take the held word in the cycle its flip-flops were being cleared, or, after a reset
shorter than the round trip, leave the source waiting on an acknowledge it already had and drop
the next pair. The source end's toggle, acknowledge synchronizer and held word now run on the
counter block's power-on reset, brought into each event clock by a reset synchronizer of its own
(seven, 42 flip-flops and seven voters). Only the pre-counters and the scanner follow the domain
reset, and nothing is sent while the domain is in reset.

## Runs

The before-and-after runs below used scratch testbenches that are not committed: a copy of the
register bus unit testbench with the rule steps added, a small testbench of `hs_counters` with
short resets of one event domain, and a top-level case with the defect's steps (rule 1 a deny for
inside host 10.0.0.7 as the seventh operation, a flow reset, that host's first packet and a read
back of rule 1, then rule 700 as the ninth operation, a bus reset, a read back of rule 0 and a
telnet SYN that rule 0 denies).

| Run | Before (main, 25b48cc) | After |
|---|---|---|
| register bus scratch testbench, rule steps | 11 failed: rule 700 replayed with configuration words by a flow reset, rule 0 written by a bus reset, a write behind a bus reset dropped, rule 700 read back wrong | 0 failed |
| the same, handshake on power-on resets but echo still at the take | 2 failed: a write cut by a flow reset lost | 0 failed with the echo at the end |
| `hs_counters` scratch testbench, 40 short resets of the event domain with a pair in flight | 2 passed, 39 failed (counts short by 1 to 10) | 41 passed, 0 failed |
| top-level scratch case, the defect's steps | 13 errors: rule 1 read back with configuration words after the flow reset, the denied host's first packet admitted by rule 2 (then dropped with NAT_EMPTY only because the pool was being rebuilt, where the model says POLICY_DENY), rule 0 read back as `000000b1 00001d10 00000078 0000000a 000000a1` after the bus reset, the same host admitted again, two outcome counters off | pass |
| top-level scratch case, a flow reset forced in step 5 of the policy's 9-step write of rule 1, the seventh operation | 7 errors: rule 1 read back with configuration words (the replay as well as the cut), the denied host admitted, two outcome counters off | pass, rule 1 reads back whole and STATUS bit 1 stays clear |

On the branch after the mend:

| Run | Result |
|---|---|
| `make lint` | clean |
| `make unit` | every testbench passes, the register bus with 8,300,024 checks, and the policy compare proof holds |
| `make test-short-ci JOBS=2` | 15 passed, age_drop failed as listed in the known misses (a frame took 40.03 us) |
| `make synth-units UNITS=regbus` | 5,778 LUT sites and 5,956 flip-flops, against 5,765 and 5,915 on main |
| `make test-four-state` | PASS four_state (idle pins only, about 85 minutes on a loaded machine) |

The cases reset_flow_domain, reset_bus_domain, reset_rx_port and policy_first_packets pass after
the mend. They were not run on main here, and none of them reads a rule back after a reset.

The project's cases for this defect, as of commit c44127e, were run once on main and once merged
with this mend:

| Run | On main | With the mend |
|---|---|---|
| `make unit-regbus`, rule operations across flow and bus resets | 8,396,991 passed, 118 failed | 8,396,924 passed, 0 failed |
| top-level case reset_flow_rules | 12 errors | pass |
| top-level case reset_bus_rules | 5 errors | pass |

## Crossings and their resets

"Power-on" means `rst_cfg_n`, or the board reset brought into the named clock by a synchronizer.
A reset of one end alone is the case that matters, since a reset of both restarts the crossing.

| Crossing | Source end and its reset | Destination end and its reset | Outcome of a reset of one end alone | Status |
|---|---|---|---|---|
| rule operation handshake, `hs_regbus` | clk_bus, was `rst_bus_n`, now power-on | clk_flow, was `rst_flow_n`, now power-on, issued flag on `rst_flow_n` | before: replay with the transfer register's words, or a write to rule 0, or a write lost or torn; now: done once, after the flow domain is back | mended |
| rule words and index to the policy | clk_bus store and index, power-on (index was `rst_bus_n`) | policy `pending_rule`, no reset | held from the request until the echo, which now comes after the write | mended with the handshake |
| rule read data to the store | policy register, no reset | store, power-on | read only after the echo, kept until the next read, which is refused until the store has it | safe |
| guard rate read handshake | clk_bus toggle, power-on; wait flag `rst_bus_n` | clk_flow, power-on | bus reset: the answer is lost with its SPI transfer, and the round trip (about 0.2 us) ends long before the next read can be issued (2.4 us of SPI bits); flow reset: the read returns the cleared rates, and reads are refused while STATUS bit 9 is set | safe |
| configuration links, store to the clk_sys and clk_flow copies | clk_bus, power-on | `hs_config_link`, power-on in each clock | no domain reset touches them | safe |
| status levels to clk_bus (domains running, table ready, rebuild, clocks alive) | each domain's reset | `rst_bus_n` | levels, a reset shows as its own level | safe |
| domain reset requests | clk_bus, power-on | reset synchronizers, and `rst_sys_n` for the receive requests | levels held 1 us | safe |
| counter pairs, `hs_event_count` to `hs_counters`, one a domain | was the domain's reset, now power-on in the event clock | clk_bus, power-on | before: a pair taken twice, taken while being cleared, or the next pair dropped; now: a pair in flight is counted once, events still in the pre-counters are lost | mended |
| epoch, time stamp and release number Gray codes, clk_sys to the receive clock | `rst_sys_n` | `rx_back_rst_n`, which `rst_sys_n` also asserts | the receive end alone is reset only during a ring flush, and takes the level again after it | safe |
| hash key, NAT addresses (`hs_config_copy`) and open and answer bits (`hs_cfg_sync`) | `rst_sys_n`, held copy without reset | `rx_back_rst_n` | a repeated copy loads the same configuration again | safe |
| descriptor queue (`hs_port_fifo`) | `rx_back_rst_n` | `rst_flow_n` | both sides emptied by either reset | safe |
| verdict queue (`hs_port_fifo`) | `rst_flow_n` | `rst_sys_n` | both sides emptied, old verdicts discarded by epoch | safe |
| SDRAM request and response FIFOs (`hs_async_fifo`) | `rst_flow_n` / `rst_sys_n` | `rst_sys_n` / `rst_flow_n` | both sides emptied, old responses discarded by epoch | safe |
| SDRAM response credit toggle | clk_flow, `rst_flow_n` and `rst_sys_n` together | clk_sys, `rst_sys_n` | a flow reset clears the toggle and makes one edge, which reaches the scheduler within three cycles, while the credits are held at full (reset and 16 cycles after) | safe |
| SDRAM channel ready level | clk_sys | clk_flow, both resets together | level | safe |
| receive ring committed and released pointers (`hs_pointer_link`) | `rx_back_rst_n` / `rst_sys_n` | `rst_sys_n` / `rx_back_rst_n` | the receive end alone is reset only in a flush, when both pointers restart at zero; the source's held copy is cleared at once, so a load in flight can take a torn word until the next handshake a few cycles later | known issue, unchanged |
| receive clock watch toggle | receive clock, `rx_back_rst_n` | clk_sys, `rst_sys_n` | a reset of the source adds at most one edge, 64 ns, and 15,650 toggles stay above 1 ms (1.0013 ms at 200 ppm fast) | safe |
| descriptor queue double error level | clk_flow, `rst_flow_n` | clk_sys, `rst_sys_n` | a flow reset can clear it before clk_sys sees it, and it drives only the port's own alarm flag, which the top level does not use | safe |
| table generation Gray count | clk_sys, power-on | clk_flow, power-on | no domain reset touches it | safe |

Crossings inside files that other work owned at the time were read and found safe above (the SDRAM
request and response links and intake, the ring writer and the transmit side's flush). No change
was needed in `rtl/port`, `rtl/flow` or `rtl/sdram`.

## Not run or not checked

- The project's cases were run as of commit c44127e. A later version of the two top-level cases
  without background traffic was not run.
- The outcomes in the crossing table come from reading the RTL. Only the rule handshake and the
  counter pairs were simulated with one end reset alone.
- The guard rate handshake is safe after a bus reset only because its round trip is far shorter
  than the first possible SPI read. No simulation covers that.
- A loss of lock of either PLL was treated as its resets. Clocks that stop or glitch were not
  simulated.
- Logic reset apart inside one clock, such as the receive writer's front and back ends, was not
  audited beyond the rule path between the register bus and the policy in clk_flow.
- The receive ring's pointer links still clear the source's held copy on a flush. That is already
  a listed known issue, and the flush lives in the transmit side, which this change left alone.
- The whole design was not synthesized or packed again.
