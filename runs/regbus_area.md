# Register bus area

The register bus (`hs_regbus` with its SPI slave, configuration store, counters and MDIO master)
was synthesized alone with `make synth-units UNITS='regbus' FPGA_JOBS=2` (yosys 0.69,
`synth_ecp5 -nowidelut`). LUT sites are LUT4 + 2 CCU2C + 2 DPR16X4. The plan for the unit is
5,000 LUT sites, 6,000 flip-flops and 6 block RAMs.

## Cause

Every configuration bit was stored six to nine times. The 1,047 bits of live configuration sat
in triplicated registers in clk_bus with triplicated shadows for the hash key and MAC words,
and each of the two `hs_cfg_sync` crossings kept a triplicated held copy in clk_bus and a
triplicated destination copy (4,482 flip-flops for the clk_flow record, 2,994 for clk_sys). The
guard rates came back through a third crossing of the same kind (1,242 flip-flops) although they
are only read over SPI. Reading a register went through a 53-way multiplexer of voted words, and
the guard register checks used a runtime `% 5`, which cost a multiplier.

## Fix

The configuration now lives once in a block RAM with the (72,64) SECDED code, and each domain
that uses it keeps one triplicated, voted copy. A sequencer in clk_bus fills a transfer register
from the RAM words of one group (the hash key, a MAC address, the timeouts, one port's guard
limits and so on), seals it with even parity and offers it to clk_sys, clk_flow or both by a
toggle handshake. The receiving side loads the group into its copy only when the parity holds,
so an upset in the transfer register leaves the old value until the group comes round again.
Written groups go first and the rest follow in turn, which rewrites every copy every few
microseconds and scrubs one RAM word per group. Values spread over several registers are
committed from their shadow words while their group is filled, so a copy never holds half a
hash key or MAC address. The copies and their links run on the power-on reset brought into
their own clock, so a reset of clk_sys or clk_flow keeps them, as before.

RULE_DATA0..7 moved into the same RAM. The transfer register also carries a staged rule to the
policy port (the sequencer holds it until the policy has taken it), and a rule read back is
written into the RAM from the policy's read data. Guard rates are fetched from clk_flow when
read. Smaller steps: one pending group instead of sixteen dirty flags, one timer for the flow,
sys and receive reset requests, the MDIO frame built from its fields, one SPI register for
write data and read answers, no response register stage, counter RAM words stored as 40 bits,
no read-write collision logic on the counter RAM, whose pipeline forwards its own writes, a
pre-counter picked by indexing instead of comparing the scan index with every event, and
address ranges matched on bit patterns instead of carry chains.

| Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT | LUT sites |
|---|---|---|---|---|---|---|---|
| fc9b187 (start) | 10,459 | 648 | 0 | 15,208 | 2 | 1 | 11,755 |
| abbe6d4, RAM store, one copy a domain | 5,833 | 622 | 40 | 6,789 | 2 | 0 | 7,157 |
| 8991ca2, block RAM, rule in the transfer register | 5,164 | 614 | 0 | 5,991 | 4 | 0 | 6,392 |
| 8cfec2c, parity over the slots a group uses | 5,177 | 606 | 0 | 5,991 | 4 | 0 | 6,389 |
| 8cd12c9, pre-counters read by array index, event table reads | 5,124 | 595 | 0 | 5,991 | 4 | 0 | 6,314 |
| 7147806, address ranges matched on bit patterns | 5,130 | 554 | 0 | 5,991 | 4 | 0 | 6,238 |
| last commit, 72 stored words, init pass of 1.44 us | 5,135 | 554 | 0 | 5,991 | 4 | 0 | 6,243 |

The flip-flop and block RAM targets are met. The LUT target is not: 6,243 sites against 5,000.
An unflattened synthesis of 8991ca2 shows where they go (approximate, the unflattened run keeps
some logic that the unit run removes):

| Part | LUT sites |
|---|---|
| voters of the clk_sys and clk_flow copies, one a bit (499 + 747) | 1,246 |
| event pre-counters of the seven domains | about 2,590 |
| counter pipeline (SECDED, adder, event lookup, walker) | about 670 |
| configuration store | about 840 |
| receiving links (parity check) | about 150 |
| SPI slave, MDIO master, rest of the bus | about 900 |

The voters cannot go while the configuration stays voted where it is used. The pre-counter
widths come from the counter map in the top level and from the scanner's visit time, and the
counter pipeline adds one count a cycle, so a faster crossing would save one or two bits a
counter at most. Reaching 5,000 sites needs a different counting scheme, which was not tried.

## Checks

| Run | Result |
|---|---|
| `make lint` | clean before and after |
| `make test-short-ci` (cases run two at a time), start | 15 passed, age_drop failed as listed |
| `make test-short-ci`, after each commit | 15 passed, age_drop failed as listed |
| `make unit`, `make unit-sdram`, `make reftest`, last commit | all pass (their sources are not in the bus) |
| `make unit-flow`, start and last commit | 2,900 passed, the same 18 failed in both |
| `tests/unit/bus/hs_regbus_tb.sv`, last commit | all checks pass (counted per clock edge, about 8.3 million) |

The new testbench drives hs_regbus over SPI with its own policy stand-in. It checks defaults
from the power-on reset on and the end of the init pass, every configuration register written
three times with random values and read back, both copies within 1 us of each write (worst
390 ns), that every value a copy shows on any clock edge was once a whole expected value,
shadowed registers, refused writes (hash key, NAT addresses, PAIR_INSIDE, ALPHA at 65,536 and
above, zero cycle counts) and the flag of the next transfer, guard rate reads, a single and a
double error in the RAM (corrected, scrubbed, counted, alarm raised, copies kept), upsets of
the sealed transfer register while it is offered, bus and flow domain resets, rule write and
read back, the reset requests from CONTROL and unmapped addresses. Each of these faults was
planted and seen to fail before it was removed: a torn value (`+plant=torn`), a late copy
(`+plant=delivery`), the parity check left out of the receiving link, shadowed registers
written straight to their live word, the scrub write-back left out, the scrub walk's wrap left
out of the write-back address, the sequencer resuming before the policy took the rule, and
WALK_CYCLES and GUARD_CYCLES swapped in the RAM address map.

`make synth` of the whole design at 7147806 (two processes) gives 180,969 LUT sites, 116,049
flip-flops, 160 block RAMs and 8 multipliers, and its TMR check finds 797 triplicated registers
(12,128 bits), each in three copies:

```
check_tmr: 797 triplicated registers, 12128 bits, each in three copies
regbus                           5130      554        0     5991        4        0      6238       43
```

`make test-four-state` fails in the same way at the start and at 7147806: the alarm pin is
unknown from 6 us after reset to the end of the run, and no other output is. The alarm comes
from the sticky status bits, which take their flags from the counter pipeline, so an unknown
event reaching a pre-counter is the likely cause. It was not traced further.

The testbench is not yet part of `make unit`, because `mk/unit.mk` belongs to the
infrastructure. Hooked in locally as a unit test group of its own, it builds and passes with the
project's unit flags. `make unit-flow` reports 18 failures against the 11 listed in the README
on the starting commit too. Nothing was timed with nextpnr, and the whole design was not packed
with these changes.

## Second round

The second round started from 66f9e5a, where the register bus had 6,107 LUT sites, 6,006
flip-flops and 4 block RAMs against new targets of 3,500 LUT sites and 2,500 flip-flops. The
design no longer compares copies 0 and 1 of its voters, so every `mismatch` connection in the
bus, the crossbar and the stream switches went, with the OR trees behind them, the bus domain's
upset event, the upset pre-counters of the receive, sys and flow domains and the regbus
`flow_mismatch` output. The TMR_MISMATCHES counter (0x0304) now reads 0 and STATUS bit 13 is
never set.

A count of the fine cells before LUT mapping, grouped by source line, shows where the rest is:

| Part | Cells | LUT sites, about |
|---|---|---|
| voters, 1,449 bits (1,246 of them the clk_sys and clk_flow configuration copies) | 7,245 gates | 1,450 |
| event pre-counters, 937 flip-flops in seven domains (adders, scan multiplexers, take decode) | 411 CCU2C, about 2,200 gates | 1,500 |
| SECDED encoders and decoders of the two RAMs | about 800 gates | 270 |
| configuration store, transfer register and links | about 700 gates | 250 |
| SPI slave, MDIO master, decode and read multiplexer | | about 700 |

The flip-flops are the three copies of the configuration (4,233), the pre-counters (937), the
transfer register (192) and the synchronizers (216).

The flow copy of the guard limits is now the only one. The guards used to take a plain copy of
ALPHA, the limits and the budget at every interval end. They now read the voted copy, and the
guard bank raises `config_hold` from the cycle before an interval's last until the first decision
of the next interval. While it is high the flow link neither loads nor echoes, so a transfer waits
at most eight cycles and a register still takes effect at the next interval. This saved 203
flip-flops in the guards and leaves every configuration value in use voted.

| Commit | Unit | LUT4 | CCU2C | FF | EBR | MULT18 | LUT sites |
|---|---|---|---|---|---|---|---|
| 66f9e5a | register bus | 5,003 | 552 | 6,006 | 4 | 0 | 6,107 |
| 867d783, no voter compare | register bus | 4,748 | 509 | 5,915 | 4 | 0 | 5,766 |
| ef8105c, flow link held by the guards | register bus | 4,749 | 509 | 5,915 | 4 | 0 | 5,767 |
| 1726d08, last commit (header comment only since ef8105c) | register bus | 4,756 | 510 | 5,915 | 4 | 0 | 5,776 |

Neither target is met. The configuration copies alone hold 3,738 flip-flops and 1,246 voter LUTs,
so 2,500 flip-flops cannot be reached while the configuration stays triplicated and voted in every
domain that uses it, as the requirements ask. Without the copies the bus would need about 2,200
flip-flops and 4,500 LUT sites. The pre-counters are near the floor of this counting scheme. Their
widths follow from the scan visit time and the 128-frame release bursts, and trials on a 64-event
sys domain alone gave 1,103 LUT sites for the present adders and scan multiplexer, 1,290 with an
AND-OR select, 1,389 with that select and carry-free counters up to 8 bits, and 1,117 with a split
index decode. Deriving the status flags from the counter address instead of the per-domain tables gave 8 sites
more. Reaching 3,500 needs a counting scheme with far fewer pre-counter bits, for example the
outcome counters of a port (12 x 8 bits) kept in a SECDED RAM of their own, which was not tried.

## Flood guards

The four guards had 2,513 LUT sites, 2,081 flip-flops and 8 MULT18X18D against a target of 2,000
LUT sites. Over a thousand of the sites were carry chains: two multiplier paths per guard, each
with its rate difference, sum and two compares with RATE_MAX, three 17-bit limit compares, and an
interval timer that compared a 32-bit count with GUARD_CYCLES - 1.

One multiplier per guard now updates SYN, new-flow and ICMP rates in turn, in phases 0 to 2, each
written two cycles later, so the last rate is written in phase 4 as before and the admission
latency is unchanged. The sum is clamped by its top bits. The limit check takes the sign of the
limit less the old rate less the step, with that margin registered beside the product, because a
compare after the sum ran at 95 to 105 MHz alone. The clamp to RATE_MAX is left out of the check
since with ALPHA at most 1.0 a rate never passes 511 x 256. The interval timer counts down from
GUARD_CYCLES (8 at least), so a new value now takes effect at the next interval, as the register
map says, and the first interval after a flow reset lasts 8 cycles.

| Commit | LUT4 | CCU2C | FF | MULT18 | LUT sites | Alone at 120 MHz, seed 1 |
|---|---|---|---|---|---|---|
| 66f9e5a | 1,437 | 538 | 2,081 | 8 | 2,513 | 129.1 MHz |
| 867d783, one multiplier, limit compared after the sum | 1,436 | 260 | 1,760 | 4 | 1,956 | 113.7 MHz (112.3 routed) |
| 4a96a9b, limit compared with a registered margin | 1,377 | 304 | 1,832 | 4 | 1,985 | 129.8 MHz (130.8 at seed 2) |
| ef8105c, voted copy with config_hold, sign of the margin | 1,313 | 308 | 1,629 | 4 | 1,929 | 128.1 MHz (126.9 at seed 2) |
| 1726d08, last commit, same guard RTL | 1,314 | 308 | 1,629 | 4 | 1,930 | |

The timing runs were `nextpnr-ecp5 --out-of-context --placer static` on the unit's netlist from
the synthesis flow. The guard testbench now also checks that every interval lasts GUARD_CYCLES,
that `config_hold` is high exactly in its window and that a flipped copy differs from its
siblings and is rewritten by the next load, now that no mismatch output exists. Planted faults
that were caught: the interval one cycle long, the hold window one cycle short, the syn and new
limits swapped, and the limit compare made not strict.

## Flow datapath

Each datapath had 1,915 LUT sites and 3,313 flip-flops against a target of 1,800 flip-flops.
Most of them were the 256-bit record and the descriptor copied through four stages, and even a
pipeline that kept only the fields each stage uses needs the record in five places, about 1,800
flip-flops before anything else. The arbiter, however, gathers six or nine RAM words for each
packet and feeds one every 8 cycles at most.

The input registers now load only with a packet and hold it for the whole pass, and each later
stage keeps only what it works out: the segment end, the peer window, the reply key's order and
the alias check after the first cycle, the three sequence offsets after the second and the check
flags after the third. The output is the same 5 cycles after the input. A packet may follow the
one before it no sooner than 4 cycles later, and a simulation check in the RTL stops the run if
one comes sooner. The unit testbench now feeds packets at least 4 cycles apart, and a planted
spacing of 3 cycles stops it.

The decision then took about 3,000 of the unit's 4,859 fine gates, because every branch of the
TCP rules assigned the wide record fields and so had its own multiplexers. The branches now pick
the verdict and one action (a fresh entry or restart, a UDP or ICMP side, a SYN-ACK, a refusing
RST, an accepted segment), and the new sides and record are built from the action once. The
flow's key is also chosen as the packet is taken, the entry's own on a hit and the packet's for a
new flow, so the record's key fields and the descriptor's are not both held. A record that is
neither written nor inserted now carries the packet's key for a first packet where it carried the
unused record, and nothing reads it. Planted faults caught by the unit testbench: window scaling
kept when only the SYN-ACK side offered it, the window of an accepted segment not taken, and the
packet's key used for a reply through an alias.

| Commit | LUT4 | CCU2C | FF | LUT sites | Alone at 120 MHz, seed 1 |
|---|---|---|---|---|---|
| 66f9e5a | 1,673 | 121 | 3,313 | 1,915 | 119.4 MHz |
| f7b2772, input registers held | 1,531 | 121 | 1,236 | 1,773 | 119.5 MHz |
| d24ef7a, record built from one action | 1,379 | 121 | 1,236 | 1,621 | |
| 1726d08, key chosen as the packet is taken | 1,288 | 121 | 1,132 | 1,530 | 122.4 MHz |

The line `assign ack_in_range = $signed(s3_ack_offset) <= 0;` that the mutation table names is
unchanged, and its mutant (`<= 1`) still fails the unit testbench. A unit whose logic did not
change can still move by about ten LUT sites between commits, so differences of that size are
noise.

## Checks of the second round

| Run | 66f9e5a | Last commit |
|---|---|---|
| `make lint` | clean | 56 PINMISSING warnings for the unconnected `mismatch` pins of hs_tmr_reg, nothing else |
| `make unit` | all pass | all pass, guard 230,831 checks, datapath 989,371, regbus 8,300,024 |
| `make unit-selftest` | not run | 47 of 47 planted faults caught |
| `make unit-flow` (seed 1) | 3,307 passed, 7 listed fails | 3,307 passed, the same 7 fails, at f7b2772, d24ef7a and 1726d08 |
| `make test-short-ci JOBS=2` | 15 passed, age_drop failed as listed | 15 passed, age_drop failed as listed, at 867d783, f7b2772, ef8105c, d24ef7a and 1726d08 |

The lint warnings go once the `mismatch` port of hs_tmr_reg is removed. Counters are checked only
by the top-level testbench, which reads them over SPI, and the whole design was neither
synthesized nor placed in this round.
