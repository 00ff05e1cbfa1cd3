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
